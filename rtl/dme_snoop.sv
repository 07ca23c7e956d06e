// Snoop capture and response queue

module dme_snoop #(
  parameter int ENTRIES = 32
) (
  input  logic               clk,
  input  logic               rst_n_sync,
  input  logic               core_run,
  input  logic               scan_en,
  input  logic               mesh_snp_valid,
  input  logic [41:0]        mesh_snp_addr,
  input  logic [3:0]         mesh_snp_id,
  output logic               mesh_snp_credit,
  input  logic               mesh_stop_ready,
  output logic               snoop_valid,
  output logic [41:0]        snoop_addr,
  output logic [3:0]         snoop_id,
  input  logic               snoop_hit,
  input  logic               snoop_hit_dirty,
  input  logic [4:0]         snoop_hit_tag,
  output logic               response_valid,
  output logic [41:0]        response_addr,
  output logic [3:0]         response_id,
  output logic               response_hit,
  output logic               response_dirty,
  output logic [4:0]         response_tag,
  input  logic               response_take,
  input  logic               response_sent,
  output logic [ENTRIES-1:0] response_pending,
  output logic               snoop_hit_event
);

  // one place for each snoop credit
  localparam int DEPTH = 4;
  localparam logic [2:0] CREDITS = 3'd4;

  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [DEPTH-1:0] queued;
  logic [41:0] queued_addr [DEPTH];
  logic [3:0]  queued_id [DEPTH];
  logic        queued_hit [DEPTH];
  logic        queued_dirty [DEPTH];
  logic [4:0]  queued_tag [DEPTH];
  logic [2:0]  owed;
  logic [2:0]  given;
  logic        stop_ready;
  logic        give;
  logic        address_enable;
  logic        address_clk;

  // capture snoops at the pins
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      snoop_valid <= 1'b0;
    end else begin
      snoop_valid <= mesh_snp_valid & core_run;
    end
  end

  // Clock the snoop address only for a valid snoop, for the same reason as
  // the store address. Every use of it is qualified by snoop_valid.
  assign address_enable = mesh_snp_valid | !rst_n_sync;

  dme_icg u_address_gate (
    .clk     (clk),
    .en      (address_enable),
    .test_en (scan_en),
    .gclk    (address_clk)
  );

  always_ff @(posedge address_clk) begin
    snoop_addr <= mesh_snp_addr;
  end

  always_ff @(posedge clk) begin
    snoop_id <= mesh_snp_id;
  end

  // queue snoop responses
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    logic        slot_enable;
    logic        slot_clk;
    logic [41:0] slot_addr;
    logic [3:0]  slot_id;
    logic        slot_hit;
    logic        slot_dirty;
    logic [4:0]  slot_tag;

    assign slot_enable = (snoop_valid & (write_index == 2'(slot))) | !rst_n_sync;

    dme_icg u_gate (
      .clk     (clk),
      .en      (slot_enable),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_addr <= snoop_addr;
      slot_id <= snoop_id;
      slot_hit <= snoop_hit;
      slot_dirty <= snoop_hit_dirty;
      slot_tag <= snoop_hit_tag;
    end

    assign queued_addr[slot] = slot_addr;
    assign queued_id[slot] = slot_id;
    assign queued_hit[slot] = slot_hit;
    assign queued_dirty[slot] = slot_dirty;
    assign queued_tag[slot] = slot_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      queued <= '0;
    end else begin
      if (snoop_valid) begin
        write_index <= write_index + 2'd1;
      end
      if (response_take) begin
        read_index <= read_index + 2'd1;
      end
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (snoop_valid & (write_index == 2'(slot))) begin
          queued[slot] <= 1'b1;
        end else if (response_take & (read_index == 2'(slot))) begin
          queued[slot] <= 1'b0;
        end
      end
    end
  end

  // present the oldest response
  assign response_valid = queued[read_index];
  assign response_addr = queued_addr[read_index];
  assign response_id = queued_id[read_index];
  assign response_hit = queued_hit[read_index];
  assign response_dirty = queued_dirty[read_index];
  assign response_tag = queued_tag[read_index];

  // mark entries awaiting responses
  always_comb begin
    response_pending = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (queued[slot] & queued_hit[slot] & (queued_tag[slot] == 5'(entry))) begin
          response_pending[entry] = 1'b1;
        end
      end
    end
  end

  // Snoop credits go only to a mesh stop that counts them.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      stop_ready <= 1'b0;
    end else begin
      stop_ready <= mesh_stop_ready & core_run;
    end
  end

  // grant snoop credits
  assign give = (owed != 3'd0) & stop_ready;

  // A mesh stop that drops its ready level restarts its count, so the
  // credits that it holds and has not used come back as owed.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      owed <= CREDITS;
      given <= 3'd0;
      mesh_snp_credit <= 1'b0;
    end else if (!stop_ready) begin
      owed <= owed + {2'd0, response_sent} + given;
      given <= 3'd0;
      mesh_snp_credit <= 1'b0;
    end else begin
      owed <= owed + {2'd0, response_sent} - {2'd0, give};
      given <= given + {2'd0, give} - {2'd0, snoop_valid};
      mesh_snp_credit <= give;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      snoop_hit_event <= 1'b0;
    end else begin
      snoop_hit_event <= snoop_valid & snoop_hit;
    end
  end

endmodule
