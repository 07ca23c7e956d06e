// Reset synchronizer

module dme_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic [1:0] stages;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // In test mode the reset comes straight from the pin, so that scan can
  // control it.
  assign rst_n_sync = test_mode ? rst_n : stages[1];

endmodule
