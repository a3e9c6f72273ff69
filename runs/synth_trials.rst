Synthesis trials for H
======================

The first synthesis of the full RTL (ORFS, slow corner, LVT with the RVT clock gates, empty adder map, ``-noabc``, hierarchy kept) was run at H = 4 and H = 8 on commit 3939eec, and at H = 6 and H = 7 on the same RTL. Counts from ``build/flow/reports/synth_units*.rpt``, buffers included:

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - H = 4
     - H = 8
   * - lanes
     - 2,000
     - 824
     - 824
   * - tower store
     - 13,000
     - 8,775
     - 8,775
   * - clusterer
     - 3,000
     - 5,389
     - 5,368
   * - MAC array
     - 30,000
     - 14,412
     - 28,689
   * - output layer
     - 2,000
     - 2,166
     - 3,902
   * - control and configuration
     - 2,000
     - 3,992
     - 4,456
   * - total
     - 52,000
     - 35,567
     - 52,023

H = 6 gave 43,557 cells and H = 7 gave 48,222.

Decision: H = 8, the value nearest 52,000. It also uses the full 256-bit width of both weight SRAMs. The re-synthesis of the committed RTL at H = 8 (run :doc:`place_h8`) gave 51,513 cells, the difference coming from the AXI response registers added in between.
