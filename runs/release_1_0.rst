Release 1.0 (release_1_0)
=========================

The frozen RTL (commit 1ee91e8) from a fresh clone and an empty build folder: ``make signoff RECORD=1``, then ``signoff run --release`` on a clean checkout of the release commit with that build. The flow stages ran at commit 13c8aa6. Before the sign-off step the clone moved to commit b15fe7f, which adds the faults of the own checks, the integration notes and the picture script and changes no input of a flow stage, so no stage ran again. ``signoff run`` and the own checks ran at b15fe7f.

What changed since route_6
--------------------------

- The port budgets of the SDC tie each input and output delay to one register's clock pin, and OpenSTA keeps one such pin for each port and clock. With SS and FF loaded in one session, ``at_mean_arrival`` picks one register for both corners, where sign-off picks the register nearest the mean of the one corner that it times. The tree, global-route, ECO and final stages now evaluate the budgets again with one corner's register (``refer_port_budgets`` in ``flow/corners.tcl``): SS while setup is timed or repaired, FF for hold.
- The tree and global-route stages report the hold endpoints below the repair margin by class before the repair, and the buffers that the repair adds to each class (``flow/hold_classes.tcl``).
- Every own check has a planted fault in ``signoff/goldsinny_nnc.toml``, so the ``faults`` check runs.
- The locked limits hold the frozen outline as a goal, and the pending list is empty.

Stages
------

.. code-block:: none

    stage                 time     result                                        route_6
    synthesis             138 s    51,529 cells                                  51,529
    floorplan, grid        52 s
    global placement      300 s
    placement repair       56 s    432 buffers in 19 nets; 55,945 cells, 52.57%  the same
    clock trees           318 s    5,276 hold buffers; setup +9.8 ps,            the same
                                   hold +7.2 ps (FF), +14.2 ps (SS)
    global route          171 s    no overflow; M2 44.35%, M3 44.77%;            532,555 um, 62,920 cells
                                   532,585 um; 62,923 cells, 55.93%
                                   setup +11.3 ps, hold +6.8 ps (FF), +14.6 (SS)
    detailed route      4,958 s    0 violations                                  4,343 s
    ECO                   193 s    31 flavour swaps                              28
    fill, final, GDS      166 s
    hand-off views        235 s
    signoff run           835 s    SIGNOFF PASS, 29 passed                       28 passed

Hold repair by class
--------------------

The tree stage builds both trees, repairs setup, and then sorts every endpoint below the 10 ps hold repair margin at SS or FF into classes, at its worse corner, before ``repair_timing -hold``. A scan link counts as within one branch when the launch and capture flops hang below the same clock gate (or both on the ungated tree). Skew is the capture clock's arrival less the launch clock's, with the 8 ps uncertainty and less the common-path credit, as the hold check times them. Data runs from the launch clock pin (or the port) to the endpoint. Slack is data less skew less the hold time. Each buffer that the repair adds is given the class of the endpoint that it reaches through other new buffers and logic.

.. code-block:: none

    Hold endpoints below 10 ps before repair, and hold buffers added, by class:
    class                               failing   TNS (ps)     skew     data < margin  buffers
    scan SI, within one clock branch          2      -16.0     36.3     33.4       48       48
    scan SI, across clock branches         2408   -11755.3     31.4     32.1     4255     4284
    functional D and macro pins             458   -14568.0     55.3     61.1      571      520
    between clk and axi_clk                  79    -1796.8     69.8     52.3       93       99
    port and reset paths                    158    -6321.6     62.1     27.4      159      305
    not traced to an endpoint                 0        0.0        -        -        0       20
    skew and data: means over the failing endpoints, ps
    [INFO RSZ-0032] Inserted 5276 hold buffers.

Scan links between clock branches are the largest class: 2,408 of the 3,105 failing endpoints and 4,284 of the 5,276 buffers (81%), though only 34% of the total negative slack. The report gives the cause. A scan link has no logic, so its data path is the SDFH clock-to-QN and a short wire, 32.1 ps on average at FF. The timed skew of a link between branches is 31.4 ps on average: the gated branches' mean arrivals lie up to 31 ps apart at SS (branch means 414.4 to 445.7 ps in the tree stage's log), and the two clock paths split near the root, so the common-path credit is a few picoseconds and the 5% OCV on each remaining path stays in. What is left is less than the hold time, and the repair puts about one buffer on each of the 4,255 links below its margin. Within one branch the same links pass: only 2 fail, because the paths share all but their last buffers.

A path of this class after the repair, from the tree database of route_6 (config command gate to the MAC operand gate of half 1):

.. code-block:: none

    223.5 ^ u_config_regs/table_wdata[1]$_DFF_P_/CLK      (launch, via u_config_regs/u_command_gate)
     47.1  270.6 v u_config_regs/table_wdata[1]$_DFF_P_/QN
      0.7  271.3 v u_mac_array/g_half[1].operand_weight[246]$_DFF_P_/SI
    260.1 ^ u_mac_array/g_half[1].operand_weight[246]$_DFF_P_/CLK  (capture, via g_half_gate[1].u_operand_gate)
      8.0   clock uncertainty
     -6.6   clock reconvergence pessimism
      2.6   library hold time
      7.2   slack (MET)

The chain order and the trees stay as they are for release 1.0. Ordering each chain by clock branch, or a lock-up stage where a chain crosses branches, would take most of these buffers away, and starts from this table.

Global route found 3 endpoints below zero and repaired them with 74 buffers:

.. code-block:: none

    class                               failing   TNS (ps)     skew     data < margin  buffers
    scan SI, within one clock branch          0        0.0        -        -       14       14
    scan SI, across clock branches            0        0.0        -        -       42       42
    functional D and macro pins               2      -15.3     47.9     90.2       26       13
    port and reset paths                      1       -1.6    107.3    111.1        5        5

Port timing in the flow and in sign-off
---------------------------------------

Worst slack on paths from input ports and to output ports, each corner with its own reference register:

.. code-block:: none

    where            setup at SS                                   hold at FF
    ECO, after       +35.78 ps  tower_code[9] to                   +10.63 ps  rst_n to
                                g_lane[1].u_tower_lane/code_q[1]/D            u_axi_slave/settling/D
    final stage      +35.78 ps  the same path                      +10.63 ps  the same path
    sign-off         +35.776 ps the same path                      +10.628 ps the same path
    reference (clk)  u_mac_array/g_row[2].u_mac_row/               u_mac_array/g_row[2].u_mac_row/
                     g_pair[1].sum[8]/CLK                          g_pair[1].sum[12]/CLK

The sign-off figures are read from the per-endpoint table of its timing runs (``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv`` under the run's log folder), and its reference registers from the effective SDC of each corner. The three agree to 0.01 ps, with the same registers. On the route_6 databases the ECO had read these paths with one register for both corners.

Detailed route
--------------

``make detail-route``, 8 threads, 4,958 s, peak 23.3 GB:

.. code-block:: none

    iteration                 violations   elapsed
    0 (first pass)                11,339     14:55
    1                              1,379     21:18
    2                                686     13:03
    3                                 45     10:57
    4 (guides tiles)                  10     09:17
    5 (guides tiles)                   2     11:35
    6 (guides tiles)                   0     01:02
    [INFO DRT-0199]   Number of violations = 0.

route_6 left 11,511 markers after the first pass on the same global route and threads. Iterations 4 and 5 ran on one thread in effect (21 minutes for 12 markers).

ECO
---

.. code-block:: none

    Routed setup slow: WNS 8.6 ps, TNS 0.0 ps, 0 failing endpoints
    Routed hold fast: WNS -0.4 ps, TNS -0.4 ps, 1 failing endpoints
    Routed hold slow: WNS 5.5 ps, TNS 0.0 ps, 0 failing endpoints
    ECO: hold u_mac_array/g_half[1].operand_weight[45]$_DFF_P_/SI -0.4 ps -> 9.1 ps
    ECO: axi_clk - clk mean arrival +51.8 ps (worst corner)
    ECO: axi_clk - clk mean arrival +34.9 ps after the chain swaps (limit 36.2 with the margin)
    ECO: 31 cells changed flavour
    After ECO setup slow: WNS 8.6 ps, TNS 0.0 ps, 0 failing endpoints
    After ECO hold fast: WNS 6.0 ps, TNS 0.0 ps, 0 failing endpoints
    After ECO hold slow: WNS 11.1 ps, TNS 0.0 ps, 0 failing endpoints

Of the 31 swaps, 23 are to RVT for hold on 23 endpoints below the 6 ps margin (17 of them scan SI pins), 4 move port registers' clock drivers toward the mean (three leaf buffers to SLVT, one to RVT), and 4 are stages of the ``axi_clk`` delay chain (to SLVT).

Sign-off
--------

``signoff run signoff/goldsinny_nnc.toml -j 8 --record`` on the final database, both modes, at commit b15fe7f:

.. code-block:: none

    SIGNOFF PASS goldsinny_nnc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
      setup/func/SS 0.008613 ns   u_nnc_control/window_cycle[3]$_SDFFE_PP0P_/QN to u_tower_store/window_et[44]$_DFF_P_/D
      setup/func/FF 0.18952 ns    rst_n to u_axi_slave/s_axi_rdata[5]$_SDFFE_PN0P_/D
      hold/func/SS  0.011145 ns   g_lane[2].u_tower_lane/code_q[4]$_DFF_P_/QN to
                                  u_tower_store/g_buffer[0].g_group[5].group_et[16]$_DFF_P_/SI
      hold/func/TT  0.01069 ns    hold/func/FF 0.006026 ns  u_cluster_finder/sum_q[1][27]$_DFF_P_/QN to
                                  u_tower_store/g_buffer[0].g_group[19].group_et[17]$_DFF_P_/SI
      setup/shift/SS 4.6663 ns    setup/shift/TT 4.759 ns    setup/shift/FF 4.8045 ns
      hold/shift/SS 0.011145 ns   hold/shift/TT 0.01069 ns   hold/shift/FF 0.006026 ns
      drop/VDD 1.6924 % (at most 3), 11.8 mV at g_lane[3].u_tower_lane/u_table_sram/u_sram
      drop/VSS 1.7787 % (at most 3), 12.5 mV at g_lane[4].u_tower_lane/u_table_sram/u_sram
      port_skew/func/FF/clk 0.039737 ns (at most 0.0462), 0 of 151 port registers over
      power 68.7 mW on the run test=workload, mode func, corner TT
      drc: the deck ran on 56 of the die's 280 windows; 13920 markers lie in 17 rules that stock blocks break too
      gatesim 18 of 18 items passed   goals 4 of 4 (die_area_um2 26743, at most 26743)   faults 9 of 9 items passed

TNS is 0 in every mode and corner. Figures that touch the SRAMs (timing through them, power, IR drop) rest on their typical-only views and are estimates.

.. code-block:: none

    quantity                      route_6        release_1_0
    setup func SS                 +8.0 ps        +8.6 ps
    hold FF (both modes)          +6.1 ps        +6.0 ps
    hold SS                       +9.6 ps        +11.1 ps
    cells changed by the ECO      28             31
    standard cells, final         58,860         58,863
    power (estimate)              68.70 mW       68.70 mW

Faults
------

Each fault's build writes a damaged copy of a built file under ``build/faults/``, and its patch points the check's make target at the copy. The ``faults`` check ran all nine in 240 s:

.. code-block:: none

    fault                     check           printed
    scan_link_skips_flop      scan shift      fail: chain 3 expected
    scan_chain_open           scan shift      fail: chain 5 expected
    run_bit_without_reset     reset xcheck    netlist: unknown: cycle 0 after release, run
    slvt_product_cells        SLVT share      fail: SLVT share
    m7_wire_on_stripe         M7              touches a stripe
    m7_stripe_closed_in_lef   M7              fail: LEF obstructs M7 inside a stripe
    axi_clock_chain_short     clock report    fail: ss: axi_clk mean insertion is
    table_sram_flipped        floorplan       lane 2 is R0, not MY
    tower_pin_off_west        floorplan       tower_code[12] on south

One stage out of the ``axi_clk`` delay chain (about 25 ps) leaves the balance inside the clock report's limit, so the fault takes four stages out.

Own checks
----------

.. code-block:: none

    chain 0 to 7: 994, 993, 993, 994, 993, 993, 993 flops on clk and 112 on axi_clk, each pattern
                  after its chain's length of shifts
    SCAN SHIFT PASS
    rtl: checked 1600 values over 100 cycles after release, 0 unknown
    netlist: checked 1600 values over 100 cycles after release, 0 unknown
    RESET XCHECK PASS
    SLVT share 0.01% of 58863 standard cells, limit 25%
    M7 tracks: 1043 of 3120 reserved (33.43%), a third is 1040.0
    M7 CHECK PASS
    ss     axi_clk - clk        +32.5  (limit 46.2)
    ff     axi_clk - clk        +25.2  (limit 46.2)
    CLOCK REPORT PASS

Hand-off views read as the top
------------------------------

``runs/handoff_reading/run.sh`` opened each view once from ``build/handoff`` and the installed kit, one corner a session. This is a reading for the record, not a check of the flow.

- LEF with the kit's technology LEF: macro 199.692 x 133.920 um, 272 signal pins (west 89 on M4, east 48 on M4, south 116 on M5, north 19 on M5), VDD and VSS as 11 straps each on M9. Seven M7 openings of 9.504 um, the first at x 0 and the others at 28.544, 57.024, 85.568, 114.112, 142.656 and 171.136 um. Two instances placed side by side 20 um apart in an empty floorplan: ``check_placement: no violations``.
- Liberty at SS and FF with OpenSTA, at a top with the specification's drivers and loads, ideal clocks at the top ports and the budgets against them:

  .. code-block:: none

      interface               setup at SS                         hold at FF
      tower lanes input       +179.7 ps  tower_code[9]            +98.6 ps  tower_sel[13]
      decision output         +281.3 ps  dec_result[12]           +95.9 ps  dec_result[29]
      AXI4-Lite input         +630.9 ps  s_axi_wvalid             +60.5 ps  s_axi_rready
      AXI4-Lite output        +767.7 ps  s_axi_awready            +62.5 ps  s_axi_rdata[3]

  The views carry the block's clock insertion (``clk`` 291.7 to 423.0 ps at SS, 181.4 to 277.9 ps at FF). With ideal clocks at the instance pins, as here, the chip's tree is taken to bring each instance's clock that much early. In a trial on the route_6 views with propagated clocks and no such insertion, the decision output missed setup at SS by 141 ps and the tower inputs missed hold at FF by 180 ps, so the chip's tree must balance each instance's clock pins as sinks with that insertion (integration notes, Clocks).
- Netlist and SPEF: 401,862 instances (342,989 of them fill and tap cells without Liberty), 10 SRAMs, 59,806 nets; 59,799 nets annotated at SS and at FF. The 7 drivers without parasitics drive nothing: the four unread AXI address bits, one tie cell and two buffers on ``u_axi_slave`` request address bits 1:0.
- GDS with the platform's technology: top cell ``goldsinny_nnc``, 199.692 x 133.920 um, 111 cells, 1,016,392 placements in the top; ``fakeram7_64x256`` and ``fakeram7_256x32`` are empty, as the kit has no SRAM layout.

Release run
-----------

``signoff run signoff/goldsinny_nnc.toml --release -j 8`` on a clean checkout of the release commit aa09f1e, with the build of this run linked, so that no stage ran again:

.. code-block:: none

    PASS  faults       9 of 9 items passed, 227 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS goldsinny_nnc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars turned up nothing, and ``signoff/pending`` is empty. The record check compares this run's figures with ``runs/signoff.csv`` of the release commit.

What failed or went unchecked
-----------------------------

- Nothing failed in this run.
- The DRC deck ran on 56 of the die's 280 windows; the others were not checked. Antenna is not judged: the ASAP7 technology LEF has no antenna rules.
- The setup margin at SS is +8.6 ps, on the path from the control counter ``window_cycle`` into the tower store's window register.
- Hold repair puts 4,284 buffers on scan links between clock branches (above). The chain order is not changed for this release.
- One tie cell and two buffers on the unread request address bits 1:0 drive nothing. They were left by synthesis and not removed.
- Detailed routing does not repeat between machines at the same thread count (11,339 first-pass markers here, 11,511 in route_6), so a rerun's figures differ by a few picoseconds. Its last iterations run on one thread.
- The SS and FF SPEF of the hand-off are one extraction, since ASAP7 has one set of rules.
