# Herblay-WUS wake-up signal detector

Herblay-WUS detects the 5G NR wake-up signal (DCI format 2_6) for a modem in DRX. On each monitoring occasion it
takes the CORESET resource elements of two antennas over two forwarded-clock DDR lanes, estimates the channel from
the PDCCH DMRS, demodulates, and decodes up to eight PDCCH candidates with a polar list decoder (L = 8, N = 512).
The handset's wake-up and SCell dormancy bits go to the L1 controller. It is one flat ASAP7 block with a 900 MHz
core clock, about 57,000 cells and eight SRAM macros, configured over APB.

![Routed layout: SRAMs along the north edge, logic along the south edge, lanes at the west end](runs/layout.png)

The picture is the routed layout of commit ef965c0, supply straps left out.

## RTL freeze

The RTL was frozen at commit 6e5929c. A later RTL change needs a reason from a report, a review or a failing
test, named in its commit message. There has been one: at 5f74487 the lane FIFO's read pointer steps through a core
reset instead of jumping, because the jump could show the lane's synchronizer a full FIFO and raise a false
overflow (runs/closure.rst).

## Targets and results

Every figure below comes from the whole `make signoff SIGNOFF_ARGS=--record` run on a clean checkout of commit
ef965c0 (runs/closure.rst): sign-off figures from its sign-off run in both modes at every corner, the others from
the project's own checks in the same run. The design is signed off: that run gave SIGNOFF PASS, with 28 checks
passed and the rest not applicable (frozen, antenna, rebuilt, levels, faults and record, each with its reason), and
every own check passed. The commits after ef965c0 change no RTL, constraint, layout stage script or sign-off file.
They add reports with their make rules (the lane table, the hold estimate), the mutant proofs in tests/mutants, the
smaller picture, the software duties in doc/interface.rst, and documents and records.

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

Closed: the specification and review table (doc/), the bit-exact reference model (model/), the RTL, unit benches
for every unit, the top-level testbench (tb/), constraints for both modes, and the flow from synthesis to GDS: scan
flops and eight chains, ordered along the clock tree once it is built; clock trees with each lane's capture branch
and an early-scheduled branch for each SRAM; shift-mode hold repair, global and detailed routing, a shift-mode ECO
on the extracted wires, fill and GDS. On the layout of ef965c0 the whole sign-off run passes in both modes at every
corner, and the project's own utilization, clock skew, lane report, scan shift and four-state reset checks pass. The
hand-off views are built and read back by `make handoff` (doc/integration.rst).

Open: nothing is listed in signoff/pending.

Known weaknesses:

- The core tree is the tree builder's, not the hand-built trunk of the first plan; it meets skew and insertion.
- The decoder, estimator and rate recovery are above their planned sizes (doc/plan.rst, Size).
- An arm checks neither a configuration left at its reset values nor a candidate reaching past the CORESET;
  the interface document makes both software's duty and leaves the result undefined (found by the mutant probes,
  runs/mutants.rst). Refusing such an arm is a candidate for the next RTL change.
- Seven mutants survive sign-off's draw. Four are proved equivalent at their module's ports, two have probes showing
  no port effect at the specified lane rate, and one shows only outside the specification's use
  (runs/mutants.rst).
- Five coverage points are unreachable by design (default arms and index 511), and 103 AL 4 threshold entries of
  the rank ROM are never read by the bench; coverage still passes.
- The lane unit bench fails at power-up on seed 11, which run.sh does not use: its flag checks start while a random
  power-up value is still in the flags' synchronizers.
- The figures at the SRAM pins, the power and the IR drop rest on typical-only SRAM views and are estimates.
- The Liberty model asks 9.4 ps less setup than the block's own timing for an APB input at SS (5.3 at TT, 2.7 at
  FF); the cause is not found, and doc/integration.rst asks a top to keep that margin.
- The hold margins alone do not cover the flow's estimates on the closing layout (up to 13.6 ps at scan inputs);
  the ECO stage on extracted wires repairs the rest.

## Release 1.0

Release 1.0 is commit 26e0ac9. On a clean checkout of it, `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS
with nothing open: 29 checks passed, the record check among them with every main figure equal to runs/signoff.csv,
and frozen, antenna, rebuilt, levels and faults not applicable. The own checks, the scan shift and the four-state
reset check passed in the same run, with the figures of the table above, since the layout is the same (final DEF
sha256 0e99e3c37dbd). `make handoff` then built every view in 1 minute 14 seconds and read each one
back (`GDS READ BACK PASS`, `MODEL COMPARE PASS`, `PIN ORDER PASS`, doc/pins.rst regenerated unchanged), and `make
handoff-test` passed, each reader failing on its damaged view (nine cases).

The hand-off views, in build/handoff after `make handoff`, are the GDS (the SRAMs are empty abstracts), the LEF
abstract, Liberty timing models at SS, TT and FF, the netlist with and without physical cells, SPEF at SS, TT and FF,
and the constraints of both modes; doc/pins.rst gives the pin order and doc/lane_report.rst the lane report.
doc/integration.rst says how each was made and read back and what the modem's floorplan and sign-off need.

Closed in this release: every target of the table above, in both modes at every corner. Open: nothing is pending;
the known weaknesses above stay. The commits after 26e0ac9 change documents, the picture's writer, the lane table's
guard and the hold-estimate report, and none of them changes a rule or script that the sign-off run or the
hand-off views use.

## Use

Required tools: the machine's `signoff` command (the project's sign-off; read `signoff help`), the synthesis,
layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD for the own checks
and pictures, KLayout's Python module for the GDS read-back, ImageMagick for the routed picture, Verilator, Icarus
Verilog and Yosys for the unit benches and the scan shift, SymbiYosys with z3 for the mutant proofs, and Python 3
with numpy and py3gpp. The ASAP7 platform is read from `FLOW_HOME` (/opt/orfs/flow by default).

Sign-off compares signoff/wus.limits.toml with the locked copy in ../shared/lock, beside the checkout. Without that
folder `signoff lock` prints LOCK N/A and exits 0, and the limits are then not compared.

A new checkout goes through `make layout`, `make -k test`, `make signoff` and `make handoff`. The own checks, the
scan shift, the hold report and the tests on bad inputs read build/ and do not build it, so `make layout` comes
first.

| command | what it does |
|---|---|
| `make -k test` | the test command, which CI runs through `.ci/run` (`make ci`, which first installs make, python3, bc and py3gpp where they are missing): sign-off's lock, design, bench, coverage and mutant checks; the flow through global placement with its equivalence proof, the early sign-off run and the floorplan check; the model's cross-checks, the unit benches, the bench in the four-state simulator and the reset check with its bad input. The three streams run side by side on up to 15 threads, in about 10 minutes, and each step's output appears when it ends. The two sign-off runs write build/signoff/bench and build/signoff/early and end in SIGNOFF PARTIAL, their pass, since they leave the other checks out. |
| `make bench`, `make early`, `make units`, `make model`, `make xcheck`, `make bench-four-state` | the parts of `make -k test`, each alone |
| `make layout` | the whole flow from synthesis to the final DEF, netlist and GDS in build/final, in about five minutes; each stage's log is build/STAGE/STAGE.log. Synthesis prints its cell count, which includes the eight macros. |
| `make signoff` | the layout, then the whole sign-off run in both modes at every corner on 10 threads (report in build/signoff/wus/report.json, its SIGNOFF line before the own checks), then the own checks, the scan shift and the four-state reset check, each ending with its own PASS or FAIL line; about 105 minutes in all. Without `SIGNOFF_ARGS=--record`, which renews runs/signoff.csv, the record check fails a main figure more than 2% from runs/signoff.csv. |
| `make handoff` | every hand-off view in build/handoff (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC for both modes), each read back by the tool that uses it with its own PASS or FAIL line, the timing models compared with the block's timing (build/handoff/compare.txt), and doc/pins.rst; about two minutes |
| `make own-checks`, `make scan-shift` | utilization and SLVT share, core clock skew, the lane report (build/checks), and the scan shift simulation on the final layout; about 11 and 3 minutes |
| `make lane-table` | doc/lane_report.rst from the lane report that `make own-checks` or `make signoff` wrote |
| `make own-checks-test`, `make scan-shift-test`, `make handoff-test`, `make xcheck-test` | each check run on bad inputs made at test time; a target passes only when its check fails on every bad input |
| `make hold-report` | hold repair's cells by the class of the pins that they delay, also in build/final/hold_cells.txt; its count of placed cells leaves out the 88 tie cells that sign-off counts |
| `make hold-estimate MODE=func SPEF=FILE` | hold at every register and SRAM input on placement estimates against an extraction of the final layout, by class (the measurement behind the hold margins; sign-off's build/signoff/wus/parasitics/SS.spef serves) |
| `make picture`, `make layout-picture` | doc/placed.png and runs/layout.png |
| `python3 -m model.make_cases` | rewrites the test cases in tests/cases/ |
| `tests/mutants/run.sh` | the mutant proofs of runs/mutants.rst, one at a time on two threads, up to 30 minutes each |

`build/` holds every result but the generated files that are committed (doc/pins.rst, doc/lane_report.rst,
doc/placed.png, runs/layout.png, runs/signoff.csv with `--record`, and tests/cases/), which come out unchanged for
the layout of this commit. A stage runs again only when the content of its inputs changes. build/ takes about
1.6 GB after the layout and the hand-off views, and can be a link to a scratch disk.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | the SystemVerilog RTL, one module per file; rtl/lib holds the synchronizer, reset and SRAM wrappers, rtl/models the macros' simulation models |
| tb/ | the top-level self-checking testbench |
| model/ | the reference model, the standard's tables, the decoder schedule count and the case generator |
| tests/ | generated cases (tests/cases), unit benches (tests/units), the four-state reset check (tests/xcheck), the scan shift simulation (tests/scan), the tests of the own checks and hand-off readers (tests/checks, tests/handoff), the mutant proofs (tests/mutants) |
| constraints/ | func.sdc and shift.sdc |
| flow/ | the layout scripts, one a stage, the hand-off view and read-back scripts, the floorplan check and the picture script |
| checks/ | the project's own checks: utilization, clock skew, lane report and its table, pin order, timing model against the block, GDS read-back |
| tools/ | everything that names the tools: make includes, synthesis script, equivalence script, GDS and abstract writers, read-back runner |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | plan.rst (the specification), interface.rst, integration.rst, design_review.rst, the generated pins.rst and lane_report.rst |
| runs/ | the run table, the records of runs that decided something, runs/signoff.csv and the routed picture |
| .ci/ | the CI script, which installs what is missing and runs `make -k test` |
