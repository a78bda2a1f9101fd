Runs
====

One row per run that decided something. Slack is in ps at the slow corner (setup) and the fast corner (hold)
as the flow's own report gives it, with the func constraints; area is the standard-cell design area. Sign-off's
figures are in ``signoff.csv`` once a whole run has been recorded. Each run has a short record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `r01 <r01_trial_synthesis.rst>`__
     - both
     - synthesis
     - -312 (estimate, top)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r02 <r02_top_rtl_timing.rst>`__
     - dedup_top
     - synthesis
     - +1 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r03 <r03_first_layouts.rst>`__
     - dedup_port
     - final
     - +41.8
     - 0
     - +8.6
     - 335 tracks, free
     - 0
     - 5,801
   * - `r03 <r03_first_layouts.rst>`__
     - dedup_top
     - detailed route
     - -107.2 (cts)
     - -15,274 (cts)
     - -189.6 (cts)
     - none
     - 3,342
     - 52,285 (cts)
   * - `r04 <r04_partition_macro_pins.rst>`__
     - dedup_port
     - detailed route
     - +44.8
     - 0
     - +10.0
     - 83 tracks, free
     - 619
     - 5,497
   * - `r04 <r04_partition_macro_pins.rst>`__
     - dedup_port
     - final
     - +43.0
     - 0
     - +10.0
     - 83 tracks, free
     - 0
     - 5,497
   * - `r05 <r05_partition_signoff.rst>`__
     - dedup_port
     - sign-off, SIGNOFF PASS
     - +76.2
     - 0
     - +11.6
     - n/a
     - 0
     - 4,912
   * - `r06 <r06_top_closure.rst>`__
     - dedup_top
     - final
     - -20.4
     - -63.6
     - +11.9
     - 939 edges, free
     - 0
     - 50,950
   * - `r08 <r08_top_grid_and_resets.rst>`__
     - dedup_top
     - final
     - +8.9
     - 0
     - +11.5
     - n/a
     - 0
     - n/a
   * - `r09 <r09_ports_grid_freeze.rst>`__
     - dedup_port
     - sign-off, SIGNOFF PASS
     - +57.7
     - 0
     - +4.5 (at a macro pin with 25 ps more uncertainty)
     - 153 tracks, routed clean
     - 0
     - 5,026
   * - `r09 <r09_ports_grid_freeze.rst>`__
     - dedup_top
     - sign-off, whole run
     - +24.9
     - 0
     - +12.2 (20 ps more uncertainty at the link stages)
     - 114 tracks, routed clean
     - 0
     - 8,484
   * - `r10 <r10_flat_timing.rst>`__
     - both, flat
     - flat timing on the layouts of r09
     - +26.6
     - 0
     - +7.3 (func); shift missed at the crossings
     - n/a
     - n/a
     - n/a
   * - `r11 <r11_release.rst>`__
     - dedup_port
     - sign-off, SIGNOFF PASS
     - +41.5
     - 0
     - +10.7
     - 153 tracks, routed clean
     - 0
     - 5,051
   * - `r11 <r11_release.rst>`__
     - dedup_top
     - sign-off, whole run; only 'tool:' rows open but for one stale row
     - +40.4
     - 0
     - +12.4
     - 369 tracks, 2 edges short, routed clean
     - 0
     - 8,693
   * - `r12 <r12_release.rst>`__
     - both
     - release 1.0, whole run on the layouts of r11
     - as r11
     - 0
     - as r11
     - as r11
     - 0
     - as r11
   * - `r13 <r13_release.rst>`__
     - both
     - release 1.1, the counter ECO on the rebuilt 1.0 layouts; partition SIGNOFF PASS, top only 'tool:' rows
       open
     - +33.6 / +40.4
     - 0
     - +10.7 / +12.4
     - routed clean
     - 0
     - 5,052 / 8,695
   * - `r14 <r14_compact_placement.rst>`__
     - dedup_top (compact)
     - global route of three placements of the lookup centre; the column chosen
     - -44.4 / +5.2 / -25.9 (north, column, slot)
     - n/a
     - n/a
     - 2,123 / 253 / 3,591 edges over the adjusted capacity, all with free tracks
     - n/a
     - n/a
   * - `r15 <r15_compact_closure.rst>`__
     - dedup_top (compact)
     - final, seven runs of the column placement
     - +29.7 (release settings)
     - 0
     - +14.3
     - routed clean
     - 0
     - 8,522
   * - `r16 <r16_release.rst>`__
     - both
     - release 1.2, the compact top on the 1.1 partition, with 1.0 and 1.1 rebuilt byte for byte; partition
       SIGNOFF PASS, top only 'tool:' rows open
     - +43.9 / +33.0 (sign-off)
     - 0
     - +11.9 / +14.3
     - routed clean
     - 0
     - 5,052 / 8,522
   * - `r17 <r17_spares_stage.rst>`__
     - both
     - spares stage and final on release 1.2's routed layouts: 17 and 36 islands, no start net changed
     - +33.6 / +29.7
     - 0
     - +10.6 / +14.3
     - tie nets routed clean
     - 0
     - 5,138 / 8,702 (with spares)
   * - `r18 <r18_release.rst>`__
     - both
     - release 1.3, the spare layouts on the rebuilt 1.1 partition and 1.2 compact top, with 1.0, 1.1 and 1.2
       rebuilt byte for byte; partition SIGNOFF PASS, top only 'tool:' rows open
     - +43.9 / +32.9 (sign-off)
     - 0
     - +11.7 / +14.3
     - tie nets routed clean
     - 0
     - 5,138 / 8,702 (with spares)
   * - `r19 <r19_layouts.txt>`__
     - both
     - release 1.3's spare layouts rebuilt from its commit ``5a3af5f``: the digests that later runs compare with,
       and sign-off's slack items of those layouts (``r19_signoff_slack.txt``)
     - +43.9 / +32.9 (sign-off)
     - 0
     - +11.7 / -149.7 (sign-off, stream inputs)
     - n/a
     - n/a
     - 5,138 / 8,702 (with spares)
   * - `r20 <r20_metal_stage.rst>`__
     - both
     - metal_eco stage on release 1.3's layouts: the partition's change meets setup, seven placements of the
       top's change miss it
     - +104.8 / -333.7 (new paths)
     - n/a
     - n/a
     - changed nets routed clean
     - 0
     - 5,138 / 8,702
   * - `r21 <r21_release.rst>`__
     - both
     - release 1.4, the metal-only ECO on release 1.3, with 1.0 to 1.3 rebuilt byte for byte; partition SIGNOFF
       PASS, top SIGNOFF OPEN with its setup miss and the two 'tool:' rows
     - +38.5 / -326.4 (sign-off)
     - n/a
     - +12.0 / +14.3
     - changed nets routed clean
     - 0
     - 5,138 / 8,702
   * - `r22 <r22_release.rst>`__
     - both
     - release 1.5, one new layout with the mended RTL; partition SIGNOFF PASS, top SIGNOFF FAIL on the port
       skew of core_clk (58.1 ps against 33.9 ps) with the two 'tool:' rows open
     - +46.8 / +4.0 (sign-off)
     - 0
     - +15.1 / -138.8 (sign-off, stream inputs); flat +11.7
     - 0
     - 0
     - 5,130 / 9,266 (cell area, sign-off)
   * - `r23 <r23_release.rst>`__
     - both
     - release 1.5 with the top's gated port registers on gates of their own; partition SIGNOFF PASS (the layout
       of r22), top SIGNOFF OPEN on the two 'tool:' rows alone (port skew 19.0 ps against 33.9 ps)
     - +46.8 / +8.7 (sign-off)
     - 0
     - +15.1 / -143.1 (sign-off, stream inputs); flat +11.6
     - 0
     - 0
     - 5,130 / 9,251 (cell area, sign-off)
   * - `r24 <r24_release.rst>`__
     - both
     - release 1.6 with a port in reset in the ager's reference and the top's tree balanced again; partition
       SIGNOFF PASS (the layout of r22), top SIGNOFF OPEN on the two 'tool:' rows alone (core skew 47.1 ps, flat
       83.1 ps, port skew 29.6 ps against 33.9 ps)
     - +46.8 / +20.0 (sign-off)
     - 0
     - +15.1 / -130.2 (sign-off, stream inputs); flat +12.6
     - 0 (725 tracks over the adjusted capacity, on edges that all have free tracks)
     - 0
     - 5,130 / 9,205 (cell area, sign-off)
