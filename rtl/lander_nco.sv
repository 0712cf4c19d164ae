// Quarter-wave NCO lookup, the table registered ahead of the quadrant fold
module lander_nco (
  input  logic clk,
  input  logic [9:0] phase,
  output logic signed [13:0] cosine,
  output logic signed [13:0] sine
);

  import lander_tables_pkg::*;

  // First quadrant entries, 0 to 4096
  logic [1:0] quadrant;
  logic [12:0] first_cosine;
  logic [12:0] first_sine;

  always_ff @(posedge clk) begin
    quadrant <= phase[9:8];
    first_cosine <= 13'(nco_cos({2'b00, phase[7:0]}));
    first_sine <= 13'(nco_sin({2'b00, phase[7:0]}));
  end

  // Swap in the odd quadrants, negate by quadrant
  logic signed [13:0] cosine_magnitude;
  logic signed [13:0] sine_magnitude;
  logic cosine_negative;
  logic sine_negative;

  assign cosine_magnitude = quadrant[0] ? {1'b0, first_sine} : {1'b0, first_cosine};
  assign sine_magnitude = quadrant[0] ? {1'b0, first_cosine} : {1'b0, first_sine};
  assign cosine_negative = quadrant[1] ^ quadrant[0];
  assign sine_negative = quadrant[1];

  assign cosine = cosine_negative ? -cosine_magnitude : cosine_magnitude;
  assign sine = sine_negative ? -sine_magnitude : sine_magnitude;

endmodule
