// Idle window of the core side

`timescale 1ns / 1ps

module dme_idle_window;

  // The harness writes the VCD, because the simulator ignores $dumpoff and
  // the scope and depth of $dumpvars.
  import "DPI-C" function void idle_dump_open(input string path, input string scope);
  import "DPI-C" function void idle_dump_close();

  localparam int PORTS = 16;
  localparam string PORT_NAMES [PORTS] = '{
    "lsu_hint_valid", "lsu_st_valid", "lsu_fill_valid", "l2_in_valid", "mesh_tx_credit", "mesh_snp_valid",
    "mesh_ack_valid", "rst_n low", "l2_req_valid", "l2_upd_valid", "l2_st_hit", "l2_fill_hit", "l2_snp_valid",
    "l2_wb_credit", "mesh_tx_valid", "mesh_snp_credit"};

  string   path;
  longint  first = -1;
  longint  length = 0;
  bit      open = 0;
  bit      closed = 0;
  realtime opened_at = 0.0;
  realtime closed_at = 0.0;
  longint  counts [PORTS] = '{default: 0};
  longint  first_inside = -1;
  string   first_inside_port = "";
  longint  last_before = -1;
  longint  first_after = -1;
  longint  transfers = 0;
  longint  selected_cycles = 0;

  // Read the window
  initial begin
    if (!$value$plusargs("idle_vcd=%s", path) || !$value$plusargs("idle_from=%d", first) ||
        !$value$plusargs("idle_cycles=%d", length)) begin
      $fatal(1, "idle: FAIL, +idle_vcd, +idle_from and +idle_cycles are needed");
    end
    if (first < 1 || length < 1) $fatal(1, "idle: FAIL, window from cycle %0d for %0d cycles is empty", first, length);
    $display("idle: window of %0d cycles from cycle %0d, VCD %s", length, first, path);

    wait (dme_tb.cycle == first);
    idle_dump_open(path, "dme_tb.dut");
    opened_at = $realtime;
    open = 1;
    $display("idle: window opens at cycle %0d, %0.3f ns", first, opened_at);

    wait (dme_tb.cycle == first + length);
    idle_dump_close();
    closed_at = $realtime;
    open = 0;
    closed = 1;
    $display("idle: window closes at cycle %0d, %0.3f ns", first + length, closed_at);
  end

  // Note a core-side transfer
  function void note_port(int index, longint at);
    if (at >= first && at < first + length) begin
      counts[index]++;
      if (first_inside < 0) begin
        first_inside = at;
        first_inside_port = PORT_NAMES[index];
      end
    end else if (at < first) begin
      last_before = at;
    end else if (first_after < 0) begin
      first_after = at;
    end
  endfunction

  // Sample inputs at the rising edge and outputs at the falling edge
  // The bench drives inputs and reads outputs at the falling edge, so each
  // side is read where it is settled, under the bench's cycle number.
  always @(posedge dme_tb.clk) begin
    bit [7:0] inputs;
    inputs = {dme_tb.lsu_hint_valid, dme_tb.lsu_st_valid, dme_tb.lsu_fill_valid, dme_tb.l2_in_valid,
              dme_tb.mesh_tx_credit, dme_tb.mesh_snp_valid, dme_tb.mesh_ack_valid, !dme_tb.rst_n};
    if (first > 0) begin
      for (int index = 0; index < 8; index++) if (inputs[7 - index] !== 1'b0) note_port(index, dme_tb.cycle);
    end
  end

  always @(negedge dme_tb.clk) begin
    bit [7:0] outputs;
    outputs = {dme_tb.l2_req_valid, dme_tb.l2_upd_valid, dme_tb.l2_st_hit, dme_tb.l2_fill_hit, dme_tb.l2_snp_valid,
               dme_tb.l2_wb_credit, dme_tb.mesh_tx_valid, dme_tb.mesh_snp_credit};
    if (first > 0) begin
      for (int index = 0; index < 8; index++) if (outputs[7 - index] !== 1'b0) note_port(8 + index, dme_tb.cycle);
    end
  end

  // Count register transfers in the window
  always @(posedge dme_tb.fclk) begin
    if (open && dme_tb.ahb_hsel === 1'b1) begin
      selected_cycles++;
      if (dme_tb.ahb_htrans[1] === 1'b1 && dme_tb.ahb_hready === 1'b1) transfers++;
    end
  end

  // Report the window
  final begin
    longint events;
    string text;
    events = 0;
    text = "";
    foreach (counts[index]) begin
      events += counts[index];
      if (counts[index] > 0) text = {text, $sformatf(" %s %0d", PORT_NAMES[index], counts[index])};
    end
    $display("idle: run ends at cycle %0d, %0.3f ns", dme_tb.cycle, $realtime);
    if (!closed) begin
      $display("idle: FAIL, the run ended before cycle %0d, where the window closes", first + length);
    end else if (events > 0) begin
      $display("idle: FAIL, %0d core-side transfers in the window, the first at cycle %0d on %s:%s",
               events, first_inside, first_inside_port, text);
    end else begin
      $display("idle: core side idle in cycles %0d to %0d (%0.3f to %0.3f ns), last transfer before at cycle %0d, next after at cycle %0d",
               first, first + length - 1, opened_at, closed_at, last_before, first_after);
      $display("idle: %0d AHB transfers in %0d selected fclk cycles of the window", transfers, selected_cycles);
    end
  end

endmodule
