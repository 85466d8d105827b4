# Herblay-WUS wake-up signal detector

Herblay-WUS detects the 5G NR wake-up signal (DCI format 2_6) for a modem in DRX. On each monitoring occasion it
takes the CORESET resource elements of two antennas over two forwarded-clock DDR lanes, estimates the channel from
the PDCCH DMRS, demodulates, and decodes up to eight PDCCH candidates with a polar list decoder (L = 8, N = 512).
The handset's wake-up and SCell dormancy bits go to the L1 controller. It is one flat ASAP7 block with a 900 MHz
core clock, about 57,000 cells and eight SRAM macros, configured over APB. Each SRAM is clocked only in the
cycles that access it, and the decoder only while it decodes.

![Routed layout: SRAMs along the north edge, logic along the south edge, lanes at the west end](runs/layout.png)

The picture is the routed layout of release 2.0 (final DEF sha256 a0397927330b), supply straps left out.

## Targets and results

The figures are those of release 2.0, from its release run: `make signoff SIGNOFF_ARGS=--release` on a clean
checkout of commit 526ec44 ([runs/release-2.0.rst](runs/release-2.0.rst)). Sign-off figures come from its sign-off
run in both modes at every corner, the others from the own checks in the same run (final DEF sha256 a0397927330b).
Later commits change no input of the layout.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 900 MHz (1111 ps) at SS, 5% OCV | setup +32.2 ps at SS, +280.5 at TT, +334.9 at FF | sign-off slack |
| lane and APB clocks | 2712 ps, 5000 ps | every lane bit: setup at least +352.0 ps, hold at least +396.4 ps on both edges at every corner | lane report, sign-off slack |
| hold at every corner | met | +28.8 ps at SS, +17.7 at TT, +10.6 at FF | sign-off slack |
| shift mode | 100 MHz | setup +4,075 ps, hold +10.6 ps | sign-off slack |
| wake latency at `DECODER_PES` = 4 | at most 17,500 core cycles | 16,057 (worst case: eight AL 16 candidates, K = 164, none passing) | sign-off goals, the bench's worst run |
| cycles a candidate | at most 2,100 | 1,912 | sign-off goals |
| power on the workload | plan: at most 19.5 mW, macros at most 14.4 mW | 18.30 mW, 13.68 of it in the macros (release 1.1: 38.88 and 32.43); 2,909 nJ a workload | sign-off power, goals |
| cells | about 50,000 planned, 100,000 ceiling | 56,984 synthesized; 62,502 standard cells and 3,915 taps in the routed layout, 264 of them hold cells | sign-off size, placement |
| SLVT share | at most 32% of cells | 5.5% | own utilization check |
| starting utilization | 52% | 52% of the frozen netlist sets the outline; 57.0% routed | floorplan, own utilization check |
| outline | 5:1 strip, die at most 31,942 um2 | core 393.5 x 78.6 um (30,917 um2), die 395.7 x 80.7 um (31,941 um2) | sign-off placement, goals |
| macro area | at least 7,838 um2 | 7,838 um2 (eight macros) | sign-off goals |
| core clock skew and insertion | 80 ps, 350 ps | skew 43.9 ps at SS, 30.2 at TT, 23.5 at FF over registers and SRAM pins; insertion at most 255 ps | own clock skew check |
| SRAM clock arrival | at most 40 ps before the registers | 10 to 30 ps before the registers' mean at SS | own clock skew check |
| lane insertion and spread | 150 ps, 20 ps | insertion 16.9 to 43.4 ps, spread at most 1.2 ps, at every corner | own lane report |
| static IR drop | 3% a rail at 1.5 mW a macro | 0.37% (2.62 mV), fed at the block's pins (estimate) | sign-off ir |
| DRC and LVS | clean | no violation (47,144 markers of the 15 rules that stock blocks break, not judged), LVS clean, router 0 violations | sign-off drc, lvs, routing |
| gate-level bench | every run from four starts on both netlists | 24 of 24 | sign-off gatesim |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 95.9% lines, 93.0% branches; 27 of 30 and 16 of 20 caught | sign-off coverage, mutants |
| scan | eight chains, each shifting its pattern | 4 x 1,750, 1,746, 383, 2 x 468 flops; all pass from eight start states | own scan shift simulation |
| reset | no control output unknown after each reset | every reset case passes from unknown and from random start states | own four-state reset check |

The SRAMs have abstract models with typical views only, so the figures that rest on them are estimates: the setup
and hold slack at the SRAM pins, which the worst slacks above include, and the power and IR drop.

## What is closed and what is open

Release 2.0, commit 526ec44, is signed off in both modes at every corner, with every own check passed and its
hand-off views read back; its pins, pin order and outline equal those of releases 1.0 and 1.1 (doc/pins.rst). It
gates each SRAM's clock by its chip enable and the decoder's by its activity, and holds the arm check of release 1.1
in the RTL (doc/plan.rst, Power; doc/interface.rst, APB). signoff/pending is empty. Known weaknesses:

- The decoder gate's enable rests on a lockstep probe and the benches, with no proof (runs/release-2.0.rst).
- Four smaller power savings were left, each with its figure (doc/plan.rst, Power).
- The core tree is the tree builder's, not the planned trunk (doc/plan.rst, Clock trees).
- The decoder, estimator and rate recovery are above their planned sizes (doc/plan.rst, Size).
- Seven mutants survive sign-off's draw, the same as in releases 1.0 and 1.1 (runs/mutants.rst).
- Five coverage points are unreachable, 103 rank ROM entries unread (runs/releases.rst).
- `ID` does not tell the releases apart, and a refused arm does not say why (doc/design_review.rst, A7 and A8).
- No case decodes a non-interleaved CORESET with `bundle6` clear (doc/design_review.rst, A9).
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

## Use

Sign-off is the machine's `signoff` command. Synthesis, layout, simulation and equivalence use the tools in
[tools/README.rst](tools/README.rst), and open tools do the rest ([doc/usage.rst](doc/usage.rst)). A new checkout
goes through `make layout`, `make -k test`, `make signoff` and `make handoff`.

| command | what it does |
|---|---|
| `make -k test` | the test command that CI runs, in three streams |
| `make layout` | synthesis to GDS in build/final, about five minutes |
| `make signoff` | sign-off and the own checks on that layout |
| `make handoff` | the hand-off views in build/handoff, each read back |

[doc/usage.rst](doc/usage.rst) has every command, build/ and the repository's folders.
