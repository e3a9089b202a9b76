Albizia-DEMOD specification
===========================

``demod_slice`` demodulates bursts of quaternary 2RC CPM symbols at modulation
index 1/4 without a carrier phase reference, and decodes the outer rate-1/2
convolutional code by iterating between a 16-state soft-in soft-out (SISO)
demodulator and a four-state SISO decoder through an interleaver. Bursts arrive
from the channelizer on a 32-bit valid/ready stream, one symbol a beat, and the
decoded bits leave on a 32-bit valid/ready stream to the frame assembler. An
AHB-Lite slave on the fabric clock holds the waveform table, the iteration count
and the status. The block is one flat hardened macro in sky130hd with eight kit
SRAMs, and the chip carries four copies.

The ports, registers, resets and the outcome of every request that can meet
another are given in the interface description. This document gives the
arithmetic that the reference model and the RTL share bit for bit, the schedules,
the memory maps, the floorplan and the clocking.

Parameters
----------

=========================== ======================================================
Item                        Value
=========================== ======================================================
Core clock                  ``clk_core``, 12.5 ns (80 MHz)
Fabric clock                ``clk_fabric``, 20 ns (50 MHz), asynchronous
Scan shift                  both clocks at 40 ns (25 MHz)
Timing modes                ``func`` and ``shift``
Burst length N              16 to 1,024 symbols
Information bits K          N - 2
Iterations                  1 to 8, 4 after reset
State lanes ``LANES``       4 (2 also builds)
Trellis step                16 / ``LANES`` cycles
Demodulator window          48 steps
Decoder window              64 steps
Latency budget              44,000 core cycles for N = 1,024 and four iterations
Size                        about 49,000 cells from synthesis (48,793), and about
                            66,100 placed without spares, taps, fill and decap
Spare cells                 566 of function and 65 tie cells in 65 clusters
=========================== ======================================================

The first plan put the block at about 38,000 cells. Synthesis of the full RTL
at four lanes gave 50,093 cells (runs 12, 16 and 17), of which 7,093 were
registers, and that figure replaced the estimate; two lanes (35,178 cells) miss
the latency budget. Release 1.2's RTL, whose correlator lanes hold their
waveform entries in registers of their own, gives 48,909 cells, of which 7,217
are registers (run 20). The layout of run 20 holds 65,816 cells without taps,
fill and decap (run 17: 69,929). Release 1.3's RTL, with ``DROPS`` saturating,
synthesizes to 49,058 cells, its ECO on run 20's layout holds 65,851 (run 21),
and release 1.4's layout of that RTL 66,483 (run 22). Release 1.8's layout of
that RTL with the patches of ``eco/series``, which synthesizes to 48,793
cells, holds 66,120 besides its 631 spare cells (run 34), and release 1.9's
layout of the same netlist, with a new clock trunk, 65,715 (run 35).

Number formats
--------------

All quantities are two's complement integers. ``floor(x / 2^k)`` is an arithmetic
shift right by k. ``sat_n(x)`` clamps x to the n-bit signed range
[-2^(n-1), 2^(n-1) - 1]. ``sat127(x)`` clamps to [-127, 127]. ``wrap_n(x)`` is x
modulo 2^n, kept as an n-bit pattern.

Modulo metrics are compared as follows. For two n-bit metric patterns x and y,
x is at least y when ``wrap_n(x - y)`` is below 2^(n-1). This is exact while all
metrics that are compared lie within 2^(n-1) of each other, which the spread
bounds below guarantee.

Transmitter
-----------

The reference model builds its test bursts with this transmitter, and the
receiver is defined against it.

Outer code
~~~~~~~~~~

K information bits u(0) to u(K-1) are followed by two zero tail bits, so that
the encoder runs N = K + 2 steps and ends in state 0. The encoder state before
step i is (u(i-1), u(i-2)), zero at the start. Step i emits two coded bits:

- v(2i) = u(i) xor u(i-1) xor u(i-2) (generator 7 octal),
- v(2i+1) = u(i) xor u(i-2) (generator 5 octal).

The 2N coded bits v(0) to v(2N-1) are in natural order, the decoder's order.

Interleaver
~~~~~~~~~~~

The interleaver is a pruned row-column block interleaver of 32 columns.

- R = ceil(2N / 32) rows, F = 2N - 32 (R - 1) entries in the last row (2 to 32).
- Natural position j lies in row j div 32 and column j mod 32.
- The columns are read in the order c(m) = bitrev5(m) for m = 0 to 31, where
  bitrev5 reverses the five bits of m.
- Column c holds R entries when c < F, else R - 1.
- The interleaved sequence lists, for m = 0 to 31, the positions 32 r + c(m) for
  r = 0 to rows(c(m)) - 1.

``ilv(t)`` is the natural position of interleaved position t, for t = 0 to
2N - 1. A counter pair (m, r) steps through it forwards or backwards, and skips
at most one position in each column (row R - 1 of a column at or beyond F).

The interleaved bits x(t) = v(ilv(t)) are mapped two to a symbol:
symbol n carries x(2n) as its high bit and x(2n+1) as its low bit.

Symbol mapping
~~~~~~~~~~~~~~

A symbol index a from 0 to 3 stands for the level 2a - 3 (-3, -1, +1, +3). The
bits map to the index in Gray order:

========== ========== =========== =======
high bit   low bit    index a     level
========== ========== =========== =======
0          0          0           -3
0          1          1           -1
1          1          2           +1
1          0          3           +3
========== ========== =========== =======

Modulation and channel
~~~~~~~~~~~~~~~~~~~~~~

The phase is phi(t) = 2 pi h sum over n of level(n) q(t - nT), h = 1/4, with the
2RC phase pulse q(t) = t / (4T) - sin(pi t / T) / (4 pi) for 0 <= t <= 2T, 0 before
and 1/2 after. The two symbols before the burst are taken as index 0, and the
phase before them as zero. Two samples are taken in each symbol, at t = nT + T/4 and nT + 3T/4. The
model's channel applies amplitude 64, a carrier phase offset, a frequency error
and complex white Gaussian noise, and rounds and clamps each component to 8 bits.

Beat n of the input stream carries symbol n as ``smp_data`` = {Q1, I1, Q0, I0},
with I0 in bits 7:0: sample 0 is (I0, Q0) at nT + T/4 and sample 1 is (I1, Q1) at
nT + 3T/4.

Waveform table
--------------

The table holds 16 waveforms w(a, b), one for each pair of the current symbol a
and the previous symbol b, at entry 4a + b. Each entry is one 32-bit word packed
like a sample beat, {wQ1, wI1, wQ0, wI0}. The reset values are the nominal
2RC waveforms at h = 1/4, rounded from 127 exp(j psi) with
psi = 2 pi h ((2a-3) q(tau) + (2b-3) q(tau + T)) at tau = T/4 and 3T/4:

===== === === ====== ====== ====== ====== ================
Entry a   b   wI0    wQ0    wI1    wQ1    Reset value
===== === === ====== ====== ====== ====== ================
0     0   0   -25    -125   -125   -25    ``0xE78383E7``
1     0   1   104    -73    22     -125   ``0x8316B768``
2     0   2   108    66     125    20     ``0x147D426C``
3     0   3   -17    126    -17    126    ``0x7EEF7EEF``
4     1   0   -22    -125   -104   -73    ``0xB79883EA``
5     1   1   106    -71    71     -106   ``0x9647B96A``
6     1   2   107    68     107    68     ``0x446B446B``
7     1   3   -20    125    -66    108    ``0x6CBE7DEC``
8     2   0   -20    -125   -66    -108   ``0x94BE83EC``
9     2   1   107    -68    107    -68    ``0xBC6BBC6B``
10    2   2   106    71     71     106    ``0x6A47476A``
11    2   3   -22    125    -104   73     ``0x49987DEA``
12    3   0   -17    -126   -17    -126   ``0x82EF82EF``
13    3   1   108    -66    125    -20    ``0xEC7DBE6C``
14    3   2   104    73     22     125    ``0x7D164968``
15    3   3   -25    125    -125   25     ``0x19837DE7``
===== === === ====== ====== ====== ====== ================

Correlator
----------

For symbol n and waveform (a, b), with r the two received samples:

- zr(n, a, b) = floor((I0 wI0 + Q0 wQ0 + I1 wI1 + Q1 wQ1) / 512)
- zi(n, a, b) = floor((Q0 wI0 - I0 wQ0 + Q1 wI1 - I1 wQ1) / 512)

The sums lie within [-65,536, 65,536], so zr and zi lie within [-128, 128] and are
held as 9-bit signed values with no saturation. The correlator works one step
ahead of the lanes and writes the 16 correlations of the next symbol into one
half of a ping-pong register file while the lanes read the other half. It also
fetches the two a-priori LLRs of that symbol.

Trellis
-------

The state after symbol n is s = (a(n), a(n-1)), the pair of the last two symbol
indices, numbered 4a + b. State (a, b) has the four predecessors (b, x) and the
four successors (y, a), x and y from 0 to 3. Every branch into (a, b) uses the
correlation with waveform (a, b). Time point n lies before symbol n, so symbol n
takes the trellis from time point n to n + 1, and a burst has time points 0 to N.

Each survivor carries a phase reference p = (pr, pi), a leaky sum of its past
correlations. Between time points n and n + 1 the carrier phase of the path
advances by (2x - 3) pi / 4, where x = a(n-2) is the second index of the
predecessor (b, x) = (a(n-1), a(n-2)). The correlation of symbol n carries the
phase that symbols up to n - 2 have accumulated, one symbol more than that of
symbol n - 1. The reference of the predecessor is therefore rotated by that
odd multiple of pi/4 and scaled by the leak factor before it is used or updated.

Rotated reference
~~~~~~~~~~~~~~~~~

For a reference (pr, pi) of predecessor (b, x), let s = pr + pi and d = pr - pi,
and S = floor(17 s / 32), D = floor(17 d / 32). The rotated and scaled reference
(qr, qi) is:

==== ================ ========== ==========
x    rotation         qr         qi
==== ================ ========== ==========
0    -3 pi / 4        -D         -S
1    -pi / 4          S          -D
2    +pi / 4          D          S
3    +3 pi / 4        -S         D
==== ================ ========== ==========

The scale 17/32 is the leak factor 0.751 divided by the square root of 2. qr and
qi lie within [-272, 272] and are held as 10-bit signed values, and
abs(qr) + abs(qi) is at most 273.

Branch metric
~~~~~~~~~~~~~

The branch from predecessor P = (b, x) into state (a, b) at symbol n has

    g(n, a, P) = floor((zr(n, a, b) qr(P) + zi(n, a, b) qi(P)) / 64) + ap(n, a)

where (qr, qi) is the rotated reference of P at time point n, and ap(n, a) is the
a-priori metric of symbol index a:

    ap(n, a) = hi(a) La(2n) + lo(a) La(2n+1)

hi(a) and lo(a) are the Gray bits of a, and La(t) is the a-priori LLR of
interleaved bit t, read from the LLR banks (the decoder's extrinsic output of the
previous iteration, and 0 in the first iteration). LLRs are log(P(1) / P(0)) in
units of 1/8 nat, held as 8-bit values within [-127, 127]. The channel part lies
within [-546, 546], since each correlation component is at most 128 and
abs(qr) + abs(qi) at most 273, and ap lies within [-254, 254].

The rotated reference of a state depends only on its own reference and its own
second index, so the lanes compute S and D when they write a state and keep them
in the state registers. Stage 1 then only selects S or D, and the signs of the
table become sign flips of the Booth-coded correlation. The correlation term
needs no saturation, so the lanes hand the products over in carry-save form and
resolve them in the next stage's add. The floor of the sum over 64 equals the
upper bits of one full-width add in which the metric and the a-priori term enter
six places up.

max* and its correction
~~~~~~~~~~~~~~~~~~~~~~~

The correction table is T = {5, 3, 2, 1, 1, 0, 0, 0}, indexed by min(d div 4, 7)
for a non-negative difference d. It approximates 8 ln(1 + exp(-d / 8)).

- max*2(x, y) = max(x, y) + T(abs(x - y)).
- max*4(c0, c1, c2, c3) = m + T(m - m2), where m is the largest candidate and m2 the
  largest of the other three. Ties take the lowest index as the winner, which
  only matters for the survivor's reference.

Forward recursion
~~~~~~~~~~~~~~~~~

Forward metrics A are 14-bit modulo values. At time point 0, A(0, s) = 0 and the
reference p(0, s) = (0, 0) for every state. For symbol n and state (a, b), with
candidates c(x) = wrap14(A(n, (b, x)) + g(n, a, (b, x))):

- A(n+1, (a, b)) = wrap14(max*4(c(0), c(1), c(2), c(3))), compared modulo 2^14;
- x* is the winning index;
- pr(n+1, (a, b)) = sat9(qr((b, x*)) + zr(n, a, b)), and pi likewise with qi and zi.

The correction of a step is only needed when the state is used as a predecessor,
so the lanes may carry it as an addend into the next step's add.

Backward recursion
~~~~~~~~~~~~~~~~~~

Backward metrics B are 14-bit modulo values. For symbol n and state P = (b, x)
at time point n, the successors are (a, b) for a = 0 to 3, and the branch metrics
use the forward reference of P at time point n, read from the window ring:

- e(a) = wrap14(B(n+1, (a, b)) + g(n, a, P));
- B(n, P) = wrap14(max*4(e(0), e(1), e(2), e(3))).

The backward recursion shares the lanes' branch-metric arithmetic with the
forward recursion.

Metric width
~~~~~~~~~~~~

Any state reaches any other in two steps, so after two steps every metric lies
within two branch-metric ranges and two corrections of the largest. The branch
metric spans 2 x 546 + 2 x 254 = 1,600, and the correction adds at most 5, so the
spread of the 16 forward or backward metrics is at most 2 x 1,605 = 3,210. The
candidates of one compare lie within 3,210 + 1,600 = 4,810 of each other, and
the LLR unit's terms below within 3,210 + 800. The modulo compare needs a spread
below 2^(n-1), so 13 bits (4,096) are too few for the candidates and n = 14
(8,192) leaves a margin of 1.7. An 8-bit metric would wrap after a spread of 128,
which a single strong branch exceeds. The reference model asserts these bounds
at every step of its cases and reports the largest spread seen.

LLR unit
~~~~~~~~

The LLR unit runs beside the backward recursion. For symbol n, every branch from
P = (b, x) into (a, b) has the relative branch sum

    t(P, a) = sext14(wrap14(A(n, P) - A(n, (0,0)))) + sext14(wrap14(e(a) - B(n+1, (0,0))))

where e(a) is the backward candidate above and sext14 reads a 14-bit pattern as
signed. Both terms lie within the 14-bit range, so t fits 16 bits. The symbol
metric of index a is M(a) = the maximum of t(P, a) over the 16 predecessors
(max-log, no correction). The a-posteriori bit LLRs and the extrinsic output are:

- Lhi = max(M(2), M(3)) - max(M(0), M(1)), and Le(2n) = sat127(Lhi - La(2n));
- Llo = max(M(1), M(2)) - max(M(0), M(3)), and Le(2n+1) = sat127(Llo - La(2n+1)).

Le replaces La in place in the LLR banks, at the natural positions ilv(2n) and
ilv(2n+1).

Windows and the metric banks
----------------------------

Each iteration runs the demodulator over the burst in windows of 48 symbols.
Window w covers symbols 48w to min(48w + 47, N - 1), so a burst has
W = ceil(N / 48) windows, at most 22. For each window the lanes run the forward
recursion over the window, then the backward recursion over the same window,
and then turn around to the next window.

- The forward pass of window w starts from A(48w) and the reference p(48w) in the
  state registers, and writes A(n) and p(n) for the window's time points into the
  ring. At time point 0 the start values are written to the ring first.
- The backward pass of window w starts from the boundary metric B(48w + 48): zero
  for every state in the first iteration and for the last window, else the value
  that the previous iteration's backward pass stored.
- At the end of the backward pass of window w (w > 0), B(48w) is stored as the
  boundary metric of window w - 1 for the next iteration.
- The forward pass of window w + 1 restarts from time point 48w + 48, which the
  backward pass has overwritten in the state registers, so its metrics and
  references are read back from the ring at the turnaround.

Metric bank map
~~~~~~~~~~~~~~~

State (a, b) belongs to bank (a + b) mod 4, at index a within the bank. Every
cycle of both schedules touches each bank at most once.

=============== ============================================================
Words           Use
=============== ============================================================
0 to 195        Demodulator ring: time point n in slot n mod 49, word
                4 (n mod 49) + a. Bits 31:18 A, bits 17:9 pr, bits 8:0 pi.
196 to 239      Demodulator boundary metrics: boundary of window w (its
                B(48w + 48)) at words 196 + 2w and 197 + 2w. Word 196 + 2w
                holds index 0 in bits 15:0 and index 1 in bits 31:16, word
                197 + 2w indices 2 and 3. Each 16-bit field holds the 14-bit
                metric sign-extended.
240 to 255      Decoder boundary metrics (see Decoder).
=============== ============================================================

The ring holds 49 time points, a window and its start point, so a window's
forward pass never overwrites its own start point.

Step schedules
~~~~~~~~~~~~~~

State (a, b) runs on lane (a + b) mod ``LANES``. A lane is a two-stage pipeline
inside the recursion loop: stage 1 selects the predecessors' (or successors')
metrics and references from the state registers and forms the branch metrics in
carry-save form, and stage 2 adds, compares, selects, updates the reference, and
writes the state registers. A state whose stage 1 runs in cycle c is written at
the end of cycle c + 1 and can be read by stage 1 in cycle c + 2. The max*
correction and the metric-bank write may follow one cycle later, off the loop,
because a successor adds the correction only in its own stage 2. State registers
are ping-ponged by step parity.

At 4 lanes a step takes four cycles. The forward schedule ends each step with one
whole row (3, x), and the next step's first cycle reads only rows 0 to 2. The
backward schedule is its transpose, and ends each step with column (x, 3).

======== ============================== ==============================
Cycle    Forward (lanes 0, 1, 2, 3)     Backward (lanes 0, 1, 2, 3)
======== ============================== ==============================
0        (0,0) (0,1) (1,1) (1,2)        (0,0) (1,0) (1,1) (2,1)
1        (1,3) (1,0) (0,2) (0,3)        (3,1) (0,1) (2,0) (3,0)
2        (2,2) (2,3) (2,0) (2,1)        (2,2) (3,2) (0,2) (1,2)
3        (3,1) (3,2) (3,3) (3,0)        (1,3) (2,3) (3,3) (0,3)
======== ============================== ==============================

In the forward cycle 0, the states read rows 0, 1 and 2, written in cycles 0 to 2
of the previous step and ready two cycles later. Row 3, written in cycle 3, is
first read in cycle 1. The backward schedule has the same property for columns.

At 2 lanes a step takes eight cycles. Each 4-lane cycle c is split into cycle 2c,
which runs its states on banks 0 and 1, and cycle 2c + 1, which runs those on
banks 2 and 3. Lane 0 then alternates between banks 0 and 2, lane 1 between banks
1 and 3, the last cycle of a forward step holds (3, 3) and (3, 0), two states of
row 3, and the first two cycles of the next step read rows 0 to 2 only.

An assertion in the lanes checks that no lane reads a state register that has
not been written in the current step, so every testbench run checks the
schedule.

Turnarounds
~~~~~~~~~~~

A turnaround from forward to backward loads the window's boundary metrics (two
words a bank), and one from backward to forward reloads the start point from the
ring (four words a bank). Each takes at most 16 cycles, including the lanes' and
the correlator's pipeline fill.

Decoder
-------

The decoder is a four-state log-MAP SISO of the outer code. Its state is
sigma = 2 u(i-1) + u(i-2). From state sigma with input u, the next state is
2u + u(i-1), and the coded bits are c1 = u xor u(i-1) xor u(i-2) and
c2 = u xor u(i-2). Its channel inputs are the demodulator's extrinsic LLRs,
L1(i) = Le(2i) and L2(i) = Le(2i+1) in natural order, read from bank 0 and bank 1
at address i; these are the LLRs of natural positions 2i and 2i + 1, which the
demodulator wrote. The branch metric is

    gd(i, sigma, u) = c1 L1(i) + c2 L2(i).

Metrics are 12-bit modulo values. The spread is at most 2 x (508 + 5) = 1,026,
and the two candidates of a compare lie within 1,026 + 508 = 1,534, both within
2^11. Recursions use max*2:

- alpha(0) = (0, -512, -512, -512); the encoder starts in state 0.
- alpha(i+1, sigma') = max*2 over the two predecessors of
  wrap12(alpha(i, sigma) + gd(i, sigma, u)); the predecessor with the lower
  sigma comes first.
- beta(N) = (0, -512, -512, -512); the tail ends in state 0.
- beta(i, sigma) = max*2(wrap12(beta(i+1, next(sigma, 0)) + gd(i, sigma, 0)),
  wrap12(beta(i+1, next(sigma, 1)) + gd(i, sigma, 1))).

Windows of 64 steps: window v covers steps 64v to min(64v + 63, N - 1). The
forward recursion of window v + 1 runs beside the backward recursion of window v,
one step a cycle each. The forward pass stores, for each step i of window v, the
word {L1(i), alpha(i, 1), alpha(i, 0)} in bank 2 (v mod 2) and
{L2(i), alpha(i, 3), alpha(i, 2)} in bank 2 (v mod 2) + 1, at address i mod 64,
with L in bits 31:24 and the metrics in 23:12 and 11:0. The backward pass of
window v starts from beta(64v + 64). The last window always starts from beta(N).
Any other window starts from zero for every state in the first iteration, and
from the value that the previous iteration stored in later ones.
At its end it stores beta(64v) as the boundary of window v - 1: in banks 0 and 1
for v - 1 even, 2 and 3 for v - 1 odd, at address 240 + ((v - 1) div 2), with
sigma 0 and 1 in the first bank and 2 and 3 in the second, each 12-bit metric
sign-extended into a 16-bit field. Boundary words are read and written between
windows.

Outputs of step i, with the relative branch sum
td(sigma, u) = sext12(wrap12(alpha(i, sigma) - alpha(i, 0))) + gd(i, sigma, u)
+ sext12(wrap12(beta(i+1, next(sigma, u)) - beta(i+1, 0))):

- APP(c1) = max over branches with c1 = 1 of td, minus max over c1 = 0
  (max-log); APP(c2) likewise.
- Extrinsic Le'(2i) = sat127(APP(c1) - L1(i)) and Le'(2i+1) = sat127(APP(c2) -
  L2(i)), written in place, except in the last iteration.
- In the last iteration, the decision u(i) is 1 when the maximum of td over
  u = 1 exceeds the maximum over u = 0, else 0, for i < K.

The decoder needs at most one read and one write of each LLR bank in a cycle. It
pauses between windows while the output packer has no room for a window's
decisions.

Output words
------------

Each burst leaves as a header word with ``dec_first`` high, then ceil(K / 32) data
words, the last with ``dec_last`` high.

======== ========================================================
Bits     Header field
======== ========================================================
10:0     Burst length N in symbols
21:11    Information bits K = N - 2
25:22    Iterations run for this burst (1 to 8)
31:26    Zero
======== ========================================================

Data word k holds u(32k) in bit 0 to u(32k + 31) in bit 31. Bits past K - 1 in the
last word are zero. The header leaves when the last iteration's decoder pass
starts, so a burst always begins with its header.

Burst framing
-------------

A burst is a run of beats that starts with ``smp_first`` and ends with
``smp_last``, of 16 to 1,024 beats. The input buffer writes beat n to sample
address n. A burst that is complete and legal is handed to the sequencer. Every
other case is dropped and counted in the drop counter:

- a beat with ``smp_last`` at a length below 16, including a one-beat burst with
  both flags: the burst is dropped, one count;
- a beat with ``smp_first`` inside a burst: the burst so far is dropped, one
  count, and the new burst starts with this beat;
- a 1,025th beat without ``smp_last``: the burst is dropped, one count, and the
  buffer discards beats up to and including the next beat with ``smp_last``,
  with no further count, unless a beat with ``smp_first`` comes first, which
  starts a new burst;
- a beat outside a burst without ``smp_first``: discarded, one count.

One beat can bring two counts in one cycle: a beat with both flags inside a
burst drops the burst so far and is itself a one-beat burst. The drop counter
is the 16-bit register ``DROPS``. From release 1.3 it saturates: a cycle whose
counts would take it past 0xFFFF leaves it at 0xFFFF until a core reset, so
0xFFFE and two counts give 0xFFFF. Releases 1.0 to 1.2 wrap it, as the burst
counter ``BURSTS`` still wraps.

Sequencing and overlap
----------------------

The sequencer latches the iteration count when a burst has loaded, then runs for
each iteration a demodulator pass and a decoder pass. The first iteration reads
no a-priori LLRs (they are taken as zero). While the last decoder pass of a burst
runs, the sample buffer is free, so the next burst loads. The block is busy from
the first accepted beat of a burst until the last decoder pass of the last burst
has ended.

Cycle budget
------------

============================================================ =========
Phase, N = 1,024, four iterations, 4 lanes                   Cycles
============================================================ =========
Load                                                         1,024
Demodulator pass: 2 x 1,024 x 4, plus 22 x 2 turnarounds     8,896
of up to 16
Decoder pass: 1,024 steps, one window of fill, 16 window     1,190
turnarounds, pipeline
Four iterations                                              40,344
Output drain and control                                     140
Total                                                        41,508
============================================================ =========

The budget is 44,000. For another length N and iteration count I, the same items
give

    E = N + I (8N + 32 ceil(N / 48) + N + min(N, 64) + ceil(N / 64) + 86) + 140

cycles, and a burst must complete within floor(44,000 E / 41,508) cycles, from its
first accepted beat to its last accepted output word with no stalls, or, for a
burst that loads while the previous one decodes, from the later of its first
accepted beat and the previous burst's last output word. At 2 lanes a
demodulator pass takes about 17,100 cycles and the budget is missed, so 2 lanes
serve only the size count.

Floorplan
---------

The die is a rectangle at 4:3 with 45% utilization over the core, counting
standard cells, taps and macros. The first estimate is 2.55 by 1.91 mm, and the
outline is fixed at RTL freeze from the routed cell area of the first full pass.
Data flows from west to east: the sample banks and input buffer on the west, the
correlator, lanes, state registers, LLR unit and sequencer in the middle between
the metric banks (banks 0 and 1 above, 2 and 3 below), and the decoder and output
packer on the east between the LLR banks. The AHB bridge, register file and reset
logic sit in a south band. Channels between macros are at least 60 um, with
10 um halos. Each macro is turned so that the pins of the port that it uses face
the logic. Samples enter on the west edge, decoded data leaves on the east edge,
AHB, clocks and resets are on the south edge with ``clk_core`` at its centre, and
the scan ports are on the north edge in the gaps between macros. Signals use met1
to met4, and power uses met4 and met5.

Spare clusters stand over the rows of the logic, 239 um apart before each is
drawn towards the middle of its logic, so that every synthesized cell lies
within 150 um of one (see Spare cells). The picture shows the 65 clusters
over the synthesized cells of release run 35: clusters with ``clk_core`` flops
in red, the one with ``clk_fabric`` flops beside the AHB bridge in orange,
gates alone in green, each with its 150 um reach, and the SRAMs in grey.

.. image:: images/spares.png
   :width: 100%

The flow can hold each unit to a region of its own through global placement
(``unit_regions`` in the flow settings), sized from the unit's cell area at a
density of its own. The released layout sets none: the macros, ports and
channels follow this section, but the standard cells stand in one block
between the metric banks, since every layout with the regions lost setup at
the slow corner or the clock wire rule (run records 19 and 21).

Spare cells
-----------

The RTL holds no spare logic, and every cell of the synthesized netlist serves
the function. So that a fault found after the base masks are made can be
mended in metal alone, the layout flow adds spare cells in the base layers.
They are placed in the global placement stage, after the first global
placement and before the scan stitch, so that the incremental placement, the
clock tree, repair and routing all see them. Every count of cells in this
document, the README and the run records gives them apart from the function.

Each cluster holds one tie cell and eight gates, chosen for what a change in a
counter, a decode, a comparison or a status bit needs:

=========================== ============================================================
Cell                        Use in a change
=========================== ============================================================
``nand2_2``, ``nor2_2``     Any two-input term, an AND or OR with the inverter
``inv_2``, ``buf_2``        Polarity, and a net to drive over up to 150 um
``xor2_1``                  A comparison or a counter bit
``a21oi_1``, ``o21ai_1``    A set or clear term, or a decode of three inputs, in one cell
``mux2_1``                  A hold or select of a status bit with its enable
``sdfrtp_1`` (two)          A state or counter bit on ``clk_core`` or ``clk_fabric``
``conb_1``                  The cluster's tie-high and tie-low nets
=========================== ============================================================

The two-input AND and OR are left out, since a NAND or NOR with the inverter
gives them, and the larger NAND, NOR, inverter and buffer drive a changed net
across a cluster's reach. Clusters where the registers of a clock may stand
also hold two scan flops with reset on that clock.

Every synthesized standard cell lies within 150 um of a cluster's centre, and
every synthesized flop within 300 um of a spare flop on its own clock, on the
placed and on the final layout (``make spare-reach-check`` and
``make spare-map-check``). Port buffers and the cells that the clock tree,
repair and routing add are left out of these reaches, since they follow ports
and wires. The incremental placement after the scan stitch moves the logic by
31 um at the median and up to 750 um from the first placement, so the clusters
reach every row within 140 um of the first placement's logic rather than the
cells themselves. The plan starts from a hexagonal lattice of centres 239 um
apart, whose covering radius is the 150 um reach less 12 um for the 10 um bins
of the plan and the cluster's own size. It keeps the centres that such rows
are nearest to, draws each towards the middle of its logic only as far as all
its rows stay in reach, so that dense logic gets clusters inside it, and drops
a centre whose rows all lie in reach of others. Spare flops go to the fewest
clusters that reach, within 288 um, every row within 140 um of the logic for
``clk_core``, and within 100 um of its registers for ``clk_fabric``. The
release layout holds 65 clusters: 520 gates, 44 ``clk_core`` flops in 22
clusters and 2 ``clk_fabric`` flops in one cluster beside the AHB bridge, 566
cells of function and 65 tie cells.

Each gate has every input on its cluster's tie-low net and its output free,
and the gates, the tie cell and the tie nets are marked dont_touch, so that
repair and resizing leave them as they are. The cells stand on legal sites
and are fixed (FIRM), since an unfixed spare drifts with its tie nets and the
density. The spare flops are scan flops and are tested on every part: their
scan enable is on ``scan_en``, the stitch takes their scan data and output
into chains 0 to 6 (``clk_core``) and chain 7 (``clk_fabric``), and their
clock pin is on their clock's port net before the tree, so that the tree
builds their leaves. They carry no dont_touch mark, since the tree builder and
hold repair must reach them. Their data pin is on the tie-low net, so that
each captures a known 0 on the first functional edge, and their reset pin on
the tie-high net, out of reset. A flop held in reset would stop its chain in
shift mode, and one on the core's synchronized reset would add 44 loads across
the die to a function net. The scan shift check passes through all eight
chains with the spares in them, the tree holds the 46 flops as leaves, and the
sign-off's crossing and structure checks pass with these ties. A change that
uses a spare flop breaks the reset tie and joins the flop to its domain's
reset, as the integration notes describe.

The spare map (``demod_slice_spares.csv`` among the hand-off views) lists each
spare with its master, cluster, place, orientation, the tie net and tie cell of
each input, and for the flops their clock, reset and chain position.

Clocking
--------

``clk_core`` enters at the south centre and drives a tree whose trunks and
branches above the leaf level run on met3 and met4 at double width and spacing.
The insertion delay over every ``clk_core`` register and SRAM clock pin is at
most 3.5 ns and the skew at most 0.6 ns, at the slow corner with the late derates.
The insertion is the latest late arrival and the skew the latest late arrival
less the earliest, over those pins and behind the constraints' port driver
(``make clock-tree-check``). The tree's own spread is budgeted at 0.3 ns. That
budget counts the spread of the arrivals at the same pins at ss without the OCV
and aging derates, so it leaves 0.3 ns of the 0.6 ns limit to the derates.

================================================ ========= ================
Spread of ``clk_core``, release run 35           Measured  Budget or limit
================================================ ========= ================
Tree's own spread, no derate                     0.274 ns  0.3 ns budget
Skew of the clock tree check, late derates       0.302 ns  0.6 ns limit
Sign-off's skew, mean of early and late,         0.280 ns
registers alone, on its own extraction
================================================ ========= ================

The figures are from release run 35 (run record 35), on the flow's extraction
unless named: the spread from the hand-off check's table of clock arrivals,
the skew from ``make clock-tree-check`` and the sign-off's ``clock_skew_ns``.
The tree's own spread meets its budget with 0.026 ns to spare, which releases
1.2 (0.315 ns), 1.4 (0.375 ns) and 1.5 (0.395 ns) did not, and the skew meets
its limit. Before the balance stage the route stage left 0.424 ns, as the
balance stage reads it behind the port driver. The latest branch is copy 4 of
the lane gate, with 136 registers behind its branch buffer, a ``clkbuf_16``
(the balance stage's ``clock_balance.txt``). In release 1.5 it
was also a copy of the lane gate, which only a faster head could make earlier,
at the cost of the lane registers' setup (run record 28).
Clock gates with a test enable
cover the lanes, the correlator, the decoder, the waveform table writes and the
output packer. ``clk_fabric`` clocks only the AHB bridge.

The tree is built by script. Every register and SRAM clock pin sits behind a
root, a middle buffer, an upper buffer and one branch, and every branch begins
with a head buffer of its own. The middle buffers stand together 60% of the
way from the pin to the middle of all heads, so that the root drives one wire
of about 600 um, and each drives one upper buffer, which stands halfway from
the middle of its heads towards them, so that no trunk wire runs past its
heads and back. Where a trunk net whose loads lie together far off still reads
over 0.36 ns, a repeater halfway to those loads takes them: in release run 35,
two repeaters, one with two copies, serve the far heads in the west and in the
north-east, among them the heads of the clock pins of ``u_sample_ram1`` and
``u_llr_ram1`` (run record 35):

.. list-table::
   :header-rows: 1
   :widths: 16 54 14 16

   * - Level
     - Cells and placement
     - Fan-out
     - Routed (ns)
   * - Root
     - ``clkbuf_16`` at the pin, driving the trunk north through the channel between the south metric banks
     - copies
     - 0.551
   * - Middle
     - ``clkbuf_16``, one for each upper buffer, all together 60% of the way from the pin to the middle of all heads
     - 1, with the upper buffer's copies
     - 0.574
   * - Upper
     - ``clkbuf_16``, drawn 50% of the way from the middle of its heads towards the middle buffers
     - 8 or less
     - 0.569
   * - Head
     - ``clkbuf_4`` against the left of a clock gate; ``clkbuf_8`` for other branches; or a delay cell chosen to balance the branch
     - 1
     - 0.336
   * - Gate
     - ``sdlclkp_4`` or one of its copies; in the other branches a second ``clkbuf_8`` against the right of the head
     - 1
     - 0.432
   * - Branch buffer
     - ``clkbuf_16``, against the right of the gate in a gated branch and of the second buffer in the others
     - 1 to 8 leaves
     - 0.410
   * - Leaf
     - ``clkbuf_8`` or ``clkbuf_16`` in the middle of its registers
     - 24 or fewer
     - 0.407
   * - Total
     -
     -
     - 3.287

A gated branch has all six levels. An ungated branch and an SRAM branch have
a second ``clkbuf_8`` behind the head where a gated branch has its gate, so
that every branch is as deep, and an SRAM branch has a ``clkbuf_4`` at the SRAM
pin as its leaf. The register-file gates (64 registers or fewer each) are
ordinary gated branches, each with its head, gate, branch buffer and leaves.
The tree can copy such small gates into the leaves instead, one copy for every
10 registers under a branch buffer of up to 12 copies, as release 1.1 did;
release 1.2 does not, since those copies, their heads and branches drew
2.07 mW in run 17 (run record 17).

The tree is aimed at 3.2 ns on the placement estimate, which leaves 0.3 ns of
the 3.5 ns limit to routing. The last column gives each level's routed delay
along the latest path of release run 35 (``make clock-levels`` on that run's
final database), at ss, 1.60 V, 100 C with the 6% aging derate on top of 5%
OCV: from the output of the level above, or from the clock edge at the port's
driving cell for the root, to the output of the level, with the wire between.
The total also holds the 0.009 ns of the leaf's wire to the register. That
path runs through the root, with 8 loads, the middle buffer of upper buffer
6, which drives that buffer and three copies of it, and one of the copies, to
a lane register behind
copy 4 of the lane gate. Its head is a ``clkbuf_2``, to which the balance stage
slowed a ``clkbuf_4``, its gate drives the branch buffer and two copies of it,
the branch buffer drives 6 leaves, and the leaf is a ``clkbuf_16`` with 23
registers (run 34, without the middle level: 0.99, 0.64, 0.29, 0.46, 0.45 and
0.47 ns, 3.29 ns).

Every net into a clock gate is a few micrometres long: a gate's clock pin is the
clock pin of its latch, so the global router takes the net for a leaf net and
routes it on any layer. The gate's branch buffer stands against its other side.
Every other net above the leaves ends on buffers, and runs on met3 and met4 at
double width and spacing. The SRAM branches stand 30 um out from the SRAM's
edge, so that the wide wires end clear of its pins, and every tree cell keeps
one free site on each side.

The leaf size follows from the clock-pin slew. Sign-off allows 150 ps at the
typical corner on register clock pins, which is about 0.26 ns at the slow
corner, and routed leaves read up to a tenth slower than placed ones, so the
leaves are aimed at 0.18 ns on the placement estimate. A ``clkbuf_16`` meets
that with 24 registers within a 150 um box. Above the leaves every net is
aimed at 0.20 ns on the placement estimate, and the trunk (root, middle and
upper buffers) at 0.28 ns, under the 0.40 ns clock limit. The double-width
trunks halve the wire resistance but not the capacitance that a driver sees,
so a driver whose edge reads slower than the aim is copied, and each copy takes
the half of the loads on one side; a copied gate takes a head of its own. A
copy stands beside its cell, so it cannot shorten a wire to loads that lie
together far off: there the trunk takes a repeater (above). In release 1.8 the
upper buffers stood near the die's middle, and 92 clock pins of the trunk read
over 0.40 ns at ss, up to 0.55 ns (run record 35).

Large clock gates are copied, one copy for every group of at most 256 of
their registers within a 600 um box, and each copy sits at the middle of its
group. Every copy takes the enable and test enable of the original gate, so
the registers see the same enable; the enable nets are buffered and timed by
the repair stage as any other net.

Branches that arrive early are slowed at their head, branch buffer or leaves:
each takes the slowest of the kit's delay cells and clock buffers that keeps it
within 0.1 to 0.2 ns of the latest branch and its edge within limit. The tree
is balanced once on the placement estimate and again on global routes, before
the timing repairs.

The tree is balanced a third time on the detailed routes, since the route of
the wide clock wires moves the branches against each other by up to about
0.2 ns from their global-route estimate. The balance stage reads every
branch's late arrivals without derates on the route stage's extraction and
brings every branch into a 0.28 ns window below the latest arrival with the
fewest changes, or, where that cannot be done, into the narrowest window that
every branch can reach. A branch takes a cell of the slowing list, within its
edge limit and the free row space beside it, at the second buffer behind the
head or at the branch buffer, which drive a net of their branch alone. Where
its branches cannot reach the window that way, a group of branches behind
one head (the copies of one gate's branch buffer) takes one at its head
instead. A change may not take the worst setup slack below the route
stage's, nor a hold slack below 0.05 ns. The changed cells' nets are routed
again clock first, in a box around their guides that is cleared of other wire
on met3 and met4, and the cleared nets are then routed around the clock. The
stage reads the arrivals again and repeats, for up to three rounds or until
the spread is within 0.28 ns, which keeps 20 ps of the 0.3 ns budget for the
shift of a branch whose nets are routed again.

The global router routes the nets above the leaves without their wide rule,
which would otherwise move them onto met1 and met2 wherever met3 or met4 lacks
three tracks, and then keeps half of met3 and met4 back along their routes for
the final global route. The detailed router routes those nets first and alone,
with met3 as the lowest layer, and gives a clock pin whose wires exceed the
antenna ratio a diode beside it. A net that the router leaves with tapered
wire, narrower than the rule, away from its pins is routed again alone, with
that place kept off its layer, for up to three rounds.

No other metal may lie within 0.6 um of the wire of a clock net above the
leaves on met3 and met4, at any distance from its pins. Other metal is every
shape on those layers that is not the net's own: the wiring and vias of every
other net, clock nets included, supply straps and via stacks, the pins and
obstructions of cells and SRAMs, ports and fill. Distances run between shapes'
edges, corner to corner by straight line. A piece of the net's wire on another
layer, or tapered, is allowed only where it lies wholly within 5 um of one pin
shape of the net. Near the clock pins the router tapers the wide wire and keeps
only the kit's 0.3 um, so the clock route keeps the supply, cell and SRAM metal
within 5 um of a clock pin out of the rule's spacing by keep-outs. While the
rest is routed, the clock wires and their via pads are held 0.3 um wider on
each side, less where two clock nets face each other closer than 1.2 um, where
no signal fits. The route stage measures its layout and stops on any place
under 0.6 um, and on any warning of the router that metal lies inside a
non-default rule's spacing beside fixed wires or after the signal route. In
the clock routes the router's count of taper places includes the stage's own
keep-outs, so there the measure alone decides.

Power
-----

The grid has met1 rails and met4 and met5 straps, and the block's power pins are
its met5 straps. The static drop is at most 3% of each rail, with 3 mW for each
SRAM.

Test
----

Full scan uses eight chains, stitched after global placement. The flops are
grouped by the clock gate that they sit behind (the ungated flops form one
group), each group is ordered by location, and the groups follow each other in
the order of their mean location, so that chain neighbours share a clock branch
and need few hold buffers. Chains 0 to 6 hold the ``clk_core`` flops and are
balanced, and chain 7 holds the ``clk_fabric`` flops, the spare flops of each
clock among them (1,025 flops in each of chains 0, 1, 2, 4 and 5, 1,026 in
chains 3 and 6 and 95 in chain 7 in run 35). No chain ends on a synchronizer's
first stage. ``scan_en`` enables every clock gate, and ``test_mode`` bypasses
the core reset synchronizer.

Long-life set-up
----------------

Timing is signed off at ss, 1.60 V, 100 C, with a 6% late derate on cell delays
for end-of-life aging on top of 5% OCV, and hold also at the fast corner. The
maximum transition is 0.75 ns on data nets and 0.40 ns on clock nets. A build
script derives these settings from the installed kit and stops if any would be
looser than the kit's own.
