// Slope load, edge update and phase readout, all in row layout and raster order of the rows.
// The edge update reads phi(y, x) and phi(y + 1, x) in one cycle, visiting x in pairs so the
// member alternates every cycle; the returned fill slope is written nine cycles after the reads,
// in the member that is not being read. Row 16 is the boundary row from the partition below.
// A load always starts the window at segment 0.
module ftr_part_stream_address (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start_load,
  input  logic             start_edge,
  input  logic             start_read,
  input  logic             hold,
  input  logic [1:0]       segment,
  input  logic             load_valid,
  input  logic             xi_valid,
  input  logic             scan_en,
  output logic [3:0]       rd_en,
  output logic [3:0][8:0]  rd_addr,
  output logic             xo_valid,
  output logic [1:0]       xo_bank0,
  output logic [1:0]       xo_bank1,
  output logic [3:0]       wr_en,
  output logic [3:0][8:0]  wr_addr,
  output logic [3:0][2:0]  wr_sel,
  output logic             finish
);

  import ftr_part_pkg::*;

  localparam int EDGE_DELAY = 9;
  localparam int READ_DRAIN = 3;

  typedef enum logic [1:0] {
    MODE_IDLE,
    MODE_LOAD,
    MODE_EDGE,
    MODE_READ
  } mode_t;

  mode_t       mode;
  logic [10:0] count;
  logic [3:0]  tail;
  logic        tailing;

  logic step;
  logic last_step;
  logic loading;
  logic [10:0] point;

  // A registered load word may come with the start command itself.
  assign loading = (mode == MODE_LOAD) || start_load;
  assign point   = start_load ? 11'd0 : count;

  always_comb begin
    case (mode)
      MODE_EDGE: step = (count < 11'd1024);
      MODE_READ: step = !hold && (count < 11'd1024);
      default:   step = loading && load_valid;
    endcase
    if (start_load) begin
      step = load_valid;
    end
  end

  assign last_step = step && (point == 11'd1023);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode    <= MODE_IDLE;
      count   <= '0;
      tailing <= 1'b0;
      tail    <= '0;
    end else if (start_load || start_edge || start_read) begin
      mode    <= start_load ? MODE_LOAD : (start_edge ? MODE_EDGE : MODE_READ);
      count   <= (start_load && load_valid) ? 11'd1 : 11'd0;
      tailing <= 1'b0;
    end else if (mode != MODE_IDLE) begin
      if (step) begin
        count <= count + 11'd1;
      end
      if (last_step && mode == MODE_LOAD) begin
        mode <= MODE_IDLE;
      end
      if (last_step && mode != MODE_LOAD) begin
        tailing <= 1'b1;
        tail    <= (mode == MODE_EDGE) ? 4'(EDGE_DELAY - 1) : 4'(READ_DRAIN - 1);
      end
      if (tailing) begin
        tail <= tail - 4'd1;
        if (tail == 4'd0) begin
          tailing <= 1'b0;
          mode    <= MODE_IDLE;
        end
      end
    end
  end

  assign finish = (loading && last_step) || (tailing && tail == 4'd0);

  // point of this cycle
  logic [3:0] row;
  logic [5:0] x;
  logic [4:0] pair;

  assign row  = point[9:6];
  assign pair = point[5:1];
  assign x    = (mode == MODE_EDGE) ? {pair, point[0] ^ parity6({1'b0, pair})} : point[5:0];

  // edge write-back, nine cycles after the reads
  logic [EDGE_DELAY-1:0][9:0] edge_points;
  logic [EDGE_DELAY-1:0]      edge_valid;
  logic                       edge_step;
  logic                       edge_points_clk;

  assign edge_step = (mode == MODE_EDGE) && step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= '0;
    end else begin
      edge_valid <= {edge_valid[EDGE_DELAY-2:0], edge_step};
    end
  end

  // The point line shifts only while a point is in it. Only the entry under edge_valid is
  // ever read, and the reset term fills the line with known values as before.
  ftr_clock_gate u_edge_points_gate (
    .clk        (clk),
    .enable     (edge_step || (|edge_valid[EDGE_DELAY-2:0]) || !rst_n),
    .test_enable(scan_en),
    .gclk       (edge_points_clk)
  );

  always_ff @(posedge edge_points_clk) begin
    edge_points <= {edge_points[EDGE_DELAY-2:0], {row, x}};
  end

  logic [3:0] edge_row;
  logic [5:0] edge_x;

  assign {edge_row, edge_x} = edge_points[EDGE_DELAY-1];

  logic [1:0] bank_here;
  logic [1:0] bank_below;
  logic [1:0] bank_edge;

  assign bank_here  = row_bank({1'b0, row}, x);
  assign bank_below = row_bank({1'b0, row} + 5'd1, x);
  assign bank_edge  = row_bank({1'b0, edge_row}, edge_x);

  always_comb begin
    rd_en   = '0;
    rd_addr = '0;
    if ((mode == MODE_EDGE || mode == MODE_READ) && step) begin
      rd_en[bank_here]   = 1'b1;
      rd_addr[bank_here] = physical(segment, row_index({1'b0, row}, x));
    end
    if (mode == MODE_EDGE && step) begin
      rd_en[bank_below]   = 1'b1;
      rd_addr[bank_below] = physical(segment, row_index({1'b0, row} + 5'd1, x));
    end
  end

  assign xo_valid = (mode == MODE_EDGE || mode == MODE_READ) && step;
  assign xo_bank0 = bank_here;
  assign xo_bank1 = bank_below;

  always_comb begin
    wr_en   = '0;
    wr_addr = '0;
    wr_sel  = '0;
    if (loading) begin
      wr_en[bank_here]   = step;
      wr_addr[bank_here] = physical(2'd0, row_index({1'b0, row}, x));
      wr_sel[bank_here]  = WSEL_LOAD;
    end
    // The returning word's place is known from the schedule, so xi_valid gates only the enable.
    if (edge_valid[EDGE_DELAY-1]) begin
      wr_en[bank_edge]   = xi_valid;
      wr_addr[bank_edge] = physical(segment, row_index({1'b0, edge_row}, edge_x));
      wr_sel[bank_edge]  = WSEL_XI0;
    end
  end

endmodule
