Goldsinny-NNC specification
===========================

Goldsinny-NNC classifies the leading cluster of one calorimeter region on every bunch crossing of the Level-1 calorimeter trigger. The trigger ASIC holds 24 instances, one per region. A crossing (40.08 MHz) lasts 27 core cycles at 1.082 GHz. In that time the block takes 200 tower codes on eight lanes, calibrates them through per-lane tables, stores the frame, finds the highest local maximum among the central 3 x 3 positions, runs the 8 x 8 x 2 window around it through a hidden layer of H neurons and an output neuron, and sends one 48-bit decision east. The decision leaves a fixed 32 cycles after the last tower word.

The block is hardened flat on ASAP7 as one level, ``goldsinny_nnc``, with about 52,000 standard cells and ten SRAM macros. The ports, registers and the outcome of every collision are in the interface note. The trigger setting, the tower transfer tables, the local-maximum clustering and the broadcast MAC array follow *Fast triggering in high-energy physics experiments using hardware neural networks* (sections on the calorimeter trigger and on the neural network hardware). Unlike the serial arithmetic described there, every operation here is parallel two's complement.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - loads
   * - ``clk``
     - 0.924 ns
     - input port, north edge centre
     - every datapath register, 112 clock gates, all ten SRAMs
   * - ``axi_clk``
     - 1.848 ns
     - input port, south edge, ``clk``/2 from the chip's divider
     - AXI slave only

Both clocks are created at their ports with a common zero phase and are timed together, so every path between them is a single-cycle path of 0.924 ns between their nearest edges. There is no asynchronous input and no synchronizer. The core cannot tell which ``clk`` edge is also an ``axi_clk`` edge, so only levels and held data cross between them, under a four-phase request and acknowledge with one access in flight.

The chip must deliver ``clk`` and ``axi_clk`` to the block's pins within 25 ps of each other. The block adds those 25 ps to the setup and hold uncertainty of every path between the two clocks. An unbudgeted skew of 30 ps would otherwise turn a request path padded to zero hold slack into a 22 ps hold miss that no block-level or Liberty-level timing run can see.

``rst_n`` resets the core through two registers, and the AXI side watches the port directly, so AXI READY closes no later than the edge at which the core enters reset. ``axi_rst_n`` resets the AXI side alone, and the trigger keeps running with its configuration. Each reset alone, and the first access after each, is defined in the interface note.

Two timing modes are signed off:

- ``func``: ``clk`` at 0.924 ns, ``axi_clk`` at 1.848 ns, ``scan_en`` held at 0. At-speed capture is covered here.
- ``shift``: both clocks at 10 ns (100 MHz), ``scan_en`` left free. Its paths to the scan enable of every flop and the test enable of every clock gate are timed, and so is every flop's scan and functional input.

Port budgets, drivers and loads
-------------------------------

Port delays count from the mean clock arrival at the block's registers. The requirements fix the tower, decision and AXI budgets. We chose the rest:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - reason
   * - ``tower_*``
     - ``clk``
     - 425 ps
     -
     - deserializers adjacent to the west edge
   * - ``dec_result``
     - ``clk``
     -
     - 470 ps
     - global merger across the die
   * - ``s_axi_*``
     - ``axi_clk``
     - 850 ps
     - 850 ps
     - slow-control fabric
   * - ``rst_n``
     - ``clk``
     - 462 ps
     -
     - half a core cycle for the chip's reset tree; the AXI side samples it too, on the related ``axi_clk``
   * - ``axi_rst_n``
     - ``axi_clk``
     - 924 ps
     -
     - half an ``axi_clk`` cycle
   * - ``scan_en``
     - ``clk``
     - 5 ns in ``shift``; none in ``func``, where it is held at 0 and times nothing
     -
     - half a shift cycle
   * - ``scan_in``, ``scan_out``
     - ``clk``, chain 7 ``axi_clk``
     - 462 ps (5 ns in ``shift``)
     - 462 ps (5 ns in ``shift``)
     - half a cycle in each mode

Every input, clocks included, is driven by a ``BUFx4_ASAP7_75t_R`` standing for the chip's drivers. Every output carries 10 fF, and ``dec_result`` 20 fF for its first repeater and about 100 um of wire toward the global merger. Minimum delays are 0.

Data flow
---------

Tower *t* = 8c + l arrives on lane *l* in frame cycle *c*, in layer t/100, row (t mod 100)/10 and column t mod 10. Each lane registers its word, reads its 256 x 32 table SRAM with the raw code as address, picks the byte that the table select names and registers the 8-bit ET. A word whose valid bit is low gives ET 0.

The tower store holds two frames of 200 x 8 bits in flip-flops. Lane *l* always writes towers with t mod 8 = l, so each flop has one data source, and a write is one clock-gated group of 64 flops per buffer and frame cycle (50 groups). Each accepted frame writes the buffer that the last complete frame did not use. A restarted frame after a cut reuses its buffer.

Frame context
~~~~~~~~~~~~~

Up to three crossings are in flight at 25-cycle spacing: one arriving, one in the window read and one in the output layer. No stage reads a live configuration register or counter. At frame acceptance the core captures a frame context for the frame's buffer: weight set, seed threshold, score threshold and crossing number. The clusterer and the window read use the buffer and the values named in that context. At the start of the window read (edge 9) the score threshold and crossing number pass to a window context, joined by position, cluster ET and the found flag, which the output layer reads. The window context holds until the next window's edge 9, which covers the output layer at the shortest spacing.

Release 1.2 adds the region mask, CONTROL bit 3, to the frame context. It travels as the weight set does, so a frame in flight keeps the mask that it was accepted with (Region mask).

The crossing number counts every ``tower_frame`` that the core has seen since reset, before the frame's own. Counting only accepted frames would let instances whose run bits were set at different times, or which saw a late frame start, label one crossing differently at the global merger.

Schedule and latency
~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the cycle in which a frame's last tower word is on the ports. A stage listed in cycle *n* loads its registers at the edge that starts cycle *n*.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - cycle
     - stage
   * - 1
     - lane input register, frame control decision
   * - 2
     - table SRAM read with the code as address
   * - 3
     - byte select by the delayed table select, ET register
   * - 4
     - tower store write of the frame's last group
   * - 5
     - EM + HAD sums of the 5 x 5 positions around the centre
   * - 6
     - neighbour compares and seed threshold, maximum flags
   * - 7 to 8
     - argmax over 9 candidates and 3 x 3 cluster sums, window origin
   * - 9 to 24
     - window read, one group of 8 ETs per cycle
   * - 10 to 25
     - ET and weight registers beside each MAC half
   * - 11 to 26
     - products, each pair of products reduced
   * - 12 to 27
     - four pair sums and the accumulator (preloaded with the bias)
   * - 28
     - ReLU, per-neuron shift, saturation to 8 bits
   * - 29 to 30
     - output-layer products and score sum
   * - 31
     - threshold compare, result assembly
   * - 32
     - ``dec_result`` register

The latency is therefore 32 cycles, three below the limit of 35, and the same on every crossing because no stage waits on data. The three spare cycles were kept for stages that timing closure might need. The window read occupies cycles 9 to 24, so the next frame into the same buffer, whose first word is written at cycle 30 at the tightest 25-cycle spacing, never overwrites a window being read. One window passes through the MAC array at a time.

Clusterer
~~~~~~~~~

Candidates are the positions (r, c) with r and c from 3 to 5, index p = 3(r-3) + (c-3). With S = EM + HAD (9 bits, at most 510), a candidate is a maximum when S exceeds the seed threshold, is strictly greater than the three positions in row r-1 and the one at (r, c-1), and is greater than or equal to the three in row r+1 and the one at (r, c+1). Each adjacent pair is compared once with opposite senses, so at most one of two neighbours is a maximum and one comparator serves both. The highest maximum wins, and ties go to the lowest p. Non-adjacent candidates can tie.

The window origin is (r-3, c-3), so the 8 x 8 window always lies inside the 10 x 10 region. The cluster ET is the sum of S over the 3 x 3 positions around the maximum, at most 4,590, saturated at 1023. With no maximum the centre window, origin (1, 1), is read anyway to keep the latency fixed, and score, cluster ET and pass are reported as 0 with position 15. Only rows 2 to 6 and columns 2 to 6 are needed, so the clusterer reads 50 store positions.

Window read
~~~~~~~~~~~

Group k (0 to 15) holds layer k/8, window row k mod 8 and window columns 0 to 7. Read port j delivers window column j. Because the origin column is 0 to 2, port j selects among store columns j to j+2 of ten rows, two layers and two buffers: a 120-to-1 multiplexer of 8 bits instead of a 200-to-1 port.

MAC array
~~~~~~~~~

The array has H rows of 8 columns. In group k, window ET j is MAC input n = 8k + j and is multiplied by weight W[i][n] in row i. Each row sums 128 products over 16 cycles.

Two 64 x 256 SRAMs hold four weight sets of 16 words, at word address 16 x set + k. SRAM 0 holds columns 0 to 3 and SRAM 1 columns 4 to 7, with row i and column j at bits 32i + 8(j mod 4) + 7 down to 32i + 8(j mod 4). Both SRAMs therefore serve every H from 4 to 8, and each half of the array reads only its own SRAM.

Widths:

- ET is unsigned 8-bit and weights are INT8, so a product lies in [-32,640, 32,385] and a pair sum in [-65,280, 64,770], which fits 17 bits.
- A row sum of 128 products lies in [-4,177,920, 4,145,280]. With the 16-bit bias the accumulator stays inside [-4,210,688, 4,178,047], well within 24 bits, so it never overflows.
- The hidden value is ReLU, then an arithmetic right shift by the neuron's 5-bit shift (0 to 31, truncating), then saturation to 0 to 255.

The product stage sets the clock. Launching the ET from a central register, broadcasting it across the array, forming four products and reducing them in one cycle needs about 1,000 ps in LVT at the slow corner. So each MAC half has its own ET and weight registers beside its multipliers, cycle 11 reduces only pairs of products, and cycle 12 adds the four pair results and the accumulator.

Output layer
~~~~~~~~~~~~

The score is the sum of H products of hidden value and INT8 output weight. Its magnitude is at most 8 x 255 x 128 = 261,120, so 20 bits suffice for H up to 8. Pass is score greater than the score threshold (signed) with a maximum found.

Region mask
~~~~~~~~~~~

The region mask lets the chip take one noisy region out of the trigger at run time while the instance goes on with its crossing-synchronous flow. A masked frame is computed as any other and its decision keeps its valid bit, crossing number, position, cluster ET, score and latency. Only pass is forced to 0. The mask adds four flops and changes the next state of two existing ones:

.. list-table::
   :header-rows: 1
   :widths: 32 18 50

   * - register
     - clock
     - function
   * - ``u_config_regs.mask``
     - ``clk``, ungated
     - CONTROL bit 3, written with the run bit and cleared by the core reset
   * - ``u_nnc_control.g_context[b].context_mask``
     - context gate of buffer *b*
     - loaded with the rest of the frame context at acceptance
   * - ``u_nnc_control.out_mask``
     - window gate
     - loaded with the window context at edge 9 from the context of the region buffer
   * - ``u_output_layer.result[46]`` (existing)
     - result stage gate
     - pass, forced to 0 when ``out_mask`` is 1
   * - ``u_config_regs.ack_rdata[3]`` (existing)
     - response gate
     - read data bit 3, the mask on a CONTROL read

The register file flop sits with the run bit on the ungated clock, so the core reset always reaches it. The context and window flops have no reset, as the rest of those contexts, because a frame loads them before any stage reads them. A CONTROL write performed at edge *P* is seen by a frame whose ``tower_frame`` is sampled at edge *P* or later, because acceptance in the cycle after that edge reads the register's new value. This is the existing rule for the run bit and the weight set (interface note, Outcomes where requests meet).

The mask comes after release 1.1 and after RTL freeze, so it is built as a change to the routed database and not by a new run of the flow (Region mask ECO).

RTL freeze
----------

The RTL is frozen at commit 1ee91e8, the last change that the runs called for (the window read row is added up one cycle ahead, which shortened the worst path at global route of run ``route_2``). The outline is frozen with it (Floorplan). From freeze on, an RTL change needs a reason from a report, a review finding or a failing test, named in its commit, and coverage is measured in CI.

Size and H
----------

H is a top-level parameter, planned at 6 and allowed from 4 to 8, and set to 8. The window rate stays one window per 16 cycles for every H. After the first synthesis H is set to the value whose logic-cell count lies nearest 52,000. The plan's estimates are 30,000 cells for the MAC array, 13,000 for the tower store, 3,000 for the clusterer, 2,000 for the lanes, 2,000 for the output layer and 2,000 for control and configuration. The first synthesis (ORFS, slow corner, LVT, run ``synth_trials`` in runs/) gave these counts, buffers included:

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

H = 6 gave 43,557 cells and H = 7 gave 48,222 (synthesis trials in the runs records). H is therefore 8, which uses the full 256-bit width of both weight SRAMs. The clusterer is larger than planned because the rule needs 52 neighbour comparators, 9 threshold comparators and 24 three-input adders, while the store is smaller because its read ports share one column reduction between three ports.

The size target of about 52,000 cells is measured by the synthesized cell count of the frozen RTL, buffers included (51,529 at H = 8). The cell count in the limits of sign-off, 104,000, is a ceiling at twice that estimate, since synthesis settings alone move the count by about half. It is there to stop a runaway netlist, not to judge the size.

Configuration
-------------

The AXI4-Lite port on ``axi_clk`` forwards each access to the register file in the core over the four-phase handshake. CONTROL holds the run bit and the weight set, and the two thresholds may be written at any time because they are sampled at frame start. Neuron registers, tables and weights may be written only with the run bit clear and no crossing in flight. A weight word is assembled in a 256-bit staging register and written by its last slice. The register map is in the interface note.

Floorplan
---------

The outline is a rectangle with width to height of 1.5 to 1. It is sized so that the placed design, with scan flops, taps and macros, starts at 52% utilization of the core, which is the figure the placement check reads. Scan flops add 0.073 um\ :sup:`2` per flop and taps about 170 um\ :sup:`2` over the first synthesis. The macros take 5,921 um\ :sup:`2` (eight 8.36 x 42 um and two 33.25 x 46.8 um). The outline was fixed at RTL freeze from the synthesized area of the frozen RTL (51,529 cells, 6,980.1 um\ :sup:`2`, 7,065 flops): core 197.532 x 131.760 um inside a margin of four rows, die 199.692 x 133.920 um, 26,742.75 um\ :sup:`2` (floorplan stage of run ``route_3``, 52.00% after the scan swap). The floorplan stage keeps this outline and stops if a netlist falls outside 52% +- 1 point on it.

Data flows west to east along the middle of the block:

- West edge: tower pins, lanes 0 to 3 in the upper half and 4 to 7 in the lower half. The eight table SRAMs stand in two rows in the western third, lanes 0 to 3 along the north edge and 4 to 7 along the south edge. Neighbouring macros are mirrored (MY and R0) so that two macros face one pin channel, wide enough for the hold buffers that fakeram pins need.
- Middle band, west and centre: the tower store, with its write groups next to the lanes and its read multiplexers facing east, and the clusterer beside its central rows.
- Centre: the two weight SRAMs, SRAM 0 on the north edge and SRAM 1 on the south edge, pins facing east toward the MAC array. The gap between them carries the ET broadcast.
- East: MAC columns 0 to 3 of every row in the north half next to SRAM 0, and columns 4 to 7 in the south half next to SRAM 1. Row accumulators, activation and the output layer lie on the middle line, and the decision register against the east edge.
- South edge centre: the AXI interface and register file, with the staging register toward the weight SRAMs.

Routing layers
~~~~~~~~~~~~~~

Signals use M1 to M7. The top reserves a third of the M7 tracks for chip trigger buses that cross the block north to south. We keep them free with M7 routing blockages in evenly spaced vertical stripes across the width. The global router already removes blocked tracks from its capacity, so M7 keeps the track reserve of the other upper layers (0.20 of its tracks, against 0.40 on M2 and 0.35 on M3) and gets no further cut. The hand-off LEF is written with the stripes cut out of its M7 obstruction, and a check reads the stripes back from the LEF.

Power grid
~~~~~~~~~~

Power is on M8 and M9. The standard-cell rails on M1 and M2 are joined by via stacks to an M8 (horizontal) and M9 (vertical) mesh, and the block's supply pins are its M9 straps. No power via lands on a reserved M7 stripe. A first estimate of rail and via-stack resistance gives 1.9% static drop at an M9 pitch of 30 um per net over logic and 3.0% at 40 um, so the pitch over logic is 30 um or less. A strap of each net crosses every macro, which is joined from its M4 supply pins to the mesh over its own area. As built, one M9 pair (1.2 um straps, 2.4 um apart) runs in each gap between M7 stripes, and each table SRAM, which lies between those pairs with half of it under a stripe, gets a pair of its own over its unreserved part: eleven pairs in all. The M8 straps are 0.12 um wide at a pitch of 5.4 um per net, and each SRAM's M5 straps are 0.216 um wide, so that every via of their stacks to M8 has two cuts. For static IR drop each 256 x 32 SRAM counts 2.0 mW and each 64 x 256 SRAM 4.5 mW, read every cycle. The limit is 3% per rail for this block's own drop. The chip's drop from bumps to the block's pins comes on top and is budgeted by the chip.

Clock tree
~~~~~~~~~~

``clk`` drives about 6,000 registers, 112 clock gates and the ten SRAM clock pins. The SRAMs hang on the register tree rather than on a separate macro tree, so that their clock arrives with the flops'. ``axi_clk`` has its own small tree from the south edge, balanced to the insertion delay of the ``clk`` tree, because a 200 ps difference would need about 150 ps of hold padding on every path between them. The mean insertion delays of the two trees must agree within 5% of the core period (46 ps) at SS and at FF. Skew at the port registers stays within 5% of the period of the mean arrival.

The tree stage builds both trees with the flow's tree builder and then balances them itself:

- The builder pads each clock gate's tree and the ungated register tree up to the latest of them with delay buffers, five of them ahead of the register tree alone. These come out.
- Every ``clk`` branch then meets one target, the mean arrival of the gated registers. A gate more than 30 ps late takes its clock from one level higher in the tree, at most twice. An early gate gets BUFx4 stages ahead of it (about 27 ps each at SS), and the register tree gets a chain of them ahead of its root.
- Each SRAM clock pin has a BUFx12 of its own beside it, fed from the net that feeds the nearest leaf buffer of the register tree.
- The ``axi_clk`` tree gets a chain of BUFx4 stages at its port, as many as bring its mean insertion to that of ``clk``.

Release 1.0 kept the builder's padding and padded the gated branches again up to it, which gave 427 ps of ``clk`` insertion at SS. Because two branches split near the root, the 5% OCV acts on nearly all of it on both sides of a hold check, so a shorter tree needs fewer hold buffers. The figures of the current release are in the integration notes.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind one wrapper. They cover the tower store groups, the MAC pipeline (idle 11 of 27 cycles), the weight staging register, the register file and the clusterer. The test enable is ``scan_en``. Every gate that covers flops with a reset has the reset in its enable, and control state stays on the ungated clock so that a synchronous reset always reaches it.

Scan and cell mix
~~~~~~~~~~~~~~~~~

The design is full scan. The flow maps flops to DFFHQN cells, swaps them to SDFH scan flops and stitches seven chains on ``clk`` and one on ``axi_clk`` after global placement. SDFH has only a QN output, so each chain inverts at every stage, and the shift simulation expects that.

Chains are ordered by clock branch. A branch is the set of flops behind one clock gate, or the flops on the ungated tree of a clock, so ``clk`` has 113 branches and ``axi_clk`` one. The stitch stage works as follows:

- The ``clk`` branches are sorted from west to east by the centroid of their flops, and the resulting run of 6,953 flops is cut into seven chains of 993 or 994 flops. A branch is split only where a chain ends, and its western flops go to the western chain.
- Within a chain the branches go down the western half by centroid and back up the eastern half, so that both ends lie near the scan ports on the north edge. Chains take the columns in the west-to-east order of their ``scan_in`` pins.
- Within a branch the flops are ordered by position in bands of alternating direction, about as many bands as the square root of the flop count, starting at the end nearest the previous branch. A two-opt pass then reverses any stretch whose reversal shortens the wire.
- The ``axi_clk`` chain holds the 112 flops of the AXI slave in one branch.

Each chain therefore holds every branch in one run, and it crosses from one branch to another only where a run ends. The stage writes the order to ``scan/chain_N.txt`` and the runs to ``scan/plan.tsv``, and the floorplan check in CI holds the placed design to both.

At every crossing a lock-up latch (``DLLx1_ASAP7_75t_L``, open while its clock is low) stands between the last flop of one run and the first flop of the next. Its clock is the net of the launching flop, so it sits on the launching branch. It passes the bit at the falling edge, which puts the capture half a period after the launch (462 ps in ``func``, 5 ns in ``shift``), and no skew between branches can break hold there. The latch adds no shift cycle and does not invert.

We chose latches rather than an order in which the capture branch is clocked earlier. In release 1.0 the gated branch means lay from 414 to 446 ps at SS, and the failing links between branches had a mean timed skew of 31.4 ps, which holds the 5% OCV on two clock paths that split near the root and the 8 ps uncertainty, against a bare link (clock-to-QN and wire) of 32.1 ps. An order pays off only where the capture branch is ahead by more than that OCV and uncertainty at both corners, while the tree stage works to bring the branch means together. The stitch also runs before the tree exists. The latches cost 112 cells of 0.219 um\ :sup:`2`, against 4,284 hold buffers on links across branches in release 1.0.

Ordering by branch lengthens the scan wire, because a branch can spread over half the block (a tower store group of 64 flops covers about 90 x 60 um). Summed over the links as Manhattan distance at global placement, the chains of release 1.1 take 38.9 mm, against 13.2 mm for the chains by position of release 1.0, and global route grew from 533 to 555 mm (runs ``release_1_0`` and ``release_1_1``).

Cells are LVT by default. SLVT may be used for at most 25% of the cells. The product stage is the one most likely to need it, which is why its depth is held to pairs of products.

Region mask ECO
---------------

Release 1.2 is release 1.1 with the region mask added by a functional ECO. The frozen RTL and the flow stay as they are, so ``make`` still builds the database of release 1.1, and the change is one scripted stage on that database (``eco/region_mask.tcl``). The RTL, model, testbench and case changes are the patch ``eco/region_mask.patch``, which ``make`` applies to a copy under ``build/eco/src``.

- The patched RTL is synthesized with the settings of the release flow. That netlist is the reference of the equivalence proof.
- The stage reads the final database of the scan enable hold ECO below (release 1.1's in release 1.2) with the parasitics that sign-off extracted from it. It adds the four flops of the table above and the gates that feed them, by hand and not by copying whole cones. The mask register's next state reuses the run bit's write enable and reset in the run bit's form (AO21 and NOR3). The context flops take the mask through an inverter, the window flop selects between them with the region buffer (AOI22), an OR gate adds the CONTROL decode, no SRAM read and the mask into the read data of bit 3, and an AND gate takes the window mask's QN into the pass flop. The flops are SDFH scan flops, as every other flop, and keep the RTL's register names.
- Each new flop takes its clock from the leaf net that clocks its register group (the run bit, the context and the window context), so the tree keeps its cells, places and sinks and no branch changes. Each new flop is linked into the scan chain that already holds its branch, next to its nearest flop of that branch, so the chain crosses no new branch and needs no new lock-up latch.
- The new gates load existing nets, and one of them starts the block's worst setup path: the region buffer's QN and the inverter after it drive the window read select (+9.8 ps at SS in release 1.1). The window flop's select is therefore taken from the buffer on the other branch of that QN net, with an inverter of its own. Taken from the QN net and the inverter, it cost that path 4.1 ps at placement.
- Flops are placed at their chain neighbour and gates at the mean of the cells that they connect to, then legalized with every other cell locked. Fillers are removed first and put back by the fill stage.
- Each new endpoint whose hold slack at placement is below 15 ps gets a hold buffer, the smallest that reaches 15 ps and keeps 30 ps of setup. The new nets carry no parasitics at that point, which makes hold read low, and the 15 ps also cover the wire that each clock leaf net gains.
- The nets whose pins changed lose their wires and are routed again by incremental global route, then detailed route. The detailed route runs with the clock tree's non-default rules taken off and puts them back afterwards. Read back from the database, those rules gave the router spacing markers on untouched tree nets all over the die, which it tore up to repair (run ``release_1_2``). The rules double the spacing only, so the tree's wires keep their shapes, but the ECO's new wires keep only the LEF's spacing to them. The release flow's repair, fill and final stages follow on the ECO's folder, so every path is timed again on extracted parasitics, and the hand-off views are written from the result.
- The ECO's own sign-off configuration keeps ports, pins, pin order, outline, placement and the clock tree frozen against its start and names every added and removed cell. Its targets are no cell moved, at most 200 cells added, at most 560 nets rerouted (1% of 55,946) and setup and hold slack of at least 5 ps at every corner in both modes.

Scan enable hold ECO
--------------------

``scan_en`` is timed in mode ``shift`` from release 1.3 on. Its minimum input delay of 0 counts from the mean clock arrival, and its input buffer beside the north pins drives a few scan enables directly, whose flops can be clocked some 55 ps after that mean. On release 1.1's routed database one of them missed hold by 15.4 ps at SS. An RVT swap of the input buffer gives 3 ps at FF, too little, so a scripted stage on that database (``eco/scan_en_hold.tcl``) adds delay cells:

- For each net of the scan enable tree with scan enables below 15 ps of hold at SS or FF, one HB delay cell goes in front of those loads, the smallest that lifts them all to 15 ps, at their centroid. Setup from ``scan_en`` has over 4 ns to spare.
- The cells are legalized with every other cell locked, and their nets are routed again as in the region mask ECO, whose route stage, and the release flow's repair, fill and final stages, follow in ``build/scan_en``.
- ``signoff/goldsinny_nnc.toml`` signs off the result, with ports, pins, pin order, outline, placement and clock tree frozen against release 1.1, and the region mask ECO starts from it.

Targets
-------

.. list-table::
   :header-rows: 1

   * - target
     - value
   * - core clock
     - 0.924 ns (1.082 GHz) at SS, 0.63 V, 100 C, with 5% OCV; hold also at FF
   * - uncertainty
     - 28 ps setup, 8 ps hold; 25 ps more between ``clk`` and ``axi_clk``
   * - port budgets
     - towers 425 ps input, decision 470 ps output, AXI 850 ps input and output
   * - latency
     - 32 cycles, at most 35, identical on every crossing
   * - throughput
     - one decision per crossing at 27-cycle spacing
   * - outline
     - 1.5:1 rectangle, 52% starting utilization
   * - layers
     - signals M1 to M7 with a third of M7 reserved, power M8 and M9
   * - cell mix
     - SLVT at most 25% of cells
   * - static IR drop
     - at most 3% per rail
