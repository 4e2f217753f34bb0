// Jackstay-RDO shared parameters, header fields and constant tables
package rdo_pkg;

  // multipliers in each transform engine (3 to 6); RDO_MULTIPLIERS sets
  // another value for a simulation of the testbench at that setting
`ifdef RDO_MULTIPLIERS
  localparam int MULTIPLIERS = `RDO_MULTIPLIERS;
`else
  localparam int MULTIPLIERS = 4;
`endif

  // scan chains
  localparam int LANE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 2;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * LANE_SCAN_CHAINS;

  // link widths
  localparam int RES_WIDTH = 128;
  localparam int HEADER_WIDTH = 24;
  localparam int LANE_HEADER_WIDTH = 15;
  localparam int LEVEL_WIDTH = 64;
  localparam int COST_WIDTH = 32;
  localparam int LAMBDA_WIDTH = 24;
  localparam int WEIGHT_WIDTH = 16;
  localparam int RATE_ENTRY_WIDTH = 28;
  localparam int RATE_BIN_WIDTH = 14;

  // res_header fields
  localparam int HDR_SIZE = 0;
  localparam int HDR_CHROMA = 2;
  localparam int HDR_QP = 3;
  localparam int HDR_INTRA = 9;
  localparam int HDR_CAND = 10;
  localparam int HDR_LAST = 14;
  localparam int HDR_SOP = 15;
  localparam int HDR_TAG = 16;

  // lane header: size, chroma, qp, intra and cand as in res_header, then the TU slot
  localparam int LHDR_SLOT = 14;

  // reset pipeline from the rst_n pin to every unit, in clk cycles
  localparam int TOP_RESET_STAGES = 2;
  localparam int LANE_RESET_STAGES = 2;
  localparam int RESET_STAGES = TOP_RESET_STAGES + LANE_RESET_STAGES;

  // rate table refresh burst: header, 64 sig entries, 64 gt1 entries
  localparam int REFRESH_WORDS = 129;

  // quantization and dequantization scales by qp % 6
  function automatic logic [14:0] quant_scale(input logic [2:0] rem);
    case (rem)
      3'd0: return 15'd26214;
      3'd1: return 15'd23302;
      3'd2: return 15'd20560;
      3'd3: return 15'd18396;
      3'd4: return 15'd16384;
      default: return 15'd14564;
    endcase
  endfunction

  function automatic logic [6:0] dequant_scale(input logic [2:0] rem);
    case (rem)
      3'd0: return 7'd40;
      3'd1: return 7'd45;
      3'd2: return 7'd51;
      3'd3: return 7'd57;
      3'd4: return 7'd64;
      default: return 7'd72;
    endcase
  endfunction

  // HEVC 32-point DCT matrix row k, column j; the N-point matrix is
  // dct_coef(k * 32 / N, j) for k, j < N
  function automatic logic signed [7:0] dct_coef(input int k, input int j);
    int table32 [32] [16];
    int value;
    table32 = '{
      '{64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64, 64},
      '{90, 90, 88, 85, 82, 78, 73, 67, 61, 54, 46, 38, 31, 22, 13, 4},
      '{90, 87, 80, 70, 57, 43, 25, 9, -9, -25, -43, -57, -70, -80, -87, -90},
      '{90, 82, 67, 46, 22, -4, -31, -54, -73, -85, -90, -88, -78, -61, -38, -13},
      '{89, 75, 50, 18, -18, -50, -75, -89, -89, -75, -50, -18, 18, 50, 75, 89},
      '{88, 67, 31, -13, -54, -82, -90, -78, -46, -4, 38, 73, 90, 85, 61, 22},
      '{87, 57, 9, -43, -80, -90, -70, -25, 25, 70, 90, 80, 43, -9, -57, -87},
      '{85, 46, -13, -67, -90, -73, -22, 38, 82, 88, 54, -4, -61, -90, -78, -31},
      '{83, 36, -36, -83, -83, -36, 36, 83, 83, 36, -36, -83, -83, -36, 36, 83},
      '{82, 22, -54, -90, -61, 13, 78, 85, 31, -46, -90, -67, 4, 73, 88, 38},
      '{80, 9, -70, -87, -25, 57, 90, 43, -43, -90, -57, 25, 87, 70, -9, -80},
      '{78, -4, -82, -73, 13, 85, 67, -22, -88, -61, 31, 90, 54, -38, -90, -46},
      '{75, -18, -89, -50, 50, 89, 18, -75, -75, 18, 89, 50, -50, -89, -18, 75},
      '{73, -31, -90, -22, 78, 67, -38, -90, -13, 82, 61, -46, -88, -4, 85, 54},
      '{70, -43, -87, 9, 90, 25, -80, -57, 57, 80, -25, -90, -9, 87, 43, -70},
      '{67, -54, -78, 38, 85, -22, -90, 4, 90, 13, -88, -31, 82, 46, -73, -61},
      '{64, -64, -64, 64, 64, -64, -64, 64, 64, -64, -64, 64, 64, -64, -64, 64},
      '{61, -73, -46, 82, 31, -88, -13, 90, -4, -90, 22, 85, -38, -78, 54, 67},
      '{57, -80, -25, 90, -9, -87, 43, 70, -70, -43, 87, 9, -90, 25, 80, -57},
      '{54, -85, -4, 88, -46, -61, 82, 13, -90, 38, 67, -78, -22, 90, -31, -73},
      '{50, -89, 18, 75, -75, -18, 89, -50, -50, 89, -18, -75, 75, 18, -89, 50},
      '{46, -90, 38, 54, -90, 31, 61, -88, 22, 67, -85, 13, 73, -82, 4, 78},
      '{43, -90, 57, 25, -87, 70, 9, -80, 80, -9, -70, 87, -25, -57, 90, -43},
      '{38, -88, 73, -4, -67, 90, -46, -31, 85, -78, 13, 61, -90, 54, 22, -82},
      '{36, -83, 83, -36, -36, 83, -83, 36, 36, -83, 83, -36, -36, 83, -83, 36},
      '{31, -78, 90, -61, 4, 54, -88, 82, -38, -22, 73, -90, 67, -13, -46, 85},
      '{25, -70, 90, -80, 43, 9, -57, 87, -87, 57, -9, -43, 80, -90, 70, -25},
      '{22, -61, 85, -90, 73, -38, -4, 46, -78, 90, -82, 54, -13, -31, 67, -88},
      '{18, -50, 75, -89, 89, -75, 50, -18, -18, 50, -75, 89, -89, 75, -50, 18},
      '{13, -38, 61, -78, 88, -90, 85, -73, 54, -31, 4, 22, -46, 67, -82, 90},
      '{9, -25, 43, -57, 70, -80, 87, -90, 90, -87, 80, -70, 57, -43, 25, -9},
      '{4, -13, 22, -31, 38, -46, 54, -61, 67, -73, 78, -82, 85, -88, 90, -90}
    };

    // rows are even or odd symmetric about the middle column
    if (j < 16) value = table32[k][j];
    else if (k % 2 == 0) value = table32[k][31 - j];
    else value = -table32[k][31 - j];
    return 8'(value);
  endfunction

  // HEVC 4x4 DST matrix, row k, column j
  function automatic logic signed [7:0] dst_coef(input int k, input int j);
    int table4 [4] [4];
    table4 = '{
      '{29, 55, 74, 84},
      '{74, 74, 0, -74},
      '{84, -29, -74, 55},
      '{55, -84, 74, -29}
    };
    return 8'(table4[k][j]);
  endfunction

endpackage
