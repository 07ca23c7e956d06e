// AND-OR cell model

// Used by the project's own simulations. The sign-off command brings the
// kit's view of this cell itself, so design.json does not list this file.
module AO22x1_ASAP7_75t_L (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
