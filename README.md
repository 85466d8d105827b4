# Herblay-WUS wake-up signal detector

Herblay-WUS detects the 5G NR wake-up signal (DCI format 2_6) for a modem in DRX. On each monitoring occasion it
takes the CORESET resource elements of two antennas over two forwarded-clock DDR lanes, estimates the channel from
the PDCCH DMRS, demodulates, and decodes up to eight PDCCH candidates with a polar list decoder (L = 8, N = 512).
The handset's wake-up and SCell dormancy bits go to the L1 controller. It is one flat ASAP7 block with a 900 MHz
core clock, about 57,000 cells and eight SRAM macros, configured over APB.

![Placed layout: macros along the north edge, lanes at the west end](doc/placed.png)

The picture is the placed design (before clock trees and routing) of commit 7a73be9.

## Targets and results

Layout figures come from the placement of commit 7a73be9 (runs/trial-placement.rst), bench figures from
sign-off's bench check at commit 4ea6e7e. The design is not signed off: the flow stops
after global placement, and the clock tree, routing, GDS and the whole sign-off run are not done yet.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 900 MHz (1111 ps) at SS, 0.63 V, 100 C, 5% OCV | -45.0 ps setup (TNS -163 ps) after placement, ideal clocks | placement report |
| lane and APB clocks | 2712 ps, 5000 ps | lanes +346 ps, APB +1545 ps after placement | placement report |
| wake latency at `DECODER_PES` = 4 | at most 17,500 core cycles | 16,058 (worst case: eight AL 16 candidates, K = 164, none passing) | bench, `bench_max_wake_latency_cycles` |
| cycles a candidate | at most 2,100 | 1,912 | bench, `bench_max_candidate_cycles` |
| cells | about 50,000 planned, 100,000 ceiling | 56,944 after synthesis, 64,228 placed (3,915 taps) | synthesis and placement |
| SLVT share | at most 32% of cells | 7.1% after placement | placed netlist |
| starting utilization | 52% | 52% at the floorplan, 55.7% placed | placement report |
| outline | 5:1 strip | 393.2 x 78.6 um core (30,892 um2) | floorplan |
| macro area | at least 7,838 um2 | 7,838 um2 (eight macros) | floorplan |
| core clock skew and insertion | 80 ps, 350 ps | not built yet | |
| lane insertion and spread | 150 ps, 20 ps | not built yet | |
| hold at SS and FF | met | not repaired yet (-8.6 ps at SRAM inputs after placement) | placement report |
| static IR drop | 3% a rail at 1.5 mW a macro | not run yet | |

## What is closed and what is open

Closed: the specification and review table (doc/), the bit-exact reference model (model/), the complete RTL at
full size, unit benches for every unit, the top-level testbench (tb/), constraints for both modes, and the flow
through global placement with the equivalence proof, the early sign-off run and the floorplan check.

Open, each listed with its reason in signoff/pending: the clock trees, routing, GDS and hand-off views; scan chain
stitching and the scan shift simulation; the lane report, the clock skew script and the IR drop check. All twelve
bench runs pass, coverage passes, and the mutant check passes at commit 4b7d712 (26 of 30 drawn mutants caught, and
the control draw passed); its nine survivors are listed in runs/mutants.rst.

## Use

Required tools: the machine's `signoff` command (the project's sign-off; read `signoff help`), the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD for pictures,
Verilator, and Python 3 with numpy and py3gpp for the model.

| command | what it does |
|---|---|
| `make -k test` | the test command: sign-off's lock, design, bench and mutant checks, the model's cross-checks, the unit benches, the four-state reset check, the flow through global placement, its equivalence proof, the early sign-off run and the floorplan check |
| `make place` | synthesis, floorplan, power grid, scan flops and global placement into build/ |
| `make picture` | doc/placed.png from the placed DEF |
| `python3 -m model.make_cases` | rewrites the test cases in tests/cases/ |

`build/` holds every result and is rebuilt from the committed files; a stage runs again only when the content of
its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file; rtl/lib holds the synchronizer, reset and SRAM wrappers, rtl/models the macros' simulation models |
| tb/ | the top-level self-checking testbench |
| model/ | the reference model, the standard's tables, the decoder schedule count and the case generator |
| tests/ | generated cases (tests/cases), unit benches (tests/units), the four-state reset check (tests/xcheck) |
| constraints/ | func.sdc and shift.sdc |
| flow/ | the layout scripts, one a stage, and the floorplan check |
| tools/ | everything that names the tools: make include, synthesis script, equivalence script |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | plan.rst (the specification), interface.rst, integration.rst, design_review.rst |
| runs/ | the run table and the records of runs that decided something |
