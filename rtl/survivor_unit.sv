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
  input  logic [5:0][9:0] tap_difference,     // hr - hi of h1..h6 in the step's set
  input  logic [5:0][9:0] tap_sum,            // hr + hi
  input  logic [11:0] history,                // c1 in [1:0] to c6 in [11:10]
  input  logic [5:0] history_mixed,           // c_k[0] ^ c_k[1], picks hr + hi over hr - hi
  input  logic [15:0] accumulator,
  input  logic [15:0] frequency,
  input  logic [11:0] metric,
  input  logic [2*P-1:0] pointers,
  input  logic [3:0][2:0] cosine,            // Booth digits of C(p)
  input  logic [3:0][2:0] sine,               // Booth digits of S(p)

  // stage 2: window start, common to all survivors
  input  logic [15:0][18:0] start_rows,       // four rows each of {isi_imag, isi_real, rotated_imag, rotated_real}
  input  logic [15:0] start_accumulator,
  input  logic [15:0] start_frequency,

  // stage 2 and 3
  input  logic [3:0][11:0] reference,         // {-(hr0 + hi0), hr0 + hi0, -(hr0 - hi0), hr0 - hi0}
  input  logic valid_s2,

  // stage 4 registers
  output logic [3:0][11:0] extension_metric,
  output logic [3:0][10:0] extension_pd,
  output logic [11:0] history_s4,
  output logic [15:0] accumulator_s4,
  output logic [15:0] frequency_s4,
  output logic [2*P-1:0] pointers_s4
);

  localparam logic [11:0] START_METRIC = (INDEX == 0) ? 12'd0 : 12'd4095;

  // 3:2 carry-save adder, {carry, sum}
  function automatic logic [1:0][18:0] compress(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = {((a[17:0] & b[17:0]) | (a[17:0] & c[17:0]) | (b[17:0] & c[17:0])), 1'b0};
  endfunction

  // Radix-4 Booth partial products of multiplicand x (+-multiplier). Each row keeps nine bits with its sign
  // inverted, and the sign extensions of all eight rows of a rotation sum add up to the constant 0x75600.
  // The negation bit of digit j sits at bit 2j of row j + 1; the last one is returned at bit 6 of row 4.
  function automatic logic [4:0][18:0] booth_rows(input logic [7:0] multiplicand, input logic [3:0][2:0] digits,
                                                  input logic negate);
    logic [8:0] single;
    logic [8:0] double;
    logic [8:0] product;
    logic negative;
    logic previous;
    single = {multiplicand[7], multiplicand};
    double = {multiplicand, 1'b0};
    previous = 1'b0;
    booth_rows = '0;
    for (int j = 0; j < 4; j++) begin
      negative = digits[j][2] ^ negate;
      product = (digits[j][0] ? single : (digits[j][1] ? double : 9'd0)) ^ {9{negative}};
      booth_rows[j] = {10'd0, ~product[8], product[7:0]} << (2 * j);
      if (j > 0) begin
        booth_rows[j][2*j-2] = previous;
      end
      previous = negative;
    end
    booth_rows[4][6] = previous;
  endfunction

  // sign-extension constant and the two last negation bits of weight 64
  function automatic logic [18:0] extra_row(input logic [4:0][18:0] first, input logic [4:0][18:0] second);
    extra_row = {11'h756, first[4][6] & second[4][6], first[4][6] ^ second[4][6], 6'd0};
  endfunction

  // STAGE 1

  // rotation partial products
  logic [7:0] sample_real;
  logic [7:0] sample_imag;
  logic [4:0][18:0] real_cosine;
  logic [4:0][18:0] imag_sine;
  logic [4:0][18:0] imag_cosine;
  logic [4:0][18:0] real_minus_sine;

  assign sample_real = sample[7:0];
  assign sample_imag = sample[15:8];
  assign real_cosine = booth_rows(sample_real, cosine, 1'b0);
  assign imag_sine = booth_rows(sample_imag, sine, 1'b0);
  assign imag_cosine = booth_rows(sample_imag, cosine, 1'b0);
  assign real_minus_sine = booth_rows(sample_real, sine, 1'b1);

  logic [18:0] rotated_real_extra;
  logic [18:0] rotated_imag_extra;

  assign rotated_real_extra = extra_row(real_cosine, imag_sine);
  assign rotated_imag_extra = extra_row(imag_cosine, real_minus_sine);

  // rotation sums, nine rows to four; stage 2 takes them on
  logic [1:0][18:0] real_level1_a;
  logic [1:0][18:0] real_level1_b;
  logic [1:0][18:0] real_level1_c;
  logic [3:0][18:0] rotated_real;
  logic [1:0][18:0] imag_level1_a;
  logic [1:0][18:0] imag_level1_b;
  logic [1:0][18:0] imag_level1_c;
  logic [3:0][18:0] rotated_imag;

  assign real_level1_a = compress(real_cosine[0], real_cosine[1], real_cosine[2]);
  assign real_level1_b = compress(real_cosine[3], imag_sine[0], imag_sine[1]);
  assign real_level1_c = compress(imag_sine[2], imag_sine[3], rotated_real_extra);
  assign rotated_real[1:0] = compress(real_level1_a[0], real_level1_a[1], real_level1_b[0]);
  assign rotated_real[3:2] = compress(real_level1_b[1], real_level1_c[0], real_level1_c[1]);
  assign imag_level1_a = compress(imag_cosine[0], imag_cosine[1], imag_cosine[2]);
  assign imag_level1_b = compress(imag_cosine[3], real_minus_sine[0], real_minus_sine[1]);
  assign imag_level1_c = compress(real_minus_sine[2], real_minus_sine[3], rotated_imag_extra);
  assign rotated_imag[1:0] = compress(imag_level1_a[0], imag_level1_a[1], imag_level1_b[0]);
  assign rotated_imag[3:2] = compress(imag_level1_b[1], imag_level1_c[0], imag_level1_c[1]);

  // Negated ISI terms of weight 128. The term of tap k is +-(hr - hi) or +-(hr + hi) as the symbol picks;
  // -x is taken as (x xor 1..1) + 1 with the ones gathered in a count row.
  logic [6:0][18:0] isi_real_rows;
  logic [6:0][18:0] isi_imag_rows;

  always_comb begin
    logic [18:0] difference;
    logic [18:0] sum;
    logic [2:0] count_real;
    logic [2:0] count_imag;
    count_real = '0;
    count_imag = '0;
    for (int k = 0; k < 6; k++) begin
      difference = {{2{tap_difference[k][9]}}, tap_difference[k], 7'd0};
      sum = {{2{tap_sum[k][9]}}, tap_sum[k], 7'd0};
      isi_real_rows[k] = (history_mixed[k] ? sum : difference) ^ {{12{~history[2*k]}}, 7'd0};
      isi_imag_rows[k] = (history_mixed[k] ? difference : sum) ^ {{12{~history[2*k+1]}}, 7'd0};
      count_real = count_real + {2'd0, ~history[2*k]};
      count_imag = count_imag + {2'd0, ~history[2*k+1]};
    end
    isi_real_rows[6] = {9'd0, count_real, 7'd0};
    isi_imag_rows[6] = {9'd0, count_imag, 7'd0};
  end

  // seven rows to four
  logic [4:0][18:0] isi_real_level1;
  logic [3:0][18:0] isi_real;
  logic [4:0][18:0] isi_imag_level1;
  logic [3:0][18:0] isi_imag;

  always_comb begin
    isi_real_level1[1:0] = compress(isi_real_rows[0], isi_real_rows[1], isi_real_rows[2]);
    isi_real_level1[3:2] = compress(isi_real_rows[3], isi_real_rows[4], isi_real_rows[5]);
    isi_real_level1[4] = isi_real_rows[6];
    isi_real[1:0] = compress(isi_real_level1[0], isi_real_level1[1], isi_real_level1[2]);
    isi_real[3:2] = isi_real_level1[4:3];
    isi_imag_level1[1:0] = compress(isi_imag_rows[0], isi_imag_rows[1], isi_imag_rows[2]);
    isi_imag_level1[3:2] = compress(isi_imag_rows[3], isi_imag_rows[4], isi_imag_rows[5]);
    isi_imag_level1[4] = isi_imag_rows[6];
    isi_imag[1:0] = compress(isi_imag_level1[0], isi_imag_level1[1], isi_imag_level1[2]);
    isi_imag[3:2] = isi_imag_level1[4:3];
  end

  logic first_s1;
  logic [7:0][18:0] rotated_s1;
  logic [7:0][18:0] isi_s1;
  logic [11:0] history_s1;
  logic [15:0] accumulator_s1;
  logic [15:0] frequency_s1;
  logic [11:0] metric_s1;
  logic [2*P-1:0] pointers_s1;

  always_ff @(posedge clk) begin
    first_s1 <= step_first;
    rotated_s1 <= {rotated_imag, rotated_real};
    isi_s1 <= {isi_imag, isi_real};
    history_s1 <= history;
    accumulator_s1 <= accumulator;
    frequency_s1 <= frequency;
    metric_s1 <= metric;
    pointers_s1 <= pointers;
  end

  // STAGE 2

  // window start
  logic [7:0][18:0] rotated;
  logic [7:0][18:0] isi;

  assign {isi, rotated} = first_s1 ? start_rows : {isi_s1, rotated_s1};

  // y = z - isi in two rows of weight 128 and the carry of the low seven bits
  logic [5:0][18:0] clean_real_level1;
  logic [3:0][18:0] clean_real_level2;
  logic [2:0][18:0] clean_real_level3;
  logic [1:0][18:0] clean_real;
  logic [5:0][18:0] clean_imag_level1;
  logic [3:0][18:0] clean_imag_level2;
  logic [2:0][18:0] clean_imag_level3;
  logic [1:0][18:0] clean_imag;
  logic [7:0] low_real;
  logic [7:0] low_imag;

  always_comb begin
    clean_real_level1[1:0] = compress(isi[0], isi[1], isi[2]);
    clean_real_level1[3:2] = compress(rotated[0], rotated[1], rotated[2]);
    clean_real_level1[4] = isi[3];
    clean_real_level1[5] = rotated[3];
    clean_real_level2[1:0] = compress(clean_real_level1[0], clean_real_level1[1], clean_real_level1[2]);
    clean_real_level2[3:2] = compress(clean_real_level1[3], clean_real_level1[4], clean_real_level1[5]);
    clean_real_level3[1:0] = compress(clean_real_level2[0], clean_real_level2[1], clean_real_level2[2]);
    clean_real_level3[2] = clean_real_level2[3];
    clean_real = compress(clean_real_level3[0], clean_real_level3[1], clean_real_level3[2]);
    clean_imag_level1[1:0] = compress(isi[4], isi[5], isi[6]);
    clean_imag_level1[3:2] = compress(rotated[4], rotated[5], rotated[6]);
    clean_imag_level1[4] = isi[7];
    clean_imag_level1[5] = rotated[7];
    clean_imag_level2[1:0] = compress(clean_imag_level1[0], clean_imag_level1[1], clean_imag_level1[2]);
    clean_imag_level2[3:2] = compress(clean_imag_level1[3], clean_imag_level1[4], clean_imag_level1[5]);
    clean_imag_level3[1:0] = compress(clean_imag_level2[0], clean_imag_level2[1], clean_imag_level2[2]);
    clean_imag_level3[2] = clean_imag_level2[3];
    clean_imag = compress(clean_imag_level3[0], clean_imag_level3[1], clean_imag_level3[2]);
  end

  assign low_real = {1'b0, clean_real[0][6:0]} + {1'b0, clean_real[1][6:0]};
  assign low_imag = {1'b0, clean_imag[0][6:0]} + {1'b0, clean_imag[1][6:0]};

  logic [3:0][11:0] reference_s2;
  logic [1:0][11:0] clean_real_s2;
  logic [1:0][11:0] clean_imag_s2;
  logic carry_real_s2;
  logic carry_imag_s2;
  logic [11:0] history_s2;
  logic [15:0] accumulator_s2;
  logic [15:0] frequency_s2;
  logic [11:0] metric_s2;
  logic [2*P-1:0] pointers_s2;

  always_ff @(posedge clk) begin
    reference_s2 <= reference;
    clean_real_s2 <= {clean_real[1][18:7], clean_real[0][18:7]};
    clean_imag_s2 <= {clean_imag[1][18:7], clean_imag[0][18:7]};
    carry_real_s2 <= low_real[7];
    carry_imag_s2 <= low_imag[7];
    history_s2 <= first_s1 ? 12'd0 : history_s1;
    accumulator_s2 <= first_s1 ? start_accumulator : accumulator_s1;
    frequency_s2 <= first_s1 ? start_frequency : frequency_s1;
    metric_s2 <= first_s1 ? START_METRIC : metric_s1;
    pointers_s2 <= first_s1 ? '0 : pointers_s1;
  end

  // STAGE 3

  // extension errors y - h0 c(s), clamped to +-255; a bubble scores no error, so extension 4m keeps the path
  // metric for the identity select
  function automatic logic [8:0] clamp(input logic [11:0] value, input logic valid);
    logic over;
    logic under;
    over = ~value[11] & (|value[10:8]);
    under = value[11] & ((~&value[10:8]) | (value[7:0] == 8'd0));
    if (!valid) begin
      clamp = 9'd0;
    end else if (over) begin
      clamp = 9'd255;
    end else if (under) begin
      clamp = 9'h101;
    end else begin
      clamp = value[8:0];
    end
  endfunction

  // -h0 c(s) by symbol code
  logic [3:0][11:0] reference_real;
  logic [3:0][11:0] reference_imag;

  assign reference_real = {reference_s2[0], reference_s2[3], reference_s2[2], reference_s2[1]};
  assign reference_imag = {reference_s2[2], reference_s2[0], reference_s2[1], reference_s2[3]};

  logic [3:0][8:0] error_real;
  logic [3:0][8:0] error_imag;

  always_comb begin
    logic [11:0] difference_real;
    logic [11:0] difference_imag;
    for (int s = 0; s < 4; s++) begin
      difference_real = clean_real_s2[0] + clean_real_s2[1] + reference_real[s] + {11'd0, carry_real_s2};
      difference_imag = clean_imag_s2[0] + clean_imag_s2[1] + reference_imag[s] + {11'd0, carry_imag_s2};
      error_real[s] = clamp(difference_real, valid_s2);
      error_imag[s] = clamp(difference_imag, valid_s2);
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

  always_comb begin
    logic signed [17:0] real_part;
    logic signed [17:0] imag_part;
    logic [17:0] real_square;
    logic [17:0] imag_square;
    logic [17:0] energy;
    logic [10:0] pd_real;
    logic [10:0] pd_imag;
    for (int s = 0; s < 4; s++) begin
      real_part = {{9{error_real_s3[s][8]}}, error_real_s3[s]};
      imag_part = {{9{error_imag_s3[s][8]}}, error_imag_s3[s]};
      real_square = real_part * real_part;
      imag_square = imag_part * imag_part;
      energy = real_square + imag_square + {2'd0, metric_s3, 4'd0};
      metric_next[s] = (energy[17:16] != 2'd0) ? 12'd4095 : energy[15:4];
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
