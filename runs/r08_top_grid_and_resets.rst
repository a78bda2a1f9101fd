r08: the top's lower straps and the reset bounds
================================================

Two causes from r07 were changed together, since both needed a new top layout:

* IR drop at the table (2.49% on VDD, 2.57% on VSS, against 1.5%): the table macros' current enters the grid
  through their M4 bars and the M5 straps over them. At the top, M5 straps now stand at a 2.7 um pitch (5.4 um
  before) and M6 straps are 0.576 um wide (0.288 um before).
* Flat setup -49.0 ps on ``core_rst_n`` into u_port3's synchroniser, bounded by one core period across the
  die. The core and port resets now take two core periods, as the ring reset does, well inside the 40 ns
  minimum reset length.

A trial at six threads (build folder of its own) was checked with ``signoff run ... --only ir,slack``; the CI
run of the commit, at eight threads, gave the same routed figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - r07 (commit 7c56925)
     - r08 (commit f7b0a8c)
   * - Routed setup, flow report
     - -20.4 ps
     - +8.9 ps
   * - Routed hold, flow report
     - +11.9 ps
     - +11.5 ps
   * - Router violations
     - 0
     - 0
   * - Sign-off setup, func SS
     - -9.5 ps, one endpoint
     - met
   * - Sign-off hold, func SS
     - -149.0 ps (stream inputs)
     - -149.7 ps (stream inputs)
   * - Static drop, VDD and VSS
     - 2.49%, 2.57% at the table
     - 1.74%, 1.79% at u_port3's supply pins

The drop moved from the table to the partitions' pins, where the partitions' current enters from the top's M7
straps, which this change left as they were; that is the next change to the grid. The top has not had a second
whole sign-off run on this layout.
