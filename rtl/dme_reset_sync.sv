// Reset synchronizer

module dme_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stages;
  logic       functional;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // In test mode the reset comes straight from the pin, so that scan can
  // control it. The bypass is a kit cell, because synthesis builds a
  // multiplexer here with a consensus term that keeps the pin wired to the
  // registers while test mode is off.
  assign functional = !test_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (rst_n),
    .B1 (functional),
    .B2 (stages[1]),
    .Y  (rst_n_sync)
  );

endmodule
