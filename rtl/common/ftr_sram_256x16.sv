// RM_IHPSG13_1P_256x16_c2_bm_bist with separate read and write requests and a registered read port.
// The functional port takes either the read or the write request in a cycle. The request
// registers have no reset, so the users check that rule from their own reset on.
module ftr_sram_256x16 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [15:0] wr_data,
  output logic [15:0] rdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [15:0] bist_din,
  output logic [15:0] bist_dout
);

  logic [15:0] dout;
  logic        rd_pending;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (rd_en | wr_en),
    .A_WEN      (wr_en),
    .A_REN      (rd_en),
    .A_ADDR     (wr_en ? wr_addr : rd_addr),
    .A_DIN      (wr_data),
    .A_DLY      (1'b1),
    .A_DOUT     (dout),
    .A_BM       ({16{1'b1}}),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_en),
    .A_BIST_MEN (bist_men),
    .A_BIST_WEN (bist_wen),
    .A_BIST_REN (bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN (bist_din),
    .A_BIST_BM  ({16{1'b1}})
  );

  assign bist_dout = dout;

  // output register at the macro pins, clocked only in the cycle after a read
  logic rdata_clk;

  always_ff @(posedge clk) begin
    rd_pending <= rd_en;
  end

  ftr_clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (rd_pending),
    .test_enable(scan_en),
    .gclk       (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= dout;
  end

endmodule
