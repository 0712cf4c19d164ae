// The front control follows the slot stream at the west pins: it opens and
// closes slots, alternates the banks, frames the beats of an open slot into
// blocks of twelve and counts the beats that are dropped. Each bank keeps its
// enable snapshot and complete flags, and a user counts as in use until the
// marker of every slot that enabled it has been pushed.
module lander_front_control (
  input  logic clk,
  input  logic rst,

  input  logic re_accept,
  input  logic re_last,
  input  logic slot_accept,
  input  logic [2:0] slot_tag_pin,
  input  logic [2:0] slot_tag,
  input  logic strobe,
  input  logic [1:0] bank_free,
  output logic slot_ready,

  output logic beat_valid,
  output logic [3:0] beat_position,
  output logic open_bank,

  input  logic block_used,
  input  logic commit,
  input  logic [5:0] commit_owner,
  input  logic [3:0] commit_next,
  input  logic commit_done,
  output logic [64*4-1:0] next_symbol,
  output logic [63:0] symbol_done,

  input  logic [63:0] user_enable,
  input  logic [64*4-1:0] user_first,
  input  logic marker_pushed,
  input  logic marker_bank,

  output logic slot_closed,
  output logic closed_bank,
  output logic [2:0] closed_tag,
  output logic [15:0] closed_beat_drops,
  output logic [3:0] beats_dropped,
  output logic [63:0] in_use,
  output logic [63:0] bank_snapshot_a,
  output logic [63:0] bank_snapshot_b,
  output logic [63:0] bank_complete_a,
  output logic [63:0] bank_complete_b
);

  // Slot state at the pins
  logic slot_open;
  logic next_bank;
  logic [3:0] beat_index;
  logic in_slot;
  logic [3:0] position;
  logic closing;

  // A beat that meets its strobe belongs to the new slot
  assign in_slot = slot_open || slot_accept;
  assign position = slot_accept ? 4'd0 : beat_index;
  assign closing = re_accept && re_last && in_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_open <= 1'b0;
      next_bank <= 1'b0;
      beat_index <= 4'd0;
    end else begin
      slot_open <= in_slot && !closing;
      if (slot_accept) begin
        next_bank <= !next_bank;
      end
      if (re_accept && in_slot) begin
        beat_index <= position == 4'd11 ? 4'd0 : position + 4'd1;
      end else if (slot_accept) begin
        beat_index <= 4'd0;
      end
    end
  end

  assign slot_ready = !slot_open && bank_free[next_bank];

  // A beat in the slice belongs to the slot that took the bank before
  // next_bank, also when the beat came with the strobe
  assign open_bank = !next_bank;

  // Beat tags
  logic beat_closing;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_closing <= 1'b0;
    end else begin
      beat_valid <= re_accept && in_slot;
      beat_closing <= closing;
    end
  end

  always_ff @(posedge clk) begin
    beat_position <= position;
  end

  // Beat drops
  // The sums are formed from registers alone, so that the pins only select
  // one of them. The closing beat's own drops must be in closed_beat_drops
  // in the cycle after the handshake.
  logic [15:0] drop_count;
  logic [15:0] sum_single;
  logic [15:0] sum_block;
  logic [15:0] sum_partial;
  logic [3:0] block_drops;
  logic [3:0] dropped;
  logic [15:0] drop_total;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [3:0] amount);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'd0, amount};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  assign block_drops = block_used ? 4'd0 : 4'd12;
  assign sum_single = saturating_add(drop_count, 4'd1);
  assign sum_block = saturating_add(drop_count, block_drops);
  assign sum_partial = saturating_add(drop_count, beat_index + 4'd1);

  always_comb begin
    dropped = 4'd0;
    drop_total = drop_count;
    if (re_accept) begin
      if (!slot_open) begin
        if (!slot_accept || re_last) begin
          dropped = 4'd1;
          drop_total = sum_single;
        end
      end else if (beat_index == 4'd11) begin
        dropped = block_drops;
        drop_total = sum_block;
      end else if (re_last) begin
        dropped = beat_index + 4'd1;
        drop_total = sum_partial;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= 16'd0;
      beats_dropped <= 4'd0;
    end else begin
      drop_count <= closing ? 16'd0 : drop_total;
      beats_dropped <= dropped;
    end
  end

  // Close
  // The bank, tag and count are only read with the slot_closed pulse, so
  // they follow the open slot every cycle and need no enable from the pins.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_closed <= 1'b0;
    end else begin
      slot_closed <= closing;
    end
  end

  always_ff @(posedge clk) begin
    closed_bank <= slot_accept ? next_bank : !next_bank;
    closed_tag <= slot_accept ? slot_tag_pin : slot_tag;
    closed_beat_drops <= drop_total;
  end

  // Next expected symbol per user
  logic [63:0] done_after_commit;

  for (genvar u = 0; u < 64; u++) begin : user
    logic selected;

    assign selected = commit && commit_owner == 6'(u);
    assign done_after_commit[u] = symbol_done[u] || (selected && commit_done);

    always_ff @(posedge clk) begin
      if (strobe) begin
        next_symbol[4*u +: 4] <= user_first[4*u +: 4];
        symbol_done[u] <= 1'b0;
      end else if (selected) begin
        next_symbol[4*u +: 4] <= commit_next;
        symbol_done[u] <= commit_done;
      end
    end
  end

  // Complete flags
  // A slot that closes in its strobe cycle has written no row, and its done
  // flags are only cleared at the same edge.
  logic [63:0] complete_now;

  assign complete_now = strobe ? 64'd0 : done_after_commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_complete_a <= 64'd0;
      bank_complete_b <= 64'd0;
    end else if (beat_closing) begin
      if (open_bank) begin
        bank_complete_b <= complete_now;
      end else begin
        bank_complete_a <= complete_now;
      end
    end
  end

  // Snapshots and use
  // A bank can take its next slot before the marker of its previous one has
  // been pushed, so the older snapshot moves to the retired copy until then.
  logic [1:0] pending;
  logic [1:0] strobe_to;
  logic [1:0] marker_to;
  logic [1:0] pending_kept;
  logic marker_to_retired;
  logic retire;
  logic retired_valid;
  logic [63:0] retired;

  assign marker_to_retired = marker_pushed && retired_valid;
  assign marker_to[0] = marker_pushed && !retired_valid && !marker_bank;
  assign marker_to[1] = marker_pushed && !retired_valid && marker_bank;
  assign strobe_to[0] = strobe && !open_bank;
  assign strobe_to[1] = strobe && open_bank;
  assign pending_kept = pending & ~marker_to;
  assign retire = |(strobe_to & pending_kept);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 2'b00;
      retired_valid <= 1'b0;
    end else begin
      pending <= pending_kept | strobe_to;
      if (retire) begin
        retired_valid <= 1'b1;
      end else if (marker_to_retired) begin
        retired_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (retire) begin
      retired <= open_bank ? bank_snapshot_b : bank_snapshot_a;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_snapshot_a <= 64'd0;
      bank_snapshot_b <= 64'd0;
    end else begin
      if (strobe_to[0]) begin
        bank_snapshot_a <= user_enable;
      end
      if (strobe_to[1]) begin
        bank_snapshot_b <= user_enable;
      end
    end
  end

  assign in_use = (bank_snapshot_a & {64{pending[0]}})
                | (bank_snapshot_b & {64{pending[1]}})
                | (retired & {64{retired_valid}});

  // Only one older slot can wait for its marker behind a strobed bank
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(retire && retired_valid && !marker_to_retired));
    end
  end

endmodule
