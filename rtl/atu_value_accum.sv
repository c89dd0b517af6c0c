// Value path: weights, running sum and the 64 accumulators of one head.
// Beat 0 of a value token takes its prefetched score and forms p in stage 0,
// raises the value exponent B in stage 1 when the token's p * vs lies above
// it, and rounds p * mv to the weight w in stage 2, while both beats wait in a
// data delay line. Stage 4 adds w * v into the low half of the accumulators on
// beat 0 and into the high half on beat 1, and a block's correction or a raise
// of B shifts each half in place in the cycle before the token's beat reaches
// it, so a correction lands three and four cycles after its compare.
module atu_value_accum
  import atu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  clear,

  // value input register
  input  logic                  val_valid,
  input  logic                  val_beat,
  input  logic                  val_end,
  input  logic [127:0]          val_data,
  input  logic [15:0]           val_scale,

  // softmax
  input  logic [16:0]           head_fraction,
  input  logic [REF_BITS-1:0]   head_ceiling,
  input  logic [REF_BITS-1:0]   reference,
  input  logic [REF_BITS-1:0]   reference_next,
  input  logic                  reference_taken,
  input  logic                  correction_start,
  output logic                  head_take,
  output logic                  block_open,
  output logic                  values_ended,

  // results
  output logic [HEAD_SIZE*ACC_BITS-1:0] acc_flat,
  output logic [SUM_BITS-1:0]           sum,
  output logic [VEXP_BITS-1:0]          value_exp,
  output logic                          busy_next
);

  localparam int COUNT_BITS = 17;
  localparam int HALF       = HEAD_SIZE / 2;
  localparam int MAG_BITS   = 12;
  localparam int W_BITS     = MAG_BITS + 1;
  localparam int PROD_BITS  = 28;

  // radix-4 digit from bits (2i+1, 2i, 2i-1) times the weight
  function automatic logic [W_BITS:0] digit_term(
    input logic [2:0]        bits,
    input logic [W_BITS-1:0] positive,
    input logic [W_BITS-1:0] negative
  );
    case (bits)
      3'b001:  digit_term = {positive[W_BITS-1], positive};
      3'b010:  digit_term = {positive[W_BITS-1], positive};
      3'b011:  digit_term = {positive, 1'b0};
      3'b100:  digit_term = {negative, 1'b0};
      3'b101:  digit_term = {negative[W_BITS-1], negative};
      3'b110:  digit_term = {negative[W_BITS-1], negative};
      default: digit_term = '0;
    endcase
  endfunction

  // stage 0: token count, scale decode, p and the correction
  logic                  ended;
  logic                  beat_valid;
  logic                  token_start;
  logic [COUNT_BITS-1:0] token_count;
  logic                  first_of_block;

  assign beat_valid     = val_valid && !ended;
  assign token_start    = beat_valid && !val_beat;
  assign first_of_block = token_count[3:0] == 4'd0 && token_count != '0;
  assign head_take      = token_start;
  assign block_open     = token_start && first_of_block;
  assign values_ended   = ended || val_end;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      ended       <= 1'b0;
      token_count <= '0;
    end else begin
      if (val_end) begin
        ended <= 1'b1;
      end
      if (token_start) begin
        token_count <= token_count + 1'b1;
      end
    end
  end

  logic [4:0]          exp_raw;
  logic [4:0]          value_exp_in;
  logic [10:0]         value_mant;
  logic [REF_BITS-1:0] token_reference;
  logic [REF_BITS:0]   x_int;
  logic                x_large;
  logic [REF_BITS:0]   correction_raw;
  logic [5:0]          correction;

  assign exp_raw         = val_scale[14:10];
  assign value_exp_in    = (exp_raw == 5'd0) ? 5'd1 : exp_raw;
  assign value_mant      = {exp_raw != 5'd0, val_scale[9:0]};
  assign token_reference = (first_of_block || !reference_taken) ? reference_next : reference;
  assign x_int           = {token_reference[REF_BITS-1], token_reference} - {head_ceiling[REF_BITS-1], head_ceiling};
  assign x_large         = x_int > (REF_BITS+1)'(16);
  assign correction_raw  = {reference_next[REF_BITS-1], reference_next} - {reference[REF_BITS-1], reference};
  assign correction      = (correction_raw > (REF_BITS+1)'(63)) ? 6'd63 : correction_raw[5:0];

  // pipeline valid bits
  logic [4:1] stage_valid;
  logic [3:1] stage_token;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      stage_valid <= '0;
      stage_token <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], beat_valid};
      stage_token <= {stage_token[2:1], token_start};
    end
  end

  // data delay line; an idle stage 4 holds zeros so that it adds nothing
  logic [4:1][127:0] stage_data;
  logic [4:1]        stage_beat;

  always_ff @(posedge clk) begin
    stage_data[1] <= val_data;
    stage_data[2] <= stage_data[1];
    stage_data[3] <= stage_data[2];
    stage_data[4] <= (stage_valid[3] && !clear) ? stage_data[3] : '0;
    stage_beat    <= {stage_beat[3:1], val_beat};
  end

  // correction flag and d travel with the first token of a block
  logic [4:1]      stage_correct;
  logic [1:1][5:0] stage_shift;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      stage_correct <= '0;
    end else begin
      stage_correct <= {stage_correct[3:1], block_open};
    end
  end

  always_ff @(posedge clk) begin
    stage_shift[1] <= correction;
  end

  // stage 1 register: p = pf >> xi
  logic [16:0] weight_p_1;
  logic [10:0] mant_1;
  logic        negative_1;
  logic [4:0]  value_exp_1;
  logic [4:0]  xi_1;
  logic        x_small_1;

  always_ff @(posedge clk) begin
    weight_p_1  <= x_large ? 17'd0 : head_fraction >> x_int[4:0];
    mant_1      <= value_mant;
    negative_1  <= val_scale[15];
    value_exp_1 <= value_exp_in;
    xi_1        <= x_int[4:0];
    x_small_1   <= !x_large;
  end

  // stage 1: running sum
  logic [5:0] sum_shift;

  assign sum_shift = stage_correct[1] ? stage_shift[1] : 6'd0;

  always_ff @(posedge clk) begin
    if (clear) begin
      sum <= '0;
    end else if (stage_token[1]) begin
      sum <= (sum >> sum_shift) + SUM_BITS'(weight_p_1);
    end
  end

  // stage 1: a token with xi < 17 raises B to eev - xi when that is larger,
  // and r is the rise. We raise B here rather than in stage 0 to keep stage 0
  // short. The next token's beat 0 reaches stage 1 two cycles later at the
  // earliest, so it sees the new B.
  logic [5:0] candidate;
  logic [6:0] excess;
  logic       raise;
  logic [6:0] combined_shift;
  logic [5:0] weight_shift;

  assign candidate      = {1'b0, value_exp_1} - {1'b0, xi_1};
  assign excess         = {candidate[5], candidate} - {2'b00, value_exp};
  assign raise          = stage_token[1] && x_small_1 && !excess[6] && excess != '0;
  assign combined_shift = raise ? {1'b0, sum_shift} + {2'b00, excess[4:0]} : {1'b0, sum_shift};

  // k + 1 = B - eev + 16 with B already raised; it wraps only for a token
  // with p = 0, whose weight is 0 at any shift
  assign weight_shift = raise ? 6'd16 - {1'b0, xi_1} : 6'd16 + {1'b0, value_exp} - {1'b0, value_exp_1};

  always_ff @(posedge clk) begin
    if (clear) begin
      value_exp <= 5'd1;
    end else if (raise) begin
      value_exp <= candidate[4:0];
    end
  end

  // the accumulators' shift min(d + r, 31) travels to stage 3
  logic [3:2]      stage_apply;
  logic [3:2][4:0] stage_amount;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      stage_apply <= '0;
    end else begin
      stage_apply <= {stage_apply[2], stage_correct[1] || raise};
    end
  end

  always_ff @(posedge clk) begin
    stage_amount[2] <= (combined_shift > 7'd31) ? 5'd31 : combined_shift[4:0];
    stage_amount[3] <= stage_amount[2];
  end

  // stage 1: p * mv in two parts
  logic [22:0] product_low_2;
  logic [21:0] product_high_2;
  logic [5:0]  weight_shift_2;
  logic        negative_2;

  always_ff @(posedge clk) begin
    product_low_2  <= 23'(weight_p_1) * 23'(mant_1[5:0]);
    product_high_2 <= 22'(weight_p_1) * 22'(mant_1[10:6]);
    weight_shift_2 <= weight_shift;
    negative_2     <= negative_1;
  end

  // stage 2: W = p * mv and w = W / 2^k rounded half up. 4W >> (k + 1) keeps
  // one bit below w's point, where the added 1 rounds. For k = -1 that bit is
  // 0 and w = 2W.
  logic [PROD_BITS-1:0] product;
  logic [MAG_BITS:0]    scaled;
  logic [MAG_BITS-1:0]  magnitude_3;
  logic                 negative_3;

  assign product = {product_high_2, 6'd0} + PROD_BITS'(product_low_2);
  assign scaled  = (MAG_BITS+1)'({product, 2'b00} >> weight_shift_2);

  always_ff @(posedge clk) begin
    magnitude_3 <= MAG_BITS'((scaled + (MAG_BITS+1)'(1)) >> 1);
    negative_3  <= negative_2;
  end

  // stage 3: +w and -w, held for both beats of the token, one copy for every
  // eight pairs to keep the fan-out of the digit selects low
  localparam int WEIGHT_COPIES = 4;

  logic [W_BITS-1:0]                          magnitude_plus;
  logic [W_BITS-1:0]                          magnitude_minus;
  logic [WEIGHT_COPIES-1:0][W_BITS-1:0]       weight_pos;
  logic [WEIGHT_COPIES-1:0][W_BITS-1:0]       weight_neg;

  assign magnitude_plus  = W_BITS'(magnitude_3);
  assign magnitude_minus = -W_BITS'(magnitude_3);

  always_ff @(posedge clk) begin
    if (stage_token[3]) begin
      for (int c = 0; c < WEIGHT_COPIES; c++) begin
        weight_pos[c] <= negative_3 ? magnitude_minus : magnitude_plus;
        weight_neg[c] <= negative_3 ? magnitude_plus : magnitude_minus;
      end
    end
  end

  // Stage 4 controls are registered a cycle ahead, because they fan out to
  // all 32 pairs. A token's shift by min(d + r, 31) acts on each half in
  // place in the cycle before its beat reaches that half, when the half is
  // idle: the low half in the cycle that beat 0 spends in stage 3, the high
  // half one cycle later. The previous token's last beat has left by then.
  logic       add_low;
  logic       add_high;
  logic       shift_low;
  logic       shift_high;
  logic       shift_low_next;
  logic       shift_high_next;
  logic [4:0] shift_next;

  assign shift_low_next  = stage_apply[2];
  assign shift_high_next = stage_apply[3];
  assign shift_next      = shift_high_next ? stage_amount[3] : stage_amount[2];

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      shift_low  <= 1'b0;
      shift_high <= 1'b0;
    end else begin
      shift_low  <= shift_low_next;
      shift_high <= shift_high_next;
    end
  end

  logic add_low_next;
  logic add_high_next;

  assign add_low_next  = stage_valid[3] && !stage_beat[3] && !clear;
  assign add_high_next = stage_valid[3] && stage_beat[3] && !clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_low  <= 1'b0;
      add_high <= 1'b0;
    end else begin
      add_low  <= add_low_next;
      add_high <= add_high_next;
    end
  end

  logic clear_acc;

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_acc <= 1'b0;
    end else begin
      clear_acc <= clear;
    end
  end

  // stage 4: acc = sat32(acc + w * v) on the active half, acc >>> min(d + r, 31) on the idle one
  logic [HEAD_SIZE-1:0][ACC_BITS-1:0] acc;
  logic [HALF-1:0][ACC_BITS-1:0]      acc_result;
  logic [HALF-1:0][ACC_BITS-1:0]      acc_shifted;

  for (genvar j = 0; j < HALF; j++) begin : g_pair
    logic                pair_add_low;
    logic                pair_add_high;
    logic                pair_shift_high;
    logic [4:0]          pair_amount;
    logic [ACC_BITS-1:0] operand;
    logic [ACC_BITS-1:0] idle;

    // local copies of the stage 4 controls
    always_ff @(posedge clk) begin
      pair_add_low    <= add_low_next;
      pair_add_high   <= add_high_next;
      pair_shift_high <= shift_high_next && !rst && !clear;
      pair_amount     <= shift_next;
    end

    logic [3:0]          element;
    logic [W_BITS:0]     partial_low;
    logic [W_BITS:0]     partial_high;
    logic [ACC_BITS:0]   total;

    assign operand        = ({ACC_BITS{pair_add_low}} & acc[j]) | ({ACC_BITS{pair_add_high}} & acc[HALF+j]);
    assign idle           = pair_shift_high ? acc[HALF+j] : acc[j];
    assign acc_shifted[j] = $signed(idle) >>> pair_amount;

    assign element      = stage_data[4][4*j +: 4];
    assign partial_low  = digit_term({element[1:0], 1'b0}, weight_pos[j / 8], weight_neg[j / 8]);
    assign partial_high = digit_term(element[3:1], weight_pos[j / 8], weight_neg[j / 8]);

    assign total = {operand[ACC_BITS-1], operand}
                 + (ACC_BITS+1)'($signed(partial_low))
                 + ((ACC_BITS+1)'($signed(partial_high)) << 2);

    // sat32
    always_comb begin
      if (total[ACC_BITS] != total[ACC_BITS-1]) begin
        acc_result[j] = total[ACC_BITS] ? {1'b1, {(ACC_BITS-1){1'b0}}} : {1'b0, {(ACC_BITS-1){1'b1}}};
      end else begin
        acc_result[j] = total[ACC_BITS-1:0];
      end
    end
  end

  // Accumulator registers, gated in groups of four: a gate's 128 flops take
  // a clock tree of two levels below it, where 256 took three.
  localparam int GROUP = 4;

  logic write_low;
  logic write_high;

  assign write_low  = add_low || shift_low || clear_acc;
  assign write_high = add_high || shift_high || clear_acc;

  for (genvar g = 0; g < HEAD_SIZE / GROUP; g++) begin : g_acc_group
    localparam bit HIGH = g >= HEAD_SIZE / (2 * GROUP);

    logic                         group_clk;
    logic                         group_shift;
    logic [GROUP-1:0][ACC_BITS-1:0] group_acc;

    // local copy of the shift select
    always_ff @(posedge clk) begin
      group_shift <= HIGH ? (shift_high_next && !rst && !clear) : (shift_low_next && !rst && !clear);
    end

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (HIGH ? write_high : write_low),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      group_acc <= group_shift ? acc_shifted[(GROUP*g) % HALF +: GROUP] : acc_result[(GROUP*g) % HALF +: GROUP];
    end

    assign acc[GROUP*g +: GROUP] = group_acc;
  end

  assign acc_flat  = acc;
  assign busy_next = beat_valid || (|stage_valid) || shift_low || shift_high;

  // checks: the correction lands within six cycles of its compare, and no
  // token of a block reaches the sum or an accumulator half before it. A
  // shift counts as the correction's only when its token opens the block,
  // because a raise of B shifts the halves as well.
  logic [2:0]            landed_now;
  logic [2:0]            landed;
  logic                  landing_open;
  logic [2:0]            landing_age;
  logic [COUNT_BITS-1:0] summed_tokens;
  logic [COUNT_BITS-1:0] low_tokens;
  logic [COUNT_BITS-1:0] high_tokens;
  logic [COUNT_BITS-1:0] sum_corrections;
  logic [COUNT_BITS-1:0] low_corrections;
  logic [COUNT_BITS-1:0] high_corrections;

  assign landed_now = {shift_high && stage_correct[4], shift_low && stage_correct[3], stage_token[1] && stage_correct[1]};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      landing_open     <= 1'b0;
      landing_age      <= '0;
      landed           <= '0;
      summed_tokens    <= '0;
      low_tokens       <= '0;
      high_tokens      <= '0;
      sum_corrections  <= '0;
      low_corrections  <= '0;
      high_corrections <= '0;
    end else begin
      if (correction_start) begin
        landing_open <= 1'b1;
        landing_age  <= 3'd1;
        landed       <= '0;
      end else if (landing_open) begin
        landing_age  <= landing_age + 3'd1;
        landed       <= landed | landed_now;
        landing_open <= (landed | landed_now) != 3'b111;
      end
      summed_tokens    <= summed_tokens + COUNT_BITS'(stage_token[1]);
      low_tokens       <= low_tokens + COUNT_BITS'(stage_valid[4] && !stage_beat[4]);
      high_tokens      <= high_tokens + COUNT_BITS'(stage_valid[4] && stage_beat[4]);
      sum_corrections  <= sum_corrections + COUNT_BITS'(landed_now[0]);
      low_corrections  <= low_corrections + COUNT_BITS'(landed_now[1]);
      high_corrections <= high_corrections + COUNT_BITS'(landed_now[2]);
    end
  end

  // Checks wait 16 edges for the reset to reach every flop, and again after
  // scan shift, which leaves the flops at random (simulation only)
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
        assert (!(landing_open && landing_age == 3'd6 && (landed | landed_now) != 3'b111))
          else $error("value path: correction missed the sum or an accumulator half within 6 cycles of its compare");
        assert (!(shift_low && add_low) && !(shift_high && add_high))
          else $error("value path: a half is shifted and added in the same cycle");
        assert (!(correction_start && landing_open))
          else $error("value path: correction started before the previous one landed");
        if (stage_token[1]) begin
          assert (sum_corrections + COUNT_BITS'(landed_now[0]) == summed_tokens >> 4)
            else $error("value path: token added to the sum outside its block's reference");
        end
        if (stage_valid[4] && !stage_beat[4]) begin
          assert (low_corrections + COUNT_BITS'(landed_now[1]) == low_tokens >> 4)
            else $error("value path: beat 0 added before its block's correction");
        end
        if (stage_valid[4] && stage_beat[4]) begin
          assert (high_corrections + COUNT_BITS'(landed_now[2]) == high_tokens >> 4)
            else $error("value path: beat 1 added before its block's correction");
        end
        if (token_start) begin
          assert (!x_int[REF_BITS])
            else $error("value path: score above the reference of its block");
        end
        assert (!(val_valid && ended))
          else $error("value path: value beat after the end of the value stream");
        assert (!(val_valid && !val_beat && val_end))
          else $error("value path: value end with a beat 0, where a dropped token's end comes alone");
      end
    end
  end

endmodule
