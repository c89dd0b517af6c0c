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

endmodule
