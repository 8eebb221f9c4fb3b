Run 23: ECOs on run 22
======================

Both ECO patches were brought onto the RTL of run 22 with the same functional
change as before. Patch 01 merged without a conflict and its RTL hunks are line
for line those of run 21. In patch 02 the gather's copy of the MTU now loads in
every cycle, because the gather reads the MTU when it takes a job and keeps each
job's cut decisions in its job ring, so the ECO's select reads
``mtu_q <= next_job_spare ? mtu_alt : mtu`` without a hold term. The ECO bench
passes all twelve runs with both patches and with patch 01 alone, and removing
the overlap term or the MTU select by hand fails the ``overlap`` or the ``mtu``
run.

``make eco1 eco2`` built both revisions from run 22's routed database at commit
0ebeacd.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO 1
     - ECO 2
   * - Cells added, removed, resized, moved
     - 43, 11, 125, 87
     - 196, 8, 31, 18
   * - Added or resized of 300, moved of 1,000
     - 168, 87
     - 227, 18
   * - Clock tree cells changed
     - 0 of 3,475
     - 0 of 3,475
   * - Setup at SS, flow's extraction
     - −33.0 ps (615 endpoints)
     - −230.3 ps (633 endpoints)
   * - Hold at SS and FF
     - +17.5 ps, +5.4 ps
     - +17.6 ps, +5.4 ps
   * - Router and antenna violations
     - 0, 0
     - 0, 0
   * - Equivalence of the routed netlist with the patched RTL
     - ``EQUIVALENT``
     - ``EQUIVALENT``
   * - Scan flush, 16 chains
     - pass
     - pass

::

   eco after: worst 2000 setup endpoints of each path group at ss, by unit
   unit         endpoints  failing   worst ps  worst endpoint
   u_context        1248      617      -30.6  u_context.u_update.update_old[120]$_DFFE_PP_/D
   u_gather          729       11     -230.3  u_gather.mtu_q[2]$_DFF_P_/D
   u_regs            174        5      -22.7  u_regs.u_core.read_data_q[2]$_DFFE_PP_/D

Both revisions miss setup, so run 23 is not a delivered ECO revision. After
ECO 1 the misses lie in the update stage's stored runs: the overlap result of
ECO 1 joins the run compare, which on run 22's RTL already takes the middle
stage's runs through a three-way select (*Ustka-RFE specification*, section
*Context loop*), and the ECO's two rounds of repair on the routed database
brought −225.8 ps to −33.0 ps. After ECO 2 the gather's MTU copy misses by
230 ps, because the job's spare bit now selects the MTU in the cycle in which the
copy loads, from the context manager across the die. Patch 02 must register
that select a cycle ahead, as run 21's gather did with its hold term, and patch
01's overlap term must leave the compare's critical cone, before the ECO
revision can close. ``signoff/pending`` lists both misses.

Not run
-------

No sign-off run, and no hand-off views of the ECO revision. The scan flush
passed on both revisions' databases.
