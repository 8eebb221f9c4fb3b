Run 26: record table repairs, first layout
==========================================

Reason for the RTL change
-------------------------

Runs at the block's ports found that run 22's RTL (commit 0ebeacd) sent wrong
bytes, and could stop the egress inside a frame, when the fragments of three or
more datagrams interleaved, and that a datagram whose last fragment is one beat
long and whose records are read after that fragment's verdict took 21 cycles.
Each got a case in the testbench that fails on commit 0ebeacd (commit e9c0852).

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Fault
     - Run
     - Failing line on run 22's RTL
   * - A job started from a table's lead used rows kept for the context that the
       table held a cycle before
     - ``order``
     - ``output frame 1415: 116 bytes, expected 116; first difference at byte 44
       (got 08, expected 40)``
   * - A record write matched to its table a cycle ahead landed in another
       context's records when a hinted read replaced that table, and a new hinted
       read landed in the table that a new write took
     - ``random``
     - ``gather record table does not cover the datagram in order``
   * - A job started from its lead freed its planner entry before its lead's
       records were back, and the late record landed in the next job's entry
     - ``random``
     - ``output stopped after 288 bytes of output frame 269, expected 473 bytes``
   * - The wait for hinted reads ended a cycle after the table held every
       record, and slot 0 was read a cycle after the naming
     - ``workload``
     - ``latency of output frame 196 is 21 cycles, above 20``

The mends, in the specification's terms (*Re-fragmentation*):

* A lead's rows, count and rest are used only if they were kept for the job's
  context, all from the same cycle, and only if the record write that lands as
  the job starts leaves the first 32 bytes alone.
* A table whose record write lands in a cycle is never replaced in that cycle,
  and a new hinted read of another context is dropped when a new write takes a
  table in the same cycle.
* A job's planner entry is freed only once every record it read has returned.
* The wait for hinted reads ends by table completeness worked out a cycle ahead,
  and the record port reads slot 0 of a named context in the cycle of the naming.

With the new RTL all twelve bench runs pass, with ``FIGURE latency_cycles 20``.
Seeded runs of interleaved short fragments beyond the bench's two blocks (14
more seeds, each of 60 groups) also passed; they are not kept as cases.

Layout
------

Run 26 took the RTL of commit 4b294cc through the whole flow, with the scan
chains' new end choice (below). It routed with no router violation and missed
setup by 17.4 ps at SS.

::

   final: ss, setup WNS -17.4 ps TNS -284.4 ps (65 endpoints), hold WNS 15.5 ps TNS 0.0 ps (0 endpoints)
   u_gather         1810       48      -17.4  u_gather.u_planner.queue_length[7]$_DFFE_PP_/D

The worst paths ran from the slot of the record write that lands at a job's
take, through the check of the table's first 32 bytes, to the offer queue, and
from the offer count through the issuer's pop to the queue's shift. Commit
64e07d3 works the write check out a cycle ahead and keeps a lead's third and
fourth rows in flops of their own. Repair with more rounds and a higher price of
area on run 26's routed database gained nothing (-17.4 ps), so the settings stay.

Scan chain ends
---------------

Run 22's chain order by clock arrival put each chain's latest clock at
``scan_in`` and its earliest at ``scan_out``, 37.8 ps from the mean of ``clk`` at
SS. The reorder now takes both ends from flops within 2 ps of the mean on the
tree's estimate. In run 26 they lie up to 34.8 ps from the mean after routing:
two pagebuf read flops moved 35 ps from their estimate.
