// Twelve-stage survivor recursion that the twelve window slots take in turn.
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

  logic step_first;

  assign step_first = issue_valid & issue_first;

  logic [10:1] valid_pipe;
  logic [4:1] first_pipe;
  logic [8:1] set_pipe;
  logic [11:1][3:0] slot_pipe;
  logic [9:1][7:0] row_pipe;
  logic [8:1] arm_pipe;
  logic [8:1] readout_pipe;
  logic [8:1] pointer_set_pipe;
  logic [9:1][8:0] tb_step_pipe;
  logic [9:1][7:0] tb_row_pipe;
  logic [10:1] handover_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[9:1], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    first_pipe <= {first_pipe[3:1], step_first};
    set_pipe <= {set_pipe[7:1], issue_set};
    slot_pipe <= {slot_pipe[10:1], issue_slot};
    row_pipe <= {row_pipe[8:1], issue_pm_row};
    arm_pipe <= {arm_pipe[7:1], issue_arm};
    readout_pipe <= {readout_pipe[7:1], issue_readout};
    pointer_set_pipe <= {pointer_set_pipe[7:1], issue_ptr_set};
    tb_step_pipe <= {tb_step_pipe[8:1], issue_tb_step};
    tb_row_pipe <= {tb_row_pipe[8:1], issue_tb_row};
    handover_pipe <= {handover_pipe[9:1], issue_handover};
  end

  // 3:2 carry-save adder, {carry, sum}
  function automatic logic [1:0][18:0] compress(input logic [18:0] a, input logic [18:0] b, input logic [18:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = {((a[17:0] & b[17:0]) | (a[17:0] & c[17:0]) | (b[17:0] & c[17:0])), 1'b0};
  endfunction

  // radix-4 Booth digits of an 8-bit multiplier, {negative, double, single} by digit
  function automatic logic [3:0][2:0] booth_digits(input logic [7:0] multiplier);
    logic [8:0] window;
    window = {multiplier, 1'b0};
    for (int j = 0; j < 4; j++) begin
      booth_digits[j][0] = window[2*j+1] ^ window[2*j];
      booth_digits[j][1] = (window[2*j+2] & ~window[2*j+1] & ~window[2*j])
                         | (~window[2*j+2] & window[2*j+1] & window[2*j]);
      booth_digits[j][2] = window[2*j+2];
    end
  endfunction

  // Booth partial products and sign-extension row, as in the survivor units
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

  // TAP SUMS OF BOTH SETS

  // Each product h c with c = +-1 +- j is +-(hr - hi) or +-(hr + hi). Both sets' sums are registered from
  // the configuration every cycle, which keeps the adders and the wires from the configuration off stage 1.
  // A set is written only while inactive and its index issues one cycle after the flip at the earliest,
  // so a step always finds its set's sums settled; the assertion below guards that order.
  logic [1:0][16*psp_pkg::TAPS-1:0] cfg_taps;
  logic [1:0][psp_pkg::TAPS-1:0][9:0] tap_difference;  // hr - hi
  logic [1:0][psp_pkg::TAPS-1:0][9:0] tap_sum;         // hr + hi

  assign cfg_taps = {cfg_taps1, cfg_taps0};

  always_comb begin
    logic [9:0] tap_real;
    logic [9:0] tap_imag;
    for (int set = 0; set < 2; set++) begin
      for (int k = 0; k < psp_pkg::TAPS; k++) begin
        tap_real = {{2{cfg_taps[set][16*k+7]}}, cfg_taps[set][16*k +: 8]};
        tap_imag = {{2{cfg_taps[set][16*k+15]}}, cfg_taps[set][16*k+8 +: 8]};
        tap_difference[set][k] = tap_real - tap_imag;
        tap_sum[set][k] = tap_real + tap_imag;
      end
    end
  end

  logic [1:0][psp_pkg::TAPS-1:0][9:0] set_difference;
  logic [1:0][psp_pkg::TAPS-1:0][9:0] set_sum;

  always_ff @(posedge clk) begin
    set_difference <= tap_difference;
    set_sum <= tap_sum;
  end

`ifndef SYNTHESIS
  // A two-state start can leave rst low until the first reset, so the check is armed once rst has
  // been high.
  bit set_reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      set_reset_seen <= 1'b1;
    end
  end

  set_settled: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !set_reset_seen)
    issue_valid |-> (issue_set ? (cfg_taps1 == $past(cfg_taps1)) : (cfg_taps0 == $past(cfg_taps0))));
`endif

  // STAGE 1: STEP INPUTS

  logic [5:0][9:0] isi_difference;
  logic [5:0][9:0] isi_sum;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      isi_difference[k] = set_difference[issue_set][k+1];
      isi_sum[k] = set_sum[issue_set][k+1];
    end
  end

  // window start: -isi of the all-zero history is -sum(hr - hi) and -sum(hr + hi), in four rows each
  logic [6:0][18:0] start_real_rows;
  logic [6:0][18:0] start_imag_rows;
  logic [4:0][18:0] start_real_level1;
  logic [4:0][18:0] start_imag_level1;
  logic [3:0][18:0] start_isi_real;
  logic [3:0][18:0] start_isi_imag;

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      start_real_rows[k] = {~{{2{isi_difference[k][9]}}, isi_difference[k]}, 7'd0};
      start_imag_rows[k] = {~{{2{isi_sum[k][9]}}, isi_sum[k]}, 7'd0};
    end
    start_real_rows[6] = 19'd6 << 7;
    start_imag_rows[6] = 19'd6 << 7;
    start_real_level1[1:0] = compress(start_real_rows[0], start_real_rows[1], start_real_rows[2]);
    start_real_level1[3:2] = compress(start_real_rows[3], start_real_rows[4], start_real_rows[5]);
    start_real_level1[4] = start_real_rows[6];
    start_isi_real[1:0] = compress(start_real_level1[0], start_real_level1[1], start_real_level1[2]);
    start_isi_real[3:2] = start_real_level1[4:3];
    start_imag_level1[1:0] = compress(start_imag_rows[0], start_imag_rows[1], start_imag_rows[2]);
    start_imag_level1[3:2] = compress(start_imag_rows[3], start_imag_rows[4], start_imag_rows[5]);
    start_imag_level1[4] = start_imag_rows[6];
    start_isi_imag[1:0] = compress(start_imag_level1[0], start_imag_level1[1], start_imag_level1[2]);
    start_isi_imag[3:2] = start_imag_level1[4:3];
  end

  // window start: rotation by start_ph[15:9]
  logic [7:0] start_cosine;
  logic [7:0] start_sine;

  rotation_table u_start_table (
    .phase(issue_start_ph[15:9]),
    .cosine(start_cosine),
    .sine(start_sine)
  );

  logic [4:0][18:0] start_real_cosine;
  logic [4:0][18:0] start_imag_sine;
  logic [4:0][18:0] start_imag_cosine;
  logic [4:0][18:0] start_real_minus_sine;
  logic [18:0] start_rotated_real_extra;
  logic [18:0] start_rotated_imag_extra;

  // the table output arrives after the sample here, so the sample gives the Booth digits
  logic [3:0][2:0] sample_real_digits;
  logic [3:0][2:0] sample_imag_digits;

  assign sample_real_digits = booth_digits(issue_sample[7:0]);
  assign sample_imag_digits = booth_digits(issue_sample[15:8]);
  assign start_real_cosine = booth_rows(start_cosine, sample_real_digits, 1'b0);
  assign start_imag_sine = booth_rows(start_sine, sample_imag_digits, 1'b0);
  assign start_imag_cosine = booth_rows(start_cosine, sample_imag_digits, 1'b0);
  assign start_real_minus_sine = booth_rows(start_sine, sample_real_digits, 1'b1);
  assign start_rotated_real_extra = extra_row(start_real_cosine, start_imag_sine);
  assign start_rotated_imag_extra = extra_row(start_imag_cosine, start_real_minus_sine);

  logic [1:0][18:0] start_real_level1_a;
  logic [1:0][18:0] start_real_level1_b;
  logic [1:0][18:0] start_real_level1_c;
  logic [3:0][18:0] start_rotated_real;
  logic [1:0][18:0] start_imag_level1_a;
  logic [1:0][18:0] start_imag_level1_b;
  logic [1:0][18:0] start_imag_level1_c;
  logic [3:0][18:0] start_rotated_imag;

  assign start_real_level1_a = compress(start_real_cosine[0], start_real_cosine[1], start_real_cosine[2]);
  assign start_real_level1_b = compress(start_real_cosine[3], start_imag_sine[0], start_imag_sine[1]);
  assign start_real_level1_c = compress(start_imag_sine[2], start_imag_sine[3], start_rotated_real_extra);
  assign start_rotated_real[1:0] = compress(start_real_level1_a[0], start_real_level1_a[1], start_real_level1_b[0]);
  assign start_rotated_real[3:2] = compress(start_real_level1_b[1], start_real_level1_c[0], start_real_level1_c[1]);
  assign start_imag_level1_a = compress(start_imag_cosine[0], start_imag_cosine[1], start_imag_cosine[2]);
  assign start_imag_level1_b = compress(start_imag_cosine[3], start_real_minus_sine[0], start_real_minus_sine[1]);
  assign start_imag_level1_c = compress(start_real_minus_sine[2], start_real_minus_sine[3], start_rotated_imag_extra);
  assign start_rotated_imag[1:0] = compress(start_imag_level1_a[0], start_imag_level1_a[1], start_imag_level1_b[0]);
  assign start_rotated_imag[3:2] = compress(start_imag_level1_b[1], start_imag_level1_c[0], start_imag_level1_c[1]);

  logic [15:0][18:0] start_rows_s1;
  logic [15:0] start_accumulator_s1;
  logic [15:0] start_frequency_s1;

  always_ff @(posedge clk) begin
    start_rows_s1 <= {start_isi_imag, start_isi_real, start_rotated_imag, start_rotated_real};
    start_accumulator_s1 <= issue_start_ph;
    start_frequency_s1 <= issue_start_f;
  end

  // STAGE 2: -h0 c(s) FOR STAGE 3

  // Each survivor unit registers its own copy, which keeps the fan-out to all units out of stage 3.
  logic [11:0] reference_difference;
  logic [11:0] reference_sum;
  logic [3:0][11:0] reference;  // {-(hr0 + hi0), hr0 + hi0, -(hr0 - hi0), hr0 - hi0}

  assign reference_difference = {{2{set_difference[set_pipe[1]][0][9]}}, set_difference[set_pipe[1]][0]};
  assign reference_sum = {{2{set_sum[set_pipe[1]][0][9]}}, set_sum[set_pipe[1]][0]};
  assign reference = {-reference_sum, reference_sum, -reference_difference, reference_difference};

  // STAGES 2 TO 4: WINDOW START SCORES

  // The first step of a window starts every survivor from the same state, so the loop scores it once here and
  // takes these scores in place of the units' at stage 5. This keeps the start rows out of the units' stage 2.

  // sums, error code and energy, as in the survivor units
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

  function automatic logic [8:0] error_folded(input logic [9:0] code);
    error_folded = {code[8], code[7:1] | {7{code[9]}}, code[9] ? ~code[8] : code[0]};
  endfunction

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

  // stage 2
  logic [3:0][11:0] start_reference_s2;
  logic [1:0][11:0] start_clean_real_s2;
  logic [1:0][11:0] start_clean_imag_s2;
  logic start_carry_real_s2;
  logic start_carry_imag_s2;

  always_ff @(posedge clk) begin
    start_reference_s2 <= reference;
    {start_carry_real_s2, start_clean_real_s2} <= clean_sum(start_rows_s1[11:8], start_rows_s1[3:0]);
    {start_carry_imag_s2, start_clean_imag_s2} <= clean_sum(start_rows_s1[15:12], start_rows_s1[7:4]);
  end

  // stage 3
  logic [3:0][11:0] start_reference_real;
  logic [3:0][11:0] start_reference_imag;
  logic [3:0][9:0] start_error_real;
  logic [3:0][9:0] start_error_imag;

  assign start_reference_real = {start_reference_s2[0], start_reference_s2[3], start_reference_s2[2],
                                 start_reference_s2[1]};
  assign start_reference_imag = {start_reference_s2[2], start_reference_s2[0], start_reference_s2[1],
                                 start_reference_s2[3]};

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      start_error_real[s] = error_code(start_clean_real_s2[0], start_clean_real_s2[1], start_reference_real[s],
                                       start_carry_real_s2, valid_pipe[2]);
      start_error_imag[s] = error_code(start_clean_imag_s2[0], start_clean_imag_s2[1], start_reference_imag[s],
                                       start_carry_imag_s2, valid_pipe[2]);
    end
  end

  logic [3:0][9:0] start_error_real_s3;
  logic [3:0][9:0] start_error_imag_s3;

  always_ff @(posedge clk) begin
    start_error_real_s3 <= start_error_real;
    start_error_imag_s3 <= start_error_imag;
  end

  // stage 4: survivor 0 starts at metric 0
  logic [3:0][13:0] start_energy;
  logic [3:0][10:0] start_pd;

  always_comb begin
    logic [8:0] real_folded;
    logic [8:0] imag_folded;
    logic [18:0] energy;
    logic [10:0] real_part;
    logic [10:0] imag_part;
    logic [10:0] pd_real;
    logic [10:0] pd_imag;
    for (int s = 0; s < 4; s++) begin
      real_folded = error_folded(start_error_real_s3[s]);
      imag_folded = error_folded(start_error_imag_s3[s]);
      energy = energy_sum(real_folded, imag_folded, 12'd0);
      start_energy[s] = energy[17:4];
      real_part = {{3{real_folded[8]}}, real_folded[7:0] ^ {8{real_folded[8]}}};
      imag_part = {{3{imag_folded[8]}}, imag_folded[7:0] ^ {8{imag_folded[8]}}};
      pd_imag = s[0] ? -imag_part : imag_part;
      pd_real = s[1] ? -real_part : real_part;
      start_pd[s] = pd_imag - pd_real;
    end
  end

  logic [3:0][13:0] start_energy_s4;
  logic [3:0][10:0] start_pd_s4;

  always_ff @(posedge clk) begin
    start_energy_s4 <= start_energy;
    start_pd_s4 <= start_pd;
  end

  // STAGES 1 TO 4: SURVIVOR UNITS

  // Each unit takes its own copy of the stage 2 valid bit, which gates the unit's 80 error code bits. One bit
  // for all units came late through a long buffer chain.
  logic [M-1:0] unit_valid_s2;

  always_ff @(posedge clk) begin
    if (rst) begin
      unit_valid_s2 <= '0;
    end else begin
      unit_valid_s2 <= {M{valid_pipe[1]}};
    end
  end

  logic [M-1:0][11:0] history_s12;
  logic [M-1:0][5:0] mixed_s12;
  logic [M-1:0][15:0] accumulator_s12;
  logic [M-1:0][15:0] frequency_s12;
  logic [M-1:0][11:0] metric_s12;
  logic [M-1:0][2*P-1:0] pointers_s12;
  logic [M-1:0][3:0][2:0] cosine_s12;
  logic [M-1:0][3:0][2:0] sine_s12;

  logic [EXTENSIONS-1:0][13:0] energy_s4;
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
      .tap_difference(isi_difference),
      .tap_sum(isi_sum),
      .history(history_s12[m]),
      .history_mixed(mixed_s12[m]),
      .accumulator(accumulator_s12[m]),
      .frequency(frequency_s12[m]),
      .metric(metric_s12[m]),
      .pointers(pointers_s12[m]),
      .cosine(cosine_s12[m]),
      .sine(sine_s12[m]),
      .start_accumulator(start_accumulator_s1),
      .start_frequency(start_frequency_s1),
      .reference(reference),
      .valid_s2(unit_valid_s2[m]),
      .extension_energy(energy_s4[4*m +: 4]),
      .extension_pd(pd_s4[4*m +: 4]),
      .history_s4(history_s4[m]),
      .accumulator_s4(accumulator_s4[m]),
      .frequency_s4(frequency_s4[m]),
      .pointers_s4(pointers_s4[m])
    );
  end

  // STAGE 5: WINDOW START SCORES, METRIC SATURATION

  // Survivors 1 to M-1 start at metric 4095, which their units' energies already saturate to.
  logic [EXTENSIONS-1:0][13:0] energy_scored;
  logic [EXTENSIONS-1:0][11:0] metric_scored;
  logic [EXTENSIONS-1:0][10:0] pd_scored;

  always_comb begin
    energy_scored = energy_s4;
    pd_scored = pd_s4;
    if (first_pipe[4]) begin
      energy_scored[3:0] = start_energy_s4;
      pd_scored = {M{start_pd_s4}};
    end
    for (int x = 0; x < EXTENSIONS; x++) begin
      metric_scored[x] = (energy_scored[x][13:12] != 2'd0) ? 12'd4095 : energy_scored[x][11:0];
    end
  end

  // STAGES 5 TO 8: SELECTION

  logic [EXTENSIONS-1:0][11:0] metric_s5;
  logic [M-1:0][EXTENSIONS-1:0] select;

  extension_selector #(
    .NUM_SURVIVORS(M)
  ) u_selector (
    .clk(clk),
    .metric(metric_scored),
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
    pd_wait <= {pd_wait[6:5], pd_scored};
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

  // STAGE 9: PATH-MEMORY WRITE, POINTERS, HISTORY

  logic [M-1:0][2*P-1:0] pointers_armed;
  logic [M-1:0][11:0] history_shifted;
  logic [M*F-1:0] decision_row;

  always_comb begin
    for (int r = 0; r < M; r++) begin
      pointers_armed[r] = pointers_s8[r];
      // Each set is written by a fixed part-select. A select at a variable offset is written out by
      // the netlist writer with a negative index, which one simulator reads wrongly.
      if (valid_pipe[8] && arm_pipe[8] && pointer_set_pipe[8]) begin
        pointers_armed[r][2*P-1:P] = P'(r);
      end
      if (valid_pipe[8] && arm_pipe[8] && !pointer_set_pipe[8]) begin
        pointers_armed[r][P-1:0] = P'(r);
      end
      history_shifted[r] = valid_pipe[8] ? {history_s8[r][9:0], symbol_s8[r]} : history_s8[r];
      decision_row[F*r +: F] = {accumulator_s8[r][15:9], symbol_s8[r], parent_s8[r]};
    end
  end

  logic [M-1:0][11:0] history_s9;
  logic [M-1:0][2*P-1:0] pointers_s9;
  logic [M-1:0][11:0] metric_s9;

  always_ff @(posedge clk) begin
    history_s9 <= history_shifted;
    pointers_s9 <= pointers_armed;
    metric_s9 <= metric_s8;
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

  // STAGES 9 TO 11: PHASE AND FREQUENCY UPDATE

  logic [7:0] gain;
  logic [M-1:0][15:0] accumulator_s11;
  logic [M-1:0][15:0] frequency_s11;

  assign gain = set_pipe[8] ? cfg_gain1 : cfg_gain0;

  for (genvar r = 0; r < M; r++) begin : g_phase
    phase_update u_phase (
      .clk(clk),
      .valid_s8(valid_pipe[8]),
      .valid_s10(valid_pipe[10]),
      .gain(gain),
      .pd_s8(pd_s8[r]),
      .accumulator_s8(accumulator_s8[r]),
      .frequency_s8(frequency_s8[r]),
      .accumulator_s11(accumulator_s11[r]),
      .frequency_s11(frequency_s11[r])
    );
  end

  // STAGE 10: NORMALISATION

  logic [11:0] best_metric;
  logic [M-1:0][11:0] metric_s10;
  logic [M-1:0][11:0] history_s10;
  logic [M-1:0][2*P-1:0] pointers_s10;

  assign best_metric = valid_pipe[9] ? metric_s9[0] : 12'd0;

  always_ff @(posedge clk) begin
    for (int r = 0; r < M; r++) begin
      metric_s10[r] <= metric_s9[r] - best_metric;
    end
    history_s10 <= history_s9;
    pointers_s10 <= pointers_s9;
  end

  // STAGE 11

  logic [M-1:0][11:0] metric_s11;
  logic [M-1:0][11:0] history_s11;
  logic [M-1:0][2*P-1:0] pointers_s11;

  always_ff @(posedge clk) begin
    metric_s11 <= metric_s10;
    history_s11 <= history_s10;
    pointers_s11 <= pointers_s10;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      handover_valid <= 1'b0;
    end else begin
      handover_valid <= valid_pipe[10] & handover_pipe[10];
    end
  end

  assign handover_slot = slot_pipe[11];
  assign handover_ph = accumulator_s11[0];
  assign handover_f = frequency_s11[0];

  // STAGE 12: ROTATION TABLE, BOOTH DIGITS, ISI SELECTS

  logic [M-1:0][7:0] cosine_next;
  logic [M-1:0][7:0] sine_next;

  for (genvar r = 0; r < M; r++) begin : g_rotation
    rotation_table u_table (
      .phase(accumulator_s11[r][15:9]),
      .cosine(cosine_next[r]),
      .sine(sine_next[r])
    );
  end

  always_ff @(posedge clk) begin
    history_s12 <= history_s11;
    accumulator_s12 <= accumulator_s11;
    frequency_s12 <= frequency_s11;
    metric_s12 <= metric_s11;
    pointers_s12 <= pointers_s11;
    for (int r = 0; r < M; r++) begin
      cosine_s12[r] <= booth_digits(cosine_next[r]);
      sine_s12[r] <= booth_digits(sine_next[r]);
      for (int k = 0; k < 6; k++) begin
        mixed_s12[r][k] <= history_s11[r][2*k] ^ history_s11[r][2*k+1];
      end
    end
  end

endmodule
