// The sweep controller starts a sweep 23 cycles after the slot_closed pulse,
// so that position p is read from the symbol buffer in cycle T + 24 + p, and
// hands each position to the lane one cycle later together with the row that
// the buffer returns. It also keeps the pacing flags behind re_tready and
// slot_tready. The closed bank's snapshot and complete flags are read in
// place, because the bank is not strobed again before the sweep has ended.
module lander_sweep_controller (
  input  logic clk,
  input  logic rst,

  input  logic slot_closed,
  input  logic closed_bank,
  input  logic [2:0] closed_tag,
  input  logic [63:0] bank_snapshot_a,
  input  logic [63:0] bank_snapshot_b,
  input  logic [63:0] bank_complete_a,
  input  logic [63:0] bank_complete_b,

  input  logic [63:0] user_format,
  input  logic [64*4-1:0] user_first,
  input  logic [64*4-1:0] user_count,
  input  logic [64*3-1:0] user_occ,
  input  logic [64*3-1:0] user_uci,
  input  logic [63:0] user_fresh,
  input  logic [7:0] reg_coherence,
  input  logic [15:0] reg_dtx,
  input  logic [3:0] reg_kp,
  input  logic [3:0] reg_ki,

  input  logic reserve_ok,
  output logic last_ok,
  output logic [1:0] bank_free,

  output logic buffer_read,
  output logic buffer_read_bank,
  output logic [1:0] buffer_read_sram,
  output logic [7:0] buffer_read_address,

  output logic position_valid,
  output logic position_first,
  output logic [2:0] position_group,
  output logic [3:0] position_symbol,
  output logic [2:0] position_index,
  output logic position_active,
  output logic position_complete,
  output logic position_format,
  output logic [3:0] position_first_symbol,
  output logic [3:0] position_count,
  output logic [2:0] position_occ,
  output logic [2:0] position_uci,
  output logic position_fresh,

  output logic [2:0] sweep_tag,
  output logic [3:0] sweep_kp,
  output logic [3:0] sweep_ki,
  output logic [7:0] sweep_coherence,
  output logic [15:0] sweep_dtx
);

  // Start delay
  logic [4:0] delay;
  logic pending_bank;
  logic [2:0] pending_tag;
  logic start;

  assign start = delay == 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      delay <= 5'd0;
    end else if (slot_closed) begin
      delay <= 5'd22;
    end else if (delay != 5'd0) begin
      delay <= delay - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_closed) begin
      pending_bank <= closed_bank;
      pending_tag <= closed_tag;
    end
  end

  // Read order
  logic [2:0] group;
  logic [3:0] symbol;
  logic [2:0] index;
  logic group_end;
  logic sweep_end;
  logic [2:0] next_group;

  assign group_end = symbol == 4'd13 && index == 3'd7;
  assign sweep_end = buffer_read && group_end && group == 3'd7;
  assign next_group = group + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_read <= 1'b0;
    end else if (start) begin
      buffer_read <= 1'b1;
    end else if (sweep_end) begin
      buffer_read <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      buffer_read_bank <= pending_bank;
      group <= 3'd0;
      symbol <= 4'd0;
      index <= 3'd0;
      buffer_read_address <= 8'd0;
    end else if (buffer_read) begin
      index <= index + 3'd1;
      if (index == 3'd7) begin
        symbol <= group_end ? 4'd0 : symbol + 4'd1;
      end
      if (group_end) begin
        group <= next_group;
        buffer_read_address <= next_group[2] ? 8'd112 : 8'd0;
      end else begin
        buffer_read_address <= buffer_read_address + 8'd1;
      end
    end
  end

  assign buffer_read_sram = group[1:0];

  // Settings copy
  logic sweep_first;

  assign sweep_first = buffer_read && group == 3'd0 && symbol == 4'd0 && index == 3'd0;

  always_ff @(posedge clk) begin
    if (sweep_first) begin
      sweep_tag <= pending_tag;
      sweep_kp <= reg_kp;
      sweep_ki <= reg_ki;
      sweep_coherence <= reg_coherence;
      sweep_dtx <= reg_dtx;
    end
  end

  // Position stream
  logic [5:0] user;
  logic [63:0] snapshot;
  logic [63:0] complete;

  assign user = {group, index};
  assign snapshot = buffer_read_bank ? bank_snapshot_b : bank_snapshot_a;
  assign complete = buffer_read_bank ? bank_complete_b : bank_complete_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      position_valid <= 1'b0;
    end else begin
      position_valid <= buffer_read;
    end
  end

  always_ff @(posedge clk) begin
    position_first <= sweep_first;
    position_group <= group;
    position_symbol <= symbol;
    position_index <= index;
    position_active <= snapshot[user];
    position_complete <= complete[user];
    position_format <= user_format[user];
    position_first_symbol <= user_first[4*user +: 4];
    position_count <= user_count[4*user +: 4];
    position_occ <= user_occ[3*user +: 3];
    position_uci <= user_uci[3*user +: 3];
    position_fresh <= user_fresh[user];
  end

  // Pacing flags
  logic sweep_ok;
  logic pacing_point;

  // Position 871 is read in cycle T + 895, so the flag is up from T + 896
  assign pacing_point = buffer_read && group == 3'd7 && symbol == 4'd10 && index == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_ok <= 1'b1;
    end else if (slot_closed) begin
      sweep_ok <= 1'b0;
    end else if (pacing_point) begin
      sweep_ok <= 1'b1;
    end
  end

  // The close is only known from T + 1, so the pulse itself holds last_ok low
  assign last_ok = sweep_ok && reserve_ok && !slot_closed;

  for (genvar b = 0; b < 2; b++) begin : bank
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_free[b] <= 1'b1;
      end else if (slot_closed && closed_bank == 1'(b)) begin
        bank_free[b] <= 1'b0;
      end else if (sweep_end && buffer_read_bank == 1'(b)) begin
        bank_free[b] <= 1'b1;
      end
    end
  end

endmodule
