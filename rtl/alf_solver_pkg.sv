// Solver slot codes

package alf_solver_pkg;

  // First operand
  localparam logic [2:0] X_MEMORY = 3'd0;
  localparam logic [2:0] X_NORMAL = 3'd1;
  localparam logic [2:0] X_ROW = 3'd2;
  localparam logic [2:0] X_VALUE = 3'd3;
  localparam logic [2:0] X_ONE = 3'd4;
  localparam logic [2:0] X_LAMBDA = 3'd5;

  // Second operand
  localparam logic [3:0] Y_ONE = 4'd0;
  localparam logic [3:0] Y_ID_DIAGONAL = 4'd1;
  localparam logic [3:0] Y_ID_CROSS = 4'd2;
  localparam logic [3:0] Y_COEF = 4'd3;
  localparam logic [3:0] Y_COEF_CROSS = 4'd4;
  localparam logic [3:0] Y_ROW = 4'd5;
  localparam logic [3:0] Y_VALUE = 4'd6;
  localparam logic [3:0] Y_RECIP = 4'd7;
  localparam logic [3:0] Y_RATE = 4'd8;
  localparam logic [3:0] Y_RATE_ID = 4'd9;

  // Rounding shift
  localparam logic [2:0] S_15 = 3'd0;
  localparam logic [2:0] S_31 = 3'd1;
  localparam logic [2:0] S_32 = 3'd2;
  localparam logic [2:0] S_PIVOT = 3'd3;
  localparam logic [2:0] S_STORED = 3'd4;

  // Destination flags
  localparam int D_MEMORY = 0;
  localparam int D_VALUE = 1;
  localparam int D_ROW = 2;
  localparam int D_PIVOT = 3;
  localparam int D_RATE = 4;
  localparam int D_COEF = 5;
  localparam int D_COST = 6;
  localparam int D_COST_ID = 7;

endpackage
