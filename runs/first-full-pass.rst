===============
First full pass
===============

The first layout taken through scan stitching, clock trees, routing, fill and GDS, and the first whole sign-off
run on it, in both modes. The layout came from the tree at commit 1f11eac with the SRAM clock buffers of bfd3f31
already in. Its sign-off run was stopped after 75 minutes, when every check but gatesim, power, ir, goals and record
had given its verdict, so that the run on the mended layout could start.

Layout
======

The whole flow from synthesis to GDS takes under ten minutes with four threads (detailed routing with eight takes
under a minute). Scan stitching formed eight chains by location: five core chains of 1,749 flops, the APB chain of
383 and one chain of 468 flops and a lockup latch a lane.

.. list-table:: Layout stages
   :header-rows: 1

   * - stage
     - core setup (ps)
     - hold (ps)
     - utilization
     - notes
   * - clock trees, placement estimates
     - +3.0
     - +10.0
     - 58.2%
     - 4,586 hold buffers, most at the SRAM data inputs
   * - global route
     - +22.2
     - +10.4
     - 58.6%
     - 0.6% of the die above 100% of routing capacity, worst 112% at (349, 59) um between the decoder banks;
       48 gcell edges over by one track, each with free tracks beside it
   * - detailed route
     -
     -
     -
     - no violation

The core tree from the tree builder has 1,411 buffers in up to nine levels, a latency of 249 to 266 ps and 17 ps of
skew before routing. The first try hung the SRAM clock pins on the tree's leaf nets. Three SRAMs then shared one leaf
net far from two of them, their clocks arrived up to 200 ps late, and hold repair stopped at -252 ps after 14,900
buffers. Each SRAM now has a buffer of its own at its clock pin, fed one level above the nearest register leaf
buffer.

.. figure:: layout.png

   The routed layout of the run on the mended flow (commit fec1355), supply straps left out. The SRAMs stand
   along the north edge, the logic along the south edge.

Sign-off verdicts
=================

.. list-table:: Checks that failed, by class
   :header-rows: 1

   * - class
     - checks
     - finding
     - fix
   * - pending rows that no longer fail
     - placement, macros, grid, routing, antenna, drc, lvs, equiv, parasitics, corners, electrical, clocks
     - every item passed; the rows written before the layout existed had to go
     - rows removed
   * - unread inputs
     - structure
     - ``apb_paddr[1:0]`` are not decoded
     - listed under ``[[allow]]``: registers are word-aligned
   * - crossing entries
     - crossings
     - the result register that APB reads is ``u_occasion_control.result``, not the fields the entry named (66
       unlisted crossings)
     - the qualified entry names the register
   * - scan stitching
     - crossings
     - each lane chain put its reset synchronizer's first stage in front of the lockup latch, so that stage fed
       a latch besides its second stage
     - the flop before a lockup latch and each chain's end skip first stages
   * - shift hold
     - slack
     - -10.5 ps at FF (-7.5 at SS) from ``lane1_rst_n`` and ``lane0_rst_n`` to their synchronizers' first stages,
       four endpoints; the flow had repaired hold with the functional constraints only, where these inputs have
       no hold check
     - the clock and global-route stages end with a hold repair under the shift constraints
   * - bench on the final netlist
     - gatesim
     - the bench expected ``scan_out`` low outside shift, which held only while the RTL tied it low
     - the check is gone; outside shift ``scan_out`` follows each chain's last flop

The gate-level runs are long: the bench simulates about 1.5 ms of core time, which the final netlist runs at about
200 ns a second, so the gatesim check needs about two hours on ten cores. The run was stopped before it ended.

Worst paths
===========

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
     - worst setup path
   * - func
     - SS
     - +33.6
     - +22.2
     - decoder selector, ``beaten_by[11]`` to ``chosen[62]``
   * - func
     - TT
     - +269.5 (estimate: typical-only SRAM model)
     - +15.1
     - SRAM read, ``u_bank_b`` to ``element_word[62]``
   * - func
     - FF
     - +374.4
     - +9.9
     - ``lane1_frame`` to its capture flop
   * - shift
     - SS, TT, FF
     - over +4,000
     - -7.5, -10.3, -10.5
     - hold: ``lane1_rst_n`` to its synchronizer

The TT setup path starts at an SRAM, whose read delay comes from its typical-only abstract model, so its slack is an
estimate. Every path between domains met its bound (the lane FIFO words at +720 ps). The bench, coverage and mutant
checks passed on the RTL of the time.

Run on the mended flow
======================

The fixes above, a shift hold repair of its own (``flow/scanhold.tcl``) and stronger SRAM clock buffers gave commit
fec1355. ``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of it: the flow from synthesis to GDS, the
whole sign-off run (1 h 45 min with ten jobs) and the project's own checks, 2 h 7 min in all. The verdict was
SIGNOFF FAIL: 27 checks passed and gatesim failed on a time-out, not on a wrong result. The bench's longest run,
reset_sweep, simulates 285 us and takes 630 s on the synthesized netlist; on the final netlist it had no verdict
after the 20-minute limit from all four starts, and lane_errors was not run after it. The other 22 items of gatesim
passed. The miss is listed in signoff/pending, and the configuration now doubles the time-outs (``patience = 2``);
the gate-level run with it is not on record yet.

.. list-table:: Figures of the run at fec1355
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +35.9 / +272.0 / +365.7 ps (SS: rate recovery's RB list, ``count_q`` to ``remainder``)
   * - hold slack, func, SS / TT / FF
     - +33.2 / +20.0 / +10.7 ps
   * - setup and hold slack, shift
     - +4,053 ps, +10.7 ps (FF, ``core_rst_n`` to its synchronizer)
   * - core clock, sign-off
     - 233 ps mean latency at SS, 52.9 ps skew, 26.6 ps clock slew at typical
   * - cells
     - 57,051 synthesized; 70,870 placed and 3,915 taps, 10,361 um2 without macros
   * - utilization
     - 59.2% of a 393.5 x 78.6 um core; die 395.7 x 80.7 um
   * - routing
     - 490,413 um of signal wire, no router violation, DRC clean (45,715 markers of the rules that stock blocks
       break), LVS clean
   * - power and IR drop
     - 39.1 mW on the workload, 32.4 mW of it in the macros (their Liberty power and the 1.5 mW that the
       specification adds to each); static drop 6.3 mV (0.91%) with the block fed at its own pins (estimate:
       typical-only SRAM model)
   * - bench, coverage, mutants
     - worst wake latency 16,058 cycles, 1,912 cycles a candidate; lines 95.9%, branches 93.0%; 27 of 30 and 16 of
       20 mutants caught
   * - hold buffers
     - about 8,650 over all stages, 6,500 of them in the clock stage at the SRAM data inputs and scan inputs, 1,834
       in the shift hold stage

The SRAMs have abstract models with typical views only. The power and IR drop above, and the setup and hold slack of
every path at an SRAM pin, rest on those models and are estimates.

The project's own checks in the same run all passed: utilization 59.2% and SLVT 7.9% of cells; core clock skew
66.8 ps at SS, 58.7 at TT and 54.0 at FF over registers and SRAM pins, insertion at most 279 ps, the SRAMs from 14 ps
before to 53 ps after the registers' mean; every lane bit with at least +357 ps of setup and +405 ps of hold on
both edges, lane capture insertion 17 to 39 ps and spread at most 1.2 ps; the scan shift through all eight chains;
and the four-state reset check.

Planned next
============

- gatesim: a whole gate-level run with ``patience = 2``; if reset_sweep is still too long on the final netlist,
  split its sweep between two runs of the bench.
- Hold buffers: the SRAM data inputs take most of the 8,650. Feeding the SRAM clocks a little earlier, within the
  40 ps that the specification allows, would save part of them; the east decoder bank, still 53 ps late at SS,
  comes first.
- The core tree is the tree builder's: it meets skew and insertion, so the hand-built trunk stays unbuilt unless a
  later run needs it.
