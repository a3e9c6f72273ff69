Placement at H = 8
==================

Flow ``make place-detail`` on commit a8ae9e9 (RTL with H = 8). Synthesis gave 51,513 cells. After the scan swap and taps, the placed design holds 54,855 instances on 7,594 um\ :sup:`2` with 5,921 um\ :sup:`2` of macros. The core is 197.5 x 131.8 um (die 199.7 x 133.9 um), and utilization is 51.99% after the scan swap and 51.93% after detailed placement.

.. list-table::
   :header-rows: 1

   * - stage
     - time (s)
     - peak memory (MB)
   * - synthesis
     - 347
     - 424
   * - floorplan
     - 33
     - 383
   * - power grid
     - 94
     - 849
   * - scan swap
     - 4
     - 206
   * - global placement (8 threads)
     - 666
     - 740
   * - scan stitch
     - 5
     - 198
   * - detailed placement
     - 71
     - 677

Slack after detailed placement (``placed_func.rpt``)::

    clock       WNS ps     TNS ps   failing
    clk           28.9        0.0         0
    axi_clk       87.1        0.0         0

Worst slack into each group of registers (placed, same corner):

.. list-table::
   :header-rows: 1

   * - registers
     - endpoints
     - worst slack (ps)
   * - MAC operands (cycle 10)
     - 577
     - +537.5
   * - MAC pair sums (cycle 11)
     - 545
     - +130.0
   * - MAC pair carries (cycle 11)
     - 416
     - +144.1
   * - accumulators (cycle 12)
     - 192
     - +95.8
   * - hidden values (cycle 28)
     - 66
     - +237.8
   * - store window read (cycle 9)
     - 64
     - +28.9
   * - clusterer
     - 745
     - +113.8
   * - output layer
     - 281
     - +193.7
   * - register file
     - 672
     - +126.0

This covers review finding R10. With ET and weight registers beside each MAC half and pairs of products per cycle, the product stage has 130 ps to spare in LVT, and no SLVT cell was used.

The worst path is the window read, 15 cells deep:

.. code-block:: none

    79.9   u_cluster_finder/origin_row[0]/QN (SDFHx1)
   261.9   u_nnc_control/_364_/Y (XOR2x2)      row = origin + offset
   511.8   u_tower_store/place2688/Y (BUFx10)   row select, 24 loads
   835.1   u_tower_store/window_et[58]/D        after the column reduction
   864.0   required (896 ps less 32 ps setup)

The row adder and the decoded row selects take 430 ps before the data multiplexer. If the clock tree or routing costs more than the 29 ps left, the row can be computed one cycle earlier in control, where the origin is known at edge 8 and the offset is a counter.

Not run: clock tree, routing, hold, extraction. Those belong to the first full pass.

