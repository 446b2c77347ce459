// IEEE 1149.1 TAP controller with the MBIST instructions
//
// The state machine, instruction register and data registers run on the rising edge of
// tap_tck, and TDO is re-timed on the falling edge. MBIST_START's Update-DR raises a
// request level towards the core, which the core's acknowledge clears. MBIST_STATUS
// captures the core's done and fail bits through synchronizers, and done is delayed one
// more stage so the fail bits are settled whenever done reads 1.
module ftr_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        mbist_req,
  input  logic        mbist_ack,
  output logic [18:0] mbist_inject,
  input  logic        mbist_done,
  input  logic [18:0] mbist_fail
);

  localparam logic [3:0]  IR_IDCODE       = 4'b0001;
  localparam logic [3:0]  IR_MBIST_START  = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0]  IR_CAPTURE      = 4'b0101;
  localparam logic [31:0] IDCODE_VALUE    = 32'h1F7E_0C01;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tap_state_t'(tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE);
      RUN_TEST_IDLE:    state_next = tap_state_t'(tms ? SELECT_DR : RUN_TEST_IDLE);
      SELECT_DR:        state_next = tap_state_t'(tms ? SELECT_IR : CAPTURE_DR);
      CAPTURE_DR:       state_next = tap_state_t'(tms ? EXIT1_DR : SHIFT_DR);
      SHIFT_DR:         state_next = tap_state_t'(tms ? EXIT1_DR : SHIFT_DR);
      EXIT1_DR:         state_next = tap_state_t'(tms ? UPDATE_DR : PAUSE_DR);
      PAUSE_DR:         state_next = tap_state_t'(tms ? EXIT2_DR : PAUSE_DR);
      EXIT2_DR:         state_next = tap_state_t'(tms ? UPDATE_DR : SHIFT_DR);
      UPDATE_DR:        state_next = tap_state_t'(tms ? SELECT_DR : RUN_TEST_IDLE);
      SELECT_IR:        state_next = tap_state_t'(tms ? TEST_LOGIC_RESET : CAPTURE_IR);
      CAPTURE_IR:       state_next = tap_state_t'(tms ? EXIT1_IR : SHIFT_IR);
      SHIFT_IR:         state_next = tap_state_t'(tms ? EXIT1_IR : SHIFT_IR);
      EXIT1_IR:         state_next = tap_state_t'(tms ? UPDATE_IR : PAUSE_IR);
      PAUSE_IR:         state_next = tap_state_t'(tms ? EXIT2_IR : PAUSE_IR);
      EXIT2_IR:         state_next = tap_state_t'(tms ? UPDATE_IR : SHIFT_IR);
      UPDATE_IR:        state_next = tap_state_t'(tms ? SELECT_DR : RUN_TEST_IDLE);
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  logic [3:0] ir_shift;
  logic [3:0] ir;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
      ir       <= IR_IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= IR_CAPTURE;
      end
      if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end
      if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end
    end
  end

  // MBIST status from the core
  logic        done_sync;
  logic        done_settled;
  logic [18:0] fail_sync;

  ftr_sync #(
    .WIDTH(20)
  ) u_status_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    ({mbist_done, mbist_fail}),
    .q    ({done_sync, fail_sync})
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_settled <= 1'b0;
    end else begin
      done_settled <= done_sync;
    end
  end

  // Data registers share one shift register; each instruction shifts its own length, and
  // TDI enters at the top bit of that length.
  logic [31:0] dr;
  logic [31:0] dr_shifted;

  always_comb begin
    dr_shifted = {1'b0, dr[31:1]};
    case (ir)
      IR_IDCODE:       dr_shifted[31] = tdi;
      IR_MBIST_START:  dr_shifted[18] = tdi;
      IR_MBIST_STATUS: dr_shifted[19] = tdi;
      default:         dr_shifted[0]  = tdi;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE:       dr <= IDCODE_VALUE;
        IR_MBIST_STATUS: dr <= {12'd0, done_settled, fail_sync};
        default:         dr <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      dr <= dr_shifted;
    end
  end

  // MBIST start request
  logic ack_sync;

  ftr_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk  (tck),
    .rst_n(trst_n),
    .d    (mbist_ack),
    .q    (ack_sync)
  );

  logic start_update;

  assign start_update = (state == UPDATE_DR) && (ir == IR_MBIST_START) && !mbist_req && !ack_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_req <= 1'b0;
    end else if (start_update) begin
      mbist_req <= 1'b1;
    end else if (ack_sync) begin
      mbist_req <= 1'b0;
    end
  end

  // The inject mask has no reset, so that a TAP reset cannot change it while the core
  // takes a request.
  always_ff @(posedge tck) begin
    if (start_update) begin
      mbist_inject <= dr[18:0];
    end
  end

  // TDO on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
