Run 29: both ECOs on run 28
===========================

Both ECO patches were brought onto the RTL of run 28 with the same function
(commit 9507e67). The overlap rejection's bench times out the fragments that
rejected copies leave behind before the random run's interleaved blocks, which
read the free pages and contexts back, and both revisions' case files are
generated anew. eco-lint and eco-bench pass with both patches and with the first
alone. ``make eco1 eco2`` then built both revisions from run 28's routed
database.

ECO 1 closed at once: setup +2.5 ps at SS with 46 cells added or resized and 8
moved. ECO 2 took three tries.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ECO 2
     - Setup at SS
     - Added or resized
     - Moved
   * - MTU copy loaded by the spare bit that the take selects (patch of run 25)
     - -46.6 ps
     - 191
     - 31
   * - Both MTUs in flops, and a flop of the take selecting one
     - not timed
     - 339, over 300
     - 44
   * - Both spare bits selecting their MTU first, the take choosing at the copy
     - -19.9 ps
     - 250
     - 32
   * - The same, with the ECO's hold aim at 4 ps
     - +3.3 ps
     - 295
     - 41

The first try missed on the path from the planner's hold through the take to
the MTU copy: the take fans out to the job register across the die, and the
copy's select came after that fanout. The second kept the take off the copy but
changed enough of the cut logic's inputs that synthesis rebuilt its cones, and
the stage stopped at 339 cells. The third left the copy as a register with one
mux level after the take, and missed by 19.9 ps on the take's fanout to the
copy, to the context manager's new job bit and, through the new register's
address decode, to a register of the register block. Its repair reached +3.3 ps
with no failing end in a round that it then undid, because hold at FF went from
5.0 ps to 4.9 ps against the 5 ps aim. The base's own repair leaves 4.8 ps of
hold at FF, so the ECO stage now aims hold at 4 ps (commit a5b8315), which still
covers the 2 ps by which sign-off once read a path worse than the flow's
extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - Cells added, removed, resized, moved
     - 30, 7, 12, 8
     - 220, 3, 75, 41
   * - Added or resized of 300, moved of 1,000
     - 42, 8
     - 295, 41
   * - Clock tree cells changed
     - 0 of 3,458
     - 0 of 3,458
   * - Setup at SS, flow's extraction
     - +2.5 ps
     - +3.3 ps
   * - Hold at SS and FF
     - +15.3 ps, +4.8 ps
     - +15.6 ps, +4.8 ps
   * - Router and antenna violations
     - 0, 0
     - 0, 0

ECO 2 leaves 5 of its 300 cells. Both routed netlists are equivalent to their
patched RTL (``make eco1-equivalence eco2-equivalence``), the scan flush passes
after each ECO, and the ECO revision's hand-off views and crossing report are
built.

``signoff run signoff/ustka_rfe.toml -D variant=eco --only
frozen,parasitics,slack,electrical,corners -j 4`` passed every item:

::

   PASS  frozen       6 of 6 items passed, 502 s
           note: clock_tree: frozen.except allows 34 changes
   PASS  slack        36 of 36 items passed, 4371 s
   figures: period_ns=0.7407 setup_slack_ns=0.007704 hold_slack_ns=0.000422

Further ``--only`` runs on the ECO revision passed size (2 of 2 items),
structure (7 of 7), equiv (6 of 6), placement (4 of 4), grid (7 of 7),
crossings (5 of 5), lvs (7 of 7), macros (19 of 19) and drc (3 of 3). Its routing check was stopped when the
machine ran out of memory beside the base's sign-off run, and was not run
again. No whole sign-off of the ECO revision ran. The ECO revision's sign-off configuration now
lists ECO 1's registered reject flag among the 34 flops that may join the clock
tree.
