part_eco_2: the partition's ECO on part_route_2
================================================

Flow of commit bd887e0 (``ROUTE_STEP=eco`` in flow/ftr_part/route.tcl), run on the routed
database of part_route_2 at six threads. Its figures come from the flow's report
(build/ftr_part/reports/eco.rpt) and from the sign-off run in signoff_3.rst.

What the stage does now
-----------------------

- It reads the routed stage's own SPEF. An extraction in the ECO's session reorders the wires in
  memory. The detailed router then read some of them back as diagonals (DRT-1010, at the SRAMs'
  off-grid pins and the west-edge pins) and the rest as shorts: 349,053 and 354,776 markers in
  the first iteration of two trial runs, against 193 without the extraction.
- It repairs setup by sizing and pin swaps. The electrical and hold repairs run only where a
  limit or hold is missed, and here neither was.
- Unchanged cells are locked while the changed ones are legalized. Only these nets lose their
  wires: the nets of new, resized, swapped or moved cells, and nets whose connections changed.
  The detailed router routes them among the wires that stay. If it still stops on a DRT-1010,
  that net loses its wire and the route starts again.
- Two earlier ECOs (part_eco_1.rst) removed every wire and routed the whole partition again.
  One net that they did not touch came back 300 um longer.

Result
------

==========================  ===============  ===============
figure                      before (route)   after (ECO)
==========================  ===============  ===============
setup WNS, slow (ns)        -0.059           +0.095
setup TNS, slow (ns)        -0.083           0
hold WNS, fast (ns)         +0.040           +0.042
hold WNS, slow (ns)         +0.179           +0.179
cells                       23,205           23,205
cell area (um2)             335,557          335,586
clock mean / skew, slow     1.749 / 0.342    1.750 / 0.340
changed cells / nets        n/a              9 / 26
router markers              0                0
antenna nets                0                0
==========================  ===============  ===============

Seven cells were upsized and two had their pins swapped. The bank-0 write-data path from
xi_data0 and the MBIST clock gate's enable from rst_n, the two misses, now pass. The first
detailed iteration had 296 markers and the fifth had none. The repair stopped short of its
0.1 ns target (RSZ-0062): the worst endpoint stayed at +0.095 ns.

Sign-off of this database (signoff_3.rst) is **SIGNOFF PASS** for ftr_part: 30 checks pass and
none fails. Its own figures are setup +0.0947 ns at slow and hold +0.0419 ns at fast.
