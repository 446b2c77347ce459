// Lock-step bench with each domain's reset cut into the cycles where a gated group is live
`timescale 1ns/1ps

module reset_sweep_tb;

  lockstep_tb bench ();

  int unsigned core_hits [9];
  int unsigned core_misses;
  int unsigned reg_hits [3];
  int unsigned tap_hits [2];

  // Only while the bench runs functionally, so that scan bursts and power-on stay as they are
  function automatic bit free();
    return bench.powered && !bench.quiet && !bench.scan_en && !bench.test_mode && bench.rst_n && bench.reg_rst_n
           && bench.tap_trst_n;
  endfunction

  // States in which a gate that opens in core reset holds values that matter
  function automatic bit core_event(int kind);
    case (kind)
      0: return bench.new_top.u_phase_out.fill != 5'd0;
      1: return bench.new_top.u_phase_out.word_valid;
      2: return bench.new_top.frame_end;
      3: return bench.new_top.u_seq.iter_count[3:0] == 4'hf;
      4: return bench.new_top.u_seq.iteration_ends || bench.new_top.u_seq.workload_begins;
      5: return bench.new_top.u_mbist_ctrl.state == 2'd2;  // M_RUN, not pending
      6: return bench.new_top.edge_active;
      7: return bench.new_top.u_slope_in.point != 12'd0;
      default: return bench.new_top.u_reg_core.pending;
    endcase
  endfunction

  // Core reset, asserted at a random point of the cycle after the event and held from under
  // one cycle to about 50
  initial begin : core_sweep
    int kind;
    int waited;
    kind = 0;
    wait (bench.powered);
    forever begin
      repeat ($urandom_range(10000, 60000)) @(negedge bench.clk);
      waited = 0;
      while (!(free() && core_event(kind)) && waited < 150000) begin
        @(negedge bench.clk);
        waited++;
      end
      if (waited < 150000) begin
        #($urandom_range(0, 8300) * 0.001);
        bench.rst_n = 1'b0;
        #($urandom_range(1, 420) * 1.0);
        bench.rst_n = 1'b1;
        core_hits[kind]++;
      end else begin
        core_misses++;
      end
      kind = (kind + 1) % 9;
    end
  end

  // Register-port reset around a read: the cycle in which the read data gate opens, the wait
  // before it and the acknowledge after it
  initial begin : register_sweep
    int kind;
    kind = 0;
    wait (bench.powered);
    forever begin
      repeat ($urandom_range(200, 3000)) @(negedge bench.reg_clk);
      while (!(free() && (kind == 0 ? bench.new_top.u_reg_port.state == 2'd1 && bench.new_top.u_reg_port.ack_sync
                                    : bench.new_top.u_reg_port.state == 2'(kind)))) begin
        @(negedge bench.reg_clk);
      end
      #($urandom_range(0, 39900) * 0.001);
      bench.reg_rst_n = 1'b0;
      #($urandom_range(1, 200) * 1.0);
      bench.reg_rst_n = 1'b1;
      reg_hits[kind]++;
      kind = (kind + 1) % 3;
    end
  end

  // TAP reset during an MBIST run and at random
  initial begin : tap_sweep
    int kind;
    kind = 0;
    wait (bench.powered);
    forever begin
      repeat ($urandom_range(2000, 20000)) @(negedge bench.tap_tck);
      while (!(free() && (kind == 1 || bench.new_top.u_mbist_ctrl.active))) begin
        @(negedge bench.tap_tck);
      end
      #($urandom_range(0, 99000) * 0.001);
      bench.tap_trst_n = 1'b0;
      #($urandom_range(1, 300) * 1.0);
      bench.tap_trst_n = 1'b1;
      bench.tap_lost = 1'b1;
      tap_hits[kind]++;
      kind = (kind + 1) % 2;
    end
  end

  final begin
    $display("swept core resets: FIFO holding %0d, FIFO write %0d, frame end %0d, iteration carry %0d, results %0d, MBIST run %0d, edge pass %0d, slope count %0d, register access %0d, not met %0d",
             core_hits[0], core_hits[1], core_hits[2], core_hits[3], core_hits[4], core_hits[5], core_hits[6], core_hits[7],
             core_hits[8], core_misses);
    $display("swept register-port resets: read data taken %0d, waiting %0d, acknowledged %0d; TAP resets: in MBIST %0d, random %0d",
             reg_hits[0], reg_hits[1], reg_hits[2], tap_hits[0], tap_hits[1]);
  end

endmodule
