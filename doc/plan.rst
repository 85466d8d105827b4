==========================================
Herblay-WUS wake-up signal detector: plan
==========================================

The detector finds the wake-up signal (DCI format 2_6) that the network sends to a handset in DRX. On each
monitoring occasion it takes the CORESET resource elements of two antennas from the digital front end,
estimates the channel from the PDCCH DMRS, demodulates, and decodes up to eight PDCCH candidates with a polar
list decoder. The wake-up bit and the SCell dormancy bits of the handset's own block go to the L1 controller.
It is one flat block in ASAP7 with a 900 MHz core clock, about 50,000 cells and eight SRAM macros.

This document is the specification. The ports and registers are specified in the interface document
(doc/interface.rst). Numbers that verification needs are given here once.

Conventions
===========

- A phase is an unsigned 16-bit fraction of a turn (65536 is a full turn), called turns below.
- Every LLR is two's complement and a positive LLR means bit 0.
- ``round_shift(x, s)`` is ``(x + 2^(s-1)) >>> s`` for ``s > 0`` and ``x`` for ``s = 0`` (round half up).
- ``satN(x)`` clamps to the symmetric range ``[-(2^(N-1)-1), 2^(N-1)-1]`` unless a range is given.
- Standards are 3GPP TS 38.211 (physical channels) and TS 38.212 (multiplexing and channel coding), cited by
  section.

Monitoring occasion
===================

Software configures an occasion over APB while the block is idle, then writes ``CTRL.arm``. From release 1.1 the
APB side refuses an arm whose held configuration the core cannot run (an unset CORESET, and with a candidate
enabled an unset DCI, a candidate past the CORESET or an interleaver without whole columns), with the rules of the
interface document (APB). The core copies
the configuration, flushes both lane FIFOs and waits for the first resource element of the CORESET's symbol 0.
The three CORESET symbols arrive from both lanes, are buffered one symbol at a time, and are estimated and
demodulated while the next symbol arrives. When the third symbol has been demodulated, the candidates of the
candidate table are decoded in table order. The occasion ends at the first candidate whose CRC passes, or after
the last one. The result is then held on the L1 port until L1 takes it, and a copy is left in the ``RESULT``
register.

.. list-table:: Units in data-flow order
   :header-rows: 1

   * - unit
     - module
     - function
     - memories
   * - lane receivers (2)
     - ``lane_rx``, ``lane_fifo``
     - DDR capture at the pins, RE assembly and alignment, dual-clock FIFO
     - flip-flop FIFO, 16 x 25 bits
   * - RE buffer
     - ``re_buffer``
     - pairs the antennas' REs, double-buffers one symbol
     - 3 x 256x64
   * - pilot estimator
     - ``pilot_estimator``
     - derotation, DMRS descrambling, LS estimates, smoothing FIR, frequency loop
     - none
   * - demodulator
     - ``demodulator``
     - two-antenna MRC, 6-bit LLRs, CCE buffer writes
     - CCE buffer 256x64
   * - rate recovery
     - ``rate_recovery``
     - candidate bit order, PDCCH descrambling, repetition combining and puncturing, sub-block deinterleaving
     - channel LLRs 128x64
   * - polar decoder
     - ``polar_decoder``
     - SC list decoding, L = 8, N = 512, CRC-24 with the PS-RNTI mask
     - internal LLRs 2 x 64x256, partial sums 64x256
   * - field extraction
     - ``field_extract``
     - the handset's wake-up and dormancy bits, L1 handshake
     - none
   * - control
     - ``occasion_control``, ``apb_regs``
     - configuration, arm handshake, sequencing, status and result
     - none

Lane receivers
==============

Each lane carries the REs of one antenna on two data bits and a frame bit, DDR on a forwarded 368.64 MHz clock
(1356 ps UI). A pair of bits is centred on each clock edge, rising edges first. An RE is 12 consecutive pairs
starting at a rising edge, most significant pair first: ``I[11:10]`` to ``I[1:0]``, then ``Q[11:10]`` to
``Q[1:0]``. The frame bit is high on all 12 edges of the first RE of each CORESET symbol and low otherwise. A lane
therefore delivers an RE every six lane cycles (16.3 ns, 14.6 core cycles), and a 32-RB symbol in 6.25 us.

Six capture flops sit at the pins, three on each edge. Each feeds one flop of the deserializer, which takes a
nibble every lane cycle. A symbol start is a cycle whose two frame samples are both 1 while the previous
falling-edge sample was 0. The lane then pushes an RE every six cycles with ``first`` set on the symbol's first
RE. Before the first symbol start after a reset or flush, nothing is pushed. Between symbols the lane keeps
pushing whatever the front end sends, and the core discards it.

The lane sets a sticky frame error (cleared by a flush) when the frame rises on a falling edge, falls before the
first RE ends, or stays high past it. A symbol start that comes while an RE is part-way drops the partial RE and
realigns without an error, because the gap between symbols may have any length. A truncated RE inside a symbol
still shows, as a short symbol in the RE buffer. A full FIFO drops the RE and sets a sticky overflow flag. Both
flags are held in the lane domain and cleared by the lane's flush request, by the flush acknowledge and by a lane
reset, so a lane reset clears them even while the core is held in reset and cannot acknowledge.

The FIFO holds 16 entries of ``{first, I, Q}`` in flip-flops, written in the lane domain and read through a
multiplexer into an output register in the core domain, with 5-bit Gray pointers through two-flop synchronizers.
The core pops at up to one RE a cycle, so in normal operation the FIFO holds one or two entries.

A flush is a four-phase handshake. The lane raises its flush request on a lane reset (and when it sees the
core's flush request) and clears its write pointer on the next edge. The core reloads its read pointer from the
synchronized write pointer in every cycle of the handshake and for two cycles after its acknowledge falls, and
fetches nothing meanwhile. The last reload therefore uses a write pointer that
was sampled after the lane stopped writing, even when the core clock was stopped in the middle of the handshake.
The lane drops REs while its request or the acknowledge is high and then waits for a symbol start, so it pushes
nothing for at least six lane cycles after the handshake, by which time the reloaded read pointer has crossed.

A core reset alone does not stop the lane. The read pointer then steps through the filled entries one Gray count
a cycle and discards them, because a jump of several counts would reach the lane's synchronizer with several bits
changing at once and could show it a full FIFO, and so a false overflow. Draining takes a core cycle an entry,
and a new RE arrives every 14.6 core cycles, so a full FIFO holds at most one RE when a reset of the minimum
length ends. The idle
core discards it, and the next arm flushes both FIFOs.

RE buffer
=========

The RE buffer pops both FIFOs together and pairs RE k of lane 0 with RE k of lane 1 into one 64-bit word
(``{16'b0, lane 1 RE, lane 0 RE}``). Three 256x64 macros form 768 words, two halves of 384 words, one symbol of
up to 32 RBs each. Symbol s is written to half ``s % 2`` at word ``384 (s % 2) + k``, k being the subcarrier
index across the CORESET. The estimator reads one half while the next symbol fills the other. A half is released
by the estimator when it is done with it.

Outside an occasion, and between the end of a symbol and the next first-RE pair, paired REs are discarded. REs
past a symbol's ``12 n_rb`` are ignored, so a long symbol is not detected (its extra REs are lost with the gap).

Pilot estimator
===============

The estimator works on one symbol s (0 to 2) of the occasion at a time. Subcarrier k runs over ``0 .. 12 n_rb - 1``,
RB ``i = k / 12`` and position ``q = k % 12``. The DMRS occupies q = 1, 5 and 9 (pilot index k' = 0, 1, 2). The
other nine positions carry data, numbered d = 0 to 8 in increasing q.

Derotation
----------

Every RE of both antennas, pilots and data alike, is rotated back by the phase
``phi(s, k) = phi_s + k timing_ramp`` (turns, modulo 2^16). ``phi_0 = 0`` and ``phi_(s+1) = phi_s + D_s`` (see the
frequency loop). The rotator takes ``p = phi[15:8]`` and a table ``cos_t = round(1024 cos(2 pi p / 256))``,
``sin_t = round(1024 sin(2 pi p / 256))``, stored as a 64-entry quarter wave. With the result clamped to
[-2048, 2047]::

   I' = sat12(round_shift(I cos_t + Q sin_t, 10))
   Q' = sat12(round_shift(Q cos_t - I sin_t, 10))

Derotation is done in the estimator's read path, so one rotator per antenna serves pilots and data, and the
demodulator receives derotated data.

DMRS and LS estimates
---------------------

The DMRS sequence follows TS 38.211 7.4.1.3 with
``c_init = (2^17 (14 slot + l + 1)(2 dmrs_id + 1) + 2 dmrs_id) mod 2^31`` and ``l = first_symbol + s``, and the Gold
sequence of TS 38.211 5.2.1. The reference point is common RB 0, so pilot k' of CORESET RB i uses
``m = 3 (crb_start + i) + k'``, with ``a = 1 - 2 c(2m)`` and ``b = 1 - 2 c(2m + 1)``. The LS estimate drops the
common factor of 1/sqrt(2) and keeps 13 bits::

   LS_I = a I' + b Q'
   LS_Q = a Q' - b I'

Smoothing FIR
-------------

The smoothing filter takes the fixed-point structure of the general-purpose FIR of "Design / implementation of
computer units in digital filter" (section 5.1) and of the filter architecture of "Digital filter on FPGA using
VHDL" (sections 2.4 and 2.5): coefficients loaded serially, products kept at full width, and a saturating
output. It has five taps of 12 bits with unity at 1024, loaded through one APB register that shifts the
coefficients along.

Each antenna's pilot sequence ``p(0 .. 3 n_rb - 1)`` is filtered in segments. With the precoder granularity
allContiguousRBs the whole CORESET is one segment. With sameAsREG-bundle (``per_bundle = 1``) each REG bundle is a
segment, because TS 38.211 7.3.2.2 lets the UE assume one precoder only within a bundle. Bundle b spans RBs
``[b B/3, (b+1) B/3)`` for a bundle size B of 6 or 3, so a segment has 6 or 3 pilots. Inside a segment, with
``p_ext`` repeating the segment's first and last pilot beyond its edges::

   h(i) = sat13(round_shift(sum_(t=0..4) fir_coef[t] p_ext(i + t - 2), 10))     clamped to [-4096, 4095]

on I and Q separately. The 13 x 12-bit products keep 25 bits and their sum 28 bits, so only the output saturates.

Each data position takes the estimate of a pilot of its own RB: q = 0, 2, 3 use k' = 0, q = 4, 6, 7 use k' = 1 and
q = 8, 10, 11 use k' = 2. Positions 3 and 7 lie midway and take the lower pilot.

Frequency loop
--------------

The loop starts from the stored estimate ``frequency`` (turns per symbol) and runs over the occasion's three
symbols. For each antenna, ``S_s`` is the full-width sum of the symbol's unsmoothed LS estimates. From the second
symbol on, ``C = sum over antennas of conj(S_(s-1)) S_s`` and the error ``e_s`` is its angle by the CORDIC below.
With ``D_(-1) = frequency`` and ``D_s = D_(s-1) + (s >= 1 ? e_s >>> loop_shift : 0)``, the next symbol's phase is
``phi_(s+1) = phi_s + D_s``. ``D_2`` is reported in ``FREQUENCY_OUT`` for the next synchronization.

The CORDIC first shifts both parts of C right by the smallest common amount that brings them into 16-bit signed
range. If x < 0 it negates both and starts from z = 32768, else from z = 0. Twelve vectoring steps on 20-bit x and
y follow: for y >= 0, ``x, y, z = x + (y >>> i), y - (x >>> i), z + A_i``, else the opposite signs, with
``A_i = round(65536 atan(2^-i) / (2 pi))``. The error is z modulo 2^16 read as a signed number. It runs once a
symbol and takes twelve cycles.

Output
------

For each data RE the estimator passes the derotated samples of both antennas (12-bit I and Q) and the two
interpolated estimates (13-bit I and Q) to the demodulator, in increasing k, with its symbol, RB and data index,
and marks the symbol's last data RE.

Demodulator
===========

The demodulator combines the antennas by maximum ratio at full width::

   Re z = h0I y0I + h0Q y0Q + h1I y1I + h1Q y1Q
   Im z = h0I y0Q - h0Q y0I + h1I y1Q - h1Q y1I

and gives ``llr_I = sat6(round_shift(Re z, llr_shift))`` for bit b(2i) and ``llr_Q`` likewise for b(2i+1)
(TS 38.211 5.1.3), both in [-31, 31]. ``llr_shift`` is set by software from the expected signal level.

The CCE buffer keeps the LLRs by REG in the time-first numbering of TS 38.211 7.3.2.2, ``r = 3 i + s``. The 18 LLRs
of a REG, ``t = 2d`` (I) and ``t = 2d + 1`` (Q), fill two words: LLR t sits in word ``2r + t / 9`` at bits
``[6 (t % 9) +: 6]``. 96 REGs (16 CCEs) use 192 of the 256 words.

Rate recovery
=============

Rate recovery takes one candidate (aggregation level L of 4, 8 or 16 and a start CCE that is a multiple of L) and
writes its 512 channel LLRs into one bank of the channel macro, while the decoder works on the other bank.

The candidate's RBs follow from the CCE-to-REG mapping of TS 38.211 7.3.2.2. With bundle size B (6, or 3 when
interleaved and so configured), ``N_bundle = 3 n_rb / B`` and CCE j holds bundles ``x = 6j/B + i`` for
``i = 0 .. 6/B - 1``. Non-interleaved, bundle x is bundle x. Interleaved, ``x = cR + r``, ``C = N_bundle / R`` and
``f(x) = (rC + c + shift_index) mod N_bundle``. Bundle b covers RBs ``[b B/3, (b+1) B/3)``. The candidate's 2L RBs
are kept as a 32-bit mask. Software must choose R and n_rb so that C is an integer, as the standard requires.
Release 1.1 refuses an arm that breaks this rule, and release 1.0 leaves its result unspecified.

The candidate's bits are read in the order of TS 38.211 7.3.2.5: symbol by symbol, the candidate's RBs in
increasing order, the REG's 18 LLRs in t order. That gives bit index e = 0 .. E-1 with E = 108 L (432, 864, 1728).
Each LLR's sign is flipped where the scrambling sequence of TS 38.211 7.3.2.3 is 1, with
``c_init = (scrambling_rnti 2^16 + scrambling_id) mod 2^31``.

For N = 512 (TS 38.212 5.4.1, no channel interleaver on the downlink), E = 864 and 1728 are repetitions with
``y = e mod 512`` and E = 432 is punctured with ``y = e + 80``, so y = 0 .. 79 receive nothing. The sub-block
deinterleaver gives ``j = P(y / 16) 16 + y % 16`` with P from TS 38.212 Table 5.4.1.1-1. ``L(j)`` is the sum of the
LLRs that land on j (at most four of 31, so 8 bits never overflow) and 0 where none does. Bank b is words
``64b .. 64b + 63`` and word w holds ``L(8w .. 8w + 7)``, L(j) at bits ``[8 (j % 8) +: 8]``.

Each output word is written once. Because the permutation moves blocks of 16 LLRs, the LLRs of an output word come
from one short run of candidate bits per repetition, which is gathered from the CCE buffer. The decoder's reads of
the channel macro have priority, and rate recovery's writes wait.

Polar decoder
=============

Code construction
-----------------

N = 512 for every supported case. By TS 38.212 5.3.1 with E of 432 or more, n1 is 9 and ``n2 = ceil(log2 8K)`` is 9
or more once K >= 33, and the payload is at least 12 bits (K = A + 24 >= 36). The frozen set follows TS 38.212
5.3.1.2 with no parity-check bits. For E = 432 it first takes the punctured positions ``J(0 .. 79)`` and indices
``0 .. 167`` (``ceil(3N/4 - E/2) = 168``). The K most reliable remaining indices of the reliability sequence
(TS 38.212 Table 5.3.1.2-1, restricted to indices below 512) carry information. Encoding is
``d = u G_N`` without bit reversal.

The information bits carry ``c'`` in increasing index order, ``c'_k = c_(Pi(k))`` being the CRC-interleaved block of
TS 38.212 5.3.1.1 (I_IL = 1, K_max = 164). ``c = a || p`` has the payload a and the CRC24C parity p, computed over
24 ones followed by a, with the last 16 parity bits XORed with the PS-RNTI, most significant bit first
(TS 38.212 7.3.2).

Arithmetic
----------

Channel and internal LLRs have 8 bits. For a node of length 2m::

   alpha_l(k) = f(alpha(k), alpha(k + m)) = sign(a) sign(b) min(|a|, |b|)
   alpha_r(k) = g(alpha(k), alpha(k + m), beta_l(k)) = sat8(b + (1 - 2u) a)
   beta(k) = beta_l(k) xor beta_r(k),  beta(k + m) = beta_r(k)

Path metrics are 16-bit unsigned and saturate. At a leaf, u = 0 costs ``|alpha|`` when alpha < 0 and u = 1 costs
``|alpha|`` when alpha > 0. A maximal subtree whose leaves are all frozen (a Rate-0 node, a single frozen leaf
included) is not descended: each live path adds the sum of ``|alpha(k)|`` over the node's negative entries, and
its partial sums are 0.

At an information leaf each live path p spawns candidates ``c = 2p`` (u = 0) and ``c = 2p + 1`` (u = 1). With at
most eight candidates all survive. Otherwise the eight with the smallest metrics survive and a tie goes to the
smaller c. The survivors, in increasing c, become paths 0 and up. This numbering decides later ties, so the
reference model follows it exactly.

Each path keeps a 24-bit CRC syndrome, updated by each decided information bit with that bit's column, so the
interleaving needs no reordering. It also keeps the six bits of the handset's field. At the end the path with the
smallest metric among those whose syndrome matches wins, ties going to the smaller path number. The candidate
passes if any path matches.

Memory and schedule
-------------------

The internal LLRs of levels 256 down to 16 a path sit in the two 64x256 macros. A word holds four LLRs of each
of the eight paths (256 bits), the lower half of a level in bank A and the upper half in bank B at the same
address, 62 words a bank. One read of both banks gives each path its four f or g operand pairs, which is what four
processing elements a path consume. Levels 8, 4 and 2 are flip-flops. Paths are copied lazily: a pointer table
(level by path) names the physical slice that each path reads, through an 8-to-1 crossbar of 32-bit slices after
each bank (16-bit slices at ``DECODER_PES = 2``).

Partial sums of nodes of 1 to 16 leaves are flip-flops, copied to the new paths at each fork. Those of 32 to 256
leaves are kept in the partial-sum macro (15 words used), and are rebuilt word by word in a short step before
each g operation of a node of 64 leaves or more.

The information-bit mask of the candidate is built at each start from a generated ROM of reliability ranks,
eight indices a cycle, into 512 flip-flops, while the first operation reads the channel bank. The tree walk reads
it to find Rate-0 subtrees. Before the first information bit only one path is alive, so its Rate-0 penalties are
not added. That lowers every final metric by the same amount and changes no decision. A metric never exceeds
127 x 512 = 65,024, so the 16-bit saturation never acts.

The CRC columns of the 164 interleaved positions form a generated ROM. It is scanned one entry a cycle into an
eight-deep queue ahead of the leaves, and the schedule model shows the queue never runs empty for any K and AL.

An information leaf costs four cycles: its own f or g, then the three-cycle loop of metric, 16-to-8 selection and
prune, with registers after the metric compares and after the survivor numbering.

``model/decoder_schedule.py`` counts the schedule op by op, fill and latency included, and the RTL's measured
count equals it in every case of the decoder's unit bench.

.. list-table:: Core cycles a candidate, K = 164
   :header-rows: 1

   * - ``DECODER_PES``
     - AL 4
     - AL 8
     - AL 16
   * - 4
     - 1,775
     - 1,912
     - 1,912
   * - 2
     - 2,257
     - 2,446
     - 2,446

Over every K from 36 to 164 the worst case is the K = 164 figure. Of the 1,912 cycles at ``DECODER_PES = 4``, the
leaf loop takes 492 and the leaves' own operations 164, the nodes of the stored levels 746, those of the
flip-flop levels 149, the root 138, the Rate-0 penalties 144, the partial-sum rebuild 62, and the final choice and
skips 16.

Field extraction and L1
=======================

The payload ``a_0 .. a_(A-1)`` carries the handset's block at ``ue_position``: the wake-up bit, then
``dormancy_width`` SCell dormancy bits. On a pass, ``l1_detected = 1``, ``l1_wake`` is the wake-up bit and
``l1_dormancy[i]`` is dormancy bit i for ``i < dormancy_width`` (0 above). When nothing passes, ``l1_detected = 0``,
``l1_wake = default_wake`` (the configured behaviour without a detection) and ``l1_dormancy = 0``. An occasion that
a lane or buffer error or an APB reset aborted gives the same with ``l1_error = 1``.

Latency
=======

The wake indication must come at most 17,500 core cycles after the last RE enters the block, with
``DECODER_PES = 4``. The worst case is eight AL 16 candidates with K = 164 of which none passes.

.. list-table:: Latency budget, core cycles
   :header-rows: 1

   * - step
     - budget
     - design
   * - FIFO, pairing, estimation and demodulation of the last symbol
     - 700
     - 545 (estimator unit bench, with lane writes)
   * - rate recovery of the first candidate (not overlapped)
     - 400
     - 226 at AL 16 (rate recovery unit bench)
   * - eight candidates
     - 16,000
     - 15,296 (8 x 1,912, schedule model)
   * - result, field extraction, L1 output
     - 20
     - 20
   * - total
     - 17,120
     - 16,087

Each later candidate's rate recovery overlaps the decoding of the one before. The requirement lets the decoder take
2,100 cycles a candidate, but eight of those leave only 700 cycles for the rest, so the budget is 2,000. The bench
measures the total on the worst case.

Clocks and crossings
====================

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - source
     - period (func)
     - period (shift)
   * - ``core_clk``
     - modem clock generator, stopped in sleep
     - 1111 ps
     - 10 ns
   * - ``lane0_clk``, ``lane1_clk``
     - forwarded by the front end, both edges
     - 2712 ps
     - 10 ns
   * - ``apb_clk``
     - control fabric
     - 5000 ps
     - 10 ns

All four are mutually asynchronous and every flop belongs to exactly one domain. The stored timing and frequency
estimates live in APB registers, because the core clock is stopped during sleep.

.. list-table:: Crossings
   :header-rows: 1

   * - crossing
     - scheme
   * - lane write side to core read side
     - FIFO with Gray pointers through two-flop synchronizers. The words are qualified by the pointers.
   * - lane flush
     - four-phase request and acknowledge, started by a lane reset or by the core at arm
   * - APB configuration to core
     - arm request, acknowledged by ``running``. The configuration is held still while the request is up, since
       writes are refused while busy, and crosses as qualified data.
   * - core status to APB
     - one five-bit word through one synchronizer: ``running``, the result request, the acknowledge of an APB
       reset, the core's clear request and L1's take of the result (Releases 3.0 and 3.1 below)
   * - core result to APB
     - request in the status word and acknowledge, with the result held still
   * - APB requests to core
     - arm request, result acknowledge, APB clear request and the acknowledge of a core reset, each through a
       synchronizer of its own. The arm accept combines three of them (APB and core crossing below)
   * - reset clearing
     - each side's reset raises a clear request held until the other side, running, acknowledges that it
       has cleared its own handshake flops

Resets
======

Each domain has its own reset input and synchronizer. Assertion and release are both synchronous to the domain
clock, so every flop can be a scan flop. A reset must be held for at least 16 cycles of its own domain's clock,
with that clock running. No port accepts a transfer while the logic behind it is in reset: ``apb_pready`` stays
low in an APB reset, ``l1_valid`` stays low in a core reset, and a lane in reset drops its REs.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - Ends any occasion with no further L1 result. The core's FIFO read pointers step through the filled entries and
       discard them, and no lane flag is raised. The core raises its clear request and holds it after the reset
       until the APB side acknowledges. The APB side then drops any pending arm and result acknowledge, sets
       ``ERRORS`` [7] for an accepted arm whose occasion had not ended, with an abort in ``RESULT`` if its result had
       not arrived, and ``STATUS.busy`` reads 1 until the handshake ends. The APB side sees the reset two or three
       APB cycles after the core's first reset edge, and ``busy`` can read 0 before then if the core was idle; an
       arm accepted then ends as an abort. The configuration registers keep their values.
   * - ``laneN_rst_n``
     - The write pointer goes to 0 and the lane raises its flush request, which it holds after the reset until
       the core, once running, acknowledges it by loading the read pointer. The lane drops REs meanwhile and then
       waits for a symbol start. An occasion in which the reset lane lost REs of its three symbols aborts, since
       the partner lane's REs are no longer paired and its FIFO overflows or the lanes come out of step. One in
       which it lost none, because the reset came before symbol 0 or after the last RE of symbol 2, may finish
       normally or abort with that cause.
   * - ``apb_rst_n``
     - All registers return to their reset values. The APB side raises its clear request and ignores the core's
       result request until the core has cleared its side of the handshake, so an old result is never loaded
       as a new one, even when the core clock was stopped at the time. An occasion in progress aborts, since its
       arm may have raced the reset, and L1 gets an error result. A result already offered on L1 stays, and no
       error result follows. Configuration writes are accepted at once, unless the core still runs the aborted
       occasion, which holds them off until L1 has taken its result. An arm is refused until the core has
       acknowledged the clear.

Resets together behave as the sum of the above. The first cycle after a release is served: an APB transfer
completes (a configuration write is accepted, an arm is refused until the reset handshake completes), an RE that
starts after the flush completes is kept, and ``l1_ready`` is ignored until ``l1_valid`` rises.

Errors
======

.. list-table:: Error handling
   :header-rows: 1

   * - case
     - detected by
     - effect
   * - FIFO overflow
     - lane, sticky
     - aborts a running occasion
   * - misplaced or missing frame marker
     - lane frame error, sticky
     - aborts a running occasion
   * - short symbol (first-RE pair before the count)
     - RE buffer
     - aborts
   * - lanes out of step (first flags differ)
     - RE buffer
     - aborts
   * - estimator overrun (a half still in use)
     - RE buffer
     - aborts
   * - long symbol
     - not detected
     - extra REs are ignored
   * - candidate at an unsupported AL, or a start CCE not a multiple of its AL
     - APB write
     - refused with ``apb_pslverr``
   * - arm with a configuration the core cannot run (release 1.1)
     - arm check on the held registers
     - the arm is refused with ``apb_pslverr`` and no occasion starts
   * - core reset meeting an accepted arm (release 3.0)
     - APB side, from the status word
     - abort in ``RESULT`` with ``ERRORS`` [7]; L1 gets nothing

An abort ends the occasion with an error result on L1 and in ``RESULT``, with the cause in ``ERRORS``. A missing
frame marker within an occasion cannot be told from a gap in the traffic. The symbols are then paired with the
wrong DMRS and the candidates fail their CRC. The next arm realigns, since it flushes both lanes.

Test mode
=========

All flops of the design are scan flops (``SDFH`` with a QN output, so the chains invert). The spare flops of
release 3.0 hold no state of the design and stay out of the chains (Spare cells). Eight chains of one domain each are
stitched after placement: five in the core, one in APB and one per lane, on ``scan_in[7:0]`` and
``scan_out[7:0]``. Once the clock trees are built, the core and APB chains are put in the depth-first order of
their tree, so that most hops join two flops under one leaf buffer or clock gate and see the same clock edge, and
shift-mode hold needs few buffers. No chain ends on a synchronizer's first stage. ``scan_mode`` holds every reset synchronizer's
output inactive during shift and capture. Clock gates are inferred by synthesis from register enables, one level,
and the SRAMs' gates are instantiated in their wrappers. The scan step ties every gate's test enable to
``scan_en``, so every register and SRAM is clocked in each shift cycle.

Each lane chain holds three falling-edge capture flops. A rising-edge flop that feeds a falling-edge flop in a
chain would hand the same bit to both within one shift cycle, and putting the falling-edge flops first fails
because ``scan_in`` arrives at the falling edge in shift mode. For the same reason ``scan_out`` cannot come from a
falling-edge flop. A lane chain therefore runs through the deserializer and FIFO flops, then a lockup latch
(``DLLx1``) that is transparent while the lane clock is low, the three falling-edge capture flops, and last the
three rising-edge capture flops. The latch and the six capture flops hang on the lane's short capture branch.

The shift mode runs all four clocks at 100 MHz. The functional outputs are not observed during shift.

Floorplan
=========

The block fills a 5:1 strip between the front end to the north and the L1 controller to the south. Data enter
at the west end and move east, so the macros stand in one row along the north edge in data-flow order and the logic
band runs under them along the south edge.

Outline
-------

The outline was derived once, at RTL freeze, and is fixed for the modem floorplan. The synthesis of the frozen
RTL (commit 6e5929c, ``DECODER_PES = 4``) gave 57,059 cells and 15,887 um2 with the macros. At the 52% starting
utilization that is 30,917 um2 of core, which in a 5:1 strip of whole rows and sites is 291 rows of 0.270 um by
7,287 sites of 0.054 um, 393.5 x 78.6 um (5.01:1). With 1.08 um to the die edge on each side the die is
395.7 x 80.7 um (31,941 um2). The floorplan script places these dimensions and reports the utilization that the
current netlist gives in them, so a change in synthesis cannot move the outline.

.. list-table:: Macros, west to east along the north edge
   :header-rows: 1

   * - memory
     - macro
     - size (um)
     - orientation
   * - RE buffer (3)
     - fakeram_256x64
     - 16.72 x 42.0
     - R0
   * - CCE buffer
     - fakeram_256x64
     - 16.72 x 42.0
     - R0
   * - channel LLRs
     - fakeram7_128x64
     - 16.72 x 21.6
     - R0
   * - partial sums
     - fakeram7_64x256
     - 33.25 x 46.8
     - MY
   * - LLR bank A
     - fakeram7_64x256
     - 33.25 x 46.8
     - MY
   * - LLR bank B
     - fakeram7_64x256
     - 33.25 x 46.8
     - R0

Every macro pin except the supplies is on the macro's west edge on M4, so only R0 and MY are usable. Each pin
edge faces a channel of 15.12 um that leads down into the logic band, since rows shorter than 14 um get no taps.
The channels carry soft placement blockages: global placement keeps logic out of them, so that their mouths stay
open for the SRAM buses, and later repair can still put hold buffers there. The channel macro abuts the
partial-sum macro's pinless edge. The partial-sum macro and bank A are mirrored so that both decoder banks face the
45.36 um gap between bank A and bank B, where the processing elements sit, and the partial sums reach it across bank
A's channel. The row ends at the east edge of the core, which leaves the west end free for the lanes.

The tallest macro is 46.8 um, so the logic band under the row is about 31 um high.

Pins
----

The lane pins sit on M5 on the north edge, at the west end, 2.016 um apart, in the order ``lane0_data[0]``,
``lane0_data[1]``, ``lane0_clk``, ``lane0_frame``, ``lane0_rst_n``, then the same for lane 1. Each lane's six
capture flops are placed within 10 um of their pins. ``core_clk`` and ``core_rst_n`` sit at the centre of the south
edge, the L1 pins on its east half near field extraction, and the APB and scan pins on its west half. The first
layout's pin placer chose each south-edge pin's place in its span, and the modem's floorplan follows those places.
The floorplan therefore places every south-edge pin where the pin table (doc/pins.rst) gives it, since a new netlist
would lead the pin placer elsewhere.

Power grid
----------

M1 and M2 carry the rails, M5 and M6 a mesh at a 5.4 um pitch, M7 straps at 10.8 um, and M8 and M9 straps at 16.2
and 21.6 um carry the supply pins above the block. Signals route on M1 to M7. The macros' supply pins are M4 rails,
which M5 straps at a 2.7 um pitch cross and join to the M6 mesh. The vias from M6 to M7 and from M8 to M9 are spread
to 0.078 and 0.114 um cut pitches, because the default via arrays break the V6 and V8 spacing rules.

The static IR drop limit is 3% on each rail, with 1.5 mW for each SRAM macro.

Clock trees
-----------

The core tree runs from ``core_clk`` at the centre of the south edge, on M4 and above with LVT buffers, for 80 ps
of skew and 350 ps of insertion. The tree builder places it, balanced over its leaves and the clock gates. Clock
gates are inferred by synthesis, one level, apart from the SRAMs' gates below and the decoder's unit gate (Power),
which is a second level in front of the decoder's inferred gates. The SRAM clock pins share the 80 ps skew budget with the registers and
may come at most 40 ps early. Each SRAM is clocked through a clock gate of its own, enabled by its chip enable
(Power). The gates are taken off the tree before it is built, since the tree builder would give them and the SRAMs a
macro tree of their own far ahead of the registers. Each SRAM's clock pin is at the macro's north corner, about
45 um from the logic band, and it is a heavy load. Afterwards each SRAM therefore gets a branch: its clock gate,
placed beside a tree buffer, drives the long wire into a pin buffer at the macro's corner, which drives the pin.
The tree buffer is chosen so that the pin is clocked 20 ps before the registers' mean at the slow corner, and the
clock stage stops if a pin ends later than the mean or more than 40 ps before it. The decoder's three SRAMs are
accessed only while the decoder works, so their gates follow the decoder's unit gate and take their tree buffer
from the tree below it. The SRAMs need 50 ps of hold on every input, and a read
launched 20 ps early meets setup more easily, so the early clock rather than buffers meets most of that hold. In
release 1.1, whose branches had a plain launch buffer where the gate now sits, the SRAM pins were clocked 9 to 26 ps
before the registers' mean at SS, inside the 40 ps.

Each lane clock gets its own short tree: one buffer level to its six capture flops (insertion at most 150 ps,
spread at most 20 ps), then a separate branch to the deserializer and FIFO. The APB tree is small and local to the
APB registers at the west half.

The trees are built in the clock stage, after scan stitching. The hand-built trunk along the long axis of the
first plan was not built: the tree builder's tree meets the skew and insertion limits at every corner.

Timing budgets
--------------

Each lane bit is valid 450 ps either side of each clock edge in a 1,356 ps UI. Against the edge that launched it,
a bit becomes valid 1356 - 450 = 906 ps after the opposite edge and changes no earlier than 450 ps after the next
edge, so the lane inputs carry ``-max 906 -min 450`` against the lane clock pin on both edges. With 60 ps of
uncertainty this leaves the capture flops a setup and hold window that only a short tree at the pins can meet.

The L1 ports take 50% of the core period on inputs and 45% on outputs, APB 50% both ways, both against the mean
clock arrival at the registers. An APB response that went from input to output would need 5,150 ps of a 5,000 ps
period, so every APB output comes from a flop. Crossings and raw resets are bounded by ``set_max_delay
-ignore_clock_latency`` with ``set_false_path -hold``: Gray pointers by the core period, so that their bits arrive
within one core cycle of each other, the core's status word by half the core period (556 ps, APB and core crossing
below), and every other crossing by its destination period.

Setup is checked at the slow corner with 5% OCV (10% on the SRAMs, whose views are typical only) and uncertainties of
35 ps (core), 60 ps (lanes) and 150 ps (APB). Hold is checked at the slow and fast corners with 8 ps.

Hold is repaired in the clock stage in the functional mode, in a stage of its own in the shift mode (with
``scan_en`` left free, so that the D paths stay timed), again on global routes, and last on the extracted wires of
the routed layout in the shift mode. The margins are the measured differences between the flow's estimates and
extraction. On the routed layout of commit fec1355, placement estimates read hold at most 2.9 ps better than
extraction at register data inputs, and at most 9.9 ps better at scan inputs, where a hop's short wire can cross a
leaf cluster's edge. The margins are therefore 3 ps in the functional mode and 10 ps in the shift stage. On
extracted wires the flow and sign-off read the same rules, and 2 ps is kept. ``make hold-estimate`` repeats the
comparison. On the closing layout (commit ef965c0) it reads up to 13.6 ps at scan inputs, 13.5 ps at SRAM inputs and
5.4 ps at data inputs in the shift mode, so the margins alone would not hold there. The ECO on the extracted wires
repairs what they leave, two cells in that run, and the functional mode had no miss.


Spare cells
===========

Release 3.0's layout carries clusters of spare cells, so that a small logic fix found after tape-out can be made in
the metal and via layers alone. A spare's inputs are tied, its outputs are open, and the repair steps leave it
alone. A fix takes a spare's inputs off its tie cell and wires them, and its output, into the logic.

Mix
---

The two functional ECOs so far show which cells a fix needs. Their counts below are those of their patch
synthesis, which release 1.1 and release 2.1 placed as new cells.

.. list-table:: Cells of the two functional ECOs, and of one spare cluster
   :header-rows: 1

   * - class
     - release 1.1
     - release 2.1
     - cluster
   * - inverters
     - 38
     - 60
     - 3
   * - NAND, NOR, AND and OR of two to five inputs
     - 44
     - 58
     - 6
   * - AND-OR and OR-AND gates
     - 58
     - 76
     - 4
   * - full adders and majority gates
     - 11
     - 8
     - 0
   * - XOR and XNOR
     - 2
     - 3
     - 1
   * - flops
     - 0
     - 7
     - 1 (2 at the control registers)
   * - total
     - 153
     - 212
     - 15 (16)

Release 1.1 added the arm check in front of one flop, and release 2.1 a second copy of it with its causes and a
seven-bit register. Each was a whole function of 150 to 200 cells, and no spare set of a sensible size holds one. A metal-only fix
is smaller: a term added to or taken off a next state, a polarity or a select turned round, a signal forced to a
constant, or a bit of state added. It needs a few gates and a flop or two, in about the proportions of the table.
Each cluster therefore holds the kinds that both ECOs used most, with a larger share of two-input NAND and NOR,
from which any missing function can be built. Adders are left out, because a fix of that size rarely adds
arithmetic.

.. list-table:: One cluster
   :header-rows: 1

   * - cell
     - count
     - note
   * - ``INVx1``
     - 3
     -
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     -
   * - ``AND2x2``, ``OR2x2``, ``AO21x1``, ``OA21x2``, ``AO221x1``
     - 1 each
     - the AND-OR gates that both ECOs used most
   * - ``AOI22x1``
     - 1
     - with an inverter, a two-input multiplexer
   * - ``XOR2x2``
     - 1
     -
   * - ``SDFHx1``
     - 1 (2)
     - two in each control cluster
   * - ``TIELOx1``
     - 1
     - ties every input of the cluster
   * - ``TIEHIx1``
     - 1
     - a constant 1 for a fix, output open

A cluster is 17 cells on 6.48 um of row, 1.75 um2, and a control cluster 18 cells on 7.83 um, 2.11 um2. The cells
are RVT, as most of the logic is.

Placement
---------

Both ECOs landed beside the APB registers at the south edge, between x = 89 and 115 um and y = 1 and 21 um, where
the APB registers, the occasion control and the arm check sit. Only registers keep their unit's name in the flat
netlist, so the arm check is taken as the cone of logic in front of the refusal and error flops of ``u_apb_regs``.

- Four control clusters stand on a square of 12 by 10 um around the median position of the ``u_apb_regs`` and
  ``u_occasion_control`` registers and the arm check. Together they hold 72 cells with eight flops, one flop more
  than release 2.1's register took.
- The core is cut into 12 by 3 tiles of 32.8 x 26.2 um. Every tile that holds at least 300 cells gets a cluster at
  the mean position of its cells, unless a control cluster lies within half a tile's width. The cluster is named
  after the unit with the most registers in the tile. The clusters thus spread through the decoder band, the gap
  between banks A and B and rate recovery, and through the estimator and lanes at the west end.
- Every standard cell outside the SRAM pin channels lies within 40 um of a cluster's centre, counted along x plus
  along y. The channels hold only the buffers at the SRAM pins.
- No spare stands in a macro or its 2 um halo, a pin channel, a placement region or a lane capture zone. The
  floorplan has no fence for the lanes, so a capture zone is taken as the top 10 um of rows within 10 um of a lane's
  pins, where its six capture flops and their short clock branch sit (Pins, Clock trees). A cluster that would reach
  into a keep-out is moved south, since every keep-out reaches the north edge.

The spares stage runs between placement and scan stitching. It puts each cluster's cells in two rows at the planned
site and legalizes them with every other cell locked, so no placed cell moves.

Connections
-----------

- Every input of a cluster is tied to the cluster's own tie-low cell. Every output is open.
- The flop's clock pin joins ``core_clk`` before the clock tree is built, so the tree builder balances it as one of
  its leaves, and a fix that uses it needs no new clock wire. D, the scan enable and the scan input are tied low.
- The spare flops hold no state of the design, so scan stitching leaves them out of every chain. A fix that gives
  one a function can move its scan pins onto a chain in the metal layers too.
- Every spare and every tie net is dont_touch, so that the repair steps neither buffer, resize nor remove them.
- A spare is named ``spare_<cluster>_<region>_<cell>_<copy>`` (``spare_14_decoder_nand2x1_1``) and its tie net
  ``spare_<cluster>_<region>_low``.

Cost
----

.. list-table:: The spares of the layout of commit 76227f7 (our build of its RTL, spares stage and floorplan check)
   :header-rows: 1

   * - figure
     - value
   * - clusters
     - 30: control 4, decoder 14, estimator 5, rate recovery 4, lanes 2, demodulator 1
   * - spare cells
     - 514 (34 flops), 0.84% of 60,948 standard cells
   * - area
     - 54.0 um2
   * - utilization, the floorplan check's measure
     - 55.28% before the spares, 55.46% after, 0.18 points (the check allows 51.5 to 57%)
   * - reach
     - every cell outside the pin channels within 30.5 um of a cluster
   * - legalization
     - spares moved at most 2.38 um, no other cell moved
   * - leakage at TT, 25 C, inputs tied low
     - 1.76 nW a cluster, 2.01 nW a control cluster, 54 nW in all
   * - clock load
     - 34 flops clocked in every core cycle, about 0.75 uW each at TT from their clock-pin capacitance and internal
       energy, 26 uW in all

Leakage is taken from the state-dependent values of the TT Liberty views, and it is negligible. The clock load is the
larger cost, about 0.15% of the 18.25 to 18.52 mW expected on the workload (Expected figures).

The spare flops stand alone among registers that mostly sit behind clock gates, so the tree builder gives many of
them leaves of their own. We ran the flow to the final layout twice from the same placement, with and without the
spares stage:

.. list-table:: Final layouts of commit 76227f7 from one placement (own checks)
   :header-rows: 1

   * - figure
     - without spares
     - with spares
   * - core tree buffers and inverters
     - 1,439
     - 1,535
   * - core clock skew at SS (limit 80 ps)
     - 30.6 ps
     - 39.9 ps
   * - standard cells, area
     - 62,473, 9,683.7 um2
     - 62,826, 9,749.3 um2
   * - utilization with taps and macros
     - 57.0%
     - 57.3%

Twelve of the 34 spare flops hang on leaf buffers that clock only spare flops. A vectorless power estimate of the two
final layouts at TT, with wires estimated from placement, puts the whole clock network at 7.91 mW without and 7.93 mW
with the spares, so the added buffers cost little power. The skew rose by 9 ps in this pair of runs, within the
limit.

Checks
------

The floorplan check reads the spares database and holds the spares to this section:

- 0.5 to 1% of the standard cells are spares, and every cluster has the planned mix
- exactly four clusters at the control registers, and at least one in the decoder and one in the estimator
- the 40 um reach, and no spare in a pin channel, placement region or lane capture zone
- every input on a tie cell of its own cluster, and no output loaded
- every flop on ``core_clk`` with its scan enable and scan input tied low, and every spare and tie net dont_touch

``make check-test`` runs the check on bad copies of the spares database, each with one fault, and requires each
copy to fail on its own item and the database itself to pass. ``make spares-report`` lists the spares of a DEF by
cluster, region and cell, with a count of those that a fix has used, for the run records. ``make spares-picture``
draws the placed layout with the spares marked, and ``PICTURE_HIGHLIGHT`` marks any instances in the other
pictures.

Power
=====

The block's power is judged on the testbench's workload run at the typical corner (143,083 core cycles, 158,966 ns).
Release 1.1's sign-off run on that workload gave 38.9 mW. The macros take 32.4 mW of it.

.. list-table:: Release 1.1 on the workload, by class (sign-off power report)
   :header-rows: 1

   * - class
     - mW
   * - macros: the specification's 1.5 mW a macro
     - 12.00
   * - macros: clock-pin energy of the Liberty views
     - 19.38
   * - macros: leakage and output switching
     - 1.06
   * - clock tree, clock gates and SRAM branches
     - 4.24
   * - registers
     - 1.58
   * - combinational logic
     - 0.63
   * - total
     - 38.88

The 12.0 mW is added by sign-off for every macro whatever the design does. The clock-pin energy is 1.345 pJ on each
edge, or 2.42 mW a macro at 900 MHz. The abstract SRAM model charges it on every clock edge whatever the chip
enable, and in release 1.1 every SRAM clock ran in every core cycle, because the SRAM wrappers did not gate the
clock and synthesis infers gates only from register enables. Figures that rest on this model are estimates.

Clock gating of the SRAMs
-------------------------

Each SRAM wrapper clocks its macro through the library's integrated clock gate, enabled by the chip enable. A macro
samples its inputs only when the chip enable is high, and it holds its read data otherwise, so gating its clock by
the same signal changes no cycle. The gate's latch is open while the clock is low and takes the chip enable that the
registers set up in the cycle before, as the macro's own chip-enable pin does. The test enable is on ``scan_en``, so
every SRAM is clocked in scan shift as before.

The gate takes the place of the launch buffer of the SRAM's clock branch (Clock trees). The 45 um wire and the pin
buffer then switch only in cycles that access the SRAM, as the macro's clock pin does. The gate's
clock comes from a tree buffer about 85 ps ahead of the registers' mean (20 ps of target, then the gate, the wire
and the pin buffer), and the gate needs about 96 ps of setup at SS against 25 ps for a scan flop. Its enable
therefore has about 155 ps less of the period than a register input. The chip enables are decoded from the units'
state, so they take 400 to 700 ps after their launch edge, and the tap is chosen for the pin's arrival alone, which
can put the gate 100 um or more from the enable's driver. The clock stage therefore reports each enable's setup
slack after timing repair and stops below 50 ps.

The workload's activity in release 1.1 gives the share of cycles in which each chip enable is high, and from it the
clock-pin power that is left after gating.

.. list-table:: SRAM accesses on the workload and clock-pin power (release 1.1 activity)
   :header-rows: 1

   * - macro
     - chip enable high
     - cycles
     - clock pin, ungated
     - clock pin, gated
   * - RE buffer 0 (256x64)
     - 5.99%
     - 8,576
     - 2.42 mW
     - 0.145 mW
   * - RE buffer 1 (256x64)
     - 3.04%
     - 4,352
     - 2.42 mW
     - 0.074 mW
   * - RE buffer 2 (256x64)
     - 1.83%
     - 2,624
     - 2.42 mW
     - 0.044 mW
   * - CCE buffer (256x64)
     - 1.75%
     - 2,508
     - 2.42 mW
     - 0.042 mW
   * - channel LLRs (128x64)
     - 1.74%
     - 2,496
     - 2.42 mW
     - 0.042 mW
   * - LLR bank A (64x256)
     - 5.22%
     - 7,476
     - 2.42 mW
     - 0.127 mW
   * - LLR bank B (64x256)
     - 5.22%
     - 7,476
     - 2.42 mW
     - 0.127 mW
   * - partial sums (64x256)
     - 0.68%
     - 974
     - 2.42 mW
     - 0.017 mW
   * - all eight
     -
     -
     - 19.38 mW
     - 0.62 mW

The eight branches took 0.205 mW in release 1.1 (launch buffers, pin buffers and the wires that they drive). This
is the block's own switching power, not an estimate of the SRAM model. Gated, they switch in about 3.5% of the
cycles, and each gate's clock pin costs about 5 uW (2.6 fJ in a cycle while disabled and 5.8 fF of input), so we
expect about 0.05 mW for the eight branches and their gates.

The rest by class
-----------------

Outside the macros, release 1.1 spent 6.45 mW on the workload. We sorted every instance of its power report by
class, traced from the clock pins through the netlist.

.. list-table:: Release 1.1 outside the macros (sign-off power report, classes from the netlist)
   :header-rows: 1

   * - class
     - cells
     - mW
   * - core tree above the inferred clock gates
     - 276
     - 3.02
   * - core tree below them
     - 1,133
     - 0.24
   * - inferred clock gates
     - 1,283
     - 0.56
   * - SRAM branches
     - 16
     - 0.20
   * - lane and APB trees
     - 57
     - 0.22
   * - registers
     - 10,064
     - 1.58
   * - combinational logic and hold cells
     - 49,760
     - 0.63

The tree above the gates switches in every cycle, and half of what it feeds belongs to the decoder: 95 buffers that
feed only the decoder take 1.09 mW, and its 423 inferred gates another 0.29 mW, while the decoder works in 12% of
the workload's cycles. A leaf buffer that feeds 14 of the decoder's gates shows it
(``clkbuf_leaf_90_core_clk``, 21.8 uW at 900 MHz). The decoder therefore gets a clock gate of its own, open from
``start`` to the edge after ``FINISH`` and through its synchronous reset. Its SRAMs stay behind their own gates,
each of which hangs on the tree below the unit gate, since the decoder reaches its SRAMs only in
``OPERATE`` and ``COMBINE``. We expect 1.2 to 1.5 mW from it. The gate must change no port, and most registers
behind it keep their value while it is closed. Up to release 2.1 the CRC feed's ``steps`` and ``remainder``
stepped toward ``payload_size + 24`` while the decoder was idle, and only the gate stopped them. From release 3.0
they and the rest of the CRC feed take the gate's enable (Release 3.0, CRC feed while idle).

In the frequency loop of the pilot estimator the two 42-bit correlation sums were cleared in every idle cycle,
so their inferred gate was open 99.97% of the workload (``clockgate$_43``, 2.1 uW, against 0.37 uW for a closed
gate, and 1.1 uW for each of the 84 flops behind it). They are now cleared only when a symbol's loop starts, and they are read only inside the loop, so we expect about
0.19 mW with no cell added.

The other causes were left as they are, because each needs a gate on a crossing or on a unit that shares its
SRAMs, and so its own check of the crossing or the SRAM ports, for a smaller figure:

- a gate on the pilot estimator and the demodulator, 0.55 to 1.0 mW, but rate recovery reads the CCE buffer
  inside the demodulator;
- gates on the configuration and result copies in occasion control (330 flops that cross from APB and back, and
  which synthesis leaves ungated because their enables sit on constrained crossings), 0.36 to 0.52 mW;
- a gate on rate recovery, 0.29 to 0.56 mW, whose channel SRAM the decoder reads;
- gates on the lane FIFO entries (2 x 400 flops, each written in 1% of the lane cycles), 0.33 to 0.41 mW.

Expected figures
----------------

.. list-table:: Expected power on the workload
   :header-rows: 1

   * - figure
     - release 1.1
     - SRAMs gated
     - with the decoder gate and the sums clear
     - goal
   * - ``macro_power_mw`` (estimate)
     - 32.43
     - 13.67
     - 13.67
     - at most 14.4
   * - ``clock_power_mw``
     - 4.24
     - 4.08
     - 2.6 to 2.9
     -
   * - ``power_mw``
     - 38.88
     - 19.96
     - 18.25 to 18.52
     - at most 19.5
   * - ``workload_energy_nj``
     - 6,181
     - 3,173
     - 2,900 to 2,945
     - recorded

The macro figure is 12.0 mW of the specification, 1.03 mW of leakage, 0.62 mW of gated clock pins and 0.02 mW of
output switching. The decoder gate takes 1.25 to 1.52 mW off the tree and the inferred gates, and the sums clear
0.19 mW off the estimator's flops. The goals leave 5% above the expected figures for the resynthesized logic and the
new layout, whose clock tree and repair differ from release 1.1's.

Size
====

The plan's estimate was about 50,000 cells with the decoder at 25,000. The first synthesis of the complete RTL, on
the working tree before commit 9f263f7 (before scan and layout, clock gates not inferred), gave 65,465 cells at
``DECODER_PES = 4`` and 60,593 at ``DECODER_PES = 2``, with the decoder alone at 35,498 and 30,961. Both are above
the estimate, by 31% and 21%.

The requirements bound the latency of each value of ``DECODER_PES`` on its own, and both 2 and 4 meet their own
bounds.

.. list-table:: Latency at each value against its own bounds, core cycles (commit 5f74487)
   :header-rows: 1

   * - ``DECODER_PES``
     - a candidate, K = 164
     - bound
     - worst wake latency
     - bound
   * - 2
     - 2,446
     - about 2,900
     - 20,329
     - 24,000
   * - 4
     - 1,912
     - 2,100
     - 16,057
     - 17,500

The candidate figures come from the decoder's unit bench and the worst latencies from the testbench's worst_case
run, both on the RTL of commit 5f74487 with ``DECODER_PES`` set at the top. The bounds at 8 are 1,600 and 13,500
cycles, but 256-bit words cannot feed eight elements a path, so the parameter takes only 2 and 4.

Synthesis timing does not separate the two values either. The flow's synthesis of the same commit gives 53,051
cells at 2 and 56,666 at 4. By its estimate of the layout both meet the 1,111 ps clock with 1.6 ps to spare on the
same lane input path, and the decoder's worst path (level flags to the element word) keeps 4.2 ps at 2 and 4.1 ps
at 4.

The design stays at ``DECODER_PES = 4``, the planned value, at which the latency goals of this specification are
stated. The planned size is corrected to about 57,000 cells (the flow's synthesis with clock gating, 56,944 at
commit 7a73be9), with the decoder at about 31,000, the estimator at 12,000, rate recovery at 5,700, the demodulator
at 4,600 and the lanes, buffer and control at 5,000.


Releases
========

Release 1.0 (commit 26e0ac9) is the first signed-off layout. Release 1.1 (commit d94a969) added the arm check of
the interface document (APB) to that layout as a functional ECO, 153 cells in front of ``apb_pslverr``, with the
RTL change kept as a patch. Release 2.0 takes the arm check into the RTL, gates the SRAM clocks (Power) and is laid
out again from synthesis in the same outline, with the same ports, pin placement and pin order.

Release 2.1 ECO
---------------

Release 2.1 makes ``ID`` name the release and adds ``ARM_REFUSAL`` (interface, APB), as a functional ECO on the
routed layout of release 2.0. The RTL change, a patch in eco/, splits the arm check's verdict into its four causes
and adds a seven-bit register in ``apb_regs`` that is loaded with a refused arm's response and cleared by an
accepted arm. In the netlist it changes the next state of eight response flops and adds seven flops:

- ``apb_prdata[6:0]`` take the register at 0x03C, and ``apb_prdata[5]`` also the new 1 in ``ID``. In release 2.0
  both addresses read 0 in these bits, so the new terms are ORed into the old next state.
- ``apb_pslverr`` loses the error of a read at 0x03C, which release 2.0 gives as unmapped. A write there keeps it.
- ``arm_refusal[6:0]`` are new. Each takes the arm's response terms, the busy flops and its cause.

The added logic (eco/refusal_eco.sv) holds a second copy of ``apb_arm_check`` with its causes brought out, the
register and the read terms. It reads 74 configuration flops, the seven flops behind ``busy``, the APB reset
synchronizer, ``scan_mode``, the APB request ports, the ready and error flops and the eight old D nets. Tapping
the released arm check instead would save about 130 cells, but its causes are merged by synthesis and have no nets
of their own. The patch's synthesis gives the size that we expect:

.. list-table:: Expected size of the release 2.1 ECO
   :header-rows: 1

   * - figure
     - expected
     - derivation
   * - cells added
     - 212, up to 240
     - the patch's synthesis (205 gates and 7 flops), and a few repair cells if a new path misses hold on
       extracted wires
   * - cells removed, moved or resized
     - 0
     - released cells are locked while the new ones are legalized, and repair finds no released path to mend
   * - nets routed again
     - about 320, up to 450
     - about 205 new nets, and about 110 released nets that gain a pin: the configuration and busy flops, the bus
       inputs, the eight old D nets, the clock leaf, the scan enable and the chain's old end

The new cells are placed at the mean position of what they join and legalized into the fill gaps beside it, with
the fill cleared only within a micrometre of each, and every released cell is locked meanwhile. The new flops take
their clock from the leaf of the APB tree that clocks ``apb_pslverr``, without a new buffer or a moved one. The
leaf then drives seven more sinks a few micrometres from its others, which adds about a picosecond at that leaf;
the own clock check reports their arrival against the APB registers' mean. The flops are scan flops like every
other, on ``scan_en``, and join the APB chain (chain 5) at its end, ahead of the buffers to ``scan_out[5]``, which
lengthens that chain from 383 to 390 flops. The new paths run in the APB domain, with the 5 ns period, and their
setup and hold are judged and repaired on the extracted wires. The ``[frozen]`` table of the release's sign-off
configuration keeps ports, pins, pin order, outline, placement and the clock tree, except the seven new sinks, and
its goals bound the figures above.

Release 3.0
-----------

Release 3.0 is laid out again from the RTL in the outline, pins and lane floorplan of release 2.0. It takes release
2.1's patches into the RTL and changes the APB and core crossing, the CRC feed of the decoder and the layout's spare
cells. Release 2.1 is rebuilt from its own commit, e641afa.

APB and core crossing
~~~~~~~~~~~~~~~~~~~~~

Up to release 2.1 the core sent ``arm_ack``, ``running``, the result request, the acknowledge of an APB reset and its
own clear request through five synchronizers, and the APB side ORed several of them into ``busy``. Two bits that
change on one core edge can resolve one APB cycle apart. In a core reset ``running`` fell and the clear request rose
on the same edge, so ``busy`` could read 0 for one APB cycle, and an arm accepted then was dropped by the clear
without a trace (design review, E1 and E2).

In release 3.0 the bits that the APB side reads from the core cross as one word in one synchronizer, and
``arm_ack`` is gone: ``running`` acknowledges the arm, since it rises on the accept and, at the end of an occasion,
falls only once the core has seen the request low. Release 3.1 adds a fifth bit, ``result_taken`` (L1's take
below). The core never raises one bit of the word on the edge that lowers another:

- in its reset the clear request rises on the first edge, or on the second when ``result_taken`` rises on the
  first, and ``running``, the result request and the APB acknowledge fall on the edge after it (their reset term is
  their value ANDed with the inverted clear request);
- after an APB reset the result request falls first and the acknowledge rises one edge later;
- the clear request falls, and ``running`` falls, only while no APB clear request is seen, so neither meets a
  rising acknowledge;
- ``result_taken`` moves only on an edge on which no other bit moves the other way.

A sample of the word, taken while some bits change, then reads each bit either old or new. When all changes of an
edge go one way, every such sample lies between the two states bitwise, so the OR of the word is 0 only if one of
the two states is 0. ``busy`` is that OR with the APB side's own flops (arm request, APB clear request, core clear
acknowledge), which are not synchronized. Two changes one core edge apart must also reach the first stage in their
order and outside one capture window of each other. Every path into the first stage is bounded by half the core
period (556 ps), so with the core tree's skew limit of 80 ps their arrivals stay at least 475 ps apart, far more than
a flop's capture window. Other decisions of the APB side read bits of the one word, or its own flops, so the APB
side never combines two bits synchronized apart.

The requests from APB to the core cross one bit each. The core's arm accept combines three of them: the arm request,
the APB clear request and the acknowledge of a core reset. A sample that mixes old and new values of these is
harmless. An APB reset lowers the arm request and raises the clear request on one APB edge. An arm accepted from a
sample that still shows the request but not yet the clear request meets the clear request on the next core edge, and
the occasion aborts as any occasion does in an APB reset. At a core reset, the core's own clear request is high from
early in the reset until the acknowledge has been seen and the APB clear request is low, so the accept is blocked by
a flop of the core whatever the sample shows.

The APB side keeps ``awaiting_result`` from an accepted arm until the occasion has ended, that is until the result
is in ``RESULT`` and the word shows ``result_taken``. When it sees the core's clear request with that flop set, it
sets ``ERRORS`` [7] and, if no result has been loaded, loads ``RESULT`` with an abort, so every accepted arm ends in a
result or an abort (interface, Core reset). An APB reset clears these flops with the rest, so an arm accepted before
an APB reset leaves no trace on the APB side, as any register does.

The control unit bench replaces the synchronizer by a model that samples, at each APB edge, every bit whose change
arrived within a capture window before that edge as old or new at random, so that both outcomes of a real crossing
occur while changes further apart keep their order. Release 2.1's five synchronizers, whose bits change on one core
edge, then show the gap in ``busy``.

CRC feed while idle
~~~~~~~~~~~~~~~~~~~

The decoder gate proof of release 2.1 found that ``u_crc_feed.steps`` and ``remainder`` step on while the decoder is
idle, after ``payload_size`` changes, and that the interleaver scan and its queue can move then too. The gated clock
hides this, and every start clears them, but the proof then needed an invariant over a whole decode. In release 3.0
the CRC feed takes the unit gate's enable and every one of its registers holds while the enable is low. With the
gate, the design's behaviour is unchanged, since those edges never reach the registers; the ungated reading now
holds every register behind the gate, which the proof checks directly.

Release 3.1
-----------

Release 3.1 is laid out again from the RTL in the outline, pins and lane floorplan of release 2.0. It changes only
the end of an occasion as the APB side sees it: the status word carries L1's take of the result, so the APB side
ends the occasion as soon as L1 has taken the result and the result is in ``RESULT``, as the interface defines it.

L1's take
~~~~~~~~~

The core records L1's transfer of the result (``l1_valid`` and ``l1_ready`` high in the delivery state) and shows it
as ``result_taken`` in the status word:

- it rises on the edge of the transfer, together with the result request when L1 is ready at once, or on the first
  later edge on which no other bit of the word falls;
- ``running`` falls only once ``result_taken`` is high, so the APB side sees the take no later than the fall;
- in a core reset it holds until the core has seen the APB side's acknowledge, so the sample that first shows the
  reset also shows whether L1 had taken the result. A take that the bit does not show yet, made on the reset's
  first edge or one edge before, raises it on that first edge, and the clear request then rises one edge later, so
  every take reaches the APB side ahead of the reset;
- it falls after the next accept, on an edge on which no other bit rises.

The APB side ends the occasion when the result is in ``RESULT`` and ``result_taken`` is seen. A core reset seen before
then sets ``ERRORS`` [7], and loads an abort if no result had arrived. With L1 holding ``l1_ready`` low, the bit stays
low, so a core reset keeps the result in ``RESULT`` with ``ERRORS`` [7]. The change adds four flops (the take and
the bit in the core, and a fifth synchronizer stage pair on the APB side) and their next-state logic.

