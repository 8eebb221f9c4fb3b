Run 21: both ECOs on run 20
===========================

``make eco1 eco2`` applied the two patches of ``eco/`` to run 20's routed
database (the base with the repaired RTL), at four threads. Both patches apply
to the repaired RTL as rebased (commits 830746f, 9e7b790 and 2e52957), and ECO
1 still lands on the record compare inside the context loop.

ECO 2 missed setup at the stage of commit 9a3da6a: after its repair, 11 ends
of ``u_gather.mtu_q`` were left at −33.3 ps at SS. Their worst path runs from
``u_context.u_update.staged_count[0]`` through the context's job select (an
``INVx1`` of 93.5 ps, an ``AO21x1`` of fanout 10, a ``BUFx2`` and an ``INVx2``
of fanout 10) into the ECO's MTU select (``AO32``, 12 loads) and the gather's
MTU copy. Before the repair, the worst path to those ends came from
``u_gather.u_framer.slot_release[1]`` through the new select cells, and the
stage frees only each end's worst path. The repair sped that path up, and the
path through the held job select cells then missed.

Commit ab556d1 gives the ECO stage a second repair pass: where setup or hold
still misses after the first, the wires are extracted anew, the paths that then
miss are freed, and the repair runs again. ECO 1 meets timing after its first
pass, needs no second, and came out byte for byte as before the change (MD5
``9eb97c66d78188c5d543b73d7707ea0f``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (start)
     - ECO 1, first route
     - ECO 1
     - ECO 2, first route
     - ECO 2, after pass 1
     - ECO 2
   * - Setup WNS at SS
     - +12.0 ps
     - −251.8 ps (108 endpoints)
     - +12.0 ps
     - −400.1 ps (26 endpoints)
     - −33.3 ps (11 endpoints)
     - +10.4 ps
   * - Hold WNS at FF
     - +5.1 ps
     - +5.1 ps
     - +5.1 ps
     - −7.7 ps (1 endpoint)
     - +5.1 ps
     - +5.1 ps
   * - Router violations
     -
     - 0
     - 0
     - 0
     - 0
     - 0

ECO 1 left 111 ends under the repair's 10 ps setup margin, fewer than the 150
at which the stage frees only the cells that two or more paths share, so every
failing path was left free.

.. list-table::
   :header-rows: 1

   * - Cells
     - Added
     - Removed
     - Resized
     - Moved
   * - ECO 1, from run 20
     - 23
     - 6
     - 100
     - 51
   * - ECO 2, from ECO 1
     - 185
     - 11
     - 23
     - 10

That is 123 and 208 added or resized of the 300 allowed, and 51 and 10 moved of
1,000, each ECO within its own bounds, which the stage checks. None of the 2,690
clock tree cells changed in either step. ECO 2 buffered ``rx_axis_tuser[9]`` at
its pin for its two new logic loads. Both routed netlists were proved equal to
their patched RTL with ``scan_en`` at 0 (``make eco1-equivalence``, ``make
eco2-equivalence``, ``EQUIVALENT``, exit 0), and the scan flush passed on all
16 chains after ECO 1 (46,267 flops) and after ECO 2 (46,298 flops). ``make
views VIEW_BUILD=build/ustka_rfe_eco2`` wrote the ECO revision's hand-off views.

Both patches were later rebased onto added bench cases (commits d7227ac and
8bac1c4). Their RTL hunks are unchanged, and the patched copy's RTL equals the
one that these databases were built from, file for file.
