r17: the spares stage
=====================

We wrote the spares stage (``flow/scripts/spares.tcl``) on the routed databases of release 1.2 before fill, the
partition of release 1.1 in ``build/eco/dedup_port`` and the compact top in ``build/compact/dedup_top``, and ran it
at each level until it placed every island in reach and routed every tie net clean with no start wire moved. The
runs went in ``build/spares/LEVEL``, first phase by phase at 4 threads and then as ``make final LEVEL=...
SPARES=1`` at 8. Each fault below was read from the router's violation report, the free-site maps or the spare
report, and answered in the next run.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Run
     - What it showed
     - Change
   * - partition, islands on a 4 x 4 grid over the logic west of the pin channel
     - The east third of the logic (x 62 to 77 um, y 30 to 79 um) has 0 to 1% free sites, so the grid's east
       column moved up to 32 um and 20 more islands were needed for the registers there.
     - The keep-out covers only the pin-access rows in front of a macro's pin edge (2.16 um beyond its halo), as
       the review asks (E5), and the grid reaches into the channel band west of them.
   * - partition, islands in the channel band
     - The placement check refused every spare under the channel's partial blockage (217 cells, "placed in rows
       check failed"). Release 1.2's band holds no cells and no fill at all.
     - The stage turns the pin channels' partial blockages into soft ones. The first form, soft and partial at
       once, wrote DEF that the picture tool's reader refuses, so the blockage keeps density 0.
   * - partition, tie nets routed with every start net held
     - 32 spare pins had no access point: start wires on M2 covered them, and held wires do not move.
     - A place is taken only if each signal pin keeps two M2 tracks free of start wires above it.
   * - partition, the same
     - The router fought 1 to 16 violations for 6 to 7 minutes and left 7 to 36, shorts and end-of-line spacing
       on M2 at the scan flip-flops and the clock gate, which carry M2 of their own, and along tie nets of 12
       loads that crossed their islands.
     - The scan flip-flop and clock gate keep clear of start wires on M2; a tie cell serves at most 8 inputs,
       goes first and its cells gather around it; a site is left free after each spare.
   * - partition, the same
     - 5 to 7 violations were still left, each at one or a few spare cells.
     - Rounds: where the router leaves a violation, the spare cells under it have their places barred (a micron
       either side) and the islands are placed again. The router runs once a round.
   * - partition, rounds
     - The south-west corner's registers (``u_input.beat_data_q``, 3.5 um from both edges) were out of reach
       once island i00 lost its places: the south 12 um are full of port buffers and registers, and no 10 um
       box within reach held the island.
     - Before a move, a box up to 80% wider at the same centre is tried, since a move costs reach. i00 now
       takes a 17.6 x 7.8 um box and reaches those registers from 27.5 um.
   * - partition, hold clusters
     - The spare report counted 4 of 8 hold-repair buffers within 15 um of the counter handshake: the cluster's
       cells gathered around a tie cell placed 10 um off, in the full region.
     - A cluster's cells each take the free place nearest the crossing, within a box twice the reach wide,
       and the stage fails if one lies beyond the reach. The crossing's point is the median of its registers,
       the same rule as the report's.
   * - partition and top, ``make final LEVEL=... SPARES=1``
     - Partition: 2 rounds (5 violations, then 0), 17 islands and 3 clusters, 979 spares on 224 tie nets. Top:
       3 rounds (6, 3, 0), 36 islands and 3 clusters, 2,043 spares on 471 tie nets. Each route took 5 to 10 s.
     - None. The spare report passes at both levels.

The wiring comparison (``reports/spares_wiring.txt``) found no start cell, pin or net changed at either level:

.. code-block:: text

   dedup_port: cells: 34846 of the start, 0 changed or removed, 979 added (979 spares)
               signal nets: 41060 of the start (747 clock nets), 0 changed, 224 added (224 tie nets, 0 unrouted)
   dedup_top:  cells: 65172 of the start, 0 changed or removed, 2043 added (2043 spares)
               signal nets: 64814 of the start (2074 clock nets), 0 changed, 471 added (471 tie nets, 0 unrouted)

Where the free sites could not hold an island in its box at its nominal centre, the stage moved it and the table
records the move: at the partition i00 by 6 um (the full south-west corner, as above), i09 and i12 by 2 um; at
the top i05 of the link band by 4 um. The partition's i16 is the one island added for reach, for registers next
to the port buffers of the south-east corner. Every island stays within 20 um (two boxes) and every register
within reach (spare report, run r18).

A first sign-off of ``dedup_port-spares`` on this layout passed every check but two: ``frozen``, because the
exceptions named ``spare_tie_*`` and ``FILLER_*``, which match no change (the check names cells, not nets, and
leaves fill out), and ``record``, since a configuration gets its row only in a recorded run. The exceptions are
now ``spare_*`` alone, and ``--only frozen`` then passed (8 of 8). The same run's slack items were within 0.5 ps
of release 1.2's on every func item and 1.2 ps on every shift item.

The new checks' fault cases ran on these layouts (``make own-check-faults CASES="spare_island_removed
spare_output_connected spare_input_floating scan_unchained scan_spare_enable scan_unchained_top"``), and each
failed as it must:

.. code-block:: text

   fault scan_unchained: failed as it must (scan_chains: dedup_port: flop u_input.beat_data_q[515]$_DFFE_PP_ is on no chain)
   fault scan_spare_enable: failed as it must (... spare flop spare_i03_sdff1 is on no chain and not tied off: SE on net147 ...)
   fault scan_unchained_top: failed as it must (scan_chains: dedup_top: flop g_port[1].u_queue.entry_signature[4][57]$_DFFE_PP_ is on no chain)
   fault spare_island_removed: failed as it must (island i00: missing, none of its cells in the database, FAIL)
   fault spare_output_connected: failed as it must (spare outputs connected: 1 (spare_i00_inv0/Y on _27720_), FAIL)
   fault spare_input_floating: failed as it must (spare inputs floating: 1 (spare_i00_nand20/A), FAIL)
   OWN_CHECK_FAULTS PASS

Not run here: sign-off of the top (run r18), CI, and the other own checks' fault cases, which these changes do not
touch.
