======================
Using the repository
======================

The block is built, checked and handed off with make from a checkout of this repository and the installed tools.
Release 3.1 is built from rtl/ and tb/ as they stand. Earlier releases are rebuilt from their own commits
(runs/releases.rst), release 2.1 from e641afa with the ECO build of that commit. eco/ keeps the functional ECOs of
releases 1.1 and 2.1, which run only from their own commits (eco/README.rst).

Required tools
==============

Sign-off is the machine's ``signoff`` command, which is the project's sign-off (``signoff help`` describes it).
The synthesis, layout, simulation and equivalence tools are named in tools/README.rst. The other steps need:

- OpenROAD for the own checks, the spares report and the pictures
- KLayout's Python module for the GDS read-back
- ImageMagick for the routed picture
- Verilator, Icarus Verilog and Yosys for the unit benches and the scan shift
- SymbiYosys with z3 and Yices for the mutant proofs and the decoder gate's proof
- Python 3 with numpy and py3gpp

The ASAP7 platform is read from ``FLOW_HOME`` (/opt/orfs/flow by default).

Locked limits
=============

Sign-off compares signoff/wus.limits.toml, the testbench's pending list and the locked case folders with the
locked copies that the ``signoff`` command finds beside the checkout. Without them ``signoff lock`` prints LOCK N/A
and exits 0, and nothing is then compared.

Order of a new checkout
=======================

A new checkout goes through ``make layout``, ``make -k test``, ``make signoff`` and ``make handoff``. The own
checks, the scan shift, the hold report and the tests on bad inputs read build/ and do not build it, so ``make
layout`` comes first.

Commands
========

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make -k test``
     - The test command, which CI runs through ``.ci/run`` (``make ci``, which first installs make, python3, bc
       and py3gpp where they are missing). It runs three streams side by side: sign-off's lock, design, bench,
       coverage and mutant checks; the flow through global placement and the spares stage with the placed netlist's
       equivalence proof, the early sign-off run, the floorplan check and its bad inputs; the bench in the
       four-state simulator (with the directed run reset_after_take, which sign-off's runs leave out), the model's
       cross-checks, the unit benches, the reset check with its bad input and the
       decoder gate's proof. Each step's output appears when it ends. The two sign-off runs write
       build/signoff/bench and build/signoff/early and end in SIGNOFF PARTIAL, their pass, since they leave the
       other checks out.
   * - ``make bench``, ``make early``, ``make check``, ``make units``, ``make model``, ``make xcheck``,
       ``make bench-four-state``
     - the parts of ``make -k test``, each alone
   * - ``make proof-decoder-gate``, ``make proof-decoder-gate-test``
     - the decoder gate's proof (proofs/decoder_gate/README.rst) in about three minutes, which the test command
       runs, and the same proof on four bad copies of the RTL in about seven, which the test command leaves out
   * - ``make layout``
     - The whole flow from synthesis to the final DEF, netlist and GDS in build/final, in about five minutes on an
       idle machine. Each stage's log is build/STAGE/STAGE.log. Synthesis prints its cell count, which includes the eight
       macros. The spares stage (build/spares) places the spare cell clusters between placement and scan
       stitching, and ``make spares`` runs the flow up to it.
   * - ``make signoff``
     - ``make layout``, then the whole sign-off run of signoff/wus.toml on ``SIGNOFF_THREADS`` (14) threads, in
       both modes at every corner (report in build/signoff/wus/report.json), with its SIGNOFF line before the own
       checks. The own checks, the scan shift and the four-state reset check then run on the layout, each ending
       with its own PASS or FAIL line. Every step runs, and the target fails if any of them does. Without
       ``SIGNOFF_ARGS=--record``, which renews runs/signoff.csv, the record check fails a main figure more than 2%
       from runs/signoff.csv.
   * - ``make handoff``
     - Every hand-off view in build/handoff (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF,
       SDC for both modes), each read back by the tool that uses it with its own PASS or FAIL line, the timing
       models compared with the block's timing (build/handoff/compare.txt), and doc/pins.rst, in about three
       minutes.
   * - ``make own-checks``, ``make scan-shift``
     - Utilization and SLVT share, core clock skew, the lane report (build/checks), and the scan shift simulation
       on the final layout (its report in build/scan-shift/report.txt), in about 11 and 3 minutes.
   * - ``make lane-table``
     - doc/lane_report.rst from the lane report that ``make own-checks`` or ``make signoff`` wrote
   * - ``make handoff-tables``
     - doc/clocks.rst and doc/scan_chains.rst, the integration notes' clock insertion and scan chain tables, from the
       clock skew check and the scan shift that ``make signoff`` wrote (build/scan-shift/report.txt)
   * - ``make own-checks-test``, ``make scan-shift-test``, ``make handoff-test``, ``make xcheck-test``,
       ``make check-test``
     - each check run on bad inputs made at test time; a target passes only when its check fails on every bad input.
       ``make check-test`` gives the floorplan check seven copies of the spares database, each with one fault
       (tests/spares).
   * - ``make hold-report``
     - Hold repair's cells by the class of the pins that they delay, also in build/final/hold_cells.txt. Its count
       of placed cells leaves out the tie cells, the spares' ties among them, which sign-off counts.
   * - ``make hold-estimate MODE=func SPEF=FILE``
     - Hold at every register and SRAM input on placement estimates against an extraction of the final layout, by
       class. This is the measurement behind the hold margins, and sign-off's build/signoff/wus/parasitics/SS.spef
       serves as the extraction.
   * - ``make picture``, ``make layout-picture``
     - doc/placed.png and runs/layout.png
   * - ``make spares-report``, ``make spares-picture``
     - The spares of a layout by cluster, region and cell, with the number of each cluster's spares in use, in
       spares.txt beside the DEF that ``SPARES_LAYOUT`` names (the spares stage's by default), and the spares
       stage's layout with every spare marked (build/spares/spares.png).
   * - ``python3 -m model.make_cases``
     - rewrites the test cases in tests/cases/
   * - ``tests/mutants/run.sh``
     - the mutant proofs of runs/mutants.rst, one at a time on two threads, up to 30 minutes each
   * - ``tests/mutants/refusal_cause.sh BUILD``
     - one-bit mutants of the refusal cause that release 2.1 added, each through the bench's run with the registers

Build folder
============

build/ holds every result but the generated files that are committed (doc/pins.rst, doc/lane_report.rst,
doc/placed.png, runs/layout.png, runs/signoff.csv with ``--record``, and tests/cases/), which come out unchanged
for the layout of this commit. A stage runs again only when the content of its
inputs changes. build/ takes about 1.6 GB after the layout and the hand-off views, and can be a link to a scratch
disk.

Repository layout
=================

.. list-table::
   :header-rows: 1

   * - folder
     - contents
   * - rtl/
     - the SystemVerilog RTL, one module per file; rtl/lib holds the synchronizer, reset, clock gate and SRAM
       wrappers, rtl/models the simulation models of the macros and of the library's clock gate
   * - tb/
     - the top-level self-checking testbench
   * - proofs/
     - the decoder gate's proof
   * - model/
     - the reference model, the standard's tables, the decoder schedule count and the case generator
   * - tests/
     - generated cases (tests/cases), unit benches (tests/units), the four-state reset check (tests/xcheck), the
       scan shift simulation (tests/scan), the tests of the own checks and hand-off readers (tests/checks,
       tests/handoff), the bad copies for the floorplan check (tests/spares), the mutant proofs (tests/mutants)
   * - constraints/
     - func.sdc and shift.sdc
   * - flow/
     - the layout scripts, one a stage, the hand-off view and read-back scripts, the floorplan check, the spares
       report and the picture script
   * - checks/
     - the project's own checks: utilization, clock skew, lane report and its table, pin order, timing model
       against the block, GDS read-back
   * - tools/
     - everything that names the tools: make includes, synthesis script, equivalence script, GDS and abstract
       writers, read-back runner
   * - signoff/
     - the sign-off configuration (wus.toml), the locked limits and the pending list
   * - doc/
     - plan.rst (the specification), interface.rst, integration.rst, design_review.rst, this usage note, the
       generated pins.rst and lane_report.rst
   * - runs/
     - the run table, the records of runs that decided something, releases.rst, runs/signoff.csv and the routed
       picture
   * - .ci/
     - the CI script, which installs what is missing and runs ``make -k test``
