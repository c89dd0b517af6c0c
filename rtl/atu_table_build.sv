// Subset-sum table builder and the table bus along the spine.
module atu_table_build
  import atu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          quant_valid,
  input  logic [2:0]    quant_head,
  input  logic [2:0]    quant_pair,
  input  logic [7:0]    quant_emax,
  input  logic [63:0]   quant_q,

  output logic          tables_done,

  // Bus taps: index 0 serves tiles 0 and 1, index 3 tiles 6 and 7
  output logic          bus_we       [4],
  output logic          bus_head_we  [4],
  output logic [2:0]    bus_head     [4],
  output logic [2:0]    bus_pair     [4],
  output logic [159:0]  bus_entries  [4],
  output logic [13:0]   bus_qsum     [4],
  output logic [7:0]    bus_qexp     [4]
);

  // Partial subset sums
  logic signed [9:0] element [8];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      element[i] = 10'(signed'(quant_q[8*i +: 8]));
    end
  end

  logic signed [9:0] sum_single [2][3];
  logic signed [9:0] sum_01     [2];
  logic signed [9:0] sum_02     [2];
  logic signed [9:0] sum_12     [2];
  logic signed [9:0] sum_012    [2];
  logic signed [9:0] sum_all    [2];
  logic              sums_valid;
  logic              sums_last;
  logic [2:0]        sums_head;
  logic [2:0]        sums_pair;
  logic [7:0]        sums_emax;

  // Pair sums first, so that no sum is a chain of more than two adders
  logic signed [9:0] pair_01 [2];
  logic signed [9:0] pair_23 [2];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      pair_01[g] = element[4*g] + element[4*g+1];
      pair_23[g] = element[4*g+2] + element[4*g+3];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      sum_single[g][0] <= element[4*g];
      sum_single[g][1] <= element[4*g+1];
      sum_single[g][2] <= element[4*g+2];
      sum_01[g]        <= pair_01[g];
      sum_02[g]        <= element[4*g] + element[4*g+2];
      sum_12[g]        <= element[4*g+1] + element[4*g+2];
      sum_012[g]       <= pair_01[g] + element[4*g+2];
      sum_all[g]       <= pair_01[g] + pair_23[g];
    end
    sums_head <= quant_head;
    sums_pair <= quant_pair;
    sums_emax <= quant_emax;
    sums_last <= (quant_pair == 3'd7);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= quant_valid;
    end
  end

  // Mirrored entries: T(b) = 2 * (sum of the q with b_i set) - (sum of all four)
  logic signed [9:0]  subset [2][8];
  logic        [159:0] entries;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      subset[g][0] = 10'sd0;
      subset[g][1] = sum_single[g][0];
      subset[g][2] = sum_single[g][1];
      subset[g][3] = sum_01[g];
      subset[g][4] = sum_single[g][2];
      subset[g][5] = sum_02[g];
      subset[g][6] = sum_12[g];
      subset[g][7] = sum_012[g];
      for (int b = 0; b < 8; b++) begin
        entries[80*g + 10*b +: 10] = (subset[g][b] <<< 1) - sum_all[g];
      end
    end
  end

  // Element sum Q of the head, one running sum for each group of the pair,
  // so that each is a two-input add
  logic signed [13:0] qsum [2];

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      for (int g = 0; g < 2; g++) begin
        qsum[g] <= ((sums_pair == 3'd0) ? 14'sd0 : qsum[g]) + 14'(sum_all[g]);
      end
    end
  end

  // Bus source
  logic         source_we;
  logic         source_head_we;
  logic [2:0]   source_head;
  logic [2:0]   source_pair;
  logic [159:0] source_entries;
  logic [13:0]  source_qsum;
  logic [7:0]   source_qexp;
  logic         head_pending;

  // The head write goes out in the cycle after the head's last pair. The
  // query port leaves a gap after every eighth beat, so that cycle is free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_we      <= 1'b0;
      source_head_we <= 1'b0;
      head_pending   <= 1'b0;
      tables_done    <= 1'b0;
    end else begin
      source_we      <= sums_valid;
      source_head_we <= head_pending;
      head_pending   <= sums_valid && sums_last;
      tables_done    <= head_pending && (source_head == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (sums_valid) begin
      source_head    <= sums_head;
      source_pair    <= sums_pair;
      source_entries <= entries;
      source_qexp    <= sums_emax;
    end
    if (head_pending) begin
      source_qsum <= qsum[0] + qsum[1];
    end
  end

  // Spine stages, one every two tiles from the middle outwards
  logic         near_we      [2];
  logic         near_head_we [2];
  logic [2:0]   near_head    [2];
  logic [2:0]   near_pair    [2];
  logic [159:0] near_entries [2];
  logic [13:0]  near_qsum    [2];
  logic [7:0]   near_qexp    [2];
  logic         far_we       [2];
  logic         far_head_we  [2];
  logic [2:0]   far_head     [2];
  logic [2:0]   far_pair     [2];
  logic [159:0] far_entries  [2];
  logic [13:0]  far_qsum     [2];
  logic [7:0]   far_qexp     [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int d = 0; d < 2; d++) begin
        near_we[d]      <= 1'b0;
        near_head_we[d] <= 1'b0;
        far_we[d]       <= 1'b0;
        far_head_we[d]  <= 1'b0;
      end
    end else begin
      for (int d = 0; d < 2; d++) begin
        near_we[d]      <= source_we;
        near_head_we[d] <= source_head_we;
        far_we[d]       <= near_we[d];
        far_head_we[d]  <= near_head_we[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      near_head[d]    <= source_head;
      near_pair[d]    <= source_pair;
      near_entries[d] <= source_entries;
      near_qsum[d]    <= source_qsum;
      near_qexp[d]    <= source_qexp;
      far_head[d]     <= near_head[d];
      far_pair[d]     <= near_pair[d];
      far_entries[d]  <= near_entries[d];
      far_qsum[d]     <= near_qsum[d];
      far_qexp[d]     <= near_qexp[d];
    end
  end

  // Taps: north far, north near, south near, south far
  assign bus_we[0]      = far_we[0];
  assign bus_head_we[0] = far_head_we[0];
  assign bus_head[0]    = far_head[0];
  assign bus_pair[0]    = far_pair[0];
  assign bus_entries[0] = far_entries[0];
  assign bus_qsum[0]    = far_qsum[0];
  assign bus_qexp[0]    = far_qexp[0];

  assign bus_we[1]      = near_we[0];
  assign bus_head_we[1] = near_head_we[0];
  assign bus_head[1]    = near_head[0];
  assign bus_pair[1]    = near_pair[0];
  assign bus_entries[1] = near_entries[0];
  assign bus_qsum[1]    = near_qsum[0];
  assign bus_qexp[1]    = near_qexp[0];

  assign bus_we[2]      = near_we[1];
  assign bus_head_we[2] = near_head_we[1];
  assign bus_head[2]    = near_head[1];
  assign bus_pair[2]    = near_pair[1];
  assign bus_entries[2] = near_entries[1];
  assign bus_qsum[2]    = near_qsum[1];
  assign bus_qexp[2]    = near_qexp[1];

  assign bus_we[3]      = far_we[1];
  assign bus_head_we[3] = far_head_we[1];
  assign bus_head[3]    = far_head[1];
  assign bus_pair[3]    = far_pair[1];
  assign bus_entries[3] = far_entries[1];
  assign bus_qsum[3]    = far_qsum[1];
  assign bus_qexp[3]    = far_qexp[1];

endmodule
