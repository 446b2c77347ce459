// MBIST controller in the clk domain
//
// A start request from the TAP is taken on the rising edge of its synchronized level and
// waits as pending until the block is idle. It then starts the four partitions' engines and
// the three engines of the top in one cycle, sets CONTROL.hold, and collects the done and
// fail bits. A request raised while the core is in reset is still high after the release,
// so it counts as seen and is dropped. The top's engines run on a clock that is gated off
// outside an MBIST run.
module ftr_mbist_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // TAP request
  input  logic        req,
  output logic        ack,
  input  logic [18:0] inject,

  // block
  input  logic        block_idle,
  output logic        active,
  output logic        set_hold,

  // partitions' engines
  output logic [3:0]  part_start,
  output logic [3:0]  part_inject [4],
  input  logic [3:0]  part_done,
  input  logic [3:0]  part_fail [4],

  // top engines: weight SRAM A, weight SRAM B, mask SRAM
  output logic        bist_clk,
  output logic        top_start,
  output logic [2:0]  top_inject,
  input  logic [2:0]  top_done,
  input  logic [2:0]  top_fail,

  // results for the TAP
  output logic        status_done,
  output logic [18:0] status_fail
);

  typedef enum logic [1:0] {
    M_IDLE,
    M_PENDING,
    M_RUN
  } state_t;

  state_t      state;
  logic        req_sync;
  logic        req_seen;
  logic [1:0]  warm;
  logic [18:0] inject_q;
  logic [1:0]  settle;
  logic        all_done;

  ftr_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req),
    .q    (req_sync)
  );

  assign ack      = req_sync;
  assign all_done = (&part_done) && (&top_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= M_IDLE;
      req_seen    <= 1'b1;
      warm        <= '0;
      settle      <= '0;
      part_start  <= '0;
      top_start   <= 1'b0;
      set_hold    <= 1'b0;
      status_done <= 1'b0;
    end else begin
      // The synchronizer reads 0 for two cycles after the release whatever the request is,
      // so the level counts as seen until it has passed.
      warm       <= {warm[0], 1'b1};
      req_seen   <= warm[1] ? req_sync : 1'b1;
      part_start <= '0;
      top_start  <= 1'b0;
      set_hold   <= 1'b0;
      case (state)
        M_IDLE: begin
          if (req_sync && !req_seen) begin
            state <= M_PENDING;
          end
        end
        M_PENDING: begin
          if (block_idle) begin
            state       <= M_RUN;
            settle      <= 2'd3;
            part_start  <= 4'b1111;
            top_start   <= 1'b1;
            set_hold    <= 1'b1;
            status_done <= 1'b0;
          end
        end
        M_RUN: begin
          // done levels of the previous run fall only after the start has been seen
          if (settle != 2'd0) begin
            settle <= settle - 2'd1;
          end else if (all_done) begin
            state       <= M_IDLE;
            status_done <= 1'b1;
          end
        end
        default: begin
          state <= M_IDLE;
        end
      endcase
    end
  end

  // The TAP keeps the mask stable for many clk cycles after its request rises.
  logic inject_clk;

  ftr_clock_gate u_inject_gate (
    .clk        (clk),
    .enable     (state == M_IDLE && req_sync && !req_seen),
    .test_enable(scan_en),
    .gclk       (inject_clk)
  );

  always_ff @(posedge inject_clk) begin
    inject_q <= inject;
  end

  assign active = (state != M_IDLE);

  for (genvar p = 0; p < 4; p++) begin : g_part
    assign part_inject[p]        = inject_q[4*p +: 4];
    assign status_fail[4*p +: 4] = part_fail[p];
  end

  assign top_inject        = inject_q[18:16];
  assign status_fail[18:16] = top_fail;

  // clock of the top's engines
  ftr_clock_gate u_bist_gate (
    .clk        (clk),
    .enable     (active || !rst_n),
    .test_enable(scan_en),
    .gclk       (bist_clk)
  );

endmodule
