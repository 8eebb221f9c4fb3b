Run 19: both ECOs on run 18
===========================

``make eco1 eco2`` applied the two patches of ``eco/`` to run 18's routed
database (the base with the gather's change), at four threads.

The ECO stage as it stood (commit 86b6959) failed the ECO limits on this base:

.. list-table::
   :header-rows: 1

   * - Step
     - Added
     - Removed
     - Resized
     - Moved
     - Clock tree
   * - ECO 1, stage of commit 86b6959
     - 44
     - 9
     - 458
     - 233
     - unchanged
   * - ECO 2, stage of commit 86b6959
     - 165
     - 15
     - 9
     - 16
     - ``clkbuf_2_0_0_ctrl_clk`` moved; the stage stopped

ECO 1's first route left setup at SS at −131.5 ps, with 970 ends under the
repair's 10 ps margin. The worst path runs from
``u_context.u_update.update_fifth`` through the new term of the update stage's
drop decision (six new cells, 160 ps) and a buffer tree of 5, 13 and 18 loads
into the ``slot_state`` registers, whose clock arrives 70 ps before the launch
clock. The repair was free along every failing path, and it upsized each end's
own flop (180 ``SDFHx1`` to ``x2`` or ``x3``) and last ``AO331`` gate, one end
at a time. ECO 2's repair legalized a resized cell beside a ``ctrl_clk`` tree
buffer and moved the buffer, which the frozen tree forbids.

Commit 2ac457e changes the stage at these two causes. The tree's cells are
locked in place while the repair runs. Where more than 100 ends are under the
setup margin, only the cells and nets that two or more of their paths share are
left free for the setup repair, so that it speeds the shared cone. A first try
with three or more paths a cell gave ECO 1 73 added and 64 resized at +3.1 ps;
with two, the figures below. ECO 2 leaves 17 ends under the margin and keeps
the whole paths free, as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 (start)
     - ECO 1, first route
     - ECO 1
     - ECO 2, first route
     - ECO 2
   * - Setup WNS at SS
     - +10.7 ps
     - −131.5 ps (755 endpoints)
     - +7.9 ps
     - −304.0 ps (14 endpoints)
     - +10.6 ps
   * - Hold WNS at FF
     - +5.7 ps
     - −22.3 ps (1 endpoint)
     - +5.7 ps
     - −19.7 ps (1 endpoint)
     - +5.7 ps
   * - Router violations
     -
     - 0
     - 0
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Cells
     - Added
     - Removed
     - Resized
     - Moved
   * - ECO 1, from run 18
     - 52
     - 9
     - 69
     - 118
   * - ECO 2, from ECO 1
     - 162
     - 15
     - 8
     - 8

That is 121 and 170 added or resized of the 300 allowed, and 118 and 8 moved of
1,000. None of the 2,734 clock tree cells changed in either step. Both routed
netlists were proved equal to their patched RTL with ``scan_en`` at 0 (``make
eco1-equivalence``, ``make eco2-equivalence``, exit 0), and the scan flush
passed on all 16 chains after each step (40,839 and 40,868 flops).

ECO 1 also buffered ``scan_en`` at its pin (``eco_input_scan_en``): the
netlist update left one new load on the port's net beside the root of the
designed ``scan_en`` tree, and the hold repair then padded that branch. It runs
in ``shift`` only, and the scan flushes pass; on run 15 the same stage buffered
no port.

Sign-off of the ECO revision on this run is recorded in ``runs/signoff_make.rst``.
