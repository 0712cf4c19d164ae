// The despreader turns each block of twelve beats into buffer words. The PRB
// lookup runs on the block's first beat, the DFT takes every beat of an open
// slot, and a used block's bins are then read out of the DFT's held sums: one
// cycle for a format 1 word, eight for the four words of format 0 energies.
// The per-user next symbols advance when the last beat of a used block
// arrives, and the last word of a slot is written 18 cycles after its last
// beat.
module lander_despreader (
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,

  input  logic beat_valid,
  input  logic [3:0] beat_position,
  input  logic [63:0] beat_data,
  input  logic [8:0] beat_prb,
  input  logic [3:0] beat_symbol,
  input  logic open_bank,
  input  logic [4:0] slot_group,
  input  logic [55:0] slot_offsets,

  input  logic [63:0] bank_snapshot_a,
  input  logic [63:0] bank_snapshot_b,
  input  logic [64*4-1:0] next_symbol,
  input  logic [63:0] symbol_done,
  output logic block_used,
  output logic commit,
  output logic [5:0] commit_owner,
  output logic [3:0] commit_next,
  output logic commit_done,

  input  logic [63:0] user_format,
  input  logic [64*9-1:0] user_prb,
  input  logic [64*4-1:0] user_m0,
  input  logic [64*4-1:0] user_first,
  input  logic [64*4-1:0] user_count,

  output logic write_valid,
  output logic write_bank,
  output logic [1:0] write_sram,
  output logic [7:0] write_address,
  output logic [63:0] write_data
);

  import lander_tables_pkg::base_phase;

  // Lookup
  logic block_format;
  logic block_bank;
  logic [3:0] block_row;
  logic [1:0] first_channel;
  logic [1:0] first_shift;
  logic [1:0] second_channel;
  logic [1:0] second_shift;

  lander_prb_lookup lookup (
    .clk(clk),
    .rst(rst),
    .block_start(beat_valid && beat_position == 4'd0),
    .beat_prb(beat_prb),
    .beat_symbol(beat_symbol),
    .open_bank(open_bank),
    .slot_offsets(slot_offsets),
    .bank_snapshot_a(bank_snapshot_a),
    .bank_snapshot_b(bank_snapshot_b),
    .user_format(user_format),
    .user_prb(user_prb),
    .user_m0(user_m0),
    .user_first(user_first),
    .user_count(user_count),
    .next_symbol(next_symbol),
    .symbol_done(symbol_done),
    .block_used(block_used),
    .block_format(block_format),
    .block_owner(commit_owner),
    .block_bank(block_bank),
    .block_row(block_row),
    .first_channel(first_channel),
    .first_shift(first_shift),
    .second_channel(second_channel),
    .second_shift(second_shift),
    .commit_next(commit_next),
    .commit_done(commit_done)
  );

  assign commit = beat_valid && beat_position == 4'd11 && block_used;

  // Base phase as quarter turns of x (1 - j): codes -3, -1, +1, +3 turn by
  // 2, 3, 0 and 1
  logic [1:0] base_rotation;

  assign base_rotation = base_phase(slot_group, beat_position) + 2'd2;

  // DFT
  logic closing_sample;
  logic final_sample;
  logic hold_load;
  logic output_valid;
  logic output_channel;
  logic [1:0] output_shift;
  logic [1:0][27:0] bin_i;
  logic [1:0][27:0] bin_q;

  lander_dft12 dft (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .sample_valid(beat_valid),
    .sample_position(beat_position),
    .base_rotation(base_rotation),
    .sample_data(beat_data),
    .first_channel(first_channel),
    .second_channel(second_channel),
    .closing_sample(closing_sample),
    .final_sample(final_sample),
    .hold_load(hold_load),
    .output_valid(output_valid),
    .output_channel(output_channel),
    .output_shift(output_shift),
    .bin_i(bin_i),
    .bin_q(bin_q)
  );

  // Finished block
  // The next block's lookup can overwrite the context before the last sample
  // has been accumulated, so it is kept when that sample's twiddle is formed.
  logic finish_used;
  logic finish_format;
  logic [5:0] finish_owner;
  logic finish_bank;
  logic [3:0] finish_row;
  logic [1:0] finish_first_shift;
  logic [1:0] finish_second_shift;

  always_ff @(posedge clk) begin
    if (closing_sample) begin
      finish_used <= block_used;
      finish_format <= block_format;
      finish_owner <= commit_owner;
      finish_bank <= block_bank;
      finish_row <= block_row;
      finish_first_shift <= first_shift;
      finish_second_shift <= second_shift;
    end
  end

  assign hold_load = final_sample && finish_used;

  // Block read out
  logic out_format;
  logic [5:0] out_owner;
  logic out_bank;
  logic [3:0] out_row;
  logic [1:0] out_first_shift;
  logic [1:0] out_second_shift;
  logic [2:0] out_count;
  logic [2:0] following;

  always_ff @(posedge clk) begin
    if (hold_load) begin
      out_format <= finish_format;
      out_owner <= finish_owner;
      out_bank <= finish_bank;
      out_row <= finish_row;
      out_first_shift <= finish_first_shift;
      out_second_shift <= finish_second_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
      out_count <= 3'd0;
    end else if (hold_load) begin
      output_valid <= 1'b1;
      out_count <= 3'd0;
    end else if (output_valid) begin
      output_valid <= !out_format && out_count != 3'd7;
      out_count <= out_count + 3'd1;
    end
  end

  // Format 0 alternates the two bin groups, candidates 3w and 3w + 1
  assign following = out_count + 3'd1;

  always_ff @(posedge clk) begin
    if (hold_load) begin
      output_channel <= 1'b0;
      output_shift <= finish_first_shift;
    end else begin
      output_channel <= following[0];
      output_shift <= (following[0] ? out_second_shift : out_first_shift) + following[2:1];
    end
  end

  // Tags of the read out
  logic bin_valid;
  logic sample_valid;
  logic square_valid;
  logic energy_valid;
  logic [2:0] bin_count;
  logic [2:0] sample_count;
  logic [2:0] square_count;
  logic [2:0] energy_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
      sample_valid <= 1'b0;
      square_valid <= 1'b0;
      energy_valid <= 1'b0;
    end else begin
      bin_valid <= output_valid;
      sample_valid <= bin_valid;
      square_valid <= sample_valid;
      energy_valid <= square_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin_count <= out_count;
    sample_count <= bin_count;
    square_count <= sample_count;
    energy_count <= square_count;
  end

  // Samples and energies
  logic [63:0] sample_word;
  logic [30:0] energy;

  lander_energy energies (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .active(bin_valid || sample_valid || square_valid),
    .bin_i(bin_i),
    .bin_q(bin_q),
    .sample_word(sample_word),
    .energy(energy)
  );

  // Write port
  logic write_sample;
  logic write_low;
  logic write_high;
  logic [3:0] row;

  assign write_sample = sample_valid && out_format;
  assign write_low = energy_valid && !out_format && !energy_count[0];
  assign write_high = energy_valid && !out_format && energy_count[0];
  assign row = out_format ? out_row : out_row | {2'd0, energy_count[2:1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_sample || write_high;
    end
  end

  always_ff @(posedge clk) begin
    if (write_sample || write_high) begin
      write_bank <= out_bank;
      write_sram <= out_owner[4:3];
      write_address <= {row, out_owner[2:0]} + (out_owner[5] ? 8'd112 : 8'd0);
    end
    if (write_sample) begin
      write_data <= sample_word;
    end
    if (write_low) begin
      write_data[31:0] <= {1'b0, energy};
    end
    if (write_high) begin
      write_data[63:32] <= {1'b0, energy};
    end
  end

endmodule
