// Random legal traffic with resets into the frozen and working atu_top pair
`timescale 1ns/1ps

module lockstep_tb;

  localparam int CORE_RESET_MIN = 8;
  localparam int AXIL_RESET_MIN = 8;
  localparam int QUERY_BEATS = 64;

  // Run settings
  longint run_cycles = 40000;
  longint scan_cycles = 2000;
  int unsigned seed = 1;
  bit resets_on = 1'b1;
  bit trace = 1'b0;

  // Random numbers, one generator per process
  localparam int RESET_STREAM = 1;
  localparam int QUERY_STREAM = 2;
  localparam int KEY_STREAM = 3;
  localparam int VALUE_STREAM = 4;
  localparam int CONTEXT_STREAM = 5;
  localparam int WRITE_STREAM = 6;
  localparam int READ_STREAM = 7;
  localparam int SCAN_STREAM = 8;

  logic [63:0] random_state [9];

  function automatic logic [63:0] next_random(input int stream);
    logic [63:0] state;
    state = random_state[stream];
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    random_state[stream] = state;
    return state;
  endfunction

  task automatic seed_streams();
    for (int stream = 0; stream < 9; stream++) begin
      random_state[stream] = {32'(seed), 32'h9E37_79B9} ^ (64'(stream + 1) * 64'hD1B5_4A32_D192_ED03);
      repeat (8) void'(next_random(stream));
    end
  endtask

  function automatic int pick(input int stream, input int low, input int high);
    logic [63:0] r;
    r = next_random(stream);
    return low + int'(r[62:0] % 63'(high - low + 1));
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return pick(stream, 0, 99) < percent;
  endfunction

  // Clocks: axil_clk rises with every second rising edge of clk
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  longint cycle = 0;

  initial begin
    #1;
    forever begin
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #1;
      clk = 1'b0;
      #1;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Ports
  logic          rst_n = 1'b0;
  logic          axil_rst_n = 1'b0;
  logic [1023:0] s_axis_key_tdata = '0;
  logic [127:0]  s_axis_key_tuser = '0;
  logic          s_axis_key_tlast = 1'b0;
  logic          s_axis_key_tvalid = 1'b0;
  logic          s_axis_key_tready;
  logic [1023:0] s_axis_value_tdata = '0;
  logic [127:0]  s_axis_value_tuser = '0;
  logic          s_axis_value_tlast = 1'b0;
  logic          s_axis_value_tvalid = 1'b0;
  logic          s_axis_value_tready;
  logic [127:0]  s_axis_query_tdata = '0;
  logic          s_axis_query_tlast = 1'b0;
  logic          s_axis_query_tvalid = 1'b0;
  logic          s_axis_query_tready;
  logic [127:0]  m_axis_ctx_tdata;
  logic          m_axis_ctx_tlast;
  logic          m_axis_ctx_tvalid;
  logic          m_axis_ctx_tready = 1'b0;
  logic [11:0]   s_axil_awaddr = '0;
  logic          s_axil_awvalid = 1'b0;
  logic          s_axil_awready;
  logic [31:0]   s_axil_wdata = '0;
  logic [3:0]    s_axil_wstrb = '0;
  logic          s_axil_wvalid = 1'b0;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_bready = 1'b0;
  logic [11:0]   s_axil_araddr = '0;
  logic          s_axil_arvalid = 1'b0;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          s_axil_rready = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  logic [7:0]    scan_out;

  lockstep_pair u_pair (.*);

  // Resets
  longint next_reset = 0;
  int core_reset_left = 0;
  int axil_reset_left = 0;
  int core_start_in = -1;
  int axil_start_in = -1;
  int core_resets = 0;
  int axil_resets = 0;
  int both_resets = 0;
  int minimum_resets = 0;

  function automatic int reset_length(input int minimum);
    if (chance(RESET_STREAM, 50))
      return minimum;
    return minimum + pick(RESET_STREAM, 1, 40);
  endfunction


  // Settings, then the generators and the power-up resets
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("scan_cycles=%d", scan_cycles));
    if ($test$plusargs("no_resets"))
      resets_on = 1'b0;
    trace = $test$plusargs("trace");
    seed_streams();
    core_reset_left = CORE_RESET_MIN + pick(RESET_STREAM, 0, 4);
    axil_reset_left = 2 * AXIL_RESET_MIN + pick(RESET_STREAM, 0, 8);
    next_reset = pick(RESET_STREAM, 300, 2500);
  end

  // Lengths count clk cycles; an axil_clk cycle is two
  always @(posedge clk) begin
    int kind;
    int length;
    if (core_start_in == 0) begin
      if (trace)
        $display("trace %0d: rst_n falls for %0d cycles", cycle, core_reset_left);
      rst_n <= 1'b0;
      core_start_in = -1;
    end else if (core_start_in > 0) begin
      core_start_in--;
    end
    if (axil_start_in == 0) begin
      if (trace)
        $display("trace %0d: axil_rst_n falls for %0d cycles", cycle, axil_reset_left);
      axil_rst_n <= 1'b0;
      axil_start_in = -1;
    end else if (axil_start_in > 0) begin
      axil_start_in--;
    end
    if (core_reset_left > 0 && core_start_in < 0) begin
      core_reset_left--;
      if (core_reset_left == 0)
        rst_n <= 1'b1;
    end
    if (axil_reset_left > 0 && axil_start_in < 0) begin
      axil_reset_left--;
      if (axil_reset_left == 0)
        axil_rst_n <= 1'b1;
    end

    if (resets_on && cycle == next_reset && core_reset_left == 0 && axil_reset_left == 0) begin
      kind = pick(RESET_STREAM, 0, 9);

      if (kind < 4 || kind >= 7) begin
        length = reset_length(CORE_RESET_MIN);
        minimum_resets += (length == CORE_RESET_MIN);
        core_reset_left = length;
        core_start_in = 0;
      end
      if (kind >= 4) begin
        length = reset_length(AXIL_RESET_MIN);
        minimum_resets += (length == AXIL_RESET_MIN);
        axil_reset_left = 2 * length;
        axil_start_in = 0;
      end

      // Together: either may start up to three cycles after the other
      if (kind >= 7) begin
        both_resets++;
        if (chance(RESET_STREAM, 50))
          core_start_in = pick(RESET_STREAM, 0, 3);
        else
          axil_start_in = pick(RESET_STREAM, 0, 3);
      end else if (kind < 4) begin
        core_resets++;
      end else begin
        axil_resets++;
      end
      next_reset = cycle + pick(RESET_STREAM, 200, 3000);
    end
  end

  // A reset seen falling at an edge ends the traffic of its domain there
  logic rst_n_seen = 1'b0;
  logic axil_rst_n_seen = 1'b0;

  always @(posedge clk) rst_n_seen <= rst_n;
  always @(posedge axil_clk) axil_rst_n_seen <= axil_rst_n;

  wire core_flush = !rst_n && rst_n_seen;
  wire axil_flush = !axil_rst_n && axil_rst_n_seen;

  // Jobs
  typedef struct packed {
    int id;
    int tokens;
    int key_beats;
    int value_beats;
    int style;
    bit hold_key_end;
  } job_t;

  job_t key_jobs [$];
  job_t value_jobs [$];
  int jobs_made = 0;
  int value_job_id = -1;
  int value_job_taken = 0;

  function automatic job_t make_job();
    job_t job;
    int size;
    int error;
    job.id = jobs_made;
    job.style = pick(QUERY_STREAM, 0, 2);
    job.hold_key_end = 1'b0;
    size = pick(QUERY_STREAM, 0, 99);
    if (size < 4)
      job.tokens = 0;
    else if (size < 50)
      job.tokens = pick(QUERY_STREAM, 1, 20);
    else if (size < 82)
      job.tokens = pick(QUERY_STREAM, 17, 64);
    else if (size < 97)
      job.tokens = pick(QUERY_STREAM, 65, 300);
    else
      job.tokens = pick(QUERY_STREAM, 301, 1100);
    job.key_beats = 2 * job.tokens;
    job.value_beats = 2 * job.tokens;

    // Key TLAST on beat 0 of token N, sometimes held until the values of
    // every full block have been taken
    error = pick(QUERY_STREAM, 0, 99);
    if (job.tokens == 0 || error >= 90 || (error >= 60 && error < 70)) begin
      job.key_beats = 2 * job.tokens + 1;
      job.hold_key_end = job.tokens >= 16 && chance(QUERY_STREAM, 50);
    end

    // Early value TLAST (on beat 1 of an earlier token or on beat 0 of any)
    // or surplus value beats
    if (job.tokens > 0 && error >= 70 && error < 80)
      job.value_beats = pick(QUERY_STREAM, 1, 2 * job.tokens - 1);
    if (job.tokens > 0 && error >= 80)
      job.value_beats = 2 * job.tokens + pick(QUERY_STREAM, 1, 5);
    if (job.tokens > 0 && error >= 95)
      job.value_beats = pick(QUERY_STREAM, 1, 2 * job.tokens - 1);
    return job;
  endfunction

  function automatic logic [15:0] bf16(input int style);
    logic [63:0] r;
    r = next_random(QUERY_STREAM);
    if (style == 2)
      return r[15:0];
    if (r[20:16] == 5'd0)
      return 16'h0000;
    return {r[0], 8'(pick(QUERY_STREAM, 116, 132)), r[7:1]};
  endfunction

  function automatic logic [15:0] fp16(input int stream, input int style, input bit is_key);
    logic [63:0] r;
    r = next_random(stream);
    if (style == 2)
      return r[15:0];
    if (style == 1 && !is_key)
      return {1'b0, 5'(pick(stream, 12, 16)), r[9:0]};
    return {r[10] & r[11], 5'(pick(stream, 9, 17)), r[9:0]};
  endfunction

  task automatic make_stream_beat(input int stream, input int style, input bit is_key, input int beat,
                                  output logic [1023:0] data, output logic [127:0] user);
    logic [63:0] r;
    for (int w = 0; w < 16; w++) begin
      r = next_random(stream);
      data[64*w +: 64] = r;
    end
    for (int h = 0; h < 8; h++)
      user[16*h +: 16] = (beat % 2 == 0) ? fp16(stream, style, is_key) : 16'(next_random(stream));
  endtask

  // Query stream
  bit query_active = 1'b0;
  bit query_have = 1'b0;
  int query_beat = 0;
  int query_wait = 0;
  int query_gap = 0;
  int query_style = 0;
  int query_beats_taken = 0;

  always @(posedge clk) begin
    job_t job;
    bit taken;
    logic [127:0] data;
    taken = s_axis_query_tvalid && s_axis_query_tready;
    if (core_flush) begin
      s_axis_query_tvalid <= 1'b0;
      query_active = 1'b0;
      query_have = 1'b0;
      query_wait = pick(QUERY_STREAM, 4, 40);
    end else begin
      if (taken) begin
        if (trace && query_beat == 0)
          $display("trace %0d: first query beat taken", cycle);
        query_beats_taken++;
        query_have = 1'b0;
        query_beat++;
        if (query_beat == QUERY_BEATS)
          query_active = 1'b0;
      end
      if (!query_active) begin
        if (query_wait > 0) begin
          query_wait--;
        end else begin
          job = make_job();
          jobs_made++;
          if (trace)
            $display("trace %0d: job %0d, %0d tokens, %0d key and %0d value beats%s", cycle, job.id, job.tokens,
                     job.key_beats, job.value_beats, job.hold_key_end ? ", key end held" : "");
          key_jobs.push_back(job);
          value_jobs.push_back(job);
          query_active = 1'b1;
          query_beat = 0;
          query_style = job.style;
          query_gap = chance(QUERY_STREAM, 50) ? 0 : pick(QUERY_STREAM, 5, 60);
          query_wait = chance(QUERY_STREAM, 70) ? 0 : pick(QUERY_STREAM, 1, 200);
        end
      end
      if (query_active && !query_have) begin
        for (int i = 0; i < 8; i++)
          data[16*i +: 16] = bf16(query_style);
        s_axis_query_tdata <= data;
        s_axis_query_tlast <= (query_beat == QUERY_BEATS - 1);
        query_have = 1'b1;
      end
      s_axis_query_tvalid <= query_have && ((s_axis_query_tvalid && !taken) || !chance(QUERY_STREAM, query_gap));
    end
  end

  // Key stream
  job_t key_job;
  bit key_active = 1'b0;
  bit key_have = 1'b0;
  int key_beat = 0;
  int key_gap = 0;
  int key_hold_cycles = 0;
  int key_beats_taken = 0;

  always @(posedge clk) begin
    bit taken;
    bit last;
    logic [1023:0] data;
    logic [127:0] user;
    taken = s_axis_key_tvalid && s_axis_key_tready;
    if (core_flush) begin
      s_axis_key_tvalid <= 1'b0;
      key_active = 1'b0;
      key_have = 1'b0;
      key_jobs.delete();
    end else begin
      if (taken) begin
        if (trace && (key_beat == 0 || s_axis_key_tlast))
          $display("trace %0d: key beat %0d of job %0d taken%s", cycle, key_beat, key_job.id, s_axis_key_tlast ? ", TLAST" : "");
        key_beats_taken++;
        key_have = 1'b0;
        key_beat++;
        if (key_beat == key_job.key_beats)
          key_active = 1'b0;
      end
      if (!key_active && key_jobs.size() > 0) begin
        key_job = key_jobs.pop_front();
        key_active = 1'b1;
        key_beat = 0;
        key_hold_cycles = 0;
        key_gap = chance(KEY_STREAM, 40) ? 0 : pick(KEY_STREAM, 5, 70);
      end
      if (key_active && !key_have) begin
        last = (key_beat == key_job.key_beats - 1);

        // The held key end waits for the values of every full block, or
        // 3,000 cycles when the value stream ends first
        if (last && key_job.hold_key_end && key_hold_cycles < 3000
            && !(value_job_id == key_job.id && value_job_taken >= 32 * (key_job.tokens / 16))) begin
          key_hold_cycles++;
        end else begin
          make_stream_beat(KEY_STREAM, key_job.style, 1'b1, key_beat, data, user);
          s_axis_key_tdata <= data;
          s_axis_key_tuser <= user;
          s_axis_key_tlast <= last;
          key_have = 1'b1;
        end
      end
      s_axis_key_tvalid <= key_have && ((s_axis_key_tvalid && !taken) || !chance(KEY_STREAM, key_gap));
    end
  end

  // Value stream
  job_t value_job;
  bit value_active = 1'b0;
  bit value_have = 1'b0;
  int value_beat = 0;
  int value_gap = 0;
  int value_beats_taken = 0;

  always @(posedge clk) begin
    bit taken;
    logic [1023:0] data;
    logic [127:0] user;
    taken = s_axis_value_tvalid && s_axis_value_tready;
    if (core_flush) begin
      s_axis_value_tvalid <= 1'b0;
      value_active = 1'b0;
      value_have = 1'b0;
      value_jobs.delete();
      value_job_id = -1;
    end else begin
      if (taken) begin
        if (trace && (value_beat == 0 || s_axis_value_tlast))
          $display("trace %0d: value beat %0d of job %0d taken%s", cycle, value_beat, value_job.id, s_axis_value_tlast ? ", TLAST" : "");
        value_beats_taken++;
        value_job_taken++;
        value_have = 1'b0;
        value_beat++;
        if (value_beat == value_job.value_beats)
          value_active = 1'b0;
      end
      while (!value_active && value_jobs.size() > 0) begin
        value_job = value_jobs.pop_front();
        value_active = value_job.value_beats > 0;
        value_beat = 0;
        value_job_id = value_job.id;
        value_job_taken = 0;
        value_gap = chance(VALUE_STREAM, 40) ? 0 : pick(VALUE_STREAM, 5, 70);
      end
      if (value_active && !value_have) begin
        make_stream_beat(VALUE_STREAM, value_job.style, 1'b0, value_beat, data, user);
        s_axis_value_tdata <= data;
        s_axis_value_tuser <= user;
        s_axis_value_tlast <= (value_beat == value_job.value_beats - 1);
        value_have = 1'b1;
      end
      s_axis_value_tvalid <= value_have && ((s_axis_value_tvalid && !taken) || !chance(VALUE_STREAM, value_gap));
    end
  end

  // Context stream: the stall rate changes every few hundred cycles
  int context_stall = 0;
  int context_beats = 0;
  int contexts = 0;

  always @(posedge clk) begin
    if (m_axis_ctx_tvalid && m_axis_ctx_tready) begin
      context_beats++;
      if (m_axis_ctx_tlast) begin
        contexts++;
        if (trace)
          $display("trace %0d: context %0d complete", cycle, contexts);
      end
    end
    if (chance(CONTEXT_STREAM, 1))
      context_stall = chance(CONTEXT_STREAM, 30) ? 0 : pick(CONTEXT_STREAM, 5, 90);
    m_axis_ctx_tready <= !chance(CONTEXT_STREAM, context_stall);
  end

  // AXI4-Lite writes: CTRL (mostly enable), STATUS clears, read-only and
  // unmapped addresses, address and data in either order
  localparam int W_IDLE = 0;
  localparam int W_REQUEST = 1;
  localparam int W_RESPONSE = 2;

  int write_state = W_IDLE;
  int write_wait = 0;
  int address_delay = 0;
  int data_delay = 0;
  bit address_done = 1'b0;
  bit data_done = 1'b0;
  bit enable_due = 1'b1;
  int writes = 0;

  always @(posedge axil_clk) begin
    int choice;
    logic [31:0] data;
    if (axil_flush) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_bready <= 1'b0;
      write_state = W_IDLE;
      write_wait = pick(WRITE_STREAM, 0, 12);
      enable_due = 1'b1;
    end else begin
      case (write_state)
        W_IDLE: begin
          if (write_wait > 0) begin
            write_wait--;
          end else begin
            choice = pick(WRITE_STREAM, 0, 99);
            data = 32'(next_random(WRITE_STREAM));
            s_axil_wstrb <= 4'(next_random(WRITE_STREAM)) | (chance(WRITE_STREAM, 90) ? 4'b0001 : 4'b0000);
            if (enable_due) begin
              s_axil_awaddr <= 12'h000;
              s_axil_wdata <= {data[31:1], 1'b1};
              s_axil_wstrb <= 4'b0001 | 4'(next_random(WRITE_STREAM));
              enable_due = 1'b0;
            end else if (choice < 15) begin
              s_axil_awaddr <= 12'h000 | 12'(pick(WRITE_STREAM, 0, 3));
              if (chance(WRITE_STREAM, 20)) begin
                s_axil_wdata <= {data[31:1], 1'b0};
                enable_due = 1'b1;
              end else begin
                s_axil_wdata <= {data[31:1], 1'b1};
              end
            end else if (choice < 55) begin
              s_axil_awaddr <= 12'h004;
              s_axil_wdata <= data;
            end else if (choice < 75) begin
              s_axil_awaddr <= 12'(4 * pick(WRITE_STREAM, 2, 6));
              s_axil_wdata <= data;
            end else begin
              s_axil_awaddr <= 12'(next_random(WRITE_STREAM));
              s_axil_wdata <= data;
            end
            address_delay = chance(WRITE_STREAM, 60) ? 0 : pick(WRITE_STREAM, 1, 4);
            data_delay = chance(WRITE_STREAM, 60) ? 0 : pick(WRITE_STREAM, 1, 4);
            address_done = 1'b0;
            data_done = 1'b0;
            write_state = W_REQUEST;
          end
        end
        W_REQUEST: begin
          if (s_axil_awvalid && s_axil_awready)
            address_done = 1'b1;
          if (s_axil_wvalid && s_axil_wready)
            data_done = 1'b1;
          if (address_delay > 0)
            address_delay--;
          if (data_delay > 0)
            data_delay--;
          if (address_done && data_done)
            write_state = W_RESPONSE;
        end
        W_RESPONSE: begin
          if (s_axil_bvalid && s_axil_bready) begin
            writes++;
            write_state = W_IDLE;
            write_wait = enable_due ? pick(WRITE_STREAM, 10, 400) : pick(WRITE_STREAM, 0, 30);
          end
        end
        default: write_state = W_IDLE;
      endcase
      s_axil_awvalid <= write_state == W_REQUEST && !address_done && address_delay == 0;
      s_axil_wvalid <= write_state == W_REQUEST && !data_done && data_delay == 0;
      s_axil_bready <= write_state == W_RESPONSE && !(s_axil_bvalid && s_axil_bready) && chance(WRITE_STREAM, 70);
    end
  end

  // AXI4-Lite reads, STATUS most often
  int read_state = 0;
  int read_wait = 0;
  int reads = 0;
  logic [4:0] status_seen = '0;

  always @(posedge axil_clk) begin
    int choice;
    if (axil_flush) begin
      s_axil_arvalid <= 1'b0;
      s_axil_rready <= 1'b0;
      read_state = 0;
      read_wait = pick(READ_STREAM, 0, 12);
    end else begin
      case (read_state)
        0: begin
          if (read_wait > 0) begin
            read_wait--;
          end else begin
            choice = pick(READ_STREAM, 0, 99);
            if (choice < 40)
              s_axil_araddr <= 12'h004;
            else if (choice < 90)
              s_axil_araddr <= 12'(4 * pick(READ_STREAM, 0, 7)) | 12'(pick(READ_STREAM, 0, 3));
            else
              s_axil_araddr <= 12'(next_random(READ_STREAM));
            s_axil_arvalid <= 1'b1;
            read_state = 1;
          end
        end
        1: begin
          if (s_axil_arvalid && s_axil_arready) begin
            s_axil_arvalid <= 1'b0;
            read_state = 2;
          end
        end
        2: begin
          if (s_axil_rvalid && s_axil_rready) begin
            reads++;
            if (s_axil_araddr[11:2] == 10'd1)
              status_seen |= s_axil_rdata[4:0];
            read_state = 0;
            read_wait = pick(READ_STREAM, 0, 20);
          end
        end
        default: read_state = 0;
      endcase
      s_axil_rready <= read_state == 2 && !(s_axil_rvalid && s_axil_rready) && chance(READ_STREAM, 70);
    end
  end

  // Scan enable toggles in the last cycles of the run, with traffic going on.
  // The open clock gates then load the tile tables from the idle bus, so the
  // design's own checks of the scores are switched off for the phase; the
  // ports are still compared.
  longint scan_high_cycles = 0;

  always @(posedge clk) begin
    if (cycle == run_cycles - scan_cycles && scan_cycles > 0)
      $assertoff;
    if (cycle >= run_cycles - scan_cycles && chance(SCAN_STREAM, 10))
      scan_en <= !scan_en;
    if (scan_en)
      scan_high_cycles++;
  end

  // End of run
  initial begin
    wait (cycle == run_cycles);
    @(negedge clk);
    $display("lockstep seed %0d: %0d cycles, %0d jobs made, %0d contexts (%0d beats), %0d query, %0d key and %0d value beats taken",
             seed, cycle, jobs_made, contexts, context_beats, query_beats_taken, key_beats_taken, value_beats_taken);
    $display("lockstep seed %0d: resets %0d core, %0d axil, %0d both (%0d at the minimum length), %0d writes, %0d reads, STATUS bits seen %b, scan_en high %0d cycles",
             seed, core_resets, axil_resets, both_resets, minimum_resets, writes, reads, status_seen, scan_high_cycles);
    if (u_pair.mismatch_cycles != 0 || u_pair.unknown_cycles != 0 || u_pair.internal_cycles != 0)
      $display("FAIL lockstep seed %0d: %0d cycles with a port mismatch, %0d with an unknown output, %0d with a unit output that differs",
               seed, u_pair.mismatch_cycles, u_pair.unknown_cycles, u_pair.internal_cycles);
    else if (u_pair.compared_cycles == 0 || contexts == 0 || key_beats_taken == 0 || value_beats_taken == 0)
      $display("FAIL lockstep seed %0d: too little traffic (%0d cycles compared, %0d contexts)", seed,
               u_pair.compared_cycles, contexts);
    else
      $display("PASS lockstep seed %0d: %0d cycles compared at every output port", seed, u_pair.compared_cycles);
    $finish;
  end

endmodule
