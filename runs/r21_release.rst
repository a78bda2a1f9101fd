r21: release 1.4, metal-only ECO of the saturating counters
===========================================================

This run is release 1.4: ``make signoff SIGNOFF_RUN="signoff run -j 7 --record"`` at the Makefile's 8 threads,
from a clean clone of commit ``27a7fb7`` with ``build/`` linked to an empty folder. It rebuilt the partition of
release 1.0, its counter ECO, the compact top of release 1.2 and the spare layouts of release 1.3, ran the
metal_eco stage at both levels (``doc/plan.rst``, Metal-only ECO), the sign-off command at ``dedup_port-metal``
and ``dedup_top-metal``, and beside the top's sign-off rebuilt the tops of releases 1.0 and 1.1 and compared the
older layouts with their digests. ``runs/signoff.csv`` gained the rows of both configurations from this run, and
``runs/excerpts/signoff_dedup_port_metal_r21.txt`` and ``signoff_dedup_top_metal_r21.txt`` hold its sign-off
output.

The run stopped after 89 minutes, once the top's sign-off and the rebuild of the older layouts had ended, with
make's error 2. The checks beside the flow (``make function-checks``) had ended with an error: the saturation test
on release 1.3's RTL ran before the flow's ``make eco-source`` had written that RTL ("no release 1.3 RTL"), and the
step's status file was never written, since the shell stops at a failed command before the line that writes it; the
main recipe then stopped reading it. The steps after that point were run by hand in the same clone, at the same
commit and on the same build, in the order of the recipe (listed below), and took 11 minutes. Commit ``8491b36``
fixes both faults: the test builds its own copy of release 1.3's RTL, and each background step writes its status
also when it fails. ``make function-checks THREADS=2`` in a clean clone of commit ``2b81643`` (which holds the fix),
after ``make metal-source`` alone and with no ``make eco-source``, then ended with status 0 in 16 minutes: five
``XCHECK PASS``, the thirteen bench runs passing, the saturation test failing on release 1.3's RTL as it must, and
``MUTANTS PASS 24 of 24 killed``. The release was not run again from a clean checkout with the fix.

The lock check reads N/A in both sign-off runs, because that clone had no reference copy of the locked limits
beside it. ``signoff lock`` and ``signoff run --only lock`` for both configurations in the same clone, with the
reference in place, then gave ``LOCK PASS`` and ``PASS lock 1 of 1`` each.

Steps after the stop, run in the release clone::

    make metal-test-on-spares                      PASS (test fails on 1.3's RTL)
    make signoff-slack METAL=1                     FAIL (three items, below)
    make own-checks METAL=1                        FAIL (flat timing, setup at SS and TT)
    make mask-diff                                 PASS
    make spare-report LEVEL=dedup_port METAL=1     PASS
    make spare-report LEVEL=dedup_top METAL=1      PASS
    make scan LEVEL=dedup_port METAL=1             PASS
    make scan LEVEL=dedup_top METAL=1              PASS
    make equiv LEVEL=dedup_port METAL=1            PASS
    make equiv LEVEL=dedup_top METAL=1             PASS
    make handoff-table METAL=1 HANDOFF_COMMIT=27a7fb7   PASS (doc/hold_handoff.rst)
    make handoff METAL=1 HANDOFF_COMMIT=27a7fb7         PASS (HANDOFF_VIEWS PASS at both levels)

Earlier releases unchanged
--------------------------

``scripts/layout_digests.py`` compared the eight files of release 1.3's spare layouts with ``runs/r19_layouts.txt``
(written from a build of release 1.3's own commit ``5a3af5f``), the 20 files of releases 1.0 and 1.1 with
``runs/r13_layouts.txt`` and the five of release 1.2's compact top with ``runs/r16_layouts.txt``: all the same,
``LAYOUT_DIGESTS PASS`` three times. The metal_eco stage therefore started from release 1.3's final databases.

The stage
---------

The stage ran as in run r20, with the committed lists, and gave the same results: the partition 10 spares, 31
nets routed, two emptied tie nets removed, worst new path +179.1 ps before routing and +104.8 ps after; the top
38 spares, 109 nets routed, one start net and five tie nets removed, -384.4 ps before routing and -333.7 ps
after. Both edited netlists were proved equal to the patched RTL before routing, both routings left no violation,
and both wiring comparisons passed::

    dedup_port: cells 54105 of 54105 the same; signal nets: 41284 of the start (747 clock nets), 23 changed, 10 added
                wire of the changed and added nets: 478.0 um; METAL_WIRING PASS
    dedup_top:  cells 157699 of 157699 the same; signal nets: 65285 of the start (2074 clock nets), 77 changed, 38 added
                wire of the changed and added nets: 3435.0 um; METAL_WIRING PASS

The partition's sign-off reference (``make metal-reference``) was proved equal to the patched RTL in the run.

Verdicts
--------

* ``dedup_port-metal``: ``SIGNOFF PASS``, 28 checks passed and lock N/A (then PASS as above); ``frozen`` 6 of 6
  (ports, pins, pin order, outline, base layers and clock tree of release 1.3, no exceptions), ``equiv`` 6 of 6,
  setup +38.5 ps, hold +12.0 ps, IR drop 0.75%, mutants 93.3%.
* ``dedup_top-metal``: ``SIGNOFF OPEN``, 28 checks passed (``frozen``, ``equiv`` against the patched RTL's
  synthesis, drc, lvs, gate simulation, the die-area goal of 88,027 um^2 and ``levels`` among them), open
  ``slack`` and ``electrical``::

      OPEN  electrical   12 of 13 items passed
          fail port_buffers: 4408 ports meet logic with no buffer or pad between [open: tool: ...]
      OPEN  slack        28 of 36 items passed
          fail setup/func/SS: -0.32642 ns, u_registers.late_count[10]/QN to u_registers.late_count[12]/D;
          35 of 28253 endpoints miss [open: the saturation ... cannot be made in metal at 1.475 GHz ...]
          fail setup/func/TT: -0.001795 ns, the same path; 1 endpoint [open: the same miss as at SS ...]
          fail hold/func/SS, TT, FF and hold/shift/SS, TT, FF: -149.7, -118.5, -103.0 ps at the 4,400 stream
          inputs [open: tool: ...]
      SIGNOFF OPEN dedup_top-metal (not signed off): 28 passed; open: slack, electrical

  The two 'tool:' rows were tried again on the metal layout and are still true, with the figures of release 1.3.
  The setup rows are not tool faults: the top's change cannot be made in metal at this clock (run r20). The gate
  simulation of the top's final netlist printed ``FIGURE lookups_per_kcycle 1000`` and ``FIGURE
  port_stall_cycles 0``.
* ``make signoff-slack METAL=1``: 67 of the 72 items lie within 2 ps of release 1.3's (run r19). The top's func
  setup at SS and TT cross the change (their worst path is the late count's new detect) and are listed with their
  paths. Three items fall more than 2 ps on paths that cross no changed net, so the comparison fails: the
  partition's func setup at SS, 38.5 ps against 43.9 ps (the descriptor queue's held word to the core side, whose
  hold buffers lie across the stall count's registers and new wires; the path's nets read up to 0.32 fF more), and
  the top's shift setup at SS and TT, 2.9 and 2.0 ps less of 4.18 and 4.38 ns (a scan path into
  ``u_registers.u_crossing`` beside the counters). The held-wire routing keeps every start wire in place but not
  the coupling of new wires beside it.
* Own checks on the metal layouts: hold table, clock report and cell report at both levels, port buffers,
  partition clock arrivals, the top's area, the mask comparison, the spare report at both levels, scan shift
  through every chain at both levels and the proofs of both final netlists pass. Flat timing fails setup in func
  at SS (-330.0 ps) and TT (-3.8 ps) on the late count, and passes hold (+34.8, +17.5 and +7.3 ps at SS, TT and
  FF, both modes), shift setup and the flat ``core_clk`` skew (69.6 ps).
* Checks beside the flow: the four-state check five times (``XCHECK PASS``), the bench's twelve runs and
  ``+test=saturation`` (13 ``PASS``), the saturation mutants (``MUTANTS PASS 24 of 24 killed``), and, after the
  stop, the saturation test on release 1.3's RTL::

      BENCH FAIL at 75257.500 ns: ring: hop 1 address 003 reads 0779, expected ffff (mask ffff)

Fault cases
-----------

In the release clone after the run, ``CASES="spare_used_input_floating metal_slack_drop mask_diff" bash
scripts/own_check_faults.sh`` ran the new own checks on inputs they must fail, and ended in
``OWN_CHECK_FAULTS PASS``::

    fault spare_used_input_floating: failed as it must (spare inputs floating, spares in use: 1 (spare_i10_nor30/A), FAIL)
    fault metal_slack_drop: failed as it must (FAIL dedup_port-metal hold/func/FF: 12.0 ps, dedup_port-spares 21.7 ps, -9.7 ps; ...)
    fault mask_diff: failed as it must on SDT and Active and on the partition cell, passed on M3

The other own-check fault cases of earlier releases were not run again.

Masks of the respin
-------------------

``make mask-diff`` compared each level's GDS of releases 1.3 and 1.4 layer by layer, the top flattened with its
partitions (and each top's partition cell against that release's partition GDS: the same on all 41 layers).
Every base layer is unchanged at both levels (``MASK_DIFF PASS`` twice), and so is M1:

.. list-table::
   :header-rows: 1

   * - Level
     - Masks of the respin
   * - ``dedup_port``
     - V1 M2 V2 M3 V3 M4 V4 M5 V5 M6
   * - ``dedup_top`` with its partitions
     - V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

Release 1.3 against release 1.4
-------------------------------

Release 1.3's figures are from run r18 and its slack items from run r19; release 1.4's from this run. Power, IR
drop and timing at the macros rest on the SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dedup_port`` 1.3
     - ``dedup_port`` 1.4
     - ``dedup_top`` 1.3
     - ``dedup_top`` 1.4
   * - Spares in use (spare report)
     - none
     - 10: 4 NOR3, 3 NOR2, 2 NAND3, 1 OAI21 (i14, i10, i15)
     - none
     - 38: 11 NOR3, 6 NAND3, 6 NOR2, 4 NAND2, 4 INV, 2 each of OAI21, AOI21 and AOI22, 1 XNOR2
   * - Logic spares left (hold clusters whole)
     - 755
     - 745
     - 1,572
     - 1,534
   * - Start nets changed, nets added (stage)
     - 0, 0
     - 23, 10 (478.0 um of their wire)
     - 0, 0
     - 77, 38 (3,435.0 um)
   * - Wire length (sign-off)
     - 301,188 um
     - 301,553 um
     - 881,658 um
     - 884,756 um
   * - Masks changed
     - n/a
     - 10 (V1 to V5, M2 to M6)
     - n/a
     - 12 (V1 to V6, M2 to M7)
   * - Setup at SS, sign-off / flat
     - +43.9 ps
     - +38.5 ps
     - +32.9 / +29.7 ps
     - -326.4 / -330.0 ps
   * - Setup at TT, sign-off / flat
     - +150.6 ps
     - +150.6 ps
     - +126.8 ps / n/a
     - -1.8 / -3.8 ps
   * - Worst new path at SS after routing (stage)
     - n/a
     - +104.8 ps
     - n/a
     - -333.7 ps
   * - Hold at FF, sign-off / own hold table
     - +11.7 ps
     - +12.0 ps
     - +14.3 ps (own)
     - +14.3 ps (own)
   * - Hold, flat at SS, TT, FF (both modes)
     - n/a
     - n/a
     - +34.8, +17.5, +7.3 ps
     - +34.8, +17.5, +7.3 ps
   * - Hold buffers (unused spares not counted)
     - 4.18%
     - 4.18%
     - 3.71%
     - 3.71%
   * - Skew (own clock report, SS)
     - core 12.7, port 22.2, ring 8.9 ps
     - core 12.7, port 22.2, ring 8.9 ps
     - core 52.8, ring 13.8 ps
     - core 52.8, ring 13.8 ps
   * - Insertion (own clock report, SS)
     - core 120.0, port 168.0 ps
     - core 120.0, port 168.0 ps
     - core 395.7 ps
     - core 396.6 ps
   * - ``core_clk`` skew across the hierarchy (flat, SS)
     - n/a
     - n/a
     - 69.6 ps
     - 69.6 ps
   * - Partition clock arrivals against 1.1 (routed)
     - n/a
     - n/a
     - ``core_clk`` -5.1 to +2.1, ``ring_clk`` -46.5 to -10.5 ps
     - ``core_clk`` -4.2 to +2.7, ``ring_clk`` -46.5 to -10.4 ps
   * - Power (sign-off, TT, estimate)
     - 31.65 mW
     - 31.66 mW
     - 481.9 mW
     - 481.9 mW
   * - Static IR drop (sign-off, estimate)
     - 0.75%
     - 0.75%
     - 0.97%
     - 0.97%

No clock net changed at either level, and sign-off's ``clock_tree`` item passes on both. The top's ``core_clk``
insertion reads 0.9 ps more and the partitions' ``core_clk`` arrivals up to 0.9 ps later than in release 1.3,
from the extraction of the unchanged clock wires beside the new signal wires.

CI dry run
----------

``.ci/run`` from a clean clone of commit ``5b2e914`` (the CI entry of this release) with an empty home folder, while
this run was going on beside it on the same cores: 44 passed, 0 failed, 20 minutes 12 s. The function stream of
the top (1,211 s) and the flow stream (about 1,260 s, 230 s of it for the new metal steps) were the longest.

What was not checked
--------------------

* The release was not run again from a clean checkout after the fix of commit ``8491b36``; the steps after the
  stop ran by hand as listed above.
* The top's change was not closed, and no base layer was changed to close it (run r20).
* Timing at the SRAM macros, power and IR drop rest on the typical-only view and are estimates.
