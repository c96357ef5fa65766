// =============================================================================
// link_partner.sv     Behavioural link partner for the bench
// =============================================================================

`timescale 1ns / 1ps

module link_partner (
  input  logic         core_clk,
  input  int unsigned  cycle,
  input  int           ack_limit,
  input  logic [127:0] consumed_totals,
  output logic [511:0] rx_data,
  output logic         rx_valid,
  output logic         rx_sop,
  output logic         rx_eop,
  output logic [5:0]   rx_empty,
  output logic         rx_error,
  input  logic [511:0] tx_data,
  input  logic         tx_valid,
  input  logic         tx_sop,
  input  logic         tx_eop,
  input  logic [5:0]   tx_empty,
  input  logic         tx_error
);

  import bench_pkg::*;

  typedef struct packed {
    logic [511:0] data;
    logic         sop;
    logic         eop;
    logic [5:0]   empty;
    logic         error;
  } west_word_t;

  int errors = 0;

  // ===========================================================================
  // Policy, set by the tests
  // ===========================================================================
  bit          background      = 0;   // back-to-back DATA frames when nothing else is queued
  int          background_max  = 4;   // words of a background frame
  bit          acks_on         = 0;   // automatic link control words
  int          ack_period      = 0;   // cycles between automatic words
  bit          credits_on      = 1;   // accepted units are returned at once
  int          credit_ahead[8];       // returned total this many units above the units sent, -1 off
  int          credit_buffer[8];      // returned total this many units above the units started, -1 off
  bit          follow_naks     = 1;   // rewind the partner's own sequence on a NAK from the port
  int          nak_every       = 0;   // NAK an accepted frame every N accepted frames
  int          nak_parity      = -1;  // parity of the NAKed sequence number, -1 for either
  int          nak_age         = 14;  // a NAKed frame left east at least this many cycles ago
  bit          nak_bad_frames  = 0;   // NAK the expected frame after a bad frame
  int          ack_hold_until  = 0;   // automatic words keep the old expected number until then
  int          west_hold_until = 0;   // no west word before this cycle

  // ===========================================================================
  // Partner state
  // ===========================================================================
  int          expected        = 0;   // next sequence number the partner accepts
  int          acked           = 0;   // expected number of the last word sent
  int          own_seq         = 0;   // next sequence number of the partner's DATA frames
  logic [15:0] credit_base[8];
  logic [15:0] credit_drained[8];
  logic [15:0] credit_sent[8];        // units of DATA frames, each counted when first seen whole
  int          sent_next       = 0;
  logic [127:0] last_totals    = '0;
  logic [127:0] consumed_seen  = '0;
  int          last_control    = -1000;
  int          accepted_count  = 0;
  int          accepted_since_nak = 0;
  int          discarded_count = 0;
  int          bad_count       = 0;
  int          nak_sent_count  = 0;
  int          control_count   = 0;
  int          nak_at          = -1;
  int          accept_cycle[SEQ_MODULO];

  west_word_t  frame_queue[$];
  west_word_t  control_queue[$];
  bit          in_frame        = 0;
  logic [31:0] payload_state   = 32'h1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("BENCH FAIL partner cycle=%0d %s", cycle, message);
  endfunction

  function automatic logic [127:0] totals();
    logic [127:0] t;
    for (int c = 0; c < 8; c++)
      if (credit_buffer[c] >= 0) t[16 * c +: 16] = consumed_totals[16 * c +: 16] + 16'(credit_buffer[c]);
      else if (credit_ahead[c] >= 0) t[16 * c +: 16] = credit_sent[c] + 16'(credit_ahead[c]);
      else t[16 * c +: 16] = credit_base[c] + credit_drained[c];
    return t;
  endfunction

  function automatic bit buffer_limited();
    for (int c = 0; c < 8; c++)
      if (credit_buffer[c] >= 0) return 1;
    return 0;
  endfunction

  task automatic reset_state();
    expected = 0;
    acked = 0;
    own_seq = 0;
    for (int c = 0; c < 8; c++) begin
      credit_drained[c] = 0;
      credit_sent[c]    = 0;
    end
    sent_next = 0;
    consumed_seen = '0;
    frame_queue.delete();
    frame_requests.delete();
    control_queue.delete();
    nak_at = -1;
    accepted_since_nak = 0;
  endtask

  // ===========================================================================
  // West frames
  // ===========================================================================
  // Frames are expanded into words by the driver, one at a time.
  typedef struct packed {
    logic [143:0] header;
    int           length;
    logic         bad_fcs;
    int           error_word;
  } frame_request_t;

  frame_request_t frame_requests[$];

  function automatic void queue_frame(logic [143:0] header, int length, bit bad_fcs, int error_word);
    frame_request_t r;
    r.header     = header;
    r.length     = length;
    r.bad_fcs    = bad_fcs;
    r.error_word = error_word;
    frame_requests.push_back(r);
  endfunction

  word_t expand_words[146];

  function automatic void expand_frame();
    frame_request_t r = frame_requests.pop_front();
    west_word_t     w;
    int             count = units(r.length);
    payload_state = payload_state * 32'd1103515245 + 32'd12345;
    build_frame(r.header, r.length, r.bad_fcs, payload_state, expand_words);
    // Unused top lanes of the eop word carry noise (spec 3.1)
    for (int j = r.length - 64 * (count - 1); j < 64; j++) expand_words[count - 1][8 * j +: 8] = 8'($urandom);
    for (int i = 0; i < count; i++) begin
      w.data  = expand_words[i];
      w.sop   = i == 0;
      w.eop   = i == count - 1;
      w.empty = w.eop ? 6'(64 * count - r.length) : 6'h0;
      w.error = i == r.error_word;
      frame_queue.push_back(w);
    end
  endfunction

  function automatic logic [143:0] data_header_bytes(int frame_class, int seq);
    return {48'h02AABBCCDD01, 48'h02AABBCCDD02, ETHERTYPE_LLR, 8'h01, 8'(frame_class & 7),
            16'(seq & 12'hFFF)};
  endfunction

  function automatic void queue_data(int length, int frame_class, int seq, bit bad_fcs = 0, int error_word = -1);
    queue_frame(data_header_bytes(frame_class, seq), length, bad_fcs, error_word);
  endfunction

  task automatic queue_raw(word_t data, bit sop, bit eop, int empty, bit error);
    west_word_t w;
    w.data  = data;
    w.sop   = sop;
    w.eop   = eop;
    w.empty = 6'(empty);
    w.error = error;
    frame_queue.push_back(w);
  endtask

  // A link control word ahead of queued frames, at the next frame boundary.
  task automatic send_control(int expected_seq, bit nak, bit bad_fcs = 0, logic [127:0] credit_totals = 'x,
                              bit use_totals = 0, bit word_error = 0);
    west_word_t   w;
    logic [127:0] t = use_totals ? credit_totals : totals();
    w.data = control_word(expected_seq, nak, t);
    if (bad_fcs) w.data[511:504] = ~w.data[511:504];
    w.sop   = 1'b1;
    w.eop   = 1'b1;
    w.empty = 6'h0;
    w.error = word_error;
    control_queue.push_back(w);
    if (!bad_fcs && !word_error) begin
      acked = expected_seq;
      last_totals = t;
    end
    last_control = cycle;
    control_count++;
    if (nak) nak_sent_count++;
  endtask

  task automatic send_pause(int quanta);
    west_word_t w;
    w.data  = pause_word(quanta);
    w.sop   = 1'b1;
    w.eop   = 1'b1;
    w.empty = 6'h0;
    w.error = 1'b0;
    control_queue.push_back(w);
  endtask

  task automatic wait_west_empty();
    while (frame_queue.size() > 0 || frame_requests.size() > 0 || control_queue.size() > 0 || in_frame)
      @(negedge core_clk);
  endtask

  // ===========================================================================
  // West driver
  // ===========================================================================
  always @(negedge core_clk) drive_west();

  task automatic drive_west();
    west_word_t w;
    bit         have = 0;
    if (int'(cycle) >= west_hold_until) automatic_policy();
    if (int'(cycle) < west_hold_until) begin
      rx_valid <= 1'b0;
      return;
    end
    if (frame_queue.size() == 0 && frame_requests.size() > 0 && !(control_queue.size() > 0 && !in_frame))
      expand_frame();
    if (!in_frame && control_queue.size() > 0) begin
      w = control_queue.pop_front();
      have = 1;
    end else if (frame_queue.size() > 0) begin
      w = frame_queue.pop_front();
      have = 1;
    end else if (background) begin
      queue_data(64 + 8 * $urandom_range(8 * (background_max - 1)), $urandom_range(7), own_seq);
      own_seq = seq_add(own_seq, 1);
      expand_frame();
      w = frame_queue.pop_front();
      have = 1;
    end
    if (have) begin
      in_frame = !w.eop;
      rx_valid <= 1'b1;
      rx_data  <= w.data;
      rx_sop   <= w.sop;
      rx_eop   <= w.eop;
      rx_empty <= w.empty;
      rx_error <= w.error;
    end else begin
      rx_valid <= 1'b0;
      rx_data  <= {16{$urandom}};
      rx_sop   <= 1'($urandom);
      rx_eop   <= 1'($urandom);
      rx_empty <= 6'($urandom);
      rx_error <= 1'($urandom);
    end
  endtask

  task automatic automatic_policy();
    int target;
    if (nak_at >= 0 && int'(cycle) >= nak_at) begin
      send_control(expected, 1'b1);
      nak_at = -1;
      return;
    end
    // A partner with a small buffer tops its credit up as each new frame
    // starts east. The ACK part repeats the last one, so it moves nothing.
    if (buffer_limited() && consumed_totals != consumed_seen) begin
      consumed_seen = consumed_totals;
      send_control(acked, 1'b0);
      return;
    end
    // NAK a received frame that the port surely holds, latest first
    if (nak_every > 0 && accepted_since_nak >= nak_every && control_queue.size() == 0) begin
      int limit = seq_distance(acked, expected) < seq_distance(acked, ack_limit) ? expected : ack_limit;
      target = -1;
      for (int back = 1; back <= seq_distance(acked, limit) && back < 64; back++) begin
        int s = seq_add(limit, -back);
        if (nak_parity >= 0 && (s % 2) != nak_parity) continue;
        target = s;
        break;
      end
      if (target >= 0) begin
        expected = target;
        send_control(target, 1'b1);
        accepted_since_nak = 0;
        return;
      end
    end
    if (acks_on && control_queue.size() == 0 && int'(cycle) - last_control >= ack_period) begin
      int e = int'(cycle) < ack_hold_until ? acked : expected;
      // Never acknowledge past the frames the scoreboard can place in the window.
      if (seq_distance(ack_limit, e) > 0 && seq_distance(ack_limit, e) < 2048) e = ack_limit;
      if (seq_distance(acked, e) >= 2048) e = acked;
      if (e != acked || totals() != last_totals) send_control(e, 1'b0);
    end
  endtask

  // ===========================================================================
  // East receiver
  // ===========================================================================
  int          east_words = 0;
  logic [31:0] east_crc;
  logic [31:0] east_crc_previous;
  word_t       east_first;
  word_t       east_previous;
  bit          east_bad;
  bit          east_aborted;

  always @(posedge core_clk) begin
    if (tx_valid === 1'b1) begin
      if (tx_sop) begin
        east_words        = 0;
        east_crc          = 32'hFFFFFFFF;
        east_crc_previous = 32'hFFFFFFFF;
        east_first        = tx_data;
        east_bad          = 0;
        east_aborted      = 0;
      end
      east_words++;
      if (tx_error) begin
        east_bad     = 1;
        east_aborted = 1;
      end
      if (tx_eop) begin
        int count;
        int length;
        count  = 64 - int'(tx_empty);
        length = 64 * (east_words - 1) + count;
        if (!fcs_ok(east_crc, east_crc_previous, east_previous, tx_data, count, east_words)) east_bad = 1;
        if (length < MIN_LENGTH || length > MAX_LENGTH) east_bad = 1;
        east_frame(length);
      end else begin
        east_crc_previous = east_crc;
        east_crc          = crc_lanes(east_crc, tx_data, 0, 64);
        east_previous     = tx_data;
      end
    end
  end

  task automatic east_frame(int length);
    logic [15:0] ethertype = field16(east_first, 12);
    if (ethertype == ETHERTYPE_LLR && lane(east_first, 14) == 8'h02 && !east_bad && length == 64) begin
      if (lane(east_first, 15) & 1) begin
        if (follow_naks) own_seq = field16(east_first, 16) & 12'hFFF;
      end
      return;
    end
    if (ethertype != ETHERTYPE_LLR || lane(east_first, 14) != 8'h01) return;

    // The port charges every frame once, so only the first whole
    // transmission of each sequence number counts as units consumed
    if (!east_aborted) begin
      int seq = field16(east_first, 16) & 12'hFFF;
      int frame_class = lane(east_first, 15) & 7;
      if (seq_distance(sent_next, seq) < 2048) begin
        credit_sent[frame_class] += 16'(units(length));
        sent_next = seq_add(seq, 1);
      end
    end

    if (east_bad) begin
      // A frame ended by tx_error is an aborted frame; the replay that cut it follows.
      if (!east_aborted) begin
        bad_count++;
        if (nak_bad_frames && nak_at < 0) nak_at = cycle + nak_age;
      end
      return;
    end
    begin
      int seq = field16(east_first, 16) & 12'hFFF;
      int frame_class = lane(east_first, 15) & 7;
      if (seq == expected) begin
        accept_cycle[seq] = cycle;
        expected = seq_add(expected, 1);
        accepted_count++;
        accepted_since_nak++;
        if (credits_on) credit_drained[frame_class] += 16'(units(length));
      end else begin
        discarded_count++;
      end
    end
  endtask

  initial begin
    for (int c = 0; c < 8; c++) begin
      credit_base[c]    = 0;
      credit_drained[c] = 0;
      credit_sent[c]    = 0;
      credit_ahead[c]   = -1;
      credit_buffer[c]  = -1;
    end
    rx_valid = 1'b0;
    rx_data  = '0;
    rx_sop   = 1'b0;
    rx_eop   = 1'b0;
    rx_empty = 6'h0;
    rx_error = 1'b0;
  end

endmodule
