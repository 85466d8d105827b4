=======
Closure
=======

The run on the mended flow at fec1355 ended in SIGNOFF FAIL with one failing check, gatesim, on a time-out. A
reading of that layout, its constraints and its records also found weaknesses: about 8,650 hold buffers, SRAM
clocks up to 53 ps late, a false lane overflow at a core reset, no defined recovery from a stopped lane clock, a
pending row that was no miss, and a CI of 46 minutes. This record takes them class by class, with the cause and
the fix, and ends with the closing run, ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ef965c0.

RTL and bench
=============

A core reset alone leaves the lanes writing. The core's FIFO read pointer was reloaded from the synchronized write
pointer in every cycle of the reset, so in its first cycle it jumped by as many entries as the FIFO held. A Gray
pointer that jumps changes several bits at once, and the lane's synchronizer could sample a mix of old and new bits
that made the FIFO look full, so a push raised a false overflow. The pointer now steps one Gray count a cycle
through a core reset and discards the entries (5f74487); the flush handshake still reloads it, because the lane is
held then. The lane unit bench now sweeps fill levels 9 to 16 against the lane edge at which the reset starts, with
its synchronizer model that resolves a changing bit either way. On the old FIFO it fails on all three skewed seeds::

   ERROR 888721116 [core reset with 11 entries, lane edge 4] overflow after the core reset
   ERROR 2259148956 [core reset with 15 entries, lane edge 4] overflow after the core reset

and on the new one it passes. The top-level bench's reset_core run also resets the core with lane 1 twelve REs
behind lane 0 and expects ERRORS clear. In zero-delay simulation the old defect does not show there, since every
bit of a jump is sampled at once.

A lane clock that never runs left an arm waiting for its flush with nothing said about it. The interface document
now says what software sees (``STATUS.busy`` stays 1, ``ERRORS`` stays 0, no result, a second arm refused) and how
it recovers (a core reset of the minimum length). The new lane_clock test does exactly that and then decodes a good
occasion, and also starts the stopped clock again without a reset and sees the pending occasion complete. No RTL
change was needed.

The mutant survivors are answered in runs/mutants.rst.

Gate-level bench
================

reset_sweep simulated 285 us, and at the final netlist's speed under a whole sign-off run that was past the
20-minute time-out. It is split into reset_sweep_arm and reset_sweep_result with the same resets, lengths, offsets
and checks (3,542 checks before, 2,328 and 1,215 after). al_interleaved (216 us) and reset_fifo (209 us) are split
too. To stay at twelve runs, short runs now share a simulation: registers with reset_apb and reset_core, the
interleaved payload cases with worst_case, and reset_fifo_gap with lane_clock. No run simulates more than 168 us.
The bench check on RTL takes 33 s of run time.

Hold buffers
============

Hold repair's cells in the routed layout of fec1355, by the class of the pins that they delay (``make
hold-report``), were 7,232 at SRAM data inputs, 106 at SRAM address and control inputs, 1,061 at scan inputs and 39
at functional inputs, 8,438 in all, with 70,782 placed cells (the report leaves out the 88 tie cells that
sign-off's count of 70,870 holds).

SRAM inputs. Each SRAM's clock pin sits at the macro's north corner, about 45 um above the logic band. The old
branch was one buffer beside a tree buffer near the logic, which drove up to 170 um of wire into the heavy pin.
Extraction put the east bank's clock 53 ps after the registers' mean at SS, and the flow's placement estimate put it
170 ps late (a 151 ps wire with a 379 ps slew, against 64 ps and 163 ps extracted), so the clock stage padded the
bank's inputs for a clock far later than the real one. Each SRAM now gets a launch buffer beside a tree buffer and a
pin buffer at the macro's corner, and the tree buffer is chosen from the measured arrival so that the pin is
clocked 20 ps before the registers' mean at SS. Extracted, the SRAMs now arrive 9 to 26 ps before the mean, inside
the 40 ps allowance, and the early clock meets most of their 50 ps hold.

Scan inputs. The chains were stitched by location before the tree, so many hops joined flops under different leaf
buffers. After the tree, the core and APB chains are now put in the tree's depth-first order, so that most hops stay
under one leaf buffer or clock gate.

Margins. On the routed layout of fec1355 the flow's placement estimate was compared with extraction at every
endpoint. At register data inputs the estimate read hold at most 2.9 ps better than extraction, at scan inputs at
most 9.9 ps, and at SRAM inputs it read worse. The functional margin is now 3 ps (was 10) and the shift stage's
10 ps (was 15), each with its reason in the flow. The platform's delay cells are let in for hold repair only.
On the closing layout the same comparison (``make hold-estimate``) reads more: up to 13.6 ps at scan inputs, 13.5 at
SRAM inputs and 5.4 at data inputs in the shift mode, because the SRAM branches and the reordered chains changed
which endpoints are near a miss. The margins alone would not hold there; the ECO stage below repairs the rest.

The first trial of these fixes met sign-off's timing in the functional mode but missed shift hold by 12.8 ps at SS
on ``core_rst_n`` to its synchronizer's first stage, whose leaf is 42 ps later than the registers' mean, and put 32
scan enable pins of the decoder over the slew limit (366 ps against 320). The shift stage had read that path with
10 ps to spare on placement estimates. Two fixes followed: a last stage on the routed layout extracts the wires and
repairs shift-mode hold and the scan enable tree's slew there, then routes the changed nets again (two cells on
the trial), and ``scan_en`` and ``scan_mode`` are freed from their case analysis around ``repair_design``, which
left their trees' slew alone while they were constant.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - fec1355
     - ef965c0
   * - hold cells: SRAM data and mask inputs
     - 7,232
     - 602
   * - hold cells: SRAM address and control inputs
     - 106
     - 16
   * - hold cells: scan inputs
     - 1,061
     - 10
   * - hold cells: functional inputs
     - 39
     - 61
   * - hold cells in all
     - 8,438
     - 689
   * - placed cells (sign-off count)
     - 70,870
     - 62,440
   * - utilization, routed
     - 59.2%
     - 56.9%
   * - power on the workload (estimate)
     - 39.1 mW
     - 38.9 mW
   * - setup at SS, func
     - +35.9 ps
     - +48.7 ps
   * - hold at SS, func / shift
     - +33.2 / +33.2 ps
     - +27.0 / +27.0 ps
   * - hold at FF, func / shift
     - +10.7 / +10.7 ps
     - +8.4 / +8.4 ps
   * - core skew over registers and SRAM pins, SS / TT / FF
     - 66.8 / 58.7 / 54.0 ps
     - 44.0 / 28.9 / 24.8 ps
   * - core insertion, most
     - 279 ps
     - 247 ps
   * - SRAM clocks against the registers' mean at SS
     - 14 ps before to 53 ps after
     - 9 to 26 ps before

Pending list
============

``ir_drop_share`` was no miss. The block is flat, and the specification's 3% a rail at 1.5 mW a macro is met with
the block fed at its own pins. The row is gone, and doc/integration.rst says how the drop was computed and what the
modem's grid must supply. The ``wus:gatesim`` row went with the split runs.

CI
==

CI ran every step one after another, the flow to GDS and the checks on the final layout included, in 45.8
minutes. It now runs three streams side by side (sign-off's bench, coverage and mutants; the flow through global
placement with its equivalence proof, early sign-off run and floorplan check; the model, the unit benches, the
four-state bench three runs at a time and the reset check), and the flow to GDS, the own checks and the scan shift
belong to ``make signoff``. A dry run of ``.ci/run`` on a fresh clone of 5f6d785 with an empty
``HOME``, beside a copy of the locked limits, passed in 9 minutes 23 seconds, most of it sign-off's mutant check
(560 s). The same dry run on 6045654, after the release, passed in 11 minutes 12 seconds (mutants 669 s).

Closing run
===========

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of ef965c0 took 105 minutes and ended::

   PASS  gatesim      24 of 24 items passed, 5581 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS wus: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

followed by ``CLOCK SKEW CHECK PASS``, ``LANE REPORT PASS``, ``UTILIZATION CHECK PASS``, ``scan shift: pass (8
chains, 5263 cycles, 168 s)`` and the four-state reset check passing from all 16 starts. The layout is the same as
the trial's (final DEF sha256 0e99e3c37dbd in both).

- Timing: setup +48.7 ps at SS, +280.5 at TT, +345.6 at FF; hold +27.0, +16.7 and +8.4 ps, the same in both modes;
  shift setup +4,051 ps. The worst hold is ``apb_pwdata[29]`` into the APB settings at FF, the worst setup in the
  frequency loop at SS.
- Gate level: all twelve runs pass from three random starts and from ones on the synthesized and the final
  netlist. The longest run on the final netlist took 15 minutes (al_plain, 168 us at 186 ns/s with ten runs side by
  side), inside the 40 minutes that patience = 2 allows.
- Layout: 62,440 standard cells and 3,915 taps, 56.9% of the core, SLVT 9.9%; 478,634 um of wire; no router
  violation, DRC clean but for the 45,925 markers of the 14 rules that stock blocks break too, LVS clean.
- Power 38.9 mW on the workload, 32.4 mW of it in the SRAMs, and an IR drop of 0.91% (6.34 mV) on VSS, both
  estimates on the SRAMs' typical views.
- Bench: worst wake latency 16,057 cycles, 1,912 a candidate; coverage 95.9% of lines and 93.0% of branches;
  mutants 27 of 30 and 16 of 20, the same seven survivors as before.
- Own checks: core skew 44.0 ps at SS, 28.9 at TT, 24.8 at FF, insertion at most 247 ps, SRAMs 9 to 26 ps early; every
  lane bit at least +357.3 ps of setup and +405.3 of hold, capture insertion 17.4 to 38.8 ps and spread at most
  1.2 ps.

Nothing failed, and nothing is pending.
