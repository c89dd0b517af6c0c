// Both resets at their minimum length from an all-X start, then idle ports.
`timescale 1ns/1ps

module reset_x_tb;

  localparam real PERIOD = 0.8333;
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  // axil_clk rises on every second rising edge of clk
  always #(PERIOD / 2) clk = ~clk;
  always @(posedge clk) axil_clk <= ~axil_clk;

  // Data, address, TUSER and TLAST inputs stay X. Only the valid and ready
  // inputs and scan_en are held low.
  logic [1023:0] s_axis_key_tdata;
  logic [127:0]  s_axis_key_tuser;
  logic          s_axis_key_tlast;
  logic [1023:0] s_axis_value_tdata;
  logic [127:0]  s_axis_value_tuser;
  logic          s_axis_value_tlast;
  logic [127:0]  s_axis_query_tdata;
  logic          s_axis_query_tlast;
  logic [11:0]   s_axil_awaddr;
  logic [31:0]   s_axil_wdata;
  logic [3:0]    s_axil_wstrb;
  logic [11:0]   s_axil_araddr;
  logic [7:0]    scan_in;

  wire           s_axis_key_tready;
  wire           s_axis_value_tready;
  wire           s_axis_query_tready;
  wire [127:0]   m_axis_ctx_tdata;
  wire           m_axis_ctx_tlast;
  wire           m_axis_ctx_tvalid;
  wire           s_axil_awready;
  wire           s_axil_wready;
  wire [1:0]     s_axil_bresp;
  wire           s_axil_bvalid;
  wire           s_axil_arready;
  wire [31:0]    s_axil_rdata;
  wire [1:0]     s_axil_rresp;
  wire           s_axil_rvalid;
  wire [7:0]     scan_out;

  atu_top dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .axil_clk            (axil_clk),
    .axil_rst_n          (axil_rst_n),
    .s_axis_key_tdata    (s_axis_key_tdata),
    .s_axis_key_tuser    (s_axis_key_tuser),
    .s_axis_key_tlast    (s_axis_key_tlast),
    .s_axis_key_tvalid   (1'b0),
    .s_axis_key_tready   (s_axis_key_tready),
    .s_axis_value_tdata  (s_axis_value_tdata),
    .s_axis_value_tuser  (s_axis_value_tuser),
    .s_axis_value_tlast  (s_axis_value_tlast),
    .s_axis_value_tvalid (1'b0),
    .s_axis_value_tready (s_axis_value_tready),
    .s_axis_query_tdata  (s_axis_query_tdata),
    .s_axis_query_tlast  (s_axis_query_tlast),
    .s_axis_query_tvalid (1'b0),
    .s_axis_query_tready (s_axis_query_tready),
    .m_axis_ctx_tdata    (m_axis_ctx_tdata),
    .m_axis_ctx_tlast    (m_axis_ctx_tlast),
    .m_axis_ctx_tvalid   (m_axis_ctx_tvalid),
    .m_axis_ctx_tready   (1'b0),
    .s_axil_awaddr       (s_axil_awaddr),
    .s_axil_awvalid      (1'b0),
    .s_axil_awready      (s_axil_awready),
    .s_axil_wdata        (s_axil_wdata),
    .s_axil_wstrb        (s_axil_wstrb),
    .s_axil_wvalid       (1'b0),
    .s_axil_wready       (s_axil_wready),
    .s_axil_bresp        (s_axil_bresp),
    .s_axil_bvalid       (s_axil_bvalid),
    .s_axil_bready       (1'b0),
    .s_axil_araddr       (s_axil_araddr),
    .s_axil_arvalid      (1'b0),
    .s_axil_arready      (s_axil_arready),
    .s_axil_rdata        (s_axil_rdata),
    .s_axil_rresp        (s_axil_rresp),
    .s_axil_rvalid       (s_axil_rvalid),
    .s_axil_rready       (1'b0),
    .scan_en             (1'b0),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  localparam int OUTPUTS = 13;
  localparam string NAMES [OUTPUTS] = '{
    "s_axis_key_tready", "s_axis_value_tready", "s_axis_query_tready",
    "m_axis_ctx_tvalid", "m_axis_ctx_tlast", "s_axil_awready", "s_axil_wready",
    "s_axil_bvalid", "s_axil_bresp", "s_axil_arready", "s_axil_rvalid",
    "s_axil_rresp", "scan_out"
  };

  function automatic logic [7:0] control(int index);
    case (index)
      0:  return 8'(s_axis_key_tready);
      1:  return 8'(s_axis_value_tready);
      2:  return 8'(s_axis_query_tready);
      3:  return 8'(m_axis_ctx_tvalid);
      4:  return 8'(m_axis_ctx_tlast);
      5:  return 8'(s_axil_awready);
      6:  return 8'(s_axil_wready);
      7:  return 8'(s_axil_bvalid);
      8:  return 8'(s_axil_bresp);
      9:  return 8'(s_axil_arready);
      10: return 8'(s_axil_rvalid);
      11: return 8'(s_axil_rresp);
      default: return scan_out;
    endcase
  endfunction

  int unknown_at_start;
  int first_unknown [OUTPUTS];
  int unknown_cycles [OUTPUTS];

  // rst_n for 8 clk cycles, axil_rst_n for 8 axil_clk cycles, both from time 0
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge axil_clk);
    #(PERIOD / 4) axil_rst_n = 1'b1;
  end

  initial begin
    int passed;
    int failed;

    passed = 0;
    failed = 0;
    unknown_at_start = 0;
    #(PERIOD / 4);
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(control(index))) unknown_at_start++;
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
    end

    // Sampled on the falling edge of clk, from the release of the later reset
    wait (rst_n && axil_rst_n);
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control(index))) begin
          unknown_cycles[index]++;
          if (first_unknown[index] < 0) first_unknown[index] = cycle;
        end
      end
    end

    $display("outputs unknown before reset: %0d of %0d", unknown_at_start, OUTPUTS);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_cycles[index] == 0) begin
        passed++;
        $display("PASS %s known in all %0d cycles after reset", NAMES[index], CHECK_CYCLES);
      end else begin
        failed++;
        $display("FAIL %s unknown in %0d of %0d cycles after reset, first in cycle %0d",
                 NAMES[index], unknown_cycles[index], CHECK_CYCLES, first_unknown[index]);
      end
    end

    // The start must really be unknown, or the check proves nothing
    if (unknown_at_start == 0) begin
      failed++;
      $display("FAIL no output was unknown before reset, so the start was not all X");
    end

    $display("reset-x: %0d passed, %0d failed", passed, failed);
    if (failed > 0) $fatal(1, "control outputs unknown after reset");
    $finish;
  end

endmodule
