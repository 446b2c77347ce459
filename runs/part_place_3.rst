Partition, placement in the first CI dry run
============================================

The first dry run of the CI script on a clean clone of commit c6c19bb (six threads) passed the
model tests, both benches and the early sign-off of both levels, but the partition's floorplan
check failed::

   utilization 52.4%
   FAIL: utilization 52.4% is over 52%
   check_floorplan ftr_part: 1 failures

Timing was met (setup WNS +0.289 ns at the slow corner after placement, 20,390 cells).

Cause
-----

The timing fixes of commits 781a8b8 and c6c19bb added cell area (the kept carry trees of the
datapath adders, about 6%, and the MBIST output registers), and the first outline of 290 rows
was sized from an estimate of 17 um2 a placed cell. The partition now places 296,000 um2 of
cells on 564,800 um2 of free core.

Fix
---

Commit 5b92f8d grows the die to 298 rows (1,126.4 um by 4,505.8 um). The partitions keep their
width of 850.08 um and get 283 rows, which gives about 50%, and T grows to 935 um. The outline is
still provisional: it is fixed from the placed cell area at 52% at RTL freeze.
