Clock trees with balanced gate branches (cts_3)
===============================================

``flow/cts.tcl`` as committed, on the placed database of commit 57893d8, run with ``FLOW_DIR=build/backend`` and adopted as ``build/flow/4_1_cts.odb`` (same placed database, byte for byte, and the same scripts and SDC). The stage took 646 s on 8 threads with a peak of 1.43 GB.

.. code-block:: none

    Gated branches: 51 delay buffers, ungated mean 360.7 ps (SS), branch means 338.2 to 386.4 ps
    Delay chain: 12 x BUFx4_ASAP7_75t_L at 23.2 ps each
    Built tree setup slow: WNS -13.8 ps, TNS -66.5 ps, 7 failing endpoints
    Built tree hold fast: WNS -63.9 ps, TNS -27936.5 ps, 1827 failing endpoints
    Hold between clk and axi_clk at FF before repair: 73 endpoints, worst -36.4 ps
    Repair added 1 cells for setup and 7938 for hold
    Hold between clk and axi_clk at FF after repair: 0 endpoints, worst 0.0 ps
    Repaired setup slow: WNS 6.4 ps, TNS 0.0 ps, 0 failing endpoints
    Repaired hold fast: WNS 4.3 ps, TNS 0.0 ps, 0 failing endpoints
    Repaired hold slow: WNS 12.3 ps, TNS 0.0 ps, 0 failing endpoints

Clock arrival at the registers after repair, with placement parasitics and the SDC's derates (measured with the same mean as the SDC's port budgets):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - registers
     - mean (ps)
     - range (ps)
     - worst port register off the mean (ps)
   * - clk, SS
     - 6,949
     - 357.2
     - 335.5 to 391.9
     - +27.2 (``g_lane[7]`` valid, 41.9 on cts_1)
   * - clk, FF
     - 6,949
     - 206.0
     - 189.5 to 231.4
     - +24.5 (``g_lane[3]`` code)
   * - axi_clk, SS
     - 112
     - 379.2
     - 375.3 to 385.6
     - +6.4
   * - axi_clk, FF
     - 112
     - 220.7
     - 217.7 to 226.2
     - +5.5

The ``axi_clk`` chain came out 22 ps (SS) and 15 ps (FF) longer than the ``clk`` tree, because the later stages drive a lighter load than the first one, which was used to size the chain. Paths between the clocks carried 73 hold misses before repair, worst -36.4 ps, and none after. The hold repair as a whole added 7,938 buffers at 4,543 endpoints (with a 10 ps margin), which were not broken down by kind. Setup repair needed one buffer and two sizings on the window read.

Not checked at this stage: clock slew at the typical corner (not loaded here) and the shift mode.
