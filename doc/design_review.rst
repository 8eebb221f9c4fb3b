Ustka-RFE design review
=======================

The plan was reviewed against the requirements before design work began,
independently of its writing. The review worked concrete cases through it step
by step (area and pins against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards),
recomputed its budgets, and reported only faults that it could show. A second
review of the revised plan found DR-15 to DR-19. Every fix of DR-01 to DR-19 is
in *Ustka-RFE specification*, except the part of DR-03 that was not built, and
each of these findings is covered by a named testbench run (``+test=NAME``), a
testbench assertion, the allocator's unit testbench or a sign-off check. DR-20
to DR-28 come from a review of an overlapped latency chain, a change to the
specification that was not built, and are covered by its run record.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 32 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-01
     - Two unfragmented packets with the same key (IPv6 without a fragment
       header, or IPv4 with DF and identification 0) arrive back to back. The
       second hits the first one's tag before completion invalidates it, is
       taken as an overlapping fragment, and is never sent.
     - serious
     - A packet that is not a fragment takes a context without a tag and is
       complete at its own update. A fragment whose context completed while it
       was in flight is dropped as a duplicate.
     - ``+test=order``: same-key unfragmented IPv4 and IPv6 back to back, and a
       duplicate one beat after the completing fragment. Every packet leaves
       once and the counters are checked.
   * - DR-02
     - Every fragment ends in a partial row, so 1,500-byte IPv4 fragments need
       47 row reads for 47 output beats and 200-byte fragments need 52. Any read
       that waits behind a write costs an egress cycle, and
       ``egress_cycles_1500`` exceeds 47.
     - serious
     - Two read outputs, and the gather reads the next page's first row while
       it finishes the current one. Chained pages never share a bank. A bank is
       never read and written in one cycle, because the page writer leaves a
       bank before the gather enters it. Between fragments the allocator
       avoids the bank of the datagram's own tail page.
     - ``+test=workload``: ``egress_cycles_1500`` at most 47.
       ``+test=backpressure``: interleaved 200-byte fragments with the egress
       rate asserted. The chain bank check of ``make bench`` in every run.
   * - DR-03
     - The last fragment of datagram X is followed by fragment B, whose first
       page lands in the bank of X's first page. B's eight writes win, X's first
       read waits, and the first output beat comes at cycle 19 or 20.
     - serious
     - Partly taken. The allocator leaves the banks that the gather will read
       within eight cycles. B's first page is taken before X's job reaches the
       gather, but once the job names that bank, the page writer ends B's page
       at the next row (while enough unreserved pages remain), and X's first
       read waits three cycles. Avoiding the bank of the offset-0 first page of
       every context with a fragment in flight is not built. The bank would
       come from the context loop's forwarded state for each of the eight
       update queue entries, and reach the allocator as a registered 16-bit
       mask (about 56 flip-flops and a new port) that adds a third term to the
       free-page ranking. The context loop and the free-page pick are both
       known long paths, and the RTL is frozen. The rule would save three
       cycles in a case that none of the ten latency samples of the workload
       run meets, and ``latency_cycles`` reads 20 without contention (DR-20).
     - ``+test=order``: a datagram of 3,960 bytes in three fragments, followed
       at once by a 1,480-byte fragment whose first page lands in the bank of
       the datagram's head page (``INFO contention_latency_cycles 23``), then
       the same with that page in another bank (``INFO
       other_bank_latency_cycles 20``). ``+test=workload``:
       ``latency_cycles`` reads 20 against 17, an open item.
   * - DR-04
     - 85 datagrams hold their first 1,500-byte fragments (510 pages). The 86th
       fragment finds no page, ``rx_axis_tready`` falls, and the fragments that
       would free pages wait behind it until a timeout.
     - serious
     - The ingress never waits for a page, record slot or context. A fragment
       that cannot be covered at its key event is dropped with its datagram and
       counted.
     - ``+test=exhaust``: ``rx_axis_tready`` never falls for lack of a
       resource, and every resource comes back.
   * - DR-05
     - A timeout frees context 5 and its pages while the 47-beat last fragment
       of the same datagram is in flight. A new key takes context 5, the old
       fragment's update lands in it, and pages get two owners and are freed
       twice.
     - serious
     - The timeout scan skips a context with a fragment between its key event
       and its update, and a timeout drop passes through the update stage.
     - ``+test=timeout``, with the assertions that no page is freed twice and
       that no bank holds more than 32 free pages.
   * - DR-06
     - Back-to-back two-beat unfragmented packets ask the single-port header
       store for three accesses in two cycles. The state, link and record
       memories have no spare cycle either (release reads of the head page,
       read-modify-write of the tail link, and a link macro selected by page ID
       bit 8).
     - serious
     - The header store and the state are read for a fragment only on a tag
       hit. Each link entry is written once. Bank bit 0 selects the link macro,
       and the allocator alternates parity. Pages are released by a walk of the
       chain after the gather (DR-16).
     - ``+test=workload``, sustained part: back-to-back two-beat packets and
       fragments with no ``rx_axis_tready`` bubble asserted.
   * - DR-07
     - A 1,500-byte IPv6 packet that arrived unfragmented must be cut for an MTU
       of 1,280, and no identification exists for its fragment header.
     - serious
     - A 32-bit identification counter for IPv6 datagrams that arrived
       unfragmented. IPv4 keeps its identification, and IPv4 with DF set that
       exceeds the MTU is dropped and counted.
     - ``+test=mtu``, checked against the reference model.
   * - DR-08
     - ``MTU`` written to 24 with a 20-byte header gives no payload to a
       fragment. The gather sends header-only fragments forever and the context
       is never freed.
     - serious
     - Both MTU registers reset to 1,500. A datagram for which the MTU less its
       header leaves fewer than 8 bytes is dropped and counted.
     - ``+test=mtu``: the smallest MTUs written during traffic.
   * - DR-09
     - A core reset alone in the middle of a 47-beat output fragment leaves the
       scheduler with a frame whose header does not match its length, and the
       classifier resumes a cut frame at the ingress.
     - serious
     - No change to the logic. The classifier and scheduler sides of both
       streams belong to the core clock domain and are reset with it, so a cut
       frame is discarded on both sides. The specification and the integration
       notes state it, and the testbench resets its stream models with the core.
     - ``+test=core_reset`` and ``+test=ctrl_reset``: each reset alone in
       mid-traffic, and an access in the first cycle after it ends.
   * - DR-10
     - Overlapping fragments, or a datagram of nine or more fragments, can need a
       fifth coverage run before the ninth fragment. Without it the datagram
       times out instead of being sent or dropped.
     - minor
     - A fragment that would need a fifth run drops its datagram and is
       counted.
     - ``+test=overlap``
   * - DR-11
     - A timeout and a checksum failure in the same cycle add 1 to the drop
       counter instead of 2.
     - minor
     - ``DROPS`` adds the number of drop events in the cycle.
     - ``+test=drops``. Every run also checks all counters against the
       reference model at its end.
   * - DR-12
     - The even and odd egress buffer macros do meet. With an even occupancy
       every write and read target one macro.
     - minor
     - A read takes the macro first, and a meeting write waits in a one-row
       holding register.
     - ``+test=backpressure``: ``tx_axis_tready`` toggling.
   * - DR-13
     - The record macro and 16 macro columns leave about 112 um for nine
       channels in a 400 um core, about 12.4 um each. That is below the 14 um at
       which the stock command places taps.
     - minor
     - Taps are placed by script at each row end, or the outline is widened
       when it is fixed at RTL freeze.
     - The tap rule of ``signoff run --early`` on the placed layout in CI.
   * - DR-14
     - Overlapping copies in which the newer one sums to zero pass the UDP
       checksum while the bytes sent differ from the bytes summed.
     - minor
     - The newest-wins rule and this consequence are specified, and the
       reference model follows it. DR-19 now verifies such a datagram over the
       bytes sent.
     - ``+test=overlap``: a zero-sum overlapped copy.
   * - DR-15
     - The gather sends a 16,000-byte datagram for about 500 cycles while 250
       two-beat unfragmented packets complete behind it. A one-fragment
       datagram's header travelled only in its job, and nothing held more than
       one waiting job, so the ingress would have to stop.
     - serious
     - Completed datagrams wait as context indexes in a 256-deep completion
       queue, one entry at most for each context. Job fields and the header are
       read from the context state and the header store under the index, and
       every packet writes its header there.
     - ``+test=backpressure`` and ``+test=order``, with ``rx_axis_tready``
       asserted never to fall for a waiting job.
   * - DR-16
     - A 1,480-byte fragment (six pages) is followed by a copy that covers every
       byte of it. The gather never reads the older pages, and pages were freed
       as the gather read their links, so those six pages never return. After
       85 such datagrams the buffer is empty.
     - serious
     - Pages are freed only by the release engine, which walks the whole
       arrival chain from the head page after the gather has read the last row,
       or on a drop. Overwritten pages are freed once, with the rest.
     - ``+test=overlap``: ``FREE_PAGES`` back at 512 at the end, and no page
       freed twice.
   * - DR-17
     - A 1,500-byte fragment reserves six pages at its key event. The gather
       then approaches the bank of its open page, the page is ended early, and
       the fragment needs a seventh page that was never reserved. With the free
       lists empty, its remaining beats have nowhere to go.
     - serious
     - An allocation failure at any page change fails the fragment. Its
       remaining beats are discarded, its datagram is dropped and counted as
       out of pages at its update, and its own pages are released with the
       chain. The allocator also ends a page early only while enough unreserved
       pages remain, so the failure needs both the gather's bank and nearly
       empty free lists.
     - ``+test=exhaust`` covers the refusal at the key event. The failure at a
       later page change cannot be forced from the ports of the block, so the
       allocator's unit testbench (``make unit-bench``) forces it at the
       allocator's ports. It leaves free pages only in the bank of the open
       page, and a fragment fails at its first page change, at its second, and
       on its last beat. The fragment's pages event must report the failure,
       the dropped chain must return every page, and all 512 pages must then
       be taken again once each. The gather's bank must end a page early
       while pages are plentiful, and must not when no page is unreserved.
   * - DR-18
     - ``rst_n`` falls shortly before a ``clk`` edge. With asynchronous
       assertion the synchronizer output reaches the synchronously reset
       registers untimed, so at that edge some of them take the reset and others
       do not. For a cycle a unit is half reset, and a page writer that missed
       the reset can write a row while the free lists are cleared.
     - serious
     - Both synchronizers are three plain flip-flops, and assertion and release
       are both synchronous. The reset needs a running clock and a pulse of at
       least four cycles.
     - ``+test=core_reset``, ``+test=ctrl_reset`` and the four-state reset
       check.
   * - DR-19
     - The first fragment of a two-fragment datagram arrives twice with the same
       bytes. The running sum counts its 1,480 bytes twice, the UDP checksum
       fails, and a correct datagram is dropped.
     - serious
     - An overlapped datagram with a nonzero UDP checksum skips the check at
       completion. The gather sums the rebuilt bytes and the pseudo-header
       first, and sends the datagram only if that sum verifies.
     - ``+test=overlap``: exact duplicates and overlapped copies with nonzero
       checksums, good and bad.
   * - DR-20
     - Frame 114 of the workload run, a 64-byte IPv4 packet of two beats, reaches
       the page buffer only six to seven cycles after its last beat, so
       ``latency_cycles`` stays at 19 or more.
     - serious
     - Not taken: the change was not built (fourth latency attempt).
       Reaching 17 needs a path around the page buffer for short datagrams.
     - *Run 12: overlapped latency chain*
   * - DR-21
     - The latency table gives 12 cycles for a completing fragment of three
       beats, where the change's own counts give 18 to 20.
     - minor
     - Not taken: the change was not built (fourth latency attempt).
     - *Run 12: overlapped latency chain*
   * - DR-22
     - A cancel lands at cycle 10, a two-beat packet right behind takes a job
       at about 11, and the cancel's clear at about 17 falls on its state.
     - serious
     - Not taken: the change was not built (fourth latency attempt).
       The gather would have refused jobs until the clear.
     - *Run 12: overlapped latency chain*
   * - DR-23
     - ``setup_ready`` is two registers late, so a setup can reach a busy
       gather, its answer is lost and the datagram never leaves.
     - serious
     - Not taken: the change was not built (fourth latency attempt).
       The gather would have cleared its copy of ``setup_ready`` at every
       handshake.
     - *Run 12: overlapped latency chain*
   * - DR-24
     - A 28-byte last fragment overlaps the 1,480-byte offset-0 fragment with
       other bytes, and is set up and sent without the verify pass.
     - serious
     - Not taken: the change was not built (fourth latency attempt).
       A setup would have needed a record compare that finds no overlap.
     - *Run 12: overlapped latency chain*
   * - DR-25
     - In reverse order the speculative first-page read ends a page early and
       takes an unreserved page, so a datagram is dropped as out of pages.
     - minor
     - Not taken: the change was not built (fourth latency attempt).
     - *Run 12: overlapped latency chain*
   * - DR-26
     - The first output frame has a hole of about seven idle cycles while only
       the held fragment's rows may be read before the confirm.
     - minor
     - Not taken: the change was not built (fourth latency attempt).
     - *Run 12: overlapped latency chain*
   * - DR-27
     - *Ustka-RFE interface* does not give the gather's read of a row written
       in the cycle before, nor when the MTU is sampled.
     - minor
     - Not taken: the change was not built (fourth latency attempt).
     - *Run 12: overlapped latency chain*
   * - DR-28
     - The identification counter's rule leaves the datagrams of the job path
       undefined.
     - minor
     - Not taken: the change was not built (fourth latency attempt).
     - *Run 12: overlapped latency chain*
