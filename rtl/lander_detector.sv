// The detector accumulates each user of the group in a context that moves
// through an eight-slot ring in step with the lane, so a user's context comes
// back to the adder with its next symbol. Format 1 sums the channel estimate,
// the UCI sum, the DMRS energy and the differential product, and format 0 the
// candidate energies, in the same slot. The final context of each user is
// decided on one shared pipeline as it leaves the ring, and the report is
// pushed exactly 30 cycles after the user's symbol 13 arrived.
module lander_detector (
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,
  input  logic context_enable,

  input  logic position_valid,
  input  logic [2:0] position_group,
  input  logic [3:0] position_symbol,
  input  logic [2:0] position_index,
  input  logic position_active,
  input  logic position_complete,
  input  logic position_format,
  input  logic [3:0] position_count,
  input  logic [2:0] position_uci,

  input  logic [2:0] sweep_tag,
  input  logic [7:0] sweep_coherence,
  input  logic [15:0] sweep_dtx,

  input  logic [63:0] sample,
  input  logic sample_first,
  input  logic sample_used,
  input  logic sample_dmrs,
  input  logic sample_start,
  input  logic sample_row_used,
  input  logic sample_row_start,
  input  logic sample_decide,
  input  logic [2:0] sample_index,

  input  logic [23:0] frequency,

  output logic report_valid,
  output logic [63:0] report_word,
  output logic report_error
);

  // Context layout, format 1
  localparam int PREVIOUS = 0;
  localparam int CHANNEL = 64;
  localparam int UCI = 140;
  localparam int ENERGY = 216;
  localparam int DIFFERENTIAL_I = 243;
  localparam int DIFFERENTIAL_Q = 267;
  localparam int WIDTH = 291;

  // Format 0 keeps four pairs of candidate energies in the low 256 bits. Each
  // used row takes the pair at the top, adds its own and appends the result at
  // the bottom, so the pairs return to order after every four rows.
  localparam int PAIRS = 256;

  // Context clock
  logic context_clock;

  lander_clock_gate context_gate (
    .clk(clk),
    .enable(context_enable | rst),
    .test_enable(scan_mode),
    .gated_clk(context_clock)
  );

  // Position timing, bit k valid k cycles after arrival
  logic [29:8] decide_stage;
  logic [29:8] first_stage;
  logic [2:0] index_stage [8:29];

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_stage <= '0;
      first_stage <= '0;
    end else begin
      decide_stage <= {decide_stage[28:8], sample_decide};
      first_stage <= {first_stage[28:8], sample_first};
    end
  end

  always_ff @(posedge clk) begin
    index_stage[8] <= sample_index;
    for (int k = 9; k <= 29; k++) begin
      index_stage[k] <= index_stage[k-1];
    end
  end

  // User table, flags written as symbol 13 arrives and the frequency as the
  // lane writes it back
  logic user_active [8];
  logic user_error [8];
  logic user_format [8];
  logic [2:0] user_uci [8];
  logic [2:0] user_dmrs_count [8];
  logic [2:0] user_group [8];
  logic [23:0] user_frequency [8];

  always_ff @(posedge context_clock) begin
    if (position_valid && position_symbol == 4'd13) begin
      user_active[position_index] <= position_active;
      user_error[position_index] <= !position_complete;
      user_format[position_index] <= position_format;
      user_uci[position_index] <= position_uci;
      user_dmrs_count[position_index] <= position_count[3:1] + {2'b00, position_count[0]};
      user_group[position_index] <= position_group;
    end
    if (decide_stage[10]) begin
      user_frequency[index_stage[10]] <= frequency;
    end
  end

  // Context ring
  logic [WIDTH-1:0] context_ring [8];
  logic [WIDTH-1:0] tail;

  assign tail = context_ring[7];

  // Products: energy on DMRS, differential against the previous DMRS on UCI
  logic [63:0] partner;
  logic [63:0] current;
  logic signed [31:0] term_ii [2];
  logic signed [31:0] term_qq [2];
  logic signed [31:0] term_iq [2];
  logic signed [31:0] term_qi [2];

  assign partner = sample_dmrs ? sample : context_ring[6][PREVIOUS +: 64];

  for (genvar a = 0; a < 2; a++) begin : antenna
    logic signed [15:0] partner_i;
    logic signed [15:0] partner_q;
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;

    assign partner_i = partner[32*a +: 16];
    assign partner_q = partner[32*a+16 +: 16];
    assign sample_i = sample[32*a +: 16];
    assign sample_q = sample[32*a+16 +: 16];

    always_ff @(posedge context_clock) begin
      term_ii[a] <= partner_i * sample_i;
      term_qq[a] <= partner_q * sample_q;
      term_iq[a] <= partner_i * sample_q;
      term_qi[a] <= partner_q * sample_i;
    end
  end

  always_ff @(posedge context_clock) begin
    current <= sample;
  end

  // Accumulation flags
  logic accumulate_used;
  logic accumulate_dmrs;
  logic accumulate_start;
  logic accumulate_row_used;
  logic accumulate_row_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      accumulate_used <= 1'b0;
      accumulate_row_used <= 1'b0;
    end else begin
      accumulate_used <= sample_used;
      accumulate_row_used <= sample_row_used;
    end
  end

  always_ff @(posedge clk) begin
    accumulate_dmrs <= sample_dmrs;
    accumulate_start <= sample_start;
    accumulate_row_start <= sample_row_start;
  end

  // Format 1 accumulation, from zero on the user's first symbol
  logic [WIDTH-1:0] base;
  logic [WIDTH-1:0] format1_context;
  logic signed [37:0] energy_sum;
  logic signed [37:0] differential_sum_q;
  logic signed [37:0] energy_base;

  assign base = accumulate_start ? '0 : tail;

  // Energy and the differential real part share one adder. Adding the scaled
  // accumulator before the shift gives the same floor as shifting each term.
  assign energy_base = accumulate_dmrs ? 38'($signed({3'b000, base[ENERGY +: 27], 8'd0}))
                                       : 38'($signed({base[DIFFERENTIAL_I +: 24], 12'd0}));
  assign energy_sum = energy_base + 38'(term_ii[0]) + 38'(term_qq[0]) + 38'(term_ii[1]) + 38'(term_qq[1]);
  assign differential_sum_q = 38'($signed({base[DIFFERENTIAL_Q +: 24], 12'd0}))
                              + 38'(term_iq[0]) - 38'(term_qi[0]) + 38'(term_iq[1]) - 38'(term_qi[1]);

  always_comb begin
    format1_context = base;
    format1_context[PREVIOUS +: 64] = current;
    for (int k = 0; k < 4; k++) begin
      if (accumulate_dmrs) begin
        format1_context[CHANNEL + 19*k +: 19] = base[CHANNEL + 19*k +: 19] + 19'($signed(current[16*k +: 16]));
      end else begin
        format1_context[UCI + 19*k +: 19] = base[UCI + 19*k +: 19] + 19'($signed(current[16*k +: 16]));
      end
    end
    if (accumulate_dmrs) begin
      format1_context[ENERGY +: 27] = 27'(energy_sum >>> 8);
    end else begin
      format1_context[DIFFERENTIAL_I +: 24] = 24'(energy_sum >>> 12);
      format1_context[DIFFERENTIAL_Q +: 24] = 24'(differential_sum_q >>> 12);
    end
  end

  // Format 0 accumulation
  logic [WIDTH-1:0] format0_context;
  logic [63:0] pair;

  assign pair = tail[PAIRS-64 +: 64];

  always_comb begin
    format0_context = tail;
    format0_context[PAIRS-1:64] = tail[PAIRS-65:0];
    if (accumulate_row_start) begin
      format0_context[63:0] = current;
    end else begin
      format0_context[31:0] = pair[31:0] + current[31:0];
      format0_context[63:32] = pair[63:32] + current[63:32];
    end
  end

  always_ff @(posedge context_clock) begin
    if (accumulate_used) begin
      context_ring[0] <= format1_context;
    end else if (accumulate_row_used) begin
      context_ring[0] <= format0_context;
    end else begin
      context_ring[0] <= tail;
    end
    for (int k = 1; k < 8; k++) begin
      context_ring[k] <= context_ring[k-1];
    end
  end

  // A user's final context is in the ring's last slot 16 cycles after its
  // symbol 13 arrived, in the last cycle before its next symbol overwrites it
  logic [WIDTH-1:0] final_context;
  logic [2:0] decision_index;
  logic decision_format;
  logic [2:0] decision_uci;

  assign final_context = tail;
  assign decision_index = index_stage[16];
  assign decision_format = user_format[decision_index];
  assign decision_uci = user_uci[decision_index];

  // Coherence threshold times the DMRS count
  logic [7:0] coherence_latched;
  logic [7:0] coherence;
  logic [10:0] coherence_scaled;

  assign coherence = first_stage[16] ? sweep_coherence : coherence_latched;

  always_ff @(posedge context_clock) begin
    if (first_stage[16]) begin
      coherence_latched <= sweep_coherence;
    end
    coherence_scaled <= coherence * user_dmrs_count[decision_index];
  end

  // Channel power
  logic signed [37:0] power [4];

  for (genvar k = 0; k < 4; k++) begin : component
    logic signed [18:0] channel;

    assign channel = final_context[CHANNEL + 19*k +: 19];

    always_ff @(posedge context_clock) begin
      power[k] <= channel * channel;
    end
  end

  // Coherent products conj(H) U in three multiplies per antenna:
  //   real = U.i (H.i - H.q) + H.q (U.i + U.q)
  //   imag = U.i (H.i - H.q) + H.i (U.q - U.i)
  // The pre-adds are taken from the slot before last, one cycle ahead.
  logic signed [38:0] coherent_shared [2];
  logic signed [38:0] coherent_real [2];
  logic signed [38:0] coherent_imag [2];

  for (genvar a = 0; a < 2; a++) begin : estimate
    logic signed [18:0] early_channel_i;
    logic signed [18:0] early_channel_q;
    logic signed [18:0] early_uci_i;
    logic signed [18:0] early_uci_q;
    logic signed [19:0] channel_difference;
    logic signed [19:0] uci_difference;
    logic signed [19:0] uci_sum;

    assign early_channel_i = context_ring[6][CHANNEL + 38*a +: 19];
    assign early_channel_q = context_ring[6][CHANNEL + 38*a + 19 +: 19];
    assign early_uci_i = context_ring[6][UCI + 38*a +: 19];
    assign early_uci_q = context_ring[6][UCI + 38*a + 19 +: 19];

    always_ff @(posedge context_clock) begin
      channel_difference <= 20'(early_channel_i) - 20'(early_channel_q);
      uci_difference <= 20'(early_uci_q) - 20'(early_uci_i);
      uci_sum <= 20'(early_uci_i) + 20'(early_uci_q);
    end

    logic signed [18:0] channel_i;
    logic signed [18:0] channel_q;
    logic signed [18:0] uci_i;

    assign channel_i = final_context[CHANNEL + 38*a +: 19];
    assign channel_q = final_context[CHANNEL + 38*a + 19 +: 19];
    assign uci_i = final_context[UCI + 38*a +: 19];

    always_ff @(posedge context_clock) begin
      coherent_shared[a] <= uci_i * channel_difference;
      coherent_real[a] <= channel_q * uci_sum;
      coherent_imag[a] <= channel_i * uci_difference;
    end
  end

  logic [26:0] decision_energy;
  logic signed [23:0] decision_differential_i;
  logic signed [23:0] decision_differential_q;

  always_ff @(posedge context_clock) begin
    decision_energy <= final_context[ENERGY +: 27];
    decision_differential_i <= final_context[DIFFERENTIAL_I +: 24];
    decision_differential_q <= final_context[DIFFERENTIAL_Q +: 24];
  end

  // Format 0 candidates in order of cyclic shift: 0, 1, 3, 4, 6, 7, 9, 10
  logic [31:0] candidate_energy [8];
  logic [7:0] candidate_allowed;

  assign candidate_energy[0] = final_context[192 +: 32];
  assign candidate_energy[1] = final_context[224 +: 32];
  assign candidate_energy[2] = final_context[128 +: 32];
  assign candidate_energy[3] = final_context[160 +: 32];
  assign candidate_energy[4] = final_context[64 +: 32];
  assign candidate_energy[5] = final_context[96 +: 32];
  assign candidate_energy[6] = final_context[0 +: 32];
  assign candidate_energy[7] = final_context[32 +: 32];

  always_comb begin
    case (decision_uci)
      3'd0: candidate_allowed = 8'b0001_0001;
      3'd1: candidate_allowed = 8'b0101_0101;
      3'd2: candidate_allowed = 8'b0000_0001;
      3'd3: candidate_allowed = 8'b0101_0101;
      3'd4: candidate_allowed = 8'b1111_1111;
      default: candidate_allowed = 8'b0000_0000;
    endcase
  end

  // Largest energy, the lower shift winning a tie: two levels, then one
  logic [31:0] pair_energy [4];
  logic [2:0] pair_candidate [4];
  logic [3:0] pair_allowed;
  logic [31:0] half_energy_next [2];
  logic [2:0] half_candidate_next [2];
  logic [1:0] half_allowed_next;
  logic [31:0] half_energy [2];
  logic [2:0] half_candidate [2];
  logic [1:0] half_allowed;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (candidate_allowed[2*k+1] && (!candidate_allowed[2*k] || candidate_energy[2*k+1] > candidate_energy[2*k])) begin
        pair_energy[k] = candidate_energy[2*k+1];
        pair_candidate[k] = 3'(2*k+1);
      end else begin
        pair_energy[k] = candidate_energy[2*k];
        pair_candidate[k] = 3'(2*k);
      end
      pair_allowed[k] = candidate_allowed[2*k] || candidate_allowed[2*k+1];
    end
    for (int k = 0; k < 2; k++) begin
      if (pair_allowed[2*k+1] && (!pair_allowed[2*k] || pair_energy[2*k+1] > pair_energy[2*k])) begin
        half_energy_next[k] = pair_energy[2*k+1];
        half_candidate_next[k] = pair_candidate[2*k+1];
      end else begin
        half_energy_next[k] = pair_energy[2*k];
        half_candidate_next[k] = pair_candidate[2*k];
      end
      half_allowed_next[k] = pair_allowed[2*k] || pair_allowed[2*k+1];
    end
  end

  always_ff @(posedge context_clock) begin
    half_energy <= half_energy_next;
    half_candidate <= half_candidate_next;
    half_allowed <= half_allowed_next;
  end

  // Control along the decision
  logic format_stage [17:20];
  logic [2:0] uci_stage [17:19];

  always_ff @(posedge context_clock) begin
    format_stage[17] <= decision_format;
    uci_stage[17] <= decision_uci;
    for (int k = 18; k <= 20; k++) begin
      format_stage[k] <= format_stage[k-1];
    end
    for (int k = 18; k <= 19; k++) begin
      uci_stage[k] <= uci_stage[k-1];
    end
  end

  // Channel power, coherent sum and the coherence bound
  logic signed [39:0] power_sum;
  logic signed [40:0] coherent_sum_i;
  logic signed [40:0] coherent_sum_q;
  logic [29:0] channel_power;
  logic signed [26:0] coherent_i;
  logic signed [26:0] coherent_q;
  logic [37:0] coherence_bound;
  logic signed [23:0] differential_i;
  logic signed [23:0] differential_q;

  assign power_sum = 40'(power[0]) + 40'(power[1]) + 40'(power[2]) + 40'(power[3]);
  assign coherent_sum_i = 41'(coherent_shared[0]) + 41'(coherent_real[0]) + 41'(coherent_shared[1]) + 41'(coherent_real[1]);
  assign coherent_sum_q = 41'(coherent_shared[0]) + 41'(coherent_imag[0]) + 41'(coherent_shared[1]) + 41'(coherent_imag[1]);

  always_ff @(posedge context_clock) begin
    channel_power <= 30'(power_sum >>> 8);
    coherent_i <= 27'(coherent_sum_i >>> 12);
    coherent_q <= 27'(coherent_sum_q >>> 12);
    coherence_bound <= coherence_scaled * decision_energy;
    differential_i <= decision_differential_i;
    differential_q <= decision_differential_q;
  end

  // Format 0 winner
  logic [31:0] winner_energy;
  logic [2:0] winner_candidate;
  logic winner_allowed;

  always_ff @(posedge context_clock) begin
    if (half_allowed[1] && (!half_allowed[0] || half_energy[1] > half_energy[0])) begin
      winner_energy <= half_energy[1];
      winner_candidate <= half_candidate[1];
    end else begin
      winner_energy <= half_energy[0];
      winner_candidate <= half_candidate[0];
    end
    winner_allowed <= half_allowed[0] || half_allowed[1];
  end

  // Coherent or differential
  logic coherent_next;
  logic coherent;
  logic signed [26:0] selected_i;
  logic signed [26:0] selected_q;

  assign coherent_next = {channel_power, 8'd0} >= coherence_bound;

  always_ff @(posedge context_clock) begin
    coherent <= coherent_next;
    selected_i <= coherent_next ? coherent_i : 27'(differential_i);
    selected_q <= coherent_next ? coherent_q : 27'(differential_q);
  end

  // Format 0 metric and bits from the winning candidate, held to meet format 1
  logic [2:0] winner_bits;
  logic [19:0] format0_stage [19:20];
  logic [15:0] format0_metric;
  logic format0_empty;
  logic [2:0] format0_bits;

  always_comb begin
    winner_bits[0] = winner_candidate[2];
    winner_bits[1] = (uci_stage[18] == 3'd1 || uci_stage[18] == 3'd4) && (winner_candidate[2] ^ winner_candidate[1]);
    case (uci_stage[18])
      3'd2: winner_bits[2] = 1'b1;
      3'd3: winner_bits[2] = winner_candidate[1];
      3'd4: winner_bits[2] = winner_candidate[0];
      default: winner_bits[2] = 1'b0;
    endcase
  end

  always_ff @(posedge context_clock) begin
    format0_stage[19] <= {winner_allowed ? saturate_16(22'(winner_energy >> 12)) : 16'd0, !winner_allowed, winner_bits};
    format0_stage[20] <= format0_stage[19];
  end

  assign {format0_metric, format0_empty, format0_bits} = format0_stage[20];

  // Format 1 magnitudes and bits
  logic [26:0] magnitude_i;
  logic [26:0] magnitude_q;
  logic signed [27:0] selected_sum;
  logic [2:0] format1_bits;
  logic differential;

  assign selected_sum = 28'(selected_i) + 28'(selected_q);

  always_ff @(posedge context_clock) begin
    magnitude_i <= selected_i < 0 ? 27'(-selected_i) : selected_i;
    magnitude_q <= selected_q < 0 ? 27'(-selected_q) : selected_q;
    differential <= !coherent;
    case (uci_stage[19])
      3'd0: format1_bits <= {2'b00, selected_sum < 0};
      3'd1: format1_bits <= {1'b0, selected_q < 0, selected_i < 0};
      default: format1_bits <= 3'b100;
    endcase
  end

  // Metric of either format
  logic [27:0] magnitude_sum;
  logic [15:0] metric;
  logic [2:0] bits;
  logic mode;
  logic empty;

  assign magnitude_sum = {1'b0, magnitude_i} + {1'b0, magnitude_q};

  always_ff @(posedge context_clock) begin
    metric <= format_stage[20] ? saturate_16(22'(magnitude_sum >> 6)) : format0_metric;
    bits <= format_stage[20] ? format1_bits : format0_bits;
    mode <= format_stage[20] && differential;
    empty <= !format_stage[20] && format0_empty;
  end

  // DTX against the threshold, then a wait so that the report leaves exactly
  // 30 cycles after the user's symbol 13 arrived
  logic [15:0] dtx_latched;
  logic [15:0] dtx_threshold;
  logic [20:0] outcome_stage [22:29];
  logic absent;

  assign dtx_threshold = first_stage[21] ? sweep_dtx : dtx_latched;
  assign absent = empty || metric < dtx_threshold;

  always_ff @(posedge context_clock) begin
    if (first_stage[21]) begin
      dtx_latched <= sweep_dtx;
    end
    outcome_stage[22] <= {metric, absent ? 3'b000 : bits, mode, absent};
    for (int k = 23; k <= 29; k++) begin
      outcome_stage[k] <= outcome_stage[k-1];
    end
  end

  // Report word
  logic [2:0] tag_latched;
  logic [2:0] tag;
  logic [2:0] report_index;
  logic [15:0] outcome_metric;
  logic [2:0] outcome_bits;
  logic outcome_mode;
  logic outcome_dtx;
  logic report_active;
  logic report_failed;
  logic report_format;

  assign tag = first_stage[29] ? sweep_tag : tag_latched;
  assign report_index = index_stage[29];
  assign {outcome_metric, outcome_bits, outcome_mode, outcome_dtx} = outcome_stage[29];
  assign report_active = user_active[report_index];
  assign report_failed = user_error[report_index];
  assign report_format = user_format[report_index];

  always_ff @(posedge context_clock) begin
    if (first_stage[29]) begin
      tag_latched <= sweep_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      report_valid <= 1'b0;
      report_error <= 1'b0;
    end else begin
      report_valid <= decide_stage[29] && report_active;
      report_error <= decide_stage[29] && report_active && report_failed;
    end
  end

  logic [23:0] word_frequency;
  logic [15:0] word_metric;
  logic [2:0] word_bits;
  logic word_mode;
  logic word_dtx;
  logic word_error;
  logic word_format;
  logic [2:0] word_tag;
  logic [5:0] word_user;

  // An error report keeps only the user, tag, format and error bit
  always_ff @(posedge context_clock) begin
    word_frequency <= !report_failed && report_format ? user_frequency[report_index] : 24'd0;
    word_metric <= report_failed ? 16'd0 : outcome_metric;
    word_bits <= report_failed ? 3'b000 : outcome_bits;
    word_mode <= !report_failed && outcome_mode;
    word_dtx <= !report_failed && outcome_dtx;
    word_error <= report_failed;
    word_format <= report_format;
    word_tag <= tag;
    word_user <= {user_group[report_index], report_index};
  end

  assign report_word = {word_frequency, word_metric, 7'd0, word_bits[2], word_bits[1], word_bits[0],
                        word_mode, word_dtx, word_error, word_format, 1'b0, word_tag, word_user};

  function automatic logic [15:0] saturate_16(input logic [21:0] value);
    if (value > 22'd65535) begin
      return 16'hFFFF;
    end
    return value[15:0];
  endfunction

endmodule
