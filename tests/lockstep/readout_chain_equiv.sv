// Frozen and working readout chains under the readout timing of the top
module readout_chain_equiv (
  input logic         clk,
  input logic         rst_n,
  input logic         scan_en,
  input logic         read_issue,
  input logic [7:0]   tile_select,
  input logic [255:0] tile_data [8]
);

  logic [255:0] word_frozen;
  logic [255:0] word_working;

  frozen_atu_readout_chain u_frozen (
    .word (word_frozen),
    .*
  );

  working_atu_readout_chain u_working (
    .word (word_working),
    .*
  );

  // A tile drives nonzero data only from its rd_data register, three cycles
  // after read_issue for tiles 0, 1, 6 and 7 and four for tiles 2 to 5,
  // whose requests pass one more spine register. The lockstep harness
  // checks the same rule on the whole top in every run.
  logic [3:0] issue_history = '0;

  always_ff @(posedge clk) begin
    issue_history <= {issue_history[2:0], read_issue};
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      if ((t >= 2 && t <= 5) ? !issue_history[3] : !issue_history[2])
        assume (tile_data[t] == '0);
    end
  end

  // A tile's select flop in the spine is set one cycle after read_issue
  // (two for tiles 2 to 5), and the tile's data follows it by two cycles.
  logic [7:0] select_once = '0;
  logic [7:0] select_twice = '0;

  always_ff @(posedge clk) begin
    select_once  <= tile_select;
    select_twice <= select_once;
  end

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      if (tile_select[t])
        assume ((t >= 2 && t <= 5) ? issue_history[1] : issue_history[0]);
      if (!select_twice[t])
        assume (tile_data[t] == '0);
    end
  end

  // Same register states, which is what the clock gates must keep; the
  // equal word follows. With +define+UNIT_EQUIV_PORTS_ONLY only the word is
  // asserted.
  always_comb begin
    assert (word_frozen == word_working);
`ifndef UNIT_EQUIV_PORTS_ONLY
    for (int t = 0; t < 8; t++) begin
      assert (u_frozen.pin_data[t] == u_working.pin_data[t]);
    end
    assert (u_frozen.north_far == u_working.north_far);
    assert (u_frozen.north_near == u_working.north_near);
    assert (u_frozen.south_near == u_working.south_near);
    assert (u_frozen.south_far == u_working.south_far);
    assert (u_frozen.middle == u_working.middle);
`endif
  end

endmodule
