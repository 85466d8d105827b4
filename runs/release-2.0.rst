===========
Release 2.0
===========

Release 2.0 recovers the power that release 1.1 spent on clocks that ran for nothing, and takes the arm check of
release 1.1 into the RTL. It is laid out again from synthesis in the same outline, with the same ports, pin
placement and pin order. Release 2.0 is commit 526ec44. Figures of release 1.1 come from its record run (commit
23cac28, configuration ``wus-eco``). Figures of release 2.0 come from its release run, ``make signoff
SIGNOFF_ARGS=--release`` on a clean checkout of 526ec44 (final DEF sha256 a0397927330b), and from the own checks in
that run, unless a line names another run. The candidate before it, commit f566874 (final DEF sha256
2ca698594ff7), had the same RTL and flow but its south-edge pins elsewhere (Release runs, below).

Cause
=====

Release 1.1 burned 38.9 mW on the workload, 32.4 mW of it in the eight SRAMs. Sign-off adds 12.0 mW of it, the
specification's 1.5 mW a macro. The other 20.4 mW was almost all the macros' clock-pin energy (1.345 pJ an edge in
their Liberty views), charged in every core cycle, because no SRAM wrapper gated its clock and synthesis infers gates
only from register enables. The chip enables were high in 0.7% to 6.0% of the workload's cycles. The power report
showed the same thing at the macros and at their branch buffers::

   u_re_buffer.g_macro[0].u_ram.u_macro   fakeram_256x64       2.553 mW   (chip enable high in 6.0% of cycles)
   sram_clock_buffer_1                    BUFx12f_ASAP7_75t_L  0.020 mW
   sram_clock_pin_buffer_1                BUFx6f_ASAP7_75t_L   0.015 mW

Outside the macros the largest class was the core tree above the inferred clock gates, 3.02 mW in every cycle,
1.09 mW of which fed only the decoder, which works in 12% of the workload's cycles::

   clkbuf_leaf_90_core_clk                BUFx12f_ASAP7_75t_L  21.8 uW   (feeds 14 of the decoder's gates)
   clockgate$_43                          ICGx1_ASAP7_75t_L     2.1 uW   (open in 99.97% of cycles)

Fixes
=====

- Each SRAM wrapper clocks its macro through the library's clock gate, enabled by its chip enable (24fa37c). The
  gate stands in place of the branch's launch buffer, so the long branch wire and the pin buffer are gated too.
- The decoder has one clock gate for the whole unit, open from ``start`` to the edge after ``FINISH`` and through
  reset (b492267). Its three SRAMs' gates hang below it (21dede5).
- The frequency loop clears its two 42-bit correlation sums only when a symbol's loop starts (e64bdb6), so their
  inferred gate closes between symbols.
- The clock stage chooses each SRAM gate's tree buffer for the pin's arrival alone, among the buffers of the tree
  that feeds the gate, keeps the nearest of eight tries, and stops on a pin outside the 40 ps window or on an
  enable with less than 50 ps of setup (21dede5).

Runs
====

The first layout of the change (SRAM gates only, commit 24fa37c, with the tap kept within 40 um of the chip
enable's driver) clocked the SRAM pins 228 to 280 ps against a register mean of 266 ps at CTS and needed 808 hold
cells, 711 of them at SRAM inputs. The design review (G1, G2) traced both to the tap rule. With the tap chosen for
arrival alone, the second layout of the same RTL clocked the SRAMs 0.1 to 27.5 ps before the registers' mean at
SS, and a sign-off run of all checks but drc, lvs, mutants and coverage on it gave 20.07 mW, against the plan's
19.96 mW. Its gate-level runs were stopped unfinished when the decoder gate came, so that run decided only the
power.

With the decoder's unit gate, the clock stage first stopped on its own bound: bank B's pin came 24 ps after the
registers' mean, because the decoder's flops now hang below the unit gate and few free tree buffers were left
near the decoder's SRAMs. The decoder reaches its SRAMs only in ``OPERATE`` and ``COMBINE``, so their gates now hang
below the unit gate, and the stage keeps the nearest of eight tries. The clock stage's report of that layout::

   clock: u_polar_decoder.u_bank_b.u_macro through u_polar_decoder.u_bank_b.u_clock_gate.u_gate
          from clkbuf_2_4__f__011154_, 262.3 ps against 280.6 for the registers, enable 69.3 um away
   clock: enable of u_polar_decoder.u_bank_a.u_clock_gate.u_gate, setup slack 124.8 ps
   clock: enable of u_demodulator.u_packer.u_cce_buffer.u_clock_gate.u_gate, setup slack 434.6 ps

The record run on that layout gave 26 checks passed, antenna and record not applicable, drc and lvs not run::

   PASS  slack        36 of 36 items passed, 414 s
   PASS  power        6 of 6 items passed, 2135 s
   PASS  gatesim      24 of 24 items passed, 3976 s
   PASS  goals        6 of 6 items passed, 0 s
           note: workload_energy_nj = 2902.8, with no bound

Before and after
================

Release 1.1 is its record run of 23cac28. The candidate is the record run on the layout of 21dede5, which the
candidate's release run of f566874 repeated to the same final DEF. Release 2.0 is the release run of 526ec44. Power is
at TT on the workload (158,966 ns), and the macro rows rest on the abstract SRAM model, so they are estimates. Class
rows by instance name are summed from sign-off's power/instances.tsv of each run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - candidate (f566874)
     - release 2.0 (526ec44)
   * - ``power_mw``
     - 38.88
     - 18.26
     - 18.30
   * - ``macro_power_mw`` (estimate)
     - 32.43
     - 13.68
     - 13.68
   * - ``clock_power_mw``
     - 4.24
     - 2.49
     - 2.59
   * - ``sequential_power_mw``
     - 1.58
     - 1.45
     - 1.45
   * - ``combinational_power_mw``
     - 0.63
     - 0.64
     - 0.59
   * - ``leakage_power_mw``
     - 1.13
     - 1.13
     - 1.10
   * - ``workload_energy_nj``
     - 6,181
     - 2,903
     - 2,909
   * - each macro, Liberty share (estimate)
     - 2.55 to 2.56 mW
     - 0.15 (partial sums) to 0.28 (RE buffer 0) mW
     - 0.15 (partial sums) to 0.28 (RE buffer 0) mW
   * - SRAM branches: launch or gate, pin buffer and wires
     - 0.205 mW
     - 0.009 mW
     - 0.009 mW
   * - core tree buffers, inferred gates (by instance name)
     - 3.47, 0.56 mW
     - 2.15, 0.33 mW
     - 2.26, 0.31 mW
   * - synthesized cells
     - 56,916
     - 56,984
     - 56,984
   * - placed standard cells, hold cells
     - 62,593, 689
     - 62,948, 490
     - 62,502, 264
   * - setup slack SS / TT / FF
     - +48.7 / +280.5 / +345.4 ps
     - +47.0 / +234.6 / +303.4 ps
     - +32.2 / +280.5 / +334.9 ps
   * - hold slack SS / TT / FF (both modes)
     - +27.0 / +16.8 / +8.6 ps
     - +28.4 / +18.7 / +10.7 ps
     - +28.8 / +17.7 / +10.6 ps
   * - shift setup at SS
     - +4,021 ps
     - +4,073 ps
     - +4,075 ps
   * - core skew SS / TT / FF (own check, registers and SRAMs)
     - 44.0 / 28.9 / 24.8 ps
     - 59.1 / 43.3 / 36.3 ps
     - 43.9 / 30.2 / 23.5 ps
   * - core insertion, largest at SS
     - 247 ps
     - 266 ps
     - 255 ps
   * - SRAM clock pins before the registers' mean at SS
     - 9 to 26 ps
     - 7 to 33 ps
     - 10 to 30 ps
   * - lane bits, worst setup / hold
     - +357.3 / +405.3 ps
     - +353.7 / +396.3 ps
     - +352.0 / +396.4 ps
   * - lane capture insertion, spread
     - 17.4 to 38.8 ps, at most 1.2 ps
     - 17.6 to 43.4 ps, at most 1.2 ps
     - 16.9 to 43.4 ps, at most 1.2 ps
   * - static IR drop (estimate)
     - 0.91% (6.34 mV)
     - 0.37% (2.62 mV)
     - 0.37% (2.62 mV)
   * - wire length
     - 479,581 um
     - 500,079 um
     - 490,465 um

In release 2.0 the core skew is back at release 1.1's figure, and the SRAMs' 50 ps hold is still met by the early
clock: hold cells at SRAM data and mask inputs fell from 602 in release 1.1 to 182 (412 in the candidate). With the
south-edge pins back at their table positions, the placement changed throughout: setup at SS fell by 14.8 ps against
the candidate, to +32.2 ps, within the record check's 2% of the period, and its worst path now runs between two
registers of the frequency estimator (the candidate's between two of the decoder's selector). The core tree has 15
more buffers and inverters (1,488) than the candidate's, and the clock power is 0.10 mW higher.

What failed or went unchecked
=============================

- The candidate's record run ran neither drc nor lvs; both ran in the release runs (below).
- The decoder gate's enable is covered by the lockstep probe against the ungated decoder (1.15 million cycles,
  every port and SRAM pin equal, and failing without the ``FINISH`` or reset term), the unit bench and the locked
  bench. No sign-off mutant landed on it, and no proof covers it.
- The decoder proofs of tests/mutants read the gates as a pass-through, because the solver takes no derived clock.
- The estimator unit bench drove its CCE buffer reads at the rising edge, which the simulator lets the gated SRAM
  clock miss; it now drives them at the falling edge. The scan shift harness needed a clock pulse before the first
  bit for gates behind the unit gate. Neither is a design change.
- The control unit bench armed outside its CORESET, which the interface refuses since release 1.1. It had run only
  on release 1.0's RTL, and it now arms inside the CORESET.

Release runs
============

The candidate
-------------

On a clean checkout of commit f566874 with an empty build folder, ``make signoff SIGNOFF_ARGS=--release`` took 79
minutes and gave the same final DEF (sha256 2ca698594ff7) as the record run::

   PASS  drc          3 of 3 items passed, 3172 s
   PASS  gatesim      24 of 24 items passed, 3615 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The deck found no violation, with 44,947 markers in the 15 rules that stock blocks break too, and LVS was clean.
The utilization, clock skew and lane report checks, the scan shift (eight chains from eight start states) and the
four-state reset check (16 starts) passed in the same run. ``make handoff`` then built every view in 3 minutes and
read each one back (``GDS READ BACK PASS``, ``MODEL COMPARE PASS: 606 figures, 0 hiding more than 1 ps``, ``PIN
ORDER PASS``).

The pin table that ``make handoff`` wrote, however, differed from doc/pins.rst in 90 of the 113 south-edge pins:
all APB pins but the lowest two address bits, ``scan_mode`` and the eight ``scan_out`` pins, moved by up to 58.6 um
within their spans. The floorplan placed these pins with the router's pin placer inside a span for each group, and
the placer follows the netlist's connections, which release 2.0 changed. The pin order check passed because it
judges only the spans. The modem's floorplan follows doc/pins.rst, so f566874 is not released.

Pins in place
-------------

The floorplan now places every south-edge pin at its position in doc/pins.rst (d92abc7). The layout of that commit
(final DEF sha256 a0397927330b) has all 123 pins at their table positions, and the clock stage gave::

   clock: u_re_buffer.g_macro\[1\].u_ram.u_macro through u_re_buffer.g_macro\[1\].u_ram.u_clock_gate.u_gate
          from clkbuf_2_0_0_core_clk, 258.4 ps against 278.5 for the registers, enable 92.0 um away
   clock: enable of u_re_buffer.g_macro\[1\].u_ram.u_clock_gate.u_gate, setup slack 139.3 ps

A sign-off run of the layout's checks, without power, gate-level runs, routing, drc and lvs, passed all 13 that it
ran (lock, size, structure, placement, equiv, parasitics, electrical, slack, corners, clocks, constrained,
exceptions, sdc). Setup slack was +32.2 ps at SS, +280.5 at TT and +334.9 at FF, and hold +28.8, +17.7 and +10.6 ps,
in both modes; shift setup was +4,075 ps. The figures lie within the record check's 2% of the period from
runs/signoff.csv.

The own checks passed on it: SLVT and utilization, core skew 43.9 ps at SS with the SRAMs 10 to 30 ps before the
registers' mean, insertion at most 255 ps, and the lane report. Hold repair left 264 cells.

Release 2.0
-----------

On that layout ``make pins`` stopped before comparing anything (``fail input: the floorplan's PINS section did not
run``). The pin check runs the floorplan's PINS section against stand-ins for the router's commands, which had no
database to count the ports in, and it asked for a call of the pin placer that the floorplan no longer makes. The
check is mended in b4939e4. Its three bad layouts in ``make handoff-test`` had to follow the fixed pins (FIXED in the
DEF, and a pin off its point in place of one outside its span), and each still fails. Commit 526ec44 writes
doc/pins.rst from the layout of d92abc7: only the heading's DEF hash changed, and the floorplan stage now hashes the
table's rows alone, so a new heading reruns no layout.

On a clean checkout of commit 526ec44 with an empty build folder, ``make signoff SIGNOFF_ARGS=--release`` took 82
minutes and gave the final DEF of d92abc7's layout (sha256 a0397927330b)::

   PASS  drc          3 of 3 items passed, 3197 s
   PASS  gatesim      24 of 24 items passed, 3824 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The deck found no violation, with 47,144 markers in the 15 rules that stock blocks break too, LVS was clean and the
router left no violation. The gate-level bench passed 24 of 24 runs, coverage was 95.9% of lines and 93.0% of
branches, and the mutants 27 of 30 and 16 of 20, with the same seven survivors as releases 1.0 and 1.1. The
utilization check (SLVT 5.5% of the cells), the clock skew check, the lane report, the scan shift of the final
netlist (eight chains, from eight start states each) and the four-state reset check (16 starts) passed in the same
run. The record check compared the run with the candidate's runs/signoff.csv. A run of the eight checks that give
the recorded figures (bench, size, placement, exceptions, constrained, slack, power, routing) with ``--record`` then
wrote release 2.0's figures to runs/signoff.csv in 34 minutes, each equal to the release run's.

``make handoff`` then built every view in 3 minutes 32 seconds and read each one back (``GDS READ BACK PASS``,
``MODEL COMPARE PASS: 606 figures, 0 hiding more than 1 ps``, ``PIN ORDER PASS``, 123 of 123 signal pins at their
points). The pin table that it wrote equals doc/pins.rst of 526ec44 byte for byte. ``make handoff-test`` passed,
each reader failing on its damaged view (ten cases).

CI
==

A dry run of .ci/run on a fresh clone of c56ee86 with an empty HOME failed on the control unit bench, which armed
outside its CORESET (b821fa0 mends the bench). On a fresh clone of 0d5d761 it gave CI PASS in 10 minutes 29
seconds, and on one of 5e2463c, with the pins in place, CI PASS in 10 minutes 48 seconds. CI ran on the landing
of 9574fba in 627 seconds. On a fresh clone of 123b2fa, the release's records, a dry run gave CI PASS in 14 minutes
36 seconds, while the record run above shared the machine.

