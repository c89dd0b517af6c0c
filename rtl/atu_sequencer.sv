// Job sequencer. It takes the query, starts the job once the tables are in
// the tiles, and then runs the key and value streams: keys go to the lanes
// within the lane rate and the score FIFO credit, and a value beat of block b
// is taken only after every tile has reported block b's scores. When both
// streams have ended and the tiles are idle it reads the tiles head by head
// into the normalizer.
//
// Each port handshake is registered, and the stream state takes it one cycle
// later. The ready flops and the tile control add that pending beat back in
// (the *_now terms, built from flops only), so the ports behave as if the
// state were current, and TVALID and TLAST only pick between prepared values
// at the last gate.
module atu_sequencer
  import atu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ready_rst_n,
  input  logic                  scan_en,
  input  logic                  enable,

  // query stream
  input  logic                  s_axis_query_tvalid,
  output logic                  s_axis_query_tready,
  output logic                  query_taken,
  input  logic                  tables_done,

  // key stream
  input  logic                  s_axis_key_tvalid,
  input  logic                  s_axis_key_tlast,
  output logic                  s_axis_key_tready,

  // value stream
  input  logic                  s_axis_value_tvalid,
  input  logic                  s_axis_value_tlast,
  output logic                  s_axis_value_tready,

  // tile control
  output logic                  job_start,
  output logic                  key_valid,
  output logic                  key_beat,
  output logic                  key_end,
  output logic                  val_valid,
  output logic                  val_beat,
  output logic                  val_end,
  input  logic [HEADS-1:0]      tile_score_ready,
  input  logic [HEADS-1:0]      tile_busy,

  // readout
  output logic                  read_issue,
  output logic [HEADS-1:0]      read_select,
  output logic [3:0]            read_addr,
  output logic                  read_sum,
  output logic                  read_last,
  input  logic                  recip_done,
  input  logic                  ctx_taken,
  input  logic                  ctx_done,

  // status
  output logic                  job_busy,
  output logic                  event_done,
  output logic                  event_value_early,
  output logic                  event_value_late,
  output logic                  event_key_half,
  output logic                  publish,
  output logic [TOKEN_BITS-1:0] publish_tokens,
  output logic [31:0]           publish_cycles,
  output logic [TOKEN_BITS-1:0] publish_error_token
);

  localparam int DRAIN_WAIT = 8;

  typedef enum logic [2:0] {
    S_IDLE,
    S_QUERY,
    S_START,
    S_STREAM,
    S_PUBLISH,
    S_DRAIN,
    S_READ,
    S_FLUSH
  } job_state_t;

  typedef enum logic [1:0] {
    V_ACTIVE,
    V_SURPLUS,
    V_DONE
  } value_mode_t;

  typedef enum logic [1:0] {
    R_SUM,
    R_WAIT,
    R_WORD
  } read_phase_t;

  job_state_t state;
  logic       start_now;
  logic       streaming;

  // Tile status, combined in the middle of the spine
  logic score_ready;
  logic tiles_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      score_ready <= 1'b0;
      tiles_busy  <= 1'b0;
    end else begin
      score_ready <= &tile_score_ready;
      tiles_busy  <= |tile_busy;
    end
  end

  // Registered handshakes
  logic query_take;
  logic key_take;
  logic key_taken;
  logic key_taken_last;
  logic value_take;
  logic value_taken;
  logic value_taken_last;

  assign query_take = s_axis_query_tvalid && s_axis_query_tready;
  assign key_take   = s_axis_key_tvalid && s_axis_key_tready;
  assign value_take = s_axis_value_tvalid && s_axis_value_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_taken <= 1'b0;
      key_taken   <= 1'b0;
      value_taken <= 1'b0;
    end else begin
      query_taken <= query_take;
      key_taken   <= key_take;
      value_taken <= value_take;
    end
  end

  always_ff @(posedge clk) begin
    key_taken_last   <= s_axis_key_tlast;
    value_taken_last <= s_axis_value_tlast;
  end

  // Query port. query_idle and query_open copy state == S_IDLE and
  // state == S_QUERY, so that the ready flop depends on a few flops of its own.
  logic [6:0] query_count;
  logic [6:0] query_count_now;
  logic       query_idle;
  logic       query_open;
  logic       query_idle_now;
  logic       query_open_now;
  logic       query_ready_taken;
  logic       query_ready_idle;
  logic       enable_core;

  always_ff @(posedge clk) begin
    enable_core <= enable;
  end

  assign query_idle_now    = query_idle && !query_taken;
  assign query_open_now    = query_open || (query_idle && query_taken);
  assign query_count_now   = query_idle ? {6'd0, query_taken} : (query_count + {6'd0, query_taken});
  assign query_ready_taken = (query_count_now[2:0] != 3'd7);
  assign query_ready_idle  = query_idle_now ? enable_core : (query_open_now && !query_count_now[6]);

  // A gap follows every eighth beat, which frees the table bus for the head write.
  always_ff @(posedge clk) begin
    s_axis_query_tready <= ready_rst_n && rst_n && (query_take ? query_ready_taken : query_ready_idle);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_count <= '0;
    end else begin
      query_count <= query_count_now;
    end
  end

  // Job state
  logic [1:0]  start_wait;
  logic [3:0]  drain_wait;
  logic [1:0]  publish_wait;
  logic        key_done;
  value_mode_t value_mode;
  logic        read_done;

  assign start_now = (state == S_START) && (start_wait == 2'd0);
  assign streaming = (state == S_STREAM);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= S_IDLE;
      query_idle   <= 1'b1;
      query_open   <= 1'b0;
      start_wait   <= '0;
      drain_wait   <= '0;
      publish_wait <= '0;
      job_busy     <= 1'b0;
      job_start    <= 1'b0;
      event_done   <= 1'b0;
    end else begin
      job_start  <= 1'b0;
      event_done <= 1'b0;
      case (state)
        S_IDLE: begin
          if (query_taken) begin
            state      <= S_QUERY;
            query_idle <= 1'b0;
            query_open <= 1'b1;
            job_busy   <= 1'b1;
          end
        end
        S_QUERY: begin
          if (tables_done) begin
            state      <= S_START;
            query_open <= 1'b0;
            start_wait <= 2'd2;
          end
        end
        S_START: begin
          if (start_wait == 2'd0) begin
            state     <= S_STREAM;
            job_start <= 1'b1;
          end else begin
            start_wait <= start_wait - 2'd1;
          end
        end
        S_STREAM: begin
          if (key_done && value_mode == V_DONE) begin
            state        <= S_PUBLISH;
            publish_wait <= 2'd3;
          end
        end
        S_PUBLISH: begin
          if (publish_wait != 2'd0) begin
            publish_wait <= publish_wait - 2'd1;
          end else begin
            state      <= S_DRAIN;
            drain_wait <= 4'(DRAIN_WAIT);
          end
        end
        S_DRAIN: begin
          if (drain_wait != 4'd0) begin
            drain_wait <= drain_wait - 4'd1;
          end else if (!tiles_busy) begin
            state <= S_READ;
          end
        end
        S_READ: begin
          if (read_done) begin
            state <= S_FLUSH;
          end
        end
        S_FLUSH: begin
          if (ctx_done) begin
            state      <= S_IDLE;
            query_idle <= 1'b1;
            job_busy   <= 1'b0;
            event_done <= 1'b1;
          end
        end
        default: begin
          state      <= S_IDLE;
          query_idle <= 1'b1;
          query_open <= 1'b0;
        end
      endcase
    end
  end

  // Key stream state
  logic                  key_phase;
  logic                  key_first_sent;
  logic                  key_drop;
  logic                  key_none;
  logic [TOKEN_BITS-1:0] key_token;
  logic [5:0]            outstanding;
  logic [4:0]            lane_history;
  logic                  key_sent_first;

  // Value stream state
  logic                  value_phase;
  logic [TOKEN_BITS-1:0] value_token;
  logic [2:0]            blocks_ahead;
  value_mode_t           value_mode_now;
  logic                  value_active;
  logic                  value_surplus;
  logic                  last_token;
  logic                  all_valued;
  logic                  block_end;
  logic                  value_token_done;
  logic                  value_block_done;
  logic                  value_end_taken;

  // While values are active and the key stream has ended, outstanding equals
  // key_token - value_token, so the small count stands in for the wide
  // compares.
  assign value_active     = (value_mode == V_ACTIVE);
  assign value_surplus    = (value_mode == V_SURPLUS);
  assign last_token       = key_done && (outstanding == 6'd1);
  assign all_valued       = key_done && (outstanding == 6'd0);
  assign block_end        = (value_token[3:0] == 4'hF);
  assign value_token_done = value_taken && value_active && value_phase;
  assign value_block_done = value_token_done && block_end;
  assign value_end_taken  = value_taken && value_active && value_taken_last;

  // The beat taken on the last edge, added to the registered state
  logic       key_phase_now;
  logic       key_first_sent_now;
  logic       key_done_now;
  logic       key_drop_now;
  logic       key_none_now;
  logic [5:0] outstanding_now;
  logic [2:0] lane_recent_now;
  logic       value_phase_now;
  logic       value_active_now;
  logic       value_surplus_now;
  logic       block_end_now;
  logic [2:0] blocks_ahead_now;
  logic [3:0] blocks_next_now;
  logic       last_token_now;
  logic       all_valued_now;

  // A key beat 0 that the tiles got on the last edge. The tile control flops
  // hold exactly that beat, since key_valid is the send decision of the beat.
  assign key_sent_first = key_valid && !key_beat;

  assign key_phase_now      = key_phase ^ key_taken;
  assign key_first_sent_now = (key_taken && !key_phase) ? key_valid : key_first_sent;
  assign key_done_now       = key_done || (key_taken && key_taken_last);
  assign key_drop_now       = key_drop || value_end_taken;
  assign key_none_now       = key_none && !(key_taken && key_phase);
  assign outstanding_now    = outstanding + {5'd0, key_sent_first} - {5'd0, value_token_done};

  always_comb begin
    lane_recent_now = {2'b00, key_sent_first};
    for (int i = 0; i < 5; i++) begin
      lane_recent_now = lane_recent_now + {2'b00, lane_history[i]};
    end
  end

  // A job whose key stream ends before token 0 (N = 0) has an empty value
  // stream. Its values end with the keys, and no value beat is taken, since
  // there is no TLAST to wait for.
  always_comb begin
    value_mode_now = value_mode;
    if (value_active) begin
      if (value_end_taken) begin
        value_mode_now = V_DONE;
      end else if (value_token_done && last_token) begin
        value_mode_now = V_SURPLUS;
      end else if (all_valued) begin
        value_mode_now = key_none ? V_DONE : V_SURPLUS;
      end
    end else if (value_surplus && value_taken && value_taken_last) begin
      value_mode_now = V_DONE;
    end
  end

  assign value_phase_now   = value_phase ^ value_taken;
  assign value_active_now  = (value_mode_now == V_ACTIVE);
  assign value_surplus_now = (value_mode_now == V_SURPLUS);
  assign block_end_now     = value_token_done ? (value_token[3:0] == 4'hE) : block_end;
  assign blocks_ahead_now  = blocks_ahead - {2'b00, value_block_done};
  assign blocks_next_now   = {1'b0, blocks_ahead_now} + {3'b000, score_ready};
  assign last_token_now    = key_done_now && (outstanding_now == 6'd1);
  assign all_valued_now    = key_done_now && (outstanding_now == 6'd0);

  // Key port: beats 0 sent in the last five cycles and on the last edge span,
  // with the next beat, the eight cycles in which a lane is busy.
  logic lane_ok_now;
  logic credit_ok_now;
  logic first_ready_now;
  logic key_send_now;
  logic key_ready_taken;
  logic key_ready_idle;

  assign lane_ok_now     = (lane_recent_now < 3'(TILE_LANES));
  assign credit_ok_now   = (outstanding_now < 6'(FIFO_DEPTH));
  assign first_ready_now = key_drop_now || (lane_ok_now && credit_ok_now);
  assign key_ready_taken = !s_axis_key_tlast && (!key_phase_now || first_ready_now);
  assign key_ready_idle  = key_phase_now || first_ready_now;
  assign key_send_now    = key_phase_now ? key_first_sent_now : (!key_drop_now && !s_axis_key_tlast);

  always_ff @(posedge clk) begin
    s_axis_key_tready <= ready_rst_n && rst_n && (start_now || (streaming && !key_done_now && (key_take ? key_ready_taken : key_ready_idle)));
  end

  // Value port
  logic value_ready_taken;
  logic value_ready_idle;

  always_comb begin
    if (value_active_now) begin
      if (s_axis_value_tlast) begin
        value_ready_taken = 1'b0;
      end else if (!value_phase_now) begin
        value_ready_taken = 1'b1;
      end else if (last_token_now) begin
        value_ready_taken = 1'b1;
      end else if (block_end_now) begin
        value_ready_taken = (blocks_next_now > 4'd1);
      end else begin
        value_ready_taken = (blocks_next_now > 4'd0);
      end
      value_ready_idle = (all_valued_now && !key_none_now) || value_phase_now || (blocks_next_now > 4'd0);
    end else begin
      value_ready_taken = value_surplus_now && !s_axis_value_tlast;
      value_ready_idle  = value_surplus_now;
    end
  end

  always_ff @(posedge clk) begin
    s_axis_value_tready <= ready_rst_n && rst_n && streaming && (value_take ? value_ready_taken : value_ready_idle);
  end

  // Tile control, from the ports and the *_now terms
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      key_end   <= 1'b0;
      val_valid <= 1'b0;
      val_end   <= 1'b0;
    end else begin
      key_valid <= key_take && key_send_now;
      key_end   <= key_take && s_axis_key_tlast;
      val_valid <= value_take && value_active_now && (value_phase_now || !s_axis_value_tlast);
      val_end   <= value_active_now && (value_take ? (s_axis_value_tlast || (value_phase_now && last_token_now)) : all_valued_now);
    end
  end

  always_ff @(posedge clk) begin
    key_beat <= key_phase_now;
    val_beat <= value_phase_now;
  end

  // Registered stream state, one cycle behind the ports
  logic                  values_ended;
  logic                  value_end_active;
  logic                  value_end_any;
  logic [TOKEN_BITS-1:0] valued_count;
  logic                  late_seen;
  logic                  early_seen;
  logic                  error_seen;
  logic [TOKEN_BITS-1:0] error_token;
  logic                  cycles_running;
  logic [31:0]           cycles_count;
  logic [31:0]           cycles_total;
  logic                  half_now;
  logic                  late_now;
  logic                  early_now;

  assign half_now  = key_taken && key_taken_last && !key_phase;
  assign late_now  = value_taken && value_surplus && !late_seen;
  assign early_now = values_ended && !early_seen && (key_token > valued_count);

  always_ff @(posedge clk) begin
    if (!rst_n || start_now) begin
      key_done       <= 1'b0;
      key_phase      <= 1'b0;
      key_first_sent <= 1'b0;
      key_drop       <= 1'b0;
      key_none       <= 1'b1;
      key_token      <= '0;
      outstanding    <= '0;
      lane_history   <= '0;
      value_mode     <= V_ACTIVE;
      value_phase    <= 1'b0;
      value_token    <= '0;
      blocks_ahead   <= '0;
      values_ended   <= 1'b0;
      late_seen      <= 1'b0;
      early_seen     <= 1'b0;
      error_seen     <= 1'b0;
      cycles_running <= 1'b0;
    end else begin
      // keys
      lane_history   <= {lane_history[3:0], key_sent_first};
      key_phase      <= key_phase_now;
      key_first_sent <= key_first_sent_now;
      key_done       <= key_done_now;
      key_drop       <= key_drop_now;
      key_none       <= key_none_now;
      outstanding    <= outstanding_now;
      if (key_taken && key_phase) begin
        key_token <= key_token + 1'b1;
      end

      // values
      blocks_ahead <= 3'(blocks_next_now);
      value_phase  <= value_phase_now;
      value_mode   <= value_mode_now;
      if (value_token_done) begin
        value_token <= value_token + 1'b1;
      end
      if (value_end_active) begin
        values_ended <= 1'b1;
      end

      // errors, first one wins
      if (late_now) begin
        late_seen <= 1'b1;
      end
      if (early_now) begin
        early_seen <= 1'b1;
      end
      if (event_key_half || event_value_early || event_value_late) begin
        error_seen <= 1'b1;
      end

      // cycle count
      if (key_taken) begin
        cycles_running <= 1'b1;
      end
    end
  end

  // Once the value stream has ended, value_token holds the number of tokens
  // whose values were sent.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_end_active <= 1'b0;
      value_end_any    <= 1'b0;
    end else begin
      value_end_active <= value_end_taken;
      value_end_any    <= value_taken && value_taken_last;
    end
  end

  always_ff @(posedge clk) begin
    if (value_end_active) begin
      valued_count <= value_token;
    end
    if (!error_seen) begin
      if (event_key_half) begin
        error_token <= key_token;
      end else if (event_value_early) begin
        error_token <= valued_count;
      end else if (event_value_late) begin
        error_token <= value_token;
      end
    end
    if (cycles_running) begin
      cycles_count <= cycles_count + 32'd1;
    end else begin
      cycles_count <= '0;
    end
    if (value_end_any) begin
      cycles_total <= cycles_count;
    end else if (start_now) begin
      cycles_total <= '0;
    end
  end

  // Stream errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_key_half    <= 1'b0;
      event_value_early <= 1'b0;
      event_value_late  <= 1'b0;
    end else begin
      event_key_half    <= half_now;
      event_value_early <= early_now;
      event_value_late  <= late_now;
    end
  end

  // Counts of the job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      publish <= 1'b0;
    end else begin
      publish <= (state == S_PUBLISH) && (publish_wait == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if ((state == S_PUBLISH) && (publish_wait == 2'd0)) begin
      publish_tokens      <= key_token;
      publish_cycles      <= cycles_running ? cycles_total : 32'd0;
      publish_error_token <= error_seen ? error_token : '0;
    end
  end

  // Readout requests. The tile select is decoded before its flop, because it
  // runs the length of the spine to the far tiles.
  read_phase_t read_phase;
  logic [2:0]  read_head;
  logic [2:0]  read_word;
  logic [2:0]  reserved;
  logic        word_issue;
  logic        issue_now;

  assign word_issue = (state == S_READ) && (read_phase == R_WORD) && (reserved < 3'(CTX_FIFO_DEPTH));
  assign read_done  = word_issue && (read_word == 3'd7) && (read_head == 3'd7);
  assign issue_now  = (state == S_READ) && ((read_phase == R_SUM) || word_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase  <= R_SUM;
      read_head   <= '0;
      read_word   <= '0;
      reserved    <= '0;
      read_issue  <= 1'b0;
      read_select <= '0;
    end else begin
      reserved   <= reserved + {2'b00, word_issue} - {2'b00, ctx_taken};
      read_issue <= issue_now;
      for (int t = 0; t < HEADS; t++) begin
        read_select[t] <= issue_now && (read_head == 3'(t));
      end
      if (state != S_READ) begin
        read_phase <= R_SUM;
        read_head  <= '0;
        read_word  <= '0;
      end else begin
        case (read_phase)
          R_SUM: begin
            read_phase <= R_WAIT;
          end
          R_WAIT: begin
            if (recip_done) begin
              read_phase <= R_WORD;
              read_word  <= '0;
            end
          end
          default: begin
            if (word_issue) begin
              read_word <= read_word + 3'd1;
              if (read_word == 3'd7) begin
                read_phase <= R_SUM;
                read_head  <= read_head + 3'd1;
              end
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= (read_phase == R_SUM) ? 4'd8 : {1'b0, read_word};
    read_sum  <= (read_phase == R_SUM);
    read_last <= (read_head == 3'd7) && (read_word == 3'd7);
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

  // Checks
  always_ff @(posedge clk) begin
    if (check_age == 5'd16 && !scan_en) begin
      if (!rst_n) begin
        assert (!s_axis_key_tready && !s_axis_value_tready && !s_axis_query_tready)
          else $error("sequencer: stream ready high while the core is in reset");
      end else begin
        assert (query_idle == (state == S_IDLE) && query_open == (state == S_QUERY))
          else $error("sequencer: query port flags disagree with the job state");
        assert (tile_score_ready == '0 || tile_score_ready == '1)
          else $error("sequencer: tiles disagree on score_ready");
        assert (outstanding <= 6'(FIFO_DEPTH))
          else $error("sequencer: more tokens in flight than the score FIFO holds");
        assert (blocks_next_now <= 4'd7)
          else $error("sequencer: block credit overflow");
        if (value_take && value_active_now && (value_phase_now || !s_axis_value_tlast)) begin
          assert (blocks_ahead_now != 3'd0)
            else $error("sequencer: value beat sent before its block's score_ready");
        end
        if (key_take && !key_phase_now && key_send_now) begin
          assert (lane_ok_now)
            else $error("sequencer: more than LANES tokens in eight cycles");
        end
        if (value_active && key_done) begin
          assert (last_token == (value_token + 1'b1 == key_token) && all_valued == (value_token == key_token))
            else $error("sequencer: outstanding count disagrees with the token counts");
        end
        if (value_active_now && all_valued_now) begin
          assert (!value_take)
            else $error("sequencer: value beat taken while the value stream changes mode");
        end
        if (key_take || value_take) begin
          assert (streaming)
            else $error("sequencer: stream beat taken outside a job");
        end
      end
    end
  end

endmodule
