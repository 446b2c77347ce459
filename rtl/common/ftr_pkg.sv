// Wenatchee-FTR shared constants
package ftr_pkg;

  // pass codes
  localparam logic [3:0] PASS_LOAD     = 4'd0;
  localparam logic [3:0] PASS_ROW_FWD  = 4'd1;
  localparam logic [3:0] PASS_TURN_FWD = 4'd2;
  localparam logic [3:0] PASS_COL_FWD  = 4'd3;
  localparam logic [3:0] PASS_FILTER   = 4'd4;
  localparam logic [3:0] PASS_COL_INV  = 4'd5;
  localparam logic [3:0] PASS_TURN_INV = 4'd6;
  localparam logic [3:0] PASS_ROW_INV  = 4'd7;
  localparam logic [3:0] PASS_BOUNDARY = 4'd8;
  localparam logic [3:0] PASS_EDGE     = 4'd9;
  localparam logic [3:0] PASS_READ     = 4'd10;

  // per-stage right shifts, two bits a stage, stage 0 in the low bits
  localparam logic [11:0] SHIFT_ROW_FWD = 12'b01_01_01_01_01_10;
  localparam logic [11:0] SHIFT_COL_FWD = 12'b01_01_00_01_01_01;
  localparam logic [11:0] SHIFT_COL_INV = 12'b00_01_00_00_00_00;
  localparam logic [11:0] SHIFT_ROW_INV = 12'b00_01_00_00_00_00;

  // filter product shift; fill slopes are stored at a quarter scale, so later iterations shift two bits less
  localparam int FILTER_SHIFT_FIRST = 15;
  localparam int FILTER_SHIFT_LATER = FILTER_SHIFT_FIRST - 2;

  // edge update: phase differences back to fill-slope units
  localparam int EDGE_SHIFT = 3;

endpackage
