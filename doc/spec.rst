Becrux-TME specification
========================

Becrux-TME is the posted-receive tag-matching engine of one 400G port of the
NIC. Posts are kept in arrival order. The oldest 2,048 sit in an on-chip
resident window, searched eight entries per cycle. Newer posts spill through
two staging memories into 64-entry segments in host memory, and come back into
the window in order as its rows empty. A probe consumes the oldest matching
post and returns its buffer handle. The ports, registers and ordering rules
are given in the interface document. This document describes how the block
meets them, and derives its sizes, clocks and floorplan.

The block is one flat level, ``becrux_tme``, in ASAP7 at 850 MHz. Revision A0
is signed off at the base targets. Revision B0 is a timing ECO on the routed
A0 database.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``LANES``
     - 8
     - Compare lanes, key banks and entries per row
   * - ``ROWS``
     - 256
     - Rows of the window, the depth of a key bank
   * - ``PAYLOAD_MEMS``
     - 2
     - ``ceil(LANES / 4)`` payload memories of four handles a row
   * - ``SEGMENT_ENTRIES``
     - 64
     - Posts in a segment and in a staging memory
   * - ``SEGMENT_SLOTS``
     - 32
     - Descriptor slots, 2 KiB of host memory each
   * - ``WRITE_RETRIES``, ``READ_RETRIES``
     - 3
     - Retries after an AXI4 error response

The window holds ``LANES * ROWS`` = 2,048 posts. Up to 2,048 more sit in host
memory and up to 128 in staging.

Units
-----

.. list-table::
   :header-rows: 1

   * - Module
     - Function
   * - ``becrux_tme``
     - Top level. Instances and port gating only.
   * - ``tme_post_ingress``
     - Post port skid buffer, sequence numbers, steering to the window tail or
       to spill.
   * - ``tme_probe_ctrl``
     - Probe port, resume launch, the two probe contexts, row issue, result
       requests and the stream request.
   * - ``tme_lane``
     - One key bank, two probe key copies, the masked compare and one
       registered hit bit.
   * - ``tme_valid_array``
     - ``ROWS x LANES`` valid flops: read with the bank, set on a post or a
       refill, cleared on a match.
   * - ``tme_select``
     - Qualifies registered hits, picks the lowest lane, clears it in the same
       cycle.
   * - ``tme_window_ctrl``
     - Row-order list, free rows, the fill buffer, key-bank write schedule,
       refill assembly and commit.
   * - ``tme_payload``
     - Payload memories, the write-through copy of the tail row, payload read
       on a match.
   * - ``tme_result``
     - Result queue and port.
   * - ``tme_spill``
     - Staging memories, segment assembly, AXI4 write bursts, descriptor slots
       and live masks.
   * - ``tme_stream``
     - Reads outside posts for refill and for streaming, one-lane stream
       compare.
   * - ``tme_axi_master``
     - AXI4 channel registers and outstanding-burst counts.
   * - ``tme_csr``
     - AXI4-Lite slave on ``clk_lite`` and the registers in the core domain.
   * - ``tme_clock_divider``
     - Divide-by-two clock gate for ``clk_lite`` and the forwarded clock.
   * - ``tme_reset_sync``
     - Reset synchronizer and its two delay flops.
   * - ``tme_clock_gate``
     - Wrapper of the kit's integrated clock gate.
   * - ``tme_sram_key``, ``tme_sram_payload``, ``tme_sram_staging``
     - Wrappers of the memories.

Window
------

The window is ``ROWS`` rows of ``LANES`` entries. Entry ``l`` of row ``r`` is
word ``r`` of key bank ``l`` (match bits in [63:0], ignore mask in [127:64]),
handle ``l % 4`` of word ``r`` of payload memory ``l / 4``, and bit ``l`` of
valid word ``r``.

Row-order list
~~~~~~~~~~~~~~

Rows are kept in a singly linked list, oldest first: a next-row pointer for
each row, a head and a tail, and one ``in_list`` bit per row. A row that is in
no list and held by no probe is free. New posts fill the tail row lane by
lane. When every lane of the tail is allocated, the next post takes a free row
and appends it to the list. The one exception is a full tail that is the only
row in the list and that a probe which saw all its lanes finds empty. That row
is reopened in place, its lanes are allocated again from lane 0, and every
probe whose last row it is has its recorded fill count set to zero.

A row that is not the tail and has no valid entry is unlinked when a probe
selects it. The head is unlinked by moving the head, and any probe's select
may do that. A row elsewhere is unlinked only by the oldest probe in flight
(the leader), by pointing the leader's previous kept row past it. A select
unlinks at most one row a cycle, so unlinks never race. If the unlinked head
is the leader's previous kept row, the leader forgets it. A probe that becomes
leader while another probe's rows were ahead of it starts with no previous
row, and unlinks only at the head until it has kept a row. An emptied row in
the middle of the list therefore leaves it at the next probe that walks over
it, and one long-lived post keeps only its own row. Letting either probe
unlink the head matters for latency: with the leader alone, empty head rows
pile up while a deep probe leads, and a first-row match behind it took ten
cycles in the workload run.

A row unlinked while the other probe context is active may still be on that
probe's path, so its next pointer must stay intact. It is marked held for that
context and becomes free only when the context completes. A row unlinked at
the edge at which the other context is accepted is marked held one edge later
and counts as held in between. The first free row is found by a two-level
encoder and is marked taken one edge after it becomes the candidate, and
whether any row is free is registered.

Fill buffer
~~~~~~~~~~~

The keys of the tail row are kept in a fill buffer of ``LANES`` entries. The
key banks are written a whole row at a time when the tail row is full, or when
a refill row is committed. A scan of the fill-buffer row takes its keys from
the buffer instead of the banks. The key banks therefore lose one scan cycle
per ``LANES`` posts, and the scan runs at ``LANES`` entries per cycle in every
other cycle.

A post's handle is written into its payload memory from the write-through
copy of the tail row. A payload read for a winner always takes the port, and a
post write waits for a cycle with no read on its memory. A context wins at
most once in four cycles, so the write lands within three cycles of its
request. That is before any probe that sees the post can read it, and before
the copy moves on to another row of that memory.

The write of a full row to the key banks goes in a cycle with no issue. It
takes the issue slot only in the cycle in which the first post of the next row
is written into the buffer.

Valid bits
~~~~~~~~~~

A valid bit is set when its post is written into the fill buffer, or at the
commit of a refill row if the post's live bit is still set. It is cleared by
a match at the select. The valid word of a row is read in the same cycle as
its key banks.

Scan pipeline
-------------

Two probe contexts share one pipeline. Each context holds the probe's match
bits, tag, bound, segment limit, walk position, previous kept row and a
generation bit that tells stale pipeline entries from a newer probe in the
same context.

.. list-table::
   :header-rows: 1

   * - Edge
     - What is registered
   * - E0
     - Probe accepted into a free context. Its bound, the current tail row and
       the tail fill count are recorded.
   * - E1
     - Key copied into the context's key register in every lane. The key banks
       sample the first row (the head). The row and the fill-buffer select
       are registered with it, and the row's valid word is read from the
       array in the next cycle.
   * - E2
     - Each lane compares the row with the context's key. The compare is ANDed
       with the valid bit as read, with the probe's visibility, and with the
       inverse of any winner on the same row that the array did not yet hold
       at the read, and registered as one hit bit per lane.
   * - E3
     - Select: hits ANDed with the inverse of the winner registered at E2 if
       it was on the same row, lowest lane picked and registered as the
       winner. The payload memory of the winning lane samples the row at the
       same edge. The valid array is written from the winner at E4.
   * - E4
     - Handle registered in the result queue. ``result_valid`` rises.

The row address, valid word and fill-buffer select that the banks sample at
an edge are chosen in the cycle before it from registered candidates only:
each context's next row, which follows the head until the context's first
issue, and the fill buffer's row.

No 256-way lookup takes a row number computed in the same cycle. The valid
word of the issued row, the next pointer and appended bit of each context's
next row, and the list state of the row under select each take a one-hot
select registered a cycle ahead. The select holds the high nibble of the row,
and the low nibble once for each quarter of the rows. The state of the row
under select is looked up at E3 with that edge's list writes bypassed, and is
registered for the unlink at E4.

Issue
~~~~~

One row is issued per cycle. When both contexts can issue, they alternate.
A context issues the next row of its walk every cycle until it has issued its
last visible row. It pauses while one of its issued rows has a registered hit
that has not been selected, and resumes if that select finds the entry cleared.
A write of the fill buffer to the key banks goes in a cycle with no issue,
and takes the issue slot only when a post for the next row is in the post
register.

The second context (the trailer) must never overtake the first (the leader).
It may issue a row only after the leader has issued it, or once the leader
has a registered hit at the select: the trailer waits while its next row
equals the leader's next row and the leader is still walking the window. Both
walk the same list from the head, so this keeps the trailer behind, and the
select of any row by the leader comes before the trailer's select of that
row. A leader's registered hit cannot be cleared by the trailer, which selects
a row only after the leader, so the leader wins there and issues no further
row. When the leader completes, the trailer becomes leader.

Visibility
~~~~~~~~~~

A probe sees every row in the list at its acceptance except lanes of the tail
row allocated after it. Rows appended after its acceptance end its walk. The mark
is kept on the row in front, one bit per row and context telling whether that
row's next row was appended after the acceptance, so it changes and is looked
up with the next pointer. A context's bits are cleared while it is free, and
the head's own mark is a register for each context.
Lanes of its tail row at or above the recorded fill count are masked. Posts in
the fill buffer are visible under the same mask.

The first row of a walk is the head at its first issue, and the head can have
moved past every row that the probe could see: rows in front of it were
unlinked as empty, and the head is then a row appended after the acceptance.
A context whose first row is marked for it therefore ends its walk without
issuing it.

One-cycle hit-and-clear loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The select sees the registered hits of one row and one context. A winner
registered at edge t is written into the valid array at t+1, so a valid word
read in the compare cycle has not seen the winner registered at the edge that
starts it, nor the one that the select registers at its end. The compare
stage masks the first, which is a register by then. The select masks the
second with a row compare made one cycle ahead. The loop is one lane-wide AND
and priority encode, and the 256-entry valid array is not in it.

A select with a winner completes its context. Its payload memory samples the
row at the select edge, the tag is taken from the winner's context, and later
pipeline entries of that context are dropped by their generation bit.

First-row latency
~~~~~~~~~~~~~~~~~

A probe alone issues the head in the cycle after E0, and its match enters the
result queue at E0+4. A trailer can wait one more cycle when the leader's
first issue is a head row that the select emptied at the edge before. A
forced fill-buffer write takes one issue slot. A match in the head row at E0
therefore raises ``result_valid`` by E0+6. A match in the second row, when the
leader takes the last live entry of the head, takes one cycle more, E0+7 at
most. Both stay within the bound of eight cycles.

Completion
~~~~~~~~~~

A context whose walk ends with no match either completes with NO_MATCH (no
post outside the window is older than its bound) or asks for a stream. Only
the leader streams. A trailer that needs to stream waits until the leader
completes.

Outside the window
------------------

Posts leave the window when it is full: the tail row has no free lane and no
row is free, or posts are already outside. While any post is outside, every
new post goes behind the last one outside.

Staging and slots
~~~~~~~~~~~~~~~~~

Each descriptor slot holds one segment: its state (filling, writing, in host),
its staging memory while not in host, its entry count, its first sequence
number and a 64-bit live mask. Slots form a ring from the oldest outside
segment to the one being filled. A post outside is written into the staging
memory of the filling slot, and its live bit is set. When 64 entries are in, a
64-beat write burst goes to the slot's host address and the next post opens a
new slot in a free staging memory, memory 0 when both are free. On an OKAY response the slot is in host
and the staging memory is free, unless the outside reader is reading it, in
which case it is freed when that read ends.

Refill
~~~~~~

When a row is free and posts are outside, and no probe streams, the outside
reader fetches the next ``LANES`` posts (fewer at the end of the outside list)
from staging or by an AXI4 read burst split at the slot end, and writes them
into the fill buffer and the payload copy. The row is then committed at a
cycle with no probe in flight: it is appended at the tail, the valid bit of
each live entry is set, and the key banks and payload are written.
``probe_ready`` is held low while the assembled row waits, so the wait ends
within one walk. A refill row with no live entry is not appended and its row
stays free. A probe that ends its walk and needs to stream while a refill row
is being assembled or waits cancels it: the row is dropped and the outside
posts stay where they are, so the probe streams over them. The cancel comes
at the last beat if the leader waits to stream then, and in any cycle in which
the assembled row waits, which covers a walk that ends needing a stream at the
edge at which the refill starts.

The fill buffer and the payload copy are free for a refill because the window
is full while posts are outside, so the tail row is full and has already been
written to the key banks. A refill starts only after that write. From then
until the commit, no scan reads the fill buffer.

A refill that takes the last posts outside stops post acceptance until the
commit. The row then becomes the tail with its free lanes open to new posts,
spilling ends, and the write-through copy holds the refilled handles. A slot
is freed when its last entry is refilled, after its write response if a write
is in flight.

Stream
~~~~~~

A leader that ends its walk without a match, with posts outside older than
its bound, streams them oldest first at one entry per cycle. Each slot is read
from staging or from host memory by one burst, from the oldest outside entry.
An entry matches if its live bit is set, its sequence number is below the
bound (and, for a resume, not below the cursor) and its key matches. The first
match clears the live bit and returns the streamed handle. The rest of the
burst is drained and ignored. An entry at or above the bound ends the stream
with NO_MATCH. After ``SEGMENT_LIMIT`` slots without a match, a probe that
has more to search returns DEFERRED with the sequence number of the next
entry as the cursor.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``clk``
     - Port ``clk``
     - 1,176 ps
   * - ``clk_lite``
     - Output of the divider's clock gate, rising edges 1 and 5 and falling
       edge 2 of ``clk`` (edges 1, 2, 5)
     - 2,352 ps
   * - ``s_axil_aclk``
     - Output port, generated from ``clk_lite``
     - 2,352 ps

The divider is a flop on ``clk`` that toggles every cycle and enables the
clock gate. The gate's test enable is ``scan_en``, so ``clk_lite`` is ``clk``
in shift mode. The toggle flop is held at zero only while both reset inputs
are asserted, each as seen on ``clk`` through a synchronizer of its own, so
either reset alone leaves ``clk_lite`` running (see Resets). The two clocks
are timed together, and the crossings between them are ordinary synchronous
paths.

Resets
------

Each reset input passes a synchronizer (``tme_reset_sync``) on the clock of
the logic that it resets: two flops with asynchronous clear, a delay flop and
an output flop. Only the output flop resets logic and informs the other
domain. In the synchronizers on ``clk`` the delay flop is plain, so a reset
that falls just before an edge reaches every flop of the domain at the same
edge, and ``core_reset`` also holds the core's valid and ready outputs low.

``clk_lite`` can stand while ``s_axil_aresetn`` is low (see below), so
``lite_reset_sync`` is built with ``EARLY_CLEAR`` set, and its delay flop
(``delay_n``) also clears with the input. Its second output, ``reset_early``
(``lite_reset_early``), is high while the output flop is set or the delay flop
is clear. It rises with ``s_axil_aresetn`` itself, without a clock edge and
from any power-up state, and gates every AXI4-Lite output (``awready``,
``wready``, ``arready``, ``bvalid``, ``bresp``, ``rvalid``, ``rresp`` and
``rdata``) low. ``lite_reset`` is the output flop on ``clk_lite``. It
rises at the first ``clk_lite`` edge after the input falls, because the delay
flop is already clear then, or at the restart if ``clk_lite`` stands. It falls
at the fourth ``clk_lite`` edge after the input rises, and
``lite_reset_early`` with it, so the outputs stay low until the domain leaves
reset. The AXI4-Lite registers and the core see ``lite_reset`` only at clock
edges, and ``lite_reset_early`` reaches nothing but the output gates.

The seven flops with an asynchronous clear, two in each synchronizer and the
delay flop of ``lite_reset_sync``, stay out of the scan chains. Every other
flop is reset synchronously, if at all.

.. list-table::
   :header-rows: 1

   * - Instance
     - Input
     - Clock
     - Output
     - Used by
   * - ``core_reset_sync``
     - ``rst_n``
     - ``clk``
     - ``core_reset``
     - The core domain, the gates of the probe, result, post and AXI4 valid
       and ready outputs, and the clock divider
   * - ``lite_reset_sync``
     - ``s_axil_aresetn``
     - ``clk_lite``
     - ``lite_reset``, ``lite_reset_early``
     - The AXI4-Lite domain and the core (``lite_reset``), the gates of every
       AXI4-Lite output (``lite_reset_early``)
   * - ``lite_reset_core_sync``
     - ``s_axil_aresetn``
     - ``clk``
     - ``lite_reset_on_core``
     - The clock divider, and the core's hold of the register handshake

The divider holds the toggle flop at each ``clk`` edge at which
``core_reset`` and ``lite_reset_on_core`` are both asserted and were both
asserted at the edge before. It takes the AXI4-Lite reset on ``clk`` because
``lite_reset`` cannot change while ``clk_lite`` is stopped, so the release of
``s_axil_aresetn`` would never reach the divider through it. The two ``clk``
copies can come up asserted at power-on, or see ``s_axil_aresetn`` fall one
edge before ``lite_reset_sync`` does, so ``clk_lite`` can stop before
``lite_reset`` has risen. The AXI4-Lite outputs are then held low by
``lite_reset_early``, ``lite_reset`` rises at the restart, and the AXI4-Lite
registers take the reset at the next ``clk_lite`` edge.

A reset input must reach each synchronizer on ``clk`` for one edge or more,
so that the core and the divider see it, whatever the delay of its paths
within their bound of one ``clk`` period. The minimum low time that the
interface document gives covers that for both inputs. The AXI4-Lite domain
needs no edge of its own clock while the input is low, because its delay flop
stays clear until the third ``clk_lite`` edge after the input rises. The time
is therefore counted in ``clk`` cycles, which run in either power-on order
while ``clk_lite`` may stand.

The core domain's reset is sampled by one ``clk_lite`` flop in the AXI4-Lite
domain, which then refuses new accesses and completes accepted ones with
``SLVERR``. The AXI4-Lite domain's reset (``lite_reset``) reaches the core
through one ``clk`` flop, and drops an unfinished register request. That flop
takes ``lite_reset`` one ``clk`` edge after it rises, before the AXI4-Lite side
returns its end of the handshake to zero at its next edge, so the return is
never taken for a request.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Constraints
     - Case analysis
   * - ``func``
     - functional constraints
     - ``scan_en`` = 0
   * - ``shift``
     - scan shift constraints
     - ``scan_en`` = 1, ``clk`` at 10 ns

Internal interfaces
-------------------

The signals below cross between the window side (``tme_post_ingress``,
``tme_probe_ctrl``, ``tme_window_ctrl``, ``tme_payload``, ``tme_result``), the
outside side (``tme_spill``, ``tme_stream``, ``tme_axi_master``) and the
registers (``tme_csr``). Every one of them is driven from a flop, except the
ready signals, which may be combinational from flops. A pulse is one ``clk``
cycle. All are in the core domain and reset by the core reset.

.. list-table:: Post to spill
   :header-rows: 1

   * - Signal
     - From
     - Description
   * - ``spill_valid``, ``spill_ready``
     - ingress, spill
     - Handshake of a post that goes outside. ``spill_ready`` depends only on
       room in staging and the slot ring, and is low only in the cycle in
       which a refill counts the posts outside. A post that ingress holds in
       that cycle goes outside in the next one and is counted with them, and
       ingress accepts none for the outside in that cycle. A post that
       ingress has accepted is taken even if spilling has closed or a write
       error was set since.
   * - ``spill_entry`` (``entry_t``)
     - ingress
     - The post with its sequence number.
   * - ``spill_open``
     - spill
     - A post offered now would be taken: spilling enabled, no write error, a
       staging memory with room and a slot for it.
   * - ``outside_any``
     - spill
     - At least one post is outside the window (consumed ones included). It
       falls one edge after the ``refill_commit`` pulse that takes the last
       posts outside, so the window starts no refill in the cycle of that
       pulse.
   * - ``outside_first_seq``
     - spill
     - Sequence number of the oldest post outside. Meaningful while
       ``outside_any``.
   * - ``outside_count``
     - spill
     - Posts outside, for ``OUTSIDE_COUNT``.
   * - ``spill_hold``
     - spill
     - Ingress must accept no post: a refill is taking the last posts outside
       and has not been committed.

.. list-table:: Refill
   :header-rows: 1

   * - Signal
     - From
     - Description
   * - ``refill_req``
     - window
     - Level. A free row is reserved for a refill and no probe streams.
       Dropped only after ``refill_done`` or ``refill_abort``.
   * - ``refill_beat_valid``
     - stream
     - One entry for the fill buffer. Entries come in order, lane 0 first.
   * - ``refill_beat`` (``entry_t``), ``refill_beat_live``
     - stream
     - The entry and its live bit at the time of the read.
   * - ``refill_restart``
     - stream
     - Pulse. The beats delivered so far are void; delivery starts again at
       lane 0 (a read error being retried).
   * - ``refill_done``
     - stream
     - Pulse with the last beat or after it. ``refill_count`` entries
       (1 to ``LANES``) were delivered.
   * - ``refill_abort``
     - stream
     - Pulse. Refill failed for good; no beat is to be used.
   * - ``refill_commit``
     - window
     - Pulse. The row entered the window, or was dropped because no entry was
       live. The outside side advances past ``refill_count`` entries and
       frees what they held.
   * - ``refill_cancel``
     - window
     - Pulse, after ``refill_done``, or in any cycle in which the assembled
       row waits and the leader waits to stream. The row was not committed
       because a probe needs to stream. The outside side keeps
       its entries and may be asked again.

A stream never runs while refill beats are being delivered, and a committed
row never holds a live bit that a stream has cleared since its read: a probe
that needs to stream while a refill is assembled cancels the refill first.

.. list-table:: Stream
   :header-rows: 1

   * - Signal
     - From
     - Description
   * - ``stream_req``
     - probe
     - Level, held until ``stream_done``.
   * - ``stream_match_bits``, ``stream_bound``, ``stream_cursor``,
       ``stream_limit``
     - probe
     - The probe's key, bound, cursor (0 for a probe) and segment limit
       (0 for a resume, meaning no limit). Stable while ``stream_req``.
   * - ``stream_use_cursor``
     - probe
     - Skip entries older than the cursor.
   * - ``stream_done``
     - stream
     - Pulse with ``stream_status``, ``stream_handle`` and
       ``stream_next_seq`` (the cursor of a DEFERRED result).
   * - ``stream_busy``
     - stream
     - A stream is in progress, so no refill may start.

.. list-table:: Registers to the core
   :header-rows: 1

   * - Signal
     - Description
   * - ``cfg_spill_en``, ``cfg_segment_limit``, ``cfg_ring_base`` (bits
       [63:11]), ``cfg_axi_cache``, ``cfg_axi_prot``
     - Configuration.
   * - ``resume_valid``, ``resume_ready``, ``resume_match_bits``,
       ``resume_tag``, ``resume_cursor``
     - Resume launch, held until taken by ``tme_probe_ctrl``.
   * - ``stat_write_error``, ``stat_refill_error``, ``stat_stream_error``
     - Sticky error bits, from the outside side.
   * - ``count_post``, ``count_match``, ``count_no_match``, ``count_defer``
     - Counters, from ingress and result.

Floorplan
---------

The block is an L: a square whose northeast quarter belongs to the command
processor. Coordinates are in um from the southwest corner of the square. The
core is the same L inset by 0.54 um on every edge, and standard-cell rows are
made only inside it. The inset keeps the outermost rails off the die edge,
because pdngen removes the vias of a rail that lies on the die edge (PDN-0195)
and leaves the outer rows without supply.

The outline was fixed at RTL freeze, from the measured cell area of the frozen
RTL, and the floorplan script places the memories, blockages and pins from it.
The script still computes the side that the synthesized netlist would need at
52% and reports it beside the fixed side. The figures below are those of the
flow run of the frozen RTL, recorded in the run record Floorplan of the
specification.

Area
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Count
     - Size (um)
     - Area (um2)
   * - Key bank, ``fakeram_256x128``
     - 8
     - 16.72 x 84.00
     - 11,235.8
   * - Payload memory, ``fakeram7_256x256``
     - 2
     - 33.25 x 84.00
     - 5,586.0
   * - Staging memory, ``fakeram7_64x256``
     - 2
     - 33.25 x 46.80
     - 3,112.2
   * - Standard cells as synthesized
     - 81,308
     -
     - 10,648.2
   * - Scan flops in place of plain flops, added area
     - 14,539
     -
     - 1,059.9
   * - Growth in placement, 9.6% of the cell area
     -
     -
     - 1,124.0
   * - Placed total
     -
     -
     - 32,766.1

Macro sizes are the footprints in the kit's LEF files. Their Liberty areas add
up to 19,546 um2, which is 388 um2 short of the footprints, and are not used
here. The standard cells are also counted at their LEF footprints. Without its
8,527 buffers the synthesized netlist has 72,781 cells of 10,026.2 um2.

Placement replaces every plain flop by its scan twin, removes the synthesis
buffers and buffers the nets again from the placement. The growth factor of
1.096 is the ratio of the placed and stitched cell area to the synthesized
area with scan twins in the first full runs (13,157 um2 for 12,008 um2), so
the placed total is an estimate. The clock tree and hold cells come on top of
it.

The flops that the structures in this document need are counted below.
Synthesis at RTL freeze gave 14,539 flops that take scan. The seven clearing
flops of the reset synchronizers do not take scan.

.. list-table::
   :header-rows: 1

   * - Flops
     - Count
   * - Valid array
     - 2,048
   * - Row-order list: next pointers, in-list bits, appended and held marks of
       both contexts
     - 3,328
   * - Key copies and fill-buffer entries in the lanes
     - 2,048
   * - Write-through payload copy
     - 512
   * - Live masks of the 32 slots
     - 2,048
   * - Slot state, AXI4 channel registers, staging and stream registers
     - about 2,500
   * - Probe contexts, result queue, post skid buffer, registers, counters
     - about 1,500
   * - Total
     - about 14,000

Outline
~~~~~~~

At 52% the core must cover 32,766.1 / 0.52 = 63,011.7 um2. A square of side
``s`` less its northeast quarter, with the core inset by 0.54 um, has a core
area of the square of s - 1.08 less the square of s / 2, which gives
63,011.7 um2 at s = 291.30 um. The side is rounded to 291.06 um, a whole
number of double rows (539 x 0.54 um), so that the notch corner lies on the
row and site grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Bounding square
     - 291.06 x 291.06 um
   * - West arm
     - x 0 to 145.53, y 0 to 291.06
   * - South arm
     - x 145.53 to 291.06, y 0 to 145.53
   * - Notch, command processor
     - x above 145.53 and y above 145.53
   * - Core
     - x 0.54 to 290.52, y 0.54 to 290.52, notch edges at 144.99
   * - Core area
     - 62,909.4 um2
   * - Rows
     - 1,074, cut around the memories and their halos into 4,641 pieces
   * - Utilization of the core
     - 50.3% as synthesized, 52.1% with the growth in placement

The floorplan check divides the area of the cells and memories by the area of
the core L and holds it between 51% and 53% on the placed design. The stitched
placement of the frozen RTL reads 52.2%. On a design with its clock tree the
check reports the figure without a bound, fillers left out. The sign-off utilization and core-area figures divide
by the rectangular core box, 84,088.4 um2 for this outline, and read about 39%.

Macro placement
~~~~~~~~~~~~~~~

Every kit memory has all its signal pins on the west edge of its LEF, on M4.
In an 84 um memory the read data occupies the lowest 37 um, the write data the
next 37 um, and the address, enables and clock the top 10 um. Macros are
therefore placed only in R0, MY, MX and R180, since R90 would turn the M4 pins
onto a horizontal edge.

The script derives every position from the side ``s`` and a margin of 2.16 um
between a memory and the die edge:

.. list-table::
   :header-rows: 1

   * - Group
     - Lower-left corners
   * - North key banks
     - y = s - 2.16 - 84 = 204.90
   * - South key banks
     - y = 20.52, which leaves a strip of 20.52 um under them
   * - Key-bank pairs
     - x = 2.16 and 2.16 + 2 x 16.72 + 14 + 8.64 = 58.24, the second bank of
       a pair 16.72 + 14 um further east
   * - Payload memories
     - x = s / 2 - 15.66 = 129.87 and 129.87 + 33.25 + 14 = 177.12,
       y = s / 2 - 2.16 - 84 = 59.37
   * - Staging memories
     - x = s - 2.16 - 33.25 = 255.65, y = 2.16 and 2 x 2.16 + 46.8 = 51.12

The script stops with an error if the band between the bank rows is less than
74 um high. The flow then aligns the macro pins with the M4 tracks, which
moves some y values by up to 0.03 um. The table gives the lower-left corner of
each placed footprint.

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - x
     - y
     - Pins face
   * - Key bank, lane 0
     - MY
     - 2.16
     - 204.912
     - east, read data at the bottom
   * - Key bank, lane 1
     - R0
     - 32.88
     - 204.912
     - west, read data at the bottom
   * - Key bank, lane 2
     - MY
     - 58.24
     - 204.912
     - east, read data at the bottom
   * - Key bank, lane 3
     - R0
     - 88.96
     - 204.912
     - west, read data at the bottom
   * - Key bank, lane 4
     - R180
     - 2.16
     - 20.52
     - east, read data at the top
   * - Key bank, lane 5
     - MX
     - 32.88
     - 20.52
     - west, read data at the top
   * - Key bank, lane 6
     - R180
     - 58.24
     - 20.52
     - east, read data at the top
   * - Key bank, lane 7
     - MX
     - 88.96
     - 20.52
     - west, read data at the top
   * - Payload memory 0, lanes 0 to 3
     - R180
     - 129.87
     - 59.40
     - east, read data at the top
   * - Payload memory 1, lanes 4 to 7
     - MX
     - 177.12
     - 59.40
     - west, read data at the top
   * - Staging memory 0
     - MX
     - 255.65
     - 2.184
     - west, read data at the top
   * - Staging memory 1
     - R0
     - 255.65
     - 51.12
     - west, read data at the bottom

The key banks stand in two rows of two mirrored pairs in the west arm. The
banks of a pair face a 14 um lane channel (x 18.88 to 32.88 and 74.96 to 88.96
in both rows), and the orientations turn every bank's read pins toward the
band between the rows. The band runs from y 104.52 to 204.912, 100.39 um high.
It holds the probe and result registers beside their pins and, between the two
channel columns, the select, the valid array, the row-order list and the probe
contexts. The select stands near x = 54, so the compare output of every lane
is about 90 um from it, and only one hit wire per lane enters the band. Each
bank's address, enable and clock pins lie at its far end, about 165 um from
the issue logic, and the clock pins of the south row lie next to the clock
root.

The payload memories form a mirrored pair against the notch's horizontal edge,
around a 14 um channel (x 163.12 to 177.12) that holds the write-through copy
and the lane selection of the read data. Their read pins lie at the top of the
channel, toward the band. The pair starts 15.66 um west of the notch corner,
so payload memory 0 reaches into the west arm beside the band, and the
channel lies 17.6 um east of the post pins.

The staging memories stand one above the other at the east edge of the south
arm, below the AXI4 write pins, with their pins facing west. Staging memory 0
is flipped so that the read pins of both meet near y = 50, where one 256-bit
selection feeds the AXI4 write channel and the outside reader. The 58.86 um of
core height under the payload pair would also hold a staging memory and its
margins (51.12 um), but that place lies below the AXI4 read pins.

Post ingress stands at the inner corner, behind the post pins and beside the
payload channel. The rest of the south arm holds the AXI4 master along the
south edge and the spill, descriptor, stream and refill logic between the
payload pair and the staging memories, so the host stream lands away from the
select. The 20.52 um strip under the south key banks holds the AXI4-Lite
slave, the registers, the clock divider and the reset synchronizers beside
their pins.

Channels
~~~~~~~~

A lane channel holds, for each of its two lanes, the two key copies, the
fill-buffer entry, the compare, the bank's write drivers and the hold cells of
its 138 inputs. The payload channel holds the 512 flops of the write-through
copy, the lane selection and the hold cells of 532 inputs. Each channel keeps
about 990 um2 of rows between the halos. In the stitched placement of the
current RTL, before the clock tree, the cells fill the four lane channels to
32% to 49%, the payload channel to 45% and the band to 35%, which leaves
whitespace for the B0 round. These fills are placement figures, and the clock
tree and hold repair add to them.

Pins
~~~~

The probe and result pins share the west edge of the band, result in the lower
half. The post pins take the notch's vertical edge from the notch corner to
the top of the band. The AXI4 span is split at x = 214.97 in proportion to the
pin counts of its read and write channels.

.. list-table::
   :header-rows: 1

   * - Edge and span
     - Interfaces
     - Pins
     - Layers
     - Tracks in the span
     - Tracks per pin
   * - West, y 104.52 to 154.71
     - result
     - 98
     - M4, M6
     - 1,045 + 785
     - 18.7
   * - West, y 154.71 to 204.90
     - probe
     - 98
     - M4, M6
     - 1,046 + 784
     - 18.7
   * - Notch vertical edge (x = 145.53), y 145.53 to 204.90
     - post
     - 194
     - M4, M6
     - 1,237 + 928
     - 11.2
   * - South, x 145.53 to 214.97
     - AXI4 read address and read data
     - 355
     - M5, M7
     - 1,447 + 1,085
     - 7.1
   * - South, x 214.97 to 291.06
     - AXI4 write address, write data and write response
     - 389
     - M5, M7
     - 1,585 + 1,189
     - 7.1
   * - South, x 0 to 24
     - ``clk``, ``rst_n``, ``s_axil_aclk``, ``s_axil_aresetn``,
       ``scan_en``, ``scan_in``
     - 21
     - M5, M7
     - 500 + 375
     - 41.7
   * - South, x 24 to 129.53
     - AXI4-Lite
     - 106
     - M5, M7
     - 2,199 + 1,649
     - 36.3
   * - South, x 129.53 to 145.53
     - ``scan_out``
     - 16
     - M5, M7
     - 333 + 250
     - 36.4

Pins alternate between the two layers of their edge, bus bits in order, and
are spread evenly over their span. On the densest edge, the AXI4 master's,
neighbouring pins of one layer are about 0.39 um apart, 8.1 tracks on M5 and
6.1 on M7. The supply straps end at the core edge, about 0.5 um inside the
die, so they stay clear of the 0.2 um pins. The pin placer's region
constraints stop with an error on an L-shaped die in the installed OpenROAD,
so each pin is placed at a computed position along its span.

Halos and blockages
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Area
     - Treatment
   * - 1.08 um around every macro
     - Hard halo, for pin access and the vias of the power straps. No rows.
   * - Gaps between key-bank pairs (8.64 um), and strips of less than 3 um
       between a memory and the die edge (2.13 to 2.18 um)
     - Soft blockage. Buffers from repair may stand there.
   * - Lane channels, payload channel, staging pin side
     - No blockage, so hold cells stand within a few um of the memory inputs.
   * - Notch
     - No rows and no wires.

Signals cross the macros on M5 to M7, above their M1 to M4 obstructions. The
floorplan check holds the macros to the orientations above, the pins to their
edges and layers and clear of the straps, the halos and blockages to this
table, and signals to M2 to M7.

Power grid
----------

The grid carries VDD and VSS at 0.63 V at the slow corner. The standard cells
draw through M1 and M2 rails, the macros through their M4 supply pins, which
cross each macro every 0.768 um for each net. M5 and M6 straps cover the core
and the macros. Straps on M7, M8 and M9 bring the supply down from the bumps,
and M8 and M9 carry nothing else.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch for each net (um)
     - Centres (um)
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row boundary
   * - M5
     - vertical
     - 0.12
     - 2.16
     - VSS at x = 1.08 + 2.16k, VDD at x = 2.16 + 2.16k
   * - M6
     - horizontal
     - 0.288
     - 4.32
     - VSS at y = 1.62 + 4.32k, VDD at y = 3.78 + 4.32k
   * - M7
     - vertical
     - 0.544
     - 10
     - along the east edge of each M9 strap, VSS at x = 10.268 + 10k, VDD at
       x = 15.268 + 10k
   * - M8
     - horizontal
     - 2.0
     - 10
     - VSS at y = 9.54 + 10k, VDD at y = 14.54 + 10k
   * - M9
     - vertical
     - 2.0
     - 10
     - VSS at x = 9.54 + 10k, VDD at x = 14.54 + 10k

pdngen starts every strap pattern with VSS and counts the offsets of the grid
script from the lower-left corner of the core at (0.54, 0.54), which gives the
centres above. The M9 straps run from y 0.53 to 290.53 in the west arm and
stop at y 144.53 in the south arm. VDD has 28 of them and VSS 29.

Vias join the rails to M5 by stacks, M5 to M6, M6 to M7, M7 to M8 and M8 to M9
at every crossing of straps of one net, and M5 to the macros' M4 supply pins.
pdngen builds no via stack from M5 to M8 across the M6 straps, so the narrow M7
straps carry M6 up to M8. They take about 12% of the M7 tracks from the
signals. The M6 to M7 and M8 to M9 via arrays are given cut pitches of
0.078 um and 0.114 um, because the stock arrays break the V6 spacing rule and
fail the GDS check of the M8 to M9 vias. The grid check finds every shape of
both nets connected after the grid stage and again after placement.

Bumps and feed points
~~~~~~~~~~~~~~~~~~~~~

The bumps stand for the chip's bump array, one 16 um square pad every 50 um
for each rail, the rails staggered by half a pitch in both directions. The
array is fitted to the M9 straps, which pdngen starts with VSS, so that the
VSS straps are centred at x = 9.54 + 10k um and the VDD straps 5 um further.
VSS pads lie at (14.54 + 50i, 14.54 + 50j) and VDD pads at (39.54 + 50i,
39.54 + 50j), each midway between two straps of its own net. A bump belongs to
the block when its centre lies over the L. Each bump feeds its net at points
every 2 um along each strap of that net under its pad, 16 points for a whole
pad. ``flow/bumps.tcl`` reads the straps from the grid database, writes the
feed points into the sign-off configuration (``make bumps``), and stops if a
pad covers no strap of its own net.

.. list-table::
   :header-rows: 1

   * - Net
     - Pads
     - Feed points
     - Pads covering one strap of their net
   * - VDD
     - 27
     - 352
     - 6, three on the east edge and three above the notch corner
   * - VSS
     - 27
     - 432
     - none

An integrator places the block so that the array origin (14.54, 14.54) lies
on the chip's bump grid. The block's abstract keeps the M9 straps as its
supply pins.

Current
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Load
     - Count
     - Power (mW)
   * - Key banks at 3 mW
     - 8
     - 24
   * - Payload memories at 5 mW
     - 2
     - 10
   * - Staging memories at 2 mW
     - 2
     - 4
   * - Flops, clock at 850 MHz and data activity 0.1
     - 14,545
     - 16
   * - Clock network, about 2.3 fF for each sink
     -
     - 14
   * - Other cells, activity 0.1
     - about 70,000
     - 8
   * - Leakage
     -
     - 2
   * - Standard cells, taken as
     -
     - 42
   * - Total
     -
     - 80

The cell figures come from the kit's SS Liberty at 0.63 V and 100 C, at about
1.07 uW for each flop, 0.93 uW for each clock sink and 0.11 uW for each other
cell, with the counts of the stitched placement, and are an estimate. The
workload's power, measured by sign-off on the final netlist, replaces them. At
0.63 V the total is 127 mA on each rail, about 4.7 mA for each VDD pad. A
key-bank pair draws 6 mW over 47.44 x 84 um, 1.5 W/mm2, the densest load in
the block.

Drop
~~~~

The limit is 2% of 0.63 V, 12.6 mV on each rail, from the feed points down to
the cells and macro pins. The block is one flat level, so the whole limit is
its own, and any drop above the feed points belongs to the chip.

The drop at floorplan (``make ir-floorplan``, ``flow/ir_floorplan.tcl``) runs
OpenROAD's static analysis on the grid database at SS, fed at the bump points
above, with the macro powers of the limits on the macros and the 42 mW of
standard-cell power above spread over the rows by length. M8 and M9 take the
0.4 ohm a square that sign-off gives them, since the kit gives them no
resistance. The script fails above 2% on either rail.

.. list-table::
   :header-rows: 1

   * - Case
     - VDD
     - VSS
   * - Drop at floorplan, strap points under the pads
     - 1.48% (9.30 mV)
     - 0.71% (4.45 mV)
   * - Placed database, each cell's share where placement put it
     - 0.56%
     - 0.33%
   * - One feed point for each pad
     - 2.73%
     - 1.60%

The worst VDD drop lies at the southwest corner, about 55 um from the nearest
VDD pad, and the worst VSS drop at the east end of a west-arm row beside the
notch. The lateral path through M8 and M9 to the corners sets the drop, not the
key-bank pairs, whose worst pin reads 3.5 mV. One point for each pad misses the
limit, so the feed must be spread over the straps under the pad. The figures
are from the run record Static drop at floorplan, and the sign-off ``ir`` check
with the workload's power replaces them.

Timing budgets
--------------

The budgets share out the 1,176 ps period of ``clk`` at SS, 0.63 V and 100 C.
Every path carries the 35 ps setup uncertainty and the sign-off derates: 5% on
cells and nets, and 10% on the memories, whose Liberty is typical only (0.7 V,
25 C). Delays are estimates from the kit's SS and FF Liberty and a repeated
wire of about 0.8 ps/um on M5 to M7. Placed and routed timing replaces them,
except that every figure resting on a memory's timing stays an estimate.

.. list-table:: Delays used
   :header-rows: 1

   * - Item
     - SS (ps)
     - FF (ps)
   * - Memory clock to read data, derated
     - 240
     - 196
   * - Memory setup and hold, every input
     - 50, 50
     - 50, 50
   * - Scan flop ``SDFHx1`` (LVT), clock to output
     - 55
     - 24
   * - Scan flop setup at SS, hold at FF
     - 40
     - 2
   * - Small gate driving 3 to 5 fF
     - 50 to 70
     - 25 to 45
   * - Repeated wire
     - 0.8 per um
     - 0.4 per um
   * - ``HB1xp67``, ``HB4xp67``
     - 54, 126
     - 28, 64

Ports
~~~~~

Each interface has the period less its outside delay and the 35 ps
uncertainty, in both directions. Port budgets count from the mean clock
arrival at the registers, so every port register stands beside its pins and
within the sign-off port skew of that mean: 58.8 ps on ``clk`` and 117.6 ps
on ``clk_lite`` (the larger of 5% of the period and 30 ps). Each valid and
ready output passes the reset gate of its domain, which the estimates include.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside (ps)
     - Inside (ps)
     - Estimate (ps)
   * - probe
     - 420
     - 721
     - 150
   * - result
     - 530
     - 611
     - 150
   * - post
     - 470
     - 671
     - 150
   * - host AXI4
     - 590
     - 551
     - 150
   * - AXI4-Lite, from the ``s_axil_aclk`` pin
     - 1,060
     - 1,257, less the clock offset
     - 150

The AXI4-Lite ports count from the forwarded clock pin. An input has
2,352 - 1,060 - 35 ps plus the arrival of ``clk_lite`` at its register less
the arrival at the ``s_axil_aclk`` pin, and an output has the same with the
difference reversed. The forwarded clock is taken from a leaf of the
``clk_lite`` tree with the insertion delay of the AXI4-Lite registers, within
30 ps, so that neither direction needs hold cells. Every ``s_axil`` output
comes from a ``clk_lite`` register, because a ``clk`` register driving one
would have 1,176 - 1,060 - 35 = 81 ps. For the same reason the core reset
reaches these outputs only through a ``clk_lite`` flop. Paths between ``clk``
and ``clk_lite`` have one ``clk`` period in both directions.

Internal paths
~~~~~~~~~~~~~~

A flop endpoint has 1,176 - 35 - 40 = 1,101 ps, a memory input
1,176 - 35 - 50 = 1,091 ps. The memory clocks arrive about 60 ps before those
of the registers that feed them (see hold below). The advance comes off the
paths into a memory and is not counted on the paths out of one.

.. list-table::
   :header-rows: 1

   * - Path
     - Parts at SS (ps)
     - Total
     - Slack
   * - Probe key to the key copies in every lane (E0 to E1)
     - register 55, 170 um 136, fanout 120, context select 60, derate 19
     - 390
     - 711
   * - Valid word read for the next row
     - register 55, row decode 150, 256-way select 300, candidate select 70,
       derate 29
     - 604
     - 497
   * - Row address to the key banks
     - register 55, candidate select 70, 165 um 132, fanout 60, delay cell
       54, derate 19, clock advance 60
     - 450
     - 641
   * - Key-bank read to the hit register (E1 to E2)
     - memory 240, 30 um 24, fill-buffer select 50, compare and ignore mask
       125, 64-bit reduction 230, masks 60, 90 um 72, derate 28
     - 829
     - 272
   * - Hit-and-clear loop (E3)
     - winner register 55, same-row mask 60, lane mask 50, lowest-lane pick
       150, winner enable 60, derate 19
     - 394
     - 707
   * - Winner to the valid-array clear (E3 to E4)
     - register 55, row decode and fanout 200, lane select 50, derate 15
     - 320
     - 781
   * - Select to the payload address (E2 to E3)
     - register 55, lane mask and pick 150, memory choice and read priority
       60, 210 um 168, delay cell 54, derate 24, clock advance 60
     - 571
     - 520
   * - Payload read to the result register (E3 to E4)
     - memory 240, lane select 80, memory select 60, 170 um 136, queue write
       60, derate 17
     - 593
     - 508
   * - Reset to the valid and ready outputs
     - last reset flop 55, 240 um 192, gate 50, port buffer 50, derate 17
     - 364
     - 187 against the AXI4 port's 551
   * - Reset to every synchronous reset
     - register 55, five buffer levels 300, 380 um 304, derate 33
     - 692
     - 409

The wire lengths are Manhattan distances in the floorplan: from the probe
register to the farthest lane channel of the south row, from the middle of
the band to the far ends of the banks and to the payload address pins, from
the payload read pins to the result register, and from the last flop of the
core synchronizer, placed near x = 50 on the south edge, to ``m_axi_wvalid``
at the east end of the AXI4 span and to the far ends of both arms.

The key-bank read is the tightest internal path, because the memory's
240 ps and the 64-bit reduction share one cycle. The hit-and-clear loop holds
only the eight-lane mask and pick, since the valid array is read with the row
and not inside the loop.

Hold at the memory inputs
~~~~~~~~~~~~~~~~~~~~~~~~~

Every memory input must hold 50 ps after the memory clock at every corner. At
FF a register beside the memory gives 23 ps (24 ps less 5%) and about 5 ps of
wire, against 50 ps, the hold uncertainty of 5 ps (10 ps in B0) and about
3 ps of derate on the clock leaves that the two do not share. The memory clock
pins join the register tree after it is built, on leaf buffers of their own,
and arrive about 30 ps at FF before the clocks of the registers that feed
them, about 60 ps at SS. What is left is about 0 ps in A0 and 5 ps in B0, so
an input needs at most one ``HB1xp67``. Without the advance every input would
need an ``HB4xp67`` (221 um2 in all), and every path into a memory 126 ps
more.

.. list-table:: Hold cells in B0, estimate
   :header-rows: 1

   * - Group
     - Endpoints
     - Area (um2)
   * - Memory inputs
     - 2,164
     - 126
   * - Shift paths
     - 14,539
     - 83
   * - Input ports (min delay 0)
     - 631
     - 20
   * - Other logic
     -
     - 50
   * - Total
     -
     - about 280, 2.2% of 12,832

The limit is 8% of the cell area, about 1,030 um2 of the 12,832 um2 of placed
standard cells estimated under Floorplan (Area). The hold-buffer area script
counts the cells by group at every routed run of A0 and B0.
