// BOTEIN-MLTC constants

package mltc_pkg;

  // Rotator sizing
  localparam int ROTATOR_STAGES = 14;
  localparam int BEAM_LATENCY = ROTATOR_STAGES + 26;

  // Weight broadcast lead, in cycles after the zone's first sample
  localparam int WEIGHT_OFFSET = 24;

  // Reciprocal CORDIC gain, 16 fraction bits, the same for 11 to 16 stages
  localparam int GAIN_INVERSE = 39797;

  // Vectoring iterations
  localparam int VECTOR_ITERATIONS = 14;

  // Resynchronization idle time
  localparam int RESYNC_IDLE_CYCLES = 64;

  // Realignment after a slip, in samples discarded
  localparam int ALIGN_SPREAD = 512;

  // Register identification
  localparam logic [31:0] IDENTIFICATION = 32'h4D4C5443;

  // Arctangent of 2^-i, 65536 units a turn
  function automatic logic [15:0] arctangent(input int index);
    case (index)
      0: arctangent = 16'd8192;
      1: arctangent = 16'd4836;
      2: arctangent = 16'd2555;
      3: arctangent = 16'd1297;
      4: arctangent = 16'd651;
      5: arctangent = 16'd326;
      6: arctangent = 16'd163;
      7: arctangent = 16'd81;
      8: arctangent = 16'd41;
      9: arctangent = 16'd20;
      10: arctangent = 16'd10;
      11: arctangent = 16'd5;
      12: arctangent = 16'd3;
      13: arctangent = 16'd1;
      14: arctangent = 16'd1;
      default: arctangent = 16'd0;
    endcase
  endfunction

endpackage
