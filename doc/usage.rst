======================
Using the repository
======================

The block is built, checked and handed off with make from a checkout of this repository and the installed tools.
Release 2.0 is built from rtl/ and tb/ as they stand, and release 2.1 is an ECO on its routed layout: make applies
the patches in eco/ to a copy of the sources in build/eco21/src and changes a copy of the 2.0 database
(build/eco21/final). Releases 1.0 and 1.1 are rebuilt from their own commits (runs/releases.rst).

Required tools
==============

Sign-off is the machine's ``signoff`` command, which is the project's sign-off (``signoff help`` describes it).
The synthesis, layout, simulation and equivalence tools are named in tools/README.rst. The other steps need:

- OpenROAD for the own checks and the pictures
- KLayout's Python module for the GDS read-back
- ImageMagick for the routed picture
- Verilator, Icarus Verilog and Yosys for the unit benches and the scan shift
- SymbiYosys with z3 and Yices for the mutant proofs and the decoder gate's proof
- patch for the release 2.1 sources
- Python 3 with numpy and py3gpp

The ASAP7 platform is read from ``FLOW_HOME`` (/opt/orfs/flow by default).

Locked limits
=============

Sign-off compares signoff/wus.limits.toml, the testbench's pending list and the locked case folders with the
locked copies that the ``signoff`` command finds beside the checkout. Without them ``signoff lock`` prints LOCK N/A
and exits 0, and nothing is then compared.

Order of a new checkout
=======================

A new checkout goes through ``make layout``, ``make -k test``, ``make signoff``, ``make handoff`` and ``make
handoff-eco``. The own checks, the scan shift, the hold report and the tests on bad inputs read build/ and do not build
it, so ``make layout`` comes first.

Commands
========

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make -k test``
     - The test command, which CI runs through ``.ci/run`` (``make ci``, which first installs make, python3, bc,
       patch and py3gpp where they are missing). It runs four streams side by side: sign-off's lock, design, bench,
       coverage and mutant checks on release 2.0; the same checks on the patched sources of release 2.1
       (``make bench-eco``); the flow through global placement with its equivalence proof, the early sign-off run
       and the floorplan check; the model's cross-checks, the unit benches, the bench in the four-state simulator,
       the reset check with its bad input. Each step's output appears when it ends.
       The sign-off runs write build/signoff/bench, build/signoff/bench-eco and build/signoff/early and end in
       SIGNOFF PARTIAL, their pass, since they leave the other checks out.
   * - ``make bench``, ``make bench-eco``, ``make early``, ``make units``, ``make model``, ``make xcheck``,
       ``make bench-four-state``
     - the parts of ``make -k test``, each alone
   * - ``make proof-decoder-gate``, ``make proof-decoder-gate-test``
     - the decoder gate's proof (proofs/decoder_gate/README.rst) in about five minutes, and the same proof on three
       bad copies of the RTL in about ten; outside the test command while ``queue_filled`` is undecided
   * - ``make layout``
     - The whole flow from synthesis to the final DEF, netlist and GDS in build/final, in about five minutes on an
       idle machine. Each stage's log is build/STAGE/STAGE.log. Synthesis prints its cell count, which includes the eight
       macros.
   * - ``make eco-layout``
     - Release 2.1's ECO on the release 2.0 final database: the patched copy, the synthesis of the logic that it
       adds, the ECO stage (build/eco21/final/eco.log, its size in eco.txt) and the GDS, in under a minute after
       ``make layout``. ``make eco-synth`` synthesizes the whole patched RTL, which sign-off's equivalence reads.
   * - ``make signoff``
     - ``make layout``, ``make eco-synth`` and ``make eco-layout``, then releases 2.0 and 2.1 side by side: for
       each, the whole sign-off run (signoff/wus.toml, signoff/wus_eco.toml) on ``SIGNOFF_THREADS`` (7) threads, in
       both modes at every corner (reports in build/signoff/wus and build/signoff/wus-eco), with its SIGNOFF line
       before the own checks. The own checks, the scan shift and the four-state reset check then run on that
       release's layout and sources, each ending with its own PASS or FAIL line. Two runs at 7 threads fill most of
       48 GB while both time their corners. Every step runs, and the target fails if any of them does. Without
       ``SIGNOFF_ARGS=--record``, which renews runs/signoff.csv, the record check fails a main figure more than 2%
       from runs/signoff.csv.
   * - ``make handoff``
     - Every hand-off view in build/handoff (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF,
       SDC for both modes), each read back by the tool that uses it with its own PASS or FAIL line, the timing
       models compared with the block's timing (build/handoff/compare.txt), and doc/pins.rst, in about three
       minutes.
   * - ``make handoff-eco``
     - the same views of the release 2.1 layout in build/eco21/handoff, and its pin table and lane table compared
       with doc/pins.rst and doc/lane_report.rst but for the layout's hash; it needs the lane report that ``make
       signoff`` wrote for the ECO layout
   * - ``make own-checks``, ``make scan-shift``
     - Utilization and SLVT share, core clock skew, the lane report (build/checks), and the scan shift simulation
       on the final layout, in about 11 and 3 minutes.
   * - ``make lane-table``
     - doc/lane_report.rst from the lane report that ``make own-checks`` or ``make signoff`` wrote
   * - ``make own-checks-test``, ``make scan-shift-test``, ``make handoff-test``, ``make xcheck-test``
     - each check run on bad inputs made at test time; a target passes only when its check fails on every bad input
   * - ``make hold-report``
     - Hold repair's cells by the class of the pins that they delay, also in build/final/hold_cells.txt. Its count
       of placed cells leaves out the 88 tie cells that sign-off counts.
   * - ``make hold-estimate MODE=func SPEF=FILE``
     - Hold at every register and SRAM input on placement estimates against an extraction of the final layout, by
       class. This is the measurement behind the hold margins, and sign-off's build/signoff/wus/parasitics/SS.spef
       serves as the extraction.
   * - ``make picture``, ``make layout-picture``
     - doc/placed.png and runs/layout.png
   * - ``python3 -m model.make_cases``
     - rewrites the test cases in tests/cases/
   * - ``tests/mutants/run.sh``
     - the mutant proofs of runs/mutants.rst, one at a time on two threads, up to 30 minutes each
   * - ``tests/mutants/refusal_cause.sh BUILD``
     - one-bit mutants of release 2.1's new logic, each through the patched bench's run with the registers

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
   * - eco/
     - release 2.1: the RTL and bench patches, the logic that the ECO adds and the scripts that read them
   * - proofs/
     - the decoder gate's proof
   * - model/
     - the reference model, the standard's tables, the decoder schedule count and the case generator
   * - tests/
     - generated cases (tests/cases), unit benches (tests/units), the four-state reset check (tests/xcheck), the
       scan shift simulation (tests/scan), the tests of the own checks and hand-off readers (tests/checks,
       tests/handoff), the mutant proofs (tests/mutants)
   * - constraints/
     - func.sdc and shift.sdc
   * - flow/
     - the layout scripts, one a stage, the hand-off view and read-back scripts, the floorplan check and the
       picture script
   * - checks/
     - the project's own checks: utilization, clock skew, lane report and its table, pin order, timing model
       against the block, GDS read-back
   * - tools/
     - everything that names the tools: make includes, synthesis script, equivalence script, GDS and abstract
       writers, read-back runner
   * - signoff/
     - the sign-off configurations (wus.toml, wus_eco.toml for release 2.1), the locked limits and the pending list
   * - doc/
     - plan.rst (the specification), interface.rst, integration.rst, design_review.rst, this usage note, the
       generated pins.rst and lane_report.rst
   * - runs/
     - the run table, the records of runs that decided something, releases.rst, runs/signoff.csv and the routed
       picture
   * - .ci/
     - the CI script, which installs what is missing and runs ``make -k test``
