===============
Trial placement
===============

The first placement of the complete design, at commit 81aeb0f, with the real 900 MHz core clock. It decided the
decoder's size parameter and showed that the RTL's pipelining is good enough to go on to the clock stage.

Size and DECODER_PES
====================

Synthesis of the whole RTL at both decoder sizes, before scan and without clock gating, on the working tree just
before commit 9f263f7 (the lane units were not yet final), gave:

.. list-table::
   :header-rows: 1

   * - ``DECODER_PES``
     - cells
     - registers
     - synthesis slack
   * - 2
     - 60,593
     - 9,844
     - -81 ps (frozen-mask path)
   * - 4
     - 65,465
     - 9,850
     - +5 ps

Both are above the planned 50,000 cells, by 21% at 2 and 31% at 4. The decoder alone is 35,500 cells at 4 (31,000
with clock gating), against 25,000 planned: the survivor selection (5,200), the frozen mask and rank ROM (2,700) and
the partial-sum and level flip-flops in the decoder's top module (14,700) are the excess.

To compare the sizes on equal terms, the flow's synthesis (clock gating, registers kept by name), the decoder's unit
bench and the testbench's worst_case run were repeated on commit 5f74487, once as committed and once with
``DECODER_PES`` set to 2 at the top. Each size is held to its own bounds from the requirements.

.. list-table:: Both sizes at commit 5f74487
   :header-rows: 1

   * - ``DECODER_PES``
     - cells
     - registers
     - synthesis slack, layout estimate (ps)
     - decoder's worst path (ps)
     - cycles a candidate (K = 164)
     - worst wake latency
   * - 2
     - 53,051
     - 10,058
     - +1.6 (lane input)
     - +4.2
     - 2,446 (bound about 2,900)
     - 20,329 (bound 24,000)
   * - 4
     - 56,666
     - 10,064
     - +1.6 (lane input)
     - +4.1
     - 1,912 (bound 2,100)
     - 16,057 (bound 17,500)

Each size meets its own bounds. The testbench checks the bounds of 4, so its worst_case run at 2 reports both
figures as failures. The worst latency at 2 is the measured 20,329 in place of the about 20,100 that this record
gave before, and at 4 the run gives one cycle fewer than the sign-off run at fec1355 (16,058).

The synthesis does not separate the sizes either. At both the worst path runs from ``lane0_data[0]`` to its
falling-edge capture flop, and the decoder's worst path, from ``level_hot`` to ``element_word``, differs by 0.1 ps.
The -81 ps of the first synthesis at 2 does not come back. With ideal clocks and wires by fan-out, before any
repair, the worst slack is -325 ps at 2 and -289 ps at 4.

The design stays at 4, the planned value, at which the specification states its latency goals. At 2 it would be
3,615 cells smaller.

Placement
=========

The flow's synthesis (clock gating, registers kept by name) gave 56,859 cells and 15,870 um2 including the macros.
The floorplan made a 393.1 x 78.6 um core at 52%, which reads 55.7% once scan flops and placement buffers are in.
The SLVT share is 6.5% of the cells (taps aside). The floorplan check passed every item, and the placed netlist was
proved equal to the RTL.

::

   max_delay/setup group core_clk
   u_polar_decoder.level8[181]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1040.01 1063.63  -23.62 (VIOLATED)
   min_delay/hold group core_clk
   u_polar_decoder.u_bank_b.u_macro/wd_in[204] (fakeram7_64x256)   58.00   46.90  -11.10 (VIOLATED)
   worst slack max -23.62
   tns max -325.03

.. list-table:: Setup slack after global placement, ideal clocks
   :header-rows: 1

   * - clock
     - WNS (ps)
   * - ``core_clk``
     - -23.6 (TNS -325)
   * - ``lane0_clk``, ``lane1_clk``
     - +346
   * - ``apb_clk``
     - +1552
   * - crossing bounds
     - +734

The worst core paths end in the decoder's flip-flop levels (``level8``, ``level4``), fed from the LLR banks through
the crossbar and the processing elements. These paths start at the SRAM outputs, so their slack is an estimate
(typical-only SRAM model). An earlier placement of the same RTL before one control fix had its worst path in the
estimator's rotator (-30 ps). Both are within 5% of the period (55 ps), so the RTL stays as it is and timing repair is
left to the clock stage. The hold misses are at the SRAM data inputs, which need 50 ps of hold, as the review expected
(R9); they are repaired after the tree. The 50 ps and the -11.1 ps both rest on the SRAMs' typical-only abstract
models and are estimates.

Electrical repair after placement
=================================

The next placement, after a small change to the demodulator's packer, read -75.6 ps. The path was not deeper than
before: it ran from the decoder's level flags into its pointer table, and two cells of it had been left too weak
for the wires that placement gave them::

   1   15.0  164.1   71.5  123.2 ^ _068175_/Y (INVx1_ASAP7_75t_SL)
   1   19.9  254.8  137.0 1053.8 ^ _095016_/Y (AO32x1_ASAP7_75t_L)
                             -75.6   slack (VIOLATED)

The placement stage had no electrical repair, so repair_design was added between global placement and
legalization. It found one slew violation, resized 9 cells and added 6 buffers.

.. list-table:: Core clock after placement, same RTL
   :header-rows: 1

   * - placement
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
   * - without repair_design (4ea6e7e)
     - -75.6
     - -1,055
     - -8.6
   * - with repair_design (7a73be9)
     - -45.0
     - -163
     - -8.6

The worst path is still the same pointer-table path at -45.0 ps, then the decoder's level flip-flops at about -35 ps,
all within 5% of the period. The worst hold after repair_design is at the SRAM data inputs and is an estimate
(typical-only SRAM model). Utilization is 55.7% and the SLVT share 7.1% of the cells.

Not run: clock trees, global and detailed routing, parasitic extraction and every sign-off check after
placement.
