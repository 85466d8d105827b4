=================
Integration notes
=================

The block ``wus_top`` is hardened flat and placed between the digital front end (north) and the L1 controller
(south) of the modem floorplan. These notes give what the chip integrator needs beyond the ports and registers of
the interface document.

Placement in the modem
======================

- The block is a 5:1 strip, about 395 x 81 um with its die margin (from the placed design; the final outline is
  fixed at RTL freeze).
- The lane pins lie at the west end of the north edge, within the west third, in the order ``lane0_data[0]``,
  ``lane0_data[1]``, ``lane0_clk``, ``lane0_frame``, ``lane0_rst_n``, then lane 1. They should face the front end's
  output ports with the shortest possible wires, because the lane capture has no margin beyond the interface's
  450 ps window.
- The L1 pins lie on the south edge's east half, the APB and scan pins on its west half, and ``core_clk`` and
  ``core_rst_n`` at the centre of the south edge.
- Signal pins are on M4 and M5. The block routes signals on M1 to M7 and its supplies reach M8 and M9, so the
  modem may route over it on M8 and above only where its own grid allows.

Clocks and resets
=================

- The four clocks are asynchronous to each other. ``core_clk`` may stop during sleep. The lane clocks may stop
  between occasions. Nothing in the block needs the core clock to keep the stored estimates, which are APB
  registers.
- Each reset is asynchronous at the pin and synchronized inside. It must be held for at least 16 cycles of its
  own clock with that clock running. A core reset needs the core clock running to act.
- In scan shift all four clocks run at 100 MHz with ``scan_mode`` and ``scan_en`` high. ``scan_mode`` also holds the
  reset synchronizers' outputs inactive.

Software sequence
=================

1. Write the stored timing and frequency estimates, the CORESET, DMRS, scrambling, DCI and candidate registers and,
   when they change, the five FIR coefficients (five writes to ``FIR_COEF``, ``fir_coef[0]`` first). This can be
   done at any time while no occasion is active, also while the core clock is stopped.
2. Start the core clock and the front end, then write ``CTRL.arm``.
3. The front end sends the three CORESET symbols on both lanes, each symbol's first RE marked by the frame bit.
4. Take the result on the L1 port. ``RESULT``, ``FREQUENCY_OUT`` and ``CANDIDATE_CYCLES`` hold a copy once
   ``STATUS.busy`` reads 0. Write ``FREQUENCY_OUT``'s value into ``FREQUENCY`` for the next occasion if wanted.
5. Stop the core clock for sleep.

Constraints
===========

- constraints/func.sdc is the functional mode and constraints/shift.sdc the scan shift mode, both in ps and fF.
  They source sign-off's SDC procedures for the mean clock arrival (``at_mean_arrival``), which sets the L1 and APB
  budgets against the block's own clock arrival after the tree.
- The lane inputs are budgeted at the pins: ``-max 906 -min 450`` against the lane clock on both edges. A front end
  that cannot keep each bit valid 450 ps either side of each edge at these pins breaks the capture.
- Crossings and raw resets inside the block carry ``set_max_delay -ignore_clock_latency`` with
  ``set_false_path -hold``; no clock groups are used, so a chip-level analysis that merges these files keeps every
  inter-clock path bounded.

Hand-off views
==============

The flow stops after global placement today. GDS, LEF, Liberty, the routed netlist, SPEF and the per-mode SDCs
follow with the clock, routing and finishing stages; until then only the synthesized and placed netlists and the
placed DEF exist, in build/.

Power
=====

The static IR drop limit is 3% on each rail of the block. In a hierarchy this limit is shared with the modem's own
grid, since the drops add, so the modem must feed the M8 and M9 straps at a pitch that keeps its own share small.
The SRAMs are counted at 1.5 mW each.
