// One tower lane from raw code to calibrated ET.
module tower_lane (
    input  logic        clk,
    input  logic        core_rst,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,    // the lane has no clock gate
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [7:0]  code,
    input  logic [1:0]  sel,
    input  logic        valid,
    input  logic        take,
    output logic [7:0]  et,
    input  logic        cfg_ce,
    input  logic        cfg_we,
    input  logic [7:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic [31:0] rdata
);

    // INPUT REGISTER
    logic [7:0] code_q;
    logic [1:0] sel_q;
    logic       valid_q;

    always_ff @(posedge clk) begin
        code_q <= code;
        sel_q  <= sel;
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            valid_q <= 1'b0;
        end else begin
            valid_q <= valid;
        end
    end

    // TABLE READ
    // Configuration accesses only come while no frame is in flight, so they
    // take the SRAM port without arbitration.
    logic        lookup;
    logic [31:0] table_word;

    assign lookup = take && valid_q;

    table_sram u_table_sram (
        .clk   (clk),
        .ce    (lookup || cfg_ce),
        .we    (cfg_ce && cfg_we),
        .addr  (cfg_ce ? cfg_addr : code_q),
        .wdata (cfg_wdata),
        .rdata (table_word)
    );

    assign rdata = table_word;

    // BYTE SELECT
    logic       lookup_q;
    logic [1:0] sel_d;

    always_ff @(posedge clk) begin
        sel_d <= sel_q;
    end

    always_ff @(posedge clk) begin
        if (core_rst) begin
            lookup_q <= 1'b0;
        end else begin
            lookup_q <= lookup;
        end
    end

    // ET REGISTER
    always_ff @(posedge clk) begin
        et <= lookup_q ? table_word[8*sel_d +: 8] : 8'd0;
    end

endmodule
