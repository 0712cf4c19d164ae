// Control outputs after reset from an unknown start, with idle inputs

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real CORE_PERIOD_NS = 1.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_START_NS = 3.6;
  localparam real RESET_DELAY_NS = 0.2;
  localparam int  RESET_CYCLES = 16;

  // Ports
  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic        re_tready;
  logic        slot_tready;
  logic [63:0] rpt_tdata;
  logic        rpt_tvalid;
  logic        rpt_tlast;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [16:0] scan_out;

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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  // Edge n of each clock starts its cycle n, counted from 0.
  int core_edge = -1;
  int ring_edge = -1;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b1;
      core_edge++;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(RING_START_NS);
    forever begin
      clk_ring = 1'b1;
      ring_edge++;
      #(RING_PERIOD_NS / 2.0);
      clk_ring = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Findings, one line a signal and phase
  int    cycles = 2000;
  int    bad_count[string];
  int    bad_first[string];
  string bad_value[string];

  task automatic note(input string what, input int cycle, input logic value);
    if (!bad_count.exists(what)) begin
      bad_count[what] = 0;
      bad_first[what] = cycle;
      bad_value[what] = $sformatf("%b", value);
    end
    bad_count[what]++;
  endtask

  task automatic expect_known(input string name, input int cycle, input logic value);
    if ($isunknown(value)) note({name, " unknown after reset"}, cycle, value);
  endtask

  task automatic expect_low(input string name, input string phase, input int cycle, input logic value);
    if (value !== 1'b0) note({name, " not low ", phase}, cycle, value);
  endtask

  // Reset sequence
  // Both resets are low from the start. The ring reset is released after 16
  // ring cycles and the core reset 16 core cycles later, each 200 ps after a
  // rising edge of its own clock.
  int  core_release_edge = -1;
  int  ring_release_edge = -1;
  bit  done = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_ring);
    #(RESET_DELAY_NS);
    rst_ring_n = 1'b1;
    ring_release_edge = ring_edge + 1;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(RESET_DELAY_NS);
    rst_core_n = 1'b1;
    core_release_edge = core_edge + 1;
  end

  // Core outputs, sampled in the middle of each cycle
  // The input is low at edge 0, so the domain is in reset from cycle 1 up to
  // and including the cycle of the first edge that sees the input high.
  always @(negedge clk_core) begin
    if (core_release_edge < 0 || core_edge <= core_release_edge) begin
      if (core_edge >= 1) begin
        expect_low("re_tready", "in reset", core_edge, re_tready);
        expect_low("slot_tready", "in reset", core_edge, slot_tready);
      end
    end else if (!done) begin
      expect_known("re_tready", core_edge, re_tready);
      expect_known("slot_tready", core_edge, slot_tready);
      expect_known("rpt_tvalid", core_edge, rpt_tvalid);
      expect_known("rpt_tlast", core_edge, rpt_tlast);
      expect_low("rpt_tvalid", "when idle", core_edge, rpt_tvalid);
    end
  end

  always @(negedge clk_ring) begin
    if (ring_release_edge >= 0 && ring_edge > ring_release_edge && !done) begin
      expect_known("ring_out_valid", ring_edge, ring_out_valid);
      expect_low("ring_out_valid", "when idle", ring_edge, ring_out_valid);
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    fork
      begin
        #(RING_PERIOD_NS * 4 * RESET_CYCLES + CORE_PERIOD_NS * 2 * cycles);
        $display("RESET FAIL: watchdog");
        $error("watchdog");
        $finish;
      end
    join_none

    wait (core_release_edge >= 0);
    wait (core_edge > core_release_edge + cycles);
    @(negedge clk_core);
    done = 1'b1;

    if (bad_count.size() > 0) begin
      foreach (bad_count[what]) begin
        $display("%s: %0d cycles, first in cycle %0d (%s)", what, bad_count[what], bad_first[what],
                 bad_value[what]);
      end
      $display("RESET FAIL: control outputs after reset");
      $error("control outputs after reset");
      $finish;
    end
    $display("RESET PASS: ring released at ring edge %0d, core at core edge %0d, %0d core cycles checked",
             ring_release_edge, core_release_edge, cycles);
    $finish;
  end

endmodule
