// One-hot select of each new survivor's parent state and extension, loop stage 8.
module parent_crossbar #(
  parameter int NUM_SURVIVORS = 8,
  localparam int EXTENSIONS = 4 * NUM_SURVIVORS,
  localparam int P = psp_pkg::parent_bits(NUM_SURVIVORS)
) (
  input  logic [NUM_SURVIVORS-1:0][EXTENSIONS-1:0] select,

  // parent state, one entry per old survivor
  input  logic [NUM_SURVIVORS-1:0][11:0] history,
  input  logic [NUM_SURVIVORS-1:0][15:0] accumulator,
  input  logic [NUM_SURVIVORS-1:0][15:0] frequency,
  input  logic [NUM_SURVIVORS-1:0][2*P-1:0] pointers,

  // extensions
  input  logic [EXTENSIONS-1:0][11:0] metric,
  input  logic [EXTENSIONS-1:0][10:0] pd,

  // new survivors
  output logic [NUM_SURVIVORS-1:0][P-1:0] parent,
  output logic [NUM_SURVIVORS-1:0][1:0] symbol,
  output logic [NUM_SURVIVORS-1:0][11:0] history_new,
  output logic [NUM_SURVIVORS-1:0][15:0] accumulator_new,
  output logic [NUM_SURVIVORS-1:0][15:0] frequency_new,
  output logic [NUM_SURVIVORS-1:0][2*P-1:0] pointers_new,
  output logic [NUM_SURVIVORS-1:0][11:0] metric_new,
  output logic [NUM_SURVIVORS-1:0][10:0] pd_new
);

  // PARENT ONE-HOT
  logic [NUM_SURVIVORS-1:0][NUM_SURVIVORS-1:0] parent_select;

  always_comb begin
    for (int r = 0; r < NUM_SURVIVORS; r++) begin
      for (int m = 0; m < NUM_SURVIVORS; m++) begin
        parent_select[r][m] = |select[r][4*m +: 4];
      end
    end
  end

  // INDEX ENCODE
  always_comb begin
    for (int r = 0; r < NUM_SURVIVORS; r++) begin
      parent[r] = '0;
      symbol[r] = '0;
      for (int x = 0; x < EXTENSIONS; x++) begin
        parent[r] = parent[r] | (select[r][x] ? P'(x / 4) : P'(0));
        symbol[r] = symbol[r] | (select[r][x] ? 2'(x % 4) : 2'd0);
      end
    end
  end

  // PARENT STATE
  always_comb begin
    for (int r = 0; r < NUM_SURVIVORS; r++) begin
      history_new[r] = '0;
      accumulator_new[r] = '0;
      frequency_new[r] = '0;
      pointers_new[r] = '0;
      for (int m = 0; m < NUM_SURVIVORS; m++) begin
        history_new[r] = history_new[r] | (history[m] & {12{parent_select[r][m]}});
        accumulator_new[r] = accumulator_new[r] | (accumulator[m] & {16{parent_select[r][m]}});
        frequency_new[r] = frequency_new[r] | (frequency[m] & {16{parent_select[r][m]}});
        pointers_new[r] = pointers_new[r] | (pointers[m] & {2*P{parent_select[r][m]}});
      end
    end
  end

  // EXTENSION DATA
  always_comb begin
    for (int r = 0; r < NUM_SURVIVORS; r++) begin
      metric_new[r] = '0;
      pd_new[r] = '0;
      for (int x = 0; x < EXTENSIONS; x++) begin
        metric_new[r] = metric_new[r] | (metric[x] & {12{select[r][x]}});
        pd_new[r] = pd_new[r] | (pd[x] & {11{select[r][x]}});
      end
    end
  end

endmodule
