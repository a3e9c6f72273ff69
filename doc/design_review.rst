Goldsinny-NNC design review
===========================

The plan was reviewed before design work by reviewers who had not written it and had only the requirements and the plan. Each finding below came with a failing case worked through the plan. A second set of cases (S1 to S4) was raised later against the plan and the requirements, and S5 and S6 come from the hold repair table of run ``release_1_0``. Rows that name a later run are not covered yet. The fix of each is in the specification and the interface note. The last column names the bench run (``+test=NAME`` of the top-level testbench) or run record that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Configuration sampled once at frame start is overwritten by the next frame while its crossing is in flight. A weight-set change between frames N and N+1 makes N read the wrong words, and at 25-cycle spacing frame N+2 replaces N's score threshold before N's compare.
     - A frame context (buffer, weight set, thresholds, crossing number) per store buffer, passed to a window context and an output context. No stage reads a live register.
     - ``context``
   * - R2
     - medium
     - A window read from "the buffer not being written" reads frame N-1 at 60-cycle spacing.
     - The clusterer and the window read use the buffer named in the frame context.
     - ``cuts``
   * - R3
     - medium
     - Counting frames "accepted since reset" gives a restarted frame an ambiguous number.
     - Superseded by S1: the crossing number counts every ``tower_frame`` since core reset.
     - ``cuts``
   * - R4
     - medium
     - A ``tower_frame`` during a frame with run 0 either cuts the frame or splices the next crossing into it.
     - Any ``tower_frame`` inside an accepted frame cuts it. The new frame is accepted only with run 1.
     - ``context``
   * - R5
     - medium
     - STATUS is listed read-only but has a write-1-to-clear flag, and the rejected-write flag has no clear.
     - Busy at bit 0, frame cut at bit 1, rejected access at bit 2. Bits 1 and 2 clear on a write of 1.
     - ``status``
   * - R6
     - high
     - A request held for one ``axi_clk`` cycle is seen by two ``clk`` edges, so a write-1-to-clear runs twice. A response held for one core cycle falls between two ``axi_clk`` edges.
     - Four-phase request and acknowledge, one access in flight.
     - ``status``, ``registers``
   * - R7
     - high
     - A register file gate that opens only on a write keeps run at 1 through a core reset, and run is unknown in four-state simulation.
     - Reset in every gate enable that covers reset flops. Control state on the ungated clock.
     - ``core_reset``; four-state Icarus run on the synthesized netlist after reset (``make reset-xcheck``, part of ``make signoff``; passed on the frozen RTL's netlist, run records ``route_3`` to ``route_6`` and ``release_1_0``)
   * - R8
     - medium
     - A registered READY completes a handshake after the core entered reset, and a one-cycle ``rst_n`` is never seen by ``axi_clk``.
     - Core reset through two registers while the AXI side watches ``rst_n``. ``rst_n`` low for two cycles at least. Transfers caught by the reset complete with SLVERR.
     - ``core_reset``
   * - R9
     - medium
     - A write and a read to one table SRAM accepted on one edge meet on its single address port.
     - One access at a time, write first.
     - ``registers``
   * - R10
     - high
     - The product stage with a central ET register, a 150 um broadcast and four products reduced in one cycle needs about 1,000 ps against 896 ps.
     - ET and weight registers beside each MAC half. Pairs of products in one cycle, pair sums and accumulator in the next.
     - run record ``place_h8`` (placed slack per MAC stage at SS); routed slack from sign-off, in both modes at SS and FF, in run records ``route_5``, ``route_6`` and ``release_1_0`` (setup +8.6 ps at SS in ``release_1_0``, on a path from the control counter into the tower store, not in the MAC array)
   * - R11
     - medium
     - A third cut of M7 on top of the platform's adjustment leaves 28% of M7, and the stock LEF hides every free track from the top.
     - Blockage stripes only. The LEF's M7 obstruction is cut at the stripes and read back.
     - floorplan check in CI; M7 check (``make check-m7``) of the routed database and of the hand-off LEF read back, in run records ``route_4`` to ``route_6`` and ``release_1_0``; each own check is also seen to fail on a planted fault (sign-off faults check, ``release_1_0``)
   * - R12
     - medium
     - An outline sized from the first synthesis reads 53.4% after scan flops and taps.
     - Size the core for cells, scan growth, taps and macros at 52%.
     - floorplan check of utilization on the placed design in CI; outline frozen at RTL freeze (specification, Floorplan)
   * - R13
     - medium
     - An ``axi_clk`` tree 200 ps shorter than the ``clk`` tree needs about 150 ps of hold padding on every path between them.
     - Balance the ``axi_clk`` tree to the ``clk`` tree's insertion delay.
     - run records ``cts_3`` and ``route_3`` (insertion delays of both trees, cross-clock hold before and after repair); run record ``route_4`` (routed and extracted, the ``clk`` tree came out 27 ps faster than built and the trees 50 ps apart at SS; the ECO's delay-chain swaps and the own clock report); run record ``route_5`` (from an empty build folder: sign-off port skew 40.0 ps against 46.2, own clock report ``axi_clk`` - ``clk`` +32.5 ps at SS and +25.1 ps at FF after the ECO); run record ``route_6`` (port skew 39.5 ps, own clock report +33.3 ps at SS and +25.9 ps at FF); run record ``release_1_0`` (port skew 39.7 ps, own clock report +32.5 ps at SS and +25.2 ps at FF)
   * - S1
     - medium
     - Instances whose run bits were set at different times, or that saw a late frame start, label one crossing with different numbers at the global merger.
     - The crossing number counts every ``tower_frame`` seen since core reset, accepted, ignored or cutting.
     - ``cuts``
   * - S2
     - medium
     - With no skew budget between the ``clk`` and ``axi_clk`` pins, 30 ps of chip skew turns a request path padded to zero hold slack into a 22 ps hold miss that neither block nor top timing sees.
     - 25 ps port skew budget, added to setup and hold uncertainty between the clocks, stated for the top in the integration notes.
     - ``func`` constraints, checked by ``signoff run --early`` in CI
   * - S3
     - medium
     - After ``axi_rst_n`` alone, the late acknowledge of a dropped access is taken for a new write's, which the core never performs.
     - The core shows an access level from request to the end of its acknowledge, and the AXI side keeps READY low after its reset until that level is low.
     - ``axi_reset``
   * - S4
     - low
     - A frame cut on the same edge as the write-1-to-clear of its flag has no defined outcome, and the cut can go unreported.
     - The setting event wins and the flag stays 1.
     - ``status``
   * - S5
     - medium
     - Stitched by location, a chain links neighbouring flops behind different clock gates. Their branches split near the root and arrive up to 31 ps apart at SS, so a link with no logic (about 32 ps) fails hold. In run ``release_1_0`` 4,284 of the 5,276 hold buffers of the tree stage sat on such links, and all of them toggle in function mode.
     - Each chain takes whole clock branches, with a lock-up latch clocked by the launching branch at every crossing (specification, Scan and cell mix).
     - floorplan check in CI (one run per branch, the planned crossings, a latch at each) and its fault ``scan_branches_interleaved``; scan shift simulation through the latches; run record ``release_1_1`` (hold by class)
   * - S6
     - medium
     - The tree builder padded every gate tree and the register tree up to the latest of them, and the flow padded the gated branches again, for 427 ps of ``clk`` insertion at SS in a 200 x 134 um block. The 5% OCV acts on almost all of it in every hold check between branches and between the clocks.
     - The builder's delay buffers come out, and every branch meets the mean of the gated registers (specification, Clock tree).
     - run record ``release_1_1`` (insertion, branch spread and hold table before and after)
