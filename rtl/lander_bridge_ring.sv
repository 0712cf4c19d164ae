// The ring half of the register bridge runs the four-phase handshake for one
// request at a time. A new request is raised only once the previous
// acknowledge has fallen, which also covers a reset of either domain. While
// the core is in reset a request is answered at once with an error, and a
// request that is waiting when the core reset shows up is abandoned the same
// way.
module lander_bridge_ring (
  input  logic clk,
  input  logic rst,
  input  logic start,
  input  logic core_reset,
  input  logic acknowledge,
  input  logic access_error,
  output logic request,
  output logic capture,
  output logic finished,
  output logic error
);

  typedef enum logic [1:0] {
    Idle,
    Raise,
    Wait,
    Release
  } state_t;

  state_t state;
  logic acknowledge_seen;
  logic core_down;
  logic result_error;

  lander_sync_bit acknowledge_sync (
    .clk(clk),
    .rst(rst),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  lander_sync_bit core_reset_sync (
    .clk(clk),
    .rst(rst),
    .d(core_reset),
    .q(core_down)
  );

  // Core result taken while the acknowledge holds it
  assign capture = state == Wait && acknowledge_seen;

  always_comb begin
    finished = 1'b0;
    error = 1'b1;
    case (state)
      Idle: finished = start && core_down;
      Raise: finished = core_down;
      Wait: finished = core_down && !acknowledge_seen;
      Release: begin
        finished = !acknowledge_seen;
        error = result_error;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= Idle;
      request <= 1'b0;
    end else begin
      case (state)
        Idle: begin
          if (start && !core_down) begin
            state <= acknowledge_seen ? Raise : Wait;
            request <= !acknowledge_seen;
          end
        end
        Raise: begin
          if (core_down) begin
            state <= Idle;
          end else if (!acknowledge_seen) begin
            state <= Wait;
            request <= 1'b1;
          end
        end
        Wait: begin
          if (acknowledge_seen) begin
            state <= Release;
            request <= 1'b0;
          end else if (core_down) begin
            state <= Idle;
            request <= 1'b0;
          end
        end
        Release: begin
          if (!acknowledge_seen) begin
            state <= Idle;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      result_error <= access_error;
    end
  end

endmodule
