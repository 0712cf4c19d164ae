// Two-flop synchronizer for one level signal
module lander_sync_bit (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  // The first stage may go metastable and must feed nothing but the second
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= d;
      second_stage <= first_stage;
    end
  end

  assign q = second_stage;

endmodule
