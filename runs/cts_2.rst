Clock trees with SRAM buffers (cts_2)
=====================================

Same script with a buffer of its own for each SRAM clock pin, on the placed database after the floorplan fixes (commit 57893d8, placed WNS +72.0 ps). Run with ``FLOW_DIR=build/backend`` and stopped during hold repair, once the built-tree figures below had been read.

.. code-block:: none

    Insertion delay at SS before balancing: clk 332.9 ps, axi_clk 84.4 ps
    Built tree setup slow: WNS -13.8 ps, TNS -66.5 ps, 7 failing endpoints
    Built tree hold fast: WNS -75.6 ps, TNS -32431.0 ps, 1737 failing endpoints
    Built tree hold slow: WNS -103.1 ps, TNS -25159.5 ps, 952 failing endpoints
    [INFO RSZ-0046] Found 4525 endpoints with hold violations.

The tree cost 86 ps on the window read (+72.0 placed, -13.8 with the tree), and the worst hold miss moved to the tower input registers. A listing of register clock arrivals by branch on the cts_1 tree showed the cause. The builder puts the 112 clock gates on one tree and the ungated registers on another, and balances them with delay buffers at the root. Below the gates, the branches then ended at different depths:

.. list-table::
   :header-rows: 1

   * - branch (cts_1, FF)
     - registers
     - mean arrival (ps)
   * - MAC operands, gate 1
     - 5 to 12 a leaf
     - 158 to 167
   * - MAC pair sums
     - 2 to 10 a leaf
     - 169 to 181
   * - clusterer
     - 4 to 19 a leaf
     - 188 to 193
   * - tower store groups
     - 64 a gate
     - 203 to 215
   * - ungated registers (all port registers)
     - 4 to 12 a leaf
     - 208 to 220
   * - weight staging
     - 32 a gate
     - 225 to 227

The mean arrival over all 6,949 registers is pulled toward the early MAC branches, while every port register is on the ungated tree. Port budgets count from that mean, and sign-off holds the port registers to 30 ps of it. On the cts_1 tree the register arrivals at SS spread from 280.5 to 398.0 ps around a mean of 347.0 ps, and the worst port register (``g_lane[7]`` valid) was 41.9 ps late.

The fix for the next run measures the mean arrival of each gate's branch at SS after the tree is built and puts one BUFx4 ahead of the gate for every 20 ps that the branch is early against the ungated mean.
