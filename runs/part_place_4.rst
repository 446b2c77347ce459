Partition, placement on the 298-row outline
===========================================

This run placed ``ftr_part`` from a clean clone of commit 5b92f8d with
``make place-part check-part THREADS=6`` (slow corner 1.08 V 125 C, 5% OCV, 250 ps setup
uncertainty, ideal clocks)::

   cells                           20427
   cell_area_um2                  296067
   macro_area_um2                 318880
   core_area_um2                  909365
   utilization_pct                  50.1
   setup_wns_slow_ns               0.417
   setup_tns_slow_ns               0.000
   hold_wns_fast_ns               -0.213

The flow check and the floorplan check passed::

   check_flow ftr_part: PASS
   utilization 50.1%
   scan chain scan_in[0] to scan_out[0]: 1050 flops
   scan chain scan_in[1] to scan_out[1]: 1049 flops

Against the run on 290 rows (part_place_3) the worst setup slack rose from +0.289 to +0.417 ns
and utilization fell from 52.4% to 50.1%. Hold is reported with ideal clocks and is not repaired
before the clock tree.

.. image:: img/ftr_part_place.png
   :width: 400
