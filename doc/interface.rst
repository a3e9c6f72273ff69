Goldsinny-NNC interface
=======================

This note defines what is seen at the ports and registers of ``goldsinny_nnc``. It is written to be verified from. Cycle counts are in ``clk`` cycles unless stated otherwise.

Clocks and edges
----------------

``clk`` runs at 0.924 ns. ``axi_clk`` runs at 1.848 ns from the chip's divider, and every ``axi_clk`` rising edge coincides with a ``clk`` rising edge. We call those ``clk`` edges *even*. Inputs are sampled at rising edges, and every output comes from a register.

We number ``clk`` edges and call the cycle that starts at edge *n* cycle *n*. A value driven on an input during cycle *n* is sampled at edge *n+1*. A register loaded at edge *n* shows its value in cycle *n*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 7 6 10 59

   * - port
     - width
     - dir
     - clock
     - function
   * - ``clk``
     - 1
     - in
     -
     - core clock
   * - ``rst_n``
     - 1
     - in
     - clk
     - core reset, active low, synchronous; must stay low for at least two cycles
   * - ``axi_clk``
     - 1
     - in
     -
     - configuration clock, ``clk``/2, edges aligned with even ``clk`` edges
   * - ``axi_rst_n``
     - 1
     - in
     - axi_clk
     - AXI interface reset, active low, synchronous; low at one ``axi_clk`` edge is enough
   * - ``tower_frame``
     - 1
     - in
     - clk
     - first word of a crossing
   * - ``tower_valid``
     - 8
     - in
     - clk
     - lane word valid, lane *l* on bit *l*
   * - ``tower_code``
     - 64
     - in
     - clk
     - raw code, lane *l* on bits 8l+7:8l
   * - ``tower_sel``
     - 16
     - in
     - clk
     - table select, lane *l* on bits 2l+1:2l
   * - ``dec_result``
     - 48
     - out
     - clk
     - decision word, all zero when not valid
   * - ``s_axi_*``
     -
     -
     - axi_clk
     - AXI4-Lite slave: AW (``awaddr[15:0]``), W (``wdata[31:0]``, ``wstrb[3:0]``), B (``bresp[1:0]``), AR (``araddr[15:0]``), R (``rdata[31:0]``, ``rresp[1:0]``), each with VALID and READY; no PROT
   * - ``scan_en``
     - 1
     - in
     -
     - scan shift enable and clock-gate test enable; 0 in functional operation
   * - ``scan_in``
     - 8
     - in
     -
     - scan chain inputs; chains 0 to 6 on ``clk``, chain 7 on ``axi_clk``
   * - ``scan_out``
     - 8
     - out
     -
     - scan chain outputs; constant 0 in the RTL, driven by the chains after scan insertion

Tower input
-----------

A crossing is 25 consecutive cycles, frame cycles 0 to 24, with ``tower_frame`` high in frame cycle 0 only. The word on lane *l* in frame cycle *c* carries tower *t* = 8c + l. Tower *t* lies in layer t/100 (0 is EM, 1 is hadronic), row (t mod 100)/10 and column t mod 10 of the region's 10 x 10 grid. ``tower_code`` and ``tower_sel`` are read only in frame cycles of an accepted frame. A word whose ``tower_valid`` bit is low stores ET 0.

The lane's table word at address ``code`` holds four 8-bit tables, and ``sel`` picks one: ET = word[8 sel + 7 : 8 sel].

Frame rules:

- A ``tower_frame`` starts an accepted frame when the run bit is 1. When the run bit is 0 it is ignored, and so are the words that follow.
- A ``tower_frame`` in frame cycles 1 to 24 of an accepted frame cuts that frame, whatever the run bit. The cut frame gives no decision and sets STATUS bit 1. The ``tower_frame`` then starts a new accepted frame if the run bit is 1.
- An accepted frame whose frame cycle 24 carries no ``tower_frame`` is complete and gives exactly one decision. Clearing the run bit during a frame does not stop it.
- Complete frames may follow each other every 25 cycles or more. The nominal spacing is 27.
- The run bit, the weight set, the mask and both thresholds are sampled when a frame is accepted. A CONTROL or threshold write that the core performs at edge *A+2* (see below) applies to a ``tower_frame`` sampled at edge *A+2* or later, and not to one sampled at edge *A+1* or earlier.

Decision
--------

``dec_result`` shows each decision for exactly one cycle and is zero in every other cycle. When the last word of a complete frame is on the ports in cycle *n*, the decision is shown in cycle *n* + 32, on every crossing. This latency of 32 cycles is fixed.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - 47
     - valid
   * - 46
     - pass: score greater than the score threshold (signed), a maximum found and the frame taken with mask 0
   * - 45:26
     - score, 20-bit two's complement; 0 when no maximum was found
   * - 25:16
     - cluster ET, the 3 x 3 sum of EM + HAD around the maximum, saturated at 1023; 0 when no maximum was found
   * - 15:12
     - position, candidate index 0 to 8, or 15 when no maximum was found
   * - 11:0
     - crossing number

The crossing number of a frame is the number of cycles with ``tower_frame`` high that the core has seen since its reset ended, before this frame's own ``tower_frame``, modulo 4096. Every ``tower_frame`` counts, whether it starts an accepted frame, is ignored because run is 0, or cuts a frame. So all instances that leave reset together and see one ``tower_frame`` stream give each crossing the same number.

The computation of position, cluster ET and score is defined in the specification and by the reference model.

Resets
------

Both resets are synchronous and active low.

``rst_n`` is registered twice inside the core. A core cycle is a reset cycle when ``rst_n`` was low two cycles earlier. In a reset cycle the core clears its pipeline, its crossing counter and its register file (run bit 0). ``dec_result`` is registered, so it is 0 from the cycle after the first reset cycle. A decision due in the first reset cycle itself (cycle *r* + 2 when ``rst_n`` falls in cycle *r*) is still shown. A tower word is taken only in a cycle that is neither a reset cycle nor the one before a reset cycle, so after ``rst_n`` rises in cycle *r* the first word that can be taken is on the ports in cycle *r* + 2. SRAM contents are kept.

While the core is in reset, the AXI side closes. It answers every transfer that it has accepted and not yet answered with SLVERR at the ``axi_clk`` edge at which it closes, and keeps AWREADY, WREADY and ARREADY low. A write of which only the address or only the data was taken before that edge is answered SLVERR, and not performed, at the edge at which its other half is taken. It watches the ``rst_n`` port directly, so the ports close no later than the edge at which the core enters reset. They reopen at the first ``axi_clk`` edge that sees ``rst_n`` high, both core reset registers out of reset, and no core access pending. A table or weight write that was answered with SLVERR because of a core reset may or may not have been written to its SRAM.

``axi_rst_n`` alone clears the AXI side: VALID and READY outputs go low, held transfers are dropped without a response, and the request to the core falls. The core keeps running with its configuration. An access that the core has already started completes there, and its acknowledge is discarded. After ``axi_rst_n`` rises, READY outputs reopen at the first ``axi_clk`` edge at which no core access is pending. A dropped access is pending until the edge at which it would have been answered.

AXI4-Lite transfers
-------------------

AWREADY, WREADY and ARREADY are registered. Each is high while its channel holds no transfer and the interface is open. A channel is freed when the response of its transfer is accepted (B for AW and W, R for AR). So at most one write and one read are held, and a master that waits for READY before raising VALID sees no lost transfer.

One access at a time goes to the core. When the request path is free, a held write with both AW and W is sent first. Otherwise a held read is sent. A write and a read accepted on the same edge, or held together, are performed in that order, so a read of the address just written returns the new value. A write counts as held from the edge after its last handshake.

A transfer is sent at the first ``axi_clk`` edge after the one at which its last address or data handshake completed, or later if the request path is still busy with the previous access. The path is free again two ``clk`` edges after the previous response is shown. The access timing, with *A* the ``axi_clk`` edge at which the transfer is sent:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - clk edge
     - event
   * - A
     - request to the core rises
   * - A+1
     - core takes the request
   * - A+2
     - register read or write performed; reads and the run and idle checks take the values held before this edge; CONTROL, threshold and STATUS writes take effect
   * - A+3
     - SRAM access of a permitted table or weight access
   * - A+4
     - response on B or R of a register access, of a refused table or weight access and of an undecoded address; SRAM read data captured
   * - A+6
     - response on B or R of a permitted table or weight access, staging writes included

So a register access accepted at edge *T* with a free request path has *A* = *T* + 2 and its response at *T* + 6. Consecutive accesses are sent at least six ``clk`` edges apart.

Responses are OKAY (0), SLVERR (2) and DECERR (3). RDATA is 0 with an error. BRESP, RRESP and RDATA are 0 in every cycle in which their VALID is low.

Registers
---------

Addresses are byte addresses. Bits 1:0 of an address are ignored. Registers honour WSTRB byte by byte. A write with no strobe bit set changes nothing and answers OKAY, unless a row of Outcomes where requests meet refuses it. Those refusals hold whatever the strobes.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - address
     - contents
     - access
   * - 0x0000 CONTROL
     - bit 0 run, bits 2:1 weight set, bit 3 mask (release 1.2)
     - read and write
   * - 0x0004 STATUS
     - bit 0 busy, bit 1 frame cut seen, bit 2 rejected access seen
     - read; write 1 to clear bits 1 and 2
   * - 0x0008 SEED_THRESHOLD
     - bits 8:0, unsigned
     - read and write
   * - 0x000C SCORE_THRESHOLD
     - bits 19:0, two's complement
     - read and write
   * - 0x0100 + 4i, i < H
     - neuron i: bias (15:0, signed), shift (20:16), output weight (31:24, signed)
     - read any time; write with run 0 and idle
   * - 0x2000 + 0x400 l + 4a
     - lane l (0 to 7) table word a (0 to 255)
     - run 0 and idle; writes need WSTRB 0xF
   * - 0x4000 + 0x800 s + 0x20 w + 4q
     - weight SRAM s (0, 1), word w (0 to 63), slice q (0 to 7)
     - run 0 and idle; writes need WSTRB 0xF

Unused register bits read 0. H is 8 in this design, so neuron registers exist at 0x0100 to 0x011C. Every other address answers DECERR and has no effect.

Busy is 1 in cycles *F* + 1 to *D* of every accepted frame, where *F* is the edge that samples its ``tower_frame`` and *D* is the cycle in which its decision is shown, or to *C* for a frame cut by a ``tower_frame`` sampled at edge *C*. Idle means busy is 0.

A weight word is 256 bits. A write of slice q below 7 goes into slice q of a staging register, whatever s and w are. A write of slice 7 writes slice 7 with staging slices 0 to 6 into word w of SRAM s. The staging register is not reset, so a word is written as slices 0 to 7 in order. A read of slice q returns bits 32q+31:32q of word w of SRAM s. In word 16 x set + k, weight W[i][8k + j] of row i and column j sits in SRAM j/4 at bits 32i + 8(j mod 4) + 7 down to 32i + 8(j mod 4), so slice i of a word holds row i.

Region mask
-----------

From release 1.2, CONTROL bit 3 takes the block's region out of the trigger without stopping its data flow. The bit can be written at any time, with run 0 or 1 and busy or idle, in the same write as the run bit and the weight set. A core reset clears it, and an ``axi_rst_n`` reset alone keeps it, as it keeps the rest of the register file.

The mask is sampled with the weight set when a frame is accepted, that is with the values in force at the edge at which the frame's ``tower_frame`` is sampled, and stays with that frame until its decision is shown. A CONTROL write performed at edge *A+2* of its access therefore applies to a ``tower_frame`` sampled at edge *A+2* or later, and a later write changes only frames whose ``tower_frame`` comes after it. The decision of a frame taken with mask 1 has pass 0. Its valid bit, crossing number, position, cluster ET and score are those that the frame gives with mask 0, and it is shown 32 cycles after the frame's last word, as every decision is. Releases 1.0 and 1.1 have no mask: bit 3 reads 0 there and a write to it has no effect.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - AW, W and AR on one edge, any addresses
     - write first, then read; the read sees the write
   * - table, weight or neuron write with run 1 or busy
     - SLVERR, no change, STATUS bit 2 set
   * - table or weight read with run 1 or busy
     - SLVERR, RDATA 0, STATUS bit 2 set
   * - table or weight write with WSTRB other than 0xF
     - SLVERR, no change, STATUS bit 2 set
   * - undecoded address
     - DECERR, no change, STATUS unchanged
   * - STATUS write 1 on a flag in the same ``clk`` edge as its setting event
     - the flag stays 1; a cut whose ``tower_frame`` is sampled at edge *E* sets bit 1 at edge *E+1*, and a write performed at *A+2* clears at *A+2*
   * - CONTROL write and ``tower_frame`` near one edge
     - the new run bit, weight set and mask apply to a ``tower_frame`` sampled at edge *A+2* or later; a frame whose ``tower_frame`` is sampled at edge *A+1* keeps the old values
   * - CONTROL write of the mask while frames are in flight
     - each frame in flight keeps the mask that it was accepted with, whatever is written before its decision
   * - CONTROL write that clears run while the mask is 1
     - frames in flight go on with the mask that they were accepted with, and a ``tower_frame`` inside one of them still cuts it; a ``tower_frame`` outside a frame is ignored; the mask stays 1 until it is written or the core is reset
   * - ``tower_frame`` inside an accepted frame
     - frame cut, STATUS bit 1 set, new frame accepted only if run is 1, crossing number counted; the cut frame gives no decision whatever its mask, and the new frame takes the mask in force at the edge at which the cutting ``tower_frame`` is sampled
   * - ``tower_frame`` with run 0 outside a frame
     - ignored, crossing number counted
   * - ``rst_n`` low during an AXI transfer
     - SLVERR for every accepted, unanswered transfer; READY low until the core has left reset
   * - ``rst_n`` low with frames in flight and the mask 1
     - the mask register is 0 from the first reset cycle on, so frames accepted after the reset are unmasked until the mask is written; decisions around the reset follow the Resets section
   * - ``axi_rst_n`` low during an access
     - transfer dropped, no response; a core access already started completes, including an SRAM write and a CONTROL write of the mask
   * - ``axi_rst_n`` low with frames in flight
     - the core goes on; every frame keeps its mask and the mask register keeps its value
   * - first access after ``rst_n`` ends
     - accepted once READY reopens; registers read their reset values, CONTROL reads 0 (mask 0)
   * - first access after ``axi_rst_n`` ends
     - accepted once READY reopens; the configuration is unchanged, the mask included
