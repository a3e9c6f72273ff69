Run release_1_2
===============

Release 1.2 adds the region mask, CONTROL bit 3, to release 1.1 by an ECO on its routed database. The run started from a fresh clone of commit 8616362 and an empty build folder with ``make handoff``, which rebuilt release 1.1, and went on at commit b1b901f with ``make signoff RECORD=1``, which built the ECO and signed off both configurations.

The first ``make signoff RECORD=1`` at commit b1b901f stopped in the ECO's detailed route with DRT-1231 (section Detailed route). The clone moved to commit 1d7fee8, then e028954, and ``make signoff RECORD=1`` went on from the detailed route, every earlier stage of both releases staying as it was because its inputs had not changed.

Release 1.1 rebuilt
-------------------

The rebuild of release 1.1 from the empty build folder gave the same database as run ``release_1_1``: the final DEF and netlist have the same MD5 sums (``0f710e73...`` and ``a1cce0f0...``), and the detailed route took the same path (11,819, 1,398, 1,030, 24, 2, 2 and 0 violations after its iterations) in 5,057 s against 4,442 s, on a machine that was running other jobs.

``make signoff RECORD=1`` then signed off release 1.1 again (lock not applicable in the clone, which has no lock folder beside it):

.. code-block:: none

    PASS  faults       10 of 10 items passed, 274 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS goldsinny_nnc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

and its own checks passed (``SCAN SHIFT PASS``, ``RESET XCHECK PASS``, ``VT SHARE PASS``, ``M7 CHECK PASS``, ``CLOCK REPORT PASS``). Its figures equal those of run ``release_1_1``: setup +9.835 ps and hold +6.402 ps, power 68.126 mW, wire 455,850 um.

The patch
---------

``eco/region_mask.patch`` changes four RTL files (the CONTROL bit in ``config_regs``, a mask flop beside each buffer's frame context and one in the window context in ``nnc_control``, the AND into pass in ``output_layer``, the wiring in the top), the model and case generator, the testbench, and the cases. It adds the runs ``mask`` and ``mask_resets`` (doc/verification.rst, Region mask) and writes the copy's ``design.json`` with the patched files and eleven runs. ``make`` applies it to a copy under ``build/eco/src`` and synthesizes the patched RTL with the release flow's settings (``build/eco/1_synth.v``, the ECO's ``files.synth``).

The ECO stage
-------------

``eco/region_mask.tcl`` reads release 1.1's final database with the SS and FF parasitics that sign-off extracted from it (``signoff run --only parasitics`` into ``build/eco/base_signoff``), and times it as sign-off did:

.. code-block:: none

    Release 1.1 setup slow: WNS 9.8 ps, TNS 0.0 ps, 0 failing endpoints
    Release 1.1 hold fast: WNS 6.4 ps, TNS 0.0 ps, 0 failing endpoints
    Release 1.1 hold slow: WNS 27.7 ps, TNS 0.0 ps, 0 failing endpoints

It removes the 351,583 fillers, opens the global router in incremental mode, and adds the change by hand, from nets that it finds by the names of the registers around them:

.. code-block:: none

    ECO: CONTROL write enable u_config_regs/_2517_, reset net4639, load_data[3] net1815
    ECO: u_config_regs/mask$_SDFFE_PP0P_ on clknet_leaf_37_clk_regs (8 flops), after u_config_regs/run$_SDFFE_PP0P_ in its chain
    ECO: u_nnc_control/g_context[0].context_mask$_DFF_P_ on u_nnc_control/g_context\[0\].context_clk (43 flops), after u_nnc_control/frame_context\[62\]$_DFF_P_ in its chain
    ECO: u_nnc_control/g_context[1].context_mask$_DFF_P_ on u_nnc_control/g_context\[1\].context_clk (43 flops), after u_nnc_control/frame_context\[19\]$_DFF_P_ in its chain
    ECO: u_nnc_control/out_mask$_DFF_P_ on u_nnc_control/window_clk (47 flops), after u_nnc_control/out_crossing\[4\]$_DFF_P_ in its chain
    ECO: region buffer select from u_nnc_control/net5013
    ECO: 0 dead cells swept
    ECO: 15 cells added, 47 nets with changed pins

The four flops are SDFHx1 scan flops with the register names of the resynthesized netlist. Each takes the leaf clock net and scan enable net of the flop of its branch nearest to where it goes, and follows that flop in its chain, so no chain crosses a new branch. The eleven gates are the mask register's next state in the run bit's form (AO21, NOR3) on the run bit's write enable and reset, an inverter for the mask, the CONTROL decode from the address register (two AND5, an AND4) with no SRAM read and the mask (AND5), an OR into the read data of bit 3, the window flop's select (AOI22 and an inverter on the region buffer's buffered QN) and an AND of the window mask's QN into pass. The new cells were placed and legalized with every other cell locked (total displacement 31.0 um over 14 cells, 0 failures).

At placement, with no parasitics yet on the new nets, seven new endpoints read below the 15 ps hold target, and each got the smallest hold buffer that reached it:

.. code-block:: none

    ECO: u_nnc_control/g_context\[0\].context_mask$_DFF_P_/D hold -0.3 ps, eco_hold_07248 HB2xp67_ASAP7_75t_L added
    ECO: u_nnc_control/g_context\[1\].context_mask$_DFF_P_/D hold -1.0 ps, eco_hold_17251 HB2xp67_ASAP7_75t_L added
    ECO: u_nnc_control/out_mask$_DFF_P_/D hold 13.9 ps, eco_hold_27253 HB1xp67_ASAP7_75t_L added
    ECO: u_nnc_control/frame_context\[59\]$_DFF_P_/SI hold 6.9 ps, eco_hold_37255 HB1xp67_ASAP7_75t_L added
    ECO: u_nnc_control/frame_context\[16\]$_DFF_P_/SI hold 5.4 ps, eco_hold_47257 HB1xp67_ASAP7_75t_L added
    ECO: u_nnc_control/out_crossing\[5\]$_DFF_P_/SI hold 13.7 ps, eco_hold_57259 HB1xp67_ASAP7_75t_L added
    ECO: u_output_layer/result[46]$_DFF_P_/D hold -4.0 ps, eco_hold_67263 HB3xp67_ASAP7_75t_L added
    ECO placed setup slow: WNS 9.8 ps, TNS 0.0 ps, 0 failing endpoints
    ECO placed hold fast: WNS 6.4 ps, TNS 0.0 ps, 0 failing endpoints
    ECO placed hold slow: WNS 27.7 ps, TNS 0.0 ps, 0 failing endpoints
    ECO: 54 nets rerouted
    [INFO GRT-0009] rerouting 54 nets.
    [INFO GRT-0018] Total wirelength: 1861 um
    ECO: 22 cells added, 54 nets with changed pins, 351583 fillers removed

Detailed route
--------------

The first detailed route, at commit b1b901f, stopped in its third pass:

.. code-block:: none

    [INFO DRT-0199]   Number of violations = 1057.
    [INFO DRT-0199]   Number of violations = 795.
    [ERROR DRT-1231] Pin u_config_regs/g_staging\[7\].staging_slice\[15\]$_DFF_P_/SI does not have access point

The pin lies about 56 um from the nearest new cell, on a net that the ECO had not touched. A first pass run alone on the same database (``-droute_end_iter 0``) gave the cause: 796 of its 1,057 markers lay on clock nets with the tree's non-default rule (768 metal spacing, most of them to VDD and VSS), all over the die, where release 1.1's router had finished clean and sign-off's routing and DRC checks had passed. The release flow's router had worked with the rule set on those nets from the start. Read back from the database, the rule's double spacing is applied to the whole of each wire, and the router then tore up untouched nets to repair it. The other 261 markers were shorts and spacing around the rerouted nets, as expected.

The route stage now takes the non-default rule off the 241 nets that carry one, checks that none of them is among the nets that the ECO reroutes, routes, and puts the rules back. It also restarts, up to three times, with the wires of a DRT-1231 pin's net destroyed. With commit 1d7fee8:

.. code-block:: none

    ECO: non-default rule taken off 241 nets for the route
    [INFO DRT-0199]   Number of violations = 298.
    [INFO DRT-0199]   Number of violations = 35.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 0.
    ECO: detailed route in 1 attempts, 0 more nets rerouted
    Detailed route violations: 0
    Stage time 951.85 s, peak memory 20906152 kB

The rule's widths equal the layers' default widths, and only its spacing is doubled, so the wires of the tree's nets keep their shapes. The router wrote them back without the rule's mark on their segments (TAPER in the DEF), which is why sign-off counts 305 rerouted nets. A comparison of the NETS sections of both final DEFs finds 22 new nets, 44 existing nets with new wire shapes and 240 tree nets whose only change is that mark. Sign-off holds nets with a non-default rule to the LEF's spacing, so it does not judge the rule's spacing between the 44 rerouted wires and the tree.

The release flow's repair stage then timed the routed ECO on its own extraction and moved one gate to SLVT:

.. code-block:: none

    Routed before ECO: setup WNS 3.3 ps at SS, hold WNS 6.5 ps
    ECO swap: u_config_regs/_3188_ -> OA31x2_ASAP7_75t_SL
    ECO: 1 cells changed flavour
    After ECO setup slow: WNS 10.3 ps, TNS 0.0 ps, 0 failing endpoints
    After ECO hold fast: WNS 6.5 ps, TNS 0.0 ps, 0 failing endpoints

Fill, the final database (setup +10.3 ps at SS, hold +6.5 ps at FF on the flow's extraction; ``clk`` insertion 317.1 ps at SS and 192.7 ps at FF, ``axi_clk`` 328.5 and 192.9 ps), GDS and hand-off views followed.

Stage times of the ECO: synthesis 134 s, cells and global route 147 s, detailed route 952 s, repair 219 s, fill 11 s, final 168 s, GDS 11 s.

Trials before the run
---------------------

The stage was tried on the release 1.1 database of run ``release_1_1`` before the run, and three of its choices come from those trials.

- The window flop's select first took the region buffer's QN net and the inverter after it. At placement that cost the block's worst setup path 4.1 ps (+9.8 to +5.7 ps at SS): ``u_nnc_control/read_buffer$_SDFFE_PP0P_`` through ``u_nnc_control/_356_`` (INVx1) to ``u_tower_store/window_et[11]$_DFF_P_``. The select now comes from the buffer on the other branch of the QN net, with an inverter of its own, and setup at placement stays at +9.8 ps. The design review had named this risk (M4).
- With the edits and the incremental route in separate sessions, the global router took no net (``rerouting 0 nets``), because it counts only the nets whose pins change while it is open. The router is now opened before the edits, in the same session, and it takes the 54 nets.
- A detailed route of the ECO beside the detailed route of the release 1.1 rebuild brought the machine to 3 GB of free memory (about 22 GB each), so the trial was stopped and the ECO's detailed route runs alone.
- The first hold buffers took the largest delay cell that kept setup (HB4 everywhere, up to 48 ps of hold). The stage now takes the smallest that reaches 15 ps.

Sign-off of release 1.2
-----------------------

``make signoff RECORD=1`` ran ``signoff run signoff/goldsinny_nnc_mask.toml -j 8 --record`` on the ECO's final database, in both modes (lines copied from ``build/signoff_mask.log``):

.. code-block:: none

    PASS  bench        15 of 15 items passed, 122 s
    PASS  slack        36 of 36 items passed, 132 s
    PASS  frozen       7 of 7 items passed, 197 s
    PASS  equiv        6 of 6 items passed, 243 s
    PASS  rtl          6 of 6 items passed, 410 s
    PASS  gatesim      22 of 22 items passed, 494 s
    PASS  goals        19 of 19 items passed, 0 s
    PASS  faults       2 of 2 items passed, 147 s
            note: clock_tree: frozen.except allows 4 changes
    SIGNOFF PASS goldsinny_nnc_mask: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

The frozen check found no change to ports, pins, pin order, outline or placement against release 1.1, and no clock tree change beyond the four flops that ``[frozen] except`` names. Its figures: 22 cells added, 0 removed, 0 moved, 1 resized, 305 nets rerouted. ``equiv`` proved the final netlist equal to the resynthesized patched RTL (51,613 cells), and ``rtl`` matched it to the patched RTL, both with ``scan_en`` at 0. ``gatesim`` ran all eleven runs, ``mask`` and ``mask_resets`` among them, on the synthesized and the final netlist from three random starts and from all ones, with 32 cycles on every crossing. Both faults of the ECO's configuration were caught: the scan shift check fails on a copy of the ECO's database in which the mask flop drops out of its chain, and the reset check fails on a copy of the patched netlist in which the mask flop keeps no reset.

The own checks on the ECO's database (``make eco-own-checks``) all passed:

.. code-block:: none

    chain 0 on clk       997 flops listed, pattern at scan_out[0] after 997 shifts inverted  ok
    chain 2 on clk       994 flops listed, pattern at scan_out[2] after 994 shifts  ok
    SCAN SHIFT PASS
    rtl: checked 1700 values over 100 cycles after release, 0 unknown
    netlist: checked 1700 values over 100 cycles after release, 0 unknown
    RESET XCHECK PASS
    SLVT share 0.09% of 55025 standard cells, limit 25%
    M7 CHECK PASS
    ss     axi_clk - clk         +8.4  (limit 46.2)
    ff     axi_clk - clk         -1.7  (limit 46.2)
    CLOCK REPORT PASS
    PASS  scan_chains            lengths 997 993 994 994 993 993 993 112, 7069 flops each once, branch crossings 22 16 21 7 15 16 15 0 as planned, 112 lock-up latches
    FLOORPLAN CHECK PASSED

The reset check watches 17 values in release 1.2, the mask among them, against 16 in release 1.1. The floorplan check's chain lengths may differ by one flop plus the four that the ECO adds.

Release runs
------------

``signoff run --release`` of each configuration on a clean checkout of the release commit 44caf63, beside the locked files, with the build of this run linked, so that no stage ran again:

.. code-block:: none

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       2 of 2 items passed, 159 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS goldsinny_nnc_mask: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 276 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS goldsinny_nnc: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record check compares each run's figures with ``runs/signoff.csv`` of the release commit, which holds the rows of both configurations. The two ran side by side, ``goldsinny_nnc_mask`` with eight jobs and ``goldsinny_nnc`` with six.

Before and after
----------------

Sign-off figures of ``goldsinny_nnc`` (release 1.1, rebuilt in this run) and ``goldsinny_nnc_mask`` (release 1.2). TNS is 0 everywhere. Power and IR drop rest on the assumed SRAM power and are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - cells added, removed, moved, resized (against release 1.1)
     - 
     - 22, 0, 0, 1
   * - nets rerouted (sign-off)
     - 
     - 305 (66 with new wires, section Detailed route)
   * - standard cells, final
     - 55,003
     - 55,025
   * - setup, func, SS / TT / FF
     - +9.8 / +149.2 / +189.8 ps
     - +10.3 / +147.8 / +189.7 ps
   * - setup, shift, SS / TT / FF
     - +4,667.4 / +4,749 / +4,800 ps
     - +4,667.7 / +4,750.7 / +4,799.7 ps
   * - hold, both modes, SS / TT / FF
     - +27.7 / +16.5 / +6.4 ps
     - +27.7 / +16.4 / +6.5 ps
   * - port skew, ``clk`` at SS
     - 20.7 ps
     - 20.2 ps
   * - power at TT on the workload, total / standard cells
     - 68.13 / 12.302 mW
     - 68.13 / 12.305 mW
   * - IR drop, VDD / VSS
     - 1.7306% / 2.3546%
     - 1.7303% / 2.3546%
   * - wire (sign-off)
     - 455,850 um
     - 456,550 um
   * - detailed route
     - 5,057 s (4,442 s in run ``release_1_1``), 0 violations
     - 952 s, 0 violations
   * - DRC deck, 56 of 280 windows
     - 14,136 markers in stock-block rules
     - 14,143 markers in stock-block rules
   * - synthesized cells
     - 51,529
     - 51,613 (the patched RTL)

The worst setup path at SS is the window read in both (``u_nnc_control/window_cycle[3]`` to ``u_tower_store/window_et``), and the worst hold at FF moved from ``window_et[36]`` to ``operand_et[4]`` (+6.402 ps) to the scan input ``scan_in[3]`` to ``g_lane[2].u_tower_lane/code_q[1]/SI`` (+6.516 ps).

CI
--

``.ci/run`` with an empty HOME on a fresh clone of commit b1b901f, while this run's flow used eight cores of the same machine, gave ``ci: 6 passed, 0 failed`` in 9 min 56 s of wall time. The new step, ``make eco-bench`` (the patch applied to a copy, then ``signoff run signoff/goldsinny_nnc_mask.toml --only lock,design,bench``), passed with lock not applicable, design 14 of 14 and bench 15 of 15 items. It runs beside the flow, which sets the time (9.1 min through detailed placement).

Not checked, or open
--------------------

- The 44 existing nets that the router rerouted, and the 22 new ones, were routed without the tree's non-default rule in force, so their spacing to the tree's nets follows the LEF only. Sign-off does not judge the rule's spacing either. The 240 tree nets whose wires lost the rule's mark keep their shapes.
- The tree's nets with the rule carry it again in the database, but their segments are now marked TAPER. A later router on this database would treat them as default-rule wires.
- No drawn mutant lies in the mask logic (doc/verification.rst, Region mask). The mask logic rests on the bench runs, three broken copies of the RTL, ``equiv`` and ``rtl``.
- The outcome of a decision due in the first reset cycle (design review M10) is in no case, because the model refuses it.
- As in release 1.1: the DRC deck ran on 56 of 280 windows, antenna is not judged, the detailed route does not repeat across machines, and the SS and FF SPEF of the hand-off come from one extraction.
