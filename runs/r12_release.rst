r12: release 1.0
================

This run repeated r11 on commit d3e4107, which drops the pending row that r11's sign-off asked to remove and
lets the top's hold table judge the partitions' stream inputs by flat timing. It was one ``make signoff
THREADS=8 SIGNOFF_RUN="signoff run -j 8 --record"`` from a clean clone, with ``build/`` linked to an empty folder.
It took 77 minutes and ended with exit status 0. Neither change is an input of a layout stage, and the final
netlists, DEF and SPEF of both levels are byte for byte those of r11, so r11's layout figures stand
(``r11_release.rst``). ``runs/signoff.csv`` was recorded by this run, and ``runs/excerpts/`` holds the sign-off
output of both levels.

* ``dedup_port``: ``SIGNOFF PASS``, 28 checks passed, as in r11 (setup +50.9 ps at SS, hold +11.8 ps at FF).
* ``dedup_top``: ``SIGNOFF OPEN``, 28 checks passed, open ``slack`` and ``electrical`` on the two 'tool:' rows
  alone, both still true with signoff 1.6d::

      OPEN  slack        30 of 36 items passed
          fail hold/func/SS: -0.1442 ns (at least 0), port2_in_empty[2] to u_port2/in_empty[2];
          4400 of 28224 endpoints miss [open: tool: ...]
      OPEN  electrical   12 of 13 items passed
          fail port_buffers: 4408 ports meet logic with no buffer or pad between [open: tool: ...]
      SIGNOFF OPEN dedup_top (not signed off): 28 passed; open: slack, electrical

  ``clocks`` passes (port registers at most 28.4 ps from their mean at SS), and so do setup (+37.8 ps at SS),
  IR drop (0.83%), DRC, LVS, gate simulation and mutants.
* Own checks, all passing: hold table, clock report and cell report at both levels (the top's hold table judged
  outside the 4,400 stream inputs, +35.8, +22.5 and +12.4 ps at SS, TT and FF), flat timing in both modes at SS,
  TT and FF (hold +35.0, +17.8 and +7.2 ps, setup +19.0 ps at SS, ``core_clk`` skew 54.5 ps across the
  hierarchy), port buffers, scan shift through every chain at both levels and the four-state check.

Left unchecked or open: the two 'tool:' rows of the top, each with its own check passing; sign-off's DRC on a
sample of the top's windows and its equivalence check with ``scan_en`` at 0 only, as the command runs them; the
counter read after a ring reset with a stopped port clock (``doc/integration.rst``, Open items); and every
figure that rests on the SRAM's typical-only view, which is an estimate.
