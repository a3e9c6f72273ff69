Release 1.1 (release_1_1)
=========================

Release 1.1 recovers the hold buffers of release 1.0 and the clock insertion behind them. The frozen RTL (commit 1ee91e8), the outline, macros, pins, supply grid, modes and limits are those of release 1.0.

The run began from a fresh clone of commit 881e6e2 and an empty build folder with ``make signoff RECORD=1``. That first pass routed the design, and its ECO left setup at +6.9 ps at SS. Its sign-off run was stopped, the clone moved to commit 0668f37, which aims the ECO at 10 ps (see ECO below), and ``make`` ran the ECO, the hand-off views and ``signoff run`` again. That sign-off failed two checks: the clock slew limit on one flop and the build of one fault. The clone then moved to commit d8941ff, and the same ``make signoff RECORD=1`` rebuilt every stage whose inputs had changed, from the tree stage on. Synthesis, the floorplan, placement and the scan stitch ran once, at 881e6e2. ``signoff run --release`` then ran on a clean checkout of the release commit b29c18f with that build.

What changed since release_1_0
------------------------------

- The scan chains are ordered by clock branch, with a ``DLLx1`` lock-up latch on the launching branch at each of the 112 crossings (specification, Scan and cell mix). The floorplan check in CI holds each chain to one run per branch, the planned crossings and a latch at each, and a new fault interleaves two branches.
- The tree stage takes out the tree builder's delay buffers and balances every ``clk`` branch to the mean of the gated registers. The clock port buffer stands at the port, and the SRAM clock buffers are BUFx12 (specification, Clock tree; trials in run record ``tree_1_1``).
- Global route repairs in up to two rounds with a 10 ps setup margin.
- The floorplan and scan stitch stages remove cells that drive nothing: the tie and two buffers on the unread request address bits 1:0 of the AXI slave, and the tie and eight buffers on ``scan_out`` that the RTL's tie-off left behind the chains.
- The hold class report gives SRAM pins a class of their own.

Stages
------

.. code-block:: none

    stage                 time     result                                        release_1_0
    synthesis             132 s    51,529 cells                                  138 s, 51,529
    floorplan, grid        57 s    3 cells that drive nothing removed
    global placement      260 s                                                  300 s
    scan stitch            10 s    8 chains, 112 lock-up latches,
                                   9 cells that drive nothing removed
    placement repair       55 s    56,093 cells, 52.69%                          55,945, 52.57%
    clock trees           229 s    2 registers moved off upper tree nets;         318 s, 5,276 buffers,
                                   1,358 hold buffers; setup +6.4 ps,            +9.8 / +7.2 / +14.2 ps
                                   hold -0.6 ps (FF), +19.4 ps (SS)
    global route          258 s    no overflow; M2 45.73%, M3 45.80%;            171 s, one round,
                                   555,513 um; two repair rounds, 109 + 19       74 buffers, 532,585 um,
                                   hold buffers; setup +3.1 ps, hold +10.0 ps    +11.3 / +6.8 / +14.6 ps,
                                   (FF), +28.8 ps (SS); 59,063 cells, 54.46%     62,923 cells, 55.93%
    detailed route      4,442 s    0 violations                                  4,958 s
    ECO                   150 s    49 flavour swaps; setup -18.1 -> +9.8 ps      193 s, 31 swaps
    fill, final, GDS      144 s                                                  166 s
    hand-off views        about 170 s                                           235 s
    signoff run           about 840 s  SIGNOFF PASS, 28 passed                  835 s, 29 passed

The first pass, at 881e6e2 and with the ECO of 0668f37, gave these figures from the tree stage on: 1,380 hold buffers at the tree stage and 107 + 18 at global route (1,505 in all), setup +11.3 ps and hold +10.0 ps (FF) after global route, detailed route 4,316 s (11,941 markers after the first pass, then 1,405, 938, 20, 0), routed setup -2.4 ps and after the ECO +10.0 ps, and 55,021 standard cells. Its sign-off failed as described under First sign-off.

Hold repair by class
--------------------

The tree stage sorts every endpoint below the 10 ps hold repair margin at SS or FF into classes before ``repair_timing -hold``, as in release 1.0, and now gives SRAM data, address and enable pins a class of their own. Before and after, tree stage and global route together:

.. code-block:: none

    class                                release_1_0         release_1_1
                                         failing  buffers    failing  buffers
    scan SI, within one clock branch           2       62          3      127
    scan SI, across clock branches          2408     4326          0        0
    functional D                                                  75      158
    SRAM data, address and enable pins                           329      820
    functional D and SRAM pins together      458      533        404      978
    between clk and axi_clk                   79       99         75      145
    port and reset paths                     158      310        143      233
    not traced to an endpoint                  -       20          -        3
    total                                            5350                 1486

Failing counts are those of the tree stage. The tree stage's own table:

.. code-block:: none

    class                               failing   TNS (ps)     skew     data < margin  buffers
    scan SI, within one clock branch          3      -16.5     40.3     38.7       94       94
    functional D                             75     -468.6     46.6     45.0      151      142
    SRAM data, address and enable pins      329   -18635.5     66.4     59.8      368      795
    between clk and axi_clk                  75     -911.0     53.9     47.9       79       94
    port and reset paths                    143    -4135.9     55.8     31.7      158      230
    not traced to an endpoint                 0        0.0        -        -        0        3
    skew and data: means over the failing endpoints, ps
    Repair added -1 cells for setup and 1358 for hold

Global route repaired in two rounds, 109 and 19 buffers:

.. code-block:: none

    Round 1: hold endpoints below 10 ps before repair, and hold buffers added, by class:
    class                               failing   TNS (ps)     skew     data < margin  buffers
    scan SI, within one clock branch          0        0.0        -        -       23       23
    functional D                              1       -0.6     47.7     51.4       16       13
    SRAM data, address and enable pins        1       -6.0     50.4     94.4       27       25
    between clk and axi_clk                  11      -85.5     58.2     56.9       44       45
    port and reset paths                      0        0.0        -        -        4        3
    Round 2: hold endpoints below 10 ps before repair, and hold buffers added, by class:
    scan SI, within one clock branch          0        0.0        -        -       10       10
    functional D                              0        0.0        -        -        3        3
    between clk and axi_clk                   0        0.0        -        -        6        6

No scan link across branches is below the margin: each crossing has its lock-up latch, which holds the bit for half a period. Within a branch, 94 links are below the margin, with a mean timed skew of 40 ps. These are links between flops that the tree puts under different leaves of a large gated branch, such as the 480 flops of a MAC pair gate over 130 x 80 um.

The SRAM pins are now the largest class: 795 buffers at the tree stage for 329 failing pins, with a mean timed skew of 66 ps. The fakeram model asks 50 ps of hold at every input pin, and at global-route parasitics (global-route database of the first pass) the table SRAMs of lanes 0 to 3 are clocked 45 ps (SS) and 39 ps (FF) after the register mean and the weight SRAM of half 0 56 ps and 48 ps after it, because their buffers hang on the long western and central branches of the register tree. Trial C of run ``tree_1_1`` clocked them earlier by placement parasitics and lost that at global route, so the SRAM clocks stay as they are for this release.

Clock trees
-----------

.. code-block:: none

    quantity                                     release_1_0            release_1_1
    builder's delay buffers kept                 36                     0
    gate balance buffers, register tree chain    207, -                 89, 3
    late gates moved up one level                -                      4
    registers moved off upper tree nets          -                      2
    gated branch means at SS                     414.4 to 445.7 ps      299.9 to 332.9 ps
    clk mean insertion, SS / FF, built           427.5 / 247.5 ps       317.2 / 190.1 ps
    clk mean insertion, SS / FF, after repair    426.5 / 246.8 ps       332.2 / 198.7 ps
    axi_clk delay chain                          15 x BUFx4             10 x BUFx4
    axi_clk mean insertion, SS / FF              455.1 / 265.1 ps       332.6 / 194.3 ps
    clk register arrivals, final (own report)    322 to 428 ps, mean 404         259 to 349 ps, mean 324
    port skew (sign-off, limit 46.2 ps)          39.7 ps                20.7 ps

The hand-off views carry ``clk`` insertion from 243.1 to 345.3 ps at SS and from 150.6 to 220.0 ps at FF (release 1.0: 291.7 to 423.0 ps and 181.4 to 277.9 ps).

Detailed route
--------------

``make detail-route``, 8 threads, 4,442 s, peak 22.7 GB:

.. code-block:: none

    iteration                 violations   elapsed
    0 (first pass)                11,819     14:16
    1                              1,398     20:29
    2                              1,030     13:19
    3                                 24     09:32
    4 (guides tiles)                   2     07:05
    5 (guides tiles)                   2     00:04
    6 (stubborn tiles)                   0     08:52
    [INFO DRT-0199]   Number of violations = 0.

Global route gave 555 mm of wire against 533 mm in release 1.0, with M2 at 45.7% and M3 at 45.8% of their reduced capacity (43.6% and 44.7%). The scan links alone grew by 25.7 mm as Manhattan distance at global placement (38.9 mm by branch against 13.2 mm by position).

ECO
---

.. code-block:: none

    Routed setup slow: WNS -18.1 ps, TNS -104.4 ps, 12 failing endpoints
    Routed hold fast: WNS 2.5 ps, TNS 0.0 ps, 0 failing endpoints
    Routed hold slow: WNS 27.7 ps, TNS 0.0 ps, 0 failing endpoints
    ECO: setup u_tower_store/window_et[53]$_DFF_P_/D -18.1 ps -> 14.1 ps
    ... 31 more setup endpoints below 10 ps, 30 of them in the window read (window_et)
    ECO: hold g_lane[4].u_tower_lane/u_table_sram/u_sram/wd_in[0] 2.5 ps -> 8.6 ps
    ECO: hold g_lane[7].u_tower_lane/u_table_sram/u_sram/wd_in[0] 4.2 ps -> 16.1 ps
    ECO: hold g_lane[5].u_tower_lane/u_table_sram/u_sram/wd_in[0] 4.6 ps -> 28.5 ps
    ECO: axi_clk - clk mean arrival +11.4 ps (worst corner)
    ECO: 49 cells changed flavour
    After ECO setup slow: WNS 9.8 ps, TNS 0.0 ps, 0 failing endpoints
    After ECO hold fast: WNS 6.4 ps, TNS 0.0 ps, 0 failing endpoints
    After ECO hold slow: WNS 27.7 ps, TNS 0.0 ps, 0 failing endpoints

The ECO of release 1.0 swapped cells for setup only where setup was below zero and aimed at +5 ps. On the first routed database of this run, which came out at -2.4 ps against +11.3 ps at global route, that left +6.9 ps, below release 1.0's +8.6 ps. From commit 0668f37 the ECO swaps wherever setup is below 10 ps and aims at 10 ps.

First sign-off
--------------

The first pass's ``signoff run`` failed two checks, and passed the others:

.. code-block:: none

    FAIL  clocks       14 of 16 items passed, 388 s
            fail slew/func/TT: 104.63 ps (at most 60), u_mac_array/g_half[1].operand_et[26]$_DFF_P_/CLK; 1 of 7177 pins over
    ERROR faults       9 of 10 items passed, 225 s
            error scan_link_skips_flop: the fault's build failed, which is no catch ...: Error: scan_link_skips_flop.tcl, 30 Empty
    SIGNOFF FAIL goldsinny_nnc (not signed off): 26 passed; failed: clocks, faults

The flop's clock pin sat on ``clknet_2_0_0`` of the operand gate of half 1, a net that also drives nine leaf buffers, 94 um from its BUFx12, where the tree builder had left it. The tree stage now moves a register that sits on such a net more than 20 um from the driver to a leaf buffer of the same net within 10 um (two registers in this run, 1.8 and 2.8 um away). The fault ``scan_link_skips_flop`` walked chain 3 across buffers only and stopped at the first lock-up latch. Its walk now passes latches.

Sign-off
--------

``signoff run signoff/goldsinny_nnc.toml -j 8 --record`` on the final database, both modes, at commit d8941ff:

.. code-block:: none

    SIGNOFF PASS goldsinny_nnc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
      setup/func/SS  0.009835 ns   u_nnc_control/window_cycle[3]$_SDFFE_PP0P_/QN to u_tower_store/window_et[29]$_DFF_P_/D
      setup/func/TT  0.14918 ns    setup/func/FF 0.18982 ns   rst_n to u_axi_slave/s_axi_rdata[3]$_SDFFE_PN0P_/D
      hold/func/SS   0.027717 ns   u_tower_store/window_et[26]$_DFF_P_/QN to u_mac_array/g_half[0].operand_et[26]$_DFF_P_/D
      hold/func/TT   0.016454 ns   u_mac_array/g_half[1].operand_weight[117]$_DFF_P_/QN to ...operand_weight[118]$_DFF_P_/SI
      hold/func/FF   0.006402 ns   u_tower_store/window_et[36]$_DFF_P_/QN to u_mac_array/g_half[1].operand_et[4]$_DFF_P_/D
      output_setup/shift/SS  pass  4.6674 ns (at least 0), u_tower_store/g_buffer[0].g_group[0].group_et[7]$_DFF_P_/QN to scan_out[6]
      setup/shift/SS  pass  4.7103 ns (at least 0), scan_in[0] to u_mac_array/g_row[4].u_mac_row/g_pair[0].carry[16]$_DFF_P_/SI
      hold/shift     the same as hold/func at each corner
      drop/VDD 1.7306 % (at most 3), 12.1 mV at clkbuf_sram_57476 (119.178, 47.79)
      drop/VSS 2.3546 % (at most 3), 16.5 mV at clkbuf_sram_57476 (119.178, 48.06)
      port_skew/func/SS/clk 0.020741 ns (at most 0.0462), 0 of 151 port registers over
      clocks 16 of 16 items passed: no clock pin over 60 ps of slew at TT
      power 68.13 mW on the run test=workload, mode func, corner TT
      drc: the deck ran on 56 of the die's 280 windows; 14136 markers lie in 17 rules that stock blocks break too
      gatesim 18 of 18 items passed   goals 4 of 4   faults 10 of 10 items passed

The lock check was not applicable in this run, because the clone had no lock folder beside it. The release run below compares it.

The two shift lines are copied from the items of the sign-off report. An earlier version of this record gave only the second, so ``setup/shift/SS`` read 4.7103 ns, while the figure ``setup_slack_shift_SS_ns`` of the run and the tables below take the worse of the two paths, 4.667394 ns (+4,667 ps) to ``scan_out[6]``. The rebuild of release 1.1 from an empty build folder in run ``release_1_2`` (the flow of commit 8616362) gives the same figure.

TNS is 0 in every mode and corner. Figures that touch the SRAMs (timing through them, power, IR drop) rest on their typical-only views and are estimates.

.. code-block:: none

    quantity                      release_1_0     release_1_1
    setup func SS                 +8.6 ps         +9.8 ps
    setup func TT / FF            +138.3 / +189.5 +149.2 / +189.8 ps
    hold SS / TT / FF             +11.1 / +10.7 / +6.0 ps   +27.7 / +16.5 / +6.4 ps
    setup shift SS                +4,666 ps       +4,667 ps
    hold buffers, tree and route  5,350           1,486
    standard cells, final         58,863          55,003
    cells changed by the ECO      31              49
    detailed route                4,958 s         4,442 s
    static IR drop VDD / VSS      1.69 / 1.78 %   1.73 / 2.35 %
    port skew                     39.7 ps         20.7 ps

Power
-----

On the workload at TT (``make power-split``; estimates, as the SRAM power is assumed):

.. code-block:: none

    quantity                      release_1_0     release_1_1
    total                         68.70 mW        68.13 mW
    SRAM macros                   55.82 mW        55.82 mW
    standard cells                12.887 mW       12.302 mW
      internal                    7.761 mW        7.280 mW
      switching                   5.041 mW        4.937 mW
      leakage                     0.085 mW        0.084 mW
      of which hold buffers       0.114 mW        0.046 mW
      of which clock tree buffers 3.626 mW        3.193 mW
      of which lock-up latches    -               0.011 mW

Neither the total nor the standard cells' share rose. The hold buffers drew little even in release 1.0, because a scan link toggles only when its flop does. Most of the saving is in the clock tree, which is shorter and has 102 delay buffers (89 ahead of gates, 3 ahead of the register tree, 10 in the ``axi_clk`` chain) against 258 (36 from the builder, 207 and 15).

Own checks
----------

.. code-block:: none

    chain 0 to 7: 994, 993, 993, 994, 993, 993, 993 flops on clk and 112 on axi_clk, each pattern
                  after its chain's length of shifts, through the 112 lock-up latches
    SCAN SHIFT PASS
    RESET XCHECK PASS
    SLVT share 0.08% of 55003 standard cells, limit 25%
    M7 tracks: 1043 of 3120 reserved (33.43%), a third is 1040.0
    M7 CHECK PASS
    ss     clk           6953    324.0    258.9    349.1
    ss     axi_clk - clk         +8.4  (limit 46.2)
    ff     axi_clk - clk         -1.7  (limit 46.2)
    CLOCK REPORT PASS

Faults
------

The ``faults`` check ran all ten. The new fault, ``scan_branches_interleaved``, moves the first flop after a lock-up latch of chain 2 into the middle of the branch ahead of it, and the ``faults`` check reports:

.. code-block:: none

    scan_branches_interleaved the command exited with 2 and printed 'in 2 runs'

In a trial of the stitch stage on the placement of release 1.0, the same fault made the floorplan check print, among its problems, that chain 2 passes between the two branches without a lock-up latch, holds each of them in two runs, and crosses 21 times against the plan's 19. The other nine faults were caught as in release 1.0, ``scan_link_skips_flop`` now through the latches.

Hand-off views read as the top
------------------------------

``runs/handoff_reading/run.sh`` opened each view once, as for release 1.0. This is a reading for the record, not a check of the flow.

- LEF with the kit's technology LEF: macro 199.692 x 133.920 um, 272 signal pins (west 89 on M4, east 48 on M4, south 116 on M5, north 19 on M5) at the same positions as in release 1.0, VDD and VSS as 11 straps each on M9, and the same seven M7 openings of 9.504 um. Two instances side by side 20 um apart: ``check_placement: no violations``.
- Liberty at SS and FF with OpenSTA, at a top with the specification's drivers and loads, ideal clocks at the top ports and the budgets against them:

  .. code-block:: none

      interface               setup at SS                         hold at FF
                              release_1_1   release_1_0           release_1_1   release_1_0
      tower lanes input       +265.6 ps     +179.7 ps             +72.2 ps      +98.6 ps
      decision output         +233.1 ps     +281.3 ps             +113.8 ps     +95.9 ps
      AXI4-Lite input         +657.3 ps     +630.9 ps             +53.1 ps      +60.5 ps
      AXI4-Lite output        +791.2 ps     +767.7 ps             +62.6 ps      +62.5 ps

  The views carry the block's clock insertion: ``clk`` 243.1 to 345.3 ps at SS and 150.6 to 220.0 ps at FF, ``axi_clk`` 313.5 to 333.0 ps at SS and 183.1 to 198.2 ps at FF. The chip's tree must still balance each instance's clock pins as sinks with that insertion (integration notes, Clocks).
- Netlist and SPEF: 410,656 instances, 10 SRAMs, 55,946 nets; 55,942 nets annotated at SS and at FF. The 4 drivers without parasitics are the unread AXI address bits 1:0, which drive nothing. The tie cell and the buffers that release 1.0 left on them are gone.
- GDS with the platform's technology: top cell ``goldsinny_nnc``, 199.692 x 133.920 um, 132 cells, 1,026,083 placements in the top, 55,003 of them logic cells; ``fakeram7_64x256`` and ``fakeram7_256x32`` are empty, as the kit has no SRAM layout.

Release run
-----------

``signoff run signoff/goldsinny_nnc.toml --release -j 8`` on a clean checkout of the release commit b29c18f, beside the locked files, with the build of this run linked, so that no stage ran again:

.. code-block:: none

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 211 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS goldsinny_nnc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release bars turned up nothing, and ``signoff/pending`` is empty. The record check compares this run's figures with ``runs/signoff.csv`` of the release commit.

Targets of release 1.1
----------------------

.. code-block:: none

    target                                              limit          release_1_1
    hold buffers on scan links, tree stage              at most 433    94 (127 with global route)
    hold buffers, tree stage and global route           at most 1,500  1,486
    standard cells, final database                      at most 55,400 55,003
    power at TT, total / standard cells (estimate)      not above 68.70 / 12.89 mW   68.13 / 12.302 mW
    setup at SS, both modes                             not below +8.6 ps            +9.8 ps
    hold at SS / FF, both modes                         not below +11.1 / +6.0 ps    +27.7 / +6.4 ps
    port skew, own clock report                         within limits  20.7 ps; +8.4 / -1.7 ps

What failed or went unchecked
-----------------------------

- The first sign-off of this run failed the clock slew limit on one flop and the build of one fault (First sign-off). Both were fixed in the flow and the fault, and the stages from the tree stage on ran again.
- The DRC deck ran on 56 of the die's 280 windows; the others were not checked. Antenna is not judged: the ASAP7 technology LEF has no antenna rules.
- SRAM data, address and enable pins take 820 of the 1,486 hold buffers. Clocking the late SRAMs earlier needs a tap chosen by arrival at global-route parasitics, which was not done.
- Links within one clock branch take 127 hold buffers, where the tree puts neighbouring flops of a large branch under different leaves.
- The static IR drop on VSS rose from 1.78% to 2.35%, with its worst point at the BUFx12 that clocks the weight SRAM of half 1. The BUFx12 SRAM buffers saved about 10 hold buffers in the trials (``tree_1_1``, B against D).
- The placed database was built once, at commit 881e6e2. The later commits change no input of the stages up to the scan stitch and detailed placement, so ``make`` did not run them again.
- Detailed routing does not repeat between machines at the same thread count, and its last iterations run on one thread.
- The SS and FF SPEF of the hand-off are one extraction, since ASAP7 has one set of rules.
