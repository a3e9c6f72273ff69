// Highest local maximum among the central 3x3 positions of the region.
module cluster_finder (
    input  logic         clk,
    input  logic         core_rst,
    input  logic         scan_en,
    input  logic         start,
    input  logic [399:0] region_et,
    input  logic [8:0]   seed_threshold,
    output logic         done,
    output logic         found,
    output logic [3:0]   position,
    output logic [1:0]   origin_row,
    output logic [1:0]   origin_col,
    output logic [9:0]   cluster_et
);

    // STAGE VALIDS
    logic sum_valid;
    logic flag_valid;
    logic pick_valid;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            sum_valid  <= 1'b0;
            flag_valid <= 1'b0;
            pick_valid <= 1'b0;
            done       <= 1'b0;
        end else begin
            sum_valid  <= start;
            flag_valid <= sum_valid;
            pick_valid <= flag_valid;
            done       <= pick_valid;
        end
    end

    // STAGE CLOCKS
    logic sum_clk;
    logic flag_clk;
    logic pick_clk;
    logic result_clk;

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    clock_gate u_flag_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (flag_clk)
    );

    clock_gate u_pick_gate (
        .clk         (clk),
        .enable      (flag_valid),
        .test_enable (scan_en),
        .gated_clk   (pick_clk)
    );

    clock_gate u_result_gate (
        .clk         (clk),
        .enable      (pick_valid),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    // EM PLUS HAD SUMS
    logic [8:0] sum_q [5][5];  // region row, column, candidates at 1 to 3
    logic [8:0] threshold_q;

    always_ff @(posedge sum_clk) begin
        threshold_q <= seed_threshold;
        for (int row = 0; row < 5; row++) begin
            for (int col = 0; col < 5; col++) begin
                sum_q[row][col] <= {1'b0, region_et[8*(5*row + col) +: 8]} + {1'b0, region_et[8*(25 + 5*row + col) +: 8]};
            end
        end
    end

    // MAXIMUM FLAGS
    // Every compare is written as "later in raster order > earlier", so the two
    // candidates of an adjacent pair share one comparator after synthesis.
    logic [8:0] maximum;

    always_comb begin
        for (int row = 1; row < 4; row++) begin
            for (int col = 1; col < 4; col++) begin
                maximum[3*(row - 1) + col - 1] = sum_q[row][col] > threshold_q;
                for (int step = -1; step <= 1; step++) begin
                    maximum[3*(row - 1) + col - 1] &= sum_q[row][col] > sum_q[row - 1][col + step];
                    maximum[3*(row - 1) + col - 1] &= !(sum_q[row + 1][col + step] > sum_q[row][col]);
                end
                maximum[3*(row - 1) + col - 1] &= sum_q[row][col] > sum_q[row][col - 1];
                maximum[3*(row - 1) + col - 1] &= !(sum_q[row][col + 1] > sum_q[row][col]);
            end
        end
    end

    // ROW TRIPLES
    logic [10:0] triple [5][3];  // row, candidate column

    always_comb begin
        for (int row = 0; row < 5; row++) begin
            for (int col = 0; col < 3; col++) begin
                triple[row][col] = 11'(sum_q[row][col]) + 11'(sum_q[row][col + 1]) + 11'(sum_q[row][col + 2]);
            end
        end
    end

    logic [9:0]  key_q [9];      // maximum flag above the candidate's sum
    logic [10:0] triple_q [5][3];

    always_ff @(posedge flag_clk) begin
        for (int candidate = 0; candidate < 9; candidate++) begin
            key_q[candidate] <= {maximum[candidate], sum_q[candidate / 3 + 1][candidate % 3 + 1]};
        end
        for (int row = 0; row < 5; row++) begin
            for (int col = 0; col < 3; col++) begin
                triple_q[row][col] <= triple[row][col];
            end
        end
    end

    // CLUSTER SUMS
    logic [12:0] cluster_sum [9];

    always_comb begin
        for (int candidate = 0; candidate < 9; candidate++) begin
            cluster_sum[candidate] = 13'(triple_q[candidate / 3][candidate % 3])
                                   + 13'(triple_q[candidate / 3 + 1][candidate % 3])
                                   + 13'(triple_q[candidate / 3 + 2][candidate % 3]);
        end
    end

    // ARGMAX WITHIN EACH CANDIDATE ROW
    // Keys compare the flag first, so any maximum beats every other candidate,
    // and ">=" keeps ties at the lower index.
    logic [9:0] row_key [3];
    logic [1:0] row_col [3];

    always_comb begin
        for (int row = 0; row < 3; row++) begin
            if (key_q[3*row] >= key_q[3*row + 1] && key_q[3*row] >= key_q[3*row + 2]) begin
                row_key[row] = key_q[3*row];
                row_col[row] = 2'd0;
            end else if (key_q[3*row + 1] >= key_q[3*row + 2]) begin
                row_key[row] = key_q[3*row + 1];
                row_col[row] = 2'd1;
            end else begin
                row_key[row] = key_q[3*row + 2];
                row_col[row] = 2'd2;
            end
        end
    end

    // All nine sums are registered and the winner's is picked in the next
    // cycle, because the adder leaves no time for the select.
    logic [9:0]  row_key_q [3];
    logic [1:0]  row_col_q [3];
    logic [12:0] cluster_sum_q [9];

    always_ff @(posedge pick_clk) begin
        for (int row = 0; row < 3; row++) begin
            row_key_q[row] <= row_key[row];
            row_col_q[row] <= row_col[row];
        end
        for (int candidate = 0; candidate < 9; candidate++) begin
            cluster_sum_q[candidate] <= cluster_sum[candidate];
        end
    end

    // ARGMAX OVER ROWS
    logic [12:0] row_sum [3];
    logic [1:0]  best_row;
    logic        best_found;
    logic [1:0]  best_col;
    logic [12:0] best_sum;

    always_comb begin
        for (int row = 0; row < 3; row++) begin
            row_sum[row] = cluster_sum_q[3*row + int'(row_col_q[row])];
        end
    end

    always_comb begin
        if (row_key_q[0] >= row_key_q[1] && row_key_q[0] >= row_key_q[2]) begin
            best_row = 2'd0;
        end else if (row_key_q[1] >= row_key_q[2]) begin
            best_row = 2'd1;
        end else begin
            best_row = 2'd2;
        end
    end

    assign best_found = row_key_q[best_row][9];
    assign best_col   = row_col_q[best_row];
    assign best_sum   = row_sum[best_row];

    // RESULT
    // With no maximum the centre window (origin 1, 1) is still read, which keeps
    // the latency fixed.
    always_ff @(posedge result_clk) begin
        found <= best_found;
        if (best_found) begin
            position   <= 4'(3*best_row + best_col);
            origin_row <= best_row;
            origin_col <= best_col;
            cluster_et <= best_sum > 13'd1023 ? 10'd1023 : best_sum[9:0];
        end else begin
            position   <= 4'd15;
            origin_row <= 2'd1;
            origin_col <= 2'd1;
            cluster_et <= 10'd0;
        end
    end

endmodule
