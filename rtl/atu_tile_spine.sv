// Spine registers beside one tile: control, table write and status pins.
module atu_tile_spine #(
  parameter logic [2:0] TILE_INDEX = 3'd0
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // from the sequencer
  input  logic          job_start_in,
  input  logic          key_valid_in,
  input  logic          key_beat_in,
  input  logic          key_end_in,
  input  logic          val_valid_in,
  input  logic          val_beat_in,
  input  logic          val_end_in,
  input  logic          rd_sel_in,
  input  logic [3:0]    rd_addr_in,

  // from the table bus
  input  logic          bus_we,
  input  logic          bus_head_we,
  input  logic [2:0]    bus_head,
  input  logic [2:0]    bus_pair,
  input  logic [159:0]  bus_entries,
  input  logic [13:0]   bus_qsum,
  input  logic [7:0]    bus_qexp,

  // tile pins
  output logic          tile_rst_n,
  output logic          job_start,
  output logic          key_valid,
  output logic          key_beat,
  output logic          key_end,
  output logic          val_valid,
  output logic          val_beat,
  output logic          val_end,
  output logic          tbl_we,
  output logic [2:0]    tbl_pair,
  output logic [159:0]  tbl_entries,
  output logic          tbl_head_we,
  output logic [13:0]   tbl_qsum,
  output logic [7:0]    tbl_qexp,
  output logic          rd_sel,
  output logic [3:0]    rd_addr,
  input  logic          tile_busy,
  input  logic          tile_score_ready,

  // to the sequencer
  output logic          busy,
  output logic          score_ready
);

  always_ff @(posedge clk) begin
    tile_rst_n <= rst_n;
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_start   <= 1'b0;
      key_valid   <= 1'b0;
      key_end     <= 1'b0;
      val_valid   <= 1'b0;
      val_end     <= 1'b0;
      rd_sel      <= 1'b0;
      tbl_we      <= 1'b0;
      tbl_head_we <= 1'b0;
      busy        <= 1'b0;
      score_ready <= 1'b0;
    end else begin
      job_start   <= job_start_in;
      key_valid   <= key_valid_in;
      key_end     <= key_end_in;
      val_valid   <= val_valid_in;
      val_end     <= val_end_in;
      rd_sel      <= rd_sel_in;
      tbl_we      <= bus_we && (bus_head == TILE_INDEX);
      tbl_head_we <= bus_head_we && (bus_head == TILE_INDEX);
      busy        <= tile_busy;
      score_ready <= tile_score_ready;
    end
  end

  // Payload
  always_ff @(posedge clk) begin
    key_beat <= key_beat_in;
    val_beat <= val_beat_in;
    rd_addr  <= rd_addr_in;
  end

  // The table bus holds still except in the cycle after a write reaches the
  // tap, which its write flags mark. The reset opens the gate, so that the
  // payload agrees with the bus again after it.
  logic table_enable;
  logic table_clk;

  assign table_enable = bus_we || bus_head_we || !rst_n;

  atu_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    tbl_pair    <= bus_pair;
    tbl_entries <= bus_entries;
    tbl_qsum    <= bus_qsum;
    tbl_qexp    <= bus_qexp;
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

  // A closed gate must hold exactly what the ungated payload would load
  always_ff @(posedge clk) begin
    if (check_age == 5'd16 && !scan_en && !table_enable) begin
      assert (tbl_pair === bus_pair && tbl_entries === bus_entries && tbl_qsum === bus_qsum && tbl_qexp === bus_qexp)
        else $error("tile spine %0d: table payload changes with its gate closed", TILE_INDEX);
    end
  end

endmodule
