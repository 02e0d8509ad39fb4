// Twelve-stage survivor recursion shared by the twelve window slots.
module survivor_loop #(
  parameter int NUM_SURVIVORS = 8,
  localparam int P = psp_pkg::parent_bits(NUM_SURVIVORS),
  localparam int F = P + 9,
  localparam int EXTENSIONS = 4 * NUM_SURVIVORS
) (
  input  logic clk,
  input  logic rst,

  // issue of one step
  input  logic issue_valid,
  input  logic issue_first,
  input  logic [3:0] issue_slot,
  input  logic [8:0] issue_step,
  input  logic [7:0] issue_pm_row,
  input  logic [15:0] issue_sample,
  input  logic [15:0] issue_start_ph,
  input  logic [15:0] issue_start_f,
  input  logic issue_set,
  input  logic issue_arm,
  input  logic issue_readout,
  input  logic issue_ptr_set,
  input  logic [8:0] issue_tb_step,
  input  logic [7:0] issue_tb_row,
  input  logic issue_handover,

  // configuration sets
  input  logic [16*psp_pkg::TAPS-1:0] cfg_taps0,
  input  logic [16*psp_pkg::TAPS-1:0] cfg_taps1,
  input  logic [7:0] cfg_gain0,
  input  logic [7:0] cfg_gain1,

  // path-memory write
  output logic pm_write_valid,
  output logic [3:0] pm_write_slot,
  output logic [7:0] pm_write_row,
  output logic [NUM_SURVIVORS*F-1:0] pm_write_data,

  // traceback request
  output logic tb_request_valid,
  output logic [3:0] tb_request_slot,
  output logic [8:0] tb_request_step,
  output logic [7:0] tb_request_row,
  output logic [P-1:0] tb_request_survivor,

  // window hand-over
  output logic handover_valid,
  output logic [3:0] handover_slot,
  output logic [15:0] handover_ph,
  output logic [15:0] handover_f
);

  localparam int M = NUM_SURVIVORS;

  // STEP CONTROL PIPE

  logic [10:1] valid_pipe;
  logic [9:1] set_pipe;
  logic [10:1][3:0] slot_pipe;
  logic [9:1][7:0] row_pipe;
  logic [8:1] arm_pipe;
  logic [8:1] readout_pipe;
  logic [8:1] pointer_set_pipe;
  logic [9:1][8:0] tb_step_pipe;
  logic [9:1][7:0] tb_row_pipe;
  logic [9:1] handover_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[9:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    set_pipe <= {set_pipe[8:1], issue_set};
    slot_pipe <= {slot_pipe[9:1], issue_slot};
    row_pipe <= {row_pipe[8:1], issue_pm_row};
    arm_pipe <= {arm_pipe[7:1], issue_arm};
    readout_pipe <= {readout_pipe[7:1], issue_readout};
    pointer_set_pipe <= {pointer_set_pipe[7:1], issue_ptr_set};
    tb_step_pipe <= {tb_step_pipe[8:1], issue_tb_step};
    tb_row_pipe <= {tb_row_pipe[8:1], issue_tb_row};
    handover_pipe <= {handover_pipe[8:1], issue_handover};
  end

  // STAGE 1: STEP INPUTS

  logic step_first;
  logic [95:0] taps_isi;
  logic signed [7:0] start_cosine;
  logic signed [7:0] start_sine;

  assign step_first = issue_valid & issue_first;
  assign taps_isi = issue_set ? cfg_taps1[111:16] : cfg_taps0[111:16];

  rotation_table u_start_table (
    .phase(issue_start_ph[15:9]),
    .cosine(start_cosine),
    .sine(start_sine)
  );

  // h0 is read in stage 3
  logic [15:0] tap0;

  assign tap0 = set_pipe[2] ? cfg_taps1[15:0] : cfg_taps0[15:0];

  // STAGES 1 TO 4: SURVIVOR UNITS

  logic [M-1:0][11:0] history_s12;
  logic [M-1:0][15:0] accumulator_s12;
  logic [M-1:0][15:0] frequency_s12;
  logic [M-1:0][11:0] metric_s12;
  logic [M-1:0][2*P-1:0] pointers_s12;
  logic [M-1:0][7:0] cosine_s12;
  logic [M-1:0][7:0] sine_s12;

  logic [EXTENSIONS-1:0][11:0] metric_s4;
  logic [EXTENSIONS-1:0][10:0] pd_s4;
  logic [M-1:0][11:0] history_s4;
  logic [M-1:0][15:0] accumulator_s4;
  logic [M-1:0][15:0] frequency_s4;
  logic [M-1:0][2*P-1:0] pointers_s4;

  for (genvar m = 0; m < M; m++) begin : g_unit
    survivor_unit #(
      .NUM_SURVIVORS(M),
      .INDEX(m)
    ) u_unit (
      .clk(clk),
      .step_first(step_first),
      .sample(issue_sample),
      .taps(taps_isi),
      .start_accumulator(issue_start_ph),
      .start_frequency(issue_start_f),
      .start_cosine(start_cosine),
      .start_sine(start_sine),
      .history(history_s12[m]),
      .accumulator(accumulator_s12[m]),
      .frequency(frequency_s12[m]),
      .metric(metric_s12[m]),
      .pointers(pointers_s12[m]),
      .cosine(cosine_s12[m]),
      .sine(sine_s12[m]),
      .tap0(tap0),
      .valid_s3(valid_pipe[3]),
      .extension_metric(metric_s4[4*m +: 4]),
      .extension_pd(pd_s4[4*m +: 4]),
      .history_s4(history_s4[m]),
      .accumulator_s4(accumulator_s4[m]),
      .frequency_s4(frequency_s4[m]),
      .pointers_s4(pointers_s4[m])
    );
  end

  // STAGES 5 TO 8: SELECTION

  logic [EXTENSIONS-1:0][11:0] metric_s5;
  logic [M-1:0][EXTENSIONS-1:0] select;

  extension_selector #(
    .NUM_SURVIVORS(M)
  ) u_selector (
    .clk(clk),
    .metric(metric_s4),
    .valid_s7(valid_pipe[7]),
    .metric_s5(metric_s5),
    .select(select)
  );

  // parent state and extension data wait for the selection
  logic [7:5][M-1:0][11:0] history_wait;
  logic [7:5][M-1:0][15:0] accumulator_wait;
  logic [7:5][M-1:0][15:0] frequency_wait;
  logic [7:5][M-1:0][2*P-1:0] pointers_wait;
  logic [7:6][EXTENSIONS-1:0][11:0] metric_wait;
  logic [7:5][EXTENSIONS-1:0][10:0] pd_wait;

  always_ff @(posedge clk) begin
    history_wait <= {history_wait[6:5], history_s4};
    accumulator_wait <= {accumulator_wait[6:5], accumulator_s4};
    frequency_wait <= {frequency_wait[6:5], frequency_s4};
    pointers_wait <= {pointers_wait[6:5], pointers_s4};
    metric_wait <= {metric_wait[6], metric_s5};
    pd_wait <= {pd_wait[6:5], pd_s4};
  end

  logic [M-1:0][P-1:0] parent;
  logic [M-1:0][1:0] symbol;
  logic [M-1:0][11:0] history_new;
  logic [M-1:0][15:0] accumulator_new;
  logic [M-1:0][15:0] frequency_new;
  logic [M-1:0][2*P-1:0] pointers_new;
  logic [M-1:0][11:0] metric_new;
  logic [M-1:0][10:0] pd_new;

  parent_crossbar #(
    .NUM_SURVIVORS(M)
  ) u_crossbar (
    .select(select),
    .history(history_wait[7]),
    .accumulator(accumulator_wait[7]),
    .frequency(frequency_wait[7]),
    .pointers(pointers_wait[7]),
    .metric(metric_wait[7]),
    .pd(pd_wait[7]),
    .parent(parent),
    .symbol(symbol),
    .history_new(history_new),
    .accumulator_new(accumulator_new),
    .frequency_new(frequency_new),
    .pointers_new(pointers_new),
    .metric_new(metric_new),
    .pd_new(pd_new)
  );

  logic [M-1:0][P-1:0] parent_s8;
  logic [M-1:0][1:0] symbol_s8;
  logic [M-1:0][11:0] history_s8;
  logic [M-1:0][15:0] accumulator_s8;
  logic [M-1:0][15:0] frequency_s8;
  logic [M-1:0][2*P-1:0] pointers_s8;
  logic [M-1:0][11:0] metric_s8;
  logic [M-1:0][10:0] pd_s8;

  always_ff @(posedge clk) begin
    parent_s8 <= parent;
    symbol_s8 <= symbol;
    history_s8 <= history_new;
    accumulator_s8 <= accumulator_new;
    frequency_s8 <= frequency_new;
    pointers_s8 <= pointers_new;
    metric_s8 <= metric_new;
    pd_s8 <= pd_new;
  end

  // STAGE 9: PATH-MEMORY WRITE, POINTERS

  logic [M-1:0][2*P-1:0] pointers_armed;
  logic [M*F-1:0] decision_row;

  always_comb begin
    for (int r = 0; r < M; r++) begin
      pointers_armed[r] = pointers_s8[r];
      if (valid_pipe[8] && arm_pipe[8]) begin
        pointers_armed[r][P*pointer_set_pipe[8] +: P] = P'(r);
      end
      decision_row[F*r +: F] = {accumulator_s8[r][15:9], symbol_s8[r], parent_s8[r]};
    end
  end

  logic [M-1:0][11:0] history_s9;
  logic [M-1:0][15:0] accumulator_s9;
  logic [M-1:0][15:0] frequency_s9;
  logic [M-1:0][2*P-1:0] pointers_s9;
  logic [M-1:0][11:0] metric_s9;
  logic [M-1:0][10:0] pd_s9;
  logic [M-1:0][1:0] symbol_s9;

  always_ff @(posedge clk) begin
    history_s9 <= history_s8;
    accumulator_s9 <= accumulator_s8;
    frequency_s9 <= frequency_s8;
    pointers_s9 <= pointers_armed;
    metric_s9 <= metric_s8;
    pd_s9 <= pd_s8;
    symbol_s9 <= symbol_s8;
  end

  always_ff @(posedge clk) begin
    pm_write_data <= decision_row;
    tb_request_survivor <= pointers_s8[0][P*pointer_set_pipe[8] +: P];
  end

  assign pm_write_valid = valid_pipe[9];
  assign pm_write_slot = slot_pipe[9];
  assign pm_write_row = row_pipe[9];

  always_ff @(posedge clk) begin
    if (rst) begin
      tb_request_valid <= 1'b0;
    end else begin
      tb_request_valid <= valid_pipe[8] & readout_pipe[8];
    end
  end

  assign tb_request_slot = slot_pipe[9];
  assign tb_request_step = tb_step_pipe[9];
  assign tb_request_row = tb_row_pipe[9];

  // STAGE 10: PHASE AND FREQUENCY UPDATE

  logic [7:0] gain;
  logic [M-1:0][15:0] accumulator_next;
  logic [M-1:0][15:0] frequency_next;

  assign gain = set_pipe[9] ? cfg_gain1 : cfg_gain0;

  for (genvar r = 0; r < M; r++) begin : g_phase
    phase_update u_phase (
      .valid(valid_pipe[9]),
      .pd(pd_s9[r]),
      .kp(gain[3:0]),
      .kf(gain[7:4]),
      .accumulator(accumulator_s9[r]),
      .frequency(frequency_s9[r]),
      .accumulator_next(accumulator_next[r]),
      .frequency_next(frequency_next[r])
    );
  end

  logic [M-1:0][11:0] history_s10;
  logic [M-1:0][15:0] accumulator_s10;
  logic [M-1:0][15:0] frequency_s10;
  logic [M-1:0][2*P-1:0] pointers_s10;
  logic [M-1:0][11:0] metric_s10;
  logic [M-1:0][1:0] symbol_s10;

  always_ff @(posedge clk) begin
    history_s10 <= history_s9;
    accumulator_s10 <= accumulator_next;
    frequency_s10 <= frequency_next;
    pointers_s10 <= pointers_s9;
    metric_s10 <= metric_s9;
    symbol_s10 <= symbol_s9;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      handover_valid <= 1'b0;
    end else begin
      handover_valid <= valid_pipe[9] & handover_pipe[9];
    end
  end

  assign handover_slot = slot_pipe[10];
  assign handover_ph = accumulator_s10[0];
  assign handover_f = frequency_s10[0];

  // STAGE 11: ROTATION, HISTORY, NORMALISATION

  logic [11:0] best_metric;
  logic [M-1:0][11:0] history_next;
  logic [M-1:0][11:0] metric_next;
  logic [M-1:0][7:0] cosine_next;
  logic [M-1:0][7:0] sine_next;

  assign best_metric = valid_pipe[10] ? metric_s10[0] : 12'd0;

  for (genvar r = 0; r < M; r++) begin : g_rotation
    rotation_table u_table (
      .phase(accumulator_s10[r][15:9]),
      .cosine(cosine_next[r]),
      .sine(sine_next[r])
    );

    assign history_next[r] = valid_pipe[10] ? {history_s10[r][9:0], symbol_s10[r]} : history_s10[r];
    assign metric_next[r] = metric_s10[r] - best_metric;
  end

  logic [M-1:0][11:0] history_s11;
  logic [M-1:0][15:0] accumulator_s11;
  logic [M-1:0][15:0] frequency_s11;
  logic [M-1:0][11:0] metric_s11;
  logic [M-1:0][2*P-1:0] pointers_s11;
  logic [M-1:0][7:0] cosine_s11;
  logic [M-1:0][7:0] sine_s11;

  always_ff @(posedge clk) begin
    history_s11 <= history_next;
    accumulator_s11 <= accumulator_s10;
    frequency_s11 <= frequency_s10;
    metric_s11 <= metric_next;
    pointers_s11 <= pointers_s10;
    cosine_s11 <= cosine_next;
    sine_s11 <= sine_next;
  end

  // STAGE 12: CLOSURE RESERVE

  always_ff @(posedge clk) begin
    history_s12 <= history_s11;
    accumulator_s12 <= accumulator_s11;
    frequency_s12 <= frequency_s11;
    metric_s12 <= metric_s11;
    pointers_s12 <= pointers_s11;
    cosine_s12 <= cosine_s11;
    sine_s12 <= sine_s11;
  end

endmodule
