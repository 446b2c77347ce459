// Butterfly issue order and addressing for the four FFT passes.
// Stages run one after another over the 16 lines, 512 butterflies a stage, in blocks of eight
// that alternate between the two classes, so each block's writes (eight cycles later) go to the
// class the next block reads. The span-1 stage pairs opposite classes and alternates between the
// two diagonal bank pairs; an eight-cycle bubble separates it from its class-ordered neighbour.
module ftr_part_fft_address (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             forward,
  input  logic             columns,
  input  logic [5:0][1:0]  schedule,
  input  logic [1:0]       segment,
  // read command, registered onto the pins by the caller
  output logic [3:0]       rd_en,
  output logic [3:0][8:0]  rd_addr,
  // butterfly command to the datapath
  output logic             bf_valid,
  output logic [1:0]       bf_bank_a,
  output logic [1:0]       bf_bank_b,
  output logic [4:0]       bf_twiddle,
  output logic [1:0]       bf_shift,
  output logic [12:0]      bf_tag,
  // returning butterfly, turned into the write command
  input  logic             ret_valid,
  input  logic [12:0]      ret_tag,
  output logic [3:0]       wr_en,
  output logic [3:0][8:0]  wr_addr,
  output logic [3:0][2:0]  wr_sel,
  output logic             finish
);

  import ftr_part_pkg::*;

  logic       active;
  logic [2:0] stage;
  logic [3:0] line;
  logic [1:0] block;
  logic [2:0] count;
  logic [3:0] bubble;
  logic [3:0] drain;
  logic       draining;
  logic       last_issue;
  logic       stage_end;
  logic       next_span_one_edge;

  assign last_issue = (stage == 3'd5) && (line == 4'd15) && (block == 2'd3) && (count == 3'd7);
  assign stage_end  = (line == 4'd15) && (block == 2'd3) && (count == 3'd7);
  // The span-1 stage is the last forward stage and the first inverse stage.
  assign next_span_one_edge = forward ? (stage == 3'd4) : (stage == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active   <= 1'b0;
      stage    <= '0;
      line     <= '0;
      block    <= '0;
      count    <= '0;
      bubble   <= '0;
      draining <= 1'b0;
      drain    <= '0;
    end else if (start) begin
      active   <= 1'b1;
      stage    <= '0;
      line     <= '0;
      block    <= '0;
      count    <= '0;
      bubble   <= '0;
      draining <= 1'b0;
    end else if (active) begin
      if (bubble != 4'd0) begin
        bubble <= bubble - 4'd1;
      end else begin
        {line, block, count} <= {line, block, count} + 9'd1;
        if (stage_end) begin
          stage <= stage + 3'd1;
          if (next_span_one_edge) begin
            bubble <= 4'(BUTTERFLY_LATENCY);
          end
        end
        if (last_issue) begin
          active   <= 1'b0;
          draining <= 1'b1;
          drain    <= 4'(BUTTERFLY_LATENCY - 1);
        end
      end
    end else if (draining) begin
      drain <= drain - 4'd1;
      if (drain == 4'd0) begin
        draining <= 1'b0;
      end
    end
  end

  assign finish = draining && (drain == 4'd0);

  // butterfly of this cycle
  logic       issue;
  logic [2:0] span_log;
  logic [4:0] pair;
  logic [5:0] position_a;

  assign issue    = active && (bubble == 4'd0);
  assign span_log = forward ? 3'd5 - stage : stage;

  always_comb begin
    if (span_log == 3'd0) begin
      pair = {block[1], count, ^{block[1], count} ^ block[0] ^ line[0]};
    end else begin
      pair = {block[1], count, block[0] ^ line[0]};
    end
  end

  function automatic logic [5:0] insert_zero(input logic [4:0] value, input logic [2:0] at);
    logic [5:0] wide;
    logic [5:0] low_mask;
    wide     = {1'b0, value};
    low_mask = (6'd1 << at) - 6'd1;
    return ((wide & ~low_mask) << 1) | (wide & low_mask);
  endfunction

  assign position_a = insert_zero(pair, span_log);

  // location of one position of a line
  function automatic logic [1:0] bank_of(input logic [3:0] line_index, input logic [5:0] position);
    return {line_index[0] ^ position[0], parity6(position)};
  endfunction

  function automatic logic [8:0] address_of(input logic [3:0] line_index, input logic [5:0] position,
                                           input logic column_layout, input logic [1:0] window);
    logic [8:0] index;
    index = column_layout ? column_index(line_index, position) : row_index({1'b0, line_index}, position);
    return physical(window, index);
  endfunction

  logic [5:0] position_b;
  logic [1:0] bank_a;
  logic [1:0] bank_b;
  logic [8:0] address_a;
  logic [8:0] address_b;
  logic [4:0] twiddle_low;

  assign position_b  = position_a | (6'd1 << span_log);
  assign bank_a      = bank_of(line, position_a);
  assign bank_b      = bank_of(line, position_b);
  assign address_a   = address_of(line, position_a, columns, segment);
  assign address_b   = address_of(line, position_b, columns, segment);
  assign twiddle_low = position_a[4:0] & ((5'd1 << span_log) - 5'd1);

  always_comb begin
    rd_en   = '0;
    rd_addr = '0;
    if (issue) begin
      rd_en[bank_a]   = 1'b1;
      rd_en[bank_b]   = 1'b1;
      rd_addr[bank_a] = address_a;
      rd_addr[bank_b] = address_b;
    end
  end

  assign bf_valid   = issue;
  assign bf_bank_a  = bank_a;
  assign bf_bank_b  = bank_b;
  assign bf_twiddle = twiddle_low << (3'd5 - span_log);
  assign bf_shift   = schedule[stage];
  assign bf_tag     = {span_log, line, position_a};

  // write back in place
  logic [2:0] ret_span_log;
  logic [3:0] ret_line;
  logic [5:0] ret_position_a;
  logic [5:0] ret_position_b;
  logic [1:0] ret_bank_a;
  logic [1:0] ret_bank_b;

  assign {ret_span_log, ret_line, ret_position_a} = ret_tag;
  assign ret_position_b = ret_position_a | (6'd1 << ret_span_log);
  assign ret_bank_a     = bank_of(ret_line, ret_position_a);
  assign ret_bank_b     = bank_of(ret_line, ret_position_b);

  always_comb begin
    wr_en   = '0;
    wr_addr = '0;
    wr_sel  = '0;
    if (ret_valid) begin
      wr_en[ret_bank_a]   = 1'b1;
      wr_en[ret_bank_b]   = 1'b1;
      wr_addr[ret_bank_a] = address_of(ret_line, ret_position_a, columns, segment);
      wr_addr[ret_bank_b] = address_of(ret_line, ret_position_b, columns, segment);
      wr_sel[ret_bank_a]  = WSEL_RES0;
      wr_sel[ret_bank_b]  = WSEL_RES1;
    end
  end

endmodule
