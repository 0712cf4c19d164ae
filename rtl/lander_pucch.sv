// PUCCH format 0 and 1 detector, top level
module lander_pucch (
  input  logic clk_core,
  input  logic rst_core_n,

  input  logic [63:0] re_tdata,
  input  logic [12:0] re_tuser,
  input  logic re_tvalid,
  input  logic re_tlast,
  output logic re_tready,

  input  logic [63:0] slot_tdata,
  input  logic slot_tvalid,
  output logic slot_tready,

  output logic [63:0] rpt_tdata,
  output logic rpt_tvalid,
  output logic rpt_tlast,
  input  logic rpt_tready,

  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,

  // Scan chains are stitched into the netlist after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic scan_en,
  input  logic [16:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic scan_mode,
  output logic [16:0] scan_out
);

  assign scan_out = 17'd0;

  // Resets
  logic rst;
  logic ring_rst;

  lander_reset_sync core_reset (
    .clk(clk_core),
    .rst_n_in(rst_core_n),
    .scan_mode(scan_mode),
    .rst(rst)
  );

  lander_reset_sync ring_reset (
    .clk(clk_ring),
    .rst_n_in(rst_ring_n),
    .scan_mode(scan_mode),
    .rst(ring_rst)
  );

  // User table and settings
  logic [63:0] user_enable;
  logic [63:0] user_format;
  logic [64*9-1:0] user_prb;
  logic [64*4-1:0] user_m0;
  logic [64*4-1:0] user_first;
  logic [64*4-1:0] user_count;
  logic [64*3-1:0] user_occ;
  logic [64*3-1:0] user_uci;
  logic [63:0] user_fresh;
  logic [7:0] reg_coherence;
  logic [15:0] reg_dtx;
  logic [3:0] reg_kp;
  logic [3:0] reg_ki;

  // Slot close and banks
  logic slot_closed;
  logic closed_bank;
  logic [2:0] closed_tag;
  logic [15:0] closed_beat_drops;
  logic [3:0] beats_dropped;
  logic [63:0] in_use;
  logic [63:0] bank_snapshot_a;
  logic [63:0] bank_snapshot_b;
  logic [63:0] bank_complete_a;
  logic [63:0] bank_complete_b;
  logic last_ok;
  logic [1:0] bank_free;
  logic marker_pushed;
  logic marker_bank;

  // Front end and symbol buffer
  logic buffer_read;
  logic buffer_read_bank;
  logic [1:0] buffer_read_sram;
  logic [7:0] buffer_read_address;
  logic [63:0] buffer_read_data;

  lander_front_end front_end (
    .clk(clk_core),
    .rst(rst),
    .scan_mode(scan_mode),
    .re_tdata(re_tdata),
    .re_tuser(re_tuser),
    .re_tvalid(re_tvalid),
    .re_tlast(re_tlast),
    .re_tready(re_tready),
    .slot_tdata(slot_tdata),
    .slot_tvalid(slot_tvalid),
    .slot_tready(slot_tready),
    .user_enable(user_enable),
    .user_format(user_format),
    .user_prb(user_prb),
    .user_m0(user_m0),
    .user_first(user_first),
    .user_count(user_count),
    .in_use(in_use),
    .beats_dropped(beats_dropped),
    .last_ok(last_ok),
    .bank_free(bank_free),
    .marker_pushed(marker_pushed),
    .marker_bank(marker_bank),
    .slot_closed(slot_closed),
    .closed_bank(closed_bank),
    .closed_tag(closed_tag),
    .closed_beat_drops(closed_beat_drops),
    .bank_snapshot_a(bank_snapshot_a),
    .bank_snapshot_b(bank_snapshot_b),
    .bank_complete_a(bank_complete_a),
    .bank_complete_b(bank_complete_b),
    .buffer_read(buffer_read),
    .buffer_read_bank(buffer_read_bank),
    .buffer_read_sram(buffer_read_sram),
    .buffer_read_address(buffer_read_address),
    .buffer_read_data(buffer_read_data)
  );

  // Sweep controller
  logic reserve_ok;
  logic position_valid;
  logic position_first;
  logic [2:0] position_group;
  logic [3:0] position_symbol;
  logic [2:0] position_index;
  logic position_active;
  logic position_complete;
  logic position_format;
  logic [3:0] position_first_symbol;
  logic [3:0] position_count;
  logic [2:0] position_occ;
  logic [2:0] position_uci;
  logic position_fresh;
  logic [2:0] sweep_tag;
  logic [3:0] sweep_kp;
  logic [3:0] sweep_ki;
  logic [7:0] sweep_coherence;
  logic [15:0] sweep_dtx;

  lander_sweep_controller sweep_controller (
    .clk(clk_core),
    .rst(rst),
    .slot_closed(slot_closed),
    .closed_bank(closed_bank),
    .closed_tag(closed_tag),
    .bank_snapshot_a(bank_snapshot_a),
    .bank_snapshot_b(bank_snapshot_b),
    .bank_complete_a(bank_complete_a),
    .bank_complete_b(bank_complete_b),
    .user_format(user_format),
    .user_first(user_first),
    .user_count(user_count),
    .user_occ(user_occ),
    .user_uci(user_uci),
    .user_fresh(user_fresh),
    .reg_coherence(reg_coherence),
    .reg_dtx(reg_dtx),
    .reg_kp(reg_kp),
    .reg_ki(reg_ki),
    .reserve_ok(reserve_ok),
    .last_ok(last_ok),
    .bank_free(bank_free),
    .buffer_read(buffer_read),
    .buffer_read_bank(buffer_read_bank),
    .buffer_read_sram(buffer_read_sram),
    .buffer_read_address(buffer_read_address),
    .position_valid(position_valid),
    .position_first(position_first),
    .position_group(position_group),
    .position_symbol(position_symbol),
    .position_index(position_index),
    .position_active(position_active),
    .position_complete(position_complete),
    .position_format(position_format),
    .position_first_symbol(position_first_symbol),
    .position_count(position_count),
    .position_occ(position_occ),
    .position_uci(position_uci),
    .position_fresh(position_fresh),
    .sweep_tag(sweep_tag),
    .sweep_kp(sweep_kp),
    .sweep_ki(sweep_ki),
    .sweep_coherence(sweep_coherence),
    .sweep_dtx(sweep_dtx)
  );

  // Tracking lane and detector
  logic report_valid;
  logic [63:0] report_word;
  logic report_error;
  logic fresh_clear;
  logic [5:0] fresh_clear_user;

  lander_lane_detector lane_detector (
    .clk(clk_core),
    .rst(rst),
    .scan_mode(scan_mode),
    .position_valid(position_valid),
    .position_first(position_first),
    .position_group(position_group),
    .position_symbol(position_symbol),
    .position_index(position_index),
    .position_row(buffer_read_data),
    .position_active(position_active),
    .position_complete(position_complete),
    .position_format(position_format),
    .position_first_symbol(position_first_symbol),
    .position_count(position_count),
    .position_occ(position_occ),
    .position_uci(position_uci),
    .position_fresh(position_fresh),
    .sweep_tag(sweep_tag),
    .sweep_kp(sweep_kp),
    .sweep_ki(sweep_ki),
    .sweep_coherence(sweep_coherence),
    .sweep_dtx(sweep_dtx),
    .report_valid(report_valid),
    .report_word(report_word),
    .report_error(report_error),
    .fresh_clear(fresh_clear),
    .fresh_clear_user(fresh_clear_user)
  );

  // Report path
  logic report_dropped;
  logic error_reported;

  lander_report_path report_path (
    .clk(clk_core),
    .rst(rst),
    .scan_mode(scan_mode),
    .slot_closed(slot_closed),
    .closed_bank(closed_bank),
    .closed_tag(closed_tag),
    .closed_beat_drops(closed_beat_drops),
    .report_valid(report_valid),
    .report_word(report_word),
    .report_error(report_error),
    .rpt_tready(rpt_tready),
    .rpt_tvalid(rpt_tvalid),
    .rpt_tdata(rpt_tdata),
    .rpt_tlast(rpt_tlast),
    .reserve_ok(reserve_ok),
    .report_dropped(report_dropped),
    .error_reported(error_reported),
    .marker_pushed(marker_pushed),
    .marker_bank(marker_bank)
  );

  // Register bridge, ring side
  logic bridge_start;
  logic [7:0] bridge_address;
  logic [28:0] bridge_data;
  logic bridge_write;
  logic bridge_request;
  logic bridge_capture;
  logic bridge_finished;
  logic bridge_error;
  logic bridge_acknowledge;
  logic [31:0] core_read_data;
  logic core_error;

  lander_ring_node ring_node (
    .clk(clk_ring),
    .rst(ring_rst),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .start(bridge_start),
    .address(bridge_address),
    .write_data(bridge_data),
    .write(bridge_write),
    .capture(bridge_capture),
    .finished(bridge_finished),
    .error(bridge_error),
    .read_data(core_read_data)
  );

  lander_bridge_ring bridge_ring (
    .clk(clk_ring),
    .rst(ring_rst),
    .start(bridge_start),
    .core_reset(rst),
    .acknowledge(bridge_acknowledge),
    .access_error(core_error),
    .request(bridge_request),
    .capture(bridge_capture),
    .finished(bridge_finished),
    .error(bridge_error)
  );

  // Register bridge, core side
  logic access;
  logic [31:0] access_read_data;
  logic access_error;

  lander_bridge_core bridge_core (
    .clk(clk_core),
    .rst(rst),
    .request(bridge_request),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .access(access),
    .acknowledge(bridge_acknowledge),
    .read_data(core_read_data),
    .error(core_error)
  );

  // Register file
  lander_register_file register_file (
    .clk(clk_core),
    .rst(rst),
    .scan_mode(scan_mode),
    .access(access),
    .access_write(bridge_write),
    .access_address(bridge_address),
    .access_data(bridge_data),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .in_use(in_use),
    .beats_dropped(beats_dropped),
    .slot_closed(slot_closed),
    .fresh_clear(fresh_clear),
    .fresh_clear_user(fresh_clear_user),
    .report_dropped(report_dropped),
    .error_reported(error_reported),
    .user_enable(user_enable),
    .user_format(user_format),
    .user_prb(user_prb),
    .user_m0(user_m0),
    .user_first(user_first),
    .user_count(user_count),
    .user_occ(user_occ),
    .user_uci(user_uci),
    .user_fresh(user_fresh),
    .reg_coherence(reg_coherence),
    .reg_dtx(reg_dtx),
    .reg_kp(reg_kp),
    .reg_ki(reg_ki)
  );

endmodule
