// Filter schedule: 256 quads of four cycles, one weight entry a quad.
// A quad is the four frequencies (+-kx, +-ky) with 0 < kx, ky < 32. Its reads are Z(kx,ky) and
// Z(-kx,-ky) in class 0, then Z(kx,-ky) and Z(-kx,ky) in class 1; the four results are written
// ten cycles after their reads, when the reads have moved on to the other class. The quads with
// ky = 0, and those of the kx = 0 and kx = 32 columns, compute one pair and write the Nyquist
// zeros in the slots left free. P0 of a word sits in the other member of its class, so it is
// read with the word and written with the word.
module ftr_part_filter_address (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             first,
  input  logic [1:0]       part,
  input  logic [1:0]       segment,
  output logic [3:0]       rd_en,
  output logic [3:0][8:0]  rd_addr,
  output logic             ft_take_a,
  output logic             ft_take_b,
  output logic             ft_self,
  output logic             ft_conj_y,
  output logic [1:0]       ft_bank,
  output logic             ft_take_p0,
  output logic [1:0]       ft_p0_bank,
  output logic             weight_load,
  output logic             wt_request,
  output logic [8:0]       wt_address,
  output logic [3:0]       wr_en,
  output logic [3:0][8:0]  wr_addr,
  output logic [3:0][2:0]  wr_sel,
  output logic             finish
);

  import ftr_part_pkg::*;

  localparam int LEAD = 2;
  localparam int WRITE_OFFSET = 10;
  localparam int QUADS = 256;

  logic        active;
  logic [10:0] tick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      tick   <= '0;
    end else if (start) begin
      active <= 1'b1;
      tick   <= '0;
    end else if (active) begin
      tick <= tick + 11'd1;
      if (finish) begin
        active <= 1'b0;
      end
    end
  end

  logic [10:0] read_count;
  logic [10:0] write_count;
  logic        read_on;
  logic        write_on;

  assign read_count  = tick - 11'(LEAD);
  assign write_count = tick - 11'(LEAD + WRITE_OFFSET);
  assign read_on     = active && (tick >= 11'(LEAD)) && (read_count < 11'(4 * QUADS));
  assign write_on    = active && (tick >= 11'(LEAD + WRITE_OFFSET)) && (write_count < 11'(4 * QUADS));
  assign finish      = active && (write_count == 11'(4 * QUADS - 1)) && (tick >= 11'(LEAD + WRITE_OFFSET));

  // weight entry of quad tick/4, on the port three cycles before the quad's first read
  assign wt_request  = active && (tick[1:0] == 2'd0) && (tick < 11'(4 * QUADS));
  assign wt_address  = {part[0], tick[9:2]};
  assign weight_load = active && (read_count[1:0] == 2'd0) && (tick >= 11'(LEAD + 4)) && (tick <= 11'(LEAD + 4 * QUADS));

  // words of one quad, as (local column, stored y)
  typedef struct packed {
    logic [3:0] column;
    logic [5:0] y;
  } word_t;

  typedef struct packed {
    logic       special;
    logic       self_pair;
    logic [2:0] pair;
    logic [4:0] ky;
    word_t      a1;
    word_t      b1;
    word_t      a2;
    word_t      b2;
    word_t      zero_low;
    word_t      zero_high;
    word_t      zero_mid;
  } quad_t;

  function automatic quad_t decode_quad(input logic [7:0] index, input logic [1:0] partition);
    quad_t      quad;
    logic [3:0] positive;
    logic [3:0] negative;
    logic [5:0] ky;
    logic [5:0] ky_negative;
    logic       zero_column;
    ky          = {1'b0, index[4:0]};
    ky_negative = (ky == 6'd0) ? 6'd32 : 6'd0 - ky;
    positive    = {index[6:5], index[7], 1'b0};
    negative    = {index[6:5], index[7], 1'b1};
    zero_column = (partition == 2'd0) && (index[7:5] == 3'd0);
    quad.special   = zero_column || (ky == 6'd0);
    quad.self_pair = zero_column && (ky == 6'd0);
    quad.pair      = index[7:5];
    quad.ky        = index[4:0];
    quad.a1        = '{positive, bitrev6(ky)};
    quad.b1        = '{zero_column ? positive : negative, bitrev6(6'd0 - ky)};
    quad.a2        = '{positive, bitrev6(6'd0 - ky)};
    quad.b2        = '{negative, bitrev6(ky)};
    quad.zero_low  = '{negative, bitrev6(zero_column ? ky_negative : 6'd32)};
    quad.zero_high = zero_column ? '{negative, bitrev6(ky)} : '{positive, bitrev6(6'd32)};
    quad.zero_mid  = '{positive, bitrev6(6'd32)};
    return quad;
  endfunction

  function automatic logic [1:0] bank_of(input word_t word);
    return column_bank(word.column, word.y);
  endfunction

  function automatic logic [8:0] address_of(input word_t word, input logic [1:0] window);
    return physical(window, column_index(word.column, word.y));
  endfunction

  // The P0 key is ky of the computed word, whose bits 4:1 are unique within its P0 bank.
  function automatic logic [5:0] word_ky(input word_t word);
    return bitrev6(word.y);
  endfunction

  // reads
  quad_t      read_quad;
  logic [1:0] read_offset;
  word_t      read_word;
  logic       read_word_on;
  logic       read_is_a;
  logic       read_is_b;

  assign read_quad   = decode_quad(read_count[9:2], part);
  assign read_offset = read_count[1:0];

  always_comb begin
    read_word    = read_quad.a1;
    read_word_on = 1'b0;
    read_is_a    = 1'b0;
    read_is_b    = 1'b0;
    if (read_quad.special) begin
      case (read_offset)
        2'd1: begin
          read_word    = read_quad.a1;
          read_word_on = 1'b1;
          read_is_a    = 1'b1;
        end
        2'd2: begin
          read_word    = read_quad.b1;
          read_word_on = !read_quad.self_pair;
          read_is_b    = 1'b1;
        end
        default: begin
        end
      endcase
    end else begin
      case (read_offset)
        2'd0: begin
          read_word    = read_quad.a1;
          read_word_on = 1'b1;
          read_is_a    = 1'b1;
        end
        2'd1: begin
          read_word    = read_quad.b1;
          read_word_on = 1'b1;
          read_is_b    = 1'b1;
        end
        2'd2: begin
          read_word    = read_quad.a2;
          read_word_on = 1'b1;
          read_is_a    = 1'b1;
        end
        default: begin
          read_word    = read_quad.b2;
          read_word_on = 1'b1;
          read_is_b    = 1'b1;
        end
      endcase
    end
  end

  logic [1:0] read_bank;
  logic [1:0] read_p0_bank;
  logic [8:0] read_p0_address;

  assign read_bank       = bank_of(read_word);
  assign read_p0_bank    = read_bank ^ 2'b01;
  assign read_p0_address = p0_address(read_quad.pair, word_ky(read_word));

  always_comb begin
    rd_en   = '0;
    rd_addr = '0;
    if (read_on && read_word_on) begin
      rd_en[read_bank]   = 1'b1;
      rd_addr[read_bank] = address_of(read_word, segment);
    end
    if (read_on && read_is_a && !first) begin
      rd_en[read_p0_bank]   = 1'b1;
      rd_addr[read_p0_bank] = read_p0_address;
    end
  end

  assign ft_take_a  = read_on && read_is_a;
  assign ft_take_b  = read_on && read_is_b;
  assign ft_self    = read_on && read_quad.self_pair;
  assign ft_conj_y  = !read_quad.special && (read_offset == 2'd3);
  assign ft_bank    = read_bank;
  assign ft_take_p0 = read_on && read_is_a && !first;
  assign ft_p0_bank = read_p0_bank;

  // writes: P to the computed word, conj P to its partner, zeros to the Nyquist words
  quad_t      write_quad;
  logic [1:0] write_offset;
  word_t      write_word;
  logic [2:0] write_select;
  logic       write_p0;

  assign write_quad   = decode_quad(write_count[9:2], part);
  assign write_offset = write_count[1:0];

  always_comb begin
    write_word   = write_quad.a1;
    write_select = WSEL_RES0;
    write_p0     = 1'b0;
    if (write_quad.special) begin
      case (write_offset)
        2'd0: begin
          write_word   = write_quad.zero_low;
          write_select = WSEL_ZERO;
        end
        2'd1: begin
          write_word   = write_quad.a1;
          write_select = WSEL_RES0;
          write_p0     = 1'b1;
        end
        2'd2: begin
          write_word   = write_quad.self_pair ? write_quad.zero_mid : write_quad.b1;
          write_select = write_quad.self_pair ? WSEL_ZERO : WSEL_RES1;
        end
        default: begin
          write_word   = write_quad.zero_high;
          write_select = WSEL_ZERO;
        end
      endcase
    end else begin
      case (write_offset)
        2'd0: begin
          write_word   = write_quad.a1;
          write_select = WSEL_RES0;
          write_p0     = 1'b1;
        end
        2'd1: begin
          write_word   = write_quad.b1;
          write_select = WSEL_RES1;
        end
        2'd2: begin
          write_word   = write_quad.a2;
          write_select = WSEL_RES0;
          write_p0     = 1'b1;
        end
        default: begin
          write_word   = write_quad.b2;
          write_select = WSEL_RES1;
        end
      endcase
    end
  end

  logic [1:0] write_bank;
  logic [1:0] write_p0_bank;

  assign write_bank    = bank_of(write_word);
  assign write_p0_bank = write_bank ^ 2'b01;

  always_comb begin
    wr_en   = '0;
    wr_addr = '0;
    wr_sel  = '0;
    if (write_on) begin
      wr_en[write_bank]   = 1'b1;
      wr_addr[write_bank] = address_of(write_word, segment);
      wr_sel[write_bank]  = write_select;
    end
    if (write_on && write_p0 && first) begin
      wr_en[write_p0_bank]   = 1'b1;
      wr_addr[write_p0_bank] = p0_address(write_quad.pair, word_ky(write_word));
      wr_sel[write_p0_bank]  = WSEL_RES0;
    end
  end

endmodule
