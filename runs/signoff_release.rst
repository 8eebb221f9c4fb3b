Release runs of run 18 and run 19
=================================

``make signoff`` ran on a fresh clone of commit 70c158b, with an empty
``build/``, and with the release bars: ``SIGNOFF_ARGS="-j 12 --release"``. The
design files of that commit (RTL, constraints, flow, ECO patches and scripts)
are those of release 1.0 (commit 49f6281, tag ``v1.0``); later commits change
documents and the clock report.

The first call, with ``SIGNOFF_ARGS="-j 12 --record --release"``, built both
revisions from the RTL to GDS and their views in 14 minutes, and each of its
two sign-off runs stopped at once with ``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``: the sign-off command
takes ``--record`` and ``--release`` only in separate runs. The project's checks
that ``make signoff`` runs after each sign-off passed in that call, among them
both ECO equivalence proofs (``EQUIVALENT``, exit 0) and the scan flush of the
base and of both ECO databases (16 of 16 chains each). The three databases came
out byte for byte as run 18 and run 19 (MD5 bef2700c…, b2a90a96…, 5bc05ef3…).
The second call, in the same checkout with ``SIGNOFF_ARGS="-j 12 --release"``,
rebuilt nothing and ran the two release runs and the project's checks again.
The record, ``runs/signoff.csv``, stays as the whole runs of
``runs/signoff_run18.rst`` wrote it, and the release runs compare their figures
with it.

Base revision
-------------

The base's release run took 7,366 s (2 hours 3 minutes) at twelve jobs, longer
than the whole run's 6,456 s at eight. Its timing group ran the six mode and
corner sessions and then the two audits at SS one after the other, each on one
thread, and took 1 hour 46 minutes of it; more jobs do not shorten that. It ended with ``SIGNOFF FAIL``, and the only item that fails
is the latency goal, which stands in ``signoff/pending``; under the release bars
an open item fails:

::

   PASS  lock 2/2, size 2/2, structure 7/7, bench 16/16, design 14/14, equiv 6/6
   PASS  coverage 3/3, crossings 5/5, mutants 2/2, gatesim 24/24, rtl 7/7
   PASS  placement 4/4, power 4/4, drc 3/3, grid 7/7, parasitics 3/3, electrical 13/13
   PASS  slack 36/36, corners 11/11, lvs 7/7, exceptions 3/3, constrained 19/19
   PASS  clocks 16/16, sdc 21/21, macros 19/19, ir 2/2, routing 5/5, record 18/18
   FAIL  goals        3 of 4 items passed
         fail bench_latency_cycles: 20 (at most 17) [open: ...]
   SIGNOFF FAIL ustka_rfe-base (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of run 18's whole run (``runs/signoff_run18.rst``),
and the record check passed on all 18 recorded figures. Worst slack in ps,
setup and hold: func SS +7.7 and +20.4, TT +96.8 and +12.3, FF +145.3 and +4.4;
shift SS +6,558.6 and +20.4, TT +6,692.0 and +12.3, FF +6,745.8 and +4.4. Port
register skew 36.5 ps at SS (at most 37.0 ps), clock slew 42.7 ps, IR drop
1.75%, 369.9 mW, 60.5% utilization of a 148,679 um2 die, 124,018 synthesized
and 154,893 placed cells, mutants 29 of 30 and 19 of 20.

ECO revision
------------

The ECO revision's release run (``-D variant=eco``) took 5,948 s (1 hour 39
minutes) at twelve jobs and ended with ``SIGNOFF FAIL``. As on the base, the
only item that fails is the open latency goal:

::

   PASS  lock, size 2/2, structure 7/7, bench 16/16, equiv 6/6, design 14/14, crossings 5/5
   PASS  coverage 3/3, frozen 6/6, mutants 2/2, rtl 6/6, gatesim 24/24, drc 3/3, placement 4/4
   PASS  lvs 7/7, electrical 13/13, parasitics 3/3, slack 36/36, corners 11/11, grid 7/7, power 4/4
   PASS  exceptions 3/3, constrained 19/19, clocks 16/16, sdc 21/21, ir 2/2, macros 19/19, routing 5/5
   PASS  record 19/19
   FAIL  goals        5 of 6 items passed
         fail bench_latency_cycles: 20 (at most 17) [open: ...]
   SIGNOFF FAIL ustka_rfe-eco (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The frozen group counts 214 cells added, 77 resized (291 of at most 600), 24
removed and 126 moved (at most 2,000) over both ECOs, with no change to ports,
pins, pin order, outline or clock tree. Every figure equals that of run 19's
whole run, and the record check passed on all 19 recorded figures. Worst slack
in ps, setup and hold: func SS +7.0 and +20.4, TT +98.4 and +12.3, FF +145.6
and +4.4; shift SS +6,558.6 and +20.4, TT +6,692.8 and +12.3, FF +6,746.0 and
+4.4. Port register skew 36.5 ps at SS, clock slew 42.7 ps, IR drop 1.75%,
370.0 mW, 60.6% utilization, 124,268 synthesized and 155,083 placed cells. The
mutants give 27 of 30 and 18 of 20, with survivors 0, 3 and 13 and 101 and 105,
as the verification plan gives them.

Neither revision is signed off, since only ``SIGNOFF PASS`` is, and the release
bars fail both on the latency goal alone.
