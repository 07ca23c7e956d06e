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

  // snoops and acknowledgments (east)
  input  logic          mesh_snp_valid,
  input  logic [41:0]   mesh_snp_addr,
  input  logic [3:0]    mesh_snp_id,
  output logic          mesh_snp_credit,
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

endmodule
