Run release_1_3
===============

Release 1.3 times ``scan_en`` in mode ``shift``. Until release 1.2, ``flow/shift.sdc`` held the port at 1 by case analysis, which makes it a constant with no arrival, so its 5 ns input delay timed nothing and no path from ``scan_en`` was timed in either mode. The mode now leaves it free. On release 1.1's routed database one scan enable then missed hold, and a scan enable hold ECO puts delay cells in front of the scan enables that came below its target. The region mask ECO of release 1.2 now starts from that database.

The run started on a new machine from an empty build folder. ``make handoff eco-handoff`` at commit 566dbae rebuilt release 1.1 through its GDS, and the rest ran at commit bcd095c with the build of the earlier stages kept, since their inputs had not changed: ``make handoff`` (the scan enable hold ECO and the views), ``make eco-handoff`` (the region mask ECO on it), and the two sign-off runs with ``--record`` and the own checks, as ``make signoff RECORD=1`` runs them, the first beside the region mask ECO.

Release 1.1 rebuilt
-------------------

The final DEF and netlist have the MD5 sums of runs ``release_1_1`` and ``release_1_2`` (``0f710e73...`` and ``a1cce0f0...``), and the detailed route took the same path (11,819, 1,398, 1,030, 24, 2, 2 and 0 violations) in 5,619 s, beside other jobs.

Paths from scan_en
------------------

``make scan-en-paths`` (``scripts/scan_en_paths.tcl``) times the paths from ``scan_en`` at SS and at FF, one corner a session, with the final stage's parasitics. On release 1.1's final database with the shift constraints of release 1.2 every line is the same:

.. code-block:: none

    scan_en setup SS: 0 endpoints
    No paths found.
    scan_en hold SS: 0 endpoints
    No paths found.

With ``scan_en`` free, on the same database:

.. code-block:: none

    scan_en setup SS: 7177 endpoints
      SDFHx1/SE     7065 endpoints, worst +4232.4 ps at u_tower_store/g_buffer[1].g_group[5].group_et[59]$_DFF_P_/SE
      ICGx1/SE       112 endpoints, worst +4191.3 ps at u_config_regs/u_answer_gate/u_icg/SE
    scan_en hold SS: 7177 endpoints
      SDFHx1/SE     7065 endpoints, worst -15.4 ps at u_mac_array/g_half[0].operand_weight[239]$_DFF_P_/SE
      ICGx1/SE       112 endpoints, worst +253.2 ps at u_config_regs/g_staging[5].u_staging_gate/u_icg/SE
    scan_en hold FF: 7177 endpoints
      SDFHx1/SE     7065 endpoints, worst -6.4 ps at u_mac_array/g_half[0].operand_weight[239]$_DFF_P_/SE

The failing path at SS:

.. code-block:: none

                            0.0  293.0 v input external delay
         1    0.6   14.8    1.1  294.1 v scan_en (in)
         7   19.4   55.7   47.1  341.2 v input5094/Y (BUFx4_ASAP7_75t_L)
                    57.8    5.6  346.8 v u_mac_array/g_half[0].operand_weight[239]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
         ...
                    15.9    0.3  348.3 ^ u_mac_array/g_half[0].operand_weight[239]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            8.0  356.3   clock uncertainty
                            6.0  362.3   library hold time
                                 -15.4   slack (VIOLATED)

The budget lets ``scan_en`` change at the mean clock arrival (293.0 ps at SS, minimum input delay 0). The port's input buffer sits beside the north pins and drives this flop's SE directly, and the flop's branch, behind the operand gate of MAC half 0 and one more buffer, is clocked 55 ps after that mean. Setup from ``scan_en`` has over 4 ns to spare, and the clock gates' test enables, clocked ahead of the flops, have over 140 ps of hold.

Before this run the same probe on the clock tree stage's database, with wires estimated from placement, read -7.0 ps at SS and -3.9 ps at FF on that path. Swapping ``input5094`` to RVT there gained 3.2 ps at FF, which is too little, so the fix adds cells.

Scan enable hold ECO
--------------------

``eco/scan_en_hold.tcl`` reads release 1.1's final database with its final stage's parasitics and the shift constraints, removes the fillers, opens the global router in incremental mode, and gives each net of the scan enable tree whose scan enables fall below 15 ps one hold buffer in front of those loads, the smallest HB cell that lifts all of them to 15 ps:

.. code-block:: none

    Shift before: setup 4191.3 ps at SS, hold -15.4 ps, from scan_en -15.4 ps
    ECO: 1 scan enables on net5094, hold -15.4 ps, scan_en_hold_07249 HB3xp67_ASAP7_75t_L added
    ECO: net5094 loads u_mac_array/g_half[0].operand_weight[239]$_DFF_P_/SE, hold 19.6 ps
    ECO: 1 scan enables on net5728, hold 10.4 ps, scan_en_hold_17251 HB1xp67_ASAP7_75t_L added
    ECO: net5728 loads u_mac_array/g_half[0].operand_weight[238]$_DFF_P_/SE, hold 19.8 ps
    ECO: 3 scan enables on net5727, hold 13.3 ps, scan_en_hold_27253 HB1xp67_ASAP7_75t_L added
    ECO: net5727 loads u_cluster_finder/triple_q[3][25]$_DFF_P_/SE u_cluster_finder/triple_q[4][25]$_DFF_P_/SE u_cluster_finder/triple_q[1][25]$_DFF_P_/SE, hold 26.3 ps
    Shift placed: setup 4194.4 ps at SS, hold 6.4 ps, from scan_en 13.8 ps
    ECO: 3 cells added, 6 nets with changed pins, 351583 fillers removed

The three cells were legalized with every other cell locked, the six nets rerouted by incremental global route, and the region mask ECO's route stage routed them (21 violations after the first pass, 0 after the second, 813 s). The release flow's repair stage found nothing to change (setup +9.9 ps at SS, hold +6.4 ps at FF in ``func``), and fill, the final database, GDS and views followed. Taking loads off a net speeds up the loads that stay on it, which is why the worst scan enable at placement, +13.8 ps, lies below the target of the others.

On the ECO's final database the probe reads:

.. code-block:: none

    scan_en hold SS: 7177 endpoints
      SDFHx1/SE     7065 endpoints, worst +27.8 ps at u_cluster_finder/triple_q[3][3]$_DFF_P_/SE
      ICGx1/SE       112 endpoints, worst +254.5 ps at u_config_regs/g_staging[5].u_staging_gate/u_icg/SE
    scan_en hold FF: 7177 endpoints
      SDFHx1/SE     7065 endpoints, worst +15.5 ps at u_cluster_finder/triple_q[3][3]$_DFF_P_/SE
      ICGx1/SE       112 endpoints, worst +141.8 ps at u_config_regs/g_staging[5].u_staging_gate/u_icg/SE

Stage times: cells and global route 427 s, detailed route 813 s, repair 234 s, fill 9 s, final 219 s.

Sign-off of goldsinny_nnc
-------------------------

``signoff run signoff/goldsinny_nnc.toml -j 6 --record`` on the scan enable hold ECO's final database, in both modes (lines from ``build/signoff.log``):

.. code-block:: none

    PASS  frozen       6 of 6 items passed, 213 s
    PASS  slack        36 of 36 items passed, 250 s
    PASS  clocks       16 of 16 items passed, 436 s
    PASS  drc          3 of 3 items passed, 948 s
    PASS  mutants      2 of 2 items passed, 990 s
    PASS  faults       10 of 10 items passed, 380 s
    SIGNOFF PASS goldsinny_nnc: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check against release 1.1's final database found no change to ports, pins, pin order, outline, placement or clock tree: 3 cells added, 0 removed, 0 moved, 0 resized, 246 nets rerouted (the six changed nets, and the tree's nets whose wires the route stage wrote back without the non-default rule's mark, as in run ``release_1_2``). Sign-off now times 37,735 endpoints against 30,558, the 7,177 scan enables added, and counts one exception (the case analysis of ``func``) against two. The worst shift setup is now ``scan_en`` to the test enable of ``u_config_regs/u_answer_gate`` (+4.178 ns at SS), and the worst shift hold is the functional one of ``func``. Port skew in ``shift`` is 60.9 ps at SS against a limit of 500 ps, since the port registers of ``scan_en`` are all 6,953 flops on ``clk``. In ``func`` it is 20.8 ps (limit 46.2 ps).

``make own-checks`` on the same database passed (``SCAN SHIFT PASS`` with every chain as in release 1.1, ``RESET XCHECK PASS``, ``VT SHARE PASS`` at 0.08% of 55,006 standard cells, ``M7 CHECK PASS``, ``CLOCK REPORT PASS`` with ``axi_clk`` - ``clk`` +8.4 ps at SS and -1.7 ps at FF).

Region mask ECO on it
---------------------

``eco/region_mask.tcl`` ran with only its start and a report label changed, the scan enable hold ECO's final database with sign-off's parasitics of it. It made the same change as in run ``release_1_2`` (4 flops, 11 gates, 7 hold buffers, 54 nets with changed pins), the detailed route went 318, 34, 19 and 0 violations in 877 s, and the repair stage again moved ``u_config_regs/_3188_`` to SLVT (setup +3.7 ps to +10.3 ps at SS).

``signoff run signoff/goldsinny_nnc_mask.toml -j 8 --record`` (lines from ``build/signoff_mask.log``):

.. code-block:: none

    PASS  drc          3 of 3 items passed, 676 s
    PASS  ir           2 of 2 items passed, 681 s
    PASS  mutants      2 of 2 items passed, 710 s
    PASS  goals        19 of 19 items passed, 0 s
    PASS  faults       2 of 2 items passed, 175 s
    SIGNOFF PASS goldsinny_nnc_mask: 30 passed; not applicable: antenna, rebuilt, levels, record

Against the scan enable hold ECO's database the frozen check counts 22 cells added, 0 removed, 0 moved, 1 resized and 65 nets rerouted. Release 1.2 counted 305 against release 1.1, 240 of them tree nets whose wires lost the non-default rule's mark, and those marks are already gone in this start. The worst shift hold at SS is now a ``scan_en`` path, ``scan_en`` to ``u_cluster_finder/triple_q[3][3]/SE`` at +25.9 ps. ``make eco-own-checks`` passed, with the chains of release 1.2 (997 and 994 flops on chains 0 and 2).

Before and after
----------------

Sign-off figures. TNS is 0 everywhere. Power and IR drop rest on the assumed SRAM power and are estimates. The release 1.1 and release 1.2 columns are those of run ``release_1_2``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``goldsinny_nnc``, release 1.1
     - ``goldsinny_nnc``, release 1.3
     - ``goldsinny_nnc_mask``, release 1.2
     - ``goldsinny_nnc_mask``, release 1.3
   * - timed endpoints, exceptions
     - 30,558, 2
     - 37,735, 1
     - 30,574, 2
     - 37,755, 1
   * - paths from ``scan_en``
     - none
     - 7,177
     - none
     - 7,181
   * - standard cells
     - 55,003
     - 55,006
     - 55,025
     - 55,028
   * - setup, func, SS / TT / FF
     - +9.8 / +149.2 / +189.8 ps
     - +9.9 / +149.1 / +190.1 ps
     - +10.3 / +147.8 / +189.7 ps
     - +10.3 / +149.2 / +190.2 ps
   * - setup, shift, SS / TT / FF
     - +4,667.4 / +4,749 / +4,800 ps
     - +4,177.7 / +4,398.1 / +4,511.1 ps
     - +4,667.7 / +4,750.7 / +4,799.7 ps
     - +4,175.8 / +4,398.1 / +4,511.3 ps
   * - hold, func, SS / TT / FF
     - +27.7 / +16.5 / +6.4 ps
     - +27.5 / +16.5 / +6.4 ps
     - +27.7 / +16.4 / +6.5 ps
     - +27.5 / +16.5 / +6.6 ps
   * - hold, shift, SS / TT / FF
     - as func
     - as func
     - as func
     - +25.9 / +16.5 / +6.6 ps
   * - port skew, ``clk`` at SS, func / shift
     - 20.7 ps / as func
     - 20.8 / 60.9 ps
     - 20.2 ps / as func
     - 20.2 / 61.1 ps
   * - power at TT on the workload
     - 68.13 mW
     - 68.13 mW
     - 68.13 mW
     - 68.13 mW
   * - IR drop, VDD / VSS
     - 1.7306% / 2.3546%
     - 1.7306% / 2.3546%
     - 1.7303% / 2.3546%
     - 1.7303% / 2.3546%
   * - wire (sign-off)
     - 455,850 um
     - 455,890 um
     - 456,550 um
     - 456,586 um
   * - DRC deck, 56 of 280 windows
     - 14,136 markers in stock-block rules
     - 14,130
     - 14,143
     - 14,137

In release 1.1 and 1.2 the worst shift setup was ``scan_out[6]`` (+4.667 ns at SS). It is now ``scan_en`` to the test enable of ``u_config_regs/u_answer_gate`` (+4.178 ns), which crosses the ``scan_en`` tree of about 600 ps at SS.

Hand-off views
--------------

``make handoff`` and ``make eco-handoff`` wrote the views of both final databases, each with four Liberty views. In ``goldsinny_nnc_shift_ss.lib`` and ``_ff.lib`` the ``scan_en`` pin has ``setup_rising`` and ``hold_rising`` arcs against ``clk`` and ``axi_clk``. In the ``func`` views it has none, and ``scan_in`` and ``scan_out`` have their arcs in both.

Release runs
------------

``signoff run --release`` of each configuration on a clean checkout of the release commit 251ab95, beside the locked files, with the build of this run linked, side by side with eight and six jobs:

.. code-block:: none

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 253 s
    PASS  faults       2 of 2 items passed, 157 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS goldsinny_nnc_mask: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 222 s
    PASS  faults       10 of 10 items passed, 280 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS goldsinny_nnc: 31 passed; not applicable: antenna, rebuilt, levels

CI
--

``.ci/run`` with an empty HOME on a fresh clone of commit bcd095c, beside the detailed route of this run, gave ``ci: 6 passed, 0 failed`` in 11 min 56 s.

Not checked, or open
--------------------

- ``flow/func.sdc`` keeps its input delay on ``scan_en``, which has no effect under the mode's case analysis. The file is an input of every stage of the frozen release 1.1 flow, and a change to it would rebuild that flow.
- The scan enable hold ECO's nets, like the region mask ECO's, were routed without the tree's non-default rule in force, and the tree's wires are marked TAPER in both final databases.
- As in release 1.2: the DRC deck ran on 56 of 280 windows, antenna is not judged, the detailed route is not known to repeat across machines (this run's did), and the SS and FF SPEF of the hand-off come from one extraction.
