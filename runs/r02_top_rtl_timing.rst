r02: core-clock paths of the top fixed in the RTL
=================================================

Cause and fix, from the synthesis estimate of r01:

* ``dec_ready`` now only enables the decision queue's head register, two gates deep. Results go into an
  eight-entry buffer with lap-bit pointers, and the outstanding count is a thermometer shifted by one.
* The merge queues read through rotating one-hot selects, and their counts are thermometers, so the head and
  look-ahead times come straight from flops.
* In L4 the age differences are formed from registers before the forwarding, which only selects sign and zero
  bits. The old loop subtracted after the select.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Clock relaxed by synthesis
     - yes
     - no
   * - Worst core path, estimate
     - -312.4 ps
     - +0.95 ps
   * - Cells, flops, clock gates
     - 30,892, 9,668, 1,366
     - 32,114, 9,854, 1,403

A scratch synthesis aimed 30 ps short of the period met it on every core path, so the real margin by the
estimate lies between 30 and about 45 ps. The bench (12 runs) and coverage passed on the changed RTL; a SAT
proof showed the old and new L4 decision logic equal, and a random co-simulation of old against new queues
showed no difference in 1.2 M cycles. The estimate has no wires: r03 shows what placement made of it.
