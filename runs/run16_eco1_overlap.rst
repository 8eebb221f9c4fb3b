Run 16: ECO 1, overlap rejection
================================

ECO 1 drops a datagram whose fragment overlaps bytes already held, frees its
pages and counts it in the drop counter (*Ustka-RFE specification*, section *ECO
revision*). Its patch, ``eco/01_overlap_rejection.patch``, adds one term to the
update stage's drop decision and one input to the drop counter's sum, with two
registers. ``make eco1`` applied it to run 15's routed database (commit
9928d76, patch as of commit be79940, 4 threads).

The stage synthesizes the patched copy like the base run, so that the logic the
patch leaves alone keeps its operators and register polarities, and the layout
tool's netlist update then kept every cell whose signal still serves. It brought
in 16 cells and changed 47 nets. The two new flops hang on the leaves of their
register neighbours and join the nearest chains:

::

   eco: clock of u_context.u_update.overlap_drop$_SDFF_PP0_ on clknet_leaf_664_clk (beside u_context.u_update.link_page[2][1], 0.8 um away)
   eco: clock of u_regs.u_core.overlap_drop_q$_SDFF_PP0_ on clknet_leaf_677_clk (beside u_regs.u_core.events_q[37], 17.2 um away)
   eco: scan of u_context.u_update.overlap_drop$_SDFF_PP0_ into chain 0 ahead of u_context.u_update.link_page[2][1]
   eco: scan of u_regs.u_core.overlap_drop_q$_SDFF_PP0_ into chain 7 ahead of u_context.key_events[10]

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15 (start)
     - After the first route
     - ECO 1
   * - Setup WNS at SS
     - +10.9 ps
     - −105.3 ps (1,889 endpoints)
     - +10.9 ps
   * - Hold WNS at FF
     - +5.0 ps
     - +5.0 ps
     - +5.0 ps
   * - Router violations
     -
     - 0
     - 0

The misses after the first route lie on paths that the changed nets touch or
that had less than 10 ps in hand. The repair after routing was left free on
5,366 cells and 3,436 nets around them and held everything else.

.. list-table::
   :header-rows: 1

   * - Cells
     - Added
     - Removed
     - Resized
     - Moved
   * - ECO 1
     - 16 (2 scan flops, 14 gates and inverters)
     - 2
     - 15
     - 4

That is 31 cells added or resized of the 300 allowed, and 4 moved of 1,000.
None of the 2,592 clock tree cells changed. The routed netlist was proved equal
to the patched RTL with ``scan_en`` at 0 (``make eco1-equivalence``, exit 0),
and the scan flush passed on all 16 chains (502 s). The stage was run again at
commit e8291a5, which buffers input ports that new logic reads, and gave the
same figures, since ECO 1 reads no new port. The proof and the flush passed
again. Its database is the start of ECO 2, and no sign-off runs on it alone.
