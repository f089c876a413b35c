Becrux-TME interface
====================

Becrux-TME keeps an ordered list of posted receives (posts) and matches each
incoming message header (probe) against it. This document gives everything
that is visible at the ports and registers of ``becrux_tme``. A testbench or a
model written from it must agree with the design cycle for cycle only where a
cycle count is stated. Everywhere else it must agree on values and order.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 850 MHz (1,176 ps).
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``s_axil_aclk``
     - out
     - AXI4-Lite clock, ``clk`` divided by two. Every AXI4-Lite input is
       sampled and every AXI4-Lite output changes on its rising edge.
   * - ``s_axil_aresetn``
     - in
     - AXI4-Lite reset, active low, asynchronous assertion.
   * - ``scan_en``
     - in
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Scan chains. ``scan_out`` is low in the RTL.

``s_axil_aclk`` rises on every second rising edge of ``clk`` and is high for
half a ``clk`` period. It keeps running while either reset is asserted alone
and stops while both are asserted. Its rises around resets are given below in
rising edges of ``clk``, edge 1 being the first after the change of a reset
input. The order in which the two inputs fall makes no difference.

.. list-table:: Rises of ``s_axil_aclk`` around resets
   :header-rows: 1

   * - Change of the reset inputs
     - Rises of ``s_axil_aclk``
   * - The second input falls
     - Edges 1 and 3, or edges 2 and 4, as its phase gives. None from edge 5
       while both inputs stay low.
   * - The first of the two inputs rises
     - None through edge 5. Edge 6 and every second edge from there.
   * - One input falls in the ``clk`` cycle in which the other rises
     - Edges 1, 3, 6, 8 and so on, or edges 2, 4, 6, 8 and so on, as its
       phase gives.

The last row holds although the two inputs are never low together at an
edge, because the divider takes each reset through a synchronizer on
``clk``. At power-on, the rises of ``s_axil_aclk`` before it stops depend on
the power-up state of the synchronizers.

The core domain is in reset at every rising edge of ``clk`` from the third
after ``rst_n`` falls through the fourth after it rises, and works normally
from the fifth. The AXI4-Lite domain is in reset at every rising edge of
``s_axil_aclk`` from the second after ``s_axil_aresetn`` falls through the
fourth after it rises, and works normally from the fifth. While
``s_axil_aclk`` stands, its first edge after either change is its restart.
Every AXI4-Lite output is low from the moment ``s_axil_aresetn`` falls,
without a clock edge, until that domain works normally again, also while
``s_axil_aclk`` stands. In every cycle in which a domain is in reset, its
valid and ready outputs are low.

``rst_n`` must be held low for at least four ``clk`` cycles and
``s_axil_aresetn`` for at least eight, the time that the AXI4-Lite side needs
for two edges of its own clock while it runs. Both are counted in ``clk``
cycles, because ``clk`` runs in either power-on order while ``s_axil_aclk``
may stand.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - Reset
     - Core domain (probe, result, post, AXI4, registers)
     - AXI4-Lite domain
   * - ``rst_n`` alone
     - Window, staging, descriptors, registers, counters and error status
       return to their reset values. Every valid and ready output of the probe,
       result, post and AXI4 ports is low. Outstanding AXI4 transfers are
       abandoned: the interconnect shares ``rst_n`` and is reset with it.
     - From the first ``s_axil_aclk`` edge at which the core is seen in reset,
       ``s_axil_awready``, ``s_axil_wready`` and ``s_axil_arready`` are low. A
       write or read that was accepted before that edge still gets its
       response, with ``SLVERR`` (write) or ``SLVERR`` and zero data (read).
       Accesses are accepted again from the second ``s_axil_aclk`` edge after
       the core leaves reset. Every response whose valid rises while the
       core is seen in reset is ``SLVERR``. A write whose address was taken
       before the core reset and whose data was not completes after the core
       leaves reset, with OKAY.
   * - ``s_axil_aresetn`` alone
     - Keeps running. A register access in progress is abandoned: a write
       whose address and data were not both taken before ``s_axil_aresetn``
       fell has no effect. Register values are kept.
     - Every AXI4-Lite output is low, pending responses are dropped. A write
       whose address and data were both taken before ``s_axil_aresetn`` fell
       is still performed.

Probe port
----------

Valid/ready handshake. A probe is accepted at a rising edge of ``clk`` with
``probe_valid`` and ``probe_ready`` both high.

.. list-table::
   :header-rows: 1

   * - Bits of ``probe_header``
     - Field
   * - [95:94]
     - Reserved, ignored.
   * - [93:64]
     - Tag, returned with the result.
   * - [63:0]
     - Match bits.

``probe_ready`` does not depend on ``probe_valid``. The engine holds up to two
probes at once and drops ``probe_ready`` when both are busy, while four
accepted probes and resumes have not had their results taken, while a refill
row is waiting to enter the window (see Where requests meet), and while a post
that must go outside the window is still held at the post port, so that a
probe's stream never misses a post older than its bound.

Post port
---------

Valid/ready handshake, accepted at a rising edge of ``clk`` with ``post_valid``
and ``post_ready`` both high.

.. list-table::
   :header-rows: 1

   * - Bits of ``post_data``
     - Field
   * - [191:128]
     - Buffer handle, returned on a match.
   * - [127:64]
     - Ignore mask. A set bit is a wildcard.
   * - [63:0]
     - Match bits.

Each accepted post is given the next sequence number, starting from 0 after a
core reset and counting modulo 2^32. Sequence numbers, bounds and cursors
are compared modulo 2^32: a is older than b when (b - a) mod 2^32 lies from
1 to 2^31.

``post_ready`` does not depend on ``post_valid``. It is low while the window is
full and no staging memory can take a post. That includes spilling disabled,
all 32 descriptor slots in use, both staging memories waiting for a write
response, a write error, and the last cycles of a refill that empties the
outside list. It also drops for one cycle after a post fills a row of the
window, unless the next post goes outside, so that the row can be written to
the key banks, and in the cycle in which a refill counts the posts outside. A
post that goes outside is taken at most every second cycle.

Result port
-----------

Valid/ready handshake. ``result_valid`` stays high, with ``result_data``
unchanged, until ``result_ready`` is seen high.

.. list-table::
   :header-rows: 1

   * - Bits of ``result_data``
     - Field
   * - [95:94]
     - Status: 00 MATCH, 01 NO_MATCH, 10 DEFERRED. 11 is never sent.
   * - [93:64]
     - Tag of the probe or resume.
   * - [63:0]
     - MATCH: buffer handle. NO_MATCH: bound in [63:32], zero in [31:0].
       DEFERRED: bound in [63:32], cursor in [31:0].

Every accepted probe and every accepted resume gives exactly one result,
unless a core reset comes first: probes and resumes in flight at a core reset
are dropped without a result. Results may leave in a different order from
their probes. Firmware tells them apart by tag.

Matching rules
--------------

Post ``p`` matches probe ``q`` when ``((p.match ^ q.match) & ~p.ignore) == 0``.

.. list-table::
   :header-rows: 1

   * - Rule
     - Statement
   * - Visibility
     - A probe sees the posts accepted at earlier ``clk`` edges. A post
       accepted at the same edge as the probe is not seen. The probe's bound
       is the sequence number that the next post would take at its acceptance
       edge.
   * - Oldest wins
     - Of the visible live posts that match, the one with the lowest sequence
       number is consumed. Where two probes are in flight, the one accepted
       first is served first: the second never consumes a post that the first
       one matches and could still reach.
   * - Single use
     - A consumed post is never returned again.
   * - Bounded search
     - A probe searches the window and then at most ``SEGMENT_LIMIT`` segments
       outside it. If it finds no match and posts older than its bound remain
       unsearched, it returns DEFERRED. The cursor is the sequence number of
       the first post it did not search, the bound is its own. If it reaches
       the end of its visible posts, it returns NO_MATCH. Consumed posts
       outside the window count as unsearched.
   * - Resume
     - A resume is a probe that firmware writes through registers. It is given
       its bound at the edge at which it is accepted, searches the window and
       every segment outside it with no segment limit, skips outside posts
       older than its cursor, and returns MATCH or NO_MATCH. A stream read
       error is the only cause of DEFERRED for a resume.

A resume sees posts accepted after the original probe arrived. This is the
behaviour that an unexpected message needs: a receive posted after the message
arrived, and before firmware resumed it, must match it. Resumes are not
ordered against probes or against each other.

The segment count of ``SEGMENT_LIMIT`` is taken when a probe is accepted. A
segment is one descriptor slot, so a partly consumed oldest segment and the
segment still being filled in a staging memory count as one each.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A post and a probe at the same edge
     - The probe does not see the post.
   * - Two probes in flight that match the same post
     - The earlier probe gets it. The later one gets the next oldest match, or
       NO_MATCH or DEFERRED.
   * - A post arriving while posts are outside the window
     - It goes behind the last post outside, also while a probe streams.
   * - A row of the window empties while posts are outside
     - The row is refilled with the next posts outside, oldest first. A
       refilled post that was consumed while outside is not made resident.
       The refill enters the window only while no probe is in flight, and
       ``probe_ready`` is held low until that happens. A refill never happens
       while a probe streams. A row other than the head that empties leaves
       the window, and is refilled, when a later probe walks over it while no
       older probe is in flight.
   * - A stream match against a refill
     - Cannot meet: refill waits while a probe streams.
   * - A resume and a probe
     - Both are served. Order free.
   * - Two resumes
     - The second write to ``RESUME_GO`` while one is pending gets ``SLVERR``
       and is dropped.
   * - Ring base write while spilling is enabled or posts are outside
     - Refused with ``SLVERR``. The old base stays.
   * - ``SEGMENT_LIMIT`` write outside 1 to 32
     - Refused with ``SLVERR``. The old value stays.
   * - Register write during traffic
     - Takes effect at the next probe acceptance (``SEGMENT_LIMIT``) or for
       each AXI4 burst whose address is issued after the write takes effect,
       reads included (``AXI_ATTR``). Order free against posts and probes.
   * - First cycle after a core reset ends
     - ``post_ready`` and ``probe_ready`` are high in the first cycle in which
       the core is out of reset. A post and a probe accepted at that first
       edge are handled as at any other time: the probe does not see that post.
   * - First cycle after an AXI4-Lite reset ends
     - ``s_axil_awready`` and ``s_axil_arready`` are high at the first
       ``s_axil_aclk`` edge out of reset, and the access is served. The core
       takes it no earlier than 12 ``clk`` cycles after the reset has ended
       in the core domain, so its response can come later than that of an
       access at any other time.

AXI4 master
-----------

The engine writes full 64-entry segments and reads entries back. Each entry
is a 256-bit word in little-endian order.

.. list-table:: Host memory entry
   :header-rows: 1

   * - Bits
     - Field
   * - [63:0]
     - Match bits
   * - [127:64]
     - Ignore mask
   * - [191:128]
     - Buffer handle
   * - [223:192]
     - Sequence number
   * - [255:224]
     - Zero

Segment slot ``s`` (0 to 31) lies at ``RING_BASE + 2048 * s``. Writes are
64-beat INCR bursts of 32 bytes with all strobes set. Reads are INCR bursts of
up to 64 beats that never cross a slot. ``AWSIZE`` and ``ARSIZE`` are 5,
``AWBURST`` and ``ARBURST`` are 1. ``AWID`` is the staging memory (0 or 1).
``ARID`` is 0 for refill and 1 for a stream. Cache and protection attributes
come from ``AXI_ATTR``. At most two write bursts and one read burst are
outstanding.

.. list-table:: Error responses
   :header-rows: 1

   * - Response
     - Outcome
   * - ``BRESP`` SLVERR or DECERR
     - The segment stays in its staging memory and is written again, up to 3
       retries, unless all its entries have been refilled: its staging memory
       and slot are then freed at that response, and the failure is not
       counted. After the fourth failure ``STATUS.WRITE_ERROR`` is set and no
       further post is spilled. The segment stays readable from staging.
   * - ``RRESP`` error during a refill
     - The refill burst is read again, up to 3 retries, and no beat of a
       failed burst enters the window. After the fourth failure
       ``STATUS.REFILL_ERROR`` is set and refill stops until a core reset.
       No slot is freed after that, so ``post_ready`` stays low once all 32
       slots are in use.
   * - ``RRESP`` error during a stream
     - The probe returns DEFERRED, with the cursor at the first entry of the
       failed burst, or at its own cursor for a resume if that is later.
       ``STATUS.STREAM_ERROR`` is set. An error on a beat after the match is
       ignored: the result is MATCH and ``STREAM_ERROR`` is not set.

A segment counts as in host memory only after an OKAY response to its write.
Until then it is read from its staging memory.

Registers
---------

Byte addresses on the AXI4-Lite port. Every register is 32 bits wide and
write strobes are ignored. An address that is not listed, or not a multiple of
four, reads zero and ignores writes, with an OKAY response. Writes to
read-only registers are ignored with OKAY, and ``RESUME_GO`` reads zero.
``RING_BASE_LO`` reads back the staged low half and ``RING_BASE_HI`` the
committed high half. The range of ``SEGMENT_LIMIT`` is checked on the whole
written word, so 0x41 is refused. Bits that the table does not list read
zero. A read is answered within four ``s_axil_aclk`` cycles of its address, or
eight when a write is taken at the same edge, because the write is served
first. It can be answered sooner where the request meets the core's handshake
early.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x544D4501
     - Block identifier and revision.
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``SPILL_EN``. Posts may leave the window only while set.
   * - 0x008
     - ``SEGMENT_LIMIT``
     - RW
     - 4
     - [5:0], 1 to 32.
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [0] ``WRITE_ERROR``, [1] ``REFILL_ERROR``, [2] ``STREAM_ERROR``,
       [3] ``SPILLING`` (posts are outside the window), [4] ``RESUME_BUSY``
       (from an accepted ``RESUME_GO`` until the engine takes the resume).
       Error bits clear only on a core reset.
   * - 0x010
     - ``RING_BASE_LO``
     - RW
     - 0
     - Low half of the ring base. Bits [10:0] read zero. Staged until the high
       half is written.
   * - 0x014
     - ``RING_BASE_HI``
     - RW
     - 0
     - High half. A write commits both halves.
   * - 0x018
     - ``AXI_ATTR``
     - RW
     - 0x3
     - [3:0] ``AxCACHE``, [6:4] ``AxPROT``.
   * - 0x020
     - ``POST_COUNT``
     - RO
     - 0
     - Posts accepted, modulo 2^32. Equals the next sequence number.
   * - 0x024
     - ``MATCH_COUNT``
     - RO
     - 0
     - MATCH results sent.
   * - 0x028
     - ``NO_MATCH_COUNT``
     - RO
     - 0
     - NO_MATCH results sent.
   * - 0x02C
     - ``DEFER_COUNT``
     - RO
     - 0
     - DEFERRED results sent.
   * - 0x030
     - ``OUTSIDE_COUNT``
     - RO
     - 0
     - Posts outside the window, consumed ones included.
   * - 0x040
     - ``RESUME_MATCH_LO``
     - RW
     - 0
     - Match bits [31:0] of the next resume.
   * - 0x044
     - ``RESUME_MATCH_HI``
     - RW
     - 0
     - Match bits [63:32].
   * - 0x048
     - ``RESUME_TAG``
     - RW
     - 0
     - [29:0] tag.
   * - 0x04C
     - ``RESUME_CURSOR``
     - RW
     - 0
     - Cursor returned with DEFERRED.
   * - 0x050
     - ``RESUME_GO``
     - WO
     - 
     - Any write launches the resume from the four registers above as they
       stand at that write, so they can be written again at once. ``SLVERR``
       while ``STATUS.RESUME_BUSY`` is set.

``RING_BASE_HI`` is refused with ``SLVERR`` while ``CTRL.SPILL_EN`` is set or
``STATUS.SPILLING`` is set. Counters and status are read as they stood at most
four ``clk`` cycles before the read response.
