// Tile of one head: subset-sum table, key lanes, score scale, softmax and the
// value accumulators, with every pin registered in atu_tile_io. Key tokens go
// to the lanes in strict rotation and their scores leave in token order.
//
// Timing, in clock edges from the edge that captures a beat at the pins: a
// key token's score enters the FIFO 18 edges after its beat 0 (at full rate),
// a value beat 0 reaches the sum after 2 edges and a beat the accumulators
// after 5. The first value beat of block b fires the held compare of the
// block's last score in the cycle after its capture, and the correction lands
// on the sum, the low half and the high half 1, 3 and 4 cycles after that
// compare. A value beat of block b may reach the pins in the cycle after the
// score_ready pulse for b: its score has then been prefetched and the
// reference of the waiting compare is ready, with no cycle to spare.
module atu_tile
  import atu_pkg::*;
#(
  parameter int LANES = TILE_LANES
) (
  input  logic         clk,
  input  logic         rst_n,

  // job control
  input  logic         job_start,

  // key slice
  input  logic         key_valid,
  input  logic         key_beat,
  input  logic         key_end,
  input  logic [127:0] key_data,
  input  logic [15:0]  key_scale,

  // value slice
  input  logic         val_valid,
  input  logic         val_beat,
  input  logic         val_end,
  input  logic [127:0] val_data,
  input  logic [15:0]  val_scale,

  // table write port
  input  logic         tbl_we,
  input  logic [2:0]   tbl_pair,
  input  logic [159:0] tbl_entries,
  input  logic         tbl_head_we,
  input  logic [13:0]  tbl_qsum,
  input  logic [7:0]   tbl_qexp,

  // readout
  input  logic         rd_sel,
  input  logic [3:0]   rd_addr,
  output logic [255:0] rd_data,

  // status
  output logic         busy,
  output logic         score_ready,

  // scan
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         rst;
  logic         job_start_q;
  logic         key_valid_q;
  logic         key_beat_q;
  logic         key_end_q;
  logic [127:0] key_data_q;
  logic [15:0]  key_scale_q;
  logic         val_valid_q;
  logic         val_beat_q;
  logic         val_end_q;
  logic [127:0] val_data_q;
  logic [15:0]  val_scale_q;
  logic         tbl_we_q;
  logic [2:0]   tbl_pair_q;
  logic [159:0] tbl_entries_q;
  logic         tbl_head_we_q;
  logic [13:0]  tbl_qsum_q;
  logic [7:0]   tbl_qexp_q;

  logic [HEAD_SIZE*ACC_BITS-1:0] acc_flat;
  logic [SUM_BITS-1:0]           sum;
  logic [VEXP_BITS-1:0]          value_exp;
  logic                          busy_next;
  logic                          score_ready_next;

  atu_tile_io u_io (
    .clk              (clk),
    .scan_en          (scan_en),
    .rst_n            (rst_n),
    .job_start        (job_start),
    .key_valid        (key_valid),
    .key_beat         (key_beat),
    .key_end          (key_end),
    .key_data         (key_data),
    .key_scale        (key_scale),
    .val_valid        (val_valid),
    .val_beat         (val_beat),
    .val_end          (val_end),
    .val_data         (val_data),
    .val_scale        (val_scale),
    .tbl_we           (tbl_we),
    .tbl_pair         (tbl_pair),
    .tbl_entries      (tbl_entries),
    .tbl_head_we      (tbl_head_we),
    .tbl_qsum         (tbl_qsum),
    .tbl_qexp         (tbl_qexp),
    .rd_sel           (rd_sel),
    .rd_addr          (rd_addr),
    .rd_data          (rd_data),
    .busy             (busy),
    .score_ready      (score_ready),
    .rst              (rst),
    .job_start_q      (job_start_q),
    .key_valid_q      (key_valid_q),
    .key_beat_q       (key_beat_q),
    .key_end_q        (key_end_q),
    .key_data_q       (key_data_q),
    .key_scale_q      (key_scale_q),
    .val_valid_q      (val_valid_q),
    .val_beat_q       (val_beat_q),
    .val_end_q        (val_end_q),
    .val_data_q       (val_data_q),
    .val_scale_q      (val_scale_q),
    .tbl_we_q         (tbl_we_q),
    .tbl_pair_q       (tbl_pair_q),
    .tbl_entries_q    (tbl_entries_q),
    .tbl_head_we_q    (tbl_head_we_q),
    .tbl_qsum_q       (tbl_qsum_q),
    .tbl_qexp_q       (tbl_qexp_q),
    .acc_flat         (acc_flat),
    .sum              (sum),
    .value_exp        (value_exp),
    .busy_next        (busy_next),
    .score_ready_next (score_ready_next)
  );

  // Chains are stitched in layout.
  assign scan_out = '0;

  // subset-sum table
  logic [GROUPS*ENTRIES*ENTRY_BITS-1:0] entries;
  logic [QSUM_BITS-1:0]                qsum;
  logic [7:0]                          qexp;

  atu_subset_table u_table (
    .clk         (clk),
    .scan_en     (scan_en),
    .tbl_we      (tbl_we_q),
    .tbl_pair    (tbl_pair_q),
    .tbl_entries (tbl_entries_q),
    .tbl_head_we (tbl_head_we_q),
    .tbl_qsum    (tbl_qsum_q),
    .tbl_qexp    (tbl_qexp_q),
    .entries     (entries),
    .qsum        (qsum),
    .qexp        (qexp)
  );

  // key beats go to the lanes in strict rotation
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic [LANE_BITS-1:0] lane_pointer;
  logic                 key_token;
  logic                 key_low;

  assign key_low   = key_valid_q && !key_beat_q && !key_end_q;
  assign key_token = key_valid_q && key_beat_q;

  always_ff @(posedge clk) begin
    if (rst || job_start_q) begin
      lane_pointer <= '0;
    end else if (key_token) begin
      lane_pointer <= (lane_pointer == LANE_BITS'(LANES - 1)) ? '0 : lane_pointer + 1'b1;
    end
  end

  logic [LANES-1:0]                          lane_done;
  logic [LANES-1:0][LANE_ACC_BITS-1:0]       lane_sum;
  logic [LANES-1:0][15:0]                    lane_scale;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    atu_key_lane u_lane (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .clear      (job_start_q),
      .write_low  (key_low && lane_pointer == LANE_BITS'(l)),
      .write_high (key_token && lane_pointer == LANE_BITS'(l)),
      .beat_data  (key_data_q),
      .beat_scale (key_scale_q),
      .entries    (entries),
      .done       (lane_done[l]),
      .x_sum      (lane_sum[l]),
      .key_scale  (lane_scale[l])
    );
  end

  // Lanes finish in token order, at most one a cycle.
  logic [LANE_ACC_BITS-1:0] done_sum;
  logic [15:0]              done_scale;

  always_comb begin
    done_sum   = '0;
    done_scale = '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_done[l]) begin
        done_sum   = done_sum | lane_sum[l];
        done_scale = done_scale | lane_scale[l];
      end
    end
  end

  // score scale
  logic                  score_valid;
  logic [SCORE_BITS-1:0] score;

  atu_score_scale u_scale (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (job_start_q),
    .in_valid  (|lane_done),
    .x_sum     (done_sum),
    .key_scale (done_scale),
    .qsum      (qsum),
    .qexp      (qexp),
    .out_valid (score_valid),
    .score     (score)
  );

  // softmax and value path
  logic                head_take;
  logic                block_open;
  logic                values_ended;
  logic [16:0]         head_fraction;
  logic [REF_BITS-1:0] head_ceiling;
  logic [REF_BITS-1:0] reference;
  logic [REF_BITS-1:0] reference_next;
  logic                reference_taken;
  logic                correction_start;

  atu_softmax u_softmax (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .clear            (job_start_q),
    .key_token        (key_token),
    .key_last         (key_end_q),
    .score_valid      (score_valid),
    .score            (score),
    .score_ready_next (score_ready_next),
    .head_take        (head_take),
    .block_open       (block_open),
    .values_ended     (values_ended),
    .head_fraction    (head_fraction),
    .head_ceiling     (head_ceiling),
    .reference        (reference),
    .reference_next   (reference_next),
    .reference_taken  (reference_taken),
    .correction_start (correction_start)
  );

  atu_value_accum u_value (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .clear            (job_start_q),
    .val_valid        (val_valid_q),
    .val_beat         (val_beat_q),
    .val_end          (val_end_q),
    .val_data         (val_data_q),
    .val_scale        (val_scale_q),
    .head_fraction    (head_fraction),
    .head_ceiling     (head_ceiling),
    .reference        (reference),
    .reference_next   (reference_next),
    .reference_taken  (reference_taken),
    .correction_start (correction_start),
    .head_take        (head_take),
    .block_open       (block_open),
    .values_ended     (values_ended),
    .acc_flat         (acc_flat),
    .sum              (sum),
    .value_exp        (value_exp),
    .busy_next        (busy_next)
  );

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

  // checks
  always_ff @(posedge clk) begin
    if (check_age == 5'd16 && !scan_en) begin
      if (!rst) begin
        assert ((lane_done & (lane_done - 1'b1)) == '0)
          else $error("tile: two lanes finished in one cycle");
      end
    end
  end

endmodule
