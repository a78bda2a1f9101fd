r05: first whole sign-off runs of the partition
===============================================

The partition was taken from floorplan to its final stage with the make flow and then through a whole
sign-off run (``signoff run signoff/dedup_port.toml -j 8``), three times, each fix from the run before.

The first run failed five checks:

* ``structure``: the 33 DLLx1 lockup latches of the scan chains were not listed. They are listed now under
  ``[[allow]]``.
* ``crossings``: 115 crossings with no entry. The handshakes' toggles, the status bit, the raw resets and the
  held words are now listed with their schemes.
* ``slack``: hold in shift at every corner, -58 ps worst, on the raw resets into their synchronisers and on the
  held words of the handshakes (``return_held_q`` to ``source_return``), which the func mode leaves without a
  hold relation. The shift constraints now bound the resets as func does, and a new ECO stage repairs hold on
  the routed database with the shift constraints (25 endpoints, 23 buffers in the third run).
* ``electrical``: 189 pins on the ``scan_en`` tree over the 320 ps slew limit, because the func case analysis on
  ``scan_en`` kept it out of slew repair, and 73 ports with no buffer. Placement now lifts that case while it
  buffers the ports and repairs slew.
* ``record``: no ``runs/signoff.csv`` yet; the second run wrote it.

The second run left two::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 2 pins over; worst hold6622/Y 0.3463 ns (at most 0.32)
    FAIL  crossings    7 of 8 items passed
            fail synchroniser/u_core_side.port_present: stage 1 of 2 (u_registers.u_status_sync.stage1_q[1])
            must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_15_32

The chain stitcher now puts every synchroniser's second stage right behind its first stage, so a first stage
feeds only its own second stage, and the ECO stage repairs slew on the routed wires before hold.

The third run passed every check (``SIGNOFF PASS dedup_port: 28 passed``); its lines are in
``excerpts/signoff_dedup_port.txt`` and its figures in ``signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
     - Run 3
   * - Checks failed
     - 5
     - 2
     - 0
   * - Setup, worst
     - +71.6 ps
     - +43.2 ps
     - +76.2 ps
   * - Hold, worst
     - -58.4 ps (shift)
     - +6.0 ps
     - +11.6 ps
   * - Lines and branches covered
     - 98.7%, 98.6%
     - 98.7%, 98.6%
     - 98.7%, 98.6%
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Static IR drop
     - 0.75%
     - 0.75%
     - 0.75%
   * - Power, workload
     - 31.0 mW
     - 31.3 mW
     - 31.5 mW

The drc check ran the flow's deck on 36 of the die's 99 windows and found nothing beyond the markers that stock
blocks also show. Power and IR drop rest on the macro's typical view and its stated 2 mW, so they are estimates.
