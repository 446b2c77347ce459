// March C- engine for one SRAM on its BIST port
//
// A start pulse runs w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0 over every word with
// solid data backgrounds, one access a cycle, and raises done when the macro is back on its
// functional port. bist_en rises one idle cycle before the first access and falls one idle
// cycle after the last, as the macro requires around a change of A_BIST_EN. The raw macro
// output arrives late in the cycle, so it is registered as it is and compared one cycle later
// in 4-bit groups, whose mismatch bits then set the sticky fail.
module ftr_mbist #(
  parameter int ADDR_W = 9,
  parameter int DATA_W = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              inject,
  output logic              done,
  output logic              fail,
  output logic              bist_en,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [ADDR_W-1:0] bist_addr,
  output logic [DATA_W-1:0] bist_din,
  input  logic [DATA_W-1:0] bist_dout
);

  localparam int GROUPS = (DATA_W + 3) / 4;
  localparam logic [ADDR_W-1:0] ADDR_LAST = '1;

  typedef enum logic [2:0] {
    S_IDLE,
    S_ISSUE,
    S_DRAIN,
    S_LEAVE,
    S_COMPARE,
    S_FINISH
  } state_t;

  state_t            state;
  logic [2:0]        element;
  logic [ADDR_W-1:0] address;
  logic              second;
  logic              inject_q;

  // operation decode
  logic two_ops;
  logic do_write;
  logic do_read;
  logic write_one;
  logic read_one;
  logic down;
  logic at_end;
  logic last_op;
  logic inject_here;

  assign two_ops     = (element >= 3'd1) && (element <= 3'd4);
  assign do_write    = (element == 3'd0) || (two_ops && second);
  assign do_read     = !do_write;
  assign write_one   = (element == 3'd1) || (element == 3'd3);
  assign read_one    = (element == 3'd2) || (element == 3'd4);
  assign down        = (element == 3'd3) || (element == 3'd4);
  assign at_end      = down ? (address == '0) : (address == ADDR_LAST);
  assign last_op     = (element == 3'd5) && at_end;
  assign inject_here = inject_q && (element == 3'd0) && (address == '0);

  // sequence control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state    <= S_IDLE;
      element  <= '0;
      second   <= 1'b0;
      inject_q <= 1'b0;
      done     <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (start) begin
            state    <= S_ISSUE;
            element  <= '0;
            second   <= 1'b0;
            inject_q <= inject;
            done     <= 1'b0;
          end
        end
        S_ISSUE: begin
          if (last_op) begin
            state <= S_DRAIN;
          end else if (two_ops && !second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (at_end) begin
              element <= element + 3'd1;
            end
          end
        end
        S_DRAIN: begin
          state <= S_LEAVE;
        end
        S_LEAVE: begin
          state <= S_COMPARE;
        end
        S_COMPARE: begin
          state <= S_FINISH;
        end
        S_FINISH: begin
          state <= S_IDLE;
          done  <= 1'b1;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Address walk. The up elements start at 0 and the down elements (3 and 4) at the top.
  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      address <= '0;
    end else if (state == S_ISSUE && !(two_ops && !second) && !last_op) begin
      if (at_end) begin
        address <= (element == 3'd2 || element == 3'd3) ? ADDR_LAST : '0;
      end else if (down) begin
        address <= address - 1'b1;
      end else begin
        address <= address + 1'b1;
      end
    end
  end

  // macro control pins
  logic expect_one;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en  <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
    end else begin
      bist_en  <= (state == S_IDLE) ? start : (state == S_ISSUE || state == S_DRAIN);
      bist_men <= (state == S_ISSUE);
      bist_wen <= (state == S_ISSUE) && do_write;
      bist_ren <= (state == S_ISSUE) && do_read;
    end
  end

  // Address and data pins carry no reset, only the enables qualify them.
  logic din_one;

  always_ff @(posedge clk) begin
    bist_addr  <= address;
    din_one    <= write_one ^ inject_here;
    expect_one <= read_one;
  end

  assign bist_din = {DATA_W{din_one}};

  // read data register, nothing in front of it
  logic [DATA_W-1:0] dout_q;

  always_ff @(posedge clk) begin
    dout_q <= bist_dout;
  end

  // compare pipeline
  logic                check;
  logic                check_q;
  logic                check_one;
  logic                check_one_q;
  logic [GROUPS-1:0]   mismatch;
  logic [GROUPS*4-1:0] dout_padded;
  logic [GROUPS*4-1:0] expect_padded;

  assign dout_padded   = (GROUPS * 4)'(dout_q);
  assign expect_padded = (GROUPS * 4)'({DATA_W{check_one_q}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check       <= 1'b0;
      check_q     <= 1'b0;
      check_one   <= 1'b0;
      check_one_q <= 1'b0;
      mismatch    <= '0;
      fail        <= 1'b0;
    end else begin
      check       <= bist_men && bist_ren && !bist_wen;
      check_q     <= check;
      check_one   <= expect_one;
      check_one_q <= check_one;
      for (int g = 0; g < GROUPS; g++) begin
        mismatch[g] <= check_q && (|(dout_padded[4*g +: 4] ^ expect_padded[4*g +: 4]));
      end
      if (state == S_IDLE && start) begin
        fail <= 1'b0;
      end else if (|mismatch) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
