Routing of the balanced tree (route_2)
======================================

The cts_3 database through global route, detailed route, fill and the final database. Global route ran with ``FLOW_DIR=build/backend`` on 8 threads and was adopted as ``build/flow/5_1_grt.odb`` (same input database and scripts). The later stages ran in ``build/flow`` under ``make handoff``.

Global route
------------

``scan_en`` was buffered first (336 buffers, 17 pins left on the port net, see route_1). Signals were routed on M2 to M7 and the tree on M4 to M7, with the platform's adjustment of 0.25 and the M7 stripes as obstructions. The route had no overflow on any layer:

.. code-block:: none

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              535411        180308           33.68%             0 /  0 /  0
    M3              671301        236231           35.19%             0 /  0 /  0
    M4              557181        126624           22.73%             0 /  0 /  0
    M5              559566         69094           12.35%             0 /  0 /  0
    M6              491159         51956           10.58%             0 /  0 /  0
    M7              287854         15344            5.33%             0 /  0 /  0
    Total          3102472        679557           21.90%             0 /  0 /  0

With global-route parasitics the window read lost another 36 ps, and 100 hold endpoints at FF failed by up to 9.8 ps. One round of repair, followed by legalization and an incremental route, cleared both:

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree (placement RC)
     - global route, before repair
     - global route, after repair
   * - setup WNS at SS (ps)
     - +6.4
     - -29.9 (29 endpoints)
     - +2.3
   * - hold WNS at FF (ps)
     - +4.3
     - -9.8 (100 endpoints)
     - +1.2
   * - hold WNS at SS (ps)
     - +12.3
     - +1.9
     - +12.6
   * - cells placed
     - 64,069
     - 
     - 65,401
   * - utilization
     - 55.16%
     - 
     - 55.85%

Setup repair needed two buffers and seven sizings on the window read, and hold repair 603 buffers. The stage took 1,240 s with a peak of 2.3 GB, of which pin access took 6 minutes and hold repair about 9.

Detailed route
--------------

``make handoff`` started detailed routing on 8 threads at 14:46 UTC. Pin access took about 6 minutes and the first pass of the router 56 minutes (peak 20.8 GB), and the second pass was running when this record was written. The first pass ended with these markers, most of them on M2 and M3:

.. code-block:: none

    [INFO DRT-0199]   Number of violations = 21471.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    248      0    160      0     13      0      6      0
    EOL                  0    727      0    285      0    148      0     23      0      6      0      3
    Metal Spacing       81    450      0   1180      0    417      0    172      0     52      0     14
    Recheck             17   3575      0   1941      0    360      0     59      0      4      0      1
    Short                0   1606     64   3836      9    247     14     67      0     21      0      0
    eolKeepOut           0   4086      0    787      0    669      0     99      0     18      0      6
    Total wire length = 389145 um.
    Total number of vias = 627220.

The first pass leaves many markers as a rule, and the later passes repair them. Whether these converge to zero is not known yet. The stage fails unless the router ends with no violations, and fill, the final database, the GDS and the hand-off views follow it in the same make run. Their figures (routed slack, violations, insertion delays from the extracted parasitics) are not in this record. The log is ``build/flow/logs/5_2_drt.log``.
