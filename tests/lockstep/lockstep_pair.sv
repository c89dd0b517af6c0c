// Frozen and working atu_top side by side, compared at every output port
`ifdef LOCKSTEP_AS_TOP
module atu_top (
`else
module lockstep_pair (
`endif
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axil_clk,
  input  logic          axil_rst_n,

  input  logic [1023:0] s_axis_key_tdata,
  input  logic [127:0]  s_axis_key_tuser,
  input  logic          s_axis_key_tlast,
  input  logic          s_axis_key_tvalid,
  output logic          s_axis_key_tready,

  input  logic [1023:0] s_axis_value_tdata,
  input  logic [127:0]  s_axis_value_tuser,
  input  logic          s_axis_value_tlast,
  input  logic          s_axis_value_tvalid,
  output logic          s_axis_value_tready,

  input  logic [127:0]  s_axis_query_tdata,
  input  logic          s_axis_query_tlast,
  input  logic          s_axis_query_tvalid,
  output logic          s_axis_query_tready,

  output logic [127:0]  m_axis_ctx_tdata,
  output logic          m_axis_ctx_tlast,
  output logic          m_axis_ctx_tvalid,
  input  logic          m_axis_ctx_tready,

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

  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  typedef struct packed {
    logic         s_axis_key_tready;
    logic         s_axis_value_tready;
    logic         s_axis_query_tready;
    logic [127:0] m_axis_ctx_tdata;
    logic         m_axis_ctx_tlast;
    logic         m_axis_ctx_tvalid;
    logic         s_axil_awready;
    logic         s_axil_wready;
    logic [1:0]   s_axil_bresp;
    logic         s_axil_bvalid;
    logic         s_axil_arready;
    logic [31:0]  s_axil_rdata;
    logic [1:0]   s_axil_rresp;
    logic         s_axil_rvalid;
    logic [7:0]   scan_out;
  } ports_t;

  ports_t frozen;
  ports_t working;

  frozen_atu_top u_frozen (
    .clk                 (clk),
    .rst_n               (rst_n),
    .axil_clk            (axil_clk),
    .axil_rst_n          (axil_rst_n),
    .s_axis_key_tdata    (s_axis_key_tdata),
    .s_axis_key_tuser    (s_axis_key_tuser),
    .s_axis_key_tlast    (s_axis_key_tlast),
    .s_axis_key_tvalid   (s_axis_key_tvalid),
    .s_axis_key_tready   (frozen.s_axis_key_tready),
    .s_axis_value_tdata  (s_axis_value_tdata),
    .s_axis_value_tuser  (s_axis_value_tuser),
    .s_axis_value_tlast  (s_axis_value_tlast),
    .s_axis_value_tvalid (s_axis_value_tvalid),
    .s_axis_value_tready (frozen.s_axis_value_tready),
    .s_axis_query_tdata  (s_axis_query_tdata),
    .s_axis_query_tlast  (s_axis_query_tlast),
    .s_axis_query_tvalid (s_axis_query_tvalid),
    .s_axis_query_tready (frozen.s_axis_query_tready),
    .m_axis_ctx_tdata    (frozen.m_axis_ctx_tdata),
    .m_axis_ctx_tlast    (frozen.m_axis_ctx_tlast),
    .m_axis_ctx_tvalid   (frozen.m_axis_ctx_tvalid),
    .m_axis_ctx_tready   (m_axis_ctx_tready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (frozen.s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (frozen.s_axil_wready),
    .s_axil_bresp        (frozen.s_axil_bresp),
    .s_axil_bvalid       (frozen.s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (frozen.s_axil_arready),
    .s_axil_rdata        (frozen.s_axil_rdata),
    .s_axil_rresp        (frozen.s_axil_rresp),
    .s_axil_rvalid       (frozen.s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (frozen.scan_out)
  );

  working_atu_top u_working (
    .clk                 (clk),
    .rst_n               (rst_n),
    .axil_clk            (axil_clk),
    .axil_rst_n          (axil_rst_n),
    .s_axis_key_tdata    (s_axis_key_tdata),
    .s_axis_key_tuser    (s_axis_key_tuser),
    .s_axis_key_tlast    (s_axis_key_tlast),
    .s_axis_key_tvalid   (s_axis_key_tvalid),
    .s_axis_key_tready   (working.s_axis_key_tready),
    .s_axis_value_tdata  (s_axis_value_tdata),
    .s_axis_value_tuser  (s_axis_value_tuser),
    .s_axis_value_tlast  (s_axis_value_tlast),
    .s_axis_value_tvalid (s_axis_value_tvalid),
    .s_axis_value_tready (working.s_axis_value_tready),
    .s_axis_query_tdata  (s_axis_query_tdata),
    .s_axis_query_tlast  (s_axis_query_tlast),
    .s_axis_query_tvalid (s_axis_query_tvalid),
    .s_axis_query_tready (working.s_axis_query_tready),
    .m_axis_ctx_tdata    (working.m_axis_ctx_tdata),
    .m_axis_ctx_tlast    (working.m_axis_ctx_tlast),
    .m_axis_ctx_tvalid   (working.m_axis_ctx_tvalid),
    .m_axis_ctx_tready   (m_axis_ctx_tready),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (s_axil_awvalid),
    .s_axil_awready      (working.s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (s_axil_wvalid),
    .s_axil_wready       (working.s_axil_wready),
    .s_axil_bresp        (working.s_axil_bresp),
    .s_axil_bvalid       (working.s_axil_bvalid),
    .s_axil_bready       (s_axil_bready),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (s_axil_arvalid),
    .s_axil_arready      (working.s_axil_arready),
    .s_axil_rdata        (working.s_axil_rdata),
    .s_axil_rresp        (working.s_axil_rresp),
    .s_axil_rvalid       (working.s_axil_rvalid),
    .s_axil_rready       (s_axil_rready),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (working.scan_out)
  );

  // The working copy drives the ports
  assign s_axis_key_tready   = working.s_axis_key_tready;
  assign s_axis_value_tready = working.s_axis_value_tready;
  assign s_axis_query_tready = working.s_axis_query_tready;
  assign m_axis_ctx_tdata    = working.m_axis_ctx_tdata;
  assign m_axis_ctx_tlast    = working.m_axis_ctx_tlast;
  assign m_axis_ctx_tvalid   = working.m_axis_ctx_tvalid;
  assign s_axil_awready      = working.s_axil_awready;
  assign s_axil_wready       = working.s_axil_wready;
  assign s_axil_bresp        = working.s_axil_bresp;
  assign s_axil_bvalid       = working.s_axil_bvalid;
  assign s_axil_arready      = working.s_axil_arready;
  assign s_axil_rdata        = working.s_axil_rdata;
  assign s_axil_rresp        = working.s_axil_rresp;
  assign s_axil_rvalid       = working.s_axil_rvalid;
  assign scan_out            = working.scan_out;

  // Comparison starts once both resets have been asserted and released.
  // With +lockstep_valid_data, data outputs count only under their valid,
  // for runs from a random start state in which the two copies start apart.
  bit valid_data_only = 1'b0;
  bit core_reset_seen = 1'b0;
  bit axil_reset_seen = 1'b0;
  bit comparing = 1'b0;
  longint cycle = 0;
  longint compared_cycles = 0;
  int mismatch_cycles = 0;
  int unknown_cycles = 0;
  int report_limit = 8;

  initial begin
    valid_data_only = $test$plusargs("lockstep_valid_data");
    void'($value$plusargs("lockstep_report_limit=%d", report_limit));
  end

  function automatic ports_t visible(input ports_t value, input ports_t reference);
    ports_t result;
    result = value;
    if (valid_data_only) begin
      if (reference.m_axis_ctx_tvalid !== 1'b1) begin
        result.m_axis_ctx_tdata = '0;
        result.m_axis_ctx_tlast = 1'b0;
      end
      if (reference.s_axil_rvalid !== 1'b1) begin
        result.s_axil_rdata = '0;
        result.s_axil_rresp = '0;
      end
      if (reference.s_axil_bvalid !== 1'b1)
        result.s_axil_bresp = '0;
    end
    return result;
  endfunction

  // Outputs that must be known after reset in the four-state simulator:
  // every handshake output, and data under its valid
  function automatic bit unknown(input ports_t value);
    bit result;
    result = $isunknown({value.s_axis_key_tready, value.s_axis_value_tready, value.s_axis_query_tready,
                         value.m_axis_ctx_tvalid, value.m_axis_ctx_tlast, value.s_axil_awready,
                         value.s_axil_wready, value.s_axil_bvalid, value.s_axil_arready,
                         value.s_axil_rvalid, value.scan_out});
    if (value.m_axis_ctx_tvalid === 1'b1 && $isunknown(value.m_axis_ctx_tdata))
      result = 1'b1;
    if (value.s_axil_rvalid === 1'b1 && $isunknown({value.s_axil_rdata, value.s_axil_rresp}))
      result = 1'b1;
    if (value.s_axil_bvalid === 1'b1 && $isunknown(value.s_axil_bresp))
      result = 1'b1;
    return result;
  endfunction

  function automatic string hex_or_bit(input logic [127:0] value, input int width);
    if (width == 1)
      return $sformatf("%b", value[0]);
    return $sformatf("%h", value & ((128'd1 << width) - 128'd1));
  endfunction

  task automatic report_field(input string name, input logic [127:0] frozen_value, input logic [127:0] working_value,
                              input int width);
    if (frozen_value !== working_value)
      $display("  %s: frozen %s, working %s", name, hex_or_bit(frozen_value, width), hex_or_bit(working_value, width));
  endtask

  task automatic report_mismatch(input ports_t f, input ports_t w);
    $display("LOCKSTEP MISMATCH at cycle %0d (%0.3f ns), rst_n %b axil_rst_n %b scan_en %b:", cycle, $realtime, rst_n,
             axil_rst_n, scan_en);
    report_field("s_axis_key_tready", 128'(f.s_axis_key_tready), 128'(w.s_axis_key_tready), 1);
    report_field("s_axis_value_tready", 128'(f.s_axis_value_tready), 128'(w.s_axis_value_tready), 1);
    report_field("s_axis_query_tready", 128'(f.s_axis_query_tready), 128'(w.s_axis_query_tready), 1);
    report_field("m_axis_ctx_tdata", f.m_axis_ctx_tdata, w.m_axis_ctx_tdata, 128);
    report_field("m_axis_ctx_tlast", 128'(f.m_axis_ctx_tlast), 128'(w.m_axis_ctx_tlast), 1);
    report_field("m_axis_ctx_tvalid", 128'(f.m_axis_ctx_tvalid), 128'(w.m_axis_ctx_tvalid), 1);
    report_field("s_axil_awready", 128'(f.s_axil_awready), 128'(w.s_axil_awready), 1);
    report_field("s_axil_wready", 128'(f.s_axil_wready), 128'(w.s_axil_wready), 1);
    report_field("s_axil_bresp", 128'(f.s_axil_bresp), 128'(w.s_axil_bresp), 2);
    report_field("s_axil_bvalid", 128'(f.s_axil_bvalid), 128'(w.s_axil_bvalid), 1);
    report_field("s_axil_arready", 128'(f.s_axil_arready), 128'(w.s_axil_arready), 1);
    report_field("s_axil_rdata", 128'(f.s_axil_rdata), 128'(w.s_axil_rdata), 32);
    report_field("s_axil_rresp", 128'(f.s_axil_rresp), 128'(w.s_axil_rresp), 2);
    report_field("s_axil_rvalid", 128'(f.s_axil_rvalid), 128'(w.s_axil_rvalid), 1);
    report_field("scan_out", 128'(f.scan_out), 128'(w.scan_out), 8);
  endtask

  // The outputs of the units that the clock gates are for, which must keep
  // the same states as in the frozen design, not only the same ports. Left
  // out with +define+LOCKSTEP_PORTS_ONLY, and in runs from a random start.
  int internal_cycles = 0;

`ifndef LOCKSTEP_PORTS_ONLY
  function automatic string internal_differences();
    string names;
    names = "";
    if (u_frozen.readout_word !== u_working.readout_word)
      names = {names, " readout_word"};
    if ({u_frozen.quant_valid, u_frozen.quant_head, u_frozen.quant_pair, u_frozen.quant_emax, u_frozen.quant_q}
        !== {u_working.quant_valid, u_working.quant_head, u_working.quant_pair, u_working.quant_emax, u_working.quant_q})
      names = {names, " quant_*"};
    for (int i = 0; i < 4; i++) begin
      if ({u_frozen.bus_we[i], u_frozen.bus_head_we[i], u_frozen.bus_head[i], u_frozen.bus_pair[i],
           u_frozen.bus_entries[i], u_frozen.bus_qsum[i], u_frozen.bus_qexp[i]}
          !== {u_working.bus_we[i], u_working.bus_head_we[i], u_working.bus_head[i], u_working.bus_pair[i],
               u_working.bus_entries[i], u_working.bus_qsum[i], u_working.bus_qexp[i]})
        names = {names, $sformatf(" bus_*[%0d]", i)};
    end
    for (int t = 0; t < 8; t++) begin
      if ({u_frozen.pin_tbl_we[t], u_frozen.pin_tbl_pair[t], u_frozen.pin_tbl_entries[t], u_frozen.pin_tbl_head_we[t],
           u_frozen.pin_tbl_qsum[t], u_frozen.pin_tbl_qexp[t], u_frozen.pin_rd_addr[t]}
          !== {u_working.pin_tbl_we[t], u_working.pin_tbl_pair[t], u_working.pin_tbl_entries[t],
               u_working.pin_tbl_head_we[t], u_working.pin_tbl_qsum[t], u_working.pin_tbl_qexp[t],
               u_working.pin_rd_addr[t]})
        names = {names, $sformatf(" pin_tbl_*/pin_rd_addr[%0d]", t)};
    end
    return names;
  endfunction

  // The unit proof of the readout chain assumes that a tile drives nonzero
  // readout data only three cycles after read_issue (tiles 0, 1, 6, 7) or
  // four (tiles 2 to 5), in both tops
  logic [3:0] frozen_issues = '0;
  logic [3:0] working_issues = '0;

  function automatic string environment_differences();
    string names;
    names = "";
    for (int t = 0; t < 8; t++) begin
      if (u_frozen.tile_rd_data[t] != '0 && !((t >= 2 && t <= 5) ? frozen_issues[3] : frozen_issues[2]))
        names = {names, $sformatf(" frozen tile_rd_data[%0d]", t)};
      if (u_working.tile_rd_data[t] != '0 && !((t >= 2 && t <= 5) ? working_issues[3] : working_issues[2]))
        names = {names, $sformatf(" working tile_rd_data[%0d]", t)};
    end
    return names;
  endfunction

  always @(negedge clk) begin
    frozen_issues <= {frozen_issues[2:0], u_frozen.read_issue};
    working_issues <= {working_issues[2:0], u_working.read_issue};
  end
`else
  function automatic string environment_differences();
    return "";
  endfunction

  function automatic string internal_differences();
    return "";
  endfunction
`endif

  // The working STATUS shows busy one clk edge later than the frozen one, on
  // the edge on which the flags show their events, so a STATUS read of the
  // frozen copy is compared with its busy flop delayed by that edge.
  logic frozen_busy_late;
  logic status_read = 1'b0;
  logic status_read_busy;

  always @(posedge clk) begin
    frozen_busy_late <= u_frozen.core_rst_n ? u_frozen.job_busy : 1'b0;
  end

  always @(posedge axil_clk) begin
    if (s_axil_arvalid && frozen.s_axil_arready) begin
      status_read <= (s_axil_araddr[11:2] == 10'h001);
      status_read_busy <= frozen_busy_late;
    end
  end

  function automatic ports_t frozen_seen(input ports_t value);
    ports_t result;
    result = value;
    if (status_read)
      result.s_axil_rdata[0] = status_read_busy;
    return result;
  endfunction

  // Compared between rising edges, once both copies have settled
  always @(negedge clk) begin
    ports_t f;
    ports_t w;
    cycle++;
    if (rst_n === 1'b0)
      core_reset_seen = 1'b1;
    if (axil_rst_n === 1'b0)
      axil_reset_seen = 1'b1;
    if (!comparing && core_reset_seen && axil_reset_seen && rst_n === 1'b1 && axil_rst_n === 1'b1)
      comparing = 1'b1;
    if (comparing) begin
      compared_cycles++;
      f = visible(frozen_seen(frozen), frozen);
      w = visible(working, frozen);
      if (f !== w) begin
        mismatch_cycles++;
        report_mismatch(f, w);
        if (mismatch_cycles >= report_limit)
          $fatal(1, "LOCKSTEP FAIL: %0d cycles with a mismatch, stopped at cycle %0d", mismatch_cycles, cycle);
      end

      // A unit output that differs fails the run at its end, so that a
      // later port mismatch is still reported
      if (!valid_data_only && internal_differences() != "") begin
        internal_cycles++;
        if (internal_cycles <= report_limit)
          $display("LOCKSTEP INTERNAL MISMATCH at cycle %0d: %s", cycle, internal_differences());
      end
      if (environment_differences() != "") begin
        internal_cycles++;
        if (internal_cycles <= report_limit)
          $display("LOCKSTEP ENVIRONMENT at cycle %0d: readout data without a request%s", cycle,
                   environment_differences());
      end
      if (unknown(frozen) || unknown(working)) begin
        unknown_cycles++;
        $display("LOCKSTEP UNKNOWN at cycle %0d: an output of the %s copy", cycle, unknown(frozen) ? "frozen" : "working");
        if (unknown_cycles >= report_limit)
          $fatal(1, "LOCKSTEP FAIL: %0d cycles with an unknown output, stopped at cycle %0d", unknown_cycles, cycle);
      end
    end
  end

  final begin
    string units;
    units = valid_data_only ? "not compared" : "equal";
    if (mismatch_cycles == 0 && unknown_cycles == 0 && internal_cycles == 0 && compared_cycles > 0)
      $display("PASS lockstep ports: %0d cycles compared, no mismatch, no unknown output, unit outputs %s",
               compared_cycles, units);
    else
      $display("FAIL lockstep ports: %0d cycles compared, %0d with a port mismatch, %0d with an unknown output, %0d with a unit output that differs",
               compared_cycles, mismatch_cycles, unknown_cycles, internal_cycles);
  end

endmodule
