// Filter weight store: two 512x64 SRAMs and the weight buses to the partitions
//
// SRAM A serves partitions 0 and 1, SRAM B partitions 2 and 3. The even partition's request
// goes to the SRAM pins at once and the odd partition's one cycle later, so the two never
// meet when the partitions run in lockstep. A word reaches the partition's wt_data bus four
// cycles after its request (five for the odd partition): pin register, macro, wrapper output
// register, bus register. The register port uses the same pins between frames.
module ftr_weight_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_clk,
  input  logic        scan_en,

  // partition requests and buses
  input  logic [3:0]  wt_req,
  input  logic [8:0]  wt_addr [4],
  output logic [63:0] wt_data [4],

  // register port access
  input  logic        port_rd,
  input  logic        port_wr,
  input  logic        port_bank,
  input  logic [8:0]  port_addr,
  input  logic [63:0] port_wdata,
  output logic [63:0] port_rdata,

  // MBIST
  input  logic        bist_start,
  input  logic [1:0]  bist_inject,
  output logic [1:0]  bist_done,
  output logic [1:0]  bist_fail
);

  logic [63:0] bank_rdata [2];
  logic        port_bank_q;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        odd_req;
    logic [8:0]  odd_addr;
    logic        read_enable;
    logic        write_enable;
    logic        read_clk;
    logic        write_clk;
    logic        even_clk;
    logic        odd_clk;
    logic        rd_en;
    logic [8:0]  rd_addr;
    logic        wr_en;
    logic [8:0]  wr_addr;
    logic [63:0] wr_data;
    logic        even_read;
    logic        odd_read;
    logic [3:1]  even_tag;
    logic [3:1]  odd_tag;
    logic [63:0] even_bus;
    logic [63:0] odd_bus;
    logic        bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [8:0]  bist_addr;
    logic [63:0] bist_din;
    logic [63:0] bist_dout;

    // odd partition one cycle behind
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        odd_req <= 1'b0;
      end else begin
        odd_req <= wt_req[2*b+1];
      end
    end

    assign even_read = wt_req[2*b];
    assign odd_read  = odd_req;

    // The address and data registers are clocked only for the requests that use them, since
    // the macro ignores them in other cycles.
    assign read_enable  = wt_req[2*b] || wt_req[2*b+1] || odd_req || (port_rd && port_bank == 1'(b));
    assign write_enable = port_wr && port_bank == 1'(b);

    ftr_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (read_enable),
      .test_enable(scan_en),
      .gclk       (read_clk)
    );

    ftr_clock_gate u_write_gate (
      .clk        (clk),
      .enable     (write_enable),
      .test_enable(scan_en),
      .gclk       (write_clk)
    );

    always_ff @(posedge read_clk) begin
      odd_addr <= wt_addr[2*b+1];
    end

    // SRAM pin registers, without reset so that a core reset cannot cut a write short
    always_ff @(posedge clk) begin
      rd_en <= even_read || odd_read || (port_rd && port_bank == 1'(b));
      wr_en <= write_enable;
    end

    always_ff @(posedge read_clk) begin
      rd_addr <= even_read ? wt_addr[2*b] : (odd_read ? odd_addr : port_addr);
    end

    always_ff @(posedge write_clk) begin
      wr_addr <= port_addr;
      wr_data <= port_wdata;
    end

    ftr_sram_512x64 u_sram (
      .clk      (clk),
      .scan_en  (scan_en),
      .rd_en    (rd_en),
      .rd_addr  (rd_addr),
      .wr_en    (wr_en),
      .wr_addr  (wr_addr),
      .wr_data  (wr_data),
      .rdata    (bank_rdata[b]),
      .bist_en  (bist_en),
      .bist_men (bist_men),
      .bist_wen (bist_wen),
      .bist_ren (bist_ren),
      .bist_addr(bist_addr),
      .bist_din (bist_din),
      .bist_dout(bist_dout)
    );

    ftr_mbist #(
      .ADDR_W(9),
      .DATA_W(64)
    ) u_mbist (
      .clk      (bist_clk),
      .rst_n    (rst_n),
      .start    (bist_start),
      .inject   (bist_inject[b]),
      .done     (bist_done[b]),
      .fail     (bist_fail[b]),
      .bist_en  (bist_en),
      .bist_men (bist_men),
      .bist_wen (bist_wen),
      .bist_ren (bist_ren),
      .bist_addr(bist_addr),
      .bist_din (bist_din),
      .bist_dout(bist_dout)
    );

    // read owner: pins, macro, wrapper register
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        even_tag <= '0;
        odd_tag  <= '0;
      end else begin
        even_tag <= {even_tag[2:1], even_read};
        odd_tag  <= {odd_tag[2:1], odd_read};
      end
    end

    // weight buses
    ftr_clock_gate u_even_gate (
      .clk        (clk),
      .enable     (even_tag[3]),
      .test_enable(scan_en),
      .gclk       (even_clk)
    );

    ftr_clock_gate u_odd_gate (
      .clk        (clk),
      .enable     (odd_tag[3]),
      .test_enable(scan_en),
      .gclk       (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_bus <= bank_rdata[b];
    end

    always_ff @(posedge odd_clk) begin
      odd_bus <= bank_rdata[b];
    end

    assign wt_data[2*b]   = even_bus;
    assign wt_data[2*b+1] = odd_bus;

    // The odd partition's delayed request must not land on the even partition's next one,
    // and the SRAM pins take one request a cycle from reset on (the pin registers have none).
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(even_read && odd_read))
          else $error("ftr_weight_store: partitions %0d and %0d out of step", 2*b, 2*b+1);
        assert (!(rd_en && wr_en))
          else $error("ftr_weight_store: bank %0d read and write requested in one cycle", b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_rd) begin
      port_bank_q <= port_bank;
    end
  end

  assign port_rdata = bank_rdata[port_bank_q];

endmodule
