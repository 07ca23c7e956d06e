// Egress select, launch and credits

module dme_egress #(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n_sync,
  input  logic                  core_run,
  input  logic                  scan_en,
  input  logic                  i0_valid,
  input  logic                  i0_wb,
  input  logic                  i1_valid,
  input  logic [1:0]            i1_kind,
  input  logic [63:0]           i1_hdr,
  input  logic [575:0]          i1_line,
  input  logic [41:0]           answer_addr,
  input  logic                  answer_target,
  output logic [63:0]           answer_header,
  output logic                  stage_read,
  output logic [4:0]            stage_slot,
  input  logic [575:0]          stage_line,
  input  logic [91:0]           stage_side,
  input  logic [ENTRIES-1:0]    staged,
  input  logic [ENTRIES-1:0]    target,
  input  logic [ENTRIES*42-1:0] entry_addr,
  output logic                  launch,
  output logic [ENTRIES-1:0]    launch_select,
  output logic [41:0]           launch_addr,
  output logic [4:0]            launch_tag,
  output logic                  launch_target,
  input  logic                  store_valid,
  input  logic [41:0]           store_addr,
  input  logic                  snoop_valid,
  input  logic [41:0]           snoop_addr,
  input  logic                  response_valid,
  input  logic [41:0]           response_addr,
  input  logic [3:0]            response_id,
  input  logic                  response_hit,
  input  logic                  response_dirty,
  input  logic [4:0]            response_tag,
  output logic                  response_take,
  output logic                  response_sent,
  output logic [ENTRIES-1:0]    response_pending,
  output logic                  mesh_tx_valid,
  output logic [639:0]          mesh_tx_flit,
  input  logic                  mesh_tx_credit,
  input  logic                  mesh_ack_valid,
  input  logic [15:0]           mesh_ack,
  output logic                  l2_wb_credit,
  input  logic                  wb_credit_allowed,
  output logic                  mesh_credit_ready,
  output logic                  ack_valid,
  output logic [4:0]            ack_tag,
  output logic                  stale_ack,
  output logic                  wb_passed
);

  // egress opcodes
  localparam logic [3:0] WT_INV = 4'h1;
  localparam logic [3:0] WT_SHR = 4'h2;
  localparam logic [3:0] EVICT = 4'h3;
  localparam logic [3:0] DOWNGRADE = 4'h4;
  localparam logic [3:0] SNP_DATA = 4'h5;
  localparam logic [3:0] SNP_CLEAN = 4'h6;
  localparam logic [3:0] SNP_MISS = 4'h7;

  localparam logic [1:0] KIND_WB = 2'd0;
  localparam logic [1:0] KIND_DIRTY = 2'd1;

  logic                generation;
  logic                wb_slot;
  logic [ENTRIES-1:0]  candidates;
  logic [ENTRIES-1:0]  upper;
  logic [ENTRIES-1:0]  pick_upper;
  logic [ENTRIES-1:0]  pick_any;
  logic [ENTRIES-1:0]  pick;
  logic                pick_valid;
  logic [41:0]         pick_addr;
  logic [4:0]          pick_tag;
  logic                pick_target;
  logic [ENTRIES-1:0]  turn_mask;
  logic [ENTRIES-1:0]  pick_above;
  logic [ENTRIES-1:0]  response_select;
  logic                launch_valid;
  logic                launch_response;
  logic [3:0]          launch_opcode;
  logic [3:0]          launch_id;
  logic                launch_owned;
  logic                launch_data;
  logic                store_block;
  logic                snoop_block;
  logic                demote_ready;
  logic                go;
  logic                keep;
  logic                load_enable;
  logic                load_clk;
  logic [3:0]          next_opcode;
  logic [41:0]         next_addr;
  logic [4:0]          next_tag;
  logic                next_data;
  logic                next_target;
  logic [ENTRIES-1:0]  next_select;
  logic                credit_return;
  logic [3:0]          credits;
  logic [2:0]          granted;
  logic                some_credit;
  logic                two_credits;
  logic                grant;
  logic                grant_wait;
  logic                wb_arrived;
  logic                answer_dirty;
  logic [3:0]          answer_opcode;
  logic [63:0]         response_header;
  logic [63:0]         header;
  logic                flit_enable;
  logic                flit_clk;
  logic                ack_captured;
  logic                ack_generation;
  logic [9:0]          unused_ack_bits;
  logic [27:0]         unused_side_bits;

  // The generation flips once at the end of each core reset and has no
  // reset of its own, because the LLC keeps its acknowledgments across it.
  always_ff @(posedge clk) begin
    if (rst_n_sync & !core_run) begin
      generation <= !generation;
    end
  end

  // A write-back in I1 always takes the next flit slot.
  assign wb_slot = i1_valid & (i1_kind == KIND_WB);
  assign wb_passed = wb_slot;
  assign wb_arrived = i0_valid & i0_wb;

  // pick staged entries round robin
  assign candidates = staged & ~launch_select;
  assign upper = candidates & turn_mask;
  assign pick_upper = upper & (~upper + ENTRIES'(1));
  assign pick_any = candidates & (~candidates + ENTRIES'(1));
  assign pick = (|upper) ? pick_upper : pick_any;
  assign pick_valid = |candidates;
  assign pick_target = |(pick & target);

  always_comb begin
    pick_addr = 42'd0;
    pick_tag = 5'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (pick[entry]) begin
        pick_addr = pick_addr | entry_addr[42*entry +: 42];
        pick_tag = pick_tag | 5'(entry);
      end
    end
  end

  assign pick_above = ~(pick | (pick - ENTRIES'(1)));

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      response_select[entry] = response_hit & (response_tag == 5'(entry));
    end
  end

  // Snoop responses go ahead of demotes. A waiting demote gives way to a
  // new response and is picked again later.
  always_comb begin
    if (response_valid) begin
      next_addr = response_addr;
      next_tag = response_hit ? response_tag : 5'd0;
      next_target = 1'b0;
      next_select = response_select;
    end else begin
      next_addr = pick_addr;
      next_tag = pick_tag;
      next_target = pick_target;
      next_select = pick;
    end
  end

  // Only a snoop response builds its header here. A demote's header comes
  // from staging.
  assign next_opcode = response_hit ? (response_dirty ? SNP_DATA : SNP_CLEAN) : SNP_MISS;
  assign next_data = response_hit & response_dirty;

  // count flit credits
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= mesh_tx_credit & core_run;
    end
  end

  assign some_credit = (credits != 4'd0) | credit_return;
  assign two_credits = (credits > 4'd1) | ((credits == 4'd1) & credit_return);

  // A grant never takes the last free flit credit, so credits that the L2
  // holds unused cannot lock out snoop responses and launches. Four places
  // cover the loop from a grant to its write-back's capture in I0, so an L2
  // that sends in the cycle after each grant gets one write-back a cycle.
  assign grant = two_credits & !granted[2] & wb_credit_allowed;

  // A flit gives way to a grant while the L2 holds no write-back credit and
  // fewer than two flit credits are free. With few flit credits, a stream of
  // snoop responses or launches would otherwise take each credit as it
  // returns, and the L2 would never get a grant.
  assign grant_wait = wb_credit_allowed & (granted == 3'd0) & !two_credits;

  // The mesh stop returns flit credits only after it sees this high. It
  // rises with lsu_hint_ready, in the first cycle that takes inputs.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      mesh_credit_ready <= 1'b0;
    end else begin
      mesh_credit_ready <= 1'b1;
    end
  end

  // block launches on S0 matches
  assign store_block = store_valid & (store_addr == launch_addr);
  assign snoop_block = snoop_valid & (snoop_addr == launch_addr);
  assign demote_ready = !launch_response & |(launch_select & staged) & !store_block & !snoop_block;
  assign go = launch_valid & !wb_slot & some_credit & !grant_wait & (launch_response | demote_ready);
  assign launch = go & !launch_response;
  assign response_sent = go & launch_response;
  assign keep = launch_valid & !go & (launch_response | (demote_ready & !response_valid));
  assign response_take = !keep & response_valid;
  assign response_pending = (launch_valid & launch_response) ? launch_select : '0;

  // An L2 that drops its ready level restarts its count, so the
  // write-back credits that it holds and has not used give their reserved
  // flit credits back.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      credits <= 4'd0;
      granted <= 3'd0;
      l2_wb_credit <= 1'b0;
    end else if (!wb_credit_allowed) begin
      credits <= credits + {3'd0, credit_return} - {3'd0, go} + {1'd0, granted};
      granted <= 3'd0;
      l2_wb_credit <= 1'b0;
    end else begin
      credits <= credits + {3'd0, credit_return} - {3'd0, grant} - {3'd0, go};
      granted <= granted + {2'd0, grant} - {2'd0, wb_arrived};
      l2_wb_credit <= grant;
    end
  end

  // Read staging at the edge that loads the launch register, so the line
  // and header are on the macro outputs in the launch cycle. A held launch
  // does not read again, and the macros keep their words.
  assign stage_read = !keep & (response_valid ? next_data : pick_valid);
  assign stage_slot = response_valid ? response_tag : pick_tag;

  // load the launch register
  assign load_enable = !keep | !rst_n_sync;

  dme_icg u_launch_gate (
    .clk     (clk),
    .en      (load_enable),
    .test_en (scan_en),
    .gclk    (load_clk)
  );

  always_ff @(posedge load_clk) begin
    launch_response <= response_valid;
    launch_opcode <= next_opcode;
    launch_addr <= next_addr;
    launch_tag <= next_tag;
    launch_id <= response_id;
    launch_owned <= response_hit;
    launch_data <= next_data;
    launch_target <= next_target;
    launch_select <= next_select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      launch_valid <= 1'b0;
      turn_mask <= '0;
    end else begin
      launch_valid <= keep | response_valid | pick_valid;
      if (!keep & !response_valid & pick_valid) begin
        turn_mask <= pick_above;
      end
    end
  end

  // build the demote header for staging
  assign answer_dirty = i1_kind == KIND_DIRTY;
  assign answer_opcode = answer_dirty ? (answer_target ? WT_SHR : WT_INV) : (answer_target ? DOWNGRADE : EVICT);
  assign answer_header = {answer_dirty ? i1_hdr[63:56] : 8'd0, 4'd0, generation, i1_hdr[50:46], answer_addr, answer_opcode};

  // load the flit register
  assign unused_side_bits = stage_side[91:64];
  assign response_header = {launch_data ? stage_side[63:56] : 8'd0, launch_id, launch_owned & generation, launch_tag, launch_addr, launch_opcode};
  assign header = launch_response ? response_header : stage_side[63:0];
  assign flit_enable = wb_slot | launch_valid | !rst_n_sync;

  dme_icg u_flit_gate (
    .clk     (clk),
    .en      (flit_enable),
    .test_en (scan_en),
    .gclk    (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    mesh_tx_flit[639:64] <= wb_slot ? i1_line : stage_line;
    mesh_tx_flit[63:0] <= wb_slot ? i1_hdr : header;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      mesh_tx_valid <= 1'b0;
    end else begin
      mesh_tx_valid <= wb_slot | go;
    end
  end

  // decode acknowledgments
  assign unused_ack_bits = mesh_ack[15:6];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ack_captured <= 1'b0;
    end else begin
      ack_captured <= mesh_ack_valid & core_run;
    end
  end

  always_ff @(posedge clk) begin
    ack_tag <= mesh_ack[4:0];
    ack_generation <= mesh_ack[5];
  end

  assign ack_valid = ack_captured & (ack_generation == generation);
  assign stale_ack = ack_captured & (ack_generation != generation);

endmodule
