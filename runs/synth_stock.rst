Synthesis settings trial
========================

To judge the synthesis settings by placed timing, the H = 8 design was run through detailed placement once with the flow's stock settings (flat synthesis, the stock FA/HA adder map, ABC run by the synthesis script) in place of the project's (hierarchy kept, empty adder map, ``-noabc``). Run ``make flow TRIAL=stock SYNTH_HIERARCHICAL=0 SYNTH_ARGS= ADDER_MAP_FILE=.../cells_adders_L.v`` on commit 0b45a9d's flow scripts.

.. list-table::
   :header-rows: 1

   * - settings
     - cells
     - WNS clk (ps)
     - TNS clk (ps)
     - failing endpoints
   * - stock
     - 42,248
     - -443.0
     - -20,317.5
     - 107
   * - project (run ``place_h8_2``)
     - 51,513
     - +72.0
     - 0
     - 0

The stock netlist is 18% smaller, but its accumulate stage is 44 cells deep::

    -443.0 clk  44  u_mac_array.g_row[7].u_mac_row.g_pair[0].sum[3]/QN -> u_mac_array.g_row[7].u_mac_row.accumulator[23]/D

Flattening lets ABC restructure the hand-written carry-save pair sums and the accumulator's compressor into ripple chains of full adders. The project keeps hierarchy, an empty adder map and ``-noabc``.

The smaller outline of this trial also showed two floorplan faults: two table SRAMs meeting at a stripe centre overlapped by one site after rounding, and one pin channel had no room for its supply pair. Both were fixed in commit 38c7a38.
