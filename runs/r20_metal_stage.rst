=====================================================
Run r20: metal-only ECO stage, saturating counters
=====================================================

The ``metal_eco`` stage was developed on release 1.3's layouts of run r19
(the same digests as runs/r19_layouts.txt) at 8 threads, with ``make final
LEVEL=... METAL=1``. Every trial below is one run of the whole stage: the
list applied to release 1.3's final database, the edited netlist proved
against the patched RTL (eqcheck, every trial passed), the changed nets
routed with every other net held (0 violations in every trial), the splice
and the wiring comparison (``METAL_WIRING PASS`` in every trial). Each took
1 to 3 minutes at a level. Slack is setup at SS through the new nets, from
the stage's own reports (``reports/metal_eco_timing.txt`` before routing,
wires estimated from the placement, and ``metal_eco_timing_routed.txt``
after it, extracted).

Partition
=========

The first list ran the all-ones detect of ``STALL_COUNT`` through five
levels (NOR, NAND, NOR3, NOR2, inverter) into the head of the count's
ripple carry chain and missed by 144.9 ps after routing. The detect was cut
to two levels (NOR3 and NOR2 over the QN pins, one NAND3 a half) and the
event merged by one OAI21, which gives the increment and hold gates
stall_q's QN or all ones. The release list (``eco/saturating_counters/
dedup_port.list``) uses 10 spares and moves 2 start pins.

.. list-table::
   :header-rows: 1

   * - Island
     - Spares taken
   * - i14 (54.4, 69.7)
     - 2 NOR3, 3 NOR2, 2 NAND3, 1 OAI21
   * - i10 (54.4, 50.4), i15 (75.4, 69.7)
     - 1 NOR3 each

Worst new path after routing, +104.8 ps (before routing +179.1 ps)::

    u_input.stall_count_q[11]$_SDFFE_PP0P_/QN (SDFHx1)     306.6
    spare_i15_nor31/Y (NOR3x1)                              427.4
    spare_i14_nand31/Y (NAND3x1)                            485.1
    spare_i14_oai210/Y (OAI21xp5)                           556.2
    _33285_/Y (INVxp67)                                     617.0
    ... carry chain to u_input.stall_count_q[15]/D         104.75 slack (MET)

The wiring comparison found every cell, pin, supply net, via and blockage
of release 1.3 unchanged, 0 of the 747 clock nets changed, 23 start nets
changed (the 16 count bits' QN, stall_q's QN and the two gates' inputs, and
tie nets that lost a load), 10 nets added, and two emptied tie nets removed
(``spare_tie_i14_hi1``, ``spare_tie_i14_lo5``), 478.0 um of wire in all.

Top
===

The three counters lie in ``u_registers`` within about 20 x 10 um (x 77 to
98 um, y 90 to 100 um). Island i01 (85.3, 96.5) is on top of them; the next
ones, i18 (77.0, 126.4), i00 (29.5, 96.6) and i02 (139.1, 96.6), lie 35 to
55 um away. Release 1.3's slack at the points where a saturation can enter:

.. list-table::
   :header-rows: 1

   * - Counter
     - Netlist
     - Slack in 1.3 (SS)
   * - ``DROP_COUNT``
     - clock gate enable, OR2 of reset and the event (AND2 at 737 ps)
     - 145.2 ps at ``clockgate$_1/ENA``
   * - ``LATE_COUNT``
     - no clock gate; late_event's QN enters a ripple carry chain at 563 ps
     - 126.9 ps at bit 12
   * - ``AGED_COUNT``
     - clock gate; full adders, then a ripple chain from the carry into
       bit 3 at 616 ps
     - 63.0 ps at bit 15

A count register's QN settles at about 530 ps, so a two-level detect with
every gate in i01 ends near 650 ps, after the late event has entered its
chain. A hop between islands costs 120 to 170 ps at SS with these cells
(a NOR3x1 driving 18 fF took 189 ps, a NAND3x1 driving 14 fF 159 ps).

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Spares
     - Worst before routing
     - Worst after routing
   * - t1
     - saturation at each enable point, detects of three levels, first
       allocation by mean position
     - 44
     - -474.9 ps
     - -438.8 ps (``LATE_COUNT``)
   * - t2
     - ``LATE_COUNT`` by forcing each next state high at 0xFFFF (16
       inverter and NAND2 pairs), the others as t1
     - 70
     - -958.3 ps
     - -1188.0 ps (``LATE_COUNT``, a NAND2xp5 driving 16 forced bits)
   * - t3
     - detects of two levels and an OAI21 at the enable, nearer island:
       ``LATE_COUNT`` placed first
     - 38
     - -714.6 ps
     - ``LATE_COUNT`` -93.8 ps, ``DROP_COUNT`` -208.3 ps, ``AGED_COUNT``
       -687.8 ps
   * - t4
     - as t3, ``AGED_COUNT`` and ``DROP_COUNT`` placed first
     - 38
     - -384.4 ps
     - -333.7 ps: ``LATE_COUNT`` -333.7, ``AGED_COUNT`` -321.2,
       ``DROP_COUNT`` -225.0
   * - t5
     - carries killed beside their chains (``LATE_COUNT`` at the carry into
       bit 9, ``AGED_COUNT`` into bit 8, both from a register input of the
       chain's OR2) with the bits below forced high
     - 60
     - -416.1 ps
     - -413.1 ps (``AGED_COUNT``)
   * - t6
     - as t5, the tightest gates placed first, a spare BUFx4 on each
       forcing net
     - 62
     - -297.5 ps
     - -452.8 ps (``AGED_COUNT``)
   * - t7
     - t4 with the changed nets' long runs given to the upper layers (M2 and
       M3 adjustment 0.8 in the scratch routing, ``METAL_UPPER``)
     - 38
     - -384.4 ps
     - -344.9 ps (``LATE_COUNT``)

t3 gives ``LATE_COUNT`` every gate but two of its four NOR3s in i01 and
still misses by 93.8 ps: with the detect in parallel and local, the
enable point comes about 100 ps too late for the chain behind it. The other
trials take gates from i18, i00, i02, i19 and i20, and every path that
leaves i01 and comes back loses 250 to 350 ps. Forcing the next states
(t2, t5, t6) runs beside the chain, but needs 17 to 34 more cells near the
registers than i01 holds. The upper layers (t7) and a BUFx4 (t6) change the
worst path by less than 20 ps.

The change of the top's counters cannot be made in metal at 1.475 GHz with
release 1.3's islands. No base layer was changed to get round it. The
release list (``eco/saturating_counters/dedup_top.list``) is that of t4,
the one with the smallest worst miss that keeps each saturation at the
point that the plan gives. Its layout carries the change with the setup
misses above, which ``signoff/pending`` lists under ``dedup_top-metal``.

.. list-table::
   :header-rows: 1

   * - Island
     - Spares taken (t4)
   * - i01
     - 4 INV, 4 NAND2, 4 NOR2, 2 NAND3, 2 NOR3, 2 OAI21, 2 AOI21, 2 AOI22,
       1 XNOR2
   * - i18
     - 2 NOR3, 2 NAND3, 2 NOR2
   * - i00, i02
     - 2 NOR3 and 1 NAND3 each
   * - i19, i20
     - 2 NOR3, 1 NOR3

Worst new path of t4 after routing::

    u_registers.late_count[10]$_SDFFE_PP0P_/QN (SDFHx1)   571.2   17.1 fF
    spare_i19_nor31/Y (NOR3x1)                             772.1   16.2 fF
    spare_i00_nand30/Y (NAND3x1)                           935.6    8.0 fF
    spare_i01_oai211/Y (OAI21xp5)                         1037.6
    _38441_/Y ... carry chain to late_count[12]/D         1325.2
    required                                               991.6   -333.65 slack (VIOLATED)

The wiring comparison of t4: every cell, pin, supply net and via of release
1.3 unchanged, 0 of the 2,074 clock nets changed, 77 start nets changed,
38 nets added, one start net removed (``_31069_``, the OR2 of bit 3's carry
out, whose three loads moved to the change) and five emptied tie nets
removed, 3,435.0 um of wire.

Coupling on held neighbours
===========================

The held-wire method keeps every start wire where it was, but a new wire
beside one adds coupling to it. Sign-off's slack check on the partition
(``signoff run --only slack``, then ``make signoff-slack METAL=1`` against
run r19's table) found one item more than 2 ps below release 1.3's whose
worst path crosses no changed net: setup in func at SS, the descriptor
queue's held word to the core side (a max-delay path of the crossing),
38.5 ps against 43.9 ps. Its hold buffers lie at x 65 to 69 um, y 51 to 68
um, across the stall count's registers and the new wires from them, and
the path's nets read 0.02 to 0.32 fF more. Routing the changed nets on the
upper layers (M2 and M3 adjustment 0.8) made it 35.0 ps, so the release
keeps the plain routing. At the top two shift items fall 2.9 ps (SS) and
2.0 ps (TT) on a scan path into ``u_registers.u_crossing`` beside the
counters, with 4.18 ns to spare. These are listed misses of the slack
comparison, not of sign-off, whose slack check passes at the partition.

Equivalence of the partition's reference
========================================

Sign-off's ``equiv`` of the metal partition against a fresh synthesis of
the patched RTL left 9 of 3,912 registers undecided
(``u_lane_combine.contribution_q[*]``, logic that the change does not touch
but that the fresh synthesis restructures). The reference is now release
1.3's reference netlist with the 16 changed registers' cones from that
synthesis (``make metal-reference``, scripts/eco_cones.py at 1,048,576
random patterns, since the saturation differs from the old next state only
at 0xFFFF; 8.5 minutes), which eqcheck proves equal to the patched RTL, and
sign-off's ``equiv`` passes on it (6 of 6). The top's fresh synthesis passed
as it is.
