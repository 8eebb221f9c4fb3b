Run 27: offer queue and option walk
===================================

Run 27 took the RTL of commit 64e07d3 through the whole flow: run 26's RTL with
the lead's write check worked out a cycle ahead and the lead's third and fourth
rows in flops of their own. The function is that of run 26. It routed with no
router violation and missed setup by 23.4 ps at SS, on 236 endpoints.

::

   final: ss, setup WNS -23.4 ps TNS -1324.8 ps (236 endpoints), hold WNS 6.4 ps TNS 0.0 ps (0 endpoints)
   u_context          70       13      -14.6  u_context.u_update.update_runs[43]$_DFFE_PP_/D
   u_gather         1878      216      -23.4  u_gather.u_planner.queue_page[8]$_DFFE_PP_/D

Of the 70 worst paths, 29 ran through the IPv4 option walk, from the walker's
slot to its sum and its copy of the options, and 20 from the offer queue's rows
through the issuer's pop back into the queue. The walk's path was also the
latest of synthesis's estimate. The pop's path reached every row of the queue,
because the queue shifted its eight rows by the pop, and the tree put its
launching flops 60 to 70 ps later than its capturing ones. Repair with more
rounds, with any gain and with a higher price of area on run 27's routed
database reached -24.5 ps in each case, so the repair settings stay.

Commit f011f69 keeps the two rows on offer in head flops that only the pop
steers, leaves the job's other rows in place by their index, and has the walker
copy the options of its slot as it starts, so that a step reads them from flops.
Every bench run passes with the same latencies. Run 28 is the layout of that
RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Setup at CTS (ps)
     - Setup after routing (ps)
     - Setup after repair (ps)
   * - 26
     - 4b294cc
     - -14.4
     - -36.5
     - -17.4
   * - 27
     - 64e07d3
     - -54.3
     - -45.9
     - -23.4
   * - 28
     - f011f69
     - -54.9
     - -20.5
     - +2.5
