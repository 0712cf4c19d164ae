// Two-antenna complex rotation by (cosine, sine) in units of 1/4096
module lander_rotator (
  input  logic clk,
  input  logic [63:0] sample,
  input  logic signed [13:0] cosine,
  input  logic signed [13:0] sine,
  output logic [63:0] rotated
);

  for (genvar a = 0; a < 2; a++) begin : antenna
    logic signed [15:0] in_phase;
    logic signed [15:0] quadrature;

    assign in_phase = sample[32*a +: 16];
    assign quadrature = sample[32*a+16 +: 16];

    // Products, at most 2**27 in magnitude
    logic signed [28:0] in_phase_cosine;
    logic signed [28:0] quadrature_sine;
    logic signed [28:0] quadrature_cosine;
    logic signed [28:0] in_phase_sine;

    always_ff @(posedge clk) begin
      in_phase_cosine <= in_phase * cosine;
      quadrature_sine <= quadrature * sine;
      quadrature_cosine <= quadrature * cosine;
      in_phase_sine <= in_phase * sine;
    end

    // Sums, scaled back and saturated
    logic signed [29:0] sum_in_phase;
    logic signed [29:0] sum_quadrature;
    logic signed [17:0] scaled_in_phase;
    logic signed [17:0] scaled_quadrature;

    assign sum_in_phase = in_phase_cosine + quadrature_sine;
    assign sum_quadrature = quadrature_cosine - in_phase_sine;
    assign scaled_in_phase = 18'(sum_in_phase >>> 12);
    assign scaled_quadrature = 18'(sum_quadrature >>> 12);

    always_ff @(posedge clk) begin
      rotated[32*a +: 16] <= saturate(scaled_in_phase);
      rotated[32*a+16 +: 16] <= saturate(scaled_quadrature);
    end
  end

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -18'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endmodule
