Run 12: overlapped latency chain
================================

``latency_cycles`` reads 20 in the workload run against its limit of 17. The
earlier changes (commits d6b7fa2, 16c0ece and 3db511f) each shortened stages of
one serial chain, which runs from the last input beat through the ingress, the
context update, the gather and the page buffer to the output register. This
attempt overlaps the chain instead. The gather sets up the datagram while its
completing fragment is still arriving, and the context manager's verdict then
confirms or cancels the setup. The change was written against *Ustka-RFE
specification* and reviewed before any RTL was written. The review showed that it
cannot reach 17 on the workload run, so it was not taken.

Measured chain
--------------

The workload run on commit 9e78739 (RTL unchanged since 67621c6) passes:

::

   python3 scripts/run_bench.py --build build/bench --models sim/cells/*.v sim/macros/*.v --only workload
   bench: test=workload            PASS    0.8 s  build/bench/test=workload.log

   FIGURE ingress_cycles_1500 47
   FIGURE egress_cycles_1500 47
   FIGURE latency_cycles 20
   BENCH PASS

The figure has ten samples, and every one is 20 cycles: the nine 1,500-byte
datagrams (even output frames 0 to 16) and frame 114, a 64-byte unfragmented
IPv4 packet of two beats that completes with the egress idle. The testbench prints
only the largest sample, so the samples were read from a copy of it with one
added display line, which is not kept.

Cycle k is the k-th edge after the edge that accepts the last beat of the
completing fragment, and the register named is loaded at that edge. The current
chain comes from a simulation trace of a 1,500-byte sample. The proposed one is
the verdict path of the change, and the gather's own work runs beside it as the
setup path below.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Current (job path)
     - Proposed (verdict path)
   * - 0
     - Ingress input register, last beat
     - Same
   * - 1
     - Parse register
     - Same
   * - 2
     - Realign register, last full beat
     - Same
   * - 3
     - Realign register, tail beat
     - Same
   * - 4
     - Mask and compress register
     - Same
   * - 5
     - Running sum register
     - Same
   * - 6
     - End event (folded sum) and payload register
     - Same
   * - 7
     - Pages event, middle update stage fires
     - Same
   * - 8
     - Last update stage (checks), job forwarded
     - Last update stage (checks)
   * - 9
     - Job register, taken by the gather
     - Confirm register in the context manager
   * - 10
     - Record and link requests, header store port
     - Confirm landing register at the gather (checksum flag of the slot)
   * - 11
     - First row request, header SRAM output
     - Output register
   * - 12
     - Page buffer bank register
     - First beat transferred
   * - 13 to 16
     - SRAM, bank output, group select, port select (header ready at 15)
     -
   * - 17
     - Packer landing register
     -
   * - 18
     - Egress window (bypass)
     -
   * - 19
     - Output register
     -
   * - 20
     - First beat transferred
     -

The setup path counts from the edge S that loads the setup register. The first
row request is loaded at S + 2, the page buffer returns the row at S + 7, the
packer lands it at S + 8, the egress window holds it at S + 9 and the output
register at S + 10. The first beat is therefore transferred at the later of
cycle 12 and cycle S + 11.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sample
     - Setup leaves
     - Current
     - Proposed
   * - 1,500-byte datagrams (nine)
     - about S = −38
     - 20
     - 12 (estimate)
   * - Frame 114, 64 bytes, two beats
     - S = 8 at best
     - 20
     - 19 to 20
   * - ``latency_cycles``
     -
     - 20
     - at least 19

Review
------

The review confirmed the verdict path of 12 cycles against the trace, the setup
path of S + 11, the 12 cycles of the 1,500-byte samples and an unchanged
throughput. It found four serious faults and five minor ones, which are listed
as DR-20 to DR-28 in *Ustka-RFE design review*. The one that decides is DR-20:
frame 114 still takes at least 19 cycles. The other serious faults are a cancel
that clears the state of a job taken behind it, a setup sent to a busy gather
whose answer is lost, and an overlapping completing fragment sent without its
verify pass. Each has a fix, but none of them changes the figure.

What limits it
--------------

Frame 114 has its key event at cycle 0 and no tag hit, so there is no state read,
and it reaches the middle update stage at cycle 5. It holds offset 0, so a setup
must wait for its start event. Its only full payload row reaches the page buffer
port at cycle 6 and its tail row at 7, and the start event and the pages event
both come at 7 at the earliest, so the update fires in the same cycle. A setup at
S = 8 gives 19, and the job path gives 20.

The rows of a short packet must still pass the page buffer's write, the read path
(bank register, SRAM, bank output and two select levels), the packer, the egress
window and the output register. Overlapping the verdict removes none of these
stages. Reaching 17 for such packets needs a path that passes short datagrams
around the page buffer, which is a different architecture.

Decision
--------

The change is not taken. No RTL was written, so nothing is reverted, and the
specification keeps its latency rules with a short note on this study.
``latency_cycles`` stays at 20, and the miss stays listed in ``signoff/pending``.

The 12 cycles for the 1,500-byte samples are counted from the specification and
the trace, not simulated. The timing of the new paths (the job register's fourth
source, the confirm's fan-out from the context loop to the east edge, the setup
offer from the update fire) was not assessed.
