// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST registers.
module jtag_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic       tdo_en,
  input  logic       clk_reset,
  output logic       start_request,
  input  logic       start_acknowledge,
  input  logic       status_request,
  output logic       status_acknowledge,
  input  logic       result_fail,
  input  logic [4:0] result_macro,
  input  logic [7:0] result_addr,
  input  logic [5:0] result_bit
);

  typedef enum logic [3:0] {       // codes of the standard's example controller
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR_SCAN   = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR_SCAN   = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0010;
  localparam logic [3:0] INSTRUCTION_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  // STATE MACHINE
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] instruction;
  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;

  always_comb begin
    ir_shift_next = ir_shift;
    if (state == CAPTURE_IR) begin
      ir_shift_next = IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift_next = {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
      instruction <= INSTRUCTION_IDCODE;
    end else begin
      ir_shift <= ir_shift_next;
      if (state == TEST_LOGIC_RESET) begin
        instruction <= INSTRUCTION_IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // MBIST STATUS
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_fail;
  logic        mbist_aborted;
  logic [4:0]  mbist_macro;
  logic [7:0]  mbist_addr;
  logic [5:0]  mbist_bit;
  logic [22:0] mbist_status;

  assign mbist_status = {mbist_bit, mbist_addr, mbist_macro, mbist_aborted, mbist_fail, mbist_done, mbist_busy};

  // DATA REGISTERS
  // One shift register serves every data register; tdi enters at the selected length.
  logic [31:0] dr_shift;
  logic [31:0] dr_shift_next;

  always_comb begin
    dr_shift_next = dr_shift;
    if (state == CAPTURE_DR) begin
      case (instruction)
        INSTRUCTION_IDCODE: dr_shift_next = psp_pkg::IDCODE;
        INSTRUCTION_MBIST_CTRL: dr_shift_next = {31'd0, mbist_busy};
        INSTRUCTION_MBIST_STATUS: dr_shift_next = {9'd0, mbist_status};
        default: dr_shift_next = 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr_shift_next = {tdi, dr_shift[31:1]};
      case (instruction)
        INSTRUCTION_IDCODE: dr_shift_next[31] = tdi;
        INSTRUCTION_MBIST_STATUS: dr_shift_next[22] = tdi;
        default: dr_shift_next[0] = tdi;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else begin
      dr_shift <= dr_shift_next;
    end
  end

  // TEST DATA OUTPUT
  // tdo and tdo_en are registered from the next state, so both change just after the
  // rising edge; the chip's TDO pin retimes them to the falling edge.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
      tdo_en <= 1'b0;
    end else begin
      tdo <= (state_next == SHIFT_IR) ? ir_shift_next[0] : dr_shift_next[0];
      tdo_en <= state_next == SHIFT_IR || state_next == SHIFT_DR;
    end
  end

  // CLK DOMAIN RESET
  // The synchronizers are preset while trst_n is low: the clk domain then counts as in
  // reset and both lines as busy until their real levels arrive.
  logic clk_in_reset;

  sync_2ff_preset u_clk_reset_sync (
    .clk(tck),
    .preset_n(trst_n),
    .d(clk_reset),
    .q(clk_in_reset)
  );

  // START HANDSHAKE
  logic start_acknowledge_sync;
  logic start_pending;
  logic start_releasing;
  logic start_accept;
  logic start_raise;

  sync_2ff_preset u_start_acknowledge_sync (
    .clk(tck),
    .preset_n(trst_n),
    .d(start_acknowledge),
    .q(start_acknowledge_sync)
  );

  assign start_accept = state == UPDATE_DR && instruction == INSTRUCTION_MBIST_CTRL && dr_shift[0] && !mbist_busy;
  assign start_raise = start_pending && !clk_in_reset && !start_request && !start_releasing && !start_acknowledge_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pending <= 1'b0;
      start_request <= 1'b0;
      start_releasing <= 1'b0;
    end else begin
      if (start_accept) begin
        start_pending <= 1'b1;
      end else if (start_raise) begin
        start_pending <= 1'b0;
      end

      if (start_raise) begin
        start_request <= 1'b1;
      end else if (start_request && start_acknowledge_sync) begin
        start_request <= 1'b0;
      end

      if (start_request && start_acknowledge_sync) begin
        start_releasing <= 1'b1;
      end else if (!start_acknowledge_sync) begin
        start_releasing <= 1'b0;
      end
    end
  end

  // STATUS HANDSHAKE
  // The last-seen and acknowledge registers are preset as if a request were up, so a
  // status transfer in flight across trst_n is answered and never taken twice.
  logic status_request_sync;
  logic status_seen;
  logic status_take;

  sync_2ff_preset u_status_request_sync (
    .clk(tck),
    .preset_n(trst_n),
    .d(status_request),
    .q(status_request_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_seen <= 1'b1;
      status_acknowledge <= 1'b1;
    end else begin
      status_seen <= status_request_sync;
      status_acknowledge <= status_seen;
    end
  end

  assign status_take = status_request_sync && !status_seen;

  // MBIST VIEW
  // A run counts as ended by a clk reset once its start has left the waiting state.
  logic run_aborted;

  assign run_aborted = mbist_busy && !start_pending && clk_in_reset;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_busy <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      mbist_aborted <= 1'b0;
      mbist_macro <= 5'd0;
      mbist_addr <= 8'd0;
      mbist_bit <= 6'd0;
    end else if (status_take) begin
      mbist_busy <= 1'b0;
      mbist_done <= 1'b1;
      mbist_fail <= result_fail;
      mbist_aborted <= 1'b0;
      mbist_macro <= result_macro;
      mbist_addr <= result_addr;
      mbist_bit <= result_bit;
    end else if (start_accept || run_aborted) begin
      mbist_busy <= start_accept;
      mbist_done <= run_aborted;
      mbist_fail <= 1'b0;
      mbist_aborted <= run_aborted;
      mbist_macro <= 5'd0;
      mbist_addr <= 8'd0;
      mbist_bit <= 6'd0;
    end
  end

endmodule
