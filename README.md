# Herblay-WUS wake-up signal detector

Herblay-WUS detects the 5G NR wake-up signal (DCI format 2_6) for a modem in DRX. On each monitoring occasion it
takes the CORESET resource elements of two antennas over two forwarded-clock DDR lanes, estimates the channel from
the PDCCH DMRS, demodulates, and decodes up to eight PDCCH candidates with a polar list decoder (L = 8, N = 512).
The handset's wake-up and SCell dormancy bits go to the L1 controller. It is one flat ASAP7 block with a 900 MHz
core clock, about 57,000 cells and eight SRAM macros, configured over APB.

![Routed layout: SRAMs along the north edge, logic along the south edge, lanes at the west end](runs/layout.png)

The picture is the routed layout of commit fec1355, supply straps left out.

## RTL freeze

The RTL is frozen at commit 6e5929c. A later RTL change needs a reason from a report, a review or a failing test,
named in its commit message.

## Targets and results

Every figure below comes from the layout of commit fec1355 (the RTL of 6e5929c): sign-off figures from the whole
`make signoff` run on a clean checkout of that commit (runs/first-full-pass.rst), the others from the project's own
checks in the same run. Later commits change only documents, records, tests of the checks and the sign-off
configuration's time-outs. The design is not signed off. That run ended in SIGNOFF FAIL:
27 checks passed, and gatesim failed because the bench's longest run had no verdict on the final netlist within the
20-minute time-out. The miss is listed in signoff/pending; the gate-level run with doubled time-outs is not on
record yet.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 900 MHz (1111 ps) at SS, 5% OCV | setup +35.9 ps at SS, +272.0 at TT, +365.7 at FF | sign-off slack |
| lane and APB clocks | 2712 ps, 5000 ps | every lane bit: setup at least +357 ps, hold at least +405 ps on both edges at every corner | lane report, sign-off slack |
| hold at every corner | met | +33.2 ps at SS, +20.0 at TT, +10.7 at FF (func and shift alike) | sign-off slack |
| shift mode | 100 MHz | setup +4,053 ps, hold +10.7 ps | sign-off slack |
| wake latency at `DECODER_PES` = 4 | at most 17,500 core cycles | 16,058 (worst case: eight AL 16 candidates, K = 164, none passing) | bench, `bench_max_wake_latency_cycles` |
| cycles a candidate | at most 2,100 | 1,912 | bench, `bench_max_candidate_cycles` |
| cells | about 50,000 planned, 100,000 ceiling | 57,051 synthesized; 70,870 placed and 3,915 taps in the routed layout | sign-off size, placement |
| SLVT share | at most 32% of cells | 7.9% | own utilization check |
| starting utilization | 52% | 52% at the floorplan, 55.6% placed, 59.2% routed | floorplan, own utilization check, sign-off placement |
| outline | 5:1 strip | core 393.5 x 78.6 um (30,917 um2), die 395.7 x 80.7 um (31,941 um2) | sign-off placement |
| macro area | at least 7,838 um2 | 7,838 um2 (eight macros) | sign-off goals |
| core clock skew and insertion | 80 ps, 350 ps | skew 66.8 ps at SS, 58.7 at TT, 54.0 at FF over registers and SRAM pins; insertion at most 279 ps | own clock skew check |
| SRAM clock arrival | at most 40 ps before the registers | 14 ps before to 53 ps after the registers' mean at SS | own clock skew check |
| lane insertion and spread | 150 ps, 20 ps | insertion 17 to 39 ps, spread at most 1.2 ps, at every corner | own lane report |
| static IR drop | 3% a rail at 1.5 mW a macro | 0.91% (6.3 mV), fed at the block's pins; 39.1 mW on the workload (estimate: typical-only SRAM model) | sign-off ir and power |
| DRC and LVS | clean | no violation, LVS clean | sign-off drc, lvs, routing |
| gate-level bench | every run from four starts | 22 of 24 items; reset_sweep timed out on the final netlist, lane_errors not run | sign-off gatesim |
| coverage and mutants | 90% lines and branches; 85% and 70% of mutants | 95.9% lines, 93.0% branches; 27 of 30 and 16 of 20 caught | sign-off coverage, mutants |
| scan | eight chains, each shifting its pattern | 5 x 1,749, 383, 2 x 468 flops; all pass | own scan shift simulation |

The SRAMs have abstract models with typical views only, so the figures that rest on them are estimates: the setup
and hold slack at the SRAM pins, which the worst slacks above include, and the power and IR drop.

## What is closed and what is open

Closed: the specification and review table (doc/), the bit-exact reference model (model/), the frozen RTL, unit
benches for every unit, the top-level testbench (tb/), constraints for both modes, and the flow from synthesis to
GDS: scan flops and eight stitched chains, clock trees with each lane's capture branch and the SRAM clock buffers,
a shift-mode hold repair, global and detailed routing, fill and GDS. On the layout of fec1355 every sign-off check
but gatesim passes in both modes at every corner (timing, clocks, electrical, crossings, equivalence, RTL match,
structure, placement, grid, routing, DRC, LVS, power, IR drop, goals, bench, coverage, mutants), and the project's
own utilization, clock skew, lane and scan shift checks pass. Each own check fails on the bad inputs of its test
target. CI runs the flow to GDS, the own checks and the scan shift simulation.

Open, each listed with its reason in signoff/pending:

- gatesim: the gate-level bench's longest run times out on the final netlist (the configuration now allows twice
  the time; not yet run with it).
- The block's share of the modem's IR drop budget waits for the modem's grid and bumps.

Known weaknesses: the core tree is the tree builder's, not the hand-built trunk of the first plan, though it meets
skew and insertion; about 8,650 hold buffers, most at the SRAM data inputs; the east decoder bank's clock arrives
53 ps after the registers' mean at SS; the decoder, estimator and rate recovery are above their planned sizes; the
mutant survivors in runs/mutants.rst; a lane FIFO can flag a spurious overflow in the first cycle of a core reset
with 9 or more entries; there is no flush timeout if a lane clock never runs.

## Use

Required tools: the machine's `signoff` command (the project's sign-off; read `signoff help`), the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD for the own
layout checks and pictures, Verilator and Icarus Verilog, and Python 3 with numpy and py3gpp for the model.

| command | what it does |
|---|---|
| `make -k test` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the model's cross-checks, the unit benches, the four-state reset check, the flow through global placement with its equivalence proof, the early sign-off run and the floorplan check, then the flow to GDS, the own layout checks and the scan shift simulation |
| `make layout` | the whole flow from synthesis to the final DEF, netlist and GDS in build/final |
| `make signoff` | the layout, then the whole sign-off run in both modes at every corner, then the own checks (`SIGNOFF_ARGS=--record` renews runs/signoff.csv) |
| `make own-checks`, `make scan-shift` | utilization and SLVT share, core clock skew, the lane report, and the scan shift simulation on the final layout |
| `make own-checks-test`, `make scan-shift-test` | the same checks on bad inputs made at test time, each of which must fail |
| `make picture`, `make layout-picture` | doc/placed.png and runs/layout.png |
| `python3 -m model.make_cases` | rewrites the test cases in tests/cases/ |

`build/` holds every result and is rebuilt from the committed files; a stage runs again only when the content of
its inputs changes. From a clean checkout the flow to GDS takes about four minutes on an idle machine, and the whole
sign-off run about two hours, most of it the bench on the two gate-level netlists.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file; rtl/lib holds the synchronizer, reset and SRAM wrappers, rtl/models the macros' simulation models |
| tb/ | the top-level self-checking testbench |
| model/ | the reference model, the standard's tables, the decoder schedule count and the case generator |
| tests/ | generated cases (tests/cases), unit benches (tests/units), the four-state reset check (tests/xcheck), the scan shift simulation (tests/scan), the tests of the own layout checks (tests/checks) |
| constraints/ | func.sdc and shift.sdc |
| flow/ | the layout scripts, one a stage, the floorplan check and the picture script |
| checks/ | the project's own layout checks: utilization, clock skew, lane report |
| tools/ | everything that names the tools: make include, synthesis script, equivalence script, GDS writer |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | plan.rst (the specification), interface.rst, integration.rst, design_review.rst |
| runs/ | the run table, the records of runs that decided something, runs/signoff.csv and the routed picture |
