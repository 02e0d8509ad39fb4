// FTN QPSK detector with per-survivor phase tracking, pass-through bus, ring, TAP and MBIST.
module psp_detector #(
  parameter int NUM_SURVIVORS = 8
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         tck,
  input  logic         trst_n,

  // SAMPLES
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [63:0]  smp_data,

  // PASS-THROUGH
  input  logic [255:0] pt_in,
  output logic [255:0] pt_out,

  // DECISIONS
  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [35:0]  dec_data,

  // CONTROL RING
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // TAP
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  // SCAN
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  localparam int SLOTS = psp_pkg::NUM_SLOTS;
  localparam int P = psp_pkg::parent_bits(NUM_SURVIVORS);
  localparam int F = P + 9;
  localparam int PM_MACROS = psp_pkg::path_macros(NUM_SURVIVORS);
  localparam int MACROS = SLOTS + 4 * PM_MACROS;

  // RESETS
  // The clk datapath is held in reset from the MBIST start pulse to the end of the run; the
  // configuration, the counters and the MBIST side take the clk reset alone.
  logic clk_rst;
  logic ring_rst;
  logic datapath_rst;
  logic mbist_start;
  logic mbist_busy;
  logic mbist_done;

  reset_sync u_clk_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_out(clk_rst)
  );

  reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_out(ring_rst)
  );

  assign datapath_rst = clk_rst | mbist_start | mbist_busy;

  // BIST CLOCK
  logic bist_clk;

  clock_gate u_bist_clock (
    .clk(clk),
    .enable(mbist_busy),
    .test_enable(test_mode & scan_en),
    .gated_clk(bist_clk)
  );

  // CONFIGURATION
  logic [16*psp_pkg::TAPS-1:0] cfg_taps0;
  logic [16*psp_pkg::TAPS-1:0] cfg_taps1;
  logic [7:0]   cfg_gain0;
  logic [7:0]   cfg_gain1;
  logic         cfg_set;
  logic [9:0]   cfg_lead_in;
  logic [9:0]   cfg_body;
  logic [9:0]   cfg_tail;
  logic         cfg_run;
  logic         snapshot_take;
  logic [31:0]  cnt_windows;
  logic [31:0]  cnt_symbols;
  logic [31:0]  cnt_idle;
  logic [31:0]  cnt_stall;

  logic         apply_start;
  logic         apply_run;
  logic [7:0]   apply_gain;
  logic [9:0]   apply_lead_in;
  logic [9:0]   apply_body;
  logic [9:0]   apply_tail;
  logic [16*psp_pkg::TAPS-1:0] apply_taps;
  logic         apply_busy;
  logic         snapshot_start;
  logic         snapshot_busy;
  logic         transfer_aborted;
  logic         clk_in_reset;
  logic         clk_running;
  logic [31:0]  snapshot_windows;
  logic [31:0]  snapshot_symbols;
  logic [31:0]  snapshot_idle;
  logic [31:0]  snapshot_stall;

  control_ring u_ring (
    .clk(ring_clk),
    .rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .apply_start(apply_start),
    .apply_run(apply_run),
    .apply_gain(apply_gain),
    .apply_lead_in(apply_lead_in),
    .apply_body(apply_body),
    .apply_tail(apply_tail),
    .apply_taps(apply_taps),
    .apply_busy(apply_busy),
    .snapshot_start(snapshot_start),
    .snapshot_busy(snapshot_busy),
    .transfer_aborted(transfer_aborted),
    .clk_in_reset(clk_in_reset),
    .clk_running(clk_running),
    .snapshot_windows(snapshot_windows),
    .snapshot_symbols(snapshot_symbols),
    .snapshot_idle(snapshot_idle),
    .snapshot_stall(snapshot_stall)
  );

  config_sync u_config (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .apply_start(apply_start),
    .apply_run(apply_run),
    .apply_gain(apply_gain),
    .apply_lead_in(apply_lead_in),
    .apply_body(apply_body),
    .apply_tail(apply_tail),
    .apply_taps(apply_taps),
    .apply_busy(apply_busy),
    .snapshot_start(snapshot_start),
    .snapshot_busy(snapshot_busy),
    .transfer_aborted(transfer_aborted),
    .clk_in_reset(clk_in_reset),
    .clk_running(clk_running),
    .snapshot_windows(snapshot_windows),
    .snapshot_symbols(snapshot_symbols),
    .snapshot_idle(snapshot_idle),
    .snapshot_stall(snapshot_stall),
    .clk(clk),
    .rst(clk_rst),
    .cfg_taps0(cfg_taps0),
    .cfg_taps1(cfg_taps1),
    .cfg_gain0(cfg_gain0),
    .cfg_gain1(cfg_gain1),
    .cfg_set(cfg_set),
    .cfg_lead_in(cfg_lead_in),
    .cfg_body(cfg_body),
    .cfg_tail(cfg_tail),
    .cfg_run(cfg_run),
    .snapshot_take(snapshot_take),
    .cnt_windows(cnt_windows),
    .cnt_symbols(cnt_symbols),
    .cnt_idle(cnt_idle),
    .cnt_stall(cnt_stall)
  );

  // INPUT BUFFERS
  logic [SLOTS-1:0]       buffer_wr_en;
  logic [7*SLOTS-1:0]     buffer_wr_addr;
  logic [64*SLOTS-1:0]    buffer_wr_mask;
  logic [64*SLOTS-1:0]    buffer_wr_data;
  logic [64*SLOTS-1:0]    buffer_rd_data;
  logic [SLOTS-1:0]       trellis_rd_en;
  logic [6:0]             trellis_rd_addr;
  logic [SLOTS-1:0]       output_rd_en;
  logic [6:0]             output_rd_addr;

  logic                   bist_active;
  logic                   bist_valid;
  logic                   bist_write;
  logic [7:0]             bist_addr;
  logic                   bist_data;
  logic [MACROS-1:0]      bist_fail;
  logic [6*MACROS-1:0]    bist_fail_bit;

  for (genvar s = 0; s < SLOTS; s++) begin : g_buffer
    sample_ram u_buffer (
      .clk(clk),
      .bist_clk(bist_clk),
      .rd_en(trellis_rd_en[s] | output_rd_en[s]),
      .rd_addr(trellis_rd_en[s] ? trellis_rd_addr : output_rd_addr),
      .rd_data(buffer_rd_data[64 * s +: 64]),
      .wr_en(buffer_wr_en[s]),
      .wr_addr(buffer_wr_addr[7 * s +: 7]),
      .wr_mask(buffer_wr_mask[64 * s +: 64]),
      .wr_data(buffer_wr_data[64 * s +: 64]),
      .bist_active(bist_active),
      .bist_valid(bist_valid),
      .bist_write(bist_write),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_fail(bist_fail[s]),
      .bist_fail_bit(bist_fail_bit[6 * s +: 6])
    );
  end

  // WINDOW SEQUENCER
  logic [3:0]   slot_count;
  logic         issue_valid;
  logic         issue_first;
  logic [3:0]   issue_slot;
  logic [8:0]   issue_step;
  logic [7:0]   issue_pm_row;
  logic [15:0]  issue_sample;
  logic [15:0]  issue_start_ph;
  logic [15:0]  issue_start_f;
  logic         issue_set;
  logic         issue_arm;
  logic         issue_readout;
  logic         issue_ptr_set;
  logic [8:0]   issue_tb_step;
  logic [7:0]   issue_tb_row;
  logic         issue_handover;
  logic         handover_valid;
  logic [3:0]   handover_slot;
  logic [15:0]  handover_ph;
  logic [15:0]  handover_f;
  logic [3:0]   drain_window;
  logic [6:0]   drain_row;
  logic [3:0]   next_window;
  logic         window_start;
  logic [3:0]   window_start_slot;
  logic         input_idle;

  logic [3:0]   dw_valid;
  logic [15:0]  dw_slot;
  logic [35:0]  dw_step;
  logic [35:0]  dw_data;
  logic [3:0]   dw_early_valid;
  logic [15:0]  dw_early_slot;
  logic [3:0]   tb_done_valid;
  logic [15:0]  tb_done_slot;
  logic [35:0]  tb_done_step;
  logic [11:0]  tb_busy;

  window_sequencer u_sequencer (
    .clk(clk),
    .rst(datapath_rst),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .input_idle(input_idle),
    .cfg_lead_in(cfg_lead_in),
    .cfg_body(cfg_body),
    .cfg_tail(cfg_tail),
    .cfg_run(cfg_run),
    .cfg_set(cfg_set),
    .slot_count(slot_count),
    .issue_valid(issue_valid),
    .issue_first(issue_first),
    .issue_slot(issue_slot),
    .issue_step(issue_step),
    .issue_pm_row(issue_pm_row),
    .issue_sample(issue_sample),
    .issue_start_ph(issue_start_ph),
    .issue_start_f(issue_start_f),
    .issue_set(issue_set),
    .issue_arm(issue_arm),
    .issue_readout(issue_readout),
    .issue_ptr_set(issue_ptr_set),
    .issue_tb_step(issue_tb_step),
    .issue_tb_row(issue_tb_row),
    .issue_handover(issue_handover),
    .handover_valid(handover_valid),
    .handover_ph(handover_ph),
    .handover_f(handover_f),
    .tb_busy(tb_busy),
    .dw_valid(dw_valid),
    .dw_slot(dw_slot),
    .dw_step(dw_step),
    .dw_data(dw_data),
    .dw_early_valid(dw_early_valid),
    .dw_early_slot(dw_early_slot),
    .drain_window(drain_window),
    .drain_row(drain_row),
    .next_window(next_window),
    .window_start(window_start),
    .window_start_slot(window_start_slot),
    .buffer_wr_en(buffer_wr_en),
    .buffer_wr_addr(buffer_wr_addr),
    .buffer_wr_mask(buffer_wr_mask),
    .buffer_wr_data(buffer_wr_data),
    .trellis_rd_en(trellis_rd_en),
    .trellis_rd_addr(trellis_rd_addr),
    .buffer_rd_data(buffer_rd_data)
  );

  // SURVIVOR LOOP
  logic                       pm_write_valid;
  logic [3:0]                 pm_write_slot;
  logic [7:0]                 pm_write_row;
  logic [NUM_SURVIVORS*F-1:0] pm_write_data;
  logic                       tb_request_valid;
  logic [3:0]                 tb_request_slot;
  logic [8:0]                 tb_request_step;
  logic [7:0]                 tb_request_row;
  logic [P-1:0]               tb_request_survivor;

  survivor_loop #(
    .NUM_SURVIVORS(NUM_SURVIVORS)
  ) u_loop (
    .clk(clk),
    .rst(datapath_rst),
    .issue_valid(issue_valid),
    .issue_first(issue_first),
    .issue_slot(issue_slot),
    .issue_step(issue_step),
    .issue_pm_row(issue_pm_row),
    .issue_sample(issue_sample),
    .issue_start_ph(issue_start_ph),
    .issue_start_f(issue_start_f),
    .issue_set(issue_set),
    .issue_arm(issue_arm),
    .issue_readout(issue_readout),
    .issue_ptr_set(issue_ptr_set),
    .issue_tb_step(issue_tb_step),
    .issue_tb_row(issue_tb_row),
    .issue_handover(issue_handover),
    .cfg_taps0(cfg_taps0),
    .cfg_taps1(cfg_taps1),
    .cfg_gain0(cfg_gain0),
    .cfg_gain1(cfg_gain1),
    .pm_write_valid(pm_write_valid),
    .pm_write_slot(pm_write_slot),
    .pm_write_row(pm_write_row),
    .pm_write_data(pm_write_data),
    .tb_request_valid(tb_request_valid),
    .tb_request_slot(tb_request_slot),
    .tb_request_step(tb_request_step),
    .tb_request_row(tb_request_row),
    .tb_request_survivor(tb_request_survivor),
    .handover_valid(handover_valid),
    .handover_slot(handover_slot),
    .handover_ph(handover_ph),
    .handover_f(handover_f)
  );

  // PATH MEMORY
  path_memory #(
    .NUM_SURVIVORS(NUM_SURVIVORS)
  ) u_path_memory (
    .clk(clk),
    .bist_clk(bist_clk),
    .rst(datapath_rst),
    .pm_write_valid(pm_write_valid),
    .pm_write_slot(pm_write_slot),
    .pm_write_row(pm_write_row),
    .pm_write_data(pm_write_data),
    .tb_request_valid(tb_request_valid),
    .tb_request_slot(tb_request_slot),
    .tb_request_step(tb_request_step),
    .tb_request_row(tb_request_row),
    .tb_request_survivor(tb_request_survivor),
    .dw_valid(dw_valid),
    .dw_slot(dw_slot),
    .dw_step(dw_step),
    .dw_data(dw_data),
    .dw_early_valid(dw_early_valid),
    .dw_early_slot(dw_early_slot),
    .tb_done_valid(tb_done_valid),
    .tb_done_slot(tb_done_slot),
    .tb_done_step(tb_done_step),
    .tb_busy(tb_busy),
    .bist_active(bist_active),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[MACROS-1:SLOTS]),
    .bist_fail_bit(bist_fail_bit[6*MACROS-1:6*SLOTS])
  );

  // DECISION OUTPUT
  decision_output u_output (
    .clk(clk),
    .rst(datapath_rst),
    .counter_rst(clk_rst),
    .cfg_lead_in(cfg_lead_in),
    .cfg_body(cfg_body),
    .slot_count(slot_count),
    .next_window(next_window),
    .window_start(window_start),
    .window_start_slot(window_start_slot),
    .tb_done_valid(tb_done_valid),
    .tb_done_slot(tb_done_slot),
    .tb_done_step(tb_done_step),
    .drain_window(drain_window),
    .drain_row(drain_row),
    .output_rd_en(output_rd_en),
    .output_rd_addr(output_rd_addr),
    .buffer_rd_data(buffer_rd_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .input_idle(input_idle),
    .snapshot_take(snapshot_take),
    .cnt_windows(cnt_windows),
    .cnt_symbols(cnt_symbols),
    .cnt_idle(cnt_idle),
    .cnt_stall(cnt_stall)
  );

  // PASS-THROUGH
  passthrough_pipe u_passthrough (
    .clk(clk),
    .pt_in(pt_in),
    .pt_out(pt_out)
  );

  // TAP AND MBIST
  logic        start_request;
  logic        start_acknowledge;
  logic        status_request;
  logic        status_acknowledge;
  logic        result_fail;
  logic [4:0]  result_macro;
  logic [7:0]  result_addr;
  logic [5:0]  result_bit;

  jtag_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .tdo_en(tdo_en),
    .clk_reset(clk_rst),
    .start_request(start_request),
    .start_acknowledge(start_acknowledge),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .result_fail(result_fail),
    .result_macro(result_macro),
    .result_addr(result_addr),
    .result_bit(result_bit)
  );

  mbist_sync u_mbist_sync (
    .clk(clk),
    .rst(clk_rst),
    .start_request(start_request),
    .start_acknowledge(start_acknowledge),
    .status_request(status_request),
    .status_acknowledge(status_acknowledge),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done)
  );

  mbist_controller #(
    .NUM_SURVIVORS(NUM_SURVIVORS)
  ) u_mbist (
    .clk(clk),
    .bist_clk(bist_clk),
    .rst(clk_rst),
    .start(mbist_start),
    .busy(mbist_busy),
    .done(mbist_done),
    .result_fail(result_fail),
    .result_macro(result_macro),
    .result_addr(result_addr),
    .result_bit(result_bit),
    .bist_active(bist_active),
    .bist_valid(bist_valid),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail),
    .bist_fail_bit(bist_fail_bit)
  );

  // SCAN
  // The chains are stitched into the netlist after placement.
  assign scan_out = '0;

endmodule
