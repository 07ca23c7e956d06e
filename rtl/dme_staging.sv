// Staging store

module dme_staging (
  input  logic         clk,
  input  logic         wr_line_en,
  input  logic         wr_side_en,
  input  logic [4:0]   wr_slot,
  input  logic [575:0] wr_line,
  input  logic [91:0]  wr_side,
  input  logic         rd_en,
  input  logic [4:0]   rd_slot,
  output logic [575:0] rd_line,
  output logic [91:0]  rd_side
);

  localparam int WORD = 46;
  localparam int LINE_MACROS = 13;
  localparam int SIDE_MACROS = 2;
  localparam int LINE_BITS = LINE_MACROS * WORD;

  logic [LINE_BITS-1:0] line_write;
  logic [LINE_BITS-1:0] line_read;
  logic [LINE_BITS-577:0] unused_line_read;

  // Thirteen words hold the 576-bit line, and the top 22 bits are left at zero.
  assign line_write = {{(LINE_BITS - 576){1'b0}}, wr_line};

  for (genvar column = 0; column < LINE_MACROS; column++) begin : g_line
    dme_rf_32x46 u_rf (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_slot),
      .rd_data (line_read[WORD*column +: WORD]),
      .wr_en   (wr_line_en),
      .wr_addr (wr_slot),
      .wr_data (line_write[WORD*column +: WORD])
    );
  end

  assign rd_line = line_read[575:0];
  assign unused_line_read = line_read[LINE_BITS-1:576];

  // side word
  for (genvar column = 0; column < SIDE_MACROS; column++) begin : g_side
    dme_rf_32x46 u_rf (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_slot),
      .rd_data (rd_side[WORD*column +: WORD]),
      .wr_en   (wr_side_en),
      .wr_addr (wr_slot),
      .wr_data (wr_side[WORD*column +: WORD])
    );
  end

endmodule
