// Control ring node with the configuration and status registers.
module control_ring (
  input  logic        clk,
  input  logic        rst,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        apply_start,
  output logic        apply_run,
  output logic [7:0]  apply_gain,
  output logic [9:0]  apply_lead_in,
  output logic [9:0]  apply_body,
  output logic [9:0]  apply_tail,
  output logic [111:0] apply_taps,
  input  logic        apply_busy,
  output logic        snapshot_start,
  input  logic        snapshot_busy,
  input  logic        transfer_aborted,
  input  logic        clk_in_reset,
  input  logic        clk_running,
  input  logic [31:0] snapshot_windows,
  input  logic [31:0] snapshot_symbols,
  input  logic [31:0] snapshot_idle,
  input  logic [31:0] snapshot_stall
);

  localparam logic [1:0] COMMAND_WRITE = 2'b00;
  localparam logic [1:0] COMMAND_READ = 2'b01;
  localparam logic [1:0] COMMAND_RESPONSE = 2'b10;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_LOOP_GAIN = 8'h02;
  localparam logic [7:0] ADDRESS_LEAD_IN = 8'h03;
  localparam logic [7:0] ADDRESS_BODY = 8'h04;
  localparam logic [7:0] ADDRESS_TAIL = 8'h05;
  localparam logic [7:0] ADDRESS_REFUSED = 8'h06;

  // PACKET FRAMING
  logic       data_expected;       // the previous word was a header
  logic       header_local;
  logic       local_write_header;
  logic       local_read_header;
  logic [7:0] address;

  assign header_local = (ring_in_data[15:14] == COMMAND_WRITE || ring_in_data[15:14] == COMMAND_READ)
                        && ring_in_data[13:8] == 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_expected <= 1'b0;
      local_write_header <= 1'b0;
      local_read_header <= 1'b0;
      address <= 8'd0;
    end else begin
      data_expected <= ring_in_valid && !data_expected;
      if (ring_in_valid && !data_expected) begin
        local_write_header <= header_local && ring_in_data[15:14] == COMMAND_WRITE;
        local_read_header <= header_local && ring_in_data[15:14] == COMMAND_READ;
        address <= ring_in_data[7:0];
      end
    end
  end

  // REGISTER ACCESS
  logic data_word;
  logic local_write;
  logic local_read;

  assign data_word = ring_in_valid && data_expected;
  assign local_write = data_word && local_write_header;
  assign local_read = data_word && local_read_header;

  // CONFIGURATION REGISTERS
  logic [7:0]   loop_gain;
  logic [9:0]   lead_in;
  logic [9:0]   body;
  logic [9:0]   tail;
  logic [111:0] taps;

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_gain <= {psp_pkg::DEFAULT_KF, psp_pkg::DEFAULT_KP};
      lead_in <= psp_pkg::DEFAULT_LEAD_IN;
      body <= psp_pkg::DEFAULT_BODY;
      tail <= psp_pkg::DEFAULT_TAIL;
      taps <= psp_pkg::DEFAULT_TAPS;
    end else if (local_write) begin
      if (address == ADDRESS_LOOP_GAIN) begin
        loop_gain <= ring_in_data[7:0];
      end
      if (address == ADDRESS_LEAD_IN) begin
        lead_in <= ring_in_data[9:0];
      end
      if (address == ADDRESS_BODY) begin
        body <= ring_in_data[9:0];
      end
      if (address == ADDRESS_TAIL) begin
        tail <= ring_in_data[9:0];
      end
      for (int k = 0; k < psp_pkg::TAPS; k++) begin
        if (address == 8'h10 + 8'(k)) begin
          taps[16*k +: 16] <= ring_in_data;
        end
      end
    end
  end

  // SIZE LEGALITY
  logic [11:0] window_length;
  logic [10:0] overlap;
  logic        sizes_legal;

  assign window_length = 12'(lead_in) + 12'(body) + 12'(tail);
  assign overlap = 11'(lead_in) + 11'(tail);
  assign sizes_legal = lead_in[1:0] == 2'b00
                       && tail[1:0] == 2'b00
                       && tail >= 10'd56
                       && body % 10'd24 == 10'd0
                       && body >= 10'd72
                       && window_length <= 12'd512
                       && overlap <= 11'(body);

  // COMMANDS
  logic control_write;
  logic apply_written;
  logic refuse;

  assign control_write = local_write && address == ADDRESS_CONTROL;
  assign apply_written = control_write && ring_in_data[0] && !apply_busy;
  assign apply_start = apply_written && sizes_legal;
  assign refuse = apply_written && !sizes_legal;
  assign snapshot_start = control_write && ring_in_data[2] && !snapshot_busy;

  assign apply_run = ring_in_data[1];
  assign apply_gain = loop_gain;
  assign apply_lead_in = lead_in;
  assign apply_body = body;
  assign apply_tail = tail;
  assign apply_taps = taps;

  // STATUS
  logic        last_run;
  logic        error;
  logic        aborted;
  logic [15:0] refused;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_run <= 1'b0;
      error <= 1'b0;
      aborted <= 1'b0;
      refused <= 16'd0;
    end else begin
      if (apply_start) begin
        last_run <= ring_in_data[1];
      end

      if (refuse) begin
        error <= 1'b1;
      end else if (control_write && ring_in_data[3]) begin
        error <= 1'b0;
      end

      if (transfer_aborted) begin
        aborted <= 1'b1;
      end else if (control_write && ring_in_data[3]) begin
        aborted <= 1'b0;
      end

      if (refuse) begin
        refused <= refused + 16'd1;
      end
    end
  end

  // READ DATA
  logic [15:0] read_data;

  always_comb begin
    read_data = 16'd0;
    case (address)
      ADDRESS_ID: read_data = psp_pkg::RING_ID;
      ADDRESS_CONTROL: read_data = {9'd0, clk_running, clk_in_reset, aborted, error, snapshot_busy, last_run, apply_busy};
      ADDRESS_LOOP_GAIN: read_data = {8'd0, loop_gain};
      ADDRESS_LEAD_IN: read_data = {6'd0, lead_in};
      ADDRESS_BODY: read_data = {6'd0, body};
      ADDRESS_TAIL: read_data = {6'd0, tail};
      ADDRESS_REFUSED: read_data = refused;
      8'h10: read_data = taps[15:0];
      8'h11: read_data = taps[31:16];
      8'h12: read_data = taps[47:32];
      8'h13: read_data = taps[63:48];
      8'h14: read_data = taps[79:64];
      8'h15: read_data = taps[95:80];
      8'h16: read_data = taps[111:96];
      8'h20: read_data = snapshot_windows[15:0];
      8'h21: read_data = snapshot_windows[31:16];
      8'h22: read_data = snapshot_symbols[15:0];
      8'h23: read_data = snapshot_symbols[31:16];
      8'h24: read_data = snapshot_idle[15:0];
      8'h25: read_data = snapshot_idle[31:16];
      8'h26: read_data = snapshot_stall[15:0];
      8'h27: read_data = snapshot_stall[31:16];
      default: read_data = 16'd0;
    endcase
  end

  // FORWARDING
  // A local write or read leaves as a response with its hop count of zero; other
  // writes and reads lose one hop, and responses and reserved packets pass unchanged.
  logic [15:0] header_out;

  always_comb begin
    header_out = ring_in_data;
    if (header_local) begin
      header_out[15:14] = COMMAND_RESPONSE;
    end else if (ring_in_data[15:14] == COMMAND_WRITE || ring_in_data[15:14] == COMMAND_READ) begin
      header_out[13:8] = ring_in_data[13:8] - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid) begin
        if (!data_expected) begin
          ring_out_data <= header_out;
        end else if (local_read) begin
          ring_out_data <= read_data;
        end else begin
          ring_out_data <= ring_in_data;
        end
      end
    end
  end

endmodule
