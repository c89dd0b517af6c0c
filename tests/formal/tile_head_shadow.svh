
  // environment: after a reset, no key beat until the head is written again
  logic reset_seen_n;
  logic head_pending;

  always_ff @(posedge clk) begin
    reset_seen_n <= rst_n;
    if (!reset_seen_n) begin
      head_pending <= 1'b1;
    end else if (tbl_head_we) begin
      head_pending <= 1'b0;
    end
  end

  always_comb begin
    if (head_pending) begin
      assume (!key_valid);
    end
  end

  // the mutant's head write enable, which also loads in reset, and its Q and emax
  logic                 mutant_head_we_q;
  logic [QSUM_BITS-1:0] mutant_qsum;
  logic [7:0]           mutant_qexp;

  always_ff @(posedge clk) begin
    mutant_head_we_q <= tbl_head_we;
  end

  always_ff @(posedge clk) begin
    if (mutant_head_we_q || scan_en) begin
      mutant_qsum <= tbl_qsum_q;
      mutant_qexp <= tbl_qexp_q;
    end
  end

  // a finished lane takes Q and emax into the score scale in this cycle
  always_comb begin
    if (|lane_done) begin
      assert (qsum == mutant_qsum && qexp == mutant_qexp);
    end
  end
