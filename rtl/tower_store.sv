// Calibrated tower ET of two frames, held in flops.
module tower_store (
    input  logic         clk,
    input  logic         scan_en,
    input  logic [63:0]  write_et,
    input  logic         write_enable,
    input  logic         write_buffer,
    input  logic [4:0]   write_group,
    input  logic         region_buffer,
    output logic [399:0] region_et,
    input  logic         read_enable,
    input  logic         read_buffer,
    input  logic         read_layer,
    input  logic [3:0]   read_row,
    input  logic [1:0]   read_col,
    output logic [63:0]  window_et
);

    logic [7:0] tower_et [2][200];  // buffer, tower

    // WRITE GROUPS
    // Lane l always writes tower 8c + l of group c, so a group is one clock gate
    // over 64 flops and no flop has a data multiplexer.
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
        for (genvar group = 0; group < 25; group++) begin : g_group
            logic        group_enable;
            logic        group_clk;
            logic [63:0] group_et;

            assign group_enable = write_enable && write_buffer == 1'(buffer) && write_group == 5'(group);

            clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (group_enable),
                .test_enable (scan_en),
                .gated_clk   (group_clk)
            );

            always_ff @(posedge group_clk) begin
                group_et <= write_et;
            end

            for (genvar lane = 0; lane < 8; lane++) begin : g_lane
                assign tower_et[buffer][8*group + lane] = group_et[8*lane +: 8];
            end
        end
    end

    // REGION FOR THE CLUSTERER
    for (genvar layer = 0; layer < 2; layer++) begin : g_region_layer
        for (genvar row = 2; row < 7; row++) begin : g_region_row
            for (genvar col = 2; col < 7; col++) begin : g_region_col
                assign region_et[8*(25*layer + 5*(row - 2) + col - 2) +: 8] =
                    region_buffer ? tower_et[1][100*layer + 10*row + col] : tower_et[0][100*layer + 10*row + col];
            end
        end
    end

    // ROW DECODE
    // Buffer, layer and row are decoded to one of 40 lines before the data
    // multiplexer, because read_row arrives late from the origin adder and each
    // line drives 80 AND gates.
    logic [39:0] line_select;

    for (genvar line = 0; line < 40; line++) begin : g_line
        assign line_select[line] = read_buffer == 1'(line / 20)
                                && read_layer == 1'((line / 10) % 2)
                                && read_row == 4'(line % 10);
    end

    // COLUMN VALUES
    // Each store column is reduced over the 40 lines once and shared by the up to
    // three read ports that can reach it.
    logic [7:0] column_et [10];

    always_comb begin
        for (int col = 0; col < 10; col++) begin
            column_et[col] = '0;
            for (int line = 0; line < 40; line++) begin
                column_et[col] = column_et[col] | ({8{line_select[line]}} & tower_et[line / 20][100*((line / 10) % 2) + 10*(line % 10) + col]);
            end
        end
    end

    // READ PORTS
    logic [2:0]  col_select;
    logic [63:0] window_next;

    assign col_select[0] = read_col == 2'd0;
    assign col_select[1] = read_col == 2'd1;
    assign col_select[2] = read_col == 2'd2;

    for (genvar port = 0; port < 8; port++) begin : g_port
        assign window_next[8*port +: 8] = ({8{col_select[0]}} & column_et[port])
                                        | ({8{col_select[1]}} & column_et[port + 1])
                                        | ({8{col_select[2]}} & column_et[port + 2]);
    end

    // WINDOW REGISTER
    logic window_clk;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        window_et <= window_next;
    end

endmodule
