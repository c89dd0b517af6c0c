// AXI4-Lite slave and register map. A write takes effect on the axil_clk edge
// where the last of its address and data is taken; no new write is taken
// until its response has been sent. A STATUS write raises a clear request to
// the core and answers only once the core has acknowledged it.
module atu_axil_regs
  import atu_pkg::*;
(
  input  logic                  axil_clk,
  input  logic                  rst_n,
  input  logic                  ready_rst_n,

  input  logic [11:0]           s_axil_awaddr,
  input  logic                  s_axil_awvalid,
  output logic                  s_axil_awready,
  input  logic [31:0]           s_axil_wdata,
  input  logic [3:0]            s_axil_wstrb,
  input  logic                  s_axil_wvalid,
  output logic                  s_axil_wready,
  output logic [1:0]            s_axil_bresp,
  output logic                  s_axil_bvalid,
  input  logic                  s_axil_bready,
  input  logic [11:0]           s_axil_araddr,
  input  logic                  s_axil_arvalid,
  output logic                  s_axil_arready,
  output logic [31:0]           s_axil_rdata,
  output logic [1:0]            s_axil_rresp,
  output logic                  s_axil_rvalid,
  input  logic                  s_axil_rready,

  // core side
  input  logic [4:0]            status,
  input  logic [TOKEN_BITS-1:0] tokens,
  input  logic [31:0]           cycles,
  input  logic [TOKEN_BITS-1:0] error_token,
  input  logic                  clear_ack,
  output logic                  clear_request,
  output logic [3:0]            clear_mask,
  output logic                  enable
);

  localparam logic [9:0] ADDR_CTRL        = 10'h000;
  localparam logic [9:0] ADDR_STATUS      = 10'h001;
  localparam logic [9:0] ADDR_CONFIG      = 10'h002;
  localparam logic [9:0] ADDR_TOKENS      = 10'h003;
  localparam logic [9:0] ADDR_CYCLES      = 10'h004;
  localparam logic [9:0] ADDR_ERROR_TOKEN = 10'h005;
  localparam logic [9:0] ADDR_ID          = 10'h006;

  typedef enum logic [1:0] {
    W_IDLE,
    W_CLEAR,
    W_RESPONSE
  } write_phase_t;

  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Write channels
  write_phase_t write_phase;
  write_phase_t write_phase_next;
  logic         address_full;
  logic         address_full_next;
  logic [9:0]   address_held;
  logic         data_full;
  logic         data_full_next;
  logic [31:0]  data_held;
  logic [3:0]   strobe_held;
  logic         address_take;
  logic         data_take;
  logic         have_address;
  logic         have_data;
  logic [9:0]   write_address;
  logic [31:0]  write_data;
  logic [3:0]   write_strobe;
  logic         write_now;

  assign address_take  = s_axil_awvalid && s_axil_awready;
  assign data_take     = s_axil_wvalid && s_axil_wready;
  assign have_address  = address_full || address_take;
  assign have_data     = data_full || data_take;
  assign write_address = address_full ? address_held : s_axil_awaddr[11:2];
  assign write_data    = data_full ? data_held : s_axil_wdata;
  assign write_strobe  = data_full ? strobe_held : s_axil_wstrb;
  assign write_now     = (write_phase == W_IDLE) && have_address && have_data && !clear_ack;

  always_comb begin
    write_phase_next  = write_phase;
    address_full_next = have_address;
    data_full_next    = have_data;
    case (write_phase)
      W_IDLE: begin
        if (write_now) begin
          address_full_next = 1'b0;
          data_full_next    = 1'b0;
          if (write_address == ADDR_STATUS) begin
            write_phase_next = W_CLEAR;
          end else begin
            write_phase_next = W_RESPONSE;
          end
        end
      end
      W_CLEAR: begin
        if (clear_ack) begin
          write_phase_next = W_RESPONSE;
        end
      end
      default: begin
        if (s_axil_bready) begin
          write_phase_next = W_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      write_phase   <= W_IDLE;
      address_full  <= 1'b0;
      data_full     <= 1'b0;
      s_axil_bvalid <= 1'b0;
      clear_request <= 1'b0;
      enable        <= 1'b0;
    end else begin
      write_phase   <= write_phase_next;
      address_full  <= address_full_next;
      data_full     <= data_full_next;
      s_axil_bvalid <= (write_phase_next == W_RESPONSE);
      clear_request <= (write_phase_next == W_CLEAR);
      if (write_now && write_address == ADDR_CTRL && write_strobe[0]) begin
        enable <= write_data[0];
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (address_take) begin
      address_held <= s_axil_awaddr[11:2];
    end
    if (data_take) begin
      data_held   <= s_axil_wdata;
      strobe_held <= s_axil_wstrb;
    end
    if (write_now) begin
      clear_mask <= write_data[4:1] & {4{write_strobe[0]}};
    end
  end

  // A write is taken only while no other write is in progress.
  always_ff @(posedge axil_clk) begin
    s_axil_awready <= ready_rst_n && rst_n && (write_phase_next == W_IDLE) && !address_full_next;
    s_axil_wready  <= ready_rst_n && rst_n && (write_phase_next == W_IDLE) && !data_full_next;
  end

  // Read channel
  logic        read_take;
  logic        read_valid_next;
  logic [31:0] read_value;

  assign read_take       = s_axil_arvalid && s_axil_arready;
  assign read_valid_next = read_take || (s_axil_rvalid && !s_axil_rready);

  always_comb begin
    case (s_axil_araddr[11:2])
      ADDR_CTRL:        read_value = {31'd0, enable};
      ADDR_STATUS:      read_value = {27'd0, status};
      ADDR_CONFIG:      read_value = {12'd0, 8'(HEAD_SIZE), 8'(HEADS), 4'(TILE_LANES)};
      ADDR_TOKENS:      read_value = {15'd0, tokens};
      ADDR_CYCLES:      read_value = cycles;
      ADDR_ERROR_TOKEN: read_value = {15'd0, error_token};
      ADDR_ID:          read_value = UNIT_ID;
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      s_axil_rvalid <= 1'b0;
    end else begin
      s_axil_rvalid <= read_valid_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (read_take) begin
      s_axil_rdata <= read_value;
    end
  end

  always_ff @(posedge axil_clk) begin
    s_axil_arready <= ready_rst_n && rst_n && !read_valid_next;
  end

endmodule
