// Key and value slice of one tile, captured beside the tile.
module atu_kv_ingress (
  input  logic         clk,

  input  logic [127:0] key_data_in,
  input  logic [15:0]  key_scale_in,
  input  logic [127:0] val_data_in,
  input  logic [15:0]  val_scale_in,

  output logic [127:0] key_data,
  output logic [15:0]  key_scale,
  output logic [127:0] val_data,
  output logic [15:0]  val_scale
);

  logic [127:0] key_data_capture;
  logic [15:0]  key_scale_capture;
  logic [127:0] val_data_capture;
  logic [15:0]  val_scale_capture;

  // The capture flops load every cycle. The sequencer's valid bits reach the
  // tile a cycle after the handshake, so the slice waits one more flop here.
  always_ff @(posedge clk) begin
    key_data_capture  <= key_data_in;
    key_scale_capture <= key_scale_in;
    val_data_capture  <= val_data_in;
    val_scale_capture <= val_scale_in;
  end

  // Pin registers
  always_ff @(posedge clk) begin
    key_data  <= key_data_capture;
    key_scale <= key_scale_capture;
    val_data  <= val_data_capture;
    val_scale <= val_scale_capture;
  end

endmodule
