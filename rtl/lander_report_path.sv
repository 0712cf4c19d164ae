// The report path queues the lane's user reports and each slot's marker in
// front of the output register at the east pins. Each closed slot holds a
// reservation for its marker until the marker is pushed in cycle T + 951, and
// a user report is kept only while occupancy plus reservations stay within 15.
// The per-slot error and drop counts go into the marker and restart after it.
module lander_report_path (
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,

  input  logic slot_closed,
  input  logic closed_bank,
  input  logic [2:0] closed_tag,
  input  logic [15:0] closed_beat_drops,

  input  logic report_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] report_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic report_error,

  input  logic rpt_tready,
  output logic rpt_tvalid,
  output logic [63:0] rpt_tdata,
  output logic rpt_tlast,

  output logic reserve_ok,
  output logic report_dropped,
  output logic error_reported,
  output logic marker_pushed,
  output logic marker_bank
);

  // Marker record of each bank
  logic [1:0] pending;
  logic [1:0] marker_due;
  logic [2:0] marker_tag [2];
  logic [15:0] marker_beat_drops [2];

  for (genvar b = 0; b < 2; b++) begin : bank
    logic [9:0] age;
    logic closing;

    assign closing = slot_closed && closed_bank == 1'(b);
    assign marker_due[b] = pending[b] && age == 10'd949;

    always_ff @(posedge clk) begin
      if (rst) begin
        pending[b] <= 1'b0;
      end else if (closing) begin
        pending[b] <= 1'b1;
      end else if (marker_due[b]) begin
        pending[b] <= 1'b0;
      end
    end

    // Age 0 in cycle T + 2, so the marker is due in T + 951
    always_ff @(posedge clk) begin
      if (closing) begin
        age <= 10'd0;
        marker_tag[b] <= closed_tag;
        marker_beat_drops[b] <= closed_beat_drops;
      end else if (pending[b]) begin
        age <= age + 10'd1;
      end
    end
  end

  assign marker_pushed = |marker_due;
  assign marker_bank = marker_due[1];

  // Slot counts
  logic [6:0] error_count;
  logic [6:0] drop_count;
  logic [4:0] occupancy;
  logic [4:0] used;
  logic room;
  logic keep;

  assign used = occupancy + {4'd0, pending[0]} + {4'd0, pending[1]};
  assign room = used + {4'd0, slot_closed} <= 5'd15;
  assign keep = report_valid && room;
  assign report_dropped = report_valid && !room;
  assign error_reported = report_valid && report_error;

  always_ff @(posedge clk) begin
    if (rst || marker_pushed) begin
      error_count <= 7'd0;
      drop_count <= 7'd0;
    end else begin
      if (error_reported) begin
        error_count <= error_count + 7'd1;
      end
      if (report_dropped) begin
        drop_count <= drop_count + 7'd1;
      end
    end
  end

  // Words are stored without bit 23, which is zero in both kinds
  logic [62:0] marker_word;
  logic [62:0] push_word;
  logic push;

  assign marker_word = {
    8'd0,
    marker_beat_drops[marker_bank],
    9'd0,
    drop_count,
    error_count,
    6'd0,
    1'b1,
    marker_tag[marker_bank],
    6'd0
  };
  assign push_word = marker_pushed ? marker_word : {report_word[63:24], report_word[22:0]};
  assign push = marker_pushed || keep;

  // Queue storage
  // Sixteen stored words behind the output register, one more than the
  // reservation rule suggests. A user report kept in the cycle of a last-RE
  // handshake leaves occupancy plus reservations at 17.
  logic [62:0] storage [16];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] stored;
  logic output_valid;
  logic [62:0] output_word;
  logic pop;
  logic refill;
  logic bypass;
  logic store;
  logic unload;

  assign pop = output_valid && rpt_tready;
  assign refill = !output_valid || pop;
  assign unload = refill && stored != 5'd0;
  assign bypass = refill && stored == 5'd0 && push;
  assign store = push && !bypass;

  for (genvar k = 0; k < 16; k++) begin : entry
    logic gated_clk;

    lander_clock_gate gate (
      .clk(clk),
      .enable((store && write_pointer == 4'(k)) || rst),
      .test_enable(scan_mode),
      .gated_clk(gated_clk)
    );

    logic [62:0] word;

    always_ff @(posedge gated_clk) begin
      word <= push_word;
    end

    assign storage[k] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      stored <= 5'd0;
    end else begin
      if (store) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (unload) begin
        read_pointer <= read_pointer + 4'd1;
      end
      stored <= stored + {4'd0, store} - {4'd0, unload};
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= 1'b0;
    end else if (refill) begin
      output_valid <= unload || push;
    end
  end

  logic [62:0] next_word;
  logic output_last;

  assign next_word = unload ? storage[read_pointer] : push_word;

  always_ff @(posedge clk) begin
    if (unload || bypass) begin
      output_word <= next_word;
    end
  end

  // Reset, so that rpt_tlast is never unknown before the first report
  always_ff @(posedge clk) begin
    if (rst) begin
      output_last <= 1'b0;
    end else if (unload || bypass) begin
      output_last <= next_word[9];
    end
  end

  // No transfer while the core is in reset
  assign rpt_tvalid = output_valid && !rst;
  assign rpt_tdata = {output_word[62:23], 1'b0, output_word[22:0]};
  assign rpt_tlast = output_last;

  assign occupancy = {4'd0, output_valid} + stored;

  // Flag for the next cycle's last RE, from next-state values
  logic [4:0] used_next;

  assign used_next = used + {4'd0, keep} + {4'd0, slot_closed} - {4'd0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_ok <= 1'b1;
    end else begin
      reserve_ok <= used_next <= 5'd15;
    end
  end

endmodule
