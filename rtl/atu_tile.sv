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

endmodule
