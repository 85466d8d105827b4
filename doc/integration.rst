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

``make handoff`` builds every view of the block from the final layout into build/handoff/, from the committed files
alone, and reads each one back with the tool that uses it. A view that cannot be read back fails the target.
``make handoff-test`` gives each reader a damaged copy of its view and passes only if every reader fails on it.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
     - read back by
   * - layout
     - ``wus_top.gds``
     - the GDS stage, copied unchanged
     - KLayout: one top cell ``wus_top`` of the abstract's size, and no empty cell but the three SRAM masters
   * - abstract
     - ``wus_top.lef``
     - the router's abstract writer
     - the router with the technology LEF: class BLOCK, a pin with a shape for every netlist port, both supplies,
       obstructions
   * - timing models
     - ``wus_top_SS.lib``, ``_TT``, ``_FF``
     - one timing session a corner, with that corner's libraries and SPEF only
     - a timing session: the model and the abstract linked in a wrapper with the block's ports, three ports timed
       through it
   * - netlist for timing and simulation
     - ``wus_top.v``
     - the final database, without fill and tap cells
     - a timing session at each corner with that corner's SPEF, every driver with a load annotated
   * - netlist for LVS
     - ``wus_top_physical.v``
     - the final database, every cell
     - the router with the cells' LEF
   * - parasitics
     - ``wus_top_SS.spef``, ``_TT``, ``_FF``
     - one extraction with the platform's rules
     - with ``wus_top.v``, above
   * - constraints
     - ``wus_top_func.sdc``, ``wus_top_shift.sdc``
     - a session that reads the committed files after the tree
     - a timing session on ``wus_top.v`` at each corner
   * - pin order
     - doc/pins.rst
     - checks/pin_order, from the final DEF
     - the same script, against the floorplan script's pin placement

We note the following about the views:

- The GDS holds the SRAM macros as empty cells, since the platform has no layout for them. The modem's GDS merge must
  supply them, or treat them as black boxes as sign-off does.
- The abstract closes M1 to M7 over the whole outline. On M8 and M9 it blocks only the supply straps, which are also
  the ``VDD`` and ``VSS`` pins, so the modem can route over the block between them. The 123 signal pins are on M5.
- The timing models come from the functional constraints with the ``set_driving_cell`` line filtered out at build
  time, because the writer would otherwise count the driving cell into every arc. With several corners in one
  session the fast model would take the slow clock-to-output and hide hold misses at the top, so each corner has a
  session of its own.
- The models must be timed with propagated clocks. With ideal clocks the model's clock tree arcs move every edge back
  by the block's own insertion delay.
- The models' delay arcs carry no derate, while their setup and hold arcs already hold the block's 5% OCV. The modem
  must derate the block's cell like its own cells.
- The writer leaves out exceptions given with ``-to`` or ``-through``, which are those of the synchronizer first
  stages and the bounds between clocks. No functional input reaches a register of another clock, and the only first
  stages that a port reaches are the reset synchronizers', whose exceptions from the reset ports are kept.
- ASAP7 has one set of extraction rules, so the three SPEF files are the same extraction under three names.
- A driver whose net has no load has no parasitics (196 of them, unused adder and SRAM outputs). The read-back fails
  on any other driver without parasitics.
- The constraints are written out from a session that read the committed files after the tree. The committed files
  source sign-off's SDC procedures and set the L1 and APB budgets against the registers' mean clock arrival, which is
  known only once the tree is built. The written files name the register that each budget refers to and list the
  synchronizer first stages, so they need neither those procedures nor this flow. The writer names the slow library
  for the ports' driving cell, and that name is removed so that the files serve every corner.

The models were compared with the block's own timing at each corner (``make handoff`` on the final layout whose DEF
has sha256 89659fe18abf). Both sessions time the same ports with no port delay, no uncertainty and a 4 fF load, and
the model session applies the block's derates to the model's cell. Setup and hold are the times that the port needs
before and after its clock edge at the clock port, and clock-to-output runs from the clock port.

.. list-table:: Block against model (ps)
   :header-rows: 1

   * - port
     - figure
     - SS block
     - SS model
     - TT block
     - TT model
     - FF block
     - FF model
   * - ``l1_valid``
     - clock-to-output, late
     - 520.0
     - 520.7
     - 360.2
     - 360.8
     - 269.9
     - 270.2
   * - ``l1_valid``
     - clock-to-output, early
     - 446.9
     - 446.9
     - 310.4
     - 310.4
     - 233.5
     - 233.5
   * - ``apb_pwdata[0]``
     - setup
     - 531.3
     - 522.2
     - 342.4
     - 337.6
     - 242.7
     - 239.8
   * - ``apb_pwdata[0]``
     - hold
     - -42.4
     - -42.4
     - -19.8
     - -19.8
     - -7.8
     - -7.8
   * - ``lane0_data[0]``
     - setup, rising edge
     - 44.3
     - 44.3
     - 29.2
     - 29.2
     - 20.6
     - 20.6
   * - ``lane0_data[0]``
     - hold, falling edge
     - 19.5
     - 19.5
     - 13.8
     - 13.8
     - 9.9
     - 9.9

The lane figures agree to 0.1 ps on both edges, and so do the hold figures and the early clock-to-output. The late
clock-to-output of the model is up to 0.7 ps longer than the block's. The model asks 9.1 ps less setup than the block
for ``apb_pwdata[0]`` at SS (4.8 ps at TT, 2.9 ps at FF), so it is optimistic for that port. We have not found the
cause, so a top that times an APB input near its limit through the model should keep that margin. The comparison
fails the target when a model hides more than 1 ps on the hold side (hold, or early clock-to-output).

Power
=====

The block's power on the testbench's workload is 39.1 mW at the typical corner, 32.4 mW of it in the eight SRAMs,
each of which is counted at its Liberty power plus the 1.5 mW that the specification adds. This is an estimate,
because the SRAM views are typical-only abstracts. At 0.7 V that is about 56 mA on each rail.

The static IR drop was computed by sign-off on the final layout at that power, with the block fed at its own supply
pins, which are the M9 straps of ``VDD`` and ``VSS``, each pin an ideal source. The worst drop was 6.3 mV (0.91%),
against the specification's 3% on each rail. The drops of the block and of the modem's grid add, so the modem's grid
must deliver the current above to every M9 strap of the block with no more than the remaining 2.09% (14.6 mV) of
drop to any of them, and must connect every strap, since the block's figure assumes all of them fed.
