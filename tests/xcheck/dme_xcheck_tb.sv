// Four-state reset check

`timescale 1ns / 1ps

module dme_xcheck_tb;

  // Clocks
  logic clk = 1'b0;
  logic fclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.25 fclk = ~fclk;
  end

  // Design, with every input known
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
  wire           l2_snp_valid;
  wire           l2_snp_hit;
  wire  [3:0]    l2_snp_id;
  wire           l2_wb_credit;
  logic          l2_ready = 1'b1;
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
  logic          mesh_stop_ready = 1'b1;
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

  assign ahb_hready = 1'b1;

  dme dut (.*);

  // Control outputs
  // The valid, ready, hit, credit, response and interrupt outputs are
  // checked. Request and update fields, the flit, read data and scan outputs
  // are left out, because they come from data registers that have no reset
  // and mean something only while their valid is high.
  localparam int CONTROLS = 14;

  localparam string NAMES [CONTROLS] = '{
    "lsu_hint_ready", "l2_req_valid", "l2_upd_valid", "l2_st_hit", "l2_fill_hit", "l2_wb_credit", "mesh_tx_valid",
    "mesh_snp_credit", "l2_snp_valid", "l2_snp_hit", "mesh_credit_ready", "ahb_hreadyout", "ahb_hresp", "irq"
  };

  logic controls [CONTROLS];

  assign controls[0] = lsu_hint_ready;
  assign controls[1] = l2_req_valid;
  assign controls[2] = l2_upd_valid;
  assign controls[3] = l2_st_hit;
  assign controls[4] = l2_fill_hit;
  assign controls[5] = l2_wb_credit;
  assign controls[6] = mesh_tx_valid;
  assign controls[7] = mesh_snp_credit;
  assign controls[8] = l2_snp_valid;
  assign controls[9] = l2_snp_hit;
  assign controls[10] = mesh_credit_ready;
  assign controls[11] = ahb_hreadyout;
  assign controls[12] = ahb_hresp;
  assign controls[13] = irq;

  int failures [CONTROLS];
  int samples = 0;
  bit checking = 0;

  // Sample the core outputs on clk and the fabric outputs on fclk.
  function void check(int first, int last);
    for (int index = first; index <= last; index++) begin
      if ($isunknown(controls[index])) begin
        if (failures[index] == 0) begin
          $error("xcheck: %s unknown at %0.2f ns: %b", NAMES[index], $realtime, controls[index]);
        end
        failures[index]++;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      check(0, 10);
      samples++;
    end
  end

  always @(negedge fclk) begin
    if (checking) check(11, 13);
  end

  initial begin
    $display("xcheck: both resets held for 20 fclk cycles from an unknown state");
    repeat (20) @(negedge fclk);
    rst_n = 1'b1;
    frst_n = 1'b1;
    checking = 1;
    $display("xcheck: resets released at %0.2f ns, checking %0d control outputs", $realtime, CONTROLS);

    // Return the mesh stop's flit credits once the block takes inputs.
    while (lsu_hint_ready !== 1'b1) @(negedge clk);
    $display("xcheck: lsu_hint_ready high at %0.2f ns, returning 15 flit credits", $realtime);
    repeat (15) begin
      mesh_tx_credit = 1'b1;
      @(negedge clk);
    end
    mesh_tx_credit = 1'b0;

    // Read CTRL across the handshake.
    @(negedge fclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    @(negedge fclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (40) @(negedge fclk);
    $display("xcheck: %0d clk cycles checked after the resets", samples);

    begin
      int unknown;
      unknown = 0;
      foreach (failures[index]) begin
        if (failures[index] > 0) begin
          $display("xcheck: %s unknown in %0d samples", NAMES[index], failures[index]);
          unknown++;
        end
      end
      if (unknown == 0) $display("XCHECK PASS");
      else $display("XCHECK FAIL: %0d of %0d control outputs unknown after reset", unknown, CONTROLS);
    end
    $finish;
  end

endmodule
