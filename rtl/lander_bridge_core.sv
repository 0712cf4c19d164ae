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
  // In the reset's first cycle armed still holds its old value, so the error
  // takes the reset too. The access made in that cycle has no effect, since
  // the reset clears every register that it could write.
  always_ff @(posedge clk) begin
    if (respond) begin
      read_data <= access_read_data;
      error <= access_error || !armed || rst;
    end
  end

  // Result held until the request falls
  // answered has no reset, so that the check spans a core reset, and starts
  // low so that no random start value is checked.
  logic answered = 1'b0;
  logic [31:0] answered_read_data;
  logic answered_error;

  always_ff @(posedge clk) begin
    answered <= request_seen && (answered || acknowledge);
    if (!answered) begin
      answered_read_data <= read_data;
      answered_error <= error;
    end
    if (answered) begin
      assert (read_data === answered_read_data && error === answered_error);
    end
  end

endmodule
