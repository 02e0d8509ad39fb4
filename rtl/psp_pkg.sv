// Sizes and reset values shared by the detector's units.
package psp_pkg;

  // SIZES
  localparam int NUM_SLOTS = 12;
  localparam int TAPS = 7;

  function automatic int parent_bits(input int survivors);
    return (survivors > 8) ? 4 : 3;
  endfunction

  function automatic int path_macros(input int survivors);
    return (survivors * (parent_bits(survivors) + 9) + 31) / 32;
  endfunction

  // CONFIGURATION DEFAULTS
  localparam logic [3:0] DEFAULT_KP = 4'd1;
  localparam logic [3:0] DEFAULT_KF = 4'd6;
  localparam logic [9:0] DEFAULT_LEAD_IN = 10'd64;
  localparam logic [9:0] DEFAULT_BODY = 10'd384;
  localparam logic [9:0] DEFAULT_TAIL = 10'd64;
  localparam logic [TAPS*16-1:0] DEFAULT_TAPS = {16'h0000,  // h6
                                                 16'h0000,  // h5
                                                 16'h00FF,  // h4
                                                 16'h0003,  // h3
                                                 16'h00F8,  // h2
                                                 16'h000D,  // h1
                                                 16'h0028}; // h0

  // WINDOW HAND-OVER
  localparam int HANDOVER_STEP = 32;

  // IDENTIFIERS
  localparam logic [15:0] RING_ID = 16'h5053;
  localparam logic [31:0] IDCODE = 32'h1505_3001;

endpackage
