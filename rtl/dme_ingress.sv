// Ingress capture and ECC correction

module dme_ingress (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         in_valid,
  input  logic [63:0]  in_hdr,
  input  logic [575:0] in_line,
  output logic         i0_valid,
  output logic         i0_wb,
  output logic [4:0]   i0_tag,
  output logic         i1_valid,
  output logic [1:0]   i1_kind,
  output logic [4:0]   i1_tag,
  output logic [63:0]  i1_hdr,
  output logic [575:0] i1_line,
  output logic [3:0]   err_ce_count,
  output logic [3:0]   err_ue_count,
  output logic [2:0]   err_granule,
  output logic [7:0]   err_syndrome,
  input  logic         scan_en
);

  localparam logic [1:0] KIND_WB = 2'd0;
  localparam logic [1:0] KIND_DIRTY = 2'd1;
  localparam logic [1:0] KIND_CLEAN = 2'd2;
  localparam logic [1:0] KIND_ABSENT = 2'd3;

  logic         i0_enable;
  logic         i0_gclk;
  logic [63:0]  i0_hdr;
  logic [575:0] i0_line;

  // I0 capture
  assign i0_enable = in_valid | !rst_n_sync;

  dme_icg u_i0_gate (
    .clk     (clk),
    .en      (i0_enable),
    .test_en (scan_en),
    .gclk    (i0_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      i0_valid <= 1'b0;
    end else begin
      i0_valid <= in_valid;
    end
  end

  always_ff @(posedge i0_gclk) begin
    i0_hdr <= in_hdr;
    i0_line <= in_line;
  end

  assign i0_wb = !i0_hdr[3];
  assign i0_tag = i0_hdr[50:46];

  // decode the kind of transfer
  logic [1:0] i0_kind;
  logic       i0_decoded;

  always_comb begin
    if (!i0_hdr[3]) begin
      i0_kind = KIND_WB;
    end else if (i0_hdr[1]) begin
      i0_kind = KIND_ABSENT;
    end else if (i0_hdr[0]) begin
      i0_kind = KIND_CLEAN;
    end else begin
      i0_kind = KIND_DIRTY;
    end
  end

  // Only write-backs and dirty answers carry a line worth checking.
  assign i0_decoded = (i0_kind == KIND_WB) | (i0_kind == KIND_DIRTY);

  // correct each granule
  logic [575:0] fixed_line;
  logic [7:0]   granule_ce;
  logic [7:0]   granule_ue;
  logic [7:0]   granule_syndrome [8];

  for (genvar granule = 0; granule < 8; granule++) begin : g_granule
    dme_secded_dec u_decoder (
      .code     (i0_line[72*granule +: 72]),
      .fixed    (fixed_line[72*granule +: 72]),
      .ce       (granule_ce[granule]),
      .ue       (granule_ue[granule]),
      .syndrome (granule_syndrome[granule])
    );
  end

  // locate errors
  logic [7:0] corrected;
  logic [7:0] poisoned;
  logic [2:0] first_error;

  assign corrected = granule_ce & {8{i0_valid & i0_decoded}};
  assign poisoned = granule_ue & {8{i0_valid & i0_decoded}};

  always_comb begin
    first_error = 3'd0;
    for (int granule = 7; granule >= 0; granule--) begin
      if (corrected[granule] | poisoned[granule]) begin
        first_error = 3'(granule);
      end
    end
  end

  // I1 corrected line
  logic i1_enable;
  logic i1_gclk;

  assign i1_enable = i0_valid | !rst_n_sync;

  dme_icg u_i1_gate (
    .clk     (clk),
    .en      (i1_enable),
    .test_en (scan_en),
    .gclk    (i1_gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      i1_valid <= 1'b0;
    end else begin
      i1_valid <= i0_valid;
    end
  end

  // The masks load every cycle, so they read zero outside valid cycles.
  logic [7:0] i1_corrected;
  logic [7:0] i1_poisoned;
  logic [2:0] i1_err_granule;
  logic [7:0] i1_err_syndrome;

  always_ff @(posedge clk) begin
    i1_corrected <= corrected;
    i1_poisoned <= poisoned;
  end

  always_ff @(posedge i1_gclk) begin
    i1_kind <= i0_kind;
    i1_tag <= i0_hdr[50:46];
    i1_hdr <= {i0_hdr[63:56] | poisoned, i0_hdr[55:0]};
    i1_line <= fixed_line;
    i1_err_granule <= first_error;
    i1_err_syndrome <= granule_syndrome[first_error];
  end

  // Count the errors one stage after I1. Counting in the decode stage put
  // an adder chain behind the syndrome trees and missed the cycle.
  logic [3:0] ce_total;
  logic [3:0] ue_total;

  always_comb begin
    ce_total = 4'd0;
    ue_total = 4'd0;
    for (int granule = 0; granule < 8; granule++) begin
      ce_total = ce_total + {3'd0, i1_corrected[granule]};
      ue_total = ue_total + {3'd0, i1_poisoned[granule]};
    end
  end

  always_ff @(posedge clk) begin
    err_ce_count <= ce_total;
    err_ue_count <= ue_total;
    err_granule <= i1_err_granule;
    err_syndrome <= i1_err_syndrome;
  end

endmodule
