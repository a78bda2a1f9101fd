r09: port buffers, the top's M7 straps, the east scan pins, and RTL freeze
=========================================================================

This run took both levels to GDS again after the causes that r07 and r08 left open were traced, and ended in
RTL freeze. All figures are at eight threads, from the layouts of commit 510aeac unless named otherwise; those resting on the
typical-only SRAM view (timing at the macros, power and IR drop) are estimates.

What was found and changed
--------------------------

* **Slew at six ring inputs of the top.** Repair inside the partition had turned the ring output buffers into
  HB1xp67 delay cells (263 ps of slew into 11.5 fF in the timing view) and removed the input buffer behind
  ``ring_in_valid`` (13 fF of wire and loads 66 um into the partition), which ``buffer_ports`` leaves out since
  it feeds only clock-gate enables. Every switching pin of the partition now gets a BUFx4 at the pin, kept as
  placed (dont_touch). The partition's ring outputs then give 53 ps into 11.5 fF, and sign-off's slew check at
  the top passes.
* **Static IR drop at the partitions (1.74% and 1.79%).** A hardened partition draws its current along each
  of its 15 M6 supply pins from the pin's middle. With the top's M7 straps at a 10.8 um pitch, the partitions'
  middles lay 0 to 6 um from the nearest strap, which gave 0.5% (u_port0) to 1.8% (u_port3): the same west to
  east order appeared in an experiment with the partitions' power alone. A first try with M7 straps in a grid
  of each partition's own left those straps cut off from the rest of the net (check_power_grid failed). The
  top's M7 straps now stand at a twelfth of the partitions' pitch (9.144 um), with a VDD and a VSS strap
  astride every partition's middle (0.064 um from it, checked in the floorplan stage). The drop then moved to
  the table, where two BUFx12f macro clock buffers at a row's end beside a halo drew 10.54 mV (1.505%);
  those buffers now stand 3 um past the halo instead of 1 um.
* **Scan chain ends across the die.** With the new partitions' BUFx4 output buffers the chain ends of
  u_port3 (and u_port2) missed their fifth of the core period to the west edge by up to 20 ps after routing.
  Their scan pins are now on the east edge, just above u_port3.
* **Port buffers at the top.** The top now puts a BUFx4 at each port whose net reaches the top's own cells
  (inputs: after the port; outputs: in front of the port alone, since a chain's last flop also drives a
  decision output). Ports that go only into partition pins meet the partition's own port buffer; sign-off
  cannot see that buffer in the abstract, so that item stays open as a limit of the command, and the own check
  ``make port-buffers`` stands in (4,408 ports meet a partition's buffer within 30 um of its pin, 270 a buffer
  of the top, none neither).
* **Hold margin inside the partition and at the link stages.** Flat timing read hold up to 24 ps worse at the
  partition's macro write inputs, 10 ps worse inside the partition and 10 ps worse at the top's first link
  stage than each level alone. The partition repairs hold at its macros' clock pins with 25 ps more
  uncertainty, and its routed hold repair keeps 15 ps; the top repairs hold at its first link stages with
  20 ps more uncertainty. Both settings live in the flow-only constraint files, which sign-off never reads.
* **ECO on the routed top.** The top's ECO stage now repairs setup in func mode on the extracted routed wires
  (margin 20 ps); the partition's repairs slew and hold in shift mode, and repairs slew again after hold, since
  a hold buffer had landed on the macros' shared read address (358 ps of slew). A func slew repair in the top's
  ECO, tried for the scan_en tree (333.5 ps at a clock gate's SE pin after routing, in a sign-off run that was
  stopped), buffered 406 long wires and cost 45 ps of setup; it was dropped, and the top's repairs before
  routing aim at 270 ps of slew instead (flow constraints).
* **Clock of the decision outputs.** A whole sign-off run of the top on the layout of commit 1e5fcd0 passed
  every check but its listed items and ``clocks``: behind their clock gate the decision output registers
  were clocked up to 39.8 ps after the mean of the top's 114 port registers at SS (5% of the period, 33.9 ps,
  is allowed; 6 registers over). Synthesis now leaves those 83 registers ungated (commit 510aeac; 32,208
  cells in the top instead of 32,114, 1,389 clock gates instead of 1,403). The RTL is unchanged. It did not
  help: the whole run on commit 510aeac read 46.5 ps, 47 of 116 port registers over, so the cause is the
  registers' late place in the core_clk tree at the north edge, not the gate. This is listed in
  ``signoff/pending``; giving the decision band an earlier branch of the tree is the next layout change.
* **Stamps.** Every stage of the top now reruns when the partition's views change (before, only the
  floorplan did, and a new timing view left the top's placement as it was), and a stage's stamp holds the
  router's command line and the tree options, so a change of thread count or options reruns it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - dedup_port
     - dedup_top
   * - Routed setup, flow report (SS)
     - +57.7 ps
     - +24.9 ps
   * - Routed hold, flow report (FF)
     - +4.5 ps at a macro pin with 25 ps more uncertainty, +14.8 ps elsewhere
     - +12.2 ps (20 ps more uncertainty at the link stages included)
   * - Router violations
     - 0
     - 0
   * - Sign-off
     - SIGNOFF PASS, 28 checks: setup +81.1 ps, hold +11.9 ps, IR 0.75%
     - SIGNOFF FAIL: 27 passed, failed clocks (decision outputs 46.5 ps from the port registers' mean at SS,
       against 33.9 ps), open slack and electrical (the two items the command cannot see inside the partitions);
       setup +31.1 ps, hold -144.1 ps at the stream inputs, IR 0.83% on VDD and 0.89% on VSS, DRC, LVS, gate
       simulation and mutants pass
   * - Own checks (``make own-checks``)
     - hold table, clock report and cell report pass (hold buffers 3.7%, skew 21.5 ps at most, SLVT 6.6%,
       75.3% utilization)
     - cell report (SLVT 17.0%, channels 8.86 um) and port buffers pass; hold table fails only at the 4,400
       stream inputs (-145.0 ps at SS, the sign-off helper's reading; hold buffers 3.55%); clock report fails on
       core_clk skew (82.4 ps against 60 ps)
   * - Flat timing (both netlists, each partition's parasitics)
     - 
     - func passes at SS and FF: setup +26.6 ps, hold +16.1 ps at SS and +1.1 ps at FF, core_clk skew across
       the hierarchy 103.8 ps (target 120 ps); shift fails at the partitions' handshake held words (-105.2 ps
       at SS, see ``signoff/pending``)

``make own-check-faults`` ran each own check once on limits it must fail, and each failed for the limits
(``OWN_CHECK_FAULTS PASS``), the new port-buffer check included.

What did not work: the partitions' own M7 grids (islands), ``-may_skew 0`` for the tree builder (the tree came
out the same), a top tree built to 40 ps in place of 60 ps (the top's core_clk registers read 65.5 ps on the
layout before the slew reserve, 90.9 ps on that of commit 1e5fcd0 and 82.4 ps on the last, against 60.1 ps with
60 ps on an earlier layout), and a tree of BUFx8 and BUFx12f alone (75.5 ps in a trial, still over, not taken).
The builder leaves registers behind clock gates up to about 75 ps after their ungated neighbours (CTS-0927), and
on the layout of commit 1e5fcd0 a BUFx4 of the tree drove 31.8 fF after routing.

RTL freeze was declared on these results (``doc/plan.rst``, RTL freeze).
