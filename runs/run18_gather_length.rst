Run 18: the gather takes the first record length once a job
=============================================================

Reason for the RTL change
-------------------------

The testbench run ``interleave`` (commit adf904a) failed on the frozen RTL:
three legal frames from reset, the last fragment of a 1,064-byte IPv4 datagram,
a whole 624-byte packet and the datagram's 64-byte offset-0 fragment, cut the
packet's sixth row and hung the egress (*Ustka-RFE verification plan*, section
*Read-ahead and a second job*). In ``rtl/rfe_gather.sv`` the length that sizes
the rows of a page read ahead was taken from the first record of every job, so
a job taken while those rows still arrived changed it. Commit 683b1bd takes it
once a job (``first_record_valid && !spec_length_have``), and the
specification's section *Re-fragmentation* says so.

The sign-off's design check allows twelve bench runs, so the ``interleave``
cases now close the ``order`` run (commit 86b6959). On the RTL of commit a0fddb5
that run fails (``output frame 1379: 644 bytes, expected 644; first difference
at byte 180``, then the watchdog); on the new RTL the sign-off's twelve bench
runs pass, and so do the ECO revision's twelve (``make eco-bench``), its lint
and its model tests. Both ECO patches apply to the new base unchanged but for
the expected-file line that ECO 2 adds to the ``order`` run.

Layout
------

``make`` rebuilt the block from the RTL at four threads in 5 minutes 18
seconds, to GDS and the hand-off views, with no change to the flow's scripts
or settings. The figures are the flow's own, from its logs and the project's
reports on the final database (``make hold-report``, ``scripts/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 18
   * - Synthesized cells, SLVT share
     - 123,615, 7.5%
     - 124,018, 9.0%
   * - Placed, before repair: setup WNS at SS
     - 
     - −81.6 ps (400 endpoints); −5.2 ps after repair
   * - Trial global route after placement: overflow
     - 0
     - 0 (tightest gcell 120% of what detailed routing can fill)
   * - Clock tree stage before repair: setup WNS at SS
     - −237.0 ps
     - −252.7 ps; +12.6 ps after repair
   * - Global route: setup at SS, hold at FF
     - 
     - +3.7 ps, −3.7 ps (2 endpoints)
   * - Flow's extraction after repair: setup at SS, hold at FF
     - +10.9 ps, +5.0 ps
     - +10.7 ps, +5.7 ps
   * - Router violations
     - 0
     - 0
   * - Standard cells of the final netlist, SLVT share; design area, utilization
     - 153,765, 9.5%; 87,716 um2, 60%
     - 154,893, 15.8%; 87,989 um2, 61%
   * - ``clk`` register spread at SS, FF
     - 47.2 ps, 36.1 ps
     - 53.5 ps, 44.9 ps
   * - Macro clock pins: spread at SS, final
     - 28.5 ps
     - 26.4 ps
   * - Macros' lead over the registers that feed them, clock tree stage
     - 105 to 120 ps, mean 114 ps (one delay buffer at the register root)
     - 87.2 to 104.2 ps, mean 97.3 ps (no delay buffer)
   * - Port registers furthest from the mean, SS and FF
     - 11.4 ps, 5.7 ps
     - 12.4 ps, 8.0 ps
   * - Means of ``clk`` less ``ctrl_clk``, SS and FF
     - −16.1 ps, +4.3 ps
     - +2.8 ps, +12.7 ps
   * - Hold buffers at the end
     - 7,504
     - 8,289

::

   class                     buffers  endpoints
   between_clocks                 40         40
   input_port                    337        298
   logic_input                  1225        319
   output_port                     1          1
   register_between_units        103         79
   register_through_logic        894        582
   scan_input                   3073       2317
   sram_address                   19         10
   sram_data                    2590       1305
   sram_output                     7          4
   total                        8289       4955

One gate of the RTL moved the layout as a whole: the clock tree, the macro
lead and the hold buffers came out differently on the same scripts. The macro
tree came out within 8 ps of the plan's 100 ps lead, so the stage added no
delay buffer, where run 15 needed one that took the lead to 114 ps. The hold
buffers moved from the macros' outputs (1,140 to 7) to their data inputs (43
to 2,590). Setup and hold at the flow's extraction stay met with the same
margins, and the register spread is 53.5 ps against the aim of about 40 ps.
These are the flow's figures; the sign-off's are in ``runs/signoff_make.rst``.

The picture in the README is this run's final layout (``make picture``).
