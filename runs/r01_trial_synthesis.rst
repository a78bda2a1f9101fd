r01: first synthesis of both levels
===================================

Both levels were synthesized at full size at the slow corner with the func constraints, RVT flops and clock
gates, LVT and SLVT for logic, and registers kept by name.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - SLVT
     - Worst slack, layout estimate
   * - dedup_port, ``HASH_LANES`` 8
     - 27,834
     - 3,877
     - 643
     - 1.3%
     - +4 ps
   * - dedup_port, ``HASH_LANES`` 4 (trial)
     - 18,072
     - 3,111
     - 516
     - 1.3%
     - not judged
   * - dedup_top
     - 30,813
     - 9,658
     - 1,365
     - 3.4%
     - -297 ps

The partition is far below the estimate of 65,000 cells, because synthesis shares terms across the XOR matrices
(full adders serve as three-input XORs). ``HASH_LANES`` stays at 8, the largest accepted value and the nearest to
the estimate; nothing was added to reach a size.

At the top, synthesis reported that the clock was out of reach and relaxed it, so every path missed by up to the
worst one. The worst paths were ``dec_ready`` into the decision queue (81 clock-gate enables behind one inverter),
the merge queues' counts into the outstanding count (a ripple adder), the queues' look-ahead times into the merge
order bits, and the L4 forwarding loop. They were fixed in the RTL in r02.
