module reset_xcheck_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int RESET_CYCLES = 8;
    localparam int CHECK_CYCLES = 100;
    localparam int MAX_REPORTS = 20;

    logic        clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        axi_rst_n = 1'b0;
    logic [47:0] dec_result;
    logic        s_axi_awready;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [7:0]  scan_out;        // carries the chains after scan insertion
    /* verilator lint_on UNUSEDSIGNAL */

    int          checks = 0;
    int          unknown = 0;

    // CLOCKS
    // axi_clk rises with every other clk rising edge. Both change in one
    // process so that no simulator orders them apart.
    initial begin
        forever begin
            #0.462;
            clk = 1'b1;
            axi_clk = !axi_clk;
            #0.462;
            clk = 1'b0;
        end
    end

    goldsinny_nnc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .axi_clk       (axi_clk),
        .axi_rst_n     (axi_rst_n),
        .tower_frame   (1'b0),
        .tower_valid   (8'd0),
        .tower_code    (64'd0),
        .tower_sel     (16'd0),
        .dec_result    (dec_result),
        .s_axi_awaddr  (16'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (16'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .scan_en       (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // STATUS FLAGS
    // The netlist keeps the flag registers as cells, so their state is read
    // from the cell model.
    logic cut_seen;
    logic rejected_seen;

`ifdef NETLIST
    assign cut_seen = dut.u_config_regs.\cut_seen$_SDFF_PP0_ .IQN;
    assign rejected_seen = dut.u_config_regs.\rejected_seen$_SDFF_PP0_ .IQN;
`else
    assign cut_seen = dut.u_config_regs.cut_seen;
    assign rejected_seen = dut.u_config_regs.rejected_seen;
`endif

    task automatic check(input int cycle, input string name, input logic is_unknown);
        checks++;
        if (is_unknown) begin
            unknown++;
            if (unknown <= MAX_REPORTS) begin
                $display("unknown: cycle %0d after release, %s", cycle, name);
            end
        end
    endtask

    // RESET, THEN CHECK EVERY CYCLE
    initial begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
        axi_rst_n = 1'b1;

        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            check(cycle, "dec_result", $isunknown(dec_result));
            check(cycle, "s_axi_awready", $isunknown(s_axi_awready));
            check(cycle, "s_axi_wready", $isunknown(s_axi_wready));
            check(cycle, "s_axi_bresp", $isunknown(s_axi_bresp));
            check(cycle, "s_axi_bvalid", $isunknown(s_axi_bvalid));
            check(cycle, "s_axi_arready", $isunknown(s_axi_arready));
            check(cycle, "s_axi_rdata", $isunknown(s_axi_rdata));
            check(cycle, "s_axi_rresp", $isunknown(s_axi_rresp));
            check(cycle, "s_axi_rvalid", $isunknown(s_axi_rvalid));
            check(cycle, "run", $isunknown(dut.run));
            check(cycle, "STATUS busy", $isunknown(dut.busy));
            check(cycle, "STATUS frame cut seen", $isunknown(cut_seen));
            check(cycle, "STATUS rejected access seen", $isunknown(rejected_seen));
            check(cycle, "req", $isunknown(dut.req));
            check(cycle, "ack", $isunknown(dut.ack));
            check(cycle, "active", $isunknown(dut.active));
            @(negedge clk);
        end

        $display("checked %0d values over %0d cycles after release, %0d unknown", checks, CHECK_CYCLES, unknown);
        $finish;
    end

endmodule
