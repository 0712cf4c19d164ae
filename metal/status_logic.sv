// Logic of the metal revision, cut at the nets of the routed base revision.
// It is built from spare cells alone. The base's scan flops have only QN, so
// register outputs come in inverted, and the new STATUS bit 3 is a spare flop
// on an ungated clk_core leaf. Its read-back is ORed into the bridge's read
// data at its D pin, where the base revision reads zero.
//
// Port                  Base net
// clk                   clock leaf of the spare flop
// scan_mode             buffer output of port scan_mode
// rst_core_n            buffer output of port rst_core_n
// reset_second_stage_n  core_reset.second_stage QN
// request_seen_n        bridge_core.request_sync.second_stage QN
// acknowledge_n         bridge_core.acknowledge QN
// armed_n               bridge_core.armed QN
// write_n               ring_node.write QN
// address_n[7:0]        ring_node.address[7:0] QN
// data_3_n              ring_node.data[3] QN
// report_valid_n        lane_detector.detector.report_valid QN
// word_mode_n           lane_detector.detector.word_mode QN
// read_data_base        old D net of bridge_core.read_data[3]
// read_data_next        drives the D pin of bridge_core.read_data[3]
module status_logic (
  input  logic clk,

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
  input  logic data_3_n,

  // Detector's report strobe and the report word's mode bit
  input  logic report_valid_n,
  input  logic word_mode_n,

  // Bridge read data bit 3, before and after the read-back
  input  logic read_data_base,
  output logic read_data_next
);

  // Core reset
  logic rst;

  assign rst = scan_mode ? !rst_core_n : !reset_second_stage_n;

  // Access to STATUS
  logic respond;
  logic write;
  logic select_status;
  logic status_access;
  logic clear;

  assign respond = !request_seen_n && acknowledge_n;
  assign write = !write_n;
  assign select_status = ~address_n == 8'h01;
  assign status_access = respond && select_status;
  assign clear = status_access && !armed_n && write && !data_3_n;

  // Differential report, set wins over clear. The register takes the name
  // of STATUS bit 3 in the patched RTL.
  logic set;
  logic [3:3] status;

  assign set = !report_valid_n && !word_mode_n;

  always_ff @(posedge clk) begin
    if (rst) begin
      status[3] <= 1'b0;
    end else begin
      status[3] <= (status[3] && !clear) || set;
    end
  end

  // Read-back
  assign read_data_next = read_data_base || (status_access && !write && status[3]);

endmodule
