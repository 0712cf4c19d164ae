// Scan shift through every chain of a stitched netlist

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 17;
  localparam real PERIOD_NS = 10.0;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_ring_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;
  logic        re_tready;
  logic        slot_tready;
  logic [63:0] rpt_tdata;
  logic        rpt_tvalid;
  logic        rpt_tlast;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;

  lander_pucch dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .re_tdata       (64'd0),
    .re_tuser       (13'd0),
    .re_tvalid      (1'b0),
    .re_tlast       (1'b0),
    .re_tready      (re_tready),
    .slot_tdata     (64'd0),
    .slot_tvalid    (1'b0),
    .slot_tready    (slot_tready),
    .rpt_tdata      (rpt_tdata),
    .rpt_tvalid     (rpt_tvalid),
    .rpt_tlast      (rpt_tlast),
    .rpt_tready     (1'b1),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks come from the tester in phase
  always #(PERIOD_NS / 2.0) clk_core = !clk_core;
  always #(PERIOD_NS / 2.0) clk_ring = !clk_ring;

  int chain_length[CHAINS];
  int flops = 0;
  int longest = 0;
  int extra_bits = 256;
  logic sent[CHAINS][$];
  logic seen[CHAINS][$];

  task automatic fail(input string reason);
    $display("SCAN FAIL: %s", reason);
    $error("%s", reason);
    $finish;
  endtask

  // Chain lengths from the stitching report, one chain a line
  task automatic read_lengths();
    string path;
    string line;
    int    file;
    int    chain;
    int    length;

    if (!$value$plusargs("chains=%s", path)) fail("no chain report given (+chains=FILE)");
    file = $fopen(path, "r");
    if (file == 0) fail($sformatf("cannot read the chain report %s", path));
    foreach (chain_length[k]) chain_length[k] = 0;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %d", chain, length) != 2) continue;
      if (chain < 0 || chain >= CHAINS) fail($sformatf("chain report names chain %0d", chain));
      if (chain_length[chain] != 0) fail($sformatf("chain %0d is twice in the chain report", chain));
      if (length <= 0) fail($sformatf("chain %0d has length %0d in the chain report", chain, length));
      chain_length[chain] = length;
    end
    $fclose(file);
    foreach (chain_length[k]) begin
      if (chain_length[k] == 0) fail($sformatf("chain %0d is missing from the chain report %s", k, path));
      flops += chain_length[k];
      if (chain_length[k] > longest) longest = chain_length[k];
    end
  endtask

  // Pattern bits from a xorshift generator with its own seed on each chain
  function automatic logic [31:0] next_state(input logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Delay at which a chain's output best matches its input, for the report
  function automatic string diagnose(input int k);
    int best_delay = -1;
    int best_agreeing = 0;
    logic best_inverted = 1'b0;
    for (int delay = 0; delay < seen[k].size(); delay++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        int agreeing = 0;
        for (int n = delay; n < seen[k].size(); n++) begin
          if (seen[k][n] === (sent[k][n - delay] ^ inverted[0])) agreeing++;
        end
        if (agreeing > best_agreeing) begin
          best_agreeing = agreeing;
          best_delay = delay;
          best_inverted = inverted[0];
        end
      end
    end
    if (best_delay < 0) return "no bit of the pattern comes out";
    return $sformatf("the pattern matches best after %0d cycles%s (%0d of %0d bits)",
                     best_delay, best_inverted ? ", inverted" : "",
                     best_agreeing, seen[k].size() - best_delay);
  endfunction

  initial begin
    int   cycles;
    int   failures;
    logic [31:0] state[CHAINS];

    void'($value$plusargs("extra_bits=%d", extra_bits));
    if (extra_bits < 64) fail($sformatf("%0d pattern bits are too few to tell the chain length", extra_bits));
    read_lengths();
    cycles = longest + extra_bits;
    failures = 0;
    foreach (state[k]) state[k] = 32'h9e37_79b9 ^ (32'h0100_0193 * (k + 1));

    // Shift
    // Inputs change and outputs are sampled at the falling edge, half a
    // period away from the capturing edge of both clocks.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk_core);
      for (int k = 0; k < CHAINS; k++) begin
        seen[k].push_back(scan_out[k]);
        state[k] = next_state(state[k]);
        sent[k].push_back(state[k][0]);
        scan_in[k] = state[k][0];
      end
    end

    // Each bit leaves after exactly the chain's length, inverted by every flop
    for (int k = 0; k < CHAINS; k++) begin
      int   length;
      logic inverted;
      int   unknown;
      int   wrong;
      length = chain_length[k];
      inverted = length[0];
      unknown = 0;
      wrong = 0;
      for (int n = length; n < cycles; n++) begin
        if ($isunknown(seen[k][n])) unknown++;
        else if (seen[k][n] !== (sent[k][n - length] ^ inverted)) wrong++;
      end
      if (unknown > 0 || wrong > 0) begin
        failures++;
        $display("chain %2d: %0d flops, %0d unknown and %0d wrong of %0d bits, %s",
                 k, length, unknown, wrong, cycles - length, diagnose(k));
      end else begin
        $display("chain %2d: %0d flops, %0d bits out after %0d cycles%s", k, length,
                 cycles - length, length, inverted ? ", inverted" : "");
      end
    end

    if (failures > 0) fail($sformatf("%0d of %0d chains do not shift", failures, CHAINS));
    $display("SCAN PASS: %0d chains, %0d flops, %0d bits through each", CHAINS, flops, extra_bits);
    $finish;
  end

  initial begin
    #(PERIOD_NS * 100000);
    fail("watchdog");
  end

endmodule
