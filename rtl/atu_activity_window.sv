// Clock-gate enable for a group of registers that load every cycle. The
// window opens in the cycle after start and stays open for DEPTH cycles after
// the last start, and through a reset and DEPTH cycles after it, so that the
// registers behind the gate have loaded their idle values again before it
// closes.
module atu_activity_window #(
  parameter int DEPTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic start,
  output logic enable
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      count <= COUNT_BITS'(DEPTH);
    end else if (count != '0) begin
      count <= count - 1'b1;
    end
  end

  assign enable = (count != '0);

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

  // The count never passes DEPTH, so a closed window stays closed until the
  // next start
  always_ff @(posedge clk) begin
    if (check_age == 5'd16 && !scan_en) begin
      assert (count <= COUNT_BITS'(DEPTH))
        else $error("activity window: count %0d above its depth %0d", count, DEPTH);
    end
  end

endmodule
