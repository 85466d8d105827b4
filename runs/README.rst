====
Runs
====

One row a run that decided something, newest last. Slack is at the slow corner with 5% OCV, in ps; hold is the worst
hold slack. Before the clock stage the clocks are ideal and wires are estimated from placement, so these figures
only steer the RTL and floorplan. Overflow is the placer's density overflow until global routing exists. signoff.csv
holds the main figures of the last record run, as ``--record`` writes them, from runs with ``--only`` of the checks
that give them: release 3.1's, on the layout of commit 7068aa8's RTL, committed as 2b35572. Release 2.1's
configuration (``wus-eco``) is retired, and its rows with it; both releases' rows stand in e641afa. Sign-off's
record check fails a later run whose main figures lie more than 2% from it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - core WNS
     - core TNS
     - hold
     - overflow
     - DRC
     - area (um2)
     - record
   * - first complete synthesis
     - uncommitted tree before 9f263f7 (lane units not final)
     - synthesis
     - -81 (``DECODER_PES = 2``), +5 (4), synthesis estimate
     -
     -
     -
     -
     - 15,378 at 4, with macros
     - trial-placement.rst
   * - trial placement
     - 81aeb0f
     - global placement, detailed placement
     - -23.6
     - -325
     - -11.1 (SRAM data inputs)
     - 0.099
     - not run
     - 15,870 synthesized, core 30,887
     - trial-placement.rst
   * - placement after the packer change
     - 4ea6e7e
     - global placement, detailed placement
     - -75.6
     - -1,055
     - -8.6
     - 0.0998
     - not run
     - 15,873 synthesized, core 30,892
     - trial-placement.rst
   * - placement with electrical repair
     - 7a73be9
     - global placement, repair_design, detailed placement
     - -45.0
     - -163
     - -8.6 (SRAM data inputs)
     - 0.0998
     - not run
     - 15,873 synthesized, core 30,892
     - trial-placement.rst
   * - first full pass
     - tree after 1f11eac
     - GDS, whole sign-off (stopped after 75 min)
     - +33.6 (sign-off, SS)
     - 0
     - -10.5 (shift, FF, lane reset inputs)
     - 0.6% of the die over 100% at global route
     - clean (run stopped before its verdict)
     - 15,873 synthesized, core 30,892
     - first-full-pass.rst
   * - mended flow, make signoff on a clean checkout
     - fec1355
     - GDS, whole sign-off, own checks
     - +35.9 (sign-off, SS)
     - 0
     - +10.7 (FF)
     - 0.8% of the die over 100% at global route
     - clean, LVS clean
     - 15,887 synthesized, core 30,917, 59.2% routed
     - first-full-pass.rst, signoff.csv
   * - hold fixes at their causes, trial layout (sign-off slack, electrical and clocks only)
     - working tree of fa76a75 without the ECO stage
     - GDS
     - +34.6 (sign-off, SS)
     - 0
     - -12.8 (shift, SS, ``core_rst_n`` to its synchronizer); 32 scan enable pins over the slew limit
     - 9 gcell edges over by one track after repair
     - clean at the router
     - 15,842 synthesized, core 30,917, 689 hold cells
     - closure.rst
   * - closing run, make signoff on a clean checkout
     - ef965c0
     - GDS, ECO on extracted wires, whole sign-off, own checks
     - +48.7 (sign-off, SS)
     - 0
     - +8.4 (FF)
     - 9 gcell edges over by one track after repair
     - clean, LVS clean
     - 15,842 synthesized, core 30,917, 56.9% routed
     - closure.rst, signoff.csv
   * - release 1.0, make signoff SIGNOFF_ARGS=--release and make handoff on a clean checkout
     - 26e0ac9
     - GDS, ECO on extracted wires, whole sign-off with nothing open, own checks, hand-off views read back
     - +48.7 (sign-off, SS)
     - 0
     - +8.4 (FF)
     - 9 gcell edges over by one track after repair
     - clean, LVS clean
     - the same layout as ef965c0 (final DEF sha256 0e99e3c37dbd)
     - releases.rst
   * - release 1.1 ECO, whole sign-off of its configuration with --record
     - 23cac28
     - ECO on the release 1.0 final database, whole sign-off, own checks
     - +48.7 (sign-off, SS)
     - 0
     - +8.6 (FF)
     - 0 router violations after the ECO's incremental route
     - clean, LVS clean
     - 153 cells added, 0 removed or moved, 285 nets rerouted (final DEF sha256 82b8d0e565ee)
     - release-1.1.rst, signoff.csv
   * - release 1.1, make signoff SIGNOFF_ARGS=--release (both releases) and make handoff-eco on a clean checkout
     - d94a969
     - both layouts rebuilt, two whole sign-off runs with nothing open, own checks, hand-off views read back
     - +48.7 (sign-off, SS, both)
     - 0
     - +8.4 (1.0), +8.6 (1.1), FF
     - as above
     - clean, LVS clean
     - the same layouts (0e99e3c37dbd, 82b8d0e565ee)
     - release-1.1.rst
   * - release 2.0, first layout: SRAM gates, tap within 40 um of the chip enable's driver
     - 24fa37c
     - GDS, own checks, hold report
     - +37.9 at CTS (estimate)
     - 0
     - +7.2 at CTS; 808 hold cells, 711 at SRAM inputs
     -
     - router 0
     - SRAM pins 228 to 280 ps against a mean of 266 at CTS; review rows G1, G2
     - release-2.0.rst
   * - release 2.0, second layout: tap for arrival alone; all checks but drc, lvs, mutants, coverage
     - 24fa37c with the tap rule of 21dede5
     - GDS, sign-off run stopped during gatesim
     - met (sign-off slack passed)
     - 0
     - met
     -
     - router 0
     - 20.07 mW on the workload (plan 19.96)
     - release-2.0.rst
   * - release 2.0, decoder gate: the clock stage stops on bank B's pin 24 ps after the mean
     - b492267
     - clock stage
     -
     -
     -
     -
     -
     - decoder SRAM gates moved below the unit gate (21dede5)
     - release-2.0.rst
   * - release 2.0 record run, every check but drc and lvs, --record
     - 863fa1d (layout of 21dede5's flow)
     - GDS, 26 checks passed, own checks, scan shift, reset check
     - +47.0 (sign-off, SS)
     - 0
     - +10.7 (FF)
     - router 0 violations
     - not run
     - 9,681 cell area, 56,984 synthesized cells (final DEF sha256 2ca698594ff7)
     - release-2.0.rst, signoff.csv
   * - release 2.0 candidate, make signoff SIGNOFF_ARGS=--release and make handoff on a clean checkout
     - f566874
     - GDS, whole sign-off with nothing open, own checks, hand-off views read back
     - +47.0 (sign-off, SS)
     - 0
     - +10.7 (FF)
     - router 0 violations
     - clean (44,947 stock markers), LVS clean
     - final DEF sha256 2ca698594ff7; 90 south pins moved from doc/pins.rst, so not released
     - release-2.0.rst
   * - pins at their table positions: layout and sign-off checks but power, gatesim, routing, drc, lvs
     - d92abc7
     - GDS, 13 checks passed, own checks
     - +32.2 (sign-off, SS)
     - 0
     - +10.6 (FF)
     - router 0 violations
     - not run
     - 123 of 123 pins at doc/pins.rst (final DEF sha256 a0397927330b), 264 hold cells
     - release-2.0.rst
   * - release 2.0, make signoff SIGNOFF_ARGS=--release, make handoff and make handoff-test on a clean checkout
     - 526ec44
     - GDS, whole sign-off with nothing open, own checks, hand-off views read back
     - +32.2 (sign-off, SS)
     - 0
     - +10.6 (FF)
     - router 0 violations
     - clean (47,144 stock markers), LVS clean
     - 9,662 cell area, 18.30 mW; the layout of d92abc7 (final DEF sha256 a0397927330b), pin table unchanged; released
     - release-2.0.rst
   * - release 2.0 record run: --record --only bench, size, placement, exceptions, constrained, slack, power, routing
     - 526ec44
     - 8 checks passed on the release layout, 16 figures written
     - +32.2 (sign-off, SS)
     - 0
     - +10.6 (FF)
     - router 0 violations
     - not run
     - the release run's figures to the last digit (final DEF sha256 a0397927330b)
     - release-2.0.rst, signoff.csv
   * - release 2.1 ECO, first stage run: sign-off --only logic, timing, layout, goals
     - the tree of 2559218
     - ECO on the 2.0 database; 18 checks passed, routing and parasitics failed on one net that hold repair left
       unwired
     - +32.2 (sign-off, SS)
     - 0
     - +8.7 (FF)
     - 1 open net
     - not run
     - 212 cells added, none removed, moved or resized; frozen 7 of 7, equivalence and RTL check passed
     - release-2.1.rst
   * - release 2.1 ECO after the unwired-net fix: sign-off --only routing, parasitics, frozen, slack, goals
     - e2059b4
     - 4 checks passed (goals without the unmeasured figures)
     - +32.2 (sign-off, SS)
     - 0
     - +9.0 (FF)
     - router 0 violations
     - not run
     - 384 nets rerouted; final DEF sha256 8cde344059ad
     - release-2.1.rst
   * - release 2.1 record run: --record --only bench, size, placement, exceptions, constrained, slack, power, routing
     - e641afa (the tree of b9f7f13)
     - 8 checks passed on the ECO layout, 16 figures written
     - +32.2 (sign-off, SS)
     - 0
     - +9.0 (FF)
     - router 0 violations
     - not run
     - 9,684 cell area, 18.30 mW (final DEF sha256 8cde344059ad)
     - release-2.1.rst, signoff.csv
   * - release 2.1, make signoff SIGNOFF_ARGS=--release (releases 2.0 and 2.1 side by side) and make handoff-eco on a
       clean checkout
     - e641afa
     - GDS of both releases, two whole sign-off runs with nothing open, own checks on both layouts, ECO views read
       back
     - +32.2 (sign-off, SS, both)
     - 0
     - +10.6 (2.0), +9.0 (2.1), FF
     - router 0 violations
     - clean (47,144 and 47,204 stock markers), LVS clean
     - the layouts of 526ec44 and e2059b4 (final DEFs a0397927330b and 8cde344059ad); released as 2.1
     - release-2.1.rst
   * - decoder gate proof, make proof-decoder-gate
     - 294105a
     - proof on rtl/ of release 2.0
     -
     -
     -
     -
     -
     - undecided in queue_filled (335 s); proved with it assumed, 2-step k-induction
     - release-2.1.rst, proofs/decoder_gate/README.rst
   * - release 3.0 layout, sign-off with ``--only`` every check but those of the bench (19 passed, goals waiting
       for the bench figures)
     - b59ab57 (layout inputs as released)
     - GDS, sign-off of the layout in both modes, own checks, scan shift
     - +62.9 (sign-off, SS)
     - 0
     - +8.9 (FF)
     - router 0 violations
     - clean (46,550 stock markers), LVS clean
     - 9,772 cell area, 17.96 mW, 514 spares (final DEF sha256 5b5dcf4db7ba)
     - release-3.0.rst
   * - release 3.0 record run (bench, size, placement, exceptions, constrained, slack, routing with ``--record``;
       power again after the disk filled)
     - a27664b
     - 8 checks passed, 16 figures written
     - +62.9 (sign-off, SS)
     - 0
     - +8.9 (FF)
     - router 0 violations
     - not run
     - the same layout
     - release-3.0.rst, signoff.csv
   * - decoder gate proof, make proof-decoder-gate
     - f407645
     - proof on rtl/ of release 3.0
     -
     -
     -
     -
     -
     - proved, 374 hold checks, 2-step k-induction, 192 s
     - release-3.0.rst, proofs/decoder_gate/README.rst
   * - release 3.0, make signoff SIGNOFF_ARGS=--release and make handoff on a clean checkout
     - 40a8d98
     - GDS, whole sign-off run with nothing open (29 passed, record 18 of 18), own checks, scan shift, reset check,
       every view read back
     - +62.9 (sign-off, SS)
     - 0
     - +8.9 (FF)
     - router 0 violations
     - clean (46,550 stock markers), LVS clean
     - the layout of b59ab57 (final DEF 5b5dcf4db7ba); released as 3.0
     - release-3.0.rst
   * - release 3.1 record run (lock, design, bench, size, placement, exceptions, constrained, slack, power, routing
       with ``--record``)
     - 7068aa8 (layout inputs as released)
     - 10 checks passed, 16 figures written
     - +31.3 (sign-off, SS)
     - 0
     - +4.9 (FF, shift)
     - router 0 violations
     - not run
     - 9,821 cell area, 18.00 mW (final DEF sha256 c86e976aa8e7)
     - release-3.1.rst, signoff.csv
   * - release 3.1, make signoff SIGNOFF_ARGS=--release and make handoff on a clean checkout
     - b13ec22
     - GDS, whole sign-off run with nothing open (29 passed, record 18 of 18), own checks, scan shift, reset check, every view
       read back
     - +31.3 (sign-off, SS)
     - 0
     - +4.9 (FF, shift)
     - router 0 violations
     - clean (44,142 stock markers), LVS clean
     - the same layout (final DEF c86e976aa8e7); released as 3.1
     - release-3.1.rst

