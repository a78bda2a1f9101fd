r16: release 1.2, the compact top
=================================

This run is release 1.2: one ``make signoff SIGNOFF_RUN="signoff run -j 7 --record"`` at the Makefile's 8
threads, from a clean clone of commit ``19650a0`` with ``build/`` linked to an empty folder. It took 74 minutes
and ended with exit status 0. It rebuilt the partition of release 1.0 and its counter ECO, laid out the compact
top from synthesis of the patched RTL (``doc/plan.rst``, Compact top), ran the sign-off command at
``dedup_port-eco`` and ``dedup_top-compact``, every own check, the hold hand-off table and the hand-off views,
and beside the top's sign-off rebuilt the tops of releases 1.0 and 1.1 and compared all four layouts of those
releases with run r13's digests. ``runs/signoff.csv`` gained the rows of ``dedup_top-compact`` from this run, and
``runs/excerpts/signoff_dedup_port_eco_r16.txt`` and ``signoff_dedup_top_compact.txt`` hold its sign-off output.
The compact top's final DEF is the one of run r15's release settings (column8) and of the CI dry run at the same
commit, byte for byte.

Releases 1.0 and 1.1 unchanged
------------------------------

``make release-layouts`` compared the netlists, DEF and parasitics by SHA-256 and the GDS by
``scripts/gds_digest.py`` with ``runs/r13_layouts.txt``: all 20 files of the four layouts (the partition and the top
of 1.0, the ECO partition and the ECO top of 1.1) are the same, ``LAYOUT_DIGESTS PASS``. The partition that
release 1.2 uses is therefore release 1.1's, and its sign-off figures are those of run r13.

Verdicts
--------

* ``dedup_port-eco``: ``SIGNOFF PASS``, 29 checks passed (setup +43.9 ps, hold +11.9 ps, IR drop 0.75%, mutants
  93.3%).
* ``dedup_top-compact``: ``SIGNOFF OPEN``, 28 checks passed, the ``die_area_um2`` goal (88,027 um^2, at most
  100,000) among them; open ``slack`` and ``electrical`` on the two 'tool:' rows alone, tried again on this layout
  and still true::

      OPEN  electrical   12 of 13 items passed
          fail port_buffers: 4408 ports meet logic with no buffer or pad between [open: tool: ...]
      OPEN  slack        30 of 36 items passed
          fail hold/func/SS: -0.14921 ns (at least 0), port2_in_empty[2] to u_port2/in_empty[2];
          4400 of 28214 endpoints miss [open: tool: ...]
      SIGNOFF OPEN dedup_top-compact (not signed off): 28 passed; open: slack, electrical

  Sign-off's gate simulation of the compact top's final netlist printed ``FIGURE lookups_per_kcycle 1000`` and
  ``FIGURE port_stall_cycles 0`` in its workload runs, so the floorplan closed with 1.1's pipeline (review item
  C1).
* Own checks on the layouts of release 1.2, all passing: partition clock arrivals after the tree (at most +4.3 ps
  against 1.1's tree) and routed (``core_clk`` -5.1 to +2.1 ps, ``ring_clk`` -46.5 to -10.5 ps against run r13),
  flat timing after the tree (hold inside the partitions +47.6, +28.0 and +15.5 ps in shift at SS, TT and FF)
  and routed in both modes at SS, TT and FF with the ECO partition in all four copies, hold table, clock report
  and cell report at both levels, port buffers, top area, scan shift through every chain at both levels, the
  four-state check five times, the counter test failing on the 1.0 RTL as it must::

      BENCH FAIL at 1233500 ns: ring: hop 1 address 002 reads 0000 at 423.5 ns with its clock stopped, expected 0036

  and the proofs of the ECO partition's reference netlist and of the compact top's final netlist against the
  patched RTL (both ``EQUIVALENT``).
* The hold hand-off table (``doc/hold_handoff.rst``) and the hand-off views (``build/compact/handoff/LEVEL/``,
  both ``HANDOFF_VIEWS PASS``) were made inside this run. Their manifests name commit ``19650a0``, the commit
  that the run started from, since the run now passes that commit down before sign-off's ``--record`` rewrites
  ``runs/signoff.csv``.

Release 1.1 against release 1.2
-------------------------------

``dedup_top`` only; the partition is the same. Sign-off figures are from runs r13 and r16, own checks from the
same runs (``make top-area`` on r13's layout for the utilization of 1.1); power, IR drop and timing at the macros
rest on the SRAM's typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 (r13)
     - 1.2 (r16)
   * - Die
     - 442.4 x 285.1 um, 126,128 um^2
     - 442.4 x 199.0 um, 88,027 um^2
   * - Core (floorplan)
     - 438.0 x 280.8 um, 123,004 um^2
     - 438.0 x 194.7 um, 85,275 um^2
   * - The top's own cells beside partitions and macros (without their halos)
     - 8,695 um^2, 10.7% (13.4%)
     - 8,522 um^2, 19.6% (31.5%)
   * - Placed cells of the top (sign-off)
     - 58,810
     - 57,346
   * - Wire length (sign-off)
     - 887,678 um
     - 880,669 um
   * - Power (sign-off, estimate)
     - 481.1 mW
     - 481.9 mW
   * - Setup at SS (sign-off / flat)
     - +37.8 / +19.0 ps
     - +33.0 / +29.7 ps
   * - Hold (own hold table at FF / flat at SS, TT, FF)
     - +12.4 / +35.0, +17.8, +7.4 ps
     - +14.3 / +34.8, +17.6, +7.2 ps
   * - Hold at the stream inputs by sign-off ('tool:' item), SS / FF
     - -144.2 / -99.3 ps
     - -149.2 / -102.8 ps
   * - Hold buffers
     - 4.10%
     - 3.71%
   * - ``core_clk`` skew and insertion at the top (own clock report)
     - 50.3 ps, 381.8 ps
     - 52.8 ps, 395.7 ps
   * - ``ring_clk`` skew at the top
     - 13.2 ps
     - 13.8 ps
   * - ``core_clk`` skew across the hierarchy (flat, SS)
     - 54.5 ps
     - 69.8 ps
   * - Port registers from their mean (sign-off, limit 33.9 ps)
     - 28.4 ps
     - 15.2 ps
   * - Static IR drop (sign-off, estimate)
     - 0.83%
     - 0.97%
   * - SLVT share of the top's cells
     - 19.2%
     - 21.5%
   * - Synthesized cells of the top
     - 32,223
     - 32,231
   * - Mutants caught at the top (sign-off)
     - 86.7%
     - 86.7%

What failed on the way, and what was not checked
------------------------------------------------

A first release run at commit ``4bbea1b`` was stopped after the compact top's flow: its partition clock check
right after the tree compared placement estimates with run r13's routed table and failed at ``u_port3``'s
``ring_clk`` by 11.9 and 12.9 ps at TT and FF, where the routed layout reads 12.4 ps early. The check after the
tree now compares with the estimates of release 1.1's own tree (``runs/r13_partition_clocks_4_cts.txt``), and
this run started from the commit that adds it.

A CI dry run from a clean clone with an empty HOME passed at commit ``4bbea1b``, which differs from the release
commit only in the check after the tree and in documents (27 passed, 0 failed, 1,198 s); its compact top's final
DEF is this run's. A second one at commit ``b011da3``, which records this run, passed as well (27 passed, 0
failed, 1,154 s).

Not checked: sign-off's DRC on a sample of the top's windows and its equivalence with ``scan_en`` at 0 only, as
the command runs them; the flow's own final report, which times both corners in one session and reads the
``dec_ready`` paths about 15 ps worse than a session of the slow corner alone (run r15); and every figure that
rests on the SRAM's typical-only view, which is an estimate.
