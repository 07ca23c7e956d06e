// L2 request, update and hit outputs

module dme_l2_if #(
  parameter int ENTRIES = 32
) (
  input  logic                  clk,
  input  logic                  rst_n_sync,
  input  logic                  core_run,
  input  logic                  alloc,
  input  logic [4:0]            alloc_tag,
  input  logic [41:0]           alloc_addr,
  input  logic                  alloc_op,
  input  logic                  launch,
  input  logic [41:0]           launch_addr,
  input  logic [4:0]            launch_tag,
  input  logic                  launch_target,
  input  logic [ENTRIES-1:0]    cancel_pending,
  input  logic [ENTRIES*42-1:0] entry_addr,
  input  logic                  store_hit,
  input  logic                  fill_hit,
  input  logic                  snoop_valid,
  input  logic                  snoop_hit,
  input  logic [3:0]            snoop_id,
  output logic                  cancel_sent,
  output logic                  wb_credit_allowed,
  input  logic                  l2_ready,
  output logic                  l2_req_valid,
  output logic [41:0]           l2_req_addr,
  output logic [4:0]            l2_req_tag,
  output logic                  l2_req_op,
  output logic                  l2_upd_valid,
  output logic [1:0]            l2_upd_op,
  output logic [41:0]           l2_upd_addr,
  output logic [4:0]            l2_upd_tag,
  output logic                  l2_st_hit,
  output logic                  l2_fill_hit,
  output logic                  l2_snp_valid,
  output logic                  l2_snp_hit,
  output logic [3:0]            l2_snp_id
);

  // update opcodes
  localparam logic [1:0] CANCEL = 2'd0;
  localparam logic [1:0] COMMIT_SHARED = 2'd1;
  localparam logic [1:0] COMMIT_INVALID = 2'd2;

  logic [ENTRIES-1:0] on_port;
  logic [ENTRIES-1:0] candidates;
  logic [ENTRIES-1:0] choice;
  logic [41:0]        choice_addr;
  logic [4:0]         choice_tag;

  // register demote requests
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      l2_req_valid <= 1'b0;
    end else begin
      l2_req_valid <= alloc;
    end
  end

  always_ff @(posedge clk) begin
    l2_req_addr <= alloc_addr;
    l2_req_tag <= alloc_tag;
    l2_req_op <= alloc_op;
  end

  // The CANCEL on the port frees its entry at the next edge, so it is left
  // out of this cycle's choice.
  assign cancel_sent = l2_upd_valid & (l2_upd_op == CANCEL);

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      on_port[entry] = cancel_sent & (l2_upd_tag == 5'(entry));
    end
  end

  // choose the lowest pending CANCEL
  assign candidates = cancel_pending & ~on_port;
  assign choice = candidates & (~candidates + ENTRIES'(1));

  always_comb begin
    choice_addr = 42'd0;
    choice_tag = 5'd0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (choice[entry]) begin
        choice_addr = choice_addr | entry_addr[42*entry +: 42];
        choice_tag = choice_tag | 5'(entry);
      end
    end
  end

  // give COMMIT the port first
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      l2_upd_valid <= 1'b0;
    end else begin
      l2_upd_valid <= launch | (|candidates);
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      l2_upd_op <= launch_target ? COMMIT_SHARED : COMMIT_INVALID;
      l2_upd_addr <= launch_addr;
      l2_upd_tag <= launch_tag;
    end else begin
      l2_upd_op <= CANCEL;
      l2_upd_addr <= choice_addr;
      l2_upd_tag <= choice_tag;
    end
  end

  // register store and fill hits
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      l2_st_hit <= 1'b0;
      l2_fill_hit <= 1'b0;
    end else begin
      l2_st_hit <= store_hit;
      l2_fill_hit <= fill_hit;
    end
  end

  // The L2 looks up each snoop in the cycle in which it takes this result,
  // so its lookup and this block's match see the same order of updates.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      l2_snp_valid <= 1'b0;
      l2_snp_hit <= 1'b0;
    end else begin
      l2_snp_valid <= snoop_valid;
      l2_snp_hit <= snoop_valid & snoop_hit;
    end
  end

  always_ff @(posedge clk) begin
    l2_snp_id <= snoop_id;
  end

  // Write-back credits go only to an L2 that counts them.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      wb_credit_allowed <= 1'b0;
    end else begin
      wb_credit_allowed <= l2_ready & core_run;
    end
  end

endmodule
