# Herblay-WUS wake-up signal detector

Herblay-WUS detects the 5G NR wake-up signal (DCI format 2_6) for a modem in DRX. On each monitoring occasion it
takes the CORESET resource elements of two antennas over two forwarded-clock DDR lanes, estimates the channel from
the PDCCH DMRS, demodulates, and decodes up to eight PDCCH candidates with a polar list decoder (L = 8, N = 512).
The handset's wake-up and SCell dormancy bits go to the L1 controller. It is one flat ASAP7 block with a 900 MHz
core clock, about 57,000 cells and eight SRAM macros, configured over APB. Each SRAM is clocked only in the
cycles that access it, and the decoder only while it decodes. Release 3.1 is laid out again from the RTL in the
outline, pins and lane floorplan of release 2.0: it names the release in `ID`, keeps the causes of a refused arm in
`ARM_REFUSAL`, ends every accepted arm that a core reset meets as an abort that the registers show, sets `ERRORS`
[7] beside a kept result only when L1 has not taken it, and carries spare cells for metal-only ECOs.

![Routed layout: SRAMs along the north edge, logic along the south edge, lanes at the west end](runs/layout.png)

The picture is the routed layout of release 3.1 (final DEF sha256 c86e976aa8e7), supply straps left out;
[runs/release-3.0.rst](runs/release-3.0.rst) has the placed layout of 3.0 with the spare clusters marked, and
runs/spares.png that of 3.1.

## Targets and results

The figures are those of release 3.1, from its release run: `make signoff SIGNOFF_ARGS=--release` on a clean checkout
of commit b13ec22 with an empty build folder, which rebuilt the layout (final DEF sha256 c86e976aa8e7), signed it off
and ran the own checks on it ([runs/release-3.1.rst](runs/release-3.1.rst)). The hold-cell count comes from `make
hold-report` and the spares from `make spares-report` on the same layout. Later commits change no input of the layout
or the sign-off configuration.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 900 MHz (1111 ps) at SS, 5% OCV | setup +31.3 ps at SS, +237.2 at TT, +302.3 at FF | sign-off slack |
| lane and APB clocks | 2712 ps, 5000 ps | every lane bit: setup at least +355.0 ps, hold at least +388.6 ps on both edges at every corner | own lane report, sign-off slack |
| hold at every corner | met | +20.3 ps at SS, +11.8 at TT, +4.9 at FF, both modes | sign-off slack |
| shift mode | 100 MHz | setup +3,867 ps, hold +4.9 ps | sign-off slack |
| wake latency at `DECODER_PES` = 4 | at most 17,500 core cycles | 16,057 (worst case: eight AL 16 candidates, K = 164, none passing) | sign-off goals, the bench's worst run |
| cycles a candidate | at most 2,100 | 1,912 | sign-off goals |
| power on the workload | plan: at most 19.5 mW, macros at most 14.4 mW | 18.00 mW, 13.68 of it in the macros; 2,861 nJ a workload | sign-off power, goals |
| cells | about 50,000 planned, 100,000 ceiling | 56,870 synthesized; 63,461 standard cells in the routed layout, 399 of them hold cells and 514 spares | sign-off size, placement; own hold report and spares report |
| spare cells | plan: 0.5 to 1% of the cells, four clusters at the control registers, none more than 40 um from any cell | 514 (0.84%) in 30 clusters, 4 at the control registers, 34 flops | own floorplan check, spares report |
| SLVT share | at most 32% of cells | 7.3% | own utilization check |
| starting utilization | 52% | 52% of the frozen netlist sets the outline; 57.5% routed | floorplan, own utilization check |
| outline | 5:1 strip, die at most 31,942 um2 | core 393.5 x 78.6 um (30,917 um2), die 395.7 x 80.7 um (31,941 um2), the outline and pins of release 2.0 | sign-off placement, goals |
| macro area | at least 7,838 um2 | 7,838 um2 (eight macros) | sign-off goals |
| core clock skew and insertion | 80 ps, 350 ps | skew 51.0 ps at SS, 36.3 at TT, 29.8 at FF over registers and SRAM pins; insertion at most 267.6 ps | own clock skew check |
| SRAM clock arrival | at most 40 ps before the registers | at most 28.0 ps before the registers' mean at SS | own clock skew check |
| lane insertion and spread | 150 ps, 20 ps | insertion 18.1 to 51.9 ps, spread at most 1.0 ps, at every corner | own lane report |
| static IR drop | 3% a rail at 1.5 mW a macro | 0.41% (2.87 mV), fed at the block's pins (estimate) | sign-off ir |
| DRC and LVS | clean | no violation (44,142 markers of the 14 rules that stock blocks break, not judged), LVS clean, router 0 violations | sign-off drc, lvs, routing |
| arms and core resets | an arm is refused with its cause or ends in a result or an abort; `busy` has no gap at a core reset; `ERRORS` [7] beside a kept result only if L1 did not take it | the bench's reset sweeps (every APB cycle around a core reset at 8 core-clock phases; a core reset 0 to 24 core cycles after the L1 handshake in each quarter of the APB period) and the control unit bench with a synchronizer model pass; release 2.1's RTL fails the first two, 3.0's the last two | sign-off bench, bench run reset_after_take; tests/units/control |
| gate-level bench | every run from four starts on both netlists | 24 of 24 | sign-off gatesim |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 96.1% lines, 93.3% branches; 26 of 30 and 16 of 20 caught; of the 123 mutants of the crossing, refusal and take logic, the 47 new and moved ones, run on release 3.1's RTL or its draft, leave 11 survivors, each listed with its argument, and the 76 others were not run again | sign-off coverage, mutants; tests/mutants/refusal_cause.sh |
| scan | eight chains, each shifting its pattern | 4 x 1,750, 1,747, 393, 2 x 468 flops (10,076 scan flops); all pass from eight start states; the 34 spare flops outside the chains | own scan shift simulation |
| reset | no control output unknown after each reset | every reset case passes from unknown and from random start states | own four-state reset check |
| decoder clock gate | changes nothing but power | every register behind the gate holds while it is closed, proved by k-induction in 192 s | make proof-decoder-gate |

The SRAMs have abstract models with typical views only, so the figures that rest on them are estimates: the setup
and hold slack at the SRAM pins, which the worst slacks above include, and the power and IR drop.

## What is closed and what is open

Release 3.1 is commit b13ec22: SIGNOFF PASS with `--release` and nothing open (29 passed, record 18 of 18) on a
clean checkout, in both modes at every corner, with every own check, the scan shift and the four-state reset check
passed, and `make handoff` read back every view with the pin order of doc/pins.rst. It ends an occasion on the APB
side as soon as L1 has taken the result and the result is in `RESULT`, so a core reset after that sets no `ERRORS`
[7] (doc/interface.rst, Core reset). The integration notes' clock insertion and scan chain tables are generated from
this layout (`make handoff-tables`). signoff/pending is empty. Open:

- A core reset whose `core_rst_n` falls up to 7 core cycles after the L1 handshake can be seen before the result
  reaches `RESULT`, which then shows an abort with `ERRORS` [7] for a result that L1 has taken
  (doc/design_review.rst, F1). The interface says so, and bench run reset_after_take drives it. Closing it needs the
  result request to survive a core reset.
- bench run reset_after_take runs in the four-state simulator in `make test` only, not in sign-off's runs, which
  repeat every run at gate level and would take an estimated 70 minutes for it.
- A core reset held for a single core edge that meets a take not yet shown leaves the core's clear request low, so
  the APB side never sees it; the interface requires 16 cycles. The random resets of the control unit bench check
  only that an abort has `ERRORS` [7]; a kept result with `ERRORS` [7] clear after L1's take is checked by the
  directed runs alone (runs/release-3.1.rst).
- The gap-free `busy` rests on the half-period bound on the status word's paths, which sign-off's slack check
  holds, and on the order of the core's status changes, which the control unit bench checks on every core edge; no
  proof covers the crossing itself.
- The probe's 123 mutants leave 13 listed survivors (tests/mutants/README.rst). Eleven are equivalent, one
  (`running_fall_arm_gate_stuck1`) is shown harmless only by an argument, and one needs a master that breaks APB.
  The 76 mutants that release 3.1 left unchanged were not run again on it. Sign-off's draw leaves the same eight
  survivors as in release 3.0: the seven of releases 1.0 to 2.1 (runs/mutants.rst) and `decoder_crc_feed.sv:34`,
  which pushes past the end of the interleaver scan where nothing pops (runs/release-3.0.rst).
- Four smaller power savings were left, each with its figure (doc/plan.rst, Power).
- The core tree is the tree builder's, not the planned trunk (doc/plan.rst, Clock trees). In the final netlist 11
  of the 34 spare flops hang on clock nets that reach no other register.
- The decoder, estimator and rate recovery are above their planned sizes (doc/plan.rst, Size).
- Five coverage points are unreachable, 103 rank ROM entries unread (runs/releases.rst).
- A lane flush after a refused arm cannot be seen at the ports, so no test shows its absence (runs/release-1.1.rst).
- The hold margins alone do not cover the layout; the ECO stage on extracted wires does (doc/plan.rst, Timing
  budgets).

## Releases

- Release 1.0 is commit 26e0ac9 and release 1.1 commit d94a969, each rebuilt by `make signoff` and `make handoff`
  (`make handoff-eco` for 1.1) on a checkout of its own commit ([runs/releases.rst](runs/releases.rst)).
- Release 2.0 is commit 526ec44: SIGNOFF PASS with `--release` and nothing open (29 passed, record 18 of 18) on a
  clean checkout, every own check passed, and `make handoff` read back every view with the pin table unchanged
  ([runs/release-2.0.rst](runs/release-2.0.rst)). Its candidate f566874 passed the same way but is not released,
  since the router's pin placer had moved 90 south-edge pins.
- Release 2.1 is commit e641afa, an ECO on the routed layout of 2.0: SIGNOFF PASS with `--release` for both 2.0 and
  2.1 on one clean checkout, every own check passed on both layouts, and `make handoff-eco` read back every view of
  the ECO layout with its pin and lane tables equal to 2.0's ([runs/release-2.1.rst](runs/release-2.1.rst)). It is
  rebuilt by `make signoff` and `make handoff-eco` on a checkout of e641afa, whose ECO build later commits retire.
- Release 3.0 is commit 40a8d98: SIGNOFF PASS with `--release` and nothing open (29 passed, record 18 of 18) on a
  clean checkout in 87 minutes, every own check passed, and `make handoff` read back every view, with every pin at
  its point in doc/pins.rst and the lane floorplan of 2.0 ([runs/release-3.0.rst](runs/release-3.0.rst)).
- Release 3.1 is commit b13ec22: SIGNOFF PASS with `--release` and nothing open (29 passed, record 18 of 18) on a
  clean checkout in 59 minutes, every own check passed, and `make handoff` read back every view, with every pin at
  its point in doc/pins.rst and the lane floorplan of 2.0 ([runs/release-3.1.rst](runs/release-3.1.rst)). The
  functional ECOs of releases 1.1 and 2.1 are kept in eco/, outside the build and CI, and run from their own commits
  (eco/README.rst).

## Use

Sign-off is the machine's `signoff` command. Synthesis, layout, simulation and equivalence use the tools in
[tools/README.rst](tools/README.rst), and open tools do the rest ([doc/usage.rst](doc/usage.rst)). A new checkout
goes through `make layout`, `make -k test`, `make signoff` and `make handoff`.

| command | what it does |
|---|---|
| `make -k test` | the test command that CI runs, in three streams |
| `make layout` | synthesis to GDS in build/final, spare cells included, about five minutes |
| `make signoff` | sign-off of the final layout in both modes at 14 threads, then the own checks, scan shift and reset check |
| `make handoff` | the hand-off views, each read back |
| `make handoff-tables` | the integration notes' clock insertion and scan chain tables from the final layout's own checks and scan shift |
| `make proof-decoder-gate` | the decoder gate's proof, about three minutes, also run by the test command |
| `make spares-report`, `make spares-picture` | the spare cells of a layout by cluster, region and cell, and the placed layout with them marked |

[doc/usage.rst](doc/usage.rst) has every command, build/ and the repository's folders.
