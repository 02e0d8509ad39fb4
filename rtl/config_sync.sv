// Configuration apply and counter snapshot between the ring and clk domains.
module config_sync (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         apply_start,
  input  logic         apply_run,
  input  logic [7:0]   apply_gain,
  input  logic [9:0]   apply_lead_in,
  input  logic [9:0]   apply_body,
  input  logic [9:0]   apply_tail,
  input  logic [111:0] apply_taps,
  output logic         apply_busy,
  input  logic         snapshot_start,
  output logic         snapshot_busy,
  output logic         transfer_aborted,
  output logic         clk_in_reset,
  output logic         clk_running,
  output logic [31:0]  snapshot_windows,
  output logic [31:0]  snapshot_symbols,
  output logic [31:0]  snapshot_idle,
  output logic [31:0]  snapshot_stall,
  input  logic         clk,
  input  logic         rst,
  output logic [111:0] cfg_taps0,
  output logic [111:0] cfg_taps1,
  output logic [7:0]   cfg_gain0,
  output logic [7:0]   cfg_gain1,
  output logic         cfg_set,
  output logic [9:0]   cfg_lead_in,
  output logic [9:0]   cfg_body,
  output logic [9:0]   cfg_tail,
  output logic         cfg_run,
  output logic         snapshot_take,
  input  logic [31:0]  cnt_windows,
  input  logic [31:0]  cnt_symbols,
  input  logic [31:0]  cnt_idle,
  input  logic [31:0]  cnt_stall
);

  // CLK DOMAIN STATUS
  sync_2ff u_reset_sync (
    .clk(ring_clk),
    .d(rst),
    .q(clk_in_reset)
  );

  sync_2ff u_running_sync (
    .clk(ring_clk),
    .d(cfg_run),
    .q(clk_running)
  );

  // APPLY HOLDING REGISTER
  // The holding register has no reset, so a ring reset leaves a set in flight stable.
  logic         hold_run;
  logic [7:0]   hold_gain;
  logic [9:0]   hold_lead_in;
  logic [9:0]   hold_body;
  logic [9:0]   hold_tail;
  logic [111:0] hold_taps;

  always_ff @(posedge ring_clk) begin
    if (apply_start) begin
      hold_run <= apply_run;
      hold_gain <= apply_gain;
      hold_lead_in <= apply_lead_in;
      hold_body <= apply_body;
      hold_tail <= apply_tail;
      hold_taps <= apply_taps;
    end
  end

  // APPLY HANDSHAKE
  logic apply_request;
  logic apply_acknowledge;
  logic apply_pending;
  logic apply_done;
  logic apply_reset_seen;
  logic apply_take;

  handshake_sender u_apply_sender (
    .clk(ring_clk),
    .rst(ring_rst),
    .start(apply_start),
    .enable(!clk_in_reset),
    .acknowledge(apply_acknowledge),
    .request(apply_request),
    .pending(apply_pending),
    .busy(apply_busy),
    .acknowledged(),
    .done(apply_done)
  );

  handshake_receiver u_apply_receiver (
    .clk(clk),
    .rst(rst),
    .request(apply_request),
    .take(apply_take),
    .acknowledge(apply_acknowledge)
  );

  // SNAPSHOT HANDSHAKE
  logic snapshot_request;
  logic snapshot_acknowledge;
  logic snapshot_pending;
  logic snapshot_acknowledged;
  logic snapshot_done;
  logic snapshot_reset_seen;

  handshake_sender u_snapshot_sender (
    .clk(ring_clk),
    .rst(ring_rst),
    .start(snapshot_start),
    .enable(!clk_in_reset),
    .acknowledge(snapshot_acknowledge),
    .request(snapshot_request),
    .pending(snapshot_pending),
    .busy(snapshot_busy),
    .acknowledged(snapshot_acknowledged),
    .done(snapshot_done)
  );

  handshake_receiver u_snapshot_receiver (
    .clk(clk),
    .rst(rst),
    .request(snapshot_request),
    .take(snapshot_take),
    .acknowledge(snapshot_acknowledge)
  );

  // ABORT TRACKING
  // A transfer counts as aborted when the clk domain was seen in reset at any time
  // between its request and its end; a transfer still waiting to start is not.
  logic apply_aborted;
  logic snapshot_aborted;

  assign apply_aborted = apply_done && (apply_reset_seen || clk_in_reset);
  assign snapshot_aborted = snapshot_done && (snapshot_reset_seen || clk_in_reset);
  assign transfer_aborted = apply_aborted || snapshot_aborted;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      apply_reset_seen <= 1'b0;
      snapshot_reset_seen <= 1'b0;
    end else begin
      if (apply_done) begin
        apply_reset_seen <= 1'b0;
      end else if (apply_busy && !apply_pending && clk_in_reset) begin
        apply_reset_seen <= 1'b1;
      end

      if (snapshot_done) begin
        snapshot_reset_seen <= 1'b0;
      end else if (snapshot_busy && !snapshot_pending && clk_in_reset) begin
        snapshot_reset_seen <= 1'b1;
      end
    end
  end

  // SNAPSHOT COPY
  // The counters are staged when the acknowledge arrives and shown only when the
  // transfer ends without a clk reset, so a reset that clears them in flight is never read.
  logic [127:0] staged_counters;

  always_ff @(posedge ring_clk) begin
    if (snapshot_acknowledged) begin
      staged_counters <= {cnt_stall, cnt_idle, cnt_symbols, cnt_windows};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      snapshot_windows <= 32'd0;
      snapshot_symbols <= 32'd0;
      snapshot_idle <= 32'd0;
      snapshot_stall <= 32'd0;
    end else if (snapshot_done && !snapshot_reset_seen && !clk_in_reset) begin
      snapshot_windows <= staged_counters[31:0];
      snapshot_symbols <= staged_counters[63:32];
      snapshot_idle <= staged_counters[95:64];
      snapshot_stall <= staged_counters[127:96];
    end
  end

  // ACTIVE SETS
  // An apply writes the set not in use and flips the index in the same cycle; sizes and
  // the run bit come only from the first apply with the run bit after a reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_taps0 <= psp_pkg::DEFAULT_TAPS;
      cfg_taps1 <= psp_pkg::DEFAULT_TAPS;
      cfg_gain0 <= {psp_pkg::DEFAULT_KF, psp_pkg::DEFAULT_KP};
      cfg_gain1 <= {psp_pkg::DEFAULT_KF, psp_pkg::DEFAULT_KP};
      cfg_set <= 1'b0;
      cfg_lead_in <= psp_pkg::DEFAULT_LEAD_IN;
      cfg_body <= psp_pkg::DEFAULT_BODY;
      cfg_tail <= psp_pkg::DEFAULT_TAIL;
      cfg_run <= 1'b0;
    end else if (apply_take) begin
      if (cfg_set) begin
        cfg_taps0 <= hold_taps;
        cfg_gain0 <= hold_gain;
      end else begin
        cfg_taps1 <= hold_taps;
        cfg_gain1 <= hold_gain;
      end
      cfg_set <= !cfg_set;
      if (hold_run && !cfg_run) begin
        cfg_lead_in <= hold_lead_in;
        cfg_body <= hold_body;
        cfg_tail <= hold_tail;
        cfg_run <= 1'b1;
      end
    end
  end

endmodule
