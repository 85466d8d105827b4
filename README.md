# Herblay-WUS wake-up signal detector

Herblay-WUS detects the 5G NR wake-up signal (DCI format 2_6) for a modem in DRX. On each monitoring occasion it
takes the CORESET resource elements of two antennas over two forwarded-clock DDR lanes, estimates the channel from
the PDCCH DMRS, demodulates, and decodes up to eight PDCCH candidates with a polar list decoder (L = 8, N = 512).
The handset's wake-up and SCell dormancy bits go to the L1 controller. It is one flat ASAP7 block with a 900 MHz
core clock, about 57,000 cells and eight SRAM macros, configured over APB.

![Routed layout: SRAMs along the north edge, logic along the south edge, lanes at the west end](runs/layout.png)

The picture is the routed layout of commit ef965c0, supply straps left out.

## Targets and results

The figures are release 1.0's. Each comes from the closing run of ef965c0 ([runs/closure.rst](runs/closure.rst)),
and the release run of 26e0ac9 gave the same on the same layout ([runs/releases.rst](runs/releases.rst)).

| target | specification | measured | source |
|---|---|---|---|
| core clock | 900 MHz (1111 ps) at SS, 5% OCV | setup +48.7 ps at SS, +280.5 at TT, +345.6 at FF | sign-off slack |
| lane and APB clocks | 2712 ps, 5000 ps | every lane bit: setup at least +357.3 ps, hold at least +405.3 ps on both edges at every corner | lane report, sign-off slack |
| hold at every corner | met | +27.0 ps at SS, +16.7 at TT, +8.4 at FF, func and shift alike | sign-off slack |
| shift mode | 100 MHz | setup +4,051 ps, hold +8.4 ps | sign-off slack |
| wake latency at `DECODER_PES` = 4 | at most 17,500 core cycles | 16,057 (worst case: eight AL 16 candidates, K = 164, none passing) | sign-off goals, the bench's worst run (`bench_max_wake_latency_cycles`; runs/signoff.csv holds the workload's) |
| cycles a candidate | at most 2,100 | 1,912 | sign-off goals, `bench_max_candidate_cycles` |
| cells | about 50,000 planned, 100,000 ceiling | 56,658 synthesized; 62,440 standard cells and 3,915 taps in the routed layout, 689 of them hold cells | sign-off size, placement |
| SLVT share | at most 32% of cells | 9.9% | own utilization check |
| starting utilization | 52% | 52% of the frozen netlist sets the outline; 56.9% routed | floorplan, own utilization check |
| outline | 5:1 strip, die at most 31,942 um2 | core 393.5 x 78.6 um (30,917 um2), die 395.7 x 80.7 um (31,941 um2) | sign-off placement, goals |
| macro area | at least 7,838 um2 | 7,838 um2 (eight macros) | sign-off goals |
| core clock skew and insertion | 80 ps, 350 ps | skew 44.0 ps at SS, 28.9 at TT, 24.8 at FF over registers and SRAM pins; insertion at most 247 ps | own clock skew check |
| SRAM clock arrival | at most 40 ps before the registers | 9 to 26 ps before the registers' mean at SS | own clock skew check |
| lane insertion and spread | 150 ps, 20 ps | insertion 17.4 to 38.8 ps, spread at most 1.2 ps, at every corner | own lane report |
| static IR drop | 3% a rail at 1.5 mW a macro | 0.91% (6.34 mV) on VSS, 0.87% on VDD, fed at the block's pins; 38.9 mW on the workload (estimate) | sign-off ir and power |
| DRC and LVS | clean | no violation (45,925 markers of the 14 rules that stock blocks break, not judged), LVS clean, router 0 violations | sign-off drc, lvs, routing |
| gate-level bench | every run from four starts on both netlists | 24 of 24: all twelve runs from four starts on the synthesized and the final netlist | sign-off gatesim |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 95.9% lines, 93.0% branches; 27 of 30 and 16 of 20 caught | sign-off coverage, mutants |
| scan | eight chains, each shifting its pattern | 5 x 1,749, 383, 2 x 468 flops; all pass | own scan shift simulation |
| reset | no control output unknown after each reset | every reset case passes from unknown and from random start states (16 starts) | own four-state reset check |

The SRAMs have abstract models with typical views only, so the figures that rest on them are estimates: the setup
and hold slack at the SRAM pins, which the worst slacks above include, and the power and IR drop.

## What is closed and what is open

Release 1.0 is signed off in both modes at every corner, with every own check passed and the hand-off views read
back. What it closes is listed in [runs/releases.rst](runs/releases.rst), and signoff/pending is empty. Known
weaknesses:

- The core tree is the tree builder's, not the planned trunk (doc/plan.rst, Clock trees).
- The decoder, estimator and rate recovery are above their planned sizes (doc/plan.rst, Size).
- Release 1.0 does not refuse an unset or out-of-range arm (runs/mutants.rst).
- Seven mutants survive sign-off's draw (runs/mutants.rst).
- Five coverage points are unreachable, 103 rank ROM entries unread (runs/releases.rst).
- The lane unit bench of release 1.0 fails on seed 11 (runs/releases.rst).
- The Liberty model asks 9.4 ps less APB input setup at SS (doc/integration.rst).
- The hold margins alone do not cover the closing layout (doc/plan.rst, Timing budgets).

## Releases

- Release 1.0 is commit 26e0ac9: SIGNOFF PASS with `--release`, and the hand-off views read back
  ([runs/releases.rst](runs/releases.rst)).
- Release 1.1 (the arm check as an ECO on the routed 1.0 layout, eco/ and doc/plan.rst Release 1.1 ECO): not yet
  signed off.

## Use

Sign-off is the machine's `signoff` command. Synthesis, layout, simulation and equivalence use the tools in
[tools/README.rst](tools/README.rst), and open tools do the rest ([doc/usage.rst](doc/usage.rst)). A new checkout
goes through `make layout`, `make eco-layout`, `make -k test`, `make signoff` and `make handoff`.

| command | what it does |
|---|---|
| `make -k test` | the test command that CI runs, in four streams |
| `make layout` | release 1.0 from synthesis to GDS in build/final, about five minutes |
| `make eco-layout` | the release 1.1 ECO on that layout in build/eco11/final, about a minute |
| `make signoff` | sign-off and the own checks of both releases side by side |
| `make handoff` | the hand-off views in build/handoff, each read back |

[doc/usage.rst](doc/usage.rst) has every command, build/ and the repository's folders.
