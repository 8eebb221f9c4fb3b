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

Both patches were later rebased onto added bench cases (commits d7227ac,
8bac1c4 and 47d4d45). Their RTL hunks are unchanged, and the patched copy's RTL
equals the one that these databases were built from, file for file.

Sign-off
--------

``signoff run signoff/ustka_rfe.toml -D variant=eco --record -j 10 --out
build/signoff/eco`` ran on run 21's ECO 2 database (commit 6e634e3).
A first start at commit bb85095 failed the ``frozen`` group's
clock tree item on ``u_context.u_update.staged_job[0][8]`` and
``staged_job[1][8]``: ECO 2 adds these two flops beside ``direct_job[*][8]``,
and the exception list still held the 31 flops of the earlier RTL's ECOs.
Commit 6e634e3 lists all 33 flops that ``eco_changes.txt`` of both stages
gives, and the run was started again. Its groups:

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 92 s
   PASS  design       14 of 14 items passed, 97 s
   PASS  bench        16 of 16 items passed, 140 s
   PASS  structure    7 of 7 items passed, 187 s
   PASS  crossings    5 of 5 items passed, 593 s
   PASS  equiv        6 of 6 items passed, 631 s
   PASS  mutants      2 of 2 items passed, 964 s
   PASS  coverage     3 of 3 items passed, 990 s
   PASS  frozen       6 of 6 items passed, 1063 s
           note: clock_tree: frozen.except allows 33 changes
   PASS  gatesim      24 of 24 items passed, 1555 s
   PASS  lvs          7 of 7 items passed, 1867 s
   PASS  rtl          7 of 7 items passed, 2107 s
   PASS  drc          3 of 3 items passed, 2705 s
   PASS  placement    4 of 4 items passed, 4825 s
   PASS  electrical   13 of 13 items passed, 5644 s
   PASS  parasitics   3 of 3 items passed, 5654 s
   PASS  slack        36 of 36 items passed, 5666 s
   PASS  corners      11 of 11 items passed, 5668 s
   PASS  grid         7 of 7 items passed, 5800 s

The timing group's reports give, in the ``func`` mode, setup slack of +14.5,
+116.7 and +160.5 ps at SS, TT and FF, and hold slack of +16.1, +8.3 and
+2.9 ps. The DRC deck ran on 315 of the die's 1,575 windows. The ``rtl`` group
notes that 1 of its 145,211 compare points rests on 20,000 random cycles and
not on a proof. The mutant draw from the patched RTL left mutants 0, 3 and 25
of all modules and 104 and 109 of control logic (27 of 30 and 18 of 20).
Mutants 0, 3 and 104 sit in logic that only an overlapped datagram reaches,
which ECO 1 drops, and 109 is the base's argued survivor. Mutant 25 holds the
write enable of bank 1's low page macro at 1, which the ``exhaust`` run's paired
read section of patch 01 did not catch on this RTL. Commit 47d4d45 adds a
second section of one-row pages that catches it, and the draw then gives 28 of
30 and 18 of 20 (*Ustka-RFE verification plan*, section *Mutants of the ECO
revision*).

The run ended after 6 hours 1 minute with ``SIGNOFF OPEN``: 28 groups passed,
``frozen`` among them, and only the latency goal is open. The groups that
ended after the timing group's port audit:

::

   PASS  power        4 of 4 items passed, 13641 s
   PASS  exceptions   3 of 3 items passed, 19850 s
   PASS  constrained  19 of 19 items passed, 19852 s
   PASS  clocks       16 of 16 items passed, 19852 s
   PASS  sdc          21 of 21 items passed, 19853 s
   PASS  ir           2 of 2 items passed, 20690 s
   PASS  macros       19 of 19 items passed, 20776 s
   PASS  routing      5 of 5 items passed, 21607 s
   OPEN  goals        5 of 6 items passed, 0 s
           fail bench_latency_cycles: 26 (at most 17) [open: ...]
   SIGNOFF OPEN ustka_rfe-eco (not signed off): 28 passed; open: goals;
     not applicable: antenna, rebuilt, levels, faults, record

The ECO goals held: 331 cells added or resized for both ECOs together (at most
600), and the moves within 2,000. Its figures are in ``runs/signoff.csv``.

The crossing report on the run's extraction (``make crossing-report
CROSSING_BUILD=build/ustka_rfe_eco2
CROSSING_SPEF=build/signoff/eco/parasitics/SS.spef``):

::

   from      to        corner    setup ps    hold ps   paths
   clk       ctrl_clk  ss           217.9       42.3     129
   clk       ctrl_clk  ff           375.7       16.6     129
   ctrl_clk  clk       ss            23.2       91.9      85
   ctrl_clk  clk       ff           341.4       27.0      85
