Ustka-RFE integration notes
===========================

Four copies of ``ustka_rfe`` sit on the chip, one for each 200G port group,
between the classifier and the egress scheduler. Each copy is one hardened
block of 457.164 x 352.080 um (run 30) with its ingress stream on the west
edge, its egress stream on the east edge, and its AXI4-Lite, clock, reset and
scan pins on the north edge. These notes give what the chip must provide at
those pins.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Source
   * - ``clk``
     - 740.7 ps
     - Core clock of the port group, 1.35 GHz
   * - ``ctrl_clk``
     - 1,481.4 ps
     - ``clk`` divided by two outside the block, rising edges aligned
   * - shift
     - 10 ns
     - Both clock ports at 100 MHz in the shift mode

The two clocks are related, and the paths between them are timed as synchronous
paths. You must therefore deliver ``ctrl_clk`` from the divider with its rising
edges aligned to those of ``clk`` at the block's pins. Inside the block both
trees are balanced to one insertion delay, which the Liberty view states. Any
phase error between the two pins is taken from the slack of the register paths
between the clocks. The hand-off Liberty views hold no path inside the block
from one clock to the other, so the chip cannot time these paths: time the pair
with the phase error below as skew between ``clk`` and ``ctrl_clk``, on top of
the 22 ps setup and 8 ps hold uncertainty that the block's constraints already
take.

The worst slack of those paths, with the sign-off's 5% derates (``make
crossing-report``), is given below for run 30, the base, and for run 31, the ECO
revision, each on the sign-off's own extraction of its final layout.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Register paths
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Setup at FF (ps)
     - Hold at FF (ps)
   * - Base, ``clk`` to ``ctrl_clk`` (129 ends)
     - 201.0
     - 49.6
     - 356.3
     - 26.8
   * - Base, ``ctrl_clk`` to ``clk`` (74 ends)
     - 86.9
     - 76.4
     - 389.8
     - 4.1
   * - ECO revision, ``clk`` to ``ctrl_clk`` (129 ends)
     - 200.1
     - 50.0
     - 356.3
     - 27.0
   * - ECO revision, ``ctrl_clk`` to ``clk`` (85 ends)
     - 40.8
     - 76.5
     - 371.6
     - 4.2

A ``ctrl_clk`` edge later than the ``clk`` edge at the pins costs the hold
slack of the ``clk`` to ``ctrl_clk`` paths and the setup slack of the
``ctrl_clk`` to ``clk`` paths. An earlier one costs the setup slack of the first
and the hold slack of the second. The phase error allowed at the pins is
therefore:

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - ``ctrl_clk`` against ``clk``
     - Base (run 30)
     - ECO revision (run 31)
     - Bound by
   * - Later
     - 26.8 ps
     - 27.0 ps
     - Hold of ``clk`` to ``ctrl_clk`` at FF
   * - Earlier
     - 4.1 ps
     - 4.2 ps
     - Hold of ``ctrl_clk`` to ``clk`` at FF

The AXI4-Lite port is timed against ``ctrl_clk``. The master must launch and
capture on ``ctrl_clk``, or on the phase of ``clk`` that it marks.

Resets
------

``rst_n`` and ``ctrl_rst_n`` are asynchronous inputs. Each passes a synchronizer
of three flip-flops inside the block, which asserts and releases the reset
synchronously. Keep each clock running while its reset is asserted, and hold the
reset low for at least four cycles of its clock.

The classifier and scheduler sides of both streams belong to the core clock
domain and must be reset with ``rst_n``. A frame cut by a core reset is then
discarded on both sides. The classifier does not resume a cut frame, and the
scheduler drops a partial output frame. The AXI4-Lite master belongs to the
control domain and is reset with ``ctrl_rst_n``. An access outstanding when
``ctrl_rst_n`` is asserted gets no response, so a master outside that domain
must abandon it itself. What each reset does inside the block is given in
*Ustka-RFE specification*, section *Clocks, resets and modes*, and the outcome at
the ports in *Ustka-RFE interface*, section *Where requests meet*.

Scan
----

The block has 16 scan chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``, with
``scan_en`` as the shift enable. In the ``func`` mode hold ``scan_en`` at 0. In
the ``shift`` mode hold it at 1 and run both clock ports at 100 MHz. No chain
mixes the two clocks, so each chain shifts on one clock port. ``scan_en`` also
drives the test enable of every clock gate. The chains are stitched by location
after placement and ordered by clock arrival at the clock tree stage, so their
lengths are given with the netlist.

Pins and ports
--------------

.. list-table::
   :header-rows: 1
   :widths: 15 45 20 20

   * - Edge
     - Ports
     - Signals
     - Placement
   * - West
     - ``rx_axis_*``
     - 307
     - Upper 138 um
   * - East
     - ``tx_axis_*``
     - 307
     - Upper 138 um
   * - North
     - ``s_axil_*``, ``clk``, ``rst_n``, ``ctrl_clk``, ``ctrl_rst_n``,
       ``scan_*``
     - 143
     - AXI4-Lite at the centre
   * - South
     - none
     - 0
     - Page buffer macros

Signal pins and routing stay on M1 to M7, so you can route over the block on M8
and above, away from its supply mesh.

Every port has a register at the boundary. The budgets below give the delay
outside the block, counted from the mean clock arrival at the port registers.
The block uses the rest of the period, less 22 ps of setup uncertainty. Input
delays have a minimum of 0. The block is timed with every input driven by
``BUFx2_ASAP7_75t_R`` and every output loaded with 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 15 25 38

   * - Interface
     - Clock
     - Outside the block
     - Inside the block
   * - Ingress stream
     - ``clk``
     - 300 ps each way
     - 740.7 - 300 - 22 = 418.7 ps
   * - Egress stream
     - ``clk``
     - 370 ps each way
     - 740.7 - 370 - 22 = 348.7 ps
   * - AXI4-Lite
     - ``ctrl_clk``
     - 670 ps each way
     - 1,481.4 - 670 - 22 = 789.4 ps
   * - Scan
     - shift
     - 30% of the period, 3 ns
     - 10 - 3 - 0.022 = 6.98 ns
   * - Resets
     - none
     - asynchronous
     - synchronized inside

The egress budget is the larger one because the scheduler is across the die.

Revisions
---------

The block is delivered in two revisions with the same outline, pins, supply
mesh and port budgets, so either one fits the same place on the chip. The base
revision has no overlap rejection and one egress MTU. The ECO revision, made by
an ECO on the base revision's routed block, drops a datagram with overlapping
fragments and adds the second MTU register ``MTU_ALT`` (*Ustka-RFE
specification*, section *ECO revision*).

``rx_axis_tuser`` bits 15 to 9 are ignored by the base revision. The ECO
revision reads bit 9 on each frame's first beat as the datagram's MTU select, so
drive it to 1 for ``MTU_ALT`` and to 0 for ``MTU``. The classifier can drive the
same sideband to both revisions, and because both registers reset to 1,500 the
bit has no effect until ``MTU_ALT`` is written. If the classifier's sideband map
puts the select on another of bits 15 to 10, the ECO revision follows it by a
metal-only change that moves one net, from the pin of bit 9 to its input buffer,
over to the pin of that bit. No cell or pin moves.

Power
-----

The block's supply pins, ``VDD`` and ``VSS``, are on its M8 and M9 mesh. Connect
the chip grid to that mesh over the whole block.

The block holds static IR drop to 3% a rail (19 mV at 0.63 V), measured from its
own supply pins to its cells and macros. This is the block's share only. Drops
add across levels, so the chip grid down to the block's pins needs its own share
of the chip's drop limit. The block's figure is taken at the workload's power,
with 3 mW for each 256x128 or 2048x39 macro and 1.5 mW for each other macro
(123 mW of macro power, 99 mW of it in the southern page band). It is an
estimate, because the SRAMs have typical views only.

Hand-off views
--------------

``make views`` builds these views of the routed block in
``build/ustka_rfe/views``. For the ECO revision, run
``make views VIEW_BUILD=build/ustka_rfe_eco2``, which writes them from that
revision's final database into ``build/ustka_rfe_eco2/views``. The build folder
must hold the final database with its SPEF, GDS and netlist (``6_final.odb``,
``6_final.spef``, ``6_final.gds`` and ``6_final.v``), or the target stops. The
views folder is emptied first, so it never mixes two runs.

Each view that depends on a corner or a mode is written by the layout tool in a
session of its own. There is one session for each of the SS, TT and FF
corners, with only that corner's libraries loaded, because with several loaded
the fast view takes the slow clock-to-output and hides hold misses at the chip
level. The Liberty views and the corner SDCs are written from the ``func``
constraints without their ``set_driving_cell`` line, so that no input arc
includes the block's assumed driver. Your own drivers then add their delay
once. Each mode SDC has a session of its own at SS.

.. list-table::
   :header-rows: 1
   :widths: 12 26 20 42

   * - View
     - File
     - Written by
     - Contents
   * - GDS
     - ``ustka_rfe.gds``
     - Copy of the final GDS
     - The routed block with its cells and fill. The SRAMs are abstract
       macros with no layout, so merge their layouts at the chip level.
   * - LEF
     - ``ustka_rfe.lef``
     - SS session
     - Outline, pins with their layers, and every routing layer that the
       block uses blocked over the die
   * - Liberty
     - ``ustka_rfe_ss.lib``, ``ustka_rfe_tt.lib``, ``ustka_rfe_ff.lib``
     - Session of the corner
     - Port timing at the corner, with the clock insertion delays, from the
       extracted parasitics
   * - Corner SDC
     - ``ustka_rfe_ss.sdc``, ``ustka_rfe_tt.sdc``, ``ustka_rfe_ff.sdc``
     - Session of the corner
     - The ``func`` constraints without the driver, as that corner resolved
       them. Use each with the Liberty view of its corner.
   * - Mode SDC
     - ``ustka_rfe_func.sdc``, ``ustka_rfe_shift.sdc``
     - Session of the mode, at SS
     - The block's own constraints in each mode, with the driver
   * - SPEF
     - ``ustka_rfe_ss.spef``, ``ustka_rfe_tt.spef``, ``ustka_rfe_ff.spef``
     - Copies of the final extraction
     - Parasitics of the routed block, the same in all three files
   * - Netlist
     - ``ustka_rfe.v``
     - Copy of the final netlist
     - Verilog of the routed block, with scan chains and macros as instances,
       without fill and tap cells

The mode SDCs are read into the layout tool and written back, so they hold
plain SDC, in ps and fF, with no Tcl and no sourced scripts. Each port budget
refers to a register with ``-reference_pin``, namely the ``clk`` or
``ctrl_clk`` register nearest the mean clock arrival at SS. The corner SDCs
name the register nearest the mean at their own corner. The driving cell is
given without its library, so a mode SDC reads at any corner.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode SDC
     - Constraints
   * - ``func``
     - ``clk`` at 740.7 ps and ``ctrl_clk`` at 1,481.4 ps, propagated, with
       the stream and AXI4-Lite budgets of *Pins and ports*, 222.2 ps (30% of
       the core period) on the scan ports, the bounds on both resets,
       ``scan_en`` held at 0 by case analysis, the uncertainty and derates,
       the ``BUFx2_ASAP7_75t_R`` driver on every input and 5 fF on every
       output
   * - ``shift``
     - Both clocks at 10 ns, propagated, with ``scan_en`` held at 1, 3 ns
       outside the block on every port, the resets bounded to one shift
       period, and the same uncertainty, derates, driver and loads

The kit has one set of extraction rules and no RC corners, so the block is
extracted once. The three SPEF files are copies of that one extraction under
each corner's name, and the Liberty views of all three corners are timed on the
same wires. None of the views covers variation of the wires.

Timing through the SRAMs rests on their typical views with a 10% derate at
every corner, TT included, so figures of the Liberty views on those paths are
estimates. The flow and sign-off time the block at SS and FF, and the TT view is
written from the same layout without a sign-off of its own. Whether each
revision has passed sign-off is stated in *Ustka-RFE*, section *Status*.
