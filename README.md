# Herblay-WUS wake-up signal detector

Herblay-WUS detects the 5G NR wake-up signal (DCI format 2_6) for a modem in DRX. On each monitoring occasion it
takes the CORESET resource elements of two antennas over two forwarded-clock DDR lanes, estimates the channel from
the PDCCH DMRS, demodulates, and decodes up to eight PDCCH candidates with a polar list decoder (L = 8, N = 512).
The handset's wake-up and SCell dormancy bits go to the L1 controller. It is one flat ASAP7 block with a 900 MHz
core clock, about 57,000 cells and eight SRAM macros, configured over APB. Each SRAM is clocked only in the
cycles that access it, and the decoder only while it decodes. Release 2.1 names the release in `ID` and keeps the
causes of a refused arm in `ARM_REFUSAL`, as a functional ECO on the routed layout of release 2.0.

![Routed layout: SRAMs along the north edge, logic along the south edge, lanes at the west end](runs/layout.png)

The picture is the routed layout of release 2.1 (final DEF sha256 8cde344059ad), supply straps left out.

## Targets and results

The figures are those of release 2.1, from its release run: `make signoff SIGNOFF_ARGS=--release` on a clean
checkout of commit e641afa, which ran releases 2.0 and 2.1 side by side ([runs/release-2.1.rst](runs/release-2.1.rst)).
Sign-off figures come from the sign-off run of signoff/wus_eco.toml in both modes at every corner, the others from
the own checks on the ECO layout in the same run (final DEF sha256 8cde344059ad). Release 2.0's figures, where they
differ, are in that record. Later commits change no input of either layout.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 900 MHz (1111 ps) at SS, 5% OCV | setup +32.2 ps at SS, +280.5 at TT, +334.9 at FF | sign-off slack |
| lane and APB clocks | 2712 ps, 5000 ps | every lane bit: setup at least +352.0 ps, hold at least +396.4 ps on both edges at every corner | lane report, sign-off slack |
| hold at every corner | met | +28.8 ps at SS, +17.7 at TT, +9.0 at FF | sign-off slack |
| shift mode | 100 MHz | setup +4,048 ps, hold +9.0 ps | sign-off slack |
| wake latency at `DECODER_PES` = 4 | at most 17,500 core cycles | 16,057 (worst case: eight AL 16 candidates, K = 164, none passing) | sign-off goals, the bench's worst run |
| cycles a candidate | at most 2,100 | 1,912 | sign-off goals |
| power on the workload | plan: at most 19.5 mW, macros at most 14.4 mW | 18.30 mW, 13.68 of it in the macros (release 1.1: 38.88 and 32.43); 2,910 nJ a workload | sign-off power, goals |
| cells | about 50,000 planned, 100,000 ceiling | 56,946 synthesized; 62,714 standard cells and 3,915 taps in the routed layout, 264 of them hold cells | sign-off size, placement |
| ECO size | plan: 212 cells added (at most 240), none removed, moved or resized, about 320 nets rerouted (at most 450) | 212 added, 0 removed, moved or resized, 384 nets rerouted; ports, pins, outline, placement and clock tree frozen but for the 7 new sinks | sign-off frozen, goals |
| SLVT share | at most 32% of cells | 5.5% | own utilization check |
| starting utilization | 52% | 52% of the frozen netlist sets the outline; 57.0% routed | floorplan, own utilization check |
| outline | 5:1 strip, die at most 31,942 um2 | core 393.5 x 78.6 um (30,917 um2), die 395.7 x 80.7 um (31,941 um2) | sign-off placement, goals |
| macro area | at least 7,838 um2 | 7,838 um2 (eight macros) | sign-off goals |
| core clock skew and insertion | 80 ps, 350 ps | skew 43.9 ps at SS, 30.2 at TT, 23.5 at FF over registers and SRAM pins; insertion at most 255 ps | own clock skew check |
| SRAM clock arrival | at most 40 ps before the registers | 10 to 30 ps before the registers' mean at SS | own clock skew check |
| new APB sinks | within the other APB registers' arrivals | the 7 refusal flops +1.0 to +1.7 ps from the APB registers' mean at SS, -0.1 to +1.0 at FF and TT | own clock skew check |
| lane insertion and spread | 150 ps, 20 ps | insertion 16.9 to 43.4 ps, spread at most 1.2 ps, at every corner | own lane report |
| static IR drop | 3% a rail at 1.5 mW a macro | 0.37% (2.62 mV), fed at the block's pins (estimate) | sign-off ir |
| DRC and LVS | clean | no violation (47,144 markers of the 15 rules that stock blocks break, not judged), LVS clean, router 0 violations | sign-off drc, lvs, routing |
| release 2.1 registers | `ID` and `ARM_REFUSAL` as doc/interface.rst gives them | the patched bench's 12 runs pass (18 of 18), with every cause, its clearing and each reset; the A9 case decodes | sign-off bench on signoff/wus_eco.toml |
| gate-level bench | every run from four starts on both netlists | 24 of 24 | sign-off gatesim |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 96.0% lines, 93.2% branches; 27 of 30 and 16 of 20 caught; 39 of 40 mutants of the new logic caught, the survivor shown only by a master that breaks APB | sign-off coverage, mutants; tests/mutants/refusal_cause.sh |
| scan | eight chains, each shifting its pattern | 4 x 1,750, 1,746, 390, 2 x 468 flops (the APB chain holds the 7 new flops); all pass from eight start states | own scan shift simulation |
| reset | no control output unknown after each reset | every reset case passes from unknown and from random start states | own four-state reset check |

The SRAMs have abstract models with typical views only, so the figures that rest on them are estimates: the setup
and hold slack at the SRAM pins, which the worst slacks above include, and the power and IR drop.

## What is closed and what is open

Release 2.1, commit e641afa, and release 2.0 are signed off in both modes at every corner in one release run, with
every own check passed on both layouts and the ECO layout's hand-off views read back. Release 2.1 changes only the
APB registers (doc/interface.rst, Releases and Refusal cause), with 212 cells placed beside the APB logic of the
2.0 layout, whose ports, pins, pin order, outline, placement and clock tree it keeps (doc/plan.rst, Release 2.1
ECO). Its RTL and bench changes are patches in eco/, and rtl/, tb/ and the case folders stay those of 2.0.
Open:

- The decoder gate's proof is undecided in one invariant, `queue_filled`, and is listed in signoff/pending. The
  literal hold property is false for two CRC-feed registers, which drift while the decoder is idle and are cleared
  by every start; with `queue_filled` assumed, the proof shows that no port sees them
  (proofs/decoder_gate/README.rst).
- `STATUS.busy` can read 0 for one APB cycle when a core reset meets a running occasion, and an arm in that cycle
  starts nothing (doc/design_review.rst, E2).
- Four smaller power savings were left, each with its figure (doc/plan.rst, Power).
- The core tree is the tree builder's, not the planned trunk (doc/plan.rst, Clock trees).
- The decoder, estimator and rate recovery are above their planned sizes (doc/plan.rst, Size).
- Seven mutants survive sign-off's draw, the same as in releases 1.0 to 2.0 (runs/mutants.rst), and one of the new
  logic's 40 survives the probe (runs/release-2.1.rst).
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
- Release 2.1 is commit e641afa: SIGNOFF PASS with `--release` for both 2.0 and 2.1 on one clean checkout, every
  own check passed on both layouts, and `make handoff-eco` read back every view of the ECO layout with its pin and
  lane tables equal to 2.0's ([runs/release-2.1.rst](runs/release-2.1.rst)).

## Use

Sign-off is the machine's `signoff` command. Synthesis, layout, simulation and equivalence use the tools in
[tools/README.rst](tools/README.rst), and open tools do the rest ([doc/usage.rst](doc/usage.rst)). A new checkout
goes through `make layout`, `make -k test`, `make signoff`, `make handoff` and `make handoff-eco`.

| command | what it does |
|---|---|
| `make -k test` | the test command that CI runs, in four streams |
| `make layout` | synthesis to GDS in build/final, about five minutes |
| `make signoff` | the ECO of release 2.1, then sign-off and the own checks on both layouts side by side |
| `make handoff`, `make handoff-eco` | the hand-off views of release 2.0 and of release 2.1, each read back |
| `make proof-decoder-gate` | the decoder gate's proof, outside the test command while it is undecided |

[doc/usage.rst](doc/usage.rst) has every command, build/ and the repository's folders.
