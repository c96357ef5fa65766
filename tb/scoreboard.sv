// =============================================================================
// scoreboard.sv     Checks both PCS streams against the port's rules
// =============================================================================

`timescale 1ns / 1ps

module scoreboard (
  input  logic         core_clk,
  input  int unsigned  cycle,
  input  logic         core_rst_n,
  input  logic [511:0] rx_data,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  input  logic [5:0]   rx_empty,
  input  logic         rx_error,
  input  logic [511:0] tx_data,
  input  logic         tx_valid,
  input  logic         tx_sop,
  input  logic         tx_eop,
  input  logic [5:0]   tx_empty,
  input  logic         tx_error,
  output int           ack_limit,
  output logic [127:0] consumed_totals
);

  import bench_pkg::*;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL scoreboard cycle=%0d %s", cycle, message);
  endfunction

  // ===========================================================================
  // Configuration mirror
  // ===========================================================================
  int          ack_timeout     = 4096;
  logic [7:0]  credit_enable   = 8'h0;
  int          pause_quanta    = 16'h0100;
  logic [30:0] prbs_seed       = 31'h7FFFFFFF;
  word_t       template_word[16];
  bit          line_rate_check = 0;   // a replay start must follow a busy cycle
  bit          measure         = 0;   // workload window open
  int          timeout_slack   = 40;
  bit          trace           = 0;   // one line per frame on either port

  // ===========================================================================
  // Generator plan
  // ===========================================================================
  int          planned = 0;
  int          plan_length[MAX_FRAMES];
  int          plan_template[MAX_FRAMES];
  int          plan_class[MAX_FRAMES];
  logic [30:0] plan_prbs[MAX_FRAMES];
  bit          plan_corrupt[MAX_FRAMES];
  bit          plan_drop[MAX_FRAMES];
  int          plan_storm[MAX_FRAMES];
  int          storm_sent[MAX_FRAMES];    // PAUSE frames right after the first transmission
  int          storm_frame = -1;          // frame whose storm is being counted
  bit          first_done[MAX_FRAMES];
  bit          fault_lost[MAX_FRAMES];
  int          first_sop_cycle[MAX_FRAMES];
  logic [30:0] plan_state;
  int          seq_base = 0;
  int          script_base = 0;       // plan index of the running script's frame 0

  // Frame stream at the east port
  int          stream_seq   = 0;
  int          stream_index = 0;

  task automatic start_plan();
    planned    = 0;
    plan_state = prbs_seed;
    seq_base   = stream_seq;
    stream_index = 0;
    script_base = 0;
    clear_plan(0);
  endtask

  task automatic clear_plan(int first);
    for (int i = first; i < MAX_FRAMES; i++) begin
      plan_corrupt[i]    = 0;
      plan_drop[i]       = 0;
      plan_storm[i]      = 0;
      storm_sent[i]      = 0;
      first_done[i]      = 0;
      fault_lost[i]      = 0;
      first_sop_cycle[i] = -1;
    end
  endtask

  // A script started while the generator still holds frames of the last one
  // (spec 7.1). The last script keeps its first kept frames, which may still
  // be cut and must leave again with their own payload. The new script's
  // frames follow them, with the PRBS state from the seed and its frame
  // indices counted from 0.
  task automatic follow_plan(int kept);
    planned     = kept;
    plan_state  = prbs_seed;
    script_base = kept;
    clear_plan(kept);
  endtask

  task automatic add_send(int count, int length, int template_index, int frame_class, bit alternate, int step);
    if (trace) $display("trace add_send %0d x %0d from state %h", count, length, plan_state);
    for (int k = 0; k < count; k++) begin
      int used = length < MIN_LENGTH ? MIN_LENGTH : length;
      plan_length[planned]   = used;
      plan_template[planned] = alternate && (k % 2 == 1) ? (template_index + 1) % 16 : template_index;
      plan_class[planned]    = frame_class;
      plan_prbs[planned]     = plan_state;
      for (int w = 1; w < units(used); w++) plan_state = prbs_after(plan_state);
      planned++;
      length += step;
      if (length > MAX_LENGTH) length -= LENGTH_WRAP;
    end
  endtask

  task automatic arm(int frame_index, int action, int storm_frames);
    int idx = script_base + frame_index;
    case (action)
      ACTION_CORRUPT:     plan_corrupt[idx] = 1;
      ACTION_DROP:        plan_drop[idx] = 1;
      ACTION_PAUSE_STORM: begin
        plan_storm[idx] += storm_frames;
        if (plan_storm[idx] > MAX_STORM) plan_storm[idx] = MAX_STORM;
      end
      default: ;
    endcase
  endtask

  function automatic int index_of(int seq);
    return stream_index - seq_distance(seq, stream_seq);
  endfunction

  // ===========================================================================
  // Window model
  // ===========================================================================
  int          oldest        = 0;
  int          definite_next = 0;       // seq after the last frame surely in the window
  int          seen_next     = 0;       // seq after the last frame seen at the east port
  bit          window_unsure = 0;
  int          pending_seq[$];
  int          pending_eop[$];
  int          replay_cycles[$];
  int          replay_seqs[$];
  logic [15:0] returned[8];
  logic [15:0] consumed[8];
  int          timer_low     = 0;
  int          timer_high    = 0;
  int          previous_oldest = 0;     // oldest before the last ACK that moved it
  int          previous_timer_low  = 0;
  int          previous_timer_high = 0;
  int          oldest_moved  = -100;

  for (genvar c = 0; c < 8; c++) assign consumed_totals[16 * c +: 16] = consumed[c];

  function automatic bit seq_ahead(int reference, int a, int b);
    return seq_distance(reference, a) > seq_distance(reference, b);
  endfunction

  // A replay starting soon after a frame's end may have cut it, unless the
  // frame lies before the replay's first sequence number.
  function automatic bit replay_near(int low, int high, int seq);
    foreach (replay_cycles[i])
      if (replay_cycles[i] > low && replay_cycles[i] <= high
          && seq_distance(oldest, seq) >= seq_distance(oldest, replay_seqs[i])) return 1;
    return 0;
  endfunction

  task automatic update_definite();
    while (pending_eop.size() > 0 && pending_eop[0] <= int'(cycle) - 12) begin
      int s = pending_seq.pop_front();
      int e = pending_eop.pop_front();
      if (!replay_near(e, e + 12, s) && seq_distance(oldest, seq_add(s, 1)) <= WINDOW_FRAMES
          && seq_ahead(oldest, seq_add(s, 1), definite_next)) begin
        if (definite_next == oldest) begin
          timer_low  = e - 12;
          timer_high = e + 12;
        end
        definite_next = seq_add(s, 1);
      end
    end
    while (replay_cycles.size() > 8) begin
      void'(replay_cycles.pop_front());
      void'(replay_seqs.pop_front());
    end
    ack_limit = definite_next;
  endtask

  task automatic restart_timer(int low, int high);
    if (low > timer_low) timer_low = low;
    if (high > timer_high) timer_high = high;
  endtask

  // ===========================================================================
  // Expected replays
  // ===========================================================================
  int          due_cycle[$];
  int          due_seq[$];
  bit          due_sure[$];
  int          nak_latency_min = 1000000;
  int          nak_latency_max = -1;
  int          replay_starts   = 0;
  int          timeout_starts  = 0;
  int          replay_end_low  = 0;
  int          replay_end_high = 0;
  int          replay_frontier = 0;
  int          replay_safe_end = 0;
  bit          in_replay       = 0;

  // ===========================================================================
  // Receive-side model
  // ===========================================================================
  int          rx_expected     = 0;
  logic [15:0] rx_totals[8];
  bit          rx_nak_done     = 0;
  int          event_cycle[$];
  int          event_x[$];
  logic [127:0] event_totals[$];
  int          event_kind[$];       // 1 accept, 2 duplicate, 3 NAK request
  int          sent_events     = 0; // events already covered by a sent word
  int          event_offset    = 0; // events dropped from the front of the lists
  int          ack_latency_max = -1;
  int          ack_samples     = 0;
  int          last_busy_east  = -100;
  int          last_control_east = -100;
  bit          reset_word_due  = 1;     // a word is pending after core reset
  int          ack_timeout_before = 4096;  // value before the last register write
  int          ack_timeout_moved  = -100000;

  // The write reaches the design some hundreds of cycles after it is posted,
  // so the old value still governs the refresh until then.
  function automatic void set_ack_timeout(int value);
    ack_timeout_before = ack_timeout;
    ack_timeout_moved  = int'(cycle);
    ack_timeout        = value;
  endfunction

  function automatic bit refresh_allowed();
    int age = int'(cycle) - last_control_east;
    if (ack_timeout != 0 && age >= ack_timeout) return 1;
    if (int'(cycle) - ack_timeout_moved < 20000 && ack_timeout_before != 0 && age >= ack_timeout_before) return 1;
    return 0;
  endfunction
  bit          rx_discarding   = 1;
  int          rx_release      = 0;
  bit          rx_in_frame     = 0;
  int          rx_words_in_frame = 0;
  logic [31:0] rx_crc;
  logic [31:0] rx_crc_previous;
  word_t       rx_first;
  word_t       rx_previous;
  bit          rx_bad;
  int          pause_low       = 0;
  int          pause_high      = -1;

  // ===========================================================================
  // Counters kept by the bench
  // ===========================================================================
  longint      count[STAT_COUNT];
  longint      count_max[STAT_COUNT];
  longint      tx_words_window = 0;
  longint      replay_window   = 0;
  longint      cycles_window   = 0;
  longint      west_gaps       = 0;
  int          cut_seen        = 0;
  int          pause_due       = 0;

  task automatic clear_counts();
    for (int k = 0; k < STAT_COUNT; k++) begin
      count[k]     = 0;
      count_max[k] = 0;
    end
  endtask

  task automatic bump(int k, longint by = 1);
    count[k]     += by;
    count_max[k] += by;
  endtask

  // Core reset: the port returns to its reset state.
  task automatic core_reset();
    oldest = 0;
    definite_next = 0;
    seen_next = 0;
    stream_seq = 0;
    stream_index = 0;
    seq_base = 0;
    pending_seq.delete();
    pending_eop.delete();
    due_cycle.delete();
    due_seq.delete();
    due_sure.delete();
    for (int c = 0; c < 8; c++) begin
      returned[c]  = 0;
      consumed[c]  = 0;
      rx_totals[c] = 0;
    end
    rx_expected = 0;
    rx_nak_done = 0;
    event_cycle.delete();
    event_x.delete();
    event_totals.delete();
    event_kind.delete();
    sent_events = 0;
    event_offset = 0;
    reset_word_due = 1;
    ack_timeout = 4096;
    ack_timeout_moved = -100000;
    credit_enable = 0;
    pause_quanta = 16'h0100;
    prbs_seed = 31'h7FFFFFFF;
    pause_high = -1;
    pause_due = 0;
    storm_frame = -1;
    in_replay = 0;
    window_unsure = 0;
    planned = 0;
    script_base = 0;
    clear_counts();
  endtask

  // ===========================================================================
  // East port
  // ===========================================================================
  int          east_kind = 0;        // 0 none, 1 DATA, 2 CONTROL, 3 PAUSE
  int          east_index;
  int          east_seq;
  int          east_word;
  int          east_length;
  bit          east_first;
  bit          east_replay;
  logic [30:0] east_prbs;
  logic [31:0] east_crc;
  logic [31:0] east_crc_previous;
  word_t       east_previous;
  int          cut_cycle = -10;
  bit          storm_gapless = 0;    // no replay or link control word due: queued PAUSE frames fill every cycle
  int          storm_gap_seen = -1;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      east_kind = 0;
    end else begin
      if (measure) begin
        cycles_window++;
        if (tx_valid === 1'b1) tx_words_window++;
        if (rx_valid !== 1'b1) west_gaps++;
      end
      check_due_missing();
      check_storm_gap();
      if (tx_valid === 1'b1) east_word_in();
      else if (east_kind != 0) begin
        fail("tx_valid low inside a frame (spec 4.1: a frame is sent without a gap)");
        east_kind = 0;
      end
      if (tx_valid !== 1'b1 && in_replay && int'(cycle) < replay_end_high) replay_end_high = cycle;
      update_definite();
      check_timeout_missing();
      check_control_starved();
    end
  end

  // Pause-storm frames leave back to back after their frame (spec 4.5).
  // One report per storm.
  task automatic check_storm_gap();
    bit pause_here = tx_valid === 1'b1 && tx_sop === 1'b1 && field16(tx_data, 12) == ETHERTYPE_PAUSE;
    if (storm_gapless && pause_due > 0 && !pause_here && storm_gap_seen != stream_index) begin
      fail($sformatf("no PAUSE frame in a cycle with %0d pause-storm frames queued (spec 4.5: back to back)",
                     pause_due));
      storm_gap_seen = stream_index;
    end
  endtask

  task automatic check_due_missing();
    for (int i = 0; i < due_cycle.size(); i++) begin
      if (due_cycle[i] < int'(cycle)) begin
        if (due_sure[i])
          fail($sformatf("no replay of seq %0d at cycle %0d, %0d cycles after its NAK (spec 8.1, 5.5)",
                         due_seq[i], due_cycle[i], NAK_TURNAROUND));
        due_cycle.delete(i);
        due_seq.delete(i);
        due_sure.delete(i);
        i--;
      end
    end
  endtask

  task automatic east_word_in();
    if (tx_sop) begin
      if (east_kind != 0) fail("tx_sop inside a frame (spec 3.1)");
      start_east_frame();
    end else if (east_kind == 0) begin
      fail("tx word outside a frame (no tx_sop)");
      return;
    end
    if (!tx_eop && (tx_empty != 0)) fail($sformatf("tx_empty %0d on a word without eop (spec 3.1)", tx_empty));
    if (tx_error && !tx_eop) fail("tx_error on a word without tx_eop (interface section 1)");
    case (east_kind)
      1: data_word();
      2: control_frame();
      3: pause_frame();
      default: if (tx_eop) east_kind = 0;
    endcase
  endtask

  task automatic start_east_frame();
    logic [15:0] ethertype = field16(tx_data, 12);
    bit          due_here  = 0;
    int          due_n     = 0;
    bit          due_certain = 0;
    if (trace) $display("trace %0d east sop %h seq %0d eop %0d err %0d", cycle, tx_data[143:0],
                        field16(tx_data, 16) & 12'hFFF, tx_eop, tx_error);
    for (int i = 0; i < due_cycle.size(); i++)
      if (due_cycle[i] == int'(cycle)) begin
        due_here = 1;
        due_n = due_seq[i];
        due_certain = due_certain | due_sure[i];
      end
    if (ethertype == ETHERTYPE_LLR && lane(tx_data, 14) == 8'h01) begin
      east_kind = 1;
      storm_frame = -1;
      east_seq  = field16(tx_data, 16) & 12'hFFF;
      if (due_here && east_seq == due_n) begin
        replay_start(1);
      end else begin
        if (due_here && due_certain)
          fail($sformatf("replay of seq %0d due %0d cycles after its NAK, seq %0d sent (spec 8.1)", due_n,
                         NAK_TURNAROUND, east_seq));
        skip_dropped();
        if (east_seq == stream_seq && cut_cycle != int'(cycle) - 1) continue_stream();
        else replay_start(0);
      end
      for (int i = 0; i < due_cycle.size(); i++)
        if (due_cycle[i] == int'(cycle)) begin
          due_cycle.delete(i);
          due_seq.delete(i);
          due_sure.delete(i);
          i--;
        end
    end else begin
      if (due_here && due_certain)
        fail($sformatf("replay of seq %0d due at this cycle, other frame sent (spec 8.1)", due_n));
      if (ethertype != ETHERTYPE_PAUSE) storm_frame = -1;
      if (cut_cycle == int'(cycle) - 1) fail("cut frame not followed by the first replayed word (spec 5.5)");
      if (ethertype == ETHERTYPE_LLR && lane(tx_data, 14) == 8'h02) east_kind = 2;
      else if (ethertype == ETHERTYPE_PAUSE) east_kind = 3;
      else begin
        fail($sformatf("unknown frame at the east port, ethertype %h", ethertype));
        east_kind = 4;
      end
    end
  endtask

  task automatic skip_dropped();
    while (stream_index < planned && plan_drop[stream_index] && !first_done[stream_index]
           && !fault_lost[stream_index]) begin
      check_credit(stream_index);
      first_done[stream_index] = 1;
      bump(STAT_TX_DROPPED);
      bump(STAT_TX_NEW);
      stream_index++;
      stream_seq = seq_add(stream_seq, 1);
    end
  endtask

  task automatic continue_stream();
    begin_data_frame(stream_index, 0);
  endtask

  task automatic replay_start(bit from_nak);
    int idx = index_of(east_seq);
    // A NAK close behind another may restart its replay ahead of the frames
    // replayed so far, from a frame already sent once
    int  lead  = seq_distance(stream_seq, east_seq);
    bit  ahead = from_nak && lead > 0 && lead < WINDOW_FRAMES && stream_index + lead < planned
                 && first_sop_cycle[stream_index + lead] >= 0;
    if (ahead) idx = stream_index + lead;
    if ((!ahead && seq_distance(east_seq, stream_seq) > WINDOW_FRAMES) || idx < 0) begin
      fail($sformatf("DATA seq %0d at the east port, stream at seq %0d (spec 5.5)", east_seq, stream_seq));
      east_kind = 4;
      return;
    end
    if (from_nak) begin
      int latency = NAK_TURNAROUND;
      if (latency < nak_latency_min) nak_latency_min = latency;
      if (latency > nak_latency_max) nak_latency_max = latency;
    end else begin
      // An ACK that arrives as the timer expires may come after the commit.
      bit late_ack = east_seq == previous_oldest && east_seq != oldest && int'(cycle) - oldest_moved <= 12;
      int end_high = replay_end_high == (1 << 30) ? int'(cycle) : replay_end_high;
      int low_timer  = late_ack ? previous_timer_low : timer_low;
      int high_timer = late_ack ? previous_timer_high : timer_high;
      int ref_low  = in_replay && replay_end_low > low_timer ? replay_end_low : low_timer;
      int ref_high = in_replay && end_high > high_timer ? end_high : high_timer;
      int waited_low = int'(cycle) - ref_high;
      int waited_high = int'(cycle) - ref_low;
      if (late_ack) oldest = east_seq;
      if (east_seq != oldest && !window_unsure)
        fail($sformatf("replay from seq %0d without a NAK; oldest is %0d (spec 5.5)", east_seq, oldest));
      if (ack_timeout == 0)
        fail($sformatf("replay from seq %0d without a NAK and the ACK timer off (spec 5.5)", east_seq));
      else if (waited_high < ack_timeout || waited_low > ack_timeout + timeout_slack)
        fail($sformatf("replay from seq %0d without a NAK after %0d to %0d cycles; ACK_TIMEOUT %0d (spec 5.5)",
                       east_seq, waited_low, waited_high, ack_timeout));
      timeout_starts++;
      bump(STAT_TX_TIMEOUTS);
    end
    if (line_rate_check && cut_cycle != int'(cycle) - 1 && last_busy_east != int'(cycle) - 1)
      fail("idle east cycle before a replay start during line-rate traffic (spec 5.5)");
    replay_starts++;
    count_max[STAT_TX_CUT] += 8;
    count_max[STAT_TX_NEW] += 8;
    if (measure) replay_window++;
    bump(STAT_TX_REPLAY_STARTS);
    replay_cycles.push_back(cycle);
    replay_seqs.push_back(east_seq);
    in_replay       = 1;
    replay_frontier = seen_next;
    replay_safe_end = definite_next;
    replay_end_low  = cycle;
    replay_end_high = 1 << 30;
    stream_index    = idx;
    stream_seq      = east_seq;
    begin_data_frame(idx, 1);
  endtask

  task automatic begin_data_frame(int idx, bit replayed);
    if (idx >= planned) begin
      fail($sformatf("DATA frame seq %0d beyond the %0d frames of the script", east_seq, planned));
      east_kind = 4;
      return;
    end
    east_index  = idx;
    east_word   = 0;
    east_length = plan_length[idx];
    east_first  = !first_done[idx];
    east_replay = replayed || !east_first;
    east_prbs   = plan_prbs[idx];
    if (trace) $display("trace   frame index %0d length %0d prbs %h", idx, plan_length[idx], east_prbs);
    east_crc    = 32'hFFFFFFFF;
    east_crc_previous = 32'hFFFFFFFF;
    if (east_first) begin
      if (pause_due > 0) fail("new frame ahead of queued pause-storm frames (spec 4.1)");
      if (int'(cycle) >= pause_low && int'(cycle) <= pause_high)
        fail($sformatf("new frame started during a received PAUSE (until cycle %0d, spec 4.5)", pause_high));
      if (first_sop_cycle[idx] < 0) begin
        first_sop_cycle[idx] = cycle;
        check_credit(idx);
        bump(STAT_TX_NEW);
      end else begin
        count_max[STAT_TX_NEW]++;
      end
    end
    if (seq_ahead(oldest, seq_add(east_seq, 1), seen_next)) seen_next = seq_add(east_seq, 1);
  endtask

  task automatic check_credit(int idx);
    int c = plan_class[idx];
    if (credit_enable[c] && signed16(int'(returned[c]) - int'(consumed[c])) < units(plan_length[idx]))
      fail($sformatf("frame %0d of class %0d (%0d units) started with %0d units of credit (spec 5.3)", idx, c,
                     units(plan_length[idx]), signed16(int'(returned[c]) - int'(consumed[c]))));
    consumed[c] += 16'(units(plan_length[idx]));
  endtask

  task automatic data_word();
    word_t expected;
    int    valid_bytes;
    int    limit;
    logic [511:0] mask;
    if (east_kind != 1) return;
    last_busy_east = cycle;
    bump(STAT_TX_BYTES, tx_eop ? 64 - int'(tx_empty) : 64);
    if (east_word == 0) begin
      expected = data_header(template_word[plan_template[east_index]], plan_class[east_index], east_seq);
    end else begin
      expected  = prbs_word(east_prbs);
      east_prbs = prbs_after(east_prbs);
    end
    limit = east_length - 4 - 64 * east_word;
    valid_bytes = limit >= 64 ? 64 : (limit < 0 ? 0 : limit);
    mask = valid_bytes == 64 ? {512{1'b1}} : (512'(1) << (8 * valid_bytes)) - 1;
    if (((tx_data ^ expected) & mask) != 0) begin
      int j = 0;
      while (j < 63 && lane(tx_data ^ expected, j) == 0) j++;
      fail($sformatf("DATA seq %0d index %0d word %0d byte %0d is %h, expected %h%s", east_seq, east_index,
                     east_word, 64 * east_word + j, lane(tx_data, j), lane(expected, j),
                     east_replay ? " (replayed)" : ""));
      if (trace) $display("trace   seen     %h\ntrace   expected %h", tx_data, expected);
    end
    if (tx_eop) begin
      bump(STAT_TX_FRAMES);
      if (east_word == units(east_length) - 1) data_end();
      else data_cut();
      east_kind = 0;
    end else begin
      if (east_word == units(east_length) - 1)
        fail($sformatf("DATA seq %0d: no tx_eop at word %0d of a %0d-byte frame", east_seq, east_word,
                       east_length));
      east_crc_previous = east_crc;
      east_crc = crc_lanes(east_crc, tx_data, 0, 64);
      east_previous = tx_data;
      east_word++;
    end
  endtask

  task automatic data_end();
    int  count_bytes = 64 - int'(tx_empty);
    bit  corrupt = east_first && plan_corrupt[east_index] && !fault_lost[east_index];
    bit  good;
    word_t flipped = tx_data;
    if (tx_error) fail($sformatf("tx_error on the complete DATA frame seq %0d", east_seq));
    if (64 * units(east_length) - east_length != int'(tx_empty))
      fail($sformatf("DATA seq %0d: tx_empty %0d for length %0d", east_seq, tx_empty, east_length));
    if (corrupt) begin
      if (count_bytes >= 1) flipped[8 * (count_bytes - 1) +: 8] = ~flipped[8 * (count_bytes - 1) +: 8];
      good = fcs_ok(east_crc, east_crc_previous, east_previous, flipped, count_bytes, east_word + 1);
      if (!good) fail($sformatf("DATA seq %0d index %0d: CORRUPT expects the last FCS byte inverted (spec 4.5)",
                                east_seq, east_index));
      bump(STAT_TX_CORRUPTED);
    end else begin
      good = fcs_ok(east_crc, east_crc_previous, east_previous, tx_data, count_bytes, east_word + 1);
      if (!good) fail($sformatf("DATA seq %0d index %0d: bad FCS%s", east_seq, east_index,
                                east_replay ? " on a replayed frame" : ""));
    end
    if (east_replay) count_max[STAT_TX_REPLAYED]++;
    if (east_first) begin
      first_done[east_index] = 1;
      pause_due += plan_storm[east_index];
      storm_frame = east_index;
    end
    pending_seq.push_back(east_seq);
    pending_eop.push_back(cycle);
    stream_index = east_index + 1;
    stream_seq   = seq_add(east_seq, 1);
    if (in_replay && stream_seq == replay_safe_end && int'(cycle) > replay_end_low) replay_end_low = cycle;
    if (in_replay && stream_seq == replay_frontier && int'(cycle) < replay_end_high) replay_end_high = cycle;
  endtask

  task automatic data_cut();
    cut_seen++;
    count[STAT_TX_CUT]++;
    count_max[STAT_TX_CUT]++;
    if (!tx_error) fail($sformatf("DATA seq %0d ends at word %0d without tx_error (spec 5.5)", east_seq, east_word));
    cut_cycle = cycle;
    if (east_first) fault_lost[east_index] = 1;
    stream_index = east_index;
    stream_seq   = east_seq;
  endtask

  task automatic control_frame();
    int          e   = field16(tx_data, 16) & 12'hFFF;
    bit          nak = lane(tx_data, 15) & 1;
    logic [127:0] credits;
    word_t       reference;
    for (int c = 0; c < 8; c++) credits[16 * c +: 16] = field16(tx_data, 18 + 2 * c);
    reference = control_word(e, nak, credits);
    bump(STAT_TX_FRAMES);
    bump(STAT_TX_BYTES, 64);
    bump(STAT_TX_CONTROL);
    if (!(tx_eop && tx_empty == 0 && !tx_error)) fail("link control word is not one full word (spec 3.3)");
    if (tx_data != reference)
      fail($sformatf("link control word malformed: %h (spec 3.3)", tx_data));
    match_control(e, nak, credits);
    reset_word_due = 0;
    last_control_east = cycle;
    east_kind = 0;
  endtask

  task automatic pause_frame();
    bump(STAT_TX_FRAMES);
    bump(STAT_TX_BYTES, 64);
    bump(STAT_TX_PAUSE);
    last_busy_east = cycle;
    if (!(tx_eop && tx_empty == 0 && !tx_error)) fail("PAUSE frame is not one full word (spec 3.4)");
    if (tx_data != pause_word(pause_quanta)) fail($sformatf("PAUSE frame malformed: %h (spec 3.4)", tx_data));
    if (pause_due == 0) fail("PAUSE frame sent with no pause storm queued (spec 4.5)");
    else pause_due--;
    if (storm_frame >= 0) storm_sent[storm_frame]++;
    east_kind = 0;
  endtask

  // ===========================================================================
  // Link control word against the receive model
  // ===========================================================================
  // A word sent in cycle t reflects the events up to some frame end between
  // 9 and 5 cycles before it; the matcher takes the latest state that fits.
  task automatic match_control(int e, bit nak, logic [127:0] credits);
    int           total = event_offset + event_cycle.size();
    int           low   = sent_events;
    int           high  = sent_events;
    int           best  = -1;
    bit           flag  = 0;
    while (low < total && event_cycle[low - event_offset] <= int'(cycle) - 9) low++;
    while (high < total && event_cycle[high - event_offset] <= int'(cycle) - 5) high++;
    for (int j = sent_events + 1; j <= high; j++) begin
      int k = j - 1 - event_offset;
      if (event_kind[k] == 3) flag = 1;
      if (event_kind[k] == 1) flag = 0;
      if (j >= low && event_x[k] == e && event_totals[k] == credits && flag == nak) best = j;
    end
    // Nothing new is pending: only the word after core reset or a refresh
    // after ACK_TIMEOUT cycles without one may go, with the state unchanged.
    // Such a word carries the state of the last word sent, since a frame
    // that ended within the 9-cycle limit may not be in it yet (spec 8.2).
    if (best < 0 && low == sent_events && !nak && credits == covered_totals() && e == covered_x()
        && (reset_word_due || refresh_allowed())) begin
      reset_word_due = 0;
      return;
    end
    if (best < 0) begin
      if (high == sent_events)
        fail($sformatf("link control word (expected %0d, nak %0d) sent with nothing pending, last word at %0d, ACK_TIMEOUT %0d, model x %0d (spec 4.2)",
                       e, nak, last_control_east, ack_timeout, rx_expected));
      else
        fail($sformatf("link control word expected %0d nak %0d credits %h fits no receive state; model x %0d totals %h (spec 4.2, 5.4)",
                       e, nak, credits, rx_expected, pack_totals()));
      sent_events = high;
      return;
    end
    for (int j = sent_events; j < best; j++) begin
      int k = j - event_offset;
      if (last_busy_east <= event_cycle[k]) begin
        int latency = int'(cycle) - event_cycle[k];
        ack_samples++;
        if (latency > ack_latency_max) ack_latency_max = latency;
        if (latency > 9)
          fail($sformatf("link control word %0d cycles after the frame end with the east idle (spec 8.2)", latency));
      end
    end
    sent_events = best;
  endtask

  // Receive state after the events already covered by a sent word
  function automatic int covered_x();
    if (sent_events == event_offset) return 0;
    return event_x[sent_events - 1 - event_offset];
  endfunction

  function automatic logic [127:0] covered_totals();
    if (sent_events == event_offset) return '0;
    return event_totals[sent_events - 1 - event_offset];
  endfunction

  function automatic logic [127:0] pack_totals();
    logic [127:0] t;
    for (int c = 0; c < 8; c++) t[16 * c +: 16] = rx_totals[c];
    return t;
  endfunction

  int starved_reported = -1;

  task automatic check_control_starved();
    int k = sent_events - event_offset;
    if (k >= 0 && k < event_cycle.size() && starved_reported != sent_events) begin
      int age = int'(cycle) - event_cycle[k];
      if (last_busy_east <= event_cycle[k] && age > 9) begin
        fail($sformatf("no link control word %0d cycles after a frame end with the east idle (spec 8.2)", age));
        starved_reported = sent_events;
      end else if (age > 220) begin
        fail($sformatf("link control word pending for %0d cycles (spec 4.1)", age));
        starved_reported = sent_events;
      end
    end
    while (event_cycle.size() > 64 && sent_events - event_offset > 32) begin
      void'(event_cycle.pop_front());
      void'(event_x.pop_front());
      void'(event_totals.pop_front());
      void'(event_kind.pop_front());
      event_offset++;
    end
  endtask

  task automatic rx_event(int kind);
    event_cycle.push_back(cycle);
    event_x.push_back(rx_expected);
    event_totals.push_back(pack_totals());
    event_kind.push_back(kind);
  endtask

  // ===========================================================================
  // Timeouts
  // ===========================================================================
  task automatic check_timeout_missing();
    int base = timer_high > replay_end_high_or_start() ? timer_high : replay_end_high_or_start();
    if (ack_timeout == 0 || definite_next == oldest || window_unsure) return;
    if (int'(cycle) > base + ack_timeout + timeout_slack + 20) begin
      fail($sformatf("window holds seq %0d for %0d cycles without an ACK and no timeout replay (spec 5.5)",
                     oldest, int'(cycle) - base));
      timer_low  = 1 << 29;
      timer_high = 1 << 29;
    end
  endtask

  function automatic int replay_end_high_or_start();
    if (!in_replay) return 0;
    return replay_end_high == (1 << 30) ? int'(cycle) : replay_end_high;
  endfunction

  // ===========================================================================
  // West port: the receive decoder's rules
  // ===========================================================================
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      rx_discarding = 1;
      rx_in_frame = 0;
      rx_release = cycle;
    end else if (rx_valid === 1'b1) begin
      west_word();
    end
  end

  task automatic west_word();
    if (int'(cycle) - rx_release <= 2) begin
      fail("bench drove a west word within two cycles of the core reset release");
      return;
    end
    if (rx_discarding && !rx_sop) begin
      bump(STAT_RX_DISCARDED);
      return;
    end
    rx_discarding = 0;
    bump(STAT_RX_WORDS);
    if (rx_sop) begin
      rx_in_frame = 1;
      rx_words_in_frame = 0;
      rx_crc = 32'hFFFFFFFF;
      rx_crc_previous = 32'hFFFFFFFF;
      rx_first = rx_data;
      rx_bad = 0;
    end
    if (!rx_in_frame) return;
    rx_words_in_frame++;
    if (rx_error) rx_bad = 1;
    if (rx_eop) begin
      int n = 64 - int'(rx_empty);
      int length = 64 * (rx_words_in_frame - 1) + n;
      if (!fcs_ok(rx_crc, rx_crc_previous, rx_previous, rx_data, n, rx_words_in_frame)) rx_bad = 1;
      if (length < MIN_LENGTH || length > MAX_LENGTH) rx_bad = 1;
      rx_in_frame = 0;
      west_frame(length);
    end else begin
      rx_crc_previous = rx_crc;
      rx_crc = crc_lanes(rx_crc, rx_data, 0, 64);
      rx_previous = rx_data;
    end
  endtask

  task automatic request_nak();
    if (!rx_nak_done) begin
      rx_nak_done = 1;
      rx_event(3);
    end
  endtask

  task automatic west_frame(int length);
    logic [15:0] ethertype = field16(rx_first, 12);
    if (trace) $display("trace %0d west eop length %0d bad %0d head %h", cycle, length, rx_bad, rx_first[159:0]);
    bump(STAT_RX_FRAMES);
    bump(STAT_RX_BYTES, length);
    if (rx_bad) begin
      bump(STAT_RX_BAD);
      request_nak();
    end else if (ethertype == ETHERTYPE_LLR && lane(rx_first, 14) == 8'h01) begin
      int s = field16(rx_first, 16) & 12'hFFF;
      int d = seq_distance(rx_expected, s);
      int c = lane(rx_first, 15) & 7;
      if (d == 0) begin
        bump(STAT_RX_ACCEPTED);
        rx_expected = seq_add(s, 1);
        rx_totals[c] += 16'(units(length));
        rx_nak_done = 0;
        rx_event(1);
      end else if (d < 2048) begin
        bump(STAT_RX_GAP);
        request_nak();
      end else begin
        bump(STAT_RX_DUPLICATE);
        rx_event(2);
      end
    end else if (ethertype == ETHERTYPE_LLR && lane(rx_first, 14) == 8'h02 && length == 64) begin
      bump(STAT_RX_CONTROL);
      west_control();
    end else if (ethertype == ETHERTYPE_PAUSE && field16(rx_first, 14) == 16'h0001 && length == 64) begin
      int quanta = field16(rx_first, 16);
      bump(STAT_RX_PAUSE);
      if (pause_high < int'(cycle)) pause_low = cycle + 30;
      pause_high = cycle + 5 + quanta;
    end else begin
      bump(STAT_RX_OTHER);
    end
  endtask

  task automatic west_control();
    int  e   = field16(rx_first, 16) & 12'hFFF;
    bit  nak = lane(rx_first, 15) & 1;
    int  span_definite = seq_distance(oldest, definite_next);
    int  span_seen     = seq_distance(oldest, seq_add(seen_next, 8));
    int  d = seq_distance(oldest, e);
    for (int c = 0; c < 8; c++) returned[c] = field16(rx_first, 18 + 2 * c);
    if (trace) $display("trace %0d west control e %0d nak %0d oldest %0d definite %0d seen %0d", cycle, e, nak,
                        oldest, definite_next, seen_next);
    // ACK part
    if (d <= span_definite) begin
      if (e != oldest) begin
        previous_oldest     = oldest;
        previous_timer_low  = timer_low;
        previous_timer_high = timer_high;
        oldest_moved        = cycle;
        oldest = e;
        window_unsure = 0;
        restart_timer(cycle + 2, cycle + 8);
      end
    end else if (d > span_seen) begin
      bump(STAT_RX_ACK_INVALID);
    end else begin
      count_max[STAT_RX_ACK_INVALID]++;
      window_unsure = 1;
    end
    // NAK part, judged on the window after the ACK part
    if (nak) begin
      if (d < span_definite) begin
        due_cycle.push_back(cycle + NAK_TURNAROUND);
        due_seq.push_back(e);
        due_sure.push_back(1);
      end else if (d > span_seen) begin
        bump(STAT_RX_NAK_INVALID);
      end else begin
        count_max[STAT_RX_NAK_INVALID]++;
        due_cycle.push_back(cycle + NAK_TURNAROUND);
        due_seq.push_back(e);
        due_sure.push_back(0);
      end
    end
  endtask

  // ===========================================================================
  // End-of-test checks
  // ===========================================================================
  task automatic check_idle(string what);
    if (east_kind != 0) fail($sformatf("%s: east frame still open", what));
    if (pause_due != 0) fail($sformatf("%s: %0d pause-storm frames never sent (spec 4.5)", what, pause_due));
    foreach (due_cycle[i]) if (due_sure[i]) fail($sformatf("%s: replay of seq %0d still due", what, due_seq[i]));
  endtask

  // Statistics read through the ring against the bench's own counts.
  function automatic void compare_stat(int k, logic [63:0] value, string what, longint low);
    if (longint'(value) < low || longint'(value) > count_max[k])
      fail($sformatf("%s: statistics counter %0d reads %0d, expected %0d to %0d (spec 9)", what, k, value,
                     low, count_max[k]));
  endfunction

  initial begin
    for (int c = 0; c < 8; c++) begin
      returned[c]  = 0;
      consumed[c]  = 0;
      rx_totals[c] = 0;
    end
    for (int t = 0; t < 16; t++) template_word[t] = '0;
    clear_counts();
    ack_limit = 0;
    trace = $test$plusargs("trace");
  end

endmodule
