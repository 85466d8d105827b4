===========
Release 2.1
===========

Release 2.1 makes ``ID`` name the release and keeps the causes of a refused arm in ``ARM_REFUSAL`` (interface,
APB, Releases and Refusal cause), as a functional ECO on the routed release 2.0 layout. The RTL and bench change are
patches in eco/, which make applies to a copy of the sources in build/eco21/src, so rtl/, tb/, the case folders of
release 2.0 and its flow are unchanged, ``make layout`` still gives the final DEF of 2.0 (sha256 a0397927330b) and
signoff/wus.toml still passes. This record gives what the ECO stage did, what sign-off found of it, the timing
before and after, the new tests and the decoder gate's proof. Unless a line says otherwise, release 2.0's figures
come from its release run of 526ec44 and release 2.1's from the ECO layout of this release (final DEF sha256
8cde344059ad): sign-off runs ``--only`` on commit e2059b4 (frozen, routing, parasitics, slack) and the record run
that wrote e641afa (bench, size, placement, exceptions, constrained, slack, power, routing). The release run of
e641afa (below) gave the same figures on the same layouts.

The change
==========

The arm check now brings out its four causes as well as its verdict, and ``apb_regs`` holds a seven-bit register
that a refused arm's response loads with every cause and the two parts of ``busy``, and that an accepted arm and
an APB reset clear. ``ID`` reads 0x5755_5321, and 0x03C is a read-only register. In the netlist this changes the
next state of ``apb_pslverr`` (a read of 0x03C is no longer an error) and of ``apb_prdata[6:0]`` (the register, and
bit 5 of ``ID``), and adds seven flops. The ECO therefore synthesizes a second arm check with the register and the
read terms (eco/refusal_eco.sv, 212 cells, 7 of them flops) and puts it between the eight flops' old D nets and
their D pins. Its inputs are the 74 configuration flops, the seven flops behind ``busy``, the APB reset
synchronizer, the inverter after ``scan_mode``, the port buffers of the APB request and the ready and error flops,
each taken by its register or port name.

The stage
=========

flow/functional_eco.tcl reads the release 2.0 final database and changes it in place, in 24 seconds. Its log::

   eco: APB chain ended at u_apb_regs.settings\[81\]$_DFFE_PP_
   [WARNING DPL-9537] On the routed layout 15 cell(s) moved over 12 rows, u_apb_regs.arm_refusal\[0\]$_DFFE_PP_
   by 7.1 um, since no place was free nearer. Check the timing after the route.
   eco: 212 cells added, 2122 fill cells cleared within 1 um of them
   eco: 330 nets routed again
   eco: repair on extracted wires added 0 cells
   eco: repair left 1 nets unwired
   eco: cells 477403 before, 476840 after, 331 nets routed again

The 212 cells went into fill gaps between x = 90.5 and 114.2 um and y = 1.6 and 20.5 um, beside the APB
registers at the south edge. The router cleared its violations in three passes (119, 22, 1, then none). On
the extracted wires repair found no path to mend. The first run of the stage left one net open: hold repair padded
the narrow endpoint ``u_apb_regs.settings[268]`` without adding a cell and dropped its D net's wire, and sign-off's
routing and parasitics checks found it. The stage now routes any net left without a wire and stops if one remains
(e2059b4), which is the 331st net above.

The new flops are scan flops on ``scan_en`` and hang on ``clknet_leaf_8_apb_clk``, the leaf that clocks
``apb_pslverr``, with no buffer added or moved. They sit at the end of the APB chain, ahead of the buffers to
``scan_out[5]``, which now has 390 flops.

.. list-table:: ECO size against the plan (Release 2.1 ECO)
   :header-rows: 1

   * - figure
     - expected
     - sign-off's frozen check
   * - cells added
     - 212, up to 240
     - 212
   * - cells removed, moved, resized
     - 0
     - 0, 0, 0
   * - nets routed again
     - about 320, up to 450
     - 384

Sign-off counts 384 rerouted nets where the stage counted 331 at its new cells and the plan about 320. The 53 more
are neighbouring nets whose wires the router moved to make room, as in release 1.1 (32 of 285). Fill cells are not
counted as cells. The frozen check kept ports, pins, pin order, outline, placement and the clock tree, 7 of 7, with
the seven new sinks as its only allowed change.

Sign-off
========

The release run (below) gave SIGNOFF PASS for ``wus-eco``: 30 checks passed, among them frozen (7 of 7), equivalence
with the synthesis of the patched RTL, the RTL check on the patched sources, gate-level simulation of the patched
bench (24 of 24), the goals on the ECO's size and the record (18 of 18), and antenna, rebuilt, levels and faults
were not applicable. The kit's stock DRC markers, which sign-off does not judge, went from 47,144 to 47,204 with the
new cells' wires.

.. list-table:: Release 2.0 against release 2.1 (ps unless given)
   :header-rows: 1

   * - figure
     - 2.0 (526ec44)
     - 2.1
   * - setup, functional, SS / TT / FF
     - +32.2 / +280.5 / +334.9
     - +32.2 / +280.6 / +334.5
   * - hold, both modes, SS / TT / FF
     - +28.8 / +17.7 / +10.6
     - +28.8 / +17.7 / +9.0
   * - setup, shift, SS / TT / FF
     - +4,075 / +4,335 / +4,478
     - +4,048 / +4,317 / +4,465
   * - lane bits, setup / hold, worst
     - +352.0 / +396.4
     - +352.0 / +396.4 (lane table equal to 2.0's)
   * - core skew SS / TT / FF, insertion max
     - 43.9 / 30.2 / 23.5, 255
     - 43.9 / 30.2 / 23.5, 255
   * - APB insertion at TT, refusal flops against the others' mean
     - 58.4 to 63.4 (383 registers)
     - 60.4 to 61.1, +0.3 to +1.0 from a mean of 60.1
   * - placed standard cells, synthesized cells
     - 62,502, 56,984
     - 62,714, 56,946
   * - wire length (um), vias
     - 490,465, 724,483
     - 491,620, 727,387
   * - power on the workload (mW, estimate), energy (nJ)
     - 18.30, 2,909
     - 18.30, 2,910
   * - IR drop, DRC, LVS
     - 0.37%, 0, clean
     - 0.37%, 0 (47,204 stock markers), clean

The FF hold figure fell by 1.6 ps because the leaf that took the new flops now drives 40 sinks in place of 33,
which delays its clock. The worst hold path is the input ``apb_pwdata[22]`` into ``u_apb_regs.settings[268]`` on
that leaf, 9.0 ps, with the input's external delay set against ``settings[48]`` on an earlier leaf. The shift-mode
setup figure lost 27 ps at SS on its worst path, from ``apb_pwdata[2]`` through the write range check into
``apb_pslverr``, which now passes one more gate, the ECO's AND that clears the error of a read at 0x03C. Its slack
of 4,048 ps is against a 10 ns period.

Bench, coverage and mutants
===========================

The bench patch adds the test ``arm_refusal`` to the run with the registers, and every refused arm of
``arm_check``, ``arm_edges`` and ``arm_smallest`` now reads ``ARM_REFUSAL`` in the next transfer and compares it
with a copy of the model's rules. ``arm_refusal`` covers each rule and their combinations, busy from an occasion
and from the APB and core reset handshakes, two refusals in a row, a good arm in the access after ``busy`` reads 0,
each reset alone with a cause held, an arm held in its access phase through an APB reset, an APB reset during an
occasion with L1 holding the error result, and 48 random held configurations with an APB reset every eight arms.
``reset_sweep_arm`` loads a cause before each of its 66 arms and checks after each that a refused arm reads
``refused`` and ``handshake`` and an accepted one 0. ``registers`` reads ``ID`` and 0x03C and writes 0x03C. The
bench takes its two bounds from ``wus_pkg::DECODER_PES``, which the RTL patch adds; on a scratch copy the bench
stopped building at 3, and gave 2,900 and 24,000 cycles at 2 and 1,600 and 13,500 at 8. At 8 the worst case
misses them (2,381 and 19,810 cycles), and the bench reports the miss; the plan allows only 2 and 4 (design review
R5).

The case non_interleaved_bundle6_clear (A9) decodes a 16-RB non-interleaved CORESET with ``bundle6`` clear, per
bundle smoothing at -1 dB, in run al_plain. On a scratch copy of the estimator that takes ``bundle6`` as it reads
(3-REG bundles), the case fails and every other run passes. The 50 locked case folders come out of the generator
unchanged.

Sign-off's bench, coverage and mutant checks on the patched sources (the record run, and ``make bench-eco``):
12 of 12 runs pass (18 of 18 items) in 22.4 s of simulation, coverage is 96.0% of lines and
93.2% of branches, and 27 of 30 and 16 of 20 mutants are caught, with the same seven survivors as
release 2.0. The draw holds no mutant in the new logic, so tests/mutants/refusal_cause.sh makes 40 one-bit mutants
of it (the causes, the register's load, fields, reset and clear, ``ID`` and the read decode) and runs the patched
bench's run with the registers on each, in 18 minutes on four threads: 39 of 40 are caught. The survivor makes the
load condition's ``busy || arm_bad`` stuck at 1, so that every arm's response loads the register. An accepted arm
clears it again on its completing edge, so only a master that drops a transfer after its setup phase would see it;
it is listed in the script as a known survivor. With the ``arm_refusal`` test left out, 8 mutants survive and the
probe fails.

Decoder gate proof
==================

The decoder's unit gate was released in 2.0 on a lockstep probe and the benches. ``make proof-decoder-gate``
(proofs/decoder_gate/README.rst) reads rtl/ unchanged, ties the gate's output to the clock and sets out to prove
with SymbiYosys that the gated and ungated decoders agree at every port. It checks that 354 of the 374 flops
behind the gate hold on every edge with the enable low, that the three SRAM wrappers' chip enables are low then,
and that no register, port, SRAM pin or gate enable can see a stale value of the six CRC feed registers that get
no hold check. Each macro's own gate follows its chip enable,
and the macro model loads its read register and writes its array only on an edge with the chip enable high, so
gating its clock by that enable removes only edges on which it does nothing.

The proof also shows that the simpler property, that every register behind the gate keeps its value while the
enable is low, is false. ``u_crc_feed.steps`` and ``remainder`` are not reset and step toward ``payload_size + 24``
while the decoder is idle, so without the gate they would change; with it they hold. Every start clears them before
anything reads them, which the proof shows with ``queue_filled`` assumed, and the plan (Power) now says so.

::

   hold not reached in 4 steps: u_crc_feed.entry u_crc_feed.fifo_column u_crc_feed.fifo_position u_crc_feed.fill
   every check with u_gate_invariants.queue_filled assumed: proved, k-induction in 2 steps
   wall time 335 s
   PROOF FAIL decoder_gate: undecided, the induction step fails at agree:path_field[11:6] agree:path_field[29:24]
   agree:path_field[35:30] u_gate_invariants.queue_filled

One invariant is undecided: ``queue_filled``, that the feed's queue holds an entry whenever ``PRUNE`` pops it. It
needs the interleaver scan to stay ahead of the tree walk over a whole decode, which no induction of a few steps
reaches. The target therefore fails, in 335 s on four threads, and stands in signoff/pending under its own key; it
is not in the test command. With ``queue_filled`` assumed everything else is proved by 2-step k-induction.
``make proof-decoder-gate-test`` runs the proof on three bad copies of the RTL (the enable's ``FINISH`` term
removed, its reset term removed, ``steps`` kept on a start), and each fails the proof with ``queue_filled`` assumed
(578 s in all, in one run on the RTL of e641afa; the reset copy gives a trace from reset, the other two fail the
induction step).

Release run
===========

Release 2.1 is commit e641afa. On a clean checkout of it, with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt release 2.0 and the ECO and ran both configurations side by side on 7 threads
each, with their own checks, in 2 hours 45 minutes:

::

   SIGNOFF PASS wus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wus-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 18 of 18 in both, against runs/signoff.csv. The final DEFs have sha256 a0397927330b (release
2.0, as released) and 8cde344059ad (release 2.1), the same as in the record run. On both layouts the utilization,
clock skew and lane report checks, the scan shift (8 chains, 5,266 cycles) and the four-state reset check (16
starts each, 38 and 39 reads) passed.

``make handoff-eco`` then built every view of the ECO layout in 3 minutes and read each one back: GDS READ BACK
PASS, the LEF, the netlists with and without physical cells (62,714 logic cells), SPEF at SS, TT and FF, the Liberty
models at SS, TT and FF and the constraints of both modes each passed, MODEL COMPARE PASS (606 figures, none hiding
more than 1 ps), PIN ORDER PASS (123 of 123), and its pin table and lane table equal doc/pins.rst and
doc/lane_report.rst but for the layout's hash. The commits after e641afa are listed in runs/releases.rst; none
changes an input of either layout or a sign-off configuration.

Open
====

- ``busy`` can read 0 for one APB cycle when a core reset meets a running occasion, since ``occasion_running`` and
  the clear request cross in separate synchronizers; an arm in that cycle has the outcome of an arm met by a core
  reset before its completion (design review E2). The two-cycle window of ``occasion`` and ``handshake`` is not
  driven by a test.
- The sign-off mutant draw holds no mutant in the new logic; the probe above covers it, and its one survivor is
  argued, not proved.
- The decoder gate's proof is undecided in ``queue_filled`` and stands in signoff/pending.
- The plan's expected size of the ECO (ebdd3c7) is derived from the patch's synthesis alone, but it was committed
  after the stage's first trial run, not before it.

CI
==

``make -k test`` runs sign-off's bench, coverage and mutant checks on the patched sources too (``make bench-eco``),
in a fourth stream. The decoder gate's proof stays out of it while it is undecided. A dry run of .ci/run on a fresh
clone of 7b4f515 with an empty HOME and an empty build folder gave CI PASS in 12 minutes 33 seconds.
