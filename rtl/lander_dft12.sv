// The 12-point DFT takes a block's samples as they arrive and gives the bins
// k = 3s + t of two bin groups t for both antennas. Each sample is turned by
// its twiddle for n t and added to one of four partial sums chosen by n mod 4,
// and a bin is then the 4-point DFT of these sums at shift s, formed one per
// cycle from a held copy. Because the rounded twiddles repeat with exact
// quarter turns every three places, every sum equals the direct 12-term sum
// bit for bit. The samples pass one extra register, since the bin groups are
// known only three cycles after the block's first beat.
module lander_dft12 (
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,

  input  logic sample_valid,
  input  logic [3:0] sample_position,
  input  logic [1:0] base_rotation,
  input  logic [63:0] sample_data,
  input  logic [1:0] first_channel,
  input  logic [1:0] second_channel,
  output logic closing_sample,
  output logic final_sample,

  input  logic hold_load,
  input  logic output_valid,
  input  logic output_channel,
  input  logic [1:0] output_shift,
  output logic [1:0][27:0] bin_i,
  output logic [1:0][27:0] bin_q
);

  // Clock gates
  logic delayed_valid;
  logic removed_valid;
  logic product_valid;
  logic stage_clk;
  logic accumulate_clk;
  logic hold_clk;
  logic output_clk;

  lander_clock_gate stage_gate (
    .clk(clk),
    .enable(sample_valid || delayed_valid || removed_valid || rst),
    .test_enable(scan_mode),
    .gated_clk(stage_clk)
  );

  lander_clock_gate accumulate_gate (
    .clk(clk),
    .enable(product_valid || rst),
    .test_enable(scan_mode),
    .gated_clk(accumulate_clk)
  );

  lander_clock_gate hold_gate (
    .clk(clk),
    .enable(hold_load || rst),
    .test_enable(scan_mode),
    .gated_clk(hold_clk)
  );

  lander_clock_gate output_gate (
    .clk(clk),
    .enable(output_valid || rst),
    .test_enable(scan_mode),
    .gated_clk(output_clk)
  );

  // Sample tags
  logic [3:0] delayed_position;
  logic [1:0] delayed_rotation;
  logic [3:0] removed_position;
  logic [1:0] removed_rotation;
  logic [3:0] product_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      delayed_valid <= 1'b0;
      removed_valid <= 1'b0;
      product_valid <= 1'b0;
      final_sample <= 1'b0;
    end else begin
      delayed_valid <= sample_valid;
      removed_valid <= delayed_valid;
      product_valid <= removed_valid;
      final_sample <= product_valid && product_position == 4'd11;
    end
  end

  always_ff @(posedge stage_clk) begin
    delayed_position <= sample_position;
    delayed_rotation <= base_rotation;
    removed_position <= delayed_position;
    removed_rotation <= delayed_rotation;
    product_position <= removed_position;
  end

  assign closing_sample = removed_valid && removed_position == 4'd11;

  // Twiddle of sample n in group t, n t mod 12 = 3 d + r, as W[r] turned by d
  // quarter turns
  function automatic logic [3:0] twiddle(input logic [3:0] position, input logic [1:0] channel);
    logic [3:0] index;
    case (channel)
      2'd1: index = position;
      2'd2: index = position < 4'd6 ? {position[2:0], 1'b0} : {position[2:0], 1'b0} - 4'd12;
      default: index = 4'd0;
    endcase
    case (index)
      4'd1: return {2'd1, 2'd0};
      4'd2: return {2'd2, 2'd0};
      4'd3: return {2'd0, 2'd1};
      4'd4: return {2'd1, 2'd1};
      4'd5: return {2'd2, 2'd1};
      4'd6: return {2'd0, 2'd2};
      4'd7: return {2'd1, 2'd2};
      4'd8: return {2'd2, 2'd2};
      4'd9: return {2'd0, 2'd3};
      4'd10: return {2'd1, 2'd3};
      4'd11: return {2'd2, 2'd3};
      default: return {2'd0, 2'd0};
    endcase
  endfunction

  // The part (real or imaginary) of x W[r] as two terms, with
  // W'[1] = (111, -64) and W'[2] = (64, -111) at half scale. The terms are
  // 111 x.i, 111 x.q, 64 x.i and 64 x.q, coded 0 to 3.
  function automatic logic [4:0] addend_code(input logic [1:0] r, input logic part, input logic negate);
    logic [1:0] first_term;
    logic first_negate;
    logic second_term;
    logic second_negate;
    case ({part, r})
      3'b0_01: {first_term, first_negate, second_term, second_negate} = {2'd0, 1'b0, 1'b1, 1'b0};
      3'b0_10: {first_term, first_negate, second_term, second_negate} = {2'd1, 1'b0, 1'b0, 1'b0};
      3'b1_00: {first_term, first_negate, second_term, second_negate} = {2'd3, 1'b0, 1'b1, 1'b0};
      3'b1_01: {first_term, first_negate, second_term, second_negate} = {2'd1, 1'b0, 1'b0, 1'b1};
      3'b1_10: {first_term, first_negate, second_term, second_negate} = {2'd0, 1'b1, 1'b1, 1'b0};
      default: {first_term, first_negate, second_term, second_negate} = {2'd2, 1'b0, 1'b0, 1'b0};
    endcase
    return {first_term, first_negate ^ negate, second_term, second_negate ^ negate};
  endfunction

  function automatic logic [26:0] accumulate(input logic [26:0] head, input logic restart,
                                             input logic [4:0] code, input logic [3:0][26:0] terms);
    logic [26:0] first_term;
    logic [26:0] second_term;
    first_term = terms[code[4:3]] ^ {27{code[2]}};
    second_term = (code[1] ? terms[3] : terms[2]) ^ {27{code[0]}};
    return (restart ? 27'd0 : head) + first_term + second_term + 27'(code[2]) + 27'(code[0]);
  endfunction

  // One part of a partial sum turned by step quarter turns, inverted when it
  // is to be subtracted, with the carry to add in the top bit
  function automatic logic [28:0] turned(input logic [26:0] real_part, input logic [26:0] imag_part,
                                         input logic [1:0] step, input logic imaginary);
    logic use_imag;
    logic negate;
    logic [27:0] value;
    use_imag = step[0] ^ imaginary;
    negate = imaginary ? step[1] ^ step[0] : step[1];
    value = 28'(signed'(use_imag ? imag_part : real_part));
    return {negate, value ^ {28{negate}}};
  endfunction

  // Addend selection per bin group, registered with the products
  logic [1:0][4:0] code_i;
  logic [1:0][4:0] code_q;
  logic load;

  for (genvar c = 0; c < 2; c++) begin : group
    logic [3:0] turn;
    logic [1:0] quarter;

    assign turn = twiddle(removed_position, c == 0 ? first_channel : second_channel);
    assign quarter = turn[1:0] + removed_rotation;

    always_ff @(posedge stage_clk) begin
      code_i[c] <= addend_code(turn[3:2], quarter[0], quarter[1]);
      code_q[c] <= addend_code(turn[3:2], !quarter[0], quarter[1] ^ quarter[0]);
    end
  end

  always_ff @(posedge stage_clk) begin
    load <= removed_position < 4'd4;
  end

  // Quarter turns e s of partial sum e
  logic [3:1][1:0] steps;

  assign steps[1] = output_shift;
  assign steps[2] = {output_shift[0], 1'b0};
  assign steps[3] = output_shift + {output_shift[0], 1'b0};

  for (genvar a = 0; a < 2; a++) begin : antenna
    // Base removal as x (1 - j), the rest of the base phase is in the rotation
    logic signed [15:0] delayed_i;
    logic signed [15:0] delayed_q;
    logic signed [17:0] removed_i;
    logic signed [17:0] removed_q;

    always_ff @(posedge stage_clk) begin
      delayed_i <= sample_data[32*a +: 16];
      delayed_q <= sample_data[32*a+16 +: 16];
    end

    always_ff @(posedge stage_clk) begin
      removed_i <= 18'(delayed_i) + 18'(delayed_q);
      removed_q <= 18'(delayed_q) - 18'(delayed_i);
    end

    // Products
    logic signed [23:0] scaled_i;
    logic signed [23:0] scaled_q;
    logic signed [17:0] plain_i;
    logic signed [17:0] plain_q;
    logic [3:0][26:0] terms;

    always_ff @(posedge stage_clk) begin
      scaled_i <= removed_i * 24'sd111;
      scaled_q <= removed_q * 24'sd111;
      plain_i <= removed_i;
      plain_q <= removed_q;
    end

    assign terms[0] = 27'(scaled_i);
    assign terms[1] = 27'(scaled_q);
    assign terms[2] = {{3{plain_i[17]}}, plain_i, 6'd0};
    assign terms[3] = {{3{plain_q[17]}}, plain_q, 6'd0};

    // Partial sums and their held copies
    logic [1:0][3:0][26:0] hold_i;
    logic [1:0][3:0][26:0] hold_q;

    for (genvar c = 0; c < 2; c++) begin : group
      logic [3:0][26:0] circle_i;
      logic [3:0][26:0] circle_q;
      logic [26:0] next_i;
      logic [26:0] next_q;

      assign next_i = accumulate(circle_i[0], load, code_i[c], terms);
      assign next_q = accumulate(circle_q[0], load, code_q[c], terms);

      // Position 0 holds the partial sum of the next sample's n mod 4
      always_ff @(posedge accumulate_clk) begin
        circle_i <= {next_i, circle_i[3:1]};
        circle_q <= {next_q, circle_q[3:1]};
      end

      always_ff @(posedge hold_clk) begin
        hold_i[c] <= circle_i;
        hold_q[c] <= circle_q;
      end
    end

    // Bin of shift s from the held partial sums
    logic [3:0][26:0] selected_i;
    logic [3:0][26:0] selected_q;
    logic [3:1][28:0] parts_i;
    logic [3:1][28:0] parts_q;
    logic [27:0] sum_i;
    logic [27:0] sum_q;

    assign selected_i = hold_i[output_channel];
    assign selected_q = hold_q[output_channel];

    for (genvar e = 1; e < 4; e++) begin : partial
      assign parts_i[e] = turned(selected_i[e], selected_q[e], steps[e], 1'b0);
      assign parts_q[e] = turned(selected_i[e], selected_q[e], steps[e], 1'b1);
    end

    assign sum_i = 28'(signed'(selected_i[0])) + parts_i[1][27:0] + parts_i[2][27:0] + parts_i[3][27:0]
                 + 28'(parts_i[1][28]) + 28'(parts_i[2][28]) + 28'(parts_i[3][28]);
    assign sum_q = 28'(signed'(selected_q[0])) + parts_q[1][27:0] + parts_q[2][27:0] + parts_q[3][27:0]
                 + 28'(parts_q[1][28]) + 28'(parts_q[2][28]) + 28'(parts_q[3][28]);

    always_ff @(posedge output_clk) begin
      bin_i[a] <= sum_i;
      bin_q[a] <= sum_q;
    end
  end

endmodule
