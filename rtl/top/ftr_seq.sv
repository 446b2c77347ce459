// Iteration sequencer
//
// A frame starts with the load pass, which ends when all four partitions report done and
// the slope input has closed the frame. A good frame then runs its iterations as a list of
// passes, each started on all partitions at once and finished when all four have pulsed
// seq_done, and ends with the read pass of each partition in turn. The iteration and
// workload cycle counts are taken from the seq_start of an iteration's first pass to the
// seq_done of its inverse row pass, both cycles included. A frame dropped by the slope
// input stops counting as busy at once, although its load pass may still be running.
// The pass decodes for the crossbar, the edge update and the counters are flops of their
// own, because seq_pass fans out to all four partitions.
module ftr_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // frame control
  input  logic        frame_start,
  input  logic        load_finished,
  input  logic        load_good,
  input  logic        dropped,
  input  logic        frame_sent,
  input  logic [2:0]  iterations,

  // partitions
  output logic [3:0]  seq_start,
  output logic [3:0]  seq_pass,
  output logic        seq_first,
  input  logic [3:0]  seq_done,

  // pass in progress, for the exchange, edge and read paths
  output logic        route_enable,
  output logic        edge_active,
  output logic        edge_start,
  output logic        edge_stream,
  output logic [3:0]  read_select,

  // status
  output logic        idle,
  output logic        frame_busy,
  output logic        frame_lock,
  output logic        frame_end,
  output logic [19:0] iter_cycles,
  output logic [19:0] workload_cycles
);

  import ftr_pkg::*;

  typedef enum logic [2:0] {
    Q_IDLE,
    Q_LOAD,
    Q_RUN,
    Q_READ,
    Q_DRAIN
  } state_t;

  // iteration steps (the first iteration starts at STEP_ROW_FWD)
  localparam logic [3:0] STEP_BOUNDARY = 4'd0;
  localparam logic [3:0] STEP_EDGE     = 4'd1;
  localparam logic [3:0] STEP_ROW_FWD  = 4'd2;
  localparam logic [3:0] STEP_ROW_INV  = 4'd8;

  function automatic logic [3:0] step_pass(input logic [3:0] step);
    case (step)
      4'd0:    return PASS_BOUNDARY;
      4'd1:    return PASS_EDGE;
      4'd2:    return PASS_ROW_FWD;
      4'd3:    return PASS_TURN_FWD;
      4'd4:    return PASS_COL_FWD;
      4'd5:    return PASS_FILTER;
      4'd6:    return PASS_COL_INV;
      4'd7:    return PASS_TURN_INV;
      default: return PASS_ROW_INV;
    endcase
  endfunction

  function automatic logic pass_routes(input logic [3:0] pass);
    return (pass == PASS_TURN_FWD) || (pass == PASS_TURN_INV) || (pass == PASS_BOUNDARY);
  endfunction

  state_t     state;
  logic [3:0] step;
  logic [2:0] iteration;
  logic [2:0] iteration_total;
  logic [3:0] done_seen;
  logic       load_closed;
  logic       load_ok;
  logic       load_dropped;
  logic [1:0] read_part;
  logic       all_done;
  logic       last_step;
  logic       last_iteration;
  logic       iteration_begins;

  assign all_done       = &done_seen;
  assign last_step      = (step == STEP_ROW_INV);
  assign last_iteration = (iteration == iteration_total);

  // pass control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= Q_IDLE;
      step             <= STEP_ROW_FWD;
      iteration        <= 3'd1;
      iteration_total  <= 3'd4;
      done_seen        <= '0;
      load_closed      <= 1'b0;
      load_ok          <= 1'b0;
      load_dropped     <= 1'b0;
      read_part        <= '0;
      seq_start        <= '0;
      seq_pass         <= PASS_LOAD;
      seq_first        <= 1'b0;
      edge_active      <= 1'b0;
      frame_end        <= 1'b0;
      route_enable     <= 1'b0;
      edge_start       <= 1'b0;
      edge_stream      <= 1'b0;
      iteration_begins <= 1'b0;
    end else begin
      seq_start        <= '0;
      frame_end        <= 1'b0;
      edge_start       <= 1'b0;
      iteration_begins <= 1'b0;
      done_seen        <= done_seen | seq_done;
      case (state)
        Q_IDLE: begin
          if (frame_start) begin
            state           <= Q_LOAD;
            iteration_total <= iterations;
            done_seen       <= '0;
            load_closed     <= 1'b0;
            load_dropped    <= dropped;
            seq_start       <= 4'b1111;
            seq_pass        <= PASS_LOAD;
          end
        end
        Q_LOAD: begin
          if (dropped) begin
            load_dropped <= 1'b1;
          end
          if (load_finished) begin
            load_closed <= 1'b1;
            load_ok     <= load_good;
          end
          if (all_done && load_closed) begin
            if (load_ok) begin
              state            <= Q_RUN;
              iteration        <= 3'd1;
              step             <= STEP_ROW_FWD;
              done_seen        <= '0;
              seq_start        <= 4'b1111;
              seq_pass         <= PASS_ROW_FWD;
              seq_first        <= 1'b1;
              iteration_begins <= 1'b1;
            end else begin
              state <= Q_IDLE;
            end
          end
        end
        Q_RUN: begin
          if (all_done) begin
            done_seen <= '0;
            if (!last_step) begin
              step         <= step + 4'd1;
              seq_start    <= 4'b1111;
              seq_pass     <= step_pass(step + 4'd1);
              route_enable <= pass_routes(step_pass(step + 4'd1));
              edge_stream  <= (step_pass(step + 4'd1) == PASS_EDGE);
              if (step == STEP_EDGE) begin
                edge_active <= 1'b0;
              end
            end else if (!last_iteration) begin
              iteration        <= iteration + 3'd1;
              step             <= STEP_BOUNDARY;
              seq_start        <= 4'b1111;
              seq_pass         <= PASS_BOUNDARY;
              seq_first        <= 1'b0;
              edge_active      <= 1'b1;
              route_enable     <= 1'b1;
              edge_stream      <= 1'b0;
              edge_start       <= 1'b1;
              iteration_begins <= 1'b1;
            end else begin
              state        <= Q_READ;
              read_part    <= '0;
              seq_start    <= 4'b0001;
              seq_pass     <= PASS_READ;
              route_enable <= 1'b0;
              edge_stream  <= 1'b0;
            end
          end
        end
        Q_READ: begin
          if (done_seen[read_part]) begin
            done_seen <= '0;
            if (read_part == 2'd3) begin
              state <= Q_DRAIN;
            end else begin
              read_part <= read_part + 2'd1;
              seq_start <= 4'b0001 << (read_part + 2'd1);
            end
          end
        end
        Q_DRAIN: begin
          if (frame_sent) begin
            state     <= Q_IDLE;
            frame_end <= 1'b1;
          end
        end
        default: begin
          state        <= Q_IDLE;
          route_enable <= 1'b0;
          edge_stream  <= 1'b0;
        end
      endcase
    end
  end

  assign idle         = (state == Q_IDLE);
  assign frame_busy   = (state != Q_IDLE) && !(state == Q_LOAD && load_dropped);
  assign frame_lock   = (state == Q_LOAD && !load_dropped) || (state == Q_RUN);
  assign read_select  = (state == Q_READ) ? (4'b0001 << read_part) : 4'b0000;

  // cycle counters
  logic [19:0] iter_count;
  logic [19:0] work_count;
  logic [19:0] iter_next;
  logic [19:0] work_next;
  logic [19:0] iter_max;
  logic        iteration_ends;
  logic        workload_begins;

  assign iteration_ends  = (state == Q_RUN) && all_done && last_step;
  assign workload_begins = iteration_begins && seq_first;

  function automatic logic [19:0] saturating_increment(input logic [19:0] value);
    return (value == 20'hfffff) ? value : value + 20'd1;
  endfunction

  always_comb begin
    iter_next = iteration_begins ? 20'd1 : saturating_increment(iter_count);
    work_next = workload_begins ? 20'd1 : saturating_increment(work_count);
  end

  // The counters' upper 16 bits change only on a carry out of the low four or a restart,
  // and are clocked only then.
  logic iter_high_clk;
  logic work_high_clk;
  logic result_clk;

  ftr_clock_gate u_iter_high_gate (
    .clk        (clk),
    .enable     ((iter_count[3:0] == 4'hf) || iteration_begins || !rst_n),
    .test_enable(scan_en),
    .gclk       (iter_high_clk)
  );

  ftr_clock_gate u_work_high_gate (
    .clk        (clk),
    .enable     ((work_count[3:0] == 4'hf) || workload_begins || !rst_n),
    .test_enable(scan_en),
    .gclk       (work_high_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      iter_count[3:0] <= '0;
      work_count[3:0] <= '0;
    end else begin
      iter_count[3:0] <= iter_next[3:0];
      work_count[3:0] <= work_next[3:0];
    end
  end

  always_ff @(posedge iter_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      iter_count[19:4] <= '0;
    end else begin
      iter_count[19:4] <= iter_next[19:4];
    end
  end

  always_ff @(posedge work_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_count[19:4] <= '0;
    end else begin
      work_count[19:4] <= work_next[19:4];
    end
  end

  // results, clocked when the workload starts and when an iteration ends
  ftr_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (iteration_ends || workload_begins || !rst_n),
    .test_enable(scan_en),
    .gclk       (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      iter_max        <= '0;
      iter_cycles     <= '0;
      workload_cycles <= '0;
    end else begin
      if (workload_begins) begin
        iter_max <= '0;
      end
      if (iteration_ends) begin
        if (iter_count > iter_max) begin
          iter_max <= iter_count;
        end
        if (last_iteration) begin
          iter_cycles     <= (iter_count > iter_max) ? iter_count : iter_max;
          workload_cycles <= work_count;
        end
      end
    end
  end

endmodule
