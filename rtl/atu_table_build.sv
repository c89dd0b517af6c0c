// Subset-sum table builder and the table bus along the spine.
module atu_table_build
  import atu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          query_taken,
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

  logic signed [9:0] sum_02_next  [2];
  logic signed [9:0] sum_12_next  [2];
  logic signed [9:0] sum_012_next [2];
  logic signed [9:0] sum_all_next [2];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      sum_02_next[g]  = element[4*g] + element[4*g+2];
      sum_12_next[g]  = element[4*g+1] + element[4*g+2];
      sum_012_next[g] = pair_01[g] + element[4*g+2];
      sum_all_next[g] = pair_01[g] + pair_23[g];
    end
  end

  // The quantizer's outputs move from the first query beat of a head until a
  // few cycles after its last pair, so the sums stage is clocked in a window
  // from query_taken and quant_valid.
  logic sums_enable;
  logic sums_clk;

  atu_activity_window #(
    .DEPTH (8)
  ) u_sums_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (query_taken || quant_valid),
    .enable  (sums_enable)
  );

  atu_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (sums_enable),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    for (int g = 0; g < 2; g++) begin
      sum_single[g][0] <= element[4*g];
      sum_single[g][1] <= element[4*g+1];
      sum_single[g][2] <= element[4*g+2];
      sum_01[g]        <= pair_01[g];
      sum_02[g]        <= sum_02_next[g];
      sum_12[g]        <= sum_12_next[g];
      sum_012[g]       <= sum_012_next[g];
      sum_all[g]       <= sum_all_next[g];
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
  logic               source_clk;

  atu_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (sums_valid),
    .test_enable (scan_en),
    .gated_clk   (source_clk)
  );

  always_ff @(posedge source_clk) begin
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

  logic qsum_clk;

  atu_clock_gate u_qsum_gate (
    .clk         (clk),
    .enable      (head_pending),
    .test_enable (scan_en),
    .gated_clk   (qsum_clk)
  );

  always_ff @(posedge source_clk) begin
    if (sums_valid) begin
      source_head    <= sums_head;
      source_pair    <= sums_pair;
      source_entries <= entries;
      source_qexp    <= sums_emax;
    end
  end

  always_ff @(posedge qsum_clk) begin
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

  // A stage's payload changes only in the cycle after a write has reached
  // the stage before it, which that stage's write flags mark. The reset
  // opens every gate, so that the stages agree again after it.
  logic [1:0] near_enable;
  logic [1:0] far_enable;

  for (genvar d = 0; d < 2; d++) begin : g_stage
    logic near_clk;
    logic far_clk;

    assign near_enable[d] = source_we || source_head_we || !rst_n;
    assign far_enable[d]  = near_we[d] || near_head_we[d] || !rst_n;

    atu_clock_gate u_near_gate (
      .clk         (clk),
      .enable      (near_enable[d]),
      .test_enable (scan_en),
      .gated_clk   (near_clk)
    );

    atu_clock_gate u_far_gate (
      .clk         (clk),
      .enable      (far_enable[d]),
      .test_enable (scan_en),
      .gated_clk   (far_clk)
    );

    logic [2:0]   head_near;
    logic [2:0]   pair_near;
    logic [159:0] entries_near;
    logic [13:0]  qsum_near;
    logic [7:0]   qexp_near;
    logic [2:0]   head_far;
    logic [2:0]   pair_far;
    logic [159:0] entries_far;
    logic [13:0]  qsum_far;
    logic [7:0]   qexp_far;

    always_ff @(posedge near_clk) begin
      head_near    <= source_head;
      pair_near    <= source_pair;
      entries_near <= source_entries;
      qsum_near    <= source_qsum;
      qexp_near    <= source_qexp;
    end

    always_ff @(posedge far_clk) begin
      head_far    <= head_near;
      pair_far    <= pair_near;
      entries_far <= entries_near;
      qsum_far    <= qsum_near;
      qexp_far    <= qexp_near;
    end

    assign near_head[d]    = head_near;
    assign near_pair[d]    = pair_near;
    assign near_entries[d] = entries_near;
    assign near_qsum[d]    = qsum_near;
    assign near_qexp[d]    = qexp_near;
    assign far_head[d]     = head_far;
    assign far_pair[d]     = pair_far;
    assign far_entries[d]  = entries_far;
    assign far_qsum[d]     = qsum_far;
    assign far_qexp[d]     = qexp_far;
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

  // A closed gate must hold exactly what the ungated stage would load
  always_ff @(posedge clk) begin
    if (check_age == 5'd16 && !scan_en) begin
      if (!sums_enable) begin
        for (int g = 0; g < 2; g++) begin
          assert (sum_single[g][0] === element[4*g] && sum_single[g][1] === element[4*g+1] && sum_single[g][2] === element[4*g+2])
            else $error("table builder: element registers change with the gate closed");
          assert (sum_01[g] === pair_01[g] && sum_02[g] === sum_02_next[g] && sum_12[g] === sum_12_next[g])
            else $error("table builder: pair sums change with the gate closed");
          assert (sum_012[g] === sum_012_next[g] && sum_all[g] === sum_all_next[g])
            else $error("table builder: group sums change with the gate closed");
        end
        assert (sums_head === quant_head && sums_pair === quant_pair && sums_emax === quant_emax && sums_last === (quant_pair == 3'd7))
          else $error("table builder: head tags change with the gate closed");
      end
      for (int d = 0; d < 2; d++) begin
        if (!near_enable[d]) begin
          assert (near_head[d] === source_head && near_pair[d] === source_pair && near_entries[d] === source_entries
                  && near_qsum[d] === source_qsum && near_qexp[d] === source_qexp)
            else $error("table builder: near stage %0d changes with its gate closed", d);
        end
        if (!far_enable[d]) begin
          assert (far_head[d] === near_head[d] && far_pair[d] === near_pair[d] && far_entries[d] === near_entries[d]
                  && far_qsum[d] === near_qsum[d] && far_qexp[d] === near_qexp[d])
            else $error("table builder: far stage %0d changes with its gate closed", d);
        end
      end
    end
  end

endmodule
