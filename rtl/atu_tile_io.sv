// Boundary registers of the tile and the readout drive.
module atu_tile_io
  import atu_pkg::*;
(
  input  logic         clk,
  input  logic         scan_en,

  // pins
  input  logic         rst_n,
  input  logic         job_start,
  input  logic         key_valid,
  input  logic         key_beat,
  input  logic         key_end,
  input  logic [127:0] key_data,
  input  logic [15:0]  key_scale,
  input  logic         val_valid,
  input  logic         val_beat,
  input  logic         val_end,
  input  logic [127:0] val_data,
  input  logic [15:0]  val_scale,
  input  logic         tbl_we,
  input  logic [2:0]   tbl_pair,
  input  logic [159:0] tbl_entries,
  input  logic         tbl_head_we,
  input  logic [13:0]  tbl_qsum,
  input  logic [7:0]   tbl_qexp,
  input  logic         rd_sel,
  input  logic [3:0]   rd_addr,
  output logic [255:0] rd_data,
  output logic         busy,
  output logic         score_ready,

  // registered copies
  output logic         rst,
  output logic         job_start_q,
  output logic         key_valid_q,
  output logic         key_beat_q,
  output logic         key_end_q,
  output logic [127:0] key_data_q,
  output logic [15:0]  key_scale_q,
  output logic         val_valid_q,
  output logic         val_beat_q,
  output logic         val_end_q,
  output logic [127:0] val_data_q,
  output logic [15:0]  val_scale_q,
  output logic         tbl_we_q,
  output logic [2:0]   tbl_pair_q,
  output logic [159:0] tbl_entries_q,
  output logic         tbl_head_we_q,
  output logic [13:0]  tbl_qsum_q,
  output logic [7:0]   tbl_qexp_q,

  // readout sources and status
  input  logic [HEAD_SIZE*ACC_BITS-1:0] acc_flat,
  input  logic [SUM_BITS-1:0]           sum,
  input  logic [VEXP_BITS-1:0]          value_exp,
  input  logic                          busy_next,
  input  logic                          score_ready_next
);

  logic       rst_n_q;
  logic       rd_sel_q;
  logic [3:0] rd_addr_q;
  logic [255:0] rd_word;

  // reset pin register
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = !rst_n_q;

  // control inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      job_start_q   <= 1'b0;
      key_valid_q   <= 1'b0;
      key_end_q     <= 1'b0;
      val_valid_q   <= 1'b0;
      val_end_q     <= 1'b0;
      tbl_we_q      <= 1'b0;
      tbl_head_we_q <= 1'b0;
      rd_sel_q      <= 1'b0;
    end else begin
      job_start_q   <= job_start;
      key_valid_q   <= key_valid;
      key_end_q     <= key_end;
      val_valid_q   <= val_valid;
      val_end_q     <= val_end;
      tbl_we_q      <= tbl_we;
      tbl_head_we_q <= tbl_head_we;
      rd_sel_q      <= rd_sel;
    end
  end

  // data inputs
  always_ff @(posedge clk) begin
    key_beat_q    <= key_beat;
    key_data_q    <= key_data;
    key_scale_q   <= key_scale;
    val_beat_q    <= val_beat;
    val_data_q    <= val_data;
    val_scale_q   <= val_scale;
    rd_addr_q     <= rd_addr;
  end

  // Table inputs. The table reads them only in the cycle after one of its
  // write flags, so the gate opens on the flags at the pins.
  logic table_enable;
  logic table_clk;

  assign table_enable = tbl_we || tbl_head_we;

  // Two gates on one enable, each with about 90 flops, so that each gate's
  // clock tree stays two levels deep
  logic table_high_clk;

  atu_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  atu_clock_gate u_table_high_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (scan_en),
    .gated_clk   (table_high_clk)
  );

  always_ff @(posedge table_clk) begin
    tbl_pair_q          <= tbl_pair;
    tbl_entries_q[79:0] <= tbl_entries[79:0];
    tbl_qsum_q          <= tbl_qsum;
  end

  always_ff @(posedge table_high_clk) begin
    tbl_entries_q[159:80] <= tbl_entries[159:80];
    tbl_qexp_q            <= tbl_qexp;
  end

  // readout select
  always_comb begin
    rd_word = '0;
    if (rd_sel_q) begin
      if (rd_addr_q[3]) begin
        if (rd_addr_q[2:0] == 3'd0) begin
          rd_word[SUM_BITS-1:0]                  = sum;
          rd_word[SUM_BITS+VEXP_BITS-1:SUM_BITS] = value_exp;
        end
      end else begin
        rd_word = acc_flat[rd_addr_q[2:0]*256 +: 256];
      end
    end
  end

  // Readout register. It loads zeros while the tile is not selected, so its
  // gate opens only while the tile is selected, in the cycle after (to load
  // the zeros back) and in reset.
  logic rd_was_selected;
  logic readout_enable;
  logic readout_clk;

  always_ff @(posedge clk) begin
    rd_was_selected <= rd_sel_q;
  end

  assign readout_enable = rd_sel_q || rd_was_selected || rst;

  // Two gates on one enable, 128 flops each, for a clock tree two levels
  // deep below each
  logic readout_high_clk;

  atu_clock_gate u_readout_gate (
    .clk         (clk),
    .enable      (readout_enable),
    .test_enable (scan_en),
    .gated_clk   (readout_clk)
  );

  atu_clock_gate u_readout_high_gate (
    .clk         (clk),
    .enable      (readout_enable),
    .test_enable (scan_en),
    .gated_clk   (readout_high_clk)
  );

  always_ff @(posedge readout_clk) begin
    rd_data[127:0] <= rd_word[127:0];
  end

  always_ff @(posedge readout_high_clk) begin
    rd_data[255:128] <= rd_word[255:128];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      score_ready <= 1'b0;
    end else begin
      busy        <= busy_next;
      score_ready <= score_ready_next;
    end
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

  // What the table inputs held before they were gated (simulation only)
  logic [184:0] table_bus_last;

  always_ff @(posedge clk) begin
    table_bus_last <= {tbl_pair, tbl_entries, tbl_qsum, tbl_qexp};
  end

  // A closed readout gate must hold exactly what the ungated register would
  // load, and the table must see the bus of the cycle of its write flag.
  always_ff @(posedge clk) begin
    if (check_age == 5'd16 && !scan_en) begin
      if (!readout_enable) begin
        assert (rd_data === rd_word)
          else $error("tile io: readout register changes with its gate closed");
      end
      if (!rst && (tbl_we_q || tbl_head_we_q)) begin
        assert ({tbl_pair_q, tbl_entries_q, tbl_qsum_q, tbl_qexp_q} === table_bus_last)
          else $error("tile io: table write without the bus of its flag's cycle");
      end
    end
  end

endmodule
