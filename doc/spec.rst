.. ==============================================================
.. spec.rst  Bushchat-CPR design specification
.. ==============================================================

=================================
Bushchat-CPR design specification
=================================

1 Design
========

Bushchat-CPR is the pilot-aided carrier phase tracker of a six-carrier
DVB-S2X uplink demodulator. It is built as a hard macro in IHP SG13G2,
clocked at 117.5 MHz (8.51 ns), with one 512x64 SRAM
(RM_IHPSG13_1P_512x64_c2_bm_bist) per carrier.

Matched-filtered symbols arrive at up to one per cycle across all carriers.
Each carrier's symbols are written to its own ring buffer. A phase reference
is measured on every pilot block and every PL header, a second-order
recursion updates phase and frequency at each reference, and the data
symbols between two references are read back, rotated by a phase
interpolated across the segment and sent to the soft demapper. Pilot and
header symbols are dropped. The block accepts one symbol every cycle and
never stalls its input.

The parameter ``CARRIERS`` (4 to 7) of ``cpr_top`` sets the carrier count
and the number of buffer macros. One RTL is hardened at two carrier counts,
as the two levels below. The trial synthesis chose four carriers for
``cpr_top`` as the count nearest the planned size (section 10). The
derivative ``cpr6_top`` carries the six carriers of the demodulator. Its
top module, in rtl/cpr6_top.v, instantiates ``cpr_top`` with CARRIERS = 6
and holds nothing else.

==========  ========  ======  ==========================================
Level       CARRIERS  SRAMs   Status
==========  ========  ======  ==========================================
cpr_top     4         4       released (release 1.2, commit 1b8fcc8),
                              signed off
cpr6_top    6         6       derivative, same RTL, in implementation
==========  ========  ======  ==========================================

Both levels have the same formats, register addresses and rules of
arbitration, and the same ports apart from the width of the scan ports.
The differences that follow from CARRIERS are given below.
The register fields and port widths that depend on it are given in the
interface specification, section 1.1.

=============================================  =======  ========
Item                                           cpr_top  cpr6_top
=============================================  =======  ========
carrier fronts, SRAM macros                    4        6
phase and frequency states, descriptor         4        6
queues and phase accumulators
ways of the header decoder's and the           4        6
derotator's bank mux
levels of comparison in the pick trees of      2        3
the header decoder and the CORDIC
occupancy comparators of the derotator's pick  6        15
clock gates at the top of the core tree        8        10
(CARRIERS + 4, section 8)
scan chains (CARRIERS + 4, section 8)          8        10
=============================================  =======  ========

The pick trees of the header decoder and the CORDIC are built for eight
carriers, and the leaves from CARRIERS up are tied off, so the
comparisons that remain depend on CARRIERS. The derotator compares every
pair of carriers once, CARRIERS (CARRIERS - 1) / 2 comparators. No
pipeline stage of the RTL depends on CARRIERS, so the cycle budgets
without contention (section 4) are the same at both levels. The bounds
under contention depend on the number of other carriers (sections 4.1
and 4.2).

2 Frame structure
=================

Frames follow the PL framing of ETSI EN 302 307-1, section 5.5. Only the
DVB-S2 MODCODs 1 to 28 (QPSK, 8PSK, 16APSK, 32APSK), normal and short
frames, with pilots on, are tracked. Short frames with MODCOD 11, 17, 23
or 28 (rate 9/10) do not exist and are not tracked. Symbols arrive
descrambled, and the PL header is not scrambled.

The structure below is counted from the first SOF symbol of a frame.

======================  =========================  ==============================
Part                    Symbols                    Position of first symbol
======================  =========================  ==============================
PL header               90 (SOF 26, PLS 64)        0
data segment j < P      1,440 (16 slots)           90 + 1,476 j
pilot block j (1..P)    36                         54 + 1,476 j
last data segment       90 r + off, with off the   90 + 1,476 P
                        offset of the next header
                        (section 3.3)
======================  =========================  ==============================

S is the number of 90-symbol slots, P = floor((S - 1) / 16) the number of
pilot blocks and r = S - 16 P the slots of the last segment. The values for
the tracked frames are given below.

============  ======  ====  ==  ===  =========
Modulation    Frame   S     P   r    Symbols
============  ======  ====  ==  ===  =========
QPSK          normal  360   22  8    33,282
8PSK          normal  240   14  16   22,194
16APSK        normal  180   11  4    16,686
32APSK        normal  144   8   16   13,338
QPSK          short   90    5   10   8,370
8PSK          short   60    3   12   5,598
16APSK        short   45    2   13   4,212
32APSK        short   36    2   4    3,402
============  ======  ====  ==  ===  =========

Every tracked frame has at least two pilot blocks.

2.1 Header symbols
------------------

Header symbol n (0 to 89) carries bit b(n) as pi/2-BPSK. With z(n) the
received symbol, the modulation is removed by

    r(n) = z(n) (1 - j)      for even n
    r(n) = z(n) (-1 - j)     for odd n

which, in integers, is (I + Q) + j (Q - I) for even n and
(Q - I) + j (-I - Q) for odd n. The SOF bits are 0x18D2E82, first bit
first (0, 1, 1, 0, 0, 0, 1, 1, ...). The 64 PLS bits are the code word
XOR the scrambling sequence 0x719D83C953422DFA, first bit first.

The PLS code has seven bits b1 to b7 (b1 first). MODCOD is b1 to b5 (b1 the
MSB), b6 is the frame size (1 short) and b7 the pilot flag (1 on). The code
word is (y0, y0^b7, y1, y1^b7, ..., y31, y31^b7), where
y_i = b1 i[0] ^ b2 i[1] ^ b3 i[2] ^ b4 i[3] ^ b5 i[4] ^ b6.
``out_pls_code[6:0]`` carries b1 in bit 6 and b7 in bit 0.

3 Units and pipeline
====================

Each level contains the units below. A unit with one copy serves every
carrier and holds the per-carrier state that the table names.

===================  ========  =======  ========  ==========================================
Unit                 Copies    cpr_top  cpr6_top  Function
===================  ========  =======  ========  ==========================================
input stage          1         1        1         registers the symbol at the west pins and
                                                  broadcasts it to the carrier it belongs to
carrier front        CARRIERS  4        6         packer, buffer port with its SRAM macro
                                                  and read capture, SOF correlator, frame
                                                  tracker
header decoder       1         1        1         reads PLS words back through a
                                                  CARRIERS-way bank mux, two complex
                                                  32-point fast Hadamard transforms, code
                                                  and header sum
reference estimator  1         1        1         vectoring CORDIC, recursion, phase and
                                                  frequency state and two segment
                                                  descriptors per carrier
derotator            1         1        1         segment reads through a CARRIERS-way
                                                  bank mux, phase accumulation per
                                                  carrier, sine and cosine, rotation,
                                                  output queue
register port        1         1        1         clk_reg handshake, crossing, register
                                                  file with the registers of every carrier
carrier control      1         1        1         enable, drain and clear of every carrier,
                                                  enables of the carrier gates and the
                                                  shared gate
===================  ========  =======  ========  ==========================================

3.1 Input stage and packer
--------------------------

The input stage registers ``in_valid``, ``in_carrier``, ``in_i`` and
``in_q``. A symbol is accepted when its carrier is below CARRIERS and the
carrier is active (enabled, not draining, not clearing). Others are dropped.
``in_carrier`` has three bits at both levels, so tags 4 to 7 in ``cpr_top``
and tags 6 and 7 in ``cpr6_top`` name no carrier. The outcome of such a
symbol is given in the interface specification, section 2.

The packer of carrier c keeps a 12-bit write count ``wp``. Symbol k of the
carrier lies at ring index k mod 2,048, in word (k mod 2,048) / 4 and lane
k mod 4. Lane l occupies bits 16 l + 15 to 16 l of the word, with I in the
upper byte. A word is written when its fourth lane arrives. At the end of
each header and pilot block a partial word is written as well, with zeros in
the lanes still missing. It is written again, whole, when it completes.

3.2 Buffer port
---------------

Each macro serves one access a cycle. A write wins over a header read, and a
header read over a derotator read. A refused read is asked again in the
next cycle, for the same carrier and word. A refused derotator read keeps
its turn for that one retry and goes behind the other carriers for one
decision only if the retry is refused too. Passing the turn at the first
refusal would let a carrier with one symbol in ten take a fifth of the
output, and a carrier with nine in ten would overrun. Writes to one macro
are at least four cycles apart, so a second refusal comes only from a
header read. A read granted in cycle k presents its address to the macro at the
end of cycle k. The read data is registered in the capture register beside
the macro's pins at the end of cycle k + 1, and in the consumer's bank mux
register at the end of cycle k + 2, so it is usable in cycle k + 3.

3.3 SOF correlator and frame tracker
------------------------------------

Each carrier correlates every arriving symbol against the SOF, on the
signs of its parts alone, so that the 26-tap correlator per carrier stays
small and does not depend on the signal level. With sI = +1 for I >= 0 and
-1 otherwise, and sQ likewise, the hard-limited symbol with the modulation
of header position n removed is

    h(n) = a + j b          for even n
    h(n) = b - j a          for odd n

where a = (sI + sQ) / 2 and b = (sQ - sI) / 2, so exactly one of a and b is
+1 or -1 and the other is 0. With t the index of the newest symbol,

    C(t) = sum over n = 0..25 of (1 - 2 sof(n)) h_t(n)

where h_t(n) is symbol t - 25 + n hard-limited as above. C is complex, with
parts from -26 to 26. Its metric is L(t) = abs(Re C) + abs(Im C), at most
26. Search tests only symbols t at least 25 after the carrier's clear,
when the window holds no symbol from before it, so the partial sums need
no clear.

The tracker has three states.

* Search. Entered when the carrier is enabled and after every flush. The
  first symbol t with L(t) >= SOF_THRESHOLD ends a candidate SOF. The
  header starts at t - 25 and is decoded. If the decoder does not accept
  the header (section 3.4), search continues without a flush, since nothing
  else of the carrier is in flight. The first symbol tested is the first
  one accepted in or after the cycle of the decoder's answer, and the
  release index returns at once to 26 behind wp. An accepted header
  starts an unconfirmed frame, which is kept past its first pilot block
  only if that block's metric abs(Re Pi) + abs(Im Pi) is at least
  PILOT_THRESHOLD. Otherwise the carrier is flushed.
* Track. The next SOF is expected to start at E, one frame length after the
  current one. The metrics at t = E + 25 + off for off = -2 to +2 are
  compared as they arrive, and a strictly larger one replaces the held one.
  If the largest is at least SOF_TRACK_THRESHOLD the SOF starts at E + off
  (a hit).
  Otherwise the header is missed, off is taken as 0, and the previous PLS
  code and frame timing are kept.
* Flush. Overrun, loss of lock, a miss on an unconfirmed frame or a weak
  first pilot block ends tracking. The carrier drains
  (section 7) and returns to search.

After a hit the header is decoded (section 3.4), which also forms the SOF
sum S at full precision from the buffer. A header that the decoder does not accept counts as
a miss, exactly as if the SOF had been missed (off is taken as 0, and the
previous code and timing are kept). A hit on a tracked code confirms the
frame. Consecutive misses are counted, and the count reaching LOCK_MISSES
ends lock (flush, with the loss status set). A miss on an unconfirmed frame
flushes the carrier without the loss status.

The SOF metric is independent of the signal level. Its peak is 26 and it
is always even. Random data of any constellation reaches 20, the reset
SOF_THRESHOLD, on about 1.8e-4 of its symbols, so search meets about six
false candidates in a normal QPSK frame. Each is rejected by the PLS test,
and search is blind only for the symbols of that decode, which misses a
true SOF on about 2% of frames. In track the position is known, so the
lower SOF_TRACK_THRESHOLD (reset 12) is used. At the QPSK 1/4 operating
point (Es/N0 of -2.4 dB) it misses 2 to 4% of headers and takes a wrong
offset on 1.3 to 1.8%, depending on the carrier phase, and a header taken
at a wrong offset usually fails the PLS test and counts as a miss.
The PLS and pilot thresholds assume the operating
level of the upstream gain control, at which pilot and header symbols have
a magnitude of 64. The PLS winner metric is then 5,793 to 8,192 and the
pilot metric 3,258 to 4,608, depending on the carrier phase, against reset
thresholds of 4,096 and 2,048. The residual frequency after coarse lock
must stay below 1e-4 turn a symbol, because the first reference after a
search starts with f = 0 and the step to the first pilot block must stay
under a quarter turn.

Pilot block sums are accumulated in input order as

    Pi = sum of z(n) (1 - j) = sum (I + Q) + j sum (Q - I)

over the 36 symbols, 16 bits a part.

3.4 Header decoder
------------------

The decoder serves one header at a time. It reads the words of the header
(ring indices from the header start to the start plus 89, 23 or 24 words)
as soon as they are written. From the 26 SOF symbols it forms the SOF sum

    S = sum over n = 0..25 of (1 - 2 sof(n)) r(n)

with r(n) as in section 2.1 (16 bits a part). From the PLS symbols it
removes the modulation and the scrambling,
r'(k) = (1 - 2 scr(k)) r(26 + k) for k = 0 to 63, and forms the pair values

    u_i = r'(2i) + r'(2i + 1)      v_i = r'(2i) - r'(2i + 1)      i = 0..31

It runs two complex 32-point fast Hadamard transforms,

    U_w = sum over i of (-1)^popcount(w & i) u_i        V_w likewise from v

with radix-2 butterflies that work on the pair values as the words arrive,
so only the last stages remain after the last word. The candidates are U_0 to U_31
(b7 = 0) and then V_0 to V_31 (b7 = 1). The largest metric
abs(Re) + abs(Im) wins, and ties go to the earlier candidate. With W the
winner and S the SOF sum, the projection Re W Re S + Im W Im S decides the
complement bit: b6 = 1 and P = -W when it is negative, b6 = 0 and P = W
otherwise. The header sum is H = S + P and the code is
b1..b5 = w[0]..w[4], b6, b7. The decoder accepts the header when the code
is tracked and the winner metric is at least PLS_THRESHOLD.

Headers whose words are all written go first, the one whose carrier has
the most stored symbols first, and the lower carrier on a tie. A complete header preempts a header that is
still arriving. The preempted header is read again from its buffer, from its
first word, when the decoder is next free. The exact order of the
transforms' butterflies is free, since every sum is exact.

3.5 Reference estimator
-----------------------

The CORDIC takes a 16-bit complex sum (X, Y), Pi or H, and gives its angle m
as a 16-bit fraction of a turn. The CORDIC serves the waiting reference
whose carrier has the most stored symbols, and the lower carrier on a tie,
so that a header held behind several pilot blocks does not wait for all of
them. The choice is made on the occupancy of the cycle before the record is
taken, and a record is taken only while its carrier's descriptor queue has
room for the result. It works on 20-bit signed x and y.

1. If X < 0 then x = -X << 2, y = -Y << 2, z = 0x8000, else x = X << 2,
   y = Y << 2, z = 0.
2. For i = 0 to 15, with x and y of the previous step: if y >= 0 then
   x += y >>> i, y -= x >>> i, z += A_i, else x -= y >>> i, y += x >>> i,
   z -= A_i.
3. m = z mod 2^16.

A_i = round(2^16 atan(2^-i) / 2 pi), which is 8192, 4836, 2555, 1297, 651,
326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0.

The carrier state is theta (32 bits, unsigned, 2^-32 turn), f (32 bits,
signed, 2^-32 turn a symbol), and the kind of the previous reference. The
first header after search loads theta = m << 16 and f = 0, and closes no
segment. The next reference, the first pilot block, takes the whole error
into both phase and frequency: the update below is made with Kp taken as
0 and with f' = s, so that the first segment is interpolated across the
whole measured drift and f starts from the measured frequency. Without
this, a residual frequency of 1e-4 turn a symbol with Kp = 2 and Kf = 16
leaves a prediction error of 0.42 turn by the sixth pilot block. Every later reference k, at distance D symbols from the centre of
reference k - 1, updates the state, all sums modulo 2^32:

    p      = theta + f D
    e      = signed(m << 16 - p)              missed header: e = 0
    ep     = e >>> Kp
    theta' = p + ep
    f'     = f + (e >>> Kf)
    s      = f + (((ep >>> 8) recip(D)) >>> 16)
    phase0 = theta + s d0

Here >>> is an arithmetic shift, recip(D) = floor(2^24 / D + 1/2) (17 bits),
and d0 is the distance from the centre of reference k - 1 to the first data
symbol of the segment, 18 after a pilot block and 45 after a header. Kp (0
to 15) and Kf (0 to 31) are the carrier's register fields, read when the
update is made. A reference centre is its first symbol plus 18 (pilot) or 45
(header). D is therefore 1,503 from a header to the first pilot block, 1,476
between pilot blocks and 63 + 90 r + off from the last pilot block to the
next header, which gives the 31 values that the recip table holds.

The segment closed by reference k is stored as a descriptor: first ring
index, length, phase0, step s, the first-of-frame flag, the frame's PLS code
and the ring index where the next segment starts. Each carrier has a queue
of two descriptors.

3.6 Derotator
-------------

The derotator serves carriers with a descriptor one word at a time, the
carrier with the most stored symbols first (lower carrier on a tie). Data
symbol j of a segment is rotated by phase0 + j s (modulo 2^32). The
per-carrier phase accumulator adds s once a symbol, in one cycle.

With a the accumulator, the table phase is
ph = ((a >> 16) + 32) >> 6 modulo 1,024. With q = ph[9:8], k = ph[7:0] and
T[k] = round(2047 sin(2 pi k / 1,024)) for k = 0 to 256, s0 = T[k] and
c0 = T[256 - k] give

====  ======  ======
q     sin     cos
====  ======  ======
0     s0      c0
1     c0      -s0
2     -s0     -c0
3     -c0     s0
====  ======  ======

The output is

    out_i = sat10((I cos + Q sin + 256) >>> 9)
    out_q = sat10((Q cos - I sin + 256) >>> 9)

where sat10 limits to -512 to 511. ``out_frame_start`` marks the first
symbol of the first segment of a frame, and ``out_slot_start`` every 90th
data symbol of a segment from its first. ``out_pls_code`` is the code of the
frame that the segment belongs to.

4 Latency
=========

The latency from the last symbol of a pilot block at the input pins to the
first rotated symbol of the segment it closes is at most 47 cycles without
contention. The planned budget is given below.

======================================================  ======
Step                                                    Cycles
======================================================  ======
input register, broadcast, pilot accumulate             3
CORDIC choice, 16 iterations, result                    18
recursion and step (one shared adder)                   8
segment ready, derotator arbitration, read request      3
SRAM read, capture register, bank mux register          3
phase, table, complex multiply, round, output           3
total (9 of margin)                                     38
======================================================  ======

The first segment of a frame cannot start before the previous frame's last
segment has left. That segment holds up to 1,440 symbols, and the first
pilot block of the new frame ends 1,476 symbols after the header. The first
output of a segment closed by a header must therefore appear within
83 cycles of the header's last symbol once the carrier's previous segment
has left (the reference reaches the derotator within 71). The header
budget is given below.

======================================================  ======
Step                                                    Cycles
======================================================  ======
input register, packer, last PLS word written           2
last word read and captured, last transform
stages, winner, code, header sum (measured 31 to 35)    35
CORDIC choice, 16 iterations, result                    18
recursion and step                                      8
derotator, read, rotation, output (as above)            9
total, against 83                                       72
======================================================  ======

4.1 Header latency under contention
-----------------------------------

The 83-cycle limit holds while the header decoder and the CORDIC are free.
The decoder takes complete headers before arriving ones, so a complete
header of another carrier can take it up to three cycles after the last
symbol of a header, either from the header itself while it is read as it
arrives, or before the header's complete flag has reached the registered
pick. The header is then read again from its first word. Once the flag is
set, the carrier with the most stored symbols is taken first, so no
second header goes ahead of the fullest carrier, and the CORDIC and the
derotator serve that carrier first in the same way. For the fullest
carrier the first output therefore follows the last header symbol within
206 cycles, as summed below. The sum holds while ``out_ready`` is high
from the last header symbol on and the segment before the header has
left by then. Output that an ``out_ready`` stall holds back delays the
first output as well, and section 5 carries the symbols that arrive
meanwhile.

======================================================  ======  ======================
Step                                                    Cycles  Unit
======================================================  ======  ======================
input register, written count, complete flag and pick,  3       input stage, carrier
the other header taken at the latest                            front, header decoder
other header: 24 word reads, one in four refused by     63      header decoder
its own writes, read pipeline, 26 steps, result
own header read again from its first word, the same     63      header decoder
result to reference record                              1       carrier front
CORDIC and recursion pass of another carrier taken a    30      reference estimator
cycle earlier (29), then the choice (1)
take to descriptor                                      24      reference estimator
descriptor to first output, behind three words and      22      derotator
five symbols of another carrier
total                                                   206
======================================================  ======  ======================

The bench run ``header_wait`` of the working tree based on commit 7073fba
drives both orders of the decoder (a complete header of carrier 3 taking
the decoder from the arriving header, and a complete header of carrier 0
taken in the idle decoder just before the complete flag of the header
reaches the pick), each with a pilot block of carrier 1 taking the CORDIC
one cycle before the header's reference. The segment that this pilot block
closes is read first, so two or three of its words are in the derotator
when the header's descriptor arrives. In six passes the carrier of the
other header is silent while it is read, and those headers reached their
first output after 186 to 188 cycles. In four more passes that carrier
sends a symbol in every cycle for 32 or 34 cycles after the last header
symbol, so its own writes refuse its header reads, and those headers
reached their first output after 197 to 201 cycles. In seven further
passes carrier 0 sends for 32 cycles, and carrier 1 also sends four data
symbols whose write refuses the first read of its segment, which moves the
word boundaries of that segment by one cycle against the descriptor. The
three of them without an ``out_ready`` stall reached their first output
after 200 to 202 cycles. In one pass ``out_ready`` is low for 300 cycles
that end 184 cycles after the last header symbol, as the descriptor
arrives, so the derotator then holds three words and five symbols of
carrier 1, the case of the derotator row. That header reached its first
output after 200 cycles. The worst of the run is 202 cycles, 4 below the
bound. The run thus reaches the case of the derotator row, but not its 22
cycles.

A header that closes a short last segment is not the fullest carrier's
while other carriers hold full segments. The derotator takes its segment
only when its carrier holds more symbols than every other carrier with an
open segment (section 4.2), so its wait depends on the symbol rates. While
every carrier receives one symbol in four cycles, the difference between
two carriers changes only when the derotator reads one of them, and the
wait is the time that the derotator needs to read the other carriers
down to the header's carrier. The longest wait falls on carrier 3, which
loses every tie, on frames with r = 4 (a last segment of 360 symbols,
16APSK normal or 32APSK short), when the three other carriers end headers
that close segments of 1,440 symbols in the same round. Its first output
then follows its last header symbol within 3,467 cycles, as summed below.
The sum holds while ``out_ready`` is high, every carrier receives one
symbol in four cycles from the last header symbol on, and the segments
before these references have left. With other rates the wait has no fixed
limit, as for the slow carrier of section 4.2.

======================================================  ======  ======================
Step                                                    Cycles  Unit
======================================================  ======  ======================
first segment of another carrier taken by the           184     header decoder,
derotator (the sum above less its derotator row)                reference estimator
symbols of the three other carriers above its own, at   3,249   derotator
most 1,533 each (a segment of 1,440, a header of 90
and 3 of word alignment) against 450 (its segment of
360 and its header), read at one symbol a cycle
one word more of each, since ties go to the lower       12      derotator
carrier
first read to first output, behind three words and      22      derotator
five symbols of other carriers
total                                                   3,467
======================================================  ======  ======================

With C carriers, each receiving one symbol in C cycles, the same sum gives
206 + 1,087 (C - 1) cycles: 3,467 at four carriers, 5,641 at six
(section 4.1.1) and 6,728 at seven.

The bench run ``short_header``, which follows ``pilot_wait`` in the same
simulation, tracks carriers 0 to 2 on normal 32APSK frames and carrier 3
on short 32APSK frames, all sending in turn, and lets the earlier segments
leave before each pass. The results of the working tree based on commit
fb13306 are given below.

===================================  ============  =============================
References of carriers 0 to 2,       Header of     Carriers 0 to 2
ending in the three cycles before    carrier 3
the header of carrier 3
===================================  ============  =============================
first pilot blocks after search      3,113 cycles  40, 73, 105 cycles (limit 138)
headers closing 1,440 symbols        3,339 cycles  98, 159, 215 cycles
===================================  ============  =============================

The worst, 3,339 cycles, is 128 below the bound. The first of the other
header segments started to leave 98 cycles after its header, so the first
read came about 90 cycles after the header of carrier 3, against 184 in
the sum. The three headers of carriers 0 to 2 are decoded one after
another, and section 4.1 bounds only the fullest carrier's, so the run
prints them without a limit. Every output was bit-exact, with no overrun.

4.1.1 Six carriers
~~~~~~~~~~~~~~~~~~

In ``cpr6_top`` the fullest carrier's bound stays 206 cycles, because no
step of the sum above depends on the carrier count. More carriers can
send headers that complete while the fullest carrier's header arrives,
and each of them can take the decoder from it. They are decoded one after
another, and the last of them is taken at most three cycles after the
fullest carrier's last header symbol, as in the first row. Once the
fullest carrier's complete flag is set, it goes first. The CORDIC and the
derotator serve it after the pass and the words in progress, as with four
carriers.

In ``cpr6_top`` the header decoder, the CORDIC and the derotator pick
from the occupancy of the cycle before, one cycle later than in
``cpr_top`` (``g_pick_stage`` in rtl/cpr_top.v). A count one cycle old
differs from the count of the cycle by one arriving symbol, or by the
symbols that one read or one segment end releases. The sums of this
section and of section 4.2 take the picks as exact. The bench runs below
use the RTL's picks and stay within the sums, and the occupancy model
picks on the counts of the cycle itself.

The ``header_wait`` run of ``cpr6_top`` drives the twenty passes above in
the same cycles. The header that takes the decoder and the header that
waits beside carrier 2 are sent in turn by carriers 5 and 0, 4 and 3, and
3 and 4. In the working tree based on commit bb97e7e its worst header
reached its first output after 202 cycles, 4 below the bound, and the
first pilot block after a header after 159 cycles, 33 below the bound of
section 4.2.

The wait of a header that closes a short last segment grows with the
carrier count. While every carrier receives one symbol in six cycles, the
highest carrier, 5, loses every tie, and its header waits until the
derotator has read the five other carriers down to its own occupancy.
The sum is given below, under the conditions of the four-carrier sum.

======================================================  ======  ======================
Step                                                    Cycles  Unit
======================================================  ======  ======================
first segment of another carrier taken by the           184     header decoder,
derotator (the sum above less its derotator row)                reference estimator
symbols of the five other carriers above its own, at    5,415   derotator
most 1,533 each against 450, read at one symbol a
cycle
one word more of each, since ties go to the lower       20      derotator
carrier
first read to first output, behind three words and      22      derotator
five symbols of other carriers
total                                                   5,641
======================================================  ======  ======================

The ``short_header`` run of ``cpr6_top`` tracks carriers 0 to 4 on normal
32APSK frames and carrier 5 on short 32APSK frames, all sending in turn,
and then goes on for 6,000 cycles. The results of the working tree based
on commit bb97e7e are given below.

===================================  ============  =================================
References of carriers 0 to 4,       Header of     Carriers 0 to 4
ending in the five cycles before     carrier 5
the header of carrier 5
===================================  ============  =================================
first pilot blocks after search      5,165 cycles  40, 73, 105, 133, 161 cycles
                                                   (limit 198)
headers closing 1,440 symbols        5,499 cycles  97, 159, 215, 271, 327 cycles
===================================  ============  =================================

The worst, 5,499 cycles, is 142 below the bound. The occupancy model
(``short_contention`` in ``model/occupancy.py``) gives 5,176 and 5,487
cycles for the two passes. The five headers of carriers 0 to 4 are
decoded one after another, so the last of them waited 327 cycles, and
only the fullest of them is bounded.

4.2 Pilot latency under contention
----------------------------------

The 47-cycle limit holds while the CORDIC and the derotator are free. A
pilot block's record waits in the CORDIC for the pass in progress and for
one pass of every other carrier whose record holds more stored symbols
(section 3.5). A carrier offers one record at a time, and its references
end at least 450 symbols apart, so no carrier offers a second record while
another waits, and at most CARRIERS - 1 = 3 passes precede a record. At the
derotator the segment's first word is read once its carrier holds the most
stored symbols of the carriers with an open segment and fewer than three
words are in flight. Both units give ties to the lower carrier, so among
carriers with equal occupancy carrier 3 is served last.

The carrier with the most stored symbols waits only for the pass in
progress, and its first output follows the last pilot symbol within 78
cycles (2, 30, 24 and 22 cycles in the steps below). The carrier with the
fewest waits longest. With all carriers sending in turn, one symbol in four
cycles each, and their pilot blocks ending in consecutive cycles (the
closest they can end, since the input carries one symbol a cycle), the
carrier taken last reaches the derotator after the other pilot segments
have been read below it. Its wait is summed below, without and with a
header segment of another carrier among them.

======================================================  ======  ======================
Step                                                    Cycles  Unit
======================================================  ======  ======================
input register, broadcast, pilot accumulate, record     2       input stage, carrier
on offer                                                        front
passes of three other carriers, the first taken in the  90      reference estimator
cycle that the record is offered (29 and the choice),
then 30 each
take to descriptor                                      24      reference estimator
descriptor to first output, behind three words and      22      derotator
five symbols of other carriers
total                                                   138
eleven words of a header segment taken just before      44      derotator
total beside a header segment                           182
======================================================  ======  ======================

With C carriers sending in turn, the sum is 48 + 30 (C - 1) cycles, and
44 cycles more beside a header segment: 138 and 182 at four carriers, 198
and 242 at six (section 4.2.1), and 228 and 272 at seven.

A header segment holds more symbols than a pilot segment closed at the
same time. Its 1,440 data symbols and a header window of 92 stand against
1,476, the word alignment of the two segment starts adds up to 3 and the
order of their ends 1, so it holds at most 60 symbols more. Its record is
taken just before the pilot block's when it is offered between the second
and the third choice. In the 30 cycles between the two descriptors the
derotator reads at least five of its words, because it is then the fullest
carrier with an open segment. The pilot segment then waits for at most
eleven of its words (40 symbols, and one word more for a tie to the lower
carrier), at four cycles a word, since both carriers receive a symbol in
that time. The pilot segments taken earlier have been read below it by
then.

The bench run ``pilot_wait`` of the working tree based on commit 7073fba
drives four carriers on normal 32APSK frames. In four passes their pilot
blocks end in consecutive cycles, in three orders, and the carrier
taken last reached its first output after at most 136 cycles. In two
passes a header of another carrier is taken third, and the pilot block
after it reached its first output after 158 and 165 cycles. With the
header taken second or first the worst was 142 and 130 cycles. The header
carriers themselves, the fullest, reached their first output after 70 to
106 cycles, inside section 4.1. At most 1,517 symbols had been written
since the start of a pilot segment at its first output, and every output
is bit-exact. The orders and leads of the passes gave the longest waits of
a sweep. The header row counts only five of the header segment's words as
read before the pilot segment's descriptor, and the run does not reach
that bound.

A carrier that holds fewer symbols than another carrier with an open
segment is not read until it holds the most. Its wait has no fixed limit.
It depends on how far the other carriers are above it and how fast it
gains on them, which is its own symbol rate plus the rate at which they
are read down (their pilot and header share of the input less the time
that ``out_ready`` is low). No carrier waits without end. The waiting
carrier's occupancy never falls while it waits, the others stay ahead of it
only while they hold more, and over any 15,000 cycles in which the
derotator reads only them their total falls by at least the spare capacity
of section 5 (60 symbols at full load). A carrier is also read whenever no
other carrier has an open segment. A header that closes a short last
segment beside carriers with full segments waits in the same way, and
section 4.1 bounds it for carriers that send at equal rates.

In the same run carrier 3 ends a pilot block with the three others and
then sends nothing while they share the input. Read fullest first at the
full input rate, they stay just above its 1,477 symbols until their own
segments are out, and its first output came 4,359 cycles after its pilot
block. The segment then gets only the derotator time that the others'
pilot blocks leave, and 14,000 cycles after the block 323 of its 1,440
symbols had left, about 100 in each pilot period of the others (4,428
cycles). At that rate the whole segment leaves about 60,000 cycles
(0.5 ms) after its pilot block. Sending one symbol in 100 cycles instead,
carrier 3 gains a few symbols on the others and was read after 623 cycles. This
long output delay of a slow or stopped carrier is a property of the
fullest-first rule, and a demapper cannot count on a bounded delay for
each carrier.

A pilot segment also starts only after its carrier's previous segment has
been read. After a header that waited as in section 4.1 and closed a
segment of 1,440 symbols, the first pilot block of the new frame waits for
that backlog. The header's segment starts to leave at most 206 cycles
after the last header symbol, and the pilot block ends at least 1,476
cycles after it. At the boundary the last word of one segment and the
first word of the next are both partial, so words of another carrier can
be read in between, as in the derotator row of section 4.1. At full rate
the pilot segment's first output therefore follows the last pilot symbol
within 206 + 1,440 + 22 - 1,476 = 192 cycles. The bound holds under the
conditions of section 4.1 while ``out_ready`` stays high up to that output.
A stall that ends after the header's derotator row has begun adds its
length, so the allowance gives up to 492 cycles. The occupancy model of
section 5 counts this case, whose peak falls at that pilot block.

The ``header_wait`` run of the working tree based on commit fb13306
measures this pilot block after each of its 20 headers. In three passes
carrier 2 sends in every cycle from its header to the pilot block, and
the pilot segment reached its first output after 127 to 159 cycles. The
worst, 159 cycles, is 33 below the bound. It followed a header whose first
output came after 188 cycles, and the pilot segment's first output left
1,448 cycles after that. The stall passes gave 124 and 127 cycles with the
stall ending before the header's derotator row, and 435 and 401 cycles
with it ending 800 and 460 cycles after the header. In the other passes
carrier 2 sends in every second cycle from 300 cycles after the header,
and the pilot block reached its first output after 42 to 45 cycles.

The occupancy that these waits add stays inside the budget of section 5,
which carries the header case at 1,726 symbols, or 2,026 with the
allowance. The fullest carrier's first read comes at most 71 cycles after
its last pilot symbol, since the read comes at least seven cycles before
the output, so at full rate it holds at most 1,476 + 3 + 71 = 1,550
symbols, or 1,850 with the allowance. A carrier held for the whole
182-cycle bound while it received a symbol in every cycle would hold at
most 1,654, or 1,954. While a carrier waits at the derotator another
carrier holds at least as many symbols, so no carrier holds more than the
fullest one, and a carrier that sends nothing cannot overrun (carrier 3
kept 1,477 symbols in the run, with no overrun).

4.2.1 Six carriers
~~~~~~~~~~~~~~~~~~

In ``cpr6_top`` at most CARRIERS - 1 = 5 passes precede a pilot block's
record, and the references still end at least 450 symbols apart, so no
carrier offers a second record while another waits. With six carriers
sending in turn, one symbol in six cycles each, and their pilot blocks
ending in consecutive cycles, the carrier taken last waits as summed
below. The header row is unchanged, because the two carriers receive
symbols at the same rate while the derotator reads the header segment
down to the pilot segment.

======================================================  ======  ======================
Step                                                    Cycles  Unit
======================================================  ======  ======================
input register, broadcast, pilot accumulate, record     2       input stage, carrier
on offer                                                        front
passes of five other carriers, the first taken in the   150     reference estimator
cycle that the record is offered (29 and the choice),
then 30 each
take to descriptor                                      24      reference estimator
descriptor to first output, behind three words and      22      derotator
five symbols of other carriers
total                                                   198
eleven words of a header segment taken just before      44      derotator
total beside a header segment                           242
======================================================  ======  ======================

The ``pilot_wait`` run of ``cpr6_top`` drives six carriers on normal
32APSK frames in ten passes like those above. Its orders were chosen by
hand, not by a sweep. In seven passes carrier 2 or carrier 5, which start
one symbol later than the others, ends second, and four passes place a
header of carrier 2, 5, 1 or 0 among the pilot blocks. In the working
tree based on commit bb97e7e the carrier taken last reached its first
output after at most 193 cycles, 5 below the bound, and at most 194
cycles beside a header segment, so the run does not reach the header
row. At most 1,549 symbols had been
written since the start of a segment at its first output. The occupancy
model (``pilot_contention``), which takes 30 cycles from one CORDIC take
to the next, gives 194 cycles over the ten orders in which carrier 5 ends
second behind each other carrier, and 193 cycles with a header of any
carrier ending from 2 rounds after to 12 rounds before the pilot blocks,
in steps of 2. It gives 137 and 161 cycles with four carriers.

A stopped carrier waits longer with six carriers, because five carriers
share the input and are read down more slowly. Carrier 5 of the run ended
a pilot block with the others and then sent nothing, and its first output
came 7,239 cycles after its pilot block. Sending one symbol in 100 cycles,
it was read after 429 cycles.

A carrier held for the whole 242-cycle bound while it received a symbol
in every cycle would hold at most 1,476 + 3 + 235 = 1,714 symbols, or
2,014 with the allowance, 34 below 2,048. No carrier holds more than the
fullest one, as with four carriers.

5 Buffer occupancy and output allowance
=======================================

A symbol is still needed from its arrival until the derotator has read its
word, or, for reference symbols, until their reference is measured. The
release index of a carrier is the first symbol still needed, kept as a
12-bit count like wp. In search it trails wp by 26 symbols (not below the
clear point). At an SOF hit it stops at the header start, and when the
first header's reference is taken it moves to the header start plus 90.
From then on the derotator moves it. It gives a ring index, and the carrier
advances its count to that index, since the index only moves forward and
by less than 2,048. Occupancy is wp minus the release index rounded down to
a word. A symbol that arrives
when occupancy is 2,048 is an overrun. The carrier's overrun status is set,
the symbol is dropped and the carrier is flushed.

The budget for one carrier at full rate is given below.

=====================================================  =======
Item                                                   Symbols
=====================================================  =======
data segment                                           1,440
header window (90 and a slip of 2)                     92
its own header, reference and first read (section 4)   76
one CORDIC and recursion pass already under way        29
one complete header that preempts it (24 words, its
own writes taking one cycle in four)                   89
words and write alignment                              4
total                                                  1,730
out_ready allowance (backlog)                          300
total with the allowance                               2,030
margin to 2,048                                        18
=====================================================  =======

The three rows after the header window carry the header latency under
contention of section 4.1 (194 symbols). At full rate the fullest
carrier's first read is granted at most 191 cycles after its last header
symbol, since the other header then has no writes of its own and the read
comes at least seven cycles before the output. One of those cycles
carries the other carrier's pilot symbol, so at most 190 symbols of the
carrier arrive after its header, and its occupancy stays at or below
1,726, or 2,026 with the allowance. In the bench run ``header_wait`` of
the working tree based on commit 7073fba, at most 1,718 symbols had been
written since the first word of the closed segment when its first output
left (at most 1,700 in the passes in which the other header's carrier
sends, since carrier 2 is then idle for those cycles).

The occupancy model adds the worst allowance stall to this wait. Carrier 3
receives normal 32APSK frames in every cycle that carriers 1 and 2 leave.
A complete header of carrier 2 takes the decoder from the header of
carrier 3 one cycle before its last symbol, a pilot block of carrier 1
ends 113 cycles after that symbol and takes the CORDIC first, and
``out_ready`` is low for 300 cycles ending 460 cycles after it. This is the
worst alignment that the model's search found. The backlog of the wait
and the stall is repaid only by pilot symbols, so the occupancy peaks at
1,996 symbols 1,480 cycles after the header end, at the next pilot
block. That is 52 below 2,048 and inside the 2,030 of the budget, and a
stall from the same start must last 352 cycles to overrun. The figures
come from the occupancy model of the working tree based on commit 947d71a,
whose model test ``test_contention_allowance`` runs this case and its
neighbours. The model is abstract. Its pipeline steps are the cycle
constants at the head of ``model/occupancy.py``, and it has no delay from
a complete header to the decoder's pick, so the idle-path order of the
bench run is not part of it.

The bench run ``header_wait`` combines the stall with the contention at
RTL. In four of its passes ``out_ready`` is low for 300 cycles, ending at
the last header symbol of carrier 2, 184 cycles after it, 460 cycles after
it (the model's alignment) and 800 cycles after it. The pass before each
of them ends without idle cycles, so that the stall meets the output
backlog, and carrier 2 sends in every cycle for 1,600 cycles after its
header, past its next pilot block. The other passes end with 200 idle
cycles. The run counts the stored symbols of carriers 1 and 2 in every
cycle at the ports, from the oldest symbol that has not left, rounded down
to a word. Because the derotator releases a word when it reads it, the
count is at least the occupancy, and it exceeds it by the symbols that
have been read and have not left. The results of the working tree based on
commit 7073fba are given below.

===========================  ===============  ===============  ============
Stall ends after the header  Peak, carrier 1  Peak, carrier 2  First output
===========================  ===============  ===============  ============
0 cycles                     1,488            1,692            197 cycles
184 cycles                   1,497            1,695            200 cycles
460 cycles                   1,482            1,969            474 cycles
800 cycles                   1,635            2,003            200 cycles
===========================  ===============  ===============  ============

In the working tree based on commit fb13306 three more passes follow the
stall ending 460 cycles after the header, so the rest of that frame
alternates symbols of carriers 1 and 2, and carrier 1 peaks there at
1,637 symbols. The other figures of the table are unchanged.

The peak of 2,003 symbols came 1,535 cycles after the header, just after
the next pilot block of carrier 2, and is 45 below 2,048. It lies 7
above the model's 1,996, which is given as a comparison only. No carrier
overran, and every output was bit-exact. A stall that ends by 184 cycles
after the header, before the derotator row of section 4.1 begins, or
that starts 206 cycles or more after it, leaves the bound of section 4.1
in force, and the run holds those headers to 206 cycles. The stall
ending 460 cycles after the header lies across the wait and holds the
first output back to 474 cycles.

The output link has only the frame's pilot and header share as spare
capacity, which is smallest for normal QPSK frames (882 of 33,282 symbols,
2.65%). In any 15,000 cycles at full load this gives 14,602.5 data
symbols on average. A window of 15,000 symbols of a normal QPSK, 8PSK or
16APSK frame can hold ten pilot blocks and no header, so its spare
capacity is only 360 symbols. ``out_ready`` may therefore be low for at
most 300 cycles in any window of 15,000 (the allowance). The backlog that
the allowance leaves is budgeted in the table above, and the worst window
still repays 60 symbols.

5.1 Six carriers
----------------

The budget above is that of the fullest carrier, and it holds unchanged
in ``cpr6_top``: 1,730 symbols, 2,030 with the allowance, 18 of margin to
2,048. Its rows after the header window come from the fullest carrier's
bound of section 4.1, which does not depend on the carrier count, and a
carrier that waits at the derotator holds no more than the fullest one.

The occupancy model checks this with six carriers
(``test_contention_allowance_at_six`` in ``model/test_cpr6_top.py``). Its
contention case then adds three carriers whose complete headers wait
beside the header of carrier 5, and the estimator takes 30 cycles from one
CORDIC take to the next. At the alignment that the four-carrier search
found, the peak is 1,996 symbols, and five cycles later 2,000, the same as
with four carriers and the same pass. The alignment was not searched
again with six carriers.

The ``header_wait`` run of ``cpr6_top`` combines the stall with the
contention in the same cycles as with four carriers, with the carriers of
section 4.1.1. The results of the working tree based on commit bb97e7e
are given below.

===========================  ===============  ===============  ============
Stall ends after the header  Peak, carrier 1  Peak, carrier 2  First output
===========================  ===============  ===============  ============
0 cycles                     1,488            1,692            197 cycles
184 cycles                   1,497            1,679            184 cycles
460 cycles                   1,637            1,969            474 cycles
800 cycles                   1,635            2,003            200 cycles
===========================  ===============  ===============  ============

The peak of 2,003 symbols is 45 below 2,048, as with four carriers. No
carrier overran, and every output was bit-exact. The ``allowance`` run
of ``cpr6_top`` sends its frames on carrier 4, with four pairs of frames
in place of seven, and the ``beyond`` run on carrier 3.

6 Resets
========

Each reset is asserted asynchronously in its own domain and released
through a two-stage synchronizer, bypassed in test mode. Each reset also
enters the other domain through a two-stage synchronizer there, on both
edges, and its output is a synchronous clear of that side's handshake
state. The behaviour seen at the ports and the minimum lengths are given in
the interface specification.

7 Carrier control
=================

A carrier is enabled by its ENABLE bit. Clearing the bit, or a flush,
starts draining. While a carrier drains, no symbol of it is accepted, its
descriptors and reference are dropped, the header decoder abandons its
header, the CORDIC and recursion drop its entry, and the derotator drops
its words in flight. When nothing of the carrier is left in flight, one
clear cycle resets its packer, buffer port, tracker, estimator and
derotator state. The carrier is then idle, or, if still enabled, starts in
search. Words already in the output queue leave normally. The drain does
not wait for the output queue. An ``out_ready`` stall holds it only while
words of the carrier wait in the derotator behind a word of another
carrier.

Carrier control drives the enables of the CARRIERS carrier gates and of
the shared gate (section 8).

8 Clocks, gating and test
=========================

clk_core enters at the southwest corner. The input stage, the core side of
the register port, the register file and carrier control run on the free
clock, because they must answer while every carrier is disabled. One buffer level feeds one clock
gate per carrier and one for the shared datapaths. Each of these gates is
enabled only in the cycles in which a register below it must change, and
every term of an enable is a register output, so the enable is settled
early in the cycle. The terms are listed below.

=================  ==============================================================
Gate               Enable terms
=================  ==============================================================
carrier c          a symbol of carrier c in the input register (``arrive``, set
                   only for an enabled or active carrier), the carrier's pulse
                   registers (``metric_valid``, ``write_req``, ``read_issued``
                   and the frame tracker's ``window_done``, ``pilot_wait``,
                   ``pilot_check``, ``frame_load``, ``segment_load``,
                   ``flush_req``, ``overrun``, ``lock_lost``), its reference
                   record (``ref_valid``), its buffer read requests from the
                   decoder and the derotator, the decoder's result strobe, and
                   drain or clear
shared             decoder work (busy, result strobe, pick), any ``hdr_pending``,
                   estimator work (candidate, engine, a record waiting with room
                   in its queue, a descriptor pop), ``derotator_busy`` (which
                   covers ``out_valid``), any ``desc_valid``, and any drain
=================  ==============================================================

The derotator's release update (``rel_load``) is not a term, because it is
set only together with the carrier's ``read_issued``. While a carrier
receives no symbols its gate stays closed, and its write pointer, release
index and tracker state hold. Below them,
register groups that share an enable have their own gate, and multiplier,
CORDIC and table operand registers load only on a valid symbol (section
8.1). At least 90% of flip-flops are behind a gate.

Three more gates sit on the free clock: the input stage's data gate,
enabled by ``in_valid`` while any carrier is enabled or active, and the
register file's configuration and read-data gates, enabled by a write and
by an access. With the carrier gates and the shared gate, CARRIERS + 4
gates therefore sit at the top of the core tree.

The tree of ``cpr_top`` is built in two parts. From the southwest pin a
trunk of repeaters at most 550 um apart reaches a hub at the centre of the
gated logic, and one hub buffer drives its eight top gates. From each of
these gates, branches of at most eight loads reach its inner gates and the SRAM
clock pins, and every inner gate is placed at the centre of its
registers. The flow's tree builder then builds the nets below the inner
gates and balances the whole clock. Delay buffers that lift registers
past the latest unbuffered register are removed again, and the SRAM clock
pins are left up to 0.45 ns ahead of the latest register, because the
SRAM's write data needs about 1 ns of hold at slow. Each SRAM clock pin
must arrive 0 to 0.45 ns ahead of every clk_core register on the macro's
own pins at slow, the window scaled by the mean insertion delay at the
other corners. The pins are first set on placement estimates after the
tree, and routing moves the SRAM branches against the others by up to
0.12 ns (run r15), so the routed-database ECO measures each window again
on sign-off's routed parasitics, in two stages. First, a register that
lies more than 0.33 ns above the earliest register of a window loses the
nearest delay buffer above it, so that each window keeps about 0.12 ns of
room (in run r15 four address registers shared by all four SRAMs sat
0.1 ns after every other register on those pins, behind balance buffers of
the tree builder). Then a pin outside the middle third of its room is
moved towards the middle through the buffers that drive it alone: a
smaller buffer makes it later, and one delay buffer removed, alone or with
a smaller buffer, makes it earlier. Insertion delay must
not exceed 2.7 ns and skew 0.6 ns at any corner, both taken from late
arrivals at every register and SRAM clock pin.

Clock gates are sg13g2_slgcp_1 behind the wrapper ``cpr_clock_gate``, with
``test_mode`` on the test enable, so every gate is transparent in test. The
SRAM wrapper holds A_MEN low in test mode.

Scan is full. Chains 0 to CARRIERS + 2 hold the clk_core flip-flops,
balanced, and chain CARRIERS + 3 the clk_reg flip-flops, so no chain
crosses a clock. In shift mode both clocks run at 25 MHz. The first
synthesis of ``cpr6_top`` (section 10.2) has 8,756 flip-flops, 50 of them
on clk_reg, which come to about 970 for each of its nine clk_core chains.

8.1 Operand hold
----------------

The shared header decoder, estimator and derotator each have a valid
condition, the OR of their own pipeline valid flags. An operand register
of a shared multiplier, CORDIC or table may change only at a clock edge
that ends a cycle in which its unit's condition is true. Where the next
value is decoded from a free-running step or block count, the register
therefore loads under that unit's stage flag. The Hadamard block registers
(``load_block``, ``block_signs``, ``first_block``) load on
``read_valid_2``, the Booth selects (``select_one``, ``select_two``,
``negate``) and ``mac_first`` load in ``compute``, and the recursion's
``cordic_iteration`` loads while ``running`` is set. The valid condition
of each unit is given below.

==============  ====================================================================
Unit            Valid condition (OR of the flags)
==============  ====================================================================
header decoder  ``take``, ``read_valid_1``, ``read_valid_2``, ``word_valid``,
                ``load_valid``, ``share_valid``, ``row_valid``, ``scan_valid``,
                ``survivor_valid``, ``compute``
estimator       every bit of ``ref_valid``, ``engine_active``
derotator       ``emit``, ``index_valid``, ``table_valid``, ``rotate_valid``
==============  ====================================================================

The rule covers the 64 operand registers below, named by their path in
the unit.

==============  =====================  ================================================
Unit            Datapath               Operand registers
==============  =====================  ================================================
header decoder  Hadamard transform     ``bank_word``, ``hold_word``, ``block_signs``,
                                       ``first_block``, ``load_block``,
                                       ``u_hadamard.row``,
                                       ``u_hadamard.result_first``,
                                       ``u_hadamard.result_second``, and
                                       ``top_line`` and ``bottom_line`` of the
                                       commutators of ``u_stage_1`` to ``u_stage_3``
                                       and ``u_commutator_4`` (16)
header decoder  correlation MAC        ``share_re``, ``share_im``, ``sof_re``,
                                       ``sof_im``, ``u_operands``, ``v_operands``,
                                       ``winner_re``, ``winner_im``, ``select_one``,
                                       ``select_two``, ``negate``, ``mac_first``,
                                       ``accumulator`` (13)
estimator       CORDIC and             ``carrier``, ``u_cordic.x``, ``u_cordic.y``,
                reciprocal table       ``u_cordic.z``, ``u_recursion.cordic_iteration``,
                                       ``u_recursion.reciprocal`` (6)
estimator       recursion multiplier   in ``u_recursion``: ``theta_old``,
                                       ``frequency_old``, ``predicted``,
                                       ``error_shifted``, ``step``, ``partial``,
                                       ``m_frequency``, ``m_frequency_16``,
                                       ``m_frequency_256``, ``m_predicted``,
                                       ``m_quotient``, ``m_step``, ``m_step_16``,
                                       ``m_error``, ``low_one``, ``low_two``,
                                       ``low_neg``, ``high_one``, ``high_two``,
                                       ``high_neg`` (20)
derotator       octant table and       ``index_symbol``, ``table_symbol``, and in
                rotator                ``u_sincos``: ``table_phase``, ``sine``,
                                       ``cosine``, ``sine_negative``,
                                       ``cosine_negative``, and in ``u_rotator``:
                                       ``saved_i``, ``saved_q`` (9)
==============  =====================  ================================================

The rule is checked in simulation on the ``idle``, ``gap`` and
``two_carrier`` runs of the testbench, where one probe per register
counts every change that follows a cycle without its unit's condition.
The check fails on any such change, on a register that is not found, and
on a run that does not pass. The list is kept in
tests/cases/operand_registers.txt.

9 Floorplan
===========

The core is a rectangle 1.4 times as wide as it is tall, sized so that
standard cells and macros fill 53% of it at the first placement. With A the
synthesized cell area (flip-flops at the size of their scan twins) plus the
macro area, the core width is sqrt(1.4 A / 0.53) and the height is the
width over 1.4. With four carriers the macros stand in one row against the
north core edge and one against the south edge, facing a central channel
that holds all the logic. The arrangement for each carrier count, the
regions and the pin sides are given in the floorplan section of the
integration notes.

9.1 Routing check of the ECO
----------------------------

The detailed router's own rules accept some shapes that the PDK's DRC
deck flags. In run r10 it joined a stacked Via1 and Via2 with a 5 nm
Metal2 jog, which the deck reports as M2.b (Metal2 space or notch), and
the same kind of jog can appear on any net after any change upstream.
The ECO stage (``make eco``) therefore checks its own routing with the
deck before filler placement, as follows:

1. The block is written as DEF and streamed to GDS with the layouts of
   the standard cells and the SRAM, as the flow streams the final layout.
2. The deck's tables that a detailed route can break run on it flat:
   metal1, metaln, via1 and vian (rules M1 to M5 and V1 to V4).
3. Each marker is mapped to the signal and clock nets whose wire, patch
   or via shapes in the database touch the marker's bounding box on its
   layers (Metaln for an Mn rule, Vian and Metaln for a Vn rule).
4. The routing of those nets is removed and the detailed router draws
   them again, with the antenna repair of the stage.

The steps repeat until the deck finds no marker, for at most
``ECO_DRC_ROUNDS`` rounds (3). The stage fails when markers remain after
the last round, and at once when a marker touches no routed net, since a
marker on a cell, a macro or a supply wire cannot be removed by routing.
Each round leaves its markers and nets under build/eco/drc.
``make check-eco-drc`` runs the same check on the final layout without
routing, and ``make check-eco-drc-bad`` shows it failing on planted
Metal2 spacing faults. Sign-off's drc check still runs the whole deck on
the final GDS, which carries the fillers that this check does not see.

9.2 Antenna ratio at macro inputs and ports
-------------------------------------------

The router's antenna check (``check_antennas``) counts the routed wires
of a net against the gates that the cell and macro LEFs give, and leaves
out two areas that the kit's antenna deck counts in the GDS. An SRAM
input carries its own metal inside the macro, which the SRAM's LEF gives
as a cumulative ratio (ANTENNAMAXAREACAR, 54 to 56 on the address pins),
and a port's net carries the block's pin shape (0.144 um2 on Metal2 or
Metal3). On the final layout of run r16 the two nets below passed the
router's check and broke the kit's cumulative limit of 200 once the
deck's count was made with a diode counted only on the layers that join
it to the gate.

=========================================  ================  ======  =====================
Input                                      check_antennas    Added   Deck, diode by layer
=========================================  ================  ======  =====================
SRAM of carrier 0, A_ADDR[6] (Metal2)      171.5             55.4    227.3
input buffer of reg_wdata[13] (Metal3)     199.95            0.72    200.7
=========================================  ================  ======  =====================

The ECO stage therefore takes, after its routing, each SRAM input and
each cell input on the net of an input port, adds the missing ratio to
the cumulative ratios that ``check_antennas`` reports for that pin, and
gives an input at or over the limit an antenna diode (sg13g2_antennanp)
beside its pin, with every other cell held in place. The nets with a new
diode are routed again, and the check repeats for at most two rounds,
after which the stage fails. ``make check-macro-antenna`` runs the same
check on the final layout, and ``make check-macro-antenna-bad`` shows it
failing on the base layout, which holds the two inputs above.

9.3 Floorplan and clock of cpr6_top
-----------------------------------

The derivative is placed in arrangement A, chosen at global route over
arrangement B in run d01 (runs/d01_floorplan_trials.rst). Its six macros
stand in three rows of two in R0 or MX. The south row lies against the
south core edge with its pins facing north, east of a pocket that keeps
the southwest corner free for the clock root and the symbol inputs. The
middle row is flush with the west and east core edges with its pins
facing the north channel, which is the larger of the two channels
(``FP_NORTH_SHARE = 0.55`` of the free height). The north row lies
against the north edge with its pins facing south. The north channel
therefore holds four pin edges and the packers and ports behind them, and
the south channel the south row's two, the shared units and the output
stage at its east end. The spine between the columns is the core width
less 1,568.96 um and the keep-outs (540 um in run d02). The keep-out is
20 um on every macro edge that does not carry pins, against 10 um in
cpr_top, because global routing in run d01 overflowed where the east
middle macro's pin-edge keep-out meets the spine.

The derivative's RTL is frozen at commit 88f2e90, the first commit
whose RTL carries the registered occupancy of the picks (section 4.1.1).
Its outline was computed by flow/floorplan.tcl from that RTL's netlist,
with flip-flops at their scan size, and is fixed in flow/cpr6_top.mk. The
outline is given below, on the placement site grid (0.48 x 3.78 um) with
the core margin of cpr_top.

==========================  ==================  ==================
Figure                      Core                Die
==========================  ==================  ==================
width                       2,149.44 um         2,169.60 um
height                      1,534.68 um         1,557.36 um
area                        3,298,702 um2       3,378,848 um2
aspect (width / height)     1.4006              1.3931
==========================  ==================  ==================

The placed area is 1,748,912 um2 (720,157 um2 of logic, 128,140 um2 of
scan growth and 900,614 um2 of macros), 53.02% of the core, and
``make cpr6-check-floorplan`` passes 59 of 59 items on run d03's
placement in this outline (utilization 53.02% against 53% within one
point).

The clock keeps the depth of cpr_top's tree from the pin. The ten gates at
the top of the core tree (CARRIERS + 4) are split over two hub buffers
side by side, each driving at most eight, and the last trunk repeater
drives both hubs. Inner gates of more than 64 registers need a third
buffer level below the gate, so they hang on their own buffers beside
their top gate, one branch level above the others
(``CLOCK_EXPRESS_SINKS``).

The macros' obstructions cover Metal1 to Metal4, so no vertical wire can
cross a macro, while Metal5 passes over it east to west. The middle row
therefore parts the north channel from the south channel everywhere but
at the spine, and a clock net with loads on both sides detours round the
row (1.2 ns on one 450 um net in run d02). Three rules keep the tree off
such detours.

- An inner gate whose registers lie both north and south of the middle
  row gets a clone for the smaller side (``CLOCK_SPLIT_SIDES``), fed by a
  branch through the spine. Run d04 has 41 clones holding 359 registers.
  The enable of such a gate reaches both copies as a data net.
- Groups of branch loads never span the row, and every branch and the
  trunk follow the shortest staircase whose vertical legs clear every
  macro keep-out.
- Each top gate drives one buffer beside it for every eight branch
  buffers (``CLOCK_GATE_DRIVER``). sg13g2_slgcp_1, the kit's only clock
  gate, has the drive of a small buffer and took 0.56 ns at slow into
  nine buffers.

The global router gives its clock layer range only to clock nets that
drive no register (flow/fastroute.tcl), so the trunk, hub and branch nets
route on Metal4 and Metal5 (0.63 and 0.68 ohm per um, against 2.49 ohm for
the kit's clock wire estimate), and the leaf nets on the signal layers.
Placement estimates of clock nets take the same two layers
(flow/wire_rc.tcl). With sg13g2_buf_16 at slow, a line repeated on Metal4
or Metal5 alone takes 0.276 or 0.197 ns/mm at its best span of 1,100 or
1,500 um. The trunk repeaters stand at most 800 um apart, short of those
spans, so that the clock slew stays within its limit of 150 ps at
typical at the end of a vertical Metal4 span.

The insertion delay is budgeted by segment below, as placement estimates
at slow after the tree (``make cpr6-clock-estimate``, the latest register
without a balance buffer of the tree builder). An arrangement is accepted
at an estimate of at most 2.55 ns, and the check fails above it. The
column for run d02 is the tree of the first pass, the column for run d04
the tree of the rules above on run d03's placement.

======================================  ==========  ==========  ==========
Segment                                 Budget      Run d02     Run d04
======================================  ==========  ==========  ==========
pin, root and trunk to the hub input    0.85        0.861       0.506
hub buffer                              0.15        0.162       0.143
top gate, gate driver and gate buffer   0.50        0.693       0.587
branch to the inner gate, and the gate  0.55        0.988       0.552
leaf tree                               0.65        0.558       0.450
total                                   2.70        3.262       2.238
======================================  ==========  ==========  ==========

Run d02 missed the budget in the top gate and the branches, and on the
routed first pass (run d03) the tree reached 4.374 ns of insertion with
1.997 ns of skew at slow, because clock nets crossed the middle row
(runs/d03_first_pass.rst). Run d04 reads 2.238 ns on placement wires and
2.311 ns on global-route parasitics, with the latest and earliest
registers 0.43 ns apart, and its routed layout after the ECO 2.455 ns of
insertion with 0.586 ns of skew at slow (runs/d04_second_pass.rst).

The derivative's routed layout is repaired in four ECO rounds: ``make
cpr6-eco`` on the base run's routed database, and ``make cpr6-eco2``,
``make cpr6-eco3`` and ``make cpr6-eco4`` each on the finished database
of the round before, each on sign-off's parasitics of the database it
starts from, since each round's rerouting moves some nets past the
limits that its repair had read (run d04). Beside cpr_top's steps, the
first two rounds buffer a cell that the kit has in one size, or a flop,
that drives more than 60 fF on a path short of the setup margin, and
their window stage may remove any buffer that drives an SRAM clock pin
alone. The second round also sizes up size-1 drivers from 285 fF (their
limit is 300 fF), puts a buffer at a macro input whose driver has no
larger size and is over the macro's slew limit, removes delay buffers
above registers more than 0.25 ns above the earliest of a window, and
may move the input of a pin's own chain one or two buffers up the tree.
After the second round (run d05) setup and hold, slew and capacitance
were met, but four SRAM windows were missed by up to 0.039 ns, since
that stage judges its moves at slow alone on placement estimates.

Rounds 3 and 4 change SRAM clock paths alone (run d06). A probe
(flow/sram_pin_probe.tcl) measures, one corner a session on the
parasitics that ``make check-clock`` extracts, what each change would
shift: a buffer at the pin, a buffer of the pin's own chain at another
size, and in round 4 a chain buffer on nets spanning less than 300 um
taken out. flow/sram_pin_choose.py gives each SRAM with less than
0.02 ns of margin over slow, typical and fast the change, or pair of
changes, with the largest margin, if it gains at least 0.005 ns and
keeps the pin's slew at typical under 0.135 ns. Round 3 brought
carriers 1 and 4 into their windows by resizes and a buffer at carrier
1's pin, but the buffers at the pins of carriers 2 and 5, at the ends
of nets 450 and 615 um long, came out about 0.1 ns later than their
estimates, since those nets were routed again with about twice their
wire capacitance; round 4 therefore tries no buffer at a pin, and took a
delay buffer out of carrier 2's chain and sized carrier 5's up. After
round 4 every SRAM window is met at every corner, the least margin
0.003 ns (carrier 4 at fast), with insertion and skew 2.457 ns and
0.524 ns at slow (runs/d06_sram_clock_rounds.rst).

10 Size
=======

The first full synthesis (run r01, six carriers) gave 81,836 logic cells,
which led to the hard-limited correlator and to smaller transform,
recursion and rotation datapaths. The revised RTL was synthesized with the
flow's settings at every accepted carrier count (run r02). The counts below
leave out buffers and ties.

========  ===========  ==============
Carriers  Logic cells  Logic area
========  ===========  ==============
4         31,275       561,852 um2
5         35,565       638,300 um2
6         39,694       713,923 um2
7         43,843       789,704 um2
========  ===========  ==============

Four carriers come nearest 33,000 cells, so CARRIERS is 4 in ``cpr_top``.
Each further carrier costs about 4,200 cells and 76,000 um2 of logic
besides its 150,102 um2 macro.

The planned size of ``cpr_top`` is about 33,000 cells, and its size
figures in this document and the README are measured against it. The
locked limits of each level hold a separate ceiling on the synthesized
count, ``cells = 66000``. It is twice the planned size because synthesis
settings alone move the count by about half, and sign-off's size check allows 1.5 times the ceiling, so 99,000
cells. The ceiling only catches a netlist that has lost its structure; it
is not the design's size target.

10.1 Freeze of cpr_top
----------------------

The RTL was frozen at the RTL of commit 61b768e, which runs r11 to r14
use. From the freeze on, an RTL change needs a reason taken from a
report, a review finding or a failing test, named in its commit message
and in the record of the run that follows it. One change has been made
since. Commit 85d6fef guards the loads of seven operand registers of the
header decoder and the recursion, because the operand hold check of
section 8.1 failed on them, and run r15 is the first to use it.

The outline was computed from the synthesis of the RTL of commit e91ad51
(run r05, also the RTL of run r06), with the areas below, and is fixed in
flow/config.mk (``FP_CORE_AREA``), so later netlists are placed in it. The
locked limits hold the die of this outline as goals, within about 0.06 um
of width and height. The RTL of commit 61b768e synthesizes to
31,260 logic cells and 562,275 um2 of logic (run r08, repeated in runs r11
to r14), 53.00% of the frozen core at first placement.

==============================  ==========================
Figure                          Value
==============================  ==========================
logic cells                     31,209 (buffers and ties aside)
logic area                      563,021 um2
added by scan flip-flops        99,647 um2
macro area (four SRAMs)         600,410 um2
core                            1,826.40 x 1,304.10 um
core origin in the die          (10.08, 11.34) um
die                             1,846.56 x 1,326.78 um
die area                        2,449,979 um2
utilization at first placement  53.03%
==============================  ==========================

10.2 Size of cpr6_top
---------------------

The first synthesis of ``cpr6_top``, the ORFS synthesis of commit 405a854
with flow/synth.tcl, gave the figures below, next to those of
``cpr_top``'s release.

=============================  ==============================  ======================
Figure                         cpr_top, release 1.2            cpr6_top, commit 405a854
=============================  ==============================  ======================
logic cells (buffers and ties  31,174 (sign-off size check,    39,904
aside)                         run r19)
flip-flops                     6,870 (``make check-gated``,    8,756
                               run r19)
=============================  ==============================  ======================

With buffers and ties the netlist of ``cpr6_top`` has 50,771 cells. Its
standard cells take 715,218 um2 and its six macros 900,612 um2.

The plan put six carriers at about 33,000 cells. The two levels differ by
8,730 cells and 1,886 flip-flops over two carriers, so each carrier costs
about 4,365 cells, about 940 of them flip-flops, and the shared units take
about 13,700 cells. Within 33,000 cells the shared units would leave about
3,200 cells a carrier, about 1,150 fewer than a carrier of the RTL takes.
Of the flip-flops of one carrier, counted by name in the synthesized
netlist, 198 hold the SOF correlator's partial sums, 279 the estimator's
phase, frequency and two segment descriptors, 128 the packed write word and
the read capture register, and 116 the derotator's step, phase
accumulator, read position and slot count.

The planned size of ``cpr6_top`` is therefore corrected to its synthesized
count, 39,904 logic cells, and its size figures are measured against it.
Its locked ceiling, ``cells = 66000``, is twice the 33,000 of the plan and
serves as in section 10. The frozen RTL (commit 88f2e90, section 9.3)
adds the registered pick occupancy, 72 flip-flops, and synthesizes to
39,854 logic cells and 8,828 flip-flops (run d02), 50 cells fewer than
the first synthesis although it adds 72 flip-flops. The two netlists
were not compared unit by unit.

11 Unit interfaces
==================

All units run on clk_core (a gated branch of it). Per-carrier buses are
flattened, carrier c in bits [W*c +: W]. Active-high, except the resets.
Every unit has ``clk``, ``rst_n`` (core reset, asynchronous assert) and
``test_mode``. ``clear[c]`` is the one-cycle clear of carrier c and
``drain[c]`` is high while carrier c drains.

11.1 Input stage to carrier fronts
----------------------------------

=============  =====  ==========================================
Signal         Width  Meaning
=============  =====  ==========================================
sym_valid      C      one-hot, symbol for carrier c this cycle
sym_i, sym_q   8, 8   the symbol, shared
=============  =====  ==========================================

11.2 Carrier front (``cpr_carrier``)
------------------------------------

The carrier front has the ports below, besides the symbol input, clock,
reset, ``clear`` and ``test_mode``. Its clock is the carrier's gated clock.

====================  =====  ====  ================================================
Signal                Width  Dir   Meaning
====================  =====  ====  ================================================
cfg_threshold         16     in    SOF_THRESHOLD
cfg_track_threshold   16     in    SOF_TRACK_THRESHOLD
cfg_pilot_threshold   16     in    PILOT_THRESHOLD
cfg_lock_misses       3      in    LOCK_MISSES
hdr_rd_req            1      in    header decoder read request
hdr_rd_addr           9      in    its word address
hdr_rd_grant          1      out   granted this cycle (combinational)
rot_rd_req            1      in    derotator read request
rot_rd_addr           9      in    its word address
rot_rd_grant          1      out   granted this cycle (combinational)
cap_data              64     out   capture register, read granted in cycle k is
                                   here in cycle k + 2
wp                    12     out   symbols accepted since the clear
written               12     out   symbols whose word is in the macro
occupancy             12     out   wp minus the release index rounded to a word
rel_load              1      in    derotator moves the release index
rel_index             12     in    new release index, a ring index in bits 10:0
                                   (bit 11 is ignored; the count advances to it)
hdr_pending           1      out   a header awaits decoding
hdr_start             12     out   ring index of its first SOF symbol (bits 10:0)
dec_done              1      in    decoder result for this carrier (one cycle)
dec_code              7      in    decoded code
dec_ok                1      in    code is tracked
dec_sum_re/im         16     in    header sum H
ref_valid             1      out   a reference record is offered
ref_ready             1      in    the estimator takes it
ref_kind              2      out   0 pilot, 1 header, 2 missed header, 3 first header
ref_sum_re/im         16     out   Pi or H
ref_dist              11     out   D
ref_seg_start         11     out   ring index of the closed segment's first symbol
ref_seg_len           11     out   its data symbols
ref_seg_first         1      out   it is the first segment of a frame
ref_seg_pls           7      out   its frame's PLS code
ref_next_start        11     out   ring index where the next segment starts
flush_req             1      out   overrun, loss of lock or unconfirmed miss (pulse)
overrun               1      out   overrun event (pulse)
lock_lost             1      out   loss of lock event (pulse)
locked                1      out   tracking a confirmed frame
pls_code              7      out   current PLS code
====================  =====  ====  ================================================

The carrier front instantiates ``cpr_ram_512x64``, the SRAM wrapper.

11.3 Header decoder (``cpr_header_decoder``)
--------------------------------------------

The decoder takes ``hdr_pending``, ``hdr_start``,
``written`` and ``occupancy`` of every carrier, drives ``hdr_rd_req``
(one-hot) and one shared ``hdr_rd_addr``, and reads every carrier's
``cap_data`` through its own bank mux register. It returns one result bus,
``dec_done`` (one-hot, one cycle), ``dec_code``, ``dec_ok`` and
``dec_sum_re/im``, and ``dec_busy[c]`` while it holds carrier c. It drops a
carrier whose ``drain`` is high. It takes ``cfg_pls_threshold`` (16 bits)
for the acceptance test.

11.4 Reference estimator (``cpr_estimator``)
--------------------------------------------

The estimator takes the reference records of every carrier
(``ref_valid``/``ref_ready`` handshake) and the gains ``cfg_kp`` (4 bits)
and ``cfg_kf`` (5 bits) and the ``occupancy`` of every carrier (for the
CORDIC order). The head descriptor's fields hold until ``desc_pop``. It offers each carrier's head
descriptor, popped by the derotator, and ``busy`` while any reference is in
the CORDIC or the recursion.

==================  =====  ====  ================================================
Signal              Width  Dir   Meaning (per carrier)
==================  =====  ====  ================================================
desc_valid          1      out   a descriptor is at the head
desc_start          11     out   ring index of the first data symbol
desc_len            11     out   data symbols
desc_phase          32     out   phase0
desc_step           32     out   s
desc_first          1      out   first segment of a frame
desc_pls            7      out   PLS code
desc_next           11     out   ring index where the next segment starts
desc_pop            1      in    the derotator has taken the head
est_busy            1      out   the carrier has a reference in the CORDIC or
                                 recursion
==================  =====  ====  ================================================

11.5 Derotator (``cpr_derotator``)
----------------------------------

The derotator takes the head descriptors, the ``occupancy`` of every
carrier and every carrier's ``cap_data``. It drives ``rot_rd_req``
(one-hot), one shared ``rot_rd_addr``, ``rel_load`` (one-hot) with one
shared ``rel_index``, ``rot_busy[c]`` while words of carrier c are in
flight, ``busy`` while any stage is valid or the output queue is not empty,
and the output port (``out_*``). A word is issued only while fewer than
three words are in flight from the read request to the serializer. The
serializer waits while the stages, the output queue (four entries) and the
port register hold five symbols, so at most 17 symbols lie between the read
request and the port. A segment starts from the head descriptor once the
previous segment's last word has been requested. Its phase, step, code and
first flag are taken for its first symbol, and ``desc_pop`` follows one
cycle later. There is no pop while the carrier drains or clears. After
reading a word it loads the
release index with the first symbol of the next word, and after the last
word of a segment with ``desc_next``.

11.6 Register port and carrier control
--------------------------------------

``cpr_reg_port`` holds the clk_reg side of the handshake, ``cpr_reg_file``
the registers in clk_core. ``cpr_carrier_control`` turns ENABLE and the
flush requests into ``active``, ``drain``, ``clear`` and the clock gate
enables, using ``dec_busy``, ``est_busy`` and ``rot_busy``. The wrappers
``cpr_clock_gate``, ``cpr_sync``, ``cpr_reset_sync`` and ``cpr_ram_512x64``
hold the kit cells and synchronizers.

11.7 Record fields and timing
-----------------------------

A missed header (kind 2) carries a zero sum. The first header (kind 3)
carries zero distance, segment start, length and first flag, its own code
and a next start of the header start plus 90. A miss that ends lock, or
that falls on an unconfirmed frame, gives a flush and no record. The
record's fields stay valid until the carrier's next block, at least 300
symbols later, so the estimator must take a record within that time.

``written`` counts a word from the cycle in which its write is granted,
one cycle before the macro holds it. This is safe, because reads are
requested from flip-flops and a write wins its own cycle. ``occupancy``
reads 0 while the release index is ahead of ``wp``, which happens when the
derotator finishes a segment closed by a missed header before the header's
last symbol has arrived. Bit 11 of ``rel_index`` is not used.

