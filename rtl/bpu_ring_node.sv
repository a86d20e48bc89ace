// Configuration ring stage. Every byte leaves one ring_clk cycle after it
// arrives. A frame whose hop count arrives as zero belongs to this block: a
// write changes one of the registers, a read replaces the data byte with the
// register's value.
module bpu_ring_node
  import bpu_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,

  output config_t     ring_config,
  input  logic [63:0] ring_status
);

  localparam config_t CONFIG_RESET = '{l2_credits: 4'd4, runahead: 5'd8, prefetch: 1'b1, predict: 1'b1};

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_HOP = 2'd1;
  localparam logic [1:0] STATE_DATA = 2'd2;

  localparam logic [5:0] ADDRESS_CONTROL = 6'h00;
  localparam logic [5:0] ADDRESS_RUNAHEAD = 6'h01;
  localparam logic [5:0] ADDRESS_L2_CREDITS = 6'h02;

  logic [1:0] state;
  logic       header_write;
  logic [5:0] header_address;
  logic       owned;
  config_t    registers;
  config_t    registers_next;
  logic       write_now;
  logic [7:0] read_data;
  logic [7:0] out_next;

  // Register read
  always_comb begin
    read_data = 8'h00;
    case (header_address)
      ADDRESS_CONTROL: read_data = {6'd0, registers.prefetch, registers.predict};
      ADDRESS_RUNAHEAD: read_data = {3'd0, registers.runahead};
      ADDRESS_L2_CREDITS: read_data = {4'd0, registers.l2_credits};
      default: begin
        if (header_address[5:3] == 3'b010) begin
          read_data = ring_status[8 * header_address[2:0] +: 8];
        end
      end
    endcase
  end

  // Register write, taken at the edge that samples the data byte
  assign write_now = (state == STATE_DATA) & owned & header_write;

  always_comb begin
    registers_next = registers;
    if (write_now) begin
      case (header_address)
        ADDRESS_CONTROL: begin
          registers_next.predict = ring_in[0];
          registers_next.prefetch = ring_in[1];
        end
        ADDRESS_RUNAHEAD: registers_next.runahead = ring_in[4:0];
        ADDRESS_L2_CREDITS: registers_next.l2_credits = ring_in[3:0];
        default: ;
      endcase
    end
  end

  // Byte forwarding
  always_comb begin
    out_next = ring_in;
    if (state == STATE_HOP) begin
      out_next = ring_in - 8'd1;
    end else if ((state == STATE_DATA) & owned & !header_write) begin
      out_next = read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state <= STATE_IDLE;
      ring_out <= 8'h00;
      registers <= CONFIG_RESET;
    end else begin
      ring_out <= out_next;
      registers <= registers_next;
      case (state)
        STATE_IDLE: begin
          if (ring_in[7]) begin
            state <= STATE_HOP;
          end
        end
        STATE_HOP: state <= STATE_DATA;
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Frame header and ownership
  always_ff @(posedge ring_clk) begin
    if (state == STATE_IDLE) begin
      header_write <= ring_in[6];
      header_address <= ring_in[5:0];
    end
    if (state == STATE_HOP) begin
      owned <= ring_in == 8'h00;
    end
  end

  // The crossing samples the value after this edge, so a write is not one handshake late
  assign ring_config = ring_rst_n ? registers_next : CONFIG_RESET;

endmodule
