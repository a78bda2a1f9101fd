r10: flat timing with every partition copy annotated, at SS, TT and FF
=====================================================================

This run timed the whole hierarchy flat again on the layouts of commit 510aeac (run r09), which were not
rebuilt. The figures below are flat timing on the layouts of commit 510aeac, at four threads. Those that rest on
the typical-only SRAM view (paths at the macros) are estimates.

Parasitics of the partition copies
----------------------------------

The shift log of r09 warned that 100,497 nets had no parasitics. Linking the top gives every partition copy but
the first a module of its own (``dedup_port_u_port1`` to ``dedup_port_u_port3``), and the script looked for
copies by module name, so it read the partition's parasitics into ``u_port0`` alone. ``u_port1`` to ``u_port3``
were timed on their pin loads. The copies are now named from the top's netlist, and a session fails if any
driver with a load is left without parasitics. ``report_parasitic_annotation`` then leaves 5,945 drivers per
copy, each a full adder's unused carry output with no net in the parasitics and no load.

The warning that 17 loads of 17 nets are not joined to their drivers comes from the ring between neighbouring
partitions: a partition's ring outputs drive the next one's ring inputs over a top net with no cell of the top.
The capacitance of all three pieces is counted (2.28 fF on ``ring_out_valid`` of ``u_port0``), but the loads in
the next partition are not joined to the driver by resistors. These few microns are left as they are.

Shift hold at the crossings
---------------------------

With every copy annotated, shift hold is missed at 387 endpoints at SS, 400 at TT and 409 at FF, all at D pins
on the far side of a crossing. In the partitions, ``core_clk`` and ``ring_clk`` come through the top's trees
about 150 to 165 ps after the port clocks::

    u_port3/u_descriptor_queue.u_pointer_sync.held_q[40]$_DFFE_PP_/CLK           183.0 ps (port3_clk)
    u_port3/u_descriptor_queue.u_pointer_sync.destination_data[40]$_SDFFE_PP0P_/CLK  347.7 ps (core_clk)
    -75.6   slack (VIOLATED)

The partition alone sees its clock pins switch together, with its port registers clocked after its core
registers, and meets the same checks (held words +47.3 ps at FF, return words +28.5 ps). Its shift hold repair
never acted on the held words, whose D path is a single NOR2.

In shift ``scan_en`` selects SI, so the D pins capture nothing, but the cells' hold check on D has no condition.
The partition's shift constraints now take hold from ``port_clk`` off the 56 held-word D pins
(``u_descriptor_queue.u_pointer_sync.destination_data``), found by name and counted, and flat timing does the
same on each copy. Nothing else was excepted. The partition alone keeps its shift hold (+11.0 ps at FF, the
same as before). Sign-off's timing group on the partition, on the unchanged layout with the new constraints,
passes all eight checks, exceptions included (hold +11.9 ps as in r09). It counts 23 exceptions over 360
endpoints, where ``runs/signoff.csv`` holds 22 over 304, so the partition's next whole run must be recorded
again or its check ``record`` fails.

.. list-table::
   :header-rows: 1

   * - Figure
     - r09 (u_port1 to u_port3 without parasitics)
     - r10, before the exception
     - r10, with the exception
   * - func setup, SS
     - +26.6 ps
     - +26.6 ps
     - +26.6 ps
   * - func hold, SS / TT / FF
     - +16.1 / not timed / +1.1 ps
     - +25.2 / +17.5 / +7.3 ps
     - +25.2 / +17.5 / +7.3 ps
   * - core_clk skew across the hierarchy, func, SS
     - 103.8 ps
     - 91.5 ps
     - 91.5 ps
   * - shift hold, SS / TT / FF
     - -105.2 / not timed / -96.9 ps
     - -75.6 / -76.2 / -78.3 ps
     - -69.1 / -73.3 / -73.3 ps
   * - shift hold endpoints missed, SS / TT / FF
     - not counted
     - 387 / 400 / 409
     - 163 / 176 / 185
   * - lockup latches timed, worst hold at a latch / after one, FF
     - not reported
     - 152
     - 152, +16.7 ps / +4916.7 ps

What is still missed in shift, each at a D pin that ``scan_en`` deselects: the partitions' return words
(``u_registers.u_config_sync.source_return``, port to ring, 128 endpoints, -73.3 ps at TT and FF), the first
stages of their synchronisers from the port clock (16, and 22 at FF, -70.7 ps at worst) and the top's own ring
handshake into ``core_clk`` (``u_registers.u_crossing``, 19 to 35 endpoints, -29.7 ps at FF). The last is also in
the top's own sign-off run in shift (-22.1 ps at SS), among the endpoints that the listed hold item counts with
the stream inputs. These were not excepted, so flat timing still ends in ``FLAT_TIMING FAIL``; a capture that
pulses two clocks together must leave all of these registers out (``doc/plan.rst``, Scan).

Flat timing now also fails on a kit without a TT library, on partition parasitics cut short and on a held word
of another name (``make own-check-faults``, run for these three cases only). The layouts were not rebuilt, so the
partition's layout stamps are out of date with its shift constraints. Sign-off ran only its timing group on the
partition; its whole run and the top's were not repeated.
