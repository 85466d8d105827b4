===========
Release 3.1
===========

Release 3.1 is laid out again from the RTL, in the outline, pins and lane floorplan of release 2.0. It changes how
the APB side learns that an occasion has ended: the core's status word carries L1's take of the result, so a core
reset after L1 has taken the result and the result has reached ``RESULT`` no longer sets ``ERRORS`` [7] (interface,
Core reset; plan, Release 3.1). Release 3.0's figures below come from its release run of 40a8d98
(runs/release-3.0.rst). Release 3.1's come from its release run of commit b13ec22 (Release run below), which
rebuilt the layout (final DEF sha256 c86e976aa8e7) with the same DEF as the record run before it. The own checks,
the hold report, the spares report and the hand-off views were run on that layout.

The fault
=========

In release 3.0 the APB side closed an accepted arm only when ``running`` fell with the result loaded. ``running``
falls after the result's acknowledge has crossed to the core, the core has dropped its request and left its delivery
state, and the fall has crossed back, about four APB cycles after the result reaches ``RESULT``. A core reset that
the APB side saw in that window found the arm open, set ``ERRORS`` [7] and kept the result, which software reads as
"L1 did not take it", though L1 had.

The change
==========

- ``occasion_control`` records L1's transfer (``l1_valid`` and ``l1_ready`` in the delivery state) and shows it as
  ``result_taken``, a fifth bit of the status word. The bit rises on the transfer's edge or on the first later edge
  on which no other bit falls, ``running`` falls only once it is high, and in a core reset it holds until the core
  has seen the APB side's acknowledge. A take that the bit does not show yet at the reset's first edge is shown on
  that edge, and the clear request rises one edge later, so the APB side never sees the reset without the take.
- ``apb_regs`` ends the occasion when the result is in ``RESULT`` and ``result_taken`` is seen, and aborts an open
  arm on a core reset only before then. ``ID`` reads 0x5755_5331.
- The status word's crossing entry in signoff/wus.toml names the fifth bit. The constraints are unchanged, since
  the bound on the word's first stages covers every bit.

The change adds four flops. The new input path from ``l1_ready`` through the word's next-state logic to
``result_taken`` is the worst setup path at TT and FF (+237.2 and +302.3 ps) and not at SS.

Release 3.0 against release 3.1
===============================

.. list-table:: Release 3.0 against release 3.1 (ps unless given)
   :header-rows: 1

   * - figure
     - 3.0 (40a8d98)
     - 3.1
   * - setup, functional, SS / TT / FF
     - +62.9 / +303.2 / +359.0
     - +31.3 / +237.2 / +302.3
   * - hold, both modes, SS / TT / FF
     - +25.3 / +15.6 / +8.9
     - +20.3 / +11.8 / +4.9
   * - setup, shift, SS / TT / FF
     - +3,974 / +4,267 / +4,429
     - +3,867 / +4,203 / +4,373
   * - lane bits, setup / hold, worst over the corners; spread
     - +352.4 / +398.4; 1.3
     - +355.0 / +388.6; 1.0
   * - core skew SS / TT / FF, insertion max at SS
     - 38.2 / 29.1 / 24.4, 246.7
     - 51.0 / 36.3 / 29.8, 267.6
   * - SRAM clock pins against the registers' mean at SS
     - 22.3 before at most
     - 28.0 before at most
   * - power on the workload, in the macros (mW, estimate); energy a workload
     - 17.96, 13.68; 2,854 nJ
     - 18.00, 13.68; 2,861 nJ
   * - synthesized cells, placed standard cells, hold cells
     - 57,084, 63,171, 346
     - 56,870, 63,461, 399
   * - spare cells
     - 514 in 30 clusters, 34 of them flops
     - 514 in 30 clusters, 34 of them flops
   * - utilization (own check), SLVT share
     - 57.3%, 11.0%
     - 57.5%, 7.3%
   * - wire length (um)
     - 501,215
     - 495,617
   * - IR drop, DRC, LVS
     - 0.37% (2.62 mV), 0 (46,550 stock markers), clean
     - 0.41% (2.87 mV), 0 (44,142 stock markers), clean

The RTL change is four flops and their logic, but synthesis and placement came out differently, as they do for any
change, so the figures move by the flow's own spread rather than by the change. Setup at SS lost 31.6 ps, and its
worst path is in rate recovery, which the change does not touch. Hold at FF lost 4.0 ps, and its worst path is the
first stage of a lane reset synchronizer in the shift mode, with 53 more hold cells. Both stay inside their limits,
and we take the layout as it came.

Tests
=====

.. list-table:: The fault on release 3.0's RTL and on 3.1's
   :header-rows: 1

   * - run
     - release 3.0 (40a8d98)
     - release 3.1
   * - bench run reset_after_take: a core reset of the minimum length 0 to 24 core cycles after the L1
       handshake in each quarter of the APB period, with ``l1_ready`` high, and 0 to 12 with it held low
     - fails: the result kept with ``ERRORS`` 0x80 for resets 0 to 19 core cycles after the handshake
     - passes (8,681 checks; 186 trials keep the result, 4 end in the abort, at 0 and 1 core cycles)
   * - bench run reset_sweep_result, whose check of a kept result now allows ``ERRORS`` 0 only
     - fails 16 checks, for resets 0 to 16 core cycles after the result
     - passes (1,317 checks)
   * - control unit bench, directed run (core resets after a take that APB has loaded)
     - fails: ``ERRORS`` [7] set in 20 of the 29 trials that expect it clear
     - 33 of 33 runs pass, 65 of 65 with 16 seeds

reset_after_take takes about two seconds in the four-state simulator, where ``make test`` runs it, and about 13 in
the two-state one. It is not one of sign-off's runs, because sign-off repeats every run at gate level on two
netlists from four starts, and this one simulates 2.5 times as long as reset_sweep_arm, whose 28 minutes on the
final netlist are the longest now.

The control unit bench checks the fifth bit on every core edge against the plan's rules. The mutant probe of the
crossing logic holds 123 mutants: 43 new, 4 moved to rewritten lines, 3 removed with their lines. Every new and
moved mutant was run, and 11 survive (tests/mutants/README.rst). Ten are argued equivalent, most of them terms of
the bit's guards that the order of the protocol already makes redundant, and ``running_fall_arm_gate_stuck1`` is
shown harmless by an argument, as before. The 76 unchanged mutants were not run again on
this RTL.

The bounds that the interface now gives (symbol 0 from 42 ns after the arm, the result in ``RESULT`` within 4 APB
cycles of the L1 handshake, ``busy`` down within 8, an APB reset's handshake within 7 of its release) were derived
by counting flops and synchronizer stages at worst phase, with two to three destination cycles for each
synchronizer, and each was confirmed by a sweep over clock phases in simulation, in which no run exceeded it.

Release run
===========

On a clean checkout of commit b13ec22 with an empty build folder, ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_THREADS=12`` took 59 minutes (a CI dry run shared the machine for 12 of them) and rebuilt the layout with the
same final DEF as the record run (sha256 c86e976aa8e7)::

   PASS  drc          3 of 3 items passed, 2438 s
   PASS  ir           2 of 2 items passed, 2810 s
   PASS  gatesim      24 of 24 items passed, 2914 s
   PASS  mutants      2 of 2 items passed, 2939 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS wus: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure in the table above is this run's (setup +31.3 ps at SS, hold +4.9 ps at FF, 18.00 mW and 2,861 nJ a
workload, 0.41% IR drop on VSS, no DRC violation with 44,142 stock markers in 14 rules, LVS clean). The bench gave a
worst wake latency of 16,057 core cycles and 1,912 cycles a candidate, coverage was 96.1% of lines and 93.3% of
branches, and the mutants 26 of 30 and 16 of 20, with the same eight survivors as release 3.0. In the same run the
utilization check (57.5%, SLVT 7.3%), the clock skew check, the lane report, the scan shift (eight chains, 5,266
cycles) and the four-state reset check (16 starts) passed.

``make handoff`` then built every view in 1 minute 36 seconds and read each back (``GDS READ BACK PASS``, ``MODEL
COMPARE PASS: 606 figures, 0 hiding more than 1 ps``, ``PIN ORDER PASS``, 123 of 123 signal pins at their fixed
points). ``make hold-report`` gave 399 hold cells of 63,461 placed cells, and ``make handoff-tables`` and ``make
lane-table`` wrote doc/clocks.rst, doc/scan_chains.rst and doc/lane_report.rst equal to the committed ones, and the
pin table differs only in its heading's hash.

A CI dry run of .ci/run on a fresh clone of 9f4f9e1 with an empty HOME gave CI PASS in 11 minutes 36 seconds
beside the release run, and one of 1183640, with these records, CI PASS in 7 minutes 45 seconds on an idle machine.

Open
====

- F1 (design review): a core reset whose ``core_rst_n`` falls up to 7 core cycles after the L1 handshake can be
  seen before the result reaches ``RESULT``, which then shows an abort with ``ERRORS`` [7] for a result that L1
  has taken. reset_after_take drives it (aborts at 0 and 1 core cycles).
- A core reset held for a single core edge that meets a take not yet shown leaves the clear request low, so the
  APB side never sees that reset. The interface requires 16 cycles.
- The random resets of the control unit bench check only that an abort has ``ERRORS`` [7]; that a kept result
  has ``ERRORS`` [7] clear after L1's take is checked by the directed runs alone.
- The 76 unchanged mutants of the probe were not run on release 3.1.
