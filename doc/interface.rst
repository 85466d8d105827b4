==========================================
Herblay-WUS wake-up signal detector: ports
==========================================

The block ``wus_top`` has four clock domains: the core, two lanes and APB. This document gives what is seen at
its ports and in its registers. The processing behind them is specified in the plan (doc/plan.rst).

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 900 MHz, stopped in sleep
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, at least 16 core cycles with the clock running
   * - ``laneN_clk``
     - in
     - 1
     -
     - forwarded lane clock, 368.64 MHz, N = 0, 1
   * - ``laneN_rst_n``
     - in
     - 1
     - asynchronous
     - lane reset, active low, at least 16 lane cycles with the lane clock running
   * - ``laneN_data``
     - in
     - 2
     - ``laneN_clk``, both edges
     - RE bits, ``data[1]`` the more significant of each pair
   * - ``laneN_frame``
     - in
     - 1
     - ``laneN_clk``, both edges
     - high on the 12 edges of each symbol's first RE
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 200 MHz
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous
     - APB reset, active low, at least 16 APB cycles with the clock running
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - AMBA 3 APB
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - transfer done, low during APB reset
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - transfer refused, valid with ``apb_pready``
   * - ``l1_valid``
     - out
     - 1
     - ``core_clk``
     - a result is offered, held with its data until ``l1_ready``
   * - ``l1_ready``
     - in
     - 1
     - ``core_clk``
     - L1 takes the result
   * - ``l1_detected``
     - out
     - 1
     - ``core_clk``
     - a candidate passed its CRC
   * - ``l1_wake``
     - out
     - 1
     - ``core_clk``
     - wake-up indication
   * - ``l1_dormancy``
     - out
     - 5
     - ``core_clk``
     - SCell dormancy bits, bit i the i-th of the handset's block
   * - ``l1_error``
     - out
     - 1
     - ``core_clk``
     - the occasion was aborted by a lane or buffer error or by an APB reset
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - chain's clock
     - chain inputs: chains 0 to 4 core, 5 APB, 6 lane 0, 7 lane 1
   * - ``scan_out``
     - out
     - 8
     - chain's clock
     - chain outputs; outside shift each follows its chain's last flop and has no defined value

Lane interface
==============

Each bit is valid at the pins for 450 ps either side of every edge of its lane clock. A pair of bits is centred
on each edge, and an RE is twelve pairs beginning on a rising edge, most significant pair first::

   edge:   r0        f0        r1       ...  f2         r3   ...   f5
   data:   I[11:10]  I[9:8]    I[7:6]   ...  I[1:0]     Q[11:10] .. Q[1:0]
   frame:  1 on all twelve edges of a symbol's first RE, else 0

REs follow each other without gaps within a symbol. The first RE of symbol 0 comes after the arm's flush: it may
start on any lane clock edge at least 42 ns after the ``arm`` transfer completes, with both lane clocks running. In
an occasion that waits on a stopped lane clock, it may start 11 lane cycles after the first edge of the restarted
clock. An RE that starts earlier can be lost on that lane, and the occasion then aborts. The front end may send
anything between symbols with the frame low, and the block ignores it. A frame that is high on a rising edge alone
is no symbol start and is ignored, and one that rises on a falling edge is a frame error. Symbol starts after the
occasion's third symbol are ignored, but a lane error while the candidates are decoded still aborts the occasion.
The two lanes carry the same subcarriers of the two antennas and may be skewed to each other by any amount up to the
FIFO's depth (16 REs).

APB
===

Transfers follow AMBA 3 APB. The block answers every transfer in its first access cycle, with ``apb_pready``,
``apb_prdata`` and ``apb_pslverr`` driven from flops, except during an APB reset, when ``apb_pready`` stays low
and the transfer waits. A write takes effect when its access cycle completes. An unmapped address reads 0 and
gets ``apb_pslverr``.

An occasion is active from the cycle after an ``arm`` write completes until L1 has taken the result and the
result has reached ``RESULT``. The result reaches ``RESULT`` at most 4 APB cycles (19 core cycles) after the L1
handshake, and earlier if L1 takes it late. While an occasion is active, a write to any configuration register
(0x010 to 0x05C) gets ``apb_pslverr`` and changes nothing. ``STATUS.busy`` is 1 while an occasion is active and also
while a reset handshake with the core is pending: after an APB reset until the running core has acknowledged it,
and after a core reset until the APB side has acknowledged it. From release 3.0 it never reads 0 between the two, so
it stays 1 without a gap from an occasion into the handshake of a core reset that ends it. An ``arm`` while busy
gets ``apb_pslverr``. Configuration writes are accepted during a pending reset handshake, so software can configure
the block during sleep after an APB reset. A write with a field out of range gets ``apb_pslverr`` and changes
nothing. A write to a read-only register gets ``apb_pslverr``.

``busy`` and the refusal of configuration writes last until the core has closed the occasion, a little longer than
the occasion. They end together, at most 4 APB cycles after the result has reached ``RESULT`` and at most 8 APB
cycles (37 core cycles) after the L1 handshake. With the core clock running, the handshake of an APB reset ends at
most 7 APB cycles after ``apb_rst_n`` rises.

Release 1.1 refuses an ``arm`` whose configuration the core cannot run. The check uses the register values held
when the ``arm`` write completes, so every field is judged against the others as they stand then. A ``CORESET``
narrowed after the candidates were written is judged at the arm, and the candidates' own range checks at their
writes are unchanged. The ``arm`` is refused when any of these holds:

- ``n_rb`` is outside its write range, which is the case only while it keeps its reset value 0, because a
  ``CORESET`` write outside the range is itself refused.
- A candidate is enabled and ``payload_size`` is outside its write range, which again is the case only at its reset
  value 0.
- An enabled candidate reaches past the CORESET: its start CCE plus its AL is above ``n_rb / 2``, the CORESET's
  number of CCEs (three symbols of ``n_rb`` RBs, six REGs a CCE).
- A candidate is enabled, the CORESET is interleaved, and its number of REG bundles is not a multiple of R
  (``interleaver_r``), so the interleaver has no whole number of columns (TS 38.211, section 7.3.2.2). There are
  ``n_rb / 2`` bundles of 6 REGs (two RBs each) with ``bundle6`` set and ``n_rb`` bundles of 3 REGs (one RB each)
  otherwise. ``bundle6`` is read only when the CORESET is interleaved, and a non-interleaved CORESET always has
  bundles of 6 REGs.

A refused ``arm`` is treated exactly like an ``arm`` while busy: it gets ``apb_pslverr``, no register changes, no
occasion starts and no lane is flushed. An ``arm`` refused both because the block is busy and because of its
configuration gets the same single response. Every ``arm`` is judged alone on the edge that registers its response,
at the end of the setup phase, and a refused one is not kept: it never starts an occasion later, for example when a
reset handshake completes. An ``arm`` accepted on that edge starts the occasion when its transfer completes.
Release 2.1 records why an ``arm`` was refused in ``ARM_REFUSAL`` (Refusal cause below). From release 3.0 an
``arm`` either is refused, with its causes in ``ARM_REFUSAL``, or is accepted and ends in a result or in an abort
that ``RESULT`` and ``ERRORS`` show, unless an APB reset clears the registers first. A core reset that meets an accepted ``arm`` ends it as an abort, whether the
core had started the occasion or not (Core reset below).

An ``arm`` with no candidate enabled needs only an ``n_rb`` in range. It runs an occasion as before: the lanes are
flushed, the three symbols are received, the estimator and the frequency loop run and ``FREQUENCY_OUT`` is
updated, nothing is decoded, and the result is ``detected`` 0, ``wake`` equal to ``default_wake``, ``dormancy`` 0
and ``CANDIDATE_CYCLES`` 0. Release 1.0 makes none of these checks, and the result of an
occasion armed with such a configuration is not defined there.

Releases
--------

``ID`` [31:8] reads 0x575553 ("WUS") in every release. From release 2.1 on, [7:4] is the major and [3:0] the minor
release number, and every later change to a register or port, an ECO included, changes them. The value 0x01 stands
for any of 1.0, 1.1 and 2.0.

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
     - software may rely on
   * - 1.0
     - 0x5755_5301
     - range checks on writes, an ``arm`` refused while busy
   * - 1.1
     - 0x5755_5301
     - as 1.0, and the arm check on the held configuration
   * - 2.0
     - 0x5755_5301
     - as 1.1 (the clock gating changes no register or port)
   * - 2.1
     - 0x5755_5321
     - as 2.0, and the refusal cause in ``ARM_REFUSAL``
   * - 3.0
     - 0x5755_5330
     - as 2.1, and an accepted ``arm`` that a core reset meets ends as an abort in ``RESULT`` with ``ERRORS`` [7];
       ``STATUS.busy`` has no gap between an occasion and a core reset's handshake
   * - 3.1
     - 0x5755_5331
     - as 3.0, and a core reset after L1 has taken the result and the result has reached ``RESULT`` sets no
       ``ERRORS`` [7]

Releases 1.0, 1.1 and 2.0 read the same ``ID``, and no register tells them apart without arming. Software that
reads 0x5755_5301 must therefore assume release 1.0: it checks every held field against the arm rules above before
it writes ``arm``, so that no ``arm`` is refused for its configuration, and it writes a refused ``arm`` again once
``STATUS.busy`` reads 0. It cannot learn why an ``arm`` was refused, because ``busy`` can fall between the refusal and
the read of ``STATUS``, for example when a core reset's handshake ends. ``ARM_REFUSAL`` exists in every release whose
``ID`` [7:0] is 0x21 or above. A read of 0x03C is also a safe test for it, since 1.0 to 2.0 answer with 0 and
``apb_pslverr``.

Refusal cause
-------------

Release 2.1 keeps the causes of the last refused ``arm`` in ``ARM_REFUSAL``. The register is loaded when a refused
``arm`` gets its response, that is on the edge that registers ``apb_pslverr`` for it, so a read in the next
transfer sees it. Every cause that holds on that edge is set, and the causes of an earlier refusal are replaced,
not added to. The register clears when an ``arm`` is accepted (on the edge that completes its transfer) and in an
APB reset. Reads change nothing, and core and lane resets leave it as it is.

.. list-table::
   :header-rows: 1

   * - bit
     - name
     - set when the refused ``arm`` finds
   * - 0
     - ``refused``
     - anything below; 0 means no ``arm`` was refused since the last accepted one or the APB reset
   * - 1
     - ``occasion``
     - an occasion active: an ``arm`` not yet acknowledged by the core, or the core still running the occasion,
       which it closes after L1 has taken its result (``busy`` above)
   * - 2
     - ``handshake``
     - a reset handshake with the core pending, after an APB reset or a core reset
   * - 3
     - ``no_coreset``
     - ``n_rb`` = 0
   * - 4
     - ``no_dci``
     - a candidate enabled and ``payload_size`` = 0
   * - 5
     - ``outside``
     - an enabled candidate with start CCE + AL > ``n_rb / 2``
   * - 6
     - ``columns``
     - a candidate enabled, the CORESET interleaved, and its bundle count not a multiple of R

Bits 1 and 2 are the two parts of ``STATUS.busy`` as the APB side sees them, through a synchronizer from the core,
and bits 3 to 6 are the four rules of the arm check, each judged on its own. When a core reset meets an occasion, an
``arm`` refused in the two APB cycles around the moment the APB side sees the reset may find ``occasion`` alone,
both, or ``handshake`` alone, but from release 3.0 never neither. An ``arm`` that is both busy and badly configured
therefore sets bits of both kinds, and one
with ``n_rb`` = 0 and an enabled candidate sets ``no_coreset`` and ``outside`` together. An ``arm`` in
the first transfer after an APB reset, or one that waited through the reset in its access phase, finds the handshake
pending and the reset values, so it sets ``refused``, ``handshake`` and ``no_coreset``, with ``occasion`` as well
while the core still runs the occasion that the reset aborted. With the core clock running, the handshake ends at
most 7 APB cycles after the reset's release, and a later ``arm`` sets only ``refused`` and ``no_coreset``.

Core reset
----------

The APB side sees a core reset through the same synchronizer as the rest of the core's status, in the first APB
cycle in which the handshake reads 1 (cycle H below). That is two or three APB cycles after the first core edge that
resets the core's registers, which itself comes two or three core cycles after ``core_rst_n`` falls. When L1 takes a
result on that edge or one core cycle before it, the core shows the take first, and H can come one core cycle later.
Until H an idle core still reads as idle, and an ``arm`` accepted then never reaches the core but ends as an abort
(below). From H, ``busy`` reads 1 until the handshake ends after ``core_rst_n`` has risen again: the core drops its
request once it is out of reset and has seen the APB side's acknowledge, which takes up to four core cycles after
the release at the minimum reset length, the APB side sees that in cycle E, and ``busy`` reads 0 from cycle E + 1
unless something else holds it. The core clock must run until then, or ``busy`` stays 1.

An accepted ``arm`` stays open until its occasion has ended, that is until L1 has taken the result and the result
has reached ``RESULT``. A core reset that the APB side sees while an ``arm`` is open sets ``ERRORS`` [7]. If no
result had reached ``RESULT``, it also loads an abort: ``RESULT`` valid, ``detected`` 0, ``wake`` equal to
``default_wake``, ``dormancy`` 0, ``candidate`` 0 and ``error`` 1, and ``CANDIDATE_CYCLES`` 0, with
``FREQUENCY_OUT`` kept. A result already in ``RESULT`` is kept, and ``ERRORS`` [7] then says that L1 did not take
it. ``ERRORS`` [7] is not set after an APB reset, which clears every register and ends the APB side's view of the
arm, nor by a core reset after the occasion has ended. The APB side learns of L1's take from the core, through the
same synchronizer as the handshake, and no later than the reset. Every transfer counts, one on the first core
edge of the reset included.

L1 usually takes a result a few core cycles before it reaches ``RESULT``, which it does at most 4 APB cycles after
the L1 handshake. A core reset whose ``core_rst_n`` falls up to 7 core cycles after the handshake can be seen before
then, and gives an abort in ``RESULT`` with ``ERRORS`` [7] for a result that L1 has taken. Software that
issues a core reset must therefore read an abort as "no result reached the registers", not as "L1 got nothing".

An ``arm`` is judged in its setup cycle and completes in the access cycle after it, with the outcomes below.

.. list-table::
   :header-rows: 1

   * - setup cycle of the ``arm``
     - outcome
   * - H - 2 or earlier, still open at H
     - accepted; the occasion, started or not, ends at the end of cycle H, and ``ERRORS`` [7] and the abort (or
       the kept result) read from H + 1
   * - H - 1
     - accepted (no ``apb_pslverr``); the core never sees it, and the abort is loaded at the end of H + 1,
       readable from H + 2
   * - H to E
     - refused with ``apb_pslverr``; ``ARM_REFUSAL`` reads ``refused`` and ``handshake`` with the configuration's
       causes, and ``occasion`` too while the ended occasion is still seen
   * - E + 1 or later
     - judged as usual; an accepted one starts its occasion as soon as the core has seen the handshake end

Each reset alone acts as follows. Resets together act as the sum, except that an APB reset leaves ``RESULT``
and ``ERRORS`` at 0 whatever a core reset would have loaded.

.. list-table::
   :header-rows: 1

   * - reset
     - running occasion
     - registers
   * - core
     - ends at once; L1 gets nothing more, and an ``l1_valid`` still high falls. ``RESULT`` gets the abort unless
       the occasion's result was already there
     - configuration, ``ARM_REFUSAL`` and ``FREQUENCY_OUT`` are kept; ``ERRORS`` [7] is set while an ``arm`` is
       open
   * - APB
     - aborts with an error result to L1: ``l1_detected`` 0, ``l1_wake`` equal to the ``default_wake`` that the
       core copied at the arm (0 if the reset reached the configuration first), ``l1_dormancy`` 0 and
       ``l1_error`` 1. A result already offered on L1 stays, and no error result follows. ``busy`` reads 1 until
       L1 has taken the result
     - every register resets; ``RESULT`` is not loaded for the aborted occasion
   * - lane 0 or 1
     - the lane stops delivering. If it loses REs of the occasion's three symbols, the occasion aborts with an
       error result and its ``ERRORS`` cause. If it loses none, because the reset ends before symbol 0 reaches the
       lane or comes after the last RE of symbol 2, the occasion may finish normally or abort with that cause
     - kept, apart from the ``ERRORS`` cause and ``RESULT``

Registers
=========

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5755_5331 in release 3.1, 0x5755_5330 in 3.0, 0x5755_5321 in 2.1, 0x5755_5301 before (Releases above)
   * - 0x004
     - ``CTRL``
     - WO
     - [0] ``arm``: write 1 to start an occasion (refused while busy or with a configuration that cannot run);
       a read returns 0 without ``apb_pslverr``
   * - 0x008
     - ``STATUS``
     - RO
     - [0] ``busy``, [1] ``result_valid``, the valid bit of ``RESULT``, so a read of ``RESULT`` clears both
   * - 0x00C
     - ``ERRORS``
     - RW1C
     - [0] lane 0 overflow, [1] lane 1 overflow, [2] lane 0 frame error, [3] lane 1 frame error,
       [4] short symbol, [5] lanes out of step, [6] buffer overrun, [7] core reset met an open ``arm`` (release 3.0).
       Bits 0 to 6 give the cause of an aborted occasion only. Lane errors while no occasion runs are not shown,
       and the next arm's flush clears them
   * - 0x010
     - ``CORESET``
     - RW
     - [5:0] ``n_rb``, [8] ``interleaved``, [9] ``bundle6``, [11:10] ``interleaver_r`` (0: 2, 1: 3, 2: 6),
       [12] ``per_bundle``, [24:16] ``shift_index``
   * - 0x014
     - ``POSITION``
     - RW
     - [8:0] ``crb_start``, [19:12] ``slot``, [27:24] ``first_symbol``
   * - 0x018
     - ``DMRS_ID``
     - RW
     - [15:0] ``dmrs_id``
   * - 0x01C
     - ``SCRAMBLING``
     - RW
     - [15:0] ``scrambling_id``, [31:16] ``scrambling_rnti``
   * - 0x020
     - ``PS_RNTI``
     - RW
     - [15:0] PS-RNTI
   * - 0x024
     - ``DCI``
     - RW
     - [7:0] ``payload_size``, [15:8] ``ue_position``, [18:16] ``dormancy_width``, [24] ``default_wake``
   * - 0x028
     - ``TIMING``
     - RW
     - [15:0] ``timing_ramp``, signed turns per subcarrier
   * - 0x02C
     - ``FREQUENCY``
     - RW
     - [15:0] ``frequency``, signed turns per symbol, [18:16] ``loop_shift``
   * - 0x030
     - ``FREQUENCY_OUT``
     - RO
     - [15:0] the frequency loop's estimate after the last occasion that was not aborted; an abort keeps it
   * - 0x034
     - ``DEMOD``
     - RW
     - [4:0] ``llr_shift``
   * - 0x038
     - ``FIR_COEF``
     - RW
     - a write moves ``fir_coef[t+1]`` to ``fir_coef[t]`` for t = 0 to 3 and puts [11:0] in ``fir_coef[4]``;
       a read returns ``fir_coef[4]`` in [11:0] with [31:12] at 0. Each coefficient is two's complement, -2048 to
       2047
   * - 0x03C
     - ``ARM_REFUSAL``
     - RO
     - release 2.1: [0] ``refused``, [1] ``occasion``, [2] ``handshake``, [3] ``no_coreset``, [4] ``no_dci``,
       [5] ``outside``, [6] ``columns`` (Refusal cause above); unmapped before 2.1
   * - 0x040 + 4c
     - ``CAND0`` to ``CAND7``
     - RW
     - [0] enable, [2:1] AL (1: 4, 2: 8, 3: 16), [7:4] start CCE
   * - 0x060
     - ``RESULT``
     - RO
     - [0] valid, [1] detected, [2] wake, [7:3] dormancy, [10:8] candidate (0 when nothing passed), [11] error;
       a read clears valid. An abort after a core reset loads it too (Core reset above)
   * - 0x064
     - ``CANDIDATE_CYCLES``
     - RO
     - [15:0] core cycles of the longest candidate decoded in the last occasion

Unused bits read 0 and are ignored on writes. All registers reset to 0 except ``ID`` and the FIR coefficients,
which reset to 0, 0, 1024, 0, 0 (a pass-through filter).

.. list-table:: Range checks on writes
   :header-rows: 1

   * - register
     - refused when
   * - ``CORESET``
     - ``n_rb`` odd, below 2 or above 32, ``interleaver_r`` = 3, or ``shift_index`` above 274
   * - ``POSITION``
     - ``crb_start`` above 274 or ``first_symbol`` above 11
   * - ``DCI``
     - ``payload_size`` outside 12 to 140, ``dormancy_width`` above 5, or
       ``ue_position + dormancy_width >= payload_size``
   * - ``CANDc``
     - enabled, and AL = 0 or start CCE not a multiple of the AL (a disabled entry is not checked)
   * - ``CTRL`` with ``arm`` set
     - busy, or the held configuration cannot run (see APB above): ``n_rb`` = 0, or, with a candidate enabled,
       ``payload_size`` = 0, an enabled candidate with start CCE + AL > ``n_rb / 2``, or an interleaved CORESET
       whose bundle count is not a multiple of R

L1 result
=========

At the end of an occasion the block raises ``l1_valid`` with ``l1_detected``, ``l1_wake``, ``l1_dormancy`` and
``l1_error``, and holds them until a cycle with ``l1_ready`` high. ``l1_valid`` falls in the next cycle. Only one
result is outstanding: the occasion stays busy while L1 holds ``l1_ready`` low, and the next arm is refused.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a configuration write in the cycle after ``arm`` completes
     - refused with ``apb_pslverr``; the occasion uses the values from before the arm
   * - ``arm`` while busy
     - refused with ``apb_pslverr``
   * - ``arm`` with a configuration that cannot run, busy or not
     - refused with ``apb_pslverr``; nothing changes and no lane is flushed
   * - ``CORESET`` narrowed after the candidates were written, then ``arm``
     - the candidates are judged against the new ``n_rb`` at the arm, and the arm is refused if one reaches past it
   * - ``arm`` refused for its configuration, then a write that mends it and a new ``arm`` in the next access
     - the second ``arm`` starts the occasion; the refused one leaves no trace
   * - ``arm`` while a reset handshake is pending, with any configuration
     - refused with ``apb_pslverr`` and not kept: no occasion starts when the handshake completes. A later arm is
       judged on the configuration then held
   * - ``arm`` accepted on its response edge, with a core reset seen on the APB side before its transfer completes
     - release 3.0: the ``arm`` ends as an abort with ``ERRORS`` [7] (Core reset above); ``ARM_REFUSAL`` clears
       as for any accepted ``arm``. Before 3.0 no occasion started and no result came
   * - release 2.1: an ``arm`` refused, then ``ARM_REFUSAL`` read
     - the read returns ``refused`` with every cause that held when the ``arm`` got its response
   * - release 2.1: two refused ``arm`` writes in a row
     - ``ARM_REFUSAL`` holds the second one's causes only
   * - release 2.1: an ``arm`` refused while busy, then a good ``arm`` in the next access once ``busy`` has fallen
     - the second ``arm`` starts the occasion and ``ARM_REFUSAL`` reads 0 from the access after it
   * - release 2.1: an ``arm`` refused during a pending APB or core reset handshake
     - ``handshake`` is set with the configuration's causes; the handshake's end changes nothing in
       ``ARM_REFUSAL``
   * - release 2.1: an APB reset with a cause held
     - ``ARM_REFUSAL`` reads 0 after the reset, unless an ``arm`` waited through the reset in its access phase: that
       ``arm`` is refused and loads its causes
   * - release 2.1: a core or lane reset with a cause held
     - ``ARM_REFUSAL`` keeps its value
   * - ``l1_ready`` low when the result is ready
     - the result waits on the L1 port, ``STATUS.busy`` stays 1, a new arm is refused
   * - ``RESULT`` read in the same cycle as a new result arrives from the core
     - the read returns the old value and clears its valid bit; the new result is then loaded with valid set
   * - an ``ERRORS`` write-one-to-clear in the cycle an error arrives
     - the arriving error is kept
   * - core reset during an occasion
     - the occasion ends with no L1 result; busy stays 1 until the reset handshake completes, and an arm is
       refused until then. From release 3.0 ``ERRORS`` [7] is set, and ``RESULT`` shows an abort unless the
       occasion's result was already there
   * - lane reset during an occasion
     - the reset lane stops delivering. If it loses REs of the three symbols, its partner's FIFO overflows or the
       lanes come out of step, and the occasion aborts with an error result and ``ERRORS`` shows that cause. If it
       loses none, the occasion may finish normally or abort with that cause
   * - lane reset, core clock stopped
     - the lane drops REs until the core runs again and completes the flush
   * - ``arm`` with a lane clock stopped, or a lane clock that stops during an occasion
     - the flush or the symbol never completes. ``STATUS.busy`` stays 1, ``ERRORS`` stays 0, no result comes and
       a new arm is refused. The block has no time-out of its own, because only software knows when the front
       end sends the CORESET. Software recovers with a core reset of the minimum length: the occasion ends with
       no L1 result (an abort in ``RESULT`` from release 3.0), ``busy`` falls once the reset handshake completes, and the next arm flushes both lanes with
       their clocks running. If the lane clock starts again before the core reset, the flush completes then and
       the occasion goes on with the symbols that follow
   * - APB reset during an occasion
     - the registers reset and the occasion aborts: L1 gets an error result (``l1_error`` = 1, reset table
       above), ``RESULT`` is not loaded and no ``ERRORS`` bit is set. A result already offered on L1 stays, and no
       error result follows. The APB side never takes a result that the core offered before or during the reset.
       Until L1 has taken the result the occasion is still active, so configuration writes
       and arms are refused until then
