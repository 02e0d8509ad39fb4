package bench_models;

  // MACRO ACCESS COUNTS
  // Every macro model enrolls under its instance path at time 0 and counts its reads and writes
  // while counting is set.
  localparam int MOST_MACROS = 32;

  bit counting = 1'b0;
  int macros = 0;
  string macro_path [MOST_MACROS];
  int macro_reads [MOST_MACROS];
  int macro_writes [MOST_MACROS];

  function automatic int enroll(input string path);
    int index;
    index = macros;
    if (index < MOST_MACROS) begin
      macro_path[index] = path;
      macro_reads[index] = 0;
      macro_writes[index] = 0;
      macros++;
    end
    return index;
  endfunction

  function automatic void clear_counts();
    for (int i = 0; i < MOST_MACROS; i++) begin
      macro_reads[i] = 0;
      macro_writes[i] = 0;
    end
  endfunction

  // SCAN ENABLE
  // Set while the bench holds test_mode and scan_en high. The clock-gate model then counts the
  // rising edges of its clock and those that its gated clock passed.
  bit scan_enabled = 1'b0;
  int gate_edges = 0;
  int gate_passed = 0;

endpackage
