Narrow supply stacks, full detailed route and first sign-off (route_4)
=====================================================================

The frozen RTL (commit 1ee91e8) from the power grid on, with the scripts of commits 09e9c15 to ed0cc80, in two build folders from the same global-route database:

- ``build/flow`` ran ``make detail-route`` unbounded on 8 threads;
- a second checkout of the same commits ran ``make signoff RECORD=1 DRT_ITERATIONS=0 THREADS=7 SIGNOFF_CORES=7``, which takes the router's first pass only, so that sign-off could judge the rest of the layout while the unbounded route ran. Its stamps up to global route were copied from ``build/flow``, and ``make`` found them current. The router's first pass gave the same 11,406 markers on 7 threads as on 8.

What route_3 showed
-------------------

Half of route_3's 16,756 first-pass markers lay within 1.5 um of the 14 M9 supply straps, which cover 21% of the core width. The grid joined each M2 rail to the 1.2 um M9 straps with via stacks as wide as the strap, whose M3 landings took every M3 track under it. Its ECO inserted cells and stopped in the reroute with DRT-1231, and its hold repair on extracted parasitics made its own figure worse.

Changes
-------

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - reason
   * - power grid
     - ``add_pdn_connect -layers {M2 M9} -cut_pitch 0.114 -max_columns 2``: stacks 0.154 um wide (was 1.180)
     - free the M3 tracks under the straps
   * - ECO
     - cells on a failing path change threshold voltage (RVT for hold, SLVT for setup), nearest the endpoint first, each swap kept only where the other check stays above its floor; up to three rounds; margin 3 ps for hold
     - no cell moves and no wire changes, so no reroute; see the trial below
   * - fill
     - fillers of each threshold voltage in the design
     - DPL-0050: the RVT clock gates and ECO swaps found no RVT filler
   * - GDS
     - streamed to a ``.gds`` file name, with the SLVT LEF and GDS
     - KLayout takes the format from the name and refused ``6_final.gds.new``

Placement, clock trees and global route
---------------------------------------

The new grid changed nothing up to global route but the M3 resource: global placement 699 s, the tree 763 s (5,047 hold buffers, as route_3), global route 314 s with no overflow:

.. code-block:: none

    M2              418330        184207           44.03%             0 /  0 /  0
    M3              611407        271131           44.35%             0 /  0 /  0
    Total          3130536        747911           23.89%             0 /  0 /  0
    Repaired setup slow: WNS 9.0 ps, TNS 0.0 ps, 0 failing endpoints
    Repaired hold fast: WNS 4.2 ps, TNS 0.0 ps, 0 failing endpoints
    Repaired hold slow: WNS 3.3 ps, TNS 0.0 ps, 0 failing endpoints
    Stage area: 62390 cells 8559.7 um2, macros 5921.2 um2, core 26026.8 um2, utilization 55.64%

M3 gained 54,247 tracks of global-route resource (557,160 to 611,407) against route_3.

Detailed route, first pass
--------------------------

.. code-block:: none

    [INFO DRT-0199]   Number of violations = 11406.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    124      0    121      0     13      0      5      0
    EOL                  0    441      0     81      0     77      0     11      0      2      0      1
    Metal Spacing       96    270      0    251      0    299      0    144      0     47      0      2
    Recheck             11   2512      0   1335      0    273      0     56      0      4      0      0
    Short                0    914     22    286      3    206     15     42      2     14      0      0
    eolKeepOut           0   3000      0    322      0    344      0     48      0      9      0      3

11,406 markers after the first pass (route_3: 16,756), in 38 minutes 57 s on 8 threads and 44 minutes on 7 (peak 19.5 GB). M3 shorts fell from 3,064 to 286. Within 1.5 um of a strap centre now lie 3,061 markers (26.8%), against the 21.3% of the width that the band covers: the straps no longer draw markers. Markers per 10 um bin (north row first, west column first):

.. code-block:: none

       0    0    0    0    7    0    0   13    0    0    0    0    0    0    0    3    0    0    0    0
       0    0    0    0   34    1   16   46    0    0    0   17   13   38   10   29   15    1   25    0
       0   30    0    0   50    2   32   37    0    0    0   13   97   62  105   21   40   35   19   11
       0   64    3    0   30    1   10   68    0    0    0   16   58   43   34   52   46    8   30    0
       0   44    6    0   54    0   15   39    0    0    0   30   76  104   59   43   34   46   34   70
      42   71   52   77   44   31   65   56   25    5   21   69   85   20   84   41   52   52   21   43
     128  127   77  161   61   66   82   83  108   45   24   50   31   75   44   29   38   49   26   14
      72   98  110   99   71   91  135  126   60   56   68   33   34   51   62   73   40   24   28   11
      68   87   74  229  314  220  188  126   33   45   18   87   92   74   60   83   76   44   32   13
      46  101   98  241  255  144  151   80   13    6    0    9   62   45   41   85   63   59   60   26
       0   57   14    0   97    1   58  105    0    0    0   43   56   21   18   56   31   37   45   23
       0   56   11    0   55    0   25   72    0    0    0    7   67   27   18   41   30   56   49   22
       0   62   10    0   49    0    9   18    0    0    0   31   93   30   50   27   42   40   41   20
       0    6    8    0   40    0   10   51    0    0    0   61  124   95   30   34    8   41   31   20

Two thirds of what is left lies on M2 (7,137), as end-of-line keep-outs and rechecks at cell pins, and the densest bins are the band west of the weight SRAMs (cells of the tower store and the clusterer, up to 314 a bin).

The ECO on the first-pass route
-------------------------------

The stage of route_3 inserted delay cells, legalized them and routed their nets again. A trial of it on the route_3 database, with the wires of the cells within 2 um destroyed as well (296 nets) to avoid DRT-1231, stood at 811,240 markers at 30% of the router's first pass after 21 minutes and 24 GB, and was stopped. The stage was rewritten as a threshold-voltage swap (see Changes), which needs no router. On the route_3 database and its SPEF it made 6 swaps: hold at FF from -3.0 to +1.1 ps, at SS from -1.2 to +4.0 ps, setup at SS unchanged at +13.2 ps.

On the first-pass route of this run (``build/flow`` of the second checkout, after commit 46dde42):

.. code-block:: none

    Routed setup slow: WNS 25.2 ps, TNS 0.0 ps, 0 failing endpoints
    Routed hold fast: WNS -5.8 ps, TNS -12.7 ps, 4 failing endpoints
    Routed hold slow: WNS -11.0 ps, TNS -44.4 ps, 6 failing endpoints
    ECO: hold u_cluster_finder/sum_q[2][37]$_DFF_P_/SI -11.0 ps -> 8.1 ps
    ...
    ECO: port register u_nnc_control/reset_stage$_DFF_P_ clocked -49.4 ps -> -39.9 ps from the mean
    ECO swap: clkbuf_leaf_38_clk_regs -> BUFx8_ASAP7_75t_R
    ECO: 23 cells changed flavour
    After ECO setup slow: WNS 25.3 ps, TNS 0.0 ps, 0 failing endpoints
    After ECO hold fast: WNS 3.2 ps, TNS 0.0 ps, 0 failing endpoints
    After ECO hold slow: WNS 5.0 ps, TNS 0.0 ps, 0 failing endpoints

22 swaps to RVT covered 22 hold endpoints below 3 ps (scan inputs in the tower store and the clusterer, two table-SRAM address pins, control registers), and one leaf clock buffer went to RVT for the port register below. The stage takes about 3 minutes besides extraction.

First sign-off, on the first-pass route
---------------------------------------

``make signoff RECORD=1 DRT_ITERATIONS=0 THREADS=7 SIGNOFF_CORES=7`` in the second checkout at commit ed0cc80 (before the last two ECO changes) ran ``signoff run`` to a verdict in 1,697 s:

.. code-block:: none

    SIGNOFF FAIL goldsinny_nnc (not signed off): 22 passed; failed: ir, drc, lvs, slack, clocks; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  slack        36 of 37 items passed, 464 s
            fail pending/*: nothing fails under the pending row goldsinny_nnc:slack: remove the row
    FAIL  clocks       15 of 16 items passed, 873 s
            fail port_skew/func/SS/clk: 0.049416 ns (at most 0.0462), u_nnc_control/reset_stage$_DFF_P_/CLK at 0.3472, mean 0.3966; 1 of 151 port registers over
    FAIL  ir           0 of 2 items passed, 1416 s
            fail drop/VDD: 6.3456 % (at most 3), 44.4 mV at g_lane[1].u_tower_lane/u_table_sram/u_sram (29.074, 111.984)
            fail drop/VSS: 6.1417 % (at most 3), 43 mV at g_lane[4].u_tower_lane/u_table_sram/u_sram (8.932, 21.888)
    FAIL  lvs          5 of 7 items passed, 526 s
            fail gds/wires: 11 wires, vias or pins of the database are missing from the GDS: on M2 at 159.594 26.955 um, ...
            fail shorts: 644 shorts: ...
    FAIL  drc          2 of 14 items passed, 1654 s
            fail rule/V1.M2.EN.2: 14661 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
            note: the deck ran on 56 of the die's 280 windows; --seed draws others
            note: 13074 markers lie in 20 rules that stock blocks break too, and are not judged
    PASS  gatesim      18 of 18 items passed, 1226 s
    PASS  power        4 of 4 items passed, 864 s

Slack passed in both modes at SS, TT and FF (setup +25.2 ps at SS, hold +3.2 ps at FF in func; shift the same hold), so the ``slack`` failure is only the pending row under which nothing failed any more. The final netlist passed the bench from three random starts and from all ones (``gatesim``), with 32 cycles on every crossing. Power on the workload: 68.6 mW, of which 55.8 mW in the SRAMs (estimate: their views are typical only).

What each failure comes from:

- **drc, V1.M2.EN.2 (14,661 in 56 windows).** The ECO extracted parasitics in the session that then wrote its database, and extraction drops the router's patches (sign-off: "no wire has a patch"). Fixed in commit 46dde42: ``flow/extract.tcl`` writes the SPEF in its own process. The other failing DRC rules (M2 to M7 spacing, V1, V4 to V6 spacing, 9 to 766 each) lie in the windows with the first pass's markers.
- **lvs, shorts (644).** The first pass's shorts; they follow the route.
- **lvs and drc, gds/wires (11 M2 wires missing from the GDS).** KLayout's DEF reader joined 24 M2 paths with short-edged end segments and warned; not examined further.
- **clocks, port skew.** One leaf buffer (BUFx8, nine registers: the reset stages, the load strobes of the MAC array and three configuration registers) clocks them 49.4 ps before the mean at SS, 3.2 ps beyond the limit. The ECO now swaps such a driver (commit 46dde42): -39.9 ps on this database by its own measure.
- **ir (6.3% VDD, 6.1% VSS, limit 3%).** The average drop is 1.6 mV; the worst lies at the table SRAMs of the western third. Sign-off's current file shows the largest currents, 1.0 to 1.1 mA, in the 0.12 um M8 straps between the M9 straps and the SRAMs' macro grids (for example M8 from x = 39.6 to 45.2 um at y = 95.7 to 128.1 um). The M8 straps were drawn narrow so as not to cover the M2 rails' stacks to M9; over the SRAMs, which draw 2.0 mW each, they are too thin. Not fixed in this run: it needs the grid changed and everything from placement on rebuilt.
- **The grid's narrow stacks in the DRC deck.** M8.W.2 (1,547), V2.M3.AUX.2 (1,550), V7.M8.AUX.2 (1,582), M8.S.8 and M8.S.6 lie on the strap centres, in the two-column stacks of this run. Sign-off counts them among the 13,074 markers of rules that stock blocks break too and does not judge them, but they are new with ``-max_columns 2``.

Detailed route to the end
-------------------------

``make detail-route`` in ``build/flow`` (8 threads, unbounded) ran five iterations:

.. code-block:: none

    iteration   markers   elapsed    peak GB
    0            11,406     38:57      19.5
    1             1,158     56:49      21.4
    2               666     33:01      21.7
    3                38     25:00      21.7
    4                 0     13:27      21.7
    Stage time 10089.62 s, peak memory 22269684 kB

The route is clean by the router's own count after 2 h 48 min, 426,280 um of wire. route_3's second pass had needed 11 minutes per tenth with 16,756 markers left; here the first repair pass took 57 minutes for all of the core and left a tenth of the markers. For later runs this is the stage to shorten: the first two passes are 1 h 36 min of it, and the markers they work on lie in the western band.

Sign-off of the full route
--------------------------

``make signoff RECORD=1`` in ``build/flow`` then ran the ECO (commit 46dde42 with the Liberty fix of b8e2ee0), fill, the final database, GDS, the hand-off views and ``signoff run`` (1,202 s) on the clean route:

.. code-block:: none

    SIGNOFF FAIL goldsinny_nnc (not signed off): 24 passed; failed: routing, ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  electrical   7 of 13 items passed, 283 s
            fail slew/func/SS: 46 pins over; worst u_config_regs/_5180_/A 0.3316 ns (at most 0.32), u_config_regs/_3516_/A 0.3315 ns (at most 0.32)
            fail slew/func/FF: 65 pins over; worst u_config_regs/_5180_/A 0.342 ns (at most 0.32), u_config_regs/_3516_/A 0.3419 ns (at most 0.32)
    FAIL  slack        36 of 37 items passed, 290 s
            fail pending/*: nothing fails under the pending row goldsinny_nnc:slack: remove the row
    PASS  lvs          7 of 7 items passed, 456 s
    PASS  clocks       16 of 16 items passed, 598 s
    PASS  gatesim      18 of 18 items passed, 702 s
    FAIL  routing      6 of 7 items passed, 1036 s
            fail pending/*: nothing fails under the pending row goldsinny_nnc:routing: remove the row
    PASS  drc          3 of 3 items passed, 1152 s
            note: the deck ran on 56 of the die's 280 windows; --seed draws others
            note: 13070 markers lie in 17 rules that stock blocks break too, and are not judged
    FAIL  ir           0 of 2 items passed, 1165 s
            fail drop/VDD: 6.3456 % (at most 3), 44.4 mV at g_lane[1].u_tower_lane/u_table_sram/u_sram (29.074, 111.984)
            fail drop/VSS: 6.1416 % (at most 3), 43 mV at g_lane[4].u_tower_lane/u_table_sram/u_sram (8.932, 21.888)

With the route clean and the patches kept, LVS and the judged DRC rules pass, and the GDS holds every wire of the database (KLayout joined no path). Port skew passes (40.1 ps against 46.2). Routing and slack fail only on their pending rows, which had nothing left under them. Two misses remained:

- **electrical.** ``u_config_regs/place4680``, a BUFx10 that placement's repair put in, drives 119 pins of the configuration registers; routed, its far pins see up to 331.6 ps at SS and 342.0 ps at FF against 320. On the first-pass route the same net had passed. The repair before routing works to the limit with no margin, and the routed wire is longer than global route's.
- **ir.** As on the first-pass route: the grid, not the route.

The project's own clock report failed too, reading axi_clk 119.7 ps after clk at SS. That figure was wrong: the script extracted the routed database but never read the parasitics into the timer, so it timed the clk tree on pin loads alone (clk mean 300.9 ps against 395.9 in the flow's final report and 396.6 in sign-off). Fixed in commit 551253e: on the same database it reads clk 402.9 ps and axi_clk 451.1 ps at SS, a difference of +48.2 ps, over the 46.2 ps of R13, and +28.3 ps at FF. Sign-off's mean arrivals gave +50.5 and +29.6 ps (+50.2 ps at SS on the first-pass route). The clk tree came out faster once routed and extracted (423.1 ps at the tree, 395.9 ps routed, at SS), while the axi_clk delay chain, mostly cell delay, did not (455.1 and 446.5 ps).

Second ECO and the recorded sign-off
------------------------------------

Two more swaps went into the ECO (commit 5eb9ca1), and ``signoff/pending`` lost the slack and routing rows and gained ir and electrical:

- the driver of each net with a pin over its maximum transition goes to SLVT (the SLVT LEF and Liberty join the database in the ECO stage);
- the axi_clk delay-chain stages go to SLVT, one at a time, until the two trees' mean arrivals lie within 5% of the clk period less 10 ps, by the same measure as sign-off's.

.. code-block:: none

    ECO: 65 pins over their maximum transition before, 56 after, 1 drivers
    ECO: port register u_nnc_control/reset_stage$_DFF_P_ clocked -49.6 ps -> -40.1 ps from the mean
    ECO: axi_clk - clk mean arrival +50.5 ps (worst corner)
    ECO: axi_clk - clk mean arrival +33.9 ps after the chain swaps (limit 36.2 with the margin)
    ECO: 28 cells changed flavour
    After ECO setup slow: WNS 26.2 ps, TNS 0.0 ps, 0 failing endpoints
    After ECO hold fast: WNS 3.6 ps, TNS 0.0 ps, 0 failing endpoints
    After ECO hold slow: WNS 4.8 ps, TNS 0.0 ps, 0 failing endpoints
    Insertion delay at slow: clk 395.9 ps, axi_clk 429.9 ps
    Insertion delay at fast: clk 231.3 ps, axi_clk 256.8 ps

The SLVT driver brought 9 of the 65 pins under the limit: the net's wire, not its driver, sets the slew.

``make signoff RECORD=1`` at commit 551253e (the ECO of 5eb9ca1; 551253e changes only the own clock report) wrote ``runs/signoff.csv``:

.. code-block:: none

    SIGNOFF OPEN goldsinny_nnc (not signed off): 26 passed; open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  electrical   7 of 13 items passed, 309 s
            fail slew/func/SS: 7 pins over; worst u_config_regs/_5180_/A 0.3209 ns (at most 0.32), ...
            fail slew/func/TT: 9 pins over; worst u_config_regs/_5180_/A 0.322 ns (at most 0.32), ...
            fail slew/func/FF: 56 pins over; worst u_config_regs/_5180_/A 0.3386 ns (at most 0.32), ...
    PASS  slack        36 of 36 items passed, 318 s
    PASS  lvs          7 of 7 items passed, 460 s
    PASS  routing      6 of 6 items passed, 999 s
    PASS  gatesim      18 of 18 items passed, 999 s
    OPEN  ir           0 of 2 items passed, 1194 s
            fail drop/VDD: 6.3456 % (at most 3), 44.4 mV at g_lane[1].u_tower_lane/u_table_sram/u_sram (29.074, 111.984)
            fail drop/VSS: 6.1416 % (at most 3), 43 mV at g_lane[4].u_tower_lane/u_table_sram/u_sram (8.932, 21.888)
    PASS  drc          3 of 3 items passed, 1267 s
            note: the deck ran on 56 of the die's 280 windows; --seed draws others
            note: 13070 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1302 s

Figures of this run (sign-off's ``report.json``; those through the SRAMs are estimates):

.. code-block:: none

    setup WNS   func SS +26.2 ps, func FF +187.2 ps, shift SS +4,695.0 ps (10 ns shift clock); TNS 0
    hold WNS    SS +4.8 ps, FF +3.6 ps, in both modes
    clocks      mean arrival clk 395.9 ps, axi_clk 429.9 ps at SS; 231.3 and 256.8 ps at FF
                port skew 40.1 ps (limit 46.2), clock slew 51.2 ps, skew 103.6 ps
    layout      58,330 standard cells and 4,060 taps, utilization 55.64%, wire 426,278 um, router 0
    power       68.6 mW on the workload (55.8 mW SRAMs, 1.37 mW leakage), 190.1 nJ over 2,771 ns
    IR drop     6.35% VDD, 6.14% VSS
    DRC         0 in the judged rules (56 of 280 windows), 13,070 in stock-block rules
    antenna     not judged: the ASAP7 technology LEF has no antenna rules

Own checks (``make -k own-checks`` inside ``make signoff``), on the final database:

.. code-block:: none

    chain 0 on clk       994 flops listed, pattern at scan_out[0] after 994 shifts  ok
    chain 7 on axi_clk   112 flops listed, pattern at scan_out[7] after 112 shifts  ok
    SCAN SHIFT PASS
    RESET XCHECK PASS
    SLVT share 0.01% of 58330 standard cells, limit 25%
    M7 shapes checked: 238 signal wires, 478 signal vias, 808 power wires, 7738 power vias, 0 pins
    LEF openings: 0 slabs of stripes obstructed, 0 slabs open outside the stripes
    M7 CHECK PASS
    ss     axi_clk - clk        +31.4  (limit 46.2)
    ff     axi_clk - clk        +24.1  (limit 46.2)
    CLOCK REPORT PASS

All eight chains shift; five arrive inverted, since they pass an odd number of SDFH stages, which have only QN, as the script expects. The M7 stripes hold no signal or power shape in the routed database, and are open in the hand-off LEF.

What is left
------------

1. **Static IR drop (ir, 6.35%).** The grid's path to the table SRAMs: wider M8 over the SRAMs, or M9 straps over their columns joined to the macro grids' M5 straps, checked on the power grid stage alone before anything is rebuilt. The two-column rail stacks' markers in the stock-block DRC rules (M8.W.2, V2.M3.AUX.2, V7.M8.AUX.2) come with that work.
2. **Slew (electrical).** A slew margin in the repair before routing, so that the routed wire of the 119-pin net stays under 320 ps; it needs the route again.
3. **Run time.** The detailed route takes 2 h 48 min, most of it in the first two passes over the western band (tower store, lanes, clusterer): lower placement density there would shorten it.
4. **DRC coverage.** The deck ran on 56 of the 280 windows that ``signoff`` draws; the others were not run.

The second checkout used for the first-pass sign-off is a scratch folder and is not part of the flow.
