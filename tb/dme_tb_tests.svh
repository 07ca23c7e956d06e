// Dewberry-DME bench tests

  // Feed hints

  bit feeding = 0;
  int pool_percent = 70;
  int shared_percent = 50;

  task automatic feed_fresh(int depth);
    while (feeding) begin
      if (hint_fifo.size() < depth) send_hints(depth, shared_percent);
      @(cycle_done);
    end
  endtask

  task automatic feed_mixed();
    bit [41:0] address;
    while (feeding) begin
      if (hint_fifo.size() < 4) begin
        address = (traffic_lines.size() > 0 && chance(pool_percent)) ? traffic_lines[draw_below(traffic_lines.size())]
                                                                     : new_line();
        hint_fifo.push_back('{address: address, shared: chance(shared_percent)});
      end
      @(cycle_done);
    end
  endtask

  function void make_pool(int count);
    traffic_lines.delete();
    for (int index = 0; index < count; index++) traffic_lines.push_back(42'h300_0000 + 42'(index) * 42'h40);
  endfunction

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (hint_fifo.size() > 0 || model.live_entries() > 0 || l2_requests.size() > 0 ||
           model.responses.size() > 0 || cycle < last_hint_taken + 40) begin
      @(cycle_done);
      waited++;
      if (waited > limit) begin
        fail($sformatf("still busy after %0d cycles: %0d live entries", limit, model.live_entries()));
        return;
      end
    end
    model.resolve_tail();
  endtask

  // Send a write-back
  task automatic send_write_back(input bit [41:0] address, input error_plan_t plan, output longint at);
    int waited;
    l2_state[address] = LINE_MODIFIED;
    l2_version[address] = draw();
    wb_orders.push_back('{address: address, plan: plan, earliest: cycle + 1});
    waited = 0;
    while (wb_orders.size() > 0) begin
      @(cycle_done);
      waited++;
      if (waited > 1000) begin
        fail("write-back not sent for want of a credit");
        wb_orders.delete();
        break;
      end
    end
    at = wb_sent;
    wait_until(at + 6);
  endtask

  function error_plan_t plan_of(int granule, int first, int second, int third, int count);
    error_plan_t plan;
    plan = NO_ERRORS;
    plan.count = count;
    plan.granules = '{granule, granule, granule, 0, 0, 0};
    plan.positions = '{first, second, third, 0, 0, 0};
    return plan;
  endfunction

  // Sustained workload
  task automatic test_workload();
    longint window_start;
    longint window_end;
    longint demotes_start;
    longint demotes_end;
    real per_kcycle;
    real loop_cycles;
    int entries_seen;

    note("DR-5: sustained demotes, THROTTLE.GAP 1, answers after 8 cycles, acknowledgments after 48");
    l2_latency_min = 8;
    l2_latency_max = 8;
    l2_dirty_percent = 50;
    l2_clean_percent = 50;
    ack_latency_min = 48;
    ack_latency_max = 48;
    credit_latency = 2;
    wb_percent = 50;
    store_percent = 10;
    fill_percent = 10;
    make_pool(64);
    ahb_write(REG_THROTTLE, 32'd1);
    ahb_write(REG_CTRL, 32'h1);

    feeding = 1;
    fork
      feed_fresh(16);
    join_none

    window_start = cycle + 1500;
    window_end = window_start + 12800;
    model.loop_window_start = window_start;
    model.loop_window_end = window_end;
    wait_until(window_start);
    demotes_start = model.demotes_freed;
    note("steady window starts");
    wait_until(window_end);
    demotes_end = model.demotes_freed;
    feeding = 0;
    note("steady window ends");

    per_kcycle = real'(demotes_end - demotes_start) * 1000.0 / real'(window_end - window_start);
    loop_cycles = (model.loop_count > 0) ? real'(model.loop_sum) / real'(model.loop_count) : 0.0;
    entries_seen = 0;
    foreach (model.tag_used[tag]) if (model.tag_used[tag]) entries_seen++;
    note($sformatf("%0d demotes in %0d cycles, %0d write-backs, %0d tags in use",
                   demotes_end - demotes_start, window_end - window_start, model.counts[CNT_WB], entries_seen));
    $display("FIGURE demote_per_kcycle %0.2f", per_kcycle);
    $display("FIGURE tracker_entries %0d", entries_seen);
    $display("FIGURE entry_loop_cycles %0.2f", loop_cycles);
    $display("FIGURE steady_start_ns %0.1f", real'(window_start) * 2.0 * clk_half);
    $display("FIGURE steady_end_ns %0.1f", real'(window_end) * 2.0 * clk_half);
    if (per_kcycle < 495.0) fail($sformatf("throughput %0.2f demotes per 1,000 cycles, below 495", per_kcycle));
    if (model.loop_count == 0) fail("no entry was reused in the steady window");
  endtask

  // Start background traffic
  task automatic start_traffic(int ack_min, int ack_max);
    make_pool(48);
    hint_percent = 60;
    l2_latency_min = 4;
    l2_latency_max = 20;
    l2_dirty_percent = 50;
    l2_clean_percent = 40;
    ack_latency_min = ack_min;
    ack_latency_max = ack_max;
    wb_percent = 20;
    store_percent = 5;
    fill_percent = 5;
    snoop_percent = 3;
    feeding = 1;
    fork
      feed_mixed();
    join_none
  endtask

  // Core reset in mid-traffic
  task automatic test_reset_core();
    ahb_outcome_t outcome;
    access_t served;
    bit [31:0] value;
    longint first;
    longint last;

    ahb_write(REG_CTRL, 32'h1);
    start_traffic(200, 300);
    wait_cycles(600);
    note($sformatf("%0d live entries, %0d acknowledgments outstanding", model.live_entries(), ack_queue.size()));

    // The write may end OKAY only if the core side carried it out just
    // before the reset, which then clears it.
    note("DR-6, DR-8: core reset in mid-traffic, during an AHB write");
    fork
      ahb_access(1, REG_THROTTLE, 3'd2, HTRANS_NONSEQ, 32'd3, value, outcome, first, last, served);
    join_none
    while (!ahb_in_data_phase) @(cycle_done);
    reset_junk = 1;
    first_cycle_inputs = 1;
    first_cycle_line = new_line();
    first_fill_line = new_line();
    hint_percent = 100;
    reset_request = 64;
    while (core_state == CORE_RUN) @(cycle_done);
    wait_cycles(20);

    note("DR-8: AHB accesses during the core reset");
    ahb_expect_error(0, REG_CTRL, 3'd2, "read in core reset");
    ahb_expect_error(1, REG_THROTTLE, 3'd2, "write in core reset");

    // An access in the first fclk cycle after the release may still see the
    // reset, so it ends with ERROR or with the reset value.
    note("DR-8: AHB read in the first fclk cycle after the core reset");
    while (rst_n !== 1'b1) @(negedge fclk);
    ahb_access(0, REG_THROTTLE, 3'd2, HTRANS_NONSEQ, 0, value, outcome, first, last, served);
    note($sformatf("read ended with %s", outcome.name()));
    if (served != ACCESS_DROPPED && value !== 32'd0) fail($sformatf("THROTTLE reads %h right after the core reset", value));

    while (core_state != CORE_RUN) @(cycle_done);
    ahb_expect(REG_THROTTLE, 32'd0, "THROTTLE in the first access after the core reset window");
    reset_junk = 0;
    note($sformatf("out of reset, %0d stale acknowledgments waiting", ack_queue.size()));

    ahb_write(REG_CTRL, 32'h1);
    hint_percent = 60;
    wait_cycles(500);
    if (model.stale_on_live == 0) fail("no stale acknowledgment met a tag that a new line held");
    note($sformatf("%0d stale acknowledgments, %0d of them on live tags", model.counts[CNT_STALE_ACK], model.stale_on_live));

    // The LLC has acknowledged every flit of the first generation by now, as
    // the neighbors must ensure before a second reset.
    note("DR-6: second core reset, with acknowledgments of the old generation in flight");
    wait_cycles(100);
    core_reset(50);
    ahb_write(REG_CTRL, 32'h1);
    wait_cycles(400);
    feeding = 0;
  endtask

  // Fabric reset at each point of an access
  // A write that the reset meets before its request crosses may be lost,
  // but one that the core side must already have carried out, two fclk
  // cycles or less before the undisturbed end of the access, takes effect.
  // The access right after the release window must wait for the old
  // handshake and then give current data, never the read data of the access
  // that the reset cut off.
  task automatic fabric_reset_sweep();
    ahb_outcome_t outcome;
    access_t served;
    bit [31:0] value;
    bit [31:0] previous;
    bit [31:0] written;
    bit [31:0] result;
    longint first;
    longint last;
    int length;

    note("fabric reset at each point of an access");
    ahb_write(counter_offset(CNT_CE), 32'h100);
    length = ahb_data_phase_edges;
    ahb_expect(counter_offset(CNT_CE), 32'h100, "CE_COUNT before the sweep");
    note($sformatf("an undisturbed write takes %0d fclk cycles of wait states", length));
    for (int hit = 0; hit < length; hit++) begin
      for (int low = 1; low <= 3; low += 2) begin
        for (int write = 0; write < 2; write++) begin
          previous = model.counts[CNT_CE];
          written = 32'h1000 + 32'(16 * hit + 4 * low + write);
          fork
            ahb_access(write, write ? counter_offset(CNT_CE) : REG_CTRL, 3'd2, HTRANS_NONSEQ, written, value, outcome,
                       first, last, served);
          join_none
          wait (ahb_in_data_phase);
          repeat (hit) @(negedge fclk);
          frst_n = 1'b0;
          repeat (low) @(negedge fclk);
          frst_n = 1'b1;
          while (ahb_in_data_phase) @(negedge fclk);
          @(negedge fclk);
          ahb_access(0, counter_offset(CNT_CE), 3'd2, HTRANS_NONSEQ, 0, result, outcome, first, last, served);
          if (served != ACCESS_SERVED) begin
            fail($sformatf("first access after a fabric reset at wait state %0d was not served", hit));
          end else if (write && hit >= length - 2) begin
            if (result !== written) fail($sformatf("write cut by a fabric reset at wait state %0d lost: CE_COUNT %h", hit, result));
          end else if (write) begin
            if (result !== written && result !== previous) begin
              fail($sformatf("CE_COUNT %h after a write of %h cut at wait state %0d, was %h", result, written, hit, previous));
            end
          end else if (result !== previous) begin
            fail($sformatf("first read after a fabric reset at wait state %0d gave %h, CE_COUNT is %h", hit, result, previous));
          end
          if (write) model.write_counter(CNT_CE, result);
          ahb_expect(counter_offset(CNT_CE), result, "CE_COUNT in the second access after the fabric reset");
        end
      end
    end
  endtask

  // Fabric reset just after a write's data phase begins
  // The reset falls a set time after the edge that takes the address phase,
  // also between fclk edges, and the write data change to junk once the
  // access is cut. The register must then hold the written or the old value.
  task automatic fabric_reset_after_load();
    real delays [8] = '{0.05, 1.0, 2.55, 3.5, 5.05, 6.0, 7.55, 8.5};
    ahb_outcome_t outcome;
    access_t served;
    bit [31:0] value;
    bit [31:0] previous;
    bit [31:0] written;
    bit [31:0] result;
    longint first;
    longint last;

    note("fabric reset 0 to 3 fclk cycles into a write's data phase");
    foreach (delays[index]) begin
      previous = model.counts[CNT_CE];
      written = 32'ha5c3_0000 | 32'(index);
      fork
        ahb_access(1, counter_offset(CNT_CE), 3'd2, HTRANS_NONSEQ, written, value, outcome, first, last, served);
        begin
          wait (ahb_hsel === 1'b1 && ahb_hwrite === 1'b1);
          @(posedge fclk);
          #(delays[index]);
          frst_n = 1'b0;
        end
      join
      ahb_hwdata = 32'(draw_fabric());
      repeat (3) @(negedge fclk);
      frst_n = 1'b1;
      wait_ahb_settled();
      ahb_access(0, counter_offset(CNT_CE), 3'd2, HTRANS_NONSEQ, 0, result, outcome, first, last, served);
      if (served != ACCESS_SERVED) begin
        fail($sformatf("read after a fabric reset %0.2f ns into a write was not served", delays[index]));
      end else if (result !== written && result !== previous) begin
        fail($sformatf("CE_COUNT %h after a fabric reset %0.2f ns into a write of %h, was %h", result, delays[index],
                       written, previous));
      end
      model.write_counter(CNT_CE, result);
      ahb_expect(counter_offset(CNT_CE), result, "CE_COUNT read again after the fabric reset");
    end
  endtask

  // Fabric reset in mid-traffic
  task automatic test_reset_fabric();
    ahb_outcome_t outcome;
    access_t served;
    bit [31:0] value;
    longint first;
    longint last;
    longint at;

    ahb_write(REG_CTRL, 32'h5);
    start_traffic(20, 60);
    wait_cycles(200);
    note("corrected error raises irq");
    send_write_back(new_line(), plan_of(3, 17, 0, 0, 1), at);
    wait_cycles(40);
    if (irq !== 1'b1) fail("irq low after a corrected error with CE_IRQ_EN set");

    note("DR-8: fabric reset during an AHB write");
    fork
      begin
        ahb_access(1, REG_THROTTLE, 3'd2, HTRANS_NONSEQ, 32'd5, value, outcome, first, last, served);
        if (outcome != AHB_ABORTED) fail($sformatf("write met by a fabric reset ended with %s", outcome.name()));
      end
    join_none
    model.throttle_window(8'd5);
    while (!(ahb_in_data_phase && ahb_data_phase_edges >= 2)) @(negedge fclk);
    frst_n = 1'b0;
    repeat (3) @(negedge fclk);

    note("address phase during the fabric reset is not taken");
    ahb_access(1, REG_CTRL, 3'd2, HTRANS_NONSEQ, 32'h0, value, outcome, first, last, served);
    ahb_access(0, REG_CTRL, 3'd2, HTRANS_SEQ, 32'h0, value, outcome, first, last, served);
    repeat (4) @(negedge fclk);

    // The release and the write's address phase share one fclk edge, so the
    // write is taken in the first cycle after the reset, and must have no
    // effect.
    note("DR-8: write in the first fclk cycle after the fabric reset");
    fork
      begin
        @(negedge fclk);
        frst_n = 1'b1;
      end
      ahb_access(1, REG_THROTTLE, 3'd2, HTRANS_NONSEQ, 32'd7, value, outcome, first, last, served);
    join
    ahb_access(0, REG_THROTTLE, 3'd2, HTRANS_NONSEQ, 32'h0, value, outcome, first, last, served);
    model.write_throttle(8'd5, cycle);

    note("DR-8: first access after the fabric reset window");
    ahb_expect(REG_THROTTLE, 32'd5, "THROTTLE written across the fabric reset");
    ahb_expect(REG_CTRL, 32'h5, "CTRL after accesses during the fabric reset");
    wait_cycles(40);
    if (irq !== 1'b1) fail("irq did not return after the fabric reset");
    ahb_write(REG_ECC_STATUS, 32'h3);
    wait_cycles(40);
    if (irq !== 1'b0) fail("irq high after ECC_STATUS was cleared");

    fabric_reset_sweep();
    fabric_reset_after_load();

    note("fabric reset with no access in flight");
    ahb_write(REG_THROTTLE, 32'd9);
    ahb_expect(REG_CTRL, 32'h5, "CTRL");
    @(negedge fclk);
    frst_n = 1'b0;
    repeat (10) @(negedge fclk);
    frst_n = 1'b1;
    ahb_expect(REG_THROTTLE, 32'd9, "THROTTLE in the first access after the fabric reset");
    ahb_write(REG_THROTTLE, 32'd0);
    wait_cycles(300);
    feeding = 0;
  endtask

  // Errors in write-backs and demote data
  task automatic ecc_case(input string what, input error_plan_t plan, input bit extra);
    longint at;
    wb_header_extra = extra ? make_header(4'h0, 42'h0, 5'h15, 1'b1, 4'ha, 8'h00) : '0;
    send_write_back(new_line(), plan, at);
    wb_header_extra = '0;
    check_ecc_status();
    ahb_expect(counter_offset(CNT_CE), model.counts[CNT_CE], {"CE_COUNT after ", what});
    ahb_expect(counter_offset(CNT_UE), model.counts[CNT_UE], {"UE_COUNT after ", what});
  endtask

  task automatic demote_case(input string what, input error_plan_t plan, input bit shared);
    bit [41:0] line;
    int tag;
    longint requested;
    line = new_line();
    l2_state[line] = LINE_MODIFIED;
    l2_version[line] = draw();
    answer_plan[line] = plan;
    request_log.delete(line);
    hint_fifo.push_back('{address: line, shared: shared});
    wait_request(line, tag, requested);
    wait_idle(400);
    check_ecc_status();
    ahb_expect(counter_offset(CNT_CE), model.counts[CNT_CE], {"CE_COUNT after ", what});
    ahb_expect(counter_offset(CNT_UE), model.counts[CNT_UE], {"UE_COUNT after ", what});
  endtask

  task automatic test_ecc();
    error_plan_t plan;
    int waited;
    bit [41:0] line;
    int tag;
    longint requested;
    longint flit;

    quiet_environment();
    ahb_write(REG_CTRL, 32'h7);

    note("write-backs");
    ecc_case("a clean write-back", NO_ERRORS, 0);
    ecc_case("data bit d0", plan_of(0, 3, 0, 0, 1), 0);
    ecc_case("data bit d63", plan_of(7, 71, 0, 0, 1), 1);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      ecc_case($sformatf("check bit c%0d", bit_index), plan_of(2, 1 << bit_index, 0, 0, 1), 0);
    end
    ecc_case("check bit c7", plan_of(5, 0, 0, 0, 1), 0);
    ahb_write(REG_ECC_STATUS, 32'h1);
    ecc_case("a double error", plan_of(1, 5, 9, 0, 2), 0);
    ecc_case("a double error with c7", plan_of(4, 0, 17, 0, 2), 1);
    ecc_case("a triple error with syndrome 73", plan_of(6, 64, 8, 1, 3), 0);
    ahb_write(REG_ECC_STATUS, 32'h2);
    plan = NO_ERRORS;
    plan.count = 3;
    plan.granules = '{3, 6, 6, 0, 0, 0};
    plan.positions = '{40, 3, 6, 0, 0, 0};
    ecc_case("errors in two granules", plan, 0);
    plan = NO_ERRORS;
    plan.poison_in = 8'h81;
    ecc_case("incoming poison", plan, 1);
    plan = plan_of(2, 10, 12, 0, 2);
    plan.poison_in = 8'h10;
    ecc_case("incoming poison and a double error", plan, 0);
    ahb_write(REG_ECC_STATUS, 32'h3);
    check_ecc_status();

    // Queue the write-backs together, since each needs only a credit and the
    // model checks every corrected line on the east pins.
    note("single errors at every position of every granule");
    for (int granule = 0; granule < 8; granule++) begin
      for (int position = 0; position < 72; position++) begin
        wb_orders.push_back('{address: new_line(), plan: plan_of(granule, position, 0, 0, 1), earliest: cycle});
      end
    end
    waited = 0;
    while (wb_orders.size() > 0 && waited < 4000) begin
      @(cycle_done);
      waited++;
    end
    if (wb_orders.size() > 0) fail($sformatf("%0d write-backs of the error sweep not sent", wb_orders.size()));
    wait_cycles(8);
    check_ecc_status();
    ahb_expect(counter_offset(CNT_CE), model.counts[CNT_CE], "CE_COUNT after the error sweep");
    ahb_write(REG_ECC_STATUS, 32'h3);

    note("demote data");
    demote_case("a clean dirty answer", NO_ERRORS, 0);
    demote_case("a data error in a dirty answer", plan_of(1, 33, 0, 0, 1), 0);
    demote_case("a check-bit error in a dirty answer", plan_of(7, 16, 0, 0, 1), 1);
    demote_case("c7 in a dirty answer", plan_of(0, 0, 0, 0, 1), 0);
    demote_case("a double error in a dirty answer", plan_of(5, 6, 70, 0, 2), 1);
    demote_case("a triple error in a dirty answer", plan_of(3, 64, 8, 1, 3), 0);
    plan = NO_ERRORS;
    plan.count = 4;
    plan.granules = '{0, 2, 2, 7, 0, 0};
    plan.positions = '{9, 11, 13, 0, 0, 0};
    demote_case("errors in three granules of a dirty answer", plan, 1);

    note("snoop response carries poison");
    line = new_line();
    l2_state[line] = LINE_MODIFIED;
    l2_version[line] = draw();
    answer_plan[line] = plan_of(4, 20, 21, 0, 2);
    request_log.delete(line);
    hint_fifo.push_back('{address: line, shared: 0});
    wait_request(line, tag, requested);
    ack_held[tag] = 1;
    wait_flit(tag, requested, flit);
    snoop_at[cycle + 1] = line;
    wait_cycles(12);
    ack_held[tag] = 0;
    wait_idle(400);

    note("clean and absent answers carry no decoded line");
    for (int index = 0; index < 4; index++) begin
      line = new_line();
      l2_state[line] = (index % 2 == 0) ? LINE_EXCLUSIVE : LINE_INVALID;
      hint_fifo.push_back('{address: line, shared: index[1]});
    end
    wait_idle(400);
    check_ecc_status();
    ahb_write(REG_ECC_STATUS, 32'h3);
    check_ecc_status();
  endtask

  // Hold every flit credit back
  // Grants stop at the last free credit, and while the L2 holds no grant a
  // flit waits for one, so the L2 link is taken down while a snoop response
  // spends that credit.
  task automatic use_up_credits();
    int waited;
    credit_hold = 1;
    wb_percent = 100;
    waited = 0;
    while (model.mesh_credits_free() > 1 || l2_wb_credits > 0 || model.writebacks.size() > 0) begin
      @(cycle_done);
      waited++;
      if (waited > 400) begin
        fail("credits were not used up");
        break;
      end
    end
    wb_percent = 0;
    if (model.mesh_credits_free() > 0) begin
      l2_link_down = 1;
      wait_cycles(3);
      spend_last_credit();
      l2_link_down = 0;
      l2_ready_at = cycle;
    end
    wait_cycles(8);
    if (model.mesh_credits_free() != 0) fail($sformatf("%0d flit credits left free", model.mesh_credits_free()));
  endtask

  // Spend one free flit credit on the response to a snoop of an idle line
  task automatic spend_last_credit();
    int responses;
    int waited;
    waited = 0;
    while (snoop_credits_held == 0 && waited < 100) begin
      @(cycle_done);
      waited++;
    end
    responses = response_log.size();
    snoop_at[cycle + 1] = new_line();
    wait_response(responses + 1);
  endtask

  // Return credits one at a time until a response leaves
  task automatic release_until_response(int count);
    int waited;
    waited = 0;
    while (response_log.size() < count) begin
      credit_release[cycle + 1] = 1;
      wait_cycles(4);
      waited++;
      if (waited > 20) begin
        fail($sformatf("snoop response %0d never left", count));
        return;
      end
    end
  endtask

  task automatic wait_response(int count);
    int waited;
    waited = 0;
    while (response_log.size() < count) begin
      @(cycle_done);
      waited++;
      if (waited > 100) begin
        fail($sformatf("snoop response %0d never left", count));
        return;
      end
    end
  endtask

  // Races at the launch and against the answer
  function void schedule_probe(int kind, longint at, bit [41:0] line);
    case (kind)
      0: store_at[at] = line;
      1: snoop_at[at] = line;
      default: fill_at[at] = line;
    endcase
  endfunction

  task automatic launch_race(int kind, int offset);
    bit [41:0] line;
    int tag;
    longint requested;
    longint answered;
    line = new_line();
    demote_held(line, LINE_MODIFIED, 1'b0, tag, requested);
    answered = requested + 3;
    answer_at(line, answered);
    schedule_probe(kind, answered + offset, line);
    if (offset == 2 && kind == 0) fill_at[answered + 2] = line;
    wait_until(answered + 10);
    case (offset)
      2, 3: begin
        expect_event(flit_log[tag] < answered, $sformatf("entry launched although a %s at R+%0d hit it",
                                                          kind ? "snoop" : "store", offset));
        if (kind == 0) expect_event(logged(store_hit_log, answered + offset + 2), "store in the launch race did not hit");
      end
      default: begin
        expect_event(flit_log[tag] == answered + 5, "entry did not launch at R+4");
        if (kind == 0) expect_event(!logged(store_hit_log, answered + 6), "store after the launch hit");
      end
    endcase
    wait_idle(400);
  endtask

  // Store or snoop around the first cycle that can pick a staged entry
  // The entry is STAGED from R+3, so R+3 is its earliest pick and R+4 its
  // launch. A probe up to R+3 must cancel it, and one from R+4 on must find
  // it SENT.
  task automatic pick_race(input int kind, input int offset, input bit shared);
    bit [41:0] line;
    int tag;
    int answers;
    int waited;
    longint requested;
    longint answered;
    longint probe;
    bit cancels;
    bit committed;
    bit cancelled;
    bit launched;
    bit hit;
    string what;
    snoop_answer_t answer;

    line = new_line();
    demote_held(line, LINE_MODIFIED, shared, tag, requested);
    answered = requested + 3;
    answer_at(line, answered);
    probe = answered + 3 + offset;
    cancels = probe <= answered + 3;
    answers = snoop_answers.size();
    schedule_probe(kind, probe, line);
    wait_until(probe + 12);

    what = $sformatf("%s %0d cycles from the first pick of tag %0d", kind ? "snoop" : "store", offset, tag);
    committed = commits_of.exists(line);
    cancelled = cancel_log[tag] > requested;
    launched = flit_log[tag] > requested;
    expect_event(!(cancelled && (launched || committed)), $sformatf("%s: cancelled entry launched or got COMMIT", what));
    expect_event(!committed || commits_of[line] == 1, $sformatf("%s: %0d COMMITs", what, committed ? commits_of[line] : 0));
    expect_event(!launched || demote_flits_of[line] == 1, $sformatf("%s: %0d demote flits", what, demote_flits_of[line]));
    expect_event(launched == committed, $sformatf("%s: flit %0d without COMMIT %0d", what, launched, committed));
    if (cancels) begin
      expect_event(cancelled && !launched, $sformatf("%s: entry not cancelled, or launched", what));
    end else begin
      expect_event(flit_log[tag] == answered + 5 && !cancelled, $sformatf("%s: entry did not launch at R+4", what));
    end

    if (kind == 0) begin
      hit = logged(store_hit_log, probe + 2);
      expect_event(!(hit && committed), $sformatf("%s: l2_st_hit and a COMMIT of the line", what));
      expect_event(hit == cancels, $sformatf("%s: l2_st_hit %0d", what, hit));
    end else begin
      waited = 0;
      while (snoop_answers.size() == answers && waited < 40) begin
        @(cycle_done);
        waited++;
      end
      if (snoop_answers.size() == answers) begin
        fail($sformatf("%s: no response", what));
      end else begin
        answer = snoop_answers[answers];
        expect_event(answer.address == line, $sformatf("%s: response for line %h", what, answer.address));
        expect_event(answer.block_hit == !cancels, $sformatf("%s: l2_snp_hit %0d", what, answer.block_hit));
        expect_event(int'(answer.l2_data) + int'(answer.block_data) == 1,
                     $sformatf("%s: data from the L2 %0d and from the block %0d", what, answer.l2_data, answer.block_data));
      end
    end
    wait_idle(400);
  endtask

  // CANCEL from an idle update port
  // Flit credits are held, so the STAGED entries cannot launch and l2_upd
  // stays idle. An entry hit in cycle c is CANCEL_PENDING from c+2 and sends
  // CANCEL in c+3. A second entry hit in the same cycle follows in c+4.
  task automatic idle_port_cancels();
    bit [41:0] lines [3];
    int tags [3];
    longint requested;
    longint probe;
    int waited;

    wait_idle(400);
    use_up_credits();
    foreach (lines[index]) begin
      lines[index] = new_line();
      l2_state[lines[index]] = index == 1 ? LINE_EXCLUSIVE : LINE_MODIFIED;
      request_log.delete(lines[index]);
      hint_fifo.push_back('{address: lines[index], shared: index == 1});
    end
    foreach (lines[index]) begin
      wait_request(lines[index], tags[index], requested);
      expect_event(tags[index] == index, $sformatf("line %0d of an idle tracker took tag %0d", index, tags[index]));
    end

    // wait for STAGED entries and a long idle spell on l2_upd
    waited = 0;
    while (model.phase_of(tags[0]) != STAGED || model.phase_of(tags[1]) != STAGED ||
           model.phase_of(tags[2]) != STAGED || cycle < last_update + 32) begin
      @(cycle_done);
      waited++;
      if (waited > 400) begin
        fail("entries not STAGED with l2_upd idle");
        break;
      end
    end

    probe = cycle + 2;
    store_at[probe] = lines[0];
    wait_until(probe + 8);
    expect_event(logged(store_hit_log, probe + 2), "store on the STAGED tag 0 did not hit");
    expect_event(cancel_log[tags[0]] == probe + 3 && cancel_line_log[tags[0]] == lines[0],
                 $sformatf("CANCEL of tag 0 line %h in %0d for a store in %0d, expected line %h in %0d",
                           cancel_line_log[tags[0]], cancel_log[tags[0]], probe, lines[0], probe + 3));
    expect_event(last_update == probe + 3, $sformatf("l2_upd valid in %0d after the CANCEL of tag 0", last_update));

    wait_until(last_update + 32);
    probe = cycle + 2;
    snoop_at[probe] = lines[1];
    store_at[probe] = lines[2];
    wait_until(probe + 8);
    expect_event(cancel_log[tags[1]] == probe + 3 && cancel_line_log[tags[1]] == lines[1],
                 $sformatf("CANCEL of tag 1 line %h in %0d for a snoop in %0d, expected line %h in %0d",
                           cancel_line_log[tags[1]], cancel_log[tags[1]], probe, lines[1], probe + 3));
    expect_event(cancel_log[tags[2]] == probe + 4 && cancel_line_log[tags[2]] == lines[2],
                 $sformatf("CANCEL of tag 2 line %h in %0d for a store in %0d, expected line %h in %0d",
                           cancel_line_log[tags[2]], cancel_log[tags[2]], probe, lines[2], probe + 4));
    expect_event(last_update == probe + 4, $sformatf("l2_upd valid in %0d after the CANCEL of tag 2", last_update));

    credit_hold = 0;
    wait_idle(400);
  endtask

  task automatic test_races();
    bit [41:0] lines [3];
    int tags [3];
    longint requests [3];
    longint launch;
    bit [41:0] line;
    bit [41:0] other;
    int tag;
    int other_tag;
    longint requested;
    longint answered;
    longint flit;
    int responses;
    int unsigned demotes;
    int first_request;
    int waited;

    quiet_environment();
    ahb_write(REG_CTRL, 32'h1);

    note("probes of a line with no entry");
    line = new_line();
    store_at[cycle + 2] = line;
    snoop_at[cycle + 3] = line;
    fill_at[cycle + 2] = line;
    wait_cycles(10);

    note("DR-1: store and snoop in S1, in S0 and after the launch cycle");
    for (int kind = 0; kind < 2; kind++) begin
      for (int offset = 2; offset <= 4; offset++) launch_race(kind, offset);
    end

    // Stores at offsets -3 to 2, then snoops at -3 to 4 to each target.
    note("stores and snoops around the first pick of a staged entry");
    for (int index = 0; index < 22; index++) begin
      if (index == 6) note("snoops around the first pick, with the L2 looking up each on l2_snp");
      pick_race(index >= 6, index < 6 ? index - 3 : (index - 6) % 8 - 3, index >= 14);
    end

    note("DR-10: store hit, snoop hit and launch in one cycle");
    foreach (lines[index]) lines[index] = new_line();
    demote_held(lines[0], LINE_MODIFIED, 1'b0, tags[0], requests[0]);
    demote_held(lines[1], LINE_EXCLUSIVE, 1'b1, tags[1], requests[1]);
    demote_held(lines[2], LINE_MODIFIED, 1'b0, tags[2], requests[2]);
    launch = requests[2] + 6;
    answer_at(lines[0], launch - 4);
    answer_at(lines[1], launch - 3);
    store_at[launch - 1] = lines[1];
    snoop_at[launch - 1] = lines[2];
    answer_at(lines[2], launch + 2);
    wait_until(launch + 16);
    expect_event(flit_log[tags[0]] == launch + 1, "the third entry did not launch beside the two hits");
    expect_event(logged(store_hit_log, launch + 1), "the store beside the launch did not hit");
    expect_event(cancel_log[tags[1]] >= launch + 2, "no CANCEL for the store's entry");
    expect_event(cancel_log[tags[2]] >= launch + 5, "no CANCEL after the answer for the snoop's entry");
    wait_idle(400);

    note("DR-3: snoop hit on a clean SENT entry whose slot held a dirty line");
    line = new_line();
    l2_state[line] = LINE_MODIFIED;
    request_log.delete(line);
    hint_fifo.push_back('{address: line, shared: 0});
    wait_request(line, tag, requested);
    wait_idle(400);
    other = new_line();
    l2_state[other] = LINE_EXCLUSIVE;
    request_log.delete(other);
    hint_fifo.push_back('{address: other, shared: 0});
    wait_request(other, other_tag, requested);
    expect_event(other_tag == tag, "the clean line did not reuse the dirty line's tag");
    ack_held[other_tag] = 1;
    wait_flit(other_tag, requested, flit);
    fill_at[cycle + 1] = other;
    store_at[cycle + 1] = other;
    snoop_at[cycle + 1] = other;
    wait_cycles(12);
    ack_held[other_tag] = 0;
    wait_idle(400);

    note("DR-3: snoop response held back by credits across the acknowledgment");
    line = new_line();
    l2_state[line] = LINE_MODIFIED;
    request_log.delete(line);
    hint_fifo.push_back('{address: line, shared: 1});
    wait_request(line, tag, requested);
    ack_held[tag] = 1;
    wait_flit(tag, requested, flit);
    use_up_credits();
    snoop_at[cycle + 1] = line;
    wait_cycles(4);
    ack_held[tag] = 0;
    wait_cycles(12);
    expect_event(model.phase_of(tag) == SENT, "entry freed while its snoop response waited");
    other = new_line();
    l2_state[other] = LINE_EXCLUSIVE;
    request_log.delete(other);
    hint_fifo.push_back('{address: other, shared: 0});
    wait_request(other, other_tag, requested);
    expect_event(other_tag != tag, "tag reused while its snoop response waited");
    wait_cycles(20);
    credit_hold = 0;
    wait_flit(other_tag, requested, flit);
    expect_event(response_log.size() > 0 && response_log[response_log.size() - 1] < flit,
                 "the launch went ahead of the waiting snoop response");
    wait_idle(600);

    // One credit lets the first response out, the acknowledgment follows,
    // and a dirty line asks for an entry while the second response waits.
    // Had the entry freed, the new line would take its tag and overwrite
    // its staging slot before the second response reads it.
    note("F1: two snoop hits on one SENT entry, acknowledged between their responses");
    line = new_line();
    l2_state[line] = LINE_MODIFIED;
    l2_version[line] = draw();
    request_log.delete(line);
    hint_fifo.push_back('{address: line, shared: 0});
    wait_request(line, tag, requested);
    ack_held[tag] = 1;
    wait_flit(tag, requested, flit);
    use_up_credits();
    responses = response_log.size();
    snoop_at[cycle + 1] = line;
    snoop_at[cycle + 2] = line;
    wait_cycles(8);
    release_until_response(responses + 1);
    demotes = model.counts[CNT_DEMOTE];
    ack_held[tag] = 0;
    while (model.counts[CNT_DEMOTE] == demotes) @(cycle_done);
    wait_cycles(4);
    other = new_line();
    l2_state[other] = LINE_MODIFIED;
    l2_version[other] = draw();
    request_log.delete(other);
    hint_fifo.push_back('{address: other, shared: 0});
    wait_request(other, other_tag, requested);
    expect_event(other_tag != tag, "tag reused between two snoop responses of its entry");
    wait_cycles(12);
    ahb_expect(counter_offset(CNT_DEMOTE), model.counts[CNT_DEMOTE], "DEMOTE_COUNT with a snoop response waiting");
    ahb_expect(REG_STATUS, 32'd2, "STATUS with a snoop response waiting");
    expect_event(response_log.size() == responses + 1, "second snoop response left with no credit returned");
    release_until_response(responses + 2);
    credit_hold = 0;
    wait_idle(600);

    note("DR-4: store right after the request, with a slow answer");
    for (int variant = 0; variant < 2; variant++) begin
      line = new_line();
      demote_held(line, LINE_MODIFIED, 1'b0, tag, requested);
      store_at[requested + 1 + variant] = line;
      fill_at[requested + 1] = line;
      store_at[requested + 6] = line;
      snoop_at[requested + 6] = line;
      fill_at[requested + 6] = line;
      answered = requested + 40;
      answer_at(line, answered);
      store_at[answered + 2] = line;
      snoop_at[answered + 2] = line;
      fill_at[answered + 2] = line;
      wait_until(answered + 12);
      expect_event(logged(store_hit_log, requested + 3 + variant), "store after the request did not hit");
      expect_event(cancel_log[tag] >= answered + 3, "CANCEL missing, or ahead of the answer");
      expect_event(flit_log[tag] < requested, "cancelled entry launched");
      wait_idle(400);
    end

    note("DR-4: snoop cancels an entry whose answer is absent");
    line = new_line();
    demote_held(line, LINE_INVALID, 1'b0, tag, requested);
    snoop_at[requested + 1] = line;
    answered = requested + 30;
    answer_at(line, answered);
    wait_until(answered + 10);
    expect_event(cancel_log[tag] < requested, $sformatf("CANCEL of tag %0d in %0d for an absent answer to the request of %0d",
                                                       tag, cancel_log[tag], requested));
    wait_idle(400);

    note("DR-4: snoop cancels an entry in REQ");
    line = new_line();
    demote_held(line, LINE_EXCLUSIVE, 1'b1, tag, requested);
    snoop_at[requested + 1] = line;
    answered = requested + 25;
    answer_at(line, answered);
    wait_until(answered + 10);
    expect_event(cancel_log[tag] >= answered + 3, "CANCEL after a snoop in REQ missing, or early");
    wait_idle(400);

    note("CANCEL from an idle update port, tags 0 to 2");
    idle_port_cancels();

    // Every tag is cancelled once in REQ and once in STAGED, and the CANCELs
    // leave lowest tag first.
    note("stores cancel every tag, in REQ and in STAGED");
    for (int staged = 0; staged < 2; staged++) begin
      if (staged) hold_credits();
      else l2_hold_new = 1;
      first_request = request_cycles.size();
      send_hints(ENTRIES, 50);
      waited = 0;
      while (request_cycles.size() < first_request + ENTRIES && waited < 400) begin
        @(cycle_done);
        waited++;
      end
      if (request_cycles.size() < first_request + ENTRIES) fail("the tracker did not fill for the cancel sweep");
      wait_cycles(12);
      for (int index = 0; index < ENTRIES; index++) store_at[cycle + 1 + index] = line_of_tag[index];
      wait_cycles(ENTRIES + 4);
      l2_hold_new = 0;
      answer_all_soon();
      credit_hold = 0;
      wait_idle(600);
      for (int index = 1; index < ENTRIES; index++) begin
        expect_event(cancel_log[index] > cancel_log[index - 1], $sformatf("CANCEL of tag %0d before tag %0d", index, index - 1));
      end
    end

    for (int kind = 0; kind < 3; kind++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        if (model.compares[kind][phase] == 0) begin
          fail($sformatf("no %s compared against %s", kind == 0 ? "store" : kind == 1 ? "snoop" : "fill",
                         phase_t'(phase)));
        end
      end
    end
    if (model.launch_races == 0) fail("no launch beside a hit on another entry");
  endtask

  // Duplicates, repeated hints and intake settings
  function int requests_for(bit [41:0] address);
    return requests_of.exists(address) ? requests_of[address] : 0;
  endfunction

  function int flits_for(bit [41:0] address);
    return demote_flits_of.exists(address) ? demote_flits_of[address] : 0;
  endfunction

  task automatic check_spacing(int gap, int count);
    int start;
    int waited;
    start = request_cycles.size() + 1;
    waited = 0;
    while (request_cycles.size() < start + count) begin
      @(cycle_done);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("too few requests with THROTTLE.GAP %0d", gap));
        return;
      end
    end
    for (int index = start + 1; index < start + count; index++) begin
      if (request_cycles[index] - request_cycles[index - 1] != gap + 1) begin
        fail($sformatf("requests %0d cycles apart with a backlog and THROTTLE.GAP %0d",
                       request_cycles[index] - request_cycles[index - 1], gap));
        return;
      end
    end
  endtask

  // Absent answers end the L2's mark
  // The L2 model fails any COMMIT or CANCEL for a request it answered
  // absent, and a second request for a line it still marks.
  task automatic absent_marks();
    bit [41:0] line;
    bit [41:0] set_lines [$];
    int tag;
    int absent;
    longint requested;
    longint answered;

    note("absent answer for a line held shared, with target shared");
    line = new_line();
    absent = absent_answers;
    demote_held(line, LINE_SHARED, 1'b1, tag, requested);
    answered = requested + 4;
    answer_at(line, answered);
    wait_until(answered + 30);
    expect_event(absent_answers == absent + 1, "the L2 did not answer the shared line absent");
    expect_event(!l2_pending.exists(line), "demote-pending mark left after the absent answer");
    expect_event(cancel_log[tag] < requested && flit_log[tag] < requested && !commits_of.exists(line),
                 "update or flit after an absent answer");
    expect_event(model.phase_of(tag) == FREE, $sformatf("tag %0d not free after its absent answer", tag));

    note("store cancels an entry in REQ, then an absent answer");
    line = new_line();
    absent = absent_answers;
    demote_held(line, LINE_SHARED, 1'b1, tag, requested);
    answer_code[line] = IN_ANS_ABSENT;
    store_at[requested + 1] = line;
    answered = requested + 20;
    answer_at(line, answered);
    wait_until(answered + 30);
    expect_event(logged(store_hit_log, requested + 3), "store to the entry in REQ did not hit");
    expect_event(absent_answers == absent + 1, "the L2 did not answer absent");
    expect_event(cancel_log[tag] < requested, $sformatf("CANCEL of tag %0d after an absent answer", tag));
    expect_event(!l2_pending.exists(line), "demote-pending mark left after the absent answer");
    expect_event(model.phase_of(tag) == FREE, $sformatf("tag %0d not free after its absent answer", tag));
    wait_idle(400);

    // Every line of one set is hinted twice, the second time after the first
    // answer, so a mark left behind shows up as a second request for it.
    note("hints fill one L2 set, twice");
    absent = absent_answers;
    for (int index = 0; index < 2 * ENTRIES; index++) begin
      line = 42'h500_0000 + 42'(index) * 42'h1_0000;
      set_lines.push_back(line);
      l2_state[line] = (index % 4 == 0) ? LINE_MODIFIED : LINE_SHARED;
      l2_version[line] = draw();
    end
    for (int round = 0; round < 2; round++) begin
      foreach (set_lines[index]) begin
        if (round == 1 && index % 4 == 0) l2_state[set_lines[index]] = LINE_SHARED;
        hint_fifo.push_back('{address: set_lines[index], shared: 1});
      end
      wait_idle(3000);
    end
    foreach (set_lines[index]) begin
      expect_event(requests_of.exists(set_lines[index]) && requests_of[set_lines[index]] == 2,
                   $sformatf("line %h of the set requested %0d times, expected 2", set_lines[index],
                             requests_of.exists(set_lines[index]) ? requests_of[set_lines[index]] : 0));
      expect_event(!l2_pending.exists(set_lines[index]), $sformatf("line %h of the set still marked", set_lines[index]));
    end
    expect_event(absent_answers - absent == 3 * ENTRIES / 2 + 2 * ENTRIES,
                 $sformatf("%0d absent answers for the set, expected %0d", absent_answers - absent,
                           3 * ENTRIES / 2 + 2 * ENTRIES));
  endtask

  task automatic test_hints();
    bit [7:0] gap_values [4] = '{8'd1, 8'd2, 8'd3, 8'd6};
    bit [3:0] codes [5] = '{4'hC, 4'hD, 4'hB, 4'hE, 4'hF};
    bit [41:0] lines [4];
    int duplicates;
    int absent;
    int drops;
    int tag;
    longint requested;
    longint flit;
    longint at;

    quiet_environment();
    l2_latency_min = 4;
    l2_latency_max = 10;
    ack_latency_min = 16;
    ack_latency_max = 30;
    ahb_write(REG_CTRL, 32'h1);

    note("duplicates back to back");
    duplicates = model.counts[CNT_DUP];
    for (int index = 0; index < 3; index++) lines[index] = new_line();
    hint_fifo.push_back('{address: lines[0], shared: 0});
    hint_fifo.push_back('{address: lines[0], shared: 0});
    hint_fifo.push_back('{address: lines[0], shared: 0});
    hint_fifo.push_back('{address: lines[1], shared: 1});
    hint_fifo.push_back('{address: lines[1], shared: 1});
    hint_fifo.push_back('{address: lines[2], shared: 0});
    wait_idle(600);
    if (model.counts[CNT_DUP] - duplicates != 3) fail($sformatf("%0d duplicates dropped, expected 3", model.counts[CNT_DUP] - duplicates));
    for (int index = 0; index < 3; index++) begin
      if (requests_for(lines[index]) != 1) fail($sformatf("line %h requested %0d times", lines[index], requests_for(lines[index])));
    end

    note("duplicates behind a head that THROTTLE.GAP holds back");
    foreach (gap_values[gap]) begin
      ahb_write(REG_THROTTLE, gap_values[gap]);
      duplicates = model.counts[CNT_DUP];
      for (int index = 0; index < 4; index++) begin
        lines[index] = new_line();
        hint_fifo.push_back('{address: lines[index], shared: 0});
        hint_fifo.push_back('{address: lines[index], shared: 0});
        if (index % 2 == 1) hint_fifo.push_back('{address: lines[index], shared: 0});
      end
      wait_idle(600);
      ahb_expect(counter_offset(CNT_DUP), model.counts[CNT_DUP], $sformatf("DUP_COUNT with THROTTLE.GAP %0d", gap_values[gap]));
      if (model.counts[CNT_DUP] - duplicates != 6) begin
        fail($sformatf("%0d duplicates dropped with THROTTLE.GAP %0d, expected 6", model.counts[CNT_DUP] - duplicates, gap_values[gap]));
      end
    end
    ahb_write(REG_THROTTLE, 0);

    note("DR-2: repeated hints far apart");
    absent = model.counts[CNT_ABSENT];
    lines[0] = new_line();
    lines[1] = new_line();
    l2_state[lines[0]] = LINE_EXCLUSIVE;
    l2_state[lines[1]] = LINE_EXCLUSIVE;
    hint_fifo.push_back('{address: lines[0], shared: 0});
    hint_fifo.push_back('{address: lines[1], shared: 1});
    send_hints(100, 50);
    hint_fifo.push_back('{address: lines[0], shared: 0});
    hint_fifo.push_back('{address: lines[1], shared: 1});
    wait_idle(2000);
    for (int index = 0; index < 2; index++) begin
      if (requests_for(lines[index]) != 2) fail($sformatf("line %h requested %0d times, expected 2", lines[index], requests_for(lines[index])));
      if (flits_for(lines[index]) != 1) fail($sformatf("line %h sent %0d notices, expected 1", lines[index], flits_for(lines[index])));
    end
    if (model.counts[CNT_ABSENT] - absent < 2) fail("repeated hints were not answered absent");

    // The L2 sends only the four listed opcodes, but the block decodes bit 3
    // and bits 1:0 alone, so the spare codes are tried too.
    note("spare answer and write-back opcodes");
    absent = model.counts[CNT_ABSENT];
    foreach (codes[index]) begin
      lines[0] = new_line();
      l2_state[lines[0]] = (codes[index][1:0] == 2'b00) ? LINE_MODIFIED :
                           (codes[index][1:0] == 2'b01) ? LINE_EXCLUSIVE : LINE_INVALID;
      l2_version[lines[0]] = draw();
      answer_code[lines[0]] = codes[index];
      hint_fifo.push_back('{address: lines[0], shared: index[0]});
      wait_idle(400);
      if (flits_for(lines[0]) != (codes[index][1] ? 0 : 1)) begin
        fail($sformatf("answer %h for line %h gave %0d demote flits", codes[index], lines[0], flits_for(lines[0])));
      end
    end
    if (model.counts[CNT_ABSENT] - absent != 3) fail($sformatf("%0d absent answers counted, expected 3", model.counts[CNT_ABSENT] - absent));
    for (int code = 1; code < 8; code += 3) begin
      wb_header_extra = 64'(code);
      send_write_back(new_line(), NO_ERRORS, at);
    end
    wb_header_extra = '0;

    note("repeated hint while the first entry is live");
    lines[2] = new_line();
    l2_state[lines[2]] = LINE_MODIFIED;
    request_log.delete(lines[2]);
    hint_fifo.push_back('{address: lines[2], shared: 0});
    wait_request(lines[2], tag, requested);
    ack_held[tag] = 1;
    send_hints(50, 50);
    hint_fifo.push_back('{address: lines[2], shared: 0});
    wait_cycles(200);
    ack_held[tag] = 0;
    wait_idle(600);
    if (requests_for(lines[2]) != 1) fail("a hint for a live line was allocated");

    note("DR-2: hint after a write-back of its line");
    lines[3] = new_line();
    send_write_back(lines[3], NO_ERRORS, at);
    hint_fifo.push_back('{address: lines[3], shared: 0});
    wait_idle(400);
    if (requests_for(lines[3]) != 1 || flits_for(lines[3]) != 0) fail("hint after a write-back was not answered absent");

    note("duplicate hints around the cycle that frees the entry");
    for (int offset = 0; offset < 8; offset++) begin
      lines[0] = new_line();
      l2_state[lines[0]] = LINE_EXCLUSIVE;
      request_log.delete(lines[0]);
      hint_fifo.push_back('{address: lines[0], shared: 1});
      wait_request(lines[0], tag, requested);
      wait_flit(tag, requested, flit);
      wait_until(flit + 8 + offset);
      hint_fifo.push_back('{address: lines[0], shared: 1});
      wait_idle(400);
    end

    note("DEMOTE_EN cleared and set under traffic");
    ack_latency_min = 60;
    ack_latency_max = 90;
    ahb_write(REG_THROTTLE, 32'd20);
    send_hints(40, 50);
    wait_cycles(120);
    drops = model.counts[CNT_DROP];
    ahb_write(REG_CTRL, 32'h0);
    send_hints(20, 50);
    while (hint_fifo.size() > 0) @(cycle_done);
    if (model.counts[CNT_DROP] - drops != 20) fail($sformatf("%0d hints dropped with DEMOTE_EN 0, expected 20", model.counts[CNT_DROP] - drops));
    ahb_write(REG_CTRL, 32'h1);
    send_hints(20, 50);
    wait_idle(4000);

    note("THROTTLE.GAP changed under traffic");
    l2_latency_min = 3;
    l2_latency_max = 3;
    ack_latency_min = 4;
    ack_latency_max = 6;
    ahb_write(REG_THROTTLE, 32'd200);
    send_hints(120, 50);
    while (hint_fifo.size() > 0) @(cycle_done);
    wait_cycles(20);
    ahb_write(REG_THROTTLE, 32'd0);
    check_spacing(0, 12);
    ahb_write(REG_THROTTLE, 32'd3);
    check_spacing(3, 8);
    ahb_write(REG_THROTTLE, 32'd1);
    check_spacing(1, 8);
    ahb_write(REG_THROTTLE, 32'd0);
    wait_idle(4000);

    absent_marks();
  endtask

  // Check the snoop responses for a line since a given record
  // Every one that carries data must carry the line's own data.
  function void check_response_lines(int first, bit [41:0] line, line_t expected, string what);
    for (int index = first; index < response_records.size(); index++) begin
      if (header_address(response_records[index].header) != line) continue;
      if (header_opcode(response_records[index].header) == OUT_SNP_DATA) begin
        expect_event(response_records[index].line == expected,
                     $sformatf("%s: SNP_DATA in %0d does not carry the line of %h", what, response_records[index].at, line));
      end
    end
  endfunction

  // Demote a dirty line and hold its acknowledgment once it is SENT
  task automatic sent_dirty(input bit [41:0] line, output int tag, output line_t expected);
    longint requested;
    longint flit;
    l2_state[line] = LINE_MODIFIED;
    l2_version[line] = draw();
    expected = encode_line(line_data(line, l2_version[line]));
    request_log.delete(line);
    hint_fifo.push_back('{address: line, shared: 0});
    wait_request(line, tag, requested);
    ack_held[tag] = 1;
    wait_flit(tag, requested, flit);
  endtask

  // Acknowledgment against a snoop in S0
  // A snoop presented in cycle c is in S0 in c+1. An acknowledgment in K
  // frees the entry in K+2, so the snoop hits while K is S0-1 or later.
  task automatic ack_against_snoop(int offset);
    bit [41:0] line;
    int tag;
    int records;
    longint snooped;
    line_t expected;
    string what;
    line = new_line();
    sent_dirty(line, tag, expected);
    wait_cycles(4);
    records = response_records.size();
    snooped = cycle + 3;
    snoop_at[snooped] = line;
    present_ack_at(tag, snooped + 1 + offset);
    ack_held[tag] = 0;
    wait_until(snooped + 20);
    what = $sformatf("acknowledgment %0d cycles from S0 of a snoop", offset);
    expect_event(response_records.size() == records + 1, $sformatf("%s: %0d responses", what, response_records.size() - records));
    if (response_records.size() == records + 1) begin
      expect_event(header_address(response_records[records].header) == line, $sformatf("%s: response for another line", what));
      expect_event((header_opcode(response_records[records].header) == OUT_SNP_DATA) == (offset >= -1),
                   $sformatf("%s: response %h", what, header_opcode(response_records[records].header)));
    end
    check_response_lines(records, line, expected, what);
    expect_event(model.phase_of(tag) == FREE, $sformatf("%s: tag %0d not freed", what, tag));
    wait_idle(400);
  endtask

  // Two snoop hits wait for credits across the acknowledgment
  // A hint that comes while they wait must get another tag, and one after
  // they have left gets the freed tag, with both responses carrying the
  // first line.
  task automatic snoops_before_reuse();
    bit [41:0] line;
    bit [41:0] waiting;
    bit [41:0] later;
    int tag;
    int other;
    int records;
    int responses;
    longint requested;
    line_t expected;
    line = new_line();
    sent_dirty(line, tag, expected);
    use_up_credits();
    records = response_records.size();
    responses = response_log.size();
    snoop_at[cycle + 1] = line;
    snoop_at[cycle + 2] = line;
    wait_cycles(6);
    ack_held[tag] = 0;
    while (!model.entries[tag].acked) @(cycle_done);
    wait_cycles(4);
    expect_event(model.phase_of(tag) == SENT, "entry freed with two snoop responses waiting");
    waiting = new_line();
    l2_state[waiting] = LINE_MODIFIED;
    request_log.delete(waiting);
    hint_fifo.push_back('{address: waiting, shared: 0});
    wait_request(waiting, other, requested);
    expect_event(other != tag, $sformatf("tag %0d reused with two snoop responses waiting", tag));
    wait_cycles(10);
    credit_hold = 0;
    wait_response(responses + 2);
    wait_cycles(6);
    later = new_line();
    l2_state[later] = LINE_MODIFIED;
    request_log.delete(later);
    hint_fifo.push_back('{address: later, shared: 0});
    wait_request(later, other, requested);
    expect_event(other == tag, $sformatf("line %h took tag %0d, not the freed tag %0d", later, other, tag));
    expect_event(response_log.size() == responses + 2 && response_log[responses + 1] < requested,
                 "the tag was reallocated before both snoop responses had left");
    check_response_lines(records, line, expected, "two snoops across the acknowledgment");
    for (int index = records; index < response_records.size(); index++) begin
      expect_event(header_address(response_records[index].header) == line &&
                   header_opcode(response_records[index].header) == OUT_SNP_DATA,
                   $sformatf("response %h for line %h, expected SNP_DATA of %h", header_opcode(response_records[index].header),
                             header_address(response_records[index].header), line));
    end
    wait_idle(400);
  endtask

  // Neighbors leave the core reset in other cycles than the block
  // The mesh stop returns its credits once it has seen mesh_credit_ready.
  // With further returns held, all of them must carry flits or grants.
  task automatic staggered_release(input int stop_offset, input int l2_offset, input string what);
    int waited;
    int first_request;
    longint used;
    wait_idle(1000);
    note($sformatf("core reset with %s", what));
    stop_release_offset = stop_offset;
    l2_release_offset = l2_offset;
    core_reset(50);
    stop_release_offset = 0;
    l2_release_offset = 0;
    waited = 0;
    while ((!stop_saw_ready || !l2_running || initial_returns_left > 0 || cycle < l2_ready_at + 12) && waited < 200) begin
      @(cycle_done);
      waited++;
    end
    expect_event(stop_saw_ready && initial_returns_left == 0, $sformatf("%s: the mesh stop did not return its credits", what));
    expect_event(snoop_credits_held == SNOOP_CREDITS, $sformatf("%s: %0d snoop credits", what, snoop_credits_held));
    expect_event(l2_wb_credits == WB_CREDITS_MAX, $sformatf("%s: %0d write-back credits", what, l2_wb_credits));
    ahb_write(REG_CTRL, 32'h1);

    // hold the answers, then stage the lines one a cycle
    credit_hold = 1;
    l2_hold_new = 1;
    first_request = request_cycles.size();
    for (int index = 0; index < MESH_CREDITS + 2; index++) begin
      fresh_line++;
      l2_state[fresh_line] = LINE_MODIFIED;
      hint_fifo.push_back('{address: fresh_line, shared: 0});
    end
    waited = 0;
    while (request_cycles.size() < first_request + MESH_CREDITS + 2 && waited < 200) begin
      @(cycle_done);
      waited++;
    end
    l2_hold_new = 0;
    answer_all_soon();
    wait_cycles(MESH_CREDITS + 20);
    used = model.demote_flits + model.response_flits + model.grants;
    expect_event(used == MESH_CREDITS, $sformatf("%s: %0d of %0d flit credits used", what, used, MESH_CREDITS));
    expect_event(model.demote_flits == MESH_CREDITS - WB_CREDITS_MAX,
                 $sformatf("%s: %0d demote flits", what, model.demote_flits));
    for (int index = demote_log.size() - int'(model.demote_flits) + 1; index < demote_log.size(); index++) begin
      if (demote_log[index] != demote_log[index - 1] + 1) begin
        fail($sformatf("%s: demote flits not back to back, %0d then %0d", what, demote_log[index - 1], demote_log[index]));
        break;
      end
    end

    // let the write-backs use their grants
    for (int index = 0; index < WB_CREDITS_MAX; index++) begin
      wb_orders.push_back('{address: new_line(), plan: NO_ERRORS, earliest: cycle});
    end
    wait_cycles(12);
    expect_event(wb_orders.size() == 0 && l2_wb_credits == 0, $sformatf("%s: write-backs not sent", what));
    credit_hold = 0;
    wait_idle(1000);
    wait_cycles(20);
    expect_event(l2_wb_credits == WB_CREDITS_MAX, $sformatf("%s: %0d write-back credits after the flits", what,
                                                             l2_wb_credits));
  endtask

  // Credits, a full queue and a full tracker
  task automatic test_credits();
    int stop_offsets [5] = '{-8, 0, 7, -3, 0};
    int l2_offsets [5] = '{0, -8, 9, 6, 0};
    string release_orders [5] = '{"the mesh stop released 8 cycles ahead", "the L2 released 8 cycles ahead",
                                  "the block released ahead of both", "the mesh stop ahead and the L2 behind",
                                  "all released together"};
    longint returns [4];
    bit [31:0] value;
    ahb_outcome_t outcome;
    access_t served;
    longint first;
    longint last;
    int sent;
    int waited;

    quiet_environment();

    note("credits withheld after a core reset");
    initial_credit_hold = 1;
    core_reset(50);
    initial_credit_hold = 0;
    ahb_write(REG_CTRL, 32'h1);
    for (int index = 0; index < 4; index++) begin
      fresh_line++;
      l2_state[fresh_line] = LINE_MODIFIED;
      hint_fifo.push_back('{address: fresh_line, shared: 0});
    end
    sent = demote_log.size();
    wait_cycles(80);
    if (model.grants != 0 || demote_log.size() != sent) fail("grant or flit without a credit");

    note("credits returned one at a time");
    returns[0] = cycle + 2;
    if (debug) $display("debug: credits return at %0d", returns[0]);
    for (int index = 1; index < 4; index++) returns[index] = returns[index - 1] + 10;
    foreach (returns[index]) credit_release[returns[index]] = 1;
    wait_until(returns[3] + 6);
    if (model.grants != 1) fail($sformatf("%0d write-back grants from four single credits, expected 1", model.grants));
    if (!logged(grant_log, returns[1] + 2)) fail("second credit did not make a grant two cycles later");
    if (logged(demote_log, returns[0] + 2)) fail("first credit carried a flit while the L2 held no grant");
    for (int index = 1; index < 4; index++) begin
      if (!logged(demote_log, returns[index] + 2)) fail($sformatf("credit %0d did not carry a flit two cycles later", index + 1));
    end
    credit_hold = 0;
    wait_idle(400);

    note("credits returned late");
    credit_latency = 40;
    wb_percent = 30;
    send_hints(60, 50);
    wait_idle(6000);
    wb_percent = 0;
    credit_latency = 2;

    note("queue full and every entry busy");
    l2_hold_new = 1;
    l2_dirty_percent = 0;
    l2_clean_percent = 100;
    send_hints(ENTRIES + QUEUE_PLACES + 16, 50);
    waited = 0;
    sent = 0;
    while (sent < 20) begin
      @(cycle_done);
      sent = lsu_hint_ready ? 0 : sent + 1;
      waited++;
      if (waited > 2000) begin
        fail("lsu_hint_ready never fell with the queue full");
        break;
      end
    end
    ahb_access(0, REG_STATUS, 3'd2, HTRANS_NONSEQ, 0, value, outcome, first, last, served);
    if (value[5:0] != ENTRIES) fail($sformatf("STATUS shows %0d live entries, expected 32", value[5:0]));
    if (value[25:16] < QUEUE_PLACES - 2 || value[25:16] > QUEUE_PLACES) begin
      fail($sformatf("STATUS shows %0d hints with lsu_hint_ready low", value[25:16]));
    end
    note($sformatf("queue full at %0d hints, %0d taken", value[25:16], hints_taken));
    l2_hold_new = 0;
    answer_all_soon();
    wait_idle(6000);

    note("every entry SENT with acknowledgments held");
    l2_dirty_percent = 50;
    l2_clean_percent = 50;
    foreach (ack_held[tag]) ack_held[tag] = 1;
    send_hints(ENTRIES + 48, 50);
    waited = 0;
    while (model.live_entries() < ENTRIES || model.held_hints() < 48 || l2_requests.size() > 0 ||
           cycle < last_hint_taken + 20) begin
      @(cycle_done);
      waited++;
      if (waited > 2000) begin
        fail("tracker did not fill");
        break;
      end
    end
    wait_cycles(20);
    ahb_expect(REG_STATUS, {6'd0, 10'd48, 10'd0, 6'(ENTRIES)}, "STATUS with every entry SENT");

    note("F1 on tags 16 to 31, and reuse of tags 0 to 15 beside their responses");
    hold_credits();
    for (int tag = ENTRIES / 2; tag < ENTRIES; tag++) snoops_across_ack(tag, tag - ENTRIES / 2);
    settle_sent();

    note("F1 on tags 0 to 15, and reuse of tags 16 to 31 beside their responses");
    send_hints(ENTRIES / 2, 50);
    hold_credits();
    for (int tag = 0; tag < ENTRIES / 2; tag++) snoops_across_ack(tag, tag + ENTRIES / 2);
    credit_hold = 0;
    release_acks();
    wait_idle(2000);

    note("acknowledgment around S0 of a snoop to the entry");
    for (int offset = -3; offset <= 1; offset++) ack_against_snoop(offset);

    note("two snoops wait for credits across the acknowledgment, then the tag is reused");
    snoops_before_reuse();

    for (int index = 0; index < 5; index++) begin
      staggered_release(stop_offsets[index], l2_offsets[index], release_orders[index]);
    end
  endtask

  // Hold every credit back, but for one write-back grant
  // Two returned credits give one grant, and a snoop response spends the
  // credit that the grant leaves free.
  task automatic hold_credits();
    int waited;
    longint last_release;
    use_up_credits();
    last_release = cycle + 5;
    credit_release[cycle + 1] = 1;
    credit_release[last_release] = 1;
    waited = 0;
    while (l2_wb_credits < 1 || cycle < last_release + 4) begin
      @(cycle_done);
      waited++;
      if (waited > 100) begin
        fail("write-back grant not made from returned credits");
        return;
      end
    end
    expect_event(l2_wb_credits == 1 && model.mesh_credits_free() == 1,
                 $sformatf("%0d grants and %0d free flit credits from two returned credits, expected 1 and 1",
                           l2_wb_credits, model.mesh_credits_free()));
    spend_last_credit();
  endtask

  // Launch every STAGED entry, keeping acknowledgments held
  task automatic settle_sent();
    int waited;
    credit_hold = 0;
    waited = 0;
    while (model.live_entries() < ENTRIES || l2_requests.size() > 0 || unsent_entries() > 0) begin
      @(cycle_done);
      waited++;
      if (waited > 2000) begin
        fail("entries did not reach SENT");
        return;
      end
    end
  endtask

  function int unsent_entries();
    int count;
    count = 0;
    for (int tag = 0; tag < ENTRIES; tag++) if (model.phase_of(tag) != SENT) count++;
    return count;
  endfunction

  // Two snoop hits on one SENT entry, acknowledged between their responses
  // With every entry busy and hints waiting, a tag freed before its second
  // response has read staging is taken by a hint at once. The other tag is
  // acknowledged while that response waits for its credit, and must be
  // taken exactly three cycles later, because the waiting response holds
  // only its own entry.
  task automatic snoops_across_ack(input int tag, input int other);
    int responses;
    longint credit_at;
    longint ack_at;
    longint acked_at;
    responses = response_log.size();
    snoop_at[cycle + 1] = line_of_tag[tag];
    snoop_at[cycle + 2] = line_of_tag[tag];
    wait_cycles(8);
    release_until_response(responses + 1);

    ack_held[tag] = 0;
    while (!model.entries[tag].acked) @(cycle_done);
    ack_held[tag] = 1;
    acked_at = cycle;
    wait_cycles(4);
    expect_event(!tag_requested_since(tag, acked_at), $sformatf("tag %0d reused between its two snoop responses", tag));

    credit_at = cycle + 5;
    credit_release[credit_at] = 1;
    ack_at = credit_at - 3 + tag % 4;
    present_ack_at(other, ack_at);
    wait_until(ack_at + 4);
    expect_event(request_tag_at.exists(ack_at + 3) && request_tag_at[ack_at + 3] == other,
                 $sformatf("tag %0d, acknowledged in %0d with a hint waiting, not requested in %0d", other, ack_at,
                           ack_at + 3));
    wait_response(responses + 2);
    if (response_log.size() > responses + 1) begin
      expect_event(response_log[responses + 1] >= ack_at + 2,
                   $sformatf("snoop response of tag %0d left in %0d, before the acknowledgment of tag %0d in %0d was taken",
                             tag, response_log[responses + 1], other, ack_at));
    end
  endtask

  function bit tag_requested_since(int tag, longint since);
    foreach (request_tag_at[at]) if (at >= since && request_tag_at[at] == tag) return 1;
    return 0;
  endfunction

  // Move the held acknowledgment of a tag to a given cycle
  function void present_ack_at(int tag, longint at);
    foreach (ack_queue[index]) begin
      if (ack_queue[index].ack[4:0] == 5'(tag)) begin
        ack_extra[at] = ack_queue[index].ack;
        ack_queue.delete(index);
        return;
      end
    end
    fail($sformatf("no acknowledgment of tag %0d waits", tag));
  endfunction

  // Flit credit floor
  // The mesh stop returns two flit credits and the L2 keeps every grant.
  // A grant may not take the last free credit, so the demote and a later
  // snoop response must still leave.
  task automatic test_credit_floor();
    bit [41:0] line;
    bit [41:0] other;
    int requests;
    int responses;
    int waited;
    longint answer_at;
    longint snoop_sent;
    longint flit_at;
    longint commit_at;
    longint result_at;
    longint response_at;
    longint snoop_credit_at;
    bit result_hit;
    bit [3:0] flit_opcode;
    bit [3:0] response_opcode;

    quiet_environment();
    wait_idle(1000);
    note("core reset with two flit credits at the mesh stop");
    mesh_stop_credits = 2;
    core_reset(50);
    wait_cycles(20);
    expect_event(initial_returns_left == 0, "the mesh stop did not return its two credits");
    expect_event(l2_wb_credits == 1, $sformatf("%0d write-back grants from two flit credits, expected 1", l2_wb_credits));

    // demote one dirty line, answered eight cycles after its request
    l2_latency_min = 8;
    l2_latency_max = 8;
    ahb_write(REG_CTRL, 32'h1);
    line = new_line();
    l2_state[line] = LINE_MODIFIED;
    other = new_line();
    requests = request_cycles.size();
    hint_fifo.push_back('{address: line, shared: 0});
    waited = 0;
    while (request_cycles.size() == requests && waited < 100) begin
      @(cycle_done);
      waited++;
    end
    if (request_cycles.size() == requests) begin
      fail("the hint sent no request");
      return;
    end
    answer_at = request_cycles[requests] + 8;

    // snoop another line about 40 cycles after the answer
    responses = response_log.size();
    flit_at = -1;
    commit_at = -1;
    result_at = -1;
    response_at = -1;
    snoop_credit_at = -1;
    snoop_sent = answer_at + 40;
    snoop_at[snoop_sent] = other;

    // watch the pins until well past the snoop
    while (cycle < snoop_sent + 200) begin
      @(cycle_done);
      if (pins.flit_valid && model.flit_kind == FLIT_DEMOTE && flit_at < 0) begin
        flit_at = cycle;
        flit_opcode = header_opcode(pins.flit_header);
      end
      if (pins.update_valid && pins.update_address == line && commit_at < 0) commit_at = cycle;
      if (pins.snoop_result_valid && result_at < 0) begin
        result_at = cycle;
        result_hit = pins.snoop_result_hit;
      end
      if (pins.flit_valid && model.flit_kind == FLIT_RESPONSE && response_at < 0) begin
        response_at = cycle;
        response_opcode = header_opcode(pins.flit_header);
      end
      if (pins.snoop_credit && response_at >= 0 && snoop_credit_at < 0) snoop_credit_at = cycle;
    end

    // check the demote
    if (flit_at < 0) begin
      fail($sformatf("the STAGED entry never launched, answer in %0d", answer_at));
    end else begin
      expect_event(flit_at == answer_at + 5 && flit_opcode == OUT_WT_INV,
                   $sformatf("write-through %h in %0d, expected WT_INV in %0d", flit_opcode, flit_at, answer_at + 5));
      expect_event(commit_at == flit_at, $sformatf("COMMIT in %0d, flit in %0d", commit_at, flit_at));
    end

    // check the snoop
    expect_event(result_at == snoop_sent + 2 && !result_hit,
                 $sformatf("l2_snp result in %0d with hit %0d, snoop in %0d", result_at, result_hit, snoop_sent));
    if (response_at < 0) begin
      fail($sformatf("no response left for the snoop of %0d", snoop_sent));
    end else begin
      expect_event(response_at == snoop_sent + 4 && response_opcode == OUT_SNP_MISS,
                   $sformatf("response %h in %0d, expected SNP_MISS in %0d", response_opcode, response_at, snoop_sent + 4));
      expect_event(snoop_credit_at == response_at + 1,
                   $sformatf("snoop credit back in %0d, response in %0d", snoop_credit_at, response_at));
    end
    expect_event(snoop_credits_held == SNOOP_CREDITS,
                 $sformatf("the mesh stop holds %0d of %0d snoop credits", snoop_credits_held, SNOOP_CREDITS));
    expect_event(l2_wb_credits == 1, $sformatf("the L2 holds %0d grants, expected 1", l2_wb_credits));
    note($sformatf("write-through in %0d, snoop in %0d, SNP_MISS in %0d", flit_at, snoop_sent, response_at));

    // spend the held grants, then restore the mesh stop's credits
    wb_orders.push_back('{address: new_line(), plan: NO_ERRORS, earliest: cycle});
    wb_orders.push_back('{address: new_line(), plan: NO_ERRORS, earliest: cycle});
    wait_cycles(60);
    expect_event(wb_orders.size() == 0, "write-backs not sent with two flit credits");
    wait_idle(1000);
    mesh_stop_credits = MESH_CREDITS;
    core_reset(50);
    quiet_environment();
  endtask

  // Write-back rate
  // The L2 sends a write-back in each cycle in which it holds a grant, and
  // the mesh stop returns each flit credit one to three cycles after its flit.
  task automatic test_wb_rate();
    int window = 3500;
    longint passed;
    longint start;
    real rate;

    quiet_environment();
    wait_idle(1000);
    credit_latency = 1;
    credit_latency_max = 3;
    core_reset(50);
    wb_percent = 100;
    wait_cycles(50);

    // count the write-backs that leave on the mesh
    passed = 0;
    start = cycle;
    while (cycle < start + window) begin
      @(cycle_done);
      if (model.flit_kind == FLIT_WRITEBACK) passed++;
    end
    rate = real'(passed) / real'(window);
    note($sformatf("%0d write-backs in %0d cycles, %0.3f a cycle", passed, window, rate));
    if (rate < 0.95) fail($sformatf("write-back rate %0.3f a cycle, expected at least 0.95", rate));

    wb_percent = 0;
    wait_idle(1000);
    quiet_environment();
  endtask

  // Grants against a stream of snoop responses
  // The mesh stop returns two flit credits, each 3 cycles after its flit, and
  // snoops of idle lines keep SNP_MISS responses waiting. Once the L2 has
  // used its grant, flits wait until both credits are back, so a grant is
  // made at most 9 cycles after the last one (wb sent 1 cycle after the
  // grant, captured in I0 2 cycles later, flit 1 cycle after that, credit
  // back in 3 and usable in 2).
  task automatic test_grant_starve();
    int window = 3000;
    int gap_bound = 9;
    longint start;
    longint last_grant;
    longint gap_most;
    int grants;
    int passed;
    int snoops;
    int responses;
    int waited;
    int grant_floor;
    real grant_rate;
    real wb_rate;

    quiet_environment();
    wait_idle(1000);
    note("core reset with two flit credits, each back 3 cycles after its flit");
    mesh_stop_credits = 2;
    credit_latency = 3;
    core_reset(50);
    wb_percent = 100;
    wait_cycles(50);

    // snoop idle lines every two cycles while the L2 sends write-backs
    start = cycle;
    last_grant = -1;
    gap_most = 0;
    grants = 0;
    passed = 0;
    snoops = 0;
    responses = response_log.size();
    while (cycle < start + window) begin
      @(cycle_done);
      if (snoop_credits_held > 0 && snoop_at.size() == 0 && last_snoop_sent <= cycle - 1) begin
        snoop_at[cycle + 1] = new_line();
        snoops++;
      end
      if (pins.wb_credit) begin
        if (last_grant >= 0 && cycle - last_grant > gap_most) gap_most = cycle - last_grant;
        last_grant = cycle;
        grants++;
      end
      if (model.flit_kind == FLIT_WRITEBACK) passed++;
      if (cycle % 1000 == 0) note($sformatf("%0d grants, %0d write-backs and %0d snoops by cycle %0d", grants, passed,
                                            snoops, cycle));
    end
    wb_percent = 0;

    // report the rates
    grant_rate = real'(grants) / real'(window);
    wb_rate = real'(passed) / real'(window);
    note($sformatf("%0d grants (%0.3f a cycle) and %0d write-backs (%0.3f a cycle) in %0d cycles, longest gap %0d",
                   grants, grant_rate, passed, wb_rate, window, gap_most));
    note($sformatf("%0d snoops and %0d snoop responses in the window", snoops, response_log.size() - responses));

    // check the grant rate
    grant_floor = window / gap_bound - 1;
    if (grants < grant_floor) fail($sformatf("%0d grants in %0d cycles, expected at least %0d", grants, window, grant_floor));
    if (passed < grant_floor - WB_CREDITS_MAX) begin
      fail($sformatf("%0d write-backs in %0d cycles, expected at least %0d", passed, window, grant_floor - WB_CREDITS_MAX));
    end
    if (last_grant < 0 || gap_most > gap_bound || last_grant < start + window - gap_bound) begin
      fail($sformatf("grants up to %0d cycles apart, the last in %0d, expected at most %0d apart", gap_most, last_grant,
                     gap_bound));
    end

    // check that every snoop was answered
    waited = 0;
    while (response_log.size() < responses + snoops && waited < 200) begin
      @(cycle_done);
      waited++;
    end
    expect_event(response_log.size() == responses + snoops,
                 $sformatf("%0d snoop responses to %0d snoops", response_log.size() - responses, snoops));
    wait_cycles(10);
    expect_event(snoop_credits_held == SNOOP_CREDITS,
                 $sformatf("the mesh stop holds %0d of %0d snoop credits", snoop_credits_held, SNOOP_CREDITS));

    wait_idle(1000);
    mesh_stop_credits = MESH_CREDITS;
    credit_latency = 2;
    core_reset(50);
    quiet_environment();
  endtask

  // Registers
  task automatic idle_transfer(input bit [1:0] trans, input bit select);
    ahb_bus.get(1);
    @(negedge fclk);
    ahb_hsel = select;
    ahb_htrans = trans;
    ahb_haddr = REG_CTRL;
    ahb_hwrite = 1'b1;
    @(negedge fclk);
    ahb_hsel = 1'b0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwdata = 32'h0;
    ahb_hwrite = 1'b0;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) fail($sformatf("transfer %0d with select %0d was not a zero-wait OKAY", trans, select));
    ahb_bus.put(1);
  endtask

  // Make two transfers back to back, and check the value each reads or writes
  task automatic pair_checked(input bit first_write, input bit [7:0] first_offset, input bit [31:0] first_value,
                              input bit second_write, input bit [7:0] second_offset, input bit [31:0] second_value);
    bit [31:0] values [2];
    ahb_outcome_t outcomes [2];
    access_t served [2];
    wait_ahb_settled();
    ahb_pair(first_write, first_offset, first_value, second_write, second_offset, second_value, values, outcomes, served);
    if (served[0] == ACCESS_SERVED && first_write) apply_write(first_offset, first_value, cycle);
    if (served[0] == ACCESS_SERVED && !first_write && values[0] !== first_value) begin
      fail($sformatf("first of two reads of %02h gave %h, expected %h", first_offset, values[0], first_value));
    end
    if (served[1] == ACCESS_SERVED && second_write) apply_write(second_offset, second_value, cycle);
    if (served[1] == ACCESS_SERVED && !second_write && values[1] !== second_value) begin
      fail($sformatf("read of %02h right after another access gave %h, expected %h", second_offset, values[1],
                     second_value));
    end
    if (first_write) ahb_expect(first_offset, first_value, "first of two writes");
    if (second_write) ahb_expect(second_offset, second_value, "second of two writes");
  endtask

  task automatic test_registers();
    bit [31:0] controls [6] = '{32'hf, 32'h2, 32'h4, 32'h8, 32'h7, 32'h0};
    bit [31:0] gaps [4] = '{32'ha5, 32'h5a, 32'hff, 32'h0};
    bit [2:0] sizes [3] = '{3'd0, 3'd1, 3'd3};
    bit [31:0] value;
    ahb_outcome_t outcome;
    access_t served;
    longint first;
    longint last;
    longint at;
    bit [41:0] line;
    int tag;
    longint requested;
    longint flit;

    quiet_environment();

    note("reset values");
    ahb_expect(REG_CTRL, 0, "CTRL at reset");
    ahb_expect(REG_THROTTLE, 0, "THROTTLE at reset");
    ahb_expect(REG_STATUS, 0, "STATUS at reset");
    ahb_expect(REG_ECC_STATUS, 0, "ECC_STATUS at reset");
    for (int index = 0; index < COUNTERS; index++) ahb_expect(counter_offset(index), 0, {counter_name(index), " at reset"});
    ahb_expect(REG_PROT_ERR, 0, "PROT_ERR at reset");
    ahb_expect(8'h40, 0, "offset 40");
    ahb_expect(8'h80, 0, "offset 80");
    ahb_expect(8'hfc, 0, "offset fc");

    note("read and write");
    foreach (controls[index]) begin
      ahb_write(REG_CTRL, controls[index]);
      ahb_expect(REG_CTRL, controls[index], "CTRL");
    end
    foreach (gaps[index]) begin
      ahb_write(REG_THROTTLE, gaps[index]);
      ahb_expect(REG_THROTTLE, gaps[index], "THROTTLE");
    end
    ahb_write(REG_CTRL, 32'hffff_fff0);
    ahb_expect(REG_CTRL, 32'h0, "CTRL after a write of its unlisted bits");
    ahb_write(REG_CTRL, 32'hffff_ffff);
    ahb_expect(REG_CTRL, 32'hf, "CTRL after a write of ones");
    ahb_write(REG_CTRL, 0);
    ahb_write(REG_THROTTLE, 32'hffff_ffff);
    ahb_expect(REG_THROTTLE, 32'hff, "THROTTLE after a write of ones");
    ahb_write(REG_THROTTLE, 0);
    ahb_access(1, REG_STATUS, 3'd2, HTRANS_NONSEQ, 32'hffff_ffff, value, outcome, first, last, served);
    ahb_expect(REG_STATUS, 0, "STATUS after a write");
    ahb_access(1, 8'h40, 3'd2, HTRANS_NONSEQ, 32'hffff_ffff, value, outcome, first, last, served);
    ahb_expect(8'h40, 0, "offset 40 after a write");
    ahb_write(REG_ECC_STATUS, 32'hffff_ffff);
    ahb_expect(REG_ECC_STATUS, 0, "ECC_STATUS after a write of ones");
    ahb_write(REG_PROT_ERR, 32'hffff_ffff);
    ahb_expect(REG_PROT_ERR, 0, "PROT_ERR after a write of ones");
    for (int index = 0; index < COUNTERS; index++) begin
      value = 32'h1000_0000 * (index + 1) + 32'h0101 * index;
      ahb_write(counter_offset(index), value);
      ahb_expect(counter_offset(index), value, counter_name(index));
    end
    for (int index = 0; index < COUNTERS; index++) ahb_write(counter_offset(index), 0);

    note("transfers back to back");
    pair_checked(1, REG_THROTTLE, 32'h5a, 0, REG_THROTTLE, 32'h5a);
    pair_checked(0, REG_THROTTLE, 32'h5a, 1, REG_CTRL, 32'h6);
    pair_checked(1, REG_THROTTLE, 32'h0, 0, REG_CTRL, 32'h6);
    pair_checked(0, counter_offset(CNT_CE), 32'h0, 0, REG_PROT_ERR, 32'h0);
    ahb_write(REG_CTRL, 0);

    note("transfers of the wrong size");
    ahb_write(REG_THROTTLE, 32'h33);
    foreach (sizes[index]) begin
      ahb_expect_error(0, REG_THROTTLE, sizes[index], $sformatf("read of size %0d", sizes[index]));
      ahb_expect_error(1, REG_THROTTLE, sizes[index], $sformatf("write of size %0d", sizes[index]));
    end
    ahb_expect(REG_THROTTLE, 32'h33, "THROTTLE after writes of the wrong size");
    ahb_write(REG_THROTTLE, 0);

    note("IDLE, BUSY and unselected transfers");
    idle_transfer(HTRANS_IDLE, 1);
    idle_transfer(HTRANS_BUSY, 1);
    idle_transfer(HTRANS_NONSEQ, 0);
    ahb_expect(REG_CTRL, 0, "CTRL after IDLE and unselected writes");

    note("counters wrap");
    ahb_write(REG_CTRL, 32'h1);
    ahb_write(counter_offset(CNT_DEMOTE), 32'hffff_fffe);
    ahb_write(counter_offset(CNT_HINT), 32'hffff_ffff);
    send_hints(3, 0);
    wait_idle(400);
    ahb_expect(counter_offset(CNT_DEMOTE), model.counts[CNT_DEMOTE], "DEMOTE_COUNT after wrapping");
    ahb_expect(counter_offset(CNT_HINT), 32'd2, "HINT_COUNT after wrapping");

    note("ECC_STATUS and irq");
    ahb_write(REG_CTRL, 32'h5);
    send_write_back(new_line(), plan_of(6, 12, 0, 0, 1), at);
    wait_cycles(40);
    if (irq !== 1'b1) fail("irq low after a corrected error");
    ahb_write(REG_CTRL, 32'h3);
    send_write_back(new_line(), plan_of(1, 12, 13, 0, 2), at);
    check_ecc_status();
    ahb_write(REG_ECC_STATUS, 32'h1);
    check_ecc_status();
    wait_cycles(40);
    if (irq !== 1'b1) fail("irq low with UE and UE_IRQ_EN");
    ahb_write(REG_CTRL, 32'h1);
    wait_cycles(40);
    if (irq !== 1'b0) fail("irq high with both enables clear");
    ahb_write(REG_ECC_STATUS, 32'h0);
    check_ecc_status();
    ahb_write(REG_ECC_STATUS, 32'h2);
    check_ecc_status();

    note("protocol errors and stale acknowledgments");
    at = cycle + 2;
    rogue_answer[at] = make_header(IN_ANS_CLEAN, new_line(), 5'd31, 1'b0, 4'h0, 8'h00);
    wait_until(at + 8);
    ahb_expect(REG_PROT_ERR, 32'h1, "PROT_ERR after an answer for a free tag");
    line = new_line();
    l2_state[line] = LINE_MODIFIED;
    request_log.delete(line);
    hint_fifo.push_back('{address: line, shared: 0});
    wait_request(line, tag, requested);
    ack_held[tag] = 1;
    wait_flit(tag, requested, flit);
    ack_extra[cycle + 2] = {10'd0, ~model.generation, 5'(tag)};
    ack_extra[cycle + 3] = {10'd0, model.generation, 5'd30};
    wait_cycles(10);
    if (model.phase_of(tag) != SENT) fail("a stale acknowledgment freed an entry");
    ahb_expect(REG_PROT_ERR, 32'h3, "PROT_ERR after an acknowledgment for a free tag");
    ahb_expect(counter_offset(CNT_STALE_ACK), 32'd1, "STALE_ACK_COUNT");
    ack_held[tag] = 0;
    wait_idle(400);
    ahb_write(REG_PROT_ERR, 32'h1);
    ahb_expect(REG_PROT_ERR, 32'h2, "PROT_ERR after clearing ANSWER");
    ahb_write(REG_PROT_ERR, 32'h2);
    ahb_expect(REG_PROT_ERR, 32'h0, "PROT_ERR after clearing ACK");

    core_reset_sweep();
  endtask

  // Core reset at each point of an access
  // The access ends with ERROR, or with OKAY if the core side carried it out
  // just before the reset, and the reset clears a write either way. A
  // negative point starts the access that many fclk cycles after rst_n falls,
  // before the fabric side has seen the reset. In the second round the access
  // follows another at once, so the reset can also meet the closing
  // handshake of the first.
  task automatic core_reset_sweep();
    ahb_outcome_t outcome;
    ahb_outcome_t outcomes [2];
    access_t served;
    access_t served_pair [2];
    bit [31:0] value;
    bit [31:0] values [2];
    longint first;
    longint last;
    int length;

    note("core reset at each point of an access");
    ahb_write(REG_THROTTLE, 32'h11);
    length = ahb_data_phase_edges;
    for (int follow = 0; follow < 2; follow++) begin
      for (int hit = -3; hit < length; hit++) begin
        for (int write = 0; write < 2; write++) begin
          if (hit < 0) begin
            reset_request = 50;
            while (core_state == CORE_RUN) @(cycle_done);
            repeat (3 + hit) @(negedge fclk);
          end
          fork
            if (follow) ahb_pair(1, REG_CTRL, 32'h4, write, REG_THROTTLE, 32'h22, values, outcomes, served_pair);
            else ahb_access(write, REG_THROTTLE, 3'd2, HTRANS_NONSEQ, 32'h22, value, outcome, first, last, served);
          join_none
          wait (ahb_in_data_phase);
          if (follow) begin
            wait (!ahb_in_data_phase);
            wait (ahb_in_data_phase);
          end
          if (hit >= 0) begin
            repeat (hit) @(negedge fclk);
            reset_request = 50;
            while (core_state == CORE_RUN) @(cycle_done);
          end
          while (ahb_in_data_phase) @(negedge fclk);
          if (debug) begin
            $display("debug access at %0d from the core reset: %s", hit, follow ? outcomes[1].name() : outcome.name());
          end
          while (core_state != CORE_RUN) @(cycle_done);
          ahb_expect(REG_THROTTLE, 32'h0, $sformatf("THROTTLE after a core reset at wait state %0d", hit));
          ahb_expect(REG_CTRL, 32'h0, $sformatf("CTRL after a core reset at wait state %0d", hit));
          ahb_write(REG_THROTTLE, 32'h11);
        end
      end
    end
  endtask

  // Neighbor restarts one credit link alone
  // The level falls a set number of cycles after a write-back or a snoop on
  // that link, so that the fall meets a transfer in the block, a credit on
  // its way or a credit in the cycle of the fall. Each case starts from a
  // core reset, so that a link that an earlier case left without credits
  // does not decide the next one.
  string restart_problems [$];

  function int open_snoops();
    int count;
    count = 0;
    foreach (snoop_records[id]) if (snoop_records[id].sent >= 0) count++;
    return count;
  endfunction

  task automatic restart_case(input bit l2_link, input bit stop_link, input int offset, input int length);
    string what;
    string levels;
    string transfer;
    string text;
    bit [41:0] line;
    longint raised;
    longint writebacks;
    int responses;
    int waited;

    wait_idle(3000);
    core_reset(50);
    ahb_write(REG_CTRL, 32'h1);
    levels = "mesh_stop_ready";
    transfer = "snoop";
    if (l2_link) begin
      levels = stop_link ? "l2_ready and mesh_stop_ready" : "l2_ready";
      transfer = "write-back";
    end
    if (length == 1) what = $sformatf("%s low in cycle %0d after a %s", levels, offset, transfer);
    else what = $sformatf("%s low in cycles %0d to %0d after a %s", levels, offset, offset + length - 1, transfer);
    note(what);
    restart_problems.delete();

    // run write-backs, snoops and demotes
    make_pool(48);
    l2_latency_min = 4;
    l2_latency_max = 12;
    ack_latency_min = 20;
    ack_latency_max = 40;
    wb_percent = 40;
    snoop_percent = 15;
    feeding = 1;
    fork
      feed_mixed();
    join_none
    wait_cycles(150);

    // drop the level after the next transfer
    restart_l2 = l2_link;
    restart_stop = stop_link;
    restart_after_snoop = !l2_link;
    restart_offset = offset;
    restart_length = length;
    restart_at = -1;
    restart_armed = 1;
    waited = 0;
    while (restart_at < 0 || cycle < restart_at) begin
      @(cycle_done);
      waited++;
      if (waited > 400) break;
    end
    if (restart_at < 0) begin
      restart_armed = 0;
      restart_problems.push_back($sformatf("no %s to restart after", transfer));
      raised = cycle;
    end else begin
      raised = restart_at + length;
    end
    if (l2_link) wb_percent = 0;
    if (stop_link) snoop_percent = 0;

    // check the credits after the rise
    wait_until(raised + 12);
    if (l2_link && l2_wb_credits != WB_CREDITS_MAX) begin
      restart_problems.push_back($sformatf("the L2 holds %0d of %0d write-back credits 12 cycles after it raised l2_ready",
                                           l2_wb_credits, WB_CREDITS_MAX));
    end
    if (stop_link) begin
      waited = 0;
      while ((open_snoops() > 0 || model.responses.size() > 0) && waited < 200) begin
        @(cycle_done);
        waited++;
      end
      wait_cycles(SNOOP_CREDITS + 4);
      if (open_snoops() > 0 || snoop_credits_held != SNOOP_CREDITS) begin
        restart_problems.push_back($sformatf("the mesh stop holds %0d of %0d snoop credits with %0d snoops unanswered",
                                             snoop_credits_held, SNOOP_CREDITS, open_snoops()));
      end
    end

    // check that traffic resumes
    wb_percent = 40;
    snoop_percent = 15;
    writebacks = model.counts[CNT_WB];
    responses = response_log.size();
    wait_cycles(150);
    if (l2_link && model.counts[CNT_WB] == writebacks) begin
      restart_problems.push_back("no write-back in 150 cycles after the restart");
    end
    if (stop_link && response_log.size() == responses) begin
      restart_problems.push_back("no snoop answered in 150 cycles after the restart");
    end
    feeding = 0;
    wb_percent = 0;
    snoop_percent = 0;
    wait_idle(3000);

    // put every flit credit to use with returns held
    credit_hold = 1;
    for (int index = 0; index < MESH_CREDITS + 2; index++) begin
      line = new_line();
      l2_state[line] = LINE_MODIFIED;
      hint_fifo.push_back('{address: line, shared: 0});
    end
    wait_cycles(120);
    if (model.mesh_credits_free() != 0) begin
      restart_problems.push_back($sformatf("%0d flit credits left unused with returns held", model.mesh_credits_free()));
    end
    credit_hold = 0;
    wait_idle(3000);

    if (restart_problems.size() == 0) begin
      note({what, ": credits restored and traffic resumed"});
    end else begin
      text = restart_problems[0];
      for (int index = 1; index < restart_problems.size(); index++) text = {text, ", ", restart_problems[index]};
      fail({what, ": ", text});
    end
  endtask

  // A write-back's credit comes back three cycles after it in the frozen
  // RTL, and a snoop's at the earliest five cycles after it, so the offsets
  // put that credit in the cycle of the fall, in the cycle after it, or
  // behind the low level.
  task automatic test_port_reset();
    int wb_offsets [3] = '{1, 2, 3};
    int snoop_offsets [3] = '{1, 4, 5};
    int lengths [3] = '{1, 3, 8};
    quiet_environment();
    for (int index = 0; index < 3; index++) restart_case(1'b1, 1'b0, wb_offsets[index], lengths[index]);
    for (int index = 0; index < 3; index++) restart_case(1'b0, 1'b1, snoop_offsets[index], lengths[index]);
    restart_case(1'b1, 1'b1, 2, 4);
  endtask

  // Random mix
  // A small pool of lines makes hints, stores, snoops and fills meet in
  // every phase.
  task automatic test_random();
    int tag;
    longint stop;
    longint reset_at;
    bit fabric_reset_done;
    bit core_reset_done;

    make_pool(24 + seed % 16);
    hint_percent = 50;
    pool_percent = 75;
    shared_percent = 40;
    l2_latency_min = 2;
    l2_latency_max = 30;
    l2_dirty_percent = 45;
    l2_clean_percent = 40;
    ack_latency_min = 8;
    ack_latency_max = 80;
    credit_latency = 1 + seed % 5;
    wb_percent = 20;
    error_percent = 3;
    store_percent = 8;
    fill_percent = 8;
    snoop_percent = 4;
    ahb_write(REG_CTRL, 32'h7);

    feeding = 1;
    reader_on = 1;
    fork
      feed_mixed();
      background_reader();
    join_none

    stop = cycle + 12000;
    reset_at = cycle + 6000;
    fabric_reset_done = 0;
    core_reset_done = 0;
    while (cycle < stop) begin
      wait_cycles(100 + draw_below(150));
      case (draw_below(6))
        0: begin
          credit_hold = 1;
          wait_cycles(20 + draw_below(40));
          credit_hold = 0;
        end
        1: begin
          tag = draw_below(ENTRIES);
          ack_held[tag] = 1;
          wait_cycles(30 + draw_below(60));
          ack_held[tag] = 0;
        end
        2: ahb_write(REG_THROTTLE, draw_below(4));
        3: begin
          ahb_write(REG_CTRL, 32'h6);
          wait_cycles(50);
          ahb_write(REG_CTRL, 32'h7);
        end
        4: begin
          error_percent = 0;
          wait_cycles(12);
          ahb_write(REG_ECC_STATUS, 32'h3);
          wait_cycles(12);
          error_percent = 3;
        end
        default: begin
          l2_hold_new = 1;
          wait_cycles(40 + draw_below(40));
          l2_hold_new = 0;
          answer_all_soon();
        end
      endcase
      if (cycle > reset_at && seed % 2 == 0 && !core_reset_done) begin
        note("core reset");
        core_reset_done = 1;
        core_reset(48);
        ahb_write(REG_CTRL, 32'h7);
      end
      if (cycle > reset_at && seed % 2 == 1 && !fabric_reset_done) begin
        note("fabric reset");
        fabric_reset_done = 1;
        @(negedge fclk);
        frst_n = 1'b0;
        repeat (8) @(negedge fclk);
        frst_n = 1'b1;
      end
    end
    feeding = 0;
    reader_on = 0;
    note($sformatf("%0d hints, %0d demotes, %0d cancels, %0d snoop hits, %0d write-backs",
                   model.counts[CNT_HINT], model.counts[CNT_DEMOTE], model.counts[CNT_CANCEL],
                   model.counts[CNT_SNOOP_HIT], model.counts[CNT_WB]));
  endtask

  // Protocol-error interrupt (CTRL.PROT_IRQ_EN)
  // The interface document makes irq high while (PROT_ERR.ANSWER or
  // PROT_ERR.ACK) and CTRL.PROT_IRQ_EN, besides the ECC terms, and bounds
  // the delay at four fclk cycles from the clk edge that changes a sticky
  // bit or an enable. An answer in cycle R sets ANSWER from R+3, an
  // acknowledgment in K sets ACK from K+3, a write carried out in cycle c
  // acts from c+1, and a read carried out in c returns the values of c.

  int      irq_rises = 0;
  int      irq_falls = 0;
  realtime irq_rise_at = -1.0;
  realtime irq_fall_at = -1.0;

  always @(posedge irq) begin
    irq_rises++;
    irq_rise_at = $realtime;
  end

  always @(negedge irq) begin
    irq_falls++;
    irq_fall_at = $realtime;
  end

  // The rising clk edge that begins cycle c
  function realtime cycle_edge(longint c);
    return real'(2 * c - 1) * clk_half;
  endfunction

  // Aligned accesses
  // clk and fclk meet in the same phase every five clk and two fclk cycles,
  // so the falling fclk edges that start accesses come at two phases. An
  // access that starts at one phase is carried out the same number of clk
  // cycles after the cycle in which it was aligned, which the calibration
  // below finds with reads for each phase.
  int align_phases [2] = '{-1, -1};
  int access_delays [2] = '{-1, -1};
  int phase_index = 0;

  task automatic align_fclk(output longint base);
    wait_ahb_settled();
    if (align_phases[0] < 0) begin
      align_phases[0] = int'(cycle % 5);
      @(negedge fclk);
      align_phases[1] = int'(cycle % 5);
    end
    while (cycle % 5 != align_phases[phase_index]) @(negedge fclk);
    base = cycle;
  endtask

  task automatic aligned_access(input bit write, input bit [7:0] offset, input bit [31:0] data, output bit [31:0] value);
    ahb_outcome_t outcome;
    access_t served;
    longint first;
    longint last;
    ahb_access(write, offset, 3'd2, HTRANS_NONSEQ, data, value, outcome, first, last, served);
    if (served != ACCESS_SERVED) fail($sformatf("aligned %s of %02h ended with %s", write ? "write" : "read", offset,
                                                outcome.name()));
  endtask

  // Make a protocol error at the pins in cycle at: an answer for the free
  // tag 31 sets ANSWER (bit 0), and an acknowledgment of the current
  // generation for the free tag 30 sets ACK (bit 1).
  function void protocol_error(int which, longint at);
    if (which == 0) rogue_answer[at] = make_header(IN_ANS_CLEAN, new_line(), 5'd31, 1'b0, 4'h0, 8'h00);
    else ack_extra[at] = {10'd0, model.generation, 5'd30};
  endfunction

  function string prot_name(int which);
    return which == 0 ? "ANSWER" : "ACK";
  endfunction

  // Check that irq made one edge in the given direction since the counts
  // were taken, within four fclk cycles of the core-domain change. The
  // path is one clk register and three fclk registers, so the edge cannot
  // come before one clk and two fclk cycles.
  function void expect_irq_edge(bit rise, int rises, int falls, realtime after, string what);
    real delay;
    real earliest;
    int edges;
    edges = rise ? irq_rises - rises : irq_falls - falls;
    if (edges != 1 || (rise ? irq_falls - falls : irq_rises - rises) != 0) begin
      fail($sformatf("%s: irq made %0d rises and %0d falls, expected one %s", what, irq_rises - rises,
                     irq_falls - falls, rise ? "rise" : "fall"));
      return;
    end
    delay = ((rise ? irq_rise_at : irq_fall_at) - after) / fclk_period();
    earliest = 2.0 + 2.0 * clk_half / fclk_period();
    if (delay < earliest - 0.01 || delay > 4.0) begin
      fail($sformatf("%s: irq %s %0.2f fclk cycles after the core-domain change, expected %0.2f to 4", what,
                     rise ? "rose" : "fell", delay, earliest));
    end else begin
      note($sformatf("%s: irq %s %0.2f fclk cycles after the core-domain change", what, rise ? "rose" : "fell",
                     delay));
    end
  endfunction

  function void expect_irq_steady(bit level, int rises, int falls, string what);
    if (irq !== level || irq_rises != rises || irq_falls != falls) begin
      fail($sformatf("%s: irq %b after %0d rises and %0d falls, expected %b throughout", what, irq, irq_rises - rises,
                     irq_falls - falls, level));
    end
  endfunction

  // Find how many clk cycles after its aligned cycle an access is carried
  // out. A read carried out in cycle c sees an answer of cycle c-3 or
  // earlier, so the first answer that the read misses is in c-2.
  task automatic calibrate_access();
    longint base;
    bit [31:0] value;
    int missed;
    missed = -1;
    for (int offset = 2; offset <= 30; offset++) begin
      align_fclk(base);
      protocol_error(0, base + offset);
      aligned_access(0, REG_PROT_ERR, 0, value);
      if (value[31:1] != 0) fail($sformatf("PROT_ERR reads %h with only ANSWER possible", value));
      if (!value[0] && missed < 0) missed = offset;
      if (value[0] && missed >= 0) fail($sformatf("a read saw the answer of offset %0d but not that of %0d", offset, missed));
      wait_until(base + offset + 8);
      ahb_expect(REG_PROT_ERR, 32'h1, $sformatf("PROT_ERR after the answer of offset %0d", offset));
      ahb_write(REG_PROT_ERR, 32'h1);
    end
    if (missed <= 2) begin
      fail($sformatf("no aligned read saw an earlier answer (first miss at offset %0d)", missed));
      missed = 12;
    end
    access_delays[phase_index] = missed + 2;
    note($sformatf("an access aligned at phase %0d is carried out %0d clk cycles after its aligned cycle",
                   align_phases[phase_index], access_delays[phase_index]));
  endtask

  // Write CTRL at the aligned phase and give the clk edge from which the
  // new value acts.
  task automatic ctrl_aligned(input bit [31:0] value, output realtime change);
    longint base;
    bit [31:0] ignored;
    align_fclk(base);
    irq_settling = 1;
    aligned_access(1, REG_CTRL, value, ignored);
    model.write_ctrl(value);
    irq_settling = 0;
    change = cycle_edge(base + access_delays[phase_index] + 1);
  endtask

  // Set one PROT_ERR bit and wait until irq has followed
  task automatic prot_set(int which);
    protocol_error(which, cycle + 2);
    wait_cycles(30);
  endtask

  // Clear PROT_ERR bits with a write at the aligned phase. With offset 0 no
  // protocol error meets it, otherwise one of bit which is presented that
  // many cycles before the cycle that is two before the write is carried
  // out, so offset 1 puts it in the same core cycle as the write.
  task automatic clear_aligned(input bit [31:0] value, input int which, input int offset, output realtime change);
    longint base;
    bit [31:0] ignored;
    align_fclk(base);
    if (offset > 0) protocol_error(which, base + access_delays[phase_index] - 2 - (offset - 1));
    irq_settling = 1;
    aligned_access(1, REG_PROT_ERR, value, ignored);
    if (offset != 1) model.clear_prot_err(value);
    irq_settling = 0;
    change = cycle_edge(base + access_delays[phase_index] + 1);
  endtask

  task automatic test_prot_irq();
    bit [41:0] line;
    int tag;
    longint requested;
    longint at;
    realtime change;
    int rises;
    int falls;

    quiet_environment();
    if (2.0 * clk_half != 1.0 || fclk_period() != 2.5) fail("prot_irq aligns clk and fclk at 1.0 and 2.5 ns");

    // The test can follow another in the same run, so it starts from clear
    // status bits and DEMOTE_EN alone.
    ahb_write(REG_CTRL, 32'h1);
    ahb_write(REG_ECC_STATUS, 32'h3);
    ahb_write(REG_PROT_ERR, 32'h3);
    wait_cycles(30);
    if (irq !== 1'b0) fail("irq high with every status bit clear");

    note("CTRL bit 3 reads back");
    ahb_write(REG_CTRL, 32'h8);
    ahb_expect(REG_CTRL, 32'h8, "CTRL with PROT_IRQ_EN alone");
    ahb_write(REG_CTRL, 32'hffff_fff7);
    ahb_expect(REG_CTRL, 32'h7, "CTRL with bit 3 written 0 and the others 1");
    ahb_write(REG_CTRL, 32'hffff_ffff);
    ahb_expect(REG_CTRL, 32'hf, "CTRL after a write of ones");
    ahb_write(REG_CTRL, 32'h1);
    ahb_expect(REG_CTRL, 32'h1, "CTRL with DEMOTE_EN alone");

    // One demote, so that the generation of the acknowledgments is known
    line = new_line();
    l2_state[line] = LINE_MODIFIED;
    request_log.delete(line);
    hint_fifo.push_back('{address: line, shared: 0});
    wait_request(line, tag, requested);
    wait_idle(400);

    for (phase_index = 0; phase_index < 2; phase_index++) calibrate_access();
    phase_index = 0;

    note("PROT_IRQ_EN off: both sticky bits set, irq stays low");
    ahb_write(REG_CTRL, 32'h7);
    rises = irq_rises;
    falls = irq_falls;
    prot_set(0);
    ahb_expect(REG_PROT_ERR, 32'h1, "PROT_ERR after an answer for a free tag");
    prot_set(1);
    ahb_expect(REG_PROT_ERR, 32'h3, "PROT_ERR after an acknowledgment for a free tag");
    wait_cycles(20);
    expect_irq_steady(1'b0, rises, falls, "PROT_ERR 3 with PROT_IRQ_EN 0 and the ECC enables 1");

    note("PROT_IRQ_EN on with both bits set");
    rises = irq_rises;
    falls = irq_falls;
    ctrl_aligned(32'hf, change);
    wait_cycles(30);
    expect_irq_edge(1'b1, rises, falls, change, "PROT_IRQ_EN set with PROT_ERR 3");
    ahb_expect(REG_CTRL, 32'hf, "CTRL with every enable");

    note("PROT_IRQ_EN off with the bits still set");
    rises = irq_rises;
    falls = irq_falls;
    ctrl_aligned(32'h7, change);
    wait_cycles(30);
    expect_irq_edge(1'b0, rises, falls, change, "PROT_IRQ_EN cleared with PROT_ERR 3");
    ahb_expect(REG_PROT_ERR, 32'h3, "PROT_ERR after PROT_IRQ_EN was cleared");

    phase_index = 1;
    note("each sticky bit holds irq alone");
    ctrl_aligned(32'h9, change);
    wait_cycles(30);
    if (irq !== 1'b1) fail("irq low with PROT_ERR 3 and PROT_IRQ_EN 1");
    rises = irq_rises;
    falls = irq_falls;
    clear_aligned(32'h1, 0, 0, change);
    wait_cycles(30);
    ahb_expect(REG_PROT_ERR, 32'h2, "PROT_ERR after clearing ANSWER");
    expect_irq_steady(1'b1, rises, falls, "ANSWER cleared with ACK still set");
    clear_aligned(32'h2, 0, 0, change);
    wait_cycles(30);
    ahb_expect(REG_PROT_ERR, 32'h0, "PROT_ERR after clearing ACK");
    expect_irq_edge(1'b0, rises, falls, change, "ACK cleared by a write of 1");

    for (int round = 0; round < 4; round++) begin
      int which;
      which = round % 2;
      phase_index = round / 2;
      note($sformatf("%s alone raises irq, and a write of 1 clears it (phase %0d)", prot_name(which),
                     align_phases[phase_index]));
      rises = irq_rises;
      falls = irq_falls;
      at = cycle + 2;
      protocol_error(which, at);
      wait_until(at + 30);
      expect_irq_edge(1'b1, rises, falls, cycle_edge(at + 3), $sformatf("%s set by a protocol error", prot_name(which)));
      ahb_expect(REG_PROT_ERR, 32'(1 << which), $sformatf("PROT_ERR with %s alone", prot_name(which)));
      rises = irq_rises;
      falls = irq_falls;
      clear_aligned(32'(2 >> which), 0, 0, change);
      wait_cycles(30);
      ahb_expect(REG_PROT_ERR, 32'(1 << which), "PROT_ERR after writing 1 to the other bit");
      expect_irq_steady(1'b1, rises, falls, $sformatf("%s set, other bit cleared", prot_name(which)));
      clear_aligned(32'(1 << which), 0, 0, change);
      wait_cycles(30);
      ahb_expect(REG_PROT_ERR, 32'h0, $sformatf("PROT_ERR after clearing %s", prot_name(which)));
      expect_irq_edge(1'b0, rises, falls, change, $sformatf("%s cleared by a write of 1", prot_name(which)));

      note($sformatf("a write of 1 to %s meets a new %s in the same core cycle", prot_name(which), prot_name(which)));
      prot_set(which);
      rises = irq_rises;
      falls = irq_falls;
      clear_aligned(32'(1 << which), which, 1, change);
      wait_cycles(30);
      expect_irq_steady(1'b1, rises, falls, $sformatf("%s cleared in the cycle of a new error", prot_name(which)));
      ahb_expect(REG_PROT_ERR, 32'(1 << which), $sformatf("PROT_ERR after clearing %s in the cycle of a new error",
                                                         prot_name(which)));

      note($sformatf("a write of 1 to %s one cycle after a new %s", prot_name(which), prot_name(which)));
      clear_aligned(32'(1 << which), which, 2, change);
      wait_cycles(30);
      expect_irq_edge(1'b0, rises, falls, change, $sformatf("%s cleared one cycle after a new error", prot_name(which)));
      ahb_expect(REG_PROT_ERR, 32'h0, $sformatf("PROT_ERR after clearing %s one cycle after a new error",
                                                prot_name(which)));
    end

    note("PROT_IRQ_EN does not enable the ECC terms");
    rises = irq_rises;
    falls = irq_falls;
    send_write_back(new_line(), plan_of(3, 20, 0, 0, 1), at);
    wait_cycles(30);
    check_ecc_status();
    expect_irq_steady(1'b0, rises, falls, "ECC_STATUS.CE with CTRL 9");
    ahb_write(REG_CTRL, 32'hd);
    wait_cycles(30);
    if (irq !== 1'b1) fail("irq low with ECC_STATUS.CE and CE_IRQ_EN");
    ahb_write(REG_ECC_STATUS, 32'h3);
    wait_cycles(30);
    if (irq !== 1'b0) fail("irq high after ECC_STATUS was cleared");

    note("a core reset clears PROT_IRQ_EN");
    ahb_write(REG_CTRL, 32'hf);
    prot_set(0);
    if (irq !== 1'b1) fail("irq low with ANSWER and PROT_IRQ_EN");
    core_reset(48);
    ahb_expect(REG_CTRL, 32'h0, "CTRL after a core reset");
    ahb_expect(REG_PROT_ERR, 32'h0, "PROT_ERR after a core reset");
    rises = irq_rises;
    falls = irq_falls;
    prot_set(0);
    expect_irq_steady(1'b0, rises, falls, "ANSWER after a core reset");
    ahb_write(REG_PROT_ERR, 32'h1);
    ahb_write(REG_CTRL, 32'h1);
  endtask
