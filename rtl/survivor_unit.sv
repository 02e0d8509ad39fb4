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

  // stage 2: window start state, common to all survivors
  input  logic [15:0] start_accumulator,
  input  logic [15:0] start_frequency,

  // stage 2 and 3
  input  logic [3:0][11:0] reference,         // {-(hr0 + hi0), hr0 + hi0, -(hr0 - hi0), hr0 - hi0}
  input  logic valid_s2,

  // stage 4 registers
  output logic [3:0][13:0] extension_energy,    // bits 17 to 4 of 16 pm + er^2 + ei^2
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

  // y = z - isi of one part: eight rows to two, their bits of weight 128 and up, and the carry of the low
  // seven bits on top. The first step of a window is scored by the loop's own copy of stages 2 to 4, so these
  // rows come straight from the registers.
  function automatic logic [24:0] clean_sum(input logic [3:0][18:0] isi, input logic [3:0][18:0] rotated);
    logic [5:0][18:0] level1;
    logic [3:0][18:0] level2;
    logic [2:0][18:0] level3;
    logic [1:0][18:0] level4;
    logic [7:0] low;
    level1[1:0] = compress(isi[0], isi[1], isi[2]);
    level1[3:2] = compress(rotated[0], rotated[1], rotated[2]);
    level1[4] = isi[3];
    level1[5] = rotated[3];
    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[3:2] = compress(level1[3], level1[4], level1[5]);
    level3[1:0] = compress(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level4 = compress(level3[0], level3[1], level3[2]);
    low = {1'b0, level4[0][6:0]} + {1'b0, level4[1][6:0]};
    clean_sum = {low[7], level4[1][18:7], level4[0][18:7]};
  endfunction

  logic [24:0] clean_real;
  logic [24:0] clean_imag;

  assign clean_real = clean_sum(isi_s1[3:0], rotated_s1[3:0]);
  assign clean_imag = clean_sum(isi_s1[7:4], rotated_s1[7:4]);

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
    {carry_real_s2, clean_real_s2} <= clean_real;
    {carry_imag_s2, clean_imag_s2} <= clean_imag;
    history_s2 <= first_s1 ? 12'd0 : history_s1;
    accumulator_s2 <= first_s1 ? start_accumulator : accumulator_s1;
    frequency_s2 <= first_s1 ? start_frequency : frequency_s1;
    metric_s2 <= first_s1 ? START_METRIC : metric_s1;
    pointers_s2 <= first_s1 ? '0 : pointers_s1;
  end

  // STAGE 3

  // Extension error e = y - h0 c(s) from the two words of y, -h0 c(s) and the carry of y's low bits, clamped
  // to +-255, as the code {clamped, sign, u} for stage 4. Where e is not clamped, u = e[7:0] xor sign. A bubble
  // scores no error, so extension 4m keeps the path metric for the identity select.
  function automatic logic [9:0] error_code(input logic [11:0] first, input logic [11:0] second,
                                           input logic [11:0] third, input logic carry, input logic valid);
    logic [1:0][18:0] rows;
    logic [18:0] value;
    logic low_zero;
    logic over;
    logic under;
    rows = compress({7'd0, first}, {7'd0, second}, {7'd0, third});
    rows[1][0] = carry;
    value = prefix_sum(rows[0], rows[1]);
    // The low byte of a + b is zero where each bit's half sum equals the carry a | b of the bit below, which
    // needs no carry network.
    low_zero = &(~(rows[0][7:0] ^ rows[1][7:0] ^ {rows[0][6:0] | rows[1][6:0], 1'b0}));
    over = ~value[11] & (|value[10:8]);
    under = value[11] & ((~&value[10:8]) | low_zero);
    error_code[9] = valid & (over | under);
    error_code[8] = valid & value[11];
    error_code[7:0] = {8{valid}} & (value[7:0] ^ {8{value[8]}});
  endfunction

  // Two words added through a Kogge-Stone carry network. Synthesis chose ripple carries for the plain sums of
  // stages 3 and 4, which miss the stage once placed.
  function automatic logic [18:0] prefix_sum(input logic [18:0] first, input logic [18:0] second);
    logic [18:0] propagate;
    logic [18:0] group_generate;
    logic [18:0] group_propagate;
    propagate = first ^ second;
    group_generate = first & second;
    group_propagate = propagate;
    for (int span = 1; span < 19; span = 2 * span) begin
      for (int i = 18; i >= span; i--) begin
        group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
        group_propagate[i] = group_propagate[i] & group_propagate[i-span];
      end
    end
    prefix_sum = propagate ^ {group_generate[17:0], 1'b0};
  endfunction

  // -h0 c(s) by symbol code
  logic [3:0][11:0] reference_real;
  logic [3:0][11:0] reference_imag;

  assign reference_real = {reference_s2[0], reference_s2[3], reference_s2[2], reference_s2[1]};
  assign reference_imag = {reference_s2[2], reference_s2[0], reference_s2[1], reference_s2[3]};

  logic [3:0][9:0] error_real;
  logic [3:0][9:0] error_imag;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      error_real[s] = error_code(clean_real_s2[0], clean_real_s2[1], reference_real[s], carry_real_s2, valid_s2);
      error_imag[s] = error_code(clean_imag_s2[0], clean_imag_s2[1], reference_imag[s], carry_imag_s2, valid_s2);
    end
  end

  logic [3:0][9:0] error_real_s3;
  logic [3:0][9:0] error_imag_s3;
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

  // {sign, u} of an error code, with u = |e| - sign
  function automatic logic [8:0] error_folded(input logic [9:0] code);
    error_folded = {code[8], code[7:1] | {7{code[9]}}, code[9] ? ~code[8] : code[0]};
  endfunction

  // er^2 + ei^2 + 16 pm. With e^2 = u^2 + sign (2u + 1), u^2 is a folded square of eight rows, which pair
  // into five rows without overlap, and sign (2u + 1) fills the sixth. The thirteen rows go through five 3:2
  // levels to the carry network.
  function automatic logic [18:0] energy_sum(input logic [8:0] folded_real, input logic [8:0] folded_imag,
                                             input logic [11:0] metric);
    logic [1:0][8:0] folded;
    logic sign;
    logic [7:0] magnitude;
    logic [7:0][18:0] square_rows;
    logic [12:0][18:0] rows;
    logic [8:0][18:0] level1;
    logic [5:0][18:0] level2;
    logic [3:0][18:0] level3;
    logic [2:0][18:0] level4;
    logic [1:0][18:0] level5;
    folded = {folded_imag, folded_real};
    for (int part = 0; part < 2; part++) begin
      sign = folded[part][8];
      magnitude = folded[part][7:0];
      for (int i = 0; i < 8; i++) begin
        square_rows[i] = magnitude[i] ? ((19'(magnitude >> (i + 1)) << (2 * i + 2)) | (19'd1 << (2 * i))) : 19'd0;
      end
      rows[6*part] = square_rows[0] | square_rows[7];
      rows[6*part+1] = square_rows[1] | square_rows[6];
      rows[6*part+2] = square_rows[2];
      rows[6*part+3] = square_rows[3];
      rows[6*part+4] = square_rows[4];
      rows[6*part+5] = square_rows[5] | (sign ? {10'd0, magnitude, 1'b1} : 19'd0);
    end
    rows[12] = {3'd0, metric, 4'd0};
    for (int k = 0; k < 4; k++) begin
      level1[2*k +: 2] = compress(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    level1[8] = rows[12];
    for (int k = 0; k < 3; k++) begin
      level2[2*k +: 2] = compress(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    for (int k = 0; k < 2; k++) begin
      level3[2*k +: 2] = compress(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    level4[1:0] = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];
    level5 = compress(level4[0], level4[1], level4[2]);
    energy_sum = prefix_sum(level5[0], level5[1]);
  endfunction

  // The loop saturates the metric in stage 5, from bits 17 to 4 of the energy.
  logic [3:0][13:0] energy_next;
  logic [3:0][10:0] pd_next;

  always_comb begin
    logic [8:0] real_folded;
    logic [8:0] imag_folded;
    logic [18:0] energy;
    logic [10:0] real_part;
    logic [10:0] imag_part;
    logic [10:0] pd_real;
    logic [10:0] pd_imag;
    for (int s = 0; s < 4; s++) begin
      real_folded = error_folded(error_real_s3[s]);
      imag_folded = error_folded(error_imag_s3[s]);
      energy = energy_sum(real_folded, imag_folded, metric_s3);
      energy_next[s] = energy[17:4];
      real_part = {{3{real_folded[8]}}, real_folded[7:0] ^ {8{real_folded[8]}}};
      imag_part = {{3{imag_folded[8]}}, imag_folded[7:0] ^ {8{imag_folded[8]}}};
      pd_imag = s[0] ? -imag_part : imag_part;
      pd_real = s[1] ? -real_part : real_part;
      pd_next[s] = pd_imag - pd_real;
    end
  end

  always_ff @(posedge clk) begin
    extension_energy <= energy_next;
    extension_pd <= pd_next;
    history_s4 <= history_s3;
    accumulator_s4 <= accumulator_s3;
    frequency_s4 <= frequency_s3;
    pointers_s4 <= pointers_s3;
  end

endmodule
