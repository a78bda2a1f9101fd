r24: release 1.6, a port in reset in the ager's reference and the top's tree balanced again
=========================================================================================

This run is release 1.6 as it now stands: ``make signoff SIGNOFF_RUN="signoff run -j 7 --record"`` at the
Makefile's 8 threads, from a clean clone of commit ``80bd67e`` with ``build/`` linked to an empty folder. It laid
out both levels from synthesis of ``rtl/``, ran the sign-off command at ``dedup_port`` and ``dedup_top``, the own
checks, the spare report, scan shift and the equivalence proof at both levels, the hold hand-off table and the
hand-off views, and beside the flow the four-state check, the bench with its four extra tests, the tests of the
mended RTL on the RTL of releases 1.4 and 1.5, and the saturation mutants. It took 104 minutes (21:40 to 23:24)
and ended with exit status 0. ``runs/signoff.csv`` gained the rows of both configurations, and
``runs/excerpts/signoff_dedup_port_r24.txt`` and ``signoff_dedup_top_r24.txt`` hold its sign-off output.

What changed since run r23
--------------------------

* RTL (top only): the merge's oldest bound gives the full lag to any port without a head or a watermark, a port in
  reset included, where it had left a port with ``port_present`` low out of the ager's reference. While a port was
  held in reset the table aged against the other ports' time alone, and a late copy from the port on its return,
  late by an allowed lag of its time of day, found its original's way cleared and was forwarded. The plan's
  Table clear and ager section states the reference and what ``AGED_COUNT`` counts while a port is in reset.
* Bench: ``+test=reset_copies`` (four trials, each port returning once, and a control without the reset), and
  ``make unmended-tests`` per release: ``reset_copies`` on release 1.5's RTL, ``late_copies`` and ``hold_latency``
  on release 1.4's.
* Top clock tree (``flow/scripts/cts.tcl``, ``flow/config/dedup_top.tcl``): the banks' macro drivers and the
  partitions' clock pins move before the groups, and drivers and port leaves still late after their moves get a
  branch buffer of their own. The branch buffers' nets take names of their own.
* Own checks: flat timing, the hold tables, the hand-off table and the hand-off constraints read the constraints
  after the parasitics, so that the port delays count from the register at the mean arrival of the loaded tree.

The partition's RTL, constraints and flow are unchanged; its final database, DEF, netlist and timing views are
byte for byte those of runs r22 and r23.

Cause of the skew misses
------------------------

Run r23's top read 85.6 ps of core skew (own clock report, SS) and 135.9 ps across the hierarchy. On the placement
of the mended RTL the flow's parasitics showed two causes:

* The tree stage balanced the local drivers first and moved the banks' macro drivers and the partitions' clock pins
  afterwards, up to 150 um. Two banks' drivers were hung on the far end of the net whose near leaf buffer fed the
  gates of banks 0 to 2 at the north-west edge. Their wires brought that buffer's input slew to 100 ps, and the
  gates came about 25 ps later at the stage's end than when they were balanced.
* Where every tree net within reach is as late as the driver itself, the groups' sideways moves cannot help. The
  north-western gates sat on a leaf buffer up to 60 um away, and the nets near them were leaf nets too.

Placement estimates read the western half of the tree (below ``clkbuf_3_0``) about 10 ps earlier, relative to the
mean, than the routed tree, and the eastern half 3 to 7 ps later: the routed trunk from ``clkbuf_2_0_0`` west runs
308 um for 216 um of Manhattan distance. The stage still judges on estimates; this bias is left in the result.

Trials
------

Each was a run of the top from its tree stage on the placement of the mended RTL (commit ``e5bead7``, the same
placement as this run's), at 8 threads, in a trial build folder. Skews are the own clock report's at SS. Port
registers are measured by the flow's parasitics against the mean of all registers, which read 26.8 ps where
sign-off reads 29.6 ps on the same layout.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
     - What followed
   * - t12
     - branch buffers after the groups, stage order as in r23
     - stage read -29.2 to +38.9 ps after the branches, +60.5 ps by its end; routed skew 84.5 ps
     - the long moves first
   * - t13
     - macro drivers and partition pins before the groups and branches
     - skew 45.3 ps; port registers up to 30.0 ps from the mean; flat skew 82.0 ps
     - branches for late port leaves
   * - t14
     - port branches as well
     - skew 47.1 ps; port registers 26.8 ps; flat skew 83.1 ps; flow setup +10.9 ps at SS; flat setup read
       -10.7 ps at ``dec_ready`` to ``u_decision.read_pointer[1]``, +10.9 ps with the constraints read after the
       parasitics
     - commit ``06a1855`` and the own checks' fix
   * - t15
     - port limit 10 ps in place of 15 ps
     - port registers 19.9 ps, skew 52.4 ps, flow setup -5.3 ps at ``u_merge.oldest_lag[9]``
     - not kept
   * - t16
     - branch nets renamed (the first start of this run stopped on it: sign-off's netlist reader refused a cell and
       a net of one name, and extraction left the four branch nets without parasitics)
     - the layout of t14 under the new names, the same figures; sign-off's rtl, structure and parasitics passed
       on it
     - commit ``80bd67e`` and this run

The first start of this run, from commit ``b77d855``, was stopped after its top sign-off had failed on those names.
This run's top layout is byte for byte that of t16.

Verdicts
--------

* ``dedup_port``: ``SIGNOFF PASS``, 28 checks (setup +46.8 ps, hold +15.1 ps, IR drop 0.75%).
* ``dedup_top``: ``SIGNOFF OPEN``, 28 checks passed (setup +20.0 ps at SS; ``clocks`` with its port skew at
  29.6 ps against 33.9 ps, at ``u_lookup.g_bank[0].u_bank.write_entry_q[58]``, 0 of 116 port registers over;
  die area 88,027 um^2; IR drop 0.85%), and ``slack`` and ``electrical`` open on the two 'tool:' rows, tried again
  and still true::

      OPEN  slack        30 of 36 items passed
              fail hold/func/SS: -0.13017 ns (at least 0), port1_in_data[749] to u_port1/in_data[749];
                  4400 of 28334 endpoints miss [open: tool: ...]
      OPEN  electrical   12 of 13 items passed
              fail port_buffers: 4408 ports meet logic with no buffer or pad between [open: tool: ...]
      PASS  clocks       16 of 16 items passed

* Own checks, all pass: ``CLOCK_REPORT PASS`` at both levels (the top's core_clk 9,741 registers, insertion
  403.8 ps, skew 47.1 ps against 60 ps; ring 9.4 ps), ``FLAT_TIMING PASS`` (core_clk 320.7 to 403.8 ps over 11,981
  registers, 83.1 ps against 120 ps; setup +10.9 ps, hold +34.6, +20.9 and +12.6 ps at SS, TT and FF in func, the
  same in shift), hold tables (partition 4.02%, top 4.94%, flat 4.30% of cell area in hold buffers; the top's
  worst hold +12.6 ps at FF in both modes), cell reports (SLVT 5.6% and 21.1%), port buffers, the top's area
  (channels 8.86 um), spare reports (reach 29.2 and 36.2 um, 1.70% and 1.99%; hold buffers by the crossings 8, 8
  and 24 in the partition, 13, 16 and 8 in the top), scan shift at both levels, both proofs (EQUIVALENT), the hold
  hand-off table and the hand-off views.
* Beside the flow: five ``XCHECK PASS``, the sixteen bench runs pass, ``late_copies`` and ``hold_latency`` fail on
  release 1.4's RTL and ``reset_copies`` on release 1.5's (all four reset trials) as they must,
  ``MUTANTS PASS 24 of 24 killed``.

After the run
-------------

* The CI dry run of commit ``5b6bbbf`` (this record's first commit and the CI header's note after it) in a clean clone with an empty
  HOME: 21 passed, 0 failed, 843 s.
* ``make own-check-faults`` on this run's layouts with the cases of the checks whose constraint reading changed
  (``hold_slack``, ``hold_slack_top``, ``flat_skew``, ``handoff_budget``, ``flat_hold_cts``, ``flat_tt_library``,
  ``flat_unannotated``): each fails as it must, ``OWN_CHECK_FAULTS PASS``. The other cases were not run.

Not run or not checked
----------------------

* Sign-off's mutants check passes at both levels with survivors, the same as in run r23: at the top survivors 0,
  3, 10, 19 and 97 (the word-arrived condition of the pointer crossing in two partitions, bit 4 of a bank's ager
  write row, the reset value of the core side's word-seen flag, one bit of the descriptor signature register), at
  the partition 13, 21 and 103 (the configuration crossing's reset synchroniser and request start, the port reset
  of the lane combine). No test was written for them in this release.
* The clock tree stage judges its moves on placement estimates, which read the western half of the top's tree about
  10 ps early against the routed tree. The port registers come 29.6 ps from their mean (sign-off), 4.3 ps inside
  the limit, against 19.0 ps in run r23.
* The flow's own stages read the constraints before their parasitics, so their port delays count from a register
  picked on unloaded wires (5.6 ps early at the top on t14's layout). Sign-off picks its own.
* ``reset_copies`` reads ``AGED_COUNT`` once after each copy's decision, not throughout the reset, and does not run
  the 2 ms that a way takes to age while a port is in reset. On release 1.5's RTL it fails because the ager reaches
  the original's bucket within about 0.9 us of its passing the window, 0.2 us before the release.
* The flood measurement of ``ager_hold`` in the plan (about 4.8%) was taken before release 1.5 and not repeated.
* Timing at the SRAM macros, power and IR drop rest on the macro's typical-only view and are estimates.
* The make targets of releases 1.2 to 1.4 that ran at commit ``9e2a74d`` (the ECO stages, the metal-only change,
  the partition clock check) were not run.
