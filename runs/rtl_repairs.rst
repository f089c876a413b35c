RTL repairs after freeze
========================

Five faults of the RTL were found by simulation against the interface document and the
requirements, after both revisions of run ``shift_hold`` had signed off. Two lost posts or returned
the wrong post, one let the AXI4-Lite port answer with no access after a reset at power-on, and two
wasted window capacity. Each was mended at its cause, each has a bench case that fails on the RTL
of commit 2774465 and passes on the mended one, and each is entered in the design review (T9 to
T12, and T13 for the AXI4-Lite reset). Because the RTL changed after freeze, A0 is built again from
the RTL by this run, and B0 is to be made again by the ECO on that A0.

The faults and their cases
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Fault (finding)
     - Mend (commit)
     - Bench case, and its first failing line on the RTL of commit 2774465
   * - A refill started after a dropped last refill overwrites lane 0 of the tail row (T9)
     - ``refill_ready`` also needs ``refill_commit`` low, since ``outside_any`` clears one edge
       after the commit (8bde31d)
     - ``refill_after_dropped_row`` in +test=spill: ``cycle 120765: probe 0000607d (match
       f6db6bc240c1c323, bound 2121): NO_MATCH, but seq 2112 matches``
   * - A slot is written again before the response to its earlier write (T10)
     - the room check also refuses a slot that a staging memory holds until its write response
       (e52cef8)
     - ``slot_reuse_during_write`` in +test=spill: ``cycle 10600: 2048 posts taken and post_ready
       0 while slot 0 waits for the response to its earlier write, expected 1984 and 0``, then
       ``cycle 13458: ... NO_MATCH, but seq 4101 matches``. On that RTL the run stops at 20
       errors in the case before it, so these lines come from a copy of the bench that called this
       case first
   * - A post taken around the last refill's claim makes the refill not last (T11)
     - no post is taken for the outside in the claim cycle, and a post held at the port then is
       counted (4232a5d)
     - ``posts_around_final_refill`` in +test=spill (posts offered 0 to 7 cycles after the last
       probe): ``cycle 120564: OUTSIDE_COUNT reads 9, expected 5``
   * - The only row, emptied while it is the tail, stays in the window (T12)
     - a probe that saw the whole tail row reports it, and an empty full row that is both head
       and tail is reopened in place (30a92fe)
     - ``emptied_only_row`` in +test=window: ``cycle 80496: the window took 2040 posts after its
       only row was emptied, expected 2048``
   * - The AXI4-Lite clock can stop with that domain out of reset (T13)
     - the delay flop of the AXI4-Lite reset synchronizer clears with ``s_axil_aresetn``, and
       ``reset_early`` gates every AXI4-Lite output (a8e62b9)
     - run ``test=reset_lite`` from the power-up state of Verilator's seed 10: ``cycle 5: an
       AXI4-Lite output is not low while s_axil_aclk stands``; the same run then fails ``cycle
       2591: an AXI4-Lite output is not low in a clk cycle in which s_axil_aresetn is low``

The AXI4-Lite reset took three attempts:

- Commit 7e1d91b held the divider's stop until ``lite_reset`` itself was asserted. It was right in
  silicon, but in the four-state reset simulation the stop then depended on an unknown
  ``lite_reset`` while both resets were held, and with both released together the AXI4-Lite
  registers got no known reset. The own check on that commit's synthesized netlist (commit c912129,
  ``make synth`` and ``signoff/checks/reset_xsim.tcl``) failed: ``reset_xsim: 10 control outputs
  unknown in the 200 cycles after reset`` (``s_axil_awready`` to ``s_axil_rdata`` in 200 of 200
  cycles, ``probe_ready`` in 198).
- Commit 5cf8819 restored the divider and set ``lite_reset`` asynchronously. The four-state check
  passed on its synthesized netlist, but the rise of ``lite_reset`` then reached the core's
  ``lite_in_reset`` flop and the AXI4-Lite side's handshake flops at any time: at a ``clk`` edge that
  is also a ``clk_lite`` edge, the AXI4-Lite side could clear its request toggle while the core
  missed the reset, and take a request that was never made. This was found by reading the paths
  and was not simulated (a zero-delay simulation cannot show it).
- Commit a8e62b9 keeps ``lite_reset`` a ``clk_lite`` flop, which the core samples one edge after
  it rises, as before the repairs, and clears only the synchronizer's delay flop with the input.
  ``reset_early`` (the output flop or the cleared delay flop) gates the outputs from the fall of
  ``s_axil_aresetn`` without a clock edge, and the domain's logic takes ``lite_reset`` at its next
  ``s_axil_aclk`` edge, at the restart at the latest. The edges of ``s_axil_aclk`` are those of the
  design before the repairs. The four-state check passes on its synthesized netlist (``reset_xsim:
  0 control outputs unknown in the 200 cycles after reset``).

The bench's resets now fall 1 ps after time zero, so that the asynchronous clears see an edge, as
they see the level in silicon. The reset_lite run starts from Verilator's random power-up state of
seed 10 (``+verilator+rand+reset+2 +verilator+seed+10``); Verilator draws each variable's start
from the seed and its hierarchical name. Of seeds 1 to 200, nine (10, 56, 65, 81, 89, 101, 118, 154
and 174) show the stopped clock with an output high on the RTL of commit 2774465, and all nine pass
on the mended RTL. A start with every flop at 1 does not show the fault, since it also releases the
``clk`` copies of the resets for two edges.
