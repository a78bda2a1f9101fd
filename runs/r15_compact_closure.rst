r15: closing the compact top
============================

After run r14 chose the placement with the lookup centre in a column, we took it through detailed routing and
fixed each fault that the routed layout, its clock tree or the own checks showed, one change a run. Each run is
``make final LEVEL=dedup_top COMPACT=1`` at 8 threads from the synthesized netlist of the patched RTL, with the ECO
partition's views, in a folder of its own (``build/compact-column*``). Slack is the flow's own figure at the slow
corner; the last column names the fault that the next run answers.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the tree
     - Global route
     - Routed
     - What it showed
   * - column
     - floorplan of r14, 1.1's tree method
     - -24.7
     - -30.0
     - stopped, 1,877 DRC faults
     - The router dropped its vias onto the pins of three macros where an M5 track crossed the pin, and the vias'
       M4 pads reached into the macros against their supply bars. The eastern banks' macros were clocked up to
       160 ps after the mean, and L3 missed.
   * - column2
     - pins kept 18 nm or more from M5 tracks; each macro's buffer moved to the tree net that clocks it nearest
       the mean
     - +6.4
     - +20.4
     - +25.2, 0 DRC
     - The partitions' ``ring_clk`` came 20 to 40 ps after 1.1's: the builder had put its root buffer 102 um from
       the port.
   * - column3
     - root buffers of ``core_clk`` and ``ring_clk`` beside their ports
     - +7.5
     - -9.2
     - -1.9 (final)
     - A bank's write data missed at one way: its four ways were clocked up to 84 ps apart, so hold buffers for
       the latest way (four in a row) cost setup at the earliest.
   * - column5
     - each bank's four macro buffers on one driver of their own
     - +8.0
     - +31.4
     - +40.4 (final)
     - The top's ``core_clk`` registers spread over 69.7 ps (own clock report), against 60 ps: the centre
       column's local drivers sat 42 ps early with no later net within 40 um.
   * - column6
     - local drivers may move up to 80 um
     - +8.0
     - +5.2
     - +4.2 (final), +18.7 with SS alone
     - Skew 47.1 ps. Sign-off on the column5 layout found 8 scan enables at 388 to 418 ps of slew against 320 ps,
       driven by a hold buffer on a 77 um wire of the scan_en tree.
   * - column7
     - the ECO stage repairs slew on the scan_en tree alone
     - +8.0
     - +5.2
     - +4.2 (final), +18.7 with SS alone
     - No slew over the limit. ``make partition-clocks`` found ``u_port0``'s ``core_clk`` 10.3 to 11.5 ps later
       than 1.1's, counted from its port clock: the tree stage had judged the offset, and its estimate of the
       port clock read 31 ps late.
   * - column8 (release)
     - partition clock pins held to 1.1's routed arrival plus 5 ps, absolute
     - +0.7
     - +24.2
     - +29.7 (final)
     - Every partition clock pin at most 2.1 ps later than 1.1's, at SS, TT and FF.

The flow's final report times both corners in one session, where the constraints' mean clock arrival, from
which the input delays count, came out 14.6 ps later than with the slow corner alone (382.3 against 367.7 ps).
On column6 and column7 that left ``dec_ready`` to the decision registers at +4.2 ps in the flow's report and
+18.7 ps in a session of the slow corner alone, which is how sign-off times it.

Figures of the release layout
-----------------------------

The run of the release configuration (column8, whose stages ``make signoff`` repeats) read, with the own checks
(``make own-checks COMPACT=1`` and the rest) on its layout:

* Partition clock pins, routed, counted from each port clock against run r13: ``core_clk`` from -5.1 to +2.1
  ps, ``ring_clk`` from -46.5 to -10.5 ps (``PARTITION_CLOCKS PASS``).
* Right after the tree, against the estimates of 1.1's own tree at the same stage
  (``runs/r13_partition_clocks_4_cts.txt``): at most +4.3 ps. Flat timing of that stage in shift finds hold
  inside the partitions met (+47.6, +28.0 and +15.5 ps at SS, TT and FF) and the top's own ring handshake
  missing by up to 35.5 ps at FF, which the routed layout's shift repair takes (+14.5 ps after it).
* Worst setup +29.7 ps at SS in a session of the slow corner alone; no slew over 320 ps with the scan enable's
  case lifted.
* Top core_clk skew 52.8 ps at an insertion of 395.7 ps, ``ring_clk`` 13.8 ps (own clock report); flat
  ``core_clk`` skew 69.8 ps at SS; hold buffers 3.71% of the top's cell area; SLVT 21.5% of its cells; every
  own check of ``make own-checks COMPACT=1`` passed.
* The fault cases of the new checks ran once on this layout (``make own-check-faults CASES=...``):
  ``partition_clocks`` (25 failing lines), ``top_area`` and, after the tree, ``flat_hold_cts`` failed as they
  must; the floorplan check fails every new item on ``tests/cases/check_floorplan/bad_top.def``.

What failed on the way, and what was not checked
------------------------------------------------

column4, with each bank's four macro buffers moved together to one tree net, left the ways of a bank up to
96 ps apart (the net's own wire) and was stopped after the tree. Sign-off ran on the layout of column5 and was
stopped after its slack and electrical groups, which found the scan enables' slew and the two items that sign-off
cannot read at a top with hardened partitions (``signoff/pending``). The intermediate runs were not signed off.
