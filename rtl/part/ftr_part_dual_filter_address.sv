// Filter schedule for two multipliers: 128 double quads of five cycles, one quad for each lane.
// The two quads of a double quad are chosen so that their words of one class always sit in
// different members, so both banks of a class are busy every cycle: two read cycles, one P0
// cycle and two write cycles in each class, with class 1 two cycles behind class 0. Each lane
// keeps its results per class until they are written, 13 to 16 cycles after the first read.
module ftr_part_dual_filter_address (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              start,
  input  logic                              first,
  input  logic [1:0]                        part,
  input  logic [1:0]                        segment,
  output logic [3:0]                        rd_en,
  output logic [3:0][8:0]                   rd_addr,
  output ftr_part_pkg::filter_command_t [1:0] lane,
  output logic                              weight_load,
  output logic                              weight_stage_load,
  output logic                              wt_request,
  output logic [8:0]                        wt_address,
  output logic [3:0]                        wr_en,
  output logic [3:0][8:0]                   wr_addr,
  output logic [3:0][2:0]                   wr_sel,
  output logic                              finish
);

  import ftr_part_pkg::*;

  localparam int DOUBLE_QUADS = 128;

  // step s holds the reads of double quad s - 1 and the writes of s - 3 and s - 4
  logic       active;
  logic [2:0] phase;
  logic [7:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase  <= '0;
      step   <= '0;
    end else if (start) begin
      active <= 1'b1;
      phase  <= '0;
      step   <= '0;
    end else if (active) begin
      if (phase == 3'd4) begin
        phase <= '0;
        step  <= step + 8'd1;
      end else begin
        phase <= phase + 3'd1;
      end
      if (finish) begin
        active <= 1'b0;
      end
    end
  end

  assign finish = active && (step == 8'(DOUBLE_QUADS + 3)) && (phase == 3'd1);

  typedef struct packed {
    logic [3:0] column;
    logic [5:0] y;
  } word_t;

  // One lane's quad in four slots: class 0 A and B, class 1 A and B. A regular quad reads all
  // four and computes (c0a, c0b) and (c1a, c1b). A special quad (ky = 0, or the kx = 0 column)
  // reads c0a and c1b, computes that pair, and writes zeros to the two Nyquist words.
  typedef struct packed {
    logic       special;
    logic       self_pair;
    word_t      c0a;
    word_t      c0b;
    word_t      c1a;
    word_t      c1b;
  } quad_t;

  // The two quads of a double quad have opposite (parity(ky), parity(-ky)); ky = 31 is left
  // over and shares the last double quad with the ky = 0 quad.
  function automatic logic [4:0] lane_ky(input logic [3:0] index, input logic lane_index);
    logic [4:0] ky;
    case ({lane_index, index})
      5'h00: ky = 5'd1;
      5'h01: ky = 5'd4;
      5'h02: ky = 5'd7;
      5'h03: ky = 5'd11;
      5'h04: ky = 5'd13;
      5'h05: ky = 5'd16;
      5'h06: ky = 5'd19;
      5'h07: ky = 5'd21;
      5'h08: ky = 5'd25;
      5'h09: ky = 5'd28;
      5'h0a: ky = 5'd2;
      5'h0b: ky = 5'd8;
      5'h0c: ky = 5'd14;
      5'h0d: ky = 5'd22;
      5'h0e: ky = 5'd26;
      5'h0f: ky = 5'd0;
      5'h10: ky = 5'd3;
      5'h11: ky = 5'd5;
      5'h12: ky = 5'd9;
      5'h13: ky = 5'd12;
      5'h14: ky = 5'd15;
      5'h15: ky = 5'd17;
      5'h16: ky = 5'd20;
      5'h17: ky = 5'd23;
      5'h18: ky = 5'd27;
      5'h19: ky = 5'd29;
      5'h1a: ky = 5'd6;
      5'h1b: ky = 5'd10;
      5'h1c: ky = 5'd18;
      5'h1d: ky = 5'd24;
      5'h1e: ky = 5'd30;
      default: ky = 5'd31;
    endcase
    return ky;
  endfunction

  function automatic quad_t decode_quad(input logic [6:0] double_quad, input logic lane_index,
                                        input logic [1:0] partition);
    quad_t      quad;
    logic [3:0] positive;
    logic [3:0] negative;
    logic [5:0] ky;
    logic [5:0] ky_negative;
    logic       zero_column;
    ky          = {1'b0, lane_ky(double_quad[3:0], lane_index)};
    ky_negative = (ky == 6'd0) ? 6'd32 : 6'd0 - ky;
    positive    = {double_quad[5:4], double_quad[6], 1'b0};
    negative    = {double_quad[5:4], double_quad[6], 1'b1};
    zero_column = (partition == 2'd0) && (double_quad[6:4] == 3'd0);
    quad.special   = zero_column || (ky == 6'd0);
    quad.self_pair = zero_column && (ky == 6'd0);
    quad.c0a       = '{positive, bitrev6(ky)};
    if (quad.special) begin
      quad.c0b = '{negative, bitrev6(zero_column ? ky_negative : 6'd32)};
      quad.c1a = zero_column ? '{negative, bitrev6(ky)} : '{positive, bitrev6(6'd32)};
      if (quad.self_pair) begin
        quad.c1b = '{positive, bitrev6(6'd32)};
      end else begin
        quad.c1b = '{zero_column ? positive : negative, bitrev6(6'd0 - ky)};
      end
    end else begin
      quad.c0b = '{negative, bitrev6(6'd0 - ky)};
      quad.c1a = '{positive, bitrev6(6'd0 - ky)};
      quad.c1b = '{negative, bitrev6(ky)};
    end
    return quad;
  endfunction

  function automatic logic [1:0] bank_of(input word_t word);
    return column_bank(word.column, word.y);
  endfunction

  function automatic logic [8:0] address_of(input word_t word, input logic [1:0] window);
    return physical(window, column_index(word.column, word.y));
  endfunction

  function automatic logic [8:0] p0_of(input word_t word, input logic [2:0] column_pair);
    return p0_address(column_pair, bitrev6(word.y));
  endfunction

  // weight requests: lane 1 of double quad s at phase 0, lane 0 at phase 2
  logic [6:0] request_quad;

  assign request_quad = step[6:0];
  assign wt_request   = active && (step < 8'(DOUBLE_QUADS)) && (phase == 3'd0 || phase == 3'd2);
  assign wt_address   = {part[0], request_quad[6:4], lane_ky(request_quad[3:0], phase == 3'd0)};

  // Requests come five cycles ahead of the sample, so lane 1's entry waits in a stage register
  // until both lanes take their entries together.
  logic read_on;

  assign read_on           = active && (step >= 8'd1) && (step <= 8'(DOUBLE_QUADS));
  assign weight_stage_load = read_on && (phase == 3'd1);
  assign weight_load       = read_on && (phase == 3'd3);

  // reads of double quad s - 1
  logic [6:0]      read_quad_index;
  quad_t [1:0]     read_quad;

  assign read_quad_index = 7'(step - 8'd1);
  assign read_quad[0]    = decode_quad(read_quad_index, 1'b0, part);
  assign read_quad[1]    = decode_quad(read_quad_index, 1'b1, part);

  always_comb begin
    rd_en   = '0;
    rd_addr = '0;
    lane    = '0;
    for (int l = 0; l < 2; l++) begin
      word_t word;
      logic  word_on;
      word    = read_quad[l].c0a;
      word_on = 1'b0;
      case (phase)
        3'd0: begin
          word           = read_quad[l].c0a;
          word_on        = 1'b1;
          lane[l].take_a = 1'b1;
        end
        3'd1: begin
          word           = read_quad[l].c0b;
          word_on        = !read_quad[l].special;
          lane[l].take_b = !read_quad[l].special;
        end
        3'd2: begin
          word            = read_quad[l].c1a;
          word_on         = !read_quad[l].special;
          lane[l].take_a  = !read_quad[l].special;
          lane[l].take_p0 = !first;
          lane[l].p0_bank = bank_of(read_quad[l].c0a) ^ 2'b01;
        end
        3'd3: begin
          word              = read_quad[l].c1b;
          word_on           = !read_quad[l].self_pair;
          lane[l].take_b    = 1'b1;
          lane[l].self_pair = read_quad[l].self_pair;
          lane[l].conj_y    = !read_quad[l].special;
        end
        default: begin
          word            = read_quad[l].c1a;
          lane[l].take_p0 = !first && !read_quad[l].special;
          lane[l].p0_bank = bank_of(read_quad[l].c1a) ^ 2'b01;
        end
      endcase
      lane[l].bank = bank_of(word);
      if (!read_on) begin
        lane[l] = '0;
      end
      if (read_on && word_on) begin
        rd_en[bank_of(word)]   = 1'b1;
        rd_addr[bank_of(word)] = address_of(word, segment);
      end
      if (read_on && lane[l].take_p0) begin
        rd_en[lane[l].p0_bank]   = 1'b1;
        rd_addr[lane[l].p0_bank] = (phase == 3'd2) ? p0_of(read_quad[l].c0a, read_quad_index[6:4])
                                                   : p0_of(read_quad[l].c1a, read_quad_index[6:4]);
      end
    end
  end

  // Writes: class 0 of double quad s - 3 in phases 2 to 4, class 1 in phase 4 (s - 3) and
  // phases 0 and 1 (s - 4). Phases 2 and 4 carry the P0 writes of iteration 1.
  logic [7:0]  class0_quad_index;
  logic [7:0]  class1_quad_index;
  logic        class0_on;
  logic        class1_on;
  quad_t [1:0] class0_quad;
  quad_t [1:0] class1_quad;

  assign class0_quad_index = step - 8'd3;
  assign class1_quad_index = (phase == 3'd4) ? step - 8'd3 : step - 8'd4;
  assign class0_on         = active && (phase >= 3'd2) && (step >= 8'd3) && (class0_quad_index < 8'(DOUBLE_QUADS));
  assign class1_on         = active && ((phase == 3'd4 && step >= 8'd3) || (phase <= 3'd1 && step >= 8'd4))
                             && (class1_quad_index < 8'(DOUBLE_QUADS));
  assign class0_quad[0]    = decode_quad(class0_quad_index[6:0], 1'b0, part);
  assign class0_quad[1]    = decode_quad(class0_quad_index[6:0], 1'b1, part);
  assign class1_quad[0]    = decode_quad(class1_quad_index[6:0], 1'b0, part);
  assign class1_quad[1]    = decode_quad(class1_quad_index[6:0], 1'b1, part);

  always_comb begin
    wr_en   = '0;
    wr_addr = '0;
    wr_sel  = '0;
    for (int l = 0; l < 2; l++) begin
      logic [2:0] select_p;
      logic [2:0] select_conj;
      word_t      word;
      logic [1:0] bank;
      select_p    = (l == 1) ? WSEL_RES2 : WSEL_RES0;
      select_conj = (l == 1) ? WSEL_RES3 : WSEL_RES1;
      word        = class0_quad[l].c0a;
      bank        = '0;

      // class 0
      if (class0_on) begin
        case (phase)
          3'd2: begin
            if (first) begin
              bank          = bank_of(class0_quad[l].c0a) ^ 2'b01;
              wr_en[bank]   = 1'b1;
              wr_addr[bank] = p0_of(class0_quad[l].c0a, class0_quad_index[6:4]);
              wr_sel[bank]  = select_p;
            end
          end
          3'd3: begin
            word          = class0_quad[l].c0a;
            bank          = bank_of(word);
            wr_en[bank]   = 1'b1;
            wr_addr[bank] = address_of(word, segment);
            wr_sel[bank]  = select_p;
          end
          default: begin
            word          = class0_quad[l].c0b;
            bank          = bank_of(word);
            wr_en[bank]   = 1'b1;
            wr_addr[bank] = address_of(word, segment);
            wr_sel[bank]  = class0_quad[l].special ? WSEL_ZERO : select_conj;
          end
        endcase
      end

      // class 1
      if (class1_on) begin
        case (phase)
          3'd4: begin
            if (first && !class1_quad[l].special) begin
              bank          = bank_of(class1_quad[l].c1a) ^ 2'b01;
              wr_en[bank]   = 1'b1;
              wr_addr[bank] = p0_of(class1_quad[l].c1a, class1_quad_index[6:4]);
              wr_sel[bank]  = select_p;
            end
          end
          3'd0: begin
            word          = class1_quad[l].c1a;
            bank          = bank_of(word);
            wr_en[bank]   = 1'b1;
            wr_addr[bank] = address_of(word, segment);
            wr_sel[bank]  = class1_quad[l].special ? WSEL_ZERO : select_p;
          end
          default: begin
            word          = class1_quad[l].c1b;
            bank          = bank_of(word);
            wr_en[bank]   = 1'b1;
            wr_addr[bank] = address_of(word, segment);
            wr_sel[bank]  = class1_quad[l].self_pair ? WSEL_ZERO : select_conj;
          end
        endcase
      end
    end
  end

endmodule
