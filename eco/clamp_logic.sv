// Logic of the change order, cut at the nets of the routed base revision.
// The base's scan flops have only QN, so register outputs come in inverted.
// The clamp takes loop_prop_q's value from the old D net of loop_prop_next_q
// and drives that D pin instead. The read-back is ORed into the bridge's read
// data at its D pins, where the base revision reads zero. Each group of new
// flops has the clock leaf of the registers it sits among. Bit 0 of ID is not
// decoded here, since the change moves that bit from its TIELO cell to the
// TIEHI cell beside it.
module clamp_logic (
  input  logic clk_register,
  input  logic clk_sweep,
  input  logic clk_context,

  // Core reset, rebuilt from its synchronizer and the scan bypass
  input  logic scan_mode,
  input  logic rst_core_n,
  input  logic reset_second_stage_n,

  // Bridge and ring node registers
  input  logic request_seen_n,
  input  logic acknowledge_n,
  input  logic armed_n,
  input  logic write_n,
  input  logic [7:0] address_n,
  input  logic [9:0] data_n,

  // Sweep read order and the lane's first-position stage
  input  logic buffer_read_n,
  input  logic [2:0] group_n,
  input  logic [3:0] symbol_n,
  input  logic [2:0] index_n,
  input  logic first_stage_7_n,

  // Bridge read data, before and after the read-back
  input  logic [9:0] read_data_base,
  output logic [9:0] read_data_next,

  // Proportional term, before and after the clamp
  input  logic [27:0] loop_prop,
  output logic [27:0] loop_prop_clamped
);

  // Core reset
  logic rst;

  assign rst = scan_mode ? !rst_core_n : !reset_second_stage_n;

  // Access
  logic respond;
  logic access;
  logic write;
  logic [7:0] address;
  logic [9:0] data;
  logic select_clamp_limit;

  assign respond = !request_seen_n && acknowledge_n;
  assign access = respond && !armed_n;
  assign write = !write_n;
  assign address = ~address_n;
  assign data = ~data_n;
  assign select_clamp_limit = address == 8'h0B;

  // CLAMP_LIMIT
  logic [9:0] clamp_limit;

  always_ff @(posedge clk_register) begin
    if (rst) begin
      clamp_limit <= 10'd0;
    end else if (access && write && select_clamp_limit) begin
      clamp_limit <= data;
    end
  end

  // Read-back of CLAMP_LIMIT
  logic read_clamp_limit;

  assign read_clamp_limit = respond && !write && select_clamp_limit;
  assign read_data_next = read_data_base | ({10{read_clamp_limit}} & clamp_limit);

  // Sweep copy
  logic sweep_first;
  logic [9:0] sweep_clamp;

  assign sweep_first = !buffer_read_n && group_n == 3'b111 && symbol_n == 4'b1111 && index_n == 3'b111;

  always_ff @(posedge clk_sweep) begin
    if (sweep_first) begin
      sweep_clamp <= clamp_limit;
    end
  end

  // Lane copy, taken with the loop gains
  logic [9:0] clamp_latched;

  always_ff @(posedge clk_context) begin
    if (!first_stage_7_n) begin
      clamp_latched <= sweep_clamp;
    end
  end

  // Clamp
  logic signed [27:0] clamp_high;
  logic signed [27:0] clamp_low;
  logic clamp_on;

  assign clamp_high = {8'd0, clamp_latched, 10'd0};
  assign clamp_low = -clamp_high;
  assign clamp_on = clamp_latched != 10'd0;

  always_comb begin
    loop_prop_clamped = loop_prop;
    if (clamp_on && $signed(loop_prop) > clamp_high) begin
      loop_prop_clamped = clamp_high;
    end
    if (clamp_on && $signed(loop_prop) < clamp_low) begin
      loop_prop_clamped = clamp_low;
    end
  end

endmodule
