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

  lander_sync_bit request_sync (
    .clk(clk),
    .rst(rst),
    .d(request),
    .q(request_seen)
  );

  // The request synchronizer restarts from zero with the core, so armed is
  // set in the first cycle after reset, and a request that is still up when
  // the core leaves reset is served once the synchronizer passes it.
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
