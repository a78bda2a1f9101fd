=============
Design review
=============

The plan was reviewed twice before design work, and its compact top and its
spare cells once each before that layout began, each time by working
concrete cases through it and recomputing its budgets. Each row gives the
failing case, its severity, what the design does about it and the test or
run that covers it. Bench runs are named by their arguments in the bench's
run list (``+test=NAME`` or ``+case=NAME``). The four-state check is ``make
xcheck`` and the two Murphi models run with ``make model``. Checks marked
not yet run have no recorded result.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - A four-entry merge queue is shorter than the 7-cycle credit loop. One
       port alone gets at most 4 pops in 7 cycles (843 Mpps), so a port
       with 64-byte packets at one per port cycle stalls while the core is
       40% idle, and a backlog drains with bubbles.
     - serious
     - Eight entries per port at the merge, with the counted loop stated in
       the specification.
     - ``+test=one_port``: each port alone at one 64-byte packet per port
       cycle without a stall, and a one-port drain behind a 9,000-byte
       packet on another port with a pop in every cycle
   * - R2
     - The undefined bytes after EOP are hashed, so two copies with
       different fill get different signatures and both are forwarded.
     - serious
     - The field mask zeroes the EOP beat's bytes past the end of the
       packet.
     - ``+case=copies``: 41 lengths with random fill after EOP, and TTL,
       checksum and VLAN differences with ``MASK_CTRL`` classes turned off
   * - R3
     - The table macros start as X. The first lookup gives an unknown
       ``dec_drop``, and old entries survive a core reset.
     - serious
     - After a core reset the top writes zero to every row (128 cycles)
       before the first lookup, holding the merge, credits and
       ``dec_valid``.
     - ``make xcheck`` (four-state run from X through reset),
       ``+test=core_reset`` (``dec_valid`` low, copies of packets from
       before the reset forwarded)
   * - R4
     - With equal times counted as older, a watermark equal to a head lets
       the higher port's copy go first, depending on clock phase.
     - serious
     - Older means 0 < (b - a) mod 2^48 < 2^47. A head (t, p) waits for
       port q's watermark to be newer than t, or equal with q above p.
     - ``+case=order``: equal times on two to four ports over many
       phases, and a wrap across 2^48 in mid-traffic
   * - R5
     - The 16-bit first-seen time wraps every 4.19 ms and nothing ages the
       table, so a repeat 4.194 ms + 1 us later reads as 1 us old and is
       dropped, and the oldest-way choice can evict a fresh entry.
     - serious
     - A background ager clears expired ways in free bank cycles and skips
       buckets with lookups in flight. The victim is the way of greatest
       age.
     - ``+case=aging`` (window edges, a repeat after 2^16 + 5 units
       forwarded), ``+case=bucket`` (eviction by age), the lookup model
   * - R6
     - A port reset in mid-traffic with a full top queue leaves a stale
       descriptor and extra credits, so descriptors are overwritten, an old
       handle is released, and the port returns on default mask settings.
     - serious
     - While ``port_present`` is low the top flushes the port's queue and
       stages and drops its credits. ``port_present`` stays low 16 cycles
       after the reset, and the configuration is sent again after any
       reset.
     - ``+test=port_reset``: each port reset alone in mid-traffic with a
       backlog, then handles from 0 and the non-default ``MASK_CTRL`` of
       the returning port, and the port model
   * - R7
     - A port whose MAC clock stops, or whose time of day is held while
       idle, freezes its watermark and stops all four ports within 0.35 us.
     - serious
     - A per-port watchdog (default 256 core cycles) takes the port out of
       the merge, late descriptors are released at once and counted, and
       the live time of day is an integration requirement.
     - ``+test=stalls``: a port clock stopped in mid-traffic, and a port
       timestamp held while idle
   * - R8
     - A core reset reaches the core side of the crossing in 2 core cycles,
       before ``in_ready`` falls 2 port cycles later, so a beat is taken
       into logic in reset and lost.
     - serious
     - Reset sequencing: ``in_ready`` falls and the port side acknowledges
       before the reset takes effect behind it. The minimum reset length
       counts this.
     - ``+test=core_reset`` (six core resets of 40 ns at different
       offsets), ``+test=port_reset``, ``+test=resets``
   * - R9
     - Writing the table from the L4 result puts 250 um of wire into the
       critical forwarding cycle.
     - minor
     - L5 registers the update at the centre and L6 writes from flops at
       the cluster pins. Four updates are forwarded, the newest in L4
       and the older three in L3.
     - placed timing at SS on the L4 loop and the L6 write paths (not yet
       run)
   * - R10
     - The macro hold plan took 20 ps for clock to output at FF, where the
       Liberty gives 38 to 56 ps, and left out OCV below the branch split.
     - minor
     - The lead at the macro clock pins is derived from derated Liberty
       figures, with the split close to the leaves.
     - hold at TT and FF on every macro input from the routed database,
       with the hold-buffer area table per level (not yet run)
   * - R11
     - 0.678 ns is 1,474.9 MHz, below 1.475 GHz.
     - minor
     - Core period 0.6779 ns in the limits and the constraints.
     - sign-off sdc check (not yet run)
   * - R12
     - With one packet per beat at 900 MHz, some sizes cannot reach 800GbE
       whatever the block does.
     - minor
     - None, it is a property of the stream format. The ranges are derived
       in the specification and stated in the README.
     - none
   * - R13
     - Eight top chains are too few for 7,500 to 9,600 top flops at 1,000
       flops a chain.
     - minor
     - Chain counts follow the synthesized flop counts, ten at the top for
       9,854 flops, and CI checks the longest chain (967 flops in the first
       layout run).
     - CI floorplan and scan check

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case
     - Severity
     - Outcome in this design
     - Covered by
   * - S1
     - Decision backpressure stops pops, the watchdog expires on busy ports
       and their queued descriptors are discarded.
     - serious
     - Fixed. The watchdog counts only while the port's merge queue is
       empty and restarts when the queue empties.
     - ``+test=stalls``: ``dec_ready`` low for 400 cycles at full load
   * - S2
     - A port that becomes absent without a reset loses its credits.
     - serious
     - Fixed. Nothing is discarded without a reset. An absent port's
       descriptors still take part by age and its credits always return.
     - ``+test=ring`` (a port disabled and enabled again at full rate),
       and the port model (``PORT_ENABLE`` and watchdog scenarios)
   * - S3
     - The Ethernet FCS would be hashed, and it differs between copies.
     - serious
     - Settled as an integration requirement, in which the MAC strips the
       FCS. The packet rates and the short sizes are recomputed with the
       FCS on the wire.
     - ``+test=workload``: paced with the FCS on the wire,
       ``port_stall_cycles`` 0
   * - S4
     - The ager's current time is undefined.
     - serious
     - Fixed. ``now`` is the merge frontier and advances while ports are
       idle, and a jump of ``now`` holds lookups for one sweep.
     - ``+case=aging``, and ``+test=ring`` (with every port disabled
       ``now`` follows the watermarks and the sweeps go on)
   * - S5
     - A late descriptor's negative age reads as expired, so a late copy is
       forwarded.
     - serious
     - Fixed by the signed age rule, in which a negative age counts as zero.
     - ``+case=aging`` (a late descriptor from a disabled port is
       dropped and ``LATE_COUNT`` reads 1), and the lookup model
   * - S6
     - The lead of the macro clock pins uses up the skew target.
     - minor
     - Fixed. RVT flops at the macro pins need a lead of one leaf buffer,
       about 20 ps at FF and 40 ps at SS.
     - hold and skew tables of the routed database (not yet run)

Review of the compact top
=========================

The plan of the compact top (``doc/plan.rst``, Compact top) was read once
against the budgets, the limits and the mode changes, with nothing run. The
commands under Covered by are those of release 1.2's own commits, which last
ran at commit ``9e2a74d``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - A register stage kept in reserve for long L1, L3 or L6 wires leaves
       eight descriptors outstanding against the merge's eight, so the merge
       issues 8 times in 9 cycles (889 lookups per 1,000 cycles); the
       forwarding would see five updates in flight, and about 256 more
       flops push the top past ten chains of 1,000.
     - serious
     - No added stage. The floorplan closes with 1.1's stages.
     - The locked bench's workload figures (``FIGURE lookups_per_kcycle``,
       ``FIGURE port_stall_cycles``) in sign-off's gate simulation of the
       compact top's final netlist, run r16; the placed worst L1, L3 and L6
       paths of every placement in run r14
   * - C2
     - Turning the macros by 90 degrees puts pin edges against macros, or
       makes the core 234.9 um high.
     - serious
     - Dropped. Eight clusters of 1.1's arrangement fit the width, with
       their channels narrowed to 18 um for a central column.
     - ``make check-floorplan LEVEL=dedup_top COMPACT=1``: macros inside the
       core and apart by a halo, every pin edge facing logic, pin sides,
       partition channels, M7 straps astride each partition's middle,
       routing layers (CI and run r16)
   * - C3
     - The partitions' shift-mode padding was sized for 1.1's clock
       arrivals. A rebuilt top tree 60 ps later at SS, about 30 ps at FF,
       still meets 650 ps of insertion but breaks shift hold inside the
       unchanged partitions.
     - serious
     - ``core_clk`` and ``ring_clk`` reach each partition at most 10 ps
       later, counted from its port clock, than in 1.1 at SS, TT and FF. The
       tree stage holds each pin to its 1.1 offset at SS.
     - ``make partition-clocks`` after the tree (``STAGE=4_cts``) and on the
       routed layout, against run r13's table; ``make flat-timing
       STAGE=4_cts`` and ``make flat-timing`` in shift at SS, TT and FF
       (runs r15 and r16)
   * - C4
     - The farthest cluster was put 205 um from the lookup centre; with the
       centre north of the row it is about 240 um, and its far macro pins
       about 285 um.
     - minor
     - Distances restated for each placement; the choice made on placed
       paths.
     - Run r14: worst L1, L3, L4, L6 and merge paths of three placements,
       their congestion maps and pictures
   * - C5
     - A band table with the halos as a band of their own gave a core of
       223.3 um and a die of about 100,710 um^2.
     - minor
     - Halos counted inside the neighbouring bands, as in 1.1. The chosen
       floorplan's core is 194.7 um high.
     - The ``die_area_um2`` goal of ``dedup_top-compact``'s sign-off (run
       r16); ``make top-area``

Review of the spare cells
=========================

The plan of the spare cells (``doc/plan.rst``, Spare cells) was read once
against the requirements, ordinary operation, mode changes, tie-offs and the
budgets, with nothing run. The commands under Covered by are those of release
1.3's own commits, which last ran at commit ``9e2a74d``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - Tied-off spare flip-flops are on no scan chain, and the scan check
       fails on every unchained flip-flop, at the partition and in the top's
       strict reading of it.
     - serious
     - The scan check leaves out flip-flops named ``spare_*`` whose clock,
       SE and SI are on ``spare_tie_*`` nets, prints their number and still
       fails on any other unchained flip-flop. A spare flip-flop taken into
       use is clocked from its domain's nearest leaf and stitched between two
       flip-flops of that domain.
     - ``make scan`` at both levels on the spare layouts (run r18: 34 and 72
       spare flip-flops left out); the fault cases ``scan_unchained``,
       ``scan_unchained_top`` and ``scan_spare_enable`` of ``make
       own-check-faults``, which fail as they must (run r17)
   * - E2
     - A plain incremental detailed route of the tie nets moves neighbouring
       wires and clock trunks, which the ``[frozen]`` clock-tree item does
       not compare, and costs minutes per 10,000 cells.
     - serious
     - The tie nets are routed in a scratch design with every start net
       held as special wiring; the stage compares every start net's wiring
       with release 1.2's and fails on a changed clock net.
     - The stage's wiring comparison (``reports/spares_wiring.txt``: no start
       net changed at either level, runs r17 and r18); ``make
       partition-clocks`` and ``make flat-timing`` on the spare layouts
       (run r18); CI's time
   * - E3
     - Free rows kept beside each island are filled by the final stage, and
       a metal-only ECO keeps that fill, so they give no repair room.
     - serious
     - No reserved rows. The repair room of a metal-only ECO is the spare
       cells themselves.
     - ``make spare-report``: each island's mix and box (run r18)
   * - E4
     - Two hold buffers per island leave about 8 within reach of a register,
       while the counter ECO's 32 changed registers took 101 hold buffers in
       shift.
     - serious
     - Eight hold-repair buffers per island, and a cluster of eight within
       15 um of each crossing where shift hold binds.
     - ``make spare-report``: hold-repair buffers within 15 um of each
       crossing and within the reach of each register (run r18)
   * - E5
     - The island counts missed their own 30 um reach at the top, and a
       cluster's logic channel, which is also its macros' pin channel, was
       kept out whole.
     - serious
     - Counts derived from the reach: 30 um at the partition, 40 um at the
       top. The keep-out covers the pin-access rows in front of a macro's pin
       edge, not the whole channel.
     - ``make spare-report``: the farthest register from an island of each
       function at each level against 30 and 40 um (run r18)

Review of the metal-only ECO
============================

The plan of the metal-only ECO (``doc/plan.rst``, Metal-only ECO) was read
once against the requirements, ordinary operation, limits, resets, mode
changes and the budgets, with the released RTL and spare scripts read for
facts and nothing run. The commands under Covered by are those of release
1.4's own commits, which last ran at commit ``9e2a74d``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - Gating at the clock gate's enable keeps 0xFFFF through reset; gating
       the event flop's output net puts the gate in its scan path; gating the
       event flop's D counts a cycle early, so 0xFFFE with two events in a
       row wraps to 0.
     - serious
     - The saturation enters at the function inputs of the gates that make
       each counter's enable (the clock gate's OR2, or the increment and hold
       gates where the netlist has no clock gate), and for ``AGED_COUNT`` at
       the carry into bit 3, never at those three points.
     - ``+test=saturation`` (reset while saturated, two events from 0xFFFE,
       ``AGED_COUNT`` from 0xFFFB and 0xFFFC with four ways) and ``make
       metal-test-on-spares``; the mutants of ``make metal-mutants``; ``make
       scan`` at both levels and sign-off's gate simulation on the metal
       layouts (run r21)
   * - K2
     - Spares counted in total: the top's three counters draw on about five
       islands, whose farther ones lie 55 to 70 um away, and a clock gate's
       enable is timed to the gate's earlier clock.
     - serious
     - Spares allocated by type from release 1.3's islands around the
       placed registers, the gates with least slack first, and the worst
       allocation timed at SS before routing. ``AGED_COUNT`` goes through the
       carry into bit 3.
     - The allocation tables and the worst new path at SS before and after
       routing of each trial (run r20) and sign-off setup on both metal
       layouts (run r21). The partition meets setup; the top does not, and
       the record and ``signoff/pending`` say so
   * - K3
     - A tie net emptied by the change keeps only its driver, the splice step
       stops on it, and the spare report's rule of every spare input on a
       tie fails on every spare in use.
     - minor
     - An emptied net is deleted and its driver's output left open. The
       splice and the spare report accept a spare input on the list's net or
       its tie and an open tie cell that the list explains.
     - The stage's removed-net lists and ``reports/metal_wiring.txt``;
       ``make spare-report METAL=1`` at both levels and the fault case
       ``spare_used_input_floating`` (runs r20 and r21)
   * - K4
     - ``dedup_top-metal`` is a new name with no pending rows, so the two
       items that sign-off misreads at the top fail.
     - minor
     - The two 'tool:' rows are tried again on the metal layout and listed
       under the new name only if still true, with flat timing and the
       port-buffer check standing in.
     - Sign-off of ``dedup_top-metal``, ``make flat-timing METAL=1`` and
       ``make port-buffers METAL=1`` (run r21)
   * - K5
     - A mask comparison whose list of base layers leaves out SDT lets a
       change on it pass.
     - minor
     - The comparison names the layers that may change (M1 to M9, V1 to V9,
       text and boundary) and fails on a change to any other.
     - ``make mask-diff`` on both levels and its fault case with one shape
       changed on a base layer (``make mask-diff-fault``, runs r20 and r21)

Found later
===========

These faults were found after the two reviews. L1 was found in the review
of the lookup unit and L3 by the lookup model; L4 to L9 and L11 by sign-off
runs and the own checks on the layouts, and L10 by a late-copy case with a
port held in reset.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - Lookups always win the bank, so traffic that reads or writes the
       ager's current bank in nearly every cycle starves the ager. A sweep
       can then outlast the range of the first-seen field, and a repeat
       reads as young and is dropped.
     - serious
     - Fixed. After a visit has waited 64 cycles, ``ager_hold`` stops the
       merge until the visit can no longer be cancelled. It never rises
       with random signatures and costs about 4.8% of lookups under a
       flood of one signature.
     - the lookup model (the hold always ends, at most 13 cycles),
       ``+case=bucket`` (bursts on one bucket)
   * - L2
     - The first jump hold started after ``now`` had stepped, so the head
       that moved ``now`` slipped past into the lookup, and ages near 2^16
       wrapped and read as young.
     - serious
     - Fixed. The merge holds back a head more than 1,024 units beyond
       ``now`` and asks for the hold first, and the step stops the merge in
       the same cycle. A step of 2^15 units or more also clears the table.
     - ``+case=aging`` checks that a repeat after 2^16 + 5 units is
       forwarded. No bench run steps the time by more than 1,024 units at
       once, so the hold itself is not yet run.
   * - L3
     - A descriptor released more than about 2^15 units (2.1 ms) late makes
       an entry that a later copy reads as young, so the copy is dropped.
       Nothing in the design bounds the lateness.
     - serious
     - Stated limit. A port whose MAC clock stops for more than 1 ms must be
       reset, which the integration notes require.
     - none in the bench. The lookup model shows the failure with a 2-bit
       first-seen field.
   * - L4
     - At the top the hold check at the partitions' stream inputs reads
       about -190 ps. The sign-off helper for the mean clock arrival leaves
       the partitions' registers out, while the partition's view counts its
       own clock insertion into its input hold.
     - minor
     - None in the design. It is a limit of the sign-off helper, and the
       flow does not buffer these 4,400 inputs.
     - our flat timing script, against the flat mean arrival
   * - L5
     - Repair inside the partition turned its ring output buffers into
       delay cells and removed the buffer behind ``ring_in_valid``, so six
       ring inputs of the top broke the slew limit (362 ps against 302 ps).
     - minor
     - Fixed in the layout. Every switching pin of the partition keeps a
       BUFx4 at the pin, out of repair's reach.
     - sign-off's electrical check at the top; ``make port-buffers``
   * - L6
     - The static drop at each partition depended on how far the nearest
       top M7 strap passed the partition's middle, where its current enters
       its M6 supply pins: 1.8% at u_port3 against 1.5%.
     - minor
     - Fixed in the layout. The top's M7 pitch is a twelfth of the
       partitions' pitch, with a strap pair astride each middle.
     - sign-off's IR check; the floorplan stage checks the straps' places
   * - L7
     - The top's stages after the floorplan did not rerun when the
       partition's timing views changed, so a top could be placed against
       old views.
     - minor
     - Fixed in the Makefile: every stage of the top holds the views'
       content in its stamp.
     - none beyond the stamps themselves
   * - L8
     - The top's core_clk registers spread over 82.4 ps against the 60 ps
       target. The tree builder leaves registers behind clock gates up to
       about 75 ps late.
     - minor
     - Fixed in the clock tree. Every register has a local driver, the long
       moves of the macros' and partitions' clock loads come before the
       drivers' moves, and drivers still late get a branch buffer of their
       own (run r24: 47.1 ps at SS, and 83.1 ps across the hierarchy
       against 120 ps). Run r23 read 85.6 ps, with the gates of banks 0 to 2
       up to 64 ps after the mean.
     - ``make clock-report LEVEL=dedup_top``, ``make flat-timing``
   * - L9
     - The top's decision output registers are clocked up to 46.5 ps after
       the mean of its port registers at SS, against 33.9 ps (5% of the
       period). In run r22 the scan chains' ends, registers behind bank 0's
       and bank 1's clock gates, came up to 58.1 ps after it.
     - minor
     - Fixed in the clock tree: port registers take their clock from local
       drivers of their own, a leaf buffer or a copy of their gate, which
       move to the tree net that brings them nearest the mean, or take a
       branch buffer (run r24: 29.6 ps at SS).
     - sign-off's clocks check
   * - L10
     - A port held in reset was left out of the ager's reference, so the
       table aged against the other ports' time alone. When the port came
       back with its time of day behind the others by an allowed lag, its
       late copy of a packet found the original's way cleared and was
       forwarded inside the window.
     - serious
     - Fixed. A port in reset takes the full lag, as a present port without
       head or watermark does, so while one is in reset a way is cleared
       only at 31,744 units of age (plan, Table clear and ager).
     - ``+test=reset_copies``, which fails on release 1.5's RTL
   * - L11
     - The flat timing check, the hold tables and the hand-off read the
       constraints before the parasitics, so the port delays counted from
       a register picked on unloaded wires. In the flat design it was
       31 ps after the mean, and the flat check read an input path at
       -10.7 ps where the top alone reads +20.0 ps.
     - minor
     - Fixed in those scripts, which now read the constraints after the
       parasitics. The flow's own stages still pick before them.
     - none beyond the figures of run r24
