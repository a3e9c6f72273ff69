Hold margin for flat timing at the top, and the ECO's port budgets (route_6)
============================================================================

The frozen RTL (commit 1ee91e8) from an empty build folder, on a machine whose stages ran in about half of route_5's times. Synthesis to detailed route ran with the flow of commit 1958eaa, whose scripts equal route_5's (9fa1c7a); the commits between them change documents only. The ECO and the stages after it ran twice on that routed database: with the hold margin of commit a5f59d1, and with the ECO's reading order of commit 3f4f34f. Each ended in ``make signoff RECORD=1`` and SIGNOFF PASS. The figures in ``runs/signoff.csv`` are from the second one, which is the state of the flow at 3f4f34f.

Why
---

route_5 signed off with hold at FF +3.2 ps. The sign-off tool's notes on closing (``signoff help closing``, ASAP7 at size) report that flat timing at a top, with each block's parasitics read for its instance, read hold inside a block 4 to 6 ps worse than the block alone. A block at +3 ps can then miss hold in the chip's timing. The ECO's hold margin was 3 ps.

Stages up to the detailed route
-------------------------------

.. code-block:: none

    stage                 time     result                                      route_5
    synthesis             138 s    51,529 cells                                51,529
    floorplan, grid        44 s
    global placement      254 s
    placement repair       55 s    432 buffers in 19 nets; 55,945 cells        the same
                                   utilization 52.57%
    clock trees           252 s    5,276 hold buffers; setup +9.8 ps,          the same
                                   hold +7.2 ps (FF), +14.2 ps (SS)
    global route          100 s    no overflow; M2 44.36%, M3 44.77%;          532,555 um, 62,920 cells
                                   532,555 um; 62,920 cells, 55.93%
                                   setup +11.2 ps, hold +6.8 ps (FF),          hold +5.5 ps (FF) in its record
                                   +15.1 ps (SS)

The global-route database has route_5's cell count, wire length and setup figure. Its hold at FF reads +6.8 ps where route_5's record gives +5.5 ps; route_5's logs were lost with its machine, so the cause was not traced.

Detailed route
--------------

``make detail-route``, 8 threads, 4,343 s (1 h 12 min), peak 23.4 GB:

.. code-block:: none

    iteration                 violations   elapsed   cpu
    0 (first pass)                11,511     13:53   01:46:59
    1                              1,254     20:52   02:42:04
    2                                731     14:17   01:40:13
    3                                 46     09:26   00:53:38
    4 (guides tiles)                   1     12:26   00:12:44
    5 (guides tiles)                   1     00:00   00:00:00
    6 (stubborn tiles)                 0     01:05   00:07:53
    [INFO DRT-0199]   Number of violations = 0.

route_5's first pass left 11,492 markers: the two routes differ, though the thread count was the same. Iteration 4 ran on one thread in effect again (12 minutes on the last marker).

First ECO: hold margin 6 ps (commit a5f59d1)
--------------------------------------------

The ECO's hold margin became 6 ps at SS and FF, and a swap for hold keeps setup at or above the smaller of its routed figure and 5 ps:

.. code-block:: none

    Routed setup slow: WNS 8.1 ps, TNS 0.0 ps, 0 failing endpoints
    Routed hold fast: WNS 0.5 ps, TNS 0.0 ps, 0 failing endpoints
    Routed hold slow: WNS 2.8 ps, TNS 0.0 ps, 0 failing endpoints
    ECO: 24 cells changed flavour
    After ECO setup slow: WNS 8.0 ps, TNS 0.0 ps, 0 failing endpoints
    After ECO hold fast: WNS 6.1 ps, TNS 0.0 ps, 0 failing endpoints
    After ECO hold slow: WNS 9.6 ps, TNS 0.0 ps, 0 failing endpoints

The final stage, on the same wires, then read hold at FF +4.9 ps, and ``signoff run`` (SIGNOFF PASS, 28 passed) +5.0 ps, both on one path:

.. code-block:: none

    hold/func/FF  0.004986 ns (at least 0), rst_n to u_axi_slave/write_orphan$_SDFF_PN0_/D

Diagnosis
---------

The SDC's port budgets take as reference the clock pin of the register nearest the mean clock arrival, picked when the SDC is read. The ECO read the SDC before the routed SPEF, so the register was picked on wires estimated from placement; the final stage reads the SPEF, then the SDC, then the SPEF again. Timed on the final database with both corners loaded and the SDC read before the SPEF, the path from ``rst_n`` read +12.4 ps at FF, its input delay referred to a register clocked at 223.1 ps; in a session with the fast corner only, it read +4.0 ps, referred to one at 214.6 ps. The ECO had therefore seen every hold path at FF at +6.1 ps or more and left this one.

Second ECO: the SDC read with the SPEF in place (commit 3f4f34f)
-----------------------------------------------------------------

.. code-block:: none

    Routed hold fast: WNS 0.4 ps, TNS 0.0 ps, 0 failing endpoints
    ECO: hold u_axi_slave/write_orphan$_SDFF_PN0_/D 0.4 ps -> 6.9 ps
    ECO: hold u_axi_slave/settling$_SDFF_PN1_/D 4.4 ps -> 9.8 ps
    ECO: axi_clk - clk mean arrival +52.6 ps (worst corner)
    ECO: axi_clk - clk mean arrival +35.7 ps after the chain swaps (limit 36.2 with the margin)
    ECO: 28 cells changed flavour
    After ECO setup slow: WNS 8.0 ps, TNS 0.0 ps, 0 failing endpoints
    After ECO hold fast: WNS 6.1 ps, TNS 0.0 ps, 0 failing endpoints
    After ECO hold slow: WNS 9.6 ps, TNS 0.0 ps, 0 failing endpoints

The ECO now finds the ``rst_n`` paths at the final stage's figures. Of the 28 swaps, 20 are to RVT for hold (11 of them scan flops), 4 move port registers' clock drivers toward the mean (three leaf buffers to SLVT, one to RVT), and 4 are stages of the ``axi_clk`` delay chain (to SLVT). The final stage reads the same: setup +8.0 ps at SS, hold +6.1 ps at FF and +9.6 ps at SS. ECO 135 s, fill 7 s, final 126 s, GDS 9 s.

Sign-off
--------

``signoff run signoff/goldsinny_nnc.toml -j 8 --record`` on the final database, both modes:

.. code-block:: none

    SIGNOFF PASS goldsinny_nnc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
      setup/func/SS 0.008042 ns   u_nnc_control/window_cycle[3]$_SDFFE_PP0P_/QN to u_tower_store/window_et[44]$_DFF_P_/D
      hold/func/FF  0.006064 ns   u_mac_array/g_row[5].u_mac_row/g_pair[3].carry[9]$_DFF_P_/QN to
                                  u_mac_array/g_half[1].operand_weight[32]$_DFF_P_/SI
      setup/func/FF 0.19257 ns    hold/func/SS 0.009609 ns    hold/func/TT 0.008615 ns
      setup/shift/SS 4.6683 ns    setup/shift/FF 4.8046 ns    hold/shift/SS 0.009609 ns   hold/shift/FF 0.006064 ns
      drop/VDD 1.6924 % (at most 3), 11.8 mV at g_lane[3].u_tower_lane/u_table_sram/u_sram
      drop/VSS 1.7787 % (at most 3), 12.5 mV at g_lane[4].u_tower_lane/u_table_sram/u_sram
      port_skew/func/FF/clk 0.039539 ns (at most 0.0462)
      power 68.70 mW on the run test=workload, mode func, corner TT (55.82 mW in the SRAMs, 1.37 mW leakage)
      drc: the deck ran on 56 of the die's 280 windows; 14006 markers lie in 16 rules that stock blocks break too
      gatesim: 18 of 18 items passed (synthesized and final netlist, nine tests from four starts each)

.. code-block:: none

    quantity                      route_5      route_6 (first ECO)   route_6 (second ECO)
    setup func SS                 +5.6 ps      +8.0 ps               +8.0 ps
    hold FF (both modes)          +3.2 ps      +5.0 ps               +6.1 ps
    hold SS                       +9.0 ps      +9.6 ps               +9.6 ps
    cells changed by the ECO      13           24                    28
    power (estimate)              68.69 mW     68.70 mW              68.70 mW

TNS is 0 in every mode and corner. Figures that touch the SRAMs (timing through them, power, IR drop) rest on their typical-only views and are estimates.

Own checks
----------

.. code-block:: none

    clocks: chains 0 to 6 reach clk and chain 7 axi_clk
    SCAN SHIFT PASS
    RESET XCHECK PASS
    SLVT share 0.01% of 58860 standard cells, limit 25%
    M7 CHECK PASS
    ss     axi_clk - clk        +33.3  (limit 46.2)
    ff     axi_clk - clk        +25.9  (limit 46.2)
    CLOCK REPORT PASS

What is left
------------

- The setup margin at SS is +8.0 ps, on the path from the control counter ``window_cycle`` into the tower store's window register.
- The clock-tree and global-route stages load both corners and read the SDC once, so their port budgets at FF refer to a register picked over both corners; sign-off picks one per corner. Their hold repair on port paths can therefore differ from sign-off's view, which the ECO now corrects only to its own two-corner reading.
- Detailed routing is not repeatable from machine to machine at the same thread count (11,511 against 11,492 first-pass markers), so a rerun's figures differ by a few picoseconds.
- The DRC deck is run by ``signoff`` on 56 of the 280 windows; the others were not checked. Antenna is not judged: the ASAP7 technology LEF has no antenna rules.
- ``limits_cells`` stays in ``signoff/pending``.
