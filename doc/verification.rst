Goldsinny-NNC verification
==========================

The block is verified against a bit-exact Python model of the specification and the interface note (``model/goldsinny_nnc.py``). The model works at the ports, cycle by cycle. It covers the lanes and tables, the store, the clusterer, the MAC array, the output layer, the frame, run, cut and context rules, crossing numbers, the register file with its SLVERR and DECERR rules, and both resets. It refuses to read an SRAM word or a staging slice that was never written, so every case programs what it uses.

Cases
-----

``model/generate_cases.py`` writes the bench's inputs and expected outputs to ``tests/cases/``. Each file says that it is generated. The generator runs the model together with a copy of the bench's AXI master, so the expected handshake and response cycles match the bench. It recomputes every decision a second way and checks that each scenario reaches its intended outcome. ``python3 model/generate_cases.py --check`` regenerates into a temporary folder and compares byte for byte. It was seen to fail on a corrupted score, a wrong intended position, an unwritten table word and a stale case file.

Testbench
---------

``tb/goldsinny_nnc_tb.sv`` instantiates the block with its default H and replays one case per run. It drives inputs at the falling edge of ``clk`` and checks every output in every cycle after reset:

- ``dec_result`` is zero except in the expected cycle, where it equals the model's word, and the latency is 32 on every crossing.
- Every BRESP, RRESP and RDATA, and that they are 0 while their VALID is low.
- READY follows the channel state, including the closing and reopening edges around both resets.
- AXI outputs change only on ``axi_clk`` edges, and a response is never withdrawn before its READY.

A watchdog ends a run that stops making progress. ``scan_out`` is not checked, because after scan insertion it carries the chains and its functional value is not defined.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - contents
   * - ``workload``
     - 110 crossings every 27 cycles with random towers and clusters. Prints the latency figures, cycles per decision and the window used for power.
   * - ``context``
     - weight-set and threshold changes between frames at 25 and 27 cycles (R1), CONTROL and threshold writes on the edges around a ``tower_frame``, run cleared mid-frame followed by an early ``tower_frame`` with run 0 (R4)
   * - ``cuts``
     - spacings of 25, 26, 27, 33, 60 and 100 cycles (R2), cuts at frame cycles 1, 2, 12, 23 and 24, back-to-back ``tower_frame``, crossing numbers and their wrap (R3, S1), ``tower_valid`` gaps
   * - ``status``
     - every STATUS bit set and cleared (R5), a write-1-to-clear on the edge of a frame cut and one edge either side (R6, S4), SLVERR while running and while busy, partial WSTRB on tables and weights
   * - ``registers``
     - every field and byte strobe, undecoded addresses, table and weight read-back, the staging register, AW, W and AR on one edge to one SRAM and one address (R9), back-pressure on B and R
   * - ``cluster``
     - the maximum at each of the nine positions, ties in every direction and between non-neighbours, no maximum, seed threshold edges, cluster ET saturation
   * - ``arithmetic``
     - all ETs 255, weights of -128 and 127, accumulators at their bounds, shifts 0 to 31, hidden saturation, score extremes and threshold edges
   * - ``core_reset``
     - ``rst_n`` alone during traffic with run set and a write and a read in flight (R7, R8), a two-cycle reset from an odd edge, a table write in flight, the first access and the first tower word after reset
   * - ``axi_reset``
     - ``axi_rst_n`` alone while decisions continue, transfers dropped before and after the core takes them, a new write in the first cycle after reset while a dropped SRAM write is pending (S3)

Results
-------

All figures below are from ``signoff run signoff/goldsinny_nnc.toml --only lock,design,bench`` and ``--only coverage,mutants`` on commit 665c5e0, repeated with the same results on commit 1ee91e8 after the window read change in control.

- All nine runs pass in 40 s of wall time. Latency is 32 cycles on every crossing, and the workload gives 27 cycles per decision.
- Coverage is 100% of 401 lines and 100% of 117 branches.
- Mutants: 28 of 30 caught over all modules (two others proved equivalent) and 19 of 20 in control logic (one set aside by rule).

Survivors
---------

Each survivor was worked through by hand. None can change an output under any input sequence, so no test can catch it:

- A clock pin inverted at the clusterer's argmax clock gate. The stage then loads half a cycle early from registers that have already settled, which only zero-delay simulation could tell apart from the design, and it cannot.
- The write enable of store group 20 of buffer 1 stuck at 1, alone or with its buffer term. The extra write lands at edge 25 or later after the frame's last word, while the frame's last window read is at edge 24. Complete frames cannot come closer than 25 cycles, because a frame is 25 cycles long.

On the synthesized netlist (run ``gatesim_synth``) all nine runs pass from three random starts and from all ones, and on the synthesized and the final netlist of runs ``route_4``, ``route_5``, ``route_6`` and ``release_1_0`` in the ``gatesim`` check of ``signoff run`` (18 of 18 items in each), with 32 cycles on every crossing. The scan shift simulation and the four-state reset run are the project's own checks (``make own-checks``).

Fixed latency
-------------

The latency must stay at its RTL value on every crossing of the sustained workload, on the RTL and on the netlists. In the release run ``release_1_0`` the workload run (110 crossings at 27-cycle spacing) held 32 cycles from the last tower word to decision valid on every crossing:

- on the RTL, in the ``bench`` check (``bench_latency_min_cycles`` and ``bench_latency_max_cycles`` both 32, ``latency_spread_cycles`` 0)
- on the synthesized netlist and on the final netlist, in the ``gatesim`` check, each from four starts (three random starts and all ones), where the bench compares every decision word and its cycle with the model's

Region mask (release 1.2)
-------------------------

The region mask comes with release 1.2 as a patch to a copy of the sources (``eco/region_mask.patch``), so the locked testbench and cases stay as they are, and the ECO's sign-off configuration (``signoff/goldsinny_nnc_mask.toml``) reads the patched copy. The model's change, the new cases and the new bench checks were written from the interface note, by someone other than the author of the RTL change, and run against the patched RTL.

- The model keeps CONTROL bit 3, clears it on a core reset, keeps it through ``axi_rst_n``, samples it with the weight set when a frame is accepted and forces pass to 0 for a masked frame. The generator's second, independent computation of each decision applies the mask too.
- Run ``mask`` is the sustained workload at 27-cycle spacing with 16 CONTROL writes that toggle the mask, some also changing the weight set. Their performed edge lands so that the next ``tower_frame`` is sampled at *A+0*, *A+1*, *A+2* and *A+3* of the access, and the frames on either side of each write pass when unmasked, so bit 46 visibly changes. The run ends with a cut while masked, cuts across a mask change in both directions and run cleared while masked. 29 of its 69 decisions are masked.
- Run ``mask_resets`` holds ``rst_n`` low twice and ``axi_rst_n`` low twice with masked frames in flight, and reads and writes CONTROL in the first cycle after each reset ends. 13 of its 44 decisions are masked.
- The bench keeps its own copy of CONTROL from the responses that it sees, checks every CONTROL read against it, checks that every frame taken with the mask has pass 0, and checks in every run that each complete frame gives exactly one decision 32 cycles after its last word and that ``dec_result`` is 0 in every other cycle.
- The bench reads its cases from ``+cases=DIR`` (default ``tests/cases``), and an unreadable case now ends the run on BENCH FAIL.
- The CONTROL read-back of run ``registers`` now expects bit 3 (0xF for a write of 0xFFFFFFFF, 0xA for 0xAAAAAAAA), so the patch changes that case file. Every other existing case regenerates byte for byte.
- The four-state reset harness of the copy also watches the mask register.

Three broken copies of the patched RTL were each caught by the new runs: the decision using the live mask instead of the frame's, the mask not cleared by ``rst_n``, and the mask sampled one cycle late. The results of ``goldsinny_nnc_mask`` on the patched RTL, from ``--only lock,design,bench`` and ``--only coverage,mutants``: all eleven runs pass, coverage is 100% of 406 lines and 100% of 119 branches, and the mutants are 28 of 30 caught over all modules and 19 of 20 in control logic, with the same two survivors as above. None of the 50 drawn mutants lies in the mask logic itself, which the broken copies above and ``equiv`` cover instead.
