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
  logic                  query_taken;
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
  logic [HEADS-1:0]      read_select;
  logic [3:0]            read_addr;
  logic                  read_sum;
  logic                  read_last;
  logic                  recip_done;
  logic                  ctx_taken;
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

  atu_sequencer u_sequencer (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .ready_rst_n         (core_ready_rst_n),
    .scan_en             (scan_en),
    .enable              (enable),
    .s_axis_query_tvalid (s_axis_query_tvalid),
    .s_axis_query_tready (s_axis_query_tready),
    .query_taken         (query_taken),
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
    .read_select         (read_select),
    .read_addr           (read_addr),
    .read_sum            (read_sum),
    .read_last           (read_last),
    .recip_done          (recip_done),
    .ctx_taken           (ctx_taken),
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
    .port_valid  (query_taken),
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
    .scan_en     (scan_en),
    .query_taken (query_taken),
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
  logic [3:0]       read_addr_near;
  logic [HEADS-1:0] read_select_near;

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

  logic               pin_rst_n [HEADS];
  logic               pin_job_start [HEADS];
  logic               pin_key_valid [HEADS];
  logic               pin_key_beat [HEADS];
  logic               pin_key_end [HEADS];
  logic [127:0]       pin_key_data [HEADS];
  logic [15:0]        pin_key_scale [HEADS];
  logic               pin_val_valid [HEADS];
  logic               pin_val_beat [HEADS];
  logic               pin_val_end [HEADS];
  logic [127:0]       pin_val_data [HEADS];
  logic [15:0]        pin_val_scale [HEADS];
  logic               pin_tbl_we [HEADS];
  logic [2:0]         pin_tbl_pair [HEADS];
  logic [159:0]       pin_tbl_entries [HEADS];
  logic               pin_tbl_head_we [HEADS];
  logic [13:0]        pin_tbl_qsum [HEADS];
  logic [7:0]         pin_tbl_qexp [HEADS];
  logic               pin_rd_sel [HEADS];
  logic [3:0]         pin_rd_addr [HEADS];
  logic               pin_busy [HEADS];
  logic               pin_score_ready [HEADS];

  for (genvar t = 0; t < HEADS; t++) begin : g_tile
    localparam bit NEAR = (t >= 2) && (t <= 5);

    atu_kv_ingress u_kv_ingress (
      .clk          (clk),
      .key_data_in  (s_axis_key_tdata[128*t +: 128]),
      .key_scale_in (s_axis_key_tuser[16*t +: 16]),
      .val_data_in  (s_axis_value_tdata[128*t +: 128]),
      .val_scale_in (s_axis_value_tuser[16*t +: 16]),
      .key_data     (pin_key_data[t]),
      .key_scale    (pin_key_scale[t]),
      .val_data     (pin_val_data[t]),
      .val_scale    (pin_val_scale[t])
    );

    atu_tile_spine #(
      .TILE_INDEX (3'(t))
    ) u_spine (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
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
      .tile_rst_n       (pin_rst_n[t]),
      .job_start        (pin_job_start[t]),
      .key_valid        (pin_key_valid[t]),
      .key_beat         (pin_key_beat[t]),
      .key_end          (pin_key_end[t]),
      .val_valid        (pin_val_valid[t]),
      .val_beat         (pin_val_beat[t]),
      .val_end          (pin_val_end[t]),
      .tbl_we           (pin_tbl_we[t]),
      .tbl_pair         (pin_tbl_pair[t]),
      .tbl_entries      (pin_tbl_entries[t]),
      .tbl_head_we      (pin_tbl_head_we[t]),
      .tbl_qsum         (pin_tbl_qsum[t]),
      .tbl_qexp         (pin_tbl_qexp[t]),
      .rd_sel           (pin_rd_sel[t]),
      .rd_addr          (pin_rd_addr[t]),
      .tile_busy        (pin_busy[t]),
      .tile_score_ready (pin_score_ready[t]),
      .busy             (tile_busy[t]),
      .score_ready      (tile_score_ready[t])
    );
  end

  // Tiles
  // Chains are stitched in layout; the scan inputs are tied off here.
  atu_tile u_tile_0 (
    .clk         (clk),
    .rst_n       (pin_rst_n[0]),
    .job_start   (pin_job_start[0]),
    .key_valid   (pin_key_valid[0]),
    .key_beat    (pin_key_beat[0]),
    .key_end     (pin_key_end[0]),
    .key_data    (pin_key_data[0]),
    .key_scale   (pin_key_scale[0]),
    .val_valid   (pin_val_valid[0]),
    .val_beat    (pin_val_beat[0]),
    .val_end     (pin_val_end[0]),
    .val_data    (pin_val_data[0]),
    .val_scale   (pin_val_scale[0]),
    .tbl_we      (pin_tbl_we[0]),
    .tbl_pair    (pin_tbl_pair[0]),
    .tbl_entries (pin_tbl_entries[0]),
    .tbl_head_we (pin_tbl_head_we[0]),
    .tbl_qsum    (pin_tbl_qsum[0]),
    .tbl_qexp    (pin_tbl_qexp[0]),
    .rd_sel      (pin_rd_sel[0]),
    .rd_addr     (pin_rd_addr[0]),
    .rd_data     (tile_rd_data[0]),
    .busy        (pin_busy[0]),
    .score_ready (pin_score_ready[0]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (tile_scan_out[0])
  );

  atu_tile u_tile_1 (
    .clk         (clk),
    .rst_n       (pin_rst_n[1]),
    .job_start   (pin_job_start[1]),
    .key_valid   (pin_key_valid[1]),
    .key_beat    (pin_key_beat[1]),
    .key_end     (pin_key_end[1]),
    .key_data    (pin_key_data[1]),
    .key_scale   (pin_key_scale[1]),
    .val_valid   (pin_val_valid[1]),
    .val_beat    (pin_val_beat[1]),
    .val_end     (pin_val_end[1]),
    .val_data    (pin_val_data[1]),
    .val_scale   (pin_val_scale[1]),
    .tbl_we      (pin_tbl_we[1]),
    .tbl_pair    (pin_tbl_pair[1]),
    .tbl_entries (pin_tbl_entries[1]),
    .tbl_head_we (pin_tbl_head_we[1]),
    .tbl_qsum    (pin_tbl_qsum[1]),
    .tbl_qexp    (pin_tbl_qexp[1]),
    .rd_sel      (pin_rd_sel[1]),
    .rd_addr     (pin_rd_addr[1]),
    .rd_data     (tile_rd_data[1]),
    .busy        (pin_busy[1]),
    .score_ready (pin_score_ready[1]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (tile_scan_out[1])
  );

  atu_tile u_tile_2 (
    .clk         (clk),
    .rst_n       (pin_rst_n[2]),
    .job_start   (pin_job_start[2]),
    .key_valid   (pin_key_valid[2]),
    .key_beat    (pin_key_beat[2]),
    .key_end     (pin_key_end[2]),
    .key_data    (pin_key_data[2]),
    .key_scale   (pin_key_scale[2]),
    .val_valid   (pin_val_valid[2]),
    .val_beat    (pin_val_beat[2]),
    .val_end     (pin_val_end[2]),
    .val_data    (pin_val_data[2]),
    .val_scale   (pin_val_scale[2]),
    .tbl_we      (pin_tbl_we[2]),
    .tbl_pair    (pin_tbl_pair[2]),
    .tbl_entries (pin_tbl_entries[2]),
    .tbl_head_we (pin_tbl_head_we[2]),
    .tbl_qsum    (pin_tbl_qsum[2]),
    .tbl_qexp    (pin_tbl_qexp[2]),
    .rd_sel      (pin_rd_sel[2]),
    .rd_addr     (pin_rd_addr[2]),
    .rd_data     (tile_rd_data[2]),
    .busy        (pin_busy[2]),
    .score_ready (pin_score_ready[2]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (tile_scan_out[2])
  );

  atu_tile u_tile_3 (
    .clk         (clk),
    .rst_n       (pin_rst_n[3]),
    .job_start   (pin_job_start[3]),
    .key_valid   (pin_key_valid[3]),
    .key_beat    (pin_key_beat[3]),
    .key_end     (pin_key_end[3]),
    .key_data    (pin_key_data[3]),
    .key_scale   (pin_key_scale[3]),
    .val_valid   (pin_val_valid[3]),
    .val_beat    (pin_val_beat[3]),
    .val_end     (pin_val_end[3]),
    .val_data    (pin_val_data[3]),
    .val_scale   (pin_val_scale[3]),
    .tbl_we      (pin_tbl_we[3]),
    .tbl_pair    (pin_tbl_pair[3]),
    .tbl_entries (pin_tbl_entries[3]),
    .tbl_head_we (pin_tbl_head_we[3]),
    .tbl_qsum    (pin_tbl_qsum[3]),
    .tbl_qexp    (pin_tbl_qexp[3]),
    .rd_sel      (pin_rd_sel[3]),
    .rd_addr     (pin_rd_addr[3]),
    .rd_data     (tile_rd_data[3]),
    .busy        (pin_busy[3]),
    .score_ready (pin_score_ready[3]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (tile_scan_out[3])
  );

  atu_tile u_tile_4 (
    .clk         (clk),
    .rst_n       (pin_rst_n[4]),
    .job_start   (pin_job_start[4]),
    .key_valid   (pin_key_valid[4]),
    .key_beat    (pin_key_beat[4]),
    .key_end     (pin_key_end[4]),
    .key_data    (pin_key_data[4]),
    .key_scale   (pin_key_scale[4]),
    .val_valid   (pin_val_valid[4]),
    .val_beat    (pin_val_beat[4]),
    .val_end     (pin_val_end[4]),
    .val_data    (pin_val_data[4]),
    .val_scale   (pin_val_scale[4]),
    .tbl_we      (pin_tbl_we[4]),
    .tbl_pair    (pin_tbl_pair[4]),
    .tbl_entries (pin_tbl_entries[4]),
    .tbl_head_we (pin_tbl_head_we[4]),
    .tbl_qsum    (pin_tbl_qsum[4]),
    .tbl_qexp    (pin_tbl_qexp[4]),
    .rd_sel      (pin_rd_sel[4]),
    .rd_addr     (pin_rd_addr[4]),
    .rd_data     (tile_rd_data[4]),
    .busy        (pin_busy[4]),
    .score_ready (pin_score_ready[4]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (tile_scan_out[4])
  );

  atu_tile u_tile_5 (
    .clk         (clk),
    .rst_n       (pin_rst_n[5]),
    .job_start   (pin_job_start[5]),
    .key_valid   (pin_key_valid[5]),
    .key_beat    (pin_key_beat[5]),
    .key_end     (pin_key_end[5]),
    .key_data    (pin_key_data[5]),
    .key_scale   (pin_key_scale[5]),
    .val_valid   (pin_val_valid[5]),
    .val_beat    (pin_val_beat[5]),
    .val_end     (pin_val_end[5]),
    .val_data    (pin_val_data[5]),
    .val_scale   (pin_val_scale[5]),
    .tbl_we      (pin_tbl_we[5]),
    .tbl_pair    (pin_tbl_pair[5]),
    .tbl_entries (pin_tbl_entries[5]),
    .tbl_head_we (pin_tbl_head_we[5]),
    .tbl_qsum    (pin_tbl_qsum[5]),
    .tbl_qexp    (pin_tbl_qexp[5]),
    .rd_sel      (pin_rd_sel[5]),
    .rd_addr     (pin_rd_addr[5]),
    .rd_data     (tile_rd_data[5]),
    .busy        (pin_busy[5]),
    .score_ready (pin_score_ready[5]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (tile_scan_out[5])
  );

  atu_tile u_tile_6 (
    .clk         (clk),
    .rst_n       (pin_rst_n[6]),
    .job_start   (pin_job_start[6]),
    .key_valid   (pin_key_valid[6]),
    .key_beat    (pin_key_beat[6]),
    .key_end     (pin_key_end[6]),
    .key_data    (pin_key_data[6]),
    .key_scale   (pin_key_scale[6]),
    .val_valid   (pin_val_valid[6]),
    .val_beat    (pin_val_beat[6]),
    .val_end     (pin_val_end[6]),
    .val_data    (pin_val_data[6]),
    .val_scale   (pin_val_scale[6]),
    .tbl_we      (pin_tbl_we[6]),
    .tbl_pair    (pin_tbl_pair[6]),
    .tbl_entries (pin_tbl_entries[6]),
    .tbl_head_we (pin_tbl_head_we[6]),
    .tbl_qsum    (pin_tbl_qsum[6]),
    .tbl_qexp    (pin_tbl_qexp[6]),
    .rd_sel      (pin_rd_sel[6]),
    .rd_addr     (pin_rd_addr[6]),
    .rd_data     (tile_rd_data[6]),
    .busy        (pin_busy[6]),
    .score_ready (pin_score_ready[6]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (tile_scan_out[6])
  );

  atu_tile u_tile_7 (
    .clk         (clk),
    .rst_n       (pin_rst_n[7]),
    .job_start   (pin_job_start[7]),
    .key_valid   (pin_key_valid[7]),
    .key_beat    (pin_key_beat[7]),
    .key_end     (pin_key_end[7]),
    .key_data    (pin_key_data[7]),
    .key_scale   (pin_key_scale[7]),
    .val_valid   (pin_val_valid[7]),
    .val_beat    (pin_val_beat[7]),
    .val_end     (pin_val_end[7]),
    .val_data    (pin_val_data[7]),
    .val_scale   (pin_val_scale[7]),
    .tbl_we      (pin_tbl_we[7]),
    .tbl_pair    (pin_tbl_pair[7]),
    .tbl_entries (pin_tbl_entries[7]),
    .tbl_head_we (pin_tbl_head_we[7]),
    .tbl_qsum    (pin_tbl_qsum[7]),
    .tbl_qexp    (pin_tbl_qexp[7]),
    .rd_sel      (pin_rd_sel[7]),
    .rd_addr     (pin_rd_addr[7]),
    .rd_data     (tile_rd_data[7]),
    .busy        (pin_busy[7]),
    .score_ready (pin_score_ready[7]),
    .scan_en     (scan_en),
    .scan_in     (8'd0),
    .scan_out    (tile_scan_out[7])
  );


  // Readout and normalizer
  logic [255:0]     readout_word;
  logic [HEADS-1:0] tile_select;

  for (genvar t = 0; t < HEADS; t++) begin : g_select
    assign tile_select[t] = pin_rd_sel[t];
  end

  atu_readout_chain u_readout_chain (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .read_issue  (read_issue),
    .tile_select (tile_select),
    .tile_data   (tile_rd_data),
    .word        (readout_word)
  );

  atu_normalize u_normalize (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .read_issue        (read_issue),
    .read_sum          (read_sum),
    .read_last         (read_last),
    .word              (readout_word),
    .recip_done        (recip_done),
    .ctx_taken         (ctx_taken),
    .ctx_done          (ctx_done),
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

  // Checks wait 16 edges for the reset to reach every flop, after power-up
  // and after a scan shift, and stay off while scan_en is high (simulation only)
  /* verilator lint_off PROCASSINIT */
  logic [4:0] check_age = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (scan_en) begin
      check_age <= '0;
    end else if (check_age != 5'd16) begin
      check_age <= check_age + 5'd1;
    end
  end

  /* verilator lint_off PROCASSINIT */
  logic [4:0] axil_check_age = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge axil_clk) begin
    if (scan_en) begin
      axil_check_age <= '0;
    end else if (axil_check_age != 5'd16) begin
      axil_check_age <= axil_check_age + 5'd1;
    end
  end

  // No handshake while the logic behind a port is in reset
  always_ff @(posedge clk) begin
    if (check_age == 5'd16 && !scan_en) begin
      if (!core_rst_n) begin
        assert (!(s_axis_key_tvalid && s_axis_key_tready))
          else $error("top: key beat taken in reset");
        assert (!(s_axis_value_tvalid && s_axis_value_tready))
          else $error("top: value beat taken in reset");
        assert (!(s_axis_query_tvalid && s_axis_query_tready))
          else $error("top: query beat taken in reset");
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_check_age == 5'd16 && !scan_en) begin
      if (!axil_core_rst_n) begin
        assert (!s_axil_awready && !s_axil_wready && !s_axil_arready)
          else $error("top: AXI4-Lite ready high in reset");
      end
    end
  end

endmodule
