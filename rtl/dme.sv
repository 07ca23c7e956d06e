// Dewberry-DME top level

module dme #(
  parameter int ENTRIES = 32
) (
  // clocks, resets and test (south)
  input  logic          clk,
  input  logic          fclk,
  input  logic          rst_n,
  input  logic          frst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out,

  // L2 controller ingress (west)
  input  logic          l2_in_valid,
  input  logic [63:0]   l2_in_hdr,
  input  logic [575:0]  l2_in_line,

  // L2 controller requests, updates and hits (west)
  output logic          l2_req_valid,
  output logic [41:0]   l2_req_addr,
  output logic [4:0]    l2_req_tag,
  output logic          l2_req_op,
  output logic          l2_upd_valid,
  output logic [1:0]    l2_upd_op,
  output logic [41:0]   l2_upd_addr,
  output logic [4:0]    l2_upd_tag,
  output logic          l2_st_hit,
  output logic          l2_fill_hit,
  output logic          l2_wb_credit,
  input  logic          l2_ready,
  output logic          l2_snp_valid,
  output logic          l2_snp_hit,
  output logic [3:0]    l2_snp_id,

  // load-store unit (west)
  input  logic          lsu_hint_valid,
  input  logic [47:0]   lsu_hint,
  output logic          lsu_hint_ready,
  input  logic          lsu_st_valid,
  input  logic [41:0]   lsu_st_addr,
  input  logic          lsu_fill_valid,
  input  logic [41:0]   lsu_fill_addr,

  // mesh stop channel (east)
  output logic          mesh_tx_valid,
  output logic [639:0]  mesh_tx_flit,
  input  logic          mesh_tx_credit,
  output logic          mesh_credit_ready,

  // snoops and acknowledgments (east)
  input  logic          mesh_snp_valid,
  input  logic [41:0]   mesh_snp_addr,
  input  logic [3:0]    mesh_snp_id,
  output logic          mesh_snp_credit,
  input  logic          mesh_stop_ready,
  input  logic          mesh_ack_valid,
  input  logic [15:0]   mesh_ack,

  // AHB-Lite slave on fclk (north)
  input  logic          ahb_hsel,
  input  logic [7:0]    ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,
  output logic          irq
);

  logic               rst_n_sync;
  logic               frst_n_sync;
  logic               core_run;
  logic               demote_en;
  logic [7:0]         throttle_gap;
  logic [16:0]        unused_scan_in;

  logic               ingress_valid;
  logic               i0_valid;
  logic               i0_wb;
  logic [4:0]         i0_tag;
  logic               i1_valid;
  logic [1:0]         i1_kind;
  logic [4:0]         i1_tag;
  logic [63:0]        i1_hdr;
  logic [575:0]       i1_line;
  logic [3:0]         err_ce_count;
  logic [3:0]         err_ue_count;
  logic [2:0]         err_granule;
  logic [7:0]         err_syndrome;

  logic               head_valid;
  logic [41:0]        head_addr;
  logic               head_op;
  logic               head_allowed;
  logic               head_drop;
  logic               head_alloc;
  logic [4:0]         alloc_tag;
  logic [9:0]         queue_level;
  logic               hint_taken;
  logic               disabled_drop;

  logic               store_valid;
  logic [41:0]        store_addr;
  logic               store_hit;
  logic               fill_hit;
  logic               snoop_valid;
  logic [41:0]        snoop_addr;
  logic [3:0]         snoop_id;
  logic               wb_credit_allowed;
  logic               snoop_hit;
  logic               snoop_hit_dirty;
  logic [4:0]         snoop_hit_tag;
  logic               line_write;
  logic               header_write;
  logic [41:0]        answer_addr;
  logic               answer_target;
  logic [63:0]        answer_header;
  logic [ENTRIES-1:0] staged;
  logic [ENTRIES-1:0] target;
  logic [ENTRIES*42-1:0] entry_addr;
  logic [ENTRIES-1:0] cancel_pending;
  logic               cancel_sent;
  logic               ack_valid;
  logic [4:0]         ack_tag;
  logic [ENTRIES-1:0] queue_pending;
  logic [ENTRIES-1:0] launch_pending;
  logic [ENTRIES-1:0] response_pending;
  logic               dup_drop;
  logic               absent_answer;
  logic               prot_err_answer;
  logic               demote_done;
  logic               prot_err_ack;
  logic [5:0]         live_entries;

  logic               stage_read;
  logic [4:0]         stage_slot;
  logic [575:0]       stage_line;
  logic [91:0]        stage_side;
  logic               launch;
  logic [ENTRIES-1:0] launch_select;
  logic [41:0]        launch_addr;
  logic [4:0]         launch_tag;
  logic               launch_target;
  logic               response_valid;
  logic [41:0]        response_addr;
  logic [3:0]         response_id;
  logic               response_hit;
  logic               response_dirty;
  logic [4:0]         response_tag;
  logic               response_take;
  logic               response_sent;
  logic               snoop_hit_event;
  logic               stale_ack;
  logic               wb_passed;
  logic               err_valid;

  // The flow inserts and stitches the scan chains.
  assign scan_out = 17'd0;
  assign unused_scan_in = scan_in;

  // reset synchronizers
  dme_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  dme_reset_sync u_fabric_reset (
    .clk        (fclk),
    .rst_n      (frst_n),
    .test_mode  (test_mode),
    .rst_n_sync (frst_n_sync)
  );

  // hint intake
  dme_intake u_intake (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .scan_en        (scan_en),
    .lsu_hint_valid (lsu_hint_valid),
    .lsu_hint       (lsu_hint),
    .lsu_hint_ready (lsu_hint_ready),
    .demote_en      (demote_en),
    .throttle_gap   (throttle_gap),
    .head_drop      (head_drop),
    .head_alloc     (head_alloc),
    .core_run       (core_run),
    .head_valid     (head_valid),
    .head_addr      (head_addr),
    .head_op        (head_op),
    .head_allowed   (head_allowed),
    .queue_level    (queue_level),
    .hint_taken     (hint_taken),
    .disabled_drop  (disabled_drop)
  );

  // ingress and ECC
  assign ingress_valid = l2_in_valid & core_run;

  dme_ingress u_ingress (
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .in_valid        (ingress_valid),
    .in_hdr          (l2_in_hdr),
    .in_line         (l2_in_line),
    .i0_valid        (i0_valid),
    .i0_wb           (i0_wb),
    .i0_tag          (i0_tag),
    .i1_valid        (i1_valid),
    .i1_kind         (i1_kind),
    .i1_tag          (i1_tag),
    .i1_hdr          (i1_hdr),
    .i1_line         (i1_line),
    .err_ce_count    (err_ce_count),
    .err_ue_count    (err_ue_count),
    .err_granule     (err_granule),
    .err_syndrome    (err_syndrome),
    .scan_en         (scan_en)
  );

  // in-flight tracker
  assign response_pending = queue_pending | launch_pending;

  dme_tracker #(
    .ENTRIES (ENTRIES)
  ) u_tracker (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .core_run         (core_run),
    .scan_en          (scan_en),
    .lsu_st_valid     (lsu_st_valid),
    .lsu_st_addr      (lsu_st_addr),
    .lsu_fill_valid   (lsu_fill_valid),
    .lsu_fill_addr    (lsu_fill_addr),
    .store_valid      (store_valid),
    .store_addr       (store_addr),
    .store_hit        (store_hit),
    .fill_hit         (fill_hit),
    .snoop_valid      (snoop_valid),
    .snoop_addr       (snoop_addr),
    .snoop_hit        (snoop_hit),
    .snoop_hit_dirty  (snoop_hit_dirty),
    .snoop_hit_tag    (snoop_hit_tag),
    .head_valid       (head_valid),
    .head_addr        (head_addr),
    .head_op          (head_op),
    .head_allowed     (head_allowed),
    .head_drop        (head_drop),
    .head_alloc       (head_alloc),
    .alloc_tag        (alloc_tag),
    .i0_valid         (i0_valid),
    .i0_wb            (i0_wb),
    .i0_tag           (i0_tag),
    .i1_valid         (i1_valid),
    .i1_kind          (i1_kind),
    .i1_tag           (i1_tag),
    .line_write       (line_write),
    .header_write     (header_write),
    .answer_addr      (answer_addr),
    .answer_target    (answer_target),
    .staged           (staged),
    .target           (target),
    .entry_addr       (entry_addr),
    .launch           (launch),
    .launch_select    (launch_select),
    .cancel_pending   (cancel_pending),
    .cancel_sent      (cancel_sent),
    .cancel_tag       (l2_upd_tag),
    .ack_valid        (ack_valid),
    .ack_tag          (ack_tag),
    .response_pending (response_pending),
    .dup_drop         (dup_drop),
    .absent_answer    (absent_answer),
    .prot_err_answer  (prot_err_answer),
    .demote_done      (demote_done),
    .prot_err_ack     (prot_err_ack),
    .live_entries     (live_entries)
  );

  // staging
  dme_staging u_staging (
    .clk        (clk),
    .wr_line_en (line_write),
    .wr_side_en (header_write),
    .wr_slot    (i1_tag),
    .wr_line    (i1_line),
    .wr_side    ({28'd0, answer_header}),
    .rd_en      (stage_read),
    .rd_slot    (stage_slot),
    .rd_line    (stage_line),
    .rd_side    (stage_side)
  );

  // snoops
  dme_snoop #(
    .ENTRIES (ENTRIES)
  ) u_snoop (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .core_run         (core_run),
    .scan_en          (scan_en),
    .mesh_snp_valid   (mesh_snp_valid),
    .mesh_snp_addr    (mesh_snp_addr),
    .mesh_snp_id      (mesh_snp_id),
    .mesh_snp_credit  (mesh_snp_credit),
    .mesh_stop_ready  (mesh_stop_ready),
    .snoop_valid      (snoop_valid),
    .snoop_addr       (snoop_addr),
    .snoop_id         (snoop_id),
    .snoop_hit        (snoop_hit),
    .snoop_hit_dirty  (snoop_hit_dirty),
    .snoop_hit_tag    (snoop_hit_tag),
    .response_valid   (response_valid),
    .response_addr    (response_addr),
    .response_id      (response_id),
    .response_hit     (response_hit),
    .response_dirty   (response_dirty),
    .response_tag     (response_tag),
    .response_take    (response_take),
    .response_sent    (response_sent),
    .response_pending (queue_pending),
    .snoop_hit_event  (snoop_hit_event)
  );

  // egress
  dme_egress #(
    .ENTRIES (ENTRIES)
  ) u_egress (
    .clk              (clk),
    .rst_n_sync       (rst_n_sync),
    .core_run         (core_run),
    .scan_en          (scan_en),
    .i0_valid         (i0_valid),
    .i0_wb            (i0_wb),
    .i1_valid         (i1_valid),
    .i1_kind          (i1_kind),
    .i1_hdr           (i1_hdr),
    .i1_line          (i1_line),
    .answer_addr      (answer_addr),
    .answer_target    (answer_target),
    .answer_header    (answer_header),
    .stage_read       (stage_read),
    .stage_slot       (stage_slot),
    .stage_line       (stage_line),
    .stage_side       (stage_side),
    .staged           (staged),
    .target           (target),
    .entry_addr       (entry_addr),
    .launch           (launch),
    .launch_select    (launch_select),
    .launch_addr      (launch_addr),
    .launch_tag       (launch_tag),
    .launch_target    (launch_target),
    .store_valid      (store_valid),
    .store_addr       (store_addr),
    .snoop_valid      (snoop_valid),
    .snoop_addr       (snoop_addr),
    .response_valid   (response_valid),
    .response_addr    (response_addr),
    .response_id      (response_id),
    .response_hit     (response_hit),
    .response_dirty   (response_dirty),
    .response_tag     (response_tag),
    .response_take    (response_take),
    .response_sent    (response_sent),
    .response_pending (launch_pending),
    .mesh_tx_valid    (mesh_tx_valid),
    .mesh_tx_flit     (mesh_tx_flit),
    .mesh_tx_credit   (mesh_tx_credit),
    .mesh_ack_valid   (mesh_ack_valid),
    .mesh_ack         (mesh_ack),
    .l2_wb_credit     (l2_wb_credit),
    .wb_credit_allowed (wb_credit_allowed),
    .mesh_credit_ready (mesh_credit_ready),
    .ack_valid        (ack_valid),
    .ack_tag          (ack_tag),
    .stale_ack        (stale_ack),
    .wb_passed        (wb_passed)
  );

  // L2 requests, updates and hits
  dme_l2_if #(
    .ENTRIES (ENTRIES)
  ) u_l2_if (
    .clk            (clk),
    .rst_n_sync     (rst_n_sync),
    .core_run       (core_run),
    .alloc          (head_alloc),
    .alloc_tag      (alloc_tag),
    .alloc_addr     (head_addr),
    .alloc_op       (head_op),
    .launch         (launch),
    .launch_addr    (launch_addr),
    .launch_tag     (launch_tag),
    .launch_target  (launch_target),
    .cancel_pending (cancel_pending),
    .entry_addr     (entry_addr),
    .store_hit      (store_hit),
    .fill_hit       (fill_hit),
    .snoop_valid    (snoop_valid),
    .snoop_hit      (snoop_hit),
    .snoop_id       (snoop_id),
    .cancel_sent    (cancel_sent),
    .wb_credit_allowed (wb_credit_allowed),
    .l2_ready       (l2_ready),
    .l2_req_valid   (l2_req_valid),
    .l2_req_addr    (l2_req_addr),
    .l2_req_tag     (l2_req_tag),
    .l2_req_op      (l2_req_op),
    .l2_upd_valid   (l2_upd_valid),
    .l2_upd_op      (l2_upd_op),
    .l2_upd_addr    (l2_upd_addr),
    .l2_upd_tag     (l2_upd_tag),
    .l2_st_hit      (l2_st_hit),
    .l2_fill_hit    (l2_fill_hit),
    .l2_snp_valid   (l2_snp_valid),
    .l2_snp_hit     (l2_snp_hit),
    .l2_snp_id      (l2_snp_id)
  );

  // registers and AHB-Lite slave
  assign err_valid = (err_ce_count != 4'd0) | (err_ue_count != 4'd0);

  dme_regs u_regs (
    .fclk            (fclk),
    .frst_n_sync     (frst_n_sync),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .clk             (clk),
    .rst_n_sync      (rst_n_sync),
    .scan_en         (scan_en),
    .demote_en       (demote_en),
    .throttle_gap    (throttle_gap),
    .live_entries    (live_entries),
    .queue_level     (queue_level),
    .ce_inc          (err_ce_count),
    .ue_inc          (err_ue_count),
    .err_valid       (err_valid),
    .err_granule     (err_granule),
    .err_syndrome    (err_syndrome),
    .hint_taken      (hint_taken),
    .dup_drop        (dup_drop),
    .disabled_drop   (disabled_drop),
    .demote_done     (demote_done),
    .cancel_sent     (cancel_sent),
    .absent_answer   (absent_answer),
    .snoop_hit       (snoop_hit_event),
    .wb_passed       (wb_passed),
    .stale_ack       (stale_ack),
    .prot_err_answer (prot_err_answer),
    .prot_err_ack    (prot_err_ack)
  );

endmodule
