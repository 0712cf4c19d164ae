// Register slices on the RE and slot streams at the west pins
module lander_input_slices (
  input  logic clk,
  input  logic rst,

  input  logic [63:0] re_tdata,
  input  logic [12:0] re_tuser,
  input  logic re_tvalid,
  input  logic re_tlast,
  output logic re_tready,

  input  logic [63:0] slot_tdata,
  input  logic slot_tvalid,
  output logic slot_tready,

  input  logic last_ok,
  input  logic slot_ready,

  output logic re_accept,
  output logic slot_accept,

  output logic [63:0] beat_data,
  output logic [8:0] beat_prb,
  output logic [3:0] beat_symbol,

  output logic strobe,
  output logic [63:0] slot_word
);

  // Ready gates
  // The RE slice takes every beat, so only a last beat can be held off, and
  // the one gate between re_tlast and re_tready keeps that path short.
  assign re_tready = !rst && (!re_tlast || last_ok);
  assign slot_tready = !rst && slot_ready;

  assign re_accept = re_tvalid && re_tready;
  assign slot_accept = slot_tvalid && slot_tready;

  // RE slice
  // The data registers load every cycle, and the front control marks the
  // cycles in which they hold a handshaken beat.
  always_ff @(posedge clk) begin
    beat_data <= re_tdata;
    beat_prb <= re_tuser[8:0];
    beat_symbol <= re_tuser[12:9];
  end

  // Slot slice
  always_ff @(posedge clk) begin
    if (rst) begin
      strobe <= 1'b0;
    end else begin
      strobe <= slot_accept;
    end
  end

  // The word loads while no slot is open, so that it is held from the strobe
  // until the slot has closed. Its enable leaves out the reset, to keep these
  // loads off the slot_tready pin.
  always_ff @(posedge clk) begin
    if (slot_ready) begin
      slot_word <= slot_tdata;
    end
  end

endmodule
