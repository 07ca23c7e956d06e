// Demote engine reference model

package dme_ref_pkg;

  import dme_line_pkg::*;

  localparam int ENTRIES        = 32;
  localparam int QUEUE_PLACES   = 512;
  localparam int MESH_CREDITS   = 15;
  localparam int SNOOP_CREDITS  = 4;
  localparam int WB_CREDITS_MAX = 4;
  localparam longint NEVER      = 64'sh3fff_ffff_ffff_ffff;

  // Register offsets
  localparam bit [7:0] REG_CTRL       = 8'h00;
  localparam bit [7:0] REG_THROTTLE   = 8'h04;
  localparam bit [7:0] REG_STATUS     = 8'h08;
  localparam bit [7:0] REG_ECC_STATUS = 8'h0C;
  localparam bit [7:0] REG_PROT_ERR   = 8'h3C;

  // Counters, at 0x10 + 4 * index
  typedef enum int {
    CNT_CE,
    CNT_UE,
    CNT_HINT,
    CNT_DUP,
    CNT_DROP,
    CNT_DEMOTE,
    CNT_CANCEL,
    CNT_ABSENT,
    CNT_SNOOP_HIT,
    CNT_WB,
    CNT_STALE_ACK
  } counter_t;

  localparam int COUNTERS = 11;

  function automatic bit [7:0] counter_offset(int index);
    return 8'(8'h10 + 4 * index);
  endfunction

  typedef enum bit [2:0] {
    FREE,
    REQ,
    REQ_CANCELLED,
    STAGED,
    CANCEL_PENDING,
    SENT
  } phase_t;

  localparam int PHASES = 6;

  // Pins of one clk cycle
  typedef struct {
    longint    cycle;
    bit        hint_taken;
    bit [41:0] hint_address;
    bit        hint_shared;
    bit        store_valid;
    bit [41:0] store_address;
    bit        fill_valid;
    bit [41:0] fill_address;
    bit        snoop_valid;
    bit [41:0] snoop_address;
    bit [3:0]  snoop_id;
    bit        ack_valid;
    bit [15:0] ack;
    bit        ingress_valid;
    header_t   ingress_header;
    line_t     ingress_line;
    bit        flit_credit;
    bit        request_valid;
    bit [41:0] request_address;
    bit [4:0]  request_tag;
    bit        request_shared;
    bit        update_valid;
    bit [1:0]  update_op;
    bit [41:0] update_address;
    bit [4:0]  update_tag;
    bit        store_hit;
    bit        fill_hit;
    bit        wb_credit;
    bit        flit_valid;
    header_t   flit_header;
    line_t     flit_line;
    bit        snoop_credit;
    bit        hint_ready;
    bit        snoop_result_valid;
    bit        snoop_result_hit;
    bit [3:0]  snoop_result_id;
    bit        credit_ready;
    bit        stop_ready;
    bit        l2_ready;
  } pins_t;

  typedef struct {
    phase_t    phase;
    longint    since;
    bit [41:0] address;
    bit        shared;
    bit        dirty;
    line_t     line;
    bit [7:0]  poison;
    longint    request_cycle;
    bit        answer_due;
    longint    answer_cycle;
    bit [3:0]  answer_opcode;
    line_t     answer_line;
    bit [7:0]  answer_poison;
    bit        cancel_due;
    longint    cancel_cycle;
    bit        release_due;
    longint    release_cycle;
    bit        acked;
    longint    ack_cycle;
    int        responses_waiting;
    bit        maybe_free;
    longint    free_latest;
    int        life;
  } entry_t;

  typedef struct {
    bit [41:0] address;
    bit        shared;
    longint    taken;
  } hint_t;

  typedef struct {
    bit [41:0] address;
    longint    allocated;
    longint    last_live;
  } life_t;

  typedef enum bit [1:0] {
    RESPONSE_MISS,
    RESPONSE_HIT,
    RESPONSE_EITHER
  } response_kind_t;

  typedef struct {
    longint         snoop_cycle;
    bit [41:0]      address;
    bit [3:0]       id;
    response_kind_t kind;
    bit [4:0]       tag;
    bit             generation;
    bit             dirty;
    line_t          line;
    bit [7:0]       poison;
    bit             result_seen;
    bit             result_hit;
  } response_t;

  typedef struct {
    longint  due;
    header_t header;
    line_t   line;
  } writeback_t;

  // Register state of one cycle
  typedef struct {
    longint      cycle;
    int unsigned counts [COUNTERS];
    int unsigned slack [COUNTERS];
    int          live_min;
    int          live_max;
    int          held;
    bit [3:0]    ctrl;
    bit [7:0]    gap;
    bit          ce;
    bit          ue;
    bit [7:0]    error_granules;
    bit [7:0]    syndromes [8];
    bit [1:0]    prot_err;
  } snapshot_t;

  localparam int HISTORY = 512;

  typedef enum bit [1:0] {
    FLIT_NONE,
    FLIT_WRITEBACK,
    FLIT_DEMOTE,
    FLIT_RESPONSE
  } flit_kind_t;

  class dme_model;

    // Tracker
    entry_t    entries [ENTRIES];
    hint_t     hints [$];
    int        heads [$];
    life_t     lives [$];
    response_t responses [$];
    writeback_t writebacks [$];
    longint    last_request;
    longint    last_allocation;
    longint    tag_request [ENTRIES];
    bit        tag_used [ENTRIES];

    // Generation
    bit generation_known;
    bit generation;

    // Hits due next cycle
    bit snoop_result_due;
    bit snoop_result_expected;
    bit snoop_result_either;
    bit [3:0] snoop_result_id;
    longint snoop_result_of;
    bit store_hit_expected;
    bit store_hit_valid;
    int fill_hit_expected;
    bit fill_hit_valid;
    longint last_staged_hit;

    // Credits at the pins
    longint returned;
    longint returned_history [3];
    longint grants;
    longint grants_void;
    longint grants_void_history [3];
    longint writebacks_taken;
    longint writebacks_history [3];
    longint demote_flits;
    longint response_flits;
    longint snoop_credits;
    longint snoop_credits_void;
    bit     snoop_credit_mismatch;
    bit     launch_stalled;
    bit     grant_wait;
    bit     response_stalled;
    bit     response_left;
    int     snoop_credits_owed;
    bit     stop_ready_history [2];
    bit     l2_ready_history [2];
    longint snoops;
    longint first_ready;

    // Registers
    int unsigned counts [COUNTERS];
    bit [3:0]    ctrl;
    bit [7:0]    gap;
    bit [7:0]    gap_floor;
    bit [7:0]    gap_before;
    longint      gap_window_end;
    bit          ce;
    bit          ue;
    bit [7:0]    error_granules;
    bit [7:0]    syndromes [8];
    bit [1:0]    prot_err;
    snapshot_t   history [HISTORY];

    // Compares of store, snoop and fill by phase
    int compares [3][PHASES];
    int launch_races;

    // Stale acknowledgments on live tags
    int stale_on_live;

    // Figures
    longint demotes_freed;
    longint loop_sum;
    longint loop_count;
    longint loop_window_start;
    longint loop_window_end;

    longint     cycle;
    flit_kind_t flit_kind;
    pins_t      previous;
    bit         previous_valid;
    string      errors [$];
    int         checks;
    bit         debug;

    function new();
      generation_known = 0;
      generation = 0;
      foreach (compares[kind, phase]) compares[kind][phase] = 0;
      foreach (tag_used[tag]) tag_used[tag] = 0;
      launch_races = 0;
      stale_on_live = 0;
      demotes_freed = 0;
      loop_sum = 0;
      loop_count = 0;
      checks = 0;
      cycle = 0;
      debug = 0;
      flit_kind = FLIT_NONE;
      foreach (history[index]) history[index].cycle = -1;
      reset_state(0);
      for (int index = 0; index < COUNTERS; index++) counts[index] = 0;
      loop_window_start = NEVER;
      loop_window_end = NEVER;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    function void expect_true(bit condition, string text);
      checks++;
      if (!condition) error(text);
    endfunction

    // Clear on core reset
    function void reset_state(longint now);
      foreach (entries[tag]) begin
        entries[tag] = '{phase: FREE, default: 0};
        entries[tag].phase = FREE;
        entries[tag].since = now;
        entries[tag].life = -1;
        tag_request[tag] = -1;
      end
      hints.delete();
      heads = '{0};
      lives.delete();
      responses.delete();
      writebacks.delete();
      last_request = -1000;
      last_allocation = -1000;
      store_hit_valid = 0;
      fill_hit_valid = 0;
      snoop_result_due = 0;
      snoop_result_expected = 0;
      snoop_result_either = 0;
      snoop_result_id = 0;
      snoop_result_of = -1;
      store_hit_expected = 0;
      fill_hit_expected = 0;
      last_staged_hit = -1000;
      returned = 0;
      returned_history = '{0, 0, 0};
      grants = 0;
      grants_void = 0;
      grants_void_history = '{0, 0, 0};
      grant_wait = 0;
      response_stalled = 0;
      writebacks_taken = 0;
      writebacks_history = '{0, 0, 0};
      demote_flits = 0;
      response_flits = 0;
      snoop_credits = 0;
      snoop_credits_void = 0;
      snoop_credit_mismatch = 0;
      launch_stalled = 0;
      response_left = 0;
      snoop_credits_owed = SNOOP_CREDITS;
      stop_ready_history = '{0, 0};
      l2_ready_history = '{0, 0};
      snoops = 0;
      first_ready = NEVER;
      for (int index = 0; index < COUNTERS; index++) counts[index] = 0;
      ctrl = 0;
      gap = 0;
      gap_floor = 0;
      gap_before = 0;
      gap_window_end = -1;
      ce = 0;
      ue = 0;
      error_granules = 0;
      foreach (syndromes[index]) syndromes[index] = 0;
      prot_err = 0;
      previous_valid = 0;
    endfunction

    function void core_reset(longint now);
      cycle = now;
      reset_state(now);
      for (int index = 0; index < HISTORY; index++) history[index].cycle = -1;
    endfunction

    function void core_reset_end();
      if (generation_known) generation = ~generation;
    endfunction

    function void resume(longint now);
      first_ready = now;
    endfunction

    // Take register writes
    function void write_ctrl(bit [31:0] value);
      ctrl = value[3:0];
    endfunction

    function void throttle_window(bit [7:0] value);
      gap_floor = (value < gap) ? value : gap;
      gap_window_end = NEVER;
    endfunction

    function void write_throttle(bit [7:0] value, longint now);
      gap = value;
      gap_window_end = now;
    endfunction

    function void write_counter(int index, bit [31:0] value);
      counts[index] = value;
    endfunction

    function void clear_ecc_status(bit [31:0] value);
      if (value[0]) ce = 0;
      if (value[1]) ue = 0;
    endfunction

    function void clear_prot_err(bit [31:0] value);
      prot_err &= ~value[1:0];
    endfunction

    function bit irq_expected();
      return (ue && ctrl[1]) || (ce && ctrl[2]) || (prot_err != 2'b00 && ctrl[3]);
    endfunction

    // Answer queries of the bench
    function int live_entries();
      int count;
      count = 0;
      foreach (entries[tag]) if (entries[tag].phase != FREE) count++;
      return count;
    endfunction

    function int live_entries_certain();
      int count;
      count = 0;
      foreach (entries[tag]) if (entries[tag].phase != FREE && !entries[tag].maybe_free) count++;
      return count;
    endfunction

    function bit is_live(bit [41:0] address);
      foreach (entries[tag]) begin
        if (entries[tag].phase != FREE && entries[tag].address == address) return 1;
      end
      return 0;
    endfunction

    function bit is_unsettled(bit [41:0] address);
      foreach (entries[tag]) begin
        if (entries[tag].phase != FREE && entries[tag].address == address &&
            (entries[tag].maybe_free || entries[tag].acked)) return 1;
      end
      return 0;
    endfunction

    function phase_t phase_of(int tag);
      return entries[tag].phase;
    endfunction

    function bit idle();
      return live_entries() == 0 && held_hints() == 0 && responses.size() == 0 && writebacks.size() == 0;
    endfunction

    // Hints held at most, over every position the queue head may have
    function int held_hints();
      return hints.size() - heads[0];
    endfunction

    function longint mesh_credits_free();
      return returned - grants + grants_void - demote_flits - response_flits;
    endfunction

    // Snoop credits that the mesh stop holds or has used, less those voided
    function longint snoop_credits_live();
      return snoop_credits - snoop_credits_void;
    endfunction

    // Check whether the egress has a demote or a snoop response to send
    function bit egress_waiting();
      foreach (entries[tag]) if (entries[tag].phase == STAGED) return 1;
      return responses.size() > 0;
    endfunction

    // Step one clk cycle
    function void step(pins_t pins);
      cycle = pins.cycle;
      check_request(pins);
      apply_transitions();
      check_flit(pins);
      check_update(pins);
      check_hits(pins);
      check_credits(pins);
      if (previous_valid && previous.cycle == cycle - 1) compare_inputs(previous);
      take_inputs(pins);
      check_progress(pins);
      take_snapshot();
      previous = pins;
      previous_valid = 1;
    endfunction

    // Check an allocation
    // The cycle in which a duplicate is compared is not seen at the pins,
    // so a skipped hint passes if its line was live in any cycle between the
    // previous allocation and this one.
    function void check_request(pins_t pins);
      int tag;
      int next_heads [$];
      bit [7:0] gap_now;
      if (!pins.request_valid) return;
      tag = pins.request_tag;
      if (tag >= ENTRIES) begin
        error($sformatf("request with tag %0d beyond the tracker", tag));
        return;
      end
      checks++;

      if (entries[tag].phase != FREE && !entries[tag].maybe_free) begin
        error($sformatf("request of tag %0d, which is %s and not free", tag, entries[tag].phase.name()));
      end
      for (int lower = 0; lower < tag; lower++) begin
        if (entries[lower].phase == FREE) begin
          error($sformatf("request of tag %0d while lower tag %0d was free", tag, lower));
          break;
        end
      end

      // A change of GAP may apply from either allocation of a pair.
      gap_now = (cycle - 1 <= gap_window_end + 2) ? gap_floor : gap;
      if (gap_before < gap_now) gap_now = gap_before;
      if (cycle - last_request < gap_now + 1) begin
        error($sformatf("allocations %0d cycles apart with THROTTLE.GAP %0d", cycle - last_request, gap_now));
      end
      gap_before = (cycle - 1 <= gap_window_end + 2) ? gap_floor : gap;

      // Several waiting hints may name the line, and the one allocated is not
      // always the first, so every head position that leaves the hints
      // ahead of it legal duplicates is kept until later requests decide.
      next_heads.delete();
      foreach (heads[head]) begin
        for (int index = heads[head]; index < hints.size(); index++) begin
          if (hints[index].address == pins.request_address && hints[index].shared == pins.request_shared &&
              !(index + 1 inside {next_heads})) begin
            next_heads.push_back(index + 1);
          end
          if (!was_live(hints[index].address, skip_window_start(index), cycle - 1)) break;
        end
      end
      if (next_heads.size() == 0) begin
        report_skip(pins.request_address, pins.request_shared);
      end else begin
        next_heads.sort();
        counts[CNT_DUP] += next_heads[0] - heads[0] - 1;
        if (debug && (next_heads[0] - heads[0] > 1 || next_heads.size() > 1)) begin
          $display("debug model %0d: queue head %p to %p, %0d duplicates", cycle, heads, next_heads, next_heads[0] - heads[0] - 1);
        end
        heads = next_heads;
      end

      foreach (entries[other]) begin
        if (other != tag && entries[other].phase != FREE && entries[other].address == pins.request_address) begin
          if (entries[other].maybe_free) begin
            settle_free(other, cycle - 1);
          end else begin
            error($sformatf("line %h allocated to tag %0d while live in tag %0d", pins.request_address, tag, other));
          end
        end
      end
      if (entries[tag].phase != FREE) settle_free(tag, cycle - 1);

      if (tag_request[tag] >= 0 && cycle >= loop_window_start && cycle < loop_window_end) begin
        loop_sum += cycle - tag_request[tag];
        loop_count++;
      end
      tag_request[tag] = cycle;
      tag_used[tag] = 1;

      entries[tag] = '{phase: FREE, default: 0};
      entries[tag].phase = REQ;
      entries[tag].since = cycle;
      entries[tag].address = pins.request_address;
      entries[tag].shared = pins.request_shared;
      entries[tag].request_cycle = cycle;
      entries[tag].free_latest = NEVER;
      entries[tag].life = lives.size();
      lives.push_back('{address: pins.request_address, allocated: cycle - 1, last_live: NEVER});
      last_request = cycle;
      last_allocation = cycle - 1;
      if (debug) $display("debug model %0d: tag %0d line %h requested, %0d hints held", cycle, tag, pins.request_address, held_hints());
    endfunction

    // A hint skipped at this allocation was compared after the previous
    // allocation and after it was taken.
    function longint skip_window_start(int index);
      return (hints[index].taken + 1 > last_allocation) ? hints[index].taken + 1 : last_allocation;
    endfunction

    // Give the first hint from a head position up to an index that was not
    // a legal duplicate, or -1
    function int skipped_legally(int head, int index);
      for (int skipped = head; skipped < index; skipped++) begin
        if (!was_live(hints[skipped].address, skip_window_start(skipped), cycle - 1)) return skipped;
      end
      return -1;
    endfunction

    // Explain a request that no head position allows
    function void report_skip(bit [41:0] address, bit shared);
      int illegal;
      for (int index = heads[0]; index < hints.size(); index++) begin
        if (hints[index].address == address && hints[index].shared == shared) begin
          illegal = skipped_legally(heads[0], index);
          error($sformatf("hint for line %h, taken in %0d, skipped, but its line was not live from %0d to %0d%s",
                          hints[illegal].address, hints[illegal].taken, skip_window_start(illegal), cycle - 1,
                          lives_of(hints[illegal].address)));
          return;
        end
      end
      error($sformatf("request for line %h with target %0d, which no waiting hint names", address, shared));
    endfunction

    // Settle hints left once the block is idle
    function void resolve_tail();
      bit settled;
      settled = 0;
      foreach (heads[head]) begin
        if (!settled) begin
          settled = 1;
          for (int index = heads[head]; index < hints.size(); index++) begin
            if (!was_live(hints[index].address, skip_window_start(index), cycle)) settled = 0;
          end
        end
      end
      if (!settled) begin
        error($sformatf("hint for line %h never requested, but its line was not live", hints[heads[0]].address));
      end
      counts[CNT_DUP] += hints.size() - heads[0];
      heads = '{hints.size()};
    endfunction

    function string lives_of(bit [41:0] address);
      string text;
      text = "";
      foreach (lives[index]) begin
        if (lives[index].address == address) text = {text, $sformatf(", live %0d to %0d", lives[index].allocated, lives[index].last_live)};
      end
      return text;
    endfunction

    function bit was_live(bit [41:0] address, longint first, longint last);
      foreach (lives[index]) begin
        if (lives[index].address == address && lives[index].allocated <= last && lives[index].last_live >= first) return 1;
      end
      return 0;
    endfunction

    function void prune_lives();
      longint oldest;
      int drop;
      oldest = (held_hints() > 0) ? hints[heads[0]].taken : cycle;
      if (last_allocation < oldest) oldest = last_allocation;
      while (lives.size() > 0 && lives[0].last_live < oldest - 8) begin
        void'(lives.pop_front());
        foreach (entries[tag]) entries[tag].life--;
      end
      if (heads[0] > 1024) begin
        drop = heads[0];
        repeat (drop) void'(hints.pop_front());
        foreach (heads[index]) heads[index] -= drop;
      end
    endfunction

    // Free an entry, by cycle now at the latest
    function void settle_free(int tag, longint now);
      if (debug) $display("debug model %0d: tag %0d line %h free from %0d, was %s", cycle, tag, entries[tag].address, now,
                          entries[tag].phase.name());
      if (entries[tag].life >= 0 && entries[tag].life < lives.size()) begin
        lives[entries[tag].life].last_live = now - 1;
      end
      entries[tag].phase = FREE;
      entries[tag].since = now;
      entries[tag].maybe_free = 0;
      entries[tag].acked = 0;
      entries[tag].life = -1;
    endfunction

    function void set_phase(int tag, phase_t phase);
      entries[tag].phase = phase;
      entries[tag].since = cycle;
    endfunction

    // Apply phase changes due this cycle
    function void apply_transitions();
      foreach (entries[tag]) begin
        if (entries[tag].phase == FREE) continue;

        if (entries[tag].answer_due && entries[tag].answer_cycle == cycle) begin
          bit cancelled;
          entries[tag].answer_due = 0;
          cancelled = entries[tag].phase == REQ_CANCELLED ||
                      (entries[tag].cancel_due && entries[tag].cancel_cycle == cycle);
          entries[tag].cancel_due = 0;
          if (entries[tag].answer_opcode[1]) begin
            settle_free(tag, cycle);
            continue;
          end else if (cancelled) begin
            set_phase(tag, CANCEL_PENDING);
          end else begin
            entries[tag].dirty = entries[tag].answer_opcode[1:0] == 2'b00;
            entries[tag].line = entries[tag].answer_line;
            entries[tag].poison = entries[tag].dirty ? entries[tag].answer_poison : 8'h00;
            set_phase(tag, STAGED);
          end
        end

        if (entries[tag].cancel_due && entries[tag].cancel_cycle == cycle) begin
          entries[tag].cancel_due = 0;
          if (entries[tag].phase == REQ) set_phase(tag, REQ_CANCELLED);
          else if (entries[tag].phase == STAGED) set_phase(tag, CANCEL_PENDING);
        end

        if (entries[tag].release_due && entries[tag].release_cycle == cycle) begin
          entries[tag].release_due = 0;
          settle_free(tag, cycle);
          continue;
        end

        if (entries[tag].acked && !entries[tag].maybe_free && entries[tag].ack_cycle + 2 == cycle &&
            entries[tag].responses_waiting == 0) begin
          demotes_freed++;
          settle_free(tag, cycle);
          continue;
        end

        if (entries[tag].maybe_free && cycle >= entries[tag].free_latest) begin
          settle_free(tag, entries[tag].free_latest);
        end
      end
    endfunction

    // Check the mesh channel
    function void check_flit(pins_t pins);
      bit [3:0] opcode;
      int tag;
      bit writeback_due;
      writeback_t writeback;

      flit_kind = FLIT_NONE;
      writeback_due = writebacks.size() > 0 && writebacks[0].due == cycle;
      if (writebacks.size() > 0 && writebacks[0].due < cycle) begin
        error("write-back lost");
        void'(writebacks.pop_front());
      end
      if (writeback_due) begin
        writeback = writebacks.pop_front();
        flit_kind = FLIT_WRITEBACK;
        checks++;
        if (!pins.flit_valid) begin
          error("write-back did not leave 3 cycles after it arrived");
        end else begin
          expect_true(pins.flit_header == writeback.header,
                      $sformatf("write-back header %h, expected %h", pins.flit_header, writeback.header));
          expect_true(pins.flit_line == writeback.line, "write-back line differs from the corrected line");
        end
        return;
      end
      if (!pins.flit_valid) return;

      opcode = header_opcode(pins.flit_header);
      tag = header_tag(pins.flit_header);
      case (opcode)
        OUT_WT_INV, OUT_WT_SHR, OUT_EVICT, OUT_DOWNGRADE: begin
          flit_kind = FLIT_DEMOTE;
          check_launch(pins, tag);
        end
        OUT_SNP_DATA, OUT_SNP_CLEAN, OUT_SNP_MISS: begin
          flit_kind = FLIT_RESPONSE;
          check_response(pins, opcode);
        end
        default: error($sformatf("flit with opcode %h and no write-back due", opcode));
      endcase
    endfunction

    function void check_launch(pins_t pins, int tag);
      bit [3:0] expected_opcode;
      header_t expected;
      checks++;
      demote_flits++;
      if (tag >= ENTRIES) begin
        error($sformatf("demote flit with tag %0d", tag));
        return;
      end
      if (entries[tag].phase != STAGED) begin
        error($sformatf("demote flit for tag %0d in %s", tag, entries[tag].phase.name()));
        return;
      end
      if (entries[tag].since > cycle - 2) begin
        error($sformatf("demote flit for tag %0d only %0d cycles after it was staged", tag, cycle - entries[tag].since));
      end
      if (last_staged_hit == cycle - 1) launch_races++;

      if (!generation_known) begin
        generation_known = 1;
        generation = header_generation(pins.flit_header);
      end
      expected_opcode = entries[tag].dirty ? (entries[tag].shared ? OUT_WT_SHR : OUT_WT_INV)
                                           : (entries[tag].shared ? OUT_DOWNGRADE : OUT_EVICT);
      expected = make_header(expected_opcode, entries[tag].address, 5'(tag), generation, 4'h0,
                             entries[tag].dirty ? entries[tag].poison : 8'h00);
      expect_true(pins.flit_header == expected,
                  $sformatf("demote header %h, expected %h", pins.flit_header, expected));
      if (entries[tag].dirty) begin
        expect_true(pins.flit_line == entries[tag].line, $sformatf("write-through line of tag %0d differs from its staged line", tag));
      end
      set_phase(tag, SENT);
    endfunction

    function void check_response(pins_t pins, bit [3:0] opcode);
      response_t response;
      header_t expected;
      bit hit;
      int tag;
      checks++;
      response_flits++;
      if (responses.size() == 0) begin
        error($sformatf("snoop response %h with no snoop waiting", pins.flit_header));
        return;
      end
      response = responses.pop_front();
      if (cycle < response.snoop_cycle + 4) begin
        error($sformatf("snoop response %0d cycles after its snoop", cycle - response.snoop_cycle));
      end
      hit = opcode != OUT_SNP_MISS;
      if (!response.result_seen) begin
        error($sformatf("snoop response for snoop %h with no result on l2_snp", response.id));
      end else begin
        expect_true(hit == response.result_hit,
                    $sformatf("snoop of line %h answered %h, but l2_snp_hit was %0d", response.address, opcode,
                              response.result_hit));
      end
      case (response.kind)
        RESPONSE_MISS: expect_true(!hit, $sformatf("snoop of line %h answered %h, expected a miss", response.address, opcode));
        RESPONSE_HIT: expect_true(hit, $sformatf("snoop of line %h answered as a miss, expected a hit", response.address));
        default: ;
      endcase
      if (hit && response.kind != RESPONSE_MISS) begin
        expected = make_header(response.dirty ? OUT_SNP_DATA : OUT_SNP_CLEAN, response.address, response.tag,
                               response.generation, response.id, response.dirty ? response.poison : 8'h00);
        tag = response.tag;
        if (response.kind == RESPONSE_EITHER) begin
          counts[CNT_SNOOP_HIT]++;
        end else begin
          entries[tag].responses_waiting--;
          if (entries[tag].responses_waiting == 0 && entries[tag].acked && cycle >= entries[tag].ack_cycle + 2) begin
            entries[tag].maybe_free = 1;
            entries[tag].free_latest = cycle + 2;
            demotes_freed++;
          end
        end
        if (response.dirty) begin
          expect_true(pins.flit_line == response.line, $sformatf("snoop response line for tag %0d differs from staging", tag));
        end
      end else begin
        expected = make_header(OUT_SNP_MISS, response.address, 5'd0, 1'b0, response.id, 8'h00);
      end
      expect_true(pins.flit_header == expected,
                  $sformatf("snoop response header %h, expected %h", pins.flit_header, expected));
    endfunction

    // Check state updates
    function void check_update(pins_t pins);
      bit demote;
      int flit_tag;
      int tag;
      demote = flit_kind == FLIT_DEMOTE;
      flit_tag = header_tag(pins.flit_header);
      if (demote) begin
        checks++;
        if (!pins.update_valid) begin
          error($sformatf("demote flit of tag %0d without COMMIT", flit_tag));
        end else begin
          expect_true(pins.update_op == (header_opcode(pins.flit_header) inside {OUT_WT_SHR, OUT_DOWNGRADE} ?
                                         UPD_COMMIT_SHARED : UPD_COMMIT_INVALID) &&
                      pins.update_tag == 5'(flit_tag) && pins.update_address == header_address(pins.flit_header),
                      $sformatf("COMMIT op %0d tag %0d line %h does not match the flit of tag %0d",
                                pins.update_op, pins.update_tag, pins.update_address, flit_tag));
        end
        return;
      end
      if (!pins.update_valid) return;
      tag = pins.update_tag;
      checks++;
      if (pins.update_op != UPD_CANCEL) begin
        error($sformatf("update op %0d for tag %0d without a demote flit", pins.update_op, tag));
        return;
      end
      if (tag >= ENTRIES || entries[tag].phase != CANCEL_PENDING) begin
        error($sformatf("CANCEL for tag %0d, which is %s", tag,
                        tag < ENTRIES ? entries[tag].phase.name() : "beyond the tracker"));
        return;
      end
      expect_true(pins.update_address == entries[tag].address,
                  $sformatf("CANCEL of tag %0d names line %h, entry holds %h", tag, pins.update_address, entries[tag].address));
      for (int lower = 0; lower < tag; lower++) begin
        if (entries[lower].phase == CANCEL_PENDING && entries[lower].since <= cycle - 2) begin
          error($sformatf("CANCEL of tag %0d ahead of waiting tag %0d", tag, lower));
          break;
        end
      end
      counts[CNT_CANCEL]++;
      entries[tag].release_due = 1;
      entries[tag].release_cycle = cycle + 1;
    endfunction

    function void check_hits(pins_t pins);
      checks++;
      if (store_hit_valid) begin
        expect_true(pins.store_hit == store_hit_expected,
                    $sformatf("l2_st_hit %0d, expected %0d", pins.store_hit, store_hit_expected));
      end else begin
        expect_true(!pins.store_hit, "l2_st_hit with no store two cycles before");
      end
      if (fill_hit_valid) begin
        if (fill_hit_expected != 2) begin
          expect_true(pins.fill_hit == fill_hit_expected[0],
                      $sformatf("l2_fill_hit %0d, expected %0d", pins.fill_hit, fill_hit_expected));
        end
      end else begin
        expect_true(!pins.fill_hit, "l2_fill_hit with no fill two cycles before");
      end
      if (snoop_result_due) begin
        expect_true(pins.snoop_result_valid && pins.snoop_result_id == snoop_result_id,
                    $sformatf("l2_snp_valid %0d id %h, expected the result of snoop %h", pins.snoop_result_valid,
                              pins.snoop_result_id, snoop_result_id));
        if (!snoop_result_either) begin
          expect_true(pins.snoop_result_hit == snoop_result_expected,
                      $sformatf("l2_snp_hit %0d for snoop %h, expected %0d", pins.snoop_result_hit, snoop_result_id,
                                snoop_result_expected));
        end
        foreach (responses[index]) begin
          if (responses[index].snoop_cycle == snoop_result_of) begin
            responses[index].result_seen = 1;
            responses[index].result_hit = pins.snoop_result_hit;
          end
        end
      end else begin
        expect_true(!pins.snoop_result_valid && !pins.snoop_result_hit, "l2_snp_valid or l2_snp_hit with no snoop two cycles before");
      end
      store_hit_valid = 0;
      fill_hit_valid = 0;
      snoop_result_due = 0;
    endfunction

    // Check credits
    // A ready level seen low voids the link's credits that the neighbor has
    // not used, and the block counts them as returned. A write-back grant's
    // flit credit is usable again two cycles later, like a returned one.
    function void check_credits(pins_t pins);
      longint nonwb;
      longint unused;
      longint free_before;
      longint held_before;
      bit allowed;
      bit expected;
      if (pins.wb_credit) grants++;
      nonwb = demote_flits + response_flits;
      checks++;
      if (nonwb + grants - grants_void_history[1] > returned_history[1]) begin
        error($sformatf("flit or grant without a credit: %0d flits and %0d grants (%0d void) against %0d credits returned",
                        nonwb, grants, grants_void_history[1], returned_history[1]));
      end

      // Rebuild the egress state in the cycle that decided these pins
      // The grant and a flit at the pins now were decided in the same cycle,
      // so neither is taken off the credits free at that decision.
      free_before = returned_history[1] + grants_void_history[1] - (grants - longint'(pins.wb_credit)) - nonwb;
      if (flit_kind inside {FLIT_DEMOTE, FLIT_RESPONSE}) free_before++;
      held_before = grants - longint'(pins.wb_credit) - grants_void_history[1] - writebacks_history[2];
      allowed = l2_ready_history[1];
      grant_wait = allowed && held_before == 0 && free_before < 2;

      // Check that grants follow the credits exactly
      // A grant needs two free flit credits and a free grant place, and it
      // must be made whenever it can.
      expected = allowed && free_before >= 2 && held_before < WB_CREDITS_MAX;
      checks++;
      if (pins.wb_credit && free_before < 2) begin
        error($sformatf("write-back grant took the last free flit credit: %0d free when it was decided", free_before));
      end else if (pins.wb_credit != expected) begin
        error($sformatf("write-back grant %0d, expected %0d: %0d flit credits free, %0d grants held, l2_ready %0d",
                        pins.wb_credit, expected, free_before, held_before, l2_ready_history[1]));
      end

      // Check that no flit passes a grant that the L2 waits for
      checks++;
      if (grant_wait && flit_kind inside {FLIT_DEMOTE, FLIT_RESPONSE}) begin
        error($sformatf("%s flit took the last free flit credit while the L2 held no grant",
                        flit_kind == FLIT_DEMOTE ? "demote" : "snoop response"));
      end
      if (grants - grants_void - writebacks_history[1] > WB_CREDITS_MAX) begin
        error($sformatf("%0d write-back credits granted and unused", grants - grants_void - writebacks_history[1]));
      end
      expect_true(pins.credit_ready, "mesh_credit_ready low while the block runs");
      if (pins.wb_credit && !l2_ready_history[1]) begin
        error("write-back credit granted although l2_ready was low two cycles before");
      end

      // Snoop credits owed leave one a cycle, two cycles after mesh_stop_ready
      // Once the count disagrees with the block it stays off until the next
      // core reset, so only the first disagreement is reported.
      if (response_left) snoop_credits_owed++;
      if (pins.snoop_credit) begin
        snoop_credits++;
      end
      expected = snoop_credits_owed > 0 && stop_ready_history[1];
      checks++;
      if (pins.snoop_credit != expected && !snoop_credit_mismatch) begin
        error($sformatf("snoop credit %0d with %0d owed and mesh_stop_ready %0d two cycles before",
                        pins.snoop_credit, snoop_credits_owed, stop_ready_history[1]));
        snoop_credit_mismatch = 1;
      end
      if (pins.snoop_credit && snoop_credits_owed > 0) snoop_credits_owed--;
      response_left = flit_kind == FLIT_RESPONSE;

      // void credits of a link whose level was low last cycle
      if (!stop_ready_history[0]) begin
        unused = snoop_credits - snoop_credits_void - snoops;
        if (unused > 0) begin
          snoop_credits_void += unused;
          snoop_credits_owed += int'(unused);
          if (debug) $display("debug model %0d: %0d snoop credits void", cycle, unused);
        end
      end
      if (!l2_ready_history[0]) begin
        unused = grants - grants_void - writebacks_taken;
        if (unused > 0) begin
          grants_void += unused;
          if (debug) $display("debug model %0d: %0d write-back credits void", cycle, unused);
        end
      end
      grants_void_history[2] = grants_void_history[1];
      grants_void_history[1] = grants_void_history[0];
      grants_void_history[0] = grants_void;

      stop_ready_history[1] = stop_ready_history[0];
      stop_ready_history[0] = pins.stop_ready;
      l2_ready_history[1] = l2_ready_history[0];
      l2_ready_history[0] = pins.l2_ready;
      if (snoop_credits_live() > SNOOP_CREDITS + response_flits) begin
        error($sformatf("%0d snoop credits for %0d responses", snoop_credits_live(), response_flits));
      end
    endfunction

    // Compare last cycle's stores, snoops and fills
    function int find_entry(bit [41:0] address);
      int found;
      found = -1;
      foreach (entries[tag]) begin
        if (entries[tag].phase != FREE && entries[tag].address == address) begin
          if (found < 0 || entries[found].maybe_free) found = tag;
        end
      end
      return found;
    endfunction

    function void cancel_entry(int tag);
      if (entries[tag].phase == STAGED) last_staged_hit = cycle;
      entries[tag].cancel_due = 1;
      entries[tag].cancel_cycle = cycle + 1;
    endfunction

    function void compare_inputs(pins_t pins);
      int tag;
      response_t response;
      phase_t phase;

      if (pins.store_valid) begin
        tag = find_entry(pins.store_address);
        phase = (tag >= 0) ? entries[tag].phase : FREE;
        compares[0][phase]++;
        store_hit_valid = 1;
        store_hit_expected = phase inside {REQ, REQ_CANCELLED, STAGED, CANCEL_PENDING};
        if (phase inside {REQ, STAGED}) cancel_entry(tag);
      end

      if (pins.fill_valid) begin
        tag = find_entry(pins.fill_address);
        phase = (tag >= 0) ? entries[tag].phase : FREE;
        compares[2][phase]++;
        fill_hit_valid = 1;
        fill_hit_expected = (phase == SENT) ? (entries[tag].maybe_free ? 2 : 1) : 0;
      end

      if (pins.snoop_valid) begin
        tag = find_entry(pins.snoop_address);
        phase = (tag >= 0) ? entries[tag].phase : FREE;
        compares[1][phase]++;
        response = '{kind: RESPONSE_MISS, default: 0};
        response.snoop_cycle = pins.cycle;
        response.address = pins.snoop_address;
        response.id = pins.snoop_id;
        response.kind = RESPONSE_MISS;
        snoop_result_due = 1;
        snoop_result_id = pins.snoop_id;
        snoop_result_of = pins.cycle;
        snoop_result_expected = phase == SENT;
        snoop_result_either = phase == SENT && entries[tag].maybe_free;
        if (phase == SENT) begin
          response.kind = entries[tag].maybe_free ? RESPONSE_EITHER : RESPONSE_HIT;
          response.tag = 5'(tag);
          response.generation = generation;
          response.dirty = entries[tag].dirty;
          response.line = entries[tag].line;
          response.poison = entries[tag].poison;
          if (!entries[tag].maybe_free) begin
            entries[tag].responses_waiting++;
            counts[CNT_SNOOP_HIT]++;
          end
        end else if (phase inside {REQ, STAGED}) begin
          cancel_entry(tag);
        end
        responses.push_back(response);
      end
    endfunction

    // Take this cycle's inputs
    function void take_inputs(pins_t pins);
      line_result_t decoded;
      int tag;

      if (pins.hint_taken) begin
        if (debug) $display("debug model %0d: hint for line %h taken", cycle, pins.hint_address);
        if (ctrl[0]) begin
          counts[CNT_HINT]++;
          hints.push_back('{address: pins.hint_address, shared: pins.hint_shared, taken: cycle});
        end else begin
          counts[CNT_DROP]++;
        end
      end

      if (pins.ack_valid) take_ack(pins.ack);

      if (pins.ingress_valid) begin
        if (!pins.ingress_header[3] || pins.ingress_header[1:0] == 2'b00) begin
          decoded = decode_line(pins.ingress_line);
          count_errors(decoded);
        end
        if (!pins.ingress_header[3]) begin
          counts[CNT_WB]++;
          writebacks_taken++;
          writebacks.push_back('{due: cycle + 3,
                                 header: with_poison(pins.ingress_header, header_poison(pins.ingress_header) | decoded.poison),
                                 line: decoded.line});
        end else begin
          tag = header_tag(pins.ingress_header);
          if (tag < ENTRIES && entries[tag].phase inside {REQ, REQ_CANCELLED} && !entries[tag].answer_due) begin
            entries[tag].answer_due = 1;
            entries[tag].answer_cycle = cycle + 3;
            entries[tag].answer_opcode = header_opcode(pins.ingress_header);
            if (pins.ingress_header[1:0] == 2'b00) begin
              entries[tag].answer_line = decoded.line;
              entries[tag].answer_poison = decoded.poison;
            end
            if (pins.ingress_header[1]) counts[CNT_ABSENT]++;
          end else begin
            prot_err[0] = 1;
          end
        end
      end

      if (pins.flit_credit) returned++;
      if (pins.snoop_valid) begin
        snoops++;
        if (snoops > snoop_credits_live()) error("the bench sent a snoop without a snoop credit");
      end
      returned_history[2] = returned_history[1];
      returned_history[1] = returned_history[0];
      returned_history[0] = returned;
      writebacks_history[2] = writebacks_history[1];
      writebacks_history[1] = writebacks_history[0];
      writebacks_history[0] = writebacks_taken;
    endfunction

    function void count_errors(line_result_t decoded);
      counts[CNT_CE] += decoded.corrected;
      counts[CNT_UE] += decoded.poisoned;
      if (decoded.corrected > 0) ce = 1;
      if (decoded.poisoned > 0) ue = 1;
      if (decoded.error_granules != 0) begin
        error_granules = decoded.error_granules;
        syndromes = decoded.syndromes;
      end
    endfunction

    // Take an acknowledgment
    function void take_ack(bit [15:0] ack);
      int tag;
      tag = ack[4:0];
      if (!generation_known) begin
        error("acknowledgment before any demote flit of this generation");
        return;
      end
      if (ack[5] != generation) begin
        counts[CNT_STALE_ACK]++;
        if (tag < ENTRIES && entries[tag].phase != FREE) stale_on_live++;
        return;
      end
      if (tag >= ENTRIES || entries[tag].phase != SENT || entries[tag].acked) begin
        prot_err[1] = 1;
        return;
      end
      entries[tag].acked = 1;
      entries[tag].ack_cycle = cycle;
      counts[CNT_DEMOTE]++;
    endfunction

    // Check that nothing waits without cause
    function void check_progress(pins_t pins);
      bit staged_ready;
      longint credits;
      if (!pins.update_valid) begin
        foreach (entries[tag]) begin
          if (entries[tag].phase == CANCEL_PENDING && entries[tag].since <= cycle - 2 && !entries[tag].release_due) begin
            error($sformatf("CANCEL of tag %0d held back with l2_upd free", tag));
            break;
          end
        end
      end

      staged_ready = 0;
      foreach (entries[tag]) begin
        if (entries[tag].phase == STAGED && entries[tag].since <= cycle - 2) staged_ready = 1;
      end
      // Leave this cycle's grant out, because a grant never takes the last
      // free credit and any credit free at its decision must carry a launch.
      credits = returned_history[2] - (grants - longint'(pins.wb_credit)) + grants_void_history[2] -
                (demote_flits + response_flits);
      if (staged_ready && !pins.flit_valid && responses.size() == 0 && last_staged_hit < cycle - 2 &&
          credits >= 1 && !grant_wait && cycle >= first_ready + 4) begin
        if (!launch_stalled) begin
          error($sformatf("a STAGED entry did not launch: %0d credits returned by %0d, %0d grants (%0d void), %0d flits",
                          returned_history[2], cycle - 2, grants, grants_void_history[2], demote_flits + response_flits));
        end
        launch_stalled = 1;
      end else begin
        launch_stalled = 0;
      end

      // Check that a snoop response with a free credit leaves
      if (responses.size() > 0 && responses[0].snoop_cycle <= cycle - 4 && !pins.flit_valid && credits >= 1 &&
          !grant_wait && cycle >= first_ready + 4) begin
        if (!response_stalled) begin
          error($sformatf("snoop response to the snoop of %0d did not leave: %0d credits returned by %0d, %0d grants (%0d void), %0d flits",
                          responses[0].snoop_cycle, returned_history[2], cycle - 2, grants, grants_void_history[2],
                          demote_flits + response_flits));
        end
        response_stalled = 1;
      end else begin
        response_stalled = 0;
      end
    endfunction

    function void take_snapshot();
      int index;
      index = int'(cycle % HISTORY);
      history[index].cycle = cycle;
      history[index].counts = counts;
      foreach (history[index].slack[counter]) history[index].slack[counter] = 0;
      history[index].slack[CNT_DUP] = held_hints();
      history[index].live_min = live_entries_certain();
      history[index].live_max = live_entries();
      history[index].held = held_hints();
      history[index].ctrl = ctrl;
      history[index].gap = gap;
      history[index].ce = ce;
      history[index].ue = ue;
      history[index].error_granules = error_granules;
      history[index].syndromes = syndromes;
      history[index].prot_err = prot_err;
      if (cycle % 64 == 0) prune_lives();
    endfunction

    // Judge a register read
    // The core cycle that serves an access is not seen, and counters lag
    // the pins by a few cycles, so the read must match some cycle of the
    // access with a margin of 8.
    function string check_read(bit [7:0] offset, bit [31:0] value, longint first, longint last);
      snapshot_t snapshot;
      bit matched;
      longint low;
      longint high;
      int counter;
      first -= 8;
      last += 8;
      if (last - first >= HISTORY) return "read window too long to judge";
      matched = 0;
      low = NEVER;
      high = 0;
      for (longint at = first; at <= last; at++) begin
        snapshot = history[int'(at % HISTORY)];
        if (snapshot.cycle != at) continue;
        case (offset)
          REG_CTRL: matched |= value == {28'd0, snapshot.ctrl};
          REG_THROTTLE: matched |= value == {24'd0, snapshot.gap};
          REG_STATUS: begin
            matched |= value[5:0] >= snapshot.live_min && value[5:0] <= snapshot.live_max &&
                       value[25:16] <= snapshot.held && value[31:26] == 0 && value[15:6] == 0;
          end
          REG_ECC_STATUS: begin
            if (value[0] == snapshot.ce && value[1] == snapshot.ue && value[31:16] == 0 && value[7:5] == 0) begin
              if (snapshot.error_granules == 0) matched |= value[15:2] == 0;
              else matched |= value[4:2] == lowest_granule(snapshot.error_granules) &&
                              value[15:8] == snapshot.syndromes[value[4:2]];
            end
          end
          REG_PROT_ERR: matched |= value == {30'd0, snapshot.prot_err};
          default: begin
            if (offset >= 8'h10 && offset <= 8'h38) begin
              counter = (offset - 8'h10) / 4;
              if (longint'(snapshot.counts[counter]) < low) low = snapshot.counts[counter];
              if (longint'(snapshot.counts[counter]) + longint'(snapshot.slack[counter]) > high) begin
                high = longint'(snapshot.counts[counter]) + longint'(snapshot.slack[counter]);
              end
            end else begin
              matched |= value == 0;
            end
          end
        endcase
      end
      if (offset >= 8'h10 && offset <= 8'h38) matched = longint'(value) >= low && longint'(value) <= high;
      if (matched) return "";
      if (offset >= 8'h10 && offset <= 8'h38) begin
        return $sformatf("read of %02h gave %h, outside %h to %h in cycles %0d to %0d", offset, value, low, high, first, last);
      end
      return $sformatf("read of %02h gave %h, not a value of cycles %0d to %0d", offset, value, first, last);
    endfunction

    function bit [2:0] lowest_granule(bit [7:0] granules);
      for (int granule = 0; granule < 8; granule++) begin
        if (granules[granule]) return 3'(granule);
      end
      return 3'd0;
    endfunction

    // Give STATUS when idle
    function bit [31:0] status_quiet();
      return {6'd0, 10'(held_hints()), 10'd0, 6'(live_entries())};
    endfunction

  endclass

endpackage
