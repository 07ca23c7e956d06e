// Line, ECC and header formats

package dme_line_pkg;

  typedef bit [63:0]  header_t;
  typedef bit [71:0]  granule_t;
  typedef bit [575:0] line_t;
  typedef bit [511:0] data_t;

  // Ingress opcodes
  localparam bit [3:0] IN_WB         = 4'h0;
  localparam bit [3:0] IN_ANS_DIRTY  = 4'h8;
  localparam bit [3:0] IN_ANS_CLEAN  = 4'h9;
  localparam bit [3:0] IN_ANS_ABSENT = 4'hA;

  // Egress opcodes
  localparam bit [3:0] OUT_WB        = 4'h0;
  localparam bit [3:0] OUT_WT_INV    = 4'h1;
  localparam bit [3:0] OUT_WT_SHR    = 4'h2;
  localparam bit [3:0] OUT_EVICT     = 4'h3;
  localparam bit [3:0] OUT_DOWNGRADE = 4'h4;
  localparam bit [3:0] OUT_SNP_DATA  = 4'h5;
  localparam bit [3:0] OUT_SNP_CLEAN = 4'h6;
  localparam bit [3:0] OUT_SNP_MISS  = 4'h7;

  // State updates
  localparam bit [1:0] UPD_CANCEL         = 2'd0;
  localparam bit [1:0] UPD_COMMIT_SHARED  = 2'd1;
  localparam bit [1:0] UPD_COMMIT_INVALID = 2'd2;

  typedef enum bit [1:0] {
    GRANULE_CLEAN,
    GRANULE_CORRECTED,
    GRANULE_POISONED
  } granule_kind_t;

  typedef struct packed {
    granule_t      granule;
    granule_kind_t kind;
    bit [7:0]      syndrome;
  } granule_result_t;

  typedef struct {
    line_t    line;
    bit [7:0] poison;
    int       corrected;
    int       poisoned;
    bit [7:0] error_granules;
    bit [7:0] syndromes [8];
  } line_result_t;

  // Header fields
  function automatic header_t make_header(bit [3:0] opcode, bit [41:0] address, bit [4:0] tag,
                                          bit generation, bit [3:0] snoop_id, bit [7:0] poison);
    return {poison, snoop_id, generation, tag, address, opcode};
  endfunction

  function automatic bit [3:0] header_opcode(header_t header);
    return header[3:0];
  endfunction

  function automatic bit [41:0] header_address(header_t header);
    return header[45:4];
  endfunction

  function automatic bit [4:0] header_tag(header_t header);
    return header[50:46];
  endfunction

  function automatic bit header_generation(header_t header);
    return header[51];
  endfunction

  function automatic bit [3:0] header_snoop_id(header_t header);
    return header[55:52];
  endfunction

  function automatic bit [7:0] header_poison(header_t header);
    return header[63:56];
  endfunction

  function automatic header_t with_poison(header_t header, bit [7:0] poison);
    header[63:56] = poison;
    return header;
  endfunction

  // Codeword positions
  function automatic bit [63:0][6:0] build_data_positions();
    bit [63:0][6:0] positions;
    int index;
    index = 0;
    for (int position = 1; position <= 71; position++) begin
      if ((position & (position - 1)) != 0) begin
        positions[index] = 7'(position);
        index++;
      end
    end
    return positions;
  endfunction

  localparam bit [63:0][6:0] DATA_POSITIONS = build_data_positions();

  function automatic bit [6:0][63:0] build_check_masks();
    bit [6:0][63:0] masks;
    masks = '0;
    for (int index = 0; index < 64; index++) begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        if (DATA_POSITIONS[index][bit_index]) masks[bit_index][index] = 1'b1;
      end
    end
    return masks;
  endfunction

  localparam bit [6:0][63:0] CHECK_MASKS = build_check_masks();

  // Map a codeword position to its bit, with c7 at position 0
  function automatic int position_bit(int position);
    if (position == 0) return 71;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      if (position == (1 << bit_index)) return 64 + bit_index;
    end
    for (int index = 0; index < 64; index++) begin
      if (int'(DATA_POSITIONS[index]) == position) return index;
    end
    return -1;
  endfunction

  // Encode
  function automatic granule_t encode_granule(bit [63:0] data);
    bit [6:0] check;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      check[bit_index] = ^(data & CHECK_MASKS[bit_index]);
    end
    return {(^data) ^ (^check), check, data};
  endfunction

  function automatic line_t encode_line(data_t data);
    line_t line;
    for (int granule = 0; granule < 8; granule++) begin
      line[72 * granule +: 72] = encode_granule(data[64 * granule +: 64]);
    end
    return line;
  endfunction

  // Decode
  function automatic granule_result_t decode_granule(granule_t received);
    granule_result_t result;
    bit [6:0] syndrome;
    bit parity;
    int flip;
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      syndrome[bit_index] = (^(received[63:0] & CHECK_MASKS[bit_index])) ^ received[64 + bit_index];
    end
    parity = ^received;
    result.granule = received;
    result.syndrome = {parity, syndrome};
    if (!parity && syndrome == 0) begin
      result.kind = GRANULE_CLEAN;
    end else if (parity && syndrome == 0) begin
      result.granule[71] = ~received[71];
      result.kind = GRANULE_CORRECTED;
    end else if (parity && syndrome <= 71) begin
      flip = position_bit(int'(syndrome));
      result.granule[flip] = ~received[flip];
      result.kind = GRANULE_CORRECTED;
    end else begin
      result.kind = GRANULE_POISONED;
    end
    return result;
  endfunction

  function automatic line_result_t decode_line(line_t received);
    line_result_t result;
    granule_result_t granule_result;
    result.poison = '0;
    result.corrected = 0;
    result.poisoned = 0;
    result.error_granules = '0;
    for (int granule = 0; granule < 8; granule++) begin
      granule_result = decode_granule(received[72 * granule +: 72]);
      result.line[72 * granule +: 72] = granule_result.granule;
      result.syndromes[granule] = granule_result.syndrome;
      case (granule_result.kind)
        GRANULE_CORRECTED: begin
          result.corrected++;
          result.error_granules[granule] = 1'b1;
        end
        GRANULE_POISONED: begin
          result.poisoned++;
          result.poison[granule] = 1'b1;
          result.error_granules[granule] = 1'b1;
        end
        default: ;
      endcase
    end
    return result;
  endfunction

  // Flip codeword positions of one granule
  function automatic line_t flip_positions(line_t line, int granule, int positions [$]);
    int target;
    foreach (positions[index]) begin
      target = 72 * granule + position_bit(positions[index]);
      line[target] = ~line[target];
    end
    return line;
  endfunction

endpackage
