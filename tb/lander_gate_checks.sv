// Clock gate enable rules, bound to the kit's gate cell

`include "tb/macros/lander_enable_rules.svh"

module lander_gate_enable_check (
  input wire clk,
  input wire enable
);
  int id;
  initial id = lander_enable_rules::add_gate($sformatf("%m"));
  always @(negedge clk) lander_enable_rules::check_gate(id, enable);
endmodule

// The cell rather than the wrapper, because the mutated design is flattened
// and keeps only the cell's instance
bind ICGx1_ASAP7_75t_R lander_gate_enable_check enable_check (.clk(CLK), .enable(ENA));
