Goldsinny-NNC integration notes
===============================

These notes are for the owner of the trigger ASIC's top level, which places 24 instances of ``goldsinny_nnc``, one per calorimeter region. The ports and registers are defined in the interface note.

Clocks
------

- ``clk`` enters at the north edge centre and ``axi_clk`` at the south edge. ``axi_clk`` must come from the chip's divider of ``clk``, with its rising edges on every other ``clk`` rising edge. The block has no synchronizer between them and times them as one clock family.
- The two clock pins of one instance must be driven within 25 ps of each other at every corner. The block's constraints add these 25 ps to the setup and hold uncertainty of every path between the clocks. The Liberty view does not carry those internal paths, so the top cannot see a larger skew in its own timing. The top must check this skew itself, for example with a skew report between the two pins of every instance.
- The insertion delay of the ``axi_clk`` tree is balanced to that of the ``clk`` tree inside the block. Both figures are in the hand-off run record.

Resets and start-up
-------------------

- ``rst_n`` must stay low for at least two ``clk`` cycles, so that an ``axi_clk`` edge sees it. It is timed as an ordinary synchronous input of ``clk``.
- The crossing number counts every ``tower_frame`` after core reset. For the 24 instances to label a crossing alike, their ``rst_n`` must be released on the same ``clk`` edge, and they must see the same ``tower_frame`` stream. Setting the run bits at different times does not shift the numbers.
- ``axi_rst_n`` resets only the slow-control interface. The trigger keeps running.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - budget, counted from the mean clock arrival at the block's registers
   * - ``tower_*``
     - west
     - 425 ps input delay against ``clk`` (deserializers adjacent)
   * - ``dec_result``
     - east
     - 470 ps output delay against ``clk`` (global merger across the die)
   * - ``s_axi_*``
     - south
     - 850 ps input and output delay against ``axi_clk``

Every output comes straight from a register. Tower lanes 0 to 3 take the upper half of the west edge and lanes 4 to 7 the lower half.

Hold margin
-----------

The block's ECO leaves at least 6 ps of hold slack at SS and FF on its own extraction, so that flat timing at the top, which can read hold inside a block a few picoseconds worse than the block alone, keeps some margin. Run ``route_6`` signed off with +6.1 ps at FF, +8.6 ps at TT and +9.6 ps at SS in both modes. The input budgets refer to a register's clock arrival picked per corner in sign-off; the top's own timing of the real paths to ``rst_n`` and the other inputs replaces those budgets.

Routing and power
-----------------

- Signal routing inside the block uses M1 to M7. A third of the M7 tracks, in evenly spaced vertical stripes across the width, is left free for the chip's trigger buses that cross the block north to south. The hand-off LEF shows those stripes as openings in its M7 obstruction.
- Power is on M8 and M9, and the block's supply pins are its M9 straps. The top joins them from its own grid.
- The block holds its own static IR drop to 3% per rail, with each 256 x 32 SRAM at 2.0 mW and each 64 x 256 SRAM at 4.5 mW. The drop from the bumps to the block's pins adds to it and must be budgeted by the top.

Hand-off views
--------------

The Makefile builds GDS, LEF, the netlist, SPEF, the SDC of each mode and Liberty views at SS and FF. Each Liberty view is written in a session that holds only its own corner, from a constraint file without a driving cell on the clock ports. The SRAM macros have a typical Liberty view only, derated by 10% in the block's timing, so figures that rest on them are estimates.

Scan
----

``scan_en`` is the shift enable of eight chains and the test enable of every clock gate. Chains 0 to 6 run on ``clk`` and chain 7 on ``axi_clk``. Each flop's scan output is its inverted output, so a chain inverts at every stage, and the number of stages of each chain is in the chain files of the hand-off.
