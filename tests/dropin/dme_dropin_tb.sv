// Drop-in comparison against an earlier release

`timescale 1ns / 1ps

module dme_dropin_tb;

  // run settings
  longint unsigned cycles = 200000;
  longint unsigned seed = 1;
  string           release_name = "reference";

  localparam int VALIDS = 8;
  localparam int POOL = 64;
  localparam int RECENT = 8;
  localparam int EVENTS = 15;

  // clocks
  logic clk = 1'b0;
  logic fclk = 1'b0;
  realtime fclk_phase;
  realtime last_fclk_rise = 0.0;

  initial begin
    forever begin
      #0.416 clk = 1'b1;
      #0.417 clk = 1'b0;
    end
  end

  initial begin
    #0.001;
    #(fclk_phase);
    forever begin
      #1.25 fclk = 1'b1;
      #1.25 fclk = 1'b0;
    end
  end

  always @(posedge fclk) last_fclk_rise = $realtime;

  // inputs, shared by both copies
  logic          rst_n = 1'b0;
  logic          frst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [16:0]   scan_in = '0;
  logic          l2_in_valid = 1'b0;
  logic [63:0]   l2_in_hdr = '0;
  logic [575:0]  l2_in_line = '0;
  logic          l2_ready = 1'b0;
  logic          lsu_hint_valid = 1'b0;
  logic [47:0]   lsu_hint = '0;
  logic          lsu_st_valid = 1'b0;
  logic [41:0]   lsu_st_addr = '0;
  logic          lsu_fill_valid = 1'b0;
  logic [41:0]   lsu_fill_addr = '0;
  logic          mesh_tx_credit = 1'b0;
  logic          mesh_snp_valid = 1'b0;
  logic [41:0]   mesh_snp_addr = '0;
  logic [3:0]    mesh_snp_id = '0;
  logic          mesh_stop_ready = 1'b0;
  logic          mesh_ack_valid = 1'b0;
  logic [15:0]   mesh_ack = '0;
  logic          ahb_hsel = 1'b0;
  logic [7:0]    ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = '0;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready = 1'b1;

  // outputs of the copy under test
  wire  [16:0]   new_scan_out;
  wire           new_l2_req_valid;
  wire  [41:0]   new_l2_req_addr;
  wire  [4:0]    new_l2_req_tag;
  wire           new_l2_req_op;
  wire           new_l2_upd_valid;
  wire  [1:0]    new_l2_upd_op;
  wire  [41:0]   new_l2_upd_addr;
  wire  [4:0]    new_l2_upd_tag;
  wire           new_l2_st_hit;
  wire           new_l2_fill_hit;
  wire           new_l2_wb_credit;
  wire           new_l2_snp_valid;
  wire           new_l2_snp_hit;
  wire  [3:0]    new_l2_snp_id;
  wire           new_lsu_hint_ready;
  wire           new_mesh_tx_valid;
  wire  [639:0]  new_mesh_tx_flit;
  wire           new_mesh_credit_ready;
  wire           new_mesh_snp_credit;
  wire           new_ahb_hreadyout;
  wire           new_ahb_hresp;
  wire  [31:0]   new_ahb_hrdata;
  wire           new_irq;

  // outputs of the release's copy
  wire  [16:0]   ref_scan_out;
  wire           ref_l2_req_valid;
  wire  [41:0]   ref_l2_req_addr;
  wire  [4:0]    ref_l2_req_tag;
  wire           ref_l2_req_op;
  wire           ref_l2_upd_valid;
  wire  [1:0]    ref_l2_upd_op;
  wire  [41:0]   ref_l2_upd_addr;
  wire  [4:0]    ref_l2_upd_tag;
  wire           ref_l2_st_hit;
  wire           ref_l2_fill_hit;
  wire           ref_l2_wb_credit;
  wire           ref_l2_snp_valid;
  wire           ref_l2_snp_hit;
  wire  [3:0]    ref_l2_snp_id;
  wire           ref_lsu_hint_ready;
  wire           ref_mesh_tx_valid;
  wire  [639:0]  ref_mesh_tx_flit;
  wire           ref_mesh_credit_ready;
  wire           ref_mesh_snp_credit;
  wire           ref_ahb_hreadyout;
  wire           ref_ahb_hresp;
  wire  [31:0]   ref_ahb_hrdata;
  wire           ref_irq;

  // both copies
  // The build starts every register of both copies at 0, so that the
  // unreset registers they share start equal. The gated registers need no
  // such pairing, because the power-up reset opens their gates and loads
  // them in both copies alike.
  dme dut (
    .clk               (clk),
    .fclk              (fclk),
    .rst_n             (rst_n),
    .frst_n            (frst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (new_scan_out),
    .l2_in_valid       (l2_in_valid),
    .l2_in_hdr         (l2_in_hdr),
    .l2_in_line        (l2_in_line),
    .l2_req_valid      (new_l2_req_valid),
    .l2_req_addr       (new_l2_req_addr),
    .l2_req_tag        (new_l2_req_tag),
    .l2_req_op         (new_l2_req_op),
    .l2_upd_valid      (new_l2_upd_valid),
    .l2_upd_op         (new_l2_upd_op),
    .l2_upd_addr       (new_l2_upd_addr),
    .l2_upd_tag        (new_l2_upd_tag),
    .l2_st_hit         (new_l2_st_hit),
    .l2_fill_hit       (new_l2_fill_hit),
    .l2_wb_credit      (new_l2_wb_credit),
    .l2_ready          (l2_ready),
    .l2_snp_valid      (new_l2_snp_valid),
    .l2_snp_hit        (new_l2_snp_hit),
    .l2_snp_id         (new_l2_snp_id),
    .lsu_hint_valid    (lsu_hint_valid),
    .lsu_hint          (lsu_hint),
    .lsu_hint_ready    (new_lsu_hint_ready),
    .lsu_st_valid      (lsu_st_valid),
    .lsu_st_addr       (lsu_st_addr),
    .lsu_fill_valid    (lsu_fill_valid),
    .lsu_fill_addr     (lsu_fill_addr),
    .mesh_tx_valid     (new_mesh_tx_valid),
    .mesh_tx_flit      (new_mesh_tx_flit),
    .mesh_tx_credit    (mesh_tx_credit),
    .mesh_credit_ready (new_mesh_credit_ready),
    .mesh_snp_valid    (mesh_snp_valid),
    .mesh_snp_addr     (mesh_snp_addr),
    .mesh_snp_id       (mesh_snp_id),
    .mesh_snp_credit   (new_mesh_snp_credit),
    .mesh_stop_ready   (mesh_stop_ready),
    .mesh_ack_valid    (mesh_ack_valid),
    .mesh_ack          (mesh_ack),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (new_ahb_hreadyout),
    .ahb_hresp         (new_ahb_hresp),
    .ahb_hrdata        (new_ahb_hrdata),
    .irq               (new_irq)
  );

  ref_dme reference (
    .clk               (clk),
    .fclk              (fclk),
    .rst_n             (rst_n),
    .frst_n            (frst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (ref_scan_out),
    .l2_in_valid       (l2_in_valid),
    .l2_in_hdr         (l2_in_hdr),
    .l2_in_line        (l2_in_line),
    .l2_req_valid      (ref_l2_req_valid),
    .l2_req_addr       (ref_l2_req_addr),
    .l2_req_tag        (ref_l2_req_tag),
    .l2_req_op         (ref_l2_req_op),
    .l2_upd_valid      (ref_l2_upd_valid),
    .l2_upd_op         (ref_l2_upd_op),
    .l2_upd_addr       (ref_l2_upd_addr),
    .l2_upd_tag        (ref_l2_upd_tag),
    .l2_st_hit         (ref_l2_st_hit),
    .l2_fill_hit       (ref_l2_fill_hit),
    .l2_wb_credit      (ref_l2_wb_credit),
    .l2_ready          (l2_ready),
    .l2_snp_valid      (ref_l2_snp_valid),
    .l2_snp_hit        (ref_l2_snp_hit),
    .l2_snp_id         (ref_l2_snp_id),
    .lsu_hint_valid    (lsu_hint_valid),
    .lsu_hint          (lsu_hint),
    .lsu_hint_ready    (ref_lsu_hint_ready),
    .lsu_st_valid      (lsu_st_valid),
    .lsu_st_addr       (lsu_st_addr),
    .lsu_fill_valid    (lsu_fill_valid),
    .lsu_fill_addr     (lsu_fill_addr),
    .mesh_tx_valid     (ref_mesh_tx_valid),
    .mesh_tx_flit      (ref_mesh_tx_flit),
    .mesh_tx_credit    (mesh_tx_credit),
    .mesh_credit_ready (ref_mesh_credit_ready),
    .mesh_snp_valid    (mesh_snp_valid),
    .mesh_snp_addr     (mesh_snp_addr),
    .mesh_snp_id       (mesh_snp_id),
    .mesh_snp_credit   (ref_mesh_snp_credit),
    .mesh_stop_ready   (mesh_stop_ready),
    .mesh_ack_valid    (mesh_ack_valid),
    .mesh_ack          (mesh_ack),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ref_ahb_hreadyout),
    .ahb_hresp         (ref_ahb_hresp),
    .ahb_hrdata        (ref_ahb_hrdata),
    .irq               (ref_irq)
  );

  // random streams
  // Each driver draws from a stream of its own, so that the order in which
  // the simulator wakes the drivers within a time step does not matter.
  localparam int CORE = 0;
  localparam int FABRIC = 1;
  localparam int RESETS = 2;

  longint unsigned stream [3];

  function automatic longint unsigned draw(int index);
    longint unsigned value;
    value = stream[index];
    value = value ^ (value >> 12);
    value = value ^ (value << 25);
    value = value ^ (value >> 27);
    stream[index] = value;
    return value * 64'h2545f4914f6cdd1d;
  endfunction

  function automatic int below(int index, int limit);
    return int'((draw(index) >> 16) % longint'(limit));
  endfunction

  function automatic bit chance(int index, int per_mille);
    return below(index, 1000) < per_mille;
  endfunction

  function automatic realtime fraction(int index);
    return realtime'(below(index, 1000000)) / 1.0e6;
  endfunction

  // valid densities
  // Each valid is low most of the time, comes in bursts now and then and
  // stays off for long spells, at rates drawn once for the run. The spells
  // leave state such as the ECC position standing long enough for the bus
  // to read it.
  string     valid_name [VALIDS] = '{"lsu_hint_valid", "lsu_st_valid", "lsu_fill_valid", "l2_in_valid",
                                     "mesh_snp_valid", "mesh_ack_valid", "mesh_tx_credit", "ahb_hsel"};
  int        quiet_rate [VALIDS];
  int        burst_rate [VALIDS];
  int        burst_left [VALIDS];
  int        silent_left [VALIDS];
  longint    valid_high [VALIDS];

  function automatic bit pulse(int index, int valid);
    if (silent_left[valid] > 0) begin
      silent_left[valid]--;
      return 1'b0;
    end
    if (burst_left[valid] > 0) begin
      burst_left[valid]--;
    end else if (chance(index, 3)) begin
      burst_left[valid] = 2 + below(index, 48);
    end else if (below(index, 4000) == 0) begin
      silent_left[valid] = 100 + below(index, 2900);
    end
    pulse = chance(index, burst_left[valid] > 0 ? burst_rate[valid] : quiet_rate[valid]);
    if (pulse) begin
      valid_high[valid]++;
    end
  endfunction

  // addresses
  // Most addresses come from a small pool, so that hints, stores, fills and
  // snoops meet the same lines in the tracker.
  logic [41:0] pool [POOL];

  function automatic logic [41:0] address(int index);
    if (chance(index, 800)) begin
      return pool[below(index, POOL)];
    end
    return 42'(draw(index));
  endfunction

  function automatic logic [575:0] random_line(int index);
    logic [575:0] line;
    for (int word = 0; word < 9; word++) begin
      line[64*word +: 64] = draw(index);
    end
    return line;
  endfunction

  // SEC-DED code
  logic [63:0] check_mask [7];

  initial begin
    int position;
    int data_bit;
    foreach (check_mask[bit_index]) begin
      check_mask[bit_index] = '0;
    end
    data_bit = 0;
    for (position = 3; position < 72; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int bit_index = 0; bit_index < 7; bit_index++) begin
          check_mask[bit_index][data_bit] = position[bit_index];
        end
        data_bit++;
      end
    end
  end

  function automatic logic [71:0] encode(logic [63:0] data);
    logic [71:0] code;
    code[63:0] = data;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      code[64 + bit_index] = ^(data & check_mask[bit_index]);
    end
    code[71] = ^code[70:0];
    return code;
  endfunction

  // Clean most valid lines and flip one or two bits in some, so that
  // corrected, uncorrectable and error-free transfers all occur.
  function automatic logic [575:0] valid_line(int index);
    logic [575:0] line;
    int mode;
    int flip;
    line = random_line(index);
    mode = below(index, 100);
    if (mode < 90) begin
      for (int granule = 0; granule < 8; granule++) begin
        line[72*granule +: 72] = encode(line[72*granule +: 64]);
      end
      if (mode >= 65) begin
        flip = below(index, 576);
        line[flip] = !line[flip];
      end
      if (mode >= 82) begin
        flip = below(index, 576);
        line[flip] = !line[flip];
      end
    end
    return line;
  endfunction

  // recent requests and demotes
  // Answers and acknowledgments mostly name a tag that the release's copy
  // has just asked for or sent, so that entries go through every phase.
  logic [4:0]  requested_tag [RECENT];
  logic [5:0]  sent_tag [RECENT];
  logic [41:0] sent_addr [RECENT];
  int          requested_next = 0;
  int          sent_next = 0;

  // run counts
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  longint edges = 0;
  int     core_resets = 0;
  int     fabric_resets = 0;
  int     joint_resets = 0;
  longint requests = 0;
  longint commits = 0;
  longint cancels = 0;
  longint store_hits = 0;
  longint fill_hits = 0;
  longint snoop_hits = 0;
  longint flits = 0;
  longint interrupts = 0;
  longint bus_errors = 0;

  // compare every output port
  `define DROPIN_PORT(name) \
    if (new_``name !== ref_``name) begin \
      $display("dropin: FAIL, at %0.3f ns, %s edge, core cycle %0d, port %s is 'h%0h in the copy under test and 'h%0h in %s", \
               $realtime, clock, core_cycle, `"name`", new_``name, ref_``name, release_name); \
      $fatal(1, "dropin: outputs differ"); \
    end

  task automatic compare(string clock);
    `DROPIN_PORT(scan_out)
    `DROPIN_PORT(l2_req_valid)
    `DROPIN_PORT(l2_req_addr)
    `DROPIN_PORT(l2_req_tag)
    `DROPIN_PORT(l2_req_op)
    `DROPIN_PORT(l2_upd_valid)
    `DROPIN_PORT(l2_upd_op)
    `DROPIN_PORT(l2_upd_addr)
    `DROPIN_PORT(l2_upd_tag)
    `DROPIN_PORT(l2_st_hit)
    `DROPIN_PORT(l2_fill_hit)
    `DROPIN_PORT(l2_wb_credit)
    `DROPIN_PORT(l2_snp_valid)
    `DROPIN_PORT(l2_snp_hit)
    `DROPIN_PORT(l2_snp_id)
    `DROPIN_PORT(lsu_hint_ready)
    `DROPIN_PORT(mesh_tx_valid)
    `DROPIN_PORT(mesh_tx_flit)
    `DROPIN_PORT(mesh_credit_ready)
    `DROPIN_PORT(mesh_snp_credit)
    `DROPIN_PORT(ahb_hreadyout)
    `DROPIN_PORT(ahb_hresp)
    `DROPIN_PORT(ahb_hrdata)
    `DROPIN_PORT(irq)
    edges++;
  endtask

  // count the compared bits
  localparam int OUTPUT_BITS = $bits({new_scan_out, new_l2_req_valid, new_l2_req_addr, new_l2_req_tag,
    new_l2_req_op, new_l2_upd_valid, new_l2_upd_op, new_l2_upd_addr, new_l2_upd_tag, new_l2_st_hit,
    new_l2_fill_hit, new_l2_wb_credit, new_l2_snp_valid, new_l2_snp_hit, new_l2_snp_id,
    new_lsu_hint_ready, new_mesh_tx_valid, new_mesh_tx_flit, new_mesh_credit_ready,
    new_mesh_snp_credit, new_ahb_hreadyout, new_ahb_hresp, new_ahb_hrdata, new_irq});

  // Every output is a register, so the values seen at a rising edge, before
  // its updates land, are those of the cycle that the edge ends.
  always @(posedge clk) begin
    core_cycle++;
    compare("clk");
  end

  always @(posedge fclk) begin
    fabric_cycle++;
    compare("fclk");
  end

  // set up the run
  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ref=%s", release_name));
    if (cycles < 1000) begin
      $fatal(1, "dropin: FAIL, a run needs at least 1000 core cycles, not %0d", cycles);
    end

    // Seed the streams apart, and keep them off zero.
    foreach (stream[index]) begin
      stream[index] = (seed + 1) * 64'h9e3779b97f4a7c15 + longint'(index) * 64'hbf58476d1ce4e5b9;
      if (stream[index] == 0) begin
        stream[index] = 1;
      end
      repeat (8) void'(draw(index));
    end

    fclk_phase = 2.5 * fraction(RESETS);
    foreach (pool[index]) begin
      pool[index] = 42'(draw(RESETS));
    end
    foreach (requested_tag[index]) begin
      requested_tag[index] = 5'(index);
      sent_tag[index] = 6'(index);
      sent_addr[index] = pool[index];
    end
    for (int valid = 0; valid < VALIDS; valid++) begin
      quiet_rate[valid] = 5 + below(RESETS, 75);
      burst_rate[valid] = 500 + below(RESETS, 501);
      burst_left[valid] = 0;
      silent_left[valid] = 0;
      valid_high[valid] = 0;
    end
    quiet_rate[VALIDS - 1] = 50 + below(RESETS, 200);
    $display("dropin: %0d core cycles against %s, seed %0d, fclk phase %0.3f ns, %0d output bits",
             cycles, release_name, seed, fclk_phase, OUTPUT_BITS);
  end

  // drive the core side
  // Inputs change 0.2 ns after the rising edge of clk, away from its edges.
  // None of them reaches a register on fclk.
  always @(posedge clk) begin
    #0.2;
    report();

    // Note what the release's copy asked for and sent.
    if (ref_l2_req_valid) begin
      requested_tag[requested_next] = ref_l2_req_tag;
      requested_next = (requested_next + 1) % RECENT;
      requests++;
    end
    if (ref_mesh_tx_valid && ref_mesh_tx_flit[3:0] inside {[4'h1:4'h4]}) begin
      sent_tag[sent_next] = ref_mesh_tx_flit[51:46];
      sent_addr[sent_next] = ref_mesh_tx_flit[45:4];
      sent_next = (sent_next + 1) % RECENT;
    end
    if (ref_mesh_tx_valid) flits++;
    if (ref_l2_upd_valid && ref_l2_upd_op == 2'd0) cancels++;
    if (ref_l2_upd_valid && ref_l2_upd_op != 2'd0) commits++;
    if (ref_l2_st_hit) store_hits++;
    if (ref_l2_fill_hit) fill_hits++;
    if (ref_l2_snp_hit) snoop_hits++;

    // Give every data input a new value, valid or not.
    scan_in = 17'(draw(CORE));
    lsu_hint_valid = pulse(CORE, 0);
    lsu_hint = {5'(draw(CORE)), 1'(draw(CORE)), address(CORE)};
    lsu_st_valid = pulse(CORE, 1);
    lsu_st_addr = address(CORE);
    lsu_fill_valid = pulse(CORE, 2);
    lsu_fill_addr = address(CORE);

    l2_in_valid = pulse(CORE, 3);
    l2_in_hdr = draw(CORE);
    if (l2_in_valid) begin
      if (chance(CORE, 850)) begin
        l2_in_hdr[3:0] = {1'b1, 1'b0, 2'(below(CORE, 3))};
        if (chance(CORE, 750)) begin
          l2_in_hdr[50:46] = requested_tag[below(CORE, RECENT)];
        end
      end else if (chance(CORE, 900)) begin
        l2_in_hdr[3:0] = 4'h0;
      end
      l2_in_line = valid_line(CORE);
    end else begin
      l2_in_line = random_line(CORE);
    end

    mesh_snp_valid = pulse(CORE, 4);
    mesh_snp_addr = chance(CORE, 300) ? sent_addr[below(CORE, RECENT)] : address(CORE);
    mesh_snp_id = 4'(draw(CORE));
    mesh_ack_valid = pulse(CORE, 5);
    mesh_ack = 16'(draw(CORE));
    if (mesh_ack_valid && chance(CORE, 750)) begin
      mesh_ack[5:0] = sent_tag[below(CORE, RECENT)];
    end
    mesh_tx_credit = pulse(CORE, 6);

    // Drop the ready levels now and then for a few cycles.
    l2_ready = !chance(CORE, 4) && (l2_ready || chance(CORE, 200));
    mesh_stop_ready = !chance(CORE, 4) && (mesh_stop_ready || chance(CORE, 200));
  end

  // drive the fabric side
  // Inputs change 0.6 ns after the rising edge of fclk. Most accesses go
  // to the registers, and most written values are small with bit 0 set, so
  // that demotes stay enabled and the throttle gap stays short.
  always @(posedge fclk) begin
    logic [5:0] offset;
    #0.6;
    if (ref_irq) interrupts++;
    if (ref_ahb_hresp && !ref_ahb_hreadyout) bus_errors++;

    ahb_hsel = pulse(FABRIC, 7);
    ahb_htrans = chance(FABRIC, 850) ? 2'b10 : 2'(draw(FABRIC));
    ahb_hwrite = chance(FABRIC, 500);
    ahb_hsize = chance(FABRIC, 920) ? 3'b010 : 3'(draw(FABRIC));
    ahb_hready = chance(FABRIC, 900) ? ref_ahb_hreadyout : 1'(draw(FABRIC));
    case (below(FABRIC, 10))
      0, 1, 2: offset = 0;
      3: offset = 1;
      4: offset = 2;
      5: offset = 3;
      6, 7: offset = 6'(4 + below(FABRIC, 11));
      8: offset = 15;
      default: offset = 6'(below(FABRIC, 64));
    endcase
    ahb_haddr = {offset, 2'(chance(FABRIC, 900) ? 0 : draw(FABRIC))};
    ahb_hwdata = 32'(draw(FABRIC));
    if (chance(FABRIC, 800)) begin
      ahb_hwdata = {28'd0, ahb_hwdata[3:1], 1'b1};
    end
  end

  // resets
  // A reset pin changes only well between the rising edges of its own
  // clock, and a joint assertion well between those of both clocks.
  task automatic core_moment();
    @(posedge clk);
    #(0.15 + 0.5 * fraction(RESETS));
  endtask

  task automatic fabric_moment();
    @(posedge fclk);
    #(0.2 + 2.0 * fraction(RESETS));
  endtask

  task automatic joint_moment();
    forever begin
      core_moment();
      if ($realtime - last_fclk_rise > 0.2 && last_fclk_rise + 2.5 - $realtime > 0.2) break;
    end
  endtask

  // Silence about half the core valids from a core reset on, so that the
  // state left by the reset can be read before traffic overwrites it.
  task automatic silence();
    for (int valid = 0; valid < VALIDS - 1; valid++) begin
      if (chance(RESETS, 500)) begin
        silent_left[valid] = 200 + below(RESETS, 1800);
      end
    end
  endtask

  task automatic release_core();
    repeat (1 + below(RESETS, 40)) @(posedge clk);
    core_moment();
    rst_n = 1'b1;
  endtask

  task automatic release_fabric();
    repeat (1 + below(RESETS, 16)) @(posedge fclk);
    fabric_moment();
    frst_n = 1'b1;
  endtask

  // Assert both at power-up, then each alone and both together five times
  // each, in a shuffled order at spread times.
  initial begin
    automatic int kinds [EVENTS] = '{0, 1, 2, 0, 1, 2, 0, 1, 2, 0, 1, 2, 0, 1, 2};
    longint slot;
    longint start;
    #0.001;
    for (int index = EVENTS - 1; index > 0; index--) begin
      int other;
      int kind;
      other = below(RESETS, index + 1);
      kind = kinds[index];
      kinds[index] = kinds[other];
      kinds[other] = kind;
    end

    fork
      release_core();
      release_fabric();
    join
    joint_resets++;

    slot = longint'(cycles / (EVENTS + 1));
    for (int index = 0; index < EVENTS; index++) begin
      start = slot * longint'(index + 1) + longint'(below(RESETS, int'(slot / 2)));
      wait (core_cycle >= start);
      case (kinds[index])
        0: begin
          core_moment();
          rst_n = 1'b0;
          core_resets++;
          silence();
          $display("dropin: core reset at %0.3f ns, cycle %0d", $realtime, core_cycle);
          release_core();
        end
        1: begin
          fabric_moment();
          frst_n = 1'b0;
          fabric_resets++;
          $display("dropin: fabric reset at %0.3f ns, cycle %0d", $realtime, core_cycle);
          release_fabric();
        end
        default: begin
          joint_moment();
          rst_n = 1'b0;
          frst_n = 1'b0;
          joint_resets++;
          silence();
          $display("dropin: both resets at %0.3f ns, cycle %0d", $realtime, core_cycle);
          fork
            release_core();
            release_fabric();
          join
        end
      endcase
    end
  end

  // report and finish
  function automatic string percent(longint count, longint total);
    return $sformatf("%0d (%0.1f%%)", count, 100.0 * real'(count) / real'(total));
  endfunction

  task automatic report();
    if (core_cycle % longint'(cycles / 10) == 0 || core_cycle == longint'(cycles)) begin
      $display("dropin: cycle %0d of %0d, %0d edges compared, resets %0d core, %0d fabric, %0d both",
               core_cycle, cycles, edges, core_resets, fabric_resets, joint_resets);
      $fflush();
    end
    if (core_cycle == longint'(cycles)) begin
      for (int valid = 0; valid < VALIDS - 1; valid++) begin
        $display("dropin: %s high in %s of %0d core cycles", valid_name[valid],
                 percent(valid_high[valid], core_cycle), core_cycle);
      end
      $display("dropin: %s high in %s of %0d fabric cycles", valid_name[VALIDS - 1],
               percent(valid_high[VALIDS - 1], fabric_cycle), fabric_cycle);
      $display("dropin: %s shows %0d requests, %0d commits, %0d cancels, %0d store hits, %0d fill hits, %0d snoop hits, %0d flits, %0d irq cycles, %0d bus errors",
               release_name, requests, commits, cancels, store_hits, fill_hits, snoop_hits, flits, interrupts, bus_errors);
      if (requests == 0 || commits == 0 || cancels == 0 || store_hits == 0 || fill_hits == 0 || snoop_hits == 0) begin
        $display("dropin: FAIL, the stimulus left a match or update unexercised, so the comparison proves too little");
        $fatal(1, "dropin: stimulus too weak");
      end
      if (core_resets + fabric_resets + joint_resets != EVENTS + 1) begin
        $display("dropin: FAIL, only %0d core, %0d fabric and %0d joint resets took place", core_resets, fabric_resets, joint_resets);
        $fatal(1, "dropin: resets missing");
      end
      $display("dropin: %0d output bits compared at each of %0d clk and fclk edges", OUTPUT_BITS, edges);
      $display("dropin: PASS, %0d cycles against %s, %0d port bits compared", core_cycle, release_name, OUTPUT_BITS);
      $finish;
    end
  endtask

endmodule
