psp_detector specification
==========================

``psp_detector`` is one carrier's faster-than-Nyquist (FTN) QPSK detector for a Ka-band
satellite gateway modem. It takes symbol-spaced samples from the matched filter, decides the
symbols with an M-algorithm trellis in which every survivor tracks its own carrier phase, and
sends each decision with the phase of the winning path to the outer decoder. The block also
carries the equalizer's 256-bit soft-symbol bus across itself in two register stages, and has
full scan, memory BIST and a JTAG TAP for production test.

The block is hardened flat in ASAP7 at 1.175 GHz (0.851 ns) at the SS corner, 0.63 V and
100 C. It contains 24 SRAM macros: twelve 1R1W ``fakeregfile_128x64`` input buffers and twelve
1RW ``fakeram7_256x32`` path-memory macros.

Ports, registers, the ring protocol, the TAP and the resets as seen from outside are given in
:doc:`interface`. This document covers what happens inside, exactly enough for the reference
model (``model/``) and the RTL to agree bit for bit.

Sizes
-----

The sizing parameter is ``NUM_SURVIVORS`` (M). It is planned at 8 and accepted from 5 to 9;
every other size follows from it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Survivors M
     - 8 (5 to 9)
   * - Extensions per step
     - 4M
   * - Parent index width P
     - 3 bits for M up to 8, 4 bits for M = 9
   * - Path-memory bits per step
     - M x (P + 2 + 7), 96 at M = 8
   * - Path-memory macros per bank
     - ceil(M (P + 9) / 32): 2 at M = 5, 3 at M = 6 to 8, 4 at M = 9
   * - Window slots
     - 12, one input buffer each
   * - Default window
     - lead-in L = 64, body B = 384, tail T = 64 (512 steps)
   * - Traceback depth
     - 48 to 71 steps

Data flow
---------

Samples enter four per beat on ``smp_*``. The window sequencer cuts the stream into windows.
Window k covers stream samples [Bk, Bk + W), where W = L + B + T, and decides samples
[Bk + L, Bk + L + B), so the decided bodies are contiguous. Each sample lies in at most two
windows, since L + T is at most B. Window k uses window slot k mod 12, and slot s owns input
buffer s, in which window sample n sits at row n/4, lane n mod 4.

Twelve windows interleave through one 12-stage loop. Slot s issues in the cycles where the
issue counter (cycle mod 12) equals s, so each window advances by one trellis step every 12
cycles, and its survivor state comes back to the survivor units exactly when it is needed.
A slot whose next sample has not arrived, or whose window may not start yet, issues a bubble.

After selection, each step writes one row of path memory: for every new survivor its parent
index, its symbol and the rotation phase of the step. Trace-forward pointers name, every 24
steps, the survivor that lies on the best path 48 steps back. A traceback engine then reads 24
rows backwards along the parent chain and writes the 24 decisions into the window's own input
buffer, over samples that the trellis has already read. The decision output drains the body
rows of the oldest window, in stream order, to ``dec_*``.

At the default sizes 384 decisions come from 512 steps, that is 3 decisions per 4 cycles or
881.25 MBd at 1.175 GHz, whatever M is. The source must average at most
B / max(L + B + T, 421) samples per cycle (three per four cycles by default), because a bubble
is never made up.

Operating range
---------------

The detector is specified for Es/N0 from 7 dB to 12 dB and a carrier frequency offset of either
sign up to 0.1 degree per symbol. The peak workload is full-rate input at 7 dB and 0.1 degree
per symbol. At +0.1 degree per symbol the reference model holds every window seam in one
quadrant (model/README.rst). At -0.1 each window locks one quadrant from its predecessor, and the
seam alignment joins them. At 5 dB the loop with power-of-two gains slips inside a window's body.

Arithmetic
----------

All values are two's complement integers unless called unsigned. ``>>>`` is an arithmetic
shift right (floor division by a power of two), ``sat(x, lo, hi)`` clamps x into [lo, hi].

Symbols
  A symbol code s has two bits. The in-phase sign is s[0] and the quadrature sign is s[1],
  where 0 means +1 and 1 means -1. So c(s) = cr + j ci with cr = 1 - 2 s[0] and
  ci = 1 - 2 s[1].

Samples
  A sample r = rr + j ri has 8-bit I and Q.

Taps
  h0 to h6 are complex, 8-bit real part and 8-bit imaginary part each.

ISI estimate of a survivor
  From its history of the six previous symbols c1 (newest) to c6:

  - isi_r = sum over k = 1..6 of (hr_k cr_k - hi_k ci_k)
  - isi_i = sum over k = 1..6 of (hr_k ci_k + hi_k cr_k)

  Both are exact (at most 12 bits). Products with +1 or -1 are sign selections.

Rotation
  The survivor's rotation phase p is 7 bits (2 pi / 128 a step). The table gives
  C(p) = round(127 cos(2 pi p / 128)) and S(p) = round(127 sin(2 pi p / 128)), rounding half
  away from zero, so C and S lie in [-127, 127]. The rotated sample is r e^(-j phi):

  - zr = (rr C + ri S) >>> 7
  - zi = (ri C - rr S) >>> 7

ISI-free sample
  yr = zr - isi_r and yi = zi - isi_i (exact).

Extension error, for each of the four symbol codes s
  with d = h0 c(s), that is dr = hr0 cr - hi0 ci and di = hr0 ci + hi0 cr:

  - er = sat(yr - dr, -255, 255)
  - ei = sat(yi - di, -255, 255)

Branch and extension metric
  branch = (er^2 + ei^2) >> 4, an unsigned value below 8129. The extension metric is
  min(pm + branch, 4095), where pm is the survivor's 12-bit unsigned path metric.

Phase detector
  pd = ei cr - er ci, within [-510, 510]. This is the imaginary part of e c*, which is zero
  at the right phase even when h0 is complex.

Selection
  The 4M extensions are numbered x = 4 m + s, for survivor m and symbol code s. The rank of
  extension x is the number of extensions y with metric(y) < metric(x), or with
  metric(y) = metric(x) and y < x. The extension of rank r becomes new survivor r, so new
  survivor 0 is the best path. Its parent is m = x / 4 and its new symbol is s = x mod 4.

Survivor update, for new survivor r from extension x of parent m
  - history: c1 = s, and c2..c6 are the parent's c1..c5.
  - path metric: metric(x) - metric(extension of rank 0), a 12-bit unsigned value.
  - frequency and phase, from the parent's 16-bit phase accumulator ph (unsigned, modulo
    2^16) and 16-bit frequency f, with the loop-gain shifts kp and kf:

    - q = pd x 16 (pd of extension x)
    - f' = sat(f + (q >>> kf), -32768, 32767)
    - ph' = (ph + f' + (q >>> kp)) mod 2^16

  - rotation phase for the next step: p = ph'[15:9].
  - trace-forward pointers: the parent's, except that the pointer set armed at this step
    takes r (see Path memory).

The rotation phase of a survivor at the first step of a window is start_ph[15:9].

Loop gains are powers of two, so no multiplier sits in the loop. Defaults give a damping
near 0.7 and a natural frequency near 0.044 rad per symbol with h0 = 40 (kp = 1, kf = 6).

Window start
  At the first step of a window all M survivors have the history c1..c6 = code 0, the
  accumulator start_ph and the frequency start_f, and all pointers 0. Survivor 0 starts at
  path metric 0 and the others at 4095.

  Window 0 after a reset of the clk domain (and after each MBIST run) starts at
  start_ph = 0 and start_f = 0. Every later window k + 1 takes its start from window k,
  after window k's step H = 32. With ph and f of window k's new survivor 0 after that step,
  and window k's own start frequency,

  - start_f(k + 1) = start_f(k) + ((f - start_f(k)) >>> 3)
  - start_ph(k + 1) = (ph + start_f(k + 1) (B - H - 1)) mod 2^16

  since window k + 1's step 0 is window k's step B. The start frequency is a running
  average over windows, because the frequency of one survivor 32 steps into its window
  still carries the pull-in and the noise of the loop, and 351 steps of projection with it
  would scatter the start phase around the circle. A window never starts before its
  predecessor in the stream has done step 32 and the start projection has finished, so
  windows start at least 421 clk cycles apart. This makes every decision a function of the
  input samples alone, whatever the stalls and bursts on ``smp_*`` and ``dec_*``.

Bubbles
  A bubble changes no history, metric, phase, frequency or pointer, writes no path memory,
  and does not advance the window's step count.

Path memory and traceback
-------------------------

Bank b (0 to 3) holds the slots b, b + 4 and b + 8, in regions of 85 rows starting at rows
0, 85 and 170 (the last row is unused). Step n of a window is written to row
base + (n mod 85). A row holds, for each new survivor r in field r, the parent index (P bits,
lowest), the symbol code (2 bits) and the parent's rotation phase of that step (7 bits).
The fields of all survivors are packed from bit 0 upwards and spread over the bank's macros,
32 bits to a macro. All the slots of a bank issue in the same cycle of every four, so each
bank is written at most once in four cycles and its reads own the other three.

Checkpoints are the steps c_j = L + 24 j - 1 for j = 1, 2, ... while c_j is at most
L + B + 47. Pointer set j mod 2 is used for checkpoint j. After the selection at step c_j:

#. for j at least 3, the pointer of set j mod 2 held by new survivor 0 names the survivor at
   step c_(j-2) that lies on today's best path. A traceback of checkpoint c_(j-2) from that
   survivor is queued. Its depth is 48 steps for the last of its decisions and 71 for the
   first.
#. for j up to B/24, set j mod 2 is armed: new survivor r takes the value r in that set.

A traceback of checkpoint c from survivor x reads the rows of steps c, c - 1, ..., c - 23.
For each row it writes the decision of that step, the symbol and phase of field x, and then
takes the parent index of field x as the new x. Each bank has one traceback engine, which
serves its requests in the order they are queued and reads in the three cycles of four in
which its bank is not written. A traceback ends within 8 of its window's steps, long before
row c - 23 is written again at step c + 62. A slot starts its next window only when its
traceback queue is empty.

Decisions and output
--------------------

Decision n of a window (window sample n) is 9 bits: the symbol code in [1:0] and the
rotation phase in [8:2]. It is written into the window's input buffer at row n/4, bits
[16 (n mod 4) + 8 : 16 (n mod 4)], under the write mask. A row of the body is complete when
all its four decisions are written, that is when the traceback of the checkpoint at or after
it has ended.

The decision output drains body rows L/4 to (L + B)/4 - 1 of window 0, then of window 1 and
so on, each row once it is complete, one row a beat on ``dec_data``. It reads a buffer only in
cycles in which the trellis does not read that buffer.

Seam alignment
  A window can lock in a different QPSK quadrant from its predecessor. The decision output
  keeps a quadrant offset q (2 bits), which is 0 for window 0 after a reset. Before the
  first beat of window k + 1, with P_last the phase that it sent with window k's last
  decision and P_first the raw phase of window k + 1's first decision:

  - q = (((P_last - P_first) mod 128) + 16) mod 128, divided by 32 (so 0 to 3)

  Every decision of window k + 1 then leaves with its phase as (phase + 32 q) mod 128 and
  its symbol multiplied by j^(-q), where multiplying by j maps code {s1, s0} to
  {s0, not s1}.

Input buffers
-------------

A beat of four samples is one buffer row. Stream sample t lies in window k = t / B at
n = t mod B, and, when n is below L + T, also in window k - 1 at n + B. The sequencer takes a
beat only when every row that it writes is free, and writes both buffers in one cycle.
A row of slot s is free for window k + 12 once window k has read it (lead-in and tail rows)
or drained it (body rows). A decision write and a sample write to one buffer in one cycle
cannot both go: the decision goes first, and ``smp_ready`` is low for that cycle.

There is no circular wait. A buffer's release depends only on its own window's progress, the
drain of older windows and ``dec_ready``. With ``dec_ready`` held low everything stops
without loss.

Configuration
-------------

The control ring holds the configuration in the ring_clk domain (:doc:`interface`). An
apply command copies the whole set into the clk domain through a four-phase handshake.
The clk side keeps two sets and a one-bit index of the active one. An apply writes the
inactive set and then flips the index. Every issued step carries the index down the loop,
so the taps read at stages 1 and 3 and the gains read at stage 10 of one step always come
from one apply. Two applies are at least four ring_clk cycles (37 clk cycles) apart, which
is more than the 12 cycles that a step spends in the loop.

Window sizes are taken from the first apply after a reset of the clk domain that has the run
bit set, and hold until the next such reset. Later applies change taps and gains only.

Loop pipeline
-------------

A stage holds about 600 ps of logic and wire at SS: 851 ps less 25 ps uncertainty, the
scan flop's setup (about 36 ps) and clock-to-output (about 113 ps), skew, and 5% derate on
data and clock. The sample is read from its buffer two cycles ahead of stage 1, outside the
loop.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - ISI sums of the history with h1..h6; rotation partial products
   * - 2
     - rotation sums; y = z - isi in two words and a carry
   * - 3
     - extension errors y - h0 c through a parallel-prefix carry network; clamp flags
   * - 4
     - branch energies from folded squares through a parallel-prefix carry network;
       phase-detector outputs
   * - 5
     - transport to the selector; the first step's scores in place of the units'; metric
       saturation
   * - 6
     - pairwise metric compares, each registered beside both rank counts
   * - 7
     - rank counts
   * - 8
     - one-hot select of the best M with their parents' state (the crossbar)
   * - 9
     - path-memory write data; history shift; pointer arming; loop-gain shifts
   * - 10
     - frequency sum and saturation through a parallel-prefix carry network; phase step;
       metric normalisation
   * - 11
     - phase update
   * - 12
     - rotation table lookup; Booth digits; ISI selects

At the first step of a window every survivor starts from the same state, so the loop scores
that step once in its own copy of stages 2 to 4. At stage 5 survivor 0 takes these metrics
and every survivor takes these phase-detector outputs.

The loop cannot grow past 12 stages. Long paths are split across stage boundaries, never by
adding a stage.

Budget at 800 ps
~~~~~~~~~~~~~~~~

The 1.25 GHz grade (``psp_detector_1250mhz``) is the same RTL with clk at 800 ps. Its stage budget,
worked through as above:

.. list-table::
   :header-rows: 1

   * - Item
     - 851 ps grade
     - 800 ps grade
   * - Period
     - 851
     - 800
   * - Setup uncertainty
     - 25
     - 25
   * - Scan flop setup
     - 36
     - 36
   * - Clock-to-output of the launching flop
     - 113
     - 113
   * - Skew and 5% clock derate
     - 41
     - 41
   * - Left for logic and wire after the 5% data derate
     - about 600
     - about 550

The flow's worst loop paths of release 1.1 (``start_energy_s4`` and the units' extension energies) had about
+30 ps at 851 ps, so the grade starts about 22 ps short there and must win it by sizing, SLVT and placement,
since the RTL is frozen.

The port budgets are absolute, so a port path loses the whole 51 ps. In the flat functional timing of release
1.1 (``doc/views.rst``), ``dec_ready`` had +41 ps of setup slack and ``smp_valid`` +54 ps, which become about
-10 ps and +3 ps at 800 ps. Every other port keeps at least 36 ps (``pt_out`` +87 ps, ``pt_in`` +100 ps). The
first register behind ``dec_ready`` and ``smp_valid`` is placed at its pin and sized first.

A macro read starts at the macro's clock pin with 218 ps of clock-to-output (240 ps with the 10% derate of a
typical-only view), which leaves about 460 ps for the logic behind it at 800 ps. A write ends at a 50 ps setup,
which leaves about 570 ps for the logic ahead of it. Hold does not depend on the period: the same tree, margin
and macro hold times (50 ps) hold at both grades.

Test
----

Scan
  Every clk and ring_clk flop is a scan flop, in 16 chains balanced within 2% and stitched
  in placement order, with a lockup latch wherever a chain changes clock. The TAP's tck
  flops and the reset synchronizers' first two stages are not scanned, since they have
  asynchronous clears. ``test_mode`` bypasses the reset synchronizers and sets the clock
  gates' test enable from ``scan_en``.

MBIST
  March C- with solid backgrounds on all 24 macros in parallel at clk speed:
  up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0). Each macro runs over
  its own address range (128 or 256 rows) and skips the addresses beyond it. Each macro has
  a channel of registers beside it that drives its pins and compares its read data, and the
  first-fail priority is pipelined. While a run lasts the clk datapath is held in
  synchronous reset and the active configuration is kept. At the end the detector starts
  again with empty windows.

TAP
  IEEE 1149.1 controller with a 4-bit instruction register, described in :doc:`interface`.

RTL freeze
----------

The RTL is frozen at ``NUM_SURVIVORS`` = 8 with the commit that the README names as the release
of the first full pass. Its netlist has 100,331 cells and 24 macros at synthesis and 14,843 um2 of cell area,
with 1,618 um2 more once the scan flops replace the plain ones. The outline was fixed from that
netlist at 62% utilization and 1.6 to 1, and the flow keeps it whatever later netlists ask for:

.. list-table::
   :header-rows: 1

   * - Outline
     - Size
   * - Core
     - 249.264 x 155.790 um (577 rows of 0.27 um, 4,616 sites of 0.054 um)
   * - Die
     - 253.584 x 160.110 um, a margin of 2.16 um on every side

After the freeze an RTL change needs a reason from a report, a review or a failing test, and
its commit names that reason.
