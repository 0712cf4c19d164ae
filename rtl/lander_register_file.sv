// The register file holds the user table, the thresholds and gains, and the
// status and counter registers. The bridge makes one access per request, and
// the access is decoded and answered within that cycle. User writes follow the
// table's lock rules, and an accepted write that changes more than the enable
// marks the user fresh so that the lane restarts its loop.
module lander_register_file (
  input  logic clk,
  input  logic rst,
  input  logic scan_mode,

  input  logic access,
  input  logic access_write,
  input  logic [7:0] access_address,
  input  logic [28:0] access_data,
  output logic [31:0] access_read_data,
  output logic access_error,

  input  logic [63:0] in_use,
  input  logic [3:0] beats_dropped,
  input  logic slot_closed,
  input  logic fresh_clear,
  input  logic [5:0] fresh_clear_user,
  input  logic report_dropped,
  input  logic error_reported,

  output logic [63:0] user_enable,
  output logic [63:0] user_format,
  output logic [64*9-1:0] user_prb,
  output logic [64*4-1:0] user_m0,
  output logic [64*4-1:0] user_first,
  output logic [64*4-1:0] user_count,
  output logic [64*3-1:0] user_occ,
  output logic [64*3-1:0] user_uci,
  output logic [63:0] user_fresh,
  output logic [7:0] reg_coherence,
  output logic [15:0] reg_dtx,
  output logic [3:0] reg_kp,
  output logic [3:0] reg_ki
);

  // Identity, with the revision byte from tie cells
  logic [7:0] revision_byte;
  logic [31:0] identity;

  lander_revision #(
    .Revision(8'h00)
  ) revision (
    .revision(revision_byte)
  );

  assign identity = {24'h4C50_01, revision_byte};

  localparam logic [7:0] AddressId = 8'h00;
  localparam logic [7:0] AddressStatus = 8'h01;
  localparam logic [7:0] AddressReportDrops = 8'h02;
  localparam logic [7:0] AddressBeatDrops = 8'h03;
  localparam logic [7:0] AddressSlotCount = 8'h04;
  localparam logic [7:0] AddressCoherence = 8'h08;
  localparam logic [7:0] AddressDtx = 8'h09;
  localparam logic [7:0] AddressLoopGains = 8'h0A;
  localparam logic [7:0] AddressReserved = 8'h0B;

  // Address decode
  logic select_user;
  logic [5:0] user;
  logic select_status;
  logic select_report_drops;
  logic select_beat_drops;
  logic select_coherence;
  logic select_dtx;
  logic select_loop_gains;
  logic known_address;
  logic writable_address;

  assign select_user = access_address[7:6] == 2'b01;
  assign user = access_address[5:0];
  assign select_status = access_address == AddressStatus;
  assign select_report_drops = access_address == AddressReportDrops;
  assign select_beat_drops = access_address == AddressBeatDrops;
  assign select_coherence = access_address == AddressCoherence;
  assign select_dtx = access_address == AddressDtx;
  assign select_loop_gains = access_address == AddressLoopGains;

  assign writable_address = select_user
      | select_status
      | select_report_drops
      | select_beat_drops
      | select_coherence
      | select_dtx
      | select_loop_gains
      | (access_address == AddressReserved);
  assign known_address = writable_address
      | (access_address == AddressId)
      | (access_address == AddressSlotCount);

  // User table
  logic [28:0] entry_value [64];
  logic [28:0] selected_entry;
  logic [63:0] entry_load;
  logic [28:0] entry_data;

  assign selected_entry = entry_value[user];

  // Every entry loads the same word, so the reset is applied once on the
  // shared input rather than at each of the 1,856 flops
  assign entry_data = rst ? 29'd0 : access_data;

  for (genvar u = 0; u < 64; u++) begin : entry
    logic gated_clk;
    logic [28:0] value;

    lander_clock_gate gate (
      .clk(clk),
      .enable(entry_load[u] | rst),
      .test_enable(scan_mode),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= entry_data;
    end

    assign entry_value[u] = value;
    assign user_enable[u] = value[0];
    assign user_format[u] = value[1];
    assign user_prb[9*u +: 9] = value[10:2];
    assign user_m0[4*u +: 4] = value[14:11];
    assign user_first[4*u +: 4] = value[18:15];
    assign user_count[4*u +: 4] = value[22:19];
    assign user_occ[3*u +: 3] = value[25:23];
    assign user_uci[3*u +: 3] = value[28:26];
  end

  // Entry check
  logic new_enable;
  logic new_format;
  logic [8:0] new_prb;
  logic [3:0] new_m0;
  logic [3:0] new_first;
  logic [3:0] new_count;
  logic [2:0] new_occ;
  logic [2:0] new_uci;
  logic [4:0] new_last;
  logic count_valid;
  logic occ_valid;
  logic uci_valid;
  logic entry_valid;

  assign new_enable = access_data[0];
  assign new_format = access_data[1];
  assign new_prb = access_data[10:2];
  assign new_m0 = access_data[14:11];
  assign new_first = access_data[18:15];
  assign new_count = access_data[22:19];
  assign new_occ = access_data[25:23];
  assign new_uci = access_data[28:26];
  assign new_last = {1'b0, new_first} + {1'b0, new_count};

  // Field ranges
  assign count_valid = new_format ? (new_count >= 4'd4 && new_count <= 4'd14) : (new_count == 4'd1 || new_count == 4'd2);
  assign occ_valid = !new_format || (new_occ < new_count[3:1]);
  assign uci_valid = new_format ? (new_uci <= 3'd2) : (new_uci <= 3'd4);
  assign entry_valid = (new_prb <= 9'd274)
      && (new_m0 <= 4'd11)
      && count_valid
      && occ_valid
      && uci_valid
      && (new_last <= 5'd14);

  // Write rules
  logic same_entry;
  logic fields_changed;
  logic user_locked;
  logic user_refused;
  logic user_accepted;

  assign same_entry = access_data == selected_entry;
  assign fields_changed = access_data[28:1] != selected_entry[28:1];
  assign user_locked = selected_entry[0] | in_use[user];
  assign user_refused = !same_entry && ((fields_changed && user_locked) || (new_enable && !entry_valid));
  assign user_accepted = access && access_write && select_user && !user_refused;
  assign entry_load = user_accepted ? (64'd1 << user) : 64'd0;

  // Fresh bits
  logic [63:0] fresh;
  logic [63:0] fresh_set;
  logic [63:0] fresh_reset;

  assign fresh_set = (user_accepted && fields_changed) ? (64'd1 << user) : 64'd0;
  assign fresh_reset = fresh_clear ? (64'd1 << fresh_clear_user) : 64'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= '1;
    end else begin
      fresh <= (fresh & ~fresh_reset) | fresh_set;
    end
  end

  assign user_fresh = fresh;

  // Thresholds and gains
  logic write_access;

  assign write_access = access && access_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_coherence <= 8'd128;
      reg_dtx <= 16'd64;
      reg_kp <= 4'd2;
      reg_ki <= 4'd5;
    end else begin
      if (write_access && select_coherence) begin
        reg_coherence <= access_data[7:0];
      end
      if (write_access && select_dtx) begin
        reg_dtx <= access_data[15:0];
      end
      if (write_access && select_loop_gains) begin
        reg_kp <= access_data[3:0];
        reg_ki <= access_data[7:4];
      end
    end
  end

  // Status, set wins over clear
  logic [2:0] status;
  logic [2:0] status_set;
  logic [2:0] status_clear;

  assign status_set = {error_reported, beats_dropped != 4'd0, report_dropped};
  assign status_clear = (write_access && select_status) ? access_data[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Counters
  logic [15:0] report_drops;
  logic [15:0] beat_drops;
  logic [15:0] slot_count;
  logic [15:0] report_drops_base;
  logic [15:0] beat_drops_base;
  logic [16:0] report_drops_sum;
  logic [16:0] beat_drops_sum;

  // A write clears the counter, but an event of the same cycle still counts
  assign report_drops_base = (write_access && select_report_drops) ? 16'd0 : report_drops;
  assign beat_drops_base = (write_access && select_beat_drops) ? 16'd0 : beat_drops;
  assign report_drops_sum = {1'b0, report_drops_base} + {16'd0, report_dropped};
  assign beat_drops_sum = {1'b0, beat_drops_base} + {13'd0, beats_dropped};

  always_ff @(posedge clk) begin
    if (rst) begin
      report_drops <= '0;
      beat_drops <= '0;
      slot_count <= '0;
    end else begin
      report_drops <= report_drops_sum[16] ? 16'hFFFF : report_drops_sum[15:0];
      beat_drops <= beat_drops_sum[16] ? 16'hFFFF : beat_drops_sum[15:0];
      if (slot_closed) begin
        slot_count <= slot_count + 16'd1;
      end
    end
  end

  // Read data and status
  always_comb begin
    access_read_data = 32'd0;
    case (access_address)
      AddressId: access_read_data = identity;
      AddressStatus: access_read_data = {29'd0, status};
      AddressReportDrops: access_read_data = {16'd0, report_drops};
      AddressBeatDrops: access_read_data = {16'd0, beat_drops};
      AddressSlotCount: access_read_data = {16'd0, slot_count};
      AddressCoherence: access_read_data = {24'd0, reg_coherence};
      AddressDtx: access_read_data = {16'd0, reg_dtx};
      AddressLoopGains: access_read_data = {24'd0, reg_ki, reg_kp};
      default: begin
        if (select_user) begin
          access_read_data = {3'd0, selected_entry};
        end
      end
    endcase
    if (access_write) begin
      access_read_data = 32'd0;
    end
  end

  assign access_error = access_write ? (!writable_address || (select_user && user_refused)) : !known_address;

endmodule
