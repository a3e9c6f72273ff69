// AXI4-Lite slave that hands one access at a time to the core register file.
module axi_slave (
    input  logic        axi_clk,
    input  logic        axi_rst_n,
    input  logic        rst_n,
    input  logic        core_rst_pending,

    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] s_axi_awaddr,   // bits 1:0 ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] s_axi_araddr,   // bits 1:0 ignored
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        req,
    output logic        req_write,
    output logic [15:0] req_addr,
    output logic [31:0] req_wdata,
    output logic [3:0]  req_wstrb,
    input  logic        ack,
    input  logic        active,
    input  logic [1:0]  ack_resp,
    input  logic [31:0] ack_rdata
);

    localparam logic [1:0] SLVERR = 2'b10;

    // HANDSHAKES
    logic write_addr_held;
    logic write_data_held;
    logic read_addr_held;
    logic write_addr_taken;
    logic write_data_taken;
    logic read_addr_taken;
    logic write_done;
    logic read_done;
    logic write_addr_next;
    logic write_data_next;
    logic read_addr_next;

    assign write_addr_taken = s_axi_awvalid & s_axi_awready;
    assign write_data_taken = s_axi_wvalid & s_axi_wready;
    assign read_addr_taken = s_axi_arvalid & s_axi_arready;
    assign write_done = s_axi_bvalid & s_axi_bready;
    assign read_done = s_axi_rvalid & s_axi_rready;

    // A holding register is freed by its own response handshake.
    assign write_addr_next = (write_addr_held & !write_done) | write_addr_taken;
    assign write_data_next = (write_data_held & !write_done) | write_data_taken;
    assign read_addr_next = (read_addr_held & !read_done) | read_addr_taken;

    // CORE STATE
    logic core_ok;
    logic settling;       // after a reset, closed until the core shows active and ack low
    logic path_free;
    logic open;

    assign core_ok = rst_n & !core_rst_pending;
    assign path_free = !req & !ack & !active;
    assign open = !settling | (!ack & !active);

    // RESPONSES
    logic write_orphan;   // a lone AW or W that was held across a core reset
    logic write_issue;
    logic read_issue;
    logic write_answer;
    logic write_error;
    logic read_answer;
    logic read_error;

    assign write_issue = path_free & write_addr_held & write_data_held & !s_axi_bvalid & !write_orphan;
    assign read_issue = path_free & read_addr_held & !s_axi_rvalid & !write_issue;

    // Every held or forwarded transfer that has no response yet is answered with
    // SLVERR once the core is seen in reset, even if its acknowledge arrives at the same edge.
    assign write_error = core_ok ? (write_orphan & write_addr_next & write_data_next)
                                 : (write_addr_next & write_data_next & !s_axi_bvalid);
    assign read_error = !core_ok & read_addr_next & !s_axi_rvalid;
    assign write_answer = write_error | (core_ok & req & req_write & ack);
    assign read_answer = read_error | (core_ok & req & !req_write & ack);

    // CONTROL
    always_ff @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            write_addr_held <= 1'b0;
            write_data_held <= 1'b0;
            read_addr_held <= 1'b0;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
            s_axi_bresp <= '0;
            s_axi_rresp <= '0;
            s_axi_rdata <= '0;
            req <= 1'b0;
            write_orphan <= 1'b0;
            settling <= 1'b1;
        end else begin
            write_addr_held <= write_addr_next;
            write_data_held <= write_data_next;
            read_addr_held <= read_addr_next;
            s_axi_bvalid <= (s_axi_bvalid & !write_done) | write_answer;
            s_axi_rvalid <= (s_axi_rvalid & !read_done) | read_answer;

            // Response fields read 0 whenever their VALID is low.
            if (write_answer)
                s_axi_bresp <= write_error ? SLVERR : ack_resp;
            else if (write_done)
                s_axi_bresp <= '0;
            if (read_answer) begin
                s_axi_rresp <= read_error ? SLVERR : ack_resp;
                s_axi_rdata <= read_error ? '0 : ack_rdata;
            end else if (read_done) begin
                s_axi_rresp <= '0;
                s_axi_rdata <= '0;
            end

            if (!core_ok) begin
                s_axi_awready <= 1'b0;
                s_axi_wready <= 1'b0;
                s_axi_arready <= 1'b0;
                req <= 1'b0;
                write_orphan <= write_addr_next ^ write_data_next;
                settling <= 1'b1;
            end else begin
                s_axi_awready <= open & !write_addr_next;
                s_axi_wready <= open & !write_data_next;
                s_axi_arready <= open & !read_addr_next;
                if (ack)
                    req <= 1'b0;
                else if (write_issue | read_issue)
                    req <= 1'b1;
                write_orphan <= write_orphan & !(write_addr_next & write_data_next);
                settling <= settling & (ack | active);
            end
        end
    end

    // DATA
    logic [15:2] write_addr;
    logic [15:2] read_addr;

    always_ff @(posedge axi_clk) begin
        if (write_addr_taken)
            write_addr <= s_axi_awaddr[15:2];
        if (write_data_taken) begin
            req_wdata <= s_axi_wdata;
            req_wstrb <= s_axi_wstrb;
        end
        if (read_addr_taken)
            read_addr <= s_axi_araddr[15:2];
        if (path_free)
            req_write <= write_issue;
    end

    // The holding registers stay unchanged while their transfer is forwarded, so
    // the address is selected from them rather than copied.
    assign req_addr = {req_write ? write_addr : read_addr, 2'b00};

endmodule
