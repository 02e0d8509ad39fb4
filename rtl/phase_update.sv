// Second-order carrier loop of one new survivor with shift gains, loop stages 9 to 11.
module phase_update (
  input  logic clk,
  input  logic valid_s8,
  input  logic valid_s10,
  input  logic [7:0] gain,                 // {kf, kp} of the step's set
  input  logic [10:0] pd_s8,
  input  logic [15:0] accumulator_s8,
  input  logic [15:0] frequency_s8,
  output logic [15:0] accumulator_s11,
  output logic [15:0] frequency_s11
);

  // STAGE 9: SHIFTED GAINS

  // A bubble takes zero steps here and no frequency in stage 11, so the state passes unchanged.
  logic signed [14:0] error;  // pd x 16
  logic signed [14:0] frequency_step;
  logic signed [14:0] phase_step;

  assign error = {pd_s8, 4'b0000};
  assign frequency_step = valid_s8 ? (error >>> gain[7:4]) : 15'sd0;
  assign phase_step = valid_s8 ? (error >>> gain[3:0]) : 15'sd0;

  logic signed [14:0] frequency_step_s9;
  logic signed [14:0] phase_step_s9;
  logic [15:0] accumulator_s9;
  logic [15:0] frequency_s9;

  always_ff @(posedge clk) begin
    frequency_step_s9 <= frequency_step;
    phase_step_s9 <= phase_step;
    accumulator_s9 <= accumulator_s8;
    frequency_s9 <= frequency_s8;
  end

  // STAGE 10: FREQUENCY, PHASE STEP

  logic signed [16:0] frequency_sum;
  logic [15:0] frequency_next;
  logic [15:0] accumulator_partial;

  // Kogge-Stone carry network, since the ripple carry that synthesis chose for the plain sum misses the stage
  // once placed
  always_comb begin
    logic [16:0] first;
    logic [16:0] second;
    logic [16:0] propagate;
    logic [16:0] group_generate;
    logic [16:0] group_propagate;
    first = {frequency_s9[15], frequency_s9};
    second = {{2{frequency_step_s9[14]}}, frequency_step_s9};
    propagate = first ^ second;
    group_generate = first & second;
    group_propagate = propagate;
    for (int span = 1; span < 17; span = 2 * span) begin
      for (int i = 16; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
    end
    frequency_sum = propagate ^ {group_generate[15:0], 1'b0};
  end

  always_comb begin
    if (frequency_sum[16:15] == 2'b01) begin
      frequency_next = 16'h7FFF;
    end else if (frequency_sum[16:15] == 2'b10) begin
      frequency_next = 16'h8000;
    end else begin
      frequency_next = frequency_sum[15:0];
    end
  end

  assign accumulator_partial = accumulator_s9 + {phase_step_s9[14], phase_step_s9};

  logic [15:0] accumulator_s10;
  logic [15:0] frequency_s10;

  always_ff @(posedge clk) begin
    accumulator_s10 <= accumulator_partial;
    frequency_s10 <= frequency_next;
  end

  // STAGE 11: PHASE

  always_ff @(posedge clk) begin
    accumulator_s11 <= accumulator_s10 + (valid_s10 ? frequency_s10 : 16'd0);
    frequency_s11 <= frequency_s10;
  end

endmodule
