// Exchange crossbar: the partitions' xi registers
//
// Each destination's xi register takes either a routed xo word (corner turn and boundary
// row, steered by xo_dest) or a word from the top's own units (slope load, edge update).
// The schedule never gives one destination two sources in a cycle, which the assertion
// checks in simulation.
module ftr_xbar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        route_enable,
  input  logic [3:0]  xo_valid,
  input  logic [1:0]  xo_dest  [4],
  input  logic [31:0] xo_data0 [4],
  input  logic [31:0] xo_data1 [4],

  input  logic [3:0]  local_valid,
  input  logic [31:0] local_data [4],

  output logic [3:0]  xi_valid,
  output logic [31:0] xi_data0 [4],
  output logic [31:0] xi_data1 [4]
);

  // source select per destination
  logic [3:0]  hit        [4];
  logic [31:0] route_data0 [4];
  logic [31:0] route_data1 [4];

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      route_data0[d] = '0;
      route_data1[d] = '0;
      for (int s = 0; s < 4; s++) begin
        hit[d][s] = route_enable && xo_valid[s] && (xo_dest[s] == 2'(d));
        route_data0[d] = route_data0[d] | (hit[d][s] ? xo_data0[s] : 32'd0);
        route_data1[d] = route_data1[d] | (hit[d][s] ? xo_data1[s] : 32'd0);
      end
    end
  end

  // xi registers, the data of each destination clocked only with a word for it
  logic [3:0] take;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      take[d] = local_valid[d] || (|hit[d]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xi_valid <= '0;
    end else begin
      xi_valid <= take;
    end
  end

  for (genvar d = 0; d < 4; d++) begin : g_dest
    logic data_clk;

    ftr_clock_gate u_data_gate (
      .clk        (clk),
      .enable     (take[d]),
      .test_enable(scan_en),
      .gclk       (data_clk)
    );

    always_ff @(posedge data_clk) begin
      xi_data0[d] <= local_valid[d] ? local_data[d] : route_data0[d];
      xi_data1[d] <= local_valid[d] ? 32'd0 : route_data1[d];
    end
  end

  // one source per destination
  logic [4:0] sources  [4];
  logic [3:0] conflict;

  always_comb begin
    for (int d = 0; d < 4; d++) begin
      sources[d]  = {local_valid[d], hit[d]};
      conflict[d] = |(sources[d] & (sources[d] - 5'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (conflict == 4'd0)
        else $error("ftr_xbar: more than one source for destinations %b", conflict);
    end
  end

endmodule
