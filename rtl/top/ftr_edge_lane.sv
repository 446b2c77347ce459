// Edge update for one partition's stream
//
// The partition sends phi(y,x) and phi(y+1,x) one point a cycle in its member-alternating
// order, and we return z(y,x) on its xi port exactly five cycles later: the y difference is
// taken at once, the x neighbour is picked by tag from the last few points (or from the
// capture register when it comes three cycles late), and phi(y,0) is held for x = 63. Mask
// words are kept in two slots, and the next word is requested as soon as the stream moves
// into a new word, so a fetch always has 16 points of time.
module ftr_edge_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stream_enable,

  input  logic        xo_valid,
  input  logic [15:0] phi,
  input  logic [15:0] phi_below,

  output logic        fetch_req,
  output logic [5:0]  fetch_word,
  input  logic        fetch_grant,
  input  logic        slot_we,
  input  logic [5:0]  slot_word,
  input  logic [15:0] slot_data,

  output logic        z_valid,
  output logic [31:0] z_data
);

  import ftr_pkg::EDGE_SHIFT;

  localparam int LEFT  = (EDGE_SHIFT > 0) ? EDGE_SHIFT : 0;
  localparam int RIGHT = (EDGE_SHIFT < 0) ? -EDGE_SHIFT : 0;
  localparam logic signed [31:0] ROUND = (RIGHT > 0) ? (32'sd1 <<< (RIGHT - 1)) : 32'sd0;

  // phase difference to fill-slope units, saturated
  function automatic logic signed [15:0] edge_scale(input logic signed [16:0] d);
    logic signed [31:0] wide;
    wide = ((32'(d) <<< LEFT) + ROUND) >>> RIGHT;
    if (wide > 32'sd32767) begin
      return 16'sh7fff;
    end else if (wide < -32'sd32768) begin
      return 16'sh8000;
    end else begin
      return wide[15:0];
    end
  endfunction

  // point position from the arrival count
  logic [9:0] count;
  logic [4:0] pair;
  logic [5:0] arrive_x;

  assign pair     = count[5:1];
  assign arrive_x = {pair, count[0] ^ (^pair)};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= '0;
    end else if (stream_enable && xo_valid) begin
      count <= count + 10'd1;
    end
  end

  // Point stages: 0 is the capture register, the point itself is in stage 2 when its
  // neighbour is picked and in stage 3 when z leaves.
  logic [5:0]        stage_valid;
  logic [3:0]        stage_row [6];
  logic [5:0]        stage_x   [6];
  logic signed [15:0] stage_phi [6];
  logic signed [15:0] capture_below;
  logic signed [15:0] stage_dy  [1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:0], stream_enable && xo_valid && !start};
    end
  end

  always_ff @(posedge clk) begin
    stage_row[0]  <= count[9:6];
    stage_x[0]    <= arrive_x;
    stage_phi[0]  <= phi;
    capture_below <= phi_below;
    for (int s = 1; s < 6; s++) begin
      stage_row[s] <= stage_row[s-1];
      stage_x[s]   <= stage_x[s-1];
      stage_phi[s] <= stage_phi[s-1];
    end
  end

  // y difference
  always_ff @(posedge clk) begin
    stage_dy[1] <= edge_scale(17'(capture_below) - 17'(stage_phi[0]));
    stage_dy[2] <= stage_dy[1];
    stage_dy[3] <= stage_dy[2];
  end

  // phi(y,0) for the wrap at x = 63
  logic signed [15:0] wrap_phi;

  always_ff @(posedge clk) begin
    if (stage_valid[0] && stage_x[0] == 6'd0) begin
      wrap_phi <= stage_phi[0];
    end
  end

  // neighbour search for the point in stage 2
  logic [6:0]         want;
  logic [5:0]         match;
  logic signed [15:0] match_phi;
  logic               point_wraps;

  // taken from stage 1, so the compare starts from a flop
  always_ff @(posedge clk) begin
    want        <= {stage_row[1][0], stage_x[1] + 6'd1};
    point_wraps <= (stage_x[1] == 6'd63);
  end

  always_comb begin
    match_phi = '0;
    for (int s = 0; s < 6; s++) begin
      match[s] = (s != 2) && stage_valid[s] && ({stage_row[s][0], stage_x[s]} == want);
      if (match[s]) begin
        match_phi = stage_phi[s];
      end
    end
  end

  logic signed [15:0] neighbour;
  logic               neighbour_late;

  always_ff @(posedge clk) begin
    neighbour      <= point_wraps ? wrap_phi : match_phi;
    neighbour_late <= !point_wraps && !(|match);
  end

  // mask word slots
  logic [15:0] slot     [2];
  logic [5:0]  slot_tag [2];
  logic [5:0]  use_word;
  logic [6:0]  next_fetch;
  logic [5:0]  point_word;
  logic        in_pupil;

  assign point_word = {stage_row[2], stage_x[2][5:4]};
  assign fetch_req  = (next_fetch <= 7'(use_word) + 7'd1) && !next_fetch[6];
  assign fetch_word = next_fetch[5:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      use_word   <= '0;
      next_fetch <= '0;
    end else if (start) begin
      use_word   <= '0;
      next_fetch <= '0;
    end else begin
      if (stage_valid[2]) begin
        use_word <= point_word;
      end
      if (fetch_grant) begin
        next_fetch <= next_fetch + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_we) begin
      slot[slot_word[0]]     <= slot_data;
      slot_tag[slot_word[0]] <= slot_word;
    end
  end

  always_ff @(posedge clk) begin
    in_pupil <= slot[point_word[0]][stage_x[2][3:0]];
  end

  // x difference and result, on the xi register's input in cycle 4. Both neighbours are
  // differenced and the late flag picks the result, to keep the mux off the subtractor.
  logic signed [15:0] dx_held;
  logic signed [15:0] dx_late;
  logic signed [15:0] dx;

  assign dx_held = edge_scale(17'(neighbour) - 17'(stage_phi[3]));
  assign dx_late = edge_scale(17'(stage_phi[0]) - 17'(stage_phi[3]));
  assign dx      = neighbour_late ? dx_late : dx_held;
  assign z_valid = stage_valid[3];
  assign z_data  = in_pupil ? 32'd0 : {stage_dy[3], dx};

  // stream order checks
  always_ff @(posedge clk) begin
    if (rst_n && stage_valid[2]) begin
      assert (slot_tag[point_word[0]] == point_word)
        else $error("ftr_edge_lane: mask word %0d not fetched in time", point_word);
    end
    if (rst_n && stage_valid[3] && neighbour_late) begin
      assert (stage_valid[0] && stage_row[0][0] == stage_row[3][0] && stage_x[0] == stage_x[3] + 6'd1)
        else $error("ftr_edge_lane: east neighbour of x=%0d missing", stage_x[3]);
    end
  end

endmodule
