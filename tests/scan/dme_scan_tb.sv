// Scan shift testbench

`timescale 1ns / 1ps

module dme_scan_tb;

  // Chain lengths and polarities of the netlist under test
  `include "scan_chains.svh"

  localparam integer FABRIC_CHAIN = CHAINS - 1;

  logic          clk = 1'b0;
  logic          fclk = 1'b0;
  logic          rst_n = 1'b1;
  logic          frst_n = 1'b1;
  logic          scan_en = 1'b1;
  logic          test_mode = 1'b1;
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
  logic          l2_ready = 1'b0;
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
  logic          ahb_hready = 1'b1;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [31:0]   ahb_hrdata;
  wire           irq;

  dme dut (.*);

  // Pattern state
  reg [CYCLES-1:0] driven [0:CHAINS-1];
  reg [31:0]       state [0:CHAINS-1];
  integer          mismatches [0:CHAINS-1];
  integer          early [0:CHAINS-1];
  integer          first_miss [0:CHAINS-1];
  integer          moved [0:CHAINS-1];
  reg [CHAINS-1:0] held;
  integer          seed;
  integer          failures;

  function automatic integer length_of(input integer chain);
    length_of = LENGTHS[chain*16 +: 16];
  endfunction

  function automatic [31:0] step(input [31:0] value);
    reg [31:0] next;
    begin
      next = value ^ (value << 13);
      next = next ^ (next >> 17);
      step = next ^ (next << 5);
    end
  endfunction

  // Shift every chain of one clock
  // A bit driven before shift edge k must appear at scan_out just before
  // edge k + length, and the output must stay unknown before that, since
  // every flop starts unknown. The other clock's chains must not move.
  task automatic shift(input bit fabric);
    integer cycle;
    integer chain;
    integer length;
    integer cycles;
    reg     expected;
    begin
      cycles = 0;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if ((chain == FABRIC_CHAIN) == fabric && length_of(chain) + WINDOW > cycles) begin
          cycles = length_of(chain) + WINDOW;
        end
      end
      if (fabric) begin
        $display("scan: shifting the fclk chain for %0d cycles", cycles);
      end else begin
        $display("scan: shifting the clk chains for %0d cycles", cycles);
      end

      for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          length = length_of(chain);
          if ((chain == FABRIC_CHAIN) != fabric) begin
            if (scan_out[chain] !== held[chain]) begin
              moved[chain] = moved[chain] + 1;
            end
          end else if (cycle < length) begin
            if (scan_out[chain] !== 1'bx) begin
              early[chain] = early[chain] + 1;
            end
          end else if (cycle < length + WINDOW) begin
            expected = driven[chain][cycle - length] ^ INVERTED[chain];
            if (scan_out[chain] !== expected) begin
              if (mismatches[chain] == 0) begin
                first_miss[chain] = cycle - length;
              end
              mismatches[chain] = mismatches[chain] + 1;
            end
          end
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
          if ((chain == FABRIC_CHAIN) == fabric) begin
            state[chain] = step(state[chain]);
            driven[chain][cycle] = state[chain][0];
            scan_in[chain] = state[chain][0];
          end
        end

        #5;
        if (fabric) begin
          fclk = 1'b1;
        end else begin
          clk = 1'b1;
        end
        #5;
        fclk = 1'b0;
        clk = 1'b0;
      end
      held = scan_out;
    end
  endtask

  initial begin
    integer chain;
    string  polarity;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      state[chain] = 32'h9e3779b9 * (chain + 1) ^ seed;
      mismatches[chain] = 0;
      early[chain] = 0;
      moved[chain] = 0;
      first_miss[chain] = -1;
    end

    // Settle the clock gates' latches with both clocks low
    #10;
    held = scan_out;
    shift(1'b0);
    shift(1'b1);

    // Report each chain
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      polarity = INVERTED[chain] ? "inverted" : "true";
      if (mismatches[chain] == 0 && early[chain] == 0 && moved[chain] == 0) begin
        $display("scan: chain %0d, %0d flops, %s, %0d bits out after %0d shifts: pass",
                 chain, length_of(chain), polarity, WINDOW, length_of(chain));
      end else begin
        failures = failures + 1;
        $display("scan: chain %0d, %0d flops, %s, %0d of %0d bits wrong (first %0d), %0d outputs known before full, %0d moves on the other clock: FAIL",
                 chain, length_of(chain), polarity, mismatches[chain], WINDOW,
                 first_miss[chain], early[chain], moved[chain]);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
