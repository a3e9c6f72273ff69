// One hidden neuron, from eight products per group to its activated value.
module mac_row (
    input  logic [1:0]  pair_clk,    // gated, one per half
    input  logic        sum_clk,     // gated
    input  logic        hidden_clk,  // gated
    input  logic        preload,     // bias into the accumulator, the cycle before group 0
    input  logic [63:0] et,
    input  logic [63:0] weight,
    input  logic [15:0] bias,
    input  logic [4:0]  shift,
    output logic [7:0]  hidden
);

    localparam int PAIR_ROWS = 16;
    localparam int SUM_ROWS = 9;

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
    localparam int SUM_DEPTH = tree_depth(SUM_ROWS);

    // PRODUCT PAIRS
    // Baugh-Wooley rows for the unsigned ET and the signed weight. The rows of one
    // product add up to the product plus 32640, and the 256 set in row 0 brings a pair
    // to its sum plus 2^16. The carry-save vectors are then never negative and fit
    // 17 bits. The 2^22 collected over a window is taken off at the bias preload.
    for (genvar p = 0; p < 4; p++) begin : g_pair
        logic [16:0] row [PAIR_ROWS];

        always_comb begin
            for (int m = 0; m < 2; m++) begin
                logic [7:0] multiplier;
                logic [7:0] multiplicand;
                multiplier = et[16*p + 8*m +: 8];
                multiplicand = weight[16*p + 8*m +: 8];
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

        always_ff @(posedge pair_clk[p / 2]) begin
            sum <= g_level[PAIR_DEPTH].vector[0];
            carry <= g_level[PAIR_DEPTH].vector[1];
        end
    end

    // ACCUMULATOR
    logic [23:0] accumulator;
    logic [23:0] term [SUM_ROWS];

    for (genvar p = 0; p < 4; p++) begin : g_term
        assign term[2*p] = 24'(g_pair[p].sum);
        assign term[2*p + 1] = 24'(g_pair[p].carry);
    end

    assign term[8] = accumulator;

    for (genvar level = 1; level <= SUM_DEPTH; level++) begin : g_sum_level
        localparam int IN = count_after(SUM_ROWS, level - 1);
        localparam int OUT = count_after(SUM_ROWS, level);

        logic [23:0] source [IN];
        logic [23:0] vector [OUT];

        for (genvar r = 0; r < IN; r++) begin : g_source
            if (level == 1) begin : g_term
                assign source[r] = term[r];
            end else begin : g_vector
                assign source[r] = g_sum_level[level-1].vector[r];
            end
        end

        for (genvar t = 0; t < IN / 3; t++) begin : g_csa
            logic [23:0] a;
            logic [23:0] b;
            logic [23:0] c;
            assign a = source[3*t];
            assign b = source[3*t + 1];
            assign c = source[3*t + 2];
            assign vector[2*t] = a ^ b ^ c;
            assign vector[2*t + 1] = 24'((a & b | a & c | b & c) << 1);
        end

        for (genvar r = 3 * (IN / 3); r < IN; r++) begin : g_pass
            assign vector[r - IN / 3] = source[r];
        end
    end

    // The bias goes in one cycle ahead of group 0 to keep the select out of the tree
    always_ff @(posedge sum_clk) begin
        if (preload) begin
            accumulator <= {1'b1, ~bias[15], {6{bias[15]}}, bias};  // sign-extended bias minus 2^22
        end else begin
            accumulator <= g_sum_level[SUM_DEPTH].vector[0] + g_sum_level[SUM_DEPTH].vector[1];
        end
    end

    // RELU, SHIFT AND SATURATION
    logic [22:0] shifted;
    logic        negative;
    logic        overflow;
    logic [7:0]  activated;

    assign shifted = accumulator[22:0] >> shift;
    assign negative = accumulator[23];
    assign overflow = |shifted[22:8];
    assign activated = negative ? 8'd0 : overflow ? 8'd255 : shifted[7:0];

    always_ff @(posedge hidden_clk) begin
        hidden <= activated;
    end

endmodule
