===========
Release 3.0
===========

Release 3.0 is laid out again from the RTL, in the outline, pins and lane floorplan of release 2.0. It takes release
2.1's patches into rtl/ and tb/, sends the core's status to APB as one word so that ``STATUS.busy`` has no gap at a
core reset, ends every accepted arm that a core reset meets as an abort that the registers show, holds the decoder's
CRC feed while the unit gate is closed, and carries 514 spare cells for metal-only ECOs (interface, APB and Core
reset; plan, Release 3.0 and Spare cells). Release 2.1's figures below come from its release run of e641afa
(runs/release-2.1.rst). Release 3.0's come from its release run of commit 40a8d98 (Release run below), which rebuilt the
layout of b59ab57 (final DEF sha256 5b5dcf4db7ba) and gave the same figures as the earlier sign-off runs with
``--only`` on it; the hold report and the spares report were run on that layout.

The change
==========

- ``occasion_control`` drops ``arm_ack``. ``running``, the result request, the APB reset's acknowledge and the
  core's clear request go to APB as one word through one four-bit synchronizer, and their reset and APB-reset terms
  step so that no core edge raises one of them and lowers another. ``running`` acknowledges the arm.
- ``apb_regs`` keeps an accepted arm open until its occasion has ended. A core reset seen meanwhile sets
  ``ERRORS`` [7] and, if no result had arrived, loads an abort into ``RESULT``. ``ID`` reads 0x5755_5330.
- ``decoder_crc_feed`` takes the unit gate's enable, so all of its registers hold while the gate is closed.
- The constraints bound the status word's first stages by half the core period, and every first-stage bound now
  starts at the other clocks, so that no exception lies inside one clock (sign-off's exceptions check no longer
  lists the scan hops into first stages as exceptions to prove).
- A spares stage between placement and scan stitching places 30 clusters (flow/spares.tcl).

Release 2.1 against release 3.0
===============================

.. list-table:: Release 2.1 against release 3.0 (ps unless given)
   :header-rows: 1

   * - figure
     - 2.1 (e641afa)
     - 3.0
   * - setup, functional, SS / TT / FF
     - +32.2 / +280.6 / +334.5
     - +62.9 / +303.2 / +359.0
   * - hold, both modes, SS / TT / FF
     - +28.8 / +17.7 / +9.0
     - +25.3 / +15.6 / +8.9
   * - setup, shift, SS / TT / FF
     - +4,048 / +4,317 / +4,465
     - +3,974 / +4,267 / +4,429
   * - lane bits, setup / hold, worst over the corners; spread
     - +352.0 / +396.4; 1.2
     - +352.4 / +398.4; 1.3
   * - core skew SS / TT / FF, insertion max at SS
     - 43.9 / 30.2 / 23.5, 255
     - 38.2 / 29.1 / 24.4, 246.7
   * - SRAM clock pins against the registers' mean at SS
     - 10 to 30 before
     - 22.3 before at most
   * - power on the workload, in the macros (mW, estimate)
     - 18.30, 13.68
     - 17.96, 13.68
   * - synthesized cells, placed standard cells, hold cells
     - 56,946, 62,714, 264 (2.0's)
     - 57,084, 63,171, 346
   * - spare cells
     - none
     - 514 in 30 clusters, 34 of them flops
   * - utilization (own check), SLVT share
     - 57.0%, 5.5%
     - 57.3%, 11.0%
   * - wire length (um)
     - 491,620
     - 501,215
   * - IR drop, DRC, LVS
     - 0.37%, 0 (47,204 stock markers), clean
     - 0.37% (2.62 mV), 0 (46,550 stock markers), clean

Setup at SS gained 31 ps and the SLVT share doubled. The worst setup path is unchanged in kind, but synthesis and
repair read a changed SDC (the first-stage bounds start at the other clocks), and the flow is not stable against such
changes, so we take the figures as they came rather than as a gain of the RTL change. Hold lost 3.5 ps at SS and
less at the other corners, with 82 more hold cells, 100 of them at SRAM data and mask inputs (282 against 182 in
2.0). Power fell by 0.34 mW outside the macros. The spares cost 0.3 points of utilization and about 96 buffers of
the core tree, whose skew fell in this layout.

Spare cells
===========

``make spares-report`` on the final DEF lists 514 spares, none used, in the mix of the plan:

.. list-table:: Spare cells of the final layout by region
   :header-rows: 1

   * - region
     - clusters
     - cells
     - flops
   * - control (APB registers, occasion control, arm check)
     - 4
     - 72
     - 8
   * - decoder
     - 14
     - 238
     - 14
   * - estimator
     - 5
     - 85
     - 5
   * - rate recovery
     - 4
     - 68
     - 4
   * - lanes
     - 2
     - 34
     - 2
   * - demodulator
     - 1
     - 17
     - 1

Each cluster holds three ``INVx1``, two each of ``NAND2x1`` and ``NOR2x1``, one each of ``AND2x2``, ``OR2x2``,
``AO21x1``, ``OA21x2``, ``AO221x1``, ``AOI22x1`` and ``XOR2x2``, one ``SDFHx1`` (two in a control cluster) and a
``TIELOx1`` and ``TIEHIx1``. The floorplan check passed on the spares database with every spare item, and ``make
check-test`` failed each of its seven bad copies on its own item. The scan shift traced eight chains with the 34
spare flops outside them.

.. image:: spares.png
   :alt: Placed layout with the spare clusters marked in green

The crossing and the core reset
===============================

The two faults of release 2.1 are shown by runs that fail on its RTL (commit 95cddc7, the patches folded in) and
pass on 3.0's:

.. list-table:: E1 and E2 on release 2.1 and 3.0
   :header-rows: 1

   * - run
     - release 2.1
     - release 3.0
   * - control unit bench, 8 seeds, synchronizer model with a 450 ps capture window
       (``RTL_DIR=... PLUSARGS=+id=57555321 SEEDS=8 bash tests/units/control/run.sh``)
     - 9 of 33 runs fail: the directed run on the abort and ``ERRORS`` [7], and all eight ``resets`` runs, with
       gaps in ``busy`` in 7 of 8 seeds (10 in all) and 131 to 195 arms lost a seed
     - 33 of 33 pass
   * - the same with a capture window of 0
     - no gap in ``busy`` in any seed, so the model is what shows E2
     - pass
   * - top-level bench, sign-off's 12 runs
     - 3 runs fail, reset_sweep_arm with 1,016 failed checks, each a missing abort or ``ERRORS`` [7]
     - 18 of 18 items pass; reset_sweep_arm passes 13,557 checks at eight core-clock phases

The zero-delay top-level bench cannot show the one-cycle gap in ``busy``, which needs two bits resolved a cycle
apart, so it shows E1's outcome and the unit bench shows E2. With a model that delays every change of every bit by a
cycle at random (a window of 5,000 ps), release 3.0 fails too (6 to 14 gaps in four seeds), since such a model
reorders changes one core edge apart, which the half-period bound on the word's paths rules out (design review, F4).

The decoder gate proof
======================

With the CRC feed on the gate's enable, ``make proof-decoder-gate`` proves that every register behind the decoder's
unit gate holds while the gate is closed (374 flops, 4,282 bits), that the three SRAM wrappers' chip enables are low
then, and the frozen mask's sweep invariant, by 2-step k-induction in 192 s (commit f407645). The row under the
project's own key in signoff/pending is gone and the proof runs in ``make test``. Its four bad copies fail (397 s):
the CRC feed's enable removed and the reset term removed with counterexamples from reset, the interleaver scan made
free-running and the FINISH term removed as failed induction steps.

Tests
=====

The bench now expects release 3.0's outcomes: ``ID`` 0x5755_5330, an abort in ``RESULT`` with ``ERRORS`` [7] when a
core reset meets an open arm, a result kept with ``ERRORS`` [7] when it had arrived, and nothing left by an APB reset.
reset_sweep_arm arms in every APB cycle from two before a core reset's assertion to two after its handshake ends, at
eight core-clock phases an eighth of an APB period apart, then while an occasion runs, and around each APB and lane
reset; it locates H and E from ``STATUS`` alone, since the bench does not reach inside the design, and checks them
against the interface's bounds. The control unit bench gained the synchronizer model and a resets run.

The mutant probe of the refusal and crossing logic (tests/mutants/refusal_cause.sh) now runs on rtl/ and holds 83
one-bit mutants, 43 of them in release 3.0's logic. The first full run caught 74. Six of the nine survivors changed the order of the core's status bits
without a difference at the interface, so the control unit bench now checks the plan's rules for the status word on
every core edge, with a directed run and a reset mix that reach each case. The full probe then caught 80 of 83 (45
by the unit bench, 35 by the top-level bench, about 70 minutes on three cores). The three survivors are listed in
tests/mutants/README.rst: an accepted arm's refusal load, seen only by a master that drops a transfer; the reset of
``result_in``, which is equivalent; and the arm gate on ``running``'s fall, which the protocol makes redundant by an
argument, not a proof.

Sign-off's mutant draw follows the RTL, which changed, so it holds other mutants than release 2.1's. It leaves eight
survivors: the seven of earlier releases and ``rtl/decoder_crc_feed.sv:34``, which makes the CRC feed push after
the interleaver scan has ended. The decoder pops only the entries of the scan, which the queue holds in order ahead
of any pushed later, so no port sees the extra entries; the mutant is left listed, as no test at the ports can catch
it, and the gate proof does not cover it since it changes no hold.

Release run
===========

On a clean checkout of commit 40a8d98 with an empty build folder, ``make signoff SIGNOFF_ARGS=--release`` took 87
minutes (a CI dry run shared the machine for 38 of them) and rebuilt the layout with the same final DEF (sha256
5b5dcf4db7ba)::

   PASS  routing      5 of 5 items passed, 2724 s
   PASS  drc          3 of 3 items passed, 3646 s
   PASS  gatesim      24 of 24 items passed, 4363 s
   PASS  mutants      2 of 2 items passed, 4240 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure in the table above is this run's (setup +62.9 ps at SS, hold +8.9 ps at FF, 17.96 mW and 2,854 nJ a
workload, 0.37% IR drop, no DRC violation with 46,550 stock markers, LVS clean). The bench gave a worst wake latency
of 16,057 core cycles and 1,912 cycles a candidate, coverage was 96.1% of lines and 93.3% of branches, and the
mutants 26 of 30 and 16 of 20. In the same run the utilization check (57.3%, SLVT 11.0%), the clock skew check, the
lane report, the scan shift (eight chains, 5,263 cycles) and the four-state reset check (16 starts) passed.

``make handoff`` then built every view in 2 minutes 36 seconds and read each back (``GDS READ BACK PASS``, ``MODEL
COMPARE PASS: 606 figures, 0 hiding more than 1 ps``, ``PIN ORDER PASS``, 123 of 123 signal pins at their fixed
points). The pin table it wrote differs from doc/pins.rst only in the DEF hash of its heading, and the lane table
from the lane report moved by at most a picosecond a figure; both are written again from this layout.

A CI dry run of .ci/run on a fresh clone of ab42de7 with an empty HOME gave CI PASS in 37 minutes 36 seconds while
the release run used 14 threads. An earlier dry run of a6d9141, in 12 minutes 45 seconds beside the record run's power check, had every
step pass but the estimator unit bench, which stopped on a lint warning for the package's ``DECODER_PES``; 0864f3a
mends it.

Open
====

- F1: a core reset in the few core cycles after L1 has taken a result but before it reaches ``RESULT`` shows an
  abort in ``RESULT``; the interface says so, and no bench run drives that window.
- The gap-free ``busy`` rests on the half-period bound, which sign-off's slack check holds, and on the core never
  raising one bit of the word while lowering another, which the unit bench checks on every core edge; no proof
  covers the crossing.
- Three mutants of the probe and one new survivor of sign-off's draw (Tests above).
