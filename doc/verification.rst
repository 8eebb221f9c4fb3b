Ustka-RFE verification plan
===========================

Ustka-RFE is verified by one self-checking top-level testbench against a
reference model, both written from *Ustka-RFE specification* and *Ustka-RFE
interface* independently of the RTL. The block is signed off with
the installed command ``signoff``, configured in ``signoff/ustka_rfe.toml``, and
with the project's own checks for what that command does not measure.

Reference model
---------------

``model/`` holds the reference model, a packet-level model in Python. It takes
the frames in arrival order with the cycles of their first and last beats, and
follows the newest-wins rule, the drop rules and the re-fragmentation rules of
the specification. It finishes the gather of a completed datagram at once, so
its resources come back as soon as the datagram completes. The case generator
beside it writes each run's stimulus and expected results into ``tests/cases/``
(the frames expected at the egress in order, the register reads and the final
counter values), and the testbench reads them.

Some outcomes depend on the pipeline depth inside the block, such as a same-key
fragment close behind the completion or drop of its datagram. The cases keep
such fragments out of that window, or accept each result that *Ustka-RFE
interface* allows for them, and the counters must then account for every frame
and every datagram.

Testbench runs
--------------

Each run is selected by its plusargs, and ends with the line ``BENCH PASS`` or
``BENCH FAIL``. The runs are built with Verilator and, taken together, stay
under 40 seconds, because the gate-level and mutant checks repeat them many
times. Every run checks every output frame and, at its end, every counter
against the reference model.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Plusargs
     - Stimulus and checks
     - Findings
   * - ``+test=workload``
     - Sustained back-to-back 1,500-byte IPv4 fragments in order, and
       back-to-back two-beat packets and fragments. Prints the three figures,
       asserts that ``rx_axis_tready`` has no bubble, and gives the activity for
       the power analysis. Last, short datagrams of two to eight fragments
       complete with the egress idle, and each must have a latency of at most
       20 cycles (see *Rate and latency of short frames* below). Then
       datagrams of short in-order fragments of different lengths, which the
       gather sends from its record list (see *Record list rows* below). Last,
       datagrams whose records are not in that list, each held to 20 cycles as
       well.
     - DR-02, DR-03, DR-06
   * - ``+test=order``
     - Reverse and interleaved order, IPv4 with options, IPv6, unfragmented
       packets, same-key unfragmented IPv4 and IPv6 packets back to back, a
       duplicate one beat after the completing fragment, and a fragment right
       behind a completing one whose first page meets the datagram's first
       page in its bank. Prints the latency with and without that contention.
       Last, the last fragment of a datagram, a whole packet, then the
       datagram's offset-0 fragment of 40 to 128 bytes, back to back or up to
       three cycles apart, over IPv4 and IPv6, so that the datagram's job is
       taken while the gather still reads the packet's first page ahead of its
       record; then a short whole packet right behind a long one (see
       *Read-ahead and a second job* below). Last, datagrams whose offset-0
       fragment's header differs from the others' (Record Route alone, copied
       and uncopied options, IPv6 traffic class, flow label and hop limit),
       which must leave with that header first and only the copied options
       after it. Before them, copies of a held offset-0 fragment with another
       header are dropped alone, and the datagram must leave with the stored
       fragment's header (see *Offset-0 header writes* below).
     - DR-01, DR-03, DR-15
   * - ``+test=overlap``
     - Overlaps with the newest record winning, exact duplicates, a zero-sum
       overlapped copy, a fifth run, more than eight fragments, and overlapped
       datagrams with good and bad nonzero checksums. Last, a fragment whose
       first page ties into its datagram's tail bank, alone and behind a key
       collision on its datagram's tag (see *Chain bank check*).
     - DR-10, DR-14, DR-16, DR-19
   * - ``+test=drops``
     - Every drop reason (header errors, too long, collision, checksum, length,
       DF and MTU), drops that meet in one cycle, and 32 back-to-back two-beat
       packets with a failed checksum under which ``rx_axis_tready`` must not
       fall. A new datagram's offset-0 fragment with a frame length error, once
       or twice, 0 to 2 cycles before its good fragments, must cost only
       ``DROP_HEADER``, and header drops of other versions and of frames too
       short for the flags must not count in ``RX_FRAGMENTS``. Last, held
       datagrams meet collisions on consecutive key beats and must all be sent
       (see *Offset-0 header writes* below).
     - DR-11
   * - ``+test=exhaust``
     - Page, record and context exhaustion, with the fragment refused at its
       key event. ``rx_axis_tready`` never falls for lack of them, and every
       resource comes back. Last, back-to-back datagrams of two-beat
       fragments.
     - DR-04, DR-17
   * - ``+test=timeout``
     - Timeouts, one of them expiring during a long last fragment, and ten
       attempts to fill the update queue with a timeout behind a backlog of
       page releases while job headers are read. Last, 1,000 IPv6 datagrams
       of three short fragments back to back, none of them dropped.
     - DR-05, DR-06
   * - ``+test=backpressure``
     - ``tx_axis_tready`` toggling, a long datagram with completed packets
       queued behind it, and interleaved 200-byte fragments with the egress rate
       asserted. Then short packets and two-beat output fragments behind a held
       egress with the egress rate asserted, and short packets at the port
       group's rate, none of them lost. Then backlogs of whole two-beat
       packets and of datagrams of three 24-byte fragments behind a held
       egress, each held to one beat a cycle. Last, 1,000 IPv4 datagrams of
       three 24-byte fragments back to back, none of them dropped.
     - DR-02, DR-06, DR-12, DR-15
   * - ``+test=mtu``
     - MTU changes during traffic, the smallest MTUs, an unfragmented IPv6
       datagram cut with the identification counter, and IPv4 with DF. Last, an
       ``MTU`` write while the gather reads a job ahead of its slot, which the
       next job must use
     - DR-07, DR-08
   * - ``+test=registers``
     - Every register and its reset value, a write and a read in one cycle, and
       a counter increment against its read
     -
   * - ``+test=core_reset``
     - Core reset alone in mid-traffic and mid-access, and an access and a frame
       in the first cycle after it ends. A write or a read offered at each
       control edge of a core reset, in both phases of ``ctrl_clk``, is
       answered SLVERR if taken up to the fourth edge that samples ``rst_n``
       low, and otherwise waits and is performed after the reset.
     - DR-09, DR-18
   * - ``+test=ctrl_reset``
     - Control reset alone in mid-traffic and mid-access, and an access in the
       first cycle after it ends
     - DR-09, DR-18
   * - ``+test=random +seed=1``
     - A random mix of all the traffic above
     -

These assertions hold in every run: no page is freed twice, no bank holds more
than 32 free pages, both streams keep the AXI4-Stream rules, and the AXI4-Lite
port keeps the AXI4-Lite rules. From the fourth ``clk`` edge that samples
``rst_n`` low until the reset ends, ``rx_axis_tready``, ``tx_axis_tvalid``,
``s_axil_awready`` and ``s_axil_arready`` are low. The testbench resets its
stream models with the core.

Read-ahead and a second job
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases at the end of the ``order`` run failed on the RTL up to commit
a0fddb5, as a run of their own (``interleave``) that ``design.json`` left out.
When the gather takes a job with its read side idle, it reads the first page
ahead and sizes those rows from the first link and the first record. Up to
that commit it kept taking the first record of every later job as well, so a
job taken before the rows of the read-ahead page had all arrived replaced the
length that sized them. In the first variant a 624-byte packet is read ahead, and the
64-byte offset-0 record of the datagram behind it cuts the packet's sixth row
(bytes 160 to 191). The packet's later rows move up by 32 bytes, and its last
32 bytes are taken from padding and the datagram's first row (``output frame 0:
644 bytes, expected 644; first difference at byte 180``). The datagram's frame
then waits for bytes that never come, until the watchdog ends the run. A whole
packet of 40 to 160 bytes that follows a whole packet of 170 to 1,480 bytes
within three cycles failed in the same way.

The gather now takes the first record's length once a job, as the
specification's section *Re-fragmentation* states. The sign-off command allows
twelve bench runs, so the cases moved to the end of the ``order`` run, where
``make bench``, CI and the sign-off's bench run them. On the RTL of commit
a0fddb5 that run fails in the first variant with the message above (output
frame 1379 there) and then the watchdog; with the change it passes.

Offset-0 header writes
~~~~~~~~~~~~~~~~~~~~~~

These cases hold the block to *Ustka-RFE specification*, section *Tag match*,
where a tag hit with a different key drops the fragment alone, and to
*Ustka-RFE interface*, section *Output frames*, where the new headers are built
from the header of the datagram's offset-0 fragment. A frame dropped alone, for
its frame length (*Ingress checks*) or as a duplicate, leaves nothing in the
datagram, its header included.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Run
     - Stimulus
     - Check
   * - ``drops``
     - Two IPv4 datagrams of three 200-byte fragments (220-byte frames) hold
       their offset-0 fragments. Then, back to back, three whole 32-byte IPv4
       packets, the 28-byte offset-0 fragments (8 bytes, MF) of two other keys
       with the held datagrams' hashes, and six more 32-byte packets. The held
       datagrams' other fragments follow, two after each 10 idle cycles. The
       same without the packets, with three held datagrams, over IPv6 (56-byte
       fragments of 8 bytes), and with one idle cycle between the colliding
       fragments.
     - ``DROP_COLLISION`` read after each set, every held datagram sent with
       its own header and bytes, ``CONTEXTS_IN_USE`` 0 and ``FREE_PAGES`` 512
       at the end
   * - ``order``
     - A 600-byte datagram in three 200-byte fragments, IPv4 with TTL 40 and
       TOS 0x20 or IPv6 with hop limit 50 and traffic class 0x10. Six idle
       cycles after its offset-0 fragment comes a copy of it with TTL 99 and TOS
       0x88 (hop limit 99 and traffic class 0x88), 3 bytes short or 5 bytes
       long, over IPv4 also with IHL 6 (options 1, 1, 1, 0). The other two
       fragments follow 6 to 8 idle cycles later. Then a 480-byte datagram in
       three 160-byte fragments (TTL 30, TOS 0x10, or hop limit 30) and a copy
       of its offset-0 fragment (TTL 120, TOS 0xB8) right behind the completing
       fragment, over IPv4 also a cycle later.
     - Each datagram leaves with its stored offset-0 fragment's header (IHL 5
       over IPv4), and each copy counts in ``DROP_HEADER`` or
       ``DROP_DUPLICATE``

A whole 32-byte IPv4 packet carries a 12-byte UDP datagram, which is too short
for a GTP-U header, so each of them is dropped for its length as the model
gives. They keep a key at the verdict stage in every cycle around the colliding
fragments.

On the RTL of commit b2219b5 both runs fail. In the ``drops`` run every set,
the one with a cycle between the colliding fragments included, loses each held
datagram whose tag the second or third colliding fragment hits. Its later
fragments are dropped as collisions too, and its context stays in use with its
page.

::

   [5982] ERROR: register 128 read 00000007 (0), expected 00000005
   [6014] ERROR: expected output frames 398 to 398 never came, frame 399 follows
   [7716] ERROR: register 018 read 00000006 (0), expected 00000000
   [7724] ERROR: register 014 read 000001fa (0), expected 00000200

In the ``order`` run every datagram leaves with the header of the dropped copy:

::

   [14285] ERROR: output frame 1394: 620 bytes, expected 620; first difference at byte 1 (got 88, expected 20)
   [14587] ERROR: output frame 1396: 620 bytes, expected 620; first difference at byte 0 (got 46, expected 45)
   [14890] ERROR: output frame 1398: 640 bytes, expected 640; first difference at byte 0 (got 68, expected 61)
   [15179] ERROR: output frame 1400: 500 bytes, expected 500; first difference at byte 1 (got b8, expected 10)

Rate and latency of short frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases hold the block to *Ustka-RFE specification*, sections
*Throughput* and *Latency*, for frames of two and three beats.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Run
     - Stimulus
     - Check
   * - ``exhaust``
     - Forty IPv4 datagrams of three 24-byte fragments (44-byte frames),
       forty IPv6 datagrams of three 8-byte fragments (56-byte frames), and
       forty IPv4 datagrams of four 24-byte fragments, each set back to back
       with ``tx_axis_tready`` high. The IPv6 datagrams are too short for their
       headers and are dropped, as the model gives.
     - ``rx_axis_tready`` never low under a waiting beat
   * - ``workload``
     - With the egress idle: a 34-byte IPv4 datagram as 24 bytes at offset 0
       and 10 bytes (44- and 30-byte frames, with the GTP-U E flag so that no
       inner header is needed), datagrams of two to eight 24-byte fragments,
       and an eight-fragment datagram right behind two fragments each of three
       datagrams of three, whose last fragments follow after it has been sent
       so that the egress stays idle
     - Latency of each at most 20 cycles, the figure measured before these
       cases, and each counts in ``latency_cycles``
   * - ``backpressure``
     - Thirty whole IPv4 packets of 220-byte frames (seven beats), thirty
       IPv6 packets of 80-byte frames (three beats), and at ``MTU`` 64 thirty
       420-byte IPv4 packets that leave as ten 60-byte fragments each, every
       set complete behind a held ``tx_axis_tready`` before it is released
     - From the first beat to the last, no cycle without a beat while
       ``tx_axis_tready`` is high, between frames or inside one
   * - ``backpressure``
     - With 192 datagrams held in reassembly, whole IPv4 packets of 64, 96, 128
       and 160 bytes (250, 300, 450 and 900), each frame starting
       (bytes + 38) x 8 / 200 Gb/s after the one before (5.5 cycles for 64
       bytes), with ``tx_axis_tready`` high
     - Every packet sent, ``DROP_NO_CONTEXT`` 0
   * - ``workload``
     - With the egress idle: all but the last 24-byte fragment of a datagram X
       (IPv4 of 96 or 72 bytes, IPv6 of 96), the eight 24-byte fragments of a
       datagram Y right behind, and X's last fragment alone 200 cycles later.
       Then 1,297 bytes as six 216-byte fragments (236-byte frames) and one of
       a byte (a 21-byte frame), over IPv4 and IPv6, and 2,593 bytes as six
       432-byte fragments and one of a byte over IPv4.
     - Latency of each, Y's included, at most 20 cycles, and each counts in
       ``latency_cycles``
   * - ``backpressure``
     - Thirty whole IPv4 packets of 44-byte frames and thirty IPv6 packets of
       64-byte frames (two beats), then thirty IPv4 and thirty IPv6 datagrams
       of three 24-byte fragments (92- and 112-byte output frames), each set
       complete behind a held ``tx_axis_tready`` before it is released
     - Each set leaves in as many cycles as it has beats, from its first beat
       to its last (``INFO egress_backlog_rate_ipv4`` and ``_ipv6``)
   * - ``backpressure``, ``timeout``
     - With ``TIMEOUT_TICK`` 1,000 and ``AGE_LIMIT`` 4, so that a datagram cut
       by a drop times out within the run: 1,000 IPv4 datagrams of three
       24-byte fragments (44-byte frames) back to back, at the end of the
       ``backpressure`` run, and 1,000 IPv6 datagrams of 40, 16 and 16 bytes
       (88-, 64- and 64-byte frames) at the end of the ``timeout`` run, with
       ``tx_axis_tready`` high. A whole packet follows each set.
     - ``rx_axis_tready`` never low under a waiting beat, every datagram sent,
       ``DROP_NO_PAGE`` and ``DROP_NO_CONTEXT`` unchanged, ``FREE_PAGES`` 512
       and ``CONTEXTS_IN_USE`` 0 after each set

An egress that spends about ten cycles on each datagram, whatever its
length, fills every context with completed datagrams at the port group's
rate. With all 256 contexts free that takes about 520, 730, 1,120 and 2,230
packets of the four sizes. The held datagrams leave 64 contexts, which
shortens that to about 130, 180, 280 and 550 packets, so the run stays short
and the counts are still near twice those. A block that sends one beat a
cycle holds only a few contexts at this rate.

The ``backpressure`` run ends with two backlogs of whole two-beat packets:
thirty IPv4 packets of 44-byte frames, then thirty IPv6 packets of 64-byte
frames, each set complete behind a held ``tx_axis_tready``, which then stays
high. The run measures each from its first output beat to its last and prints
``INFO egress_backlog_two_beat_ipv4 60 beats in 60 cycles, 30 frames`` and the
same for IPv6 on the present RTL. The RTL of commit b2219b5 took 81 and 80
cycles, about one datagram every 2.7 cycles. These backlogs are also held to one
beat a cycle, by a second mark that keeps the lines above as they are.

The sustained sets need only about half a beat a cycle at the egress (three
output beats in every six cycles over IPv4, four in every seven over IPv6). A
block that sends one beat a cycle while a datagram is ready holds a few of
them at a time. One that sends a datagram every seven cycles or so fills the
pages with completed datagrams, and the fragments behind them are dropped as
out of pages. Each set holds 12,000 to 15,000 stimulus lines, and the
testbench reads at most 32,768 a run, so the IPv4 and the IPv6 set stand in
two runs. The sign-off's bench takes at most twelve runs, which
``design.json`` already lists, so neither set could have a run of its own.

On the RTL of commit b2219b5 the ``workload``, ``backpressure`` and
``timeout`` runs fail:

::

   [9937] ERROR: latency of output frame 185 is 26 cycles, above 20
   [10762] ERROR: latency of output frame 190 is 21 cycles, above 20
   [27047] ERROR: egress rate: backlog of 30 frames took 81 cycles for 60 beats
   [27451] ERROR: egress rate: backlog of 30 frames took 80 cycles for 60 beats
   [28172] ERROR: egress rate: backlog of 30 frames took 213 cycles for 90 beats
   [28920] ERROR: egress rate: backlog of 30 frames took 214 cycles for 120 beats
   [33149] ERROR: expected output frames 3049 to 3051 never came, frame 3052 follows
   [50255] ERROR: expected output frames 517 to 517 never came, frame 518 follows

In the ``workload`` run the IPv4 datagrams whose last fragment arrives alone
take 26 cycles and the IPv4 ones with a one-byte last fragment 21. Y takes 19,
and the IPv6 datagrams 17 and 18. Each sustained set stops its run at the
bench's limit of 20 errors, each a run of lost datagrams. With that limit
raised in a scratch copy of the testbench, the IPv4 set loses 264 datagrams,
with ``DROP_NO_PAGE`` at 288, ``DROP_TIMEOUT`` at 35 and ``rx_axis_tready`` low
under two beats, and leaves 107 contexts in use. The IPv6 set loses 319
datagrams, with ``DROP_NO_PAGE`` at 375.

Record list rows
~~~~~~~~~~~~~~~~

This section holds for the record list of the RTL of commit b2219b5. The record
tables that replaced it offer the rows of such a job in the same way, but the
mutant below has not been made by hand on them.

A job whose records the gather finds in its record list (*Ustka-RFE
specification*, section *Re-fragmentation*) is read from a queue of rows in
``rfe_gather_planner``, two offered a cycle. Each row is sized by its own
record's length, and the lengths shift with the pages as rows are taken. When
every record has 24 bytes, a queue whose lengths stay put still sizes every row
right, so the mutant that holds ``fast_start`` at 1 where it selects the load of
``queue_length`` passes the short datagrams above.

The ``workload`` run therefore ends with datagrams whose fragments differ in
length, all in order and none over 32 bytes: 24, 16, 8, 32 and 20 bytes; 32, 8,
24, 16 and 12; 24, 8 and 17; and 24, 8, 16, 8, 32, 16, 8 and 20. Each is sent
over IPv4 and over IPv6 with the egress idle, and the first is sent once more as
an IPv4 and an IPv6 datagram back to back. No two one-beat frames follow each
other, so ``rx_axis_tready`` must still never fall. The cases add 956 cycles,
and the run takes 10,174. On a copy of the RTL with the mutant made by hand,
all ten datagrams come out wrong:

::

   [8760] ERROR: output frame 174: 120 bytes, expected 120; first difference at byte 68 (got 00, expected 1f)
   BENCH FAIL 10 errors in run workload

Record tables under interleaving
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases hold the block to *Ustka-RFE interface*, section *Output frames*,
and *Ustka-RFE specification*, sections *Re-fragmentation* and *Latency*, when
the fragments of several datagrams interleave, so that the gather's two record
tables change their context between the cycles in which a job's rows are worked
out and used.

* The ``order`` run ends with five sets of 24-byte fragments sent back to back
  fragment by fragment, each with the egress idle: three and four IPv4
  datagrams of 96 bytes, two IPv6 and an IPv4 datagram, an IPv6 datagram among
  three IPv4 ones, and three IPv4 datagrams of which one has five fragments.
  It then holds, sixteen times from a core reset and 20 to 35 idle cycles, the
  case in which the record write of a new context takes the table whose
  context's hinted read returns in the same cycle: X (126 bytes) completes at
  the last beat of its fifth fragment while Y (158), Z (83) and W (146) stay
  in reassembly, and Y's offset-0 record returns from its hinted read as X's
  last record write takes Y's table. X must leave with its own first 24 bytes.
* The ``random`` run ends with two seeded blocks of 48 groups, each of two to
  seven IPv4 and IPv6 datagrams of 8- to 32-byte fragments and now and then a
  longer one, in any order and interleaved. Each block holds an IPv4 datagram
  of 453 bytes whose fragments of 13, 216, 192 and 32 bytes arrive last to
  first among the others. After each block the run reads ``FREE_PAGES`` and
  ``CONTEXTS_IN_USE``.
* The ``workload`` run holds to 20 cycles the last 8-byte fragment of each of
  three, four, five and six 48-byte datagrams whose fragments of 24, 8 and 8
  bytes arrived interleaved round robin, each alone after the datagram before
  it has left.

On the RTL of commit 0ebeacd all three runs fail:

::

   [16228] ERROR: output frame 1415: 116 bytes, expected 116; first difference at byte 44 (got 08, expected 40)
   %Error: rfe_gather_planner.sv:1133: Assertion failed in ustka_rfe_tb.dut.u_gather.u_planner: gather record table does not cover the datagram in order
   [17451] ERROR: output stopped after 288 bytes of output frame 269, expected 473 bytes
   [11775] ERROR: latency of output frame 196 is 21 cycles, above 20

On the RTL of commit 26984ab, whose planner is that of f011f69, every one of
the sixteen reset cases of the ``order`` run sends X with Y's first 24 bytes,
and the run fails on them alone:

::

   [17037] ERROR: output frame 1432: 146 bytes, expected 146; first difference at byte 25 (got 9e, expected 7e)
   BENCH FAIL 16 errors in run order

Byte 25 is the low byte of the UDP length: Y's 158 in place of X's 126.

The simulator stops at the first failed assertion, so the ``random`` run's later
lines show only with ``+verilator+error+limit+100``. Every case but the
sixteen reset cases passes on the RTL of commit f011f69, and every case passes
on the present RTL. Beyond the bench, 14 more seeds of 60 groups each
were run once on the RTL of commit f011f69 and passed; they are not kept as
cases. A further probe, also not kept, ran 4,200 groups of three to five IPv4
and IPv6 datagrams of 8- to 32-byte fragments, interleaved at random with zero
to two idle cycles between frames, each group from a core reset and 20 to 35
idle cycles, in 70 stimulus files of 60 groups. On the RTL of commit 26984ab, 4
of the 70 files stopped at the planner's assertion that its record table does
not cover the datagram in order; on the present RTL all 70 passed. The round
robin burst of one-beat frames of different contexts may cost a cycle each
(*Ustka-RFE specification*, section *Context loop*), so the ``workload`` run's
check that ``rx_axis_tready`` never falls is off for that burst alone.

Chain bank check
~~~~~~~~~~~~~~~~

A new page must be in another bank than the page before it in its datagram's
chain. The banks cannot be seen at the ports, so ``make bench`` binds a checker
(``tb/ustka_rfe_chain_check.sv``) into the testbench in every run. It follows
both write ports of the page link memory inside the design: the page writer's
links inside a fragment, and the context manager's links from a datagram's tail
page to the first page of its next fragment. A link that is not a last link and
joins two pages of one bank fails the run. Because the checker reaches inside
the design, ``design.json`` leaves it out, and the sign-off command's runs on RTL
and netlists, its mutants and ``make eco-bench`` run without it.

The allocator keeps, for each context, the bank of the last page of the
datagram's latest fragment that joined the chain, and keeps the next fragment's
first page out of that bank as well as out of the bank of the page it took
last. The check passes in every run. The directed case at the end of the
``overlap`` run makes the tie fall on the tail's bank: every page is free, a
200-byte fragment takes page 0 (bank 0), another datagram's three held
fragments take one page in each other bank, and the first datagram's last
fragment must then start outside bank 0. That case and five other runs failed
the check on an allocator that avoided only the bank of the page it took last.

The ``overlap`` run then repeats that case twice with a key collision (same
hash, other key) of two pages on the first datagram's tag, between the held
pages and the last fragment. Its key check waits in the allocator's status
queue until the fragment ends, and the allocator must not take the
colliding fragment's last page as the tail. Each attempt queues seven
statuses, so the two attempts read the collision from different queue
entries. On a copy of the RTL whose status queue never advances its write
pointer (a mutant of the sign-off's draw), the check fails in both attempts:

::

   [2252] ERROR: chain links page 0 (bank 0, slot 0) to page 1 (bank 0, slot 1) between fragments
   [2720] ERROR: chain links page 32 (bank 1, slot 0) to page 33 (bank 1, slot 1) between fragments

That mutant changes only the bank of a page. Without the check the run sends
the same frames on that copy and ends in the same cycle (3,514), so the
sign-off's bench, which runs without the check, still passes on it.

The check was seen to fail on a copy of the allocator that keeps the open
page's bank among the candidates and prefers that bank's parity. Eleven of the
twelve runs failed, seven of them through the check alone, and eight of its
reports were links inside a fragment.

Allocator unit testbench
------------------------

An allocation failure at a page change in the middle of a fragment cannot be
forced at the ports of the block (DR-17), because the pages that the
allocator picks are not visible there. ``tb/rfe_alloc_tb.sv`` therefore drives
``rfe_alloc`` at its own ports, with the SRAM and cell models of the top-level
testbench. It plays the ingress's page writer input, the context manager
(reservations after its page check, link writes, drops) and the gather (banks
about to be read, record and link reads, releases). ``make unit-bench`` runs
it in Verilator and in the four-state simulator, and ``make test`` runs it with
``make bench``. CI runs it beside the sign-off bench step.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Stimulus and checks
   * - Early end
     - Every page free. The gather enters the bank of the open page of a
       1,280-byte fragment, which must end that page early, and the datagram
       of 1,280 and 270 bytes is then gathered through its records and links
       and released.
   * - One free bank
     - The only free pages are two in one bank, and the second fragment of a
       datagram, 384 bytes, passes the page check. Its first page change must
       fail, its last four beats must be discarded, and its datagram is
       dropped with both its pages.
   * - Second page change
     - One free page in bank A and two in bank B, which the gather reads. A
       640-byte fragment must take A, then B, and fail at its second page
       change, behind a link that the page writer wrote itself.
   * - Last beat
     - Two free pages in bank A and three in bank B. A datagram of 512 and 160
       bytes takes A, B and A, and its 280-byte third fragment fails at its
       last beat.
   * - No spare page
     - One free page in each of two banks, both reserved by a 384-byte
       fragment. The gather enters the open bank, and the page must not end
       early.
   * - All pages
     - After every release, all 512 pages must be taken again by one-page
       fragments, each once, and released.

Between the cases the bench holds every page with one-page datagrams and
releases chosen ones, so that the free pages lie in the banks that a case
needs. It checks every row write against the beat before it, and every pages
event (first and last page, last fill and the failure flag) against the rows
written. Three datagrams must be reported out of pages. A page that is taken
while it is still in use fails the bench, and so does a free page count above
the pages released or, once the releases end, different from it. Its last line
is ``BENCH PASS`` or ``BENCH FAIL``.

The bench was seen to fail on three broken copies of the allocator: one that
does not report a failure on a fragment's last beat (the pages event and the
drop count fail), one whose release walk goes on past a named tail page (the
free page count exceeds the pages released, and the release engine's own
assertion fires), and one whose page writer writes a full fill into the link of
a page ended early (the gathered link fails).

Figures
-------

The workload run prints ``FIGURE ingress_cycles_1500``, ``FIGURE
egress_cycles_1500`` and ``FIGURE latency_cycles``. The sign-off reads them as
``bench_ingress_cycles_1500``, ``bench_egress_cycles_1500`` and
``bench_latency_cycles``, and bounds them by the limits of *Ustka-RFE
specification*, section *Bench figures* (47, 47 and 17 cycles).

The order run prints ``INFO contention_latency_cycles`` and ``INFO
other_bank_latency_cycles`` (DR-03). No limit bounds them, and the sign-off does
not read them.

The workload run also prints ``INFO bounded_latency_cycles`` for each short
datagram that the bench holds to 20 cycles, and the backpressure run prints
``INFO egress_burst`` for each burst under the egress rate check, and ``INFO
egress_backlog_two_beat_ipv4`` and ``INFO egress_backlog_two_beat_ipv6`` for its
backlogs of two-beat packets, and ``INFO egress_backlog_rate_ipv4`` and ``INFO
egress_backlog_rate_ipv6`` for each backlog held to one beat a cycle. The
sign-off does not read them either.

Coverage and mutants
--------------------

All runs together must reach 90% of the RTL's lines and of its branches. Of
mutants drawn by the sign-off, the runs must catch 26 of 30 over all modules and
14 of 20 in control logic. A surviving mutant is answered with a better test.
Mutants are checked from the first commit whose testbench
passes, and coverage from RTL freeze.

Mutant results
~~~~~~~~~~~~~~

The figures below come from ``signoff run signoff/ustka_rfe.toml --only
lock,design,bench,mutants -j 4`` with the default draw, at three points: before
the ``drops`` run gained its burst of failed checksums, after it, and after the
``timeout`` run gained its full update queue. The command redraws every mutant
that it sets aside or proves equivalent, so these are not counted.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Draw
     - Bar
     - Before the burst
     - After the burst
     - After the full queue
   * - All modules
     - 26 of 30
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
     - 29 of 30 (96.7%)
   * - Control logic
     - 14 of 20
     - 17 of 20 (85%)
     - 18 of 20 (90%)
     - 19 of 20 (95%)

The burst catches the mutant that inverts bit 2 of ``release_wait`` in
``rfe_context_update``. That mutant holds each page release four cycles
longer. Every completion and drop waits behind it in the last stage of the
context update, so the update queue fills and ``rx_axis_tready`` falls under
two-beat frames.

The full queue catches the mutant that holds ``header_2_job`` at 0 in
``compare_ready`` of ``rfe_context``. With it, every job header read also
delivers a key compare result, to the update queue entry at the write pointer.
That entry is free unless all eight entries are taken, and then it is the
queue's head. The case makes the head a tag-hit fragment that stands still for
more than 100 cycles. Its 23 too-long drops give the release engine five
chains of 42 pages and queue 16 more releases behind them, so the last stage
of the context update waits for release room. A timeout takes the eighth entry
only when it is inserted in a cycle without a new entry, while four entries
wait and three keys follow one a cycle. The case therefore sends three keys, a
gap of one cycle and three more keys, and a datagram aged by one tick must
expire with the first three keys or in the gap. Job headers are then read over
the full queue. The mutant gives the waiting fragment a mismatch, so
``DROP_COLLISION`` reads 1 and the fragment's datagram never leaves.

That window is four cycles wide, and its place moves with every pipeline depth
in the ingress and the context manager. The case therefore makes five attempts.
Each attempt ages its early datagram by one tick of 200 cycles, stops ageing
(``TIMEOUT_TICK`` 0) while it builds the backlog, and starts ageing again just
before the too-long drops with a tick period of its own: 75, 79, 83, 87 and 91
cycles. The early datagram expires at the first tick, while every other
datagram is a tick younger. With the RTL as it stands the queue fills at the
periods 83 to 86, for 96 cycles. The periods step by the width of the window,
so one attempt still fills the queue after the window has moved by up to 11
cycles towards shorter periods or 8 towards longer ones.

A job header must also be read while the queue is full. With the context loop
as it stands, the gather takes the last job of the six 44-byte packets held
behind the egress a cycle before the eighth entry arrives, so none of the first
five attempts reads a header over the full queue. The case therefore makes the
five attempts again with 1,000-byte packets behind the held egress. Each of
their frames keeps the gather's next job waiting for about 33 cycles, so in the
eighth attempt (period 83) job headers are read 27 and 59 cycles after the
queue fills. The reads may move by up to 27 cycles earlier or 36 later against
the full queue and one still meets it. With assertions off, a copy of the RTL
with the mutant fails the ``timeout`` run in that attempt, with
``DROP_COLLISION`` reading 1. With them on, the allocator's assertion that a
key compare result follows an accepted verdict stops the run at its first job
header read. Every attempt passes on the RTL without the mutant. The second
five attempts add about 16,100 cycles and a second to the run.

On the RTL of run 20 the draw is new. The base's whole sign-off on run 20
left mutant 4 (``fast_start`` held at 1 for ``queue_length`` in
``rfe_gather_planner``) and mutant 24 of all modules, and mutants 94 (the
``header_2_job`` mutant above) and 109 of control logic, which gave 28 of 30
and 18 of 20. The datagrams of unequal short fragments in the ``workload`` run
(*Record list rows*) catch mutant 4, and the second five full-queue attempts
catch mutant 94. With them, ``signoff run signoff/ustka_rfe.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit 95b89c0 gives 29 of 30
(96.7%) and 19 of 20 (95%).

On the RTL of run 22 (commit 0ebeacd) the draw is new again. ``signoff run
signoff/ustka_rfe.toml --only lock,design,bench,mutants -j 3`` passed its bar and left mutants 0,
24 and 30 of all modules and 94, 95, 98 and 99 of control logic (27 of 30 and 16 of 20). Mutant 95 holds ``slot_direct`` at 1 where it loads ``slot_total`` in
``rfe_gather``, so that a taken slot's total is rewritten by the waiting job while every slot is
in use. The ``backpressure`` run now holds eight whole IPv4 packets of 200 to 520 bytes behind the
egress at ``MTU`` 64. On a copy of the RTL with the mutant, the run fails at
``ERROR: output frame 2639: 60 bytes, expected 60; first difference at byte 6``. The earlier backlog
of thirty 400-byte packets could not show it, because every waiting job there has the same length.

Mutant 99 holds ``!update_fire`` at 0 in ``update_valid_next`` in ``rfe_context_update``. It
clears ``follow_update`` while an update of the same context stalls, and the same-context guard of
``stage_block`` then holds the fragment behind until the write back. Nothing is lost, but the
datagram leaves a cycle later. The ``workload`` run now ends with two IPv4 datagrams of fragments of
24, 24, 8 and 8 bytes and of 24, 16, 8, 8 and 8 bytes, each held to the latency bound, and both
reach exactly 20 cycles. With the mutant the run fails at ``ERROR: latency of output frame 194 is 21
cycles, above 20``. The ``timeout`` run also gained a full-queue attempt with a third fragment right
behind the stalled update, which passes with and without the mutant.

Mutants 24, 0, 30, 94 and 98 stay survivors, with the following findings. Mutant 24 holds the
write pointer of the allocator's key check status queue (``u_status``) still. Colliding two-beat offset-0
fragments, each behind zero to three new two-beat fragments, did not catch it.
The status there is probably taken from the bypass, and no run has yet been shown to fill the
queue past one entry.

Mutants 0 and 30 need a job taken from a record table by its lead (``table_lead_start``) with a
lead of four records, in table 0 with a page in banks 4 to 7 or 12 to 15 for mutant 0, and in
table 1 for mutant 30. Across the whole bench that path is taken once, in the ``order`` run, with
a lead of two records, and datagrams that start with three or four 8-byte fragments were taken
whole from their table instead. Mutants 94 and 98 change which table rows a hinted read loads and
have not been analysed further.

On the RTL of commit f011f69, and again on that of commit 55bc637 in the whole sign-off of run 30,
the draw left mutants 1, 13 and 24 of all modules and 98 of control logic. Mutant 98 inverts the condition under which a hinted read loads a record's lead flag
(``table_lead``) in ``rfe_gather_planner``, for one slot of one record table. The slot then takes
the lead flag of whatever record the record port read last. A record past the first 32 bytes can so
join the lead of its datagram, or a record of the lead can drop out of it (*Ustka-RFE
specification*, section *Re-fragmentation*). The ``workload`` run now ends with four IPv4 datagrams
of 24, 8, 64 and 8 bytes whose 64-byte record arrives as the second or the third fragment, each sent
twice so that both tables hold it, and one datagram of 8, 24, 24 and 96 bytes sent in that order.
Each completes with the egress idle and is held to 20 cycles of latency, and takes 18 to 20 cycles
on the RTL. The inverted condition was made by hand on a copy of the RTL for every slot of both
tables. With it at slot 1 of either table or slot 2 of table 0, the run fails at ``ERROR: latency of
output frame 215 is 27 cycles, above 20`` (frames 214 to 216), because the 64-byte record takes the
lead's first unit and the datagram is read from the record memory. With it at every slot of both
tables, the last datagram also fails at ``ERROR: output frame 218: 172 bytes, expected 172; first
difference at byte 20``. Slot 0 of either table already failed the ``workload`` run before (output
frames 190 and 191, 25 cycles). Slot 2 of table 1 and slots 3 to 7 of both tables pass every run,
and the sign-off's report does not say which slot it draws. With these datagrams, ``signoff run
signoff/ustka_rfe.toml --only mutants -j 4`` still passes its bar and leaves mutants 1, 13, 24 and
98, so the drawn slot is one that no case catches yet.

Mutant 1 holds bit 1 of the lead count of record table 1 at 1 in ``rfe_gather_planner``. It changes
only a lead of four records, which needs an offset-0 record of at most 8 bytes. Such a fragment
cannot hold the UDP and GTP-U lengths, so its datagram fails the length check (*Ustka-RFE
specification*, section *Completion and checks*) and never reaches the gather, and an overlapped
datagram never starts from its table. Leads of two and three records have the bit set already, so
no traffic can show the mutant.

Mutant 13 holds ``hint_issue_q`` at 1 in the hinted-read flag ``hint_pending`` of
``rfe_alloc_record``, so the flag never falls. A job then waits for hinted reads whenever its
context is the one that the flag names and its record table is neither complete nor holds its
first 32 bytes. Once a context's reads end, the name follows the context of the latest fragment at
the verdict, which is never the context of a completed datagram, so the wait can outlast the
unmutated one by a few cycles at most. A datagram completed by its offset-0 fragment while thirteen
whole packets waited behind a held egress, with three new datagrams right behind it whose record
writes took both tables, was tried and did not catch it. No case catches it.

Mutant 24 is the status queue write pointer described in the table below.

These survivors remain. The run's report names each of them in a note.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Draw
     - Mutant
     - Reason
   * - All modules
     - Write pointer of the allocator's key-check status queue
       (``u_alloc.u_status``) never advancing
     - Every status lands in entry 0, so a queued status is read from a stale
       entry when the read pointer is not 0. The only effect is the bank of a
       fragment's first page, which may then be the bank of its datagram's
       tail page. On a copy of the RTL with the mutant, the ``overlap`` run's
       collision case (*Chain bank check*) sends the same frames in the same
       cycles as on the RTL without it, and only the chain bank check of
       ``make bench`` fails it. The sign-off's bench leaves that check out.
   * - All modules
     - Bit 1 of the lead count of record table 1 (``u_gather.u_planner``)
       held at 1
     - Only a lead of four records sets the bit differently, and that needs
       an offset-0 record of at most 8 bytes, whose datagram fails the length
       check
   * - All modules
     - ``hint_pending`` of ``u_alloc.u_record`` never falling
     - Can keep a job waiting for a few cycles beyond the hinted reads of its
       context. No case was found in which it does.
   * - Control logic
     - Lead flag of one record table slot loaded under the inverted hinted-read
       condition (``u_gather.u_planner.table_lead``)
     - The ``workload`` run catches it at slots 0 to 1 of both tables and at
       slot 2 of table 0. At slot 2 of table 1 and slots 3 to 7 no case
       catches it.
   * - Control logic
     - Reset of ``push_1`` lost in ``rfe_context_completion``
     - ``push_1`` follows the completion push, which needs a valid entry in the
       last stage of the context update. That stage is cleared in the first
       reset cycle, so ``push_1`` is 0 from the second reset cycle on. All that
       it drives is either held in reset in that cycle or written again before
       it is read. Only a synchronized reset of one cycle would show the
       mutant, and you must hold each reset for at least four cycles.

Project checks
--------------

.. list-table::
   :header-rows: 1
   :widths: 25 50 25

   * - Check
     - Target
     - Runs on
   * - Scan flush
     - A pattern shifted in on each of the 16 chains in the ``shift`` mode comes
       out of ``scan_out`` after exactly the chain's length
     - Stitched netlist
   * - Four-state reset
     - After each reset, no control output (``rx_axis_tready``,
       ``tx_axis_tvalid``, the AXI4-Lite ready, valid and response outputs) is
       unknown, in a short four-state simulation
     - RTL and netlists
   * - Utilization
     - 58% of the outline, at about 1.3:1
     - Placed layout
   * - Skew and insertion delay
     - Both clock trees balanced to one insertion delay
     - Layout after clock tree
   * - SLVT share
     - At most 35% of cells
     - Every netlist
   * - Floorplan targets
     - Utilization, keep-outs, pin sides, macro orientation (R0 or MY), 16 scan
       chains, and signal routing on M1 to M7
     - Placed layout, in CI
   * - ECO size
     - At most 300 cells added or resized and 1,000 moved by each ECO
     - ECO database
   * - Clock crossing report
     - The worst setup and hold slack each way between ``clk`` and
       ``ctrl_clk`` at SS and FF, on the sign-off's parasitics, for the phase
       error that the integration notes allow; fails when a search finds no
       path
     - Routed layout

The crossing report was seen to fail once: on a scratch copy of the constraints
with a false path from ``clk`` to ``ctrl_clk``, its two searches that way found
no path, and it stopped with ``crossing report: 4 searches found no path``.

Timing flat across a hierarchy does not apply, because the block is one flat
level.

Sign-off and CI
---------------

``signoff run signoff/ustka_rfe.toml`` is the sign-off of the base revision, and
``-D variant=eco`` selects the ECO revision. ``make signoff`` rebuilds the block
from a clean checkout to GDS, ECO included, and runs the command and the
project's checks. The block is signed off when one such run gives ``SIGNOFF
PASS`` for both revisions and the project's checks pass. Until then every miss
stands in ``signoff/pending`` with its figure.

On every push, CI runs the allocator's unit testbench, the ECO revision's lint
and testbench, ``signoff run --only lock,design,bench,coverage,mutants``, the
flow at full size through routing, the repair after routing, the hold pad stage
and the final stage,
the equivalence check of the synthesized netlist and of the routed netlist
against the RTL, ``signoff run --early`` on the placed layout, the floorplan
targets check, and a check of the flow's slack and router violations against
``signoff/pending``. From a clean checkout of commit 3eb5e45 with an empty home
folder, all 17 steps passed in 10 minutes, and the final database that the flow
built equals run 18's byte for byte (from commit 6b756c9, 17 steps in 17
minutes, on run 15). From a clean checkout of commit 6a3d637, beside a release
run that used twelve of the machine's cores, all 17 steps passed in 13 minutes,
with the same database, and from a clean checkout of release 1.0 (commit
49f6281) all 17 passed in 9 minutes. From clean checkouts of commits 6165a76,
279fe8b and f49069c, each beside a whole sign-off run at ten jobs, all 17 steps
passed in 19 to 20 minutes, and the final database equals run 20's byte for
byte. From a clean checkout of commit b27a92e, beside ECO and scan flush runs,
all 17 steps passed in 26 minutes, and the final database equals run 22's byte
for byte. From a clean checkout of commit 9f1e942, beside two ``signoff run
--only`` runs, all 17 steps passed in 23 minutes, and the final DEF equals run
28's byte for byte. From a clean checkout of commit b2726d8, beside run 30's
whole sign-off and a ``signoff run --only`` run of the ECO revision, all 18
steps, the hold pad stage now among them, passed in 36 minutes, and the final
DEF equals run 30's byte for byte. CI does not run the ECO stages, whose
layout and proofs ``make eco1 eco2`` and the targets beside them run. It does
not run ``make bench`` with its chain bank check (see *Chain bank check*); the
sign-off's bench runs, which CI does run, leave that check out.

Both equivalence checks hold ``scan_en`` at 0. The routed netlist's stitched
scan outputs are left out of the netlist and of the RTL's reference, because the
RTL ties them low. Run 10's routed netlist was proved equal to the RTL in 54 s.
Only exit status 0 passes. A real difference does not always end in a
counterexample (exit status 1). A copy of run 10's routed netlist with one AND
gate of the gather changed to an OR gate ended after 15 minutes with no answer
(exit status 2): the check found 276 registers of the copy without a partner,
listed 31 points that differ, and could not show the difference at a port.
``make equivalence-routed`` fails on any status but 0, so that a difference
that the check cannot prove still stops the flow.

ECO revision
------------

The ECO revision is verified on its own copy of the sources, which
``make eco-src`` builds from the base files and the two patches of ``eco/``.
The patches carry the reference model's ECO behaviour, the regenerated case
files and the testbench's additions, so the same twelve runs check the ECO
revision: ``overlap`` gains the overlap rejection cases and ``mtu`` the second
MTU's cases, and every run reads ``MTU_ALT`` at its end. ``make eco-bench`` runs
them, and CI runs it with ``make eco-lint``. Each new case was seen to fail on
the RTL before its ECO.

Each ECO stage's routed netlist is proved equal to its patched RTL with
``scan_en`` at 0 (``make eco1-equivalence``, ``make eco2-equivalence``), and the
scan flush runs on each ECO database with that revision's chain file
(``make eco1-scan-flush``, ``make eco2-scan-flush``). On run 15, on run 18
(run 19) and on run 20 (run 21) both proofs passed, and the flush passed on both
ECO databases (16 of 16 chains).

Each ECO stage counts its own cells against the requirements' bounds
(``eco_max_added_resized`` and ``eco_max_moved`` in ``flow/settings.tcl``) and
fails above 300 cells added or resized or 1,000 moved. The check was seen to
fail once: ECO 1 of run 21, run again on a scratch copy of the flow with the
bound lowered to 100, stopped with ``eco: 123 cells added or resized of 100, 51
moved of 1000`` and an error, and wrote no database.

Mutants of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``-D variant=eco`` the sign-off draws its mutants from the patched RTL in
``build/eco/src``. In the ECO revision's whole sign-off on run 21 the draw
caught 27 of 30 mutants of all modules and 18 of 20 of control logic, against
bars of 26 and 14, and left mutants 0, 3 and 25 of all modules and 104 and 109
of control logic. Mutant 109 is the base's argued survivor (section *Mutant
results*). Mutants 0, 3 and 104 sit in logic that the base's ``overlap`` run
reaches, but ECO 1 drops every overlapped datagram before it reaches the
gather. Mutant 25 holds the write enable of bank 1's low page macro at 1, and
the ``exhaust`` run now has a section that catches it (below). With that
section, ``signoff run signoff/ustka_rfe.toml -D variant=eco --only
lock,design,bench,mutants -j 4`` gives 28 of 30 and 18 of 20: the draw leaves
mutants 0, 3, 104 and 109, and the ``exhaust`` run catches both 24 and 25.

Every read of bank 1's low macro with mutant 25 also writes the bank's last
write data into the row that it reads. The read itself returns the old word, so
only a row that is read twice shows the change. Without the verify pass, only a
refused paired read does that. The row issuer offers a page's last row together
with the next page's first row. When the first read is refused because the page
writer wrote its bank in the cycle before, and the second is taken, the pair is
offered again in the next cycle and the second row is read again, once for each
refused cycle.

The allocator keeps a new page out of the banks that the gather reads next (its
two oldest page descriptors, its offers and a speculative first page) and learns
them a cycle or two late. A pair whose first page is a later one-row page can
therefore meet the page writer, which stays in a bank for a whole page while
fewer pages are free than an early page end needs. Patch 01 adds two sections
to the ``exhaust`` run for this (``model/gen_cases.py``):

* ``paired_reads_meet_writes`` holds 68 datagrams of seven pages, whose first
  fragment of 1,288 bytes ends in a one-row page, and in each of 200 attempts
  completes one while a new one's first two fragments follow after a random gap
  of 0 to 47 cycles. On this RTL it gives no meeting in bank 1. It is the
  section that catches mutant 24, which changes the allocator's status queue
  write pointer.
* ``paired_reads_of_one_row_pages`` then holds 127 datagrams of four pages sent
  back to back, which take their pages from the banks in turn, and completes
  every fourth of the first 32. Most free pages then lie in banks 0 to 3, and
  the pages of later datagrams come back to the same banks. In each of 160
  attempts, a datagram of eight one-row fragments of 16 to 32 bytes completes,
  and the 1,480-byte first fragment of another datagram follows right behind
  it, so that the page writer fills whole pages while the gather reads the
  one-row pages two at a time. Run without the first section before it, this
  section gave 27 such meetings in a trace, with 173 refused cycles in all, 9
  of them with the second row in bank 1.

The run takes 92,346 cycles, and 7.1 s in ``make eco-bench``. On a copy of the
patched RTL with mutant 25 made by hand, the run fails in the second section:

::

   [68803] ERROR: output frame 1009: 236 bytes, expected 236; first difference at byte 52 (got a9, expected 0a)
   [69841] ERROR: output frame 1026: 220 bytes, expected 220; first difference at byte 84 (got 8a, expected 2b)
   [73271] ERROR: output frame 1079: 212 bytes, expected 212; first difference at byte 44 (got 25, expected 40)
   [77855] ERROR: output frame 1150: 212 bytes, expected 212; first difference at byte 164 (got 9b, expected 3a)
   [82005] ERROR: output frame 1217: 220 bytes, expected 220; first difference at byte 52 (got dc, expected 0a)
   BENCH FAIL 5 errors in run exhaust

The meetings depend on the cycle. With the one-row page section alone, seeds 29
to 33 of its generator gave 3 to 8 damaged frames, and passed on the RTL
without the mutant; behind the first section only its own seed, 31, was run. The catch
rests on the allocator's order of banks and on cycle alignment, and the bench
does not count meetings, so a change to the allocator can weaken it unseen.

The reference model does not predict the allocator's failures under page
pressure. The allocator ranks two banks of each parity, and a first page whose
two candidates of the only parity with free pages are both excluded (the open
bank and the datagram's tail bank) is dropped as out of pages with 29 pages
still free. With generator seed 30 in place of its own, the first section
fails on the unmutated ECO revision this way, leaving one page and one context
in use. Any stimulus under page pressure can meet this.

Mutants 0, 3 and 104 survive, and no test can catch them in this revision,
because each sits in logic that only an overlapped datagram reaches. The
reasons below are an argument from the patched RTL, not a proof. Line numbers
refer to the files in ``build/eco/src/rtl``.

* In ``rfe_context_update.sv`` an overlap (``record_overlap``) joins the
  reasons that drop the datagram (lines 769 and 772). The context word is
  therefore stored or forwarded with its updates only when the fragment found
  no overlap (``update_store``, line 774, used at lines 249 and 782), and the
  stored flag, ``update_old.overlap || record_overlap`` (line 816), is the old
  one. The only other store, the clear of a context whose first fragment has a
  frame length error (``update_clear``, line 778), follows no record, so that
  fragment finds no run to overlap. A new context starts from a zero word (line
  453). A job comes only from an update that stores a completed datagram
  (``last_check``, line 968, and ``check_pass``, line 1081), either from that
  update's word (lines 989 and 1012) or from the context word read back (line
  1295). Every stored word and every job therefore has ``overlap`` at 0.
* In ``rfe_gather.sv`` the verify pass starts only for a job with ``overlap``
  set (``verify_start``, line 271). The planner keeps the flag as ``overlap_q``
  (``rfe_gather_planner.sv``, line 261) and, with it at 0, stays in its branch
  without overlap (line 276). That branch sets ``segment_verify`` to 0 (lines
  286 and 302) and never enters ``STEP_SCAN`` (line 320), the only user of
  ``scan_cuts`` (lines 216, 217 and 323). Mutant 104 inverts a term of
  ``scan_cuts``.
* No row is then marked for the verify pass, so ``u_verify`` gets no beat
  (``rfe_gather.sv``, line 532). Its ``stage_1``, ``last_2`` and ``last_3`` stay
  0 (``rfe_gather_verify.sv``, lines 125 to 128), and ``verdict_valid`` never
  rises (lines 137 to 148). Mutant 3 changes the reset branch of ``last_2``,
  which is 0 in every cycle with or without it.
* Mutant 0 changes the IPv4 address sum that ``rfe_gather_header.sv`` forms
  (line 172). Its only reader is ``u_verify`` (``rfe_gather.sv``, line 536),
  where it reaches ``verdict_pass`` alone, which counts only while
  ``verdict_valid`` is high.

A bounded proof of the first point was tried with SymbiYosys on
``rfe_context_update`` alone, with its state memories and completion queue
left free and the memories' read word assumed to have ``overlap`` at 0. It
found no counterexample up to step 10 from reset and had not finished step 11
after 15 minutes, so it is undecided and proves nothing.

Protocol models
---------------

Two Murphi models in ``model/murphi/`` check the reassembly protocol at the
smallest size at which requests collide. ``make model`` compiles each with
Rumur (``--deadlock-detection stuck``, C at ``-O2 -mcx16``) and runs it. Both
finish in well under a second. The models run outside CI.

``reassembly.m`` holds two contexts, three pages and two datagrams of two
fragments, each of which can arrive twice. Its rules are the key event (tag
match, context and page, verdict), the update stage in arrival order with up to
two fragments between key event and update, completion, the gather as one step
that sends and releases, the timeout scan and a quiescent end state. An update
that reaches a free context or another datagram's context is an error. It checks
that every page has one owner, that a chain holds only its own datagram's pages,
that no two live tags name one datagram, that a quiescent engine holds no page,
and that no state is stuck.

``context_loop.m`` runs the context read-modify-write loop cycle by cycle for two
contexts: the read at the key beat that takes the single port first, a write
queue of two entries that drains only in free cycles, an update two cycles after
a fragment's last beat, fragments of one to three beats, and the cycle that a
one-beat fragment costs. The context state is abstracted to a count of updates,
which each update must read as it stands.

The models found three faults in the plan, and the specification states each
fix:

* A duplicate fragment still between its key beat and its update when its
  datagram is sent reached a freed context. A sent context therefore stays busy
  until no fragment of it is in flight, and such a fragment is a duplicate.
* A datagram dropped at the verdict while a later fragment of it was arriving
  let that fragment hit the dropping context. The tag is therefore invalidated
  at once, and the context stays busy until the drop has passed the update
  stage.
* Forwarding only at the update read stale state in two sequences: one-beat
  fragments of one context two cycles apart, and a read that met a queued write
  which then drained before the update. The read therefore takes the newest
  queued write of its context, and every update also writes its result into the
  fragments of that context that are waiting for theirs.

The models leave out the record compare and coverage runs (one fragment fills
one page and one coverage bit), the release engine's timing, page banks,
checksums and counters, and more than two fragments in flight.

The scan flops are stitched by location after global placement into 16 chains,
15 on ``clk`` and one on ``ctrl_clk``, with the six reset synchronizer flops
left out. The clock tree stage then orders each chain by clock arrival.
``make scan-flush`` writes the netlist of the latest database, models every cell
from the kit's Liberty, and shifts random data through every chain at the shift
clock with ``scan_en`` held high. Each chain must return it after its length,
inverted when its length is odd (the scan flop has only an inverted output). It
also traces each chain and holds its order to the flow's chain file. It does not
check hold on the scan paths, which timing sign-off covers.
