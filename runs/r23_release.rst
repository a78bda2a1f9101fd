r23: release 1.5, the top's gated port registers on gates of their own
=======================================================================

This run is release 1.5 as it now stands: ``make signoff SIGNOFF_RUN="signoff run -j 7 --record"`` at the
Makefile's 8 threads, from a clean clone of commit ``c0ac6e9`` with ``build/`` linked to an empty folder. It laid
out both levels from synthesis of ``rtl/``, ran the sign-off command at ``dedup_port`` and ``dedup_top``, the own
checks, the spare report, scan shift and the equivalence proof at both levels, the hold hand-off table and the
hand-off views, and beside the flow the four-state check, the bench with its three extra tests, those tests on
release 1.4's RTL and the saturation mutants. It took 109 minutes (16:47 to 18:36) and ended with exit status 2
(make's error for the two own checks that fail, below). ``runs/signoff.csv`` gained the rows of both
configurations, and ``runs/excerpts/signoff_dedup_port_r23.txt`` and ``signoff_dedup_top_r23.txt`` hold its
sign-off output.

What changed since run r22
--------------------------

Only the top's clock tree stage (``flow/scripts/cts.tcl``, ``flow/config/dedup_top.tcl``). RTL, constraints,
sign-off configurations and every other stage are those of run r22 (commit ``7c77e99``).

* Run r22's top failed sign-off's port skew: the scan chains begin and end on registers of banks 0 and 1, which sit
  behind their bank's clock gates and came 53 to 58 ps after the mean core arrival at SS (16 of 116 port registers
  over 33.9 ps). The tree stage had balanced only the ungated port registers' leaf buffers.
* Each gate that drives port registers now gets a copy that drives those alone, placed at their centre (five
  gates in this layout), and the copy is a port leaf.
* The port leaves move after the other drivers' moves, which had loaded the nets they hang on, and a leaf still
  more than 15 ps from the mean moves again, up to three rounds. The macros' own branches are not candidates: in a
  trial the copies took a bank's macro clock net.

The partition's tree stage reads the same script but moves nothing at its level; it wrote the same database, and
the partition's final database, DEF, netlist and timing views are byte for byte those of run r22.

Runs before this one
--------------------

Each was a run of the top's tree stage or more on run r22's placement in the working build folder, at 8 threads.
Figures marked "flow SPEF" come from the flow's own parasitics at SS, read by the same measure, which gave r22's
routed port registers +61.9 ps against sign-off's +58.1 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
     - What followed
   * - t6
     - gates' copies for port registers, port leaves moved as before (once, before the groups)
     - the stage reported the copies 8 ps from the mean, but after the groups' moves they read up to 48 ps after it
       at the stage's end (placement estimates) and 30.6 to 42.2 ps after it at global route; stopped after routing
     - the port leaves move last
   * - t7, t8
     - port leaves moved last, once
     - copies 28 to 36 ps after the mean: the net chosen was read 4 to 8 ps from the wanted time at its buffers,
       and the copies joined it from afar
     - up to three rounds
   * - t9
     - three rounds
     - three copies hung on a bank's macro clock net; worst port leaf 33.1 ps
     - macro branches barred
   * - t10
     - macro branches barred (the commit)
     - worst port leaf 14.7 ps at the stage; routed, -20.9 to +20.9 ps from the mean (flow SPEF); final setup
       +7.1 ps and hold +13.8 ps (the flow's figures); own clock report 85.6 ps
     - commit ``c0ac6e9`` and this run
   * - t11
     - the groups of late gates moved in up to three rounds as well
     - the latest gate 62.7 ps after the mean at placement estimates, against 45.9 ps after one round: the moves
       load the few early tree nets in the west
     - taken back before the commit

Verdicts
--------

* ``dedup_port``: ``SIGNOFF PASS``, 28 checks (setup +46.8 ps, hold +15.1 ps, IR drop 0.75%, die 8,225.1 um^2
  against the goal of 8,226).
* ``dedup_top``: ``SIGNOFF OPEN``, 28 checks passed (setup +8.7 ps at SS, ``clocks`` with its port skew at
  19.0 ps against 33.9 ps, at ``u_decision.dec_signature[5]``, 0 of 116 port registers over; the die-area goal at
  88,027 um^2; IR drop 0.85%), and ``slack`` and ``electrical`` open on the two 'tool:' rows, tried again and still
  true::

      OPEN  slack        30 of 36 items passed
              fail hold/func/SS: -0.1431 ns (at least 0), port2_in_data[749] to u_port2/in_data[749];
                  4400 of 28345 endpoints miss [open: tool: ...]
      OPEN  electrical   12 of 13 items passed
              fail port_buffers: 4408 ports meet logic with no buffer or pad between [open: tool: ...]
      PASS  clocks       16 of 16 items passed

* Own checks: ``CLOCK_REPORT FAIL`` (the top's core_clk: 9,741 registers, insertion 462.0 ps, skew 85.6 ps against
  60 ps; its 68 macro clock pins 219.4 to 467.2 ps) and ``FLAT_TIMING FAIL`` on skew alone (core_clk 326.1 to
  462.0 ps over 11,981 registers, 135.9 ps against 120 ps; setup +2.8 ps, hold +35.6, +22.2 and +11.6 ps at SS, TT
  and FF in func, +11.1 ps at FF in shift). Hold tables (partition 4.02%, top 5.13%, flat 4.36% of cell area in
  hold buffers), cell reports (SLVT 5.6% and 20.4%), port buffers, the top's area (channels 8.86 um), spare
  reports (reach 29.2 and 36.7 um, 1.70% and 1.98% of cell area), scan shift at both levels, both proofs
  (EQUIVALENT), the hold hand-off table and the hand-off views pass.
* Beside the flow: five ``XCHECK PASS``, the fifteen bench runs pass, ``late_copies`` and ``hold_latency`` fail on
  release 1.4's RTL as they must, ``MUTANTS PASS 24 of 24 killed``.

The two skew misses of the own checks have one cause: by the flow's parasitics the registers of banks 0 to 2 come up
to 64 ps after the mean core arrival and all others within 22 ps before and 25 ps after it. Both are listed in
``signoff/pending``. The CI dry run of commit ``f77a12d`` (this record's first commit) in a clean clone with an
empty HOME, after this run: 21 passed, 0 failed, 877 s.

Not run or not checked
----------------------

* The flood measurement of ``ager_hold`` in the plan (about 4.8%) was taken before this release and not repeated.
* Timing at the SRAM macros, power and IR drop rest on the macro's typical-only view and are estimates.
* Trial t11 ran beside this run's first minutes on the same cores; layouts are deterministic at 8 threads, times
  are not.
