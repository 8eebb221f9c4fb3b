Run 24: ECO 1 from a register, on run 22
========================================

Run 23 missed setup by 33.0 ps after ECO 1, because the overlap result joined
the run compare behind the context update's forwarding select. Patch 01 now
registers a reject flag beside the fifth-run flag in the update stage
(``update_reject <= stage_fifth || stage_overlap``), and the drop decision reads
``fragment_ok && (update_reject || record_count[3])``, as deep as the base's
no-record term. The overlap count takes ``reason_reject && !reason_no_record``,
so the same datagrams are dropped and counted under the same reasons. The case
files regenerate unchanged, and the ECO bench passes all twelve runs with both
patches and with patch 01 alone. Patch 02's RTL is that of run 23.

The ECO stage also stopped on a trial netlist that removed flops on the scan
chains (``invalid command name "NULL"``), because it read the start database's
chains with those flops still in them. ``flow/eco.tcl`` now leaves them out, as
its scan netlist step already did. Patch 01 gives the same result with and
without that change.

``make eco1 eco2`` built both revisions from run 22's routed database.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - Cells added, removed, resized, moved
     - 24, 2, 6, 3
     - 200, 3, 12, 22
   * - Added or resized of 300, moved of 1,000
     - 30, 3
     - 212, 22
   * - Clock tree cells changed
     - 0 of 3,475
     - 0 of 3,475
   * - Setup at SS, flow's extraction
     - +10.5 ps
     - −74.6 ps (90 endpoints)
   * - Hold at SS and FF
     - +17.5 ps, +5.4 ps
     - +17.6 ps, +5.4 ps
   * - Router and antenna violations
     - 0, 0
     - 0, 0
   * - Equivalence of the routed netlist with the patched RTL
     - ``EQUIVALENT``
     - ``EQUIVALENT``

::

   eco after: worst 2000 setup endpoints of each path group at ss, by unit
   unit         endpoints  failing   worst ps  worst endpoint
   u_context         541       68      -36.0  u_context.u_update.update_old[120]$_DFFE_PP_/D
   u_gather         1391       11      -74.6  u_gather.mtu_q[2]$_DFF_P_/D
   u_regs            200       11      -20.9  u_regs.u_core.read_data_q[2]$_DFFE_PP_/D

ECO 1 now closes. ECO 2 still misses at the gather's MTU copy, which the job's
spare bit selects in the cycle in which the copy loads, and in the context
update stage, which the spare bit's path reaches. Two other places for the
select were built and dropped: after the copies in the gather (−183.2 ps after
repair, and 329 cells, over the ECO's 300) and a job MTU register beside the
context manager's job register (−122.0 ps, with the MTU then crossing the die
into the planner). The select must start from flops on both sides of the die,
for example from a spare bit that the context manager sends for the job that
would load next, independent of the gather's ready.

Not run
-------

No sign-off run and no hand-off views of the ECO revision. The scan flush
passed on both revisions' databases.
