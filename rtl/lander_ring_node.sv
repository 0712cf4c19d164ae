// The ring node counts valid bytes into six-byte packets and decides at each
// header whether to forward the packet, take it, or discard it while busy. A
// taken request goes to the core through the bridge, and the response then
// leaves as six consecutive bytes. Forwarded bytes leave one cycle after they
// arrive, with the hop count of a request reduced by one.
module lander_ring_node (
  input  logic clk,
  input  logic rst,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,

  output logic start,
  output logic [7:0] address,
  output logic [28:0] write_data,
  output logic write,
  input  logic capture,
  input  logic finished,
  input  logic error,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    Forward,
    Take,
    Discard
  } mode_t;

  // Packet framing
  logic [31:0] data;
  logic [2:0] byte_index;
  logic header;
  logic last_byte;
  mode_t mode;
  mode_t header_mode;
  logic busy;
  logic sending;
  logic [2:0] send_index;

  assign header = ring_in_valid && byte_index == 3'd0;
  assign last_byte = ring_in_valid && byte_index == 3'd5;

  always_comb begin
    if (busy) begin
      header_mode = Discard;
    end else if (!ring_in_data[4] && ring_in_data[2:0] == 3'd0) begin
      header_mode = Take;
    end else begin
      header_mode = Forward;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_index <= 3'd0;
      mode <= Forward;
    end else if (ring_in_valid) begin
      byte_index <= last_byte ? 3'd0 : byte_index + 3'd1;
      if (header) begin
        mode <= header_mode;
      end
    end
  end

  // Request capture
  logic taking;

  assign taking = ring_in_valid && !header && mode == Take;
  assign start = last_byte && mode == Take;

  always_ff @(posedge clk) begin
    if (header && header_mode == Take) begin
      write <= ring_in_data[3];
    end
    if (taking && byte_index == 3'd1) begin
      address <= ring_in_data;
    end
    // An error answer may come in the cycle of the request's last byte
    if (finished && error) begin
      data <= 32'd0;
    end else if (taking && byte_index != 3'd1) begin
      data <= {ring_in_data, data[31:8]};
    end else if (capture) begin
      data <= read_data;
    end else if (sending && send_index >= 3'd2) begin
      data <= {8'd0, data[31:8]};
    end
  end

  // The core never needs the top bits of a write
  assign write_data = data[28:0];

  // Busy from a taken request to its last response byte
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      sending <= 1'b0;
      send_index <= 3'd0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end
      if (finished || sending) begin
        sending <= send_index != 3'd5;
        busy <= send_index != 3'd5;
        send_index <= send_index == 3'd5 ? 3'd0 : send_index + 3'd1;
      end
    end
  end

  // Output register
  logic [7:0] forward_data;
  logic [7:0] response_data;

  always_comb begin
    forward_data = ring_in_data;
    if (header && !ring_in_data[4]) begin
      forward_data[2:0] = ring_in_data[2:0] - 3'd1;
    end
  end

  always_comb begin
    case (send_index)
      3'd0: response_data = {2'b00, error, 1'b1, write, 3'b000};
      3'd1: response_data = address;
      default: response_data = data[7:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else if (finished || sending) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_data;
    end else begin
      ring_out_valid <= ring_in_valid && (header ? header_mode == Forward : mode == Forward);
      ring_out_data <= forward_data;
    end
  end

endmodule
