=============================
Wenatchee-FTR specification
=============================

Wenatchee-FTR is the Fourier-domain wavefront reconstructor of an extreme-AO real-time
controller. Every frame it turns 4096 Shack-Hartmann slope pairs into a 64x64 phase map,
and it fills the slopes outside the pupil by boundary-method iterations (four by default).
It is built in IHP SG13G2 at 120 MHz as a top level, ``ftr_top``, that holds four copies of
one hardened partition, ``ftr_part`` (instances ``u_part0`` to ``u_part3``), and 19 SRAMs.

Ports, registers and the behaviour seen at them are specified in the interface
specification. This document describes the design as built: the algorithm and its
fixed-point constants, the memory layout, the schedule, clocking, floorplan, power grid and
test. The reference model, the RTL of both levels and the flow to a routed GDS exist.

RTL freeze is declared at the RTL of commit fd1c45b, and the outline below is fixed from it.
A later RTL change needs a reason from a report, a review or a failing test, and is listed
in the run records with that reason.

Each figure says where it comes from. The arithmetic figures come from the model's runs,
the cycle counts from the RTL and the bench's workload run, and the cell counts, utilization
and timing from the first placement run of both levels. That run had ideal clocks and
placement parasitics, so its timing figures are estimates. Figures without a run behind them
are hand calculations from the kit's data, and they are estimates too.


Algorithm
=========

Iteration
---------

The reconstructor is linear, so we do not keep a copy of the measured slopes. We keep the
filtered spectrum of the masked measured slopes (P0) instead and add the filtered spectrum
of the fill slopes to it in every later iteration. With M the pupil mask (1 inside), W the
filter and F the 2D FFT:

============  ===============================  ======================================
iteration     transform input z                spectrum fed to the inverse FFT
============  ===============================  ======================================
1             M s, written by the slope input  P1 = W F(z), stored as P0
2 to N        (1-M) G phi(n-1), edge update    Pn = P0 + W F(z)
============  ===============================  ======================================

phi(n) is the real part of the inverse FFT of Pn, and phi(N) is the output. G is the
Hudgin gradient with periodic wrap, sx(y,x) = phi(y,x+1) - phi(y,x) and
sy(y,x) = phi(y+1,x) - phi(y,x). N is CONTROL.iterations (1 to 4, reset value 4). In double
precision this P0 formulation and the textbook iteration (z = M s + (1-M) G phi) differ by
at most 4e-10 slope units on every case of the model.

Words and arithmetic
--------------------

Every data word is complex, 32 bits, with the real half in bits [15:0] and the imaginary
half in bits [31:16], each 16-bit two's complement. A slope word carries sx in the real half
and sy in the imaginary half. Rounding and saturation are defined as follows, with ``>>``
an arithmetic (floor) shift::

    sat16(v)   = min(max(v, -32768), 32767)
    ssat16(v)  = min(max(v, -32767), 32767)             filter output only
    rnd(v, n)  = (v + 2^(n-1)) >> n,  rnd(v, 0) = v
    rnds(v, n) = sign(v) * ((|v| + 2^(n-1)) >> n),  rnds(v, 0) = v

Twiddles are Q1.15 with k = 0 to 31::

    c_k = min(32767, floor(32768 cos(2 pi k / 64) + 0.5))
    s_k = min(32767, floor(32768 sin(2 pi k / 64) + 0.5))

The forward twiddle is (c_k, -s_k) and the inverse twiddle is (c_k, +s_k). Products are
exact. A forward pass applies six DIF stages (half-spans 32, 16, 8, 4, 2, 1), natural order
in and bit-reversed order out. An inverse pass applies six DIT stages (half-spans 1 to 32),
bit-reversed in and natural out. Stage s of a pass shifts by sh = SCHED[s] of its own
schedule. For every pair (i, i+h) with j = i mod h and k = j * 32 / h::

    DIF:  a' = sat16(rnd(a + b, sh))
          b' = sat16(rnd((a - b) * w_k, 15 + sh))
    DIT:  p  = b * conj-twiddle_k
          a' = sat16(rnd(a * 2^15 + p, 15 + sh))
          b' = sat16(rnd(a * 2^15 - p, 15 + sh))

The forward 2D transform is a row pass along x (SHIFT_ROW_FWD) and then a column pass along
y (SHIFT_COL_FWD). The inverse is a column pass (SHIFT_COL_INV) and then a row pass
(SHIFT_ROW_INV). The model and the RTL implement exactly these definitions, and the constants
live in ``rtl/common/ftr_pkg.sv``.

Filter
------

For every frequency k = (kx, ky), with m = -k and Z the forward spectrum, the filter forms::

    P(k) = 0                                    if kx == 32 or ky == 32
    Xs   = Z(k) + conj Z(m)                     exact, 17 bits
    D    = Z(k) - conj Z(m) = (dr, di),  Ys = (di, -dr)
    Q    = Wx * Xs + Wy * Ys                    exact complex
    P(k) = ssat16(rnds(Q, FILTER_SHIFT_FIRST))                   iteration 1, P0(k) = P(k)
    P(k) = ssat16(P0(k) + rnds(Q, FILTER_SHIFT_LATER))           later iterations

Xs is twice the transform of sx and Ys is twice the transform of sy, so Q carries a factor
of two that the scaling below accounts for. The weight entry is e = a * 32 + b with
a = min(kx, 64-kx) and b = min(ky, 64-ky). Wx is conjugated when kx > 32 and Wy when
ky > 32. An entry is 64 bits: Wx real in [15:0], Wx imaginary in [31:16], Wy real in [47:32]
and Wy imaginary in [63:48].

Because the rounding and the saturation are symmetric, P(m) = conj P(k) holds exactly, so a
partition computes one member of each (k, -k) pair and writes the conjugate to the other.
This equals the per-frequency definition only where k and -k pick the same weights in
conjugate form. On the axes they do not, because kx = 0 (or ky = 0) is its own negative and
no conjugation happens there. The interface specification therefore requires the imaginary
part of Wx to be zero where \|kx\| = 0 and that of Wy where \|ky\| = 0. Weights with the
usual symmetry (Wx(-kx, ky) = conj Wx(kx, ky), Wy(kx, -ky) = conj Wy(kx, ky)) meet it, and
the hardware does not check it.

Scaling and formats
-------------------

A weight word w stands for w / 2^WEIGHT_POINT, and a phase word p stands for
p * 2^-PHASE_POINT in slope units (the measured slope LSB times the subaperture pitch). A
forward pass scales the unnormalized DFT by 2^-(sum of its shifts), the inverse passes give
the unnormalized inverse DFT (4096 times the normalized one) scaled by their own shifts, and
the filter adds the factor of two from Xs and Ys. So the phase word's binary point follows
from the constants::

    PHASE_POINT = 13 + WEIGHT_POINT - FILTER_SHIFT_FIRST
                  - sum(SHIFT_ROW_FWD) - sum(SHIFT_COL_FWD)
                  - sum(SHIFT_COL_INV) - sum(SHIFT_ROW_INV)

The fill slopes are stored at a quarter of the measured slopes' scale, and the later
iterations restore the factor with FILTER_SHIFT_LATER = FILTER_SHIFT_FIRST - 2. The edge
update multiplies the phase differences by 2^EDGE_SHIFT to reach that scale, so the
constants must satisfy::

    PHASE_POINT + EDGE_SHIFT = -2

With the constants below the forward passes shift by 12 in all and the inverse passes by 2,
so PHASE_POINT = WEIGHT_POINT - 16. EDGE_SHIFT = 3 then needs WEIGHT_POINT = 11, and
PHASE_POINT is -5.

=============  ==========================  ==============  ============================
quantity       word                        LSB             range
=============  ==========================  ==============  ============================
slope          16 bits a component         1 slope unit    -32,768 to 32,767
fill slope     16 bits a component         4 slope units   four times the slopes' range
weight         16 bits, 11 fraction bits   2^-11           -16 to +15.9995
phase          16 bits                     32 slope units  -1,048,576 to 1,048,544
P and P0       16 bits a component         see below
=============  ==========================  ==============  ============================

P and P0 hold 2^-15 of the DFT of the phase in slope units. The largest weight of the
project's inverse Hudgin set is 20,844 (10.18), the imaginary part of Wx at \|kx\| = 1,
\|ky\| = 0.

The quarter scale is needed because the fill slopes grow with the iterations. With a pupil
of columns 0 to 59 and a uniform tilt c inside, the model's fill slopes of iterations 2, 3
and 4 are -0.935c, -1.809c and -2.627c. Stored in the measured slopes' units, any tilt above
0.38 of full scale would clip before the forward transform, and no later shift can repair
that. At a quarter scale the worst of them is stored at 0.66 of full scale.

Constants
---------

The constants were set by the model's overflow analysis at three extremes: full-scale random
slopes (the peak workload), a single full-scale low-order mode, and a full-scale pupil tilt
for the fill slopes. Schedules are listed from stage 0 to stage 5. The hardware is agnostic
to WEIGHT_POINT and PHASE_POINT, which only say what the words mean.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - constant
     - value
     - reason
   * - SHIFT_ROW_FWD
     - 2, 1, 1, 1, 1, 1
     - A full-scale complex difference rotated by 45 degrees reaches 92,680 in one
       component, so stage 0 halves twice. Every row output then stays within 23,170.
   * - SHIFT_COL_FWD
     - 1, 1, 1, 0, 1, 1
     - One halving less keeps a bit of the quarter-scale fill slopes. Stage 3 is the
       earliest stage that can skip it, since stages 0 to 2 then saturate by one LSB on
       full-scale constant sums.
   * - SHIFT_COL_INV
     - 0, 0, 0, 0, 1, 0
     - One halving, at half-span 16, where the +1 and -1 components of the lowest mode meet.
   * - SHIFT_ROW_INV
     - 0, 0, 0, 0, 1, 0
     - As for the column pass.
   * - FILTER_SHIFT_FIRST
     - 15
     - The smallest shift at which the full-scale lowest mode fits (P = 20,893). At 14 it
       saturates.
   * - FILTER_SHIFT_LATER
     - 13
     - FILTER_SHIFT_FIRST - 2.
   * - EDGE_SHIFT
     - 3
     - PHASE_POINT + EDGE_SHIFT = -2.
   * - WEIGHT_POINT
     - 11
     - Follows from EDGE_SHIFT and the shifts above.
   * - PHASE_POINT
     - -5
     - Follows from the others. At -4 a full-scale diagonal pupil tilt overflowed.

The skipped halving in the forward column pass gives a forward gain of 2^-12 instead of
2^-13. It lowered the four-iteration error on random slopes inside the pupil from 58 to 45
LSB (measured while the phase point was -4). For the inverse passes, halving at stage 5 of
the column pass saturated 141 times in the model's runs, and halving at stage 0 of both
passes is safe but noisier (a worst RMS error of 1,273 slope units against 790).

Peaks and saturation
--------------------

The model ran 61 frames of four iterations: full-scale random slopes (three seeds, with and
without the pupil), eight low-order modes at three phases each (with and without the pupil),
strip tilts along +x, -x and +y, and pupil tilts (c, 0), (0, -c), (c, c) and (c, -c). No
rounding point saturated in any of them. The peaks over all 61 runs are below, against a
limit of 32,767.

================  ==========  ======================================
rounding point    peak        case that sets it
================  ==========  ======================================
forward row       23,170
forward column    30,720      the DC term of a strip tilt
filter            20,893      the full-scale lowest mode (kx = 1)
inverse column    20,994
inverse row       23,778
edge update       29,096
================  ==========  ======================================

The full-scale diagonal pupil tilt has the least headroom. At N = 4 it uses 73% of the phase
word and 89% of the fill-slope word. The generator's overload case (full-scale square-wave
slopes with random-sign full-scale weights) is beyond these extremes on purpose. It drives
every saturation point except those of the forward row pass, saturates the forward column
pass four times, and is the only case with 17-bit phase differences. The model's tests use
it to exercise the saturation logic, and no bench run uses it yet.

Error bound
-----------

The model compares the bit-exact frame with a double-precision textbook iteration with the
same weights, mask and number of iterations. Inside the pupil the error (phase LSB) is at most:

===  ==========  ==========  ==================  ===================
N    RMS bound   peak bound  largest RMS found   largest peak found
===  ==========  ==========  ==================  ===================
1    10          55          7.4                 43.4
2    25          140         18.7                109.7
3    45          200         34.3                158.9
4    65          250         49.5                197.8
===  ==========  ==========  ==================  ===================

The bounds are the largest errors that model/error_sweep.py found, with at least a quarter
added and rounded (runs/error_sweep_1.txt, generated by it). That run compared 318,367 frames
after each of their four iterations: pupil tilts (sx, sy) over the whole slope range in steps
of 256 LSB, and in steps of 64 LSB for sx from 0 to 16,384 and sy from -12,288 to 12,288, ten
low modes at five amplitudes and eight phases, random slopes at four amplitudes, and the named
extremes of the overflow analysis, each with set A and set B. It is a search, not a proof: an
input of another kind within the extremes, or a tilt between the grid's points, may do worse.
Pupil tilts of a few thousand LSB with a positive sx are the worst inputs: the tilt (4000,
2000) at N = 4 gives 46.3 LSB RMS and 157.8 LSB peak, 5% of its phase, while the same tilt with
sx reversed gives 18.7 LSB RMS. The relative RMS error is 0.3 to 0.6% for full-scale smooth
inputs, and 1.5%, 2.6% and 3.8 to 4.4% at N = 1, 2 and 4 for full-scale random slopes. Set A is
the project's inverse Hudgin filter with a circular pupil about 60 points across. Set B is
Wiener-regularized, with an annular pupil whose central obstruction is 20 points across. The
table below gives the model's runs of the generated test cases, which hold no moderate pupil
tilt.

=========  ===  ==========================================  =========  =========  ==========
case       N    input                                       peak LSB   RMS LSB    relative
=========  ===  ==========================================  =========  =========  ==========
workload   2    random full-scale slopes, set A             48.2       13.3       2.6%
frame      4    random slopes, set A                        74.7       20.2       3.8%
lowmode    4    mode (1, 1) at phase pi/4                   92.5       22.8       0.33%
tilt       4    full-scale tilt in columns 0 to 59          43.3       19.1       0.47%
ramp       4    tilt (c, c) across both wraps               118.3      34.1       0.36%
update_a   4    set A                                       73.2       19.8       4.1%
update_b   4    set B, other slopes                         52.8       10.3       8.3%
short      1    random slopes                               27.6       7.3        1.5%
=========  ===  ==========================================  =========  =========  ==========

update_b has the largest relative error because its phase is about a quarter of the
workload's (124 against 512 LSB RMS) while the absolute error stays near the floor described
below. In the tilt case the final slope inside the pupil is 0.2262c, where the textbook
iteration gives 0.2275c.

Limits of the arithmetic
------------------------

- P and P0 hold 2^-15 of the DFT, which the full-scale kx = 1 mode forces (P = 20,893). That
  sets an error that does not shrink with the input amplitude: about 7 LSB RMS at N = 1, and
  at N = 4 from about 11 LSB RMS (set B) and 20 to 34 LSB (set A's test cases) up to the
  bound of the table above for moderate pupil tilts, so small slopes see errors of several
  percent. Each extra bit of P and P0 would halve that error.
- Twiddle 0 is 32767/32768, and with the half-up rounding the forward bins near ky = 0 carry a
  bias of up to +5 LSB.
- Inputs beyond the extremes, such as the overload case, saturate. They are not gradient
  fields.

Slope load and edge update
--------------------------

The slope input writes z(y,x) = M(y,x) ? s(y,x) : 0 for both components. Before iterations
2 to N the edge update reads phi, the real part of the stored word after the previous inverse
row pass, and forms 17-bit differences::

    dx = phi(y, (x+1) mod 64) - phi(y, x)
    dy = phi((y+1) mod 64, x) - phi(y, x)
    z(y,x) = 0                                              if M(y,x) == 1
    z(y,x) = (sat16(dx << EDGE_SHIFT), sat16(dy << EDGE_SHIFT))  otherwise

The output phase(y,x) is the real part of the stored word after the last iteration's inverse
row pass.


Data layout and memories
========================

Partitioning
------------

In row layout partition p holds rows 16p to 16p+15. In column layout it holds 16 frequency
columns chosen so that kx and -kx are in the same partition, so the filter never needs
another partition's data:

=========  ====================================
partition  columns kx in column layout
=========  ====================================
0          0 to 7, 32, 57 to 63
1          8 to 15, 49 to 56
2          16 to 23, 41 to 48
3          24 to 31, 33 to 40
=========  ====================================

Banks on stored positions
-------------------------

The transforms run in place, so after a forward pass along x the word at stored position q
holds kx = bitrev6(q), and likewise along y. Each partition has four 512x32 SRAMs, and each
SRAM is a bank addressed by (class, member), with bank index b = 2 * class + member. Both are
defined on the stored position of a word, never on its frequency:

- class = y0 xor q0, where in row layout q is the stored x position and y the global row,
  and in column layout y is the stored y position and q the column's stored x position.
- member = the XOR of all six position bits along the current transform direction, which is
  parity(q) in row layout and parity(y) in column layout.

The two inputs of a butterfly differ in exactly one position bit, so they are always in
different members. For example, the first DIF stage pairs x = 0 and x = 32. A member taken
as x0 alone would put both in one bank, whereas the parity of all bits puts them in members
0 and 1. A corner turn moves a word from (y, q) in row layout to (y, q) in column layout, so
its class is kept and only the member rule changes.

Butterflies run in stage-major order (every line finishes stage s before any line starts
stage s+1). The datapath has a fixed read-to-write latency L of 8 cycles, and butterflies are
issued in blocks of L that alternate between the two classes, so the writes of one block go
to the class that is not being read. The stage whose span is 1 pairs points of opposite
class and alternates between the two diagonal bank pairs instead, at the cost of one
L-cycle bubble. A corner turn alternates the read class every cycle. Its latency of 5 cycles
is odd, so every word lands in the class that is not being read in its landing cycle. The
SRAM wrapper asserts in every simulation that no SRAM sees a read and a write in one cycle.

Edge-update order
-----------------

The edge update runs in row layout with positions in natural order, so the member of point
(y, x) is parity(x). Points are visited one a cycle in the order n = 0 to 1023 with::

    y_local = n >> 6,  i = (n >> 1) & 31,  j = n & 1,  x = 2i + (j xor parity(i))

The member is parity(x) = j, so it alternates every cycle. In cycle c the partition reads
phi(y,x) and phi(y+1,x), which share a member and differ in class. The new z(y,x) is written
9 cycles later, when the reads are in the other member, so reads and writes never meet in a
bank. For local row 15 the second read comes from the boundary row (local row 16, row 0 of
the next partition), which the BOUNDARY pass has written into the free region.
The neighbour phi(y, x+1) arrives at most three cycles after phi(y, x) (for example x = 3 in
cycle 2 and x = 4 in cycle 5, since parity(1) = parity(2) = 1). phi(y, 0) comes first in each
row, and the top keeps it in a register for x = 63, because the in-place update overwrites
it before the wrap needs it. Raster order would keep the member for two cycles out of four
and would cost about 400 stall cycles an iteration.

In the top each partition has its own edge lane. A lane finds the x neighbour by its tag
among the points from three cycles before to three cycles after, and fetches the mask word
for the point. Assertions fire if a neighbour or a mask word comes late. The lanes run on a
gated clock that is open from the BOUNDARY pass to the end of the EDGE pass.

Memory map per bank
-------------------

A partition holds 1024 data words, 256 in each bank. P0 needs one word for each of the
partition's 512 (k, -k) pairs, 128 in each bank. A corner turn cannot land in the words it is
still reading, so every bank keeps a 128-word free region beside its data.

============  ==========  ===============================================
region        words       addresses
============  ==========  ===============================================
data          256         window words base to base+255, modulo 384
free          128         window words base+256 to base+383, modulo 384
P0            128         384 to 511, fixed
============  ==========  ===============================================

Data and free form a 384-word sliding window of three 128-word segments. A word's window
index is placed at physical address {(segment + index[8:7]) mod 3, index[6:0]}. LOAD sets the
segment to 0. Each corner turn writes with segment + 2, which puts the first half of the new
layout (index bit 7 = 0) in the free segment and the second half in the first segment of the
old data, and moves the segment by 2 modulo 3 when it ends (the base moves by +256 modulo
384). A turn sends every word with index bit 7 = 0 in its first 288 cycles, so it only
overwrites words it has already sent. Starting from base 0, the bases are 0, 256 and 128, and
then 0 again. An iteration has two turns, so the base advances by 128 an iteration.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - layout
     - bank (class, member)
     - index
   * - row
     - (r[0] xor q[0], parity(q)), with r the local row (16 for the boundary row) and q the
       stored x position
     - {r[4:0], q[5:2]}. The boundary row is at 256 + q[5:2], in the free segment.
   * - column
     - (c[0] xor y[0], parity(y)), with y the stored y position
     - {y[3], c[3:0], y[5:4], y[2]}
   * - P0
     - the bank of the computed word with the member bit flipped
     - 384 + {column pair[2:0], ky[4:1]}

In column layout the local column c = {i1, i0, i2, neg} holds kx = 8p + i (neg = 0) or
-(8p + i) (neg = 1). In partition 0 the column with i = 0 and neg = 1 holds kx = 32. The
column's stored position is q = bitrev6(kx). P0 is read with the word in later iterations
and written with it in iteration 1.

Departure from whole-grid ping-pong
-----------------------------------

The requirements describe the SRAMs as ping-ponged between stages. We keep an alternation
between SRAM groups (the two classes, block by block) but not a whole-grid ping-pong. A
whole-grid ping-pong fills all 2048 words of a partition's four SRAMs with two copies of its
quarter grid and leaves no room for P0, and without P0 or a copy of the measured slopes the
boundary method cannot be built. The in-place scheme needs 256 + 128 + 128 words a bank,
which fits the 512-word macro exactly.


Schedule and cycle budget
=========================

Passes
------

The sequencer runs one pass at a time in all four partitions, which work in lockstep, and
waits for every partition's ``seq_done`` before the next pass. A frame is LOAD, then for each
iteration BOUNDARY and EDGE (iterations 2 to N only), ROW_FWD, TURN_FWD, COL_FWD, FILTER,
COL_INV, TURN_INV and ROW_INV, and finally READ. READ runs in one partition at a time, and
partition p + 1's READ starts only after partition p's seq_done, so each of the three
hand-overs leaves phase_valid low for 8 cycles. A partition does one butterfly a cycle, and a
corner turn moves two words a cycle out of and into every partition, apart from the single
words described under Corner turn. The partition registers seq_start and its pass code at its
pins, so a pass starts one cycle after seq_start.

The table gives each pass from seq_start to seq_done in the RTL as built. With one multiplier
the iteration with edge update was measured by the bench's workload run (ITER_CYCLES), and
iteration 1 by its short run (N = 1, ITER_CYCLES and WORKLOAD_CYCLES 14,584). Iterations are
joined by one sequencer cycle, which WORKLOAD_CYCLES counts, so it reads
14,584 + (N - 1) x 15,665: 14,584, 30,249, 45,914 and 61,579 for N = 1 to 4, and the bench's
runs of N = 1, 2 and 4 read the first, second and last of these. The top is built with one
multiplier. The two-multiplier figures come from the same bench with every partition at
MULTIPLIERS = 2 (`make multipliers`), whose runs read ITER_CYCLES 15,285 and 14,205 cycles for
iteration 1, so WORKLOAD_CYCLES is 14,205 + (N - 1) x 15,286 (60,063 for N = 4). Its FILTER row
is the pass count added up.

=================================================  ==============  ==============
pass                                               1 multiplier    2 multipliers
=================================================  ==============  ==============
BOUNDARY (iterations 2 to N)                       40              40
EDGE (iterations 2 to N)                           1,036           1,036
ROW_FWD                                            3,091           3,091
TURN_FWD                                           584             584
COL_FWD                                            3,091           3,091
FILTER                                             1,039           660
COL_INV                                            3,091           3,091
TURN_INV                                           584             584
ROW_INV                                            3,091           3,091
sequencer hand-overs                               17              17
iteration 2 to N                                   15,664          15,285
iteration 1 (no edge update)                       14,584          14,205
cycle joining two iterations                       1               1
=================================================  ==============  ==============

An FFT pass issues 16 lines x 6 stages x 32 butterflies = 3,072 butterflies, adds one L-cycle
bubble at the span-1 stage, and drains the 8-cycle pipeline. The edge update streams 1024
points at one a cycle with its 9-cycle read-to-write delay. READ takes 1024 cycles, plus the
stalls of seq_hold and about 5 cycles of latency, and LOAD is paced by the slope stream.

The limit is 17,000 cycles an iteration. One multiplier leaves 1,336 cycles (7.9%) and two
would leave 1,715 (10.1%). The second multiplier saves 379 cycles an iteration, not the
1,000 that the requirements estimate, because the filter is limited by the banks. The sizing
rule keeps one (see Sizing).

Corner turn
-----------

A turn takes 584 cycles, not the 520 of two words every cycle. In column layout partitions 1
and 3 hold 7 columns of one parity and 9 of the other, so one of their column pairs has two
columns of equal parity. Every cycle a source sends two words to one destination, and the two
must come from two different banks and land in two different banks. Counting the words by
class and member shows that no pairing covers all of them, so the words of that column pair
travel alone. In the forward turn these are 32 words from every source to partition 1 and 32
to partition 3, and the inverse turn sends them back. The turn therefore runs 576 slots in
groups of 36. The single words use slots 32 to 35 of each group, while the sources that send nothing
in those slots keep xo_valid low. The exchange latency and the start add 8 cycles. The read
class still alternates every cycle, and the destination rotates every two cycles.

Filter schedule
---------------

With one multiplier the filter runs 256 quads (+-kx, +-ky) of 4 cycles, with one weight
request a quad. Results are written 10 cycles after their reads, into the class that is not
being read. Quads with ky = 0, and partition 0's column pair of kx = 0 and kx = 32, compute
one pair each and write the Nyquist zeros in free slots.

With two multipliers it runs 128 double quads of 5 cycles. The two quads of a double quad have
opposite (parity(ky), parity(-ky)), and each class gets two read cycles, one P0 cycle and two
write cycles, with class 1 two cycles behind class 0. The ky = 31 quads pair with the column
pair's ky = 0 quad, and weight requests are 2 and 3 cycles apart.

Frame at 1 kHz
--------------

A 1 kHz frame is 120,000 cycles. The centroider sends 4096 slope words at 40 MHz, one every
three cycles, so the slope burst takes 12,288 cycles, and the LOAD pass writes the words into
the partitions as they arrive. The end of LOAD before iteration 1 and the start of READ after
the last iteration add 19 cycles to the iterations: in the bench's runs the first phase word
came 19 cycles more than WORKLOAD_CYCLES after the last slope word (61,598 with N = 4). The
phase readout sends 4096 words at one a cycle while phase_ready is high, except that
phase_valid is low for 8 cycles before words 1024, 2048 and 3072, where the readout passes to
the next partition: the sequencer runs READ in one partition at a time and starts the next
partition's READ after this one's seq_done. A readout with phase_ready high therefore takes
4,120 cycles.

=================================================  ==============  ==============
frame part, four iterations                        1 multiplier    2 multipliers
=================================================  ==============  ==============
slope burst                                        12,288          12,288
iteration 1                                        14,584          14,205
iterations 2 to 4, each with its joining cycle     46,995          45,858
end of LOAD and start of READ                      19              19
phase readout (phase_ready high)                   4,120           4,120
busy in all                                        78,006          76,490
left in the frame                                  41,994          43,510
open to weight and mask accesses, at least         46,114          47,630
=================================================  ==============  ==============

Four iterations take 61,579 cycles after the burst (WORKLOAD_CYCLES), within the
requirements' 68,000 with 6,421 to spare, and the first phase word follows at 61,598. Weight and
mask accesses are refused from the first slope word to the end of the last iteration, so the
readout and the rest of the frame are open to them, at least 46,114 cycles (384 us) with one
multiplier. A full reload is 2,048 weight writes and 256 mask writes. With
two-flop synchronizers in both directions, one four-phase access takes about 10 reg_clk
cycles (0.4 us), so a reload takes about 0.92 ms (estimate) and cannot fit between two
frames. The host therefore sets CONTROL.hold before a reload and clears it afterwards, and
one or two frames are not taken.

The peak workload for power, IR and EM is a frame of random full-scale slopes with two
iterations. The bench's workload run measured 30,249 cycles from the start of iteration 1 to
the end of iteration 2 (WORKLOAD_CYCLES), within the limit of 50,000.

Exchange and weight latency
---------------------------

A corner-turn word takes 5 cycles from the source SRAM read to the destination write. The
crossbar register in the top means that no path runs combinationally from one partition to
another, and the crossbar asserts that every destination has at most one source a cycle.

=====  ===========================================
cycle  step
=====  ===========================================
e0     source SRAM read (address at the macro)
e1     SRAM output captured in the wrapper
e2     partition output register (xo)
e3     crossbar register in the top
e4     destination partition input register (xi)
e5     destination SRAM write
=====  ===========================================

A filter weight takes 4 cycles from the top's SRAM read to the multiplier operand: read (e0),
capture (e1), top bus register (e2), partition input register (e3) and operand (e4). Each
weight SRAM serves two partitions, which request in the same cycle, so the top serves the
partition with part_id[0] = 1 one cycle later. A partition requests at most once in any two
cycles, and one entry serves the pairs (kx, ky) and (kx, -ky).


Top units
=========

====================  ==========================================================================
unit                  contents
====================  ==========================================================================
ftr_top               the four partitions, the reset synchronizers and the partitions' extra
                      reset stage
ftr_slope_in          framing by slope_last and masking of the slopes
ftr_xbar              crossbar, the partitions' xi registers and the one-source assertion
ftr_edge              four edge lanes (ftr_edge_lane), mask fetch and their gated clock
ftr_seq               sequencer, ITER_CYCLES and WORKLOAD_CYCLES
ftr_weight_store      the two 512x64 weight SRAMs, weight delivery and their MBIST engines
ftr_mask_store        the 256x16 mask SRAM, shared by the slope input, the edge update and the
                      register port, and its MBIST engine
ftr_reg_port          register port front end on reg_clk
ftr_reg_core          decode, refusals and the weight staging register on clk
ftr_tap               TAP controller and data registers
ftr_mbist_ctrl        MBIST sequencing and the clock gate of the top's engines
ftr_phase_out         16-word phase FIFO, enough for the 5 words that follow seq_hold
====================  ==========================================================================


Frame control
=============

A frame runs IDLE, LOAD, iterations 1 to N and READOUT, and returns to IDLE. The sequencer
samples CONTROL.iterations when the first slope word of a frame is accepted. slope_ready is
high only in IDLE, LOAD and SKIP (the rest of an overrun burst, below), and not while the core
is in reset, while CONTROL.hold is 1 in IDLE or SKIP, or while an MBIST run is pending or
running. The rules below settle the cases found by
the second review of the plan. The interface specification gives the outcome at the ports
for each of them.

Framing by slope_last
   slope_last marks the frame boundary. A frame is good only if slope_last comes with its
   word 4095. An earlier slope_last discards the words so far, and the next word is point 0.
   The partitions' LOAD passes are then completed with zero words, which takes about 1,030
   cycles with slope_ready low. A word 4095 without slope_last (an overrun) ends the frame as
   dropped at that word: the partitions' LOAD passes complete in the 9 cycles that follow,
   with slope_ready low. The slope input then skips (SKIP): every further word is accepted
   and dropped up to and including the next one with slope_last. SKIP is not a frame. Its
   slope_ready follows the rules of IDLE, so CONTROL.hold, a pending MBIST run and a register
   request hold the skipped words at the sender, an MBIST run may start, and weight and mask
   accesses are performed. Both kinds of drop set STATUS.dropped once, and the slope_last
   that ends SKIP does not set it again. A core reset in mid-burst
   or in SKIP therefore costs the interrupted frame and the next partial one, and the input
   is aligned again at the next slope_last. The interface specification says how release 1.0
   differed.

Refused accesses
   A weight or mask access (read or write) during a frame, or while MBIST is pending or
   running, is acknowledged at once, performs nothing, returns 0 and sets STATUS.refused.
   The port never withholds ack, so a stalled slope burst cannot hang it, and register
   reads and status stay available. The core decides the refusal two cycles after the
   request arrives. While a request is being served in IDLE the first slope word is held
   off, so a frame cannot start between that decision and the SRAM access.

Hold
   While CONTROL.hold is 1 no new frame starts. A frame already started runs to the end.
   The host sets hold, waits until STATUS.busy is 0, reloads weights and mask, and clears
   hold, so every frame uses one complete set.

Register port reset
   reg_rst_n resets only the port's request flop, ack and read data (reg_rdata, which
   is qualified by reg_ack, so nothing changes at the ports). The staging, address and
   write-type registers have no reset and hold their value until the synchronized request
   has dropped in the core. The reset is released through two reg_clk edges (80 ns), longer
   than the request needs to fall in the core (three clk cycles, 25 ns), so those registers
   cannot change while the core may still take them. A write interrupted by reg_rst_n is
   therefore performed with its original data or not at all.

MBIST only when idle
   An MBIST start waits until no frame is in progress, and from the request on no new frame
   starts. STATUS.mbist_running covers the pending and the running time. The run sets
   CONTROL.hold when it begins, because March C- leaves every weight and the mask at zero,
   and it wins over a host write to CONTROL in the same cycle. The host clears hold after
   reloading. A second MBIST_START while a run is pending or running is ignored.


Clocks, resets and modes
========================

========  =======  =========================================  ========================
clock     port     period                                     domain
========  =======  =========================================  ========================
clk       clk      8.333 ns (func, mbist), 40 ns (shift)      core, all partition logic
reg_clk   reg_clk  40 ns                                      register port front end
tap_tck   tap_tck  100 ns                                     TAP and its data registers
========  =======  =========================================  ========================

reg_clk and tap_tck are asynchronous to clk. Single control bits cross through two-flop
synchronizers (``ftr_sync``), and the multi-bit values are held stable by their handshake
while the synchronized control that qualifies them is up.

=================  ===========================  ==============================================
crossing           synchronized control         held stable
=================  ===========================  ==============================================
reg_clk to clk     core_req                     hold_we, hold_addr, hold_wdata
clk to reg_clk     core_ack                     core_rdata
tap_tck to clk     mbist_req                    mbist_inject
clk to tap_tck     mbist_ack                    {done, fail[18:0]}, through a 20-bit ftr_sync
=================  ===========================  ==============================================

done passes one more stage than the fail bits, so they have settled when done is seen. The
constraints bound every crossing to one functional core period (set_max_delay 8.333 with
-ignore_clock_latency) and do not check hold on it. In shift mode the tester drives clk and
reg_clk from one 25 MHz clock, so the two are timed together there, hold included, because
scan chains cross between them. Setup uncertainty is 250 ps and hold uncertainty 50 ps on
every clock, with 5% OCV (derates of 0.95 and 1.05 on cells and nets), and setup and hold
must be met at every corner. Only the scan inputs are selected in shift, so hold from one of
the two clocks into the other's D pins is not checked there. The chains' own crossings, which
pass a lockup latch into a scan input, are.

The modes are ``func`` (scan_en and test_mode low), ``shift`` (scan_en and test_mode high,
resets held inactive, clk and reg_clk at 25 MHz, tap_tck at 10 MHz) and ``mbist`` (as func,
with the SRAMs on their BIST ports).

Clock gates
-----------

Registers that hold their value on most cycles sit behind clock gates (``ftr_clock_gate``),
one for each load condition. A gate's enable is the register group's load condition, or a
condition that covers every load whose value is used. Wherever the group has a reset,
synchronous or asynchronous, the reset of the group's clock domain also opens the gate, so that
the group is clocked while reset is asserted. scan_en opens every gate. The groups are the
following.

=========  ===================================================================================
level      gated register groups
=========  ===================================================================================
ftr_part   datapath (open while a pass uses it), MBIST engines (open during a run), each bank's
           read data (after a read) and write data (before a write), the load word (with
           xi_valid), the edge-update point line (while it holds a point), and behind the
           datapath gate the P0 line (while a stage may hold a P0 word), the filter weights,
           the pending filter operands and the filter results (on their loads)
ftr_top    edge lanes (BOUNDARY to EDGE), MBIST engines, the weight store's address, data,
           output and bus registers, the mask store's address and data, each destination's
           exchange data, the phase FIFO with its capture and output registers, the slope
           pipeline and framing counters, the register port's staging, read data, frame count
           and hold registers, the sequencer's results and the upper bits of its cycle
           counters, and the MBIST inject mask
=========  ===================================================================================

A partition has 16 gates and the top 34. No gate's enable is formed from slope_valid or
phase_ready, the two inputs with the least time at the hand-off. The exchange outputs xo_data0
and xo_data1 still load every cycle, so that the partition's outputs stay as they were in every
cycle.

Resets
------

rst_n, reg_rst_n and tap_trst_n are each asserted asynchronously and released through a
synchronizer in their own clock domain. The partitions get a synchronous reset from one more
register stage after the top's clk synchronizer. In test_mode the raw reset ports bypass the
synchronizers, and the shift mode holds them inactive. No port accepts a transfer while the
logic behind it is in reset.

==================  ==========================================================================
reset alone         effect
==================  ==========================================================================
rst_n               Resets the whole core, the partitions and the MBIST engines. A frame in
                    progress is aborted without phase output, and MBIST results, STATUS,
                    CONTROL and the counters return to their reset values. slope_ready and
                    phase_valid are low from assertion until the partitions are out of reset.
                    A register request made meanwhile waits and is served afterwards. The top
                    logic resumes on the third clk edge after release and the partitions on
                    the fourth. SRAM contents are kept.
reg_rst_n           Resets the register port's request flop, ack and read data only. reg_ack
                    stays low and no request is accepted until two reg_clk edges after release.
                    The core, the registers and the SRAMs are untouched.
tap_trst_n          Puts the TAP in Test-Logic-Reset with IDCODE selected. The controller stays
                    there through the first two rising tap_tck edges after release, whatever
                    tap_tms is. MBIST results are kept, and a run in progress continues.
==================  ==========================================================================

The functional flops that drive the SRAM pins have no reset, so a core reset during a
register write cannot corrupt a stored word. The MBIST engines' control flops on the BIST
pins keep their asynchronous reset. Outside a run they are already low, so their reset can
only cut a run short, and the SRAM then holds test patterns anyway.


Test
====

Scan
----

Both levels have full scan with clock gating (``ftr_clock_gate`` on ``sg13g2_slgcp_1``).
The gates' test enable is scan_en, so every gate is open while the chains shift and works
normally in capture. Flops are replaced by scan flops at the floorplan, before the grid, and
the chains are stitched by the project's own script after a first global placement. Lockup
latches are placed where a chain changes clock or edge, and no chain ends on the first stage
of a synchronizer. The TAP controller and its data registers are not scanned, so the tester
keeps control of the TAP while the core shifts.

A partition has two chains and the top has eight. Top chain k enters chain k mod 2 of
partition k div 2 straight from scan_in[k], as the RTL connects it, and then runs through a
segment of top flops to scan_out[k]. The segment ends on a flop with a reset and known data
after it, so scan_out is known in functional operation. In the first placement run the
partition's chains hold 980 and 979 flops, the top's segments 377 to 381 flops each, with 4
lockup latches, and 97 TAP flops stay out of the chains. That run still had the segments in
front of the partition chains (runs/rtl_after_freeze.rst).

MBIST
-----

Each of the 19 SRAMs has its own March C- engine (``ftr_mbist``) on the macro's BIST port.
March C- runs w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and r0, 10 operations a word.
It detects stuck-at, transition, address-decoder and coupling faults, which is why we take it
from the comparison of March algorithms in "Design and Application of an SoC Based on the 51
IP Core", section 4.5.2. All engines run at 120 MHz from one start, and a 512-word SRAM takes
5,120 accesses. An engine raises the macro's BIST enable one idle cycle before its first
access and drops it one idle cycle after its last, as the macro requires, and raises done one
idle cycle after that. The read compare is registered in two steps. An inject bit makes its
engine write one word inverted, so that SRAM must report a failure. The engines run on gated
clocks that are off outside a run.

A run requested while the block is idle keeps slope_ready low for exactly 5,129 cycles
(42.7 us), provided the host clears CONTROL.hold before the run ends. Three of them pass
before the partitions' engines leave their idle state, which is one cycle after the top's
engines, because the partition registers bist_start at its pin. The 5,120 accesses follow,
then four cycles of drain and compare until done rises, and two more until the controller has
seen done and slope_ready rises again.

============  ===================================  =====================
SRAM index    macro                                place
============  ===================================  =====================
4p + b        RM_IHPSG13_1P_512x32_c2_bm_bist      partition p, bank b
16            RM_IHPSG13_1P_512x64_c2_bm_bist      weight SRAM A
17            RM_IHPSG13_1P_512x64_c2_bm_bist      weight SRAM B
18            RM_IHPSG13_1P_256x16_c2_bm_bist      pupil mask
============  ===================================  =====================

b = 2 * class + member. Weight SRAM A holds entries 0 to 511 (\|kx\| 0 to 15, partitions
0 and 1) and B holds 512 to 1023 (partitions 2 and 3), each at address e mod 512.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, the 16-state controller and
the public instructions BYPASS and IDCODE, as laid out in "Research on Memory Built-In
Self-Test and Core Function Test", sections 2.1.2 and 2.1.3. As in the scheme of that thesis's
abstract, MBIST is configured and started through a user instruction and its result is
shifted out serially through a second one. The instruction codes, register lengths and
capture values are in the interface specification. TDI and TMS are sampled on the rising edge
of tap_tck, and TDO changes on the falling edge.


Sizing
======

MULTIPLIERS is 1 unless the partition with two multipliers stays under 20,000 cells at
synthesis. The project's sizing check counts standard cells without macros and without the
buffers that ABC inserts (the floorplan removes them again). In the first placement run the
partition had 17,733 cells with one multiplier and 29,647 with two, so the rule keeps
MULTIPLIERS = 1 and the check passes. The locked ceilings are twice the plan's estimates,
because synthesis settings alone move the count by half, so they do not enforce the 20,000
limit.

================  ==========  ===========  ==========  ===============  =========
level             estimate    synthesized  placed      cell area        ceiling
================  ==========  ===========  ==========  ===============  =========
ftr_part          15,000      17,733       20,059      285,196 um2      30,000
ftr_top           14,000      12,785       15,876      308,163 um2      28,000
whole design      74,000                   96,112
================  ==========  ===========  ==========  ===============  =========

Synthesized counts leave out ABC's buffers (1,842 in the partition, 1,411 in the top).
Placed counts are from the first placement run and include scan, repair buffers and tie
cells, but no clock tree or hold repair yet. The whole design counts four partitions and the
top, and it is about 30% above the estimate of 74,000. Tie cells are shared by up to 8
neighbouring pins (265 ties drive 2,115 pins in the partition).

The placement itself is timing- and routability-driven global placement, repair_design and
detailed placement, then a second repair_design and detailed placement, and check_placement.

=================================  ==============  ==============
first placement run, slow corner   ftr_part        ftr_top
=================================  ==============  ==============
utilization                        50.5%           56.1% (T)
setup WNS (estimate)               +0.311 ns       -0.510 ns
setup TNS (estimate)               0               -1.571 ns
hold WNS at fast (estimate)        -0.22 ns        -0.29 ns
=================================  ==============  ==============

Timing is after detailed placement with ideal clocks, 5% OCV and 250 ps uncertainty, and
hold was not repaired. Every failing setup path of the top runs from a weight SRAM's read
output into its MBIST compare. The RTL fix registers the raw SRAM output before the compare,
and the placement has not been repeated with it.


Floorplan
=========

Outline
-------

The die is a 4:1 strip between the centroider (north) and the DM command block (south), and
its height is a whole number of 3.78 um rows. The outline was fixed at RTL freeze from the
placed cell area, at 52% utilization in the partitions. Utilization is the cell area over the
core less the macros' part of it. At RTL freeze the core was the partition's whole area, and
since release 1.2 it is inset from it (Core inset below).

The macros set a floor. A partition must be at least 843 um wide for two 512x32 macros
(416.64 um each) side by side with their keep-outs, and T at least 804 um for a 512x64 macro
(784.48 um). With the west margin and four channels, the die is at least 4,351 um wide, which
at 4:1 is 288 rows.

The partition is kept at that floor, 843.36 um (1,757 sites) wide, so that the banks leave no
unused area between them. Its placed cells take 313,773 um2 (placement of the frozen RTL with
the final flow, run part_route_2), and the area outside its four banks is 318,880 um2 smaller
than its outline. At 289 rows (1,092.42 um) the cells fill 52.1% of the rest, the whole number
of rows nearest to 52%. With the 15-row north margin the die is 304 rows:

==========================  ==========================
die height                  1,149.12 um (304 rows)
die width                   4,596.48 um (9,576 sites)
die area                    5.282 mm2
==========================  ==========================

Regions
-------

From west to east the strip holds the west margin, P0, P1, T, P2 and P3, with a channel
between neighbours and no east margin. P0 and P1 are mirrored (MY).

==========================  ==============  ==============================================
region                      size            contents
==========================  ==============  ==============================================
west margin                 30.24 um        register port and TAP buffers, the TDO flop
P0, P1, P2, P3              843.36 um       one partition each, 289 rows (1,092.4 um) from
                                            the south edge, cells in its 287 inner rows
T                           1,052.64 um     top logic, two weight SRAMs, mask SRAM
channels                    35.04 um        P0/P1, P1/T, T/P2, P2/P3, top repeaters only
north margin                15 rows         supply pins and collectors (56.7 um)
==========================  ==============  ==============================================

Inside a partition two banks sit along the north edge (R0) and two along the south edge (MX),
found by master name. Rows are cut under the banks and their halos (8.64 um at the sides
and three rows above and below). The datapath and address units fill the band between them,
about 687 um high. The partition's pins are on Metal3, in pattern groups on its west edge in its own
frame, with the clock pin at mid-height. P2 and P3 are placed unmirrored, so their west edge
faces T. P0 and P1 are mirrored, so their west edge lands on the east and faces T as well.
Putting the pins on one edge of the partition's own frame is the only way that one hardened
block faces T from both sides.

T holds the two weight SRAMs along its north (R0) and south (MX) edges with their pins facing
into T, and the mask SRAM in its middle, beside the edge update. The TDO flop is fixed in the
west margin, in the row beside its pin.

Core inset
----------

Every shape of a level lies inside its outline, so that the DM command block to the south and
any neighbour at either end of the strip can abut it. The outline stays as fixed at RTL freeze,
and the cells' rows are inset from it. The inset follows from what reaches past a row's edge.
The cells' figures were measured on the kit's cell and SRAM layouts by flow/cell_extents.py,
the rail and the via stack are our grid's, from the kit's rules:

==================================  =====================================  ==============
shape                               reach past the row's edge              edge it faces
==================================  =====================================  ==============
pSD and NWell of a cell             0.30 um beyond its sides               west, east
NWell of a cell                     0.39 um beyond its VDD edge            south, north
pSD of a cell                       0.18 um beyond its VSS edge            south, north
Activ and Cont of a cell            0.15 and 0.08 um beyond either edge    south, north
Metal1 rail (0.44 um)               0.22 um                                south, north
rail to TopMetal1 via stack         0.63 um                                south, north
==================================  =====================================  ==============

The via stack sets the inset at the south and north edges. Its TopVia1 cut (0.42 um) takes a
TopMetal1 enclosure of 0.42 um on each side, so the stack is 1.26 um tall, centred on the edge
row's rail. The rows keep the outline's 3.78 um grid, which keeps the track pattern of both
levels, so the inset there is one row. At the sides it is one site (0.48 um), the first site
above 0.30 um.

In a partition the rows then cover 842.40 um by 1,084.86 um, 287 rows from 3.78 um to
1,088.64 um, and the core is set to them. The banks stay flush with the outline. The south and
north rows that the inset takes lie under the banks anyway, and most of the loss is the two
side columns beside the logic band, so the free area outside the banks falls from
602,424 um2 to 601,666 um2 and the utilization of the partition's cells rises by about 0.07
points. pdngen counts a strap's offset from the core, so the offsets are reduced by the inset
and every strap and supply pin stays where release 1.1 had it. It ends each TopMetal1 strap at
its last via (3.56 um above the south edge for VSS, 13.5 um for VDD), and only the north ends
are carried on to the edge, where they are the supply pins.

The top keeps its core's north edge under the margin and gives up its south row, so its rows
run from 3.78 um to 1,092.42 um, 0.48 um in from the west and east edges. Its core keeps the
full height below the margin, since the global placer wants every macro inside the core's
height and the partitions are that tall. The partitions and the weight SRAM on the south edge
stay flush with the outline, and the north margin, its taps and collectors are as in release
1.1.

Shapes of the macros and of the margin still touch the outline without crossing it: the SRAMs'
NWell on their sides and their non-pin edge, their Metal3 pins on their sides and their Metal4
supply pins on the non-pin edge, the Metal5 straps of a partition's bank grid at its west and
east edges, and the margin's TopMetal1 collectors at both ends of the strip. A neighbour must
keep from each edge the kit's spacing rule of each layer less our own distance from that edge,
which for these layers is the full rule. The integration notes give the distances of the
released layout.

Pins
----

The weight SRAMs take 784 um of T's 935 um edges and block Metal1 to Metal4 for 191 um. The
slope pins, rst_n and clk therefore sit on the north edge over the P1/T channel, with clk on
Metal4 in the middle of the channel, and the phase pins on the south edge over the T/P2
channel. A 35 um channel has about 73 tracks on each of Metal2 and Metal4, against 37 pins to
the north and 19 to the south. The register port, TAP, scan and test_mode pins are on the west
edge, and their wires run on Metal5 over P0 and P1 with repeaters in the channels. Pins use
Metal3 and Metal5 on the west edge and Metal2 and Metal4 on the north and south edges.

Routing layers
--------------

Partitions route signals on Metal2 to Metal4 and use Metal5 and TopMetal1 only for their
grid. Metal5 straps sit over the banks only, so every partition leaves Metal5 free over its
logic band for the top's buses. The top routes on Metal1 to TopMetal1, and TopMetal2 is the
chip's. The busiest corridor is over P1, which carries P0's exchange, weight, sequencer, MBIST
and scan wires (about 230), the register port and TAP (90), and the clock trunk. We plan for
440 wires there. The 687 um band has about 1,630 Metal5 tracks at 0.42 um, and about 1,200
remain after the TopMetal1 via stacks (estimate). The top's first routing (run top_route_1)
ended with no router marker.


Clock tree
==========

The clock tree has not been built yet. The first placement run used ideal clocks, and the
structure below is the plan for it.

The clk pin is on the north edge over the P1/T channel. A trunk runs down that channel to a
root at mid-height, and from there Metal5 trunks at double width and spacing run to each
partition's clock pin and to the top's register groups. The trunk to P0 crosses P1 without
a buffer, because the top has no cells over a partition, so it is driven from the P1/T
channel and rebuffered in the P0/P1 channel. The partitions build their own trees.

The targets at slow_1p08V_125C are a mean insertion delay of 5.1 ns at every core register,
partitions included, and a skew of at most 0.8 ns at every corner. We plan 1.0 ns from the pin
to the root, 1.6 ns from the root to each partition's clock pin, balanced over the four
branches, and 2.5 ns inside a partition. The partition's port registers sit within 300 ps
of its mean arrival, so its port budgets hold at the top.

Useful skew at the SRAMs
------------------------

The SRAM's clock-to-output is about 6.45 ns at the slow corner, which leaves 1.9 ns of the
8.333 ns period for the output register. After the 250 ps uncertainty, 5% OCV, the scan
multiplexer and the setup, only about 0.8 ns remain. The SRAMs' address and data inputs also
need up to 0.85 ns of hold at the slow corner. We therefore clock every SRAM about 0.6 ns
before its output and input registers, held within 0.3 ns of that value. The read path then
keeps about 1.4 ns, and the same offset adds 0.6 ns to the hold margin at the SRAM inputs.
The skew target counts registers only, so the SRAM offset does not count against it. The
project's flat clock script measures insertion delay and skew across both levels.


Port budgets
============

Top
---

Port budgets count from the mean clock arrival at the port registers.

============================  =====================  ===============================
ports                         delay outside          reason
============================  =====================  ===============================
slope_*                       3.3 ns in and out      adjacent centroider
phase_*                       3.75 ns in and out     DM block inputs sit deep
reg_*                         20 ns in and out       register port at 25 MHz
tap_tms, tap_tdi, tap_tdo     50 ns                  TAP at 10 MHz
scan_in, scan_out             20% of the period
============================  =====================  ===============================

tap_tdo launches on the falling edge of tap_tck, so its 50 ns counts from that falling edge
(set_output_delay -clock_fall). Against the next rising edge the TDO path would have no
time left after the route to the west edge. In shift mode the slope and phase ports carry no
frames and take 20% of the 40 ns period like the other core ports. scan_en and test_mode are
constant in each mode (case analysis). The raw resets are asserted asynchronously and reach
only their own synchronizers, so each is bounded like a crossing, to 8.333 ns from a zero
input delay, and its removal is not checked.

Partition
---------

Every connection between a partition and the top is one register-to-register cycle, with a
register at the pin on both sides. Every ftr_part output comes from a flop with only buffers
to its pin, and the partition registers seq_start, seq_pass, seq_first, its LOAD input
(xi_valid, xi_data0), bist_start and bist_inject at the pins. Of the 8.08 ns left after
uncertainty, the top's side needs about 2.5 ns: about 0.7 ns for up to 2 mm of repeated Metal5,
0.41 ns of crossbar select, 0.37 ns of setup and 1.0 ns of clock offset between the levels.
The partition's side needs about 0.6 ns for clock-to-output and the pin buffer. The spare
cycle is split evenly between the two.

===========================================  ==================  =================
partition ports                              delay outside, max  delay outside, min
===========================================  ==================  =================
inputs (seq_*, xi_*, wt_data, bist_start,     5.0 ns              0.0 ns
bist_inject)
outputs (seq_done, xo_*, wt_req, wt_addr,     5.0 ns              0.0 ns
bist_done, bist_fail)
rst_n                                         4.0 ns              0.0 ns
scan_in, scan_out                             20% of the period   0.0 ns
===========================================  ==================  =================

Every input and output therefore has 3.08 ns inside the partition. rst_n reaches every
register, so it gets 4.08 ns inside for its buffer tree. part_id is tied to a different
constant at each instance, so case analysis cannot describe it. It is bounded to one period
from a zero input delay without a hold check. The project's flat timing run checks the sum
across both levels. Its first run (runs/signoff_1.rst) failed on the clock: the top had been
balanced against the placed partition's views, and the partitions' registers were clocked
1.4 ns before the top's.


Power grid, IR and EM
=====================

Supply pins and collectors
--------------------------

Five VDD and five VSS pins sit on TopMetal1 on the north edge, one pair at each tap
x = (i + 0.5) W / 5, where the chip's TopMetal2 rails drop their vias. The VDD pin lies west of
the tap (28 um wide, 14 um deep) and the VSS pin east of it (140 um wide, 12 um deep). The
15-row north margin holds both collectors on TopMetal1, whose DC limit is 7.5 times that of
Metal5: the VDD collector 14 to 31 um below the edge, which the VDD pins join, and the VSS
collector 33 to 46 um below it, which the VSS straps join. Where one net has to pass the other's
collector it goes down to Metal5 in north-south shapes, each with a TopVia1 array at both ends.
Each VSS pin reaches the VSS collector through 10 to 15 fingers of Metal5, at most 8.5 um wide,
under the VDD collector. Each VDD strap ends 48 um below the edge, drops to Metal5, crosses
under the VSS collector and rises into the VDD collector. Its crossing is up to 20 um wide where
the straps beside it allow, and only 2 um wider than the strap under a VSS pin, where the
fingers need the room. Every Metal5 shape is longer north to south than it is wide, so the grid
solver's model of a shape (a stripe along its long axis) follows its current, and no shape is
wider than the 30 um at which the kit wants slits. Every shape of the margin is on the kit's
5 nm grid. The margin is drawn by flow/ftr_top/margin.tcl.

The first sign-off of the top (five 12 um pairs and one 54.7 um Metal5 collector) failed DRC
for the missing slit and dropped 1.018% on VSS. The next grid (ten 28 um pairs and a slit Metal5
VSS collector bridged every 100 um) passed DRC and IR, but its bridges carried 296% of the
Metal5 EM share, because the whole VSS current crossed the slit through them. The current grid
came from a trial on that layout (runs/top_margin_1.rst).

TopMetal1 straps run north to south, with via stacks down to the Metal1 rails. The top's
straps run in pairs over T, the channels and the west margin, at a pitch of one eighteenth of
a partition and its channel (48.80 um), which puts a pair near the middle of every channel
(pdngen's offset places the pairs 3 um west of it).
Each partition's straps are its own, 6 um wide at a 50 um pitch, and its 17 VDD and 17 VSS supply pins are at their north ends only, so
its own IR run includes the drop along them. Metal5 straps are used only across the banks'
Metal4 supply pins, since Metal5 runs parallel to the rails. The flow's grid check passes on
VDD and VSS at both levels.

EM limits
---------

The derated limit for 20 years at 110 C is half the LEF DC limit, and every power wire and
via must stay under 70% of it at the peak workload, which is 35% of DCCURRENTDENSITY.

===========================  ===================  ===============
layer                        LEF DC limit         35%
===========================  ===================  ===============
Metal1                       1 mA/um              0.35 mA/um
Metal2 to Metal5             2 mA/um              0.70 mA/um
Via1 to Via4                 0.4 mA a cut         0.14 mA a cut
TopVia1                      1.4 mA a cut         0.49 mA a cut
TopMetal1                    15 mA/um             5.25 mA/um
===========================  ===================  ===============

Each tap carries about 30 mA at the peak workload (151 mA a net for the 181 mW that the top's
sign-off read at 1.2 V in top_route_6, over five taps). Carrying all of it, Metal5 must be at
least 30 / 0.70 = 43 um wide, a TopVia1 array needs at least 30 / 0.49 = 62 cuts, and TopMetal1
at least 30 / 5.25 = 5.8 um. Each VSS pin has 91 to 118 um of Metal5 fingers and 1,020 to
1,440 cuts under it, and the pins are 28 and 140 um of TopMetal1. The current does not spread
evenly: the VDD crossings nearest a tap carry the most, up to about 6 mA in the first trial of
this grid, since the partitions' own grids join all their straps (runs/top_margin_1.rst). A
partition strap carries about 2.1 mA on average against the 31 mA that 6 um of TopMetal1
allows.

IR share
--------

The static drop limit is 2% per rail at 1.25 times the peak workload's power. Static drop
scales with current, so that is 1.6% (19.2 mV at 1.2 V) at the workload's own power. We share
it as 1.0% (12 mV) in the top, from the supply pins to every instance pin including the
partitions' pins, and 0.6% (7.2 mV) in a partition, from its pins to its cells.

The collectors take a large part of the top's share. Half a tap's current (15 mA) flows
each way and falls to zero half a tap pitch (460 um) away, so the drop is
15 mA x 460 um / 2 x (sheet resistance / height). For the built collectors that gives
(estimates):

============================  ==========  ============  ===========
collector                     height      sheet         drop
============================  ==========  ============  ===========
VDD, TopMetal1                17 um       0.021 ohm/sq  4.3 mV
VSS, TopMetal1                13 um       0.021 ohm/sq  5.6 mV
============================  ==========  ============  ===========

Both estimates take the whole current as drawn along the collector. The trial of this grid on
top_route_6 read 0.54% (6.4 mV) on VDD and 0.24% (2.9 mV) on VSS in all, since much of the VSS
current reaches the wide VSS pins' fingers over short paths (runs/top_margin_1.rst). In a
partition, keeping the straps under about 5 mV of the 7.2 mV needs about 80 um of TopMetal1 a
net across its width, and the built grid has 17 straps of 6 um (102 um) a net.

References
==========

The MBIST and TAP design follows two master's theses, cited by title and section.

- "Research on Memory Built-In Self-Test and Core Function Test"
  (存储器内建自测试及内核功能测试研究), master's thesis in microelectronics and solid-state
  electronics, Southeast University. Abstract (JTAG configures the MBIST and shifts its result
  out). Chapter 2, "The JTAG interface and the test of the ARM core" (JTAG接口及ARM核的测试),
  section 2.1.2, "The TAP controller" (TAP控制器), and section 2.1.3, "Instruction register,
  public instructions and data registers" (指令寄存器、公共指令以及数据寄存器).
- "Design and Application of an SoC Based on the 51 IP Core" (基于51IP核SoC的设计与应用),
  master's thesis in circuits and systems, Shandong University. Chapter 4, "Implementation
  of design for testability" (可测性设计的实现), section 4.4, "Test strategy of the GVC chip"
  (GVC芯片的测试策略), and section 4.5, "Memory built-in self-test" (存储器内建自测试),
  with 4.5.1, "RAM faults" (RAM故障介绍), and 4.5.2, "Introduction and choice of algorithms"
  (算法介绍与选择), whose table of common March algorithms gives March C- at 10n.
