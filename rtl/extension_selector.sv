// Rank selection of the best M of 4M extension metrics, loop stages 5 to 8.
module extension_selector #(
  parameter int NUM_SURVIVORS = 8,
  localparam int EXTENSIONS = 4 * NUM_SURVIVORS,
  localparam int RANK_BITS = $clog2(EXTENSIONS),
  localparam int PAIRS = EXTENSIONS * (EXTENSIONS - 1) / 2
) (
  input  logic clk,
  input  logic [EXTENSIONS-1:0][11:0] metric,                // saturated from the stage 4 registers
  input  logic valid_s7,
  output logic [EXTENSIONS-1:0][11:0] metric_s5,
  output logic [NUM_SURVIVORS-1:0][EXTENSIONS-1:0] select   // one-hot parent extension of each new survivor
);

  function automatic int pair_index(input int lower, input int upper);
    return lower * EXTENSIONS - lower * (lower + 1) / 2 + (upper - lower - 1);
  endfunction

  // STAGE 5: TRANSPORT

  always_ff @(posedge clk) begin
    metric_s5 <= metric;
  end

  // STAGE 6: PAIRWISE COMPARES

  logic [PAIRS-1:0] lower_wins;  // metric(x) <= metric(y) for x < y

  always_comb begin
    for (int x = 0; x < EXTENSIONS; x++) begin
      for (int y = x + 1; y < EXTENSIONS; y++) begin
        lower_wins[pair_index(x, y)] = (metric_s5[x] <= metric_s5[y]);
      end
    end
  end

  // Each compare is registered twice, once beside the rank count of either extension. With one register for
  // both counts, the wires to the far count missed stage 7 once placed.
  logic [PAIRS-1:0] lower_wins_s6;  // read by the count of the upper extension
  logic [PAIRS-1:0] upper_wins_s6;  // read by the count of the lower extension

  always_ff @(posedge clk) begin
    lower_wins_s6 <= lower_wins;
    upper_wins_s6 <= ~lower_wins;
  end

  // STAGE 7: RANK COUNTS

  logic [EXTENSIONS-1:0][RANK_BITS-1:0] rank;

  always_comb begin
    for (int x = 0; x < EXTENSIONS; x++) begin
      rank[x] = '0;
      for (int y = 0; y < x; y++) begin
        rank[x] = rank[x] + RANK_BITS'(lower_wins_s6[pair_index(y, x)]);
      end
      for (int y = x + 1; y < EXTENSIONS; y++) begin
        rank[x] = rank[x] + RANK_BITS'(upper_wins_s6[pair_index(x, y)]);
      end
    end
  end

  logic [EXTENSIONS-1:0][RANK_BITS-1:0] rank_s7;

  always_ff @(posedge clk) begin
    rank_s7 <= rank;
  end

  // STAGE 8: ONE-HOT SELECT

  // A bubble selects extension 4r for new survivor r, which keeps every survivor in place.
  always_comb begin
    for (int r = 0; r < NUM_SURVIVORS; r++) begin
      for (int x = 0; x < EXTENSIONS; x++) begin
        select[r][x] = valid_s7 ? (rank_s7[x] == RANK_BITS'(r)) : (x == 4 * r);
      end
    end
  end

endmodule
