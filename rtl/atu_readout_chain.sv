// Readout OR chain along the spine. Tiles 0-1 and 6-7 pass one more stage
// here than tiles 2-5, whose requests take one more stage on the way out,
// so every tile's word reaches the normalizer the same number of cycles
// after its request. The combined word passes one more register on its way
// to the normalizer.
//
// Outside a readout every stage holds zeros, since a tile drives rd_data low
// unless it was selected. Each stage is clocked only in a window around the
// requests that can reach it, long enough to load the data and then the
// zeros behind it, so its contents are those of an ungated chain.
module atu_readout_chain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_issue,
  input  logic [7:0]   tile_select,
  input  logic [255:0] tile_data [8],
  output logic [255:0] word
);

  logic [255:0] pin_data [8];
  logic [255:0] north_far;
  logic [255:0] north_near;
  logic [255:0] south_near;
  logic [255:0] south_far;
  logic [255:0] middle;

  // Pin registers beside each tile. A tile's select register leads its
  // rd_data by two cycles.
  logic [7:0] pin_enable;

  for (genvar t = 0; t < 8; t++) begin : g_pin
    logic pin_clk;

    atu_activity_window #(
      .DEPTH (4)
    ) u_window (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .start   (tile_select[t]),
      .enable  (pin_enable[t])
    );

    atu_clock_gate u_gate (
      .clk         (clk),
      .enable      (pin_enable[t]),
      .test_enable (scan_en),
      .gated_clk   (pin_clk)
    );

    logic [255:0] data;

    always_ff @(posedge pin_clk) begin
      data <= tile_data[t];
    end

    assign pin_data[t] = data;
  end

  // Far pair stages beside their two tiles
  logic north_far_enable;
  logic south_far_enable;
  logic north_far_clk;
  logic south_far_clk;

  atu_activity_window #(
    .DEPTH (5)
  ) u_north_far_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (tile_select[0] || tile_select[1]),
    .enable  (north_far_enable)
  );

  atu_activity_window #(
    .DEPTH (5)
  ) u_south_far_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (tile_select[6] || tile_select[7]),
    .enable  (south_far_enable)
  );

  atu_clock_gate u_north_far_gate (
    .clk         (clk),
    .enable      (north_far_enable),
    .test_enable (scan_en),
    .gated_clk   (north_far_clk)
  );

  atu_clock_gate u_south_far_gate (
    .clk         (clk),
    .enable      (south_far_enable),
    .test_enable (scan_en),
    .gated_clk   (south_far_clk)
  );

  always_ff @(posedge north_far_clk) begin
    north_far <= pin_data[0] | pin_data[1];
  end

  always_ff @(posedge south_far_clk) begin
    south_far <= pin_data[6] | pin_data[7];
  end

  // Near pair stages, middle and word, from the request itself. The word
  // arrives READ_LATENCY + 1 cycles after read_issue, and the zeros one
  // cycle later.
  logic inner_enable;
  logic north_near_clk;
  logic south_near_clk;
  logic middle_clk;
  logic word_clk;

  atu_activity_window #(
    .DEPTH (atu_pkg::READ_LATENCY + 2)
  ) u_inner_window (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .start   (read_issue),
    .enable  (inner_enable)
  );

  atu_clock_gate u_north_near_gate (
    .clk         (clk),
    .enable      (inner_enable),
    .test_enable (scan_en),
    .gated_clk   (north_near_clk)
  );

  atu_clock_gate u_south_near_gate (
    .clk         (clk),
    .enable      (inner_enable),
    .test_enable (scan_en),
    .gated_clk   (south_near_clk)
  );

  atu_clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (inner_enable),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  atu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (inner_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge north_near_clk) begin
    north_near <= north_far | pin_data[2] | pin_data[3];
  end

  always_ff @(posedge south_near_clk) begin
    south_near <= south_far | pin_data[4] | pin_data[5];
  end

  always_ff @(posedge middle_clk) begin
    middle <= north_near | south_near;
  end

  always_ff @(posedge word_clk) begin
    word <= middle;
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

  // A closed gate must hold exactly what the ungated stage would load
  always_ff @(posedge clk) begin
    if (check_age == 5'd16 && !scan_en) begin
      for (int t = 0; t < 8; t++) begin
        if (!pin_enable[t]) begin
          assert (pin_data[t] === tile_data[t])
            else $error("readout chain: pin register %0d changes with its gate closed", t);
        end
      end
      if (!north_far_enable) begin
        assert (north_far === (pin_data[0] | pin_data[1]))
          else $error("readout chain: north far stage changes with its gate closed");
      end
      if (!south_far_enable) begin
        assert (south_far === (pin_data[6] | pin_data[7]))
          else $error("readout chain: south far stage changes with its gate closed");
      end
      if (!inner_enable) begin
        assert (north_near === (north_far | pin_data[2] | pin_data[3]))
          else $error("readout chain: north near stage changes with its gate closed");
        assert (south_near === (south_far | pin_data[4] | pin_data[5]))
          else $error("readout chain: south near stage changes with its gate closed");
        assert (middle === (north_near | south_near))
          else $error("readout chain: middle stage changes with its gate closed");
        assert (word === middle)
          else $error("readout chain: word register changes with its gate closed");
      end
    end
  end

endmodule
