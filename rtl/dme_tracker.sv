// In-flight tracker

module dme_tracker #(
  parameter int ENTRIES = 32
) (
  input  logic                    clk,
  input  logic                    rst_n_sync,
  input  logic                    core_run,
  input  logic                    scan_en,
  input  logic                    lsu_st_valid,
  input  logic [41:0]             lsu_st_addr,
  input  logic                    lsu_fill_valid,
  input  logic [41:0]             lsu_fill_addr,
  output logic                    store_valid,
  output logic [41:0]             store_addr,
  output logic                    store_hit,
  output logic                    fill_hit,
  input  logic                    snoop_valid,
  input  logic [41:0]             snoop_addr,
  output logic                    snoop_hit,
  output logic                    snoop_hit_dirty,
  output logic [4:0]              snoop_hit_tag,
  input  logic                    head_valid,
  input  logic [41:0]             head_addr,
  input  logic                    head_op,
  input  logic                    head_allowed,
  output logic                    head_drop,
  output logic                    head_alloc,
  output logic [4:0]              alloc_tag,
  input  logic                    i0_valid,
  input  logic                    i0_wb,
  input  logic [4:0]              i0_tag,
  input  logic                    i1_valid,
  input  logic [1:0]              i1_kind,
  input  logic [4:0]              i1_tag,
  output logic                    line_write,
  output logic                    header_write,
  output logic [41:0]             answer_addr,
  output logic                    answer_target,
  output logic [ENTRIES-1:0]      staged,
  output logic [ENTRIES-1:0]      target,
  output logic [ENTRIES*42-1:0]   entry_addr,
  input  logic                    launch,
  input  logic [ENTRIES-1:0]      launch_select,
  output logic [ENTRIES-1:0]      cancel_pending,
  input  logic                    cancel_sent,
  input  logic [4:0]              cancel_tag,
  input  logic                    ack_valid,
  input  logic [4:0]              ack_tag,
  input  logic [ENTRIES-1:0]      response_pending,
  output logic                    dup_drop,
  output logic                    absent_answer,
  output logic                    prot_err_answer,
  output logic                    demote_done,
  output logic                    prot_err_ack,
  output logic [5:0]              live_entries
);

  // entry phases
  localparam logic [2:0] FREE = 3'd0;
  localparam logic [2:0] REQ = 3'd1;
  localparam logic [2:0] REQ_CANCELLED = 3'd2;
  localparam logic [2:0] STAGED = 3'd3;
  localparam logic [2:0] CANCEL_PENDING = 3'd4;
  localparam logic [2:0] SENT = 3'd5;

  // ingress kinds
  localparam logic [1:0] KIND_WB = 2'd0;
  localparam logic [1:0] KIND_DIRTY = 2'd1;
  localparam logic [1:0] KIND_ABSENT = 2'd3;

  logic [2:0]         phase [ENTRIES];
  logic [2:0]         phase_next [ENTRIES];
  logic [41:0]        address [ENTRIES];
  logic [ENTRIES-1:0] dirty;
  logic [ENTRIES-1:0] acked;
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] requested;
  logic [ENTRIES-1:0] req_cancelled;
  logic [ENTRIES-1:0] sent;
  logic               fill_valid;
  logic [41:0]        fill_addr;
  logic               store_enable;
  logic               store_clk;
  logic               fill_enable;
  logic               fill_clk;
  logic [ENTRIES-1:0] store_match;
  logic [ENTRIES-1:0] fill_match;
  logic [ENTRIES-1:0] snoop_match;
  logic [ENTRIES-1:0] head_match;
  logic [ENTRIES-1:0] cancel_hits;
  logic [ENTRIES-1:0] snoop_sent_hits;
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] lowest_free;
  logic [ENTRIES-1:0] alloc_select;
  logic [ENTRIES-1:0] lookup_select;
  logic [41:0]        lookup_addr;
  logic               lookup_target;
  logic               answer_enable;
  logic               answer_clk;
  logic               answer_open;
  logic [ENTRIES-1:0] answer_select;
  logic               answer_absent;
  logic [ENTRIES-1:0] ack_select;
  logic [ENTRIES-1:0] ack_taken;
  logic [ENTRIES-1:0] pending;
  logic [ENTRIES-1:0] release_sent;
  logic [ENTRIES-1:0] cancel_done;
  logic [5:0]         live_count;

  // capture store and fill addresses
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      store_valid <= 1'b0;
      fill_valid <= 1'b0;
    end else begin
      store_valid <= lsu_st_valid & core_run;
      fill_valid <= lsu_fill_valid & core_run;
    end
  end

  // Clock the address registers only for a valid store or fill. The
  // load-store unit may drive a new address in every cycle, and the match
  // logic of every entry then switched with it (make report-power-classes).
  // Every use of the addresses is qualified by its valid bit.
  assign store_enable = lsu_st_valid | !rst_n_sync;
  assign fill_enable = lsu_fill_valid | !rst_n_sync;

  dme_icg u_store_gate (
    .clk     (clk),
    .en      (store_enable),
    .test_en (scan_en),
    .gclk    (store_clk)
  );

  dme_icg u_fill_gate (
    .clk     (clk),
    .en      (fill_enable),
    .test_en (scan_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge store_clk) begin
    store_addr <= lsu_st_addr;
  end

  always_ff @(posedge fill_clk) begin
    fill_addr <= lsu_fill_addr;
  end

  // store addresses at allocation
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [41:0] line_addr;
    logic        line_target;

    assign entry_enable = alloc_select[entry] | !rst_n_sync;

    dme_icg u_gate (
      .clk     (clk),
      .en      (entry_enable),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      line_addr <= head_addr;
      line_target <= head_op;
    end

    assign address[entry] = line_addr;
    assign target[entry] = line_target;
    assign entry_addr[42*entry +: 42] = line_addr;
  end

  // decode phases
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      live[entry] = phase[entry] != FREE;
      requested[entry] = phase[entry] == REQ;
      req_cancelled[entry] = phase[entry] == REQ_CANCELLED;
      staged[entry] = phase[entry] == STAGED;
      cancel_pending[entry] = phase[entry] == CANCEL_PENDING;
      sent[entry] = phase[entry] == SENT;
    end
  end

  // match every entry
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      store_match[entry] = store_valid & (address[entry] == store_addr);
      fill_match[entry] = fill_valid & (address[entry] == fill_addr);
      snoop_match[entry] = snoop_valid & (address[entry] == snoop_addr);
      head_match[entry] = address[entry] == head_addr;
    end
  end

  // reduce the match results
  assign store_hit = |(store_match & live & ~sent);
  assign fill_hit = |(fill_match & sent);
  assign cancel_hits = (store_match | snoop_match) & (requested | staged);
  assign snoop_sent_hits = snoop_match & sent;
  assign snoop_hit = |snoop_sent_hits;
  assign snoop_hit_dirty = |(snoop_sent_hits & dirty);

  always_comb begin
    snoop_hit_tag = 5'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (snoop_sent_hits[entry]) begin
        snoop_hit_tag = snoop_hit_tag | 5'(entry);
      end
    end
  end

  // allocate or drop the head
  assign free = ~live;
  assign lowest_free = free & (~free + ENTRIES'(1));
  assign head_drop = head_valid & |(head_match & live);
  assign head_alloc = head_valid & !(|(head_match & live)) & (|free) & head_allowed;
  assign alloc_select = lowest_free & {ENTRIES{head_alloc}};

  always_comb begin
    alloc_tag = 5'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (lowest_free[entry]) begin
        alloc_tag = alloc_tag | 5'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      dup_drop <= 1'b0;
    end else begin
      dup_drop <= head_drop;
    end
  end

  // Look up the answer's entry in I0, so that the staging write enable
  // comes from a register. An entry in REQ or REQ_CANCELLED stays in one of
  // them until its answer acts, and a cancelled entry's slot is never read.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      lookup_select[entry] = i0_tag == 5'(entry);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      answer_open <= 1'b0;
    end else begin
      answer_open <= i0_valid & !i0_wb & |(lookup_select & (requested | req_cancelled));
    end
  end

  // select the answer's address for its header
  always_comb begin
    lookup_addr = 42'd0;
    lookup_target = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (lookup_select[entry]) begin
        lookup_addr = lookup_addr | address[entry];
        lookup_target = lookup_target | target[entry];
      end
    end
  end

  assign answer_enable = i0_valid | !rst_n_sync;

  dme_icg u_answer_gate (
    .clk     (clk),
    .en      (answer_enable),
    .test_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_addr <= lookup_addr;
    answer_target <= lookup_target;
  end

  // apply answers
  assign answer_absent = i1_kind == KIND_ABSENT;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      answer_select[entry] = answer_open & (i1_tag == 5'(entry));
    end
  end

  assign line_write = answer_open & (i1_kind == KIND_DIRTY);
  assign header_write = answer_open & !answer_absent;
  assign absent_answer = answer_open & answer_absent;
  assign prot_err_answer = i1_valid & (i1_kind != KIND_WB) & !answer_open;

  // decode acknowledgments
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      ack_select[entry] = ack_valid & (ack_tag == 5'(entry));
      cancel_done[entry] = cancel_sent & (cancel_tag == 5'(entry));
    end
  end

  // A snoop that hits in this cycle already holds the entry, because its
  // response reaches the queue only at the next edge.
  assign pending = response_pending | snoop_sent_hits;
  assign ack_taken = ack_select & sent & ~acked;
  assign release_sent = sent & (ack_taken | acked) & ~pending;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      demote_done <= 1'b0;
      prot_err_ack <= 1'b0;
    end else begin
      demote_done <= |ack_taken;
      prot_err_ack <= ack_valid & !(|ack_taken);
    end
  end

  // compute the next phase
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      phase_next[entry] = phase[entry];
      case (phase[entry])
        REQ: begin
          if (answer_select[entry]) begin
            if (answer_absent) begin
              phase_next[entry] = FREE;
            end else if (cancel_hits[entry]) begin
              phase_next[entry] = CANCEL_PENDING;
            end else begin
              phase_next[entry] = STAGED;
            end
          end else if (cancel_hits[entry]) begin
            phase_next[entry] = REQ_CANCELLED;
          end
        end
        REQ_CANCELLED: begin
          if (answer_select[entry]) begin
            phase_next[entry] = answer_absent ? FREE : CANCEL_PENDING;
          end
        end
        STAGED: begin
          if (cancel_hits[entry]) begin
            phase_next[entry] = CANCEL_PENDING;
          end else if (launch & launch_select[entry]) begin
            phase_next[entry] = SENT;
          end
        end
        CANCEL_PENDING: begin
          if (cancel_done[entry]) begin
            phase_next[entry] = FREE;
          end
        end
        SENT: begin
          if (release_sent[entry]) begin
            phase_next[entry] = FREE;
          end
        end
        default: begin
          phase_next[entry] = alloc_select[entry] ? REQ : FREE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!rst_n_sync) begin
        phase[entry] <= FREE;
      end else begin
        phase[entry] <= phase_next[entry];
      end
    end
  end

  // update entry flags
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (answer_select[entry] & requested[entry]) begin
        dirty[entry] <= i1_kind == KIND_DIRTY;
      end
      if (alloc_select[entry]) begin
        acked[entry] <= 1'b0;
      end else if (ack_taken[entry] & pending[entry]) begin
        acked[entry] <= 1'b1;
      end
    end
  end

  // count live entries
  always_comb begin
    live_count = 6'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      live_count = live_count + {5'd0, live[entry]};
    end
  end

  always_ff @(posedge clk) begin
    live_entries <= live_count;
  end

endmodule
