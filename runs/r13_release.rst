r13: release 1.1, the counter ECO
=================================

This run is release 1.1: one ``make signoff SIGNOFF_RUN="signoff run -j 8 --record"`` at the Makefile's 8
threads, from a clean clone of commit ``2ca178b`` with ``build/`` linked to an empty folder. It took 91 minutes
and ended with exit status 0. It rebuilt the databases of release 1.0, built the counter ECO on them
(``doc/plan.rst``, Counter ECO), and ran the sign-off command, every own check, the hold hand-off table and the
hand-off views on the ECO's layouts. ``runs/signoff.csv`` gained the rows of both ECO configurations from this
run, and ``runs/excerpts/signoff_dedup_*_eco.txt`` hold its sign-off output.

Release 1.0 rebuilt
-------------------

The 1.0 databases came out byte for byte as in run r12: ``1_synth.v``, ``6_final.def``, ``6_final.v`` and
``6_final.spef`` of both levels have the same SHA-256 sums, and the two ``6_final.gds`` differ only in the
creation and access times of their records (``scripts/gds_digest.py`` gives the same digest for r12's and
r13's).

The test before the fix
-----------------------

``make eco-test-on-frozen`` runs the ECO's counter test (``+test=ring_reset_counters``) on the RTL of release
1.0. It failed there, as it must::

    BENCH FAIL at 1233500 ns: ring: hop 1 address 002 reads 0000 at 423.5 ns with its clock stopped, expected 0036

(The bench prints its time in picoseconds under the label ns, as the 1.0 bench did.) On the patched RTL the
same test passes as part of the ECO's ``+test=ring``, in sign-off's bench at both levels (20 items at the top,
17 at the partition), and in sign-off's gate simulation of both ECO netlists (24 items each). A probe of the
1.0 RTL with this bench found the deviation wider than 1.0's notes said: the top's earliest counter read after
a ring reset returned 0 even with every clock running.

The four-state check ran five times on the patched RTL, once as before and once with each port's clock never
started, and passed every time. It passes on the 1.0 RTL as well, so it shows no unknown in the patch but does
not tell the releases apart (``doc/integration.rst``, Open items).

The ECO
-------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``dedup_port`` 1.0 (r12)
     - ``dedup_port`` 1.1
     - ``dedup_top`` 1.0 (r12)
     - ``dedup_top`` 1.1
   * - Cells added / removed (ceiling)
     - n/a
     - 146 / 135 (180 / 140)
     - n/a
     - 240 / 221 (300 / 230)
   * - Cells resized / moved
     - n/a
     - 0 / 0
     - n/a
     - 0 / 0
   * - Nets routed again
     - n/a
     - 384
     - n/a
     - 554
   * - ``[frozen]``
     - n/a
     - 7 of 7 (135 listed changes)
     - n/a
     - 7 of 7 (221 and 8 listed changes)
   * - Setup at SS
     - +50.9 ps
     - +43.9 ps
     - +37.8 ps
     - +37.8 ps
   * - Hold at FF
     - +11.8 ps
     - +11.9 ps
     - 'tool:' item
     - 'tool:' item, +12.4 ps outside it (own hold table)
   * - Hold buffers (hand-off table)
     - 4.19%
     - 4.18%
     - 4.10%
     - 4.10%
   * - Mutants caught
     - passed
     - 93.3%
     - passed
     - 86.7%
   * - IR drop
     - 0.75%
     - 0.75%
     - 0.83%
     - 0.83%

At the partition the patch copied 44 cone cells and 3 registers, one buffer came from the func repair, and
the shift repair put 98 hold buffers on the 32 new port-to-ring paths, where the 101 removed ones had stood.
At the top it copied 81 cone cells, 3 registers and one clock gate, 5 buffers came from the func repair and 150
from the shift repair, for 69 paths. The partition's worst setup path is the one of release 1.0, the pointer crossing's
bounded path from ``held_q[41]`` to ``destination_data[41]``, with 7.0 ps less slack. No ECO cell is on
it, so the change lies in its wires or their neighbours after the incremental route. Both abstracts are byte for
byte those of release 1.0, so the top placed the ECO partition unchanged.

Verdicts
--------

* ``dedup_port-eco``: ``SIGNOFF PASS``, 29 checks passed, ``frozen`` and ``equiv`` among them.
* ``dedup_top-eco``: ``SIGNOFF OPEN``, 29 checks passed (``frozen``, ``equiv``, ``levels``, ``faults``,
  ``goals``, ``clocks`` among them), open ``slack`` and ``electrical`` on the two 'tool:' rows alone, which
  read the ECO layouts as they read 1.0's::

      OPEN  slack        30 of 36 items passed
          fail hold/func/SS: -0.14419 ns (at least 0), port2_in_empty[2] to u_port2/in_empty[2];
          4400 of 28230 endpoints miss [open: tool: ...]
      OPEN  electrical   12 of 13 items passed
          fail port_buffers: 4408 ports meet logic with no buffer or pad between [open: tool: ...]
      SIGNOFF OPEN dedup_top-eco (not signed off): 29 passed; open: slack, electrical

* Own checks on the ECO layouts, all passing: hold table, clock report and cell report at both levels (top core
  skew 50.3 ps, insertion 381.8 ps; ring 13.2 ps), flat timing in both modes at SS, TT and FF with the ECO
  partition in all four copies (hold +35.0, +17.8 and +7.4 ps, setup +19.0 ps at SS, ``core_clk`` skew 54.5 ps
  across the hierarchy), port buffers (4,408 stream ports meet a partition's own buffer, none meets neither),
  scan shift through every chain at both levels, the four-state check, the counter test on 1.0, and the proof of
  both ``1_synth_patched.v`` against the patched RTL.
* The hold hand-off table (``doc/hold_handoff.rst``) and the hand-off views (``build/eco/handoff/LEVEL/``, both
  HANDOFF_VIEWS PASS) were made inside this run. They name commit ``2ca178b-dirty``, because the run itself had
  rewritten ``runs/signoff.csv`` (``--record``) by then.

What failed on the way, and what was not checked
------------------------------------------------

A first release run at commit ``7f7b617`` was stopped in the top's sign-off. The CI dry run of the same commit
had found the top's mutant check at 83.3%, under its bar: one survivor was the core reset's term of the
partition's raw reset request, which no case exercised. The bench gained the case (a core reset with a port
clock stopped), which catches it, and this run started from the commit that adds it.

Sign-off's equivalence check against the resynthesized patched netlist left one register that the ECO does not
touch undecided (``u_lane_combine.contribution_q[8]``), on an ECO build before this run. The configurations
therefore compare the layout with ``1_synth_patched.v``, the frozen synthesized netlist with the ECO's edits,
which this run proves equal to the patched RTL.

Not checked: sign-off's DRC on a sample of the top's windows and its equivalence with ``scan_en`` at 0 only, as
the command runs them; glitches and metastability at the new crossing, which no simulation shows; and every
figure that rests on the SRAM's typical-only view, which is an estimate.
