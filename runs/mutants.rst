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
and the mutant still passed. The reason is in the table below.

Survivors
=========

These survive on the RTL of 0298b1f with the newer tests. They are listed as weaknesses of the bench, not removed.
The RTL change that came with these tests (the wait for the frequency loop) changes the draw, and the next whole
run records its result.

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - why no run catches it
   * - ``decoder_frozen_mask.sv:67``, ``information[502]`` inverted in the OR that tests the pair 502, 503
     - all
     - index 503 is an information bit for every K from 36 to 164 at every AL (checked with the model's
       information sets), and APB refuses a payload below 12, so the OR is 1 either way
   * - ``pilot_estimator.sv:219``, DMRS preparation also after symbol 2
     - all
     - no symbol follows symbol 2 in an occasion, and the next occasion's start prepares symbol 0 again, which
       restarts the multiplication and reloads the Gold sequence before any pilot is read
   * - ``estimator_frequency.sv:149``, correlation also at symbol 0
     - all
     - the update after symbol 0 still adds nothing, so only the loop's time grows, by about 95 cycles. A symbol
       takes at least 350 core cycles at the specified lane rate, so symbol 1 never waits for it
   * - ``estimator_rotator.sv:23``, request valid not cleared by reset or clear
     - control
     - no read is accepted in reset. At an occasion start the one read accepted in that cycle leaves the
       rotator, but the reads of the seven cycles before it are dropped by the clear, so the position counters lag
       and it is never counted as a symbol's last pilot or last data RE. Any other stray RE only reaches the pilot
       sums, which the next symbol start clears, and the filter store and CCE buffer, which are rewritten before
       they are read
   * - ``polar_decoder.sv:721``, ``!rate0`` stuck at 1 in the leaf LLR
     - control
     - the leaf LLR is also written at a frozen leaf, but every information leaf writes its own in the cycle
       before its metric, so the extra value is never read
   * - ``polar_decoder.sv:182``, ``count >= 5`` stuck at 1 in the root write
     - control
     - the five early writes put stale words into root-level addresses that the same root operation writes
       again from count 5 on, before anything reads them
   * - ``polar_decoder.sv:172``, the ``P == 4`` branch's value inverted in the hold load
     - control
     - in a stored operation the hold register is then loaded one cycle later with the same word, since the
       element word does not change between phases 0 and 1, and the root operation does not use it

The first reason was checked with the model and the fourth with a probe. The others come from reading the RTL,
since no proof finished within the check's minute.
