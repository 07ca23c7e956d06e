// Clock gate cell model

// Used by the project's own simulations. The sign-off command brings the
// kit's view of this cell itself, so design.json does not list this file.
module ICGx1_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open;

  // latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      open = ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
