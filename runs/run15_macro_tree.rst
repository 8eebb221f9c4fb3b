Run 15: a clock tree of the macros' own
=======================================

Run 14 left the ``clk`` registers spread over 90.8 ps at SS after routing,
against the tree builder's own 25 ps. Probes after each step of the clock tree
stage, on run 14's placement and the placement estimate, found the step that
widens it:

::

   PROBE after_cts: n 40756 min 393.3 p1 397.2 p50 403.5 p99 414.4 max 418.1
   PROBE after_macros: n 40756 min 404.5 p1 411.9 p50 463.0 p99 491.5 max 496.6
   PROBE after_dpl: n 40756 min 404.4 p1 411.7 p50 462.6 p99 490.9 max 496.0
   PROBE after_hold_repair: n 40756 min 404.3 p1 411.4 p50 462.4 p99 491.0 max 496.0

Each macro was clocked by a buffer that tapped a branch of the register tree
early enough for its lead, and the buffer stood at the macro's clock pin. The
wire from the branch to that buffer loaded a net high in the tree and slowed
every register below it, by up to 80 ps. The repairs after the tree change
nothing that matters.

Run 15 (commit 9928d76) builds the macros a tree of their own from the clock
port, with the same skew bound, and does not let it wait for the register trees.
The mean lead of the macros over the registers that feed them is then brought to
the plan's 100 ps, within 8 ps or at most one delay buffer above 92 ps, by delay
buffers at the root of the macro tree or, where the macro tree is too slow, at
the root of the register tree. On run 15 the macro tree came out with a lead of
84 ps, and one buffer at the register root took it to 105 to 120 ps, mean
114 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 15
   * - ``clk`` register spread at SS, FF, final
     - 90.8 ps, 78.3 ps
     - 47.2 ps, 36.1 ps
   * - Macro clock pins, spread at SS
     - 85.7 ps
     - 28.5 ps
   * - Port registers furthest from the mean, SS and FF
     - 28.5 ps, 25.2 ps
     - 11.4 ps, 5.7 ps
   * - Means of ``clk`` less ``ctrl_clk``, SS and FF
     - −1.6 ps, +19.2 ps
     - −16.1 ps, +4.3 ps
   * - Clock tree stage before repair: setup WNS at SS
     - −241.7 ps
     - −237.0 ps (the scan outputs)
   * - Hold buffers: clock tree stage, end
     - 3,989, 4,313
     - 4,155, 7,504
   * - Flow's extraction after repair: setup at SS, hold at FF
     - +16.3 ps, +5.1 ps
     - +10.9 ps, +5.0 ps
   * - Router violations
     - 0
     - 0
   * - Standard cells, design area
     - 151,070, 87,577 um2
     - 153,765, 87,716 um2

::

   class                     buffers  endpoints
   input_port                    566        298
   logic_input                  1444        542
   register_between_units        181        155
   register_through_logic        609        390
   scan_input                   3512       2693
   sram_output                  1140        904
   total                        7504       5259

The hold buffers rose again, in two classes. At the scan inputs the chains are
still ordered by the clock tree stage's estimate in steps of 2.5 ps, and with
the registers now within a few tens of ps of each other the error of the
estimate (a spread of about 7 ps against extraction in run 11) reorders many
links. The report also puts 1,140 hold buffers behind the macros' outputs, a
class that run 14 did not have. The paths from two of the page and header macros
to their output registers have about 90 ps of hold slack at FF, so these buffers
must serve other macro outputs or paths that share those nets. Their cause is
not yet found.
