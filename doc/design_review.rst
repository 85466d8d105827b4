=============
Design review
=============

The plan was reviewed against the requirements before design work, by reviewers who had no part in it. Each
finding below comes with the case that fails, and the plan was changed. A second review of the plan added rows
S1 to S6, and writing the specification added rows P1 to P6. The last column names the test or run that covers
the row; where that test does not exist yet, it says so. The arm check of release 1.1 changed the interface, and
one more reading of the requirements, the plan and the changed interface gave rows A1 to A9 (Release 1.1 below).
The clock gating of release 2.0 was read the same way, against the requirements, the plan and the change, and gave
rows G1 to G6 (Release 2.0 below), and the interface change of release 2.1 gave rows E1 to E9 (Release 2.1 below).
The crossing and reset changes of release 3.0 gave rows F1 to F9 (Release 3.0 below).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A crossing constraint written with ``-datapath_only``, which the timer rejects. The rest of the SDC is
       dropped, so crossings are timed between the nearest edges of 2712 and 1111 ps clocks and the later port
       delays are lost.
     - serious
     - crossings and raw resets use ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``;
       Gray pointers are bounded by 1111 ps
     - both SDCs read without error, early sign-off in CI
   * - R2
     - Synchronous resets do not reach flops behind a closed clock gate, so ``l1_valid`` could keep a random
       power-up value through reset.
     - serious
     - a synchronously reset register's inferred gate is open during its reset; the reset length counts the
       gate latch
     - the four-state reset check (tests/xcheck), from an unknown start and random starts, also run once on the
       synthesized netlist with its 1,278 inferred clock gates
   * - R3
     - A toggle handshake from core to APB gives an outcome that depends on history after a reset of one domain.
     - serious
     - ``running`` as a synchronized level, the result by request and acknowledge, clear requests held until the
       other side acknowledges
     - bench run reset_core (a core reset after one and after two occasions); control unit bench
   * - R4
     - A FIFO side that resets needs its partner's clock. With the core clock stopped in sleep, a lane reset
       leaves the pointers apart and the FIFO shows 23 entries.
     - serious
     - the lane raises a flush request held until the core acknowledges it; the lane drops REs meanwhile (see S1)
     - bench runs reset_lanes and reset_fifo (lane reset with the core clock stopped); lane unit bench
   * - R5
     - ``DECODER_PES`` = 8 cannot be fed by 256-bit words, and the latency table summed to 17,520.
     - serious
     - ``DECODER_PES`` is 2 or 4; budget 2,000 cycles a candidate
     - model/decoder_schedule.py (1,912 at 4, 2,446 at 2); bench run worst_case: 16,058 and 1,912 cycles
   * - R6
     - Rate recovery read candidates in CCE order, but TS 38.211 7.3.2.5 maps frequency first within each
       symbol, so every CRC fails.
     - serious
     - read order per TS 38.211 7.3.2.5, the candidate's RBs sorted by a 32-bit mask
     - bench runs al_plain and al_interleaved (AL 4, 8 and 16, bundles 3 and 6, R = 2, 3, 6)
   * - R7
     - Nested clock gates under a hand-built trunk break the 80 ps skew.
     - serious
     - one gating level, inferred by synthesis from register enables
     - the project's skew check on the routed layout: 1,283 gates under the tree builder's tree, skew within 80 ps
       at every corner (runs/first-full-pass.rst)
   * - R8
     - The decoder budget left out each stored-level operation's read-to-write latency.
     - minor
     - counted op by op in the schedule model
     - decoder unit bench: measured cycles equal the schedule model in every case
   * - R9
     - SRAM inputs need 50 ps of hold at the fast corner, thousands of hold buffers in narrow channels without
       taps.
     - minor
     - channels of at least 14 um or blocked; SRAM clocks early within the skew budget (see S5)
     - closing run: 689 hold cells in the routed layout, 618 of them at SRAM inputs, with the SRAMs clocked 9 to
       26 ps before the registers' mean at SS (runs/closure.rst); the first routed run had about 8,650
   * - R10
     - The partial-sum macro's pins faced away from the PE array.
     - minor
     - partial-sum macro mirrored, its channel against bank A
     - floorplan check at CI's placement (pin channel of each macro); congestion map not drawn yet
   * - S1
     - Both FIFO sides reset together from random pointers (write 9, read 5) load each other's old pointer and
       swap, so the core sees 28 entries of random data.
     - serious
     - the write pointer resets to 0; the read pointer loads the settled write pointer during a core reset and at
       each flush
     - lane unit bench (both resets from a random start at six offsets); bench run reset_fifo
   * - S2
     - Nothing marks symbol 0, so a core reset in symbol 0 shifts the symbol count of every later occasion.
     - serious
     - each occasion is armed over APB; the arm flushes both lanes and zeroes the symbol count, and a reset or
       misplaced frame aborts the occasion
     - bench run reset_core (core reset in symbol 1, then the same case runs correctly)
   * - S3
     - Smoothing across REG bundles with different precoders (h, then -2h) gives -0.2h at a bundle edge.
     - serious
     - precoder granularity setting; per bundle, each bundle is a separate FIR segment with its edge pilots
       repeated
     - cases per_bundle and per_bundle6 (the model shows them lost when smoothing crosses bundles); estimator
       unit bench; bench runs al_interleaved and workload
   * - S4
     - An APB reset during sleep cannot clear the core's pending result request, so the old result is loaded as
       new after the reset.
     - serious
     - the APB reset raises a clear request held until the running core has cleared its side; results are
       ignored meanwhile
     - control unit bench case (d) at 8 reset offsets and 16 wake phases; bench run reset_apb with the core
       clock stopped
   * - S5
     - SRAM clock pins 100 ps ahead of the registers break the 80 ps core skew target, which has no exception for
       macros.
     - serious
     - registers and SRAM clock pins share the 80 ps budget, SRAMs at most 40 ps early; room for delay cells at
       SRAM inputs
     - the project's skew check over registers and SRAM clock pins at every corner (``checks/clock_skew``)
   * - S6
     - A lane chain with rising- and falling-edge flops shifts one bit short where a rising-edge flop feeds a
       falling-edge one, and the falling-edge flops cannot go first.
     - serious
     - falling-edge flops grouped behind a lockup latch transparent while the lane clock is low, with the
       rising-edge capture flops after them at the end of the lane chain
     - the scan shift simulation through every chain of the final netlist (``tests/scan``)
   * - P1
     - A payload under 33 bits with 24 CRC bits gives N = 256 by TS 38.212 5.3.1, which the decoder does not
       support.
     - minor
     - ``payload_size`` must be 12 to 140 (DCI 2_6 is padded to 12 bits), refused otherwise
     - bench run registers (payload size range)
   * - P2
     - The sub-block permutation moves blocks of 16 LLRs and repetitions must be summed, so writing each channel
       word once from a single read stream would read the CCE buffer about 360 times at AL 16, not 192.
     - minor
     - one read stream and one scrambling generator per repetition, each keeping its last word: 195 reads and
       226 cycles at AL 16, for 5,700 cells against 3,000 planned; first rate recovery budgeted at 400 cycles
     - rate recovery unit bench (AL 16 in 226 cycles, 195 reads); bench run worst_case
   * - P3
     - A missing frame marker cannot be told from a gap between symbols, so the next symbol is taken in its
       place.
     - minor
     - none in hardware; the candidates fail their CRC and the next arm realigns
     - none yet
   * - P4
     - The requirement's 32 RBs is not a multiple of the standard's 6-RB CORESET granularity.
     - minor
     - ``n_rb`` is any even value from 2 to 32; the interleaver's divisibility is the configuration's
       responsibility
     - none needed
   * - P5
     - Two rotators per antenna would sit idle half the time, one in the estimator for pilots and one in the
       demodulator for data.
     - minor
     - derotation in the estimator's read path, shared by pilots and data
     - estimator unit test
   * - P6
     - A front end that sends between symbols keeps the lane pushing REs, so a long symbol is not detectable.
     - minor
     - REs past the count are ignored, and the plan says so
     - none

Release 1.1
===========

The interface change refuses an arm that the core cannot run. It was read against the requirements and the plan
alone, and each finding is a case that the first text of the change got wrong or left open. Rows marked "not
changed" stay open as written.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - An interleaved CORESET of 2 RBs with 6-REG bundles and R = 2 has no whole column, but with no candidate
       enabled the interleaver is never used, so refusing the arm breaks the rule that a candidate-free arm runs.
     - minor
     - the interleaver rule applies only with a candidate enabled, in the text and in the arm check
     - bench test arm_check, in the run with registers
   * - A2
     - The plan refused an arm with an unset DCI, the interface only with a candidate enabled.
     - minor
     - the plan says "with a candidate enabled", and its error table lists the arm check
     - bench test arm_check, in the run with registers
   * - A3
     - The text counted bundles of "3 RBs", where a 3-REG bundle of a three-symbol CORESET is one RB, so n_rb 12
       with R = 6 read as refused.
     - minor
     - bundles are counted in REGs, one or two RBs each
     - bench test arm_check, in the run with registers
   * - A4
     - The range-check table said "past CCE n_rb / 2" where the rule is start CCE + AL > n_rb / 2 (n_rb 14, AL 4
       at CCE 4).
     - minor
     - the table gives the inequality
     - bench test arm_check, in the run with registers
   * - A5
     - The plan said an arm during a pending reset handshake waits, the interface that it is refused, and the
       new row read as if a refused arm were kept until the handshake ends.
     - serious
     - the plan says refused; every arm is judged alone when it completes and a refused one is never kept
     - bench test arm_check, in the run with registers (arms during an APB and a core reset handshake)
   * - A6
     - After a candidate-free occasion that follows a decoded one, ``CANDIDATE_CYCLES`` was not given.
     - minor
     - it is 0 after an occasion that decodes nothing
     - bench tests arm_smallest and arm_edges
   * - A7
     - Software cannot tell release 1.0 from 1.1 by ``ID``, so it cannot know whether a bad arm is refused.
     - minor
     - not changed in 1.1 or 2.0; release 2.1 reads 0x5755_5321, and the interface gives the releases' values
       and what software of the older ones can do
     - release 2.1 bench, test registers
   * - A8
     - A refused arm does not say whether the block was busy or the configuration was refused.
     - minor
     - not changed in 1.1 or 2.0; release 2.1 keeps every cause of the last refused arm in ``ARM_REFUSAL``
     - release 2.1 bench, test arm_refusal and the refusals of arm_check, arm_edges and arm_smallest
   * - A9
     - The bundle size of a non-interleaved CORESET with ``bundle6`` clear was not stated.
     - minor
     - ``bundle6`` is read only when the CORESET is interleaved; otherwise bundles are 6 REGs
     - arm_check shows such an arm accepted; the case non_interleaved_bundle6_clear decodes it in the release
       2.1 bench (run al_plain), and fails when the estimator takes ``bundle6`` as read

Release 2.0
===========

The change gates each SRAM's clock by its chip enable, with the gate in place of the branch's launch buffer, and
adds the decoder's unit gate and the estimator's sums clear (plan, Power). The first layout of the change, with the
tap chosen among tree buffers within 40 um of the chip enable's driver, gave the figures of G1.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - With the tap kept within 40 um of the enable's driver, no early tree buffer was near enough: the SRAM pins
       came 228 to 280 ps against a register mean of 266 ps, one 14 ps after the mean, and the clock stage went on
       without an error. A read register at the mean then misses the late macro's 50 ps hold by 5 to 10 ps, and
       hold repair put 711 cells at SRAM inputs (808 in all, against 689 in release 1.1).
     - serious
     - the tap is chosen for the pin's arrival alone, and the clock stage stops if a pin is later than the
       registers' mean or more than 40 ps before it. Putting the gate at the pin instead was not taken, because
       the launch buffer and the long wire would then switch in every cycle.
     - the clock stage's SRAM lines, the own clock skew check (SRAMs within 40 ps before the mean), the hold
       report, sign-off hold at SS and FF
   * - G2
     - The plan kept the gate within 40 um of the enable's driver, the script chose by arrival alone, and
       nothing checked the enable. A tap 200 um from the pin can win by 68 ps of arrival, which comes out of the
       enable's window, and an unrepaired wire of that length adds about 110 ps.
     - serious
     - one rule in plan and script (arrival alone), and the clock stage reports every gate's enable slack at SS
       after repair and stops below 50 ps
     - the clock stage's enable lines; sign-off setup in the functional mode; the stage stopped when run once
       with the bound raised above every enable's slack
   * - G3
     - The plan gave the gate's clock as 60 ps early and left out its 96 ps setup at SS, so it understated the
       enable's loss (about 155 ps against a register input), and it said the enables come from registers or a
       few gates when they take 400 to 700 ps.
     - minor
     - the Power section gives the budget and the enables' depth, and the 50 ps bound of G2
     - text; the clock stage's enable lines
   * - G4
     - ``wus_clock_gate`` has no procedure, so coverage judges its toggles, and its test enable is tied low in
       all eight instances.
     - minor
     - none: sign-off's coverage counts the lines and branches of the whole RTL, and held toggles only where no
       RTL has a procedure, so the wrapper's test enable is not judged (95.9% of lines and 93.0% of branches with
       the change)
     - sign-off coverage
   * - G5
     - Test mode and Clock trees in the plan and the tools notes still said that every clock gate is inferred
       by synthesis.
     - minor
     - the texts name the instantiated gates and how their test enables reach ``scan_en``
     - text; the floorplan check fails any gate whose test enable is not on ``scan_en``
   * - G6
     - A comment in the clock stage quoted trial figures without naming their run.
     - minor
     - the comment gives the rule, and the figures stand here and in the run record
     - text

Release 2.1
===========

Release 2.1 makes ``ID`` name the release and adds ``ARM_REFUSAL`` (interface, APB). A fresh reading of the
requirements, the plan and the changed interface gave rows E1 to E9, and A7 and A8 above are answered by it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The text judged an arm when its transfer completes, the RTL on the edge that registers its response. A core
       reset seen by the APB side between the two edges gives an ``arm`` with no error that starts nothing, where
       the text promised a refusal that cannot be given from a flop.
     - serious
     - the text judges every arm on its response edge, and a row gives the arm that a core reset meets before
       completion: no occasion, no result, ``busy`` until the handshake ends. Release 3.0: the APB side keeps an
       accepted arm open until its occasion ends, and a core reset seen meanwhile loads an abort into ``RESULT``
       with ``ERRORS`` [7] (F2)
     - bench test reset_sweep_arm in the release 2.1 bench (66 arms around a core reset: a refused one reads 0x05, an accepted one 0); from 3.0 its sweep by phase and cycle (F6)
   * - E2
     - ``occasion`` and ``handshake`` come through separate synchronizers from one core edge, so an arm shortly
       after a core reset can read either of them, and ``busy`` can read 0 for one APB cycle.
     - serious
     - the text gives a two-cycle window in which either bit may read either value; the dip in ``busy`` is in the
       released core and APB logic and stays (README, weaknesses), and an arm accepted in it has the outcome of
       E1. Release 3.0: the four status bits cross as one word in one synchronizer, and the core never raises one
       of them on the edge that lowers another (plan, Release 3.0), so ``busy`` has no gap (F3 bounds the paths)
     - reset_sweep_arm requires ``handshake`` in any refusal near the reset; the two-cycle window itself is not driven (README, weaknesses)
   * - E3
     - After an APB reset during an occasion with L1 holding ``l1_ready`` low, a ``CORESET`` write is refused,
       since the core still runs the aborted occasion, while the text said configuration is accepted during the
       handshake.
     - serious
     - the row for an APB reset during an occasion says that writes and arms are refused until L1 has taken the
       error result
     - bench test arm_refusal (APB reset during an occasion with L1 holding the error result: 0x0F, then 0x0B after a refused configuration write)
   * - E4
     - The advice to read ``STATUS.busy`` after a refused arm to learn its cause fails when a reset handshake ends
       in between.
     - serious
     - software of 1.0 to 2.0 checks the configuration before arming and repeats a refused arm once ``busy`` is 0;
       the cause is only known from ``ARM_REFUSAL``
     - text
   * - E5
     - 0x21 read as major and minor numbers, but the older releases read 0x01, and no rule was given for later
       releases.
     - minor
     - [7:4] and [3:0] are the major and minor numbers from 2.1 on, any later register change moves them, and a
       read of 0x03C is a safe test for the register
     - bench test registers in the release 2.1 bench (``ID``, 0x03C read without error, a write refused)
   * - E6
     - An ``arm`` held in its access phase through an APB reset is answered after the reset and refused, so
       ``ARM_REFUSAL`` is not 0 after that reset.
     - minor
     - the APB reset row names the exception, and the example covers the first transfer after a reset
     - bench test arm_refusal (an arm held through an APB reset reads 0x0D and starts nothing)
   * - E7
     - A good arm right after a configuration refusal needs a write in between, so the row could only be met after
       a refusal for busy.
     - minor
     - the row says "refused while busy" and "once busy has fallen"
     - bench test arm_refusal (the arm in the access after ``busy`` reads 0 is accepted and clears the register)
   * - E8
     - The model gave the causes of one arm but not the register's state over events.
     - minor
     - a register model follows the requests rows (a refusal replaces, an accepted arm and an APB reset clear,
       reads and the other resets keep)
     - model self-test, refusal cause of release 2.1
   * - E9
     - The plan's releases ended at 2.0, and A7 and A8 still read "not changed".
     - minor
     - the plan has the release 2.1 ECO, and A7 and A8 name the fix
     - text

Release 3.0
===========

Release 3.0 sends the core's status to APB as one word, ends an accepted arm that a core reset meets as an abort,
holds the CRC feed while the decoder is idle and adds spare cells (plan, Release 3.0). A fresh reading of the
requirements, the plan and the changed interface gave rows F1 to F9.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - L1 takes a result, and a core reset is seen before the result reaches ``RESULT`` (``core_rst_n`` falling up
       to 7 core cycles after the L1 handshake). ``RESULT`` shows an abort with ``ERRORS`` [7], yet L1 has the
       result.
     - serious
     - text: the interface (Core reset) gives the window and says that an abort means that no result reached the
       registers. Closing it needs the result request to survive the core reset, which stays open (README)
     - bench run reset_after_take, which sweeps the core reset over the 25 core cycles after the handshake in each
       quarter of the APB period and sees the abort at 0 and 1 core cycles
   * - F2
     - L1 holds ``l1_ready`` low with the result already in ``RESULT``, and software recovers with a core reset.
       L1 never gets the wake, and ``RESULT`` and ``ERRORS`` show a clean occasion.
     - serious
     - the APB side keeps the arm open until L1 has taken the result, which the core shows in the status word,
       and the result is in ``RESULT`` (plan, Release 3.1). A core reset seen meanwhile sets ``ERRORS`` [7] and
       keeps the result
     - bench run reset_core (a core reset with the result held at L1 and in ``RESULT``: kept, ``ERRORS`` 0x80,
       no L1 result) and bench run reset_after_take
   * - F3
     - The status word's first stages were bounded by one core period with clock latency ignored. The clear
       request's rise on a slow path and ``running``'s fall one core edge later on a fast one can arrive out of
       order, and ``busy`` reads 0 for one APB cycle.
     - serious
     - half a core period (556 ps) on every path into the word's first stage, from the other clocks only; with 80
       ps of core skew the two changes arrive at least 475 ps apart in order (plan, Release 3.0)
     - sign-off slack and exceptions on the bound (met on the layout of b59ab57); the order of the core's changes,
       checked on every core edge by the control unit bench (six mutants that break it are caught)
   * - F4
     - A bench model that delays each bit of the word by a cycle at random reorders changes one core edge apart,
       so a correct design fails, and one that delays the whole word never shows a mixed sample.
     - minor
     - the control bench samples only the bits whose change arrived within a capture window before the APB edge
       as old or new at random
     - the control unit bench (9 of 33 runs fail on release 2.1's RTL, with gaps in ``busy`` in 7 of 8 seeds;
       33 of 33 pass on 3.0)
   * - F5
     - "The core drops its request on its first edge out of reset" is false at the minimum reset length: the
       acknowledge can arrive up to four core cycles after the release.
     - minor
     - the interface gives the bound and says that the core clock must run until the handshake ends
     - bench run reset_sweep_arm (E against the bound, at eight core-clock phases)
   * - F6
     - A core reset of an idle core: ``busy`` reads 0 until the APB side sees the handshake, and an arm accepted
       then never reaches the core, which the plan's Resets row did not say.
     - minor
     - the plan and the interface give the window, and such an arm ends as an abort
     - bench run reset_sweep_arm (every arm accepted before H ends as an abort at the table's cycle)
   * - F7
     - An arm accepted, then an APB reset (with or without a core reset): ``RESULT`` and ``ERRORS`` read 0, against
       "every accepted arm ends in a result or an abort".
     - minor
     - text: unless an APB reset clears the registers first; resets together leave ``RESULT`` and ``ERRORS`` at 0
     - bench run reset_core (an APB reset clears the abort and ``ERRORS`` [7], and a later core reset finds no
       open arm)
   * - F8
     - The plan's Power section still said that the CRC feed steps while idle, and the gate proof still exempted its
       six registers.
     - minor
     - the Power text follows release 3.0, and the proof checks all 374 flops behind the gate for hold
     - ``make proof-decoder-gate`` (proved in 192 s) and its four bad copies
   * - F9
     - The plan named spare cells without their mix, places, clock or scan, and a draft put spare flops on the core
       clock outside every chain, against "all flops are scan flops".
     - minor
     - plan, Spare cells: the mix, clusters and places, spare flops on a clock leaf and out of the chains with the
       reason; the Test mode text names the exception
     - ``make check`` and ``make check-test`` (floorplan check on the spares and its bad inputs); the scan shift
