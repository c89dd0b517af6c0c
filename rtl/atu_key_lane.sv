// One key lane: scores a 256-bit INT4 key against the subset-sum table.
// The lane holds both halves of its token and visits one bit plane of one half
// a cycle, planes 0 to 3 of half 0 and then of half 1. Eight lookup units pick
// a table entry each, a carry-save tree in the next stage reduces them to two
// rows, and the stage after that shifts the rows by the plane weight into the
// running sum X.
module atu_key_lane
  import atu_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         clear,
  input  logic         write_low,
  input  logic         write_high,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_scale,
  input  logic [GROUPS*ENTRIES*ENTRY_BITS-1:0] entries,
  output logic                     done,
  output logic [LANE_ACC_BITS-1:0] x_sum,
  output logic [15:0]              key_scale
);

  localparam int W          = LANE_ACC_BITS;
  localparam int GROUP_BITS = ENTRIES * ENTRY_BITS;

  // key buffer, one gated clock per half
  logic         low_clk;
  logic         high_clk;
  logic [127:0] half_low;
  logic [127:0] half_high;
  logic [15:0]  scale_in;

  atu_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (write_low),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  atu_clock_gate u_high_gate (
    .clk         (clk),
    .enable      (write_high),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    half_low <= beat_data;
    scale_in <= beat_scale;
  end

  always_ff @(posedge high_clk) begin
    half_high <= beat_data;
  end

  // plane sequencing
  logic       full_low;
  logic       full_high;
  logic [2:0] plane;
  logic [2:0] plane_next;
  logic       active;

  assign active     = plane[2] ? full_high : full_low;
  assign plane_next = (rst || clear) ? 3'd0 : plane + 3'(active);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      full_low  <= 1'b0;
      full_high <= 1'b0;
    end else begin
      if (write_low) begin
        full_low <= 1'b1;
      end else if (active && plane == 3'd3) begin
        full_low <= 1'b0;
      end
      if (write_high) begin
        full_high <= 1'b1;
      end else if (active && plane == 3'd7) begin
        full_high <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    plane <= plane_next;
  end

  // bit plane of the current half
  logic [127:0] half_data;
  logic [31:0]  plane_bits;

  assign half_data = plane[2] ? half_high : half_low;

  for (genvar e = 0; e < 32; e++) begin : g_bit
    assign plane_bits[e] = half_data[4*e + int'(plane[1:0])];
  end

  // lookup units
  logic [8:0][W-1:0]          terms;
  logic [7:0][ENTRY_BITS-1:0] lookup;
  logic [7:0]                 negate;

  for (genvar j = 0; j < 8; j++) begin : g_unit
    logic [3:0]            pattern;
    logic [2:0]            index;
    logic [GROUP_BITS-1:0] group_entries;
    logic [ENTRY_BITS-1:0] entry;

    // Each unit keeps its own copy of the half bit, which selects 80 table bits.
    logic unit_high;

    always_ff @(posedge clk) begin
      unit_high <= plane_next[2];
    end

    assign pattern       = plane_bits[4*j +: 4];
    assign index         = pattern[3] ? ~pattern[2:0] : pattern[2:0];
    assign group_entries = unit_high ? entries[(j+8)*GROUP_BITS +: GROUP_BITS] : entries[j*GROUP_BITS +: GROUP_BITS];
    assign entry         = group_entries[int'(index)*ENTRY_BITS +: ENTRY_BITS];
    assign negate[j]     = pattern[3] ^ (plane[1:0] == 2'd3);
    assign lookup[j]     = negate[j] ? ~entry : entry;
  end

  // lookup register
  logic                             tree_valid;
  logic [2:0]                       tree_plane;
  logic [7:0][ENTRY_BITS-1:0]       tree_terms;
  logic [7:0]                       tree_negate;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      tree_valid <= 1'b0;
    end else begin
      tree_valid <= active;
    end
  end

  always_ff @(posedge clk) begin
    tree_plane  <= plane;
    tree_negate <= negate;
    for (int j = 0; j < 8; j++) begin
      tree_terms[j] <= lookup[j];
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_term
    assign terms[j] = {{(W-ENTRY_BITS){tree_terms[j][ENTRY_BITS-1]}}, tree_terms[j]};
  end

  // the +1 of every negated entry
  assign terms[8] = W'(tree_negate[0]) + W'(tree_negate[1]) + W'(tree_negate[2]) + W'(tree_negate[3])
                  + W'(tree_negate[4]) + W'(tree_negate[5]) + W'(tree_negate[6]) + W'(tree_negate[7]);

  // carry-save tree, nine rows to two
  logic [W-1:0] sum_1a, carry_1a, sum_1b, carry_1b, sum_1c, carry_1c;
  logic [W-1:0] sum_2a, carry_2a, sum_2b, carry_2b;
  logic [W-1:0] sum_3, carry_3;
  logic [W-1:0] sum_4, carry_4;

  atu_csa #(.WIDTH(W)) u_csa_1a (.a(terms[0]), .b(terms[1]), .c(terms[2]), .sum(sum_1a), .carry(carry_1a));
  atu_csa #(.WIDTH(W)) u_csa_1b (.a(terms[3]), .b(terms[4]), .c(terms[5]), .sum(sum_1b), .carry(carry_1b));
  atu_csa #(.WIDTH(W)) u_csa_1c (.a(terms[6]), .b(terms[7]), .c(terms[8]), .sum(sum_1c), .carry(carry_1c));
  atu_csa #(.WIDTH(W)) u_csa_2a (.a(sum_1a), .b(carry_1a), .c(sum_1b), .sum(sum_2a), .carry(carry_2a));
  atu_csa #(.WIDTH(W)) u_csa_2b (.a(carry_1b), .b(sum_1c), .c(carry_1c), .sum(sum_2b), .carry(carry_2b));
  atu_csa #(.WIDTH(W)) u_csa_3 (.a(sum_2a), .b(carry_2a), .c(sum_2b), .sum(sum_3), .carry(carry_3));
  atu_csa #(.WIDTH(W)) u_csa_4 (.a(carry_2b), .b(sum_3), .c(carry_3), .sum(sum_4), .carry(carry_4));

  // plane accumulate stage
  logic         acc_valid;
  logic [2:0]   acc_plane;
  logic [W-1:0] row_sum;
  logic [W-1:0] row_carry;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      acc_valid <= 1'b0;
    end else begin
      acc_valid <= tree_valid;
    end
  end

  always_ff @(posedge clk) begin
    acc_plane <= tree_plane;
    row_sum   <= sum_4;
    row_carry <= carry_4;
  end

  logic [W-1:0] x_base;
  logic [W-1:0] x_next;

  assign x_base = (acc_plane == 3'd0) ? '0 : x_sum;
  assign x_next = x_base + (row_sum << acc_plane[1:0]) + (row_carry << acc_plane[1:0]);

  always_ff @(posedge clk) begin
    if (acc_valid) begin
      x_sum <= x_next;
    end
  end

  // The token's scale is copied on its first plane, since the next beat 0 can
  // overwrite the buffered one before the score leaves.
  always_ff @(posedge clk) begin
    if (acc_valid && acc_plane == 3'd0) begin
      key_scale <= scale_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      done <= 1'b0;
    end else begin
      done <= acc_valid && acc_plane == 3'd7;
    end
  end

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

  // checks
  always_ff @(posedge clk) begin
    if (check_age == 5'd16 && !scan_en) begin
      if (!rst) begin
        assert (!(write_low && full_low && !(active && plane == 3'd3)))
          else $error("key lane: beat 0 overwrites a half still in use");
        assert (!(write_high && full_high && !(active && plane == 3'd7)))
          else $error("key lane: beat 1 overwrites a half still in use");
      end
    end
  end

endmodule
