
  // inputs as the tile drives them, checked in every bench run by the probe
  always_comb begin
    if (!rst && !clear) begin
      if (score_valid)
        assume (write_count < key_count);
      if (key_token || key_last)
        assume (!total_known);
    end
  end
