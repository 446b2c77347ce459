// Phase output stream with a 16-word FIFO
//
// The partition being read sends its words on xo_data0 and we keep the real part. seq_hold
// rises when nine words are stored, which leaves room for the words already in flight: the
// capture register, the word on xo and five more that the partition may still send after
// seeing seq_hold.
module ftr_phase_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [3:0]  read_select,
  input  logic [3:0]  xo_valid,
  input  logic [31:0] xo_data0 [4],
  output logic        seq_hold,

  output logic        phase_valid,
  input  logic        phase_ready,
  output logic [15:0] phase_data,
  output logic        phase_last,
  output logic        frame_sent
);

  localparam int DEPTH     = 16;
  localparam int HOLD_FILL = 9;

  // capture of the partition being read
  logic        word_take;
  logic        word_valid;
  logic [15:0] word_data;
  logic [11:0] word_point;
  logic        word_last;
  logic [15:0] select_data;
  logic        capture_clk;
  logic        write_clk;
  logic        read_clk;

  always_comb begin
    select_data = '0;
    for (int p = 0; p < 4; p++) begin
      if (read_select[p]) begin
        select_data = xo_data0[p][15:0];
      end
    end
  end

  assign word_take = |(read_select & xo_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= word_take;
    end
  end

  ftr_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (word_take),
    .test_enable(scan_en),
    .gclk       (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word_data <= select_data;
  end

  assign word_last = (word_point == 12'hfff);

  // FIFO
  logic [16:0] fifo [DEPTH];
  logic [3:0]  write_ptr;
  logic [3:0]  read_ptr;
  logic [4:0]  fill;
  logic        pop;

  assign pop = (fill != 5'd0) && (!phase_valid || phase_ready);

  // write side, clocked only with a captured word
  ftr_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (word_valid || !rst_n),
    .test_enable(scan_en),
    .gclk       (write_clk)
  );

  always_ff @(posedge write_clk) begin
    fifo[write_ptr] <= {word_last, word_data};
  end

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      word_point <= '0;
    end else begin
      write_ptr  <= write_ptr + 4'd1;
      word_point <= word_point + 12'd1;
    end
  end

  // Read side, clocked only while the FIFO holds words. The gate takes fill alone and not
  // pop, to keep phase_ready off the gate's enable.
  ftr_clock_gate u_read_gate (
    .clk        (clk),
    .enable     ((fill != 5'd0) || !rst_n),
    .test_enable(scan_en),
    .gclk       (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (pop) begin
      read_ptr <= read_ptr + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill     <= '0;
      seq_hold <= 1'b0;
    end else begin
      fill     <= fill + 5'(word_valid) - 5'(pop);
      seq_hold <= (fill >= 5'(HOLD_FILL));
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
      phase_last  <= 1'b0;
    end else if (pop) begin
      phase_valid <= 1'b1;
      phase_last  <= fifo[read_ptr][16];
    end else if (phase_ready) begin
      phase_valid <= 1'b0;
      phase_last  <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (pop) begin
      phase_data <= fifo[read_ptr][15:0];
    end
  end

  assign frame_sent = phase_valid && phase_ready && phase_last;

  always_ff @(posedge clk) begin
    if (rst_n && word_valid) begin
      assert (fill < 5'(DEPTH) || pop)
        else $error("ftr_phase_out: FIFO overflow");
    end
  end

endmodule
