// H by 8 MAC array with its two weight SRAMs, one window of 16 groups at a time.
module mac_array #(
    parameter int H = 6
) (
    input  logic            clk,
    input  logic            core_rst,
    input  logic            scan_en,
    input  logic            window_start,
    input  logic [1:0]      weight_set,
    input  logic [63:0]     window_et,
    input  logic [H*16-1:0] bias,
    input  logic [H*5-1:0]  shift,
    output logic            hidden_valid,
    output logic [H*8-1:0]  hidden,
    input  logic [1:0]      cfg_ce,
    input  logic            cfg_we,
    input  logic [5:0]      cfg_addr,
    input  logic [255:0]    cfg_wdata,
    output logic [511:0]    cfg_rdata
);

    // WINDOW SEQUENCE
    logic       read_active;
    logic [5:0] read_address;  // weight set and group
    logic       operand_load;
    logic       pair_load;
    logic       sum_load;
    logic       bias_load;
    logic       hidden_load;

    always_ff @(posedge clk) begin
        if (core_rst) begin
            read_active <= 1'b0;
            read_address <= '0;
        end else if (window_start) begin
            read_active <= 1'b1;
            read_address <= {weight_set, 4'd0};
        end else if (read_active) begin
            read_active <= read_address[3:0] != 4'd15;
            read_address[3:0] <= read_address[3:0] + 4'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            operand_load <= 1'b0;
            pair_load <= 1'b0;
            sum_load <= 1'b0;
            bias_load <= 1'b0;
            hidden_load <= 1'b0;
            hidden_valid <= 1'b0;
        end else begin
            operand_load <= read_active;
            pair_load <= operand_load;
            sum_load <= pair_load;
            bias_load <= operand_load & ~pair_load;
            hidden_load <= sum_load & ~pair_load;
            hidden_valid <= hidden_load;
        end
    end

    // CLOCK GATES
    // The two halves of the array sit on opposite sides of the block, so each
    // half has its own gates for the operand and pair registers.
    logic [1:0] operand_clk;
    logic [1:0] pair_clk;
    logic       sum_clk;
    logic       hidden_clk;

    for (genvar half = 0; half < 2; half++) begin : g_half_gate
        clock_gate u_operand_gate (
            .clk         (clk),
            .enable      (operand_load),
            .test_enable (scan_en),
            .gated_clk   (operand_clk[half])
        );

        clock_gate u_pair_gate (
            .clk         (clk),
            .enable      (pair_load),
            .test_enable (scan_en),
            .gated_clk   (pair_clk[half])
        );
    end

    clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (sum_load | bias_load),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    clock_gate u_hidden_gate (
        .clk         (clk),
        .enable      (hidden_load),
        .test_enable (scan_en),
        .gated_clk   (hidden_clk)
    );

    // WEIGHT SRAMS AND OPERAND REGISTERS
    // Configuration access owns an SRAM port while its ce is set. It comes only
    // between windows.
    for (genvar half = 0; half < 2; half++) begin : g_half
        logic            ce;
        logic            we;
        logic [5:0]      addr;
        logic [255:0]    rdata;
        logic [31:0]     operand_et;
        logic [H*32-1:0] operand_weight;

        assign ce = cfg_ce[half] | read_active;
        assign we = cfg_ce[half] & cfg_we;
        assign addr = cfg_ce[half] ? cfg_addr : read_address;

        weight_sram u_weight_sram (
            .clk   (clk),
            .ce    (ce),
            .we    (we),
            .addr  (addr),
            .wdata (cfg_wdata),
            .rdata (rdata)
        );

        assign cfg_rdata[256*half +: 256] = rdata;

        always_ff @(posedge operand_clk[half]) begin
            operand_et <= window_et[32*half +: 32];
            operand_weight <= rdata[H*32-1:0];
        end
    end

    // ROWS
    for (genvar i = 0; i < H; i++) begin : g_row
        mac_row u_mac_row (
            .pair_clk   (pair_clk),
            .sum_clk    (sum_clk),
            .hidden_clk (hidden_clk),
            .preload    (bias_load),
            .et         ({g_half[1].operand_et, g_half[0].operand_et}),
            .weight     ({g_half[1].operand_weight[32*i +: 32], g_half[0].operand_weight[32*i +: 32]}),
            .bias       (bias[16*i +: 16]),
            .shift      (shift[5*i +: 5]),
            .hidden     (hidden[8*i +: 8])
        );
    end

endmodule
