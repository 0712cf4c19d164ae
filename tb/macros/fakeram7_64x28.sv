// Simulation model of the 64x28 single-port SRAM macro

`include "tb/macros/lander_enable_rules.svh"

module fakeram7_64x28 (
  output logic [27:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic we_in,
  input  logic [27:0] wd_in,
  input  logic clk,
  input  logic ce_in
);

  logic [27:0] memory [64];

  // A write cycle returns the old word, as the macro reads before it writes
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
  end

  // Enable rules
  int rule_index;
  initial rule_index = lander_enable_rules::add_state($sformatf("%m"));
  always @(negedge clk) lander_enable_rules::check_state(rule_index, ce_in, we_in, addr_in);

endmodule
