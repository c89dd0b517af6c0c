module atu_top
  import atu_pkg::*;
(
  // clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axil_clk,
  input  logic          axil_rst_n,

  // key stream
  input  logic [1023:0] s_axis_key_tdata,
  input  logic [127:0]  s_axis_key_tuser,
  input  logic          s_axis_key_tlast,
  input  logic          s_axis_key_tvalid,
  output logic          s_axis_key_tready,

  // value stream
  input  logic [1023:0] s_axis_value_tdata,
  input  logic [127:0]  s_axis_value_tuser,
  input  logic          s_axis_value_tlast,
  input  logic          s_axis_value_tvalid,
  output logic          s_axis_value_tready,

  // query stream
  input  logic [127:0]  s_axis_query_tdata,
  input  logic          s_axis_query_tlast,
  input  logic          s_axis_query_tvalid,
  output logic          s_axis_query_tready,

  // context stream
  output logic [127:0]  m_axis_ctx_tdata,
  output logic          m_axis_ctx_tlast,
  output logic          m_axis_ctx_tvalid,
  input  logic          m_axis_ctx_tready,

  // AXI4-Lite control
  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [11:0]   s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,

  // scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // Resets: the synchronizer output drops the ready flops, and one cycle
  // later the logic behind them resets.
  logic core_ready_rst_n;
  logic core_rst_n;
  logic axil_ready_rst_n;
  logic axil_core_rst_n;

  atu_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_ready_rst_n)
  );

  atu_reset_sync u_axil_reset (
    .clk         (axil_clk),
    .rst_async_n (axil_rst_n),
    .rst_sync_n  (axil_ready_rst_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= core_ready_rst_n;
  end

  always_ff @(posedge axil_clk) begin
    axil_core_rst_n <= axil_ready_rst_n;
  end

  // Sequencer
  logic                  enable;
  logic                  query_take;
  logic                  tables_done;
  logic                  job_start;
  logic                  key_valid;
  logic                  key_beat;
  logic                  key_end;
  logic                  val_valid;
  logic                  val_beat;
  logic                  val_end;
  logic [HEADS-1:0]      tile_score_ready;
  logic [HEADS-1:0]      tile_busy;
  logic                  read_issue;
  logic [2:0]            read_tile;
  logic [3:0]            read_addr;
  logic                  read_sum;
  logic                  read_last;
  logic                  recip_done;
  logic                  ctx_take;
  logic                  ctx_done;
  logic                  job_busy;
  logic                  event_done;
  logic                  event_value_early;
  logic                  event_value_late;
  logic                  event_key_half;
  logic                  publish;
  logic [TOKEN_BITS-1:0] publish_tokens;
  logic [31:0]           publish_cycles;
  logic [TOKEN_BITS-1:0] publish_error_token;

  assign ctx_done = ctx_take && m_axis_ctx_tlast;

  atu_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .ready_rst_n         (core_ready_rst_n),
    .enable              (enable),
    .s_axis_query_tvalid (s_axis_query_tvalid),
    .s_axis_query_tready (s_axis_query_tready),
    .query_take          (query_take),
    .tables_done         (tables_done),
    .s_axis_key_tvalid   (s_axis_key_tvalid),
    .s_axis_key_tlast    (s_axis_key_tlast),
    .s_axis_key_tready   (s_axis_key_tready),
    .s_axis_value_tvalid (s_axis_value_tvalid),
    .s_axis_value_tlast  (s_axis_value_tlast),
    .s_axis_value_tready (s_axis_value_tready),
    .job_start           (job_start),
    .key_valid           (key_valid),
    .key_beat            (key_beat),
    .key_end             (key_end),
    .val_valid           (val_valid),
    .val_beat            (val_beat),
    .val_end             (val_end),
    .tile_score_ready    (tile_score_ready),
    .tile_busy           (tile_busy),
    .read_issue          (read_issue),
    .read_tile           (read_tile),
    .read_addr           (read_addr),
    .read_sum            (read_sum),
    .read_last           (read_last),
    .recip_done          (recip_done),
    .ctx_take            (ctx_take),
    .ctx_done            (ctx_done),
    .job_busy            (job_busy),
    .event_done          (event_done),
    .event_value_early   (event_value_early),
    .event_value_late    (event_value_late),
    .event_key_half      (event_key_half),
    .publish             (publish),
    .publish_tokens      (publish_tokens),
    .publish_cycles      (publish_cycles),
    .publish_error_token (publish_error_token)
  );

  // Query and tables
  logic         quant_valid;
  logic [2:0]   quant_head;
  logic [2:0]   quant_pair;
  logic [7:0]   quant_emax;
  logic [63:0]  quant_q;
  logic         bus_we      [4];
  logic         bus_head_we [4];
  logic [2:0]   bus_head    [4];
  logic [2:0]   bus_pair    [4];
  logic [159:0] bus_entries [4];
  logic [13:0]  bus_qsum    [4];
  logic [7:0]   bus_qexp    [4];

  atu_query_quant u_query_quant (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .query_take  (query_take),
    .query_data  (s_axis_query_tdata),
    .quant_valid (quant_valid),
    .quant_head  (quant_head),
    .quant_pair  (quant_pair),
    .quant_emax  (quant_emax),
    .quant_q     (quant_q)
  );

  atu_table_build u_table_build (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .quant_valid (quant_valid),
    .quant_head  (quant_head),
    .quant_pair  (quant_pair),
    .quant_emax  (quant_emax),
    .quant_q     (quant_q),
    .tables_done (tables_done),
    .bus_we      (bus_we),
    .bus_head_we (bus_head_we),
    .bus_head    (bus_head),
    .bus_pair    (bus_pair),
    .bus_entries (bus_entries),
    .bus_qsum    (bus_qsum),
    .bus_qexp    (bus_qexp)
  );

  // Readout requests; tiles 2 to 5 take one more stage here
  logic [HEADS-1:0] read_select;
  logic [3:0]       read_addr_near;
  logic [HEADS-1:0] read_select_near;

  always_comb begin
    for (int t = 0; t < HEADS; t++) begin
      read_select[t] = read_issue && (read_tile == 3'(t));
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      read_select_near <= '0;
    end else begin
      read_select_near <= read_select;
    end
  end

  always_ff @(posedge clk) begin
    read_addr_near <= read_addr;
  end

  // Tiles with their spine registers
  logic [255:0] tile_rd_data [HEADS];
  logic [7:0]   tile_scan_out [HEADS];

  for (genvar t = 0; t < HEADS; t++) begin : g_tile
    localparam bit NEAR = (t >= 2) && (t <= 5);

    logic         pin_rst_n;
    logic         pin_job_start;
    logic         pin_key_valid;
    logic         pin_key_beat;
    logic         pin_key_end;
    logic [127:0] pin_key_data;
    logic [15:0]  pin_key_scale;
    logic         pin_val_valid;
    logic         pin_val_beat;
    logic         pin_val_end;
    logic [127:0] pin_val_data;
    logic [15:0]  pin_val_scale;
    logic         pin_tbl_we;
    logic [2:0]   pin_tbl_pair;
    logic [159:0] pin_tbl_entries;
    logic         pin_tbl_head_we;
    logic [13:0]  pin_tbl_qsum;
    logic [7:0]   pin_tbl_qexp;
    logic         pin_rd_sel;
    logic [3:0]   pin_rd_addr;
    logic         pin_busy;
    logic         pin_score_ready;

    atu_kv_ingress u_kv_ingress (
      .clk          (clk),
      .key_data_in  (s_axis_key_tdata[128*t +: 128]),
      .key_scale_in (s_axis_key_tuser[16*t +: 16]),
      .val_data_in  (s_axis_value_tdata[128*t +: 128]),
      .val_scale_in (s_axis_value_tuser[16*t +: 16]),
      .key_data     (pin_key_data),
      .key_scale    (pin_key_scale),
      .val_data     (pin_val_data),
      .val_scale    (pin_val_scale)
    );

    atu_tile_spine #(
      .TILE_INDEX (3'(t))
    ) u_spine (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .job_start_in     (job_start),
      .key_valid_in     (key_valid),
      .key_beat_in      (key_beat),
      .key_end_in       (key_end),
      .val_valid_in     (val_valid),
      .val_beat_in      (val_beat),
      .val_end_in       (val_end),
      .rd_sel_in        (NEAR ? read_select_near[t] : read_select[t]),
      .rd_addr_in       (NEAR ? read_addr_near : read_addr),
      .bus_we           (bus_we[t/2]),
      .bus_head_we      (bus_head_we[t/2]),
      .bus_head         (bus_head[t/2]),
      .bus_pair         (bus_pair[t/2]),
      .bus_entries      (bus_entries[t/2]),
      .bus_qsum         (bus_qsum[t/2]),
      .bus_qexp         (bus_qexp[t/2]),
      .tile_rst_n       (pin_rst_n),
      .job_start        (pin_job_start),
      .key_valid        (pin_key_valid),
      .key_beat         (pin_key_beat),
      .key_end          (pin_key_end),
      .val_valid        (pin_val_valid),
      .val_beat         (pin_val_beat),
      .val_end          (pin_val_end),
      .tbl_we           (pin_tbl_we),
      .tbl_pair         (pin_tbl_pair),
      .tbl_entries      (pin_tbl_entries),
      .tbl_head_we      (pin_tbl_head_we),
      .tbl_qsum         (pin_tbl_qsum),
      .tbl_qexp         (pin_tbl_qexp),
      .rd_sel           (pin_rd_sel),
      .rd_addr          (pin_rd_addr),
      .tile_busy        (pin_busy),
      .tile_score_ready (pin_score_ready),
      .busy             (tile_busy[t]),
      .score_ready      (tile_score_ready[t])
    );

    // Chains are stitched in layout; the scan inputs are tied off here.
    atu_tile u_tile (
      .clk         (clk),
      .rst_n       (pin_rst_n),
      .job_start   (pin_job_start),
      .key_valid   (pin_key_valid),
      .key_beat    (pin_key_beat),
      .key_end     (pin_key_end),
      .key_data    (pin_key_data),
      .key_scale   (pin_key_scale),
      .val_valid   (pin_val_valid),
      .val_beat    (pin_val_beat),
      .val_end     (pin_val_end),
      .val_data    (pin_val_data),
      .val_scale   (pin_val_scale),
      .tbl_we      (pin_tbl_we),
      .tbl_pair    (pin_tbl_pair),
      .tbl_entries (pin_tbl_entries),
      .tbl_head_we (pin_tbl_head_we),
      .tbl_qsum    (pin_tbl_qsum),
      .tbl_qexp    (pin_tbl_qexp),
      .rd_sel      (pin_rd_sel),
      .rd_addr     (pin_rd_addr),
      .rd_data     (tile_rd_data[t]),
      .busy        (pin_busy),
      .score_ready (pin_score_ready),
      .scan_en     (scan_en),
      .scan_in     (8'd0),
      .scan_out    (tile_scan_out[t])
    );
  end

  // Readout and normalizer
  logic [255:0] readout_word;

  atu_readout_chain u_readout_chain (
    .clk       (clk),
    .tile_data (tile_rd_data),
    .word      (readout_word)
  );

  atu_normalize u_normalize (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .read_issue        (read_issue),
    .read_sum          (read_sum),
    .read_last         (read_last),
    .word              (readout_word),
    .recip_done        (recip_done),
    .ctx_take          (ctx_take),
    .m_axis_ctx_tdata  (m_axis_ctx_tdata),
    .m_axis_ctx_tlast  (m_axis_ctx_tlast),
    .m_axis_ctx_tvalid (m_axis_ctx_tvalid),
    .m_axis_ctx_tready (m_axis_ctx_tready)
  );

  // Status and registers
  logic [4:0]            status;
  logic [TOKEN_BITS-1:0] tokens;
  logic [31:0]           cycles;
  logic [TOKEN_BITS-1:0] error_token;
  logic                  clear_request;
  logic [3:0]            clear_mask;
  logic                  clear_ack;

  atu_status u_status (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .job_busy            (job_busy),
    .event_done          (event_done),
    .event_value_early   (event_value_early),
    .event_value_late    (event_value_late),
    .event_key_half      (event_key_half),
    .publish             (publish),
    .publish_tokens      (publish_tokens),
    .publish_cycles      (publish_cycles),
    .publish_error_token (publish_error_token),
    .clear_request       (clear_request),
    .clear_mask          (clear_mask),
    .clear_ack           (clear_ack),
    .status              (status),
    .tokens              (tokens),
    .cycles              (cycles),
    .error_token         (error_token)
  );

  atu_axil_regs u_axil_regs (
    .axil_clk       (axil_clk),
    .rst_n          (axil_core_rst_n),
    .ready_rst_n    (axil_ready_rst_n),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .status         (status),
    .tokens         (tokens),
    .cycles         (cycles),
    .error_token    (error_token),
    .clear_ack      (clear_ack),
    .clear_request  (clear_request),
    .clear_mask     (clear_mask),
    .enable         (enable)
  );

  // Scan chains are stitched in layout.
  assign scan_out = 8'd0;

  // No handshake while the logic behind a port is in reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      assert (!(s_axis_key_tvalid && s_axis_key_tready))
        else $error("top: key beat taken in reset");
      assert (!(s_axis_value_tvalid && s_axis_value_tready))
        else $error("top: value beat taken in reset");
      assert (!(s_axis_query_tvalid && s_axis_query_tready))
        else $error("top: query beat taken in reset");
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_core_rst_n) begin
      assert (!s_axil_awready && !s_axil_wready && !s_axil_arready)
        else $error("top: AXI4-Lite ready high in reset");
    end
  end

endmodule
