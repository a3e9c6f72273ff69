Grid over the table SRAMs, fanout limit, and a sign-off from an empty build folder (route_5)
============================================================================================

The frozen RTL (commit 1ee91e8) at commit 9fa1c7a (the flow of 99fa761; 9fa1c7a changes only ``signoff/pending``), built by ``make signoff RECORD=1`` in a fresh clone of the repository whose ``build`` folder was empty: synthesis, floorplan, grid, placement, scan, clock trees, global and detailed route, ECO, fill, GDS, hand-off views, ``signoff run`` and the project's own checks, with the Makefile's thread count (8). It is the first recorded run in which no stage came from an earlier build. An earlier run of the same commit, also from an empty folder, got as far as the recorded figures of ``signoff run`` before its machine stopped; its log, verdict and databases were lost with the machine, so this run repeats it from the start and only this run's figures are given here.

What route_4 left
-----------------

route_4 ended SIGNOFF OPEN on two checks:

- **ir**: 6.35% on VDD and 6.14% on VSS. Only the eight table SRAMs were over 3%; the worst standard cell was at 1.6%. The table SRAMs lie between the M9 pairs of the stripe gaps, with half of each under an M7 stripe, and were fed from the nearest pair through 4 to 12 um of 0.12 um M8 and then through one-cut M5-M8 stacks onto the two M5 straps of each net that fit on their unreserved part. The specification asks for a strap of each net across every macro; no M9 strap crossed a table SRAM.
- **electrical**: the 119-pin net of ``u_config_regs/place4680`` routed to 342.0 ps at FF against 320 ps.

Trials before the run
---------------------

**Grid.** The grid script was run again on route_4's final database, with its supply wires and pins removed first, and the static drop estimated with OpenROAD's ``analyze_power_grid``, fed over the M9 pins, with the instance powers and layer resistances of route_4's sign-off IR run. The unchanged script gave the same 6.35% as sign-off, so the estimate reads the grid as sign-off does.

.. code-block:: none

    grid                                              VDD      VSS
    route_4                                           6.35%    6.14%
    an M9 pair over each table SRAM                   2.84%    2.79%
    and the macros' M5 straps 0.216 um (two cuts)     1.69%    2.20%

With the new pairs the M8 path is short, and the one-cut stacks from M8 to the two M5 straps carried the SRAM's current: about 7 mA through 14 stacks of some 28 ohm each. At 0.216 um each via of the stack has two cuts (pdngen's next legal width after 0.12 um), and the drop halves there. The same estimate on this run's placed and globally routed database (``build/flow`` of the main checkout, same grid) gives 1.69% and 1.78%. pdngen reports 322 M2-M9 stacks under the new pairs as obstructed: they are the ones that would land on an M7 stripe, where no supply via may go.

**Placement repair.** Placement's estimate for the 119-pin net was 152 ps, the routed slew 331.6 ps at SS: a slew margin alone cannot cover that. On the scan-stitched database of route_4:

.. code-block:: none

    repair before legalization          buffers   nets   worst slack at placement
    route_4 (no limit, no margin)          151       5     +22.3 ps
    slew margin 20%                        192      12     +37.0 ps   (119-pin net kept)
    fanout 40, slew margin 20%             663      45    -95.8 ps   (34 nets split; BUFx2 trees on the tower store's read select)
      and repair_timing before legalizing  663      45     -1.6 ps
    fanout 64, slew margin 20%             432      19    +16.2 ps   (8 nets split)

The run takes a fanout limit of 64 and the 20% margin, set in the flow for that repair only (the sign-off SDC sets no fanout limit). The largest non-clock net after it has 64 loads.

Placement, clock trees and global route
---------------------------------------

.. code-block:: none

    stage                 time     result
    synthesis             275 s
    floorplan, grid        80 s    M9 supply pairs: 11
    global placement      457 s
    placement repair      115 s    432 buffers in 19 nets (8 fanout violations); worst slack +16.2 ps
                                   55,945 cells, utilization 52.57%
    clock trees           544 s    5,276 hold buffers; repaired setup +9.8 ps, hold +7.2 ps (FF), +14.2 ps (SS)
                                   insertion delay clk 426.5 / axi_clk 455.1 ps at SS, 246.8 / 265.1 ps at FF
                                   62,839 cells, 55.89%
    global route          226 s    no overflow; M2 44.32%, M3 44.75%, M7 3.72%; 532,555 um
                                   repaired setup +11.2 ps, hold +5.5 ps (FF), +15.1 ps (SS)
                                   62,920 cells, utilization 55.93%

Detailed route
--------------

``make detail-route``, 8 threads, 4 h 07 min (14,850 s), peak 23.3 GB:

.. code-block:: none

    iteration                 violations   elapsed   cpu
    0 (first pass)                11,492     40:52   05:09:11
    1                              1,329     59:00   07:38:27
    2                                680     40:15   04:31:20
    3                                 41     30:27   02:30:00
    4 (guides tiles)                   1     34:15   00:34:49
    5 (guides tiles)                   1     05:03   00:05:03
    6 (stubborn tiles)                 0     36:48   04:11:31
    [INFO DRT-0199]   Number of violations = 0.

Iterations 4 and 5 ran on one thread in effect (cpu time equal to elapsed time): 39 minutes on the last one or two markers.

ECO, fill, GDS and hand-off
---------------------------

``make eco`` times the routed database on its extracted parasitics at SS and FF, both with the SRAM views:

.. code-block:: none

    Routed setup slow: WNS 5.6 ps, TNS 0.0 ps, 0 failing endpoints
    Routed hold fast: WNS -0.2 ps, TNS -0.4 ps, 2 failing endpoints
    Routed hold slow: WNS 2.8 ps, TNS 0.0 ps, 0 failing endpoints
    ECO: hold u_tower_store/g_buffer[0].g_group[6].group_et[15]$_DFF_P_/SI -0.2 ps -> 8.1 ps
    ECO: hold u_mac_array/g_half[1].operand_weight[45]$_DFF_P_/SI -0.2 ps -> 9.3 ps
    ECO: 0 pins over their maximum transition before, 0 after, 0 drivers
    ECO: port register g_lane[4].u_tower_lane/code_q[1]$_DFF_P_ clocked +41.1 ps -> +36.2 ps from the mean
    ECO: port register u_nnc_control/reset_stage$_DFF_P_ clocked -47.3 ps -> -37.6 ps from the mean
    ECO: axi_clk - clk mean arrival +51.7 ps (worst corner)
    ECO: axi_clk - clk mean arrival +34.9 ps after the chain swaps (limit 36.2 with the margin)
    ECO: 13 cells changed flavour
    After ECO setup slow: WNS 5.6 ps, TNS 0.0 ps, 0 failing endpoints
    After ECO hold fast: WNS 3.2 ps, TNS 0.0 ps, 0 failing endpoints
    After ECO hold slow: WNS 9.0 ps, TNS 0.0 ps, 0 failing endpoints

The two hold misses at FF were at scan inputs (``SI``); the ECO changed the cells before seven hold endpoints under 3 ps, the two misses among them. The 119-pin net of route_4 is gone: no pin is over its transition limit after routing, so the ECO had nothing to do for slew.

Sign-off
--------

``signoff run signoff/goldsinny_nnc.toml -j 8 --record`` on the final database, in both modes, 1,115 s:

.. code-block:: none

    SIGNOFF PASS goldsinny_nnc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  ir           2 of 2 items passed
      drop/VDD 1.6924 % (at most 3), 11.8 mV at g_lane[3].u_tower_lane/u_table_sram/u_sram
      drop/VSS 1.7786 % (at most 3), 12.4 mV at g_lane[4].u_tower_lane/u_table_sram/u_sram
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
      setup/func/SS 0.005594 ns   hold/func/SS 0.008971 ns   setup/func/FF 0.19502 ns   hold/func/FF 0.003185 ns
      setup/shift/SS 4.6676 ns    hold/shift/SS 0.008971 ns  setup/shift/FF 4.8047 ns   hold/shift/FF 0.003185 ns
    PASS  power        68.69 mW on the run test=workload, mode func, corner TT (55.82 mW in the SRAMs, 1.37 mW leakage)
    PASS  drc          the deck ran on 56 of the die's 280 windows; 13624 markers lie in 17 rules that stock blocks break too, and are not judged
    N/A   antenna      the kit has no antenna rules

TNS is 0 in every mode and corner. The figures that touch the SRAMs (timing through them, power, IR drop) rest on their typical-only views and are estimates. ``runs/signoff.csv`` holds the recorded figures.

Own checks
----------

``make own-checks`` on the final database:

.. code-block:: none

    clocks: chains 0 to 6 reach clk and chain 7 axi_clk
    SCAN SHIFT PASS
    RESET XCHECK PASS
    SLVT share 0.01% of 58860 standard cells, limit 25%
    VT SHARE PASS
    M7 CHECK PASS
    ss     axi_clk - clk        +32.5  (limit 46.2)
    ff     axi_clk - clk        +25.1  (limit 46.2)
    CLOCK REPORT PASS

What is left
------------

- The setup margin at SS is +5.6 ps (0.6% of the period), on a path from the control counter ``window_cycle`` into the tower store.
- Detailed routing takes 4 h 07 min on 8 threads, 39 minutes of it on the last markers with one thread busy.
- The DRC deck is run by ``signoff`` on 56 of the 280 windows of the die; the other windows were not checked in this run.
- Antenna is not judged: the ASAP7 technology LEF has no antenna rules.
- ``limits_cells`` stays in ``signoff/pending``: the locked limits plan twice the specified cell count.
