tree_1_1: chains by clock branch and a shorter tree, judged at global route
==========================================================================

These trials led to the flow of release 1.1. Each was judged at global route and none was routed in detail. All ran with 8 threads except the tree study, which ran with 4.

Cause
-----

In run ``release_1_0`` the tree stage added 5,276 hold buffers and global route 74 more. Of the tree stage's buffers, 4,284 sat on scan links between clock branches, because the chains were ordered by position alone. The tree was also long for a 200 x 134 um block. The tree stage's log gave::

    Gated branches: 207 delay buffers, ungated mean 427.2 ps (SS), branch means 414.4 to 445.7 ps
    Insertion delay at SS before balancing: clk 427.5 ps, axi_clk 86.6 ps
    Delay chain: 15 x BUFx4_ASAP7_75t_L at 23.0 ps each

Reading the tree database showed where the insertion came from. The tree builder splits ``clk`` into a tree for the 112 clock gates and a tree for the 314 ungated flops, and pads every tree up to the latest one with 36 BUFx12 delay buffers. Five of them sit ahead of the whole register tree, on a path from the port buffer in the centre up to the north edge and back down to the register root, which costs 149 ps at SS. The flow then padded the gated branches with 207 BUFx4 up to that ungated mean, and the ``axi_clk`` tree needed 15 stages to follow. Hold paths between branches split at the second stage, so the common-path credit was only 4.6 to 6.6 ps, and the 5% OCV acted on some 200 ps of clock path on each side at FF. The clock gates were not the cause: they sit a mean of 5.9 um from the centroid of their flops.

Tree study on the placement of ``release_1_0``
----------------------------------------------

The tree stage alone, from the placed database of ``release_1_0`` (chains by position), with 4 threads. Try 0 is the release tree and repeats its log line for line.

.. list-table::
   :header-rows: 1

   * -
     - try 0
     - try 1
     - try 2
     - try 3
   * - change
     - none
     - builder's delay buffers out (19 of 36 found), SRAM buffers beside their drivers
     - all 36 out, port buffer at the port, every branch to the gated-register mean
     - try 2, and late register leaves and SRAM buffers one level up
   * - ``clk`` insertion SS / FF (ps)
     - 427.5 / 247.5
     - 315.6 / 190.5
     - 314.2 / 189.6
     - 314.4 / 189.8
   * - gated branch means at SS (ps)
     - 414.4 to 445.7
     - 293.8 to 352.7
     - 296.4 to 327.0
     - 296.4 to 327.0
   * - hold buffers
     - 5,276
     - 5,364
     - 4,901
     - 4,918
   * - setup at SS after repair (ps)
     - +9.8
     - +2.2
     - +10.5
     - -4.3

In try 1 the weight SRAM of half 0 came 70 ps late and the functional hold skew rose to 89 ps, so its SRAM change was dropped. Try 3 gained no hold and cost setup. Try 2 was kept. At global route it left setup at +6.3 ps against +11.3 ps for try 0, with 137 hold buffers against 74.

Trials on the chains by branch
------------------------------

Chains ordered by clock branch with lock-up latches (commit ef96d0c) change the netlist ahead of placement, so these trials share one new placement. Hold buffers are by class as the tree stage prints them. Trials B to D ran the tree stage of the working copy between ef96d0c and 881e6e2.

.. list-table::
   :header-rows: 1

   * -
     - A
     - B
     - C
     - D
   * - tree stage
     - release 1.0
     - study try 2
     - B, and SRAM buffers moved up to two levels when more than 20 ps late
     - B, with BUFx12 SRAM buffers
   * - global route repair
     - one round, 5 ps setup margin
     - the same
     - the same
     - up to two rounds, 10 ps setup margin
   * - ``clk`` insertion SS / FF before repair (ps)
     - 423.9 / 245.1
     - 317.4 / 190.3
     - 318.1 / 190.6
     - 317.4 / 190.3
   * - scan SI within a branch
     - 99
     - 99
     - 93
     - 101
   * - scan SI across branches
     - 0
     - 0
     - 0
     - 0
   * - functional D and SRAM pins
     - 1,043
     - 963
     - 161 + 418
     - 158 + 795
   * - between ``clk`` and ``axi_clk``
     - 125
     - 94
     - 95
     - 94
   * - port and reset paths
     - 265
     - 230
     - 236
     - 229
   * - not traced
     - 4
     - 4
     - 1
     - 3
   * - tree stage total
     - 1,536
     - 1,390
     - 1,004
     - 1,380
   * - global route
     - 144
     - 99
     - 356
     - 107 + 18
   * - setup at SS after global route repair (ps)
     - -8.0
     - +5.2
     - -27.6
     - +11.3
   * - hold at FF after global route repair (ps)
     - +5.1
     - +6.9
     - -6.4
     - +10.0
   * - standard cells at global route, taps aside
     - 55,334
     - 55,005
     - 54,879
     - 55,021

No scan link across branches fails hold in any of them. The lock-up latches hold the bit for half a period, and the tree stage's log shows no endpoint of the class.

Trial C rested on placement parasitics, which put the moved SRAM clocks 17 to 32 ps ahead of the register mean. Global route put the table SRAMs of lanes 0 to 3 28 ps (SS) and 46 ps (FF) after it, so global route added 248 hold buffers on SRAM pins, and legalizing them took the window read path from +5.6 to -27.6 ps. The moves were dropped. A version that chose each SRAM's tap by measured arrival within 40 um stopped with an error in its own report and was not pursued.

In trial D the first global-route round reached +13.9 ps in its setup repair, and the hold buffers and legalization after it left -2.7 ps. The second round ended at +11.3 ps. Trial D is the flow of release 1.1 up to global route, and the first pass of run ``release_1_1`` repeated its figures line for line (same inputs and thread count). The release flow then moved two registers off upper tree nets in the tree stage (run record ``release_1_1``, First sign-off), which gave 1,358 + 109 + 19 hold buffers.

What went unchecked
-------------------

None of these trials was routed in detail or signed off. The SRAM pins stay the largest hold class, against the fakeram model's 50 ps hold time. Making the western register leaves and the late SRAMs earlier needs a tap chosen by arrival at global-route parasitics, which was not done.
