// The tracking lane runs the eight users of a group through an eight-stage
// loop, one user-symbol per cycle, so that each user's frequency update closes
// in exactly eight cycles. Cover removal and the discriminator product are
// formed ahead of the loop, and each symbol is derotated beside the loop by
// the phase that its user brings into the loop. Frequency and drift carry from
// slot to slot in two state SRAMs, read as a user starts and written back
// after the last symbol of its group.
module lander_lane (
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,
  input  logic context_enable,

  input  logic position_valid,
  input  logic position_first,
  input  logic [2:0] position_group,
  input  logic [3:0] position_symbol,
  input  logic [2:0] position_index,
  input  logic [63:0] position_row,
  input  logic position_active,
  input  logic position_complete,
  input  logic position_format,
  input  logic [3:0] position_first_symbol,
  input  logic [3:0] position_count,
  input  logic [2:0] position_occ,
  input  logic position_fresh,
  input  logic [3:0] sweep_kp,
  input  logic [3:0] sweep_ki,

  output logic [63:0] sample,
  output logic sample_first,
  output logic sample_used,
  output logic sample_dmrs,
  output logic sample_start,
  output logic sample_row_used,
  output logic sample_row_start,
  output logic sample_decide,
  output logic [2:0] sample_index,

  output logic [23:0] frequency,

  output logic fresh_clear,
  output logic [5:0] fresh_clear_user
);

  import lander_tables_pkg::*;

  // Context clock
  logic context_clock;

  lander_clock_gate context_gate (
    .clk(clk),
    .enable(context_enable | rst),
    .test_enable(scan_mode),
    .gated_clk(context_clock)
  );

  // Position decode
  logic [3:0] ordinal;
  logic [4:0] symbol_end;
  logic in_symbols;
  logic used;
  logic dmrs;
  logic start;
  logic update;
  logic row_used;
  logic row_start;
  logic decide;
  logic write_back;
  logic [2:0] dmrs_count;
  logic [2:0] uci_count;
  logic [2:0] cover_length;

  assign ordinal = position_symbol - position_first_symbol;
  assign symbol_end = {1'b0, position_first_symbol} + {1'b0, position_count};
  assign in_symbols = position_symbol >= position_first_symbol && {1'b0, position_symbol} < symbol_end;
  assign used = position_valid && position_active && position_complete && position_format && in_symbols;
  assign dmrs = !ordinal[0];
  assign start = ordinal == 4'd0;
  assign update = used && dmrs && ordinal[3:1] != 3'd0;
  assign row_used = position_valid && position_active && position_complete && !position_format
                    && {2'b00, position_symbol[3:2]} < position_count;
  assign row_start = position_symbol[3:2] == 2'd0;
  assign decide = position_valid && position_symbol == 4'd13;
  assign write_back = decide && position_active && position_complete && position_format;
  assign dmrs_count = position_count[3:1] + {2'b00, position_count[0]};
  assign uci_count = position_count[3:1];
  assign cover_length = dmrs ? dmrs_count : uci_count;

  // Position flags, bit k valid k cycles after arrival
  logic [11:1] used_stage;
  logic [9:1] update_stage;
  logic [9:1] write_back_stage;
  logic [7:1] decide_stage;
  logic [7:1] first_stage;
  logic [7:1] row_used_stage;
  logic [7:1] row_start_stage;
  logic [7:1] dmrs_stage;
  logic [11:1] start_stage;
  logic [11:1] fresh_stage;
  logic [5:0] user_stage [1:9];

  always_ff @(posedge clk) begin
    if (rst) begin
      used_stage <= '0;
      update_stage <= '0;
      write_back_stage <= '0;
      decide_stage <= '0;
      first_stage <= '0;
      row_used_stage <= '0;
    end else begin
      used_stage <= {used_stage[10:1], used};
      update_stage <= {update_stage[8:1], update};
      write_back_stage <= {write_back_stage[8:1], write_back};
      decide_stage <= {decide_stage[6:1], decide};
      first_stage <= {first_stage[6:1], position_valid && position_first};
      row_used_stage <= {row_used_stage[6:1], row_used};
    end
  end

  always_ff @(posedge clk) begin
    row_start_stage <= {row_start_stage[6:1], row_start};
    dmrs_stage <= {dmrs_stage[6:1], dmrs};
    start_stage <= {start_stage[10:1], start};
    fresh_stage <= {fresh_stage[10:1], position_fresh};
    user_stage[1] <= {position_group, position_index};
    for (int k = 2; k <= 9; k++) begin
      user_stage[k] <= user_stage[k-1];
    end
  end

  // Cover lookup
  logic [63:0] cover_row;
  logic signed [13:0] cover_cosine;
  logic signed [13:0] cover_sine;

  // Positions other than format 1 symbols rotate by zero and pass unchanged,
  // format 0 energies included
  always_ff @(posedge context_clock) begin
    cover_row <= position_row;
    cover_cosine <= used ? cover_cos(cover_length, position_occ, ordinal[3:1]) : 14'sd4096;
    cover_sine <= used ? cover_sin(cover_length, position_occ, ordinal[3:1]) : 14'sd0;
  end

  // Cover removal
  logic [63:0] cover_free;

  lander_rotator cover_rotator (
    .clk(context_clock),
    .sample(cover_row),
    .cosine(cover_cosine),
    .sine(cover_sine),
    .rotated(cover_free)
  );

  // Previous DMRS sample of each user
  logic [63:0] previous_ring [8];

  always_ff @(posedge context_clock) begin
    previous_ring[0] <= used_stage[3] && dmrs_stage[3] ? cover_free : previous_ring[7];
    for (int k = 1; k < 8; k++) begin
      previous_ring[k] <= previous_ring[k-1];
    end
  end

  // Discriminator products
  logic signed [31:0] discriminator_ii [2];
  logic signed [31:0] discriminator_qq [2];
  logic signed [31:0] discriminator_iq [2];
  logic signed [31:0] discriminator_qi [2];

  for (genvar a = 0; a < 2; a++) begin : antenna
    logic signed [15:0] previous_i;
    logic signed [15:0] previous_q;
    logic signed [15:0] current_i;
    logic signed [15:0] current_q;

    assign previous_i = previous_ring[7][32*a +: 16];
    assign previous_q = previous_ring[7][32*a+16 +: 16];
    assign current_i = cover_free[32*a +: 16];
    assign current_q = cover_free[32*a+16 +: 16];

    always_ff @(posedge context_clock) begin
      discriminator_ii[a] <= previous_i * current_i;
      discriminator_qq[a] <= previous_q * current_q;
      discriminator_iq[a] <= previous_i * current_q;
      discriminator_qi[a] <= previous_q * current_i;
    end
  end

  // Discriminator sums
  logic signed [33:0] discriminator_sum_i;
  logic signed [33:0] discriminator_sum_q;
  logic signed [19:0] discriminator_i;
  logic signed [19:0] discriminator_q;

  assign discriminator_sum_i = 34'(discriminator_ii[0]) + 34'(discriminator_qq[0]) + 34'(discriminator_ii[1]) + 34'(discriminator_qq[1]);
  assign discriminator_sum_q = 34'(discriminator_iq[0]) - 34'(discriminator_qi[0]) + 34'(discriminator_iq[1]) - 34'(discriminator_qi[1]);

  always_ff @(posedge context_clock) begin
    discriminator_i <= saturate_20(22'(discriminator_sum_i >>> 12));
    discriminator_q <= saturate_20(22'(discriminator_sum_q >>> 12));
  end

  // Loop state, one slot per stage
  logic [27:0] frequency_ring [8];
  logic [27:0] drift_ring [8];
  logic [27:0] phase_ring [8];

  // Stages 7 and 0: predicted two-symbol step
  // The table is read in stage 7 of the user's previous symbol, ahead of the
  // load multiplexer. Only a first symbol loads, and the symbol after it makes
  // no update, so the value that this skips is never used.
  logic signed [13:0] loop_nco_cosine;
  logic signed [13:0] loop_nco_sine;
  logic signed [13:0] loop_cosine;
  logic signed [13:0] loop_sine;

  lander_nco loop_nco (
    .clk(context_clock),
    .phase(frequency_ring[7][26:17]),
    .cosine(loop_nco_cosine),
    .sine(loop_nco_sine)
  );

  always_ff @(posedge context_clock) begin
    loop_cosine <= loop_nco_cosine;
    loop_sine <= loop_nco_sine;
  end

  // Stage 1: rotation products
  logic signed [32:0] loop_product_cosine;
  logic signed [32:0] loop_product_sine;

  always_ff @(posedge context_clock) begin
    loop_product_cosine <= discriminator_q * loop_cosine;
    loop_product_sine <= discriminator_i * loop_sine;
  end

  // Stage 2: error
  logic signed [33:0] loop_difference;
  logic signed [17:0] loop_error;

  assign loop_difference = loop_product_cosine - loop_product_sine;

  always_ff @(posedge context_clock) begin
    loop_error <= saturate_18(22'(loop_difference >>> 12));
  end

  // Stage 3: gains
  // Each stage that uses a sweep setting takes the new copy as the sweep's
  // first position reaches it, so the previous slot's last group keeps its own.
  logic [3:0] kp_latched;
  logic [3:0] ki_latched;
  logic [3:0] kp;
  logic [3:0] ki;
  logic signed [27:0] error_scaled;
  logic signed [27:0] loop_prop_q;
  logic signed [27:0] loop_intg_q;

  assign kp = first_stage[7] ? sweep_kp : kp_latched;
  assign ki = first_stage[7] ? sweep_ki : ki_latched;
  assign error_scaled = {loop_error, 10'd0};

  always_ff @(posedge context_clock) begin
    if (first_stage[7]) begin
      kp_latched <= sweep_kp;
      ki_latched <= sweep_ki;
    end
  end

  always_ff @(posedge context_clock) begin
    loop_prop_q <= error_scaled >>> kp;
    loop_intg_q <= error_scaled >>> ki;
  end

  // Stage 4: drift update
  // The proportional term only moves on here, so that a clamp on it can later
  // take this stage with a whole cycle.
  logic signed [27:0] loop_prop_next_q;
  logic [27:0] loop_sum;
  logic [27:0] drift_next;

  assign drift_next = update_stage[8] ? drift_ring[4] + loop_intg_q : drift_ring[4];

  always_ff @(posedge context_clock) begin
    loop_prop_next_q <= loop_prop_q;
    loop_sum <= frequency_ring[4] + drift_ring[4];
  end

  // Stage 5: frequency update
  logic [27:0] frequency_next;

  assign frequency_next = update_stage[9] ? loop_sum + loop_prop_next_q : frequency_ring[5];

  // Stage 6: phase update
  logic [27:0] phase_next;

  assign phase_next = used_stage[10] ? phase_ring[6] + frequency_ring[6] : phase_ring[6];

  // Stage 7: a user's first symbol loads its state from the SRAMs
  logic [27:0] frequency_read;
  logic [27:0] drift_read;
  logic [27:0] start_frequency;
  logic [27:0] start_drift;
  logic load;

  assign start_frequency = fresh_stage[11] ? 28'd0 : frequency_read;
  assign start_drift = fresh_stage[11] ? 28'd0 : drift_read;
  assign load = used_stage[11] && start_stage[11];

  // Each ring carries a user's state from stage to stage. The load also
  // replaces the first symbol's phase update, since ph = 0 + f there.
  logic [27:0] phase_entry;

  assign phase_entry = load ? start_frequency : phase_ring[7];

  always_ff @(posedge context_clock) begin
    frequency_ring[0] <= load ? start_frequency : frequency_ring[7];
    for (int k = 1; k <= 5; k++) begin
      frequency_ring[k] <= frequency_ring[k-1];
    end
    frequency_ring[6] <= frequency_next;
    frequency_ring[7] <= frequency_ring[6];
  end

  always_ff @(posedge context_clock) begin
    drift_ring[0] <= load ? start_drift : drift_ring[7];
    for (int k = 1; k <= 4; k++) begin
      drift_ring[k] <= drift_ring[k-1];
    end
    drift_ring[5] <= drift_next;
    drift_ring[6] <= drift_ring[5];
    drift_ring[7] <= drift_ring[6];
  end

  always_ff @(posedge context_clock) begin
    phase_ring[0] <= phase_entry;
    for (int k = 1; k <= 6; k++) begin
      phase_ring[k] <= phase_ring[k-1];
    end
    phase_ring[7] <= phase_next;
  end

  // State SRAMs
  // A user's first symbol reads in loop stage 6 for the load in stage 7, and
  // its symbol 13 writes the final state back from stage 6. Both come from the
  // same stage of different positions, so they never meet on the one port.
  logic state_enable;
  logic state_write;
  logic [5:0] state_address;
  logic state_read_request;

  assign state_read_request = used_stage[9] && start_stage[9] && !fresh_stage[9];

  always_ff @(posedge clk) begin
    if (rst) begin
      state_enable <= 1'b0;
      state_write <= 1'b0;
    end else begin
      state_enable <= state_read_request || write_back_stage[9];
      state_write <= write_back_stage[9];
    end
  end

  always_ff @(posedge clk) begin
    state_address <= user_stage[9];
  end

  assign fresh_clear = state_write;
  assign fresh_clear_user = state_address;

  lander_sram_64x28 frequency_sram (
    .clk(clk),
    .ce(state_enable),
    .we(state_write),
    .addr(state_address),
    .wdata(frequency_ring[6]),
    .rdata(frequency_read)
  );

  lander_sram_64x28 drift_sram (
    .clk(clk),
    .ce(state_enable),
    .we(state_write),
    .addr(state_address),
    .wdata(drift_ring[6]),
    .rdata(drift_read)
  );

  // Derotation by the phase the user brings into the loop, looked up as it
  // enters the ring. It is zero on the user's first symbol and on every
  // position that the lane does not track.
  logic [9:0] derotation_phase;
  logic signed [13:0] derotation_nco_cosine;
  logic signed [13:0] derotation_nco_sine;
  logic signed [13:0] derotation_cosine;
  logic signed [13:0] derotation_sine;
  logic [63:0] cover_free_delayed [2];

  assign derotation_phase = used_stage[3] && !start_stage[3] ? phase_entry[27:18] : 10'd0;

  lander_nco derotation_nco (
    .clk(context_clock),
    .phase(derotation_phase),
    .cosine(derotation_nco_cosine),
    .sine(derotation_nco_sine)
  );

  always_ff @(posedge context_clock) begin
    derotation_cosine <= derotation_nco_cosine;
    derotation_sine <= derotation_nco_sine;
    cover_free_delayed[0] <= cover_free;
    cover_free_delayed[1] <= cover_free_delayed[0];
  end

  lander_rotator derotation_rotator (
    .clk(context_clock),
    .sample(cover_free_delayed[1]),
    .cosine(derotation_cosine),
    .sine(derotation_sine),
    .rotated(sample)
  );

  // To the detector
  assign sample_first = first_stage[7];
  assign sample_used = used_stage[7];
  assign sample_dmrs = dmrs_stage[7];
  assign sample_start = start_stage[7];
  assign sample_row_used = row_used_stage[7];
  assign sample_row_start = row_start_stage[7];
  assign sample_decide = decide_stage[7];
  assign sample_index = user_stage[7][2:0];

  assign frequency = frequency_ring[6][27:4];

  function automatic logic signed [19:0] saturate_20(input logic signed [21:0] value);
    if (value > 22'sd524287) begin
      return 20'sd524287;
    end
    if (value < -22'sd524288) begin
      return -20'sd524288;
    end
    return value[19:0];
  endfunction

  function automatic logic signed [17:0] saturate_18(input logic signed [21:0] value);
    if (value > 22'sd131071) begin
      return 18'sd131071;
    end
    if (value < -22'sd131072) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

endmodule
