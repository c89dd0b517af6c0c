// Readout OR chain along the spine. Tiles 0-1 and 6-7 pass one more stage
// here than tiles 2-5, whose requests take one more stage on the way out,
// so every tile's word reaches the normalizer the same number of cycles
// after its request. The combined word passes one more register on its way
// to the eight normalizer lanes, which are spread along the spine.
module atu_readout_chain (
  input  logic         clk,
  input  logic [255:0] tile_data [8],
  output logic [255:0] word
);

  logic [255:0] pin_data [8];
  logic [255:0] north_far;
  logic [255:0] north_near;
  logic [255:0] south_near;
  logic [255:0] south_far;
  logic [255:0] middle;

  // Pin registers
  always_ff @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      pin_data[t] <= tile_data[t];
    end
  end

  // Pair stages
  always_ff @(posedge clk) begin
    north_far  <= pin_data[0] | pin_data[1];
    north_near <= north_far | pin_data[2] | pin_data[3];
    south_far  <= pin_data[6] | pin_data[7];
    south_near <= south_far | pin_data[4] | pin_data[5];
  end

  // Middle, and on to the lanes
  always_ff @(posedge clk) begin
    middle <= north_near | south_near;
    word   <= middle;
  end

endmodule
