===========
Release 1.1
===========

Release 1.1 adds the arm check of the interface document (APB) to the routed release 1.0 layout as a functional
ECO. The RTL and bench change are patches in eco/, which make applies to a copy of the sources in build/eco11/src,
so rtl/ and tb/ and the release 1.0 flow are unchanged and ``make layout`` still gives the final DEF of 1.0 (sha256
0e99e3c37dbd). This record gives what the ECO stage did, what sign-off found of it, and the timing before and
after. Every figure comes from the whole sign-off run ``make signoff-release11 SIGNOFF_ARGS=--record`` on the
working tree of commit 23cac28, unless a line says otherwise. The release run of d94a969 (below) gave the same
figures on the same layouts.

The change
==========

The new module ``apb_arm_check`` gives one verdict from 74 held configuration bits, and ``apb_regs`` refuses an
arm with it as it refuses an arm while busy. In the netlist that changes the next state of one flop,
``u_apb_regs.apb_pslverr``. The ECO therefore synthesizes ``apb_arm_check`` together with the term that forces the
error during the response to an arm write (eco/arm_refusal.sv), and puts the result between the flop's old D net
and its D pin. Its inputs are the 74 configuration flops, the APB reset synchronizer, the inverter after
``scan_mode``, the port buffers of the APB request and the ready flop, each taken by its register or port name.

The stage
=========

flow/functional_eco.tcl reads the release 1.0 final database and changes it in place. Its log for this layout::

   [WARNING DPL-9537] On the routed layout 15 cell(s) moved over 12 rows, eco_arm291 by 4.9 um, since no place
   was free nearer. Check the timing after the route.
   eco: 153 cells added, 1092 fill cells cleared within 1 um of them
   eco: 253 nets routed again
   worst slack max 40.65
   worst slack min 8.68
   eco: repair on extracted wires added 0 cells

The 153 cells went into fill gaps between x = 89.4 and 114.3 um and y = 1.1 and 16.5 um, beside the APB
registers at the south edge. Fill was cleared within 1 um of each cell's starting point, and the gaps left over
took 550 fill cells again. The router needed five passes over the 253 nets and ended with no violation. On the
extracted wires the new path into the flop had 1,507 ps of setup slack and 26.3 ps of hold slack, and repair found
nothing to mend. The stage takes about 20 seconds.

.. list-table:: ECO size against the plan (Release 1.1 ECO)
   :header-rows: 1

   * - figure
     - expected
     - sign-off's frozen check
   * - cells added
     - 153, up to 170
     - 153
   * - cells removed, moved, resized
     - 0
     - 0, 0, 0
   * - nets routed again
     - 245, up to 400
     - 285

Sign-off counts 285 rerouted nets where the stage counted 253 at its new cells and our estimate was 245. The 32
more are neighbouring nets whose wires the router moved to make room. We have not broken down the 8 between the
estimate and the stage's count. Fill cells are not counted as cells.

Sign-off
========

The run gave SIGNOFF PASS for ``wus-eco``: 29 checks passed, and antenna, rebuilt, levels, faults and record were
not applicable (record because the run wrote it). The frozen check kept ports, pins, pin order, outline, clock tree
and placement, 6 of 6. Equivalence with the synthesis of the patched RTL (56,916 cells) was proved at every
register. The RTL check passed with a note that 714 of 31,404 compare points, among them
``u_apb_regs.apb_pslverr``, rest on its random runs of 20,000 cycles rather than a proof; equivalence covers that
flop. The own checks, the scan shift and the four-state reset check passed on the ECO layout and the patched
sources.

.. list-table:: Release 1.0 against release 1.1 (ps unless given)
   :header-rows: 1

   * - figure
     - 1.0 (ef965c0)
     - 1.1 (23cac28)
   * - setup, functional, SS / TT / FF
     - +48.7 / +280.5 / +345.6
     - +48.7 / +280.5 / +345.4
   * - hold, both modes, SS / TT / FF
     - +27.0 / +16.7 / +8.4
     - +27.0 / +16.8 / +8.6
   * - setup, shift, SS
     - +4,051
     - +4,021
   * - lane bits, setup / hold, worst
     - +357.3 / +405.3
     - +357.3 / +405.3
   * - core skew SS / TT / FF, insertion max
     - 44.0 / 28.9 / 24.8, 247
     - 44.0 / 28.9 / 24.8, 247
   * - placed standard cells, utilization, SLVT
     - 62,440, 56.9%, 9.9%
     - 62,593, 56.9%, 9.8%
   * - wire length (um)
     - 478,634
     - 479,581
   * - power on the workload (mW, estimate)
     - 38.88
     - 38.88
   * - IR drop, DRC, LVS
     - 0.91%, 0, clean
     - 0.91%, 0, clean

The shift-mode setup figure is the path from ``apb_pwdata[2]`` through the write range check into the response
flop, which now passes one more gate, the ECO's last OR. Its slack of 4,021 ps is against a 10 ns period. The
kit's stock DRC markers, which sign-off does not judge, went from 45,925 to 46,067 with the new cells' wires.

Bench, coverage and mutants
===========================

The bench patch adds three tests to existing runs: ``arm_check`` with the registers run, ``arm_smallest`` with the
interleaved payloads and ``arm_edges`` with the FIFO gap and lane clock run. ``arm_check`` makes 27 arms that are refused,
covering every rule, checks after each that ``apb_pslverr`` came and that no register, status, result or L1 output
changed, and repeats the refusals during an APB and a core reset handshake. The two others take cases whose
candidates end on the CORESET's last CCE or lie in the smallest CORESET of their AL, refuse them with the CORESET
one CCE narrower, and decode them after the mending write in the next access. On the release 1.0 RTL the three
runs fail (75, 14 and 14 failures) and the other nine pass.

In the sign-off run coverage was 95.9% of lines and 93.0% of branches, and 27 of 30 and 16 of 20 mutants were
caught, with the same seven survivors as release 1.0. The draw held one mutant in the new module, which was caught.
tests/mutants/arm_check.sh makes every one-bit mutant of ``apb_arm_check`` and of the changed line of ``apb_regs``
and runs the registers run on each: 45 of 45 are caught. Run with the arm tests left out, the probe fails on its
three test mutants, as it should. The lane flush that a refused arm must not start cannot be seen at the ports,
since an idle core drops lane data and the next accepted arm flushes again, so the tests check only that no
occasion starts.

Release run
===========

Release 1.1 is commit d94a969. On a clean checkout of it, with an empty build folder, ``make signoff
SIGNOFF_ARGS=--release`` rebuilt release 1.0 and the ECO and ran both configurations side by side on 7 threads
each, in 2 hours 18 minutes:

::

   SIGNOFF PASS wus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wus-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record check passed 18 of 18 in both, against runs/signoff.csv. The final DEFs have sha256 0e99e3c37dbd
(release 1.0, as released) and 82b8d0e565ee (release 1.1), the same as in the record run. On both layouts the
utilization, clock skew and lane report checks, the scan shift (8 chains, 5,263 cycles) and the four-state reset
check (16 starts each) passed. The machine's memory peaked at 45.8 GB of 47 while both runs timed their corners at
once, so two runs side by side need no more than 7 threads each on this machine.

``make handoff-eco`` then built every view of the ECO layout in 3 minutes 24 seconds and read each one back: GDS
READ BACK PASS, the LEF, the netlists with and without physical cells, SPEF at SS, TT and FF, the Liberty models at
SS, TT and FF and the constraints of both modes at each corner each passed, MODEL COMPARE PASS (606 figures, none
hiding more than 1 ps), PIN ORDER PASS, and its pin table equals doc/pins.rst but for the layout's hash. The lane
table made from the ECO layout's lane report (``make lane-table`` on it) also differs from doc/lane_report.rst only
in that hash. The commits after d94a969 change documents and records, and add the lane table to ``make
handoff-eco``; none changes a file that the sign-off runs or the views read.

Weaknesses found on the way
===========================

- The lane unit bench's new start, once each reset has been held for its minimum length, still catches a lane flag
  that a reset fails to clear. A probe mutant that clears the overflow flag only on the flush acknowledge passed
  seeds 1 to 4 and 11, and we have not found why.
- ``ID`` reads the same in both releases, and a refused arm carries no cause (design review rows A7 and A8).

CI
==

``make -k test`` now runs sign-off's bench, coverage and mutant checks on the patched sources too (``make
bench-eco``), in a fourth stream. A dry run of .ci/run on a fresh clone of b79b8cd with an empty HOME and an empty
build folder gave CI PASS in 13 minutes 46 seconds.
