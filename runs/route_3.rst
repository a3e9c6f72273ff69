First full pass on the frozen RTL (route_3)
===========================================

The frozen RTL (commit 1ee91e8) from synthesis toward GDS in ``build/flow``, with the scripts of commits fe396eb to b4824e2. Every stage from synthesis on was rebuilt, since the RTL had changed after route_2. Stages ran on 8 threads.

What route_2 showed
-------------------

route_2 reached global route with no overflow and slack near zero, and its detailed route left 21,471 markers after the first pass (56 minutes, 20.8 GB), most of them M2 and M3 shorts and end-of-line keep-outs. The cell density of its global-route database in 10 um bins, as cell area over the free area of each bin, showed where:

- the band west of the weight SRAMs, which holds the lanes, the tower store and the clusterer, stood at 65 to 89%, and carried 100 to 300 hold buffers a bin;
- the bins on the pin faces of the weight SRAMs stood at 83 to 95%, with 250 to 294 hold buffers each;
- the north-east and south-east corners were empty (0 to 5%).

The placer had packed the logic to its target density of 0.60 with no padding, and the tree and hold repair (7,938 buffers after the tree, 603 at global route) came on top of that. Global route had kept back only a quarter of each layer's tracks, so it saw no overflow where the detailed router had too little room for pin access.

Changes
-------

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - reason
   * - floorplan
     - outline frozen at core 197.532 x 131.760 um, die 199.692 x 133.920 um; the stage stops outside 52% +- 1
     - RTL freeze
   * - global placement
     - one site of padding each side of every cell, kept at every legalization; target density 0.55 instead of 0.60
     - room for pin access; logic spread over the whole core
   * - detailed placement
     - ``buffer_ports`` on every data port (168 inputs, 97 outputs); ``scan_en`` buffered here with its case analysis lifted
     - one known driver and load at each pin; the ``scan_en`` repair belonged to placement
   * - clock trees
     - one BUFx12 at the ``clk`` pin ahead of the builder's root and latency buffers
     - the port had two loads
   * - hold repair (tree, global route, ECO)
     - HB1xp67 to HB4xp67 freed for hold repair only
     - HB4xp67 gives about 30 ps at FF where BUFx2 gives 11 ps, in 1.4 times the area
   * - global route
     - 0.40 of M2, 0.35 of M3 and 0.20 of M4 to M7 kept back (was 0.25 on all)
     - room for the detailed router on the pin layers
   * - ECO (new stage 5_3_eco)
     - timing with extracted parasitics at SS and FF, one round of repair on a miss
     - fix the last misses on the routed database
   * - detailed route
     - a route with violations goes on to fill, GDS and sign-off
     - a dirty route is judged, not hidden

Placement
---------

Global placement took 434 s (563 s in the first attempt, without port buffers, whose result was the same up to detailed placement). Slack at SS with ideal clocks and placement parasitics (``make report-placed``):

.. code-block:: none

    clock       WNS ps     TNS ps   failing
    clk           36.9        0.0         0
    axi_clk       22.3        0.0         0

    22.3 axi_clk      5  rst_n -> u_axi_slave/s_axi_rresp[1]$_SDFFE_PN0P_/D

``clk`` lost 35 ps against place_h8_2 (+72.0) to the longer wires of the spread placement, on the same window read path (``window_cycle`` to ``window_et``). ``axi_clk`` lost 65 ps to the new port buffer on ``rst_n``, which enters at the north edge and ends in the AXI registers at the south edge. Detailed placement ended with 55,664 cells at 52.38%; the port buffers left unbuffered only the two clocks and the four unread address bits ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]``.

The densest 10 um bin after the tree and hold repair held 74% of its free area (route_2: 89%), and the north-east and south-east corners, empty in route_2, now hold 10 to 45%.

Clock trees
-----------

The stage took 476 s (peak 1.35 GB).

.. code-block:: none

    Gated branches: 190 delay buffers, ungated mean 421.2 ps (SS), branch means 402.5 to 436.8 ps
    Insertion delay at SS before balancing: clk 424.5 ps, axi_clk 86.6 ps
    Delay chain: 15 x BUFx4_ASAP7_75t_L at 23.0 ps each
    Built tree setup slow: WNS -0.6 ps, TNS -0.6 ps, 1 failing endpoints
    Built tree hold fast: WNS -70.1 ps, TNS -36466.1 ps, 2979 failing endpoints
    Built tree hold slow: WNS -69.5 ps, TNS -17189.3 ps, 1040 failing endpoints
    Hold between clk and axi_clk at FF before repair: 79 endpoints, worst -45.9 ps
    [INFO RSZ-0032] Inserted 5047 hold buffers.
    Repaired setup slow: WNS -1.2 ps, TNS -1.2 ps, 1 failing endpoints
    Repaired hold fast: WNS 7.2 ps, TNS 0.0 ps, 0 failing endpoints
    Repaired hold slow: WNS 7.9 ps, TNS 0.0 ps, 0 failing endpoints
    Insertion delay at slow: clk 423.1 ps, axi_clk 455.1 ps
    Insertion delay at fast: clk 244.7 ps, axi_clk 265.1 ps

The freed hold buffers cut the hold repair from 7,938 buffers (cts_3) to 5,047 at more endpoints (4,913 against 4,543). An earlier attempt of this stage without the port buffers gave 4,805 buffers, a ``clk`` insertion of 364 ps and +14.2 ps of setup after repair. Between the two attempts only the port buffers changed (data ports in placement, one BUFx12 at the ``clk`` pin). In the second the builder made one more level (leaf nets ``clknet_2_*_0_clk_regs``), the insertion delay at SS grew by 60 ps, of which the pin buffer is one stage, and the gated branches needed 190 delay buffers instead of 57. Why the builder added a level was not examined. A longer tree costs setup through the derates on its unshared part, the likely reason for the 15 ps less slack after repair. The ``axi_clk`` chain came out 32 ps (SS) and 20 ps (FF) longer than the ``clk`` tree, within the 46 ps limit. The SRAM clock pins arrive up to 58 ps after the register mean at FF (``g_lane[1]`` table SRAM at 302.3 ps), which adds to the hold padding on the SRAM inputs.

Global route
------------

The stock flat 0.5 on M2 to M7 overflowed on this placement and was still overflowing after 50 extra iterations, when it was stopped. Two graded settings were tried on the same tree database in scratch runs, with global route only:

.. list-table::
   :header-rows: 1

   * - kept back on M2 / M3 / M4 to M7
     - overflow
     - M2 usage
     - M3 usage
     - setup WNS SS (ps)
     - hold WNS FF (ps)
   * - 0.40 / 0.35 / 0.20
     - 0
     - 43.2%
     - 46.1%
     - -1.0 (1 endpoint)
     - -12.6 (14 endpoints)
   * - 0.30 / 0.30 / 0.15
     - 0
     - 39.3%
     - 43.7%
     - +4.4
     - -9.5 (15 endpoints)

The first keeps more of M2 and M3 free for the detailed router and moved more wire to M4 and above, and was adopted.

The stage itself (``make global-route``, 0.40 / 0.35 / 0.20) routed without overflow and then repaired at SS and FF:

.. code-block:: none

    Global route setup slow: WNS -1.1 ps, TNS -1.2 ps, 2 failing endpoints
    Global route hold fast: WNS -1.2 ps, TNS -1.2 ps, 1 failing endpoints
    Global route hold slow: WNS -1.4 ps, TNS -1.4 ps, 1 failing endpoints
    [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 91 hold buffers.
    [INFO GRT-0009] rerouting 18207 nets.
    M2              418330        186538           44.59%             0 /  0 /  0
    M3              557160        258162           46.34%             0 /  0 /  0
    Total          2984185        755159           25.31%             0 /  0 /  0
    Repaired setup slow: WNS -20.2 ps, TNS -20.2 ps, 1 failing endpoints
    Repaired hold fast: WNS 5.6 ps, TNS 0.0 ps, 0 failing endpoints
    Repaired hold slow: WNS 14.7 ps, TNS 0.0 ps, 0 failing endpoints
    Stage area: 62408 cells 8561.9 um2, macros 5921.2 um2, core 26026.8 um2, utilization 55.65%

Repair ended at +6.9 ps of setup on its own estimates, and the incremental route after legalization left one endpoint at -20.2 ps. Detailed routing was started on this database, with no overflow and one endpoint short, and the miss was left to the ECO stage on extracted parasitics.

Detailed route
--------------

A first detailed route of this database, unbounded, ended its first pass after 47 minutes (peak 19.6 GB) with 16,756 markers (route_2: 21,471 after 56 minutes), and then took 11 minutes for the first tenth of its second pass. At that rate the route would not have reached fill and sign-off in this pass, so it was stopped, and the stage was run again with ``DRT_ITERATIONS=0``, which ends the router after its first pass. That run gave the same markers in 41.7 minutes (stage 2,544 s, peak 20.4 GB):

.. code-block:: none

    [INFO DRT-0199]   Number of violations = 16756.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    182      0    151      0     17      0      3      0
    EOL                  0    477      0    114      0     83      0     21      0      4      0      1
    Metal Spacing       98    286      0    732      0    345      0    167      0     45      0      6
    Recheck             10   3519      0   1796      0    340      0    112      0      8      0      3
    Short                0    967     29   3064      1    230     14     73      0     17      1      2
    eolKeepOut           0   3132      0    284      0    324      0     86      0     12      0      0

Markers per 10 um bin (``build/flow/reports/5_2_drt.rpt``, north row first, west column first):

.. code-block:: none

       0    0    0    0   13    0    0   16    0    0    0    0    0    1    0    1    1    0    0    0
       0    1    1    0   77    1   15   71    0    0    0   16   17  123   15   92   50    1   10   14
       0   43   10    0   97    2   20   72    0    0    1   11   80  136   99   46   95   42   27  144
       0   96   16    0   70    2   15   72    0    0    0    1  104  112   16  182   58   30   79   99
       0  108   18    0   84    0   16   89    0    0    0   28  101  119   25   69   86   40   49  139
      20   74   50   63   76   56   48   71   27    3   27   48  101  112   75   73   89   25   53   82
      83  177   70  122   94   98   38  145  102   23   69   29   50  141   58   58   51   49   53   95
     113  171  191  168  104  112  136  170   65   55  106   37   47  107   73  144   79   36   78   79
      74  134  150  246  400  296  208  282   83   15  104   70   92  125   87   72   80   40   49  115
      37  198  115  235  357  140  142  225    2    5    7   15   52  120   34  121  135   48   84  129
       0  108   18    0   87    1   44  151    0    0    0   42   55   56    8   75  102   43   36   98
       0  100   14    0  113    0   20   96    0    0    0   16   94  144   14   77   63   47   91   52
       0  109    4    0   75    0    4   62    0    0    0   14   70  128   50   76   88   46   56  111
       0    9    3    0   40    0    9   88    0    0    0   43  145  168   36   84   38   32   52   71

Diagnosis. The markers follow the M9 supply straps. The grid joins the M2 rails straight to the 1.2 um M9 straps (``add_pdn_connect -layers {M2 M9}``), so under each of the 14 straps every rail carries a via stack 1.2 um wide through M3 to M8, every 0.27 um up the whole core. Measured from the marker report:

.. code-block:: none

    within 0.75 um of a strap centre: 6038 (36.0%), band covers 10.6% of the core width
    within 1.0 um of a strap centre: 6924 (41.3%), band covers 14.2% of the core width
    within 1.5 um of a strap centre: 8161 (48.7%), band covers 21.3% of the core width

Within 1 um of a strap centre the largest groups are M3 shorts (2,872 of the 3,064 on M3) and M2 rechecks (1,546). The stacks' M3 landings take every vertical M3 track under a strap, and the router, which the global router had sent across those columns, shorts wires into them. The rest of the markers lie in the band west of the weight SRAMs (up to 400 a bin), where the lanes, the tower store and the clusterer sit at the highest cell density. Both are the next work: vias from the rails to the straps only a few cuts wide, or an intermediate strap layer, so that most M3 tracks under an M9 strap stay free; and global route told about the blocked columns.

A trial of the power grid stage alone, on this floorplan in a scratch folder and not adopted, gave the rail-to-strap connection ``-max_columns 2``. The V3 arrays under the straps then measure:

.. code-block:: none

    as built:          V3 via arrays: 3061, mean width 1.180 um, widest 1.180 um, total width 3612.0 um
    -max_columns 2:    V3 via arrays: 3061, mean width 0.154 um, widest 0.154 um, total width 471.4 um

That would leave about 28 of the 33 M3 tracks under each strap free. Its cost in static drop, with two cuts a level instead of about eleven at each rail, was not measured.

ECO
---

The ECO stage timed the routed database (first pass only, 16,756 markers) with parasitics extracted from its wires:

.. code-block:: none

    Routed setup slow: WNS 13.2 ps, TNS 0.0 ps, 0 failing endpoints
    Routed hold fast: WNS -3.0 ps, TNS -4.8 ps, 2 failing endpoints
    Routed hold slow: WNS -1.2 ps, TNS -1.2 ps, 1 failing endpoints
    [INFO RSZ-0046] Found 105 endpoints with hold violations.
        final |      15 |       0 |            0 |    +0.1% | -12.078 | -39.928 | u_mac_array/g_row[2].u_mac_row/g_pair[3].carry[12]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    ECO: 97 new or resized cells, 194 nets routed again
    [ERROR DRT-1231] Pin u_mac_array/g_row\[0\].u_mac_row/g_pair\[1\].sum\[13\]$_DFF_P_/SI does not have access point

These figures come from an unfinished route and rest on the SRAMs' typical-only views, so they are estimates. Setup gained 33 ps against global route (-20.2 ps). Hold at FF missed by 3.0 ps at the input of a table SRAM (``g_lane[4]`` ``addr_in[1]``). The hold repair on extracted parasitics inserted no buffer, resized 15 cells and left its own estimate at -12.1 ps, worse than it started; why it did so was not examined. The reroute of the 194 touched nets stopped with DRT-1231 on a scan input that the ECO had not touched, as other runs of the detailed router after an ECO have done. The stage took 1,688 s with a peak of 26.0 GB.

Own checks on the global-route database
---------------------------------------

``make -k own-checks OWN_ODB=build/flow/5_1_grt.odb`` ran on the global-route database while the router ran:

.. code-block:: none

    chain 0 on clk       994 flops listed, pattern at scan_out[0] after 994 shifts  ok
    chain 7 on axi_clk   112 flops listed, pattern at scan_out[7] after 112 shifts  ok
    SCAN SHIFT PASS
    netlist: checked 1600 values over 100 cycles after release, 0 unknown
    RESET XCHECK PASS
    SLVT share 0.00% of 58348 standard cells, limit 25%
    VT SHARE PASS
    M7 tracks: 1043 of 3120 reserved (33.43%), a third is 1040.0
    M7 shapes checked: 0 signal wires, 0 signal vias, 808 power wires, 7738 power vias, 0 pins
    error: no LEF build/handoff/goldsinny_nnc.lef
    M7 CHECK FAIL (could not be checked)
    ss     axi_clk - clk        +27.4  (limit 46.2)
    ff     axi_clk - clk        +17.8  (limit 46.2)
    CLOCK REPORT PASS

All eight chains shift through the port buffers, and the four-state run reads the synthesized netlist of the frozen RTL. The M7 check failed because the hand-off LEF did not exist yet; its database half found no signal shape on the stripes, with signals not yet in detailed routing. The clock report uses placement parasitics.

The synthesized netlist of the frozen RTL also passed ``signoff run --only gatesim`` on all nine bench runs from three random starts and from all ones (150 s); the final-netlist half of that check had no database to read.

Not reached in this pass
------------------------

The ECO stage failed, so fill, the final database, the GDS, the hand-off views and the ``signoff run`` of ``make signoff`` did not run, and ``runs/signoff.csv`` was not written. The routed figures in this record come from the ECO stage's own timing, not from sign-off. What the next pass needs, in order:

1. the supply vias under the M9 straps narrowed, and the detailed route run to its end;
2. the ECO's reroute made to survive DRT-1231 (destroy the wires of the nets that it names and route again), and its hold repair checked against its own figures;
3. then fill, GDS, the hand-off views and ``make signoff RECORD=1``.
