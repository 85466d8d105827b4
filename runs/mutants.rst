=======
Mutants
=======

Sign-off's mutant check draws 30 mutants over all modules (26 must be caught) and 20 in control logic (14 must be
caught), and runs the twelve bench runs on each.

.. list-table::
   :header-rows: 1

   * - commit
     - all
     - control
     - verdict
   * - 4ea6e7e
     - 23 of 30 caught, 1 proved equivalent
     - passed
     - fail
   * - 4b7d712
     - 26 of 30 caught, 1 proved equivalent
     - 15 of 20 caught, 1 proved equivalent
     - pass (572 s with 8 cores)
   * - RTL of 0298b1f, newer tests
     - 27 of 30 caught, 1 proved equivalent
     - 16 of 20 caught, 1 proved equivalent
     - pass (973 s with 4 cores)
   * - ef965c0 (the FIFO change of 5f74487 and the split bench), closing run
     - 27 of 30 caught, 1 proved equivalent
     - 16 of 20 caught, 1 proved equivalent
     - pass; the same seven survivors

First run
=========

Before the first run, with no mutant on, the bench failed three occasions on the design as Yosys writes it back:
the demodulator's packer placed LLR pairs with a variable-base part-select that became a negative-base select,
which Verilator evaluates wrongly. The packer now writes at constant positions (4ea6e7e), proved equal to the old
one.

The run then left seven survivors in the full draw. Three were reachable from the ports and got tests (4b7d712):

- ``re_buffer.sv:139``, the overrun error stuck at 0: no run made symbols arrive faster than the estimator frees a
  half. lane_errors now drives both lanes at 300 ps, a stress far beyond the lanes' rate, and expects ERRORS 0x40.
- ``gold_sequence.sv:32``, a fast-forward bit of rate recovery's third scrambling stream: the other repetitions
  carried every candidate. New cases keep one repetition and erase the others, one case a stream.
- ``rate_recovery.sv:60``, bit 19 of the saved scrambling identity stuck at 0: no two occasions differed there. A
  pair of cases differing only in that bit runs back to back.

Each new check was seen to fail on a copy of the RTL with the mutation applied by hand.

Second round
============

The RTL did not change, so the draw was the same 50 mutants. Of the nine survivors at 4b7d712, two were reachable
from the ports and now have tests:

- ``decoder_pe_array.sv:89``, bit 6 of ``-b`` stuck at 0 in the magnitude of path 2, element 0. The same change
  in the reference model's f (list path 2, k a multiple of 4) was tried over seeds of the ``low_snr``
  configuration. From -2 to 0 dB nothing changed in 600 seeds, at -3 dB 8 of 150 seeds lost the DCI. The case
  ``low_snr_path2`` (seed 1005) now runs in al_interleaved.
- ``re_buffer.sv:75``, ``state == WRITE`` stuck at 1. REs between symbols are then written and counted, and after
  512 of them the RE count meets the symbol's last index again, so a symbol of gap REs completes. The bench's gaps
  were a few REs long. lane_errors now runs ``al4_non_interleaved`` with 3,600 lane cycles (600 REs) after each
  symbol, which the specification allows.

Both were seen to fail on a copy of the RTL with the mutation applied by hand::

   CHECK FAIL [al_interleaved] at 194706 core cycles: low_snr_path2: L1 result detected 0 wake 0 dormancy 00000
   error 0, expected detected 1 wake 1 dormancy 01101 error 0
   CHECK FAIL [lane_errors] at 52263 core cycles: al4_non_interleaved: L1 result detected 0 wake 0 dormancy 00000
   error 0, expected detected 1 wake 1 dormancy 00101 error 0

For ``estimator_rotator.sv:23`` lane_errors now also aborts an occasion while symbol 0 is being estimated and arms
the next one as soon as busy falls, four times with the start moved by a lane cycle each time. A probe in a scratch
copy showed the new occasion starting while the estimator reads, once in the cycle of the symbol's last pilot read,
and the mutant still passed. The reason is given under Rotator request below.

Survivors
=========

The seven survivors of the draw at 0298b1f are the same statements on the RTL of dedc6da, which has not changed
since 5f74487 (the DMRS preparation of ``pilot_estimator.sv:219`` is now line 220). We applied each by hand to a
scratch copy and ran the bench on it with ``signoff run signoff/wus.toml --only lock,design,bench``, first with the
bench of 5f74487 and then with the bench of a7c05d2. All fourteen runs passed, and so did the unmutated copy, so the
bench still misses every one of them::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 72 s         (frozen mask mutant, bench of a7c05d2)

Each survivor now has a test to add, a proof that it changes no port, or a probe. The proofs and their scripts are
in tests/mutants, and its README says how to repeat them.

.. list-table::
   :header-rows: 1

   * - mutant
     - verdict
     - backed by
   * - ``decoder_frozen_mask.sv:67``, ``information[502]`` inverted in the OR that tests the pair 502, 503
     - no port effect within the specification's use; it shows only when an arm leaves DCI at its reset value,
       whose result the specification does not define
     - proof for K 36 to 164, counterexample and probes at K 24
   * - ``pilot_estimator.sv:220``, DMRS preparation also after symbol 2
     - proved equivalent under the stated assumptions
     - proofs ``estimator:window`` and ``estimator:lemma``, lockstep probe
   * - ``estimator_frequency.sv:149``, correlation also at symbol 0
     - probe shows no port effect at the specified lane rate
     - lockstep probe
   * - ``estimator_rotator.sv:23``, request valid not cleared by reset or clear
     - probe shows no port effect
     - lockstep probe
   * - ``polar_decoder.sv:721``, ``!rate0`` stuck at 1 in the leaf LLR
     - proved equivalent
     - proof ``decoder:leaf``, decoder and lockstep probes
   * - ``polar_decoder.sv:182``, ``count >= 5`` stuck at 1 in the root write
     - proved equivalent
     - proof ``decoder:root``, decoder and lockstep probes
   * - ``polar_decoder.sv:172``, the ``P == 4`` branch's value inverted in the hold load
     - proved equivalent
     - proof ``decoder:hold``, decoder and lockstep probes

These proofs do not change sign-off's count. Its own proof has a minute and no assumptions, so all seven stay
survivors there, and the bars passed with them in the last recorded run.

Proofs
------

No proof of the whole top finishes, so each proof covers the module that holds the mutation. A checker is bound into
the original RTL and carries the mutant's register or access beside the original one, fed by the same logic. It
asserts that the two agree in every cycle in which the design reads them. All other logic is shared, so this
compares the mutated module with the original at its ports. The frozen mask is small, and its proof puts a whole
mutated copy beside the original. The macros return free data, and in the decoder proofs the frozen mask answers
each query with a free value, so those proofs hold for any code and any LLRs. Each proof has a variant with a wrong
checker or a wider assumption, and every variant fails.

.. list-table:: Proofs, tests/mutants/run.sh on a scratch copy of the RTL of dedc6da
   :header-rows: 1

   * - proof
     - mutant
     - engine
     - result
     - weakened variant
   * - ``frozen_mask:prove``
     - ``decoder_frozen_mask.sv:67``
     - k-induction, z3
     - pass, 243 s
     - ``reset_payload`` fails at step 67
   * - ``decoder:query``
     - assumption of the frozen mask proof
     - PDR
     - pass, 16 s
     - fails at step 70
   * - ``estimator:window``
     - ``pilot_estimator.sv:220``
     - k-induction, z3
     - pass, 18 s
     - fails at step 37
   * - ``estimator:lemma``
     - ``pilot_estimator.sv:220``
     - PDR
     - pass, 4 s
     - fails at step 15
   * - ``decoder:leaf``
     - ``polar_decoder.sv:721``
     - k-induction, z3
     - pass, 25 s
     - fails at step 171
   * - ``decoder:root``
     - ``polar_decoder.sv:182``
     - PDR
     - pass, 73 s
     - fails at step 71
   * - ``decoder:hold``
     - ``polar_decoder.sv:172``
     - k-induction, z3
     - pass, 111 s
     - fails at step 76

The assumptions are these:

- The decoder and window proofs start with a reset, the lemma from any state, and the frozen mask proof from zeros
  like sign-off's.
- Frozen mask: K is from 36 to 164, and no query comes in the 64 cycles after a start. ``decoder:query`` proves
  the second on the decoder, whose first query comes 69 cycles after its start.
- DMRS window: the RE buffer returns each accepted read two cycles later and none in reset, and announces no symbol
  after symbol 2 until the next occasion start. The configuration changes only with an occasion start or a reset,
  and n_rb is even and from 2 to 32. The frequency loop and the smoothing filter have free outputs. At the reset
  value n_rb = 0 no pilot is ever the last, so the extra preparation never happens.

A first proof of the DMRS mutant with a whole second DMRS unit beside the original was left undecided by PDR after
30 minutes. It was replaced by the window and the lemma above, which also assert the read and derivation counts of
the estimator as invariants.

Probes
------

The lockstep probe builds the bench around a scratch top that holds the original wus_top and the seven mutated
copies on the same inputs. The original drives the ports, and every output of every copy is compared at each core
and APB clock edge. Counters show how often each mutation changed its own register and whether anything read the
changed value. Over the twelve runs of the bench of a7c05d2 (1,478,031 core cycles, 333 occasion starts, 119
decodes) no output differed, and the bench of 5f74487 gave the same::

   LOCKSTEP m1: 0 clock edges with a port difference        (same line for m2 to m7, in all twelve runs)

From a start of ones the only difference is one edge at core cycle 0, before the reset has acted. The decoder probe
runs the original decoder and the four decoder mutants side by side on random and model LLRs, with every payload
size the DCI register allows and its reset value, restarts and resets part-way (283 decodes).

.. list-table:: Probe counters, summed over the twelve runs of the bench of a7c05d2
   :header-rows: 1

   * - mutant
     - change exercised
     - read where it matters
   * - ``pilot_estimator.sv:220``
     - 268 extra preparations, DMRS bits or ready differ in 247,269 cycles
     - 0 pilots, 0 symbol starts
   * - ``estimator_frequency.sv:149``
     - loop state differs in 30,605 cycles after 290 symbol-0 updates
     - a symbol start waited 19 cycles, in lane_errors only
   * - ``estimator_rotator.sv:23``
     - 2 stray requests, both in lane_errors
     - 2 stray REs, both data, neither a last pilot nor a last data RE
   * - ``polar_decoder.sv:721``
     - leaf LLRs differ in 3,862 cycles (decoder probe 9,738)
     - 0 in METRIC
   * - ``polar_decoder.sv:182``
     - macro enables differ in 1,190 cycles, read data in 2,835 (decoder probe 3,245 and 8,105)
     - 0 reads of a changed word, 0 uses of changed read data
   * - ``polar_decoder.sv:172``
     - hold register differs in 944,356 cycles (decoder probe 313,031)
     - 0 writes of it to bank B

Frozen mask
-----------

Index 503 carries information for every K from 36 to 164 at every AL, so the OR is 1 either way, and the proof holds
there. The DCI register resets to ``payload_size`` 0, however, and an arm does not check it, so an occasion armed
before DCI is written decodes with K = 24. At AL 4 the rank table holds thresholds only for K from 36 to 164 and
gives 511 otherwise, so only index 511 carries information. Both 502 and 503 are then frozen, and the mutant
descends into the block of leaves 496 to 503, which costs 8 cycles. With K = 24 allowed the proof fails::

   frozen_mask:reset_payload: failed assertion at frozen_mask_miter.sv:73 step 67
   (K 24 at AL 4, query at leaf 498: has_information 1f0, mutant 1f8)

The decoder probe saw 32 decodes end 8 cycles later (``cycles`` 269 against 261) among the 33 it started at K = 24
and AL 4. A probe test added to a scratch copy of the bench shows it at the ports::

   PROBE payload_reset: CANDIDATE_CYCLES 261, L1 valid at 5139                            (original)
   PROBE payload_reset: CANDIDATE_CYCLES 269, L1 valid at 5147                            (mutant)
   CHECK FAIL [payload_reset] at 5194 core cycles: payload_reset: CANDIDATE_CYCLES 269, expected 261

Such a test would check a figure (261 cycles) that only the unmutated RTL gives: the model builds 24 information
bits for K = 24 and its schedule gives 808 cycles. The interface document now says that software must write DCI
before it arms with a candidate enabled and that the result of an occasion armed otherwise is not defined, so the
mutant shows only outside the specification's use and no test is added.

DMRS preparation
----------------

After the last pilot of symbol 2 the mutant prepares a DMRS for a symbol 3 that never comes. No symbol is announced
until the next occasion start, whose preparation restarts the multiplication, and its load reloads the Gold sequence
before any pilot is read. ``estimator:lemma`` proves that two DMRS units, from any states, stay busy from a common
preparation until its load and agree in every register after it. ``estimator:window`` proves on the original
estimator that from the extra preparation until that load no pilot is derotated, and that while the units may differ
in readiness no symbol is waiting to start. The lockstep probe agrees.

Frequency loop
--------------

The update after symbol 0 still adds nothing, but the loop now correlates first and returns to idle about 105 cycles
later. Only the start of symbol 1 waits for it. At the specified lane rate symbol 1 arrived at least 270 core cycles
after the loop was idle again, and no start waited in eleven of the runs. In lane_errors, whose overrun stress
drives the lanes at 300 ps, the start of symbol 1 waited 19 cycles and the outputs still did not change. A symbol
takes at least 350 core cycles at the specified rate, so no test within the interface can make the start wait, and
we add none.

Rotator request
---------------

``est_ready`` is low throughout a core reset, so no read is accepted and the request valid falls at the first reset
edge with or without the mutation. At an occasion start the read accepted in that cycle leaves the rotator as a
stray RE, while the clear drops the four reads before it. The estimator is never stalled in these cycles, because
the RE buffer has been idle since the abort, so the dropped reads make the position counters lag. A stray pilot
therefore lands on k' = 0 or 1 and is never the last pilot of a symbol. A stray data RE can be counted as the last
data RE of a smaller new CORESET. Its done reaches occasion control 12 cycles after the start, while the flush kept
the new occasion out of RECEIVE for at least 20 cycles at the specified rate (10 in lane_errors at 300 ps). The
stray's other effects reach the pilot sums, the filter store and the CCE buffer, which the new occasion writes again
before it reads them, except CCE buffer words beyond its CORESET (see the open points). The probe saw two strays,
neither of them last.

Open points
-----------

- An occasion armed with DCI at its reset value decodes with K = 24, and at AL 4 the RTL and the model disagree
  (one information bit and 261 cycles against 24 bits and 808 cycles). The interface document now says that
  software must write the configuration before it arms with a candidate enabled, and that the result of an
  occasion armed otherwise is not defined, so the frozen mask mutant is outside the specification's use and gets no
  test. Refusing such an arm in the APB registers would make the rule checkable; it is listed as a weakness.
- A candidate whose CCEs lie beyond the CORESET reads CCE buffer words that an earlier occasion left. A stray RE of
  the rotator mutant can rewrite one of them, so that mutant would show with such a candidate. The interface
  document now excludes such candidates in the same way.
- The frequency loop and rotator verdicts rest on timing margins at the specified lane rate (270 and 8 cycles), so
  faster lanes could expose them.
- The probe test for the frozen mask was tried on a scratch copy of the bench of 5f74487.
