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

  // The request synchronizer and the acknowledge have no reset, so each
  // request is answered once and its result stays still until the request
  // falls, across a core reset too. armed is low from a core reset until the
  // request falls, so a request answered in that time gets an error and no
  // access.
  lander_sync_bit request_sync (
    .clk(clk),
    .rst(1'b0),
    .d(request),
    .q(request_seen)
  );

  assign respond = request_seen && !acknowledge;
  assign access = respond && armed;

  always_ff @(posedge clk) begin
    acknowledge <= request_seen;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else begin
      armed <= armed || !request_seen;
    end
  end

  // Result held with the acknowledge
  always_ff @(posedge clk) begin
    if (respond) begin
      read_data <= access_read_data;
      error <= access_error || !armed;
    end
  end

endmodule
