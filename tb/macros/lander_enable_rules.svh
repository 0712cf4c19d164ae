// Enable rules of the SRAMs and clock gates, shared by the macro models and
// the gate checks

`ifndef LANDER_ENABLE_RULES_SVH
`define LANDER_ENABLE_RULES_SVH

package lander_enable_rules;

  localparam int BUFFER_SRAMS = 8;
  localparam int BANK_SRAMS = 4;
  localparam int STATE_SRAMS = 2;
  localparam int NEVER = 32'h7fff_ffff;

  // Pipeline windows, which the bench takes from the case file
  localparam int WINDOWS = 8;
  localparam string WINDOW_NAMES[WINDOWS] = '{"READ_START", "GROUP_CYCLES", "GROUP_READS", "SWEEP_GROUPS",
                                              "CONTEXT_FIRST", "CONTEXT_LAST", "WRITE_REACH", "QUEUE_WORDS"};
  int    read_start;
  int    group_cycles;
  int    group_reads;
  int    sweep_groups;
  int    context_first;
  int    context_last;
  int    write_reach;
  int    queue_words;
  bit    window_given[string];

  localparam int KIND_CONTEXT = 0;
  localparam int KIND_DESPREADER = 1;
  localparam int KIND_ENTRY = 2;
  localparam int KIND_QUEUE = 3;
  localparam int KINDS = 4;
  localparam int KIND_COUNTS[KINDS] = '{2, 5, 64, 16};
  localparam string KIND_NAMES[KINDS] = '{"context", "despreader", "user entry", "report queue"};

  bit    failed = 1'b0;
  int    cycle = -1;
  bit    judged = 1'b0;
  bit    excused = 1'b1;
  bit    memory_excused = 1'b1;
  bit    in_reset = 1'b1;
  bit    in_scan = 1'b0;
  int    reset_run = 0;
  int    resets = 0;

  // Instances found
  int    buffer_ids = 0;
  int    state_ids = 0;
  int    gate_kind[$];
  int    gate_index[$];
  string gate_name[$];
  bit    buffer_seen[BUFFER_SRAMS];
  bit    state_seen[STATE_SRAMS];

  // Slots, sweeps and beats as the bench sees them
  bit    slot_open = 1'b0;
  int    open_bank = 0;
  int    next_bank = 0;
  int    sweep_start[$];
  int    sweep_bank[$];
  int    sweep_stop[$];
  bit    sweep_counted[$];
  int    sweep_reads[$];
  int    queue_start[$];
  int    queue_stop[$];
  int    beat_cycle[$];
  int    beat_bank[$];
  int    slot_beats = 0;
  int    blocks = 0;

  // Counts
  int    buffer_writes = 0;
  int    buffer_reads = 0;
  int    state_reads[STATE_SRAMS][64];
  int    state_writes[STATE_SRAMS][64];
  int    state_cycle[STATE_SRAMS] = '{-1, -1};
  bit    state_enable[STATE_SRAMS];
  int    context_cycles = 0;
  int    queue_cycles = 0;
  int    words = 0;

  // Ring access in flight
  int    ring_entry = -1;
  bit    ring_exact = 1'b0;
  int    ring_entry_cycles = 0;
  int    entry_cycles = 0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: cycle %0d: %s", cycle, reason);
      $error("cycle %0d: %s", cycle, reason);
    end
    $finish;
  endfunction

  function automatic int find(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++) begin
      if (text.substr(i, i + part.len() - 1) == part) return i;
    end
    return -1;
  endfunction

  // Number in brackets after the part, as in entry[12]
  function automatic int index_after(input string text, input string part);
    int position = find(text, part);
    int value = 0;
    if (position < 0) return -1;
    for (int i = position + part.len(); i < text.len() && text[i] != "]"; i++) begin
      if (text[i] < "0" || text[i] > "9") return -1;
      value = 10 * value + (text[i] - "0");
    end
    return value;
  endfunction

  // Registration, by instance name, which RTL and netlists share
  function automatic int add_buffer(input string name);
    int index = index_after(name, "buffer.macro[");
    if (index < 0 || index >= BUFFER_SRAMS || buffer_seen[index]) fail({"unexpected buffer SRAM ", name});
    buffer_seen[index] = 1'b1;
    buffer_ids++;
    return index;
  endfunction

  function automatic int add_state(input string name);
    int index = find(name, "frequency_sram") >= 0 ? 0 : find(name, "drift_sram") >= 0 ? 1 : -1;
    if (index < 0 || state_seen[index]) fail({"unexpected state SRAM ", name});
    state_seen[index] = 1'b1;
    state_ids++;
    return index;
  endfunction

  function automatic int add_gate(input string name);
    int kind = -1;
    int index = 0;
    if (find(name, "lane.context_gate") >= 0) begin
      kind = KIND_CONTEXT;
    end else if (find(name, "detector.context_gate") >= 0) begin
      kind = KIND_CONTEXT;
      index = 1;
    end else if (find(name, "despreader.") >= 0) begin
      kind = KIND_DESPREADER;
    end else if (find(name, "register_file.entry[") >= 0) begin
      kind = KIND_ENTRY;
      index = index_after(name, "register_file.entry[");
    end else if (find(name, "report_path.entry[") >= 0) begin
      kind = KIND_QUEUE;
      index = index_after(name, "report_path.entry[");
    end
    if (kind < 0 || index < 0) fail({"clock gate of no known kind ", name});
    gate_kind.push_back(kind);
    gate_index.push_back(index);
    gate_name.push_back(name);
    return gate_kind.size() - 1;
  endfunction

  // Windows
  function automatic bit set_window(input string name, input int value);
    case (name)
      "READ_START": read_start = value;
      "GROUP_CYCLES": group_cycles = value;
      "GROUP_READS": group_reads = value;
      "SWEEP_GROUPS": sweep_groups = value;
      "CONTEXT_FIRST": context_first = value;
      "CONTEXT_LAST": context_last = value;
      "WRITE_REACH": write_reach = value;
      "QUEUE_WORDS": queue_words = value;
      default: return 1'b0;
    endcase
    window_given[name] = 1'b1;
    return 1'b1;
  endfunction

  function automatic string window_fault();
    foreach (WINDOW_NAMES[i]) begin
      if (!window_given.exists(WINDOW_NAMES[i])) return {"no window ", WINDOW_NAMES[i]};
    end
    if (group_cycles < 1 || sweep_groups < 1 || sweep_groups % BANK_SRAMS != 0)
      return $sformatf("GROUP_CYCLES %0d and SWEEP_GROUPS %0d make no sweep", group_cycles, sweep_groups);
    if (context_first > context_last)
      return $sformatf("CONTEXT_FIRST %0d comes after CONTEXT_LAST %0d", context_first, context_last);
    return "";
  endfunction

  function automatic string window_text();
    return $sformatf("READ_START %0d, GROUP_CYCLES %0d, GROUP_READS %0d, SWEEP_GROUPS %0d, CONTEXT_FIRST %0d, CONTEXT_LAST %0d, WRITE_REACH %0d, QUEUE_WORDS %0d",
                     read_start, group_cycles, group_reads, sweep_groups, context_first, context_last, write_reach,
                     queue_words);
  endfunction

  // Every instance and window must be known before anything is judged
  function automatic void check_instances();
    int found[KINDS] = '{0, 0, 0, 0};
    if (window_fault() != "") fail({"pipeline windows: ", window_fault(), ", so no enable rule can be judged"});
    foreach (gate_kind[i]) found[gate_kind[i]]++;
    if (buffer_ids != BUFFER_SRAMS || state_ids != STATE_SRAMS)
      fail($sformatf("found %0d buffer SRAMs and %0d state SRAMs, expected 8 and 2", buffer_ids, state_ids));
    if (gate_kind.size() == 0) return;
    for (int kind = 0; kind < KINDS; kind++) begin
      if (found[kind] != KIND_COUNTS[kind])
        fail($sformatf("found %0d %s clock gates, expected %0d", found[kind], KIND_NAMES[kind], KIND_COUNTS[kind]));
    end
  endfunction

  // Windows
  function automatic int sweep_at(input int first, input int last);
    for (int s = sweep_start.size() - 1; s >= 0; s--) begin
      if (cycle >= sweep_start[s] + first && cycle <= sweep_start[s] + last && cycle < sweep_stop[s]) return s;
    end
    return -1;
  endfunction

  function automatic bit in_context_window();
    return sweep_at(context_first, context_last) >= 0;
  endfunction

  function automatic bit beat_reaches(input int bank);
    foreach (beat_cycle[i]) begin
      if (cycle > beat_cycle[i] && cycle <= beat_cycle[i] + write_reach && (bank < 0 || beat_bank[i] == bank))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit in_queue_window();
    foreach (queue_start[i]) begin
      if (cycle >= queue_start[i] && cycle <= queue_stop[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Read counts of each sweep that has read its last position
  function automatic void count_sweeps();
    int expected;
    int last_read;
    foreach (sweep_start[s]) begin
      last_read = sweep_start[s] + read_start + sweep_groups * group_cycles - 1;
      if (sweep_counted[s] || cycle <= last_read + 1) continue;
      sweep_counted[s] = 1'b1;
      if (sweep_stop[s] <= last_read) continue;
      for (int m = 0; m < BUFFER_SRAMS; m++) begin
        expected = m / BANK_SRAMS == sweep_bank[s] ? sweep_groups / BANK_SRAMS * group_reads : 0;
        if (sweep_reads[8 * s + m] != expected)
          fail($sformatf("buffer SRAM %0d was read in %0d cycles of the sweep from T = %0d, expected %0d",
                         m, sweep_reads[8 * s + m], sweep_start[s], expected));
      end
    end
  endfunction

  // Called by the bench at each rising edge of clk_core
  function automatic void start_cycle(input int number, input bit reset, input bit scan);
    cycle = number;
    in_reset = reset;
    excused = reset || scan;
    in_scan = scan;
    reset_run = reset ? reset_run + 1 : 0;
    if (reset_run == 1) resets++;

    // In the first cycle of a reset the SRAM enables still follow the state
    // before it, because only the clock gates take the reset directly
    memory_excused = scan || reset_run > 1;

    // The opening reset has acted once the core has been in reset for three cycles
    if (!judged && reset_run >= 3) begin
      judged = 1'b1;
      check_instances();
    end

    // A reset ends every window and closes the slot
    if (memory_excused) begin
      foreach (sweep_stop[s]) begin
        if (sweep_stop[s] > cycle) sweep_stop[s] = cycle;
      end
      foreach (queue_stop[i]) begin
        if (queue_stop[i] >= cycle) queue_stop[i] = cycle - 1;
      end
      beat_cycle.delete();
      beat_bank.delete();
      slot_open = 1'b0;
      if (reset) next_bank = 0;
    end
    while (beat_cycle.size() > 0 && beat_cycle[0] + write_reach < cycle) begin
      void'(beat_cycle.pop_front());
      void'(beat_bank.pop_front());
    end
    if (judged) count_sweeps();
  endfunction

  // Called by the bench's monitor for the handshakes of a cycle
  function automatic void note_slot();
    slot_open = 1'b1;
    open_bank = next_bank;
    next_bank = 1 - next_bank;
    slot_beats = 0;
  endfunction

  function automatic void note_beat(input int number, input bit closes);
    if (!slot_open) return;
    beat_cycle.push_back(number);
    beat_bank.push_back(open_bank);
    slot_beats++;
    if (!closes) return;
    blocks += slot_beats / 12;
    sweep_start.push_back(number);
    sweep_bank.push_back(open_bank);
    sweep_stop.push_back(NEVER);
    sweep_counted.push_back(1'b0);
    for (int m = 0; m < BUFFER_SRAMS; m++) sweep_reads.push_back(0);
    queue_start.push_back(number + context_first);
    queue_stop.push_back(NEVER);
    slot_open = 1'b0;
  endfunction

  function automatic void note_report(input int number, input bit last);
    words++;
    if (!last) return;
    foreach (queue_stop[i]) begin
      if (queue_stop[i] == NEVER) begin
        queue_stop[i] = number;
        break;
      end
    end
  endfunction

  // A ring access that may open the gate of one user entry, exactly once
  // when the bench expects it to be accepted, and at most once when a core
  // reset meets it, counted across the reset
  function automatic void note_ring_start(input int entry, input bit exact);
    ring_entry = entry;
    ring_exact = exact;
    ring_entry_cycles = 0;
  endfunction

  function automatic void note_ring_end();
    if (gate_kind.size() > 0 && ring_exact && ring_entry_cycles != 1)
      fail($sformatf("accepted write to USER[%0d] opened its entry gate in %0d cycles, expected 1",
                     ring_entry, ring_entry_cycles));
    ring_entry = -1;
    ring_exact = 1'b0;
  endfunction

  // Called from the checks bound into the macros and gate cells, in mid-cycle
  function automatic void check_buffer(input int index, input logic enable, input logic write);
    int s;
    int group;
    if (!judged) return;
    if (memory_excused) begin
      if (in_reset && !in_scan && enable !== 1'b0)
        fail($sformatf("buffer SRAM %0d chip enable %b in reset cycle %0d of a core reset", index, enable, reset_run));
      return;
    end
    if (enable === 1'b0) return;
    if (enable !== 1'b1 || $isunknown(write))
      fail($sformatf("buffer SRAM %0d chip enable %b, write enable %b", index, enable, write));
    if (write) begin
      if (!beat_reaches(index / BANK_SRAMS))
        fail($sformatf("buffer SRAM %0d written with no RE beat of an open slot of its bank in the %0d cycles before",
                       index, write_reach));
      buffer_writes++;
      return;
    end
    s = sweep_at(read_start, read_start + sweep_groups * group_cycles - 1);
    if (s < 0) fail($sformatf("buffer SRAM %0d read outside every sweep's read window", index));
    group = (cycle - sweep_start[s] - read_start) / group_cycles;
    if (index != BANK_SRAMS * sweep_bank[s] + group % BANK_SRAMS)
      fail($sformatf("buffer SRAM %0d read at T + %0d of the sweep of bank %0d, in the window of group %0d (SRAM %0d)",
                     index, cycle - sweep_start[s], sweep_bank[s], group,
                     BANK_SRAMS * sweep_bank[s] + group % BANK_SRAMS));
    sweep_reads[8 * s + index]++;
    buffer_reads++;
  endfunction

  function automatic void check_state(input int index, input logic enable, input logic write,
                                      input logic [5:0] address);
    int started = 0;
    if (!judged) return;
    if (memory_excused) begin
      if (in_reset && !in_scan && enable !== 1'b0)
        fail($sformatf("state SRAM %0d chip enable %b in reset cycle %0d of a core reset", index, enable, reset_run));
      return;
    end

    // Both chip enables alike
    state_cycle[index] = cycle;
    state_enable[index] = enable;
    if (state_cycle[1 - index] == cycle && state_enable[1 - index] !== enable)
      fail($sformatf("state SRAM chip enables differ: frequency %b, drift %b", state_enable[0], state_enable[1]));

    if (enable === 1'b0) return;
    if (enable !== 1'b1 || $isunknown(write) || $isunknown(address))
      fail($sformatf("state SRAM %0d chip enable %b, write enable %b, address %h", index, enable, write, address));
    if (!in_context_window())
      fail($sformatf("state SRAM %0d enabled outside T + %0d to T + %0d of every sweep", index, context_first,
                     context_last));

    // At most one read and one write of each user per sweep
    foreach (sweep_start[s]) begin
      if (cycle >= sweep_start[s] + context_first) started++;
    end
    if (write) state_writes[index][address]++;
    else state_reads[index][address]++;
    if (state_writes[index][address] > started || state_reads[index][address] > started)
      fail($sformatf("state SRAM %0d address %0d: %0d reads and %0d writes in %0d sweeps", index, address,
                     state_reads[index][address], state_writes[index][address], started));
  endfunction

  function automatic void check_gate(input int id, input logic enable);
    int kind = gate_kind[id];
    int index = gate_index[id];
    bit wanted;
    if (!judged) return;
    if (excused) begin
      if (in_reset && !in_scan && enable !== 1'b1)
        fail($sformatf("%s clock gate %0d enable %b while the core is in reset", KIND_NAMES[kind], index, enable));
      return;
    end
    if ($isunknown(enable)) fail($sformatf("%s clock gate %0d enable unknown", KIND_NAMES[kind], index));
    case (kind)
      KIND_CONTEXT: begin
        wanted = in_context_window();
        if (enable != wanted)
          fail($sformatf("%s context gate enable %b, %s T + %0d to T + %0d of a sweep",
                         index == 0 ? string'("lane") : string'("detector"), enable,
                         wanted ? string'("inside") : string'("outside"), context_first, context_last));
        if (enable) context_cycles++;
      end
      KIND_DESPREADER: begin
        if (enable && !beat_reaches(-1))
          fail($sformatf("despreader clock gate %s open with no RE beat of an open slot in the %0d cycles before",
                         gate_name[id], write_reach));
      end
      KIND_ENTRY: begin
        if (enable) begin
          if (index != ring_entry)
            fail($sformatf("user entry %0d clock gate open with no ring write to USER[%0d] in flight", index, index));
          ring_entry_cycles++;
          entry_cycles++;
          if (ring_entry_cycles > 1)
            fail($sformatf("user entry %0d clock gate open in %0d cycles of one ring write", index, ring_entry_cycles));
        end
      end
      default: begin
        if (enable) begin
          if (!in_queue_window())
            fail($sformatf("report queue entry %0d clock gate open outside T + %0d to the marker of every slot", index,
                           context_first));
          queue_cycles++;
        end
      end
    endcase
  endfunction

  // Counts at the end of a case. Returns 0 after a failure.
  function automatic bit finish();
    count_sweeps();
    if (!judged) fail("the opening reset was never seen, so no enable rule was checked");
    if (buffer_writes > 4 * blocks)
      fail($sformatf("%0d buffer writes for %0d RE blocks, at most 4 each", buffer_writes, blocks));
    if (queue_cycles > words + queue_words * resets)
      fail($sformatf("report queue gates open in %0d cycles for %0d words and %0d core resets", queue_cycles,
                     words, resets));
    if (!failed && gate_kind.size() == 0)
      $display("enable rules: %0d sweeps, %0d buffer reads, %0d buffer writes, clock gates not checked",
               sweep_start.size(), buffer_reads, buffer_writes);
    else if (!failed)
      $display("enable rules: %0d sweeps, %0d buffer reads, %0d buffer writes, %0d context, %0d entry and %0d queue gate cycles",
               sweep_start.size(), buffer_reads, buffer_writes, context_cycles, entry_cycles, queue_cycles);
    return !failed;
  endfunction

endpackage

`endif
