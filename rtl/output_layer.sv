// Output neuron that scores the hidden layer and registers the decision.
module output_layer #(
    parameter int H = 6
) (
    input  logic           clk,
    input  logic           core_rst,
    input  logic           scan_en,
    input  logic           hidden_valid,
    input  logic [H*8-1:0] hidden,
    input  logic [H*8-1:0] output_weight,
    input  logic [19:0]    score_threshold,
    input  logic           found,
    input  logic [3:0]     position,
    input  logic [9:0]     cluster_et,
    input  logic [11:0]    crossing,
    output logic [47:0]    dec_result
);

    localparam int PAIRS = (H + 1) / 2;
    localparam int PAIR_ROWS = 16;
    localparam int SCORE_ROWS = 2 * PAIRS + 1;

    // CARRY-SAVE TREE SIZES
    function automatic int reduced_count(input int count);
        return 2 * (count / 3) + count % 3;
    endfunction

    function automatic int count_after(input int rows, input int levels);
        int count;
        count = rows;
        for (int level = 0; level < levels; level++) begin
            count = reduced_count(count);
        end
        return count;
    endfunction

    function automatic int tree_depth(input int rows);
        int count;
        int levels;
        count = rows;
        levels = 0;
        while (count > 2) begin
            count = reduced_count(count);
            levels++;
        end
        return levels;
    endfunction

    localparam int PAIR_DEPTH = tree_depth(PAIR_ROWS);
    localparam int SCORE_DEPTH = tree_depth(SCORE_ROWS);

    // VALID PIPELINE
    logic product_valid;
    logic score_valid;
    logic result_valid;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            product_valid <= 1'b0;
            score_valid <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            product_valid <= hidden_valid;
            score_valid <= product_valid;
            result_valid <= score_valid;
        end
    end

    // One gate serves the three datapath stages. Each stage also loads in the
    // other two cycles, which is harmless because only the valid cycle is used.
    logic stage_clk;

    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (hidden_valid | product_valid | score_valid),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    // PRODUCT PAIRS
    // Baugh-Wooley rows as in the MAC rows. A pair holds its sum plus 2^16 in
    // carry-save form. With odd H the last pair has a zero product in it.
    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        logic [16:0] row [PAIR_ROWS];

        always_comb begin
            for (int m = 0; m < 2; m++) begin
                logic [7:0] multiplier;
                logic [7:0] multiplicand;
                multiplier = 2*p + m < H ? hidden[8 * (2*p + m) +: 8] : 8'd0;
                multiplicand = 2*p + m < H ? output_weight[8 * (2*p + m) +: 8] : 8'd0;
                for (int i = 0; i < 8; i++) begin
                    logic [7:0] partial;
                    partial = (multiplicand & {8{multiplier[i]}}) ^ 8'h80;
                    row[8*m + i] = {9'd0, partial} << i;
                end
            end
            row[0][8] = 1'b1;
        end

        for (genvar level = 1; level <= PAIR_DEPTH; level++) begin : g_level
            localparam int IN = count_after(PAIR_ROWS, level - 1);
            localparam int OUT = count_after(PAIR_ROWS, level);

            logic [16:0] source [IN];
            logic [16:0] vector [OUT];

            for (genvar r = 0; r < IN; r++) begin : g_source
                if (level == 1) begin : g_row
                    assign source[r] = row[r];
                end else begin : g_vector
                    assign source[r] = g_level[level-1].vector[r];
                end
            end

            for (genvar t = 0; t < IN / 3; t++) begin : g_csa
                logic [16:0] a;
                logic [16:0] b;
                logic [16:0] c;
                assign a = source[3*t];
                assign b = source[3*t + 1];
                assign c = source[3*t + 2];
                assign vector[2*t] = a ^ b ^ c;
                assign vector[2*t + 1] = 17'((a & b | a & c | b & c) << 1);
            end

            for (genvar r = 3 * (IN / 3); r < IN; r++) begin : g_pass
                assign vector[r - IN / 3] = source[r];
            end
        end

        logic [16:0] sum;
        logic [16:0] carry;

        always_ff @(posedge stage_clk) begin
            sum <= g_level[PAIR_DEPTH].vector[0];
            carry <= g_level[PAIR_DEPTH].vector[1];
        end
    end

    // SCORE
    logic [19:0] term [SCORE_ROWS];
    logic [19:0] score;

    for (genvar p = 0; p < PAIRS; p++) begin : g_term
        assign term[2*p] = 20'(g_pair[p].sum);
        assign term[2*p + 1] = 20'(g_pair[p].carry);
    end

    assign term[2 * PAIRS] = 20'(-PAIRS * 65536);  // pair offsets

    for (genvar level = 1; level <= SCORE_DEPTH; level++) begin : g_score_level
        localparam int IN = count_after(SCORE_ROWS, level - 1);
        localparam int OUT = count_after(SCORE_ROWS, level);

        logic [19:0] source [IN];
        logic [19:0] vector [OUT];

        for (genvar r = 0; r < IN; r++) begin : g_source
            if (level == 1) begin : g_term
                assign source[r] = term[r];
            end else begin : g_vector
                assign source[r] = g_score_level[level-1].vector[r];
            end
        end

        for (genvar t = 0; t < IN / 3; t++) begin : g_csa
            logic [19:0] a;
            logic [19:0] b;
            logic [19:0] c;
            assign a = source[3*t];
            assign b = source[3*t + 1];
            assign c = source[3*t + 2];
            assign vector[2*t] = a ^ b ^ c;
            assign vector[2*t + 1] = 20'((a & b | a & c | b & c) << 1);
        end

        for (genvar r = 3 * (IN / 3); r < IN; r++) begin : g_pass
            assign vector[r - IN / 3] = source[r];
        end
    end

    always_ff @(posedge stage_clk) begin
        score <= g_score_level[SCORE_DEPTH].vector[0] + g_score_level[SCORE_DEPTH].vector[1];
    end

    // COMPARE AND RESULT
    logic [46:0] result;

    always_ff @(posedge stage_clk) begin
        result[46] <= found && ($signed(score) > $signed(score_threshold));
        result[45:26] <= found ? score : 20'd0;
        result[25:16] <= cluster_et;
        result[15:12] <= position;
        result[11:0] <= crossing;
    end

    // DECISION
    always_ff @(posedge clk) begin
        if (core_rst) begin
            dec_result <= '0;
        end else if (result_valid) begin
            dec_result <= {1'b1, result};
        end else begin
            dec_result <= '0;
        end
    end

endmodule
