Release runs of run 18 and run 19
=================================

``make signoff`` ran on a fresh clone of commit 70c158b, with an empty
``build/``, and with the release bars: ``SIGNOFF_ARGS="-j 12 --release"``. The
design files of that commit (RTL, constraints, flow, ECO patches and scripts)
are those of release 1.0; later commits change documents and the clock report.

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
