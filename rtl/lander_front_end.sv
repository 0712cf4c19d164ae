// Input slices, front control, despreader and symbol buffer
module lander_front_end (
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,

  input  logic [63:0] re_tdata,
  input  logic [12:0] re_tuser,
  input  logic re_tvalid,
  input  logic re_tlast,
  output logic re_tready,
  input  logic [63:0] slot_tdata,
  input  logic slot_tvalid,
  output logic slot_tready,

  input  logic [63:0] user_enable,
  input  logic [63:0] user_format,
  input  logic [64*9-1:0] user_prb,
  input  logic [64*4-1:0] user_m0,
  input  logic [64*4-1:0] user_first,
  input  logic [64*4-1:0] user_count,
  output logic [63:0] in_use,
  output logic [3:0] beats_dropped,

  input  logic last_ok,
  input  logic [1:0] bank_free,
  input  logic marker_pushed,
  input  logic marker_bank,
  output logic slot_closed,
  output logic closed_bank,
  output logic [2:0] closed_tag,
  output logic [15:0] closed_beat_drops,
  output logic [63:0] bank_snapshot_a,
  output logic [63:0] bank_snapshot_b,
  output logic [63:0] bank_complete_a,
  output logic [63:0] bank_complete_b,

  input  logic buffer_read,
  input  logic buffer_read_bank,
  input  logic [1:0] buffer_read_sram,
  input  logic [7:0] buffer_read_address,
  output logic [63:0] buffer_read_data
);

  // Input slices
  logic slot_ready;
  logic re_accept;
  logic slot_accept;
  logic [63:0] beat_data;
  logic [8:0] beat_prb;
  logic [3:0] beat_symbol;
  logic strobe;
  logic [63:0] slot_word;

  lander_input_slices slices (
    .clk(clk),
    .rst(rst),
    .re_tdata(re_tdata),
    .re_tuser(re_tuser),
    .re_tvalid(re_tvalid),
    .re_tlast(re_tlast),
    .re_tready(re_tready),
    .slot_tdata(slot_tdata),
    .slot_tvalid(slot_tvalid),
    .slot_tready(slot_tready),
    .last_ok(last_ok),
    .slot_ready(slot_ready),
    .re_accept(re_accept),
    .slot_accept(slot_accept),
    .beat_data(beat_data),
    .beat_prb(beat_prb),
    .beat_symbol(beat_symbol),
    .strobe(strobe),
    .slot_word(slot_word)
  );

  // Front control
  logic beat_valid;
  logic [3:0] beat_position;
  logic open_bank;
  logic block_used;
  logic commit;
  logic [5:0] commit_owner;
  logic [3:0] commit_next;
  logic commit_done;
  logic [64*4-1:0] next_symbol;
  logic [63:0] symbol_done;

  lander_front_control control (
    .clk(clk),
    .rst(rst),
    .re_accept(re_accept),
    .re_last(re_tlast),
    .slot_accept(slot_accept),
    .slot_tag_pin(slot_tdata[63:61]),
    .slot_tag(slot_word[63:61]),
    .strobe(strobe),
    .bank_free(bank_free),
    .slot_ready(slot_ready),
    .beat_valid(beat_valid),
    .beat_position(beat_position),
    .open_bank(open_bank),
    .block_used(block_used),
    .commit(commit),
    .commit_owner(commit_owner),
    .commit_next(commit_next),
    .commit_done(commit_done),
    .next_symbol(next_symbol),
    .symbol_done(symbol_done),
    .user_enable(user_enable),
    .user_first(user_first),
    .marker_pushed(marker_pushed),
    .marker_bank(marker_bank),
    .slot_closed(slot_closed),
    .closed_bank(closed_bank),
    .closed_tag(closed_tag),
    .closed_beat_drops(closed_beat_drops),
    .beats_dropped(beats_dropped),
    .in_use(in_use),
    .bank_snapshot_a(bank_snapshot_a),
    .bank_snapshot_b(bank_snapshot_b),
    .bank_complete_a(bank_complete_a),
    .bank_complete_b(bank_complete_b)
  );

  // Despreader
  logic write_valid;
  logic write_bank;
  logic [1:0] write_sram;
  logic [7:0] write_address;
  logic [63:0] write_data;

  lander_despreader despreader (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .beat_valid(beat_valid),
    .beat_position(beat_position),
    .beat_data(beat_data),
    .beat_prb(beat_prb),
    .beat_symbol(beat_symbol),
    .open_bank(open_bank),
    .slot_group(slot_word[60:56]),
    .slot_offsets(slot_word[55:0]),
    .bank_snapshot_a(bank_snapshot_a),
    .bank_snapshot_b(bank_snapshot_b),
    .next_symbol(next_symbol),
    .symbol_done(symbol_done),
    .block_used(block_used),
    .commit(commit),
    .commit_owner(commit_owner),
    .commit_next(commit_next),
    .commit_done(commit_done),
    .user_format(user_format),
    .user_prb(user_prb),
    .user_m0(user_m0),
    .user_first(user_first),
    .user_count(user_count),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_sram(write_sram),
    .write_address(write_address),
    .write_data(write_data)
  );

  // Symbol buffer
  lander_symbol_buffer buffer (
    .clk(clk),
    .rst(rst),
    .write_valid(write_valid),
    .write_bank(write_bank),
    .write_sram(write_sram),
    .write_address(write_address),
    .write_data(write_data),
    .buffer_read(buffer_read),
    .buffer_read_bank(buffer_read_bank),
    .buffer_read_sram(buffer_read_sram),
    .buffer_read_address(buffer_read_address),
    .buffer_read_data(buffer_read_data)
  );

endmodule
