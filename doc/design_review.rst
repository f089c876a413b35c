Becrux-TME design review
========================

Findings R1 to R20 come from the review of the plan before design work, S1 to
S5 from the review of the changed architecture, and T1 to T13 from runs and
tests after RTL freeze, each with its failing case, severity, fix in the design
or the reason for none, and the runs that cover it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - Finding
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R1
     - A probe and a post are accepted at the same edge into the tail row. The
       probe hits the stale key in the post's lane, and the select qualifies
       the hit with the valid bit that the post has just set.
     - serious
     - Hits are masked by the valid bits read with the row, by the probe's
       visibility (tail lanes at or above its fill count) and by the winners
       not yet written into the valid array, two of them before the hit
       register and one at the select.
     - pipeline model, +test=basic, +test=random (seeds 1 and 2)
   * - R2
     - The head row empties and is refilled with the oldest outside posts
       after a probe in flight has passed it. The probe streams past a match
       that now sits in the window.
     - serious
     - Changed from the plan. A refill row enters the window only in a cycle
       with no probe in flight, with ``probe_ready`` low while it waits. A
       probe that must stream cancels a refill in assembly, and a refilled
       entry is made valid only if its live bit is still set.
     - pipeline model, protocol model, +test=spill
   * - R3
     - A probe deferred at its segment limit has its match pulled into the
       window by refill, and a later probe with the same key consumes it.
     - serious
     - Changed from the plan, whose deferral order could stall the list (S1).
       A deferred probe keeps no claim. Its resume searches the list as it
       stands at the resume, and the valid and live bits keep every post to a
       single use.
     - protocol model, +test=defer
   * - R4
     - With a row read every cycle and post writes on the same bank port, a
       first-row match costs four bank cycles, 250 matches per 1,000 cycles
       against 333, and a probe behind a write returns after 9 cycles.
     - serious
     - Changed from the plan's alternation of scan reads and write slots
       (S4). The fill buffer writes a whole row at once, two probe contexts
       share the pipeline, and results leave out of order.
     - +test=workload (``matches_per_kcycle``,
       ``first_row_latency_cycles``), +test=window
   * - R5
     - A wildcard post stays live in the head row while every newer post is
       consumed. Nothing is refilled and every probe streams from host memory.
     - serious
     - Rows form a list. An empty row other than the tail is unlinked by the
       next walk over it, not at the clear as the plan had it, so a long-lived
       post keeps only its own row.
     - pipeline model, +test=window, +test=random (seeds 1 and 2)
   * - R6
     - The head row is also the tail. A probe clears lane 0 before the post
       in lane 1 is written, and the row reads empty and leaves the list.
     - minor
     - Only a row that is not the tail is unlinked, and a row stops being the
       tail only when all its lanes are allocated.
     - pipeline model, +test=basic
   * - R7
     - A segment is read back before its write response and returns the
       slot's previous contents.
     - minor
     - A segment counts as in host memory only after an OKAY response, and is
       read from its staging memory until then.
     - protocol model, +test=spill
   * - R8
     - A short refill ends spilling, and the next post rewrites the payload
       word from a write-through copy that the refill did not load.
     - minor
     - Every refill loads the write-through copy, and a refill that takes the
       last outside posts becomes the tail with its handles in the copy.
     - +test=spill
   * - R9
     - The divider's toggle flop takes the core reset. In a core reset alone
       ``clk_lite`` stops or follows ``clk``, and the AXI4-Lite master waits
       for a response that never comes.
     - serious
     - The toggle flop is held only while both resets are asserted. In a core
       reset alone the AXI4-Lite domain refuses new accesses and answers
       accepted ones with SLVERR.
     - +test=reset_core, four-state reset simulation, sign-off clocks. In
       the routed run full_pass the four-state simulation fails, with
       ``probe_ready``, ``result_valid`` and ``s_axil_rdata`` unknown after
       reset on the synthesized and the final netlist. After the RTL fix of
       commit c099217 the run second_pass passes it on the final netlist,
       with no control output unknown in the 200 cycles after reset.
   * - R10
     - Registered ready outputs are still high at the edge at which their
       logic enters reset, so a transfer is accepted and lost. Gating the
       AXI4-Lite outputs with the core reset leaves 81 ps against their
       1,060 ps output delay.
     - serious
     - The flop that resets a domain's logic also holds its valid and ready
       outputs low, and the core reset reaches the AXI4-Lite outputs through a
       ``clk_lite`` flop. Since S2 that flop is the last of two plain flops
       behind the synchronizer.
     - +test=reset_core, +test=reset_lite, sign-off timing. The routed run
       full_pass gives the AXI4-Lite outputs +294.8 ps of setup at SS and
       +286.2 ps of hold at FF, and the core reset reaches the port gates
       with +29.9 ps at SS.
   * - R11
     - AXI4 error responses have no outcome. An all-ones refill beat becomes a
       wildcard post, a failed write frees a live segment, and endless retries
       hold ``post_ready`` low.
     - serious
     - Three retries, then a sticky status bit. No beat of a failed read
       enters the window, a failed write keeps its staging memory, and a
       stream error returns DEFERRED at the failed burst.
     - +test=axi_error
   * - R12
     - At ``LANES`` other than 8 a row takes entries from two segments, and an
       8-beat burst overfills a 6-lane row.
     - serious
     - Rows are tracked by row and lane counters, refill bursts are split at
       slot ends, and a slot is freed when its last entry is refilled. This
       implementation builds ``LANES`` = 8 only.
     - protocol model (two lanes, three-entry segments)
   * - R13
     - With AWREADY low and both staging memories waiting, a further post is
       accepted and lost.
     - minor
     - ``post_ready`` is low while the window is full and no staging memory
       can take a post, including while both wait for a write response.
     - +test=backpressure
   * - R14
     - Posts spill to an unprogrammed ring base soon after reset, a base
       written in halves is torn, and ``SEGMENT_LIMIT`` changes under a
       search.
     - minor
     - ``SPILL_EN`` resets to 0. The base commits on its high half and is
       refused while spilling is enabled or posts are outside.
       ``SEGMENT_LIMIT`` is taken at acceptance, and values outside 1 to 32
       are refused.
     - +test=csr
   * - R15
     - Hold cells at the memory inputs and shift hops in the select band push
       B0 toward the hold-cell limit and its moved cells toward 3%.
     - minor, an estimate
     - Hold cells are budgeted by group, the band keeps whitespace, untouched
       cells are locked in ECO legalization, and added, resized and moved
       cells are counted apart.
     - B0 sign-off, hold-buffer area script, moved-cell script
   * - R16
     - Each of the 2,164 memory inputs needs 50 ps of hold at every corner.
       With about five buffers an input that is 789 um2, over 8% of the cell
       area.
     - serious
     - Delay cells are allowed, and the memory clocks arrive about 30 ps at
       FF before those of their input registers, on leaf buffers of their
       own. The
       estimate is about 126 um2 at the memory inputs in B0.
     - hold-buffer area script, sign-off timing (hold at FF). The routed run
       full_pass has no hold cell at a memory input, and 3.64% of the cell
       area in hold cells: 0.56% at ports, 2.17% on shift paths and 0.92% in
       other logic.
   * - R17
     - One feed point for each bump, on a 50 um pitch over key-bank pairs that
       draw 1.5 W/mm2, brings the static drop to 1.9 to 2.5% of the supply.
       The drop run at floorplan reads 2.73% on VDD with one point for each
       pad.
     - serious
     - Each bump feeds the M9 strap points of its net under its 16 um pad,
       every 2 um along both straps that the pad covers. The bump array is
       fitted to the grid, with VSS pads at (14.54 + 50i, 14.54 + 50j) um and
       VDD pads half a pitch away. The drop run at floorplan reads 1.48% on VDD
       and 0.71% on VSS.
     - drop run at floorplan (run Static drop at floorplan), sign-off ir at SS
   * - R18
     - A 256-way binary row select of the valid array inside the
       hit-and-clear loop takes about 1,200 ps at SS.
     - serious
     - Changed from the plan's one-hot row decode. The valid word is read with
       the row, and the three winners it has not seen are masked, two at the
       compare and one at the select, so the loop holds only an eight-lane
       mask and pick.
     - sign-off timing, pipeline model. The loop has +257.1 ps of setup at SS
       in the routed run full_pass.
   * - R19
     - The locked limits allow 100,000 cells, have no clock entry for
       ``s_axil_aclk`` and hold no B0 values.
     - serious as reported, partly not a fault
     - The cell bar bounds the synthesized netlist and stays, and the planned
       50,000 is followed in the placed-cell figure. An entry for
       ``s_axil_aclk`` at 2,352 ps was added. The B0 configuration includes the
       locked limits and adds its own targets.
     - sign-off lock and validate
   * - R20
     - The floorplan table used Liberty areas (19,547 um2 instead of
       19,934 um2), R0 and MY alone turned the south read pins away from the
       band, and soft blockages covered the lane channels.
     - minor
     - The floorplan uses LEF footprints, the south pairs use MX and R180, and
       the channels carry no blockage.
     - floorplan check
   * - S1
     - A probe deferred with its only match far outside makes later probes
       defer at its cursor and stops refill there. If firmware never resumes
       it, the list stalls for good.
     - serious
     - No deferral order. Later probes and refill pass the cursor. A resume is
       searched like a probe, with its bound taken at the resume, no segment
       limit, and outside posts older than its cursor skipped.
     - +test=defer, protocol model
   * - S2
     - An asynchronous reset assertion reaches synchronous-reset flops at
       different edges and corrupts the running domain, and a ``clk_lite``
       flop samples ``rst_n`` raw.
     - serious
     - Each synchronizer is followed by two plain flops. Only the last one
       resets logic, gates the ports and informs the other domain.
     - +test=reset_core, +test=reset_lite, sign-off crossings
   * - S3
     - A row refilled only with consumed posts is never unlinked, and rows
       leak until none is free.
     - serious
     - A refill row with no live entry is not appended and its row stays
       free. Any empty row other than the tail is unlinked by the next walk.
     - +test=spill (repeated until a leak would exhaust the rows), pipeline
       model
   * - S4
     - Scan reads that alternate with write slots scan four entries per cycle.
     - serious
     - The fill buffer keeps the tail row's keys and writes a whole row at
       once, so the scan reads every cycle except one in eight posts.
     - +test=window (full-window scan cycles), +test=workload
   * - S5
     - A first-row match behind a long scan misses the 8-cycle bound or leaves
       out of order.
     - serious
     - Two probe contexts, each with a key copy in every lane, the later one
       trailing the earlier. Results leave out of order and carry their
       probe's tag.
     - +test=workload (mixed match depths), +test=basic
   * - T1
     - At power-on the divider's toggle flop has no value until both resets
       stop it, so in a four-state simulation the AXI4-Lite synchronizer sees
       only unknown clock edges and ``lite_reset`` stays unknown until
       ``s_axil_aclk`` restarts. The core leaves reset first, samples the
       unknown register handshake and keeps ``probe_ready`` and
       ``result_valid`` unknown. ``s_axil_rdata`` is unknown until the first
       read (four-state reset simulation, run full_pass).
     - minor, but the reset simulation fails. The divider alone did not give
       the synchronizer its two edges before the stop from every power-up
       state either, which in silicon could leave ``lite_reset`` low, and a
       pending response high, through a reset.
     - The core holds the register handshake in reset for 12 cycles after the
       AXI4-Lite reset ends on ``clk``, which covers the restart of
       ``s_axil_aclk`` and the AXI4-Lite side's own reset. The read data
       register is reset with the AXI4-Lite domain. The delay flop of
       ``lite_reset_sync`` clears with ``s_axil_aresetn``, so
       ``lite_reset_early`` is high from power-on without a clock edge and
       holds every AXI4-Lite output low, and ``lite_reset`` rises at the first
       ``s_axil_aclk`` edge, at the restart at the latest, in either power-on
       order and with both resets released together.
     - four-state reset simulation, +test=reset_lite, +test=reset_core
   * - T2
     - A stream read error on the burst that begins at the probe's bound (a
       probe whose bound is the first entry of a slot in host memory, or a
       resume whose last slot below the bound was searched) returned DEFERRED
       with a cursor at the bound, though no post below the bound was left
       unsearched. The segment-limit path had the bound check and the error
       path did not (found by reading, then reached by the directed case).
     - serious: the host would resume a search that has nothing left, and a
       resume's cursor could equal its bound
     - The error path returns NO_MATCH when the failed burst starts at or
       above the bound, and DEFERRED with the burst's first entry otherwise.
       RTL change after freeze at the commit that adds the case.
     - +test=axi_error (its stream-error part, for a probe and a resume),
       trace checker case bad_deferred_at_bound, model tests
   * - T3
     - One reset falls in the ``clk`` cycle in which the other rises, in
       mid-traffic, with a post, a probe and a register access in the first
       cycle that each side allows after its reset.
     - none found: the core and the AXI4-Lite side come out of reset as the
       interface states, and the divider holds ``s_axil_aclk`` only at the
       edges that the interface names. The bench's own check of the divider's
       hold was wrong for this case and was corrected.
     - No change to the design.
     - +test=reset_lite (its reset-swap part, both orders, both clock phases)

   * - T4
     - After a detailed route with no violations, the ECO round still found
       26 nets over the 160 ps slew limit in the extraction and added 143
       buffers (run third_pass). The repair at global route worked on the
       kit's layer RC, which is 8% to 31% low in capacitance on M3, M5 and
       M7, with no margin, and a net's extracted slew came out up to 1.37
       times its estimate.
     - moderate: each ECO round costs a detailed route of the whole die
     - The layers' RC are fitted to the extraction and read in every stage
       that estimates, and the repair after global route keeps a fifth of the
       slew and capacitance limits in hand.
     - runs/rc_estimate.rst (comparison), run closure (the ECO round's edits
       on the rebuild)
   * - T5
     - The global placer pulled port buffers up to 130 um from their pins
       (284 more than 20 um), and the wire between pin and buffer, which no
       repair splits, made most of the worst slews (``post_data[131]``,
       189 ps), and in B0 the output ``m_axi_wvalid`` (163.6 ps, its driver
       68 um from the pin).
     - moderate: slew misses at ports that repair cannot see
     - Port buffers are placed at their pins after global placement, and the
       ECO buffers every output whose driver stands more than 20 um from its
       pin.
     - runs/rc_estimate.rst, run closure (sign-off electrical)
   * - T6
     - The ECO router held every unchanged wire as a special net, and its
       new wires broke corner spacing (294) and end of line (4) against
       them, unseen by the router (run third_pass).
     - serious: DRC and routing fail
     - The ECO routes with every net ordinary: a plain detailed route of the
       whole edited database.
     - runs/closure.rst (routing check of the third pass re-routed so, 6 of 6
       items), run closure
   * - T7
     - The moved-cell check lost the backslashes of escaped cell names and
       counted 15,384 cells as removed and added (run third_pass).
     - serious for B0's 3% limit
     - The check writes its listing as Tcl lists.
     - check-tests: the eco_moved_escaped bad case with exact figures and
       its good case
   * - T8
     - The ECO's repair read a net that its own buffers created as a net
       without wire (EST-0027: wire load models, which the kit lacks), so a
       net behind a new buffer read under the slew limit and was routed over
       it: 2 pins over 160 ps after the ECO route, worst 168.95 ps at
       ``place21047/A`` (run closure).
     - moderate: electrical fails after a clean route
     - A last ECO step after the ECO route swaps the driver of every net
       within 5% of the limit to a faster threshold flavour, which has the
       same outline and pins and needs no routing (``flow/eco_vt.tcl``). The
       edit step then sets the estimate source to placement before it reads
       the extraction, so that every net its repairs create is estimated
       from its placement (commit 24ffe18). B0, whose round creates over
       1,800 such nets, missed setup by 20.99 ps and left 7 pins over 120 ps
       without it; the routed trial with it read +21.51 ps and none.
     - run closure (one swap; sign-off electrical 13 of 13 items); run
       b0_rounds (routed trial of the estimate); run release_build
   * - T9
     - The last refill reads only posts consumed outside and its row is
       dropped. ``outside_any`` still reads 1 in the cycle of the commit
       pulse, so a second refill starts with a free row and waits while posts
       enter the window. When the window is full again, the next post outside
       is read into lane 0 of the fill buffer and payload copy that still hold
       the tail row, so that lane carries a younger key with the older post's
       handle. The older post is never found again, and a probe for the
       younger key can get the older handle (random traffic with 1 to 60
       cycles of read latency).
     - serious: a wrong handle and a lost post
     - No refill starts in the cycle of the ``refill_commit`` pulse. The
       other outside signals that the window reads in that cycle were
       checked and need no change.
     - +test=spill (``refill_after_dropped_row``)
   * - T10
     - With the write responses for AWID 0 held, segment 2048 is written to
       slot 0 from staging memory 0 and refilled from staging. The room check
       compared the tail with the head slot only, so 31 slots later segment
       4096 is written to slot 0 with AWID 1 while the first write has no
       response. With a memory that commits a write when it answers it, the
       old data lands last and post 4101 is lost.
     - serious: a lost post
     - The room check also refuses a slot held by a staging memory that waits
       for its write response. The slot is free at that response, and
       ``post_ready`` is low until then.
     - +test=spill (``slot_reuse_during_write``)
   * - T11
     - With one post outside, the head row is consumed and twelve posts are
       offered a few cycles later. A post taken at the edge that ends the
       refill's claim cycle, or held at the post port during it, went outside
       after the count. The last refill was then not the last: its row
       entered as the tail with one entry and seven lanes unused, every post
       went outside, and later refill blocks no longer started at a multiple
       of eight within their slot.
     - moderate: window capacity lost
     - No post is taken for the outside in the claim cycle, and a post held
       at the port in that cycle is counted by the refill and by the hold of
       post acceptance.
     - +test=spill (``posts_around_final_refill``, offsets 0 to 7)
   * - T12
     - Spilling off. Eight posts fill the only row of the list and all eight
       are consumed. The row stays as head and tail, so the next posts open a
       new row behind it and the window takes 2,040 of 2,100 posts, with
       ``post_ready`` low until a probe walks over the empty row. With
       spilling on, posts go outside eight early.
     - moderate: window capacity lost
     - The select also reports a tail row that the probe saw whole. When that
       row is also the head, is still full, has no valid entry and no refill
       is active, it is reopened in place: its fill count returns to zero and
       every probe whose last row it is sees none of its lanes. An empty full
       tail behind another row still leaves the list at the next walk, as any
       empty row in the middle does.
     - +test=window (``emptied_only_row``; ``partly_seen_tail``, a full
       and empty tail row that the probe saw only in part, which stays)
   * - T13
     - Power-on with both resets low for 8 cycles, ``s_axil_aresetn``
       released first and ``rst_n`` 3 cycles later, from a power-up state in
       which the ``clk`` copies of both resets come up asserted and the delay
       flop of ``lite_reset_sync`` comes up 1. The divider stopped
       ``s_axil_aclk`` after one rise, at which ``lite_reset`` loaded 0, so a
       power-up BVALID stayed high through the reset and reached the master at
       its first edge with no write issued. The same stop follows without a
       power-up state when ``s_axil_aresetn`` reaches the ``clk``
       synchronizer one edge before the ``clk_lite`` one while the core is in
       reset.
     - serious: a response with no access, and AXI4-Lite outputs high in reset
     - The delay flop of ``lite_reset_sync`` clears with ``s_axil_aresetn``,
       and ``lite_reset_early`` gates every AXI4-Lite output from the fall of
       the input, without a clock edge. ``lite_reset`` stays a ``clk_lite``
       flop that the core samples one edge after it rises, so no asynchronous
       signal reaches the core or the AXI4-Lite logic. The divider and the
       edges of ``s_axil_aclk`` are unchanged.
     - +test=reset_lite from the power-up state of seed 10 (every AXI4-Lite
       output low while ``s_axil_aclk`` stands for three edges and in every
       cycle with ``s_axil_aresetn`` low, in every run; power-on with
       ``s_axil_aresetn`` released first), four-state reset simulation
