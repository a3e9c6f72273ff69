module scan_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int MAX_CYCLES = 8192;

    logic        clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;
    logic [47:0] dec_result;
    logic        s_axi_awready;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;

    logic [7:0]  stimulus [MAX_CYCLES];
    string       stimulus_file;
    string       trace_file;
    int          cycles;
    int          trace;

    // Both clocks run at the 10 ns shift period and in phase, as the shift
    // mode constraints time them.
    always #5 clk = ~clk;
    always #5 axi_clk = ~axi_clk;

    // Everything but the clocks and the scan ports is held at 0, resets too.
    goldsinny_nnc dut (
        .clk           (clk),
        .rst_n         (1'b0),
        .axi_clk       (axi_clk),
        .axi_rst_n     (1'b0),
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
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // SHIFT
    // Bit k of the stimulus is on scan_in at rising edge k+1. scan_out is
    // written to the trace at each falling edge, after the shift of that cycle.
    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("trace=%s", trace_file)
            || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
            $fatal(1, "usage: +stimulus=FILE +trace=FILE +cycles=N (N at most %0d)", MAX_CYCLES);
        end
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        trace = $fopen(trace_file, "w");
        if (trace == 0) begin
            $fatal(1, "cannot write %s", trace_file);
        end

        scan_in = stimulus[0];
        for (int cycle = 1; cycle <= cycles; cycle++) begin
            @(negedge clk);
            $fwrite(trace, "%02x\n", scan_out);
            if (cycle < cycles) begin
                scan_in = stimulus[cycle];
            end
        end
        $fclose(trace);
        $finish;
    end

endmodule
