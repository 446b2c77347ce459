// Pupil mask store: one 256x16 SRAM shared by the register port, the slope input and the edge update
module ftr_mask_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_clk,
  input  logic        scan_en,

  input  logic        port_rd,
  input  logic        port_wr,
  input  logic [7:0]  port_addr,
  input  logic [15:0] port_wdata,

  input  logic        load_ready,
  input  logic        load_rd,
  input  logic [7:0]  load_addr,

  input  logic        edge_rd,
  input  logic [7:0]  edge_addr,

  output logic [15:0] rdata,

  input  logic        bist_start,
  input  logic        bist_inject,
  output logic        bist_done,
  output logic        bist_fail
);

  // SRAM pin registers, without reset so that a core reset cannot cut a write short. The
  // address and data registers are clocked only when a request may come, since the macro
  // ignores them in other cycles. load_ready is high with every load_rd and stands in for
  // it on the gate, which keeps slope_valid off the gate's enable.
  logic        rd_en;
  logic [7:0]  rd_addr;
  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [15:0] wr_data;
  logic        pin_clk;

  always_ff @(posedge clk) begin
    rd_en <= port_rd || load_rd || edge_rd;
    wr_en <= port_wr;
  end

  ftr_clock_gate u_pin_gate (
    .clk        (clk),
    .enable     (port_rd || port_wr || load_ready || edge_rd),
    .test_enable(scan_en),
    .gclk       (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    rd_addr <= load_rd ? load_addr : (edge_rd ? edge_addr : port_addr);
    wr_addr <= port_addr;
    wr_data <= port_wdata;
  end

  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [15:0] bist_din;
  logic [15:0] bist_dout;

  ftr_sram_256x16 u_sram (
    .clk      (clk),
    .scan_en  (scan_en),
    .rd_en    (rd_en),
    .rd_addr  (rd_addr),
    .wr_en    (wr_en),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rdata    (rdata),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_dout(bist_dout)
  );

  ftr_mbist #(
    .ADDR_W(8),
    .DATA_W(16)
  ) u_mbist (
    .clk      (bist_clk),
    .rst_n    (rst_n),
    .start    (bist_start),
    .inject   (bist_inject),
    .done     (bist_done),
    .fail     (bist_fail),
    .bist_en  (bist_en),
    .bist_men (bist_men),
    .bist_wen (bist_wen),
    .bist_ren (bist_ren),
    .bist_addr(bist_addr),
    .bist_din (bist_din),
    .bist_dout(bist_dout)
  );

  // the frame schedule gives the port to one user at a time
  logic [2:0] users;

  assign users = {port_rd || port_wr, load_rd, edge_rd};

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((users & (users - 3'd1)) == 3'd0)
        else $error("ftr_mask_store: more than one user in a cycle");
    end
  end

  // One request a cycle at the SRAM pins. The pin registers have no reset and may hold both
  // requests at power-up, so the rule holds from reset on.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(rd_en && wr_en))
        else $error("ftr_mask_store: read and write requested in one cycle");
    end
  end

endmodule
