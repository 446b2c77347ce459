Partition, first detailed route
===============================

This run routed ``ftr_part`` with the stages of commit dbdb07f (``make route-part gds-part
views-part THREADS=8``, reusing the global route of part_cts_grt_1) and wrote a GDS and views
of the routed partition. Detailed routing took 7,077 s: 59 minutes to 58 markers after the capped
12 iterations, then two antenna rounds (24 and 2 diodes) that ended at 97 markers.

==========================  ===============  ================
figure                      global route     routed, extracted
==========================  ===============  ================
setup WNS, slow (ns)        -0.031           +1.308
hold WNS, fast (ns)         +0.052           -0.100 (TNS -3.98)
hold WNS, slow (ns)         +0.200           -0.242
clock latency, slow (ns)    1.686            1.225
clock skew, slow (ns)       0.384            0.230
router markers              n/a              97
==========================  ===============  ================

Causes
------

The markers are almost all Metal2 shorts and spacing, 39 of them at about (100-150, 450-500) um
beside the west-edge input pins and most others at (300-450, 350-400) um, among pin-dense small
gates at a cell density of only 0.48 to 0.62. Rerouting the marked nets made it worse (102 to
about 270). Cell padding or a lower placement density in those areas is the next step.

The hold misses are 14 bank data inputs (A_DIN, A_BIST_DIN). Global-route parasitics overstate
the clock wires, and the register branch shrank more than the bank branch once extracted, so the
SRAM clock advance fell from about 0.58 to about 0.47 ns at slow and the banks' input hold margin
was lost. An incremental hold repair on the routed database with the extracted parasitics is next.

Three nets drive 9 or 10 pins because repair diodes joined 8 real loads. Sign-off was not run on
this database.
