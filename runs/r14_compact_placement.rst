r14: placing the lookup centre of the compact top
=================================================

The compact top (``doc/plan.rst``, Compact top) keeps the four partitions and puts the table in one row of eight
bank clusters, banks 0 to 7 west to east. We laid out three places for the lookup centre (L1's address copies,
the end of L3's read tree, the L4 loop and L5) up to global routing and chose on the worst paths of the pipeline,
the congestion map and the placement:

* **north**: clusters of 1.1's shape (27 um logic channel) in a row, and a band of 40 um between the row and the
  north edge for the centre and the decision logic.
* **column**: channels narrowed to 18 um, so that the row leaves a column of 80 um between banks 3 and 4 for the
  centre, and only the decision logic (20 um) north of the row.
* **slot**: clusters of 1.1's shape, with the 27 um that the row then leaves between banks 3 and 4, and the same
  20 um band. The paths of *north* pointed to this one (see below), so it was tried as a third placement.

Each ran ``make grt LEVEL=dedup_top COMPACT=1 LOOKUP_CENTRE=...`` from the synthesized netlist of the patched RTL
with the ECO partition's views. *north* and *slot* ran at 4 threads on the scripts of commit ``56f6185`` (folders
``build/compact-cmp-*``); the *column* figures are those of the release layout's own stages at 8 threads, whose
placement is the same. Release 1.1's figures are from run r13. The path lines come from
``scripts/lookup_paths.tcl`` at the slow corner with placement estimates and ideal clocks; the maps from
``scripts/placement_maps.py``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - north
     - column
     - slot
     - 1.1 (r13)
   * - Die (um)
     - 442.4 x 219.2
     - 442.4 x 199.0
     - 442.4 x 199.0
     - 442.4 x 285.1
   * - Die area (um2)
     - 96,989
     - 88,027
     - 88,027
     - 126,128
   * - Worst setup at placement (ps)
     - -88.2
     - +18.6
     - +20.1
     - +13.5
   * - L1, address copies at the banks
     - +198.7
     - +145.2
     - +240.5
     - +238.5
   * - L3, read data to the centre
     - -85.9
     - +35.5
     - +25.4
     - +22.0
   * - L4, forwarding loop
     - -41.2
     - +46.1
     - +39.6
     - +57.2
   * - L6, update to the banks
     - +87.9
     - +102.4
     - +157.0
     - +181.3
   * - Merge
     - -86.9
     - +19.5
     - +20.1
     - +18.4
   * - Worst setup after the clock tree (ps)
     - -73.6
     - +8.0
     - +1.2
     - +7.6
   * - Worst setup at global route (ps)
     - -44.4
     - +5.2
     - -25.9
     - +31.2
   * - Gcell edges over the adjusted capacity after global route
     - 2,123
     - 253
     - 3,591
     - n/a
   * - Share of the die above 100%
     - 1.0%
     - 0.2%
     - 1.7%
     - 0.2%

The worst paths as ``scripts/lookup_paths.tcl`` printed them::

    north   L3  -85.9 ps  u_lookup.g_bank[0].u_bank.g_way[0].u_way.u_macro/rdata_out[52] -> u_lookup.read_bucket_q[52]$_DFFE_PP_/D
    north   L4  -41.2 ps  u_lookup.update_entry_q[5][54]$_DFFE_PP_/QN -> u_lookup.update_ways_q[5][1]$_SDFF_PP0_/D
    north   M   -86.9 ps  g_port[0].u_queue.next_time[1]$_DFF_P_/QN -> u_merge.order[2]$_DFF_P_/D
    column  L1  145.2 ps  u_lookup.stage_valid_q[1]$_SDFF_PP0_/QN -> u_lookup.g_bank[6].u_bank.read_row_q[1]$_DFFE_PP_/D
    column  L3   35.5 ps  u_lookup.g_bank[5].u_bank.lookup_select_q$_SDFF_PP0_/QN -> u_lookup.read_bucket_q[62]$_DFFE_PP_/D
    column  L4   46.1 ps  u_lookup.update_entry_q[5][55]$_DFFE_PP_/QN -> u_lookup.update_ways_q[5][1]$_SDFF_PP0_/D
    column  L6  102.4 ps  u_lookup.update_entry_q[5][4]$_DFFE_PP_/QN -> u_lookup.g_bank[0].u_bank.write_entry_q[4]$_SDFFE_PP0P_/D
    slot    L3   25.4 ps  u_lookup.g_bank[7].u_bank.g_way[2].u_way.u_macro/rdata_out[51] -> u_lookup.read_bucket_q[179]$_DFFE_PP_/D
    slot    L4   39.6 ps  u_lookup.update_ways_q[5][1]$_SDFF_PP0_/QN -> u_lookup.update_ways_q[5][1]$_SDFF_PP0_/D

Reading the paths
-----------------

In *north* the row of clusters stands between the merge in the band above the partitions and the centre in the
band above the row, and its gaps are the 8.64 um of two halos, which hold no rows. The merge's outputs, the read
tree and the update cross 67 um of macros with no place for a buffer, and the placer pulled the centre's cells
to both sides of the row (map below). Its L3 and the merge miss by 86 ps and L4 by 41 ps at placement, and global
route still read -44 ps. The paths point to a way through the row near its middle, which is what *slot* and
*column* give.

*slot* keeps the clusters of 1.1 and its channel of 27 um, and its paths at placement are as good as
*column*'s. But 27 um is too narrow for the centre: the cells pile up in the slot and above and below it, and
global route found 3,591 gcell edges over the adjusted capacity and 1.7% of the die above 100%, with the worst
setup at -25.9 ps. *column* gives the centre 80 um and met every step, with 253 edges over (0.2% of the die,
as for 1.1). Its narrower channels hold the macro
pins' own wires, and the bank logic sits at the row's edges (map below). We chose *column*; its die is 88,027
um2, 12,000 um2 below the target. Its longest read path, from bank 0 or 7 to the centre, is about 190 um, as in
the plan's estimate.

Standard cells per 10 um square (0 to 9 in tenths of the fullest; ``#`` macro or partition), and below each the
gcells that global routing found over their adjusted capacity, north up:

*north*::

    0     0     0 0000002200000000
    00  000       00  452233310
    000000000000000000686543300000000
    00001047895046764677777887415665125520010
    00011   22   120  121  021   21   110  110
     0#  # #  # #   ##   ##   # #  # #  # #   #
    00#  # #  # #   ##   ##   # #  # #  # #   #
    00#  # #  # #   ##   ##   # #  # #  # #   #0
    00#  # #  # #   ##   ##   # #  # #  # #   #0
    00#  # #  # #   ##   ##   # #  # #  # #   #
    00#  # #  # #   ##   ##   # #  # #  # #   #0
    00002123453335643456553686533653235531010000
    000 2334554455546666875999656544455644200000
    00 00000000000001100000111001100000101000000

    congested gcells (1,770)
                      0
                   0  1000  00
            0     00 03000 000  00    00
           0000    0  421  000  0
      #  # #  # #   ##0  ##0  # #  # #  # #   #
      #  # #  # #   ##   ##   # #  # #  # #   #
      #  # #  # #   ##   ##   # #  # #  # #   #
      #  # #  # #   #00 0##   # #  # #  # #   #
      #  # #  # #   ##0 00#   # #  0 #  # #   #
      #  # #  # #   #00010#0  0 #  # 0  # #   #
      #  # #000 #0  05959005740 0001 000# #   #
           0000  0   46341 273000000000
                     49150 1620 0

*column*::

     0     0 00   0000022112000000
    0000003452144210310244420012024542144200000
    0003   30  22  04 26722102 31  12   3   21 0
    00# # #  ##  # # #29553012#  ##  # # # #  #0
    00# # #  ##  # # #58663333#  ##  # # # #  #0
    00# # #  ##  # # #46554443#  ##  # # # #  #0
    01# # #  ##  # # #35469654#  ##  # # # #  #1
    00# # #  ##  # # #23456753#  ##  # # # #  #
    00# # #  ##  # # #44566853#  ##  # # # #  #0
    00010017433763237346569966354335510040001000
    00000002544444442555457854565554420000000000
    00000001000000100000000100000000000000000000

    congested gcells (230)
                    0              0
                      0
      # # #  ##  # # 00       #  ##  # # # #  #
      # # #  ##  # # #10      0  ##  # # # #  #
      # # #  ##  # # #20      0  ##  # # # #  #
      # # #  ##  # # #0       2  ##  # # # #  #
      # # #  ##  # # 10       2  ##  # # # #  #
      # # #  ##  # # 00       2  ##  # # # #  #
      # # #  ##00# # 220   0  90 ##0 # # # #  #
               000   01       2  0
                     10

*slot* (gcells only; its cells crowd the slot as the map shows)::

    congested gcells (2,796)
                       58  52
                       470 32
                 0     156871
     #  # #  # #   ##  130 50  # #  # #  # #   #
     #  # #  # #   ##  160 50  # #  # #  # #   #
     #  # #  # #   ##  17  51  # #  # #  # #   #
     #  # #  # #   ##  28  61  # #  # #  # #   #
     #  # #  # #   ##  26  50  # #  # #  # #   #
     #  # #  # #   ##  270 61  # #  # #  # #   #
     #  # #  # #  0## 0290082  # #0 0 #  # #   #
                  0   029  62     00 0
                      016  31

The placed layouts' pictures are ``doc/images/compact_place_north.png``, ``compact_place_column.png`` and
``compact_place_slot.png`` (the layout viewer's default view, in which the supply grid covers most of the cells,
so the maps above are the better guide).

What was not checked
--------------------

*north* and *slot* were not routed. Their figures come from the first set of the compact top's clock tree
settings, before the later ones of run r15, which only *column* received; the placement figures do not depend
on them.
