// One survivor's scoring of its four extensions, loop stages 1 to 4.
module survivor_unit #(
  parameter int NUM_SURVIVORS = 8,
  parameter int INDEX = 0,
  localparam int P = psp_pkg::parent_bits(NUM_SURVIVORS)
) (
  input  logic clk,

  // stage 1: the step and this survivor's state
  input  logic step_first,
  input  logic [15:0] sample,
  input  logic [95:0] taps,                 // h1..h6 of the step's set
  input  logic [15:0] start_accumulator,
  input  logic [15:0] start_frequency,
  input  logic signed [7:0] start_cosine,
  input  logic signed [7:0] start_sine,
  input  logic [11:0] history,              // c1 in [1:0] to c6 in [11:10]
  input  logic [15:0] accumulator,
  input  logic [15:0] frequency,
  input  logic [11:0] metric,
  input  logic [2*P-1:0] pointers,
  input  logic signed [7:0] cosine,
  input  logic signed [7:0] sine,

  // stage 3 and 4
  input  logic [15:0] tap0,                 // h0 of the step's set
  input  logic valid_s3,

  // stage 4 registers
  output logic [3:0][11:0] extension_metric,
  output logic [3:0][10:0] extension_pd,
  output logic [11:0] history_s4,
  output logic [15:0] accumulator_s4,
  output logic [15:0] frequency_s4,
  output logic [2*P-1:0] pointers_s4
);

  localparam logic [11:0] START_METRIC = (INDEX == 0) ? 12'd0 : 12'd4095;

  // STAGE 1

  logic [11:0] history_in;
  logic [15:0] accumulator_in;
  logic [15:0] frequency_in;
  logic [11:0] metric_in;
  logic [2*P-1:0] pointers_in;
  logic signed [7:0] cosine_in;
  logic signed [7:0] sine_in;

  assign history_in = step_first ? 12'd0 : history;
  assign accumulator_in = step_first ? start_accumulator : accumulator;
  assign frequency_in = step_first ? start_frequency : frequency;
  assign metric_in = step_first ? START_METRIC : metric;
  assign pointers_in = step_first ? '0 : pointers;
  assign cosine_in = step_first ? start_cosine : cosine;
  assign sine_in = step_first ? start_sine : sine;

  // ISI estimate
  logic signed [11:0] isi_real;
  logic signed [11:0] isi_imag;

  always_comb begin
    logic signed [11:0] tap_real;
    logic signed [11:0] tap_imag;
    isi_real = '0;
    isi_imag = '0;
    for (int k = 0; k < 6; k++) begin
      tap_real = {{4{taps[16*k+7]}}, taps[16*k +: 8]};
      tap_imag = {{4{taps[16*k+15]}}, taps[16*k+8 +: 8]};
      isi_real = isi_real + (history_in[2*k] ? -tap_real : tap_real);
      isi_real = isi_real - (history_in[2*k+1] ? -tap_imag : tap_imag);
      isi_imag = isi_imag + (history_in[2*k+1] ? -tap_real : tap_real);
      isi_imag = isi_imag + (history_in[2*k] ? -tap_imag : tap_imag);
    end
  end

  // rotation products
  logic signed [7:0] sample_real;
  logic signed [7:0] sample_imag;
  logic signed [15:0] real_cosine;
  logic signed [15:0] imag_sine;
  logic signed [15:0] imag_cosine;
  logic signed [15:0] real_sine;

  assign sample_real = sample[7:0];
  assign sample_imag = sample[15:8];
  assign real_cosine = sample_real * cosine_in;
  assign imag_sine = sample_imag * sine_in;
  assign imag_cosine = sample_imag * cosine_in;
  assign real_sine = sample_real * sine_in;

  logic signed [11:0] isi_real_s1;
  logic signed [11:0] isi_imag_s1;
  logic signed [15:0] real_cosine_s1;
  logic signed [15:0] imag_sine_s1;
  logic signed [15:0] imag_cosine_s1;
  logic signed [15:0] real_sine_s1;
  logic [11:0] history_s1;
  logic [15:0] accumulator_s1;
  logic [15:0] frequency_s1;
  logic [11:0] metric_s1;
  logic [2*P-1:0] pointers_s1;

  always_ff @(posedge clk) begin
    isi_real_s1 <= isi_real;
    isi_imag_s1 <= isi_imag;
    real_cosine_s1 <= real_cosine;
    imag_sine_s1 <= imag_sine;
    imag_cosine_s1 <= imag_cosine;
    real_sine_s1 <= real_sine;
    history_s1 <= history_in;
    accumulator_s1 <= accumulator_in;
    frequency_s1 <= frequency_in;
    metric_s1 <= metric_in;
    pointers_s1 <= pointers_in;
  end

  // STAGE 2

  logic signed [16:0] product_real;
  logic signed [16:0] product_imag;
  logic signed [11:0] clean_real;
  logic signed [11:0] clean_imag;

  assign product_real = {real_cosine_s1[15], real_cosine_s1} + {imag_sine_s1[15], imag_sine_s1};
  assign product_imag = {imag_cosine_s1[15], imag_cosine_s1} - {real_sine_s1[15], real_sine_s1};
  assign clean_real = {{3{product_real[16]}}, product_real[15:7]} - isi_real_s1;
  assign clean_imag = {{3{product_imag[16]}}, product_imag[15:7]} - isi_imag_s1;

  logic signed [11:0] clean_real_s2;
  logic signed [11:0] clean_imag_s2;
  logic [11:0] history_s2;
  logic [15:0] accumulator_s2;
  logic [15:0] frequency_s2;
  logic [11:0] metric_s2;
  logic [2*P-1:0] pointers_s2;

  always_ff @(posedge clk) begin
    clean_real_s2 <= clean_real;
    clean_imag_s2 <= clean_imag;
    history_s2 <= history_s1;
    accumulator_s2 <= accumulator_s1;
    frequency_s2 <= frequency_s1;
    metric_s2 <= metric_s1;
    pointers_s2 <= pointers_s1;
  end

  // STAGE 3

  logic signed [9:0] tap0_real;
  logic signed [9:0] tap0_imag;
  logic signed [9:0] tap0_difference;  // hr0 - hi0
  logic signed [9:0] tap0_sum;         // hr0 + hi0

  assign tap0_real = {{2{tap0[7]}}, tap0[7:0]};
  assign tap0_imag = {{2{tap0[15]}}, tap0[15:8]};
  assign tap0_difference = tap0_real - tap0_imag;
  assign tap0_sum = tap0_real + tap0_imag;

  // d = h0 c(s) for the four codes
  logic [3:0][9:0] expected_real;
  logic [3:0][9:0] expected_imag;

  assign expected_real[0] = tap0_difference;
  assign expected_real[1] = -tap0_sum;
  assign expected_real[2] = tap0_sum;
  assign expected_real[3] = -tap0_difference;
  assign expected_imag[0] = tap0_sum;
  assign expected_imag[1] = tap0_difference;
  assign expected_imag[2] = -tap0_difference;
  assign expected_imag[3] = -tap0_sum;

  logic [3:0][8:0] error_real;
  logic [3:0][8:0] error_imag;

  always_comb begin
    logic signed [12:0] difference_real;
    logic signed [12:0] difference_imag;
    for (int s = 0; s < 4; s++) begin
      difference_real = {clean_real_s2[11], clean_real_s2} - {{3{expected_real[s][9]}}, expected_real[s]};
      difference_imag = {clean_imag_s2[11], clean_imag_s2} - {{3{expected_imag[s][9]}}, expected_imag[s]};
      if (difference_real > 13'sd255) begin
        error_real[s] = 9'd255;
      end else if (difference_real < -13'sd255) begin
        error_real[s] = -9'sd255;
      end else begin
        error_real[s] = difference_real[8:0];
      end
      if (difference_imag > 13'sd255) begin
        error_imag[s] = 9'd255;
      end else if (difference_imag < -13'sd255) begin
        error_imag[s] = -9'sd255;
      end else begin
        error_imag[s] = difference_imag[8:0];
      end
    end
  end

  logic [3:0][8:0] error_real_s3;
  logic [3:0][8:0] error_imag_s3;
  logic [11:0] history_s3;
  logic [15:0] accumulator_s3;
  logic [15:0] frequency_s3;
  logic [11:0] metric_s3;
  logic [2*P-1:0] pointers_s3;

  always_ff @(posedge clk) begin
    error_real_s3 <= error_real;
    error_imag_s3 <= error_imag;
    history_s3 <= history_s2;
    accumulator_s3 <= accumulator_s2;
    frequency_s3 <= frequency_s2;
    metric_s3 <= metric_s2;
    pointers_s3 <= pointers_s2;
  end

  // STAGE 4

  logic [3:0][11:0] metric_next;
  logic [3:0][10:0] pd_next;

  // A bubble scores no branch, so extension 4m keeps the path metric for the identity select.
  always_comb begin
    logic signed [17:0] real_part;
    logic signed [17:0] imag_part;
    logic signed [17:0] real_square;
    logic signed [17:0] imag_square;
    logic [16:0] energy;
    logic [12:0] branch;
    logic [13:0] total;
    logic signed [10:0] pd_real;
    logic signed [10:0] pd_imag;
    for (int s = 0; s < 4; s++) begin
      real_part = {{9{error_real_s3[s][8]}}, error_real_s3[s]};
      imag_part = {{9{error_imag_s3[s][8]}}, error_imag_s3[s]};
      real_square = real_part * real_part;
      imag_square = imag_part * imag_part;
      energy = real_square[16:0] + imag_square[16:0];
      branch = valid_s3 ? energy[16:4] : 13'd0;
      total = {2'b00, metric_s3} + {1'b0, branch};
      metric_next[s] = (total > 14'd4095) ? 12'd4095 : total[11:0];
      pd_imag = s[0] ? -imag_part[10:0] : imag_part[10:0];
      pd_real = s[1] ? -real_part[10:0] : real_part[10:0];
      pd_next[s] = pd_imag - pd_real;
    end
  end

  always_ff @(posedge clk) begin
    extension_metric <= metric_next;
    extension_pd <= pd_next;
    history_s4 <= history_s3;
    accumulator_s4 <= accumulator_s3;
    frequency_s4 <= frequency_s3;
    pointers_s4 <= pointers_s3;
  end

endmodule
