`timescale 1ns/1ps

package hb_reference_pkg;

  import hb_pkg::*;

  localparam int RING_NODES = NUM_QUADRANTS + 1;
  localparam int RING_DELAY = 13;
  localparam realtime TRANSFER_TIME_NS = 3000.0;
  localparam realtime HANDSHAKE_NS = 600.0;
  localparam realtime FRAME_PASS_NS = 1500.0;
  localparam int EVENT_NUMBERS = 4096;

  typedef enum int {
    WORD_HIT = 0,
    WORD_ILLEGAL = 1,
    WORD_HEADER = 2,
    WORD_TRAILER = 3
  } word_kind_t;

  // a name accepted by the trigger queue
  typedef struct {
    longint slot;
    int crossing;
    longint accept_edge;
    int latency;
    bit truncation_allowed;
    bit late_allowed;
    bit timing_checked;
    longint ready_low_edges;
  } name_t;

  // one value of a counter and the time it was set
  typedef struct {
    realtime time_ns;
    int value;
  } history_t;

  // xorshift, so that stimulus repeats on every simulator
  class hb_random;

    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int limit);
      if (limit <= 1) begin
        return 0;
      end
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction

  endclass

  // clk domain: crossings, names, events and counters
  class hb_reference;

    int errors;
    int error_limit;
    bit trace;

    // latency as the clk domain uses it
    int latency;

    // numbering
    longint current_edge;
    bit in_reset;
    bit waiting_release;
    longint reset_edge;
    longint release_edge;
    longint first_edge;
    bit powered;
    bit clear_pending;
    longint zero_edge;
    longint slot_base;
    longint next_zero_edge[$];
    longint next_slot_base[$];
    longint pulse_edge;
    bit idle;

    // names
    longint last_named;
    name_t outstanding[$];
    longint trailer_edges[$];
    int names_accepted;
    int names_refused_total;

    // counters of the top's node
    int names_refused;
    int bcid_resets_ignored;
    int events_sent;
    history_t refused_history[$];
    history_t ignored_history[$];
    history_t sent_history[$];

    // event number of the next header, and that of the last one
    int event_number;
    int last_number;
    longint headers_checked;
    longint number_wraps;

    // stored hits by slot
    logic [24:0] hits[longint][$];
    bit [3:0] overflow_slots[longint];
    longint hits_sent[NUM_QUADRANTS];

    // stress marks set by the bench
    bit [3:0] allow_overflow;
    bit allow_truncation;
    bit allow_late;
    bit timing_check;
    int timing_margin;

    // every trailer before its crossing is age_bound crossings old, where age_check is set
    bit age_check;
    int age_bound;
    longint greatest_event_age;

    // event being received
    bit in_event;
    name_t current;
    int expected[int unsigned];
    int expected_total[NUM_QUADRANTS];
    int received[NUM_QUADRANTS];
    int last_quadrant;

    // output handshake
    bit previous_stall;
    logic [31:0] previous_data;
    logic [31:0] last_sent;

    // results
    longint events_checked;
    longint hits_checked;
    longint lost_hits;
    longint missing_overflow[NUM_QUADRANTS];
    longint overflow_events[$];

    function new();
      errors = 0;
      error_limit = 40;
      trace = 0;
      latency = LATENCY_DEFAULT;
      current_edge = 0;
      in_reset = 1;
      waiting_release = 1;
      reset_edge = 0;
      release_edge = -1;
      first_edge = -1;
      powered = 0;
      clear_pending = 0;
      zero_edge = 0;
      slot_base = 0;
      pulse_edge = -10;
      idle = 0;
      last_named = -1;
      names_accepted = 0;
      names_refused_total = 0;
      names_refused = 0;
      bcid_resets_ignored = 0;
      events_sent = 0;
      event_number = 0;
      last_number = -1;
      headers_checked = 0;
      number_wraps = 0;
      allow_overflow = '0;
      allow_truncation = 0;
      allow_late = 0;
      timing_check = 0;
      timing_margin = 64;
      age_check = 0;
      age_bound = 0;
      greatest_event_age = 0;
      in_event = 0;
      last_quadrant = 0;
      previous_stall = 0;
      previous_data = '0;
      last_sent = '0;
      events_checked = 0;
      hits_checked = 0;
      lost_hits = 0;
      for (int q = 0; q < NUM_QUADRANTS; q++) begin
        hits_sent[q] = 0;
        missing_overflow[q] = 0;
        expected_total[q] = 0;
        received[q] = 0;
      end
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit) begin
        $display("ERROR %0.1f ns, edge %0d: %s", $realtime, current_edge, text);
      end
    endfunction

    // crossing numbering

    // true when inputs sampled at edge k are accepted
    function bit accepts(longint k);
      return !in_reset && !waiting_release && first_edge >= 0 && k >= first_edge;
    endfunction

    function longint zero_for(longint k);
      longint zero = zero_edge;
      for (int i = 0; i < next_zero_edge.size(); i++) begin
        if (k >= next_zero_edge[i]) begin
          zero = next_zero_edge[i];
        end
      end
      return zero;
    endfunction

    function longint base_for(longint k);
      longint base = slot_base;
      for (int i = 0; i < next_zero_edge.size(); i++) begin
        if (k >= next_zero_edge[i]) begin
          base = next_slot_base[i];
        end
      end
      return base;
    endfunction

    function longint slot_of(longint k);
      longint zero = zero_for(k);
      return base_for(k) + (k - zero) / 2;
    endfunction

    function int crossing_of(longint k);
      return int'((slot_of(k) - base_for(k)) % BANK_WORDS);
    endfunction

    function int phase_of(longint k);
      return int'((k - zero_for(k)) % 2);
    endfunction

    // crossings begun since the last zeroing, saturating
    function int counted_of(longint k);
      longint counted = slot_of(k) - base_for(k);
      return counted > 511 ? 511 : int'(counted);
    endfunction

    function longint edge_of_slot(longint slot);
      return zero_edge + 2 * (slot - slot_base);
    endfunction

    function longint current_slot();
      return slot_of(current_edge);
    endfunction

    // named crossings in [first, last) whose events showed a drop under an overflow flag
    function int overflow_events_between(longint first, longint last);
      int count = 0;
      foreach (overflow_events[i]) begin
        if (overflow_events[i] >= first && overflow_events[i] < last) begin
          count++;
        end
      end
      return count;
    endfunction

    // resets

    // the word on the pins when rst_n falls may still be taken at the next edge, so the
    // names, hits and event are cleared there
    function void reset_fall(realtime now);
      in_reset = 1;
      waiting_release = 1;
      reset_edge = current_edge;
      first_edge = -1;
      next_zero_edge.delete();
      next_slot_base.delete();
      pulse_edge = -10;
      idle = 0;
      latency = LATENCY_DEFAULT;
      names_refused = 0;
      bcid_resets_ignored = 0;
      events_sent = 0;
      push_history(refused_history, now, 0);
      push_history(ignored_history, now, 0);
      push_history(sent_history, now, 0);
      clear_pending = 1;
    endfunction

    function void clear_after_reset(realtime now);
      if (in_event && powered) begin
        $display("note %0.1f ns: main reset cuts an event for crossing %0d", now, current.crossing);
      end
      last_named = -1;
      outstanding.delete();
      trailer_edges.delete();
      hits.delete();
      overflow_slots.delete();
      in_event = 0;
      expected.delete();
      previous_stall = 0;
      last_sent = '0;
      names_refused = 0;
      bcid_resets_ignored = 0;
      events_sent = 0;
      event_number = 0;
      push_history(refused_history, now, 0);
      push_history(ignored_history, now, 0);
      push_history(sent_history, now, 0);
    endfunction

    function void reset_rise();
      in_reset = 0;
    endfunction

    // counter history for reads over the ring

    function void push_history(ref history_t history[$], input realtime now, input int value);
      history_t entry;
      entry.time_ns = now;
      entry.value = value;
      history.push_back(entry);
      while (history.size() > 2 && history[1].time_ns < now - 3.0 * TRANSFER_TIME_NS) begin
        void'(history.pop_front());
      end
    endfunction

    function bit held_between(history_t history[$], int value, realtime from_ns, realtime to_ns);
      for (int i = 0; i < history.size(); i++) begin
        realtime start = history[i].time_ns;
        realtime stop = i + 1 < history.size() ? history[i + 1].time_ns : to_ns + 1.0;
        if (history[i].value == value && stop >= from_ns && start <= to_ns) begin
          return 1;
        end
      end
      return 0;
    endfunction

    function bit counter_held(int number, int value, realtime from_ns, realtime to_ns);
      case (number)
        2: return held_between(refused_history, value, from_ns, to_ns);
        3: return held_between(ignored_history, value, from_ns, to_ns);
        4: return held_between(sent_history, value, from_ns, to_ns);
        default: return 0;
      endcase
    endfunction

    // names

    function int recent_trailers(longint k);
      int count = 0;
      foreach (trailer_edges[i]) begin
        if (trailer_edges[i] >= k - 2) begin
          count++;
        end
      end
      return count;
    endfunction

    // 0 refused, 1 accepted, 2 either (queue full while a trailer leaves)
    function int outcome_with(longint k, logic [8:0] bcid, int low, int high);
      int age = int'((crossing_of(k) - int'(bcid)) % BANK_WORDS + BANK_WORDS) % BANK_WORDS;
      longint named = slot_of(k) - age;
      if (age > latency || age > counted_of(k) || named <= last_named || k == pulse_edge + 1) begin
        return 0;
      end
      if (low >= TRIGGER_DEPTH) begin
        return 0;
      end
      if (high < TRIGGER_DEPTH) begin
        return 1;
      end
      return 2;
    endfunction

    // for a name sampled at the next edge, given whether a trailer leaves there
    function int predict_name(logic [8:0] bcid, bit trailer_next);
      longint k = current_edge + 1;
      int recent = 0;
      foreach (trailer_edges[i]) begin
        if (trailer_edges[i] >= k - 2) begin
          recent++;
        end
      end
      return outcome_with(k, bcid, outstanding.size() - (trailer_next ? 1 : 0), outstanding.size() + recent);
    endfunction

    function void accept_name(longint k, logic [8:0] bcid, realtime now);
      name_t entry;
      int age = int'((crossing_of(k) - int'(bcid)) % BANK_WORDS + BANK_WORDS) % BANK_WORDS;
      entry.slot = slot_of(k) - age;
      entry.crossing = int'(bcid);
      entry.accept_edge = k;
      entry.latency = latency;
      entry.truncation_allowed = allow_truncation;
      entry.late_allowed = allow_late;
      entry.timing_checked = timing_check;
      entry.ready_low_edges = 0;
      outstanding.push_back(entry);
      last_named = entry.slot;
      names_accepted++;
      idle = 0;
    endfunction

    function void refuse_name(realtime now);
      names_refused_total++;
      if (names_refused < 255) begin
        names_refused++;
        push_history(refused_history, now, names_refused);
      end
    endfunction

    // output words

    function word_kind_t kind_of(logic [31:0] word);
      return word_kind_t'(int'(word[31:30]));
    endfunction

    function void open_event(logic [31:0] word);
      if (outstanding.size() == 0) begin
        error($sformatf("header %08x with no accepted name outstanding", word));
        return;
      end
      current = outstanding[0];
      if (word[29:21] != 0) begin
        error($sformatf("header %08x has reserved bits set", word));
      end

      // each header transferred takes the next number, a refused name takes none
      if (int'(word[20:9]) != event_number) begin
        error($sformatf("header of crossing %0d carries event number %0d, expected %0d", word[8:0], word[20:9], event_number));
      end
      last_number = int'(word[20:9]);
      headers_checked++;
      if (event_number == EVENT_NUMBERS - 1) begin
        number_wraps++;
      end
      event_number = (event_number + 1) % EVENT_NUMBERS;
      if (int'(word[8:0]) != current.crossing) begin
        error($sformatf("header names crossing %0d, the next accepted name is %0d", word[8:0], current.crossing));
      end
      expected.delete();
      for (int q = 0; q < NUM_QUADRANTS; q++) begin
        expected_total[q] = 0;
        received[q] = 0;
      end
      if (hits.exists(current.slot)) begin
        logic [24:0] stored[$] = hits[current.slot];
        foreach (stored[i]) begin
          logic [24:0] hit = stored[i];
          int unsigned key = {7'b0, hit};
          expected_total[hit[24:23]]++;
          if (expected.exists(key)) begin
            expected[key] = expected[key] + 1;
          end else begin
            expected[key] = 1;
          end
        end
      end
      last_quadrant = 0;
      in_event = 1;
    endfunction

    function void take_hit(logic [31:0] word);
      int unsigned key = {7'b0, word[24:0]};
      int quadrant = int'(word[24:23]);
      if (word[29:25] != 0) begin
        error($sformatf("hit word %08x has reserved bits set", word));
      end
      if (quadrant < last_quadrant) begin
        error($sformatf("hit word %08x of quadrant %0d after quadrant %0d in crossing %0d", word, quadrant, last_quadrant, current.crossing));
      end
      last_quadrant = quadrant;
      if (expected.exists(key) && expected[key] > 0) begin
        expected[key] = expected[key] - 1;
        received[quadrant]++;
        hits_checked++;
      end else begin
        error($sformatf("hit word %08x is not a hit of crossing %0d (slot %0d) still to send", word, current.crossing, current.slot));
        received[quadrant]++;
      end
    endfunction

    function void close_event(logic [31:0] word, realtime now);
      int count = 0;
      bit [3:0] late = word[29:26];
      bit [3:0] truncated = word[25:22];
      bit [3:0] overflow = word[21:18];
      bit [3:0] overflow_allowed = overflow_slots.exists(current.slot) ? overflow_slots[current.slot] : 4'b0;
      longint decided = edge_of_slot(current.slot + current.latency + 2);
      for (int q = 0; q < NUM_QUADRANTS; q++) begin
        count += received[q];
      end
      if (word[17:11] != 0) begin
        error($sformatf("trailer %08x has reserved bits set", word));
      end
      if (int'(word[10:0]) != count) begin
        error($sformatf("trailer of crossing %0d counts %0d hit words, %0d were sent", current.crossing, word[10:0], count));
      end
      for (int q = 0; q < NUM_QUADRANTS; q++) begin
        int missing = expected_total[q] - received[q];
        if (late[q]) begin
          if (!current.late_allowed) begin
            error($sformatf("crossing %0d quadrant %0d flagged late while the latency was constant", current.crossing, q));
          end
          if (received[q] != 0) begin
            error($sformatf("crossing %0d quadrant %0d flagged late but sent %0d hits", current.crossing, q, received[q]));
          end
        end else if (missing > 0 && !overflow[q] && !truncated[q]) begin
          error($sformatf("crossing %0d quadrant %0d: %0d of %0d hits missing with no overflow or truncated flag",
                          current.crossing, q, missing, expected_total[q]));
        end
        if ((overflow[q] || truncated[q]) && missing <= 0) begin
          error($sformatf("crossing %0d quadrant %0d flagged (overflow %0d, truncated %0d) with every one of its %0d hits sent",
                          current.crossing, q, overflow[q], truncated[q], expected_total[q]));
        end
        if (overflow[q] && !overflow_allowed[q]) begin
          error($sformatf("crossing %0d (slot %0d) quadrant %0d flagged overflow where no hit could be dropped", current.crossing, current.slot, q));
        end
        if (truncated[q] && !current.truncation_allowed) begin
          error($sformatf("crossing %0d quadrant %0d flagged truncated where the output kept up", current.crossing, q));
        end
        if (missing > 0 && overflow[q]) begin
          overflow_events.push_back(current.slot);
        end
        if (missing > 0) begin
          lost_hits += missing;
          if (overflow[q] && !truncated[q]) begin
            missing_overflow[q] += missing;
          end
        end
      end
      if ((current_edge - edge_of_slot(current.slot)) / 2 > greatest_event_age) begin
        greatest_event_age = (current_edge - edge_of_slot(current.slot)) / 2;
      end
      if (age_check && current_edge > edge_of_slot(current.slot + age_bound) + current.ready_low_edges + timing_margin) begin
        error($sformatf("trailer of crossing %0d (slot %0d) at edge %0d, %0d crossings after it, past the age bound of %0d",
                        current.crossing, current.slot, current_edge, (current_edge - edge_of_slot(current.slot)) / 2, age_bound));
      end
      if (!current.late_allowed && current_edge < decided) begin
        error($sformatf("trailer of crossing %0d at edge %0d, before the crossing is %0d crossings old (edge %0d)",
                        current.crossing, current_edge, current.latency + 2, decided));
      end
      // with the output free, an event follows its decision or the event before it closely
      if (trailer_edges.size() > 0 && trailer_edges[trailer_edges.size() - 1] > decided) begin
        decided = trailer_edges[trailer_edges.size() - 1];
      end
      if (current.timing_checked && timing_check && current_edge > decided + current.ready_low_edges + timing_margin) begin
        error($sformatf("trailer of crossing %0d at edge %0d, %0d edges after its decision or the trailer before it (edge %0d)",
                        current.crossing, current_edge, current_edge - decided, decided));
      end
      events_checked++;
      void'(outstanding.pop_front());
      trailer_edges.push_back(current_edge);
      while (trailer_edges.size() > 4) begin
        void'(trailer_edges.pop_front());
      end
      events_sent = (events_sent + 1) % 256;
      push_history(sent_history, now, events_sent);
      in_event = 0;
    endfunction

    function void take_word(logic [31:0] word, realtime now);
      word_kind_t kind = kind_of(word);
      if (kind == WORD_ILLEGAL) begin
        error($sformatf("word %08x has type 01", word));
        return;
      end
      if (!in_event) begin
        if (kind != WORD_HEADER) begin
          error($sformatf("word %08x where a header was due", word));
          return;
        end
        open_event(word);
        return;
      end
      case (kind)
        WORD_HEADER: begin
          error($sformatf("header %08x inside the event of crossing %0d", word, current.crossing));
        end
        WORD_HIT: begin
          take_hit(word);
        end
        default: begin
          close_event(word, now);
        end
      endcase
    endfunction

    // one rising edge of clk, with the values sampled at it

    function void clock_edge(
      input bit rst_high,
      input logic [NUM_COLUMNS-1:0] col_valid,
      input logic [NUM_COLUMNS*DATA_BITS-1:0] col_data,
      input bit trig_valid,
      input logic [BCID_BITS-1:0] trig_bcid,
      input bit trig_bcid_reset,
      input bit out_valid,
      input logic [WORD_BITS-1:0] out_data,
      input bit out_ready,
      input realtime now
    );
      current_edge++;

      // release
      if (!rst_high) begin
        if (!in_reset) begin
          error("rst_n sampled low without a reset announced");
        end
      end else if (waiting_release && in_reset == 0) begin
        waiting_release = 0;
        release_edge = current_edge;
        first_edge = current_edge + 3;
        powered = 1;
        zero_edge = first_edge;
        slot_base = 0;
        idle = 1;
      end

      // output
      if (clear_pending) begin
        if (powered && out_valid && out_ready) begin
          take_word(out_data, now);
        end
        clear_after_reset(now);
        clear_pending = 0;
      end else if (!accepts(current_edge)) begin
        if (current_edge > reset_edge + 3 && out_valid) begin
          error("out_valid high during or right after a main reset");
        end else if (powered && current_edge > reset_edge + 2 && out_valid && out_ready) begin
          error($sformatf("word %08x transferred at the third edge or later after rst_n fell", out_data));
        end
        if (current_edge > reset_edge + 3 && !out_valid && out_data !== '0) begin
          error($sformatf("out_data %08x during or right after a main reset, expected 0", out_data));
        end
        previous_stall = 0;
      end else begin
        if (previous_stall) begin
          if (!out_valid) begin
            error("out_valid fell while the word waited for out_ready");
          end else if (out_data !== previous_data) begin
            error($sformatf("out_data changed from %08x to %08x while out_ready was low", previous_data, out_data));
          end
        end
        if (!out_valid && out_data !== last_sent) begin
          error($sformatf("out_data %08x while out_valid is low, the last word sent was %08x", out_data, last_sent));
        end
        if (out_valid && outstanding.size() == 0) begin
          error($sformatf("out_valid high with word %08x and no accepted name outstanding", out_data));
        end
        if (out_valid && out_ready) begin
          if (trace) begin
            $display("trace %0d: out %08x", current_edge, out_data);
          end
          take_word(out_data, now);
          last_sent = out_data;
        end
        previous_stall = out_valid && !out_ready;
        previous_data = out_data;
        if (!out_ready) begin
          foreach (outstanding[i]) begin
            outstanding[i].ready_low_edges++;
          end
        end
      end

      if (!accepts(current_edge)) begin
        return;
      end

      // new numbering from a crossing reset
      while (next_zero_edge.size() > 0 && current_edge >= next_zero_edge[0]) begin
        zero_edge = next_zero_edge.pop_front();
        slot_base = next_slot_base.pop_front();
      end

      // stress marks and pruning
      begin
        longint slot = slot_of(current_edge);
        if (overflow_slots.exists(slot)) begin
          overflow_slots[slot] = overflow_slots[slot] | allow_overflow;
        end else begin
          overflow_slots[slot] = allow_overflow;
        end
        if (hits.exists(slot - 4096)) begin
          hits.delete(slot - 4096);
        end
        if (overflow_slots.exists(slot - 4096)) begin
          overflow_slots.delete(slot - 4096);
        end
        foreach (outstanding[i]) begin
          outstanding[i].truncation_allowed |= allow_truncation;
          outstanding[i].late_allowed |= allow_late;
        end
      end

      // crossing reset
      if (current_edge == pulse_edge + 1 && col_valid != 0) begin
        error("bench: a hit right after a trig_bcid_reset that is acted on");
      end
      // a pulse at the edge of the first hit or accepted name is ignored, one beside a refused name is not
      if (trig_bcid_reset) begin
        bit name_taken = trig_valid && outcome_with(current_edge, trig_bcid, outstanding.size(),
                                                    outstanding.size() + recent_trailers(current_edge)) == 1;
        if (idle && !name_taken && col_valid == 0) begin
          next_zero_edge.push_back(current_edge + 2);
          next_slot_base.push_back(slot_of(current_edge + 1) + 1);
          pulse_edge = current_edge;
        end else begin
          if (bcid_resets_ignored < 255) begin
            bcid_resets_ignored++;
            push_history(ignored_history, now, bcid_resets_ignored);
          end
        end
      end

      // hits
      if (col_valid != 0) begin
        longint slot = slot_of(current_edge);
        idle = 0;
        for (int g = 0; g < NUM_COLUMNS; g++) begin
          if (col_valid[g]) begin
            logic [24:0] hit;
            hit[24:23] = 2'(g / NUM_GROUPS);
            hit[22:20] = 3'(g % NUM_GROUPS);
            hit[19:0] = col_data[DATA_BITS*g +: DATA_BITS];
            hits[slot].push_back(hit);
            hits_sent[g / NUM_GROUPS]++;
            if (trace) begin
              $display("trace %0d: hit %07x in crossing %0d phase %0d", current_edge, hit, crossing_of(current_edge), phase_of(current_edge));
            end
          end
        end
      end

      // name
      if (trig_valid) begin
        int outcome = outcome_with(current_edge, trig_bcid, outstanding.size(), outstanding.size() + recent_trailers(current_edge));
        if (trace) begin
          $display("trace %0d: name %0d at crossing %0d phase %0d, age %0d, %s", current_edge, trig_bcid, crossing_of(current_edge),
                   phase_of(current_edge), ((crossing_of(current_edge) - int'(trig_bcid)) % 512 + 512) % 512,
                   outcome == 1 ? "accepted" : outcome == 0 ? "refused" : "either");
        end
        if (outcome == 2) begin
          error("bench: a name was driven while the queue was full and a trailer left, so its outcome is free");
        end else if (outcome == 1) begin
          accept_name(current_edge, trig_bcid, now);
        end else begin
          refuse_name(now);
        end
      end
    endfunction

  endclass

  // frame seen at ring_rx and what must come out of ring_tx
  typedef struct {
    int tag;
    longint header_edge;
    logic [7:0] header_in;
    logic [7:0] data_in;
    logic [7:0] header_out;
    int node;
    int number;
    bit write;
    bit status;
    int allowed_count;
    logic [7:0] allowed[4];
    realtime sent_ns;
  } frame_t;

  typedef struct {
    int tag;
    logic [7:0] value;
    int node;
    int number;
    bit status;
    realtime sent_ns;
    realtime received_ns;
  } result_t;

  // ring_clk domain: frame parsing, node registers and the ring's delay
  class hb_ring_reference;

    hb_reference model;

    longint current_edge;
    bit in_reset;
    bit waiting_release;
    longint reset_edge;
    longint first_edge;
    bit checking;

    // input parser
    bit previous_valid;
    bit previous_header;
    logic [7:0] header_byte;
    longint header_edge;
    realtime header_ns;
    int tags[longint];

    // ring-side copies
    logic [7:0] latency_low[RING_NODES];
    logic [7:0] latency_high[RING_NODES];
    logic [7:0] staged_low[RING_NODES];
    bit staged[RING_NODES];

    // clk copies, now and before the last load, which reads may also return for a while
    int clk_latency[RING_NODES];
    int clk_latency_before[RING_NODES];
    realtime before_until_ns[RING_NODES];

    // the ring side learns of a main reset and of its end only after a handshake
    realtime main_fall_ns;
    realtime main_reset_until_ns;
    realtime discarded_ns;

    // output side
    frame_t pending[$];
    int delay;
    result_t results[int];
    longint frames_out;

    // idle bytes seen at ring_rx, by edge
    logic [7:0] rx_history[longint];

    function new(hb_reference model);
      this.model = model;
      current_edge = 0;
      in_reset = 1;
      waiting_release = 1;
      reset_edge = 0;
      first_edge = -1;
      checking = 0;
      previous_valid = 0;
      previous_header = 0;
      header_byte = '0;
      header_edge = 0;
      header_ns = 0;
      delay = RING_DELAY;
      frames_out = 0;
      main_fall_ns = 0;
      main_reset_until_ns = 1.0e15;
      discarded_ns = -1.0e15;
      registers_default();
      for (int n = 0; n < RING_NODES; n++) begin
        clk_latency[n] = LATENCY_DEFAULT;
        clk_latency_before[n] = LATENCY_DEFAULT;
        before_until_ns[n] = 0;
      end
    endfunction

    function void registers_default();
      for (int n = 0; n < RING_NODES; n++) begin
        latency_low[n] = 8'(LATENCY_DEFAULT % 256);
        latency_high[n] = 8'(LATENCY_DEFAULT / 256);
        staged_low[n] = latency_low[n];
        staged[n] = 0;
      end
    endfunction

    function void reset_fall();
      in_reset = 1;
      waiting_release = 1;
      reset_edge = current_edge;
      first_edge = -1;
      previous_valid = 0;
      previous_header = 0;
      pending.delete();
      tags.delete();
      registers_default();
      checking = 1;
    endfunction

    function void reset_rise();
      in_reset = 0;
    endfunction

    // a main reset returns the clk copies to their defaults
    function void main_reset(realtime now);
      main_fall_ns = now;
      main_reset_until_ns = 1.0e15;
      for (int n = 0; n < RING_NODES; n++) begin
        clk_latency_before[n] = clk_latency[n];
        clk_latency[n] = LATENCY_DEFAULT;
        before_until_ns[n] = 1.0e15;
      end
    endfunction

    function void main_released(realtime now);
      if (now < discarded_ns + FRAME_PASS_NS) begin
        model.error("bench: a main reset ends while a discarded ring write may still pass its node");
      end
      main_reset_until_ns = now + HANDSHAKE_NS;
      for (int n = 0; n < RING_NODES; n++) begin
        before_until_ns[n] = now + TRANSFER_TIME_NS;
      end
    endfunction

    // a frame that passes its node while a main reset may still be seen
    function bit near_main_reset(realtime sent_ns);
      return sent_ns + FRAME_PASS_NS >= main_fall_ns && sent_ns <= main_reset_until_ns;
    endfunction

    // a frame sent well inside a main reset, which the bench keeps low for longer than a frame
    function bit inside_main_reset(realtime sent_ns);
      return main_reset_until_ns > 1.0e14 && sent_ns >= main_fall_ns + 300.0;
    endfunction

    function void allow(ref frame_t frame, input logic [7:0] value);
      for (int i = 0; i < frame.allowed_count; i++) begin
        if (frame.allowed[i] === value) begin
          return;
        end
      end
      frame.allowed[frame.allowed_count] = value;
      frame.allowed_count++;
    endfunction

    function void note_tag(longint at_edge, int tag);
      tags[at_edge] = tag;
    endfunction

    function int hop_out(int hop);
      if (hop == 7) begin
        return 7;
      end
      if (hop < RING_NODES) begin
        return 7;
      end
      return hop - RING_NODES;
    endfunction

    function void execute(ref frame_t frame);
      int node = frame.node;
      int number = frame.number;
      frame.allowed_count = 0;
      frame.status = 0;
      if (node < 0 || frame.write) begin
        allow(frame, frame.data_in);
      end
      if (node < 0) begin
        return;
      end
      if (frame.write && inside_main_reset(frame.sent_ns)) begin
        discarded_ns = frame.sent_ns;
        return;
      end
      if (frame.write) begin
        if (number == 0) begin
          staged_low[node] = frame.data_in;
          staged[node] = 1;
        end else if (number == 1) begin
          int value = int'({frame.data_in[0], staged_low[node]});
          if (value >= LATENCY_MIN && value <= LATENCY_MAX) begin
            latency_low[node] = staged_low[node];
            latency_high[node] = {7'b0, frame.data_in[0]};
            clk_latency_before[node] = clk_latency[node];
            clk_latency[node] = value;
            before_until_ns[node] = frame.sent_ns + 2.0 * TRANSFER_TIME_NS + FRAME_PASS_NS;
          end
          staged[node] = 0;
          staged_low[node] = latency_low[node];
        end
        return;
      end
      // reads give the clk copy, the one before a recent load, and 0 near a main reset
      if (number < 2 && near_main_reset(frame.sent_ns)) begin
        allow(frame, 8'h00);
      end
      case (number)
        0: begin
          allow(frame, 8'(clk_latency[node] % 256));
          if (frame.sent_ns < before_until_ns[node]) begin
            allow(frame, 8'(clk_latency_before[node] % 256));
          end
        end
        1: begin
          allow(frame, 8'(clk_latency[node] / 256));
          if (frame.sent_ns < before_until_ns[node]) begin
            allow(frame, 8'(clk_latency_before[node] / 256));
          end
        end
        default: begin
          if ((node == 0 && number >= 2 && number <= 5) || (node > 0 && number >= 2 && number <= 6)) begin
            frame.status = 1;
          end else begin
            allow(frame, 8'h00);
          end
        end
      endcase
    endfunction

    function void take_frame(logic [7:0] header, logic [7:0] data, realtime now);
      frame_t frame;
      int hop = int'(header[6:4]);
      frame.tag = tags.exists(current_edge) ? tags[current_edge] : -1;
      if (tags.exists(current_edge)) begin
        tags.delete(current_edge);
      end
      frame.header_edge = header_edge;
      frame.header_in = header;
      frame.data_in = data;
      frame.write = header[7];
      frame.number = int'(header[3:0]);
      frame.node = hop < RING_NODES ? hop : -1;
      frame.header_out = {header[7], 3'(hop_out(hop)), header[3:0]};
      frame.sent_ns = header_ns;
      if (frame.write && frame.node >= 0 && near_main_reset(header_ns) && !inside_main_reset(header_ns)) begin
        model.error($sformatf("bench: ring write %02x %02x sent while a main reset may be seen", header, data));
      end
      execute(frame);
      pending.push_back(frame);
    endfunction

    function void finish_frame(frame_t frame, logic [7:0] data, realtime now);
      result_t result;
      bit found = frame.status;
      string choices = "";
      for (int i = 0; i < frame.allowed_count; i++) begin
        found |= data === frame.allowed[i];
        choices = {choices, $sformatf(" %02x", frame.allowed[i])};
      end
      if (!found) begin
        model.error($sformatf("ring frame %02x %02x returned data %02x, expected one of%s",
                              frame.header_in, frame.data_in, data, choices));
      end
      result.tag = frame.tag;
      result.value = data;
      result.node = frame.node;
      result.number = frame.number;
      result.status = frame.status;
      result.sent_ns = frame.sent_ns;
      result.received_ns = now;
      if (frame.tag >= 0) begin
        results[frame.tag] = result;
      end
      frames_out++;
    endfunction

    // one rising edge of ring_clk
    function void clock_edge(bit rst_high, bit rx_valid, logic [7:0] rx_data, bit tx_valid, logic [7:0] tx_data, realtime now);
      bit expect_valid;
      bit expect_header;
      current_edge++;

      if (rst_high && waiting_release && !in_reset) begin
        waiting_release = 0;
        first_edge = current_edge + 3;
      end

      // ring_tx_data passes ring_rx_data through while ring_tx_valid is low
      if (!rx_valid) begin
        rx_history[current_edge] = rx_data;
      end
      if (rx_history.exists(current_edge - delay - 32)) begin
        rx_history.delete(current_edge - delay - 32);
      end
      if (!tx_valid && !in_reset && !waiting_release && first_edge >= 0 && current_edge >= first_edge + delay
          && rx_history.exists(current_edge - delay) && tx_data !== rx_history[current_edge - delay]) begin
        model.error($sformatf("ring_tx_data %02x while ring_tx_valid is low, ring_rx_data was %02x %0d cycles before",
                              tx_data, rx_history[current_edge - delay], delay));
      end

      // output
      if (checking) begin
        if (in_reset || waiting_release || current_edge <= reset_edge + 2) begin
          if (tx_valid && current_edge > reset_edge + 2) begin
            model.error($sformatf("ring_tx_valid high during a ring reset, data %02x", tx_data));
          end
        end else begin
          expect_valid = 0;
          expect_header = 0;
          if (pending.size() > 0) begin
            if (current_edge == pending[0].header_edge + delay) begin
              expect_valid = 1;
              expect_header = 1;
            end else if (current_edge == pending[0].header_edge + delay + 1) begin
              expect_valid = 1;
            end
          end
          if (tx_valid !== expect_valid) begin
            model.error($sformatf("ring_tx_valid %0d with data %02x, expected %0d", tx_valid, tx_data, expect_valid));
          end
          if (expect_header) begin
            if (tx_valid && tx_data !== pending[0].header_out) begin
              model.error($sformatf("ring frame %02x %02x returned header %02x, expected %02x",
                                    pending[0].header_in, pending[0].data_in, tx_data, pending[0].header_out));
            end
          end else if (expect_valid) begin
            if (tx_valid) begin
              finish_frame(pending[0], tx_data, now);
            end
            void'(pending.pop_front());
          end
        end
      end

      // input
      if (in_reset || waiting_release || first_edge < 0 || current_edge < first_edge) begin
        previous_valid = 0;
        previous_header = 0;
        if (tags.exists(current_edge)) begin
          tags.delete(current_edge);
        end
        return;
      end
      if (rx_valid) begin
        if (previous_valid && previous_header) begin
          take_frame(header_byte, rx_data, now);
          previous_header = 0;
        end else begin
          header_byte = rx_data;
          header_edge = current_edge;
          header_ns = now;
          previous_header = 1;
        end
      end else begin
        previous_header = 0;
      end
      previous_valid = rx_valid;
    endfunction

  endclass

endpackage
