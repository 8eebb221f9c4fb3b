Run 25: ECO 2's MTU select from flops, on run 22
================================================

Run 24 missed setup by 74.6 ps after ECO 2, because the gather's MTU copy took
its select from the context manager's job load mux in the load cycle, across the
die. Patch 02 now has the context manager send the spare bit of the job that
would load next into its job register, in that register's own order (direct,
staged, returned, then the forwarded job), and a flag that some job would load.
Neither depends on the gather's ready. The gather forms the free condition of
the job register itself and loads ``mtu_q <= ((job_free && next_job_waiting) ?
next_job_spare : job.spare) ? mtu_alt : mtu``, so the path across the die
starts from flops. ``job_valid`` is the context manager's ``job_held``, so
``!job_valid || job_ready`` is its own free condition. A copy of the RTL that
kept the old load mux beside the new one checked every cycle of all twelve bench
runs that the free conditions, the load and the selected spare bit agree, and a
check made wrong on purpose fired. The case files regenerate unchanged, and the
ECO bench passes all twelve runs. Patch 01 is that of run 24.

``make eco2`` built ECO 2 on run 24's ECO 1 database.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1 (run 24)
     - ECO 2
   * - Cells added, removed, resized, moved
     - 24, 2, 6, 3
     - 212, 3, 70, 36
   * - Added or resized of 300, moved of 1,000
     - 30, 3
     - 282, 36
   * - Clock tree cells changed
     - 0 of 3,475
     - 0 of 3,475
   * - Setup at SS, flow's extraction
     - +10.5 ps
     - +10.6 ps (routed before repair: −367.0 ps)
   * - Hold at SS and FF
     - +17.5 ps, +5.4 ps
     - +17.5 ps, +5.4 ps
   * - Router and antenna violations
     - 0, 0
     - 0, 0
   * - Equivalence of the routed netlist with the patched RTL
     - ``EQUIVALENT``
     - ``EQUIVALENT``

The misses of run 24 in the context update stage and the register read data
went with the cross-die select. ECO 2 now uses 282 of its 300 cells, most of
the rise from resized cells (12 in run 24, 70 here).

Not run
-------

No sign-off run, no crossing report and no hand-off views of the ECO revision.
The scan flush passed on ECO 2's database in 599 s.
