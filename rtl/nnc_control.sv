// Core reset, frame sequencing, window read addressing and crossing contexts.
module nnc_control (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    output logic        core_rst,
    output logic        core_rst_pending,

    input  logic        tower_frame,
    input  logic        run,
    input  logic [1:0]  weight_set,
    input  logic [8:0]  seed_threshold,
    input  logic [19:0] score_threshold,

    output logic        lane_take,
    output logic        frame_cut,
    output logic        busy,
    output logic        store_write_enable,
    output logic        store_write_buffer,
    output logic [4:0]  store_write_group,

    output logic        cluster_start,
    output logic        region_buffer,
    output logic [8:0]  cluster_seed_threshold,
    input  logic        cluster_done,
    input  logic        cluster_found,
    input  logic [3:0]  cluster_position,
    input  logic [1:0]  cluster_origin_row,
    input  logic [1:0]  cluster_origin_col,
    input  logic [9:0]  cluster_et,

    output logic        read_enable,
    output logic        read_buffer,
    output logic        read_layer,
    output logic [3:0]  read_row,
    output logic [1:0]  read_col,
    output logic        window_start,
    output logic [1:0]  window_weight_set,

    output logic        out_found,
    output logic [3:0]  out_position,
    output logic [9:0]  out_cluster_et,
    output logic [11:0] out_crossing,
    output logic [19:0] out_score_threshold
);

    typedef struct packed {
        logic [1:0]  weight_set;
        logic [8:0]  seed_threshold;
        logic [19:0] score_threshold;
        logic [11:0] crossing;
    } frame_context_t;

    // RESET PIPELINE
    logic reset_stage;

    always_ff @(posedge clk) begin
        reset_stage <= !rst_n;
        core_rst <= reset_stage;
    end

    assign core_rst_pending = reset_stage | core_rst;

    // FRAME INPUT
    logic frame_q;

    always_ff @(posedge clk) begin
        if (core_rst)
            frame_q <= 1'b0;
        else
            frame_q <= tower_frame;
    end

    // FRAME RULES
    logic       receiving;       // accepted frame still expects frame cycles 1 to 24
    logic [4:0] frame_position;  // frame cycle of the registered word while receiving
    logic       next_buffer;
    logic       accept;
    logic       continue_frame;
    logic       complete;

    assign accept = frame_q & run;
    assign continue_frame = receiving & !frame_q;
    assign complete = continue_frame & (frame_position == 5'd24);
    assign frame_cut = frame_q & receiving;
    assign lane_take = accept | continue_frame;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            receiving <= 1'b0;
            next_buffer <= 1'b0;
            region_buffer <= 1'b0;
        end else begin
            receiving <= accept | (continue_frame & !complete);
            if (complete) begin
                next_buffer <= !next_buffer;
                region_buffer <= next_buffer;
            end
        end
    end

    // Loaded at every acceptance and read only while receiving, so it has no reset.
    always_ff @(posedge clk) begin
        if (accept)
            frame_position <= 5'd1;
        else
            frame_position <= frame_position + 5'd1;
    end

    // CROSSING COUNTER
    logic [11:0] crossing;

    always_ff @(posedge clk) begin
        if (core_rst)
            crossing <= '0;
        else if (frame_q)
            crossing <= crossing + 12'd1;
    end

    // STORE WRITE
    logic       write_enable_stage;
    logic       write_buffer_stage;
    logic [4:0] write_group_stage;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            write_enable_stage <= 1'b0;
            store_write_enable <= 1'b0;
        end else begin
            write_enable_stage <= lane_take;
            store_write_enable <= write_enable_stage;
        end
    end

    always_ff @(posedge clk) begin
        write_buffer_stage <= next_buffer;
        write_group_stage <= frame_q ? 5'd0 : frame_position;
        store_write_buffer <= write_buffer_stage;
        store_write_group <= write_group_stage;
    end

    // FRAME CONTEXTS
    frame_context_t frame_context [2];
    frame_context_t region_context;

    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_context
        logic           context_clk;
        frame_context_t context_q;

        clock_gate u_context_gate (
            .clk         (clk),
            .enable      (accept & (next_buffer == 1'(buffer))),
            .test_enable (scan_en),
            .gated_clk   (context_clk)
        );

        always_ff @(posedge context_clk) begin
            context_q.weight_set <= weight_set;
            context_q.seed_threshold <= seed_threshold;
            context_q.score_threshold <= score_threshold;
            context_q.crossing <= crossing;
        end

        assign frame_context[buffer] = context_q;
    end

    // Seed threshold and weight set are read straight from the completed frame's
    // context. At the shortest spacing no new frame overwrites it before edge 28.
    assign region_context = frame_context[region_buffer];
    assign cluster_seed_threshold = region_context.seed_threshold;
    assign window_weight_set = region_context.weight_set;

    // WINDOW SEQUENCE
    logic       window_active;
    logic [4:0] window_cycle;   // cycle of the completed frame, cycle 32 shows as 0

    always_ff @(posedge clk) begin
        if (core_rst) begin
            window_active <= 1'b0;
            window_cycle <= '0;
        end else if (complete) begin
            window_active <= 1'b1;
            window_cycle <= 5'd2;
        end else if (window_active) begin
            window_active <= window_cycle != 5'd0;
            window_cycle <= window_cycle + 5'd1;
        end
    end

    assign cluster_start = window_active & (window_cycle == 5'd4);
    assign window_start = window_active & (window_cycle == 5'd7);
    assign busy = receiving | window_active;

    // STORE READ
    // Cycles 8 to 23 are 01xxx and 10xxx, so the low bits give the row offset and
    // bit 4 the layer.
    assign read_enable = window_active & (window_cycle[4] ^ window_cycle[3]);
    assign read_buffer = region_buffer;
    assign read_layer = window_cycle[4];

    // Group 0 reads the origin row straight from the clusterer. Every later
    // group takes a row added up one cycle ahead, which keeps the origin adder
    // off the window read, the block's longest path.
    logic       first_group;
    logic [2:0] next_offset;
    logic [3:0] row_ahead;

    assign first_group = window_cycle == 5'd8;
    assign next_offset = window_cycle[2:0] + 3'd1;

    always_ff @(posedge clk) begin
        row_ahead <= {2'b00, cluster_origin_row} + {1'b0, next_offset};
    end

    assign read_row = first_group ? {2'b00, cluster_origin_row} : row_ahead;
    assign read_col = cluster_origin_col;

    // WINDOW CONTEXT
    // Loaded at edge 9 and held until the next window's edge 9, which covers the
    // output layer through cycle 33 at the shortest frame spacing.
    logic window_clk;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (cluster_done),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        out_found <= cluster_found;
        out_position <= cluster_position;
        out_cluster_et <= cluster_et;
        out_crossing <= region_context.crossing;
        out_score_threshold <= region_context.score_threshold;
    end

endmodule
