r04: partition macro pins and the M5 tracks
===========================================

After a smaller netlist (26,819 cells) shrank the die to 100.9 x 81.5 um, the partition's detailed route ended
with 619 violations, all within 0.1 um west of the two queue macros::

    334 violation type: Metal Spacing
    150 violation type: Short
    117 violation type: Lef58EolKeepOut
      9 violation type: Lef58SpacingEndOfLine

The macros had moved from x 92.718 um to 90.342 um. Their pins are 24 nm M4 stubs next to the ends of the
macro's own M4 supply bars. At the new position an M5 track ran over the pins, the router dropped its vias
straight onto them, and the landing pads ran into the bars. The same run at 4 and 8 threads gave the same
count, so it was not the router's thread order.

The macro column now steps west by whole sites until every pin centre sits at the track offsets of the column
that routed cleanly (M3 21 nm, M5 30 nm past a track), computed from the track grids in database units, so it
holds at any die width. The macros moved 4 sites west, to x 90.126 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Router violations
     - 619
     - 0
   * - Setup, route and final
     - n/a
     - +44.8 ps, +43.0 ps
   * - Hold, final
     - n/a
     - +10.0 ps
   * - Global route overflow
     - 52 tracks, all with free tracks
     - 83 tracks, all with free tracks

Left open: one max-slew miss on a hold buffer's output (356 ps against 320 ps) in the final timing report.
