// Core side of the status register: sticky flags, job counts and the clear
// handshake with the AXI4-Lite side.
module atu_status
  import atu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  job_busy,
  input  logic                  event_done,
  input  logic                  event_value_early,
  input  logic                  event_value_late,
  input  logic                  event_key_half,
  input  logic                  publish,
  input  logic [TOKEN_BITS-1:0] publish_tokens,
  input  logic [31:0]           publish_cycles,
  input  logic [TOKEN_BITS-1:0] publish_error_token,

  // clear handshake, levels
  input  logic                  clear_request,
  input  logic [3:0]            clear_mask,
  output logic                  clear_ack,

  output logic [4:0]            status,
  output logic [TOKEN_BITS-1:0] tokens,
  output logic [31:0]           cycles,
  output logic [TOKEN_BITS-1:0] error_token
);

  logic [3:0] events;
  logic [3:0] events_last;
  logic [3:0] flags;
  logic [3:0] keep;
  logic       clear_now;
  logic       busy_shown;

  assign events = {event_key_half, event_value_late, event_value_early, event_done};

  // The acknowledge follows the request in and out of reset, so a clear
  // written while the core is in reset still completes.
  always_ff @(posedge clk) begin
    clear_ack <= clear_request;
  end

  assign clear_now = clear_request && !clear_ack;

  // The request rises on the axil_clk edge that completes the write. Events
  // of both clk cycles in that axil_clk cycle count as simultaneous with the
  // write and keep their flags.
  assign keep = ~clear_mask | events_last;

  // Busy is shown one edge behind the sequencer, as the flags are behind
  // their events, so that a read between the end of a job and its done flag
  // never sees both bits low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_last   <= '0;
      flags         <= '0;
      busy_shown    <= 1'b0;
    end else begin
      events_last   <= events;
      busy_shown    <= job_busy;
      if (clear_now) begin
        flags <= events | (flags & keep);
      end else begin
        flags <= events | flags;
      end
    end
  end

  assign status = {flags, busy_shown};

  // Counts of the last job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens      <= '0;
      cycles      <= '0;
      error_token <= '0;
    end else if (publish) begin
      tokens      <= publish_tokens;
      cycles      <= publish_cycles;
      error_token <= publish_error_token;
    end
  end

endmodule
