// Subset-sum table of one head, with Q and emax.
module atu_subset_table
  import atu_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,
  input  logic         tbl_we,
  input  logic [2:0]   tbl_pair,
  input  logic [159:0] tbl_entries,
  input  logic         tbl_head_we,
  input  logic [13:0]  tbl_qsum,
  input  logic [7:0]   tbl_qexp,
  output logic [GROUPS*ENTRIES*ENTRY_BITS-1:0] entries,
  output logic [QSUM_BITS-1:0]                 qsum,
  output logic [7:0]                           qexp
);

  localparam int GROUP_BITS = ENTRIES * ENTRY_BITS;

  // one gated clock per group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (tbl_we && (tbl_pair == 3'(g / 2))),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    logic [GROUP_BITS-1:0] group_entries;

    always_ff @(posedge group_clk) begin
      group_entries <= tbl_entries[(g % 2)*GROUP_BITS +: GROUP_BITS];
    end

    assign entries[g*GROUP_BITS +: GROUP_BITS] = group_entries;
  end

  // head constants
  logic head_clk;

  atu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (tbl_head_we),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    qsum <= tbl_qsum;
    qexp <= tbl_qexp;
  end

endmodule
