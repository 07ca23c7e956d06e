// SEC-DED granule decoder

module dme_secded_dec (
  input  logic [71:0] code,
  output logic [71:0] fixed,
  output logic        ce,
  output logic        ue,
  output logic [7:0]  syndrome
);

  // Codeword position of granule bit index. Data bits take the positions
  // that are not powers of two, c0 to c6 take 1 to 64, and c7 has none.
  function automatic logic [6:0] position(int index);
    int count;
    logic [6:0] result;
    count = 0;
    result = 7'd0;
    if (index < 64) begin
      for (int candidate = 3; candidate < 72; candidate++) begin
        if ((candidate & (candidate - 1)) != 0) begin
          if (count == index) begin
            result = 7'(candidate);
          end
          count = count + 1;
        end
      end
    end else if (index < 71) begin
      result = 7'(1 << (index - 64));
    end
    return result;
  endfunction

  // Granule bits whose position has the given bit set
  function automatic logic [70:0] check_mask(logic [2:0] check_bit);
    logic [70:0] mask;
    for (int index = 0; index < 71; index++) begin
      mask[index] = position(index)[check_bit];
    end
    return mask;
  endfunction

  logic [6:0]  check;
  logic        parity;
  logic [71:0] flip;

  // recompute the position code
  for (genvar check_bit = 0; check_bit < 7; check_bit++) begin : g_check
    localparam logic [70:0] MASK = check_mask(3'(check_bit));
    assign check[check_bit] = ^(code[70:0] & MASK);
  end

  assign parity = ^code;
  assign syndrome = {parity, check};

  // flip the bit at the syndrome's position
  for (genvar index = 0; index < 71; index++) begin : g_flip
    localparam logic [6:0] POSITION = position(index);
    assign flip[index] = parity & (check == POSITION);
  end

  assign flip[71] = parity & (check == 7'd0);
  assign fixed = code ^ flip;

  // classify
  assign ce = parity & (check <= 7'd71);
  assign ue = (parity & (check > 7'd71)) | (!parity & (check != 7'd0));

endmodule
