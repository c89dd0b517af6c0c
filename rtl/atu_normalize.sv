// Normalizer. For each head the running sum arrives first: a leading-one
// shift gives ms, and a radix-2 divider forms r = floor(2^31 / ms) over 17
// cycles. The head's accumulator words then pass eight multipliers, each a
// carry-save tree and a final add in two stages, and a BF16 rounding
// pipeline into a small output FIFO that feeds m_axis_ctx. The sequencer
// issues a word only when the FIFO has room for it, counted from the
// request, so the pipeline itself never stalls.
module atu_normalize
  import atu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // request tags from the sequencer
  input  logic          read_issue,
  input  logic          read_sum,
  input  logic          read_last,

  input  logic [255:0]  word,

  output logic          recip_done,
  output logic          ctx_taken,
  output logic          ctx_done,

  output logic [127:0]  m_axis_ctx_tdata,
  output logic          m_axis_ctx_tlast,
  output logic          m_axis_ctx_tvalid,
  input  logic          m_axis_ctx_tready
);

  // Request tags, delayed to meet their words, which take one cycle more
  // than READ_LATENCY for the register in front of the lanes
  localparam int WORD_LATENCY = READ_LATENCY + 1;

  logic [WORD_LATENCY-1:0] tag_valid;
  logic [WORD_LATENCY-1:0] tag_sum;
  logic [WORD_LATENCY-1:0] tag_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[WORD_LATENCY-2:0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_sum  <= {tag_sum[WORD_LATENCY-2:0], read_sum};
    tag_last <= {tag_last[WORD_LATENCY-2:0], read_last};
  end

  logic word_is_sum;
  logic word_is_data;
  logic word_is_last;

  assign word_is_sum  = tag_valid[WORD_LATENCY-1] && tag_sum[WORD_LATENCY-1];
  assign word_is_data = tag_valid[WORD_LATENCY-1] && !tag_sum[WORD_LATENCY-1];
  assign word_is_last = tag_last[WORD_LATENCY-1];

  // Running sum to ms
  logic [33:0] sum_in;
  logic [15:0] sum_shifted;
  logic [5:0]  sum_zeros;

  assign sum_in = word[33:0];

  always_comb begin
    logic [33:0] value;
    value     = sum_in;
    sum_zeros = '0;
    if (value[33:2] == '0) begin
      value        = value << 32;
      sum_zeros[5] = 1'b1;
    end
    if (value[33:18] == '0) begin
      value        = value << 16;
      sum_zeros[4] = 1'b1;
    end
    if (value[33:26] == '0) begin
      value        = value << 8;
      sum_zeros[3] = 1'b1;
    end
    if (value[33:30] == '0) begin
      value        = value << 4;
      sum_zeros[2] = 1'b1;
    end
    if (value[33:32] == '0) begin
      value        = value << 2;
      sum_zeros[1] = 1'b1;
    end
    if (value[33] == 1'b0) begin
      value        = value << 1;
      sum_zeros[0] = 1'b1;
    end
    sum_shifted = value[33:18];
  end

  logic              prep_valid;
  logic              prep_zero;
  logic [15:0]       prep_ms;
  logic [5:0]        prep_zeros;
  logic [4:0]        prep_exp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_valid <= 1'b0;
    end else begin
      prep_valid <= word_is_sum;
    end
  end

  logic prep_clk;

  atu_clock_gate u_prep_gate (
    .clk         (clk),
    .enable      (word_is_sum),
    .test_enable (scan_en),
    .gated_clk   (prep_clk)
  );

  always_ff @(posedge prep_clk) begin
    if (word_is_sum) begin
      prep_zero  <= (sum_in == '0);
      prep_ms    <= sum_shifted;
      prep_zeros <= sum_zeros;
      prep_exp   <= word[38:34];
    end
  end

  // Divider, one quotient bit a cycle
  logic        divide_active;
  logic [4:0]  divide_count;
  logic [15:0] remainder;
  logic [16:0] quotient;
  logic [15:0] divisor;
  logic [16:0] remainder_doubled;
  logic        remainder_fits;
  logic [15:0] remainder_less;

  assign remainder_doubled = {remainder, 1'b0};
  assign remainder_fits    = (remainder_doubled >= {1'b0, divisor});
  assign remainder_less    = 16'(remainder_doubled - {1'b0, divisor});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_active <= 1'b0;
      divide_count  <= '0;
      recip_done    <= 1'b0;
    end else begin
      recip_done <= 1'b0;
      if (prep_valid) begin
        divide_active <= 1'b1;
        divide_count  <= '0;
      end else if (divide_active) begin
        divide_count <= divide_count + 5'd1;
        if (divide_count == 5'd16) begin
          divide_active <= 1'b0;
          recip_done    <= 1'b1;
        end
      end
    end
  end

  // The numerator 2^31 leaves 2^14 after its first 15 bits, since ms >= 2^15.
  logic divide_clk;

  atu_clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (prep_valid || divide_active),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    if (prep_valid) begin
      remainder <= 16'h4000;
      quotient  <= '0;
      divisor   <= prep_ms;
    end else if (divide_active) begin
      if (remainder_fits) begin
        remainder <= remainder_less;
        quotient  <= {quotient[15:0], 1'b1};
      end else begin
        remainder <= remainder_doubled[15:0];
        quotient  <= {quotient[15:0], 1'b0};
      end
    end
  end

  // Head constants: r, and the biased exponent before the product's own
  // leading zeros. With E = B - 26 - es, es = 33 - zeros and L = 47 - its
  // zeros, L + E + 127 = B + zeros + 115 - (product zeros).
  logic [16:0] head_recip [8];
  logic [9:0]  head_bias;
  logic        head_zero;

  // One copy of r for each multiplier, to keep the fan-out of each bit at 32.
  logic recip_clk;

  atu_clock_gate u_recip_gate (
    .clk         (clk),
    .enable      (recip_done),
    .test_enable (scan_en),
    .gated_clk   (recip_clk)
  );

  always_ff @(posedge recip_clk) begin
    if (recip_done) begin
      for (int i = 0; i < 8; i++) begin
        head_recip[i] <= quotient;
      end
      head_bias <= 10'd115 + {5'd0, prep_exp} + {4'd0, prep_zeros};
      head_zero <= prep_zero;
    end
  end

  // Magnitude
  logic        mag_valid;
  logic        mag_last;
  logic [31:0] magnitude [8];
  logic [7:0]  mag_negative;
  logic [31:0] magnitude_next [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      magnitude_next[i] = word[32*i+31] ? 32'(-word[32*i +: 32]) : word[32*i +: 32];
    end
  end

  // Lane registers, clocked in a window from each request until the zeros
  // behind its word have reached the beat register. Between words every lane
  // holds the values of a zero word, whatever r, so a closed gate changes
  // nothing.
  logic lane_enable;

  atu_activity_window #(
    .DEPTH (READ_LATENCY + 8)
  ) u_lane_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (read_issue),
    .enable  (lane_enable)
  );

  logic [47:0] save_sum [8];
  logic [47:1] save_carry [8];
  logic [47:0] product [8];
  logic [47:0] product_next [8];
  logic [7:0]  shift_top [8];
  logic [5:0]  shift_zeros [8];
  logic [47:0] normal_value [8];
  logic [5:0]  normal_zeros [8];
  logic [47:0] tree_sum [8];
  logic [47:1] tree_carry [8];

  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic lane_clk;

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    logic [31:0] lane_magnitude;
    logic [47:0] lane_save_sum;
    logic [47:1] lane_save_carry;
    logic [47:0] lane_product;
    logic [7:0]  lane_shift_top;
    logic [5:0]  lane_shift_zeros;

    always_ff @(posedge lane_clk) begin
      lane_magnitude   <= magnitude_next[i];
      lane_save_sum    <= tree_sum[i];
      lane_save_carry  <= tree_carry[i];
      lane_product     <= product_next[i];
      lane_shift_top   <= normal_value[i][46:39];
      lane_shift_zeros <= normal_zeros[i];
    end

    assign magnitude[i]   = lane_magnitude;
    assign save_sum[i]    = lane_save_sum;
    assign save_carry[i]  = lane_save_carry;
    assign product[i]     = lane_product;
    assign shift_top[i]   = lane_shift_top;
    assign shift_zeros[i] = lane_shift_zeros;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      mag_negative[i] <= word[32*i+31];
    end
    mag_last <= word_is_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
    end else begin
      mag_valid <= word_is_data;
    end
  end

  // Carry-save tree of the 17 rows of |a| * r, reduced 17, 12, 8, 6, 4, 3, 2.
  // The product is below 2^47, so every row is kept to 48 bits.
  function automatic logic [95:0] compress(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    logic [47:0] sum;
    logic [47:0] carry;
    sum   = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [47:0] rows [17];
      logic [47:0] level1 [12];
      logic [47:0] level2 [8];
      logic [47:0] level3 [6];
      logic [47:0] level4 [4];
      logic [47:0] level5 [3];
      logic [47:0] level6 [2];
      for (int j = 0; j < 17; j++) begin
        rows[j] = head_recip[i][j] ? (48'(magnitude[i]) << j) : 48'd0;
      end
      for (int g = 0; g < 5; g++) begin
        {level1[2*g+1], level1[2*g]} = compress(rows[3*g], rows[3*g+1], rows[3*g+2]);
      end
      level1[10] = rows[15];
      level1[11] = rows[16];
      for (int g = 0; g < 4; g++) begin
        {level2[2*g+1], level2[2*g]} = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
      end
      for (int g = 0; g < 2; g++) begin
        {level3[2*g+1], level3[2*g]} = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
      end
      level3[4] = level2[6];
      level3[5] = level2[7];
      for (int g = 0; g < 2; g++) begin
        {level4[2*g+1], level4[2*g]} = compress(level3[3*g], level3[3*g+1], level3[3*g+2]);
      end
      {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
      level5[2] = level4[3];
      {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
      tree_sum[i]   = level6[0];
      tree_carry[i] = level6[1][47:1];
    end
  end

  logic        save_valid;
  logic        save_last;
  logic [7:0]  save_negative;

  always_ff @(posedge clk) begin
    save_negative <= mag_negative;
    save_last     <= mag_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_valid <= 1'b0;
    end else begin
      save_valid <= mag_valid;
    end
  end

  // Product |P|, at most 2^47. The final add is split into six 8-bit parts,
  // each formed for both carries in and picked by the carry of the part below,
  // because the synthesized adders ripple.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [47:0] carry_row;
      logic        carry_in;
      carry_row = {save_carry[i], 1'b0};
      carry_in  = 1'b0;
      for (int k = 0; k < 6; k++) begin
        logic [8:0] part;
        logic [8:0] part_carry;
        part       = {1'b0, save_sum[i][8*k +: 8]} + {1'b0, carry_row[8*k +: 8]};
        part_carry = {1'b0, save_sum[i][8*k +: 8]} + {1'b0, carry_row[8*k +: 8]} + 9'd1;
        product_next[i][8*k +: 8] = carry_in ? part_carry[7:0] : part[7:0];
        carry_in = carry_in ? part_carry[8] : part[8];
      end
    end
  end

  logic        product_valid;
  logic        product_last;
  logic [7:0]  product_negative;

  always_ff @(posedge clk) begin
    product_negative <= save_negative;
    product_last     <= save_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= save_valid;
    end
  end

  // Leading-one shift: bit L of |P| moves to bit 47, which is then implied
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [47:0] value;
      value           = product[i];
      normal_zeros[i] = '0;
      if (value[47:16] == '0) begin
        value              = value << 32;
        normal_zeros[i][5] = 1'b1;
      end
      if (value[47:32] == '0) begin
        value              = value << 16;
        normal_zeros[i][4] = 1'b1;
      end
      if (value[47:40] == '0) begin
        value              = value << 8;
        normal_zeros[i][3] = 1'b1;
      end
      if (value[47:44] == '0) begin
        value              = value << 4;
        normal_zeros[i][2] = 1'b1;
      end
      if (value[47:46] == '0) begin
        value              = value << 2;
        normal_zeros[i][1] = 1'b1;
      end
      if (value[47] == 1'b0) begin
        value              = value << 1;
        normal_zeros[i][0] = 1'b1;
      end
      normal_value[i] = value;
    end
  end

  // The sticky bit is every bit of |P| below L - 8. We take it from a prefix
  // OR of the product, beside the shift and not behind it.
  logic [7:0] normal_sticky;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [47:0] above;
      logic        seen;
      seen = 1'b0;
      for (int b = 47; b >= 0; b--) begin
        seen     = seen | product[i][b];
        above[b] = seen;
      end
      normal_sticky[i] = 1'b0;
      for (int b = 0; b < 39; b++) begin
        normal_sticky[i] = normal_sticky[i] | (product[i][b] & above[b+9]);
      end
    end
  end

  logic       shift_valid;
  logic       shift_last;
  logic [7:0] shift_sticky;
  logic [7:0] shift_zero;
  logic [7:0] shift_negative;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      shift_sticky[i] <= normal_sticky[i];
      shift_zero[i]   <= (product[i] == '0) || head_zero;
    end
    shift_negative <= product_negative;
    shift_last     <= product_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= product_valid;
    end
  end

  // Round to nearest even and pack BF16
  logic [127:0] packed_beat;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic              round_up;
      logic [7:0]        fraction;
      logic signed [9:0] exponent;
      round_up = shift_top[i][0] && (shift_sticky[i] || shift_top[i][1]);
      fraction = {1'b0, shift_top[i][7:1]} + {7'd0, round_up};
      exponent = $signed(head_bias - {4'd0, shift_zeros[i]} + {9'd0, fraction[7]});
      if (shift_zero[i]) begin
        packed_beat[16*i +: 16] = 16'h0000;
      end else if (exponent > 10'sd254) begin
        packed_beat[16*i +: 16] = {shift_negative[i], 15'h7F7F};
      end else if (exponent < 10'sd1) begin
        packed_beat[16*i +: 16] = {shift_negative[i], 15'h0000};
      end else begin
        packed_beat[16*i +: 16] = {shift_negative[i], exponent[7:0], fraction[6:0]};
      end
    end
  end

  logic         beat_valid;
  logic         beat_last;
  logic [127:0] beat_data;
  logic         beat_clk;

  atu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= packed_beat;
  end

  always_ff @(posedge clk) begin
    beat_last <= shift_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= shift_valid;
    end
  end

  // Output FIFO and port register. Only m_axis_ctx_tvalid and ctx_taken see
  // TREADY. The port register reloads in the cycle after a transfer, from
  // flops alone, so a beat is sent at most every other cycle, which is well
  // above the rate at which the sequencer issues words.
  logic [128:0] fifo_entry [CTX_FIFO_DEPTH];
  logic [1:0]   fifo_write;
  logic [1:0]   fifo_read;
  logic [2:0]   fifo_count;
  logic         port_load;
  logic         from_fifo;
  logic         to_fifo;

  assign port_load = !m_axis_ctx_tvalid && ((fifo_count != 3'd0) || beat_valid);
  assign from_fifo = port_load && (fifo_count != 3'd0);
  assign to_fifo   = beat_valid && !(port_load && (fifo_count == 3'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write        <= '0;
      fifo_read         <= '0;
      fifo_count        <= '0;
      m_axis_ctx_tvalid <= 1'b0;
      ctx_taken         <= 1'b0;
    end else begin
      fifo_write        <= fifo_write + {1'b0, to_fifo};
      fifo_read         <= fifo_read + {1'b0, from_fifo};
      fifo_count        <= fifo_count + {2'b00, to_fifo} - {2'b00, from_fifo};
      m_axis_ctx_tvalid <= m_axis_ctx_tvalid ? !m_axis_ctx_tready : port_load;
      ctx_taken         <= m_axis_ctx_tvalid && m_axis_ctx_tready;
    end
  end

  for (genvar k = 0; k < CTX_FIFO_DEPTH; k++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = to_fifo && (fifo_write == 2'(k));

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [128:0] entry;

    always_ff @(posedge entry_clk) begin
      if (entry_write) begin
        entry <= {beat_last, beat_data};
      end
    end

    assign fifo_entry[k] = entry;
  end

  logic [128:0] port_next;

  // The entries are read through a multiplexer with constant indices, since
  // each entry has a clock gate of its own and must stay a set of flops.
  logic [128:0] fifo_head;

  always_comb begin
    fifo_head = fifo_entry[0];
    for (int k = 1; k < CTX_FIFO_DEPTH; k++) begin
      if (fifo_read == 2'(k)) begin
        fifo_head = fifo_entry[k];
      end
    end
  end

  assign port_next = (fifo_count != 3'd0) ? fifo_head : {beat_last, beat_data};

  always_ff @(posedge clk) begin
    if (port_load) begin
      m_axis_ctx_tdata <= port_next[127:0];
    end
  end

  // TLAST is a control output, so unlike the data it is reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_ctx_tlast <= 1'b0;
    end else if (port_load) begin
      m_axis_ctx_tlast <= port_next[128];
    end
  end

  // The port register still holds the beat in the cycle after its transfer.
  assign ctx_done = ctx_taken && m_axis_ctx_tlast;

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

  // Checks
  always_ff @(posedge clk) begin
    if (check_age == 5'd16 && !scan_en) begin
      if (rst_n && to_fifo && !from_fifo) begin
        assert (fifo_count < 3'(CTX_FIFO_DEPTH))
          else $error("normalizer: context FIFO overflow");
      end
    end
  end

  // A closed lane gate must hold exactly what the ungated lane would load
  always_ff @(posedge clk) begin
    if (check_age == 5'd16 && !scan_en && !lane_enable) begin
      for (int i = 0; i < 8; i++) begin
        assert (magnitude[i] === magnitude_next[i] && save_sum[i] === tree_sum[i] && save_carry[i] === tree_carry[i])
          else $error("normalizer: lane %0d input stages change with the gate closed", i);
        assert (product[i] === product_next[i] && shift_top[i] === normal_value[i][46:39] && shift_zeros[i] === normal_zeros[i])
          else $error("normalizer: lane %0d output stages change with the gate closed", i);
      end
      assert (beat_data === packed_beat)
        else $error("normalizer: beat register changes with its gate closed");
    end
  end

endmodule
