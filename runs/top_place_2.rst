Top level, placement on the 298-row outline
===========================================

This run placed ``ftr_top`` from a clean clone of commit 5b92f8d with
``make abstract-part place-top check-top THREADS=6``, after the partition run part_place_4,
whose placed database gave the estimate views (slow corner, 5% OCV, 250 ps setup uncertainty,
ideal clocks)::

   cells                           16541
   cell_area_um2                  325055
   macro_area_um2                3965790
   core_area_um2                 4819992
   utilization_pct                  38.1
   setup_wns_slow_ns               0.090
   setup_tns_slow_ns               0.000
   hold_wns_fast_ns               -0.263

Against top_place_1 the MBIST compare on the weight SRAMs' output is gone (commit c6c19bb) and
setup went from -0.510 to +0.090 ns. The worst paths now end in the phase output FIFO, behind
the 3.75 ns budget of ``phase_ready``, and at the weight SRAMs' read registers (their 6.7 ns
access time)::

   u_phase_out.fill[4]_reg/D                 7.72    7.63    0.09 (MET)
   u_weight_store.bank_rdata[20]_reg/D       7.64    7.47    0.17 (MET)

The utilization above counts the whole core less macros, partitions included as macros, so it is
not the partition figure of the specification. The floorplan and flow checks passed::

   north margin 56.70 um, west margin 30.24 um, T and its channels 1005.12 um
   scan: 3229 flops on 8 chains hold 3229, 97 excluded
   check_floorplan ftr_top: PASS
   check_flow ftr_top: PASS

Hold is reported with ideal clocks and is not repaired before the clock tree. The partition views
are estimates from placement parasitics, so every figure of this run that crosses a partition pin
is an estimate too.
