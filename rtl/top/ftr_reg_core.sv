// Register port, core side: decode, registers, and weight and mask accesses
//
// A synchronized request is served in a few clk cycles and acknowledged with a level that
// stays up until the request drops. While a request is pending the slope input keeps
// slope_ready low in idle, and the weight and mask lock is looked at only two cycles later,
// so a frame cannot start between the decision and the SRAM access. Weight and mask
// accesses during a frame or MBIST are acknowledged at once with read data 0 and set the
// sticky refused bit.
module ftr_reg_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // request from the reg_clk front end
  input  logic        req_async,
  output logic        ack,
  input  logic        hold_we,
  input  logic [15:0] hold_addr,
  input  logic [31:0] hold_wdata,
  output logic [31:0] rdata,
  output logic        pending,

  // block state
  input  logic        lock,
  input  logic        busy,
  input  logic        mbist_active,
  input  logic        core_ready,
  input  logic        dropped,
  input  logic        frame_end,
  input  logic        mbist_set_hold,
  input  logic [19:0] iter_cycles,
  input  logic [19:0] workload_cycles,

  // control register
  output logic [2:0]  iterations,
  output logic        hold,

  // weight store
  output logic        weight_rd,
  output logic        weight_wr,
  output logic        weight_bank,
  output logic [8:0]  weight_addr,
  output logic [63:0] weight_wdata,
  input  logic [63:0] weight_rdata,

  // mask store
  output logic        mask_rd,
  output logic        mask_wr,
  output logic [7:0]  mask_addr,
  output logic [15:0] mask_wdata,
  input  logic [15:0] mask_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4654_0001;

  typedef enum logic [2:0] {
    C_IDLE,
    C_SETTLE,
    C_DECIDE,
    C_READ1,
    C_READ2,
    C_READ3,
    C_ACK
  } state_t;

  state_t state;
  logic   req;

  ftr_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req_async),
    .q    (req)
  );

  // address decode on the hold registers
  logic is_weight;
  logic is_mask;
  logic weight_high;

  assign is_weight    = (hold_addr[15:11] == 5'b00010);
  assign is_mask      = (hold_addr[15:8] == 8'h20);
  assign weight_high  = hold_addr[0];
  assign weight_bank  = hold_addr[10];
  assign weight_addr  = hold_addr[9:1];
  assign mask_addr    = hold_addr[7:0];
  assign mask_wdata   = hold_wdata[15:0];

  // WEIGHT_LO data waits here until the WEIGHT_HI write
  logic [31:0] staging;

  assign weight_wdata = {hold_wdata, staging};

  logic refuse;
  logic read_was_mask;

  assign refuse = (is_weight || is_mask) && lock;

  // registers
  logic        refused;
  logic        dropped_flag;
  logic [31:0] frame_count;

  logic [31:0] register_value;

  always_comb begin
    case (hold_addr)
      16'h0000: register_value = ID_VALUE;
      16'h0001: register_value = {28'd0, hold, iterations};
      16'h0002: register_value = {26'd0, core_ready, hold, mbist_active, dropped_flag, refused, busy};
      16'h0003: register_value = {12'd0, iter_cycles};
      16'h0004: register_value = frame_count;
      16'h0005: register_value = {12'd0, workload_cycles};
      default:  register_value = '0;
    endcase
  end

  // SRAM commands leave in the decide cycle and are registered at the SRAM pins
  logic deciding;

  assign deciding  = (state == C_DECIDE) && !refuse;
  assign weight_rd = deciding && is_weight && !hold_we;
  assign weight_wr = deciding && is_weight && hold_we && weight_high;
  assign mask_rd   = deciding && is_mask && !hold_we;
  assign mask_wr   = deciding && is_mask && hold_we;

  logic staging_clk;

  ftr_clock_gate u_staging_gate (
    .clk        (clk),
    .enable     (deciding && is_weight && hold_we && !weight_high),
    .test_enable(scan_en),
    .gclk       (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging <= hold_wdata;
  end

  // service
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= C_IDLE;
      ack           <= 1'b0;
      read_was_mask <= 1'b0;
      iterations    <= 3'd4;
      hold          <= 1'b0;
      refused       <= 1'b0;
      dropped_flag  <= 1'b0;
    end else begin
      case (state)
        C_IDLE: begin
          if (req && !ack) begin
            state <= C_SETTLE;
          end
          if (!req) begin
            ack <= 1'b0;
          end
        end
        C_SETTLE: begin
          state <= C_DECIDE;
        end
        C_DECIDE: begin
          state         <= state_t'((weight_rd || mask_rd) ? C_READ1 : C_ACK);
          read_was_mask <= mask_rd;
          if (refuse) begin
            refused <= 1'b1;
          end
          if (hold_we && hold_addr == 16'h0001) begin
            iterations <= (hold_wdata[2:0] >= 3'd1 && hold_wdata[2:0] <= 3'd4) ? hold_wdata[2:0] : 3'd4;
            hold       <= hold_wdata[3];
          end
          if (hold_we && hold_addr == 16'h0002 && hold_wdata[1]) begin
            refused <= 1'b0;
          end
          if (hold_we && hold_addr == 16'h0002 && hold_wdata[2]) begin
            dropped_flag <= 1'b0;
          end
        end
        C_READ1: begin
          state <= C_READ2;
        end
        C_READ2: begin
          state <= C_READ3;
        end
        C_READ3: begin
          state <= C_ACK;
        end
        C_ACK: begin
          ack   <= 1'b1;
          state <= C_IDLE;
        end
        default: begin
          state <= C_IDLE;
        end
      endcase
      // a frame dropped while the host clears the bit stays visible
      if (dropped) begin
        dropped_flag <= 1'b1;
      end
      if (mbist_set_hold) begin
        hold <= 1'b1;
      end
    end
  end

  // Frame counter. The gate also opens during reset, because a reset that is already low at
  // time zero gives simulation no falling edge and reaches the counter only on a clock edge.
  logic count_clk;

  ftr_clock_gate u_count_gate (
    .clk        (clk),
    .enable     (frame_end || !rst_n),
    .test_enable(scan_en),
    .gclk       (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // read data, held while ack is up
  logic rdata_clk;

  ftr_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (state == C_DECIDE || state == C_READ3),
    .test_enable(scan_en),
    .gclk       (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (state == C_DECIDE) begin
      rdata <= (refuse || is_weight || is_mask || hold_we) ? 32'd0 : register_value;
    end else if (read_was_mask) begin
      rdata <= {16'd0, mask_rdata};
    end else begin
      rdata <= weight_high ? weight_rdata[63:32] : weight_rdata[31:0];
    end
  end

  assign pending = (state != C_IDLE);

endmodule
