// Tracking lane and detector with their shared context clock enable
module lander_lane_detector (
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,

  input  logic position_valid,
  input  logic position_first,
  input  logic [2:0] position_group,
  input  logic [3:0] position_symbol,
  input  logic [2:0] position_index,
  input  logic [63:0] position_row,
  input  logic position_active,
  input  logic position_complete,
  input  logic position_format,
  input  logic [3:0] position_first_symbol,
  input  logic [3:0] position_count,
  input  logic [2:0] position_occ,
  input  logic [2:0] position_uci,
  input  logic position_fresh,

  input  logic [2:0] sweep_tag,
  input  logic [3:0] sweep_kp,
  input  logic [3:0] sweep_ki,
  input  logic [7:0] sweep_coherence,
  input  logic [15:0] sweep_dtx,

  output logic report_valid,
  output logic [63:0] report_word,
  output logic report_error,

  output logic fresh_clear,
  output logic [5:0] fresh_clear_user
);

  // Contexts are clocked from a sweep's first position until its last report
  // has left, which is 30 cycles after the last position
  logic [4:0] drain;
  logic context_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= 5'd0;
    end else if (position_valid) begin
      drain <= 5'd31;
    end else if (drain != 5'd0) begin
      drain <= drain - 5'd1;
    end
  end

  assign context_enable = position_valid || drain != 5'd0;

  // Lane
  logic [63:0] sample;
  logic sample_first;
  logic sample_used;
  logic sample_dmrs;
  logic sample_start;
  logic sample_row_used;
  logic sample_row_start;
  logic sample_decide;
  logic [2:0] sample_index;
  logic [23:0] frequency;

  lander_lane lane (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .context_enable(context_enable),
    .position_valid(position_valid),
    .position_first(position_first),
    .position_group(position_group),
    .position_symbol(position_symbol),
    .position_index(position_index),
    .position_row(position_row),
    .position_active(position_active),
    .position_complete(position_complete),
    .position_format(position_format),
    .position_first_symbol(position_first_symbol),
    .position_count(position_count),
    .position_occ(position_occ),
    .position_fresh(position_fresh),
    .sweep_kp(sweep_kp),
    .sweep_ki(sweep_ki),
    .sample(sample),
    .sample_first(sample_first),
    .sample_used(sample_used),
    .sample_dmrs(sample_dmrs),
    .sample_start(sample_start),
    .sample_row_used(sample_row_used),
    .sample_row_start(sample_row_start),
    .sample_decide(sample_decide),
    .sample_index(sample_index),
    .frequency(frequency),
    .fresh_clear(fresh_clear),
    .fresh_clear_user(fresh_clear_user)
  );

  // Detector
  lander_detector detector (
    .clk(clk),
    .rst(rst),
    .scan_mode(scan_mode),
    .context_enable(context_enable),
    .position_valid(position_valid),
    .position_group(position_group),
    .position_symbol(position_symbol),
    .position_index(position_index),
    .position_active(position_active),
    .position_complete(position_complete),
    .position_format(position_format),
    .position_count(position_count),
    .position_uci(position_uci),
    .sweep_tag(sweep_tag),
    .sweep_coherence(sweep_coherence),
    .sweep_dtx(sweep_dtx),
    .sample(sample),
    .sample_first(sample_first),
    .sample_used(sample_used),
    .sample_dmrs(sample_dmrs),
    .sample_start(sample_start),
    .sample_row_used(sample_row_used),
    .sample_row_start(sample_row_start),
    .sample_decide(sample_decide),
    .sample_index(sample_index),
    .frequency(frequency),
    .report_valid(report_valid),
    .report_word(report_word),
    .report_error(report_error)
  );

endmodule
