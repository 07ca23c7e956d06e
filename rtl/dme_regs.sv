// Control registers and AHB-Lite slave

module dme_regs (
  input  logic        fclk,
  input  logic        frst_n_sync,
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,
  input  logic        clk,
  input  logic        rst_n_sync,
  input  logic        scan_en,
  output logic        demote_en,
  output logic [7:0]  throttle_gap,
  input  logic [5:0]  live_entries,
  input  logic [9:0]  queue_level,
  input  logic [3:0]  ce_inc,
  input  logic [3:0]  ue_inc,
  input  logic        err_valid,
  input  logic [2:0]  err_granule,
  input  logic [7:0]  err_syndrome,
  input  logic        hint_taken,
  input  logic        dup_drop,
  input  logic        disabled_drop,
  input  logic        demote_done,
  input  logic        cancel_sent,
  input  logic        absent_answer,
  input  logic        snoop_hit,
  input  logic        wb_passed,
  input  logic        stale_ack,
  input  logic        prot_err_answer,
  input  logic        prot_err_ack
);

  // word offsets
  localparam logic [5:0] OFFSET_CTRL = 6'h00;
  localparam logic [5:0] OFFSET_THROTTLE = 6'h01;
  localparam logic [5:0] OFFSET_STATUS = 6'h02;
  localparam logic [5:0] OFFSET_ECC_STATUS = 6'h03;
  localparam logic [5:0] OFFSET_COUNTERS = 6'h04;
  localparam logic [5:0] OFFSET_PROT_ERR = 6'h0F;
  localparam int COUNTERS = 11;

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    LAUNCH,
    ASK,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  // fabric side
  state_t      state;
  state_t      state_next;
  logic        start;
  logic        size_ok;
  logic        load;
  logic        launch;
  logic        complete;
  logic        request;
  logic        acknowledge_sync;
  logic        core_running;
  logic        irq_sync;
  logic [5:0]  phase_address;
  logic        phase_write;
  logic [5:0]  held_address;
  logic        held_write;
  logic [31:0] held_data;
  logic [2:0]  unused_inputs;

  // core side
  logic        request_sync;
  logic        take;
  logic        access_valid;
  logic        acknowledge;
  logic [5:0]  access_address;
  logic        access_write;
  logic [31:0] access_data;
  logic        write_strobe;
  logic [31:0] read_value;
  logic [31:0] read_data;
  logic [3:0]  control;
  logic        setting_enable;
  logic        setting_clk;
  logic        position_enable;
  logic        position_clk;
  logic        ue_irq_en;
  logic        ce_irq_en;
  logic        prot_irq_en;
  logic        ecc_clear;
  logic        ecc_ce;
  logic        ecc_ue;
  logic [2:0]  ecc_granule;
  logic [7:0]  ecc_syndrome;
  logic        prot_clear;
  logic        prot_answer;
  logic        prot_ack;
  logic        irq_core;
  logic [3:0]  amount [COUNTERS];
  logic [31:0] counter [COUNTERS];

  // Core reset state. The core side's synchronized reset is read through a
  // two-flop synchronizer, and an access meets ERROR while it is low.
  dme_sync u_core_reset_sync (
    .clk (fclk),
    .d   (rst_n_sync),
    .q   (core_running)
  );

  // Acknowledge into fclk. Read data are held in the core domain from the
  // edge that raises the acknowledge, so they are stable once this is high.
  dme_sync u_acknowledge_sync (
    .clk (fclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // address phase
  assign start = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign size_ok = ahb_hsize == 3'b010;
  assign unused_inputs = {ahb_haddr[1:0], ahb_htrans[0]};

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_LAST: begin
        state_next = IDLE;
        if (start) begin
          if (size_ok & core_running) begin
            state_next = WAIT;
          end else begin
            state_next = ERROR_FIRST;
          end
        end
      end
      WAIT: begin
        if (!core_running) begin
          state_next = ERROR_FIRST;
        end else if (!request & !acknowledge_sync) begin
          state_next = LAUNCH;
        end
      end
      LAUNCH: begin
        if (!core_running) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = ASK;
        end
      end
      ASK: begin
        if (!core_running) begin
          state_next = ERROR_FIRST;
        end else if (acknowledge_sync) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge fclk) begin
    if (!frst_n_sync) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= (state_next == IDLE) | (state_next == ERROR_LAST);
      ahb_hresp <= (state_next == ERROR_FIRST) | (state_next == ERROR_LAST);
    end
  end

  always_ff @(posedge fclk) begin
    if (start & ((state == IDLE) | (state == ERROR_LAST))) begin
      phase_address <= ahb_haddr[7:2];
      phase_write <= ahb_hwrite;
    end
  end

  // Held request data. They load in WAIT, one fclk cycle before the request
  // rises, and change only while the handshake is closed. They have no reset
  // and no clock gate, because either could change them under an access that
  // the core side has still to take.
  assign load = (state == WAIT) & core_running & !request & !acknowledge_sync;

  always_ff @(posedge fclk) begin
    if (load) begin
      held_address <= phase_address;
      held_write <= phase_write;
      held_data <= ahb_hwdata;
    end
  end

  // Request. A fabric reset does not drop a request that the core side has
  // still to acknowledge, so the access is carried out there. A core reset
  // drops it, so the access is never carried out after that reset.
  assign launch = (state == LAUNCH) & frst_n_sync;

  always_ff @(posedge fclk) begin
    request <= (request | launch) & !acknowledge_sync & core_running;
  end

  // Read data cross here, qualified by the synchronized acknowledge in ASK.
  assign complete = (state == ASK) & core_running & acknowledge_sync;

  always_ff @(posedge fclk) begin
    if (complete & !held_write) begin
      ahb_hrdata <= read_data;
    end
  end

  // Interrupt into fclk, a level with no qualifier, registered before the pin
  dme_sync u_irq_sync (
    .clk (fclk),
    .d   (irq_core),
    .q   (irq_sync)
  );

  always_ff @(posedge fclk) begin
    if (!frst_n_sync) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

  // Request into clk. The held address, write flag and data were loaded a
  // fclk cycle before the request rose, so they are stable once this is high.
  dme_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // take one access per request
  assign take = request_sync & !acknowledge & !access_valid;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      access_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access_valid <= take;
      acknowledge <= access_valid | (acknowledge & request_sync);
    end
  end

  // Held request data cross here, qualified by take, the first cycle of the
  // synchronized request.
  always_ff @(posedge clk) begin
    if (take) begin
      access_address <= held_address;
      access_write <= held_write;
      access_data <= held_data;
    end
  end

  assign write_strobe = access_valid & access_write;

  // control and throttle
  // Both load only on a register write, so one gate stops their clock in
  // every other cycle (make report-power-classes).
  assign setting_enable = write_strobe | !rst_n_sync;

  dme_icg u_setting_gate (
    .clk     (clk),
    .en      (setting_enable),
    .test_en (scan_en),
    .gclk    (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    if (!rst_n_sync) begin
      control <= 4'd0;
    end else if (write_strobe & (access_address == OFFSET_CTRL)) begin
      control <= access_data[3:0];
    end
  end

  assign demote_en = control[0];
  assign ue_irq_en = control[1];
  assign ce_irq_en = control[2];
  assign prot_irq_en = control[3];

  always_ff @(posedge setting_clk) begin
    if (!rst_n_sync) begin
      throttle_gap <= 8'd0;
    end else if (write_strobe & (access_address == OFFSET_THROTTLE)) begin
      throttle_gap <= access_data[7:0];
    end
  end

  // ECC status
  assign ecc_clear = write_strobe & (access_address == OFFSET_ECC_STATUS);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ecc_ce <= 1'b0;
      ecc_ue <= 1'b0;
    end else begin
      ecc_ce <= (ecc_ce & !(ecc_clear & access_data[0])) | (ce_inc != 4'd0);
      ecc_ue <= (ecc_ue & !(ecc_clear & access_data[1])) | (ue_inc != 4'd0);
    end
  end

  // gate the error position on a reported error
  assign position_enable = err_valid | !rst_n_sync;

  dme_icg u_position_gate (
    .clk     (clk),
    .en      (position_enable),
    .test_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (!rst_n_sync) begin
      ecc_granule <= 3'd0;
      ecc_syndrome <= 8'd0;
    end else if (err_valid) begin
      ecc_granule <= err_granule;
      ecc_syndrome <= err_syndrome;
    end
  end

  // protocol errors
  assign prot_clear = write_strobe & (access_address == OFFSET_PROT_ERR);

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      prot_answer <= 1'b0;
      prot_ack <= 1'b0;
    end else begin
      prot_answer <= (prot_answer & !(prot_clear & access_data[0])) | prot_err_answer;
      prot_ack <= (prot_ack & !(prot_clear & access_data[1])) | prot_err_ack;
    end
  end

  // interrupt
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      irq_core <= 1'b0;
    end else begin
      irq_core <= (ecc_ue & ue_irq_en) | (ecc_ce & ce_irq_en) | ((prot_answer | prot_ack) & prot_irq_en);
    end
  end

  // event counters, in offset order from CE_COUNT
  assign amount[0] = ce_inc;
  assign amount[1] = ue_inc;
  assign amount[2] = {3'd0, hint_taken};
  assign amount[3] = {3'd0, dup_drop};
  assign amount[4] = {3'd0, disabled_drop};
  assign amount[5] = {3'd0, demote_done};
  assign amount[6] = {3'd0, cancel_sent};
  assign amount[7] = {3'd0, absent_answer};
  assign amount[8] = {3'd0, snoop_hit};
  assign amount[9] = {3'd0, wb_passed};
  assign amount[10] = {3'd0, stale_ack};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        hit;
    logic        enable;
    logic        gclk;
    logic [31:0] count;

    assign hit = write_strobe & (access_address == OFFSET_COUNTERS + 6'(index));
    assign enable = hit | (amount[index] != 4'd0) | !rst_n_sync;

    dme_icg u_gate (
      .clk     (clk),
      .en      (enable),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    // A write wins over an increment in the same cycle.
    always_ff @(posedge gclk) begin
      if (!rst_n_sync) begin
        count <= 32'd0;
      end else if (hit) begin
        count <= access_data;
      end else begin
        count <= count + {28'd0, amount[index]};
      end
    end

    assign counter[index] = count;
  end

  // read
  always_comb begin
    read_value = 32'd0;
    if (access_address == OFFSET_CTRL) begin
      read_value = {28'd0, control};
    end else if (access_address == OFFSET_THROTTLE) begin
      read_value = {24'd0, throttle_gap};
    end else if (access_address == OFFSET_STATUS) begin
      read_value = {6'd0, queue_level, 10'd0, live_entries};
    end else if (access_address == OFFSET_ECC_STATUS) begin
      read_value = {16'd0, ecc_syndrome, 3'd0, ecc_granule, ecc_ue, ecc_ce};
    end else if (access_address == OFFSET_PROT_ERR) begin
      read_value = {30'd0, prot_ack, prot_answer};
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (access_address == OFFSET_COUNTERS + 6'(index)) begin
        read_value = counter[index];
      end
    end
  end

  // Read data are held for the fabric side. Like the held request data they
  // load only in the access cycle, with no reset and no clock gate.
  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_data <= read_value;
    end
  end

endmodule
