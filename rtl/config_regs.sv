// Register file and table and weight access path on the core clock.
module config_regs #(
    parameter int H = 6
) (
    input  logic            clk,
    input  logic            core_rst,
    input  logic            scan_en,

    input  logic            req,
    input  logic            req_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]     req_addr,   // bits 1:0 ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0]     req_wdata,
    input  logic [3:0]      req_wstrb,
    output logic            ack,
    output logic            active,
    output logic [1:0]      ack_resp,
    output logic [31:0]     ack_rdata,

    input  logic            busy,
    input  logic            frame_cut,
    output logic            run,
    output logic [1:0]      weight_set,
    output logic [8:0]      seed_threshold,
    output logic [19:0]     score_threshold,
    output logic [H*16-1:0] bias,
    output logic [H*5-1:0]  shift,
    output logic [H*8-1:0]  output_weight,

    output logic [7:0]      table_ce,
    output logic            table_we,
    output logic [7:0]      table_addr,
    output logic [31:0]     table_wdata,
    input  logic [255:0]    table_rdata,
    output logic [1:0]      weight_ce,
    output logic            weight_we,
    output logic [5:0]      weight_addr,
    output logic [255:0]    weight_wdata,
    input  logic [511:0]    weight_rdata
);

    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;
    localparam logic [1:0] DECERR = 2'b11;

    // REQUEST CAPTURE
    logic        request_seen;    // req at the previous edge
    logic        start;
    logic        command_clk;
    logic        command_write;
    logic [15:2] command_addr;
    logic [31:0] command_wdata;
    logic [3:0]  command_wstrb;

    assign start = req & !request_seen & !active;

    clock_gate u_command_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    always_ff @(posedge command_clk) begin
        command_write <= req_write;
        command_addr <= req_addr[15:2];
        command_wdata <= req_wdata;
        command_wstrb <= req_wstrb;
    end

    // DECODE
    logic       decode;           // captured access is decoded this cycle
    logic [5:0] neuron_index;
    logic       neuron_page;
    logic       is_control;
    logic       is_status;
    logic       is_seed;
    logic       is_score;
    logic       is_neuron;
    logic       is_table;
    logic       is_weight;
    logic       is_memory;
    logic       idle;
    logic       memory_ok;
    logic       rejected;
    logic       undecoded;
    logic [3:0] byte_write;

    assign neuron_index = command_addr[7:2];
    assign neuron_page = command_addr[15:8] == 8'h01;
    assign is_control = command_addr == 14'h0000;
    assign is_status = command_addr == 14'h0001;
    assign is_seed = command_addr == 14'h0002;
    assign is_score = command_addr == 14'h0003;
    assign is_neuron = neuron_page & (neuron_index < 6'(H));
    assign is_table = command_addr[15:13] == 3'b001;
    assign is_weight = command_addr[15:12] == 4'b0100;
    assign is_memory = is_table | is_weight;

    assign idle = !run & !busy;
    assign memory_ok = is_memory & idle & (!command_write | (command_wstrb == 4'hf));
    assign rejected = (is_memory & !memory_ok) | (is_neuron & command_write & !idle);
    assign undecoded = !(is_control | is_status | is_seed | is_score | is_neuron | is_memory);
    assign byte_write = command_wstrb & {4{decode & command_write}};

    // HANDSHAKE
    logic memory_port;   // SRAM port registered this cycle
    logic memory_read;   // SRAM output valid this cycle
    logic answer;

    assign answer = (decode & !memory_ok) | memory_read;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            request_seen <= 1'b0;
            active <= 1'b0;
            ack <= 1'b0;
            decode <= 1'b0;
            memory_port <= 1'b0;
            memory_read <= 1'b0;
        end else begin
            request_seen <= req;
            decode <= start;
            memory_port <= decode & memory_ok;
            memory_read <= memory_port;
            if (start)
                active <= 1'b1;
            else if (ack & !req)
                active <= 1'b0;
            if (answer)
                ack <= 1'b1;
            else if (!req)
                ack <= 1'b0;
        end
    end

    // CONTROL AND STATUS
    logic cut_seen;
    logic rejected_seen;
    logic status_clear;

    assign status_clear = is_status & byte_write[0];

    always_ff @(posedge clk) begin
        if (core_rst) begin
            run <= 1'b0;
            weight_set <= '0;
            cut_seen <= 1'b0;
            rejected_seen <= 1'b0;
        end else begin
            if (is_control & byte_write[0]) begin
                run <= command_wdata[0];
                weight_set <= command_wdata[2:1];
            end
            cut_seen <= frame_cut | (cut_seen & !(status_clear & command_wdata[1]));
            rejected_seen <= (decode & rejected) | (rejected_seen & !(status_clear & command_wdata[2]));
        end
    end

    // THRESHOLDS AND NEURONS
    // Each byte lane has its own clock gate, opened by a write with its strobe or by
    // reset, so the flops take the masked write data and need no enable mux.
    logic [20:0] load_data;
    logic [7:0]  load_weight;

    assign load_data = core_rst ? '0 : command_wdata[20:0];
    assign load_weight = core_rst ? '0 : command_wdata[31:24];

    logic       seed_low_clk;
    logic       seed_high_clk;
    logic [7:0] seed_low;
    logic       seed_high;

    clock_gate u_seed_low_gate (
        .clk         (clk),
        .enable      (core_rst | (is_seed & byte_write[0])),
        .test_enable (scan_en),
        .gated_clk   (seed_low_clk)
    );

    clock_gate u_seed_high_gate (
        .clk         (clk),
        .enable      (core_rst | (is_seed & byte_write[1])),
        .test_enable (scan_en),
        .gated_clk   (seed_high_clk)
    );

    always_ff @(posedge seed_low_clk) begin
        seed_low <= load_data[7:0];
    end

    always_ff @(posedge seed_high_clk) begin
        seed_high <= load_data[8];
    end

    assign seed_threshold = {seed_high, seed_low};

    for (genvar lane = 0; lane < 3; lane++) begin : g_score
        localparam int WIDTH = lane == 2 ? 4 : 8;
        logic             score_clk;
        logic [WIDTH-1:0] score_byte;

        clock_gate u_score_gate (
            .clk         (clk),
            .enable      (core_rst | (is_score & byte_write[lane])),
            .test_enable (scan_en),
            .gated_clk   (score_clk)
        );

        always_ff @(posedge score_clk) begin
            score_byte <= load_data[8*lane +: WIDTH];
        end

        assign score_threshold[8*lane +: WIDTH] = score_byte;
    end

    logic [31:0] neuron_word [H];

    for (genvar neuron = 0; neuron < H; neuron++) begin : g_neuron
        logic       neuron_write;
        logic [3:0] neuron_clk;
        logic [7:0] bias_low;
        logic [7:0] bias_high;
        logic [4:0] neuron_shift;
        logic [7:0] neuron_weight;

        assign neuron_write = neuron_page & (neuron_index == 6'(neuron)) & idle;

        for (genvar lane = 0; lane < 4; lane++) begin : g_lane
            clock_gate u_neuron_gate (
                .clk         (clk),
                .enable      (core_rst | (neuron_write & byte_write[lane])),
                .test_enable (scan_en),
                .gated_clk   (neuron_clk[lane])
            );
        end

        always_ff @(posedge neuron_clk[0]) begin
            bias_low <= load_data[7:0];
        end

        always_ff @(posedge neuron_clk[1]) begin
            bias_high <= load_data[15:8];
        end

        always_ff @(posedge neuron_clk[2]) begin
            neuron_shift <= load_data[20:16];
        end

        always_ff @(posedge neuron_clk[3]) begin
            neuron_weight <= load_weight;
        end

        assign bias[16*neuron +: 16] = {bias_high, bias_low};
        assign shift[5*neuron +: 5] = neuron_shift;
        assign output_weight[8*neuron +: 8] = neuron_weight;
        assign neuron_word[neuron] = {neuron_weight, 3'b000, neuron_shift, bias_high, bias_low};
    end

    // REGISTER READ
    logic [31:0] register_rdata;

    assign register_rdata = ({32{is_control}} & {29'd0, weight_set, run})
                          | ({32{is_status}} & {29'd0, rejected_seen, cut_seen, busy})
                          | ({32{is_seed}} & {23'd0, seed_threshold})
                          | ({32{is_score}} & {12'd0, score_threshold})
                          | ({32{is_neuron}} & neuron_word[neuron_index[$clog2(H)-1:0]]);

    // MEMORY PORTS
    logic memory_write;
    logic last_slice;

    assign memory_write = decode & memory_ok & command_write;
    assign last_slice = command_addr[4:2] == 3'd7;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            table_ce <= '0;
            table_we <= 1'b0;
            weight_ce <= '0;
            weight_we <= 1'b0;
        end else begin
            table_ce <= {8{decode & memory_ok & is_table}} & (8'd1 << command_addr[12:10]);
            table_we <= memory_write & is_table;
            weight_ce <= {2{decode & memory_ok & is_weight & (!command_write | last_slice)}}
                       & {command_addr[11], !command_addr[11]};
            weight_we <= memory_write & is_weight & last_slice;
        end
    end

    assign table_addr = command_addr[9:2];
    assign table_wdata = command_wdata;
    assign weight_addr = command_addr[10:5];

    // WEIGHT STAGING
    // Slice 7 is loaded with the SRAM write itself, so weight_wdata is the whole
    // staging register and the write of slice 7 carries its own data.
    for (genvar slice = 0; slice < 8; slice++) begin : g_staging
        logic        staging_clk;
        logic [31:0] staging_slice;

        clock_gate u_staging_gate (
            .clk         (clk),
            .enable      (memory_write & is_weight & (command_addr[4:2] == 3'(slice))),
            .test_enable (scan_en),
            .gated_clk   (staging_clk)
        );

        always_ff @(posedge staging_clk) begin
            staging_slice <= command_wdata;
        end

        assign weight_wdata[32*slice +: 32] = staging_slice;
    end

    // RESPONSE
    logic [31:0] table_word;
    logic [31:0] weight_word;
    logic        answer_clk;

    assign table_word = table_rdata[32*command_addr[12:10] +: 32];
    assign weight_word = weight_rdata[32*{command_addr[11], command_addr[4:2]} +: 32];

    clock_gate u_answer_gate (
        .clk         (clk),
        .enable      (answer),
        .test_enable (scan_en),
        .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
        if (memory_read) begin
            ack_resp <= OKAY;
            ack_rdata <= command_addr[14] ? weight_word : table_word;
        end else begin
            ack_resp <= rejected ? SLVERR : (undecoded ? DECERR : OKAY);
            ack_rdata <= register_rdata;
        end
    end

endmodule
