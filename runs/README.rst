Runs
====

Each row is one flow run that decided something. Timing is at the slow corner 1.08 V 125 C with
5% OCV and 250 ps setup uncertainty, hold at the fast corner; placement runs use ideal clocks,
later stages propagated ones, and routed rows the flow's own extraction. The DRC column counts
the router's markers.

==============  ========  =======  ============  ========  ========  =========  ========  ===  ===============
record          level     commit   stage         WNS (ns)  TNS (ns)  hold (ns)  overflow  DRC  cell area (um2)
==============  ========  =======  ============  ========  ========  =========  ========  ===  ===============
part_place_1    ftr_part  f19230d  placement     -1.752    -260.4    -0.201     n/a       n/a  291,485
part_place_2    ftr_part  781a8b8  placement     +0.311    0         -0.22      n/a       n/a  285,196
top_place_1     ftr_top   f19230d  placement     -0.510    -1.571    -0.286     n/a       n/a  308,163
part_place_3    ftr_part  c6c19bb  placement     +0.289    0         -0.222     n/a       n/a  295,845
part_place_4    ftr_part  5b92f8d  placement     +0.417    0         -0.213     n/a       n/a  296,067
top_place_2     ftr_top   5b92f8d  placement     +0.090    0         -0.263     n/a       n/a  325,055
part_cts_grt_1  ftr_part  5c43447  global route  -0.031    -0.031    +0.052     0         n/a  307,410
part_route_1    ftr_part  dbdb07f  detailed      +1.308    0         -0.100     0         97   n/a
part_route_2    ftr_part  36bd92e  detailed      +0.191    0         +0.040     0         0    335,557
top_route_1     ftr_top   2ebc1be  detailed      -0.367    -1.536    -0.070     0         0    364,939
part_eco_1      ftr_part  3dc1eb3  ECO           -0.650    -0.650    +0.006     0         0    335,782
top_route_2     ftr_top   80c575f  detailed      -1.187    -34.43    -0.041     0         0    361,967
top_route_3     ftr_top   ef922dc  detailed      -1.144    -29.71    +0.002     0         0    361,026
top_route_4     ftr_top   4693fce  detailed      -0.633    -5.787    -0.004     0         0    360,937
top_route_5     ftr_top   bd887e0  global route  -0.260    -2.199    +0.065     1         n/a  373,157
part_eco_2      ftr_part  bd887e0  ECO           +0.095    0         +0.042     n/a       0    335,586
top_route_6     ftr_top   bd887e0  detailed      -0.417    -2.479    +0.033     0         0    370,696
top_route_6     ftr_top   bd887e0  ECO           -0.060    -0.060    +0.033     n/a       0    371,027
top_route_6     ftr_top   624e7de  ECO 2         +0.064    0         +0.018     n/a       0    371,054
part_route_3    ftr_part  d51e242  detailed      +0.188    0         +0.050     0         0    338,591
top_route_7     ftr_top   d51e242  global route  -0.697    -8.951    +0.050     0         n/a  373,474
part_route_4    ftr_part  3002875  detailed      +0.188    0         +0.050     0         0    338,591
top_route_8     ftr_top   3002875  global route  -0.031    -0.059    +0.051     0         n/a  372,567
top_route_8     ftr_top   3002875  detailed      -0.598    -5.497    +0.034     n/a       0    372,567
top_route_8     ftr_top   3002875  ECO           -0.955    -10.70    +0.074     n/a       0    374,097
top_route_8     ftr_top   3002875  ECO 2         -0.862    -8.734    +0.074     n/a       0    374,973
top_route_9     ftr_top   cc3ddba  placement     -0.941    -10.90    -0.289     n/a       n/a  346,362
top_route_9     ftr_top   cc3ddba  global route  +0.158    0         +0.050     0         n/a  375,131
top_route_9     ftr_top   cc3ddba  detailed      -0.976    -11.16    +0.021     n/a       0    375,131
top_route_9     ftr_top   76c3d5c  global route  +0.144    0         +0.050     0         n/a  376,738
top_route_9     ftr_top   76c3d5c  detailed      +0.016    0         +0.017     n/a       0    376,738
top_route_9     ftr_top   76c3d5c  ECO           +0.044    0         +0.075     n/a       0    377,963
top_route_9     ftr_top   76c3d5c  ECO 2         +0.021    0         +0.068     n/a       0    379,748
part_route_5    ftr_part  79c0417  detailed      +0.188    0         +0.050     0         0    338,591
top_route_10    ftr_top   79c0417  global route  +0.144    0         +0.050     0         n/a  376,738
top_route_10    ftr_top   79c0417  detailed      +0.016    0         +0.017     n/a       0    376,738
top_route_10    ftr_top   79c0417  ECO           +0.044    0         +0.075     n/a       0    377,963
top_route_10    ftr_top   79c0417  ECO 2         +0.021    0         +0.068     n/a       0    379,748
top_eco_1a      ftr_top   533eedd  ECO           -0.026    -0.034    +0.075     n/a       0    377,963
top_eco_1a      ftr_top   533eedd  ECO 2         +0.057    0         +0.075     n/a       0    379,429
top_eco_1b      ftr_top   4d95855  ECO           -0.036    -0.070    +0.071     n/a       0    378,177
top_eco_1b      ftr_top   4d95855  ECO 2         -0.012    -0.012    +0.068     n/a       0    378,241
top_eco_1c      ftr_top   cf852ef  ECO 2         +0.107    0         +0.068     n/a       0    378,304
part_route_6    ftr_part  cf852ef  detailed      +0.188    0         +0.050     0         0    338,591
top_route_11    ftr_top   cf852ef  global route  +0.144    0         +0.050     0         n/a  376,738
top_route_11    ftr_top   cf852ef  detailed      +0.016    0         +0.017     n/a       0    376,738
top_route_11    ftr_top   cf852ef  ECO           -0.036    -0.070    +0.071     n/a       0    378,177
top_route_11    ftr_top   cf852ef  ECO 2         +0.107    0         +0.068     n/a       0    378,304
top_eco_func_1  ftr_top   dev      functional    -0.732    -1.230    +0.069     n/a       0    378,404
top_eco_func_1  ftr_top   dev      functional    +0.107    0         +0.065     n/a       0    378,409
part_route_7    ftr_part  df7f19d  detailed      +0.188    0         +0.050     0         0    338,591
top_route_12    ftr_top   df7f19d  ECO 2         +0.107    0         +0.068     n/a       0    378,304
top_eco_func_1  ftr_top   f1f727e  functional    +0.107    0         +0.065     n/a       0    378,409
part_route_8    ftr_part  5ed03c9  detailed      +0.188    0         +0.050     0         0    338,591
top_route_13    ftr_top   5ed03c9  ECO 2         +0.107    0         +0.068     n/a       0    378,304
top_eco_func_1  ftr_top   5ed03c9  functional    +0.107    0         +0.065     n/a       0    378,409
part_route_9    ftr_part  d8c8db8  placement     +0.343    0         -0.235     n/a       n/a  313,570
part_route_9    ftr_part  d8c8db8  global route  +0.136    0         +0.049     0         n/a  340,516
part_route_9    ftr_part  d8c8db8  detailed      +0.157    0         +0.065     n/a       0    340,516
part_eco_3a     ftr_part  dev      ECO           +0.158    0         +0.065     n/a       0    340,588
part_eco_3b     ftr_part  dev      ECO           -1.342    -4.048    +0.061     n/a       0    340,987
part_eco_3c     ftr_part  ea9bff5  ECO           +0.157    0         +0.063     n/a       0    n/a
top_route_14    ftr_top   e2d87d8  placement     -0.866    -24.88    -0.288     n/a       n/a  347,862
top_route_14    ftr_top   e2d87d8  global route  -0.217    -0.446    +0.051     0         n/a  379,903
top_route_14    ftr_top   e2d87d8  detailed      -0.256    -0.623    -0.028     n/a       0    379,903
top_route_14    ftr_top   e2d87d8  ECO           +0.113    0         +0.068     n/a       0    381,332
top_route_14    ftr_top   e2d87d8  ECO 2         +0.176    0         +0.068     n/a       0    381,361
part_eco_4a     ftr_part  dev      ECO           +0.172    0         +0.055     n/a       0    340,614
part_eco_4b     ftr_part  dev      ECO           n/a       n/a       n/a        n/a       n/a  n/a
part_eco_4c     ftr_part  dev      ECO           +0.172    0         +0.055     n/a       0    340,614
part_eco_4d     ftr_part  dev      ECO           n/a       n/a       n/a        4         n/a  n/a
part_eco_4e     ftr_part  dev      ECO           +0.172    0         +0.054     n/a       0    340,614
part_eco_4f     ftr_part  dev      ECO           +0.172    0         +0.054     n/a       0    340,614
part_eco_4g     ftr_part  dev      ECO           +0.170    0         +0.059     0         0    340,614
part_route_10   ftr_part  8c0153a  placement     +0.343    0         -0.235     n/a       n/a  313,570
part_route_10   ftr_part  8c0153a  global route  +0.136    0         +0.049     0         n/a  340,516
part_route_10   ftr_part  8c0153a  detailed      +0.157    0         +0.065     n/a       0    340,516
part_route_10   ftr_part  8c0153a  ECO           +0.170    0         +0.059     0         0    340,614
top_route_15    ftr_top   8c0153a  placement     -0.870    -11.59    -0.291     n/a       n/a  347,746
top_route_15    ftr_top   8c0153a  global route  -0.674    -12.80    +0.051     0         n/a  387,543
top_route_15    ftr_top   8c0153a  detailed      -0.300    -1.903    +0.027     n/a       0    387,543
top_route_15    ftr_top   8c0153a  ECO           -0.430    -3.161    +0.048     n/a       0    388,877
top_route_15    ftr_top   8c0153a  ECO 2         +0.134    0         +0.063     n/a       0    389,280
top_eco_2a      ftr_top   dev      ECO           -0.041    -0.041    -0.020     0         0    388,877
top_eco_2a      ftr_top   dev      ECO 2         +0.195    0         -0.047     0         0    390,923
top_route_16    ftr_top   dev      global route  +0.142    0         +0.038     0         n/a  380,130
top_route_16    ftr_top   dev      detailed      +0.288    0         +0.038     n/a       0    380,130
top_route_16    ftr_top   dev      ECO           -0.615    -8.134    +0.078     n/a       0    382,091
top_route_16    ftr_top   dev      ECO 2         +0.011    0         +0.078     n/a       0    382,151
top_eco_2b      ftr_top   dev      ECO           -1.238    -29.43    +0.055     0         0    382,091
top_eco_3a      ftr_top   dev      ECO           +0.232    0         +0.079     n/a       0    381,093
top_eco_3b      ftr_top   6b42d66  ECO           +0.260    0         +0.026     n/a       0    380,728
top_eco_3b      ftr_top   6b42d66  ECO 2         +0.260    0         +0.080     n/a       0    380,775
part_route_11   ftr_part  6b42d66  placement     +0.343    0         -0.235     n/a       n/a  313,570
part_route_11   ftr_part  6b42d66  global route  +0.136    0         +0.049     0         n/a  340,516
part_route_11   ftr_part  6b42d66  detailed      +0.157    0         +0.065     n/a       0    340,516
part_route_11   ftr_part  6b42d66  ECO           +0.170    0         +0.059     0         0    340,614
top_route_17    ftr_top   6b42d66  placement     -0.870    -11.59    -0.291     n/a       n/a  347,746
top_route_17    ftr_top   6b42d66  global route  +0.142    0         +0.038     0         n/a  380,130
top_route_17    ftr_top   6b42d66  detailed      +0.288    0         +0.038     n/a       0    380,130
top_route_17    ftr_top   6b42d66  ECO           +0.260    0         +0.026     n/a       0    380,728
top_route_17    ftr_top   6b42d66  ECO 2         +0.260    0         +0.080     n/a       0    380,775
part_route_12   ftr_part  989ccd3  placement     +0.662    0         -0.215     n/a       n/a  314,094
part_route_12   ftr_part  989ccd3  global route  -0.312    -0.566    -0.007     0         n/a  338,750
part_route_12   ftr_part  989ccd3  detailed      -0.089    -0.102    +0.017     n/a       0    338,750
part_route_12   ftr_part  22c18ea  ECO           -1.091    -3.145    +0.016     12        0    338,770
top_route_18    ftr_top   989ccd3  placement     -0.379    -1.443    -0.293     n/a       n/a  333,262
top_route_18    ftr_top   989ccd3  global route  +0.031    0         +0.047     0         n/a  369,083
top_route_18    ftr_top   989ccd3  detailed      +0.245    0         -0.029     n/a       0    369,083
top_route_18    ftr_top   989ccd3  ECO           +0.166    0         +0.040     n/a       0    369,947
top_route_18    ftr_top   989ccd3  ECO 2         +0.167    0         +0.042     n/a       0    370,045
part_route_13   ftr_part  80d6796  placement     +0.662    0         -0.215     n/a       n/a  314,094
part_route_13   ftr_part  80d6796  global route  -0.011    -0.013    +0.048     0         n/a  339,801
part_route_13   ftr_part  80d6796  detailed      -0.269    -0.409    -0.015     n/a       0    339,801
part_route_14   ftr_part  f225ba5  detailed      -0.269    -0.409    -0.015     n/a       0    339,801
part_route_15   ftr_part  c495a15  global route  +0.276    0         +0.032     0         n/a  339,180
part_route_15   ftr_part  c495a15  detailed      -0.130    -0.200    +0.044     n/a       0    339,180
part_eco_5a     ftr_part  304d875  ECO           -1.293    -3.325    -0.022     n/a       0    340,518
part_eco_5b     ftr_part  dev      ECO           -1.551    -2.270    +0.048     n/a       0    340,182
part_eco_5c     ftr_part  dev      ECO           -1.293    -3.325    -0.022     n/a       0    n/a
part_route_16   ftr_part  8adbbe4  detailed      -0.130    -0.200    +0.044     n/a       0    339,180
part_route_16   ftr_part  8adbbe4  ECO           -1.521    -3.607    +0.045     51        0    339,227
part_eco_6k     ftr_part  d895275  ECO           -0.831    -1.192    +0.045     51        0    339,227
part_eco_6d     ftr_part  58cfc5c  ECO           -0.167    -0.167    +0.030     82        0    339,227
part_eco_6d     ftr_part  58cfc5c  ECO 2         +0.001    0         +0.026     152       0    339,251
==============  ========  =======  ============  ========  ========  =========  ========  ===  ===============

The second partition run (part_place_2) is recorded in part_place_1, as its "after" column. The
layout pictures are in img/. The sign-off runs of part_route_2
and top_route_1 and the own checks beside them are in signoff_1.rst, those of part_route_2,
top_route_3 and top_route_4 in signoff_2.rst, and those of part_eco_2 and top_route_6 in
signoff_3.rst. From top_route_2 on, routed rows read the flow's extraction with sign-off's
capacitance scaling (part_eco_1.rst), which reads less setup slack than the earlier rows did:
part_route_2 reads -0.059 ns that way against +0.191 ns in its row. part_eco_1 was not taken;
the partition is part_route_2 with the ECO of part_eco_2. From top_route_5 on, estimates at
placement and global route scale capacitance by corner as well. top_route_5 was stopped in
detailed routing. top_route_6's second ECO round ran on the first round's database.
part_route_3 and top_route_7 are the first clean run of ``make signoff`` (clean_1.rst): the
partition was signed off, and the top was stopped in detailed routing after its global route
missed by 0.697 ns behind a chain of 33 rebuffer cells. part_route_4 and top_route_8 are the
second clean run (clean_2.rst, 180.6 minutes): the partition signed off again with the same
figures, and the top failed setup, one capacitance and three DRC spacings; its sign-off reads
-0.862 ns as its flow did. The layout pictures in img/ are of part_route_4 and top_route_8, and
ftr_top_gds.png shows top_route_8's GDS with the partitions merged. The north margin's trial on
top_route_6 (IR and EM only) is in top_margin_1.rst, the stricter antenna deck's first runs in
antenna_1.rst and the mutant survivors in mutants_1.rst. top_route_9 is a trial top on clean
run 2's floorplan and part_route_4's views (wire_rc_1.rst): placement without the timing-driven
pass's buffers, then routing with the platform's wire capacitance and, from 76c3d5c, with
capacitance fitted to the top's extraction; its ECO rounds met timing but left drivers at up
to 780 fF after a detour of the incremental global route. part_route_5 and top_route_10 are
the third clean run (clean_3.rst, 210 minutes): the partition signed off again and passed its
release run, and the top passed every check but electrical, on the trial's figures. The layout
picture ftr_top_gds.png in img/ was then of top_route_10's GDS with the partitions merged.
top_eco_1a, 1b and 1c replay the top's ECO rounds on top_route_10's routed database with the
scripts of three later commits (top_eco_1.rst); 1c's second round starts from 1b's first.
part_route_6 and top_route_11 are the fourth clean run (clean_4.rst, 180 minutes): both levels
gave SIGNOFF PASS, with every own check passing, and passed their release runs (release 1.0);
their figures equal part_route_5's and
replays 1b and 1c's. ftr_top_gds.png in img/ is now of top_route_11's GDS with the partitions
merged. RTL changes after freeze are in rtl_after_freeze.rst.

top_eco_func_1 is release 1.1's functional ECO on clean run 4's top (top_eco_func_1.rst), in
the checkout before its commit ("dev"): its second attempt, without repair of the new logic,
and its last, which sign-off passed but for the record row.

part_route_7, top_route_12 and the last top_eco_func_1 row are clean run 5 (clean_5.rst): the
levels' databases are the same files as part_route_6's and top_route_11's, and the ECO's the
same file as the development run's.

part_route_8, top_route_13 and the last top_eco_func_1 row are clean run 6 (clean_6.rst), release
1.1: the three databases are again the same files as part_route_6's, top_route_11's and the
ECO's development run, and all three signed off.

part_route_9, part_eco_3a and top_route_14 are the development runs of release 1.2's core inset
in the project's checkout (inset_1.rst). part_route_9 is placed without the routability mode;
its earlier placements with it are in that record's table. part_eco_3a is the ECO stage's bank
output buffering on part_route_9's route, before the commit that adds it ("dev"); part_eco_3b
added repair with margins to it and was dropped; part_eco_3c added buffers at the bank inputs,
failed sign-off's electrical check and was reverted. The top was built on part_route_9's views.

part_eco_4a to 4g are trials of the partition's ECO stage on part_route_9's routed database in
build folders of their own (inset_1.rst): 4b stopped in detailed routing (DRT-0352) and 4d at
the flow's overflow check; 4a, 4c, 4e and 4f routed bank 3's A_DIN[2] round the partition, and
4g, whose code is commit 8c0153a, did not. Its overflow column counts congested gcells of the
ECO's own global route. part_route_10 and top_route_15 are clean run 7 (clean_7.rst, 132
minutes, commit 8c0153a): both levels gave SIGNOFF PASS, and the own flat timing check failed
on the flat skew (1.029 ns) and on 1 ps of flat hold. part_route_10's routed database is the
same file as part_route_9's. top_eco_2a is a trial of the partition's ECO routing on
top_route_15's routed database, not committed, neither finished nor signed off.

top_route_16 is a development top in a separate clone of 541e82f with the register tree's root
moved beside its first buffer (top_tree_1.rst, commit after 541e82f), on clean run 7's
partition and placed top; its flat check passes at 0.661 ns of skew. top_eco_2b is the
partition's ECO routing tried on top_route_16's route: its first round read -1.238 ns and its
second stopped with a segmentation fault in the global router's callback during a resize; not
committed.

top_eco_3a and top_eco_3b are the top's ECO rounds with capacitance judged against each
driver's Liberty limit, on top_route_16's route in build folders of their own (top_eco_2.rst);
3b is commit 6b42d66, and sign-off's timing checks on its finished top read setup +0.2597 ns
and hold +0.0801 ns. 3a's second round stopped on a script edited during the run.

part_route_11 and top_route_17 are clean run 8 (clean_8.rst, 129 minutes, commit 6b42d66),
release 1.2: SIGNOFF PASS at both levels with every own check. part_route_11's databases are
the same files as part_route_10's, and top_route_17's final database the same file as
top_eco_3b's.

part_route_12 and top_route_18 are clean run 9 (clean_9.rst, commit 989ccd3), release 1.3's
first layout: the partition's ECO stopped in segmentation faults and was
run again by hand from 22c18ea's script, so the pair is a development run; both power goals
passed and five checks failed. part_route_13 is clean run 14 (clean_14.rst, commit 80d6796),
whose ECO stopped in the detailed router on congested guides (DRT-0352); the run is continued
as a development run with commit 341cdaa's ECO. Development runs between the two, on clean run
9's placed databases in the main build folder, tried the clock-tree and global-route changes of
commits ce0e276 to 80d6796 (clean_14.rst); they are not listed row by row.

part_route_14 is clean run 15 (clean_15.rst, commit f225ba5), which repeated part_route_13 to the
detailed route and stopped in its ECO on DRT-0352 after the antenna round. part_route_15 is
clean run 16 (clean_16.rst, commit c495a15), with the write-data registers' useful skew and the
global route's 0.4 ns margin, stopped after its detailed route by a script edited in its clone.
The development runs before it are in part_cts_grt_2.rst. part_eco_5a and part_eco_5b are the
partition's ECO stage on part_route_14's routed database, by hand in a folder of their own:
part_eco_5a with commit 304d875's unflagged guides, part_eco_5b also without the ECO's
long-wire repair (repair_design with -max_wire_length 5000, not committed). Both ECOs repaired
with wire-load models for the nets they changed (EST-0027: with only the extraction read the
resizer has no estimate, and estimating placement first stops it on EST-0104). part_eco_5b
changed 43 cells on 95 nets against 88 on 188, its global route left 20 congested gcells
against 37, and its worst path ran through net _09860_, which was not among the nets it routed
again, at 0.115 pF against 0.044 pF in the routed database: the detailed router had moved it. part_eco_5c
was part_eco_5a with every net that kept its wires set to the FIXED wire type during the ECO's
detailed route (and back to ROUTED for the antenna rounds, since the antenna check stopped on a
fixed net with ANT-0016); it gave part_eco_5a's figures to the picosecond, so the type did not
change what the detailed router did, and it was not committed. part_route_16 is clean run 18 (clean_18.rst),
whose ECO reads the global routes before its changes (eco_routes_1.rst); it equals part_route_15
up to the detailed route; its first ECO round ended at -1.521 ns, and its second stopped in a
segmentation fault of the resizer (eco_routes_1.rst). part_eco_6k and part_eco_6d are that
first round again on its routed database with two ways of routing the changed nets
(part_eco_6.rst); the overflow column there counts the ECO's congested gcells, which it reports
and does not stop on.
