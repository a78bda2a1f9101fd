r06: closing the top level's placement and routing
==================================================

Starting point (r03): placed setup -412 ps, hold -190 ps at the partitions' stream inputs after the tree, and
3,342 router violations at the table macros. The runs below went through the make flow with 8 threads; each
changed one thing that the paths, the congestion map or the layout picture pointed to.

* Scan ports. The chains' last flops stood up to 300 um from their scan_out pins, against 20% of the core period
  in func. Each top chain now starts at the core flop nearest its scan_in pin and ends at the one nearest its
  scan_out pin, and the partitions' scan pins come lowest on the west edge, farthest partition first.
* Placement. Timing repair after the first legalization, at density 0.70. A fence for the merge band was tried
  and dropped: the band has about 17 um of rows, so the fence had to be 285 um wide, and the merge got worse.
* Macro pins. The violations sat only where an M3 track fell inside a macro's 24 nm pin. The cluster columns are
  73.96 um apart, which is not a multiple of the 36 nm grid, so the eastern columns drifted onto a track. Each
  macro now moves by less than 36 nm so that its pin centre lies 21 nm past a track.
* Partition origins. The partition is 100.872 um wide, not a multiple of the 48 nm M5 pitch, and two copies
  landed off the grid (2,636 pins without access). Origins are rounded up to 0.432 um; channels are 8.64 to
  9.07 um.
* Macro clock buffer BUFx4 to BUFx12f (198 ps of slew at the macro clock pins before), and the decision pins in
  the middle of the north edge (dec_ready had been 200 um from its clock gates).
* The ECO stage's shift-mode repair put buffers on dec_ready and took the routed -20.4 ps to -138.4 ps, since
  its session cannot see the func mode's setup. At the top it now leaves the routed database as it is.

.. list-table::
   :header-rows: 1

   * - Run
     - Placed WNS
     - Routed WNS
     - Routed TNS
     - Hold
     - DRC
   * - r1, baseline
     - -341.1
     - n/a
     - n/a
     - n/a
     - n/a
   * - r4, chain ends, placement repair, density 0.70
     - +21.9
     - -6.3
     - -21.6
     - +12.1
     - 0
   * - main2, the project's partition views
     - n/a
     - route stopped
     - n/a
     - n/a
     - 2,636 pins without access
   * - main7, origins on the grid, BUFx12f, decision pins
     - +4.6
     - -20.4
     - -63.6
     - +11.9
     - 0

Left: setup -20.4 ps at the routed top, on the path from u_port3's scan_out pins (east end of the partition's
north edge, 430 um from the top's west scan pins) and on dec_ready into clock gates clocked 74 ps before the mean
arrival that its budget counts from. The core logic meets. The 42-bit modular compare of the merge
(``stay_time`` to ``far``) came within 44 to 49 ps of the period in some runs, so it is the next RTL path to
shorten. The macros' clock pins arrive after their flops, not ahead as planned. Hold buffers are 4.3% of the
cell area.
