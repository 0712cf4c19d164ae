// Two-flop reset synchronizer, synchronous on both edges of the reset
module lander_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= !rst_n_in;
    second_stage <= first_stage;
  end

  // Scan drives the reset straight from the pin so that the test can control it
  assign rst = scan_mode ? !rst_n_in : second_stage;

endmodule
