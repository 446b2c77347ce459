// Slope input: framing, pupil masking and the load path into the partitions
//
// Words are accepted in raster order and sent, masked by the pupil, to the partition that
// holds their row. An early slope_last drops the frame, and we then fill the partitions'
// load passes with zero words so that they finish. A word 4095 without slope_last also
// drops the frame, whose load is then complete, and we skip the words up to the next
// slope_last. The skip is no frame: it takes words only as idle would, so hold, MBIST and
// register requests stop it. The mask word of each group of 16 points is read with the
// group's first word, so the word pipeline is three stages deep to meet the SRAM data.
module ftr_slope_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // slope stream
  input  logic        slope_valid,
  output logic        slope_ready,
  input  logic [31:0] slope_data,
  input  logic        slope_last,

  // frame control
  input  logic        frame_allowed,
  output logic        frame_start,
  output logic        load_finished,
  output logic        load_good,
  output logic        active,
  output logic        loading,
  output logic        dropped,

  // mask SRAM read
  output logic        mask_rd_en,
  output logic [7:0]  mask_rd_addr,
  input  logic [15:0] mask_rdata,

  // load words to the partitions
  output logic [3:0]  load_valid,
  output logic [31:0] load_data
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_LOAD,
    S_DRAIN,
    S_FLUSH,
    S_DISCARD
  } state_t;

  state_t      state;
  logic [11:0] point;
  logic        take;
  logic        point_last;

  assign take       = slope_valid && slope_ready;
  assign point_last = (point == 12'hfff);

  logic [3:1]       word_valid;
  logic [3:1][31:0] word_data;
  logic [3:1][11:0] word_point;

  // framing
  logic [11:0] drop_point;
  logic [9:0]  flush_count;
  logic        count_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= S_IDLE;
      slope_ready   <= 1'b0;
      frame_start   <= 1'b0;
      load_finished <= 1'b0;
      load_good     <= 1'b0;
      dropped       <= 1'b0;
    end else begin
      frame_start   <= 1'b0;
      load_finished <= 1'b0;
      dropped       <= 1'b0;
      case (state)
        S_IDLE: begin
          slope_ready <= frame_allowed;
          if (take) begin
            state       <= S_LOAD;
            slope_ready <= 1'b1;
            frame_start <= 1'b1;
            if (slope_last) begin
              state       <= S_DRAIN;
              slope_ready <= 1'b0;
              dropped     <= 1'b1;
            end
          end
        end
        S_LOAD: begin
          if (take) begin
            if (point_last && slope_last) begin
              state         <= S_IDLE;
              slope_ready   <= 1'b0;
              load_finished <= 1'b1;
              load_good     <= 1'b1;
            end else if (point_last) begin
              state         <= S_DISCARD;
              slope_ready   <= 1'b0;
              load_finished <= 1'b1;
              load_good     <= 1'b0;
              dropped       <= 1'b1;
            end else if (slope_last) begin
              state       <= S_DRAIN;
              slope_ready <= 1'b0;
              dropped     <= 1'b1;
            end
          end
        end
        S_DRAIN: begin
          // the masking pipeline empties before the zero fill starts
          if (!word_valid[1] && !word_valid[2] && !word_valid[3]) begin
            state <= S_FLUSH;
          end
        end
        S_FLUSH: begin
          if (flush_count == 10'h3ff) begin
            state         <= S_IDLE;
            load_finished <= 1'b1;
            load_good     <= 1'b0;
          end
        end
        S_DISCARD: begin
          slope_ready <= frame_allowed;
          if (take && slope_last) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // Point and fill counters. In idle they are clocked only while a word can arrive or point
  // still has to return to 0, which it does in the first idle cycle after a zero fill.
  ftr_clock_gate u_count_gate (
    .clk        (clk),
    .enable     ((state != S_IDLE) || slope_ready || (point != 12'd0) || !rst_n),
    .test_enable(scan_en),
    .gclk       (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      point       <= '0;
      drop_point  <= '0;
      flush_count <= '0;
    end else begin
      case (state)
        S_IDLE: begin
          point <= take ? 12'd1 : 12'd0;
          if (take && slope_last) begin
            drop_point <= '0;
          end
        end
        S_LOAD: begin
          if (take) begin
            point <= point + 12'd1;
            if (slope_last && !point_last) begin
              drop_point <= point;
            end
          end
        end
        S_DRAIN: begin
          if (!word_valid[1] && !word_valid[2] && !word_valid[3]) begin
            flush_count <= '0;
          end
        end
        S_FLUSH: begin
          flush_count <= flush_count + 10'd1;
        end
        default: begin
        end
      endcase
    end
  end

  assign active  = (state != S_IDLE) && (state != S_DISCARD);
  assign loading = (state == S_LOAD);

  // Mask read for each group of 16 points, issued with the group's first word.
  assign mask_rd_en   = take && (state == S_IDLE || state == S_LOAD) && (point[3:0] == 4'd0);
  assign mask_rd_addr = point[11:4];

  // word pipeline, stage 3 meets the mask word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else begin
      word_valid[1] <= take && (state == S_IDLE || state == S_LOAD);
      word_valid[2] <= word_valid[1];
      word_valid[3] <= word_valid[2];
    end
  end

  // Each stage is clocked only when the stage before it holds a word. Stage 1 goes by
  // slope_ready, which covers every take and keeps slope_valid off the gate's enable.
  logic [3:1] stage_clk;

  ftr_clock_gate u_stage1_gate (
    .clk        (clk),
    .enable     (slope_ready),
    .test_enable(scan_en),
    .gclk       (stage_clk[1])
  );

  ftr_clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (word_valid[1]),
    .test_enable(scan_en),
    .gclk       (stage_clk[2])
  );

  ftr_clock_gate u_stage3_gate (
    .clk        (clk),
    .enable     (word_valid[2]),
    .test_enable(scan_en),
    .gclk       (stage_clk[3])
  );

  always_ff @(posedge stage_clk[1]) begin
    word_data[1]  <= slope_data;
    word_point[1] <= point;
  end

  always_ff @(posedge stage_clk[2]) begin
    word_data[2]  <= word_data[1];
    word_point[2] <= word_point[1];
  end

  always_ff @(posedge stage_clk[3]) begin
    word_data[3]  <= word_data[2];
    word_point[3] <= word_point[2];
  end

  logic in_pupil;

  assign in_pupil = mask_rdata[word_point[3][3:0]];

  // Zero fill after an early slope_last. Partitions past the dropped word's partition take
  // a whole row block, the dropped word's own partition takes the rest of its block.
  logic [3:0] flush_valid;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      flush_valid[p] = (state == S_FLUSH) && ((2'(p) > drop_point[11:10]) || (2'(p) == drop_point[11:10] && flush_count > drop_point[9:0]));
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      load_valid[p] = flush_valid[p] || (word_valid[3] && word_point[3][11:10] == 2'(p));
    end
  end

  assign load_data = (word_valid[3] && in_pupil) ? word_data[3] : 32'd0;

endmodule
