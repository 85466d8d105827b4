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

Survivors
=========

These survive at 4b7d712. They are listed as weaknesses of the bench, not removed.

.. list-table::
   :header-rows: 1

   * - mutant
     - draw
     - why no run catches it
   * - ``decoder_pe_array.sv:89``, bit 6 of ``-b`` stuck at 0 in one element's magnitude
     - all
     - only a node LLR of magnitude 64 or more on that element's operand changes, and then only the metric of a
       path that the bench's cases do not make win
   * - ``decoder_frozen_mask.sv:67``, one entry of the Rate-0 tree inverted near index 502
     - all
     - the subtrees near the end of the code hold information bits for every tested K, so the entry is never read
       as the deciding one
   * - ``pilot_estimator.sv:219``, DMRS preparation also after symbol 2
     - all
     - the extra preparation is overwritten at the next occasion's start before it is used
   * - ``estimator_frequency.sv:149``, correlation also at symbol 0
     - all
     - the correlation against a cleared previous sum gives a zero error, so the loop's output does not move
   * - ``estimator_rotator.sv:23``, request valid not cleared by reset or clear
     - control
     - not yet analysed
   * - ``polar_decoder.sv:721``, ``!rate0`` stuck at 1 in the leaf LLR
     - control
     - not yet analysed
   * - ``polar_decoder.sv:182``, ``count >= 5`` stuck at 1 in the root write
     - control
     - not yet analysed
   * - ``polar_decoder.sv:172``, the ``P == 4`` branch's value inverted in the hold load
     - control
     - not yet analysed
   * - ``re_buffer.sv:75``, ``state == WRITE`` stuck at 1 in the RE write
     - control
     - not yet analysed

The reasons given for the first four are likely explanations, not yet checked by a directed run or a proof.
