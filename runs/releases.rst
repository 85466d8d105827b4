========
Releases
========

RTL freeze
==========

The RTL was frozen at commit 6e5929c. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit message. There has been one: at 5f74487 the lane FIFO's read pointer steps through a core
reset instead of jumping, because the jump could show the lane's synchronizer a full FIFO and raise a false
overflow (runs/closure.rst).

Release 1.0
===========

Closing run
-----------

The figures of the targets table in the README come from the whole ``make signoff SIGNOFF_ARGS=--record`` run on a
clean checkout of commit ef965c0 (runs/closure.rst). The sign-off figures are from its sign-off run in both modes at
every corner, the others from the project's own checks in the same run. That run gave SIGNOFF PASS, with 28 checks
passed and the rest not applicable (frozen, antenna, rebuilt, levels, faults and record, each with its reason), and
every own check passed, so the design is signed off.

The commits after ef965c0 change no RTL, constraint, layout stage script or sign-off file. They add reports with
their make rules (the lane table, the hold estimate), the mutant proofs in tests/mutants, the smaller picture, the
software duties in doc/interface.rst, and documents and records.

Release run
-----------

Release 1.0 is commit 26e0ac9. On a clean checkout of it, ``make signoff SIGNOFF_ARGS=--release`` gave SIGNOFF PASS
with nothing open. 29 checks passed, the record check among them with every main figure equal to runs/signoff.csv,
and frozen, antenna, rebuilt, levels and faults were not applicable. The own checks, the scan shift and the
four-state reset check passed in the same run, with the figures of the README's table, since the layout is the same
(final DEF sha256 0e99e3c37dbd). ``make handoff`` then built every view in 1 minute 14 seconds and read each one
back (``GDS READ BACK PASS``, ``MODEL COMPARE PASS``, ``PIN ORDER PASS``, doc/pins.rst regenerated unchanged), and
``make handoff-test`` passed, each reader failing on its damaged view (nine cases).

The hand-off views, in build/handoff after ``make handoff``, are:

- the GDS (the SRAMs are empty abstracts)
- the LEF abstract
- Liberty timing models at SS, TT and FF
- the netlist with and without physical cells
- SPEF at SS, TT and FF
- the constraints of both modes

doc/pins.rst gives the pin order and doc/lane_report.rst the lane report. doc/integration.rst says how each view was
made and read back and what the modem's floorplan and sign-off need.

What is closed
--------------

Every target of the README's table is met, in both modes at every corner. Closed are the specification and review
table (doc/), the bit-exact reference model (model/), the RTL, unit benches for every unit, the top-level testbench
(tb/), constraints for both modes, and the flow from synthesis to GDS:

- scan flops and eight chains, ordered along the clock tree once it is built
- clock trees with each lane's capture branch and an early-scheduled branch for each SRAM
- shift-mode hold repair, global and detailed routing, and a shift-mode ECO on the extracted wires
- fill and GDS

On the layout of ef965c0 the whole sign-off run passes in both modes at every corner, and the project's own
utilization, clock skew, lane report, scan shift and four-state reset checks pass. The hand-off views are built and
read back by ``make handoff`` (doc/integration.rst). Nothing is listed in signoff/pending.

Known weaknesses
----------------

Release 1.0 is known to have these weaknesses:

- The core tree is the tree builder's, not the hand-built trunk of the first plan. It meets skew and insertion.
- The decoder, estimator and rate recovery are above their planned sizes (doc/plan.rst, Size).
- An arm checks neither a configuration left at its reset values nor a candidate reaching past the CORESET. The
  interface document makes both software's duty and leaves the result undefined (found by the mutant probes,
  runs/mutants.rst). Refusing such an arm was left as a candidate for the next RTL change, and release 1.1 takes it
  up.
- Seven mutants survive sign-off's draw. Four are proved equivalent at their module's ports, two have probes showing
  no port effect at the specified lane rate, and one shows only outside the specification's use
  (runs/mutants.rst).
- Five coverage points are unreachable by design (default arms and index 511), and 103 AL 4 threshold entries of
  the rank ROM are never read by the bench. Coverage still passes.
- The lane unit bench fails at power-up on seed 11, which run.sh does not use. Its flag checks start while a random
  power-up value is still in the flags' synchronizers (changed after the release, see below).
- The figures at the SRAM pins, the power and the IR drop rest on typical-only SRAM views and are estimates.
- The Liberty model asks 9.4 ps less setup than the block's own timing for an APB input at SS (5.3 at TT, 2.7 at
  FF). The cause is not found, and doc/integration.rst asks a top to keep that margin.
- The hold margins alone do not cover the flow's estimates on the closing layout (up to 13.6 ps at scan inputs).
  The ECO stage on extracted wires repairs the rest (doc/plan.rst, Timing budgets).

Commits after the release
-------------------------

The commits after 26e0ac9 up to 57e6f5a change documents, the picture's writer, the lane table's guard and the
hold-estimate report, and none of them changes a rule or script that the sign-off run or the hand-off views use.
The later commits add release 1.1 and leave rtl/, tb/, constraints/, the layout stage scripts of release 1.0 and
signoff/wus.toml unchanged, so ``make layout`` still gives the final DEF 0e99e3c37dbd. Among them, a90118a starts the
lane unit bench's checks once each reset has been held for its minimum length, and adds seed 11 to run.sh, and
8126f72 mends the timing model's setup arcs through the adders and compares the model at every port
(doc/integration.rst, Hand-off views). ``make handoff`` at a later commit therefore writes release 1.0's Liberty
models without the optimism that those of 26e0ac9 had; every other view is the same.

Release 1.1
===========

Release 1.1 adds the arm check as an ECO on the routed layout of release 1.0 (eco/ and doc/plan.rst at that commit).
It is commit d94a969, signed off with ``--release`` on a clean checkout together with release 1.0, and its
hand-off views are read back (runs/release-1.1.rst).

Rebuilding releases 1.0 and 1.1
-------------------------------

Both are rebuilt from a checkout of their own commit, with an empty build folder. On a checkout of d94a969, ``make
layout`` gives release 1.0's final DEF (sha256 0e99e3c37dbd), ``make eco-layout`` the release 1.1 ECO on it (sha256
82b8d0e565ee), ``make signoff`` signs both off, and ``make handoff`` and ``make handoff-eco`` write their hand-off
views. A checkout of 26e0ac9 gives release 1.0 alone.

Release 2.0
===========

Release 2.0 takes the arm check into the RTL, gates each SRAM's clock by its chip enable and the decoder's by its
activity, and is laid out again from synthesis in the same outline, with the same pins and pin order
(runs/release-2.0.rst). It is commit 526ec44. On a clean checkout of that commit ``make signoff
SIGNOFF_ARGS=--release`` gave SIGNOFF PASS with nothing open (final DEF sha256 a0397927330b), every own check passed,
and ``make handoff`` read back every view, with a pin table equal to doc/pins.rst. Its candidate, commit f566874,
passed the same way, but the pin placer had moved 90 south-edge pins away from doc/pins.rst, which the modem's
floorplan follows, so it is not released; commit d92abc7 places every pin at its table position again.

Release 2.1
===========

Release 2.1 makes ``ID`` name the release and keeps the causes of a refused arm in ``ARM_REFUSAL``, as an ECO on the
routed layout of release 2.0 (eco/, doc/plan.rst, Release 2.1 ECO). It is commit e641afa, signed off with
``--release`` on a clean checkout together with release 2.0, and the hand-off views of its layout are read back
(runs/release-2.1.rst). On a checkout of e641afa ``make layout`` gives release 2.0's final DEF (sha256
a0397927330b), ``make eco-layout`` the release 2.1 ECO on it (sha256 8cde344059ad), ``make signoff`` signs both off,
and ``make handoff`` and ``make handoff-eco`` write their hand-off views. The commits after e641afa add the decoder
gate's proof and its make rules, the mutant probe of the new logic, the routed picture of 2.1, and documents and
records. None changes an input of either layout or a sign-off configuration. signoff/pending gains one row, under
the project's own key for the proof.

Release 3.0
===========

Release 3.0 is laid out again from the RTL in release 2.0's outline, pins and lane floorplan. It takes release 2.1's
patches into rtl/ and tb/, sends the core's status to APB as one word, ends every accepted arm that a core reset meets
in a result or an abort that the registers show, holds the decoder's CRC feed while its gate is closed, and carries
514 spare cells (runs/release-3.0.rst). It is commit 40a8d98, signed off with ``--release`` on a clean checkout, with
every own check passed and every hand-off view read back. Release 2.1's ECO build is retired: a checkout of e641afa
rebuilds 2.1 with ``make signoff`` and ``make handoff-eco``. The commits after 40a8d98 add the unit bench's checks of
the status word, the pin and lane tables written from the released layout, and records; none changes an input of the
layout or the sign-off configuration, and signoff/pending is empty.

Release 3.1
===========

Release 3.1 is laid out again from the RTL in release 2.0's outline, pins and lane floorplan. Its status word carries
L1's take of the result, so the APB side ends an occasion as soon as L1 has taken the result and the result is in
``RESULT``, and a core reset after that sets no ``ERRORS`` [7] (runs/release-3.1.rst). The RTL change has its reason
in a failing test, named in its commit message (7068aa8): bench run reset_after_take, which fails on release 3.0.
Release 3.1 is commit b13ec22, signed off with ``--release`` on a clean checkout, with every own check passed and
every hand-off view read back. The functional ECOs of releases 1.1 and 2.1 stand in eco/, outside the build and CI,
each run from its own commit (eco/README.rst). The commits after b13ec22 add the control unit bench's checks of the
fifth bit and the probe's mutants, the integration tables and pin and lane tables written from the released layout,
and records; none changes an input of the layout or the sign-off configuration, and signoff/pending is empty.

