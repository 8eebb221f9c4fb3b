Sign-off of the ECO revision
============================

No whole sign-off has run on the ECO revision, because a whole run takes more
than three hours and the base's whole run had the machine first. Its
configuration (``signoff run signoff/ustka_rfe.toml -D variant=eco``) was run in
groups on run 15 with both ECOs, as built at commit e8291a5 (runs 16 and 17),
each group with its own output folder. Every check that was judged passes:

::

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
         note: clock_tree: frozen.except allows 31 changes
   PASS  rtl          6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    5 of 5 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
         note: the deck ran on 300 of the die's 1496 windows; --seed draws others
         note: 177190 markers lie in 15 rules that stock blocks break too, and are not judged
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run

The electrical check failed port_buffers on the first ECO stage, because
``rx_axis_tuser[9]``, which the base leaves unread, met ECO 2's logic with no
buffer. The stage now buffers each input port that new logic reads, and the
check passes.

The slack check's timing reports give, in ps (worst slack of each):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +16.2
     - +18.1
   * - func, TT
     - +111.2
     - +9.9
   * - func, FF
     - +117.0
     - +3.3
   * - shift, SS
     - +6,535.5
     - +18.1
   * - shift, TT
     - +6,676.4
     - +9.9
   * - shift, FF
     - +6,743.9
     - +3.3

The frozen check counts 179 cells added, 4 removed, 20 resized and 6 moved over
both ECOs, 199 added or resized against the revision's goal of 600, and 545 nets
rerouted. Ports, pins, pin order, outline and clock tree are unchanged but for
the 31 new flops that the frozen table excepts. The clocks check puts the
``clk`` port register furthest from the mean at SS 29.0 ps away (37.0 ps
allowed). IR drop is 1.66% on VDD and 1.74% on VSS, as on the base. Coverage is
96.7% of lines and 94.6% of branches.

The mutants give 26 of 30 over all modules (86.7%, against 85%) and 18 of 20 in
control logic. Besides the two survivors of the base, mutants 0, 3 and 24 of
the full draw and 101 of the control draw survive here. The base's ``overlap``
run catches all four. They sit in the gather's handling of overlapped
datagrams (the verify pass, the planner's overlap cuts, an IPv6 header address
term) and in bank 1's write enable. ECO 1 drops every overlapped datagram before
it reaches the gather, so the patched ``overlap`` run no longer sends one
through. These survivors have no better test yet. Whether the verify pass and
the overlap cuts can still be reached in this revision is not proved.

The goals check could not be judged in groups. Run with the DRC group, it
ended with ``ERROR goals 0 of 6 items passed``, because each goal reads a
figure that another check of the same run measures. The figures that the
groups measured meet the revision's goals except latency: 199 cells added or
resized (at most 600), 6 moved (at most 2,000), the base's die, and 47, 47 and
20 cycles from the bench, where the latency goal of 17 is open as on the base.
The release bars were not run on this revision.
