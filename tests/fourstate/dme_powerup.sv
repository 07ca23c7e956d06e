// Power-up value of the generation bit

`timescale 1ns / 1ps

module dme_powerup;

  // Deposit the generation bit before the first core reset ends. The flop
  // has no reset on purpose, so a four-state run would otherwise carry an
  // unknown generation into every demote header and acknowledgment.
  initial begin
    int value;
    if ($value$plusargs("powerup_generation=%d", value)) begin
      force dme_tb.dut.u_egress.generation = 1'(value);
      #(1.0);
      release dme_tb.dut.u_egress.generation;
      $display("powerup: generation bit deposited as %0d", value);
    end
  end

endmodule
