r22: release 1.5, late copies and the issue register mended, one new layout
===========================================================================

This run is release 1.5: ``make signoff SIGNOFF_RUN="signoff run -j 7 --record"`` at the Makefile's 8 threads,
from a clean clone of commit ``7c77e99`` with ``build/`` linked to an empty folder. It laid out both levels from
synthesis of ``rtl/`` (release 1.0's RTL with the counter ECO, the saturating counters and the two mends below),
ran the sign-off command at ``dedup_port`` and ``dedup_top``, the own checks, the spare report, scan shift and the
equivalence proof at both levels, the hold hand-off table and the hand-off views, and beside the flow the
four-state check, the bench with its three extra tests, those tests on release 1.4's RTL and the saturation
mutants. It took 101 minutes, partly beside the first release run and a CI dry run on the same cores, and ended with
exit status 2 (make's error for the failed checks below). ``runs/signoff.csv`` gained the rows of
both configurations, and ``runs/excerpts/signoff_dedup_port_r22.txt`` and ``signoff_dedup_top_r22.txt`` hold its
sign-off output.

What changed
------------

* The ager aged a way against ``now`` while a lookup ages it against its own packet's time, so a copy released
  late (a port out of the merge, a stopped or lagging MAC clock, a backward step) could find that its original had
  already been cleared, and was forwarded. The merge now forms the oldest bound of the ports not in reset and its
  lag behind ``now`` (15 bits, saturating), the lookup turns it into the ager's reference (``now`` less the lag, at
  most 31,744 - ``WINDOW`` units behind), and the ager clears a way aged to ``WINDOW`` against the reference or
  newer than ``now``.
* A descriptor popped in the cycle that ``ager_hold`` rose waited 4 to 13 cycles in the merge's issue register,
  was counted late and broke the 8-cycle bound. The lookup now takes every issue, and the ager counts a visit as
  held only from the hold's second cycle.
* ``scan_en`` is timed in shift (the case analysis is gone from that mode), and the ring crossings' held words are
  ``qualified`` entries in every sign-off configuration.

The two new bench tests fail on release 1.4's RTL (``make unmended-tests``, in this run) and pass on 1.5's:

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.4's RTL
     - Release 1.5
   * - ``late_copies``, lag phase (WINDOW 400, port 2 out of the merge, 1,200 ns behind, age 394)
     - 4 of 4 copies forwarded
     - 4 of 4 dropped
   * - ``late_copies``, stop phase (WINDOW 64, a port clock stopped 2 to 9 us in mid-copy)
     - 4 of 5 forwarded (stops of 6 to 9 us)
     - 5 of 5 dropped
   * - ``hold_latency`` (6,000 packets of 60 to 64 bytes in three buckets of one bank)
     - 54 decisions more than 8 cycles after their merge, longest 17; ``LATE_COUNT`` 37
     - longest 7 cycles; ``LATE_COUNT`` 0

Runs before this one
--------------------

The layouts were found in five runs of the flow on the same machine at 8 threads, and one release run before this
one. Each decided something:

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Result
     - What followed
   * - t1, top
     - RTL of ``8613c38``
     - stopped at placement: ``scan: chain 0 has 1002 flops, over the limit of 1000`` (143 new flops)
     - commit ``32ddc90``: the lag formed in the merge, 52 new flops (9,909, longest chain 994)
   * - t2, partition
     - spares stage, RTL of ``32ddc90``
     - tie routing left 10 violations; the next round barred every master a micron around them, island i00 moved
       10 um and ``u_input.beat_data_q[7]`` at (2.9, 2.8) fell 30.3 um from it: ``no island can reach 1 registers``
     - commit ``568a120``: a place is barred to its own master and span; i00 at (13.1, 21.9), 29.3 um from it
   * - t3, top
     - RTL of ``32ddc90``
     - -19.0 ps at global route, -12.9 ps routed (the lookup's L4 loop into ``update_ways_q``, the reference
       register, the merge's ``order[3]``)
     - a trial of the next commit
   * - t4, top
     - RTL of ``ddc2b9f`` (reference formed in the merge, oldest bound on a copy of the order bits)
     - -118.1 ps at global route: bank 3's macro clock 230 ps after its write registers, hold buffers strung on the
       write data; stopped
     - commit ``9c3b7d2``: back to the RTL of ``32ddc90``, which lays out as t3 at a fixed thread count
   * - t5, top
     - RTL of ``32ddc90`` with the setup pass (commit ``6647a61``)
     - -12.9 ps routed, +9.3 ps after the setup pass, final +9.3 ps setup and +14.5 ps hold (the flow's figures);
       sign-off's slack and electrical groups: setup +4.0 ps, hold only on the 4,400 stream inputs
     - the release run
   * - first release run
     - clean clone of ``37e35b4``
     - ``dedup_port`` SIGNOFF FAIL on crossings alone: ``unlisted/shift: 12 crossings with no [[crossing]] entry``,
       the raw resets into their synchronisers; with ``scan_en`` free in shift, sign-off takes it as 0 in that mode
       too, and the reset entries named func alone. The top failed the same group; the run was stopped during the
       top's sign-off, after its gate simulation, before its clocks group
     - commit ``7c77e99``: the reset entries name func and shift; ``--only crossings`` passed at both levels

Verdicts
--------

* ``dedup_port``: ``SIGNOFF PASS``, 28 checks (setup +46.8 ps, hold +15.1 ps, IR drop 0.75%, die 8,225.1 um^2
  against the goal of 8,226).
* ``dedup_top``: ``SIGNOFF FAIL``, 27 checks passed (setup +4.0 ps at SS, the die-area goal at 88,027 um^2, IR drop
  0.85%), ``clocks`` failed, ``slack`` and ``electrical`` open on the two 'tool:' rows, tried again and still
  true::

      FAIL  clocks       13 of 16 items passed, 3988 s
              fail port_skew/func/SS/core_clk: 0.058131 ns (at most 0.033895),
                  u_lookup.g_bank[0].u_bank.write_entry_q[51]$_SDFFE_PP0P_/CLK at 0.4254, mean 0.3673;
                  16 of 116 port registers over
      OPEN  slack        30 of 36 items passed
              fail hold/func/SS: -0.13876 ns (at least 0), port2_in_data[749] to u_port2/in_data[749];
                  4400 of 28340 endpoints miss [open: tool: ...]
      OPEN  electrical   12 of 13 items passed
              fail port_buffers: 4408 ports meet logic with no buffer or pad between [open: tool: ...]

* Own checks: ``CLOCK_REPORT FAIL`` (the top's core_clk: 9,741 registers, insertion 453.4 ps, skew 87.4 ps against
  60 ps; its 68 macro clock pins 210.8 to 448.9 ps) and ``FLAT_TIMING FAIL`` on skew alone (core_clk 316.7 to
  453.3 ps over 11,981 registers, 136.6 ps against 120 ps; setup +7.8 ps, hold +31.6, +22.0 and +11.7 ps at SS, TT
  and FF in func, +9.4 ps at FF in shift). Hold tables (partition 4.02%, top 5.25%, flat 4.40% of cell area in
  hold buffers), cell reports (SLVT 5.6% and 21.2%), port buffers, the top's area (channels 8.86 um), spare
  reports (reach 29.2 and 37.4 um, 1.70% and 1.98% of cell area), scan shift at both levels, both proofs
  (EQUIVALENT), the hold hand-off table and the hand-off views pass.
* Beside the flow: five ``XCHECK PASS``, the fifteen bench runs pass, ``late_copies`` and ``hold_latency`` fail on
  release 1.4's RTL as they must, ``MUTANTS PASS 24 of 24 killed``.

The three skew misses have one cause. The top's tree clocks the bank clusters with their macros, and the tree of
this layout spread the macro clock pins from 210.8 to 448.9 ps, so the bank registers come up to 86 ps after the
mean core arrival. The scan chains start and end at the flops nearest their pins on the north-west edge, which here
are registers of bank 0's cluster, so 16 of the port registers lie among them. A layout with bank registers barred
from the chain ends (commit ``25a52f2``) reached -76.0 ps of setup at global route and was taken back (commit
``07b1179``), so that make still builds this run's layouts; the misses are listed in ``signoff/pending``. The
CI dry run of commit ``7c77e99`` in a clean clone with an empty HOME, beside this run: 21 passed, 0 failed, 967 s.

Not run or not checked
----------------------

* The flood measurement of ``ager_hold`` in the plan (about 4.8%) was taken before this release and not repeated.
* Timing at the SRAM macros, power and IR drop rest on the macro's typical-only view and are estimates.
