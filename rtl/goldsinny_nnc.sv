// Neural cluster classifier for one calorimeter trigger region.
module goldsinny_nnc #(
    parameter int H = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        axi_clk,
    input  logic        axi_rst_n,

    // TOWER LANES
    input  logic        tower_frame,
    input  logic [7:0]  tower_valid,
    input  logic [63:0] tower_code,
    input  logic [15:0] tower_sel,

    // DECISION
    output logic [47:0] dec_result,

    // AXI4-LITE CONFIGURATION
    input  logic [15:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [15:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    // SCAN
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // RESET AND CONTROL
    logic          core_rst;
    logic          core_rst_pending;
    logic          lane_take;
    logic          frame_cut;
    logic          busy;
    logic          store_write_enable;
    logic          store_write_buffer;
    logic [4:0]    store_write_group;
    logic          cluster_start;
    logic          region_buffer;
    logic [8:0]    cluster_seed_threshold;
    logic          cluster_done;
    logic          cluster_found;
    logic [3:0]    cluster_position;
    logic [1:0]    cluster_origin_row;
    logic [1:0]    cluster_origin_col;
    logic [9:0]    cluster_et;
    logic          read_enable;
    logic          read_buffer;
    logic          read_layer;
    logic [3:0]    read_row;
    logic [1:0]    read_col;
    logic          window_start;
    logic [1:0]    window_weight_set;
    logic          out_found;
    logic [3:0]    out_position;
    logic [9:0]    out_cluster_et;
    logic [11:0]   out_crossing;
    logic [19:0]   out_score_threshold;

    // CONFIGURATION
    logic          req;
    logic          req_write;
    logic [15:0]   req_addr;
    logic [31:0]   req_wdata;
    logic [3:0]    req_wstrb;
    logic          ack;
    logic          active;
    logic [1:0]    ack_resp;
    logic [31:0]   ack_rdata;
    logic          run;
    logic [1:0]    weight_set;
    logic [8:0]    seed_threshold;
    logic [19:0]   score_threshold;
    logic [H*16-1:0] bias;
    logic [H*5-1:0]  shift;
    logic [H*8-1:0]  output_weight;
    logic [7:0]    table_ce;
    logic          table_we;
    logic [7:0]    table_addr;
    logic [31:0]   table_wdata;
    logic [255:0]  table_rdata;
    logic [1:0]    weight_ce;
    logic          weight_we;
    logic [5:0]    weight_addr;
    logic [255:0]  weight_wdata;
    logic [511:0]  weight_rdata;

    // DATAPATH
    logic [63:0]   lane_et;
    logic [399:0]  region_et;
    logic [63:0]   window_et;
    logic          hidden_valid;
    logic [H*8-1:0] hidden;

    assign scan_out = '0;

    axi_slave u_axi_slave (
        .axi_clk          (axi_clk),
        .axi_rst_n        (axi_rst_n),
        .rst_n            (rst_n),
        .core_rst_pending (core_rst_pending),
        .s_axi_awaddr     (s_axi_awaddr),
        .s_axi_awvalid    (s_axi_awvalid),
        .s_axi_awready    (s_axi_awready),
        .s_axi_wdata      (s_axi_wdata),
        .s_axi_wstrb      (s_axi_wstrb),
        .s_axi_wvalid     (s_axi_wvalid),
        .s_axi_wready     (s_axi_wready),
        .s_axi_bresp      (s_axi_bresp),
        .s_axi_bvalid     (s_axi_bvalid),
        .s_axi_bready     (s_axi_bready),
        .s_axi_araddr     (s_axi_araddr),
        .s_axi_arvalid    (s_axi_arvalid),
        .s_axi_arready    (s_axi_arready),
        .s_axi_rdata      (s_axi_rdata),
        .s_axi_rresp      (s_axi_rresp),
        .s_axi_rvalid     (s_axi_rvalid),
        .s_axi_rready     (s_axi_rready),
        .req              (req),
        .req_write        (req_write),
        .req_addr         (req_addr),
        .req_wdata        (req_wdata),
        .req_wstrb        (req_wstrb),
        .ack              (ack),
        .active           (active),
        .ack_resp         (ack_resp),
        .ack_rdata        (ack_rdata)
    );

    config_regs #(
        .H (H)
    ) u_config_regs (
        .clk             (clk),
        .core_rst        (core_rst),
        .scan_en         (scan_en),
        .req             (req),
        .req_write       (req_write),
        .req_addr        (req_addr),
        .req_wdata       (req_wdata),
        .req_wstrb       (req_wstrb),
        .ack             (ack),
        .active          (active),
        .ack_resp        (ack_resp),
        .ack_rdata       (ack_rdata),
        .busy            (busy),
        .frame_cut       (frame_cut),
        .run             (run),
        .weight_set      (weight_set),
        .seed_threshold  (seed_threshold),
        .score_threshold (score_threshold),
        .bias            (bias),
        .shift           (shift),
        .output_weight   (output_weight),
        .table_ce        (table_ce),
        .table_we        (table_we),
        .table_addr      (table_addr),
        .table_wdata     (table_wdata),
        .table_rdata     (table_rdata),
        .weight_ce       (weight_ce),
        .weight_we       (weight_we),
        .weight_addr     (weight_addr),
        .weight_wdata    (weight_wdata),
        .weight_rdata    (weight_rdata)
    );

    nnc_control u_nnc_control (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .scan_en                (scan_en),
        .core_rst               (core_rst),
        .core_rst_pending       (core_rst_pending),
        .tower_frame            (tower_frame),
        .run                    (run),
        .weight_set             (weight_set),
        .seed_threshold         (seed_threshold),
        .score_threshold        (score_threshold),
        .lane_take              (lane_take),
        .frame_cut              (frame_cut),
        .busy                   (busy),
        .store_write_enable     (store_write_enable),
        .store_write_buffer     (store_write_buffer),
        .store_write_group      (store_write_group),
        .cluster_start          (cluster_start),
        .region_buffer          (region_buffer),
        .cluster_seed_threshold (cluster_seed_threshold),
        .cluster_done           (cluster_done),
        .cluster_found          (cluster_found),
        .cluster_position       (cluster_position),
        .cluster_origin_row     (cluster_origin_row),
        .cluster_origin_col     (cluster_origin_col),
        .cluster_et             (cluster_et),
        .read_enable            (read_enable),
        .read_buffer            (read_buffer),
        .read_layer             (read_layer),
        .read_row               (read_row),
        .read_col               (read_col),
        .window_start           (window_start),
        .window_weight_set      (window_weight_set),
        .out_found              (out_found),
        .out_position           (out_position),
        .out_cluster_et         (out_cluster_et),
        .out_crossing           (out_crossing),
        .out_score_threshold    (out_score_threshold)
    );

    // LANES
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        tower_lane u_tower_lane (
            .clk       (clk),
            .core_rst  (core_rst),
            .scan_en   (scan_en),
            .code      (tower_code[8*lane +: 8]),
            .sel       (tower_sel[2*lane +: 2]),
            .valid     (tower_valid[lane]),
            .take      (lane_take),
            .et        (lane_et[8*lane +: 8]),
            .cfg_ce    (table_ce[lane]),
            .cfg_we    (table_we),
            .cfg_addr  (table_addr),
            .cfg_wdata (table_wdata),
            .rdata     (table_rdata[32*lane +: 32])
        );
    end

    tower_store u_tower_store (
        .clk          (clk),
        .scan_en      (scan_en),
        .write_et     (lane_et),
        .write_enable (store_write_enable),
        .write_buffer (store_write_buffer),
        .write_group  (store_write_group),
        .region_buffer(region_buffer),
        .region_et    (region_et),
        .read_enable  (read_enable),
        .read_buffer  (read_buffer),
        .read_layer   (read_layer),
        .read_row     (read_row),
        .read_col     (read_col),
        .window_et    (window_et)
    );

    cluster_finder u_cluster_finder (
        .clk            (clk),
        .core_rst       (core_rst),
        .scan_en        (scan_en),
        .start          (cluster_start),
        .region_et      (region_et),
        .seed_threshold (cluster_seed_threshold),
        .done           (cluster_done),
        .found          (cluster_found),
        .position       (cluster_position),
        .origin_row     (cluster_origin_row),
        .origin_col     (cluster_origin_col),
        .cluster_et     (cluster_et)
    );

    mac_array #(
        .H (H)
    ) u_mac_array (
        .clk          (clk),
        .core_rst     (core_rst),
        .scan_en      (scan_en),
        .window_start (window_start),
        .weight_set   (window_weight_set),
        .window_et    (window_et),
        .bias         (bias),
        .shift        (shift),
        .hidden_valid (hidden_valid),
        .hidden       (hidden),
        .cfg_ce       (weight_ce),
        .cfg_we       (weight_we),
        .cfg_addr     (weight_addr),
        .cfg_wdata    (weight_wdata),
        .cfg_rdata    (weight_rdata)
    );

    output_layer #(
        .H (H)
    ) u_output_layer (
        .clk             (clk),
        .core_rst        (core_rst),
        .scan_en         (scan_en),
        .hidden_valid    (hidden_valid),
        .hidden          (hidden),
        .output_weight   (output_weight),
        .score_threshold (out_score_threshold),
        .found           (out_found),
        .position        (out_position),
        .cluster_et      (out_cluster_et),
        .crossing        (out_crossing),
        .dec_result      (dec_result)
    );

endmodule
