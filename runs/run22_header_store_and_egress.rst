Run 22: header store, egress rate and latency repairs
=====================================================

Reason for the RTL change
-------------------------

Runs at the block's ports found that run 20's RTL lost a valid datagram behind
two colliding offset-0 fragments, sent a datagram with the header of a copy of
its offset-0 fragment that was itself dropped, missed 20 cycles of latency for
datagrams whose records were read after the job, and sent short datagrams and
datagrams of several records below one beat a cycle, so that sustained short
fragments lost datagrams for lack of pages. Each got a case in the testbench
that fails on run 20's RTL (commit b2219b5).

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Fault
     - Run
     - Failing line on run 20's RTL
   * - A second failed key compare found the one-word restore register taken,
       so a held datagram kept the wrong key and was lost
     - ``drops``
     - ``register 128 read 00000007 (0), expected 00000005``, ``expected output
       frames 398 to 398 never came, frame 399 follows``
   * - An offset-0 fragment wrote its header at its key event, before its
       update dropped it for a frame length error or as a duplicate
     - ``order``
     - ``output frame 1394: 620 bytes, expected 620; first difference at byte 1
       (got 88, expected 20)``
   * - A datagram whose records were not in the gather's record list read them
       after the job, and a one-byte last fragment cost another cycle
     - ``workload``
     - ``latency of output frame 185 is 26 cycles, above 20``, ``latency of
       output frame 190 is 21 cycles, above 20``
   * - A backlog of two-beat datagrams left at one every 2.7 cycles, and one of
       three-record datagrams at one every seven
     - ``backpressure``
     - ``egress rate: backlog of 30 frames took 81 cycles for 60 beats``, ``took
       213 cycles for 90 beats``
   * - 1,000 datagrams of three 24-byte fragments, back to back, filled the
       pages with completed datagrams
     - ``backpressure``, ``timeout``
     - ``expected output frames ... never came`` (264 of 1,000 IPv4 datagrams
       and 319 of 1,000 IPv6 datagrams lost)

The mends, in the specification's terms:

* An offset-0 fragment that hits its context only reads the stored header. Its
  own header waits in one of eight hold entries and is written after its update
  only if the update stores the fragment. The restore register is gone
  (*Tag match*, *Context loop*).
* The gather takes a job as soon as its read side can start it, up to eight
  between take and release, and gives slots in job order. A slot is freed with
  the first beat of its datagram's last fragment, and the completion queue
  reads its entries ahead into a ring of four (*Re-fragmentation*, *Context
  loop*).
* At the verdict of a fragment that joins a held datagram, the context manager
  names its context, and the record port reads that context's records into one
  of two record tables in the gather. The planner holds two jobs and reads the
  next job's records while it sweeps the last. The first rows of a job whose
  first 32 bytes lie in short records are offered from its table
  (*Re-fragmentation*).
* A fragment right behind another of its context in the update queue skips its
  state read and takes that fragment's result at its update, so one datagram's
  fragments update one a cycle (*Context loop*).

Three changes shortened the new gather paths that synthesis's estimate missed by
far: the rows offered at a job's start are picked by one-hot flops, a record
write's table is found as the write lands, and a job's first two rows are
loaded into the offer queue at its take. Without them synthesis estimated a
miss of 283 ps and aimed only at what it could reach, and placement missed by
369 ps throughout the design.

With the new RTL all twelve bench runs pass, with the chain bank check bound in,
and the workload prints ``FIGURE ingress_cycles_1500 47``, ``FIGURE
egress_cycles_1500 47`` and ``FIGURE latency_cycles 20``. The backpressure run's
backlogs leave as 60 beats in 60 cycles (two-beat IPv4 and IPv6), 90 in 90 and
120 in 120 (three records, IPv4 and IPv6), and both sets of 1,000 datagrams
are sent without a drop.

Layout
------

``make final`` built the block from the RTL of commit 0ebeacd at four threads in
13 minutes, and a second build from the same inputs gave the same figures. The
flow and its settings are those of run 20.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 22
   * - Synthesized cells, SLVT share
     - 147,926, 11.7%
     - 165,033, 8.5%
   * - Die, utilization with taps at the floorplan
     - 448.686 x 345.600 um (155,066 um2), 58.5%
     - 456.948 x 352.080 um (160,882 um2), 58.5%
   * - Placed, before repair: setup WNS at SS
     - −153.9 ps; +13.4 ps after repair
     - −455.7 ps; −334.4 ps after repair
   * - Clock tree stage before repair: setup WNS at SS
     - −432.2 ps; +15.4 ps after repair
     - −646.2 ps; −40.4 ps after repair
   * - Global route: setup at SS
     - −13.7 ps (1 endpoint)
     - −11.8 ps (76 endpoints)
   * - Flow's extraction after repair: setup at SS, hold at SS and FF
     - +12.0 ps, +5.1 ps at FF
     - +10.5 ps, +17.5 ps and +5.4 ps
   * - Router violations, antenna violations
     - 0, 0
     - 0, 0
   * - Design area, utilization at the end
     - 91,841 um2, 61%
     - 96,932 um2, 62%

Placement alone no longer judges this RTL: its repair stops early at a large
miss ("target taken to be out of reach") and leaves −334 ps, which the repair
after the clock tree brings to −40 ps and the repair on extracted wires to
+10.5 ps. Of the earlier combinations of these changes, placement read −7 ps
to −369 ps for RTL that differed in a few lines, so the placed figure moves far
with small changes of the netlist.

The ECO revision on this layout is run 23 (*Run 23: ECOs on run 22*).

Not run
-------

No whole sign-off has run on this layout. The README states which sign-off
groups ran on it.
