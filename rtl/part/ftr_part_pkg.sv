// Partition address maps and pipeline constants
package ftr_part_pkg;

  // read address on the pins to write address on the pins of one butterfly
  localparam int BUTTERFLY_LATENCY = 8;

  function automatic logic parity6(input logic [5:0] value);
    return ^value;
  endfunction

  function automatic logic [5:0] bitrev6(input logic [5:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  // Local column {i1, i0, i2, negative} holds kx = 8p + i, or its negative; column 8 of
  // partition 0 holds kx = 32 in place of -0.
  function automatic logic [5:0] column_kx(input logic [1:0] part, input logic [3:0] column);
    logic [5:0] positive;
    logic [5:0] negative;
    positive = {1'b0, part, column[1], column[3], column[2]};
    negative = 6'd0 - positive;
    if (!column[0]) begin
      return positive;
    end
    if (positive == 6'd0) begin
      return 6'd32;
    end
    return negative;
  endfunction

  function automatic logic [5:0] column_position(input logic [1:0] part, input logic [3:0] column);
    return bitrev6(column_kx(part, column));
  endfunction

  // bank = {class, member}
  function automatic logic [1:0] row_bank(input logic [4:0] row, input logic [5:0] x);
    return {row[0] ^ x[0], parity6(x)};
  endfunction

  function automatic logic [1:0] column_bank(input logic [3:0] column, input logic [5:0] y);
    return {column[0] ^ y[0], parity6(y)};
  endfunction

  // Word index inside the 384-word window. Bit 7 is the half that a corner turn moves
  // first, so that a turn never overwrites a word it has still to read.
  function automatic logic [8:0] row_index(input logic [4:0] row, input logic [5:0] x);
    return {row, x[5:2]};
  endfunction

  function automatic logic [8:0] column_index(input logic [3:0] column, input logic [5:0] y);
    return {1'b0, y[3], column, y[5:4], y[2]};
  endfunction

  // The window is three 128-word segments; segment is where index 0 lies.
  function automatic logic [8:0] physical(input logic [1:0] segment, input logic [8:0] index);
    logic [2:0] sum;
    sum = {1'b0, segment} + {1'b0, index[8:7]};
    if (sum >= 3'd3) begin
      sum = sum - 3'd3;
    end
    return {sum[1:0], index[6:0]};
  endfunction

  function automatic logic [1:0] segment_after_turn(input logic [1:0] segment);
    return (segment == 2'd0) ? 2'd2 : segment - 2'd1;
  endfunction

  // P0 store, fixed above the window
  function automatic logic [8:0] p0_address(input logic [2:0] column_pair, input logic [5:0] ky);
    return {2'b11, column_pair, ky[4:1]};
  endfunction

  // write data select codes
  localparam logic [2:0] WSEL_RES0 = 3'd0;
  localparam logic [2:0] WSEL_RES1 = 3'd1;
  localparam logic [2:0] WSEL_XI0  = 3'd2;
  localparam logic [2:0] WSEL_XI1  = 3'd3;
  localparam logic [2:0] WSEL_ZERO = 3'd4;
  localparam logic [2:0] WSEL_RES2 = 3'd5;
  localparam logic [2:0] WSEL_RES3 = 3'd6;
  localparam logic [2:0] WSEL_LOAD = 3'd7;

  // filter command of the second multiplier's lane, in the cycle before its reads reach the pins
  typedef struct packed {
    logic       take_a;
    logic       take_b;
    logic       self_pair;
    logic       conj_y;
    logic [1:0] bank;
    logic       take_p0;
    logic [1:0] p0_bank;
  } filter_command_t;

endpackage
