// Score FIFO, running maximum and reference of one head.
// Scores enter the 32-entry FIFO in token order. A compare pointer walks the
// FIFO and updates the running maximum M once a cycle. The last score of block
// b (b >= 1) is held at the pointer until the first value beat of block b is in
// the value input register, or the value stream has ended, and its compare then
// takes R_b = ceil(M). While it is held, R_b is already computed from M and the
// waiting score, so the first token of the block can use it in the same cycle.
// A second pointer prefetches scores for the value stream and forms the
// interpolated fraction of 2^-x, which depends only on the score.
module atu_softmax
  import atu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  clear,

  // key side
  input  logic                  key_token,
  input  logic                  key_last,
  input  logic                  score_valid,
  input  logic [SCORE_BITS-1:0] score,
  output logic                  score_ready_next,

  // value side
  input  logic                  head_take,
  input  logic                  block_open,
  input  logic                  values_ended,
  output logic [16:0]           head_fraction,
  output logic [REF_BITS-1:0]   head_ceiling,
  output logic [REF_BITS-1:0]   reference,
  output logic [REF_BITS-1:0]   reference_next,
  output logic                  reference_taken,
  output logic                  correction_start
);

  localparam int COUNT_BITS = 17;
  localparam int PTR_BITS   = $clog2(FIFO_DEPTH);

  // ceil(v / 1024) of a score
  function automatic logic [REF_BITS-1:0] ceiling(input logic [SCORE_BITS-1:0] value);
    ceiling = {value[SCORE_BITS-1], value[SCORE_BITS-1:SCORE_FRAC]} + REF_BITS'(value[SCORE_FRAC-1:0] != '0);
  endfunction

  // key count and the end of the key stream
  logic [COUNT_BITS-1:0] key_count;
  logic [COUNT_BITS-1:0] token_total;
  logic                  total_known;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      key_count   <= '0;
      total_known <= 1'b0;
    end else begin
      if (key_token) begin
        key_count <= key_count + 1'b1;
      end
      if (key_last) begin
        total_known <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (key_last) begin
      token_total <= key_count + COUNT_BITS'(key_token);
    end
  end

  // score FIFO, one gated clock per entry
  logic [COUNT_BITS-1:0]                  write_count;
  logic [FIFO_DEPTH-1:0][SCORE_BITS-1:0] fifo;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_entry
    logic                  entry_clk;
    logic [SCORE_BITS-1:0] entry_score;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (score_valid && write_count[PTR_BITS-1:0] == PTR_BITS'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_score <= score;
    end

    assign fifo[e] = entry_score;
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      write_count <= '0;
    end else if (score_valid) begin
      write_count <= write_count + 1'b1;
    end
  end

  // score_ready for full blocks and for the short last block
  logic short_sent;
  logic short_ready;

  assign short_ready      = total_known && !short_sent && token_total[3:0] != 4'd0 && write_count == token_total;
  assign score_ready_next = (score_valid && write_count[3:0] == 4'd15) || short_ready;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      short_sent <= 1'b0;
    end else if (short_ready) begin
      short_sent <= 1'b1;
    end
  end

  // compare pointer
  logic [COUNT_BITS-1:0] compare_next;
  logic [COUNT_BITS-1:0] compare_index;
  logic [SCORE_BITS-1:0] compare_score;
  logic                  compare_valid;
  logic                  compare_load;
  logic                  compare_fire;
  logic                  later_written;
  logic                  last_of_block;
  logic                  release_hold;

  assign later_written = compare_next != write_count;
  assign last_of_block = compare_index[3:0] == 4'd15 || (total_known && compare_next == token_total);
  assign release_hold  = compare_index[COUNT_BITS-1:4] == '0 || block_open || values_ended;

  logic reference_ready;

  always_comb begin
    compare_fire = 1'b0;
    if (compare_valid) begin
      if (last_of_block) begin
        compare_fire = reference_ready && release_hold;
      end else begin
        compare_fire = later_written || total_known;
      end
    end
  end

  assign compare_load = later_written && (!compare_valid || compare_fire);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      compare_next  <= '0;
      compare_valid <= 1'b0;
    end else if (compare_load) begin
      compare_next  <= compare_next + 1'b1;
      compare_valid <= 1'b1;
    end else if (compare_fire) begin
      compare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_load) begin
      compare_index <= compare_next;
      compare_score <= fifo[compare_next[PTR_BITS-1:0]];
    end
  end

  // running maximum
  logic [SCORE_BITS-1:0] maximum;
  logic                  maximum_valid;
  logic [SCORE_BITS-1:0] maximum_next;

  assign maximum_next = (!maximum_valid || $signed(compare_score) > $signed(maximum)) ? compare_score : maximum;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      maximum_valid <= 1'b0;
    end else if (compare_fire) begin
      maximum_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_fire) begin
      maximum <= maximum_next;
    end
  end

  // reference of the waiting score, ready one cycle after M and the score settle
  always_ff @(posedge clk) begin
    reference_next <= ceiling(maximum_next);
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      reference_ready <= 1'b0;
    end else begin
      reference_ready <= compare_valid && !compare_fire && !compare_load;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_fire && last_of_block) begin
      reference <= reference_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      reference_taken <= 1'b0;
    end else if (compare_fire && last_of_block) begin
      reference_taken <= 1'b1;
    end
  end

  assign correction_start = compare_fire && last_of_block && block_open;

  // value prefetch: FIFO read, table lookup, interpolation
  logic [COUNT_BITS-1:0] read_count;
  logic                  head_valid;
  logic                  read_valid;
  logic [SCORE_BITS-1:0] read_score;
  logic                  table_valid;
  logic [16:0]           table_level;
  logic [9:0]            table_slope;
  logic [3:0]            table_step;
  logic [REF_BITS-1:0]   table_ceiling;
  logic                  read_load;
  logic                  table_load;
  logic                  head_load;

  assign head_load  = table_valid && (!head_valid || head_take);
  assign table_load = read_valid && (!table_valid || head_load);
  assign read_load  = (read_count != write_count) && (!read_valid || table_load);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_count  <= '0;
      read_valid  <= 1'b0;
      table_valid <= 1'b0;
      head_valid  <= 1'b0;
    end else begin
      if (read_load) begin
        read_count <= read_count + 1'b1;
        read_valid <= 1'b1;
      end else if (table_load) begin
        read_valid <= 1'b0;
      end
      if (table_load) begin
        table_valid <= 1'b1;
      end else if (head_load) begin
        table_valid <= 1'b0;
      end
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (head_take) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_score <= fifo[read_count[PTR_BITS-1:0]];
    end
  end

  // x = R * 1024 - s splits into xi = R - ceil(s / 1024) and xf = -s mod 1024
  logic [9:0]  fraction_x;
  logic [16:0] level;
  logic [9:0]  slope;

  assign fraction_x = 10'd0 - read_score[9:0];

  atu_pow2_table u_table (
    .index (fraction_x[9:4]),
    .level (level),
    .slope (slope)
  );

  always_ff @(posedge clk) begin
    if (table_load) begin
      table_level   <= level;
      table_slope   <= slope;
      table_step    <= fraction_x[3:0];
      table_ceiling <= ceiling(read_score);
    end
  end

  logic [13:0] slope_step;

  assign slope_step = table_slope * table_step;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_fraction <= table_level - 17'(slope_step >> 4);
      head_ceiling  <= table_ceiling;
    end
  end

  // checks
  logic [SCORE_BITS-1:0] maximum_expected;
  logic                  maximum_check;

  always_ff @(posedge clk) begin
    maximum_expected <= (!maximum_valid || $signed(compare_score) > $signed(maximum)) ? compare_score : maximum;
    maximum_check    <= compare_fire && !rst && !clear;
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

  always_ff @(posedge clk) begin
    if (check_age == 5'd16 && !scan_en) begin
      if (!rst && !clear) begin
        if (maximum_check) begin
          assert (maximum == maximum_expected)
            else $error("softmax: running maximum is not max(M, s) after a compare");
        end
        if (head_take) begin
          assert (head_valid)
            else $error("softmax: value token arrived before its score was prefetched");
          assert (reference_taken || (compare_fire && last_of_block))
            else $error("softmax: first value token arrived before block 0 took its reference");
        end
        if (block_open) begin
          assert (compare_fire && last_of_block && compare_index[COUNT_BITS-1:4] != '0)
            else $error("softmax: first value token of a block arrived before the block's last score was ready");
        end
        if (score_valid) begin
          assert (write_count - read_count < COUNT_BITS'(FIFO_DEPTH) && write_count - compare_next < COUNT_BITS'(FIFO_DEPTH))
            else $error("softmax: score FIFO overflow");
        end
      end
    end
  end

endmodule
