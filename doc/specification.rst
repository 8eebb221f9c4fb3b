Ustka-RFE specification
=======================

Ustka-RFE rebuilds GTP-U datagrams whose outer IPv4 or IPv6 header was
fragmented, checks them, and sends them on cut to the egress MTU with new outer
headers. One copy serves one 200G port group. It sits between the classifier on
its west side and the egress scheduler on its east side. The block is one flat
level, ``ustka_rfe``, in ASAP7 at 1.35 GHz, with about 209,000 standard cells in
its latest layout (run 30) and 43 SRAM macros.

The ports, stream formats and registers are specified in *Ustka-RFE interface*.
The connections that the chip must provide are given in *Ustka-RFE integration
notes*.

Normal operation
----------------

A fragment enters on ``rx_axis_*`` at one 256-bit beat a cycle. The ingress
parser checks the outer header, strips it and realigns the payload so that
payload byte 0 starts a fresh page. It sums the payload and hashes the key on the
way. The context manager finds the datagram's context by its key and updates the
context once for each fragment, while the payload is written into pages of the
page buffer. When the last missing bytes have arrived and the checks pass, the
context index joins the completion queue. The gather then reads the datagram's
pages in offset order, and the re-fragmenter sends the datagram on ``tx_axis_*``
as new fragments of at most the MTU, each with a new outer header.

A packet that is not a fragment takes the same path as a datagram of one
fragment. It takes a free context without a tag and is complete at its own
update.

Units and data flow
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 14 48 20

   * - Unit
     - Module
     - Function
     - Memories
   * - Ingress parser
     - ``rfe_ingress``
     - Skid buffer, outer header parse and checks, key hash, payload
       realignment, running ones-complement sum
     - none
   * - Context manager
     - ``rfe_context``
     - Tag match over 256 contexts, context read-modify-write loop, record
       compare, completion and drop decisions, completion queue, timeouts
     - context state (2), outer headers (4)
   * - Fragment-order list and page allocator
     - ``rfe_alloc``
     - Page writer, per-bank free lists, fragment records, page links and fill
       counts, release engine
     - fragment records (1), page links (2)
   * - Banked page buffer
     - ``rfe_pagebuf``
     - 16 banks, write fan-out, two 16-way read selects, bank conflict rule
     - page data (32)
   * - Gather and re-fragmenter
     - ``rfe_gather``
     - Record ordering, page reads, overlap verify, egress buffer, new outer
       headers with IPv4 header checksum, output framing
     - egress buffer (2)
   * - Register block
     - ``rfe_regs``
     - AXI4-Lite slave on ``ctrl_clk``, configuration registers and counters on
       ``clk``
     - none

SRAMs, clock gates and reset synchronizers are used only through their wrappers
(``rfe_sram_256x128``, ``rfe_sram_2048x39``, ``rfe_sram_256x32``,
``rfe_sram_64x256``, ``rfe_clock_gate`` and ``rfe_reset_sync``). The top,
``ustka_rfe``, only connects the units.

The ingress parser sends three streams for each frame, all in frame order. The
key event goes to the context manager on the beat where the outer header is
complete. The payload beats go to the allocator's page writer, which turns them
into page rows for the page buffer. The end event, with the payload sum and the
UDP and GTP-U fields, goes to the context manager after the frame's last beat.
The context manager returns its verdict (accept or drop, and the context index)
to the ingress exactly four cycles after each key event, and payload is written
only for an accepted fragment. The context manager writes records and links
through the allocator, hands completed datagrams to the gather as jobs, and
hands dropped datagrams to the release engine. The gather reads records and
links from the allocator and rows from the page buffer, and returns each finished
datagram's head page to the release engine and its context index to the context
manager.

Reassembly model
----------------

Pages
~~~~~

A page is 256 bytes, eight rows of 32 bytes in one bank. A bank holds 32 pages
in its two macros, so the 16 banks hold 512 pages (128 KiB). A page ID is
{bank[3:0], slot[4:0]}, and a row address within the bank is {slot, row}.

Each fragment's payload starts on a new page, so fragments never share a page.
The pages of one datagram form one chain in arrival order. When a fragment
arrives, the link of the datagram's current tail page is set to the fragment's
first page. Two pages that follow each other in a chain are never in the same
bank.

Each page has one link entry (next page, fill count in bytes, last flag) in the
page link memory, and each entry is written exactly once. The page writer writes
the links inside a fragment as it changes page. The fill of a fragment's last
page is held in the context state until the datagram's next fragment, or its
completion, gives the page its successor or its last flag. The link entry is 19
bits in a 32-bit word, with the upper 13 bits written 0. The link macro is
selected by bit 0 of the page's bank, and the entry's address is
{bank[3:1], slot[4:0]}.

Records
~~~~~~~

Each context owns eight record slots at address {context, slot} in the record
memory, filled in arrival order. A record is 39 bits:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Content
   * - Offset
     - 13
     - Fragment offset in 8-byte units
   * - Length
     - 14
     - Payload bytes
   * - First page
     - 10
     - Page ID of the fragment's first page (bit 9 is 0 at 16 banks)
   * - Reserved
     - 2
     - Written 0

Context state
~~~~~~~~~~~~~

Each of the 256 contexts has a 256-bit state word, held in two 256x128 macros
side by side (bits 127:0 and 255:128).

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Field
     - Bits
     - Content
   * - Coverage runs
     - 104
     - Four disjoint ranges received, each a 13-bit start and a 13-bit end in
       8-byte units. A run with end 0 is empty.
   * - Total length
     - 14
     - IP payload bytes of the datagram, 0 until the last fragment is seen
   * - Bytes received
     - 17
     - Payload bytes stored, overlapped bytes counted again
   * - Running sum
     - 16
     - Ones-complement sum of the stored payload, with the address sum added
       once
   * - Head page
     - 9
     - First page of the first fragment to arrive
   * - Tail page
     - 9
     - Last page of the latest fragment
   * - Tail fill
     - 9
     - Bytes in the tail page, 1 to 256
   * - Record count
     - 4
     - Records written, 0 to 8
   * - Offset-0 record
     - 13
     - Seen flag, record slot (3 bits) and first page (9 bits) of the offset-0
       fragment
   * - UDP length
     - 16
     - From the offset-0 fragment
   * - UDP checksum zero
     - 1
     - The offset-0 fragment carries a UDP checksum of 0
   * - Inner length result
     - 1
     - Result of the GTP-U and inner IP length check of the offset-0 fragment
   * - Flow metadata
     - 8
     - ``rx_axis_tuser[7:0]`` of the first fragment to arrive
   * - Header length
     - 6
     - Bytes of the outer header of the first fragment to arrive, replaced by
       that of each stored offset-0 fragment at its update
   * - Packet flags
     - 4
     - IPv6, arrived fragmented, DF, overlap seen
   * - Spare
     - 1
     - Written 0 in the base revision. The second ECO uses it as the second MTU
       select.
   * - Reserved
     - 24
     - Written 0
   * - Total
     - 256
     -

Four runs are enough. A datagram that can still complete within eight records
never holds more than four disjoint runs, because each gap between runs needs a
fragment of its own (four runs and three gaps make seven records).

The outer header memory holds 512 bits a context in four macros (bytes 0 to 15,
16 to 31, 32 to 47 and 48 to 63). Every packet writes its outer header there when
its context is allocated, and an offset-0 fragment that joins an existing
context writes its header there after its update, if the update stores it (*Tag
match*). Once the datagram's offset-0 fragment is stored, the memory therefore
holds the header of the newest stored offset-0 fragment, which RFC 791 (section
3.2) and RFC 8200 (section 4.5) make the datagram's header, and the header
length in the context state is that of the same fragment. The stored header is
both the full key for comparison and the template for the new headers.
The key fields are equal in every fragment of a datagram, so the compare does not
depend on which fragment wrote them.

Tag match
~~~~~~~~~

A 20-bit hash of the key is compared in one cycle against 256 tags held in
flip-flops, with their valid bits and ages. A hit gives the
context index. A miss allocates the lowest free context and writes its tag at
once, so the next key event sees it. On a hit the full key is compared with the
stored outer header, which is read only on a hit. A tag hit with a different key
drops the fragment alone (collision), so no two live contexts share a tag. A
fragment whose context completed while the fragment was in flight is dropped
alone as a duplicate.

An offset-0 fragment that hits its context only reads the stored header for its
key compare, like every other hit. Its own header (bytes 0 to 59, which hold
every header that the ingress accepts) waits in one of eight hold entries from
its verdict stage to its update. The header is written into the outer header
memory after the update only if the update stores the fragment. A fragment that
is dropped, alone (collision, duplicate, frame length error) or with its
datagram, therefore leaves the stored header as it was, and every key compare
reads a header that a stored fragment wrote. The entries are taken, decided and
written in key event order, so the newest stored offset-0 fragment of a
datagram is written last. A held header is written in the first cycle without a
key at the verdict stage. When its context is freed before that, the write is
dropped, because the context's next owner writes its own header when it takes
the context, two cycles after the free at the earliest.

Context loop
~~~~~~~~~~~~

Each fragment reads its context state at its key event, and only on a tag hit,
because a new context starts from a cleared state. It writes the state once, at
its update, after its end event and its pages event. A job taken from the
completion queue reads the state of its context as well. A fragment that follows
an entry of the same context in the update queue (a fragment, a datagram drop or
a timeout), while that entry still waits for its compare stage, reads nothing.
It takes its state from that entry's update instead: the new state when the
update writes one, or else the state that the update started from. Update reads
take the
single SRAM port first, then queued writes, then job reads. A write that meets a
read waits in a write queue of two entries. Because job reads come last, a
backlog of completed jobs never holds up the updates, and the jobs wait in the
completion queue instead.

Forwarding works in three places. The state read takes the newest write of the
same context that is still queued, and every update also writes its result into
each fragment of the same context that has read its state and waits for its own
update. A fragment whose key event comes on the beat after the previous fragment
of its datagram ends therefore sees that fragment's new tail page, tail fill,
record count, runs and byte count. Forwarding only at the update is not enough:
the context-loop model shows stale reads for one-beat fragments of one context
two cycles apart, and for a read that meets a queued write which drains before
the update. The model also covers a fragment that skips its read and follows the
entry ahead.

The third place is the run compare. While the middle stage holds the entry just
ahead of the same context, the compare takes that entry's new runs and total
from the middle stage's registers, and the fragment moves up in the cycle in
which that entry's update stores its fragment, taking the update's new state
with it. When that update does not store its fragment (it drops it alone or
drops the datagram), the fragment waits a cycle and compares against the state
that the update started from. Fragments of one datagram therefore update one a
cycle, and the loop keeps its two stages. The compare's input select grows from
two inputs to three, and its select is worked out a cycle ahead and held in a
register, so the compare still starts from flip-flops through one select level.

A datagram of n fragments makes n state writes and up to n state reads (up to
n - 1 hit reads and one job read), so two-beat frames never need more than one
access a cycle and never stall the ingress. Back-to-back one-beat frames of one
datagram make no read after the first, because each follows the one ahead, so
they need one port cycle each and do not stall the ingress either. Back-to-back
one-beat frames of different contexts each make a read and a write, and may cost
a cycle each.

The outer header memory has one port as well. It serves the key accesses first
(a write for the fragment that takes a context, a read for every hit), then the
held headers of stored offset-0 fragments in key event order, then the job
header reads in job order. A job header read waits while a held header is still
to be written. When the only held header that waits belongs to the job's own
context, its write also serves the job, whose header is then taken from the
hold entry and needs no port cycle of its own. Up to three job header reads
wait for the port, as many as the gather asks for at a time. A datagram of n fragments
makes n key accesses and one job header read, and one more write when its
offset-0 fragment arrives after another of its fragments. When such offset-0
fragments follow the rest of their datagrams back to back in two-beat frames,
the port has more accesses than cycles. The keys and the held headers go first,
so the ingress does not stall, and the job header reads wait until the run
ends.

A key event is held back while the hold entries could not take every offset-0
fragment between its key event and its update, in the same way as the update
queue holds it back. An entry is claimed at the key event, taken at the verdict
stage two cycles later, and freed in order, in the cycle of its write, or in the
cycle after an update that does not store the fragment. An entry whose write serves a
job stays two cycles longer, until its header has reached the header register.
The update comes seven cycles after the key event at the earliest, because it
waits for the key compare. In two-beat frames, with a key every second cycle,
the next key's verdict stage takes the eighth cycle, so the write comes in the
ninth and the five latest key events hold an entry each, or six while a write
also serves a job. Frames of two beats or more therefore never wait for a hold
entry while the updates come as soon as their key compares allow. A key event
needs a free entry, so the eight entries leave room for two later key events,
the same margin as the update queue has in that traffic (four entries in use of
the six that keys may fill).

A job is forwarded straight from the update stage, without a state read, when
the completion queue is empty, no job read from it is on its way, and no job is
held for the gather. Up to two jobs from the completion queue are read ahead and
staged behind the held job. The queue reads its entries ahead of its head,
through its two registered levels of sixteen, into a ring of four, so that the
head can leave in any cycle and a backlog of jobs leaves at one every two
cycles, as fast as the gather takes them.

Resources
~~~~~~~~~

The ingress never waits for a page, a record slot or a context. At the key event
the fragment's page count is taken from its IP length (the payload bytes divided
by 256, rounded up). A fragment that finds fewer available pages than that (free
pages less those reserved by fragments in flight), or that finds no free
context, is dropped and its beats are discarded. A datagram of more than 16,383
payload bytes is dropped as too long. In every case but the missing context the
fragment's datagram is dropped with it.

A first fragment that fails the frame length check holds nothing, and the
fragments of its datagram are handled as if it had not arrived. Its update
writes the context state with no run, record or total length. The context keeps
its tag while a fragment that hit the tag is between its key event and its
update, and is freed at once otherwise. A collision that leaves a context empty
frees it in the same way.

The record count lives in the context state, not beside the tags, which saves
1,024 flip-flops. A ninth fragment is therefore accepted at its key event, and
its update drops the datagram as having no record slot, like a fragment that
needs a fifth run. A fragment of the same datagram whose key event comes before
that update has hit the old tag and is dropped as a duplicate, and one whose key
event comes after it starts a new context.

Allocation failure
~~~~~~~~~~~~~~~~~~

A fragment can still fail after its page check, because the page writer may end
a page early (see *Throughput*) and so need more pages than were reserved, or
find no bank that the allocation rule allows. A failure at any page change fails
the fragment. Its remaining beats are discarded, its datagram is dropped and
counted as out of pages at the fragment's update, and the fragment's own pages
are released with the datagram's chain.

Record compare
~~~~~~~~~~~~~~

At its update the fragment's range in 8-byte units, with the end of a last
fragment rounded up, is compared with the four runs. The range extends a run at
either end, joins two runs, starts a new run, or overlaps bytes already held. A
fragment that would need a fifth run drops its datagram.

In the base revision an overlapping fragment is accepted. The record that
arrived later supplies every byte that it covers (the newest record wins), the
runs take the union, and the context's overlap flag is set. The overlap result is
the named signal ``record_overlap`` at the update stage. Because the running sum
counts the overlapped bytes twice, it cannot verify such a datagram. An
overlapped datagram whose UDP checksum is nonzero therefore skips the checksum
check at completion, and the gather verifies it over the rebuilt bytes before it
is sent. An overlapped datagram with a zero UDP checksum that is accepted is sent
with the newest bytes unchecked.

Completion and checks
~~~~~~~~~~~~~~~~~~~~~

A datagram is complete when one run covers [0, total length) and its last
fragment has been seen. Its checks are then made in this order:

1. UDP checksum. A zero checksum passes over IPv4, and over IPv6 only while
   ``ACCEPT_ZERO_V6_CSUM`` is set. Otherwise the ones-complement fold of the
   running sum, the address sum (source and destination addresses as 16-bit
   words), 17 and the UDP length must be 0xFFFF. An overlapped datagram with a
   nonzero checksum leaves this check to the gather. A datagram of fewer than
   8 bytes fails this check.
2. Length. The UDP length must equal the total length, and the offset-0
   fragment's inner length result must be true. The GTP-U length must equal the
   UDP length less 16. Unless the GTP-U E flag is set, the inner IP total length
   (inner IPv4 total length, or inner IPv6 payload length plus 40) must equal the
   GTP-U length, less 4 when any of the E, S and PN flags is set. The inner IP
   header starts at payload byte 16, or at byte 20 when any of those flags is
   set. An offset-0 fragment too short to hold a field needed here fails this
   check.

A datagram that fails a check is dropped and counted once, under the first check
that fails. For an overlapped datagram with a nonzero checksum the length check
therefore comes first. On a pass the tag is invalidated at once, and the context
index joins the 256-deep completion queue. The index stays busy until the
gather reports that it has finished the datagram. Jobs are taken in completion
order. Since every busy context holds at most one queue entry, the queue cannot
overflow.

Release and timeouts
~~~~~~~~~~~~~~~~~~~~

Pages are freed only by the release engine, which walks a datagram's whole
arrival chain from its head page and returns each page to its bank's free list.
The release engine takes a datagram's head page in two cases: after the gather
has read the datagram's last row, and when the datagram is dropped. Pages that
newer records overwrote are therefore freed as well, and every page is freed
exactly once, after its last use. A drop first terminates the chain (and links a
dropping fragment's own pages to it), then releases it. A fragment dropped alone
releases only its own pages. A drop's release also names the chain's tail page,
which is freed without reading its link.

The release engine walks up to five chains at once, with one link read in flight
for each, and sends at most one request to each link macro a cycle, so a busy
macro does not hold up the other. Its reads go after the gather's, except while
a drop waits for a walk entry, because a waiting drop holds up the context
update and with it the ingress. It frees up to two pages a cycle, one of each
bank parity. That is the rate that datagrams of two one-page fragments need when
they complete every two cycles and most of them are dropped.

Ages are kept in flip-flops beside the tags and advance on a tick every
``TIMEOUT_TICK`` cycles, so the timeout scan needs no SRAM cycle. A context's age
is cleared when the context is allocated, saturates at 15, and advances only
while the datagram is incomplete. A context whose age has reached ``AGE_LIMIT``
is dropped, unless it has a fragment between its key event and its update.
Expired contexts are dropped one at a time, lowest index first, in cycles
without a key event, so contexts that expire together are dropped about four
cycles apart. A timeout drop passes
through the update stage like a fragment, so forwarding orders it with the
fragment updates and no page is released twice.

Fragments that arrive after their datagram was dropped miss the tag, start a new
context, and are dropped again when that context times out.

A context index is reused only when nothing refers to it. After the gather has
sent a datagram, its context stays busy until no fragment of it is between key
event and update, and such a fragment's update is a duplicate. A datagram that is
dropped at a verdict has its tag invalidated at once, so a later fragment of it
starts a new context, and its context stays busy until the drop has passed the
update stage. The reassembly model found both cases.

Re-fragmentation
----------------

A job carries the context index, the head page, the offset-0 record's slot and
first page, the record count, the total length, the header length (the offset-0
fragment's), the packet flags, the spare bit and the flow metadata. The outer
header is read from the header store later, when the job gets a slot.

The gather takes a job as soon as its read side can start it and fewer than
eight jobs lie between their take and their release, and starts reading it at
once, while the datagrams before it are still read and sent. The jobs taken wait
in job order for four datagram slots, which hold what the framer needs: the cut
decisions, the flow metadata, the outer header and its copy. A job gets the next
slot as soon as that slot is free, in the same cycle as its take when no job
waits. The gather then asks the header store for the job's header. Headers are
asked for in job order, at most three at a time. A job that the DF or MTU rule
drops takes no slot and is released at once. A job that needs the overlap verify
pass is taken only when it can have a slot at once, because the verdict needs
the header.

A slot is freed with the first beat of its datagram's last fragment, because the
framer keeps what the later beats need (the flow metadata and the header bytes
beyond the first beat). An IPv4 header and its checksum are ready seven cycles
after the slot frees, so four slots keep datagrams of two beats back to back. A
job is released, which frees its pages and its context, once its last row is
back and its header has arrived, because the header store entry belongs to the
context.

When the gather starts a job with its read side idle, it starts the first row
read from the offset-0 record's first page at once. The rows of that page are
sized by the smaller of the page's fill and the offset-0 record's length, each
taken once a job, so that the first record of a job taken while those rows still
arrive does not change them.

A job of one record without overlap is a single segment, which the gather takes
from the job without reading the record. For any other job the gather reads the
context's records, sorts them by offset in an eight-entry table while the first
fragment streams, and plans the segments so that the newest record wins
wherever records overlap. A record that starts where the last segment ended is
sent on as it arrives. The planner holds two jobs, each with its own table. The
records of the newer job are read while the older one is swept, and the sweep
moves to the newer job in the cycle after the older one's last segment. A job of
several records without overlap may start while another is in the planner, and
any other job waits until the planner is empty. The gather follows each
segment's pages through their
links, but a segment that lies within one row is read without its link, since
its page holds at least that row. So is the segment of a single-record job whose
datagram lies in one page, which the job marks when the context's head page is
its tail page. The read crossbar has two 256-bit outputs, so the gather reads
two rows a cycle from different banks. It reads the first row
of the next page while it finishes the current one, which hides the partial
last row of every fragment. Rows are packed into full beats in the egress
buffer, a 128-beat FIFO whose even and odd beats are kept in two macros. An
empty buffer is bypassed for the first beats, and the framer can send a
bypassed beat in the cycle after it is packed.

The gather also keeps record tables for the two contexts whose records were
written or named last. At the verdict of every fragment that joins a held
datagram, the context manager names the fragment's context. The record port then
reads that context's slots in order, in cycles that record writes and the
gather's own reads leave free, and stops at the slot that the fragment's own
record write fills. When no other context is being read and the port is free,
slot 0 is read in the cycle of the naming. Slots fill in arrival order, so that
write ends the datagram's records, and the gather takes the record from the
write itself, as it takes every record write of a context that a table holds.
A context that neither table holds takes the table that did not take a context
last, which can be the table whose hinted reads are still returning, but never
a table whose record write lands in that cycle, since the write was matched to
its table a cycle earlier. A hinted read that returns for the context whose
table is taken in that cycle is dropped. When a new write and a read of another
new context arrive in one cycle, the write takes the table and the read is
dropped. A read of a slot already written, or past the last write, was issued
before that write and is dropped, and a write to slot 0 starts a new datagram.

A job of two records or more without overlap, taken while the read side is
idle, whose records are all in a table and each hold at most 32 bytes, reads no
record, no link and no speculative first row. Each of its records is one row at the start of its first page. The table
ranks them by offset, and these rows are offered to the read crossbar two a cycle
in offset order, in place of the walker's descriptors.

Any other such job whose offset-0 record is shorter than 32 bytes is started from
the table as well when the records that start in its first 32 bytes are there.
Their first rows, which hold the first output beat's payload, are offered in the
same way, since a record's first row (up to 32 bytes) lies at the start of its
first page and needs no link. These rows, their count and the rest of the record
that ends them are worked out a cycle before the job starts, and are used only
if the table held the job's context then, and only if the record write that
lands as the job starts neither touches a record of the first 32 bytes nor ends
the records below one of them. All of them come from that one cycle. The planner
reads the job's records as usual, sends the rest of the last of these records as
a segment that skips its first row, and sweeps the other records from that
record's end. Such a job can send its last segment before the records of its
first 32 bytes are back, so its entry in the planner is freed only once every
record that it read has returned. A job whose context still has hinted reads on
their way waits for them while the read side is idle, unless its offset-0 record
is 32 bytes or longer, so that it can still be started from its table. The wait
ends in the cycle in which the table holds every record up to its last write.

A job whose overlap flag is set and whose UDP checksum is nonzero is read twice.
The first pass sums the rebuilt bytes and the pseudo-header. If that sum fails,
the datagram is dropped and counted as a checksum error. Otherwise the second
pass sends it.

The re-fragmenter builds the first output fragment from the stored outer header
and every later one from the copied header described below, and follows these
rules:

* The payload of each fragment is the MTU less that fragment's own output header,
  rounded down to a multiple of 8 bytes. The last fragment carries the rest.
* A datagram whose stored header and payload fit the MTU is sent whole, without
  a fragment header and with MF and the offset at 0.
* The first IPv4 fragment keeps the stored header with all its options and its
  identification, and gets a new total length, MF, offset and header checksum.
  A later IPv4 fragment gets the same fields in the copied header.
* The copied header of IPv4 is the stored header's first 20 bytes followed by
  the options whose copied flag (bit 7 of the type) is set, in their order,
  padded with zero bytes to a multiple of 4, with the IHL set to 5 plus the
  words that they fill. The options are walked from byte 20 to the end of the
  stored header. End of options (type 0) ends the walk. No operation (type 1) is
  one byte and is not copied. Every other option is type, length and value, its
  length counting all three. An option whose length byte lies past the header,
  whose length is below 2, or which runs past the header ends the walk, and
  neither it nor any byte after it is copied. The copied header of IPv6 is the
  stored header.
* IPv6 sent whole gets a 40-byte header with next header 17. IPv6 that is cut
  gets a 40-byte header with next header 44 and a fragment header, 48 bytes in
  all. Traffic class, flow label, hop limit and addresses come from the stored
  header. The fragment header's next header is 17, the only value that the
  ingress accepts in any fragment. The identification is the stored one for a
  datagram that arrived fragmented, and otherwise comes from a 32-bit counter
  that starts at 0 after reset and advances once for each datagram that uses it.
* An IPv4 datagram with DF set that exceeds the MTU is dropped as a DF drop.
* A datagram that must be cut, but for which the MTU less its stored header
  leaves fewer than 8 bytes, is dropped as an MTU drop. A datagram that meets both
  rules counts as a DF drop. Both drops are decided when the gather takes the
  job, so a datagram dropped by them gets no verify pass.

The gather walks the IPv4 options one byte a cycle once the stored header has
arrived, which takes up to 40 cycles for a header of 60 bytes and none for a
header of 20 bytes or an IPv6 header. The first fragment is sent meanwhile, and
the second one waits for the walk.

The gather reads the MTU register once a job, when it takes the job. A dropped
datagram is released and finished exactly like a sent one.

Budgets
-------

Throughput
~~~~~~~~~~

The ingress accepts one beat a cycle for frames of two beats or more, back to
back, and the egress sends one beat a cycle while it has a datagram ready. A
1,500-byte fragment is 47 beats (1,500 / 32 = 46.9), so at 740.7 ps a cycle the
block carries 1,500 x 8 bits in 34.8 ns, or 345 Gb/s each way. That is 1.7 times
the port group's 200 Gb/s.

A backlog of whole datagrams of two beats or more leaves back to back. The
gather plans a job of three records in three cycles, because it reads the
records of the next job while it sweeps the last. Whole packets
of 64 bytes at the port group's 200 Gb/s, with 38 bytes of framing each, come
one every 5.5 cycles, so the egress keeps up with them.

A bank does one read or one write a cycle. A new page must be in another bank
than the page before it in the datagram's chain. For a fragment's first page that
is the datagram's tail page, whose bank the allocator keeps for each context from
the last page of the context's latest fragment that joins the chain. A fragment
joins unless its full key differs from the stored one or its frame length is
wrong, and the allocator learns both from the key check and the end event
before the next fragment's first page is taken. Among the banks allowed, the
allocator avoids where it can the banks that the gather will read within the next
eight cycles. It then prefers the other bank parity, so that consecutive link
writes go to different link macros, and takes the bank with the most free pages,
the lowest-numbered on a tie. When the gather is about to
enter the bank of the ingress's open page, the page writer ends that page at the
next row and continues in another bank. With two read outputs the gather reads
more rows a cycle than the egress sends beats, so the egress buffer fills
ahead of the egress.

The allocator does not know the banks that hold the offset-0 first pages of
datagrams still in reassembly. A fragment right behind a completing one can
therefore open its first page in the bank that the gather reads first, before
the job reaches the gather. The writes take the bank, and the first read waits
until the page writer ends that page early. In the testbench's case this adds
three cycles to the latency, and more when too few unreserved pages remain for
an early end.

Latency
~~~~~~~

The latency is counted from the edge that accepts the last beat of the
completing fragment at ``rx_axis_*`` to the edge that transfers the first output
beat at ``tx_axis_*``, with the egress idle and ``tx_axis_tready`` high. It must
be at most 17 cycles. A datagram that needs the overlap verify pass is read twice
and is not held to this bound.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycles
     - Step
   * - 1
     - Input register
   * - 2 to 3
     - Realignment and sum of the last beat, page write sent
   * - 4 to 5
     - Context update with forwarding, completion and checksum verdict
   * - 6
     - Job forwarded to the gather, outer header read
   * - 7 to 8
     - Bank address register in the bank channel, SRAM read
   * - 9 to 11
     - Read select in two registered levels, trunk stage toward the east
   * - 12 to 13
     - Egress buffer bypass, header merge and payload shift
   * - 14
     - Output register
   * - 15 to 17
     - Reserve for wire stages that placement shows to be needed

Any stage beyond these needs a written reason.

The workload run measures 19 cycles for its 1,500-byte datagrams, so the design
misses this bound. The completing update comes eight cycles after the last beat,
once the allocator's pages event and the fragment's state read are in, and the
job reaches the gather two cycles later. The gather takes the other 9, from the
job to the first beat: two to offer the first row read, five to the row's
arrival, one to pack it and one to the output register. A datagram of short
fragments whose records the gather finds in a record table (see
*Re-fragmentation*) takes as long, since its rows are read two a cycle from the
job on, and so does one whose first 32 bytes come from its table. The records
are in a table by the job, or a cycle or two later when the job waits for the
hinted reads, whatever the order in which the fragments arrived and whatever
other datagrams came between them. The first link read of a job goes ahead of a
link write while no more than one waits, so that the writes of the update that
completed the job do not hold it up. The pages event and the state read of a
one-beat last fragment come a cycle later than those of a longer one.

The workload run holds 43 datagrams to 20 cycles. On the RTL of commit 55bc637
it measures them as follows, each datagram as on the RTL of commit f011f69.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Datagram, completing with the egress idle
     - Cycles
   * - 34 bytes as fragments of 24 and 10 bytes
     - 20
   * - Two to eight fragments of 24 bytes
     - 19
   * - Eight fragments of 24 bytes right behind two fragments each of three held
       datagrams
     - 19
   * - The last 24-byte fragment of a datagram whose other records are in no
       table, alone after another datagram's eight (IPv4 96 and 72 bytes, IPv6
       96 bytes), and that other datagram
     - 17 to 19
   * - 1,297 bytes as six 216-byte fragments and one of a byte, IPv4 and IPv6,
       and 2,593 bytes as six of 432 and one of a byte
     - 18 to 20
   * - IPv4 datagrams of 24, 24, 8 and 8 bytes and of 24, 16, 8, 8 and 8 bytes,
       as one-beat frames back to back
     - 20
   * - The last 8-byte fragment of each of three to six 48-byte datagrams whose
       fragments of 24, 8 and 8 bytes arrived interleaved round robin
     - 20
   * - IPv4 datagrams of 24, 8, 64 and 8 bytes whose 64-byte record arrives
       second or third, and one of 8, 24, 24 and 96 bytes in that order
     - 18 to 20

The workload's ``latency_cycles`` is 20. The one-beat fragments of one datagram
stay within that because they update one a cycle (*Context loop*), and the last
fragment's update waits only for its key compare, seven cycles after its key
event, as in two-beat frames. In the interleaved case the records are read after
the last fragment's verdict: slot 0 is read in the cycle of the naming and the
job starts in the cycle in which its last record lands.
*Run 12: overlapped latency chain*, section *Measured chain*, gives the chain of
an earlier revision cycle by cycle.

An overlapped chain was studied and reviewed, in which the gather sets up the
datagram while its completing fragment is still arriving and the context
manager's verdict confirms or cancels the setup. It would bring the workload's
1,500-byte datagrams to about 12 cycles, but a two-beat packet still takes at
least 19, because its rows reach the page buffer six to seven cycles after the
last beat and then need the whole read path. It was therefore not built, and
*Run 12: overlapped latency chain* records it.

Bench figures
~~~~~~~~~~~~~

The workload run of the testbench prints these lines, and the sign-off limits
bound them.

.. list-table::
   :header-rows: 1
   :widths: 35 50 15

   * - Figure line
     - Meaning
     - Limit
   * - ``FIGURE ingress_cycles_1500 N``
     - Largest number of cycles from accepting the first beat of a 1,500-byte
       fragment to accepting the first beat of the next, with fragments offered
       back to back
     - 47
   * - ``FIGURE egress_cycles_1500 N``
     - The same at the egress, for 1,500-byte output fragments of a backlogged
       egress
     - 47
   * - ``FIGURE latency_cycles N``
     - Largest latency over the measured datagrams
     - 17

Timing
~~~~~~

The clock period is 740.7 ps, with 22 ps of setup uncertainty. An SRAM read
takes 218 ps from the clock in the macros' typical view. With a 10% derate for
the missing slow view that is 240 ps, which leaves about 479 ps for one mux
level, the wire and the capturing register (an estimate). SRAM outputs are
therefore registered with at most one mux level in front, and SRAM inputs come
straight from a register in the bank channel. SRAM setup and hold are 50 ps.

The known long paths are the context loop (tag compare, forwarding mux, run
compare, update), the free-page pick, the two 16-way read selects and the sum
tree. They are split in the RTL until placed timing at the slow corner, with scan
flops, clock gates, 5% OCV and 22 ps of uncertainty, is within 5% of 740.7 ps.

Memories
--------

Every macro is single-port with no write mask. The areas come from the macros'
LEF sizes.

.. list-table::
   :header-rows: 1
   :widths: 15 19 7 39 20

   * - Use
     - Macro
     - Count
     - Organisation
     - Area (um2)
   * - Page data
     - ``fakeram_256x128``
     - 32
     - Two side by side a bank (row bytes 0 to 15 and 16 to 31), 256 rows of 32
       bytes, 32 pages a bank
     - 32 x 1,404.5 = 44,943
   * - Context state
     - ``fakeram_256x128``
     - 2
     - Side by side, 256 bits a context
     - 2 x 1,404.5 = 2,809
   * - Outer headers
     - ``fakeram_256x128``
     - 4
     - Side by side, 512 bits a context
     - 4 x 1,404.5 = 5,618
   * - Fragment records
     - ``fakeram7_2048x39``
     - 1
     - {context, slot}, eight a context
     - 3,387
   * - Page links and fill counts
     - ``fakeram7_256x32``
     - 2
     - One entry a page, bank bit 0 selects the macro
     - 2 x 351.1 = 702
   * - Egress buffer
     - ``fakeram7_64x256``
     - 2
     - Even and odd beats of one 128-beat FIFO
     - 2 x 1,556.1 = 3,112
   * - Total
     -
     - 43
     -
     - 60,572

The macro sizes are 16.72 x 84.0 um (``fakeram_256x128``), 20.33 x 166.6 um
(``fakeram7_2048x39``), 8.36 x 42.0 um (``fakeram7_256x32``) and 33.25 x 46.8 um
(``fakeram7_64x256``).

The bank count ``NUM_BANKS`` (16) sets the page macros and the per-bank logic.
The two link macros hold 512 entries, so they serve 10 to 16 banks, and 17 or 18
banks would need a third link macro. ``fakeram7_64x256`` ships no simulation
model, so the project provides one.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Drives
   * - ``clk``
     - 740.7 ps
     - Everything but the AXI4-Lite front end
   * - ``ctrl_clk``
     - 1,481.4 ps
     - The AXI4-Lite front end. It is ``clk`` divided by two outside the block,
       with rising edges aligned.
   * - shift
     - 10 ns
     - Both clock ports in the shift mode

``ctrl_clk`` is defined on its port with twice the core period and edges aligned
to ``clk``, so paths between the two are timed as synchronous, and both trees are
balanced to one insertion delay. The configuration registers and counters are
on ``clk``. The front end passes each access to them by a four-phase request and
acknowledge, which needs no synchronizer because the clocks are related. The
front end starts a new request only after the previous acknowledge has fallen,
so the exchange stays safe when either side resets in the middle of it.

``rst_n`` (core) and ``ctrl_rst_n`` (control) each pass a synchronizer of three
plain flip-flops on their own clock, so both assertion and release are
synchronous. All other registers reset synchronously, because no ASAP7 scan
flop has an asynchronous reset. A reset therefore needs its clock running, and
you must hold it low for at least four cycles of that clock. The synchronized
reset is asserted after the third edge that samples the pin low, and released
after the third edge that samples it high. The AXI4-Lite front end also reads
the second flip-flop of the core synchronizer, so it stops taking accesses a
control cycle before the core reset is asserted.

A core reset alone clears every context, tag, age, free list (all 512 pages
free), queue, counter, register and the identification counter. The SRAM
contents are not cleared, and none is read before it is written again.
``rx_axis_tready`` and ``tx_axis_tvalid`` are registers that reset at the fourth
``clk`` edge that samples ``rst_n`` low, so no beat passes after that edge until
the reset ends. The AXI4-Lite port accepts no address after that edge until the
reset ends. The classifier and scheduler sides of both
streams belong to the core clock domain and are reset with it, so a frame cut by
the reset is discarded on both sides.

A control reset alone returns the AXI4-Lite front end to idle. The core runs on
with its registers and counters intact, and the streams are not disturbed.

No port accepts a transfer while the logic behind it is in reset. The outcome of
an access cut by either reset is given in *Ustka-RFE interface*, section *Where
requests meet*.

The two modes are ``func``, with ``scan_en`` held at 0, and ``shift``, with
``scan_en`` held at 1 and both clock ports at 100 MHz. Scan flops replace the
plain ones after synthesis and are stitched by location after placement into 16
chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. The clock tree stage then
orders each chain by clock arrival, latest first, to avoid hold buffers on the
links (run 14), and takes each chain's first and last flops from those whose
clock lies near the clock's mean, since they are port registers. No chain mixes
the two clocks, and none ends on a synchronizer's first stage. Clock gates take
their test enable from ``scan_en``.

Floorplan
---------

Outline
~~~~~~~

The macros cover 60,572 um2. The cells are estimated at about 10,500 um2 (82,000
placed cells at about 0.128 um2 each). At 58% utilization the core needs
(60,572 + 10,500) / 0.58 = 122,500 um2, and at 1.3:1 that gives 307 x 399 um. The
core is therefore planned at about 400 x 306 um (122,400 um2, 58.1%). The die is
fixed from the measured cell area at RTL freeze.

With the RTL frozen, the routed block of run 11 holds 174,208 standard cells of
28,013 um2, the 43 macros of 60,572 um2 and 21,204 tap cells of 618 um2, which is
89,203 um2. At 58% that needs a core of 153,800 um2, or 447.1 x 344.0 um at
1.3:1, and with the 2.16 um margin a die of about 451.5 x 348.3 um. The flow
sizes the core from the synthesized cell area, before scan, the clock tree and
the repairs add their cells, so run 11's die is 438.264 x 339.120 um and its
final utilization 61%. Run 15 kept that die and held 153,765 standard cells in
a design area of 87,716 um2, which is 60%. Run 18 sized its die from 124,018
synthesized cells to 438.426 x 339.120 um (148,679 um2), and run 20 from
147,926 to 448.686 x 345.600 um (155,066 um2). Run 30, the latest layout, sizes
it from 165,194 synthesized cells to 457.164 x 352.080 um (160,958 um2), and
holds 209,167 standard cells in 96,719 um2, which is 61%.

Bands
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Band
     - Height
     - Contents
   * - North band
     - 84 um
     - Control plane from west to east: ingress parser beside the west pins, the
       six context and header macros in three facing pairs with the context
       loop between them, the allocator and link macros at the centre, the
       register block under the AXI4-Lite pins, and the gather, re-fragmenter
       and egress buffer macros beside the east pins
   * - Trunk zone
     - 54 um
     - Write data east from the ingress and read data east to the gather. Every
       bank channel opens into it.
   * - Page band
     - 168 um
     - Fragment record macro at the west end, then eight units of two banks

The page band is two 84.0 um macros high, and the 166.6 um record macro fits in
it. The north band is one 84.0 um macro high. The trunk zone takes the rest,
306 - 168 - 84 = 54 um. It carries about 870 east-west wires (256 write bits,
two 256-bit read outputs, and about 100 address and control bits). Its M4 (48 nm
pitch) and M6 (64 nm pitch) offer 1,125 and 843 horizontal tracks, so the trunk
needs less than half of them. The north band's macros take about 184 um of its
400 um width, and the rest is logic.

Page band
~~~~~~~~~

Each unit has two macro columns and holds two banks, one above the other. A
bank's low half (row bits 127 to 0) stands in the left column, mirrored (MY), and
its high half in the right column (R0), so both halves face the unit's common
vertical channel. The channel holds each bank's write and read registers and its
clock gates. Units abut back to back. The record macro
stands at the west end in MY, facing east, with a channel of its own. Macros are
placed by script, in R0 or MY only, because their pins are on one vertical edge
on M4.

The 16 macro columns take 16 x 16.72 = 267.5 um and the record macro 20.3 um,
which leaves about 112 um of the 400 um core for nine channels, about 12.4 um
each. A channel holds about 1,050 flip-flops (two banks' write data, address and
control, and the first read-select level of both read outputs). At about
0.29 um2 each that is 300 um2 of the channel's 12.4 x 168 = 2,090 um2. Channels
narrower than 14 um get no tap cells from the stock command, so taps are placed
by script at each row end. If that fails, the outline is widened when it is
fixed at RTL freeze.

Clock trees
~~~~~~~~~~~

Both trees are built from LVT buffers (``BUFx4``, ``BUFx8`` and ``BUFx12f``,
with a ``BUFx24`` root) and routed on M4 to M7 with the default width and
spacing. M2 and M3 are left to the cells' pins and the short signal wires that
crowd the bank channels. The tree builder prices clock wires as M5, whose
resistance is about a third of the kit's default estimate, so that the tree is
sized for the layers it is routed on. Double-width or double-spaced clock wires
would take tracks from the trunk zone, and the leaves meet the slew limit
without them.

The tree builder is held to a skew bound of 30 ps, which covers its own skew and
a reserve for routing. Without a bound it spends skew on data paths, and the
repairs after it go on doing so. In run 11 that widened the register spread at
SS to 90 ps and cost 17,000 hold buffers at the clock tree stage. With the bound
the stage needed 7,195 in run 13.

The macros are taken off the clock nets while the register trees are built,
and then get a tree of their own from the clock port, built with the same skew
bound and free to end earlier than the register trees. Tapping the register
tree for each macro, as runs 10 to 14 did, loaded nets high in that tree and
slowed the registers below them by up to 80 ps. The lead of each macro over the
registers that feed it is derived as follows.

* Hold at a macro input must cover the macro's 50 ps hold time (the same at every
  corner, because the views are typical only) and the 8 ps hold uncertainty.
  The registers in the bank channels feed the data and address pins straight,
  and at FF the scan flop's fastest clock-to-output is 33 to 52 ps.
* The two trees share only the clock port, so the 5% early and late derates
  apply to both whole latencies. At FF, with about 250 ps to the registers and
  180 ps to the macros, they take about 22 ps.
* That leaves a need of about 50 ps of lead at FF. The tree's delays at FF are
  about two thirds of those at SS, so the need is about 75 ps at SS.
* The write paths into the macros start at a register and end at the macro's
  clock, so the lead comes out of their setup slack, which is 420 ps at SS
  without it. The read paths out of the macros gain the lead.

The lead is therefore set to 100 ps at SS, measured as the mean over the macros
of the difference between the mean clock arrival of each macro's feeding
registers and the macro's own. Delay buffers at the root of the macro tree, or
at the root of the register tree where the macro tree is too slow, bring the
mean to within one buffer's delay above 92 ps. In run 15 the macro tree alone
gave a lead of 84 ps, and one buffer at the register root took it to 105 to
120 ps, with a mean of 114 ps, on the estimate. In run 20 the macro tree alone
gave 90.5 to 104.5 ps, with a mean of 97.6 ps, and no buffer was needed. In run
30 the final means are 347.7 ps for the macros and 463.9 ps for the registers
at SS.

The two clocks are balanced to one mean register latency by buffers at the root
of the earlier one. The placement estimate reads the large ``clk`` tree 23 ps
later than extraction at SS and 17 ps later at FF, and the small ``ctrl_clk``
tree only 2 ps later (run 11). ``clk`` is therefore aimed 20 ps later than
``ctrl_clk`` on the estimate, which splits what is left between the corners.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Run 30, final layout
     - Clock pins
     - Latency at SS (ps)
     - Spread at SS (ps)
     - Latency at FF (ps)
   * - ``clk`` registers
     - 52,161
     - 446.7 to 537.1, mean 463.9
     - 90.5
     - 271.3 to 352.0, mean 286.8
   * - ``clk`` macros
     - 43
     - 328.4 to 382.2, mean 347.7
     - 53.8
     - 203.5 to 255.7, mean 219.8
   * - ``ctrl_clk`` registers
     - 86
     - 451.1 to 452.2, mean 451.6
     - 1.1
     - 268.4 to 269.0, mean 268.8

The means of the two clocks' registers are 12.3 ps apart at SS and 18.0 ps at
FF (``clk`` later at both) on run 30's final extraction. Paths between the
clocks are timed with the propagated trees, so the difference comes out of
their slack.

The registers on port paths are balanced with the rest of their clock by the
skew bound alone. The scan chains' first and last flops are port registers too,
since the functional mode times ``scan_in`` and ``scan_out``. The chain order
(*Clocks, resets and modes*) puts the latest clocks first and the earliest last,
so each chain's two ends are taken from the flops whose clock lies within 2 ps of the clock's
mean on the tree stage's estimate. Routing moves a register's clock by a few
picoseconds, and in run 30 some of these flops by up to 32 ps. All lie within
the 37.0 ps that sign-off allows:

.. list-table::
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - Port registers, run 30
     - Count
     - Spread at SS (ps)
     - Furthest from the mean at SS (ps)
     - Spread at FF (ps)
     - Furthest from the mean at FF (ps)
   * - Ingress (``clk``)
     - 601
     - 6.4
     - 17.2
     - 6.3
     - 14.1
   * - Egress (``clk``)
     - 608
     - 7.3
     - 6.2
     - 10.9
     - 6.6
   * - AXI4-Lite (``ctrl_clk``)
     - 81
     - 1.1
     - 0.6
     - 0.6
     - 0.4
   * - Scan chain ends (``clk``)
     - 30
     - 45.1
     - 31.9
     - 30.0
     - 21.3
   * - Scan chain ends (``ctrl_clk``)
     - 2
     - 0.1
     - 0.2
     - 0.1
     - 0.1

The register spread at SS is 24 ps on the clock tree stage's estimate and 47 ps
after routing in run 15, 57.4 ps in run 22, 82.3 ps in run 28 and 90.5 ps in run 30. The extracted clock wires differ from the estimate by about 7 ps from one register to another (run 11), which accounts for only part
of that widening.

Pins and layers
~~~~~~~~~~~~~~~

The ingress pins (307 signals) are spread along the upper 138 um of the west
edge, above the page band, one every 0.45 um or about nine M4 tracks. The egress
pins take the same place on the east edge. The AXI4-Lite, clock, reset and scan
pins (143 signals) are on the north edge, with the AXI4-Lite pins at the centre.
The macros block M1 to M4 only, so trunks may cross them on M5 to M7. Signals
stay on M1 to M7.

Power
-----

The supply is built from M1 and M2 rails, M5 and M6 straps over logic and macros
(the macros' supply pins are M4 stripes), M7 straps under the M9 mesh, and an M8
and M9 mesh that carries the block's supply pins, ``VDD`` and ``VSS``. The M6 and
M7 straps carry the current from M5 up to M8, because a via stack from M5 to M8
leaves M6 pads wider than the M6 width limit and M7 pads that do not enclose
their cuts.

Static IR drop is held to 3% a rail, 19 mV at 0.63 V, at the workload's power.
The analysis takes 3 mW for each 256x128 or 2048x39 macro and 1.5 mW for each
other macro, which is 38 x 3 + 3 + 4 x 1.5 = 123 mW of macro power. The 32 page
macros put 96 mW into the page band, 99 mW with the record macro, or about
157 mA in 400 x 168 um. This sets the strap pitch there. The macro figures are
fixed allowances, because the SRAMs have typical views only, so the drop result
is an estimate.

Sign-off and names
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level
     - ``ustka_rfe``, one flat level
   * - Sign-off configuration
     - ``signoff/ustka_rfe.toml``, including the locked
       ``signoff/ustka_rfe.limits.toml``
   * - Revisions
     - ``name = "ustka_rfe-$variant"`` with variants ``base`` and ``eco``. The
       ECO variant keeps the same limits and adds its own ``[frozen]`` table and
       targets.
   * - Modes
     - ``func`` and ``shift``
   * - SDC clocks
     - ``clk`` and ``ctrl_clk``
   * - Port prefixes
     - ``rx_axis_``, ``tx_axis_``, ``s_axil_`` and ``scan_``
   * - Page macros
     - ``u_pagebuf/g_bank[b].u_ram_low`` and ``u_ram_high`` (b = 0 to 15)
   * - Context and header macros
     - ``u_context/u_state_ram_0`` and ``_1``, ``u_context/u_header_ram_0`` to
       ``_3``
   * - Record and link macros
     - ``u_alloc/u_record_ram``, ``u_alloc/u_link_ram_0`` and ``_1``
   * - Egress buffer macros
     - ``u_gather/u_egress_ram_0`` (even beats) and ``u_egress_ram_1`` (odd
       beats)

The sign-off command is ``signoff``. The project's own checks for what it does
not measure are listed in *Ustka-RFE verification plan*, section *Project
checks*.

ECO readiness
-------------

The ECO script locks the clock tree's cells in place while its repair runs.
Where a change leaves more than 100 ends under the repair's setup margin, the
repair may change only the cells that two or more of their paths share, so that
it speeds the shared logic instead of each end's own flop and last gate.

Both ECOs are designed in from the first floorplan. Each may add or resize up to
300 cells and move up to 1,000. The clock tree is frozen, so new flops join the
nearest existing clock leaf and are stitched into the nearest scan chain by the
ECO script. Placement leaves density headroom around the context loop, the
register block and the MTU logic of the re-fragmenter.

Overlap rejection
~~~~~~~~~~~~~~~~~

A fragment that overlaps bytes already held drops its datagram instead of
overwriting, and the drop is counted in ``DROPS``. The change lands on the
record compare in the context loop. ``record_overlap`` is a named signal at the
update stage, and the drop counter takes its increment as the sum of the drop
reasons, so the ECO adds one term there. No overlapped datagram then reaches
the gather's verify pass.

Second egress MTU
~~~~~~~~~~~~~~~~~

An 11-bit register, ``MTU_ALT`` at 0x01C, is selected per datagram by one
``rx_axis_tuser`` bit among bits 15 to 9. The bit of the first fragment to arrive
is kept in the spare context bit, travels in the job, and selects ``MTU_ALT``
instead of ``MTU`` when the gather starts reading the job. In the base revision 0x01C is
reserved and reads 0, and the spare bit is a real bit of the context word and of
the job, written 0. ``MTU_ALT`` resets to 1,500 like ``MTU``. The ECO adds the
register, the boundary register and pipeline stages of the chosen tuser bit, and
the select in the re-fragmenter.

Size
----

The plan estimated each unit's cells before the RTL was written. The table puts
the first full synthesis (run 01) and the one at RTL freeze (run 05) beside it.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Unit
     - Plan
     - Run 01
     - Run 05
   * - Ingress parser
     - 9,000
     - 9,724
     - 10,059
   * - Context manager, with 256 tags
     - 20,000
     - 53,685
     - 51,123
   * - Allocator, records, links
     - 6,000
     - 7,425
     - 7,996
   * - Page buffer banks and crossbars, two read outputs
     - 21,000
     - 17,457
     - 18,998
   * - Gather and re-fragmenter
     - 12,000
     - 30,151
     - 31,295
   * - Register block
     - 5,000
     - 3,650
     - 3,655
   * - Total
     - 73,000
     - 122,155
     - 123,658

The plan sets ``NUM_BANKS`` within 10 to 16 to come nearest 82,000 placed
cells. Ten banks would come nearest, but they save only about 7,700 cells and
take ``egress_cycles_1500`` from 47 to 50 cycles, because the gather then meets
the ingress's open bank more often and pages end early after a few rows (run 02).
``NUM_BANKS`` therefore stays at 16.

The measured size takes the place of the plan's. At 16 banks the RTL
synthesizes to 165,194 cells (run 30; 147,926 in run 20 and 124,018 in run 18),
not the 73,000 of the plan, and the excess lies in two units. The context
manager keeps its 256 tags with their ages and record counts, its completion
queue and the held offset-0 headers in flip-flops, and the gather keeps its
record tables, job ring, datagram slots, header stages and output stages in
flip-flops too. Of run 30's 52,247 synthesized flip-flops, 20,271 lie in the
context manager and 13,032 in the gather.

The flow adds cells on top of synthesis. Of the 168,305 standard cells in run
13's routed netlist, 119,676 keep their synthesized names, and the rest are:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Cells added by the flow, run 13
     - Count
   * - Hold buffers
     - 20,238
   * - Setup repair buffers
     - 21,421
   * - Gates rebuilt by setup repair
     - 3,305
   * - Slew and load repair buffers
     - 1,238
   * - Port buffers
     - 735
   * - Clock tree buffers, with the macros' clock and delay buffers and the
       clock balance buffers
     - 1,692

Besides these, the layout holds 21,204 tap cells. The flow after run 13 leaves
hold repair to the extracted wires after routing, which saved about 6,500 hold
buffers on run 13's clock tree database. Runs 14 and 15 then took the hold
buffers to 4,313 and 7,504, and the standard cells to 151,070 and 153,765. Run
18, with the gather's change, has 8,289 hold buffers and 154,893 standard cells,
run 20, with the repaired RTL, 5,531 and 181,355, run 22 15,245 and 214,283,
run 28 13,184 and 209,335, and run 30 9,791 and 209,167, with 422 pads of the
hold pad stage besides. Of run 30's hold buffers, 3,873 stand before scan inputs
(5,102 in run 28, 8,415 in run 22 and 570 in run 20), which the clock report's
wider spread of the ``clk`` registers explains only in part.
