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

Region mask ECO
---------------

The change of release 1.2 (the region mask, CONTROL bit 3, added by ECO to the routed database of release 1.1) was given, before its patch was assembled, to a reviewer who had no part in it, with the requirements, the changed interface rows and the ECO plan (specification, Region mask and Region mask ECO). The reviewer worked cases by hand through the plan, the frozen RTL, the model, the flow's ECO stage, the scan scripts and the sign-off tool's notes on frozen checks. Nothing was simulated in the review. The findings and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - high
     - Rerouting changed nets on this design has failed before: in run ``route_3`` a detailed route of 194 nets stopped with DRT-1231, and destroying those nets' wires too gave 811,240 markers. The known recovery reroutes every net, against a limit of 560.
     - Few and short new nets: the new gates reuse existing nets next to them, and only nets whose pins changed lose their wires. The stage counts the rerouted nets and the router's markers, and sign-off's ``nets_rerouted`` is a goal of the ECO's configuration.
     - ECO stage log and run record ``release_1_2``; ``frozen`` figure ``nets_rerouted`` and goal
   * - M2
     - medium
     - The four new flops are new sinks of the clock tree, so the ``frozen`` check fails its ``clock_tree`` item with the plan's ``keep`` list.
     - The four flops are named under ``[frozen] except`` with their reason. No other tree item may change.
     - ``frozen`` check of ``goldsinny_nnc_mask``
   * - M3
     - medium
     - The ECO's goal is +5 ps of hold, while the integration notes leave the top 6 ps and release 1.1 signed off at +6.4 ps at FF.
     - The goal stays at the +5 ps that the change request sets. The ECO's hold buffers aim at 15 ps on the new paths, and the flow's repair stage, which runs on the ECO's database too, aims at 6 ps everywhere. The integration notes give the measured figure.
     - slack goals of ``goldsinny_nnc_mask``; run record ``release_1_2``
   * - M4
     - medium
     - The new gates load existing nets. ``region_buffer`` also drives the window read, the block's worst setup path (+9.8 ps at SS), and the reset and write data nets reach the register file and the table SRAMs.
     - Every path, not only the new ones, is timed after the change, at SS and FF in both modes, by the flow's repair stage and by sign-off.
     - ``slack`` check of ``goldsinny_nnc_mask``; run record ``release_1_2`` (setup and hold before and after)
   * - M5
     - medium
     - The ECO writes no chain files, so the scan shift check stops on the ECO's database, and a chain that gains a flop changes length and output polarity.
     - The ECO stage writes ``scan/chain_N.txt`` and ``scan/plan.tsv`` beside its database, each new flop after its neighbour. The integration notes give the new lengths.
     - ``make scan-shift`` and the floorplan check on the ECO's database
   * - M6
     - low
     - A new flop inserted just ahead of a lock-up latch on another leaf net than the latch's can break hold into the latch in shift.
     - A new flop takes the leaf clock net of the flop that it follows, so a latch after it stays on the launching leaf.
     - floorplan check of the chains on the ECO's database; ``hold`` in ``shift``
   * - M7
     - low
     - The plan counted ``result[46]`` among the new flops and left the region buffer select and the reset term out of the gate list. A window flop wired from one context only lets a masked frame in the other buffer pass.
     - The register table marks ``result[46]`` and ``ack_rdata[3]`` as existing, and the gate list names the select (AOI22) and the reset term.
     - ``equiv`` against the resynthesized patched RTL; bench run ``mask`` (masked frames in both buffers)
   * - M8
     - medium
     - The note defined acceptance at two edges, so a cut sampled at *A+1* against a mask write performed at *A+2* had two readings.
     - The mask section, the cut row and the specification now speak of the edge at which the ``tower_frame`` is sampled.
     - bench run ``mask`` (writes landing at *A+1* and *A+2* of frame starts, a cut while masked)
   * - M9
     - medium
     - The row for clearing run while masked said that later ``tower_frame`` cycles are ignored, while a ``tower_frame`` inside a frame cuts it whatever the run bit.
     - The row is reworded: frames in flight go on unless cut, a ``tower_frame`` outside a frame is ignored, and the mask stays until written or a core reset.
     - bench run ``mask`` (run cleared while masked)
   * - M10
     - medium
     - The Resets section said that ``dec_result`` is 0 in a reset cycle, but a decision due in the first reset cycle (*r* + 2) is still shown, because ``dec_result`` is registered. This is true of release 1.1 too.
     - The Resets section now says so, and the mask row refers to it.
     - not covered: the model refuses a decision due in the first reset cycle, so no case holds one
   * - M11
     - low
     - The specification's Frame context still named an output context at cycle 28 that the RTL does not have.
     - The paragraph now names the window context, loaded at edge 9 and held to the next window's edge 9.
     - the patch (no output context flop) and ``equiv``
   * - M12
     - low
     - The ECO's configuration did not say which ``design.json`` it reads. With the frozen one, ``rtl``, ``bench`` and ``gatesim`` check release 1.1.
     - ``goldsinny_nnc_mask`` reads ``build/eco/src/design.json``, which the patch writes with the patched RTL and bench and the runs ``mask`` and ``mask_resets``.
     - ``design``, ``bench``, ``gatesim`` and ``rtl`` of ``goldsinny_nnc_mask``
