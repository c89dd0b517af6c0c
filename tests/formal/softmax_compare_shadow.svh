
  // the mutant's compare pointer, maximum and reference, beside the design's
  logic                  mutant_valid;
  logic [COUNT_BITS-1:0] mutant_next;
  logic [COUNT_BITS-1:0] mutant_index;
  logic [SCORE_BITS-1:0] mutant_score;
  logic                  mutant_later;
  logic                  mutant_last;
  logic                  mutant_release;
  logic                  mutant_fire;
  logic                  mutant_load;
  logic                  mutant_reference_ready;
  logic [SCORE_BITS-1:0] mutant_maximum;
  logic                  mutant_maximum_valid;
  logic [SCORE_BITS-1:0] mutant_maximum_next;
  logic [REF_BITS-1:0]   mutant_reference_next;
  logic [REF_BITS-1:0]   mutant_reference;
  logic                  mutant_reference_taken;
  logic                  mutant_correction_start;

  assign mutant_later   = mutant_next != write_count;
  assign mutant_last    = mutant_index[3:0] == 4'd15 || (total_known && mutant_next == token_total);
  assign mutant_release = mutant_index[COUNT_BITS-1:4] == '0 || block_open || values_ended;

  always_comb begin
    mutant_fire = 1'b0;
    if (mutant_valid) begin
      if (mutant_last) begin
        mutant_fire = mutant_reference_ready && mutant_release;
      end else begin
        mutant_fire = mutant_later;
      end
    end
  end

  assign mutant_load = mutant_later && (!mutant_valid || mutant_fire);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      mutant_next  <= '0;
      mutant_valid <= 1'b0;
    end else if (mutant_load) begin
      mutant_next  <= mutant_next + 1'b1;
      mutant_valid <= 1'b1;
    end else if (mutant_fire) begin
      mutant_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mutant_load) begin
      mutant_index <= mutant_next;
      mutant_score <= fifo[mutant_next[PTR_BITS-1:0]];
    end
  end

  assign mutant_maximum_next = (!mutant_maximum_valid || $signed(mutant_score) > $signed(mutant_maximum)) ? mutant_score : mutant_maximum;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      mutant_maximum_valid   <= 1'b0;
      mutant_reference_ready <= 1'b0;
      mutant_reference_taken <= 1'b0;
    end else begin
      if (mutant_fire) begin
        mutant_maximum_valid <= 1'b1;
      end
      mutant_reference_ready <= mutant_valid && !mutant_fire && !mutant_load;
      if (mutant_fire && mutant_last) begin
        mutant_reference_taken <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mutant_fire) begin
      mutant_maximum <= mutant_maximum_next;
    end
    mutant_reference_next <= ceiling(mutant_maximum_next);
    if (mutant_fire && mutant_last) begin
      mutant_reference <= mutant_reference_next;
    end
  end

  assign mutant_correction_start = mutant_fire && mutant_last && block_open;

  // Outputs that the compare pointer drives agree in every cycle. The
  // others (score_ready_next, head_fraction, head_ceiling) do not read it.
  logic hold;

  assign hold = mutant_valid && !compare_valid;

  always_comb begin
    assert (reference_next == mutant_reference_next);
    assert (reference == mutant_reference);
    assert (reference_taken == mutant_reference_taken);
    assert (correction_start == mutant_correction_start);

    // lemmas: the design's compare fires while the mutant still holds a
    // score that is not the last of its block, and both load the next
    // score together
    assert (mutant_next == compare_next);
    assert (mutant_index == compare_index);
    assert (mutant_score == compare_score);
    assert (!compare_valid || mutant_valid);
    if (hold) begin
      assert (!mutant_last && total_known);
      assert (maximum_valid && maximum == mutant_maximum_next);
    end else begin
      assert (maximum_valid == mutant_maximum_valid);
      assert (!maximum_valid || maximum == mutant_maximum);
      assert (reference_ready == mutant_reference_ready);
    end
  end
