r07: first whole sign-off run of the top, and the own checks
============================================================

The top was taken through a whole sign-off run (``signoff run signoff/dedup_top.toml -j 6``) on its final
database of r06, with the partition's views and report from r05, and through the own checks (``make
own-checks``). It did not pass (``SIGNOFF FAIL dedup_top: 26 passed; failed: crossings, ir, slack, electrical, record``).
DRC, LVS, routing, the RTL and equivalence checks, gate simulation, mutants, the levels check against the
partition's passing run and the planted fault of the four-state check all passed; the report's lines are in
``excerpts/signoff_dedup_top.txt``. The lines that failed::

    FAIL  crossings    121 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to
                       u_core_reset_sync.stage1_q (core_clk), core_rst_n to u_port0.core_rst_n ...
    FAIL  electrical   slew/func/SS: 6 pins over; worst u_port2/ring_in_valid 0.3621 ns (at most 0.3018)
                       port_buffers: 4408 ports meet logic with no buffer or pad between
    FAIL  slack        setup/func/SS: -0.009531 ns, u_port1/desc_valid to g_port[1].u_link.stage1_timestamp[30]
                       hold/func/SS: -0.14901 ns, port1_in_data[258] to u_port1/in_data[258]; 4400 endpoints
    FAIL  ir           drop/VDD: 2.4946 % (at most 1.5), 17.5 mV at macro_clock_buffer_22
                       drop/VSS: 2.5669 % (at most 1.5), 18 mV at u_lookup.g_bank[4]...g_way[1]...u_macro

Diagnosis and what followed:

* Crossings: the raw resets go into the partitions' reset pins, which the check cannot look behind, and into the
  top's own synchronisers. They are listed now (``other`` for the partitions' pins, whose insides pass the
  partition's own crossings check); a run of the crossings check alone then passed 7 of 7.
* Hold at the stream inputs: the partition's timing view counts its internal clock insertion (about 150 ps)
  into the hold check at its pins, while the sign-off helper's mean clock arrival leaves the partitions'
  registers out, so the top's budget counts from the ideal edge. Flat timing (partitions' netlists and
  parasitics linked in) counts from the flat mean arrival and finds these inputs met (func SS hold +5.1 ps
  worst over the whole hierarchy). Listed as a limit of the sign-off command.
* IR drop: the hot spots are the table macros and their clock buffers. The top's M5 straps are now twice as
  dense and its M6 straps twice as wide.
* Setup: one endpoint, the partition's descriptor output into the first link stage. The trial of r08 met it.
* Slew at the partitions' ring inputs and the stream ports without a top buffer stay open: the ring wires between
  partitions are driven by the partitions' output buffers, and each stream port goes straight into a partition
  pin, behind which the partition has its own input buffer.

The own checks on the same databases:

.. list-table::
   :header-rows: 1

   * - Check
     - dedup_port
     - dedup_top
   * - Hold table, worst hold (SS, TT, FF)
     - +31.5, +22.0, +11.0 ps, both modes
     - -149.7, -119.4, -103.1 ps (stream inputs, as above)
   * - Hold buffers, share of cell area
     - 2.91%
     - 4.13%
   * - Skew, insertion (SS)
     - core 10.8, 115.6 ps; port 17.3, 173.3 ps; ring 4.1 ps
     - core 46.8, 422.9 ps; ring 13.8 ps
   * - SLVT share
     - 7.1%
     - 19.7%
   * - Utilization, channels
     - 73.8% (started at 66%)
     - 41.4%; channels 8.86 um
   * - Flat timing
     - n/a
     - func SS setup -49.0 ps (core reset into u_port3, bound since widened), hold +5.1 ps; func FF hold
       -11.9 ps at u_port1's signature macro write data; shift hold -108.7 ps at the partitions' handshake held
       words; core_clk skew across the hierarchy 111.8 ps (target 120)
