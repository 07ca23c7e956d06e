// Hint intake

module dme_intake (
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  input  logic        lsu_hint_valid,
  input  logic [47:0] lsu_hint,
  output logic        lsu_hint_ready,
  input  logic        demote_en,
  input  logic [7:0]  throttle_gap,
  input  logic        head_drop,
  input  logic        head_alloc,
  output logic        core_run,
  output logic        head_valid,
  output logic [41:0] head_addr,
  output logic        head_op,
  output logic        head_allowed,
  output logic [9:0]  queue_level,
  output logic        hint_taken,
  output logic        disabled_drop
);

  localparam int HINT_BITS = 43;
  localparam int BANKS = 4;

  // Ready falls when fewer than three places are free, because up to three
  // hints taken at the pins are not counted yet.
  localparam logic [9:0] READY_LIMIT = 10'd509;

  logic                 capture_valid;
  logic [HINT_BITS-1:0] capture_hint;
  logic                 capture_enable;
  logic                 capture_clk;
  logic [4:0]           unused_reserved;
  logic                 write;
  logic [9:0]           write_pointer;
  logic [9:0]           read_pointer;
  logic                 issue;
  logic [1:0]           fetch_bank;
  logic                 fetch_valid;
  logic [HINT_BITS-1:0] fetch_hint;
  logic                 spare_valid;
  logic [HINT_BITS-1:0] spare_hint;
  logic [HINT_BITS-1:0] head_hint;
  logic                 consume;
  logic                 head_open;
  logic                 fetch_moved;
  logic [9:0]           count;
  logic [9:0]           count_written;
  logic [7:0]           gap_count;
  logic [63:0]          bank_data [BANKS];
  logic [20:0]          unused_bank_bits [BANKS];

  // Inputs are taken from the first cycle after the synchronized reset is
  // seen high, which is also the first cycle with lsu_hint_ready high.
  always_ff @(posedge clk) begin
    core_run <= rst_n_sync;
  end

  // capture hints at the pins
  assign unused_reserved = lsu_hint[47:43];

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= lsu_hint_valid & lsu_hint_ready;
    end
  end

  // Clock the hint bits only for a valid hint. The queue writes them only
  // in the cycle after one, and they switched its write data in every
  // cycle before (make report-power-classes).
  assign capture_enable = lsu_hint_valid | !rst_n_sync;

  dme_icg u_capture_gate (
    .clk     (clk),
    .en      (capture_enable),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_hint <= lsu_hint[42:0];
  end

  // write or discard hints
  assign write = capture_valid & demote_en;
  assign hint_taken = write;
  assign disabled_drop = capture_valid & !demote_en;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_pointer <= 10'd0;
    end else if (write) begin
      write_pointer <= write_pointer + 10'd1;
    end
  end

  // Read ahead while the fetch, spare and head stages have room. The macro
  // keeps its output until the next read, so a fetched hint waits there.
  assign issue = (write_pointer != read_pointer) & !(fetch_valid & spare_valid & head_valid);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      read_pointer <= 10'd0;
    end else if (issue) begin
      read_pointer <= read_pointer + 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      fetch_bank <= read_pointer[8:7];
    end
  end

  // select banks by pointer bits 8:7
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic bank_read;
    logic bank_write;

    assign bank_read = issue & (read_pointer[8:7] == 2'(bank));
    assign bank_write = write & (write_pointer[8:7] == 2'(bank));

    dme_rf_128x64 u_rf (
      .clk     (clk),
      .rd_en   (bank_read),
      .rd_addr (read_pointer[6:0]),
      .rd_data (bank_data[bank]),
      .wr_en   (bank_write),
      .wr_addr (write_pointer[6:0]),
      .wr_data ({21'd0, capture_hint})
    );

    assign unused_bank_bits[bank] = bank_data[bank][63:43];
  end

  assign fetch_hint = bank_data[fetch_bank][HINT_BITS-1:0];

  // advance hints to the head
  assign consume = head_drop | head_alloc;
  assign head_open = !head_valid | consume;
  assign fetch_moved = fetch_valid & (head_open | !spare_valid);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      fetch_valid <= 1'b0;
    end else begin
      head_valid <= !head_open | spare_valid | fetch_valid;
      spare_valid <= head_open ? (spare_valid & fetch_valid) : (spare_valid | fetch_valid);
      fetch_valid <= issue | (fetch_valid & !fetch_moved);
    end
  end

  always_ff @(posedge clk) begin
    if (head_open) begin
      head_hint <= spare_valid ? spare_hint : fetch_hint;
    end
  end

  always_ff @(posedge clk) begin
    if (head_open | !spare_valid) begin
      spare_hint <= fetch_hint;
    end
  end

  assign head_addr = head_hint[41:0];
  assign head_op = head_hint[42];

  // count queued hints
  assign count_written = count + {9'd0, write};

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      count <= 10'd0;
    end else begin
      count <= consume ? count_written - 10'd1 : count_written;
    end
  end

  assign queue_level = count;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      lsu_hint_ready <= 1'b0;
    end else begin
      lsu_hint_ready <= count <= READY_LIMIT;
    end
  end

  // apply the throttle gap
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      gap_count <= 8'd0;
    end else if (head_alloc) begin
      gap_count <= throttle_gap;
    end else if (gap_count != 8'd0) begin
      gap_count <= gap_count - 8'd1;
    end
  end

  assign head_allowed = gap_count == 8'd0;

endmodule
