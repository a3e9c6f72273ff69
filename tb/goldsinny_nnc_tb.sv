module goldsinny_nnc_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LATENCY = 32;
    localparam int CHECK_START = 4;
    localparam int REOPEN_WINDOW = 16;
    localparam int TX_TIMEOUT = 400;
    localparam int MAX_ERRORS = 10;
    localparam int STREAM_SIZE = 16384;
    localparam int OP_SIZE = 4096;
    localparam int DECISION_SIZE = 2048;

    localparam int KIND_WRITE = 1;
    localparam int KIND_READ = 2;
    localparam int KIND_BOTH = 3;
    localparam int KIND_TABLES = 4;
    localparam int KIND_WEIGHTS = 5;
    localparam int KIND_END = 15;

    localparam int LATENCY_ANY = 0;
    localparam int LATENCY_SHORT = 255;
    localparam int LATENCY_OPEN = 254;

    // PORTS
    logic        clk;
    logic        rst_n;
    logic        axi_clk;
    logic        axi_rst_n;
    logic        tower_frame;
    logic [7:0]  tower_valid;
    logic [63:0] tower_code;
    logic [15:0] tower_sel;
    logic [47:0] dec_result;
    logic [15:0] s_axi_awaddr;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [15:0] s_axi_araddr;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    goldsinny_nnc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .axi_clk       (axi_clk),
        .axi_rst_n     (axi_rst_n),
        .tower_frame   (tower_frame),
        .tower_valid   (tower_valid),
        .tower_code    (tower_code),
        .tower_sel     (tower_sel),
        .dec_result    (dec_result),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // CASE FILES
    logic [111:0] stream [STREAM_SIZE];
    logic [255:0] ops [OP_SIZE];
    logic [111:0] decisions [DECISION_SIZE];
    logic [31:0]  tables [2048];
    logic [31:0]  weights [1024];

    string test;
    real   period_ns;
    int    cycle;
    int    errors;
    int    run_cycles;
    bit    finished;
    bit    running;

    // stream position
    int          stream_index;
    int          stream_left;
    logic [111:0] stream_word;

    // reset tracking for the READY windows
    int  core_low_from;
    int  core_high_from;
    int  axi_low_from;
    int  axi_high_from;
    int  last_held;                 // last cycle with a transfer accepted and unanswered

    // outputs seen in the previous cycle and inputs driven in it
    logic seen_awready;
    logic seen_wready;
    logic seen_arready;
    logic seen_bvalid;
    logic [1:0] seen_bresp;
    logic seen_rvalid;
    logic [1:0] seen_rresp;
    logic [31:0] seen_rdata;
    logic drove_bready;
    logic drove_rready;

    // decisions
    int  decision_count;
    int  decision_index;
    int  latency_min;
    int  latency_max;
    int  first_decision;
    int  last_decision;
    int  shown;
    int  first_frame;

    // MASTER STATE
    int   op_count;
    int   op_index;
    bit   tx_active;
    int   tx_op;
    bit   tx_write;
    bit   tx_read;
    logic [15:0] tx_awaddr;
    logic [31:0] tx_wdata;
    logic [3:0]  tx_wstrb;
    logic [15:0] tx_araddr;
    int   tx_start;
    int   tx_aw_at;
    int   tx_w_at;
    int   tx_ar_at;
    int   tx_bready_delay;
    int   tx_rready_delay;
    bit   tx_aw_up;
    bit   tx_w_up;
    bit   tx_ar_up;
    int   tx_hs_aw;
    int   tx_hs_w;
    int   tx_hs_ar;
    int   tx_b_seen;
    int   tx_r_seen;
    bit   tx_b_done;
    bit   tx_r_done;
    bit   tx_exact;
    bit   tx_dropped;
    bit   tx_read_tolerant;
    bit   tx_check;
    logic [1:0]  tx_exp_bresp;
    logic [1:0]  tx_exp_rresp;
    logic [31:0] tx_exp_rdata;
    int   tx_b_rule;
    int   tx_r_rule;

    // programming state
    bit   program_active;
    int   program_op;
    int   program_kind;
    int   program_next;
    int   program_low;
    int   program_high;
    logic [7:0] program_lanes;
    int   program_set;

    // REPORTING
    function automatic void fail(string message);
        $display("BENCH FAIL cycle %0d (test %s): %s", cycle, test, message);
        errors++;
    endfunction

    function automatic int op_issue(int index);
        return int'(ops[index][255:224]);
    endfunction

    function automatic bit latency_ok(int rule, int latency);
        if (rule == LATENCY_ANY) begin
            return latency >= 4 && latency <= 64;
        end
        if (rule == LATENCY_SHORT) begin
            return latency == 6 || latency == 8;
        end
        if (rule == LATENCY_OPEN) begin
            return latency >= 0 && latency <= 64;
        end
        return latency == rule;
    endfunction

    // PROGRAMMING SEQUENCES
    function automatic bit program_step();
        int lane;
        int code;
        int sram;
        int word;
        int slice;
        if (program_kind == KIND_TABLES) begin
            while (program_next < 2048) begin
                lane = program_next / 256;
                code = program_next % 256;
                program_next++;
                if (program_lanes[lane] && code >= program_low && code <= program_high) begin
                    tx_awaddr = 16'h2000 + 16'(lane * 'h400) + 16'(code * 4);
                    tx_wdata = tables[lane * 256 + code];
                    tx_b_rule = 8;
                    return 1'b1;
                end
            end
            return 1'b0;
        end
        if (program_next >= 256) begin
            return 1'b0;
        end
        sram = program_next / 128;
        word = 16 * program_set + (program_next / 8) % 16;
        slice = program_next % 8;
        program_next++;
        tx_awaddr = 16'h4000 + 16'(sram * 'h800) + 16'(word * 'h20) + 16'(slice * 4);
        tx_wdata = weights[sram * 512 + word * 8 + slice];
        tx_b_rule = slice == 7 ? 8 : LATENCY_SHORT;
        return 1'b1;
    endfunction

    function automatic void begin_tx(int start);
        tx_active = 1'b1;
        tx_start = start;
        tx_aw_up = 1'b0;
        tx_w_up = 1'b0;
        tx_ar_up = 1'b0;
        tx_hs_aw = -1;
        tx_hs_w = -1;
        tx_hs_ar = -1;
        tx_b_seen = -1;
        tx_r_seen = -1;
        tx_b_done = 1'b0;
        tx_r_done = 1'b0;
    endfunction

    function automatic bit next_tx(int now);
        logic [255:0] op;
        if (program_active) begin
            if (program_step()) begin
                begin_tx(now);
                tx_op = program_op;
                tx_write = 1'b1;
                tx_read = 1'b0;
                tx_wstrb = 4'hf;
                tx_aw_at = now;
                tx_w_at = now;
                tx_ar_at = now;
                tx_bready_delay = 0;
                tx_rready_delay = 0;
                tx_exact = 1'b1;
                tx_dropped = 1'b0;
                tx_read_tolerant = 1'b0;
                tx_check = 1'b1;
                tx_exp_bresp = 2'd0;
                return 1'b1;
            end
            program_active = 1'b0;
        end
        if (op_index >= op_count || op_issue(op_index) > now) begin
            return 1'b0;
        end
        op = ops[op_index];
        op_index++;
        if (op[223:220] == 4'(KIND_TABLES) || op[223:220] == 4'(KIND_WEIGHTS)) begin
            program_active = 1'b1;
            program_op = op_index - 1;
            program_kind = int'(op[223:220]);
            program_next = 0;
            program_low = int'(op[207:200]);
            program_high = int'(op[215:208]);
            program_lanes = op[175:168];
            program_set = int'(op[169:168]);
            return next_tx(now);
        end
        begin_tx(now);
        tx_op = op_index - 1;
        tx_write = op[223:220] == 4'(KIND_WRITE) || op[223:220] == 4'(KIND_BOTH);
        tx_read = op[223:220] == 4'(KIND_READ) || op[223:220] == 4'(KIND_BOTH);
        tx_exact = op[216];
        tx_dropped = op[217];
        tx_read_tolerant = op[218];
        tx_check = !op[217];
        tx_awaddr = op[215:200];
        tx_wdata = op[199:168];
        tx_wstrb = op[167:164];
        tx_araddr = op[163:148];
        tx_exp_bresp = op[147:146];
        tx_exp_rresp = op[145:144];
        tx_exp_rdata = op[143:112];
        tx_b_rule = int'(op[111:104]);
        tx_r_rule = int'(op[103:96]);
        tx_aw_at = now + 2 * int'(op[95:92]);
        tx_w_at = now + 2 * int'(op[91:88]);
        tx_ar_at = now + 2 * int'(op[87:84]);
        tx_bready_delay = int'(op[83:80]);
        tx_rready_delay = int'(op[79:76]);
        if (tx_exact && now != op_issue(tx_op)) begin
            fail($sformatf("op %0d issued for cycle %0d started late", tx_op, op_issue(tx_op)));
        end
        return 1'b1;
    endfunction

    function automatic void end_tx();
        string name;
        name = $sformatf("op %0d (addr %h/%h)", tx_op, tx_awaddr, tx_araddr);
        if (tx_exact) begin
            if (tx_write && (tx_hs_aw != tx_aw_at + 2 || tx_hs_w != tx_w_at + 2)) begin
                fail($sformatf("%s: AW/W taken at %0d/%0d, expected %0d/%0d", name, tx_hs_aw, tx_hs_w,
                               tx_aw_at + 2, tx_w_at + 2));
            end
            if (tx_read && !tx_read_tolerant && tx_hs_ar != tx_ar_at + 2) begin
                fail($sformatf("%s: AR taken at %0d, expected %0d", name, tx_hs_ar, tx_ar_at + 2));
            end
        end
        tx_active = 1'b0;
    endfunction

    // MASTER, at the falling edge after each axi_clk edge
    task automatic master_step(logic axi_open_now);
        bit hold_b;
        bit hold_r;
        if (axi_rst_n == 1'b0) begin
            if (tx_active) begin
                if (!tx_dropped) begin
                    fail($sformatf("op %0d cut by axi_rst_n without being marked as dropped", tx_op));
                end
                tx_active = 1'b0;
            end
            if (program_active) begin
                fail("programming cut by axi_rst_n");
                program_active = 1'b0;
            end
            s_axi_awvalid = 1'b0;
            s_axi_awaddr = '0;
            s_axi_wvalid = 1'b0;
            s_axi_wdata = '0;
            s_axi_wstrb = '0;
            s_axi_arvalid = 1'b0;
            s_axi_araddr = '0;
            s_axi_bready = 1'b1;
            s_axi_rready = 1'b1;
        end
        if (tx_active) begin
            if (s_axi_awvalid && seen_awready) begin
                tx_hs_aw = cycle;
                s_axi_awvalid = 1'b0;
                s_axi_awaddr = '0;
            end
            if (s_axi_wvalid && seen_wready) begin
                tx_hs_w = cycle;
                s_axi_wvalid = 1'b0;
                s_axi_wdata = '0;
                s_axi_wstrb = '0;
            end
            if (s_axi_arvalid && seen_arready) begin
                tx_hs_ar = cycle;
                s_axi_arvalid = 1'b0;
                s_axi_araddr = '0;
            end
            if (s_axi_bready && seen_bvalid && tx_b_seen >= 0) begin
                tx_b_done = 1'b1;
            end
            if (s_axi_rready && seen_rvalid && tx_r_seen >= 0) begin
                tx_r_done = 1'b1;
            end
            if ((!tx_write || tx_b_done) && (!tx_read || tx_r_done)) begin
                end_tx();
            end
        end
        if (!tx_active && axi_open_now) begin
            void'(next_tx(cycle));
        end
        if (tx_active) begin
            if (tx_write && !tx_aw_up && cycle >= tx_aw_at) begin
                s_axi_awvalid = 1'b1;
                s_axi_awaddr = tx_awaddr;
                tx_aw_up = 1'b1;
            end
            if (tx_write && !tx_w_up && cycle >= tx_w_at) begin
                s_axi_wvalid = 1'b1;
                s_axi_wdata = tx_wdata;
                s_axi_wstrb = tx_wstrb;
                tx_w_up = 1'b1;
            end
            if (tx_read && !tx_ar_up && cycle >= tx_ar_at) begin
                s_axi_arvalid = 1'b1;
                s_axi_araddr = tx_araddr;
                tx_ar_up = 1'b1;
            end
            hold_b = tx_write && tx_bready_delay != 0 && (tx_b_seen < 0 || cycle < tx_b_seen + 2 * tx_bready_delay);
            hold_r = tx_read && tx_rready_delay != 0 && (tx_r_seen < 0 || cycle < tx_r_seen + 2 * tx_rready_delay);
            s_axi_bready = !hold_b;
            s_axi_rready = !hold_r;
            if (cycle - tx_start > TX_TIMEOUT) begin
                fail($sformatf("op %0d hangs since cycle %0d", tx_op, tx_start));
                tx_active = 1'b0;
            end
        end else begin
            s_axi_bready = 1'b1;
            s_axi_rready = 1'b1;
        end
    endtask

    // CHECKS OF ONE CYCLE
    // READY opens at the first axi_clk edge at or after r+3 once rst_n is high
    // from cycle r (both core reset registers then read high), and at the first
    // axi_clk edge that samples axi_rst_n high. A transfer in flight around a
    // reset may hold it closed longer.
    function automatic int core_open_cycle();
        int first;
        first = core_high_from + 3;
        return first + first % 2;
    endfunction

    function automatic bit ready_window(output bit must_be_low);
        int opens;
        bit quiet;
        must_be_low = 1'b0;
        if (cycle >= core_low_from + 1 + (core_low_from + 1) % 2 && (core_high_from < core_low_from || cycle < core_open_cycle())) begin
            must_be_low = 1'b1;
        end
        if (cycle >= axi_low_from + 2 && (axi_high_from < axi_low_from || cycle < axi_high_from + 2)) begin
            must_be_low = 1'b1;
        end
        if (must_be_low) begin
            return 1'b0;
        end
        opens = core_open_cycle() > axi_high_from + 2 ? core_open_cycle() : axi_high_from + 2;
        quiet = last_held < (core_low_from > axi_low_from ? core_low_from : axi_low_from) - 10;
        if (!quiet && cycle < opens + REOPEN_WINDOW) begin
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic void check_cycle();
        bit must_be_low;
        bit checked;
        bit write_waiting;
        bit read_waiting;
        bit aw_held;
        bit w_held;
        bit ar_held;
        int latency;
        logic [111:0] expected;

        // decision word
        expected = decision_index < decision_count ? decisions[decision_index] : '1;
        if (decision_index < decision_count && int'(expected[111:80]) == cycle) begin
            latency = cycle - int'(expected[79:48]);
            if (dec_result !== expected[47:0]) begin
                fail($sformatf("dec_result %h, expected %h (crossing %0d, last word in cycle %0d)",
                               dec_result, expected[47:0], expected[11:0], expected[79:48]));
            end else if (latency != LATENCY) begin
                fail($sformatf("decision latency %0d", latency));
            end
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (shown == 0) first_decision = cycle;
            last_decision = cycle;
            shown++;
            decision_index++;
        end else if (dec_result !== 48'h0) begin
            fail($sformatf("dec_result %h where no decision is due (next due in cycle %0d)", dec_result,
                           decision_index < decision_count ? int'(expected[111:80]) : -1));
        end

        // AXI response channels
        if (!s_axi_bvalid && s_axi_bresp !== 2'd0) begin
            fail($sformatf("BRESP %0d with BVALID low", s_axi_bresp));
        end
        if (!s_axi_rvalid && (s_axi_rresp !== 2'd0 || s_axi_rdata !== 32'h0)) begin
            fail($sformatf("RRESP %0d RDATA %h with RVALID low", s_axi_rresp, s_axi_rdata));
        end
        if (cycle % 2 == 1) begin
            if (s_axi_awready !== seen_awready || s_axi_wready !== seen_wready || s_axi_arready !== seen_arready
                || s_axi_bvalid !== seen_bvalid || s_axi_bresp !== seen_bresp || s_axi_rvalid !== seen_rvalid
                || s_axi_rresp !== seen_rresp || s_axi_rdata !== seen_rdata) begin
                fail("AXI outputs changed on a clk edge that is not an axi_clk edge");
            end
        end else if (axi_rst_n === 1'b1) begin
            if (seen_bvalid && !drove_bready && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== seen_bresp)) begin
                fail("B response withdrawn before BREADY");
            end
            if (seen_rvalid && !drove_rready
                && (s_axi_rvalid !== 1'b1 || s_axi_rresp !== seen_rresp || s_axi_rdata !== seen_rdata)) begin
                fail("R response withdrawn before RREADY");
            end
        end

        write_waiting = tx_active && tx_write && tx_hs_aw >= 0 && tx_hs_w >= 0 && !tx_b_done;
        read_waiting = tx_active && tx_read && tx_hs_ar >= 0 && !tx_r_done;
        if (s_axi_bvalid && !write_waiting) begin
            fail("BVALID with no write waiting for its response");
        end
        if (s_axi_rvalid && !read_waiting) begin
            fail("RVALID with no read waiting for its response");
        end
        if (write_waiting && tx_b_seen < 0 && s_axi_bvalid) begin
            tx_b_seen = cycle;
            latency = cycle - (tx_hs_aw > tx_hs_w ? tx_hs_aw : tx_hs_w);
            if (tx_check && s_axi_bresp !== tx_exp_bresp) begin
                fail($sformatf("op %0d write %h: BRESP %0d, expected %0d", tx_op, tx_awaddr, s_axi_bresp, tx_exp_bresp));
            end
            if (tx_check && !latency_ok(tx_exact || tx_b_rule == LATENCY_OPEN ? tx_b_rule : LATENCY_ANY, latency)) begin
                fail($sformatf("op %0d write %h: B after %0d cycles, rule %0d", tx_op, tx_awaddr, latency, tx_b_rule));
            end
        end
        if (read_waiting && tx_r_seen < 0 && s_axi_rvalid) begin
            tx_r_seen = cycle;
            latency = cycle - tx_hs_ar;
            if (tx_check && (s_axi_rresp !== tx_exp_rresp || s_axi_rdata !== tx_exp_rdata)) begin
                fail($sformatf("op %0d read %h: RRESP %0d RDATA %h, expected %0d %h", tx_op, tx_araddr,
                               s_axi_rresp, s_axi_rdata, tx_exp_rresp, tx_exp_rdata));
            end
            if (tx_check && !latency_ok(tx_exact && !tx_read_tolerant ? tx_r_rule : LATENCY_ANY, latency)) begin
                fail($sformatf("op %0d read %h: R after %0d cycles, rule %0d", tx_op, tx_araddr, latency, tx_r_rule));
            end
        end

        // READY follows the channel state outside the reset windows
        aw_held = tx_active && tx_write && tx_hs_aw >= 0 && !tx_b_done;
        w_held = tx_active && tx_write && tx_hs_w >= 0 && !tx_b_done;
        ar_held = tx_active && tx_read && tx_hs_ar >= 0 && !tx_r_done;
        if (aw_held || w_held || ar_held) begin
            last_held = cycle;
        end
        checked = ready_window(must_be_low);
        if (cycle >= axi_low_from + 2 && (axi_high_from < axi_low_from || cycle < axi_high_from + 2)
            && (s_axi_bvalid || s_axi_rvalid)) begin
            fail("response VALID high during axi_rst_n");
        end
        if (must_be_low && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
            fail("READY high while a reset holds the port closed");
        end
        if (checked) begin
            if (s_axi_awready !== !aw_held) begin
                fail($sformatf("AWREADY %b with the AW channel %s", s_axi_awready, aw_held ? "held" : "free"));
            end
            if (s_axi_wready !== !w_held) begin
                fail($sformatf("WREADY %b with the W channel %s", s_axi_wready, w_held ? "held" : "free"));
            end
            if (s_axi_arready !== !ar_held) begin
                fail($sformatf("ARREADY %b with the AR channel %s", s_axi_arready, ar_held ? "held" : "free"));
            end
        end
    endfunction

    // STREAM
    function automatic bit stream_fetch();
        if (stream_left == 0) begin
            stream_word = stream[stream_index];
            stream_index++;
            stream_left = int'(stream_word[111:96]);
            if (stream_left == 0) begin
                return 1'b0;
            end
        end
        stream_left--;
        return 1'b1;
    endfunction

    task automatic drive_stream();
        if (stream_word[89] && !rst_n) begin
            core_high_from = cycle;
        end
        if (!stream_word[89] && rst_n) begin
            core_low_from = cycle;
        end
        if (stream_word[90] && !axi_rst_n) begin
            axi_high_from = cycle;
        end
        if (!stream_word[90] && axi_rst_n) begin
            axi_low_from = cycle;
        end
        axi_rst_n = stream_word[90];
        rst_n = stream_word[89];
        tower_frame = stream_word[88];
        tower_valid = stream_word[87:80];
        tower_code = stream_word[79:16];
        tower_sel = stream_word[15:0];
        if (tower_frame && first_frame < 0) begin
            first_frame = cycle;
        end
    endtask

    // LOADING
    task automatic load_cases();
        string base;
        int index;
        for (index = 0; index < STREAM_SIZE; index++) stream[index] = '0;
        for (index = 0; index < OP_SIZE; index++) ops[index] = {32'hffff_ffff, 4'(KIND_END), 220'h0};
        for (index = 0; index < DECISION_SIZE; index++) decisions[index] = '1;
        for (index = 0; index < 2048; index++) tables[index] = '0;
        for (index = 0; index < 1024; index++) weights[index] = '0;
        base = {"tests/cases/", test};
        $readmemh({base, "_towers.hex"}, stream);
        $readmemh({base, "_ops.hex"}, ops);
        $readmemh({base, "_decisions.hex"}, decisions);
        $readmemh("tests/cases/tables.hex", tables);
        $readmemh("tests/cases/weights.hex", weights);
        op_count = 0;
        while (op_count < OP_SIZE && ops[op_count][223:220] != 4'(KIND_END)) op_count++;
        decision_count = 0;
        while (decision_count < DECISION_SIZE && decisions[decision_count] != '1) decision_count++;
        run_cycles = 0;
        index = 0;
        while (index < STREAM_SIZE && stream[index][111:96] != 16'h0) begin
            run_cycles += int'(stream[index][111:96]);
            index++;
        end
    endtask

    // MAIN
    initial begin
        if (!$value$plusargs("test=%s", test)) begin
            test = "workload";
        end
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.924;
        end
        load_cases();

        clk = 1'b0;
        axi_clk = 1'b1;
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        tower_frame = 1'b0;
        tower_valid = '0;
        tower_code = '0;
        tower_sel = '0;
        s_axi_awaddr = '0;
        s_axi_awvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        s_axi_araddr = '0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        scan_en = 1'b0;
        scan_in = '0;
        cycle = 0;
        errors = 0;
        finished = 1'b0;
        stream_index = 0;
        stream_left = 0;
        stream_word = '0;
        core_low_from = 0;
        core_high_from = -1;
        axi_low_from = 0;
        axi_high_from = -1;
        last_held = -100;
        {seen_awready, seen_wready, seen_arready, seen_bvalid, seen_rvalid} = '0;
        seen_bresp = '0;
        seen_rresp = '0;
        seen_rdata = '0;
        drove_bready = 1'b1;
        drove_rready = 1'b1;
        decision_index = 0;
        latency_min = 1 << 30;
        latency_max = -1;
        first_decision = 0;
        last_decision = 0;
        shown = 0;
        first_frame = -1;
        op_index = 0;
        tx_active = 1'b0;
        program_active = 1'b0;

        if (run_cycles == 0 || op_count == 0) begin
            $display("BENCH FAIL no cases for test %s", test);
            $finish;
        end
        $display("test %s: %0d cycles, %0d operations, %0d decisions", test, run_cycles, op_count, decision_count);

        running = 1'b1;
        while (running) begin
            // falling edge in the middle of cycle 'cycle'
            if (!stream_fetch()) begin
                running = 1'b0;
            end else begin
                drove_bready = s_axi_bready;
                drove_rready = s_axi_rready;
                if (cycle % 2 == 0) begin
                    master_step(stream_word[90]);
                end
                if (cycle >= CHECK_START) begin
                    check_cycle();
                end
                seen_awready = s_axi_awready;
                seen_wready = s_axi_wready;
                seen_arready = s_axi_arready;
                seen_bvalid = s_axi_bvalid;
                seen_bresp = s_axi_bresp;
                seen_rvalid = s_axi_rvalid;
                seen_rresp = s_axi_rresp;
                seen_rdata = s_axi_rdata;
                drive_stream();
                if (errors >= MAX_ERRORS) begin
                    running = 1'b0;
                end else begin
                    #(period_ns / 2.0);
                    clk = 1'b1;
                    axi_clk = !axi_clk;
                    cycle++;
                    #(period_ns / 2.0);
                    clk = 1'b0;
                end
            end
        end

        if (errors == 0) begin
            if (tx_active || program_active || op_index < op_count) begin
                fail($sformatf("operations left at the end: next op %0d of %0d", op_index, op_count));
            end
            if (decision_index < decision_count) begin
                fail($sformatf("%0d of %0d decisions shown", decision_index, decision_count));
            end
        end
        if (test == "workload" && errors == 0) begin
            $display("FIGURE latency_max_cycles %0d", latency_max);
            $display("FIGURE latency_min_cycles %0d", latency_min);
            $display("FIGURE cycles_per_decision %0g", real'(last_decision - first_decision) / real'(shown - 1));
            $display("FIGURE workload_start_ns %0.1f", (first_frame + 0.5) * period_ns);
            $display("FIGURE workload_end_ns %0.1f", (last_decision + 0.5) * period_ns);
        end
        if (errors == 0) begin
            $display("test %s: %0d cycles, %0d decisions checked", test, cycle, shown);
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        finished = 1'b1;
        $finish;
    end

    // WATCHDOG
    initial begin
        #1;
        #((run_cycles + 2000) * period_ns);
        if (!finished) begin
            $display("BENCH FAIL watchdog at cycle %0d", cycle);
            $finish;
        end
    end

endmodule
