// =============================================================================
// tb_rx_decoder.sv     Unit testbench of the receive decoder
// =============================================================================

`timescale 1ns / 1ps

module tb_rx_decoder;

  // ===========================================================================
  // Clock, reset and device under test
  // ===========================================================================
  logic         clk = 1'b0;
  logic         rst;
  logic [511:0] rx_data;
  logic         rx_valid;
  logic         rx_sop;
  logic         rx_eop;
  logic [5:0]   rx_empty;
  logic         rx_error;
  logic         nak_hint_valid;
  logic [11:0]  nak_hint_seq;
  logic         nak_hint_flag;
  logic         control_early_valid;
  logic         nak_early_valid;
  logic [11:0]  nak_early_seq;
  logic         nak_fcs_good;
  logic         ctl_valid;
  logic [11:0]  ctl_expect;
  logic         ctl_nak;
  logic [127:0] ctl_credit;
  logic [127:0] ctl_credit_next;
  logic [127:0] credit_next_last;
  logic         pause_valid;
  logic [15:0]  pause_quanta;
  logic         lcw_pending;
  logic         lcw_nak;
  logic [11:0]  lcw_expect;
  logic [127:0] lcw_credit;
  logic         lcw_sent;
  logic [11:0]  rx_expected;
  logic [153:0] stat_inc;

  always #0.5 clk = ~clk;

  rx_decoder u_dut (.*);

  // ===========================================================================
  // Frames and words
  // ===========================================================================
  typedef byte unsigned frame_bytes_t[$];

  typedef struct {
    logic         reset;
    logic         valid;
    logic         sop;
    logic         eop;
    logic [5:0]   empty;
    logic         error;
    logic [511:0] data;
  } cycle_item_t;

  typedef enum int {
    KIND_DATA,
    KIND_CONTROL,
    KIND_PAUSE,
    KIND_OTHER
  } frame_kind_t;

  cycle_item_t stream[$];
  logic [31:0] crc_table[256];
  int          generator_next;

  function automatic void build_crc_table();
    for (int value = 0; value < 256; value++) begin
      logic [31:0] state;
      state = 32'(value);
      for (int step = 0; step < 8; step++) begin
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'hEDB88320 : 32'h0);
      end
      crc_table[value] = state;
    end
  endfunction

  function automatic logic [31:0] crc32(const ref frame_bytes_t frame, input int count);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int index = 0; index < count; index++) begin
      state = (state >> 8) ^ crc_table[(state[7:0] ^ frame[index]) & 8'hFF];
    end
    return ~state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // Frame builder
  function automatic void build_frame(frame_kind_t kind, int length, int field, int flags,
                                      logic [127:0] credits, logic [15:0] ethertype,
                                      logic [7:0] opcode, logic bad_fcs, ref frame_bytes_t frame);
    logic [31:0] fcs;
    frame.delete();
    for (int index = 0; index < length; index++) begin
      frame.push_back(8'($urandom));
    end
    if (length >= 18) begin
      case (kind)
        KIND_DATA: begin
          frame[12] = 8'h88;
          frame[13] = 8'hB5;
          frame[14] = 8'h01;
          frame[15] = 8'(flags);
        end
        KIND_CONTROL: begin
          frame[12] = 8'h88;
          frame[13] = 8'hB5;
          frame[14] = 8'h02;
          frame[15] = 8'(flags);
        end
        KIND_PAUSE: begin
          frame[12] = 8'h88;
          frame[13] = 8'h08;
          frame[14] = 8'h00;
          frame[15] = 8'h01;
        end
        default: begin
          frame[12] = ethertype[15:8];
          frame[13] = ethertype[7:0];
          frame[14] = opcode;
          frame[15] = 8'(flags);
        end
      endcase
      frame[16] = 8'(field >> 8);
      frame[17] = 8'(field);
    end
    if (length >= 34 && kind == KIND_CONTROL) begin
      for (int class_index = 0; class_index < 8; class_index++) begin
        frame[18+2*class_index] = credits[16*class_index+8+:8];
        frame[19+2*class_index] = credits[16*class_index+:8];
      end
    end
    if (length >= 4) begin
      fcs = crc32(frame, length - 4);
      if (bad_fcs) begin
        fcs = fcs ^ (32'h1 << pick(0, 31));
      end
      for (int index = 0; index < 4; index++) begin
        frame[length-4+index] = fcs[8*index+:8];
      end
    end
  endfunction

  function automatic cycle_item_t idle_item();
    cycle_item_t item;
    item.reset = 1'b0;
    item.valid = 1'b0;
    item.sop   = 1'($urandom);
    item.eop   = 1'($urandom);
    item.empty = 6'($urandom);
    item.error = 1'($urandom);
    for (int part = 0; part < 16; part++) begin
      item.data[32*part+:32] = $urandom;
    end
    return item;
  endfunction

  // Words of one frame, unused lanes filled with noise
  function automatic void push_frame(const ref frame_bytes_t frame, input int error_word,
                                     input int idle_percent, input logic drop_eop);
    int words;
    words = (frame.size() + 63) / 64;
    for (int word = 0; word < words; word++) begin
      cycle_item_t item;
      item = idle_item();
      item.valid = 1'b1;
      item.sop   = word == 0;
      item.eop   = word == words - 1 && !drop_eop;
      item.empty = item.eop ? 6'(words * 64 - frame.size()) : 6'd0;
      item.error = word == error_word;
      for (int lane = 0; lane < 64; lane++) begin
        if (word * 64 + lane < frame.size()) begin
          item.data[8*lane+:8] = frame[word*64+lane];
        end
      end
      stream.push_back(item);
      while (pick(0, 99) < idle_percent) begin
        stream.push_back(idle_item());
      end
    end
  endfunction

  function automatic void push_idle(int count);
    for (int index = 0; index < count; index++) begin
      stream.push_back(idle_item());
    end
  endfunction

  function automatic void push_reset(int count);
    for (int index = 0; index < count; index++) begin
      cycle_item_t item;
      item = idle_item();
      item.reset = 1'b1;
      item.valid = 1'(pick(0, 1));
      stream.push_back(item);
    end
    generator_next = 0;
  endfunction

  function automatic void push_stray(int count);
    for (int index = 0; index < count; index++) begin
      cycle_item_t item;
      item = idle_item();
      item.valid = 1'b1;
      item.sop   = 1'b0;
      stream.push_back(item);
    end
  endfunction

  function automatic logic [127:0] random_credits();
    logic [127:0] value;
    for (int part = 0; part < 4; part++) begin
      value[32*part+:32] = $urandom;
    end
    return value;
  endfunction

  // DATA frame with a sequence number near the generator's own count
  function automatic void push_data(int length, int offset, logic bad_fcs, int error_word,
                                    int idle_percent);
    frame_bytes_t frame;
    int           sequence_number;
    sequence_number = (generator_next + offset) & 32'hFFF;
    build_frame(KIND_DATA, length, sequence_number | (pick(0, 15) << 12),
                pick(0, 7) | (pick(0, 31) << 3), '0, '0, '0, bad_fcs, frame);
    push_frame(frame, error_word, idle_percent, 1'b0);
    if (offset == 0 && !bad_fcs && error_word < 0 && length >= 64 && length <= 9216) begin
      generator_next = (generator_next + 1) & 32'hFFF;
    end
  endfunction

  function automatic void push_control(int length, logic nak, int expect_value, logic bad_fcs,
                                       int idle_percent);
    frame_bytes_t frame;
    build_frame(KIND_CONTROL, length, expect_value, 32'({7'(pick(0, 1) != 0 ? 0 : $urandom), nak}),
                random_credits(), '0, '0, bad_fcs, frame);
    push_frame(frame, -1, idle_percent, 1'b0);
  endfunction

  function automatic void push_pause(int length, logic bad_fcs, int idle_percent);
    frame_bytes_t frame;
    build_frame(KIND_PAUSE, length, pick(0, 65535), 0, '0, '0, '0, bad_fcs, frame);
    push_frame(frame, -1, idle_percent, 1'b0);
  endfunction

  function automatic void push_other(int length, int idle_percent);
    frame_bytes_t frame;
    logic [15:0]  ethertype;
    logic [7:0]   opcode;
    ethertype = pick(0, 1) != 0 ? 16'h88B5 : 16'(pick(0, 3) == 0 ? 16'h8808 : $urandom);
    opcode    = 8'(pick(3, 255));
    build_frame(KIND_OTHER, length, pick(0, 65535), pick(0, 255), '0, ethertype, opcode, 1'b0,
                frame);
    push_frame(frame, -1, idle_percent, 1'b0);
  endfunction

  function automatic int random_length();
    int choice;
    choice = pick(0, 99);
    if (choice < 45) begin
      return 64;
    end else if (choice < 85) begin
      return pick(65, 400);
    end else if (choice < 97) begin
      return pick(401, 2000);
    end else begin
      return pick(8900, 9216);
    end
  endfunction

  // ===========================================================================
  // Stimulus
  // ===========================================================================
  int edge_lengths[] = '{64, 65, 127, 128, 129, 191, 192, 193, 1000, 9215, 9216};
  int frame_count    = 3000;

  function automatic void build_stream();
    frame_bytes_t frame;
    generator_next = 0;
    push_reset(6);

    // Discard after reset, then in-order frames of edge lengths
    push_stray(3);
    foreach (edge_lengths[index]) begin
      push_data(edge_lengths[index], 0, 1'b0, -1, 0);
    end
    push_idle(12);

    // Gap, repeated gap, duplicate, then the missing frame
    push_data(64, 2, 1'b0, -1, 0);
    push_data(64, 3, 1'b0, -1, 0);
    push_idle(10);
    push_data(64, 4, 1'b0, -1, 0);
    push_data(64, -1, 1'b0, -1, 0);
    push_data(200, 0, 1'b0, -1, 0);
    push_data(64, 0, 1'b1, -1, 0);
    push_data(64, 0, 1'b0, 0, 0);
    push_data(128, 0, 1'b0, -1, 0);
    push_idle(12);

    // Back-to-back one-word frames of every kind
    for (int index = 0; index < 40; index++) begin
      case (pick(0, 4))
        0:       push_control(64, 1'(pick(0, 1)), pick(0, 4095), 1'(pick(0, 5) == 0), 0);
        1:       push_pause(64, 1'(pick(0, 5) == 0), 0);
        2:       push_other(64, 0);
        default: push_data(64, pick(0, 2) == 0 ? pick(-2, 3) : 0, 1'(pick(0, 9) == 0), -1, 0);
      endcase
    end
    push_idle(12);

    // Short and long CONTROL and PAUSE frames
    push_control(60, 1'b1, 5, 1'b0, 0);
    push_control(128, 1'b1, 5, 1'b0, 0);
    push_pause(63, 1'b0, 0);
    push_pause(65, 1'b0, 0);
    push_control(64, 1'b1, 7, 1'b0, 0);
    push_idle(12);

    // Reset inside a frame, words of that frame discarded after it
    build_frame(KIND_DATA, 256, generator_next, 1, '0, '0, '0, 1'b0, frame);
    push_frame(frame, -1, 0, 1'b1);
    push_reset(8);
    push_stray(5);
    push_data(64, 0, 1'b0, -1, 0);
    push_data(64, 0, 1'b0, -1, 0);

    // Frame abandoned by a new sop
    build_frame(KIND_DATA, 256, generator_next, 2, '0, '0, '0, 1'b0, frame);
    push_frame(frame, -1, 0, 1'b1);
    push_data(128, 0, 1'b0, -1, 0);
    push_idle(12);

    // Random traffic
    for (int index = 0; index < frame_count; index++) begin
      int choice;
      int idle_percent;
      choice       = pick(0, 99);
      idle_percent = pick(0, 3) == 0 ? 30 : 0;
      if (choice < 55) begin
        int offset;
        offset = pick(0, 9) == 0 ? pick(-3, 4) : 0;
        if (pick(0, 199) == 0) begin
          offset = pick(-2048, 2047);
        end
        push_data(random_length(), offset, 1'(pick(0, 19) == 0), pick(0, 39) == 0 ? 0 : -1,
                  idle_percent);
      end else if (choice < 75) begin
        push_control(pick(0, 19) == 0 ? random_length() : 64, 1'(pick(0, 3) == 0),
                     pick(0, 4095), 1'(pick(0, 19) == 0), idle_percent);
      end else if (choice < 85) begin
        push_pause(pick(0, 19) == 0 ? random_length() : 64, 1'(pick(0, 19) == 0), idle_percent);
      end else if (choice < 93) begin
        push_other(random_length(), idle_percent);
      end else if (choice < 95) begin
        push_data(pick(1, 63), 0, 1'b0, -1, idle_percent);
      end else if (choice < 96) begin
        push_data(pick(9217, 9300), 0, 1'b0, -1, idle_percent);
      end else if (choice < 98) begin
        push_stray(pick(1, 3));
      end else if (choice < 99) begin
        push_reset(pick(1, 12));
        push_stray(pick(0, 3));
      end else begin
        build_frame(KIND_DATA, pick(64, 600), generator_next, 0, '0, '0, '0, 1'b0, frame);
        push_frame(frame, -1, idle_percent, 1'b1);
      end
      if (pick(0, 3) == 0) begin
        push_idle(pick(1, 8));
      end
    end
    push_idle(20);
  endfunction

  // ===========================================================================
  // Reference model
  // ===========================================================================
  typedef struct {
    logic         frame_end;
    logic         bad;
    logic         data_good;
    logic         control_good;
    logic         pause_good;
    logic         other_good;
    logic [2:0]   data_class;
    logic [11:0]  sequence_number;
    int           units;
    logic [15:0]  field;
    logic         nak;
    logic [127:0] credits;
    int           bytes;
    logic         discard;
    logic         taken;
  } result_t;

  result_t      results[int];
  logic [11:0]  hints[int];

  logic         model_open;
  frame_bytes_t model_frame;
  logic         model_error;
  int           model_words;

  logic         state_pending;
  logic         state_nak;
  logic [11:0]  state_expected;
  logic         state_nak_requested;
  logic [127:0] state_credit;
  logic [153:0] state_stat;

  int count_accepted;
  int count_duplicate;
  int count_gap;
  int count_nak;
  int count_bad;
  int count_control;
  int count_pause;
  int count_other;
  int count_discard;
  int count_hint;
  int count_early;
  logic        early_last_valid = 1'b0;
  logic        control_last_valid = 1'b0;
  logic [11:0] early_last_seq;
  int count_sent_with_event;
  int errors;

  function automatic result_t empty_result();
    result_t result;
    result = '{default: '0};
    return result;
  endfunction

  function automatic void model_reset(int cycle);
    int stale[$];
    foreach (results[key]) begin
      if (key > cycle) begin
        stale.push_back(key);
      end
    end
    foreach (stale[index]) begin
      results.delete(stale[index]);
    end
    stale.delete();
    foreach (hints[key]) begin
      if (key > cycle) begin
        stale.push_back(key);
      end
    end
    foreach (stale[index]) begin
      hints.delete(stale[index]);
    end
    model_open = 1'b0;
  endfunction

  function automatic void classify(int cycle);
    result_t     result;
    int          length;
    logic [31:0] fcs;
    logic        good;
    logic [15:0] ethertype;
    logic        single;
    length = model_frame.size();
    good   = !model_error && length >= 64 && length <= 9216;
    if (length >= 4) begin
      fcs  = {model_frame[length-1], model_frame[length-2], model_frame[length-3],
              model_frame[length-4]};
      good = good && fcs == crc32(model_frame, length - 4);
    end
    if (!results.exists(cycle)) begin
      results[cycle] = empty_result();
    end
    result           = results[cycle];
    result.frame_end = 1'b1;
    if (!good) begin
      result.bad = 1'b1;
    end else begin
      ethertype = {model_frame[12], model_frame[13]};
      single    = model_words == 1;
      if (ethertype == 16'h88B5 && model_frame[14] == 8'h01) begin
        result.data_good       = 1'b1;
        result.data_class      = model_frame[15][2:0];
        result.sequence_number = {model_frame[16][3:0], model_frame[17]};
        result.units           = (length + 63) / 64;
      end else if (ethertype == 16'h88B5 && model_frame[14] == 8'h02 && single) begin
        result.control_good = 1'b1;
        result.field        = {model_frame[16], model_frame[17]};
        result.nak          = model_frame[15][0];
        for (int class_index = 0; class_index < 8; class_index++) begin
          result.credits[16*class_index+:16] = {model_frame[18+2*class_index],
                                                model_frame[19+2*class_index]};
        end
      end else if (ethertype == 16'h8808 && model_frame[14] == 8'h00 && model_frame[15] == 8'h01
                   && single) begin
        result.pause_good = 1'b1;
        result.field      = {model_frame[16], model_frame[17]};
      end else begin
        result.other_good = 1'b1;
      end
    end
    results[cycle] = result;
  endfunction

  // Word at the west port in this cycle
  function automatic void model_word(int cycle, cycle_item_t item);
    int bytes;
    if (item.reset) begin
      model_reset(cycle);
      return;
    end
    if (!item.valid) begin
      return;
    end
    if (!results.exists(cycle + 5)) begin
      results[cycle+5] = empty_result();
    end
    if (item.sop && item.eop && item.data[103:96] == 8'h88 && item.data[111:104] == 8'hB5
        && item.data[119:112] == 8'h02) begin
      hints[cycle+2] = {item.data[131:128], item.data[143:136]};
    end
    if (!item.sop && !model_open) begin
      results[cycle+5].discard = 1'b1;
      return;
    end
    results[cycle+5].taken = 1'b1;
    if (item.sop) begin
      model_frame.delete();
      model_error = 1'b0;
      model_words = 0;
    end
    bytes = item.eop ? 64 - int'(item.empty) : 64;
    for (int lane = 0; lane < bytes; lane++) begin
      model_frame.push_back(item.data[8*lane+:8]);
    end
    model_error = model_error || item.error;
    model_words++;
    results[cycle+5].bytes = bytes;
    model_open = !item.eop;
    if (item.eop) begin
      classify(cycle + 5);
    end
  endfunction

  // State visible in the next cycle
  function automatic void model_state(int next_cycle, logic reset, logic sent);
    result_t result;
    logic    accept;
    logic    duplicate;
    logic    gap;
    logic    nak_request;
    logic [11:0] distance;
    state_stat = '0;
    if (reset) begin
      state_pending       = 1'b1;
      state_nak           = 1'b0;
      state_expected      = '0;
      state_nak_requested = 1'b0;
      state_credit        = '0;
      return;
    end
    result      = results.exists(next_cycle) ? results[next_cycle] : empty_result();
    distance    = result.sequence_number - state_expected;
    accept      = result.data_good && distance == 0;
    gap         = result.data_good && distance != 0 && distance < 2048;
    duplicate   = result.data_good && distance >= 2048;
    nak_request = (result.bad || gap) && !state_nak_requested;
    if (sent && (accept || duplicate || nak_request)) begin
      count_sent_with_event++;
    end
    state_pending = (state_pending && !sent) || accept || duplicate || nak_request;
    if (accept) begin
      state_nak           = 1'b0;
      state_nak_requested = 1'b0;
      state_expected      = result.sequence_number + 12'd1;
      state_credit[16*result.data_class+:16] += 16'(result.units);
    end else begin
      state_nak           = (state_nak && !sent) || nak_request;
      state_nak_requested = state_nak_requested || nak_request;
    end
    state_stat[14*0+:14] = 14'(result.frame_end);
    state_stat[14*1+:14] = 14'(result.bytes);
    state_stat[14*2+:14] = 14'(result.bad);
    state_stat[14*3+:14] = 14'(accept);
    state_stat[14*4+:14] = 14'(duplicate);
    state_stat[14*5+:14] = 14'(gap);
    state_stat[14*6+:14] = 14'(result.control_good);
    state_stat[14*7+:14] = 14'(result.pause_good);
    state_stat[14*8+:14] = 14'(result.other_good);
    state_stat[14*9+:14] = 14'(result.discard);
    state_stat[14*10+:14] = 14'(result.taken);
    count_accepted  += int'(accept);
    count_duplicate += int'(duplicate);
    count_gap       += int'(gap);
    count_nak       += int'(nak_request);
    count_bad       += int'(result.bad);
    count_control   += int'(result.control_good);
    count_pause     += int'(result.pause_good);
    count_other     += int'(result.other_good);
    count_discard   += int'(result.discard);
  endfunction

  // ===========================================================================
  // Checks
  // ===========================================================================
  task automatic check(string name, logic [255:0] actual, logic [255:0] expected, int cycle);
    if (actual !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR cycle %0d %s: got %0h expected %0h", cycle, name, actual, expected);
      end
    end
  endtask

  task automatic check_outputs(int cycle);
    result_t result;
    logic    hint;
    result = results.exists(cycle) ? results[cycle] : empty_result();
    hint   = hints.exists(cycle);
    count_hint += int'(hint);
    check("nak_hint_valid", 256'(nak_hint_valid), 256'(hint), cycle);
    if (hint) begin
      check("nak_hint_seq", 256'(nak_hint_seq), 256'(hints[cycle]), cycle);
      if (results.exists(cycle + 3) && results[cycle + 3].control_good) begin
        check("nak_hint_flag", 256'(nak_hint_flag), 256'(results[cycle + 3].nak), cycle);
      end
    end
    // The early NAK is the hint one cycle ahead, and a good NAK always has it
    if (early_last_valid && !rst) begin
      check("nak_hint_valid after nak_early_valid", 256'(hint && nak_hint_flag), 256'(1), cycle);
      check("nak_hint_seq after nak_early_valid", 256'(nak_hint_seq), 256'(early_last_seq), cycle);
      check("nak_fcs_good after nak_early_valid", 256'(nak_fcs_good),
            256'(results.exists(cycle + 3) && results[cycle + 3].control_good), cycle);
    end else if (hint && results.exists(cycle + 3) && results[cycle + 3].control_good && results[cycle + 3].nak) begin
      check("nak_early_valid ahead of a good NAK", 256'(0), 256'(1), cycle);
    end
    // Every clean one-word control word gives the hint, with its FCS verdict
    if (control_last_valid && !rst) begin
      check("nak_hint_valid after control_early_valid", 256'(hint), 256'(1), cycle);
      check("nak_fcs_good after control_early_valid", 256'(nak_fcs_good),
            256'(results.exists(cycle + 3) && results[cycle + 3].control_good), cycle);
    end
    if (nak_early_valid) check("control_early_valid under nak_early_valid", 256'(control_early_valid), 256'(1), cycle);
    count_early += int'(nak_early_valid);
    control_last_valid = control_early_valid;
    early_last_valid = nak_early_valid;
    early_last_seq   = nak_early_seq;
    check("ctl_valid", 256'(ctl_valid), 256'(result.control_good), cycle);
    if (result.control_good) begin
      check("ctl_expect", 256'(ctl_expect), 256'(result.field[11:0]), cycle);
      check("ctl_nak", 256'(ctl_nak), 256'(result.nak), cycle);
      check("ctl_credit", 256'(ctl_credit), 256'(result.credits), cycle);
      check("ctl_credit_next a cycle ahead", 256'(credit_next_last), 256'(result.credits), cycle);
    end
    credit_next_last = ctl_credit_next;
    check("pause_valid", 256'(pause_valid), 256'(result.pause_good), cycle);
    if (result.pause_good) begin
      check("pause_quanta", 256'(pause_quanta), 256'(result.field), cycle);
    end
    check("lcw_pending", 256'(lcw_pending), 256'(state_pending), cycle);
    check("lcw_nak", 256'(lcw_nak), 256'(state_nak), cycle);
    check("lcw_expect", 256'(lcw_expect), 256'(state_expected), cycle);
    check("rx_expected", 256'(rx_expected), 256'(state_expected), cycle);
    check("lcw_credit", 256'(lcw_credit), 256'(state_credit), cycle);
    check("stat_inc", 256'(stat_inc), 256'(state_stat), cycle);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================
  initial begin
    int          seed;
    int          trace_from;
    int          cycle;
    cycle_item_t item;
    logic        reset_now;
    if (!$value$plusargs("trace=%d", trace_from)) begin
      trace_from = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_crc_table();
    build_stream();
    $display("tb_rx_decoder: seed %0d, %0d cycles", seed, stream.size());

    rst      = 1'b1;
    lcw_sent = 1'b0;
    rx_valid = 1'b0;
    rx_sop   = 1'b0;
    rx_eop   = 1'b0;
    rx_empty = '0;
    rx_error = 1'b0;
    rx_data  = '0;
    errors   = 0;
    cycle    = 0;
    model_state(0, 1'b1, 1'b0);
    model_open = 1'b0;

    while (stream.size() > 0) begin
      @(posedge clk);
      cycle++;
      #0.1;
      if (cycle > 1) begin
        check_outputs(cycle);
      end

      item      = stream.pop_front();
      reset_now = item.reset;
      rst       = reset_now;
      rx_valid  = item.valid;
      rx_sop    = item.sop;
      rx_eop    = item.eop;
      rx_empty  = item.empty;
      rx_error  = item.error;
      rx_data   = item.data;
      lcw_sent  = lcw_pending && pick(0, 2) != 0;
      if (trace_from > 0 && cycle >= trace_from && cycle < trace_from + 40) begin
        $display("cycle %0d reset %0d valid %0d sop %0d eop %0d empty %0d error %0d", cycle,
                 item.reset, item.valid, item.sop, item.eop, item.empty, item.error);
      end
      model_word(cycle, item);
      model_state(cycle + 1, reset_now, lcw_sent);
      results.delete(cycle);
      hints.delete(cycle);
    end

    $display("accepted %0d duplicate %0d gap %0d nak %0d bad %0d control %0d pause %0d other %0d discard %0d hint %0d early %0d sent-with-event %0d",
             count_accepted, count_duplicate, count_gap, count_nak, count_bad, count_control,
             count_pause, count_other, count_discard, count_hint, count_early, count_sent_with_event);
    if (count_accepted < 100 || count_duplicate < 5 || count_gap < 5 || count_nak < 5
        || count_bad < 20 || count_control < 50 || count_pause < 20 || count_other < 20
        || count_discard < 5 || count_hint < 50 || count_early < 20 || count_sent_with_event < 5) begin
      $display("ERROR coverage below its floor");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_rx_decoder");
    end else begin
      $display("FAIL tb_rx_decoder: %0d errors", errors);
    end
    $finish;
  end

endmodule
