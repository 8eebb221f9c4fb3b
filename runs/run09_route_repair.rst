Run 09: repair after routing
============================

Run 08 left one router violation and read hold +0.5 ps at FF on the flow's own
extraction, while a sign-off timing run on the same layout read hold −2.3 ps at
FF and a slew of 0.326 ns against 0.320 ns at two pins. Run 09 adds a repair
stage after routing (``5_repair``) that repairs setup, hold, slew and
capacitance on extracted wires, routes the changed nets again and mends the
router's last markers. The global-route repair keeps 10% slew and capacitance
margins, and the two egress buffer halves get the 2.16 um gap of the bank rows.
The flow is that of commit 698a460 with ``repair_setup_margin`` at 0.0, at 4
threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Placed setup WNS at SS, after repair
     - see run 08
     - +12.3 ps
   * - Clock tree: setup at SS, hold at FF
     - +8.3 ps, +5.0 ps
     - +1.6 ps, +5.0 ps
   * - Router violations after the routing stage
     - 1
     - 53 (extraction refused, RCX-0577)
   * - Router violations after the repair stage
     - no such stage
     - 0, in 70 s
   * - Flow's extraction: setup at SS, hold at FF
     - +14.9 ps, +0.5 ps
     - +1.9 ps, +5.0 ps
   * - Sign-off timing, func at SS: setup, hold
     - +29.2 ps, see run 08
     - −0.2 ps, +16.6 ps
   * - Sign-off max slew
     - 0.326 ns against 0.320 ns
     - 0.27 ns, met

The sign-off figures come from ``signoff run --only slack,electrical,clocks``,
which stopped with the machine before its FF corner had been read. FF hold of
run 09 is therefore not known from sign-off.

Diagnosis
---------

The repair stage cleared all 53 markers, because it routes the changed nets
with the router's own clean-up after the repairs. Run 10 routes exactly as run
09 does up to this stage, and its marker file gives the kinds: 28 shorts, 10 cut
spacings, 6 end-of-line keep-outs, 4 corner spacings, 3 end-of-line spacings, 1
cut short and 1 metal spacing, on M3 to V6. The one setup miss
that sign-off read was this path:

::

   Startpoint: tx_axis_tready (input port clocked by clk)
   Endpoint: u_gather.u_framer.skid_data[79] (rising edge-triggered flip-flop clocked by clk)
   slack (VIOLATED)  -0.2

Its input delay counts from the mean clock arrival at the port registers, and
three hold buffers sit on the path. The flow's worst setup slack was +1.9 ps,
so sign-off read this path at least 2 ps worse than the flow's extraction did,
and a flow that aims at 0 ps of setup leaves sign-off short.

Fix
---

``repair_setup_margin`` is 10 ps (run 10). The probe of this setting on run 09's
routed database gave setup +10.7 ps at SS and hold +5.0 ps at FF with no router
violation.
