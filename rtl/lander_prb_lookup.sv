// The PRB lookup finds the owner of each block from its first beat in three
// stages: the PRB is compared with all 64 users, the lowest enabled match of
// the block's bank is encoded, and the owner's fields then give the bins, the
// buffer row and whether the block is used. The result holds until the next
// block's third stage, which comes after the twiddles of this block's last
// sample have been formed.
module lander_prb_lookup (
  input  logic clk,
  input  logic rst,

  input  logic block_start,
  input  logic [8:0] beat_prb,
  input  logic [3:0] beat_symbol,
  input  logic open_bank,
  input  logic [55:0] slot_offsets,

  input  logic [63:0] bank_snapshot_a,
  input  logic [63:0] bank_snapshot_b,
  input  logic [63:0] user_format,
  input  logic [64*9-1:0] user_prb,
  input  logic [64*4-1:0] user_m0,
  input  logic [64*4-1:0] user_first,
  input  logic [64*4-1:0] user_count,
  input  logic [64*4-1:0] next_symbol,
  input  logic [63:0] symbol_done,

  output logic block_used,
  output logic block_format,
  output logic [5:0] block_owner,
  output logic block_bank,
  output logic [3:0] block_row,
  output logic [1:0] first_channel,
  output logic [1:0] first_shift,
  output logic [1:0] second_channel,
  output logic [1:0] second_shift,
  output logic [3:0] commit_next,
  output logic commit_done
);

  // PRB compare
  logic [63:0] prb_match;
  logic compare_start;
  logic [3:0] compare_symbol;
  logic [3:0] compare_offset;
  logic compare_bank;
  logic [63:0] match;
  logic [63:0] offsets;

  for (genvar u = 0; u < 64; u++) begin : user
    assign match[u] = user_prb[9*u +: 9] == beat_prb;
  end

  // Symbols 14 and 15 read zero, but such a block never matches a next
  // expected symbol
  assign offsets = {8'd0, slot_offsets};

  always_ff @(posedge clk) begin
    prb_match <= match;
    compare_symbol <= beat_symbol;
    compare_offset <= offsets[4*beat_symbol +: 4];
    compare_bank <= open_bank;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_start <= 1'b0;
    end else begin
      compare_start <= block_start;
    end
  end

  // Owner
  logic [63:0] enabled_match;
  logic [5:0] lowest;
  logic found;
  logic owner_start;
  logic owner_found;
  logic [5:0] owner;
  logic [3:0] owner_symbol;
  logic [3:0] owner_offset;
  logic owner_bank;

  assign enabled_match = prb_match & (compare_bank ? bank_snapshot_b : bank_snapshot_a);
  assign found = |enabled_match;

  always_comb begin
    lowest = 6'd0;
    for (int u = 63; u >= 0; u--) begin
      if (enabled_match[u]) begin
        lowest = 6'(u);
      end
    end
  end

  always_ff @(posedge clk) begin
    owner_found <= found;
    owner <= lowest;
    owner_symbol <= compare_symbol;
    owner_offset <= compare_offset;
    owner_bank <= compare_bank;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      owner_start <= 1'b0;
    end else begin
      owner_start <= compare_start;
    end
  end

  // Owner fields
  logic owner_format;
  logic [3:0] owner_m0;
  logic [3:0] owner_first;
  logic [3:0] owner_count;
  logic [3:0] owner_next;
  logic owner_done;

  assign owner_format = user_format[owner];
  assign owner_m0 = user_m0[4*owner +: 4];
  assign owner_first = user_first[4*owner +: 4];
  assign owner_count = user_count[4*owner +: 4];
  assign owner_next = next_symbol[4*owner +: 4];
  assign owner_done = symbol_done[owner];

  // Bins
  logic [4:0] bin_sum;
  logic [3:0] bin;
  logic [3:0] next_bin;

  assign bin_sum = {1'b0, owner_m0} + {1'b0, owner_offset};

  always_comb begin
    if (bin_sum >= 5'd24) begin
      bin = 4'(bin_sum - 5'd24);
    end else if (bin_sum >= 5'd12) begin
      bin = 4'(bin_sum - 5'd12);
    end else begin
      bin = bin_sum[3:0];
    end
  end

  assign next_bin = bin == 4'd11 ? 4'd0 : bin + 4'd1;

  // Use and row
  logic [3:0] next_after;
  logic [4:0] owner_end;
  logic ordinal;

  assign next_after = owner_next + 4'd1;
  assign owner_end = {1'b0, owner_first} + {1'b0, owner_count};
  // A format 0 user has one or two symbols, so the low bits give the ordinal
  assign ordinal = owner_symbol[0] ^ owner_first[0];

  always_ff @(posedge clk) begin
    if (owner_start) begin
      block_used <= owner_found && !owner_done && owner_symbol == owner_next;
      block_format <= owner_format;
      block_owner <= owner;
      block_bank <= owner_bank;
      block_row <= owner_format ? owner_symbol : {1'b0, ordinal, 2'd0};
      first_channel <= 2'(bin % 4'd3);
      first_shift <= 2'(bin / 4'd3);
      second_channel <= 2'(next_bin % 4'd3);
      second_shift <= 2'(next_bin / 4'd3);
      commit_next <= next_after;
      commit_done <= {1'b0, next_after} == owner_end;
    end
  end

endmodule
