// Dewberry-DME testbench

`timescale 1ns / 1ps

module dme_tb;

  import dme_line_pkg::*;
  import dme_ref_pkg::*;

  // Clocks
  // fclk starts 0.37 ns late, so that its edges never meet those of clk.

  real clk_half = 0.5;
  real fclk_half = 1.25;
  logic clk = 1'b0;
  logic fclk = 1'b0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) clk_half = text.atoreal() / 2.0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #(0.37);
    forever #(fclk_half) fclk = ~fclk;
  end

  // Design

  logic          rst_n = 1'b0;
  logic          frst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [16:0]   scan_in = '0;
  wire  [16:0]   scan_out;
  logic          l2_in_valid = 1'b0;
  logic [63:0]   l2_in_hdr = '0;
  logic [575:0]  l2_in_line = '0;
  wire           l2_req_valid;
  wire  [41:0]   l2_req_addr;
  wire  [4:0]    l2_req_tag;
  wire           l2_req_op;
  wire           l2_upd_valid;
  wire  [1:0]    l2_upd_op;
  wire  [41:0]   l2_upd_addr;
  wire  [4:0]    l2_upd_tag;
  wire           l2_st_hit;
  wire           l2_fill_hit;
  wire           l2_wb_credit;
  logic          l2_ready = 1'b0;
  wire           l2_snp_valid;
  wire           l2_snp_hit;
  wire  [3:0]    l2_snp_id;
  logic          lsu_hint_valid = 1'b0;
  logic [47:0]   lsu_hint = '0;
  wire           lsu_hint_ready;
  logic          lsu_st_valid = 1'b0;
  logic [41:0]   lsu_st_addr = '0;
  logic          lsu_fill_valid = 1'b0;
  logic [41:0]   lsu_fill_addr = '0;
  wire           mesh_tx_valid;
  wire  [639:0]  mesh_tx_flit;
  logic          mesh_tx_credit = 1'b0;
  wire           mesh_credit_ready;
  logic          mesh_snp_valid = 1'b0;
  logic [41:0]   mesh_snp_addr = '0;
  logic [3:0]    mesh_snp_id = '0;
  wire           mesh_snp_credit;
  logic          mesh_stop_ready = 1'b0;
  logic          mesh_ack_valid = 1'b0;
  logic [15:0]   mesh_ack = '0;
  logic          ahb_hsel = 1'b0;
  logic [7:0]    ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'd2;
  logic [31:0]   ahb_hwdata = '0;
  wire           ahb_hready;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [31:0]   ahb_hrdata;
  wire           irq;

  // The block is the only slave on its bus, so the bus is ready when it is.
  assign ahb_hready = ahb_hreadyout;

  dme dut (.*);

  // Run control

  string  test_name = "";
  string  run_text = "";
  string  run_tests [$];
  bit     debug = 0;
  int     seed = 1;
  int     error_count = 0;
  longint cycle = 0;
  event   cycle_done;
  dme_model model;

  always @(posedge clk) cycle <= cycle + 1;

  function void fail(string text);
    error_count++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count >= 20) begin
      $display("stopping after %0d errors", error_count);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function void note(string text);
    $display("%s: %s (cycle %0d)", test_name, text, cycle);
  endfunction

  // Random numbers
  // The bench draws its own numbers, so that every simulator sees the same
  // stimulus for one seed.

  bit [63:0] core_random = 64'h9e37_79b9_7f4a_7c15;
  bit [63:0] fabric_random = 64'h2545_f491_4f6c_dd1d;

  function automatic bit [63:0] scramble(bit [63:0] state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function bit [63:0] draw();
    core_random = scramble(core_random);
    return core_random;
  endfunction

  function int draw_below(int limit);
    return int'(draw() % 64'(limit));
  endfunction

  function int draw_between(int low, int high);
    return low + draw_below(high - low + 1);
  endfunction

  function bit chance(int percent);
    return draw_below(100) < percent;
  endfunction

  function bit [63:0] draw_fabric();
    fabric_random = scramble(fabric_random);
    return fabric_random;
  endfunction

  function line_t junk_line();
    line_t line;
    for (int word = 0; word < 9; word++) line[64 * word +: 64] = draw();
    return line;
  endfunction

  // Make line contents from address and version
  function automatic data_t line_data(bit [41:0] address, int unsigned version);
    data_t data;
    bit [63:0] state;
    state = {22'd0, address} ^ {version, 32'h5bd1_e995} ^ 64'h9e37_79b9_7f4a_7c15;
    for (int word = 0; word < 8; word++) begin
      state = scramble(state);
      data[64 * word +: 64] = state;
    end
    return data;
  endfunction

  // Error plans
  // Each flip names a granule and a codeword position, where 0 stands for c7.

  typedef struct {
    int       count;
    int       granules [6];
    int       positions [6];
    bit [7:0] poison_in;
  } error_plan_t;

  localparam error_plan_t NO_ERRORS = '{count: 0, granules: '{0, 0, 0, 0, 0, 0}, positions: '{0, 0, 0, 0, 0, 0}, poison_in: 0};

  function line_t apply_plan(line_t line, error_plan_t plan);
    int positions [$];
    for (int index = 0; index < plan.count; index++) begin
      positions = '{plan.positions[index]};
      line = flip_positions(line, plan.granules[index], positions);
    end
    return line;
  endfunction

  function error_plan_t random_plan();
    error_plan_t plan;
    int granule;
    plan = NO_ERRORS;
    granule = draw_below(8);
    case (draw_below(5))
      0: begin
        plan.count = 1;
        plan.granules[0] = granule;
        plan.positions[0] = draw_between(1, 71);
      end
      1: begin
        plan.count = 1;
        plan.granules[0] = granule;
        plan.positions[0] = 0;
      end
      2: begin
        plan.count = 2;
        plan.granules = '{granule, granule, 0, 0, 0, 0};
        plan.positions[0] = draw_between(0, 35);
        plan.positions[1] = draw_between(36, 71);
      end
      3: begin
        plan.count = 3;
        plan.granules = '{granule, granule, granule, 0, 0, 0};
        plan.positions = '{64, 8, 1, 0, 0, 0};
      end
      default: begin
        plan.count = 2;
        plan.granules = '{granule, (granule + 3) % 8, 0, 0, 0, 0};
        plan.positions[0] = draw_between(1, 71);
        plan.positions[1] = draw_between(1, 71);
      end
    endcase
    return plan;
  endfunction

  // Load-store unit

  typedef struct {
    bit [41:0] address;
    bit        shared;
  } hint_item_t;

  hint_item_t hint_fifo [$];
  bit         lsu_pause = 0;
  int         hint_percent = 100;
  bit [41:0]  store_at [longint];
  bit [41:0]  fill_at [longint];
  int         store_percent = 0;
  int         fill_percent = 0;
  bit [41:0]  traffic_lines [$];
  longint     hints_taken = 0;
  longint     last_hint_taken = 0;

  // L2 controller

  typedef enum bit [1:0] {
    LINE_INVALID,
    LINE_SHARED,
    LINE_EXCLUSIVE,
    LINE_MODIFIED
  } line_state_t;

  typedef struct {
    bit [4:0]  tag;
    bit [41:0] address;
    bit        shared;
    longint    requested;
    longint    due;
    bit        held;
  } l2_request_t;

  line_state_t  l2_state [bit [41:0]];
  int unsigned  l2_version [bit [41:0]];
  int           l2_pending [bit [41:0]];
  bit           l2_hold_line [bit [41:0]];
  error_plan_t  answer_plan [bit [41:0]];
  bit [3:0]     answer_code [bit [41:0]];
  l2_request_t  l2_requests [$];
  bit           l2_hold_new = 0;
  int           l2_latency_min = 4;
  int           l2_latency_max = 12;
  int           l2_dirty_percent = 50;
  int           l2_clean_percent = 50;
  int           l2_wb_credits = 0;
  int           wb_percent = 0;
  int           error_percent = 0;
  typedef struct {
    bit [41:0]   address;
    error_plan_t plan;
    longint      earliest;
  } wb_order_t;

  wb_order_t    wb_orders [$];
  longint       wb_sent = 0;
  header_t      wb_header_extra = '0;
  longint       wb_fresh = 42'h200_0000;
  header_t      rogue_answer [longint];
  bit [41:0]    absent_line_of_tag [int];
  longint       absent_answers = 0;
  longint       late_updates = 0;

  // Snoops as the L2 sees them
  typedef struct {
    bit [41:0] address;
    longint    sent;
    bit        result_seen;
    bit        block_hit;
    bit        l2_data;
    bit        answered;
  } snoop_record_t;

  typedef struct {
    bit [41:0] address;
    longint    sent;
    bit        block_hit;
    bit        l2_data;
    bit        block_data;
  } snoop_answer_t;

  snoop_record_t snoop_records [16];
  snoop_answer_t snoop_answers [$];
  longint        double_owners = 0;

  // Neighbor resets
  // The L2 and the mesh stop are reset with the block and can leave the
  // reset earlier or later by the given offsets from the rise of rst_n.
  int     stop_release_offset = 0;
  int     l2_release_offset = 0;
  longint stop_release_at = 50;
  longint l2_release_at = 50;
  bit     stop_running = 0;
  bit     l2_running = 0;
  bit     stop_saw_ready = 0;
  longint stop_saw_ready_at = -1;
  longint l2_ready_at = -1;
  longint stop_ready_at = -1;
  int     initial_returns_left = 0;

  // A neighbor can also restart the count of one credit link alone, with the
  // block running. The restart waits for the next write-back or snoop and
  // falls a set number of cycles after it.
  bit     restart_armed = 0;
  bit     restart_after_snoop = 0;
  bit     restart_l2 = 0;
  bit     restart_stop = 0;
  int     restart_offset = 0;
  int     restart_length = 1;
  longint restart_at = -1;
  bit     l2_link_down = 0;
  bit     stop_link_down = 0;
  longint last_wb_sent = -1;
  longint last_snoop_sent = -1;

  // Mesh stop and LLC

  typedef struct {
    longint    due;
    bit [15:0] ack;
    int        epoch;
  } ack_item_t;

  longint    credit_due [$];
  bit        credit_hold = 0;
  bit        credit_release [longint];
  bit        initial_credit_hold = 0;
  int        credit_latency = 2;
  int        credit_latency_max = 0;
  int        mesh_stop_credits = MESH_CREDITS;
  int        snoop_credits_held = 0;
  bit [41:0] snoop_fifo [$];
  bit [41:0] snoop_at [longint];
  bit [3:0]  next_snoop_id = 0;
  int        snoop_percent = 0;
  ack_item_t ack_queue [$];
  int        ack_latency_min = 20;
  int        ack_latency_max = 40;
  bit        ack_held [ENTRIES] = '{default: 0};
  bit [15:0] ack_extra [longint];

  // Logs for the directed tests

  longint request_log [bit [41:0]];
  int     requests_of [bit [41:0]];
  int     request_tag_log [bit [41:0]];
  longint request_cycles [$];
  int     request_tag_at [longint];
  bit [41:0] line_of_tag [ENTRIES];
  longint flit_log [ENTRIES];
  longint cancel_log [ENTRIES];
  bit [41:0] cancel_line_log [ENTRIES];
  longint last_update = -1;
  int     demote_flits_of [bit [41:0]];
  longint store_hit_log [$];
  longint response_log [$];
  int     commits_of [bit [41:0]];
  typedef struct {
    longint  at;
    header_t header;
    line_t   line;
  } flit_record_t;
  flit_record_t response_records [$];
  longint demote_log [$];
  longint grant_log [$];

  // Core reset sequence

  typedef enum bit [1:0] {
    CORE_HOLD,
    CORE_WAIT,
    CORE_RUN
  } core_state_t;

  core_state_t core_state = CORE_HOLD;
  longint      reset_start = 0;
  longint      reset_release_at = 50;
  longint      reset_release = 0;
  longint      first_ready = 0;
  int          reset_request = 0;
  int          reset_epoch = 0;
  bit          reset_junk = 0;
  bit          first_cycle_inputs = 0;
  bit [41:0]   first_cycle_line = '0;
  bit [41:0]   first_fill_line = '0;
  bit          first_ready_now = 0;
  int          held_recent [3] = '{0, 0, 0};
  bit          check_x = 0;

  pins_t  pins;
  longint wb_arrivals [$];

  // Sample outputs
  function void sample_outputs();
    if (check_x) begin
      if ($isunknown({lsu_hint_ready, l2_req_valid, l2_upd_valid, l2_st_hit, l2_fill_hit, l2_snp_valid, l2_snp_hit,
                      l2_wb_credit, mesh_tx_valid, mesh_credit_ready, mesh_snp_credit})) begin
        fail("control output unknown");
      end
      if (mesh_tx_valid === 1'b1 && $isunknown(mesh_tx_flit[63:0])) fail("flit header unknown");
      if (l2_req_valid === 1'b1 && $isunknown({l2_req_addr, l2_req_tag, l2_req_op})) fail("request fields unknown");
      if (l2_upd_valid === 1'b1 && $isunknown({l2_upd_addr, l2_upd_tag, l2_upd_op})) fail("update fields unknown");
      if (l2_snp_valid === 1'b1 && $isunknown(l2_snp_id)) fail("snoop result id unknown");
    end
    pins.request_valid = l2_req_valid === 1'b1;
    pins.request_address = l2_req_addr;
    pins.request_tag = l2_req_tag;
    pins.request_shared = l2_req_op === 1'b1;
    pins.update_valid = l2_upd_valid === 1'b1;
    pins.update_op = l2_upd_op;
    pins.update_address = l2_upd_addr;
    pins.update_tag = l2_upd_tag;
    pins.store_hit = l2_st_hit === 1'b1;
    pins.fill_hit = l2_fill_hit === 1'b1;
    pins.wb_credit = l2_wb_credit === 1'b1;
    pins.flit_valid = mesh_tx_valid === 1'b1;
    pins.flit_header = mesh_tx_flit[63:0];
    pins.flit_line = mesh_tx_flit[639:64];
    pins.snoop_credit = mesh_snp_credit === 1'b1;
    pins.hint_ready = lsu_hint_ready === 1'b1;
    pins.snoop_result_valid = l2_snp_valid === 1'b1;
    pins.snoop_result_hit = l2_snp_hit === 1'b1;
    pins.snoop_result_id = l2_snp_id;
    pins.credit_ready = mesh_credit_ready === 1'b1;
  endfunction

  // Check outputs in core reset
  function void check_reset_outputs();
    if (pins.hint_ready || pins.request_valid || pins.update_valid || pins.store_hit || pins.fill_hit ||
        pins.snoop_result_valid || pins.snoop_result_hit || pins.wb_credit || pins.flit_valid || pins.credit_ready ||
        pins.snoop_credit) begin
      fail($sformatf({"output high in core reset: ready %0d req %0d upd %0d st %0d fill %0d snp result %0d hit %0d ",
                      "wb %0d flit %0d credit ready %0d snp credit %0d"},
                     pins.hint_ready, pins.request_valid, pins.update_valid, pins.store_hit, pins.fill_hit,
                     pins.snoop_result_valid, pins.snoop_result_hit, pins.wb_credit, pins.flit_valid,
                     pins.credit_ready, pins.snoop_credit));
    end
  endfunction

  // Drive idle inputs
  // Fields without their valid carry junk, which the block must ignore.
  function void drive_idle();
    lsu_hint_valid = 1'b0;
    lsu_hint = draw();
    lsu_st_valid = 1'b0;
    lsu_st_addr = draw();
    lsu_fill_valid = 1'b0;
    lsu_fill_addr = draw();
    l2_in_valid = 1'b0;
    l2_in_hdr = draw();
    l2_in_line = junk_line();
    mesh_tx_credit = 1'b0;
    mesh_snp_valid = 1'b0;
    mesh_snp_addr = draw();
    mesh_snp_id = draw();
    mesh_ack_valid = 1'b0;
    mesh_ack = draw();
  endfunction

  // Drive the load-store unit
  function void drive_lsu();
    bit offer;
    offer = hint_fifo.size() > 0 && !lsu_pause && chance(hint_percent);
    lsu_hint_valid = offer;
    lsu_hint = 48'(draw());
    if (offer) lsu_hint[42:0] = {hint_fifo[0].shared, hint_fifo[0].address};
    if (offer && pins.hint_ready) begin
      pins.hint_taken = 1;
      pins.hint_address = hint_fifo[0].address;
      pins.hint_shared = hint_fifo[0].shared;
      void'(hint_fifo.pop_front());
      hints_taken++;
      last_hint_taken = cycle;
    end

    if (store_at.exists(cycle)) begin
      pins.store_valid = 1;
      pins.store_address = store_at[cycle];
      store_at.delete(cycle);
    end else if (store_percent > 0 && traffic_lines.size() > 0 && chance(store_percent)) begin
      pins.store_address = traffic_lines[draw_below(traffic_lines.size())];
      pins.store_valid = llc_settled() || line_state(pins.store_address) inside {LINE_MODIFIED, LINE_EXCLUSIVE};
    end
    lsu_st_valid = pins.store_valid;
    lsu_st_addr = pins.store_valid ? pins.store_address : 42'(draw());

    if (fill_at.exists(cycle)) begin
      pins.fill_valid = 1;
      pins.fill_address = fill_at[cycle];
      fill_at.delete(cycle);
    end else if (fill_percent > 0 && traffic_lines.size() > 0 && chance(fill_percent) && llc_settled()) begin
      pins.fill_valid = 1;
      pins.fill_address = traffic_lines[draw_below(traffic_lines.size())];
    end
    lsu_fill_valid = pins.fill_valid;
    lsu_fill_addr = pins.fill_valid ? pins.fill_address : 42'(draw());
  endfunction

  // Draw the state of a line new to the L2
  function line_state_t line_state(bit [41:0] address);
    int pick;
    if (!l2_state.exists(address)) begin
      pick = draw_below(100);
      l2_state[address] = (pick < l2_dirty_percent) ? LINE_MODIFIED :
                          (pick < l2_dirty_percent + l2_clean_percent) ? LINE_EXCLUSIVE : LINE_INVALID;
      l2_version[address] = draw();
    end
    return l2_state[address];
  endfunction

  function int unsigned version_of(bit [41:0] address);
    if (!l2_version.exists(address)) l2_version[address] = draw();
    return l2_version[address];
  endfunction

  function bit [3:0] answer_opcode(bit [41:0] address, bit shared);
    case (line_state(address))
      LINE_MODIFIED: return IN_ANS_DIRTY;
      LINE_EXCLUSIVE: return IN_ANS_CLEAN;
      LINE_SHARED: return shared ? IN_ANS_ABSENT : IN_ANS_CLEAN;
      default: return IN_ANS_ABSENT;
    endcase
  endfunction

  function void drive_l2();
    int pick;
    l2_request_t request;
    bit [3:0] opcode;
    bit [41:0] address;
    error_plan_t plan;
    line_t line;

    pick = -1;
    l2_in_valid = 1'b0;
    l2_in_hdr = draw();
    l2_in_line = junk_line();
    if (!l2_running) return;
    foreach (l2_requests[index]) begin
      if (!l2_requests[index].held && l2_requests[index].due <= cycle &&
          (pick < 0 || l2_requests[index].due < l2_requests[pick].due)) pick = index;
    end

    if (rogue_answer.exists(cycle)) begin
      pins.ingress_valid = 1;
      pins.ingress_header = rogue_answer[cycle];
      pins.ingress_line = junk_line();
      rogue_answer.delete(cycle);
    end else if (pick >= 0) begin
      request = l2_requests[pick];
      l2_requests.delete(pick);
      opcode = answer_opcode(request.address, request.shared);
      if (answer_code.exists(request.address)) begin
        opcode = answer_code[request.address];
        answer_code.delete(request.address);
      end
      pins.ingress_valid = 1;
      pins.ingress_header = make_header(opcode, request.address, request.tag, 1'b0, 4'h0, 8'h00);
      if (opcode[1:0] == 2'b00) begin
        line = encode_line(line_data(request.address, version_of(request.address)));
        if (answer_plan.exists(request.address)) begin
          line = apply_plan(line, answer_plan[request.address]);
          answer_plan.delete(request.address);
        end else if (error_percent > 0 && chance(error_percent)) begin
          line = apply_plan(line, random_plan());
        end
        pins.ingress_line = line;
      end else begin
        pins.ingress_line = junk_line();
      end
      // An absent answer ends the demote-pending mark at once.
      if (opcode[1]) begin
        l2_pending.delete(request.address);
        absent_line_of_tag[request.tag] = request.address;
        absent_answers++;
      end
    end else if (l2_wb_credits > 0 && ((wb_orders.size() > 0 && wb_orders[0].earliest <= cycle) ||
                                       (wb_percent > 0 && chance(wb_percent)))) begin
      plan = NO_ERRORS;
      if (wb_orders.size() > 0 && wb_orders[0].earliest <= cycle) begin
        address = wb_orders[0].address;
        plan = wb_orders[0].plan;
        void'(wb_orders.pop_front());
        wb_sent = cycle;
      end else begin
        address = pick_writeback_line();
        if (error_percent > 0 && chance(error_percent)) plan = random_plan();
      end
      void'(line_state(address));
      line = apply_plan(encode_line(line_data(address, version_of(address))), plan);
      pins.ingress_valid = 1;
      pins.ingress_header = make_header(IN_WB, address, 5'd0, 1'b0, 4'h0, plan.poison_in) | wb_header_extra;
      pins.ingress_line = line;
      l2_state[address] = LINE_INVALID;
      l2_wb_credits--;
      last_wb_sent = cycle;
    end

    l2_in_valid = pins.ingress_valid;
    l2_in_hdr = pins.ingress_valid ? pins.ingress_header : draw();
    l2_in_line = pins.ingress_valid ? pins.ingress_line : junk_line();
  endfunction

  // Pick a line to write back
  function bit [41:0] pick_writeback_line();
    bit [41:0] address;
    if (traffic_lines.size() > 0 && chance(50)) begin
      address = traffic_lines[draw_below(traffic_lines.size())];
      if (line_state(address) == LINE_MODIFIED && !l2_pending.exists(address)) return address;
    end
    wb_fresh++;
    address = 42'(wb_fresh);
    l2_state[address] = LINE_MODIFIED;
    l2_version[address] = draw();
    return address;
  endfunction

  // Drive the mesh stop
  function void drive_mesh();
    bit [41:0] address;
    if (credit_due.size() > 0 && ((!credit_hold && credit_due[0] <= cycle) ||
                                  (credit_hold && credit_release.exists(cycle)))) begin
      pins.flit_credit = 1;
      if (initial_returns_left > 0) initial_returns_left--;
      if (debug) $display("debug cycle %0d: credit returned", cycle);
      void'(credit_due.pop_front());
    end
    credit_release.delete(cycle);
    mesh_tx_credit = pins.flit_credit;

    if (snoop_at.exists(cycle)) begin
      if (snoop_credits_held == 0) fail("the test scheduled a snoop without a snoop credit");
      else send_snoop(snoop_at[cycle]);
      snoop_at.delete(cycle);
    end else if (snoop_credits_held > 0 && snoop_fifo.size() > 0 && !model.is_unsettled(snoop_fifo[0])) begin
      send_snoop(snoop_fifo.pop_front());
    end else if (snoop_percent > 0 && snoop_credits_held > 0 && traffic_lines.size() > 0 && chance(snoop_percent)) begin
      address = traffic_lines[draw_below(traffic_lines.size())];
      if (!model.is_unsettled(address)) send_snoop(address);
    end
    mesh_snp_valid = pins.snoop_valid;
    mesh_snp_addr = pins.snoop_valid ? pins.snoop_address : 42'(draw());
    mesh_snp_id = pins.snoop_valid ? pins.snoop_id : 4'(draw());
    present_ack();
  endfunction

  function void send_snoop(bit [41:0] address);
    pins.snoop_valid = 1;
    pins.snoop_address = address;
    pins.snoop_id = next_snoop_id;
    snoop_records[next_snoop_id] = '{address: address, sent: cycle, default: 0};
    next_snoop_id++;
    snoop_credits_held--;
    last_snoop_sent = cycle;
  endfunction

  // Check that the LLC has acknowledged every flit sent before the last core
  // reset. Until then the L2 sends it no miss, so no fill arrives and a store
  // goes only to a line that the L2 holds modified or exclusive.
  function bit llc_settled();
    foreach (ack_queue[index]) if (ack_queue[index].epoch < reset_epoch) return 0;
    return 1;
  endfunction

  // Present an acknowledgment
  // The LLC is not reset with the core, so its acknowledgments go on
  // arriving through a core reset.
  function void present_ack();
    int pick;
    pick = -1;
    if (ack_extra.exists(cycle)) begin
      pins.ack_valid = 1;
      pins.ack = ack_extra[cycle];
      ack_extra.delete(cycle);
    end else begin
      foreach (ack_queue[index]) begin
        if (ack_queue[index].due <= cycle && !ack_held[ack_queue[index].ack[4:0]] &&
            (pick < 0 || ack_queue[index].due < ack_queue[pick].due)) pick = index;
      end
      if (pick >= 0) begin
        pins.ack_valid = 1;
        pins.ack = ack_queue[pick].ack;
        ack_queue.delete(pick);
      end
    end
    mesh_ack_valid = pins.ack_valid;
    mesh_ack = pins.ack_valid ? pins.ack : 16'(draw());
    if (debug && pins.ack_valid) $display("debug cycle %0d: acknowledgment %h", cycle, pins.ack);
  endfunction

  // React to this cycle's outputs
  function void observe();
    bit [3:0] opcode;
    int tag;

    if (pins.request_valid) begin
      request_log[pins.request_address] = cycle;
      request_tag_at[cycle] = pins.request_tag;
      line_of_tag[pins.request_tag] = pins.request_address;
      request_tag_log[pins.request_address] = pins.request_tag;
      request_cycles.push_back(cycle);
      if (requests_of.exists(pins.request_address)) requests_of[pins.request_address]++;
      else requests_of[pins.request_address] = 1;
      if (l2_pending.exists(pins.request_address)) fail($sformatf("second request for pending line %h", pins.request_address));
      l2_pending[pins.request_address] = pins.request_tag;
      absent_line_of_tag.delete(pins.request_tag);
      void'(line_state(pins.request_address));
      l2_requests.push_back('{tag: pins.request_tag, address: pins.request_address, shared: pins.request_shared,
                              requested: cycle, due: cycle + draw_between(l2_latency_min, l2_latency_max),
                              held: l2_hold_new || l2_hold_line.exists(pins.request_address)});
    end

    // The L2 takes a snoop result before an update of the same cycle.
    if (pins.snoop_result_valid) l2_snoop_lookup();

    if (pins.update_valid) begin
      if (debug) begin
        $display("debug cycle %0d: update %0d tag %0d line %h", cycle, pins.update_op, pins.update_tag, pins.update_address);
      end
      last_update = cycle;
      if (absent_line_of_tag.exists(pins.update_tag) && absent_line_of_tag[pins.update_tag] == pins.update_address) begin
        late_updates++;
        fail($sformatf("%s for tag %0d line %h, which the L2 answered absent", pins.update_op == UPD_CANCEL ? "CANCEL" :
                       "COMMIT", pins.update_tag, pins.update_address));
      end else if (!l2_pending.exists(pins.update_address) || l2_pending[pins.update_address] != int'(pins.update_tag)) begin
        fail($sformatf("update %0d for line %h, which the L2 does not hold pending for tag %0d",
                       pins.update_op, pins.update_address, pins.update_tag));
      end
      l2_pending.delete(pins.update_address);
      if (pins.update_op != UPD_CANCEL) begin
        if (commits_of.exists(pins.update_address)) commits_of[pins.update_address]++;
        else commits_of[pins.update_address] = 1;
      end
      case (pins.update_op)
        UPD_COMMIT_SHARED: l2_state[pins.update_address] = LINE_SHARED;
        UPD_COMMIT_INVALID: l2_state[pins.update_address] = LINE_INVALID;
        default: begin
          cancel_log[pins.update_tag] = cycle;
          cancel_line_log[pins.update_tag] = pins.update_address;
        end
      endcase
    end

    if (pins.store_valid) begin
      l2_state[pins.store_address] = LINE_MODIFIED;
      l2_version[pins.store_address] = draw();
    end

    // A neighbor counts the credits that it sees after raising its level.
    // The model checks that none came too early.
    if (pins.wb_credit && l2_running && !l2_link_down && cycle > l2_ready_at) l2_wb_credits++;
    if (pins.wb_credit) grant_log.push_back(cycle);
    if (pins.snoop_credit && stop_running && !stop_link_down && cycle > stop_ready_at) snoop_credits_held++;
    if (pins.store_hit) store_hit_log.push_back(cycle);

    if (pins.flit_valid) begin
      if (credit_latency_max > credit_latency) credit_due.push_back(cycle + draw_between(credit_latency, credit_latency_max));
      else credit_due.push_back(cycle + credit_latency);
      opcode = header_opcode(pins.flit_header);
      tag = header_tag(pins.flit_header);
      if (debug) $display("debug cycle %0d: flit %h", cycle, pins.flit_header);
      if (opcode inside {OUT_WT_INV, OUT_WT_SHR, OUT_EVICT, OUT_DOWNGRADE} && model.flit_kind == FLIT_DEMOTE) begin
        flit_log[tag] = cycle;
        demote_log.push_back(cycle);
        if (demote_flits_of.exists(header_address(pins.flit_header))) demote_flits_of[header_address(pins.flit_header)]++;
        else demote_flits_of[header_address(pins.flit_header)] = 1;
        ack_queue.push_back('{due: cycle + draw_between(ack_latency_min, ack_latency_max),
                              ack: {10'(draw()), header_generation(pins.flit_header), 5'(tag)}, epoch: reset_epoch});
      end
      if (model.flit_kind == FLIT_RESPONSE) begin
        response_log.push_back(cycle);
        response_records.push_back('{at: cycle, header: pins.flit_header, line: pins.flit_line});
        take_response(pins.flit_header);
      end
    end
  endfunction

  // Look up a snoop in the L2
  // The lookup happens in the cycle that takes l2_snp_*, after every update
  // of earlier cycles. On a miss in the block the L2 answers as the owner,
  // with data while it holds the line modified, and keeps a clean copy.
  function void l2_snoop_lookup();
    bit [41:0] address;
    int id;
    id = pins.snoop_result_id;
    address = snoop_records[id].address;
    if (snoop_records[id].result_seen || snoop_records[id].sent < 0) begin
      fail($sformatf("l2_snp result for snoop id %0d, which has no snoop outstanding", id));
      return;
    end
    snoop_records[id].result_seen = 1;
    snoop_records[id].block_hit = pins.snoop_result_hit;
    if (pins.snoop_result_hit) begin
      if (l2_pending.exists(address)) begin
        fail($sformatf("l2_snp_hit for line %h, which the L2 still holds demote-pending for tag %0d", address,
                       l2_pending[address]));
      end
    end else if (line_state(address) == LINE_MODIFIED) begin
      snoop_records[id].l2_data = 1;
      l2_state[address] = LINE_SHARED;
    end
  endfunction

  // Match a snoop response with the L2's own answer
  function void take_response(header_t header);
    int id;
    bit block_data;
    id = header_snoop_id(header);
    block_data = header_opcode(header) == OUT_SNP_DATA;
    if (!snoop_records[id].result_seen || snoop_records[id].answered) return;
    snoop_records[id].answered = 1;
    snoop_answers.push_back('{address: snoop_records[id].address, sent: snoop_records[id].sent,
                              block_hit: snoop_records[id].block_hit, l2_data: snoop_records[id].l2_data,
                              block_data: block_data});
    if (snoop_records[id].l2_data && block_data) begin
      double_owners++;
      fail($sformatf("snoop of line %h sent in %0d got data from the L2 and SNP_DATA from the block",
                     snoop_records[id].address, snoop_records[id].sent));
    end
    snoop_records[id].sent = -1;
  endfunction

  // Step the L2 and the mesh stop through their own resets
  // The mesh stop returns its flit credits only once it has seen
  // mesh_credit_ready high since its own reset.
  function void step_neighbors();
    if (!stop_running && cycle >= stop_release_at) begin
      stop_running = 1;
      stop_ready_at = cycle;
    end
    if (!l2_running && cycle >= l2_release_at) begin
      l2_running = 1;
      l2_ready_at = cycle;
    end
    step_restart();
    mesh_stop_ready = stop_running && !stop_link_down;
    l2_ready = l2_running && !l2_link_down;
    pins.stop_ready = mesh_stop_ready;
    pins.l2_ready = l2_ready;
    if (stop_running && !stop_saw_ready && pins.credit_ready) begin
      stop_saw_ready = 1;
      stop_saw_ready_at = cycle;
      for (int index = 0; index < mesh_stop_credits; index++) credit_due.push_back(cycle + 1 + index);
      initial_returns_left = mesh_stop_credits;
      if (initial_credit_hold) credit_hold = 1;
    end
  endfunction

  // Restart a credit link
  // The neighbor forgets the credits that it holds and drops its level. The
  // L2 goes on answering requests, and the mesh stop goes on taking flits
  // and returning flit credits.
  function void step_restart();
    if (restart_armed && (restart_after_snoop ? last_snoop_sent : last_wb_sent) == cycle - 1) begin
      restart_armed = 0;
      restart_at = cycle - 1 + restart_offset;
    end
    if (cycle == restart_at) begin
      if (debug) $display("debug cycle %0d: restart of l2 %0d stop %0d", cycle, restart_l2, restart_stop);
      if (restart_l2) begin
        l2_link_down = 1;
        l2_wb_credits = 0;
      end
      if (restart_stop) begin
        stop_link_down = 1;
        snoop_credits_held = 0;
      end
    end
    if (restart_at >= 0 && cycle == restart_at + restart_length) begin
      if (l2_link_down) l2_ready_at = cycle;
      if (stop_link_down) stop_ready_at = cycle;
      l2_link_down = 0;
      stop_link_down = 0;
    end
  endfunction

  // Reset the L2 controller and the mesh stop port
  function void environment_reset();
    l2_requests.delete();
    l2_pending.delete();
    l2_wb_credits = 0;
    credit_due.delete();
    credit_release.delete();
    snoop_credits_held = 0;
    snoop_fifo.delete();
    snoop_at.delete();
    wb_orders.delete();
    absent_line_of_tag.delete();
    foreach (snoop_records[id]) snoop_records[id].sent = -1;
    stop_running = 0;
    l2_running = 0;
    l2_link_down = 0;
    stop_link_down = 0;
    restart_armed = 0;
    restart_at = -1;
    stop_saw_ready = 0;
    initial_returns_left = 0;
    mesh_stop_ready = 1'b0;
    l2_ready = 1'b0;
    stop_release_at = reset_release_at + stop_release_offset;
    l2_release_at = reset_release_at + l2_release_offset;
    if (stop_release_at <= reset_start) stop_release_at = reset_start + 1;
    if (l2_release_at <= reset_start) l2_release_at = reset_start + 1;
  endfunction

  // Step one clk cycle
  // Outputs are sampled and inputs driven at the falling edge, so that
  // each side sees the other settled, in RTL and in netlists.

  always @(negedge clk) begin
    pins = '{default: 0};
    pins.cycle = cycle;
    sample_outputs();
    step_neighbors();
    first_ready_now = 0;

    case (core_state)
      CORE_HOLD: begin
        if (cycle > reset_start + (reset_start == 0 ? 3 : 0)) check_reset_outputs();
        drive_idle();
        if (reset_junk) drive_junk();
        if (reset_start > 0) present_ack();
        if (cycle >= reset_release_at) begin
          rst_n = 1'b1;
          reset_release = cycle;
          core_state = CORE_WAIT;
        end
      end
      CORE_WAIT: begin
        if (pins.hint_ready) begin
          if (cycle < reset_release + 3 || cycle > reset_release + 5) begin
            fail($sformatf("lsu_hint_ready rose %0d cycles after the reset", cycle - reset_release));
          end
          first_ready = cycle;
          first_ready_now = 1;
          check_x = 1;
          model.core_reset_end();
          model.resume(cycle);
          core_state = CORE_RUN;
        end else begin
          check_reset_outputs();
          if (cycle > reset_release + 5) fail("lsu_hint_ready still low 5 cycles after the reset");
          drive_idle();
          if (reset_junk) drive_junk();
          if (reset_start > 0) present_ack();
        end
      end
      default: ;
    endcase

    if (core_state == CORE_RUN) begin
      if (reset_request > 0) begin
        if (!llc_settled()) fail("the test reset the core again before the LLC acknowledged the flits of the last reset");
        drive_idle();
        model.step(pins);
        observe();
        rst_n = 1'b0;
        reset_start = cycle;
        reset_release_at = cycle + reset_request;
        reset_request = 0;
        reset_epoch++;
        model.core_reset(cycle);
        environment_reset();
        wb_arrivals.delete();
        core_state = CORE_HOLD;
      end else begin
        drive_lsu();
        drive_l2();
        drive_mesh();
        if (first_ready_now && first_cycle_inputs) drive_first_cycle();
        model.step(pins);
        observe();
        check_ready();
        check_writeback_bound();
        check_flit_hold();
      end
    end

    while (model.errors.size() > 0) fail(model.errors.pop_front());
    check_reads();
    -> cycle_done;
  end

  // Drive junk transfers in core reset
  // Every valid is high in the cycles between rst_n rising and
  // lsu_hint_ready rising, since those are the likeliest to leak.
  function void drive_junk();
    int percent;
    percent = (core_state == CORE_WAIT) ? 100 : 30;
    lsu_hint_valid = chance(percent);
    lsu_st_valid = chance(percent);
    lsu_fill_valid = chance(percent);
    l2_in_valid = chance(percent);
    mesh_tx_credit = chance(percent);
    mesh_snp_valid = chance(percent);
    mesh_ack_valid = mesh_ack_valid | chance(percent);
  endfunction

  // Drive every input in the first cycle after a core reset
  // The store goes to a line that the L2 holds modified, and the fill to a
  // line with no demote flit in flight, so that neither needs a miss that
  // the L2 may not send yet.
  function void drive_first_cycle();
    pins.store_valid = 1;
    pins.store_address = first_cycle_line;
    lsu_st_valid = 1'b1;
    lsu_st_addr = first_cycle_line;
    l2_state[first_cycle_line] = LINE_MODIFIED;
    pins.fill_valid = 1;
    pins.fill_address = first_fill_line;
    lsu_fill_valid = 1'b1;
    lsu_fill_addr = pins.fill_address;
    if (!pins.ack_valid && ack_queue.size() > 0) begin
      pins.ack_valid = 1;
      pins.ack = ack_queue[0].ack;
      ack_queue.delete(0);
      mesh_ack_valid = 1'b1;
      mesh_ack = pins.ack;
    end
    if (!pins.hint_taken) fail("no hint taken in the first cycle after the reset");
    if (!pins.ack_valid) fail("no stale acknowledgment left for the first cycle after the reset");
    first_cycle_inputs = 0;
  endfunction

  // Check lsu_hint_ready against the hints held
  function void check_ready();
    int most;
    held_recent[2] = held_recent[1];
    held_recent[1] = held_recent[0];
    held_recent[0] = model.held_hints();
    most = held_recent[0];
    if (held_recent[1] > most) most = held_recent[1];
    if (held_recent[2] > most) most = held_recent[2];
    if (!pins.hint_ready && cycle > first_ready + 2 && most < QUEUE_PLACES - 4) begin
      fail($sformatf("lsu_hint_ready low with at most %0d hints held", most));
    end
  endfunction

  // Check the write-back bound of 4 cycles
  function void check_writeback_bound();
    if (pins.flit_valid && model.flit_kind == FLIT_WRITEBACK && wb_arrivals.size() > 0) begin
      assert (cycle - wb_arrivals[0] <= 4)
      else begin
        $error("write-back of cycle %0d left %0d cycles later", wb_arrivals[0], cycle - wb_arrivals[0]);
        error_count++;
      end
      void'(wb_arrivals.pop_front());
    end
    if (wb_arrivals.size() > 0) begin
      assert (cycle - wb_arrivals[0] < 4)
      else begin
        $error("write-back of cycle %0d not on the east pins within 4 cycles", wb_arrivals[0]);
        error_count++;
        void'(wb_arrivals.pop_front());
      end
    end
    if (pins.ingress_valid && !pins.ingress_header[3]) wb_arrivals.push_back(cycle);
  endfunction

  // Check that the flit register holds while nothing is to be sent
  // A flit that waits for a credit or a slot may load the register without
  // mesh_tx_valid, so the cycle before the change must also be idle.
  logic [639:0] flit_before = '0;
  bit           egress_busy [2] = '{1, 1};

  function void check_flit_hold();
    if (cycle >= first_ready + 2 && !egress_busy[0] && !egress_busy[1] && !pins.flit_valid &&
        mesh_tx_flit !== flit_before) begin
      fail($sformatf("mesh_tx_flit changed with nothing to send, header %h to %h", flit_before[63:0], mesh_tx_flit[63:0]));
    end
    egress_busy[1] = egress_busy[0];
    egress_busy[0] = model.egress_waiting();
    flit_before = mesh_tx_flit;
  endfunction

  // Reset edges as the fabric side sees them
  realtime core_fall = 0.0;
  realtime core_rise = -1.0;
  realtime fabric_fall = 0.0;
  realtime fabric_rise = -1.0;

  always @(posedge rst_n) core_rise = $realtime;
  always @(negedge rst_n) core_fall = $realtime;
  always @(posedge frst_n) fabric_rise = $realtime;
  always @(negedge frst_n) fabric_fall = $realtime;

  function bit core_low_at(realtime at);
    return core_fall <= at && (core_rise <= core_fall || at < core_rise);
  endfunction

  function bit fabric_low_at(realtime at);
    return fabric_fall <= at && (fabric_rise <= fabric_fall || at < fabric_rise);
  endfunction

  function realtime fclk_period();
    return 2.0 * fclk_half;
  endfunction

  // Check the fabric side

  int  fabric_reset_edges = 0;
  bit  irq_settling = 0;
  int  fabric_run_edges = 0;
  bit  irq_expected = 0;
  real irq_changed = 0.0;

  always @(negedge clk) begin
    bit now;
    now = (core_state == CORE_RUN) ? model.irq_expected() : 1'b0;
    if (irq_settling) irq_changed = $realtime;
    if (now != irq_expected) begin
      irq_expected = now;
      irq_changed = $realtime;
    end
  end

  always @(negedge fclk) begin
    if (!frst_n) begin
      fabric_reset_edges++;
      fabric_run_edges = 0;
      if (fabric_reset_edges >= 3) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0) begin
          fail($sformatf("AHB outputs in fabric reset: hreadyout %b hresp %b irq %b", ahb_hreadyout, ahb_hresp, irq));
        end
      end
    end else begin
      fabric_reset_edges = 0;
      fabric_run_edges++;

      // The slave stays idle for two fclk cycles after the release.
      if (fabric_rise > 0.0 && $realtime > fabric_rise && $realtime <= fabric_rise + 2.0 * fclk_period() + 0.01) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0) begin
          fail($sformatf("AHB outputs %0.1f fclk cycles after the fabric reset: hreadyout %b hresp %b irq %b",
                         ($realtime - fabric_rise) / fclk_period(), ahb_hreadyout, ahb_hresp, irq));
        end
      end
      if (fabric_run_edges > 8 && check_x) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp, irq})) fail("AHB control output unknown");
        if ($realtime - irq_changed > 4.0 * 2.0 * fclk_half + 10.0 * 2.0 * clk_half && irq !== irq_expected) begin
          fail($sformatf("irq %b, expected %b", irq, irq_expected));
        end
      end
    end
  end

  // AHB-Lite master

  typedef enum bit [1:0] {
    AHB_OKAY,
    AHB_ERROR,
    AHB_ABORTED,
    AHB_HUNG
  } ahb_outcome_t;

  // What the core side did with an access
  typedef enum bit [1:0] {
    ACCESS_DROPPED,
    ACCESS_EARLY,
    ACCESS_SERVED
  } access_t;

  localparam bit [1:0] HTRANS_IDLE   = 2'b00;
  localparam bit [1:0] HTRANS_BUSY   = 2'b01;
  localparam bit [1:0] HTRANS_NONSEQ = 2'b10;
  localparam bit [1:0] HTRANS_SEQ    = 2'b11;

  semaphore ahb_bus = new(1);
  bit       ahb_in_data_phase = 0;
  int       ahb_data_phase_edges = 0;

  typedef struct {
    bit [7:0]  offset;
    bit [31:0] value;
    longint    first;
    longint    last;
    int        epoch;
  } read_check_t;

  read_check_t pending_reads [$];

  // Judge an access against the reset windows
  // Start and finish are the fclk edges that take the address phase and end
  // the data phase. The fabric side learns of a core reset through
  // synchronizers, so an access near either edge of a core reset may end
  // either way. The core reset bounds have half an fclk cycle added for the
  // edge that the bench drives on.
  function access_t judge_access(bit write, bit [7:0] offset, bit [2:0] size, realtime start, realtime finish,
                                 int waits, ahb_outcome_t outcome);
    string what;
    what = $sformatf("%s of %02h (size %0d) from %0.2f to %0.2f ns", write ? "write" : "read", offset, size, start, finish);
    if (outcome == AHB_ABORTED || outcome == AHB_HUNG) return ACCESS_DROPPED;

    // fabric reset and its two fclk cycles after the release
    if (fabric_low_at(start) ||
        (fabric_rise >= 0.0 && start > fabric_rise && start < fabric_rise + 2.0 * fclk_period())) begin
      if (outcome != AHB_OKAY || waits != 0) begin
        fail($sformatf("%s, in the fabric reset window, ended with %s after %0d wait states, expected a zero-wait OKAY",
                       what, outcome.name(), waits));
      end
      return ACCESS_DROPPED;
    end

    // core reset
    if (core_low_at(start)) begin
      if (outcome != AHB_ERROR) fail($sformatf("%s, started in core reset, ended with %s", what, outcome.name()));
      return ACCESS_DROPPED;
    end
    if (start < core_fall && core_fall <= finish) begin
      if (outcome == AHB_OKAY && finish > core_fall + 3.5 * fclk_period()) begin
        fail($sformatf("%s ended OKAY %0.1f fclk cycles after rst_n fell", what, (finish - core_fall) / fclk_period()));
      end
      return ACCESS_DROPPED;
    end
    if (core_rise >= 0.0 && start > core_rise && start <= core_rise + 5.0 * fclk_period()) begin
      if (outcome == AHB_OKAY && size != 3'd2) fail($sformatf("%s ended OKAY", what));
      return (outcome == AHB_OKAY) ? ACCESS_EARLY : ACCESS_DROPPED;
    end

    // normal operation
    if (size != 3'd2) begin
      if (outcome != AHB_ERROR) fail($sformatf("%s ended with %s, expected ERROR", what, outcome.name()));
      return ACCESS_DROPPED;
    end
    if (outcome != AHB_OKAY) begin
      fail($sformatf("%s ended with %s", what, outcome.name()));
      return ACCESS_DROPPED;
    end

    // Every register access crosses into the core domain, which takes wait
    // states. A zero-wait answer cannot have crossed.
    if (waits < 2) fail($sformatf("%s ended after %0d wait states, too few to cross the handshake", what, waits));
    return ACCESS_SERVED;
  endfunction

  // Drive an address phase, or none
  function void drive_address(bit select, bit write, bit [7:0] offset, bit [2:0] size, bit [1:0] trans);
    ahb_hsel = select;
    ahb_htrans = select ? trans : HTRANS_IDLE;
    ahb_haddr = select ? offset : 8'(draw_fabric());
    ahb_hwrite = select & write;
    ahb_hsize = select ? size : 3'd2;
  endfunction

  // Run a data phase
  // The negedge at which the phase is seen to end is the last cycle of the
  // phase, so the address phase of a following transfer is driven there.
  task automatic ahb_data_phase(input bit write, input bit [7:0] offset, input bit [2:0] size, input realtime start,
                                input bit follow, input bit follow_write, input bit [7:0] follow_offset,
                                output bit [31:0] read_data, output ahb_outcome_t outcome, output access_t served);
    int waits;
    ahb_in_data_phase = 1;
    ahb_data_phase_edges = 0;
    waits = 0;
    read_data = 0;
    forever begin
      if (frst_n !== 1'b1 && !fabric_low_at(start)) begin
        outcome = AHB_ABORTED;
        break;
      end
      if (ahb_hresp === 1'b1) begin
        if (ahb_hreadyout === 1'b1) fail("ERROR response without its first cycle");
        @(negedge fclk);
        if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1) fail("ERROR response without its second cycle");
        outcome = AHB_ERROR;
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        read_data = ahb_hrdata;
        outcome = AHB_OKAY;
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("AHB access to %02h never ended", offset));
        outcome = AHB_HUNG;
        break;
      end
      @(negedge fclk);
      ahb_data_phase_edges++;
    end
    if (follow && outcome != AHB_ABORTED) drive_address(1'b1, follow_write, follow_offset, 3'd2, HTRANS_NONSEQ);
    ahb_in_data_phase = 0;
    served = judge_access(write, offset, size, start, $realtime + fclk_half, waits, outcome);
    if (served != ACCESS_DROPPED && !write && $isunknown(ahb_hrdata)) begin
      fail($sformatf("read of %02h returned unknown bits", offset));
    end
  endtask

  task automatic ahb_access(input bit write, input bit [7:0] offset, input bit [2:0] size, input bit [1:0] trans,
                            input bit [31:0] write_data, output bit [31:0] read_data, output ahb_outcome_t outcome,
                            output longint first, output longint last, output access_t served);
    realtime start;
    ahb_bus.get(1);
    @(negedge fclk);
    while (ahb_hreadyout !== 1'b1) @(negedge fclk);
    drive_address(1'b1, write, offset, size, trans);
    first = cycle;
    start = $realtime + fclk_half;
    @(negedge fclk);
    drive_address(1'b0, 1'b0, 8'h0, 3'd2, HTRANS_IDLE);
    ahb_hwdata = write ? write_data : 32'(draw_fabric());
    ahb_data_phase(write, offset, size, start, 1'b0, 1'b0, 8'h0, read_data, outcome, served);
    last = cycle;
    if (debug) $display("debug AHB %s %02h size %0d: %s %s %h, cycles %0d to %0d", write ? "write" : "read", offset, size,
                        outcome.name(), served.name(), write ? write_data : read_data, first, last);
    ahb_bus.put(1);
  endtask

  // Make two transfers back to back
  // The second address phase shares the last cycle of the first data phase.
  task automatic ahb_pair(input bit first_write, input bit [7:0] first_offset, input bit [31:0] first_data,
                          input bit second_write, input bit [7:0] second_offset, input bit [31:0] second_data,
                          output bit [31:0] read_data [2], output ahb_outcome_t outcome [2], output access_t served [2]);
    realtime start;
    ahb_bus.get(1);
    @(negedge fclk);
    while (ahb_hreadyout !== 1'b1) @(negedge fclk);
    drive_address(1'b1, first_write, first_offset, 3'd2, HTRANS_NONSEQ);
    start = $realtime + fclk_half;
    @(negedge fclk);
    drive_address(1'b0, 1'b0, 8'h0, 3'd2, HTRANS_IDLE);
    ahb_hwdata = first_write ? first_data : 32'(draw_fabric());
    ahb_data_phase(first_write, first_offset, 3'd2, start, 1'b1, second_write, second_offset, read_data[0], outcome[0],
                   served[0]);
    if (outcome[0] != AHB_ABORTED) begin
      start = $realtime + fclk_half;
      @(negedge fclk);
      drive_address(1'b0, 1'b0, 8'h0, 3'd2, HTRANS_IDLE);
      ahb_hwdata = second_write ? second_data : 32'(draw_fabric());
      ahb_data_phase(second_write, second_offset, 3'd2, start, 1'b0, 1'b0, 8'h0, read_data[1], outcome[1], served[1]);
    end else begin
      outcome[1] = AHB_ABORTED;
      served[1] = ACCESS_DROPPED;
    end
    if (debug) $display("debug AHB pair %02h then %02h: %s %s, %s %s", first_offset, second_offset, outcome[0].name(),
                        served[0].name(), outcome[1].name(), served[1].name());
    ahb_bus.put(1);
  endtask

  // Wait until an access can be served normally
  // The first wait lets the edge times follow a reset pin that the caller
  // has just driven.
  task automatic wait_ahb_settled();
    @(negedge fclk);
    while (rst_n !== 1'b1 || frst_n !== 1'b1 || $realtime < core_rise + 6.0 * fclk_period() ||
           $realtime < fabric_rise + 3.0 * fclk_period()) begin
      @(negedge fclk);
    end
  endtask

  // Read a register under traffic
  // The read is judged some cycles later, against the model's registers of
  // the cycles it spanned. One that meets a reset of either domain is not
  // judged.
  task automatic ahb_read_checked(input bit [7:0] offset, output bit [31:0] value);
    ahb_outcome_t outcome;
    access_t served;
    longint first;
    longint last;
    int epoch;
    bit running;
    epoch = reset_epoch;
    running = core_state == CORE_RUN && cycle > first_ready + 4;
    ahb_access(0, offset, 3'd2, (draw_fabric() % 4 == 0) ? HTRANS_SEQ : HTRANS_NONSEQ, 0, value, outcome, first, last,
               served);
    if (!running || served != ACCESS_SERVED || epoch != reset_epoch || core_state != CORE_RUN) return;
    pending_reads.push_back('{offset: offset, value: value, first: first, last: last, epoch: epoch});
  endtask

  function void check_reads();
    string problem;
    while (pending_reads.size() > 0 && pending_reads[0].last + 10 <= cycle) begin
      if (pending_reads[0].epoch == reset_epoch) begin
        problem = model.check_read(pending_reads[0].offset, pending_reads[0].value, pending_reads[0].first,
                                   pending_reads[0].last);
        if (problem != "") fail(problem);
      end
      void'(pending_reads.pop_front());
    end
  endfunction

  // Write a register
  // The model takes the value at the end of the access. Hints pause around
  // a change of DEMOTE_EN, because the cycle that takes it is not seen at
  // the pins.
  task automatic ahb_write(input bit [7:0] offset, input bit [31:0] value);
    ahb_outcome_t outcome;
    access_t served;
    bit [31:0] ignored;
    longint first;
    longint last;
    bit pause;
    wait_ahb_settled();
    pause = offset == REG_CTRL && value[0] != model.ctrl[0];
    if (pause) begin
      lsu_pause = 1;
      wait_cycles(4);
    end
    if (offset == REG_THROTTLE) model.throttle_window(value[7:0]);
    if (offset == REG_CTRL || offset == REG_ECC_STATUS || offset == REG_PROT_ERR) irq_settling = 1;
    ahb_access(1, offset, 3'd2, HTRANS_NONSEQ, value, ignored, outcome, first, last, served);
    if (served != ACCESS_DROPPED) apply_write(offset, value, last);
    irq_settling = 0;
    if (pause) begin
      wait_cycles(4);
      lsu_pause = 0;
    end
  endtask

  function void apply_write(bit [7:0] offset, bit [31:0] value, longint last);
    case (offset)
      REG_CTRL: model.write_ctrl(value);
      REG_THROTTLE: model.write_throttle(value[7:0], last);
      REG_ECC_STATUS: model.clear_ecc_status(value);
      REG_PROT_ERR: model.clear_prot_err(value);
      default: begin
        if (offset >= 8'h10 && offset <= 8'h38) model.write_counter((offset - 8'h10) / 4, value);
      end
    endcase
  endfunction

  // Read a register when idle
  task automatic ahb_expect(input bit [7:0] offset, input bit [31:0] expected, input string what);
    ahb_outcome_t outcome;
    access_t served;
    bit [31:0] value;
    longint first;
    longint last;
    wait_ahb_settled();
    ahb_access(0, offset, 3'd2, HTRANS_NONSEQ, 0, value, outcome, first, last, served);
    if (served == ACCESS_SERVED && value !== expected) begin
      fail($sformatf("%s reads %h, expected %h (cycles %0d to %0d)", what, value, expected, first, last));
    end
  endtask

  // Make an access that must end with ERROR
  task automatic ahb_expect_error(input bit write, input bit [7:0] offset, input bit [2:0] size, input string what);
    ahb_outcome_t outcome;
    access_t served;
    bit [31:0] value;
    longint first;
    longint last;
    ahb_access(write, offset, size, HTRANS_NONSEQ, 32'hffff_ffff, value, outcome, first, last, served);
    if (outcome != AHB_ERROR) fail($sformatf("%s ended with %s, expected ERROR", what, outcome.name()));
  endtask

  // Read registers in the background

  bit reader_on = 0;

  task automatic background_reader();
    bit [31:0] value;
    bit [31:0] values [2];
    bit [7:0] offset;
    bit [7:0] other;
    ahb_outcome_t outcomes [2];
    access_t served [2];
    longint first;
    int epoch;
    bit running;
    while (reader_on) begin
      offset = 8'(4 * (draw_fabric() % 17));
      if (draw_fabric() % 4 != 0) begin
        ahb_read_checked(offset, value);
      end else begin
        other = 8'(4 * (draw_fabric() % 17));
        epoch = reset_epoch;
        running = core_state == CORE_RUN && cycle > first_ready + 4;
        first = cycle;
        ahb_pair(0, offset, 0, 0, other, 0, values, outcomes, served);
        if (running && epoch == reset_epoch && core_state == CORE_RUN) begin
          if (served[0] == ACCESS_SERVED) begin
            pending_reads.push_back('{offset: offset, value: values[0], first: first, last: cycle, epoch: epoch});
          end
          if (served[1] == ACCESS_SERVED) begin
            pending_reads.push_back('{offset: other, value: values[1], first: first, last: cycle, epoch: epoch});
          end
        end
      end
      repeat (int'(draw_fabric() % 8)) @(negedge fclk);
    end
  endtask

  // Test routines
  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(cycle_done);
  endtask

  task automatic wait_request(input bit [41:0] address, output int tag, output longint requested);
    int waited;
    waited = 0;
    while (!request_log.exists(address)) begin
      @(cycle_done);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("no request for line %h", address));
        tag = 0;
        requested = cycle;
        return;
      end
    end
    tag = request_tag_log[address];
    requested = request_log[address];
  endtask

  // Demote a line and hold its answer
  task automatic demote_held(input bit [41:0] address, input line_state_t state, input bit shared,
                             output int tag, output longint requested);
    l2_state[address] = state;
    l2_version[address] = draw();
    l2_hold_line[address] = 1;
    request_log.delete(address);
    hint_fifo.push_back('{address: address, shared: shared});
    wait_request(address, tag, requested);
  endtask

  function void answer_at(bit [41:0] address, longint at);
    foreach (l2_requests[index]) begin
      if (l2_requests[index].address == address) begin
        l2_requests[index].due = at;
        l2_requests[index].held = 0;
        l2_hold_line.delete(address);
        return;
      end
    end
    fail($sformatf("the L2 holds no request for line %h", address));
  endfunction

  function void answer_all_soon();
    foreach (l2_requests[index]) begin
      if (l2_requests[index].held) begin
        l2_requests[index].held = 0;
        l2_requests[index].due = cycle + 2 + index;
      end
    end
    l2_hold_line.delete();
  endfunction

  function void release_acks();
    foreach (ack_held[tag]) ack_held[tag] = 0;
  endfunction

  task automatic wait_flit(input int tag, input longint after, output longint at);
    int waited;
    waited = 0;
    while (flit_log[tag] <= after) begin
      @(cycle_done);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("no demote flit for tag %0d", tag));
        break;
      end
    end
    at = flit_log[tag];
  endtask

  function bit logged(longint log [$], longint at);
    foreach (log[index]) if (log[index] == at) return 1;
    return 0;
  endfunction

  function void expect_event(bit condition, string what);
    if (!condition) fail(what);
  endfunction

  bit [41:0] fresh_line = 42'h100_0000;

  function bit [41:0] new_line();
    fresh_line++;
    return fresh_line;
  endfunction

  // Quiet the environment
  function void quiet_environment();
    hint_percent = 100;
    store_percent = 0;
    fill_percent = 0;
    snoop_percent = 0;
    wb_percent = 0;
    error_percent = 0;
    l2_latency_min = 3;
    l2_latency_max = 3;
    ack_latency_min = 12;
    ack_latency_max = 12;
    credit_latency = 2;
    credit_latency_max = 0;
    credit_hold = 0;
  endfunction

  // Reset the core
  task automatic core_reset(int hold);
    reset_request = hold;
    while (core_state == CORE_RUN) @(cycle_done);
    while (core_state != CORE_RUN) @(cycle_done);
  endtask

  // Drain the block
  task automatic drain();
    int waited;
    reader_on = 0;
    store_percent = 0;
    fill_percent = 0;
    snoop_percent = 0;
    wb_percent = 0;
    error_percent = 0;
    lsu_pause = 0;
    l2_hold_new = 0;
    answer_all_soon();
    release_acks();
    credit_hold = 0;
    initial_credit_hold = 0;
    waited = 0;
    while (hint_fifo.size() > 0 || l2_requests.size() > 0 || ack_queue.size() > 0 || model.live_entries() > 0 ||
           snoop_fifo.size() > 0 || model.responses.size() > 0 || cycle < last_hint_taken + 64 ||
           core_state != CORE_RUN) begin
      @(cycle_done);
      answer_all_soon();
      waited++;
      if (waited > 20000) begin
        fail($sformatf("not drained: %0d hints, %0d L2 requests, %0d acknowledgments, %0d live entries",
                       hint_fifo.size(), l2_requests.size(), ack_queue.size(), model.live_entries()));
        break;
      end
    end
    wait_cycles(16);
    model.resolve_tail();
    while (model.errors.size() > 0) fail(model.errors.pop_front());
    if (l2_requests.size() == 0) begin
      foreach (l2_pending[address]) fail($sformatf("line %h still demote-pending for tag %0d at the end", address, l2_pending[address]));
    end
    note("drained");
  endtask

  task automatic compare_registers();
    ahb_expect(REG_CTRL, {28'd0, model.ctrl}, "CTRL");
    ahb_expect(REG_THROTTLE, {24'd0, model.gap}, "THROTTLE");
    ahb_expect(REG_STATUS, model.status_quiet(), "STATUS");
    check_ecc_status();
    for (int index = 0; index < COUNTERS; index++) begin
      ahb_expect(counter_offset(index), model.counts[index], counter_name(index));
    end
    ahb_expect(REG_PROT_ERR, {30'd0, model.prot_err}, "PROT_ERR");
    if (model.snoop_credits_live() != SNOOP_CREDITS + model.response_flits) begin
      fail($sformatf("%0d snoop credits returned for %0d responses", model.snoop_credits_live(), model.response_flits));
    end
    note($sformatf("registers match: %0d hints, %0d demotes, %0d cancels, %0d absent, %0d write-backs, %0d snoop hits",
                   model.counts[CNT_HINT], model.counts[CNT_DEMOTE], model.counts[CNT_CANCEL],
                   model.counts[CNT_ABSENT], model.counts[CNT_WB], model.counts[CNT_SNOOP_HIT]));
  endtask

  task automatic check_ecc_status();
    ahb_outcome_t outcome;
    access_t served;
    bit [31:0] value;
    longint first;
    longint last;
    string problem;
    wait_ahb_settled();
    ahb_access(0, REG_ECC_STATUS, 3'd2, HTRANS_NONSEQ, 0, value, outcome, first, last, served);
    if (served != ACCESS_SERVED) return;
    problem = model.check_read(REG_ECC_STATUS, value, last, last);
    if (problem != "") fail(problem);
  endtask

  function string counter_name(int index);
    case (index)
      CNT_CE: return "CE_COUNT";
      CNT_UE: return "UE_COUNT";
      CNT_HINT: return "HINT_COUNT";
      CNT_DUP: return "DUP_COUNT";
      CNT_DROP: return "DROP_COUNT";
      CNT_DEMOTE: return "DEMOTE_COUNT";
      CNT_CANCEL: return "CANCEL_COUNT";
      CNT_ABSENT: return "ABSENT_COUNT";
      CNT_SNOOP_HIT: return "SNOOP_HIT_COUNT";
      CNT_WB: return "WB_COUNT";
      default: return "STALE_ACK_COUNT";
    endcase
  endfunction

  function void send_hints(int count, int shared_percent);
    for (int index = 0; index < count; index++) begin
      hint_fifo.push_back('{address: new_line(), shared: chance(shared_percent)});
    end
  endfunction

  `include "dme_tb_tests.svh"

  // Tests
  // Each test runs in a process of its own. The simulator inlines every
  // task into the process that calls it, and one process holding all the
  // tests gave a function too large to compile in reasonable time. A run
  // can name several tests, as in +test=registers,prot_irq, which then run
  // one after the other before the block is drained.
  event test_go;
  bit   test_ended = 0;

  initial forever begin
    @(test_go);
    if (test_name == "workload") begin
      test_workload();
      test_ended = 1;
    end
  end

  initial forever begin
    @(test_go);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_ended = 1;
    end
  end

  initial forever begin
    @(test_go);
    if (test_name == "reset_fabric") begin
      test_reset_fabric();
      test_ended = 1;
    end
  end

  initial forever begin
    @(test_go);
    if (test_name == "ecc") begin
      test_ecc();
      test_ended = 1;
    end
  end

  initial forever begin
    @(test_go);
    if (test_name == "races") begin
      test_races();
      test_ended = 1;
    end
  end

  initial forever begin
    @(test_go);
    if (test_name == "hints") begin
      test_hints();
      test_ended = 1;
    end
  end

  initial forever begin
    @(test_go);
    if (test_name == "credits") begin
      test_credits();
      test_ended = 1;
    end
  end

  initial forever begin
    @(test_go);
    if (test_name == "credit_floor") begin
      test_credit_floor();
      test_ended = 1;
    end
  end

  initial forever begin
    @(test_go);
    if (test_name == "wb_rate") begin
      test_wb_rate();
      test_ended = 1;
    end
  end

  initial forever begin
    @(test_go);
    if (test_name == "grant_starve") begin
      test_grant_starve();
      test_ended = 1;
    end
  end

  initial forever begin
    @(test_go);
    if (test_name == "registers") begin
      test_registers();
      test_ended = 1;
    end
  end

  initial forever begin
    @(test_go);
    if (test_name == "port_reset") begin
      test_port_reset();
      test_ended = 1;
    end
  end

  initial forever begin
    @(test_go);
    if (test_name == "random") begin
      test_random();
      test_ended = 1;
    end
  end

  initial forever begin
    @(test_go);
    if (test_name == "prot_irq") begin
      test_prot_irq();
      test_ended = 1;
    end
  end

  // Watchdog

  initial begin
    #(200000.0 * 2.0 * clk_half + 1000.0);
    $display("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    model = new();
    foreach (flit_log[tag]) begin
      flit_log[tag] = -1;
      cancel_log[tag] = -1;
    end
    foreach (snoop_records[id]) snoop_records[id].sent = -1;
    if (!$value$plusargs("test=%s", run_text)) run_text = "workload";
    begin
      int from;
      from = 0;
      for (int index = 0; index <= run_text.len(); index++) begin
        if (index == run_text.len() || run_text[index] == ",") begin
          run_tests.push_back(run_text.substr(from, index - 1));
          from = index + 1;
        end
      end
    end
    test_name = run_tests[0];
    debug = $test$plusargs("debug");
    model.debug = debug;
    if ($value$plusargs("seed=%d", seed)) begin
      core_random = scramble(core_random ^ 64'(seed) * 64'h1000_0001);
      fabric_random = scramble(fabric_random ^ 64'(seed) * 64'h2000_0003);
    end
    $display("%s: seed %0d, clk period %0.3f ns", run_text, seed, 2.0 * clk_half);

    fork
      begin
        repeat (20) @(negedge fclk);
        frst_n = 1'b1;
      end
    join_none
    while (core_state != CORE_RUN) @(cycle_done);
    note("out of reset");

    foreach (run_tests[index]) begin
      test_name = run_tests[index];
      if (test_name inside {"workload", "reset_core", "reset_fabric", "ecc", "races", "hints", "credits",
                            "credit_floor", "wb_rate", "grant_starve", "registers", "port_reset", "random", "prot_irq"}) begin
        test_ended = 0;
        -> test_go;
        wait (test_ended);
      end else begin
        fail($sformatf("no test named %s", test_name));
      end
    end

    drain();
    compare_registers();
    $display("FIGURE cycles %0d", cycle);
    $display("%s: %0d checks, %0d errors", run_text, model.checks, error_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
