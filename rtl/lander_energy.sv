// Bin samples and format 0 candidate energies from the DFT's bins
module lander_energy (
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,

  input  logic active,
  input  logic [1:0][27:0] bin_i,
  input  logic [1:0][27:0] bin_q,
  output logic [63:0] sample_word,
  output logic [30:0] energy
);

  logic energy_clk;

  lander_clock_gate energy_gate (
    .clk(clk),
    .enable(active || rst),
    .test_enable(scan_mode),
    .gated_clk(energy_clk)
  );

  // The bins are at half scale, so their shift by 10 is a shift by 9 here
  function automatic logic [15:0] scale(input logic [27:0] value);
    logic [18:0] shifted;
    shifted = 19'(value >> 9);
    if (shifted[18:15] == 4'b0000 || shifted[18:15] == 4'b1111) begin
      return shifted[15:0];
    end
    return shifted[18] ? 16'h8000 : 16'h7FFF;
  endfunction

  // Samples
  always_ff @(posedge energy_clk) begin
    sample_word <= {scale(bin_q[1]), scale(bin_i[1]), scale(bin_q[0]), scale(bin_i[0])};
  end

  // Squares
  logic [3:0][30:0] squares;

  for (genvar k = 0; k < 4; k++) begin : part
    logic signed [15:0] value;
    logic [30:0] square;

    assign value = sample_word[16*k +: 16];
    assign square = 31'(value) * 31'(value);

    always_ff @(posedge energy_clk) begin
      squares[k] <= square;
    end
  end

  // Energy
  logic [32:0] total;

  assign total = 33'(squares[0]) + 33'(squares[1]) + 33'(squares[2]) + 33'(squares[3]);

  always_ff @(posedge energy_clk) begin
    energy <= 31'(total >> 2);
  end

endmodule
