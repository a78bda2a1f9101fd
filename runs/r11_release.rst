r11: the closed layouts, one whole sign-off run from a clean checkout
=====================================================================

This run built both levels from a clean clone of commit e696c34, with ``build/`` linked to an empty folder, by
one ``make signoff THREADS=8 SIGNOFF_RUN="signoff run -j 8 --record"``: synthesis, the layout of the partition
and its views, the layout of the top, sign-off at both levels, the own checks, scan shift at both levels and the
four-state check. It took 73 minutes and ended with exit status 2. The same commit's layouts were built at the
same thread count in the working tree before, and their final netlists, DEF and SPEF are byte for byte those of
this run. The hold hand-off table, the hand-off views and the pictures were made from those. Figures that rest
on the typical-only SRAM view (timing at the macros, power and IR drop) are estimates.

Verdicts
--------

* ``dedup_port``: ``SIGNOFF PASS``, 28 checks passed (setup +50.9 ps at SS, hold +11.8 ps at FF, IR drop
  0.75%).
* ``dedup_top``: ``SIGNOFF FAIL``, 27 passed, open ``slack`` and ``electrical`` on the two 'tool:' rows alone
  (hold at the 4,400 stream inputs, -144.2 ps at SS and -99.3 ps at FF and nowhere else; port buffers at the
  4,408 stream ports), and failed ``clocks`` on one item: the pending row for ``port_skew`` had nothing left to
  fail under it (28.4 ps against 33.9 ps, 0 of 116 port registers over), and sign-off asks for such a row to be
  removed. Setup +37.8 ps at SS, IR drop 0.83% on VDD and VSS, no DRC or router violations, mutants passed.
* Own checks: clock report, cell report and hold table of the partition, clock report and cell report of the
  top, flat timing and port buffers passed. The top's hold table failed at the partitions' stream inputs
  (-145.2 ps at SS), the same reading as sign-off's 'tool:' row, which flat timing judges met.
* Scan shift passed at both levels (16 chains and 33 lockup latches in the partition, 10 chains of at most 988
  flops and 20 lockup latches in the top's own logic). The four-state check passed.

The stale row was dropped and the top's hold table now gives the stream inputs apart and judges the top on every
other endpoint (commit d3e4107 and the one before it). Run r12 repeats the whole run on that commit.

What changed since r09 and r10, and why
---------------------------------------

Core clock at the top (was 82.4 ps of skew, and the decision outputs 46.5 ps after the mean of the port
registers). The tree builder counted a clock gate's pin as a register, so gated registers came a gate delay
after ungated ones. Every register now has a local driver placed with it (its gate, or a BUFx12f leaf for up to
six ungated registers within 10 um), the tree is built to these drivers alone, gates left far from part of their
registers are copied at that part's centre, and after the tree a driver whose registers come more than 20 ps
from the mean (15 ps for the port registers' own leaves) moves sideways to the tree net within 40 um whose loads
arrive nearest the time it needs, and goes back where that does not help (``doc/plan.rst``, Core clock at the
top). Before the last step the top's routed skew was 63.1 ps (layouts of commit 24b60b9); with it 48.5 ps in a
trial on the same placement, and 50.3 ps in this run.

Shift hold across the hierarchy (flat timing read -105.2 ps at SS in r09 and -78.3 ps at FF in r10). In shift
all clocks pulse together, and the top's trees bring ``core_clk`` and ``ring_clk`` to a partition's pins well
after its port clock. The held-word exception of r10 was withdrawn (commits 6ba44c3 and 60bf4c5): the
partition's layout now repairs hold in shift on every path from ``port_clk`` into the other two clocks with
extra uncertainty, and the top's ECO stage repairs its own ring handshake in shift. Both sessions are given the
func bounds of register-to-register paths so that the padding cannot break func setup. Three steps on the way:

* With 120 ps and later 100 ps of uncertainty, and bounds set from clock to clock, the ECO sessions read
  -1,858 ps (partition) and -2,128 ps (top) of shift setup at ports whose shift delays are not the func ones.
  The bounds now reach register-to-register paths alone (commit 0571a8c), and those sessions read +28.8 ps and
  +20.4 ps.
* With 100 ps, flat timing on the layouts of commit 2159235 passed at SS and TT but left 8 reset synchroniser
  first stages behind the port reset 12.1 ps short at FF, where ``core_clk`` reached ``u_port3``'s pin 126 ps
  after its port clock. 140 ps (commit e696c34) closes it.
* The top's router left 65 violations after its first call on the layouts of commit 42fe8da, at two pin-dense
  spots. A further call goes on from the wires left; the third closed the route, so the route stage now makes up
  to three more calls while violations are left (commit 2159235). In this run the first call left none.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 / r10
     - r11
   * - Top ``core_clk`` skew, own clock report, SS
     - 82.4 ps
     - 50.3 ps (insertion 381.8 ps)
   * - Top port registers from their mean, sign-off ``port_skew``, SS
     - 46.5 ps, 47 of 116 over 33.9 ps
     - 28.4 ps, 0 of 116 over (21.8 ps at TT, 19.5 ps at FF)
   * - ``core_clk`` skew across the hierarchy, flat, func, SS
     - 91.5 ps (r10)
     - 54.5 ps
   * - Flat shift hold, SS / TT / FF
     - -69.1 / -73.3 / -73.3 ps, 163 to 185 endpoints (r10, with the exception)
     - +35.0 / +17.8 / +7.2 ps, none missed
   * - Flat func hold, SS / TT / FF
     - +25.2 / +17.5 / +7.3 ps (r10)
     - +35.0 / +17.8 / +7.2 ps
   * - Flat func setup, SS
     - +26.6 ps (r10)
     - +19.0 ps
   * - Setup, sign-off, SS: partition / top
     - +81.1 / +31.1 ps
     - +50.9 / +37.8 ps
   * - Hold, sign-off: partition / top without the stream inputs
     - +11.9 ps / met
     - +11.8 ps (FF) / +12.4 ps at FF (own hold table)
   * - Hold buffers, share of cell area: partition / top
     - 3.7% / 3.55%
     - 4.19% / 4.10%
   * - SLVT share: partition / top
     - 6.6% / 17.0%
     - 6.6% / 19.2%
   * - Static IR drop, estimate: partition / top
     - 0.75% / 0.83% VDD, 0.89% VSS
     - 0.75% / 0.83% on VDD and on VSS

Layout figures of this run: the partition ends at +41.5 ps setup and +10.7 ps hold in the flow's routed report,
75.7% utilization, no router violations; the top at +40.4 ps and +12.4 ps, 41.4% utilization, no router
violations, channels 8.86 um. The top's global route left two gcell edges one track over (0.2% of the die above
100%, the tightest at (237, 100) um), which detailed routing resolved.

What failed or went unchecked
-----------------------------

* The two 'tool:' rows of the top stay open, each with its own check passing (flat timing, port buffers).
* Sign-off's DRC ran on 261 of the top's 1,305 windows and 206,448 markers in 13 rules that stock blocks also
  break were not judged, as the command does. Its equivalence check compares with ``scan_en`` at 0 only.
* Sign-off's mutant check passed at both levels with survivors: at the top the four changes that
  ``doc/plan.rst`` (Mutants the bench cannot catch) explains, and in the partition two that had not been
  listed before, ``dedup_sync.sv:13`` (the config crossing's source reset synchroniser stuck at 0) and
  ``dedup_port_lane_combine.sv:92`` (a port reset that does not clear the lane combiner's beat valid).
  ``doc/plan.rst`` now gives the reason why neither shows at the top's ports. Probing the first found that the
  design reads 0 for a port's ``PACKET_COUNT`` and ``STALL_COUNT`` while that port's clock is stopped after a
  ring reset, although a ring reset never clears the counters. That deviation is left open and no run covers it.
* Timing at the SRAM macros, power and IR drop rest on the macro's typical-only view and are estimates.
