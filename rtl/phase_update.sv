// Second-order carrier loop of one new survivor, with shift gains.
module phase_update (
  input  logic valid,
  input  logic [10:0] pd,
  input  logic [3:0] kp,
  input  logic [3:0] kf,
  input  logic [15:0] accumulator,
  input  logic [15:0] frequency,
  output logic [15:0] accumulator_next,
  output logic [15:0] frequency_next
);

  // SHIFTED GAINS
  logic signed [14:0] error;  // pd x 16
  logic signed [14:0] frequency_step;
  logic signed [14:0] phase_step;

  assign error = {pd, 4'b0000};
  assign frequency_step = error >>> kf;
  assign phase_step = error >>> kp;

  // FREQUENCY
  logic signed [16:0] frequency_sum;
  logic [15:0] frequency_updated;

  assign frequency_sum = {frequency[15], frequency} + {{2{frequency_step[14]}}, frequency_step};

  always_comb begin
    if (frequency_sum > 17'sd32767) begin
      frequency_updated = 16'h7FFF;
    end else if (frequency_sum < -17'sd32768) begin
      frequency_updated = 16'h8000;
    end else begin
      frequency_updated = frequency_sum[15:0];
    end
  end

  // PHASE
  logic [15:0] accumulator_updated;

  assign accumulator_updated = accumulator + frequency_updated + {phase_step[14], phase_step};

  assign accumulator_next = valid ? accumulator_updated : accumulator;
  assign frequency_next = valid ? frequency_updated : frequency;

endmodule
