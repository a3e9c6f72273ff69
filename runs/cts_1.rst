Clock trees, first pass (cts_1)
===============================

Script ``flow/cts.tcl`` in its first form, run with ``FLOW_DIR=build/backend`` on a copy of the placed database of commit a8ae9e9 (placed WNS +28.9 ps). The SRAM clock pins were taken off ``clk`` before ``clock_tree_synthesis`` and each was then joined to the nearest leaf net of the ungated register tree. ``axi_clk`` got a chain of BUFx4 at its port to reach the ``clk`` insertion.

.. code-block:: none

    Insertion delay at SS before balancing: clk 342.4 ps, axi_clk 84.3 ps
    Delay chain: 11 x BUFx4_ASAP7_75t_L at 23.3 ps each
    Built tree setup slow: WNS -31.0 ps, TNS -61.7 ps, 8 failing endpoints
    Built tree hold fast: WNS -95.8 ps, TNS -41357.1 ps, 1758 failing endpoints
    Hold between clk and axi_clk at FF before repair: 86 endpoints, worst -47.9 ps
    [INFO RSZ-0032] Inserted 8834 hold buffers.
    Repaired setup slow: WNS -4.3 ps, TNS -5.6 ps, 3 failing endpoints

The worst hold path ended at a weight SRAM input, and the clock report showed the table SRAMs clocked 115 ps after their neighbouring flops at FF. Two SRAMs shared leaf ``clknet_leaf_20_clk_regs`` with eleven flops, 37 um away. Each fakeram clock pin is 25 fF, so the pin saw a slew of 149 ps at FF (the sign-off limit is 60 ps at typical) and 58 ps of wire delay.

The fix for the next run gives each SRAM a buffer of its own beside its clock pin, fed from the net that feeds the nearest leaf buffer, so that it keeps the level count of the flops.

.. list-table::
   :header-rows: 1

   * - figure
     - cts_1
   * - insertion clk, SS / FF (ps)
     - 347.0 / 199.3
   * - insertion axi_clk, SS / FF (ps)
     - 354.3 / 206.5
   * - setup WNS at SS after repair (ps)
     - -4.3
   * - hold WNS at FF after repair (ps)
     - +5.5
   * - hold buffers
     - 8,834
   * - utilization
     - 55.36%
   * - run time, peak memory
     - 696 s, 1.3 GB

A global route of this database (route_1) stopped on the unbuffered ``scan_en`` net.
