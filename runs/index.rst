Runs
====

Each run that decided something has a record beside this table. Timing is at the slow corner (SS, 0.63 V, 100 C) in mode ``func`` with the SDC's OCV derates and uncertainty. Before the clock tree, clocks are ideal and parasitics are estimated from placement.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - utilization
   * - :doc:`synth_trials`
     - 3939eec
     - synthesis, H = 4, 6, 7, 8
     -
     -
     -
     -
     -
     - 35,567 to 52,023
     -
   * - :doc:`place_h6`
     - 665c5e0
     - detailed placement, H = 6
     - +63.4
     - 0
     - not run
     - not run
     - not run
     - 43,557
     - 51.9%
   * - :doc:`place_h8`
     - a8ae9e9
     - detailed placement, H = 8
     - +28.9
     - 0
     - not run
     - not run
     - not run
     - 51,513 (54,855 placed)
     - 51.93%
   * - :doc:`synth_stock`
     - 0b45a9d
     - detailed placement, stock synthesis settings
     - -443.0
     - -20,317.5
     - not run
     - not run
     - not run
     - 42,248
     - 
   * - :doc:`place_h8_2`
     - 38c7a38
     - detailed placement, H = 8
     - +72.0
     - 0
     - not run
     - not run
     - not run
     - 51,513 (54,912 placed)
     - 51.95%
   * - :doc:`gatesim_synth`
     - 57893d8
     - bench on the synthesized netlist
     -
     -
     -
     -
     -
     - 51,513
     -
   * - :doc:`cts_1`
     - a8ae9e9
     - clock trees, placed database of a8ae9e9
     - -4.3
     - -5.6
     - +5.5
     - not run
     - not run
     - 64,850 placed
     - 55.36%
   * - :doc:`cts_2`
     - 57893d8
     - clock trees, stopped in hold repair
     - -13.8 (built tree)
     - -66.5
     - -75.6 (built tree)
     - not run
     - not run
     -
     -
   * - :doc:`cts_3`
     - 61b772f
     - clock trees and repair
     - +6.4
     - 0
     - +4.3
     - not run
     - not run
     - 64,069 placed
     - 55.16%
   * - :doc:`route_1`
     - a8ae9e9
     - global route of cts_1, stopped (GRT-0229)
     -
     -
     -
     - stopped
     - not run
     -
     -
   * - :doc:`route_2`
     - 61b772f
     - global route; detailed route in its second pass
     - +2.3 (global route)
     - 0
     - +1.2 (global route)
     - 0
     - 21,471 after the first pass
     - 65,401 placed
     - 55.85%
   * - :doc:`route_3`
     - b4824e2
     - frozen RTL from synthesis; detailed route bounded to its first pass; ECO stopped in its reroute
     - +13.2 (routed, estimate)
     - 0
     - -3.0 at FF (routed, estimate)
     - 0
     - 16,756 after the first pass
     - 62,408 placed
     - 55.65%
   * - :doc:`route_4`
     - 551253e
     - full route, ECO, GDS, hand-off views and ``signoff run`` in both modes
     - +26.2 (sign-off)
     - 0
     - +3.6 at FF (sign-off)
     - 0
     - 0 (router); 0 in the judged deck rules
     - 62,390 placed (58,330 without taps)
     - 55.64%
   * - :doc:`route_5`
     - 9fa1c7a
     - from an empty build folder: M9 pair over each table SRAM, fanout limit 64, full route, ECO, GDS, hand-off views and ``signoff run`` in both modes: SIGNOFF PASS
     - +5.6 (sign-off)
     - 0
     - +3.2 at FF (sign-off)
     - 0
     - 0 (router); 0 in the judged deck rules
     - 62,920 placed (58,860 without taps)
     - 55.93%
   * - :doc:`route_6`
     - 3f4f34f
     - from an empty build folder: ECO hold margin 6 ps, SDC read with the routed SPEF in the ECO; full route, GDS, hand-off views and ``signoff run`` in both modes: SIGNOFF PASS
     - +8.0 (sign-off)
     - 0
     - +6.1 at FF (sign-off)
     - 0
     - 0 (router); 0 in the judged deck rules
     - 62,920 placed (58,860 without taps)
     - 55.93%
   * - :doc:`release_1_0`
     - 13c8aa6 (flow), b15fe7f (sign-off)
     - release 1.0 from a fresh clone and an empty build folder: port budgets referred per corner in the repairing stages, hold repair by class, faults of every own check; full route, GDS, hand-off views and ``signoff run`` in both modes: SIGNOFF PASS
     - +8.6 (sign-off)
     - 0
     - +6.0 at FF (sign-off)
     - 0
     - 0 (router); 0 in the judged deck rules
     - 62,923 placed (58,863 without taps)
     - 55.93%
   * - :doc:`tree_1_1`
     - ef96d0c to 881e6e2
     - tree stage and global route: tree study on the placement of release_1_0, then four trials on the chains by clock branch
     - +11.3 (global route, trial D)
     - 0
     - +10.0 at FF (global route, trial D)
     - 0
     - not run
     - 55,021 without taps (global route, trial D)
     - 54.47%
   * - :doc:`release_1_1`
     - 881e6e2 (through the scan stitch), d8941ff (from the tree stage on)
     - release 1.1 from a fresh clone and an empty build folder: chains by clock branch with lock-up latches, shorter tree, two global-route repair rounds, ECO aimed at 10 ps; full route, GDS, hand-off views and ``signoff run`` in both modes: SIGNOFF PASS
     - +9.8 (sign-off)
     - 0
     - +6.4 at FF (sign-off)
     - 0
     - 0 (router); 0 in the judged deck rules
     - 59,063 placed (55,003 without taps)
     - 54.46%
   * - :doc:`release_1_2`
     - 8616362 (release 1.1 rebuilt), b1b901f to e028954 (the region mask ECO)
     - release 1.2: release 1.1 rebuilt from a fresh clone and an empty build folder, identical to ``release_1_1``; the region mask ECO on its final database (22 cells added, none moved, 305 nets rerouted by sign-off's count), detailed route without the tree's non-default rules after a first try stopped on DRT-1231; both configurations signed off: SIGNOFF PASS
     - +10.3 (sign-off)
     - 0
     - +6.5 at FF (sign-off)
     - 0
     - 0 (router); 0 in the judged deck rules
     - 59,085 placed (55,025 without taps)
     - 54.47%
   * - :doc:`release_1_3`
     - 566dbae (release 1.1 rebuilt), bcd095c (the scan enable hold ECO and the region mask ECO on it), release commit 251ab95
     - release 1.3: ``scan_en`` timed in mode ``shift``; release 1.1 rebuilt on a new machine from an empty build folder, identical to ``release_1_1``; one scan enable missed hold by 15.4 ps at SS, and the scan enable hold ECO added 3 hold buffers, none moved; the region mask ECO on that database (22 cells added, 65 nets rerouted by sign-off's count); both configurations signed off: SIGNOFF PASS
     - +9.9, +10.3 with the mask (sign-off)
     - 0
     - +6.4, +6.6 with the mask, at FF (sign-off)
     - 0
     - 0 (router); 0 in the judged deck rules
     - 55,006 and 55,028 without taps
     - 54.46%
