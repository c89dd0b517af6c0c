// Probes inside the tiles: power-virus duty and the mutant proofs' assumptions

module atu_virus_tile #(
  parameter int TILE = 0,
  parameter int LANES = 2,
  parameter int MAX_CYCLES = 25000
) (
  input logic             clk,
  input longint           cycle,
  input logic [LANES-1:0] active,
  input logic             rescale
);

  bit busy [LANES][MAX_CYCLES];
  int rescales = 0;

  always @(posedge clk) begin
    if (cycle < MAX_CYCLES)
      for (int l = 0; l < LANES; l++)
        busy[l][cycle] = (active[l] === 1'b1);
    if (rescale === 1'b1)
      rescales++;
  end

  // A lane is busy while it works on a bit plane, one plane a cycle and eight
  // a token. Its first plane comes a fixed FILL cycles after the first key
  // beat (two more for each lane before it), and from then on it must be busy
  // on every cycle until its last token is done, eight cycles for each token
  // it took. The lanes then stop less than one block of tokens before the
  // last value beat, because a block's values are taken only after its last
  // score.
  localparam int FILL = 4;
  localparam int TAIL = 16 * 8 / LANES;

  task automatic check_lanes(input longint first_key, input longint window_end, input int tokens,
                             output int passed);
    longint first_busy;
    longint last_busy;
    longint busy_count;
    longint span;
    longint window;
    passed = 1;
    window = window_end - first_key + 1;
    for (int l = 0; l < LANES; l++) begin
      first_busy = -1;
      last_busy = -1;
      busy_count = 0;
      for (longint c = first_key; c <= window_end && c < MAX_CYCLES; c++)
        if (busy[l][c]) begin
          if (first_busy < 0)
            first_busy = c;
          last_busy = c;
          busy_count++;
        end
      span = (first_busy < 0) ? 0 : last_busy - first_busy + 1;
      if (first_busy >= 0 && busy_count == span && busy_count == 8 * ((tokens - l + LANES - 1) / LANES)
          && first_busy - first_key <= FILL + 2 * l && window_end - last_busy <= TAIL) begin
        $display("PASS virus lanes tile %0d lane %0d: busy on %0d of %0d cycles of the window (%.2f%%), every cycle from %0d to %0d (fill %0d, tail %0d)",
                 TILE, l, busy_count, window, 100.0 * busy_count / window, first_busy, last_busy,
                 first_busy - first_key, window_end - last_busy);
      end else begin
        passed = 0;
        $display("FAIL virus lanes tile %0d lane %0d: busy on %0d of %0d cycles of the window (%.2f%%), %0d of %0d cycles from %0d to %0d (fill %0d, tail %0d)",
                 TILE, l, busy_count, window, 100.0 * busy_count / window, busy_count, span, first_busy, last_busy,
                 first_busy - first_key, window_end - last_busy);
      end
    end
  endtask

  task automatic check_rescales(input int tokens, output int passed);
    int blocks;
    blocks = (tokens + 15) / 16;
    passed = (rescales == blocks - 1);
    $display("%s virus rescales tile %0d: %0d rescales in %0d blocks (every block after the first must rescale)",
             passed ? "PASS" : "FAIL", TILE, rescales, blocks);
  endtask

endmodule

// Inputs that the mutant proofs assume of a tile and of its softmax, checked
// as assertions in every run
module atu_tile_inputs #(
  parameter int TILE = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        tbl_head_we,
  input logic        key_valid,
  input logic        softmax_rst,
  input logic        softmax_clear,
  input logic        score_valid,
  input logic [16:0] write_count,
  input logic [16:0] key_count,
  input logic        key_token,
  input logic        key_last,
  input logic        total_known
);

  logic reset_seen_n = 1'b0;
  logic head_pending = 1'b0;
  int key_while_pending = 0;
  int score_beyond_keys = 0;
  int key_after_end = 0;
  longint cycles = 0;

  always @(posedge clk) begin
    cycles++;
    if (head_pending && key_valid === 1'b1)
      key_while_pending++;
    if (softmax_rst === 1'b0 && softmax_clear === 1'b0) begin
      if (score_valid === 1'b1 && !(write_count < key_count))
        score_beyond_keys++;
      if ((key_token === 1'b1 || key_last === 1'b1) && total_known !== 1'b0)
        key_after_end++;
    end
    reset_seen_n <= (rst_n === 1'b1);
    if (!reset_seen_n)
      head_pending <= 1'b1;
    else if (tbl_head_we === 1'b1)
      head_pending <= 1'b0;
  end

  final begin
    if (key_while_pending == 0 && score_beyond_keys == 0 && key_after_end == 0)
      $display("PASS tile inputs %0d: over %0d cycles no key beat before the head is written after a reset, no score beyond the key count, no key token or key end after the key end",
               TILE, cycles);
    else
      $display("FAIL tile inputs %0d: %0d key beats before the head is written after a reset, %0d scores beyond the key count, %0d key tokens or ends after the key end",
               TILE, key_while_pending, score_beyond_keys, key_after_end);
  end

endmodule

module atu_virus_probe;

  localparam int LANES = atu_pkg::TILE_LANES;

  atu_tb bench ();

  // A block rescales when its correction shifts the running sum, that is
  // when the correction flag reaches stage 1 with a nonzero shift.
`define VIRUS_TILE(N) \
  logic [LANES-1:0] active_``N; \
  for (genvar l = 0; l < LANES; l++) begin : g_active_``N \
    assign active_``N[l] = bench.dut.u_tile_``N.g_lane[l].u_lane.active; \
  end \
  atu_tile_inputs #(.TILE(N)) u_inputs_``N ( \
    .clk           (bench.clk), \
    .rst_n         (bench.dut.u_tile_``N.rst_n), \
    .tbl_head_we   (bench.dut.u_tile_``N.tbl_head_we), \
    .key_valid     (bench.dut.u_tile_``N.key_valid), \
    .softmax_rst   (bench.dut.u_tile_``N.u_softmax.rst), \
    .softmax_clear (bench.dut.u_tile_``N.u_softmax.clear), \
    .score_valid   (bench.dut.u_tile_``N.u_softmax.score_valid), \
    .write_count   (bench.dut.u_tile_``N.u_softmax.write_count), \
    .key_count     (bench.dut.u_tile_``N.u_softmax.key_count), \
    .key_token     (bench.dut.u_tile_``N.u_softmax.key_token), \
    .key_last      (bench.dut.u_tile_``N.u_softmax.key_last), \
    .total_known   (bench.dut.u_tile_``N.u_softmax.total_known) \
  ); \
  atu_virus_tile #(.TILE(N), .LANES(LANES)) u_tile_``N ( \
    .clk     (bench.clk), \
    .cycle   (bench.cycle), \
    .active  (active_``N), \
    .rescale (bench.dut.u_tile_``N.u_value.stage_correct[1] && bench.dut.u_tile_``N.u_value.stage_shift[1] != 6'd0) \
  );

  `VIRUS_TILE(0)
  `VIRUS_TILE(1)
  `VIRUS_TILE(2)
  `VIRUS_TILE(3)
  `VIRUS_TILE(4)
  `VIRUS_TILE(5)
  `VIRUS_TILE(6)
  `VIRUS_TILE(7)

  int passed [16];

  initial begin
    wait (bench.streams_on && bench.job_mode == 1);
    wait (bench.ctx_taken == 64 && bench.key_taken == bench.key_beats && bench.value_taken == bench.value_beats);
    @(posedge bench.clk);
    $display("virus window: first key beat on cycle %0d, last value beat on %0d",
             bench.key_first_cycle, bench.value_last_cycle);
    u_tile_0.check_lanes(bench.key_first_cycle, bench.value_last_cycle, bench.job_tokens, passed[0]);
    u_tile_1.check_lanes(bench.key_first_cycle, bench.value_last_cycle, bench.job_tokens, passed[1]);
    u_tile_2.check_lanes(bench.key_first_cycle, bench.value_last_cycle, bench.job_tokens, passed[2]);
    u_tile_3.check_lanes(bench.key_first_cycle, bench.value_last_cycle, bench.job_tokens, passed[3]);
    u_tile_4.check_lanes(bench.key_first_cycle, bench.value_last_cycle, bench.job_tokens, passed[4]);
    u_tile_5.check_lanes(bench.key_first_cycle, bench.value_last_cycle, bench.job_tokens, passed[5]);
    u_tile_6.check_lanes(bench.key_first_cycle, bench.value_last_cycle, bench.job_tokens, passed[6]);
    u_tile_7.check_lanes(bench.key_first_cycle, bench.value_last_cycle, bench.job_tokens, passed[7]);
    u_tile_0.check_rescales(bench.job_tokens, passed[8]);
    u_tile_1.check_rescales(bench.job_tokens, passed[9]);
    u_tile_2.check_rescales(bench.job_tokens, passed[10]);
    u_tile_3.check_rescales(bench.job_tokens, passed[11]);
    u_tile_4.check_rescales(bench.job_tokens, passed[12]);
    u_tile_5.check_rescales(bench.job_tokens, passed[13]);
    u_tile_6.check_rescales(bench.job_tokens, passed[14]);
    u_tile_7.check_rescales(bench.job_tokens, passed[15]);
    foreach (passed[i])
      if (!passed[i])
        $error("power virus: a tile misses its duty");
  end

endmodule
