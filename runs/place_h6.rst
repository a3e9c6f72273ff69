First placement at H = 6
========================

Flow ``make place-detail`` on commit 665c5e0, with the synthesis still at the planned H = 6 (43,557 cells). The outline came out at a core of 197.5 x 131.8 um for 52% utilization.

Slack after detailed placement, from ``placed_func.rpt``::

    clock       WNS ps     TNS ps   failing
    clk           63.4        0.0         0
    axi_clk       54.3        0.0         0

    54.3 axi_clk      6  rst_n -> u_axi_slave/s_axi_rdata[26]$_SDFFE_PN0P_/D
    63.4 clk         14  u_cluster_finder/origin_row[0]$_SDFF_PN1_/QN -> u_tower_store/window_et[42]$_DFF_P_/D

The worst ``clk`` paths were the window read: the clusterer's origin, the row adder in control and the store's 120-to-1 read multiplexer. The worst ``axi_clk`` path was ``rst_n``, which the AXI side watches directly, into the response registers, with the 25 ps clock port skew budget on top of the uncertainty.

This run decided nothing about the design beyond showing the RTL timed with margin. It was superseded by :doc:`place_h8` once H was set to 8.
