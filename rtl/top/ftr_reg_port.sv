// Register port front end in the reg_clk domain
//
// A host request is copied into the hold registers and passed to the core as a level
// through a synchronizer. The core's acknowledge comes back the same way and raises
// reg_ack with the read data. The hold registers have no reset and are loaded only when
// the core has dropped its acknowledge of the previous request, so a reg_rst_n pulse can
// never change them under a request that the core is still serving.
module ftr_reg_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  // host side
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core side, quasi-static while the request is up
  output logic        core_req,
  input  logic        core_ack,
  output logic        hold_we,
  output logic [15:0] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic [31:0] core_rdata
);

  typedef enum logic [1:0] {
    F_IDLE,
    F_WAIT,
    F_ACK
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   accept;

  ftr_sync #(
    .WIDTH(1)
  ) u_ack_sync (
    .clk  (reg_clk),
    .rst_n(reg_rst_n),
    .d    (core_ack),
    .q    (ack_sync)
  );

  assign accept = (state == F_IDLE) && reg_req && !ack_sync;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      state    <= F_IDLE;
      core_req <= 1'b0;
      reg_ack  <= 1'b0;
    end else begin
      case (state)
        F_IDLE: begin
          if (accept) begin
            state    <= F_WAIT;
            core_req <= 1'b1;
          end
        end
        F_WAIT: begin
          if (ack_sync) begin
            state    <= F_ACK;
            core_req <= 1'b0;
            reg_ack  <= 1'b1;
          end
        end
        F_ACK: begin
          if (!reg_req) begin
            state   <= F_IDLE;
            reg_ack <= 1'b0;
          end
        end
        default: begin
          state <= F_IDLE;
        end
      endcase
    end
  end

  // read data, taken with the synchronized acknowledge
  logic rdata_clk;

  ftr_clock_gate u_rdata_gate (
    .clk        (reg_clk),
    .enable     ((state == F_WAIT && ack_sync) || !reg_rst_n),
    .test_enable(scan_en),
    .gclk       (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= core_rdata;
    end
  end

  // hold registers, no reset
  logic hold_clk;

  ftr_clock_gate u_hold_gate (
    .clk        (reg_clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gclk       (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we    <= reg_we;
    hold_addr  <= reg_addr;
    hold_wdata <= reg_wdata;
  end

endmodule
