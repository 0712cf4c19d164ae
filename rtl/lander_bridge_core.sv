// Core half of the register bridge
module lander_bridge_core (
  input  logic clk,
  input  logic rst,
  input  logic request,
  input  logic [31:0] access_read_data,
  input  logic access_error,
  output logic access,
  output logic acknowledge,
  output logic [31:0] read_data,
  output logic error
);

  logic request_seen;
  logic respond;
  logic armed;

  // The request synchronizer has no reset. A request that is still up when
  // the core leaves reset keeps armed low until it falls, so it is answered
  // with an error and never served again with data that the ring node may
  // already have replaced by its response.
  lander_sync_bit request_sync (
    .clk(clk),
    .rst(1'b0),
    .d(request),
    .q(request_seen)
  );

  assign respond = request_seen && !acknowledge;
  assign access = respond && armed;

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      armed <= armed || !request_seen;
    end
  end

  // Result held with the acknowledge, kept through a core reset
  always_ff @(posedge clk) begin
    if (respond) begin
      read_data <= access_read_data;
      error <= access_error || !armed;
    end
  end

endmodule
