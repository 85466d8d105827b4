# Herblay-WUS wake-up signal detector

Herblay-WUS detects the 5G NR wake-up signal (DCI format 2_6) for a modem in DRX. On each monitoring occasion it
takes the CORESET resource elements of two antennas over two forwarded-clock DDR lanes, estimates the channel from
the PDCCH DMRS, demodulates, and decodes up to eight PDCCH candidates with a polar list decoder (L = 8, N = 512).
The handset's wake-up and SCell dormancy bits go to the L1 controller. It is one flat ASAP7 block with a 900 MHz
core clock, about 57,000 cells and eight SRAM macros, configured over APB.

![Routed layout: SRAMs along the north edge, logic along the south edge, lanes at the west end](runs/layout.png)

The picture is the routed layout of release 1.0 (commit ef965c0), supply straps left out. Release 1.1 adds 153
cells at the south edge, between x = 89 and 115 um, which do not show at this scale.

## Targets and results

The figures are release 1.1's, from its release run: `make signoff SIGNOFF_ARGS=--release` on a clean checkout of
commit d94a969 ([runs/release-1.1.rst](runs/release-1.1.rst)), sign-off figures from the run of
signoff/wus_eco.toml and the others from the own checks on the ECO layout in the same run. Release 1.0's differ
only where a cell says so ([runs/releases.rst](runs/releases.rst)).

| target | specification | measured | source |
|---|---|---|---|
| core clock | 900 MHz (1111 ps) at SS, 5% OCV | setup +48.7 ps at SS, +280.5 at TT, +345.4 at FF (1.0: +345.6) | sign-off slack |
| lane and APB clocks | 2712 ps, 5000 ps | every lane bit: setup at least +357.3 ps, hold at least +405.3 ps on both edges at every corner | lane report, sign-off slack |
| hold at every corner | met | +27.0 ps at SS, +16.8 at TT, +8.6 at FF, func and shift alike (1.0: +16.7, +8.4) | sign-off slack |
| shift mode | 100 MHz | setup +4,021 ps, hold +8.6 ps (1.0: +4,051, +8.4) | sign-off slack |
| wake latency at `DECODER_PES` = 4 | at most 17,500 core cycles | 16,057 (worst case: eight AL 16 candidates, K = 164, none passing) | sign-off goals, the bench's worst run (`bench_max_wake_latency_cycles`; runs/signoff.csv holds the workload's) |
| cycles a candidate | at most 2,100 | 1,912 | sign-off goals, `bench_max_candidate_cycles` |
| cells | about 50,000 planned, 100,000 ceiling | 56,916 synthesized (1.0: 56,658); 62,593 standard cells and 3,915 taps in the routed layout, 689 of them hold cells | sign-off size, placement |
| SLVT share | at most 32% of cells | 9.8% (1.0: 9.9%) | own utilization check |
| starting utilization | 52% | 52% of the frozen netlist sets the outline; 56.9% routed | floorplan, own utilization check |
| outline | 5:1 strip, die at most 31,942 um2 | core 393.5 x 78.6 um (30,917 um2), die 395.7 x 80.7 um (31,941 um2) | sign-off placement, goals |
| macro area | at least 7,838 um2 | 7,838 um2 (eight macros) | sign-off goals |
| core clock skew and insertion | 80 ps, 350 ps | skew 44.0 ps at SS, 28.9 at TT, 24.8 at FF over registers and SRAM pins; insertion at most 247 ps | own clock skew check |
| SRAM clock arrival | at most 40 ps before the registers | 9 to 26 ps before the registers' mean at SS | own clock skew check |
| lane insertion and spread | 150 ps, 20 ps | insertion 17.4 to 38.8 ps, spread at most 1.2 ps, at every corner | own lane report |
| static IR drop | 3% a rail at 1.5 mW a macro | 0.91% (6.34 mV) on VSS, 0.87% on VDD, fed at the block's pins; 38.9 mW on the workload (estimate) | sign-off ir and power |
| DRC and LVS | clean | no violation (46,067 markers of the 14 rules that stock blocks break, not judged), LVS clean, router 0 violations | sign-off drc, lvs, routing |
| ECO size | plan: at most 170 cells added, none removed, moved or resized, at most 400 nets rerouted | 153 added, 0 removed, 0 moved, 0 resized, 285 nets rerouted; ports, pins, pin order, outline, clock tree and placement of 1.0 kept | sign-off frozen, goals |
| arm check | every refusal rule and its boundary tested | 27 arms refused against every rule, each checked for no change; boundary cases decoded after a mended arm; 45 of 45 one-bit mutants of the new logic caught | bench, tests/mutants/arm_check.sh |
| gate-level bench | every run from four starts on both netlists | 24 of 24: all twelve runs from four starts on the synthesized and the final netlist | sign-off gatesim |
| coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 95.9% lines, 93.0% branches; 27 of 30 and 16 of 20 caught | sign-off coverage, mutants |
| scan | eight chains, each shifting its pattern | 5 x 1,749, 383, 2 x 468 flops; all pass | own scan shift simulation |
| reset | no control output unknown after each reset | every reset case passes from unknown and from random start states (16 starts) | own four-state reset check |

The SRAMs have abstract models with typical views only, so the figures that rest on them are estimates: the setup
and hold slack at the SRAM pins, which the worst slacks above include, and the power and IR drop.

## What is closed and what is open

Releases 1.0 and 1.1 are signed off in both modes at every corner, each with every own check passed and its
hand-off views read back. Release 1.1 refuses an arm whose configuration the core cannot run (doc/interface.rst,
APB), as an ECO on the routed 1.0 layout. signoff/pending is empty. Known weaknesses:

- The core tree is the tree builder's, not the planned trunk (doc/plan.rst, Clock trees).
- The decoder, estimator and rate recovery are above their planned sizes (doc/plan.rst, Size).
- Seven mutants survive sign-off's draw, the same in both releases (runs/mutants.rst).
- Five coverage points are unreachable, 103 rank ROM entries unread (runs/releases.rst).
- `ID` does not tell 1.0 from 1.1, and a refused arm does not say why (doc/design_review.rst, A7 and A8).
- No case decodes a non-interleaved CORESET with `bundle6` clear (doc/design_review.rst, A9).
- A lane flush after a refused arm cannot be seen at the ports, so no test shows its absence (runs/release-1.1.rst).
- The hold margins alone do not cover the closing layout (doc/plan.rst, Timing budgets).
- The lane unit bench does not catch a lane flag cleared only by the flush acknowledge (runs/release-1.1.rst).

## Releases

- Release 1.0 is commit 26e0ac9: SIGNOFF PASS with `--release`, and the hand-off views read back
  ([runs/releases.rst](runs/releases.rst)). Its Liberty models were later found to ask up to 12.4 ps too little
  setup at APB inputs; `make handoff` now writes them without that (doc/integration.rst).
- Release 1.1 is commit d94a969: on a clean checkout, `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS for
  both releases with nothing open, every own check passed on both layouts, and `make handoff-eco` built and read
  back every view of the ECO layout ([runs/release-1.1.rst](runs/release-1.1.rst)).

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
