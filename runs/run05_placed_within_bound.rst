Run 05: placed timing within 5% of the period
=============================================

The same flow as run 04 on the RTL with the allocator's grouped slot encoder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Synthesized cells
     - 123,159
     - 123,658
   * - Placed setup WNS, TNS at SS
     - −44.6 ps, −0.66 ns
     - −35.8 ps, −1.43 ns (115 endpoints)
   * - After the clock tree: setup WNS, TNS at SS
     - +5.3 ps, 0
     - −44.3 ps, −4.92 ns (348 endpoints, all in the gather's output skid)
   * - After the clock tree: hold WNS at FF
     - +5.3 ps
     - +5.1 ps, 8,776 hold buffers
   * - Utilization after the clock tree
     - 61%
     - 60%
   * - SLVT share
     - 6.8%
     - 6.9%

The placed WNS of −35.8 ps is within the bound of 37 ps (5% of 740.7 ps), with
scan flops, clock gates, 5% derates and 22 ps of uncertainty. Placed worst
endpoints by unit::

    u_alloc     16 failing   -35.8  u_alloc.u_pick.candidate_slot[6]
    u_gather    85 failing   -32.5  u_gather.u_header.checksum_1[32]
    u_context    7 failing   -25.7  u_context.u_tags.tick
    u_ingress    7 failing   -20.4  u_ingress.u_header.first_sum_q[11]

The clock report (``scripts/clock_report.tcl`` on the tree) gives, at SS, a
register insertion delay of 369.5 to 451.1 ps (mean 397.4, skew 81.6 ps), macro
clock pins 286.3 to 396.1 ps, and ``ctrl_clk`` registers at 401.8 ps, 4.4 ps
from the mean of ``clk``. At FF the registers span 227.0 to 296.0 ps.

Diagnosis
---------

The allocator's candidate slot still leads, 9 ps better than in run 04; the
remaining placed paths are spread over four units. After the tree the setup
result moved from +5.3 ps in run 04 to −44.3 ps here, all of it in the gather's
output skid register, which shows how much the tree's skew (81.6 ps among
registers) moves single paths between runs. The routing stage is next.
