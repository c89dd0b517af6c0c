// Scale unit: turns a lane sum into the base-2 score s.
// S = (X - Q) / 2 is multiplied by the key scale mantissa and by log2(e), and
// the result is shifted by emax + eek - 166 with round half up and 22-bit
// saturation. We shift by one place more than asked and round with (V + 1) >>> 1,
// which gives the same result as adding half an LSB before the shift.
module atu_score_scale
  import atu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       clear,
  input  logic                       in_valid,
  input  logic [LANE_ACC_BITS-1:0]   x_sum,
  input  logic [15:0]                key_scale,
  input  logic [QSUM_BITS-1:0]       qsum,
  input  logic [7:0]                 qexp,
  output logic                       out_valid,
  output logic [SCORE_BITS-1:0]      score
);

  localparam int PRODUCT_BITS = 44;
  localparam int SCALED_BITS  = 28;
  localparam int WINDOW_BITS  = 24;
  localparam int LEFT_LIMIT   = 23;
  localparam int RIGHT_LIMIT  = -44;

  logic [5:0] valid;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:0], in_valid};
    end
  end

  // stage 0: signed integer score, mantissa and shift
  logic [LANE_ACC_BITS:0]           difference;
  logic [SCORE_INT_BITS-1:0]        score_int;
  logic [4:0]                       key_exp;
  logic [SCORE_INT_BITS-1:0]        score_int_0;
  logic [10:0]                      mant_0;
  logic signed [9:0]                shift_0;

  assign difference = {x_sum[LANE_ACC_BITS-1], x_sum} - {{(LANE_ACC_BITS+1-QSUM_BITS){qsum[QSUM_BITS-1]}}, qsum};
  assign score_int  = difference[SCORE_INT_BITS:1];
  assign key_exp    = (key_scale[14:10] == 5'd0) ? 5'd1 : key_scale[14:10];

  always_ff @(posedge clk) begin
    score_int_0 <= key_scale[15] ? -score_int : score_int;
    mant_0      <= {key_scale[14:10] != 5'd0, key_scale[9:0]};
    shift_0     <= $signed({2'b00, qexp}) + $signed({5'b00000, key_exp}) - 10'sd165;
  end

  // stage 1: S * mk in two parts
  logic [22:0]       part_low_1;
  logic [21:0]       part_high_1;
  logic signed [9:0] shift_1;

  always_ff @(posedge clk) begin
    part_low_1  <= 23'($signed(score_int_0)) * 23'(mant_0[5:0]);
    part_high_1 <= 22'($signed(score_int_0)) * 22'(mant_0[10:6]);
    shift_1     <= shift_0;
  end

  // stage 2: S * mk
  logic signed [SCALED_BITS-1:0] scaled_2;
  logic signed [9:0]             shift_2a;

  always_ff @(posedge clk) begin
    scaled_2 <= $signed({part_high_1, 6'd0} + SCALED_BITS'($signed(part_low_1)));
    shift_2a <= shift_1;
  end

  // stage 3: times log2(e)
  logic signed [PRODUCT_BITS-1:0] product_2;
  logic signed [9:0]              shift_2;

  always_ff @(posedge clk) begin
    product_2 <= PRODUCT_BITS'(scaled_2) * $signed(PRODUCT_BITS'(LOG2E_Q15));
    shift_2   <= shift_2a;
  end

  // stage 4: shift into a 24-bit window
  logic [PRODUCT_BITS+LEFT_LIMIT-1:0] widened;
  logic [PRODUCT_BITS+LEFT_LIMIT-1:0] shifted;
  logic [6:0]                         right_amount;
  logic                               window_overflow;
  logic [WINDOW_BITS-1:0]             window_3;
  logic                               overflow_3;
  logic                               negative_3;

  assign widened      = {product_2, LEFT_LIMIT'(0)};
  assign right_amount = 7'(LEFT_LIMIT - shift_2);
  assign shifted      = $signed(widened) >>> right_amount;

  always_comb begin
    window_overflow = 1'b0;
    for (int i = WINDOW_BITS; i < PRODUCT_BITS + LEFT_LIMIT; i++) begin
      if (shifted[i] != shifted[WINDOW_BITS-1]) begin
        window_overflow = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    negative_3 <= product_2[PRODUCT_BITS-1];
    if (shift_2 > 10'(LEFT_LIMIT)) begin
      window_3   <= '0;
      overflow_3 <= product_2 != '0;
    end else if (shift_2 < 10'(RIGHT_LIMIT)) begin
      window_3   <= {WINDOW_BITS{product_2[PRODUCT_BITS-1]}};
      overflow_3 <= 1'b0;
    end else begin
      window_3   <= shifted[WINDOW_BITS-1:0];
      overflow_3 <= window_overflow;
    end
  end

  // stage 5: round half up and saturate
  logic signed [WINDOW_BITS-1:0] rounded;
  logic                          too_high;
  logic                          too_low;

  assign rounded      = ($signed(window_3) >>> 1) + $signed(WINDOW_BITS'(window_3[0]));
  assign too_high     = overflow_3 ? !negative_3 : (rounded > $signed(24'sd2097151));
  assign too_low      = overflow_3 ? negative_3 : (rounded < $signed(-24'sd2097152));

  always_ff @(posedge clk) begin
    if (too_high) begin
      score <= {1'b0, {(SCORE_BITS-1){1'b1}}};
    end else if (too_low) begin
      score <= {1'b1, {(SCORE_BITS-1){1'b0}}};
    end else begin
      score <= rounded[SCORE_BITS-1:0];
    end
  end

  assign out_valid = valid[5];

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

  // X - Q is even and S fits 17 bits when the table matches Q
  always_ff @(posedge clk) begin
    if (check_age == 5'd16 && !scan_en) begin
      if (!rst && in_valid) begin
        assert (!difference[0] && difference[LANE_ACC_BITS] == difference[SCORE_INT_BITS])
          else $error("score scale: X - Q is odd or out of range");
      end
    end
  end

endmodule
