Placement at H = 8 after the floorplan fixes
============================================

Flow ``make`` on commit 38c7a38, the same RTL as :doc:`place_h8` with the table SRAM pairs rounded inward onto the site grid and the wider ground strap spacing. 54,912 placed instances on 7,601 um\ :sup:`2` with 5,921 um\ :sup:`2` of macros, utilization 51.99% after the scan swap and 51.95% after detailed placement. The floorplan and scan check passes all nine items, and ``signoff run --early`` on this database passes lock, placement (taps), exceptions, constrained and sdc.

Slack after detailed placement::

    clock       WNS ps     TNS ps   failing
    clk           72.0        0.0         0
    axi_clk       87.6        0.0         0

    72.0 clk  15  u_nnc_control/window_cycle[0]/QN -> u_tower_store/window_et[44]/D
    72.6 clk  13  u_nnc_control/window_cycle[0]/QN -> u_tower_store/window_et[0]/D

The worst paths are still the window read, now starting at the window counter instead of the clusterer's origin. The 43 ps difference from :doc:`place_h8` comes from the macro positions moving by one site and from global placement itself. With the same inputs and thread count the stages repeat exactly, but a one-site change in the floorplan moves every cell.

Registering ``read_row`` and ``read_col`` in control, one cycle ahead, would give the window read about 150 ps more. It is not done yet, because the path meets timing with margin before the clock tree.

Not run: clock tree, routing, hold, IR drop and the DRC of the grid's vias.

.. image:: layout.png
