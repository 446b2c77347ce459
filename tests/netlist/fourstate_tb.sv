// Four-state reset check of the synthesized or routed top with its partitions
`timescale 1ns/1ps

module fourstate_tb;

  localparam real CLK_PERIOD = 8.333;
  localparam real REG_CLK_PERIOD = 40.0;
  localparam real TCK_PERIOD = 100.0;

  // Resets are held for four tap_tck cycles (48 clk, 10 reg_clk) and released between edges
  localparam real RESET_HOLD = 4 * TCK_PERIOD;
  localparam real RELEASE_OFFSET = 3.0;
  localparam real FIRST_SAMPLE = 1.0;

  localparam int IDLE_CYCLES = 400;
  localparam int REG_ACK_LIMIT = 32;
  localparam int TIMEOUT_NS = 200_000;

  localparam logic [15:0] STATUS_ADDRESS = 16'h0002;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0020;
  localparam logic [31:0] IDCODE = 32'h1F7E_0C01;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tap_tck = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic tap_trst_n = 1'b0;

  logic slope_valid = 1'b0;
  logic [31:0] slope_data = '0;
  logic slope_last = 1'b0;
  logic phase_ready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic tap_tms = 1'b1;
  logic tap_tdi = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;

  wire slope_ready;
  wire phase_valid;
  wire [15:0] phase_data;
  wire phase_last;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire tap_tdo;
  wire [7:0] scan_out;

  ftr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .slope_valid(slope_valid),
    .slope_ready(slope_ready),
    .slope_data(slope_data),
    .slope_last(slope_last),
    .phase_valid(phase_valid),
    .phase_ready(phase_ready),
    .phase_data(phase_data),
    .phase_last(phase_last),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tap_tck(tap_tck),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .tap_trst_n(tap_trst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;
  always #(TCK_PERIOD / 2) tap_tck = ~tap_tck;

  // Control outputs, sampled just after reset assertion and at every falling clk edge on
  localparam int CONTROLS = 6;

  function automatic string control_name(input int index);
    case (index)
      0: return "slope_ready";
      1: return "phase_valid";
      2: return "phase_last";
      3: return "reg_ack";
      4: return "tap_tdo";
      default: return "scan_out";
    endcase
  endfunction

  int errors = 0;
  int samples = 0;
  bit watching = 1'b0;
  int unknown_samples [CONTROLS] = '{0, 0, 0, 0, 0, 0};
  real last_unknown [CONTROLS];

  task automatic expect_defined(input int index, input logic [7:0] value, input int width);
    string text;

    if ($isunknown(value)) begin
      errors++;
      if (unknown_samples[index] == 0) begin
        if (width == 1) text = $sformatf("%b", value[0]);
        else text = $sformatf("%b", value);
        $display("fourstate_tb: ERROR %s = %s at %0.3f ns", control_name(index), text, $realtime);
      end
      unknown_samples[index]++;
      last_unknown[index] = $realtime;
    end
  endtask

  task automatic sample_outputs;
    samples++;
    expect_defined(0, {7'b0, slope_ready}, 1);
    expect_defined(1, {7'b0, phase_valid}, 1);
    expect_defined(2, {7'b0, phase_last}, 1);
    expect_defined(3, {7'b0, reg_ack}, 1);
    expect_defined(4, {7'b0, tap_tdo}, 1);
    expect_defined(5, scan_out, 8);
  endtask

  always @(negedge clk) begin
    if (watching) sample_outputs();
  end

  // The interface qualifies phase_data by phase_valid and reg_rdata by reg_ack, so unknown
  // values elsewhere are only counted
  int phase_data_unknown = 0;
  int rdata_unknown_idle = 0;

  always @(negedge clk) begin
    if (watching) begin
      if ($isunknown(phase_data)) phase_data_unknown++;
      if (reg_ack !== 1'b1 && $isunknown(reg_rdata)) rdata_unknown_idle++;
    end
  end

  // Four-phase register read
  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    int waited;

    @(negedge reg_clk);
    reg_addr = address;
    reg_we = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      errors++;
      $display("fourstate_tb: ERROR no reg_ack within %0d reg_clk cycles (reg_ack = %b)",
               REG_ACK_LIMIT, reg_ack);
      data = 'x;
      reg_req = 1'b0;
      return;
    end
    data = reg_rdata;
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_ACK_LIMIT) begin
      if ($isunknown(reg_rdata)) begin
        errors++;
        $display("fourstate_tb: ERROR reg_rdata = %h while reg_ack is high", reg_rdata);
      end
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      errors++;
      $display("fourstate_tb: ERROR reg_ack did not fall within %0d reg_clk cycles", REG_ACK_LIMIT);
    end
  endtask

  // One TAP clock: TMS and TDI change on the falling edge, TDO is taken at the rising edge
  task automatic tap_cycle(input logic tms, input logic tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic read_idcode(output logic [31:0] code);
    logic tdo;

    repeat (5) tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      tap_cycle(bit_index == 31, 1'b0, tdo);
      code[bit_index] = tdo;
    end
    tap_cycle(1'b1, 1'b0, tdo);
    tap_cycle(1'b0, 1'b0, tdo);
  endtask

  logic [31:0] status;
  logic [31:0] idcode;

  // The resets are low from time 0. The first sample comes before any clock edge, so an
  // output flop without an asynchronous reset is seen as unknown there.
  initial begin
    #(FIRST_SAMPLE);
    $display("fourstate_tb: outputs watched from %0.3f ns, resets held for %0.1f ns",
             $realtime, RESET_HOLD);
    watching = 1'b1;
    sample_outputs();

    #(RESET_HOLD + RELEASE_OFFSET - FIRST_SAMPLE);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    tap_trst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    $display("fourstate_tb: %0d idle clk cycles after release", IDLE_CYCLES);

    register_read(STATUS_ADDRESS, status);
    if ($isunknown(status) || status !== STATUS_IDLE) begin
      errors++;
      $display("fourstate_tb: ERROR STATUS read %h, expected %h", status, STATUS_IDLE);
    end else begin
      $display("fourstate_tb: STATUS read %h", status);
    end

    read_idcode(idcode);
    if (idcode !== IDCODE) begin
      errors++;
      $display("fourstate_tb: ERROR IDCODE shifted %h, expected %h", idcode, IDCODE);
    end else begin
      $display("fourstate_tb: IDCODE shifted %h", idcode);
    end

    repeat (16) @(posedge clk);
    $display("fourstate_tb: %0d samples of the control outputs", samples);
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] > 0) begin
        $display("fourstate_tb: ERROR %s unknown in %0d samples, the last at %0.3f ns",
                 control_name(index), unknown_samples[index], last_unknown[index]);
      end
    end
    $display("fourstate_tb: phase_data unknown in %0d samples, reg_rdata unknown outside an ack in %0d",
             phase_data_unknown, rdata_unknown_idle);
    if (errors == 0) $display("fourstate_tb: PASS");
    else $display("fourstate_tb: FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $display("fourstate_tb: FAIL, time-out at %0d ns", TIMEOUT_NS);
    $finish;
  end

endmodule
