Run 10: setup margin after routing, and the whole sign-off
==========================================================

Run 09's repair after routing aimed at 0 ps of setup, and sign-off's timing read
−0.2 ps at SS on the ``tx_axis_tready`` path into the framer's skid register.
Run 10 keeps a 10 ps setup margin in that repair (``repair_setup_margin``) and is
otherwise run 09's flow and netlist, at 4 threads, from commit 698a460. The flow
took 13 minutes from the synthesized netlist to GDS. It is the first layout
that went through the whole sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - Setup WNS at SS: placed before and after repair
     - see run 09
     - −124.7 ps, +12.3 ps
   * - Clock tree: setup at SS, hold at FF
     - +1.6 ps, +5.0 ps
     - +1.6 ps, +5.0 ps
   * - Global routes before repair: setup at SS, hold at FF
     - not recorded
     - −271.1 ps, −11.0 ps
   * - Global route overflow, tightest spot
     - not recorded
     - 0, 122% of what detailed routing can fill at (177, 253) um
   * - Router violations: routing stage, repair stage
     - 53, 0
     - 53, 0
   * - Routed before repair, repair's own extraction: setup at SS
     - not recorded
     - −32.1 ps, 5 pins at or over a limit
   * - Flow's extraction after repair: setup at SS, hold at FF
     - +1.9 ps, +5.0 ps
     - +10.7 ps, +5.0 ps
   * - Design area, utilization
     - 88,254 um2, 61%
     - 88,254 um2, 61%

The repair kept two rounds: the first reached +10.1 ps, the second +10.7 ps,
with hold at +5.0 ps and no pin at or over a limit. The final netlist has
164,116 standard cells, 43 macros and 21,204 tap cells on a die of 438.264 x
339.120 um. The clock tree and the routing stage inserted 8,549 and 6,487 hold
buffers, and ``scan_en`` reaches 41,678 pins through 3,197 buffers in 41
levels.
