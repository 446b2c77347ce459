// Edge update: four lanes, one per partition, sharing the mask SRAM's read port
//
// Lane p walks mask words 64p to 64p+63 in order. Fetches are granted lowest lane first, one
// a cycle, and the returning word is written into the lane's slot three cycles after the
// grant, when the mask wrapper's output register holds it. The whole unit runs on a gated
// clock that is open from the boundary pass to the end of the edge pass.
module ftr_edge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        stream_enable,

  input  logic [3:0]  xo_valid,
  input  logic [31:0] xo_data0 [4],
  input  logic [31:0] xo_data1 [4],

  output logic        mask_rd_en,
  output logic [7:0]  mask_rd_addr,
  input  logic [15:0] mask_rdata,

  output logic [3:0]  z_valid,
  output logic [31:0] z_data [4]
);

  logic [3:0] fetch_req;
  logic [5:0] fetch_word [4];
  logic [3:0] fetch_grant;

  // fixed-priority grant
  always_comb begin
    fetch_grant = '0;
    for (int p = 3; p >= 0; p--) begin
      if (fetch_req[p]) begin
        fetch_grant = 4'b0001 << p;
      end
    end
  end

  logic [1:0] grant_lane;

  always_comb begin
    grant_lane = '0;
    for (int p = 0; p < 4; p++) begin
      if (fetch_grant[p]) begin
        grant_lane = 2'(p);
      end
    end
  end

  assign mask_rd_en   = |fetch_req;
  assign mask_rd_addr = {grant_lane, fetch_word[grant_lane]};

  // returning words: SRAM pins, macro output, wrapper register
  logic [3:1] return_valid;
  logic [1:0] return_lane [3:1];
  logic [5:0] return_word [3:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[2:1], mask_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    return_lane[1] <= grant_lane;
    return_word[1] <= fetch_word[grant_lane];
    return_lane[2] <= return_lane[1];
    return_word[2] <= return_word[1];
    return_lane[3] <= return_lane[2];
    return_word[3] <= return_word[2];
  end

  for (genvar p = 0; p < 4; p++) begin : g_lane
    ftr_edge_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (start),
      .stream_enable(stream_enable),
      .xo_valid     (xo_valid[p]),
      .phi          (xo_data0[p][15:0]),
      .phi_below    (xo_data1[p][15:0]),
      .fetch_req    (fetch_req[p]),
      .fetch_word   (fetch_word[p]),
      .fetch_grant  (fetch_grant[p]),
      .slot_we      (return_valid[3] && return_lane[3] == 2'(p)),
      .slot_word    (return_word[3]),
      .slot_data    (mask_rdata),
      .z_valid      (z_valid[p]),
      .z_data       (z_data[p])
    );
  end

endmodule
