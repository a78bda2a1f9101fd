r18: release 1.3, spare cells
=============================

This run is release 1.3: one ``make signoff SIGNOFF_RUN="signoff run -j 7 --record"`` at the Makefile's 8
threads, from a clean clone of commit ``5a3af5f`` with ``build/`` linked to an empty folder. It took 97
minutes and ended with exit status 0. It rebuilt the partition of release 1.0, its counter ECO (the partition
of release 1.1) and the compact top of release 1.2, ran the spares stage and the final stage at both levels
(``doc/plan.rst``, Spare cells), the sign-off command at ``dedup_port-spares`` and ``dedup_top-spares``, the
comparison of their slack with release 1.2's, every own check and the spare report at both levels, the hold
hand-off table and the hand-off views, and beside the top's sign-off rebuilt the tops of releases 1.0 and 1.1 and
compared the layouts of releases 1.0 and 1.1 with run r13's digests and the compact top of 1.2 with run r16's.
``runs/signoff.csv`` gained the rows of both configurations from this run, and
``runs/excerpts/signoff_dedup_port_spares_r18.txt`` and ``signoff_dedup_top_spares_r18.txt`` hold its sign-off
output. The spare layouts' final DEF are byte for byte those of run r17's last runs.

Releases 1.0, 1.1 and 1.2 unchanged
-----------------------------------

``make release-layouts`` compared the netlists, DEF and parasitics by SHA-256 and the GDS by
``scripts/gds_digest.py``: all 20 files of the four layouts of releases 1.0 and 1.1 are those of
``runs/r13_layouts.txt``, and the five files of release 1.2's compact top are those of ``runs/r16_layouts.txt``,
which we wrote from the build of run r16 (a clean checkout of commit ``19650a0``, release 1.2's flow). Both
comparisons end in ``LAYOUT_DIGESTS PASS``. The start databases of the spares stage are therefore release 1.2's.

The spares stage
----------------

Each level took the stage's rounds as in run r17: the partition two (5 violations left by the first tie routing,
0 by the second), the top three (6, 3, 0), each routing about 5 to 10 s. The wiring comparison found no start
cell, pin or net changed:

.. code-block:: text

   dedup_port: cells: 34846 of the start, 0 changed or removed, 979 added (979 spares)
               signal nets: 41060 of the start (747 clock nets), 0 changed, 224 added (224 tie nets, 0 unrouted)
   dedup_top:  cells: 65172 of the start, 0 changed or removed, 2043 added (2043 spares)
               signal nets: 64814 of the start (2074 clock nets), 0 changed, 471 added (471 tie nets, 0 unrouted)

Verdicts
--------

* ``dedup_port-spares``: ``SIGNOFF PASS``, 29 checks passed, ``frozen`` among them (8 of 8 items, the spare cells
  the only exception), setup +43.9 ps, hold +11.7 ps, IR drop 0.75%, mutants 93.3%.
* ``dedup_top-spares``: ``SIGNOFF OPEN``, 29 checks passed, ``frozen`` and the ``die_area_um2`` goal (88,027
  um^2, at most 100,000) among them; open ``slack`` and ``electrical`` on the two 'tool:' rows alone, tried again
  on this layout and still true, and listed under the new name with its figures::

      OPEN  electrical   12 of 13 items passed
          fail port_buffers: 4408 ports meet logic with no buffer or pad between [open: tool: ...]
      OPEN  slack        30 of 36 items passed
          fail hold/func/SS: -0.14968 ns (at least 0), port2_in_empty[2] to u_port2/in_empty[2];
          4400 of 28214 endpoints miss [open: tool: ...]
      SIGNOFF OPEN dedup_top-spares (not signed off): 29 passed; open: slack, electrical

  Sign-off's gate simulation of the spare top's final netlist printed ``FIGURE lookups_per_kcycle 1000`` and
  ``FIGURE port_stall_cycles 0`` in its workload runs.
* ``make signoff-slack``: every one of the 72 slack items of the two configurations is within 2 ps of release
  1.2's (``SIGNOFF_SLACK PASS``). The largest falls are 1.2 ps (the partition's shift output setup at TT) and
  1.1 ps (the top's shift output setup at SS), both on paths of several nanoseconds of slack; in func the largest
  is 0.6 ps (the top's output setup at SS) and at hold 0.5 ps (the top's stream inputs, the 'tool:' item). Every
  worst path has the endpoint of release 1.2's but one, which changed between two ring outputs of equal slack.
  The spare cells lie on no path, so the differences come from extraction: the tie wires and the fill placed
  again around the spares couple to neighbouring nets, and the top reads the partition's views written from its
  spare layout.
* Own checks on the spare layouts, all passing: the spare report at both levels, hold table, clock report and cell
  report at both levels (hold buffers counted without spares), flat timing in both modes at SS, TT and FF with the
  spare partition in all four copies, port buffers, the partitions' clock arrivals against run r13 (as in release
  1.2, ``core_clk`` -5.1 to +2.1 ps, ``ring_clk`` -46.5 to -10.5 ps), the top's area, scan shift through every
  chain at both levels (34 and 72 tied spare flip-flops left out), the four-state check five times, the counter
  test failing on the 1.0 RTL as it must, now with its time in nanoseconds::

      BENCH FAIL at 1233.500 ns: ring: hop 1 address 002 reads 0000 at 423.5 ns with its clock stopped, expected 0036

  and the proofs of both spare layouts' final netlists against the patched RTL (both ``EQUIVALENT``).
* The hold hand-off table (``doc/hold_handoff.rst``) and the hand-off views (``build/spares/handoff/LEVEL/``,
  both ``HANDOFF_VIEWS PASS``) were made inside this run. Their manifests name commit ``5a3af5f``.

Release 1.2 against release 1.3
-------------------------------

Sign-off figures are from runs r16 and r18, own checks and the spare report from run r18 (the figures without
spares are those of release 1.2's cells in the same layout); power, IR drop and timing at the macros rest on the
SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dedup_port`` 1.2 (r16)
     - ``dedup_port`` 1.3 (r18)
     - ``dedup_top`` 1.2 (r16)
     - ``dedup_top`` 1.3 (r18)
   * - Standard cells, with spares / without (spare report; taps, fill and decap aside)
     - 33,838
     - 34,817 / 33,838
     - 57,346
     - 59,389 / 57,346
   * - Standard-cell area, with spares / without (sign-off, spare report)
     - 5,052.5 um^2
     - 5,138.0 / 5,052.5 um^2
     - 8,522.4 um^2
     - 8,701.9 / 8,522.4 um^2
   * - Spare and tie cells
     - none
     - 979 in 17 islands and 3 clusters, 85.6 um^2, 1.69%
     - none
     - 2,043 in 36 islands and 3 clusters, 179.5 um^2, 2.11%
   * - Farthest register from an island (reach)
     - n/a
     - 27.5 um (30 um)
     - n/a
     - 38.2 um (40 um)
   * - Spare hold-repair buffers within 15 um of the configuration, counter and ring-node crossings
     - n/a
     - 11, 12, 20
     - n/a
     - 16, 32, 21
   * - Utilization (placed, own cell report)
     - 75.7%
     - 76.8%
     - 59.4% (cells, macros and partitions)
     - 59.6%
   * - SLVT share of cells
     - 6.6%
     - 6.4%
     - 21.5%
     - 20.7%
   * - Wire length (sign-off)
     - 300,005 um
     - 301,190 um
     - 880,669 um
     - 881,660 um
   * - Start nets whose wiring changed (spares stage)
     - n/a
     - 0 of 41,060
     - n/a
     - 0 of 64,814
   * - Power (sign-off, TT, estimate) and the spares' leakage (spare report, TT)
     - 31.65 mW
     - 31.65 mW, spares 0.07 uW
     - 481.9 mW
     - 481.9 mW, spares 0.15 uW
   * - Setup at SS (sign-off / flat)
     - +43.9 ps
     - +43.9 ps
     - +33.0 / +29.7 ps
     - +32.9 / +29.7 ps
   * - Hold at FF (sign-off / own hold table)
     - +11.9 ps
     - +11.7 ps
     - +14.3 ps (own)
     - +14.3 ps (own)
   * - Hold, flat at SS, TT, FF (both modes)
     - n/a
     - n/a
     - +34.8, +17.6, +7.2 ps
     - +34.8, +17.5, +7.3 ps
   * - Hold at the stream inputs by sign-off ('tool:' item), SS / FF
     - n/a
     - n/a
     - -149.2 / -102.8 ps
     - -149.7 / -103.0 ps
   * - Hold buffers (spares not counted)
     - 4.18%
     - 4.18%
     - 3.71%
     - 3.71%
   * - Skew (own clock report, SS)
     - core 12.7, port 21.9, ring 8.9 ps
     - core 12.7, port 22.2, ring 8.9 ps
     - core 52.8, ring 13.8 ps
     - core 52.8, ring 13.8 ps
   * - Insertion (own clock report, SS)
     - core 119.7, port 167.4 ps
     - core 120.0, port 168.0 ps
     - core 395.7 ps
     - core 395.7 ps
   * - ``core_clk`` skew across the hierarchy (flat, SS)
     - n/a
     - n/a
     - 69.8 ps
     - 69.6 ps
   * - Partition clock arrivals against 1.1 (routed)
     - n/a
     - n/a
     - ``core_clk`` -5.1 to +2.1, ``ring_clk`` -46.5 to -10.5 ps
     - the same
   * - Static IR drop (sign-off, estimate)
     - 0.75%
     - 0.75%
     - 0.97%
     - 0.97%

The clock trees and their wires are those of release 1.2 (no clock net changed, and sign-off's ``clock_tree`` item
passes with the spare flip-flops and clock gates as the only new sinks). The partition's port-clock insertion
reads 0.6 ps more and its skew 0.3 ps more than in release 1.2, from the extraction of the same wires beside the
new tie wires and fill.

What failed on the way, and what was not checked
------------------------------------------------

A CI dry run from a clean clone with an empty HOME passed at commit ``463c469``, which differs from the release
commit only in documents and the CI entry's header (36 passed, 0 failed, 1,277 s); its spare layouts' final DEF
are this run's, byte for byte.

The hold hand-off table that this run wrote counted the islands' hold-repair buffers (160 at the partition, 312
at the top) among the other delay cells and the spare cells in the cell area, against the rule that hold buffers
are counted without spares. The table's script now leaves spare cells out, and ``make handoff-table SPARES=1`` on
this run's layouts, at the commit that fixes it, rewrote ``doc/hold_handoff.rst``: the shares are those of the
own hold table (4.18% and 3.71%, flat 4.04%), and the slacks are unchanged.

The slack comparison's fault case ran on this run's two reports after the run (``make own-check-faults
CASES=signoff_slack_drop``) and failed as it must: ``FAIL dedup_port-spares hold/func/FF: 11.7 ps, dedup_port-eco
21.9 ps, -10.2 ps``.

A first sign-off of ``dedup_port-spares`` failed ``frozen`` on exceptions that matched no change (run r17); the
release commit lists ``spare_*`` alone. A first sign-off of the top in run r17 was stopped after ``frozen``,
``slack`` and ``electrical``, which gave the figures of the pending rows, so that this run could start an hour
earlier.

While the scan check was extended, the walk was seen to pass the shift with one functional flop taken off its
chain: the walker reported it, but the shift ran on and cannot see such a flop. The walk now stops the run in that
case, and the fault case ``scan_unchained`` shows it failing. The new walk passes on release 1.2's final netlists
(no flop off a chain); those of releases 1.0 and 1.1 were not walked again.

Not checked: sign-off's DRC on a sample of the top's windows and its equivalence with ``scan_en`` at 0 only, as the
command runs them; a metal-only change itself, which is the next job; and every figure that rests on the SRAM's
typical-only view, which is an estimate.
