=================
Integration notes
=================

The duplicate filter is one ``dedup_top`` macro with four parser streams in
and one decision stream out, and the broker carries eight of them for 32
mirror ports. It relies on the chip for its clocks and resets, on the MACs
for a live time of day and a stream without FCS, and on the queue manager
to match decisions to packets. Port names and register addresses are in the
interface description, and budgets and floorplan figures in the
specification.

Outline and pins
================

Both levels are hard macros with their pins on M4 and M5 at the die edge.
Release 1.2 is the compact top, 86.1 um lower than the top of releases 1.0
and 1.1 (442.368 um x 285.120 um) with the same pins on the same edges; the
partition is that of release 1.1.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Routing
     - Supply pins
   * - ``dedup_top``
     - 442.368 x 198.990
     - M1 to M7
     - ``VDD``, ``VSS`` on M7
   * - ``dedup_port``
     - 100.872 x 81.540
     - M1 to M6
     - ``VDD``, ``VSS`` on M6

.. list-table::
   :header-rows: 1

   * - Edge of ``dedup_top``
     - Pins
   * - South
     - ``portN_clk``, ``portN_rst_n`` and the parser stream of port N,
       straight below ``u_portN``
   * - North
     - the decision stream with ``dec_ready``, about the middle 160 um
   * - West
     - ``core_clk``, ``core_rst_n``, the ring, ``scan_en``, and
       ``scan_in`` and ``scan_out`` bits [41:0]
   * - East
     - ``scan_in`` and ``scan_out`` bits [73:42] (the chains of ``u_port2``
       and ``u_port3``), just above ``u_port3``

The partition's own pin edges are given under Hardened partition below.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - Pin
     - Frequency
     - Source and entry
   * - ``core_clk``
     - 1,475 MHz (0.6779 ns)
     - chip PLL, on the west edge
   * - ``port0_clk`` to ``port3_clk``
     - 900 MHz ±100 ppm
     - each port's MAC, on the south edge below its partition
   * - ``ring_clk``
     - 200 MHz
     - register ring, on the west edge

The six clocks are asynchronous to each other, and every crossing inside is
synchronised. In scan shift every clock pin, including the four port
clocks, takes the tester's 100 MHz clock.

The trees were measured at SS on the final layouts of release 1.6 in run
r24 by the own clock report, from the clock pin to the register clock pins.
``make clock-report LEVEL=...`` gives it for a level's final layout in
``build/``. The targets are a skew of 60 ps per domain and level and an insertion
of 380 ps for the port clocks and 650 ps for ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Level
     - Clock
     - Insertion (ps)
     - Skew (ps)
   * - ``dedup_top``
     - ``core_clk``
     - 403.8
     - 47.1
   * - ``dedup_top``
     - ``ring_clk``
     - 329.7
     - 9.4
   * - ``dedup_top``
     - ``portN_clk``
     - 62 to the partition's ``port_clk`` pin
     - no registers of its own
   * - ``dedup_port``
     - ``port_clk``
     - 167.5
     - 21.3
   * - ``dedup_port``
     - ``core_clk``
     - 114.5
     - 10.8
   * - ``dedup_port``
     - ``ring_clk``
     - 136.5
     - 6.2

The top's ``core_clk`` tree reaches each partition's clock pin early by that
partition's own insertion. Across the hierarchy ``core_clk`` must stay within
120 ps: flat timing of run r24 (every partition copy on its own parasitics)
gives 83.1 ps at SS, 67.8 ps at TT and 62.5 ps at FF over 11,981 registers.
The compact top holds ``core_clk`` and ``ring_clk`` at each partition's pins
within 10 ps of their 1.1 arrival, counted from the partition's port clock,
since the partition's shift padding was sized for them. On run r24's layout
``scripts/partition_clocks.tcl``, which no make target runs now, reads
``core_clk`` from -11.7 to +6.6 ps and ``ring_clk`` from -152.8 to +0.1 ps
against run r13 at SS, TT and FF, and flat timing finds hold met in shift.

Resets
======

Five active-low raw resets are provided: ``core_rst_n``, ``port0_rst_n`` to
``port3_rst_n`` and ``ring_rst_n``. Each may be asserted and released at any
time and in any order, since each is synchronised inside, and each must be
held low for at least 40 ns. The specification's Resets section gives the
clocks that must run meanwhile. At power-on we expect all five to be
asserted together.

* A port reset restarts that port alone. The other ports keep running.
  While it lasts, the ager clears a way only once it is 31,744 units old
  (the specification's Table clear and ager section). An unused port is
  best taken out of reset with a live time of day and its ``PORT_ENABLE``
  bit clear.
* A core reset restarts everything but the register ring, and then clears
  the table for 128 core cycles before the first decision.
* A ring reset returns the configuration to its reset values while traffic
  continues. The ring master must write the configuration again, and must
  not send ring words until 3 ring cycles after ``ring_rst_n`` rises.

Parser stream
=============

Live time of day
----------------

``portN_in_timestamp`` must carry the MAC's time of day in nanoseconds in
every port cycle, also while ``portN_in_valid`` is low. A valid/ready
stream does not promise this by itself, so it is a requirement on the MAC
and the parser. The merge releases a packet only when every other port's
watermark has passed it, and an idle port's watermark follows its current
time with the delay that the specification bounds (Core side).

A timestamp that is held while the port is idle stops the other three ports
until the watchdog takes that port out of the merge, ``WATCHDOG`` + 1 core
cycles after its merge queue has emptied and its watermark has stopped (the
specification's Port absence and the watchdog section), and its later
packets are then late. The same happens when a port clock stops. In
addition:

* A port whose MAC clock stops, or whose time of day lags the others, for
  longer than the lateness limit (the specification's Port absence and the
  watchdog section) must be reset. Its queued packets come out late by the
  length of the stop, and within the limit they are decided by their own
  times. Nothing inside the block bounds the lateness.

* The four MACs' times of day must agree to well within the skew window
  (``WINDOW``, 4.1 us by default), including the difference in the mirror
  paths, or copies will not be matched.
* The time should not step backwards. After such a step the port's packets
  are late, and merged out of order, until its time passes the old value.
* A forward step of more than 65.5 us holds lookups for 2,048 core cycles
  (1.4 us). A step of 2.1 ms or more also clears the table, so copies on
  either side of it are all forwarded.

FCS
---

The MAC checks and strips the Ethernet FCS before the parser, so the stream
carries the frame without it. The FCS covers the TTL, checksum and VLAN
bytes that the block masks, so copies would otherwise hash differently. The
throughput figures count the 4 FCS bytes back on the wire.

Other stream fields
-------------------

* ``in_l3_offset``, ``in_l4_offset`` and ``in_hdr_kind`` come from the
  parser with the SOP beat. A packet whose kind bits are all clear gets only
  the VLAN and end-of-packet masks.
* ``in_empty`` must be correct on the EOP beat. The bytes past the end of
  the packet may hold anything.
* The MAC must hold a beat while ``in_ready`` is low. That happens during
  resets and for as long as decision backpressure lasts.

Queue manager
=============

Decisions are matched to packets by ``dec_port`` and ``dec_handle``. The
handle is each port's packet count, starting at 0 after a reset of that
port or of the core. At most 160 packets of one port are inside the
block at once (the partition queue, the merge queue, the lookup and the
decision queue), far below the 65,536 handles before a wrap.

After a reset
-------------

Packets that have no decision when a reset takes effect lose their handles
and never get one. The queue manager gives them up, by forwarding or
discarding them under its own rule.

* Port reset. ``dec_ready`` must be kept high while ``portN_rst_n`` is
  low. The port's decisions that were already under way then drain within
  about 20 ns, before a reset of the minimum length ends, and match as
  usual. When the reset ends, the port's packets still without a decision
  are given up, and the next decision for that port has handle 0. If ``dec_ready`` is held low through
  a port reset, those leftover decisions come out after the reset ends,
  where they cannot be told apart from new handles.
* Core reset. ``dec_valid`` may still be transferred in the first 3 core
  cycles after ``core_rst_n`` falls, and then stays low until the table
  clear ends. Every packet of every port still without a decision at that
  point is given up, and all handles restart at 0.
* Ring reset. Decisions continue. The handles are not affected.

Decision backpressure
---------------------

``dec_ready`` may be low for any time. The block then holds its decisions,
stops the merge and finally lowers ``in_ready`` on the ports. It drops
nothing.

Register ring
=============

The ring enters and leaves the top on the west edge. Each access is a
header and a data word, and the hop field selects the node (0 the top, 1 to
4 ``u_port0`` to ``u_port3``). A write is in force in its domain at most 8
ring cycles after the node stores it, so software that must know a setting
is in force waits 8 ring cycles after the write has returned. After a ring
reset, software writes again every register whose reset value does not
suit, among ``WINDOW``, ``PORT_ENABLE``, ``WATCHDOG`` and each port's
``MASK_CTRL``. A rising
``LATE_COUNT`` shows a port whose time lags or that was out of the merge.

Since release 1.1 a ring reset leaves the counters' copies in the ring nodes
as they are. A read after it returns the count from before the reset until
the copy is renewed, within 10 ring cycles of ``ring_rst_n`` rising, and a
domain whose clock is stopped reads the count it had when the clock stopped.
Software that reads the counters of a port whose MAC is down therefore needs
no wait after a ring reset.

Hash lanes
==========

The partition is hardened with ``HASH_LANES`` set inside it, 8 by default.
A different value needs a new hardening of the partition. With 4 lanes the
ports are rated 400GbE, and ``WATCHDOG`` must then be raised to 512 (the
specification's Port absence and the watchdog section).

Scan
====

.. list-table::
   :header-rows: 1

   * - Chains
     - ``scan_in`` and ``scan_out`` bits
     - Edge
   * - top's own, 10
     - [9:0]
     - west
   * - ``u_port0`` and ``u_port1``, 16 each
     - [10+16N+15:10+16N]
     - west
   * - ``u_port2`` and ``u_port3``, 16 each
     - [10+16N+15:10+16N]
     - east

There are T = 74 chains of at most 1,000 flops each, so a load takes at
most 1,000 shift cycles at 100 MHz. ``scan_en`` high selects shift in every
flop and turns on every clock gate. Chains are stitched by location and
cross clock domains through DLLx1 lockup latches, 33 in each partition and
20 in the top's own chains (final databases of runs r11, r13 and r16). All clock pins must
therefore be pulsed together from the tester in shift.

Capture is timed in the functional mode, where the crossings between clock
domains have no hold relation. In the assembled block ``core_clk`` and
``ring_clk`` reach the partitions' registers about 150 ps after the port
clocks at SS. The partition's layout pads its crossings from the port clock
for this in shift, and the top's layout pads its own ring handshake, so
that flat timing in shift meets them (the specification's Scan section).
A capture that pulses two clocks together relies on the same padding. Flat
timing of run r24 meets hold in shift at every crossing at SS, TT and FF
(worst +12.6 ps at FF); all 152 lockup latches and the scan inputs behind
them are timed. The padding rests on the top's trees as laid out, so a
test program for another layout should pulse the domains of a crossing in
separate capture cycles unless flat timing of that layout meets them.

Hardened partition
==================

``dedup_port`` is hardened once and placed four times as ``u_port0`` to
``u_port3``, in a row along the south edge of the top in orientation R0,
8.86 um apart. Its die is 100.9 um x 81.5 um. All
four use the same views (LEF, Liberty for each corner, netlist). Nothing in the partition depends on its
position. Its ring node takes its place from the hop count, and its scan
chains from the top's wiring. The partition routes M1 to M6 and has its
supply pins on M6, which the top's M7 straps reach.

The partition's stream and port clock pins are on its south edge, straight
above the top's pins for that port, and its descriptor, core clock and scan
pins on its north edge. Its ring enters on the west and leaves on the east,
so neighbours connect across the channel.

The partition is timed against these budgets, outside delay at each port
counted from the mean clock arrival:

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside the partition
   * - ``in_*`` stream inputs
     - 480 ps
   * - ``in_ready``
     - 530 ps
   * - ``desc_*``, ``wmark_*``, ``port_present``, ``desc_credit``
     - 60% of the core period (406.7 ps)
   * - ring inputs and outputs
     - 2.2 ns
   * - scan ports in the functional mode
     - 20% of the core period + 200 ps
   * - every port in scan shift
     - 2.2 ns

The top's own budgets are 30 ps tighter at the stream ports, which covers
its port buffer and wire. ``scan_en`` is held at 0 in the functional mode.
At the pins of ``dedup_top`` the broker's side has these shares, counted
from the mean clock arrival at the top's registers:

.. list-table::
   :header-rows: 1

   * - Ports of ``dedup_top``
     - Outside the top
   * - ``portN_in_*`` stream inputs
     - 450 ps
   * - ``portN_in_ready``
     - 500 ps
   * - ``dec_*`` outputs
     - 370 ps
   * - ``dec_ready``
     - 300 ps
   * - ring inputs and outputs
     - 2.0 ns
   * - scan ports, and every port in scan shift
     - 20% of the period


Spare cells
===========

Release 1.3 carries islands of spare cells at both levels, so that a later
change of function can be made in the metal and via layers alone. Each
island holds two scan flip-flops (``SDFHx1``), a clock gate (``ICGx1``), four
inverters, two ``BUFx2`` and two ``BUFx4``, eight hold-repair buffers
(``HB1xp67``), four NAND2, four NOR2, two each of NAND3, NOR3, AOI21, OAI21,
AOI22, OAI22, XOR2 and XNOR2, and its own tie cells, all in regular Vt.
Beside the islands, a cluster of eight hold-repair buffers sits within 15 um
of each crossing where shift hold binds (the configuration handshake, the
counter handshake and the ring node).

.. list-table::
   :header-rows: 1

   * - Level
     - Islands
     - Clusters
     - Spare cells
     - Farthest register from an island
   * - ``dedup_port``
     - 17, a 4 x 4 grid over the logic and one more in the south-east
     - 3
     - 979, 85.6 um^2
     - 27.5 um (reach 30 um)
   * - ``dedup_top``
     - 36, in the link and decision bands, the lookup centre's column and
       two in each cluster's channel
     - 3
     - 2,043, 179.5 um^2
     - 38.2 um (reach 40 um)

Every island's place is in ``reports/spares_islands.txt`` of the level's
build folder, and ``make spare-report LEVEL=...`` lists each island's cells
and box. The cells are named ``spare_iNN_FUNCTIONk`` (for example
``spare_i03_nand21``) and ``spare_h_CROSSING_holdk``, their tie cells
``spare_iNN_tieloK`` and ``spare_iNN_tiehiK``, and the tie nets
``spare_tie_iNN_loK`` and ``spare_tie_iNN_hiK``. Every spare input sits on a
tie net of its own island (flip-flops, the clock gate, inverters, buffers,
NOR, OAI, XOR and XNOR inputs low, NAND and AOI inputs high) and no spare
output is connected. Spares and tie nets are dont_touch.

A metal-only change takes a spare into use as follows.

* Cut the tie wire at each input that the change needs and route the new
  signal to it; the other inputs stay tied. A constant comes from the tie
  net of either value in the same island.
* A spare flip-flop takes its clock from the nearest leaf net of its domain
  and is stitched into a scan chain between two flip-flops of that domain,
  since the island holds no lockup latch. The own scan check fails on any
  flip-flop that is on no chain unless its clock, SE and SI are all on tie
  nets.
* Hold repair of the new paths uses the island's hold-repair buffers, and at
  a crossing the cluster's, about three a changed bit as the counter ECO
  needed in shift.
* The base layers stay (sign-off's ``[frozen]`` keeps ``base_layers``,
  fill too). The new wires are routed with every other wire held, as the
  spares stage routes the tie nets (``flow/scripts/spares.tcl``): a plain
  incremental route moves neighbouring wires and clock trunks.

Metal-only ECO of release 1.4
-----------------------------

The commands in this section are those of release 1.4's own commits, which
last ran at commit ``9e2a74d``.

Release 1.4 takes spare cells into use at both levels to make the event
counters saturate (``doc/plan.rst``, Metal-only ECO). Every cell of release
1.3, spare and fill included, keeps its master and place, so the base masks
of release 1.3 serve unchanged and only these masks are made again
(``make mask-diff``, run r21):

.. list-table::
   :header-rows: 1

   * - Level
     - Masks of the respin
   * - ``dedup_port``
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6
   * - ``dedup_top``, with its four partitions
     - V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7

M1 is unchanged at both levels: every cut tie wire and every new wire lies
on M2 and above. The changes are listed by instance and pin in
``eco/saturating_counters/dedup_port.list`` and ``dedup_top.list``, and the
spares that each one used are given there with their islands.

.. list-table::
   :header-rows: 1

   * - Level
     - Spares in use
     - Spares left
   * - ``dedup_port``
     - 10 (4 NOR3, 3 NOR2, 2 NAND3, 1 OAI21; islands i14, i10, i15)
     - 745 of 755 logic spares, every hold cluster whole
   * - ``dedup_top``
     - 38 (11 NOR3, 6 NAND3, 6 NOR2, 4 NAND2, 4 INV, 2 each of OAI21, AOI21
       and AOI22, 1 XNOR2; i01 for 23 of them, the rest from i18, i00, i02,
       i19 and i20)
     - 1,534 of 1,572, every hold cluster whole

Island i01 at the top, which serves ``u_registers``, has no NOR3, NAND3,
NAND2, NOR2, inverter, OAI21, AOI21 or AOI22 left, and the partition's i14
no NAND3 or NOR3. ``make spare-report LEVEL=... METAL=1`` gave the spares
left by island and function and the farthest register from an island with
one left: at the partition 31.1 um for NAND3 and NOR3 (30 um for the others
as before), and at the top 53.7 to 81.4 um for the functions that i01 gave
up. A further change of release 1.4's layouts near those registers draws on
islands farther away.
A spare in use is working logic from now on: the hold table and the hand-off
table count it in the cell area. Two of the partition's and five of the
top's tie nets had no load left and were removed, so their tie cells' outputs
are open.

Power
=====

The supply is 0.7 V nominal. Each level brings ``VDD`` and ``VSS`` out as
supply pins on its top routing layer (M6 in the partition, M7 in the top),
and the top's M7 straps reach the partitions' M6 pins, a VDD and a VSS strap
astride the middle of every partition. The static IR drop limit of 3% per
rail is shared as 1.5% in each partition and 1.5% in the top (10.5 mV each),
because the drops add. Sign-off in run r24 measured 0.75% in the partition
and 0.85% in the compact top. These figures are estimates,
since each SRAM macro is taken at 2 mW from its typical-only view, 8 mW for
the four partitions and 64 mW for the table.

Hand-off views
==============

``make handoff``, which the release run (``make signoff``) calls, writes the
views of each level into ``build/handoff/LEVEL/`` from the final layouts in
``build/dedup_port`` and ``build/dedup_top``, with a ``manifest.txt`` that
names the run and commits and holds the sum of every file. It never starts a
layout stage. The views of ``dedup_top`` are those that the broker places
eight times. Those of ``dedup_port`` are the ones that the top's layout and
sign-off read, byte for byte the same as the flow's own.

The views of release 1.4 are those of the metal partition and the metal
compact top, which that release's run wrote with ``make handoff METAL=1``
into ``build/metal/handoff/LEVEL/``. Release 1.4's top views carry the change
with its setup miss (Open items), so its partition's were the ones to hand
off. Release 1.3's views came from ``make handoff SPARES=1`` into
``build/spares/handoff/LEVEL/`` (release 1.2's with ``make handoff
COMPACT=1`` into ``build/compact/handoff/LEVEL/``, release 1.1's with ``make
handoff ECO=1`` into ``build/eco/handoff/LEVEL/``). These are commands of the
releases' own commits, which last ran at commit ``9e2a74d``.

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 22 22

   * - View
     - File
     - Made by
     - Checked against
     - Leaves out
   * - Layout
     - ``LEVEL.gds``
     - the final stage, which merges the cells' layouts into the routed
       DEF (the top's includes the partition's layout)
     - sign-off's DRC and LVS in runs r11, r13 and r16, at both levels. The kit has no
       LVS deck, so LVS traces metal and vias to the cells' pins and
       extracts no device
     - the SRAM macros, which have no layout and stay empty cells
   * - Abstract
     - ``LEVEL.lef``
     - the flow's view script, with occupied layers bloated into
       obstructions
     - the signal pins of every other view
     - the inside of the block
   * - Timing, one per corner
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - the flow's view script, one session per corner, from the final
       database and its parasitics, with the functional constraints read
       without a driving cell on the ports
     - the signal pins of every other view. The partition's views are the
       ones that the top was laid out and signed off with. The top's have
       not been compared with its own timing.
     - path exceptions given with ``-through`` or ``-to``, which the model
       cannot hold, so it may be too tight. Timing at the macros rests on
       the SRAM's typical-only view and is an estimate
   * - Netlist
     - ``LEVEL.v``
     - the final stage
     - sign-off's equivalence check (with ``scan_en`` at 0), LVS and gate
       simulation in runs r11, r13 and r16, and the signal pins of every other view
     - the supply connections (``6_final.pwr.v`` in ``build/`` has them)
   * - Parasitics
     - ``LEVEL.spef``
     - the final stage's extraction of the routed database
     - the abstract's pins, and the hold hand-off table, which finds every
       driver annotated but the full adders' CON outputs that drive nothing
       (5,945 per partition)
     - corner variation, see below
   * - Constraints, one per mode
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the mode's constraints read on the final database with all three
       corners and written out whole
     - every port named is a pin of the abstract
     - the layout's own settings (``constraints/LEVEL.flow.tcl``)

The kit's extraction rules hold a single process corner, so the final stage
extracts once and one file serves every corner: ``LEVEL.spef`` is the SPEF
of SS, of TT and of FF alike. The timing differences between the corners
come from the cell libraries alone.

The constraints take each port budget from the register nearest the mean
clock arrival, and the written file names that register's clock pin as the
reference (``-reference_pin``). They therefore apply to the netlist with its
parasitics, not to the abstract. Unlike the timing views they keep the
driving cell (BUFx4) on the inputs.

Hold
====

The hold hand-off table (Hold hand-off, generated by ``make
handoff-table``) gives for each level alone and for the flat
hierarchy, in each mode and corner, the hold buffers against the 7% budget
and the worst hold slack with its endpoint. It also says how a hold buffer
is counted. In run r24 both levels and the flat hierarchy meet hold and the
budget in both modes at every corner, the top alone outside the stream
inputs that flat timing judges (below).

What sign-off cannot see
========================

The sign-off command reads each placed partition as its abstract and timing
view, so two items of the top stay open as limits of the command. An own
check stands in for each.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Item
     - Why sign-off misses it
     - Own check
   * - Hold at the partitions' 4,400 stream inputs
     - The helper for the mean clock arrival leaves the partitions'
       registers out, so the top's stream budgets count from the ideal edge
       while each partition's view counts its own clock insertion. The top
       alone reads about -145 ps there at SS (-149.2 ps on the compact top).
     - ``make flat-timing``, and the flat rows of the hold hand-off table,
       which time both netlists and every copy's parasitics from the flat
       mean arrival
   * - Port buffers at the 4,408 stream ports
     - A partition is a timing cell to the check, so a top port that goes
       straight into a partition pin counts as meeting logic, although that
       pin meets the partition's own port buffer
     - ``make port-buffers``, which reads both databases: every switching
       port of the top meets a buffer, the partition's within 30 um of its
       pin (runs r11, r13 and r16)

Open items
==========

* The two items under What sign-off cannot see stay open in
  ``signoff/pending`` as limits of the sign-off command. Their own checks
  pass on the layouts of run r11, on the ECO's layouts of run r13 and on the
  compact top of run r16, where sign-off was tried again and still reads them
  so.
* The counter ECO's four-state check runs with each port clock never
  started, but it passes on the RTL of release 1.0 as well, because the
  simulator takes an unknown condition as false and so never loads an
  unknown word into the copy. It guards against unknowns in the patched
  RTL, and it does not tell the two releases apart. The ECO's testbench run
  does (``make eco-test-on-frozen``, a target of release 1.1's commits that
  last ran at commit ``9e2a74d``).
* In the counter test, the cases with a stopped clock cannot see the
  skipped first word after a ring reset. Only the reads in mid-traffic do,
  and a scratch copy of the RTL without the skip failed them on 9 of 10
  seeds.
* The top of release 1.0 holds nine leaf buffers of the core clock tree that
  drive nothing. The ECO leaves them in place, as it leaves every cell that
  it does not change.
* The capture rule under Scan rests on flat timing of these layouts. No
  test program has been written for it.
* Release 1.4's top carries the saturating counters in metal but misses
  setup on their new paths (-326.4 ps at SS, -1.8 ps at TT, run r21), so
  its metal layout is not a release that can be taped out. One island serves
  ``u_registers``, and the plan's fixes (a nearer island, the upper layers, a
  spare BUFx4) did not close it (run r20). A base-layer change, for example
  more spares beside ``u_registers``, is outside a metal-only ECO and was not
  made.
* The held-wire routing keeps every start wire but not the coupling of a new
  wire beside it: the partition's worst func setup item fell 5.4 ps and the
  top's shift setup 2.9 ps on paths that cross no changed net (run r21).
* The top's GDS holds each leaf cell that it shares with the partition
  twice, once from the cell library and once from the partition's GDS, with
  the same shapes. Release 1.4's mask comparison flattens both and was not
  affected.
* Every figure that rests on the SRAM's typical-only view (timing at the
  macros, power and IR drop) is an estimate.
