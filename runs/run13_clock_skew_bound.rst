Run 13: bounded clock tree and macro leads
==========================================

Run 10's whole sign-off failed its clocks check on one port register of
``clk``:

::

   FAIL  clocks
     fail port_skew/clk: u_gather.u_egress.ram_write[1] at 420.0 ps, mean 381.9 ps: 38.1 ps against 37.0 ps

Run 11's trees were no better. Its clock report gave a register spread of
90 ps at SS, 17,000 hold buffers at the clock tree stage and 25,476 at the end.
A comparison of every register's clock arrival on run 11's clock tree database
(placement estimate) and on its final extraction showed that the spread was
already there before routing: 356 to 461 ps on the estimate against 335 to 425 ps
extracted, with the extracted arrivals 22.9 ps earlier and a spread of only
7.7 ps between the two. The tree builder's own report gave 37 ps of skew, so the
rest came after it. The tree builder and the repairs after it spend skew on data
paths unless a skew bound stops them, and the context loop's registers were
clocked up to 50 ps late, the tag registers early.

A classification of run 11's hold buffers by endpoint put 8,623 at SRAM data
pins and 8,501 at scan inputs, with the rest on register paths. The macros'
clock leads over their registers were 17 to 94 ps on the estimate, because each
macro's buffer was tapped from a net early enough before the buffer was added,
and the buffer's own delay then came on top.

Run 13 (commit 9e78739) makes three changes at the clock tree stage:

* a skew bound of 30 ps on the tree builder, in the clock tree hook of ``tools/``;
* each macro's lead measured from the registers that feed it, the buffer's input
  moved up the branch until the macro is within 8 ps of its aim, and delay
  buffers added below it while it is early;
* the clocks balanced for routed wires, with ``clk`` aimed 20 ps later than
  ``ctrl_clk`` on the estimate.

Everything else is run 11's flow and netlist, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 13
   * - Tree builder's skew, ``clk``
     - 37.0 ps
     - 25.1 ps
   * - Clock tree stage before repair: setup WNS at SS, hold WNS at FF
     - −105.2 ps, −92.5 ps
     - −56.2 ps, −45.5 ps
   * - Macro leads on the estimate
     - 17 to 94 ps (feeding registers)
     - 68 to 108 ps, mean 93 ps
   * - Hold buffers: clock tree stage, end
     - 16,994, 25,476
     - 7,195, 20,238
   * - Router violations: routing stage, repair stage
     - 0, 0
     - 0, 0
   * - Flow's extraction after repair: setup at SS, hold at FF
     - +11.8 ps, +5.6 ps
     - +11.1 ps, +5.0 ps
   * - ``clk`` register spread at SS, final
     - 90.0 ps
     - 79.1 ps
   * - Means of ``clk`` less ``ctrl_clk``, SS and FF, final
     - −25.8 ps, +0.3 ps
     - −13.4 ps, +12.1 ps
   * - Port registers furthest from the mean, SS and FF
     - not measured
     - 16.8 ps, 14.1 ps (limit 37.0 ps)
   * - Standard cells, design area
     - 174,208, 89,203 um2
     - 168,305, 88,611 um2

The hold report on run 13 shows where the buffers of the end come from:

::

   class                     buffers  endpoints
   input_port                   1902        298
   logic_input                  3055       1777
   register_between_units        280        162
   register_through_logic       3123       1344
   scan_input                   9155       4970
   sram_data                    2298        993
   sram_output                   387        129
   total                       20238       9698

Of the 20,238, 11,385 came from the hold repair on the global routes, whose
estimate misreads the clock tree. A hold path into an SRAM data pin that got
such a buffer has 52 ps of slack on the final extraction with it, so 24 ps
without it. The flow after run 13 leaves hold to the repair stage's extracted
wires. On run 13's clock tree database that gave 13,739 hold buffers in all,
and setup at SS of +15.5 ps. Most of the rest sit at scan inputs, where the
chain's neighbours hang on different clock leaves.

The register spread widens from about 70 ps on the clock tree stage's estimate
(1st to 99th percentile) to 79 ps after routing, against the tree builder's
25 ps. The cause of that part is not yet found.

Sign-off
--------

The whole sign-off run on this layout stopped when the machine ran out of
memory, after 14 checks had passed. *Sign-off of run 13* gives what it judged.
