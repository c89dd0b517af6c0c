// Query quantizer. Beats of a head are written into a one-head buffer while
// the head's largest exponent (emax) builds up beat by beat. Once
// the eighth beat is in, the buffer is read back one beat a cycle, and each
// BF16 element becomes an INT8 q with the head's power-of-two scale. The next
// head's beat k lands in the buffer no earlier than the read of beat k, so one
// buffer is enough at one beat a cycle.
module atu_query_quant
  import atu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          port_valid,
  input  logic [127:0]  query_data,

  output logic          quant_valid,
  output logic [2:0]    quant_head,
  output logic [2:0]    quant_pair,
  output logic [7:0]    quant_emax,
  output logic [63:0]   quant_q
);

  // Port register. It loads every cycle and feeds only the next stage, so
  // that it can sit by the pins; port_valid is the registered handshake.
  logic [127:0] port_data;
  logic [5:0]   port_count;

  always_ff @(posedge clk) begin
    port_data <= query_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_count <= '0;
    end else if (port_valid) begin
      port_count <= port_count + 6'd1;
    end
  end

  logic [127:0] stage_data;
  logic         stage_valid;
  logic [2:0]   stage_beat;
  logic [2:0]   stage_head;

  always_ff @(posedge clk) begin
    stage_data <= port_data;
    stage_beat <= port_count[2:0];
    stage_head <= port_count[5:3];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= port_valid;
    end
  end

  // Exponent maximum. The largest exponent of a beat is taken between the
  // port register and the stage, so that the stage only merges it into the
  // running maximum of the head.
  logic [7:0] port_exp [8];
  logic [7:0] pair_max [4];
  logic [7:0] quad_max [2];
  logic [7:0] beat_max;
  logic [7:0] running_max;
  logic [7:0] merged_max;
  logic [7:0] head_emax;
  logic [2:0] head_index;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      port_exp[i] = port_data[16*i+7 +: 8];
    end
    for (int i = 0; i < 4; i++) begin
      pair_max[i] = (port_exp[2*i] > port_exp[2*i+1]) ? port_exp[2*i] : port_exp[2*i+1];
    end
    for (int i = 0; i < 2; i++) begin
      quad_max[i] = (pair_max[2*i] > pair_max[2*i+1]) ? pair_max[2*i] : pair_max[2*i+1];
    end
  end

  always_ff @(posedge clk) begin
    beat_max <= (quad_max[0] > quad_max[1]) ? quad_max[0] : quad_max[1];
  end

  assign merged_max = (running_max > beat_max) ? running_max : beat_max;

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      if (stage_beat == 3'd0) begin
        running_max <= beat_max;
      end else begin
        running_max <= merged_max;
      end
    end
    if (stage_valid && stage_beat == 3'd7) begin
      head_emax  <= merged_max;
      head_index <= stage_head;
    end
  end

  // Head buffer, one clock gate a beat
  logic [127:0] head_buffer [8];

  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic         slot_enable;
    logic         slot_clk;
    logic [127:0] slot_data;

    assign slot_enable = stage_valid && (stage_beat == 3'(s));

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= stage_data;
    end

    assign head_buffer[s] = slot_data;
  end

  // Read-back sequence
  logic       read_active;
  logic [2:0] read_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_beat   <= '0;
    end else if (stage_valid && stage_beat == 3'd7) begin
      read_active <= 1'b1;
      read_beat   <= '0;
    end else if (read_active) begin
      read_beat <= read_beat + 3'd1;
      if (read_beat == 3'd7) begin
        read_active <= 1'b0;
      end
    end
  end

  // Shift by emax - e
  logic [127:0] read_data;
  logic [7:0]   shifted [8];
  logic [7:0]   sign_bits;

  assign read_data = head_buffer[read_beat];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [7:0] exponent;
      logic [7:0] mantissa;
      logic [7:0] distance;
      exponent = read_data[16*i+7 +: 8];
      mantissa = (exponent == 8'd0) ? 8'd0 : {1'b1, read_data[16*i +: 7]};
      distance = head_emax - exponent;
      if (distance >= 8'd8) begin
        shifted[i] = 8'd0;
      end else begin
        shifted[i] = mantissa >> distance[2:0];
      end
      sign_bits[i] = read_data[16*i+15];
    end
  end

  logic [7:0] shift_stage [8];
  logic [7:0] shift_sign;
  logic       shift_valid;
  logic [2:0] shift_pair;
  logic [2:0] shift_head;
  logic [7:0] shift_emax;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      shift_stage[i] <= shifted[i];
    end
    shift_sign <= sign_bits;
    shift_pair <= read_beat;
    shift_head <= head_index;
    shift_emax <= head_emax;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= read_active;
    end
  end

  // Round half up, clamp and sign
  logic [7:0] quantized [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic [7:0] magnitude;
      magnitude = {1'b0, shift_stage[i][7:1]} + {7'd0, shift_stage[i][0]};
      if (magnitude > 8'd127) begin
        magnitude = 8'd127;
      end
      quantized[i] = shift_sign[i] ? -magnitude : magnitude;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      quant_q[8*i +: 8] <= quantized[i];
    end
    quant_pair <= shift_pair;
    quant_head <= shift_head;
    quant_emax <= shift_emax;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quant_valid <= 1'b0;
    end else begin
      quant_valid <= shift_valid;
    end
  end

endmodule
