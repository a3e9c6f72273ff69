Goldsinny-NNC integration notes
===============================

The trigger ASIC's top level places 24 instances of ``goldsinny_nnc``, one per calorimeter region. Each instance is a hard block of 199.692 x 133.920 um on ASAP7 with its own clock trees, power grid and scan chains, and it takes its towers on the west edge and sends its decision from the east edge. The ports and registers are defined in *Goldsinny-NNC interface*.

Measured figures are those of run ``release_1_1``, the release 1.1 build (commit d8941ff), unless the sections Release 1.2 or Release 1.3 give another, and each is given once, in the section it belongs to. The outline, pins, M7 openings and supply pins are the same as in release 1.0. Figures that rest on the typical-only SRAM views are marked as estimates.

Release 1.2
-----------

Release 1.2 adds the region mask, CONTROL bit 3 (*Goldsinny-NNC interface*, section Region mask), as an ECO on the routed database of release 1.1 (run ``release_1_2``). The sections below keep the figures of release 1.1 where release 1.2 leaves them unchanged, and this section gives what changes for the top:

- Outline, pins and their order, M7 openings, supply pins and the LEF are those of release 1.1. No cell of release 1.1 moved and none was removed. The ECO adds 22 standard cells (4 scan flops, 11 gates and 7 hold buffers) and moves one gate of the register file to SLVT, for 55,025 standard cells, and 305 nets carry new wires.
- Software must write CONTROL with bit 3 as wanted. A write of 0x1 starts the run unmasked, as before, and a read of CONTROL returns bit 3. Releases 1.0 and 1.1 read 0 there.
- A masked instance still sends one decision per crossing with valid 1, at the same 32-cycle latency. Only its pass bit is 0, so the global merger sees the instance's crossing numbers as before.
- Two scan chains grow. Chain 0 takes the three context and window flops of the mask and chain 2 the CONTROL flop, so the tester must shift 997 cycles to fill the longest chain, and the polarity at ``scan_out`` changes for both:

  .. list-table::
     :header-rows: 1

     * - chain
       - release 1.1 flops, at ``scan_out``
       - release 1.2 flops, at ``scan_out``
     * - 0
       - 994, as shifted in
       - 997, inverted
     * - 2
       - 993, inverted
       - 994, as shifted in

  The other chains, the branch crossings and the lock-up latches are unchanged. The ECO writes the new order to ``build/eco/scan/chain_N.txt`` and ``build/eco/scan/plan.tsv``.
- Timing at the ports is that of release 1.1 within a fraction of a picosecond. Read as the top reads them, the views of release 1.2 give the tower inputs +265.7 ps of setup at SS and +72.2 ps of hold at FF, the decision output +233.3 and +113.8 ps, the AXI inputs +657.3 and +53.1 ps and the AXI outputs +791.2 and +62.6 ps, and a ``clk`` insertion from 243.0 ps at SS to 220.0 ps at FF at its ends (run record ``release_1_2``). Inside the block, sign-off gives setup +10.3 ps at SS and hold +6.5 ps at FF, in both modes.
- Power and IR drop are those of release 1.1 to the stated digits (68.13 mW at TT on the workload, 1.73% on VDD and 2.35% on VSS), both estimates.
- All hand-off views of release 1.2 come from the ECO's final database and are written by ``make eco-handoff`` to ``build/eco/handoff``, with the same names, contents and omissions as those of release 1.1 (section Hand-off views).

Release 1.3
-----------

Release 1.3 times ``scan_en`` in mode ``shift`` (section Scan), where releases 1.0 to 1.2 held it at 1 and timed no path from it, and adds three hold buffers to its tree by an ECO on the routed database of release 1.1 (run ``release_1_3``). The region mask ECO of release 1.2 starts from that database. For the top:

- Outline, pins and their order, M7 openings, supply pins, LEF and scan chains are unchanged, and no cell moved. The hold buffers (one HB3 and two HB1) sit near the north edge, for 55,006 standard cells without the region mask and 55,028 with it.
- The SDC of mode ``shift`` leaves ``scan_en`` free, and the views gain ``goldsinny_nnc_shift_ss.lib`` and ``goldsinny_nnc_shift_ff.lib``, whose ``scan_en`` pin has setup and hold arcs against ``clk`` and ``axi_clk`` (section Hand-off views). The top can time the scan enable tree's source with them.
- Inside the block, sign-off gives setup +9.9 ps at SS and hold +6.4 ps at FF without the region mask, and +10.3 and +6.6 ps with it, in both modes. Power and IR drop are those of release 1.2 to the stated digits.

Placement
---------

Pins by edge
~~~~~~~~~~~~

Every signal pin other than ``clk`` is a stub of 0.024 x 0.084 um at the outline, on a track of the ASAP7 grid counted from the block origin. Within a group the pins sit on every second track (0.096 um apart). The spans below are read from the hand-off LEF of run ``release_1_1`` and give the lower or left edge of the first and last pin, in um from the block origin.

.. list-table::
   :header-rows: 1
   :widths: 8 7 35 8 42

   * - edge
     - layer
     - ports
     - pins
     - span
   * - west
     - M4
     - ``tower_frame``, ``tower_valid``, ``tower_code``, ``tower_sel``
     - 89
     - y 62.736 to 71.184. Lanes 0 to 3 and ``tower_frame`` lie from y 66.960 up, lanes 4 to 7 below.
   * - east
     - M4
     - ``dec_result``
     - 48
     - y 64.656 to 69.168
   * - south
     - M5
     - ``s_axi_*``, ``axi_clk``, ``axi_rst_n``
     - 116
     - x 118.512 to 127.728 for most of the AXI port. ``axi_clk``, ``axi_rst_n`` and most of ``s_axi_araddr`` lie at x 79.824 to 81.168, and the unread address bits 1:0 at x 15.120 to 15.408.
   * - north
     - M5
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 19
     - ``clk`` at x 99.840 (0.5 um long). ``scan_en``, ``scan_out`` and ``rst_n`` lie at x 118.512 to 119.376, and ``scan_in`` at x 195.888 to 196.560.

Origin and orientation
~~~~~~~~~~~~~~~~~~~~~~

The chip's trigger buses cross the block north to south on M7, through the openings listed under Routing and power. A bus that crosses several instances runs straight only if each of them shows its openings at the same x. The openings are not symmetric about the block's vertical centre line, because the first starts at the west edge and the 19.052 um at the east edge are closed. This fixes the allowed orientations:

- R0 is the orientation in which the block was built and signed off.
- MX (mirrored about the x axis) keeps the M7 openings, the M9 supply straps and the west and east pin edges where they are. It moves the AXI port to the north edge and ``clk``, ``rst_n`` and scan to the south edge, and puts lanes 0 to 3 in the lower half of the west pins. It may be used where the top wants the AXI port on the north side.
- MY and R180 move the openings and swap the tower and decision edges, and R90 and R270 turn the openings across the M7 direction. None of them may be used.

The block's tracks are those of the ASAP7 platform from its own origin. An R0 instance with its origin x on a multiple of 0.192 um and y on a multiple of 0.048 um keeps every signal pin on the top's M4 and M5 tracks and gives every opening 149 whole M7 tracks. An MX instance needs its origin y at an odd multiple of 0.024 um, because the mirrored M4 pins otherwise fall half a track off the grid.

Keep-out
~~~~~~~~

The top must keep its standard cells and other macros at least 2 um away from the block's outline on every side. The pins reach only 0.084 um into the block, and every layer from M1 to M9 is obstructed inside the outline except the M7 openings, so all wiring to the packed pin groups runs in the top. The keep-out leaves that fan-out free of cell pins. It is the same 2 um that the block keeps around its own SRAM macros for their pins.

Routing and power
-----------------

Signal routing inside the block uses M1 to M7, and power uses M8 and M9. The LEF obstructs the whole outline on M1 to M9 and on the threshold-voltage layers, with seven openings on M7. The Pad layer is not obstructed.

M7 openings
~~~~~~~~~~~

A third of the M7 tracks is left free for the chip's trigger buses in seven vertical stripes, each 9.504 um wide and as tall as the block. The floorplan stage places them at ceil(width / 30 um) stripes across the width, each holding a seventh of a third of the tracks in whole tracks, with the first at the west edge. The block has no signal or supply shape on M7 inside them. Run ``release_1_1`` has 1,043 of the block's 3,120 M7 tracks in the stripes (33.43%), and the hand-off LEF leaves exactly these x ranges open:

.. list-table::
   :header-rows: 1

   * - stripe
     - x from (um)
     - x to (um)
   * - 0
     - 0.000
     - 9.504
   * - 1
     - 28.544
     - 38.048
   * - 2
     - 57.024
     - 66.528
   * - 3
     - 85.568
     - 95.072
   * - 4
     - 114.112
     - 123.616
   * - 5
     - 142.656
     - 152.160
   * - 6
     - 171.136
     - 180.640

Supply pins
~~~~~~~~~~~

In the LEF of run ``release_1_1`` the block's supply pins are its eleven pairs of M9 straps, each strap 1.2 um wide, with the VSS strap 2.4 um east of its VDD strap. Seven pairs run in the gaps between M7 stripes, and four more cross the table SRAMs over their parts outside the stripes. The straps run from y 1.071 to 132.849 um (some VSS straps from 1.040 to 132.880 um), so they stop about 1 um short of the north and south edges. M8 and M9 are obstructed elsewhere over the outline, so the chip's grid crosses the block on the Pad layer and joins every strap by V9 vias.

.. list-table::
   :header-rows: 1

   * - pair
     - VDD x (um)
     - VSS x (um)
     - over
   * - 0
     - 8.908 to 10.108
     - 12.508 to 13.708
     - table SRAMs of lanes 0 and 4
   * - 1
     - 16.624 to 17.824
     - 20.224 to 21.424
     - gap between stripes 0 and 1
   * - 2
     - 24.319 to 25.519
     - 27.919 to 29.119
     - table SRAMs of lanes 1 and 5
   * - 3
     - 37.463 to 38.663
     - 41.063 to 42.263
     - table SRAMs of lanes 2 and 6
   * - 4
     - 45.168 to 46.368
     - 48.768 to 49.968
     - gap between stripes 1 and 2
   * - 5
     - 52.815 to 54.015
     - 56.415 to 57.615
     - table SRAMs of lanes 3 and 7
   * - 6
     - 73.648 to 74.848
     - 77.248 to 78.448
     - gap between stripes 2 and 3
   * - 7
     - 102.192 to 103.392
     - 105.792 to 106.992
     - gap between stripes 3 and 4
   * - 8
     - 130.736 to 131.936
     - 134.336 to 135.536
     - gap between stripes 4 and 5
   * - 9
     - 159.280 to 160.480
     - 162.880 to 164.080
     - gap between stripes 5 and 6
   * - 10
     - 187.760 to 188.960
     - 191.360 to 192.560
     - east of stripe 6

Static IR drop share
~~~~~~~~~~~~~~~~~~~~

The limit is 3% per rail from the bumps to every cell, and the chip's drop down to the block's M9 pins adds to the block's own drop. Sign-off measures the block's share with ideal supplies on its eleven straps of each net, at the workload power of the Power section, as a percentage of the 0.7 V typical supply. The worst point of both rails lies at the BUFx12 that clocks the weight SRAM of half 1, in the centre of the south half. The table gives the block's drop in run ``release_1_1`` and what is left for the chip's grid, rounded down. Both rest on the assumed SRAM power and are estimates.

.. list-table::
   :header-rows: 1

   * - rail
     - block's own drop
     - worst at
     - left for the chip's grid
   * - VDD
     - 1.7306% (12.1 mV)
     - clock buffer of the weight SRAM of half 1
     - 1.26% (8.8 mV)
   * - VSS
     - 2.3546% (16.5 mV)
     - clock buffer of the weight SRAM of half 1
     - 0.64% (4.4 mV)

Clocks
------

``clk`` enters at the north edge and ``axi_clk`` at the south edge. ``axi_clk`` must come from the chip's divider of ``clk``, with its rising edges on every other ``clk`` rising edge. The block has no synchronizer between them and times them as one clock family. Its two trees are balanced to each other inside the block, and the Liberty views carry the insertion delay of each tree as its minimum and maximum clock tree path, so the chip's clock tree can balance against them.

The port budgets count from the mean clock arrival at the block's registers, not from the clock pins. The chip's tree must therefore treat each instance's ``clk`` and ``axi_clk`` pins as sinks with the block's insertion delay, so that the registers inside see their clock with the chip's registers at the other end of each port. In the views of run ``release_1_1`` the ``clk`` insertion runs from 243.1 to 345.3 ps at SS and from 150.6 to 220.0 ps at FF, and ``axi_clk`` from 313.5 to 333.0 ps at SS and from 183.1 to 198.2 ps at FF. Release 1.0 had 291.7 to 423.0 ps and 181.4 to 277.9 ps on ``clk``, so a top that used its views must take the new insertion. Timed with an ideal clock at the instance pins, every interface meets its budget with margin (run record ``release_1_1``, section Hand-off views read as the top). A trial on the views of run ``route_6``, with the clock at the pins at the time of the chip's own registers, and no insertion credit, missed setup at SS on the decision output by 141 ps and hold at FF on the tower inputs by 180 ps.

Skew between ``clk`` and ``axi_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip must deliver the two clocks to the pins of one instance within 25 ps of each other at every corner. The block's constraints add these 25 ps to the uncertainty of every path between the two clocks, in both directions and in both modes (53 ps for setup and 33 ps for hold, against 28 ps and 8 ps within a clock). The Liberty views have no arc between the two clock pins, so the top's timing cannot see a larger skew. The top must check it for every instance at SS and at FF, as the arrival of the rising edge at the instance's ``axi_clk`` pin minus its arrival at the ``clk`` pin, early against late with the chip's derates, and the result must lie within plus and minus 25 ps. The divider's own delay lies on the ``axi_clk`` side and must be balanced by the chip's tree.

Resets
------

Both resets are synchronous, active low and timed as ordinary inputs of their clock, and the Liberty views carry their setup and hold arcs. ``rst_n`` must stay low for at least two ``clk`` cycles, so that an ``axi_clk`` edge sees it. The first tower word that the core takes after ``rst_n`` rises in cycle *r* is on the ports in cycle *r* + 2 (*Goldsinny-NNC interface*, section Resets).

The crossing number counts every ``tower_frame`` that the core has seen since its reset ended. For the 24 instances to label a crossing alike, their ``rst_n`` must be released on the same ``clk`` edge and they must see ``tower_frame`` on the same edge. The top therefore drives every instance's ``rst_n`` from one register on ``clk``, through the same number of register stages to each instance, and times those paths as single-cycle paths at SS and FF. ``tower_frame`` needs the same care. Setting the run bits at different times does not shift the numbers.

Each reset alone does the following (*Goldsinny-NNC interface*, sections Resets and Outcomes where requests meet):

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - core
     - AXI side
   * - ``rst_n``
     - Pipeline, crossing counter and register file cleared (run bit 0). ``dec_result`` is 0 from the cycle after the first reset cycle, and tower words are ignored.
     - Closes AWREADY, WREADY and ARREADY no later than the edge at which the core enters reset, and answers every accepted, unanswered transfer with SLVERR. Reopens at the first ``axi_clk`` edge after the core has left reset with no access pending.
   * - ``axi_rst_n``
     - Keeps running with its configuration, so the trigger does not stop. An access already started completes, an SRAM write included.
     - VALID and READY outputs low, held transfers dropped without a response. Reopens at the first ``axi_clk`` edge with no core access pending.

SRAM contents are kept through either reset.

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

Every output comes straight from a register. The input budgets refer to a register's clock arrival picked per corner in sign-off. The top's own timing of the real paths to ``rst_n`` and the other inputs, with the Liberty views, replaces those budgets.

Hold margin
-----------

The block's ECO leaves at least 6 ps of hold slack at SS and FF on its own extraction, so that flat timing at the top, which can read hold inside a block a few picoseconds worse than the block alone, keeps some margin. Run ``release_1_3`` signed off release 1.1 with the scan enable hold ECO with hold slack of +6.4 ps at FF, +16.5 ps at TT and +27.5 ps at SS, the same in both modes, and with the region mask +6.6, +16.5 and +27.5 ps in ``func`` and +6.6, +16.5 and +25.9 ps in ``shift``.

Power
-----

Sign-off reports power on the testbench's sustained workload (``+test=workload``, about 110 crossings at 27-cycle spacing) in mode ``func`` at the typical corner (TT, 0.7 V, 25 C), with activity from a simulation without cell delays, so glitch power is left out. The figures of run ``release_1_1`` are estimates because the SRAM power is assumed:

- 68.13 mW in all, so 24 instances draw about 1.64 W.
- 55.82 mW in the ten SRAMs, of which 30.82 mW comes from their typical Liberty view and 25.00 mW is the assumed read power (2.0 mW for each 256 x 32 and 4.5 mW for each 64 x 256 macro, read every cycle).
- 12.302 mW in the standard cells: 7.280 mW internal, 4.937 mW switching and 0.084 mW leakage (``make power-split``).
- 1.37 mW of leakage in all, of which 1.29 mW is the SRAMs' typical leakage.

These figures rest on the typical-only SRAM views:

- timing of every path into and out of an SRAM, and the SRAMs' minimum period check, at SS and FF, for which the typical view is derated by 10% early and late
- slew and capacitance limits at the SRAM pins
- the SRAM power, and with it total power, leakage and the static IR drop

The Liberty views of the block do not rest on them, because no path from a port passes through an SRAM.

Scan
----

``scan_en`` is the shift enable of eight chains and the test enable of every clock gate. Every flop is a rising-edge SDFH scan flop. Each chain starts at its ``scan_in`` pin and ends at its ``scan_out`` pin on the north edge. The scan path of an SDFH runs from SI to its only output QN, so every stage inverts, and a chain of odd length delivers the complement of the bits shifted in. Chains 0 to 6 include the flops behind clock gates, which ``scan_en`` opens in shift.

The chains are ordered by clock branch: the flops behind one clock gate, or on the ungated tree, form one run of a chain. Where a chain passes from one branch to the next, a lock-up latch (``DLLx1_ASAP7_75t_L``, named ``scan_lockup_*``) clocked by the launching branch and open while the clock is low holds the bit for half a period. A latch adds no shift cycle and does not invert, so a chain still shifts once per flop. Both trees contain buffers and clock gates only, so no chain crosses a falling edge or an inverted clock.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops
     - clock branches
     - crossings and lock-up latches
     - at ``scan_out``
   * - 0
     - ``clk``
     - 994
     - 23
     - 22
     - as shifted in
   * - 1
     - ``clk``
     - 993
     - 17
     - 16
     - inverted
   * - 2
     - ``clk``
     - 993
     - 22
     - 21
     - inverted
   * - 3
     - ``clk``
     - 994
     - 8
     - 7
     - as shifted in
   * - 4
     - ``clk``
     - 993
     - 16
     - 15
     - inverted
   * - 5
     - ``clk``
     - 993
     - 17
     - 16
     - inverted
   * - 6
     - ``clk``
     - 993
     - 16
     - 15
     - inverted
   * - 7
     - ``axi_clk``
     - 112
     - 1
     - 0
     - as shifted in

The figures are those of run ``release_1_1``, whose scan shift simulation of the final netlist saw each pattern at its ``scan_out`` after exactly this number of shifts. The scan stitch stage writes the flop order of each chain to ``build/flow/scan/chain_N.txt`` and its runs and latches to ``build/flow/scan/plan.tsv``. Neither is among the hand-off views.

Mode ``shift`` times both clocks at 10 ns (100 MHz) and in phase, with 5 ns budgets on the scan ports, and the shift simulation drives the clocks the same way. ``scan_en`` is free in this mode, so its paths to the SE pins of all flops and the test enables of the 112 clock gates are timed, and so are the flops' scan and functional inputs. Its input delay of 5 ns at most and 0 at least, against ``clk`` and counted like every budget from the mean clock arrival at the registers, means that ``scan_en`` must settle at the port within 5 ns after a clock edge and may change from that edge on, and the next edge, 10 ns later, then takes the new value at every flop and clock gate. So the tester can switch between shift and capture from one 10 ns cycle to the next. In mode ``func`` ``scan_en`` is held at 0 and not timed. Capture at speed is covered by mode ``func``. In run ``release_1_3`` the worst shift setup slack is +4.178 ns at SS, +4.398 ns at TT and +4.511 ns at FF, on the paths from ``scan_en`` to the test enables and scan enables. Hold from ``scan_en`` is at least +27.8 ps at SS and +15.5 ps at FF on the flow's extraction (``make scan-en-paths``), and sign-off's worst shift hold with the region mask is a ``scan_en`` path at SS (+25.9 ps). Hold in shift is given under Hold margin.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff`` from the final database of the scan enable hold ECO (``build/scan_en``). The Liberty views are written in one session for each corner and mode, from a copy of that mode's constraints that leaves the clock ports without a driving cell.

.. list-table::
   :header-rows: 1
   :widths: 20 11 25 20 24

   * - file
     - corner or mode
     - contents
     - made by
     - leaves out
   * - ``goldsinny_nnc.gds``
     - all
     - final layout, with the standard cells as instances of the ASAP7 cell layouts
     - ``make gds`` (KLayout, from the final DEF), copied by ``make handoff``
     - SRAM layout. The fakeram macros have no GDS, so the GDS holds them as empty cells. The DRC deck of run ``release_1_1`` ran on 56 of the die's 280 windows.
   * - ``goldsinny_nnc.lef``
     - all
     - outline, signal pins on M4 and M5, supply pins on M9, obstructions over the outline with the M7 openings cut out
     - ``flow/abstract.tcl`` (``write_abstract_lef``), then ``flow/cut_lef_stripes.py`` from the final DEF's blockages
     - antenna data, since the ASAP7 technology has no antenna rules
   * - ``goldsinny_nnc.v``
     - all
     - final netlist with scan chains and their lock-up latches, clock trees, repair buffers, taps and fill cells
     - ``flow/abstract.tcl`` (``write_verilog``)
     - supply connections, and models of the fakeram macros (their simulation models are ``tb/fakeram7_*.sv``)
   * - ``goldsinny_nnc_ss.lib``
     - SS (0.63 V, 100 C), ``func``
     - timing model with input setup and hold, clock-to-output at the outputs and the clock tree insertion of both clocks
     - ``flow/timing_model.tcl`` (``write_timing_model``)
     - paths between ``clk`` and ``axi_clk`` inside the block, ``scan_en``, which is a constant in this mode, power
   * - ``goldsinny_nnc_ff.lib``
     - FF (0.77 V, 0 C), ``func``
     - as the SS view
     - as the SS view
     - as the SS view
   * - ``goldsinny_nnc_shift_ss.lib``, ``goldsinny_nnc_shift_ff.lib``
     - SS, FF, ``shift``
     - as the ``func`` views, from the ``shift`` constraints, with setup and hold arcs of ``scan_en`` against ``clk`` and ``axi_clk``
     - ``flow/timing_model.tcl``
     - paths between ``clk`` and ``axi_clk`` inside the block, power
   * - ``goldsinny_nnc_ss.spef``, ``goldsinny_nnc_ff.spef``
     - SS, FF
     - parasitics of the routed block
     - ``flow/final.tcl`` (``extract_parasitics``), copied by ``make handoff``
     - any difference between corners. ASAP7 has one set of extraction rules, so one SPEF is copied for both.
   * - ``goldsinny_nnc_func.sdc``, ``goldsinny_nnc_shift.sdc``
     - ``func``, ``shift``
     - the block's constraints of each mode as the routed block reads them, with each port budget tied to the register nearest the mean clock arrival
     - ``flow/mode_sdc.tcl`` (``write_sdc``) from ``flow/func.sdc`` and ``flow/shift.sdc``
     - the chip's own constraints. The reference registers are internal, and the budgets serve the block alone.
