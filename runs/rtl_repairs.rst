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

The bench, coverage and mutant checks of the sign-off command on the repaired RTL (``signoff run
signoff/becrux_tme.toml --only bench,coverage,mutants``, commit 9dc655a, and ``--only
lock,design,bench,coverage`` in a clean clone of commit 5da7857): bench 15 of 15 items, coverage
97.01% of lines and 96.86% of branches, mutants 26 of 30 and 17 of 20 in control logic. The
survivors are 4, 9, 15 and 24, and 94, 97 and 108 in control logic. Survivor 108 (``read_open`` of
the AXI4 master cleared on the inverted condition) changes no output under legal AXI4 traffic: the
stream reader keeps the same flag (``burst_open``), set and cleared by the same events, and asks
for a read only when it is clear, so no legal case can tell the mutant apart. It stays listed.

The gate-level simulation of the sign-off command on the synthesized netlist of this build
(``signoff run signoff/becrux_tme.toml --only gatesim`` in a clone of commit c972231): all 12 runs
pass from three random starts and from all ones, the reset_lite run among them. Its item for the
final netlist failed, as it must, because that netlist did not exist yet.

A0 from the RTL
---------------

``make final`` of commit 004d2f7 (the RTL of commit a8e62b9) in a clean clone with an empty build
folder on this machine, the router alone on 14 threads as before. A first ``make final`` of commit
5ec2811, with the second attempt at the AXI4-Lite reset, was stopped in its detailed route when the
third attempt replaced it. Commit b275a39 later changed one comment of the register block; its
synthesized netlist is byte for byte that of this build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, floorplan, grid
     - 01:28, 01:28, 01:30
     - 79,934 cells (71,550 without buffers), 7 asynchronous flops; 50.3% utilization as
       synthesized and 52.1% with the placement growth on the fixed 291.06 um outline (the
       synthesis of commit 2774465 had 79,315 cells)
   * - placement and stitching
     - 01:41, 01:42
     - WNS -55.09 ps, TNS -1,354 ps on ideal clocks (the core reset's fan-out tree, as before)
   * - clock tree
     - 01:49
     - setup +0.80 ps, hold -22.94 ps before the repair at global route
   * - global route and repair
     - 01:57
     - overflow 0; 250 slew violations: 327 buffers on 191 nets, 95 cells resized, 8 Vt swaps; 3
       hold buffers; setup +1.64 ps, hold +9.24 ps, TNS 0 after the repair
   * - detailed route
     - 03:30
     - 37,090, 7,183, 5,523, 238, 1 and 0 violations in iterations 0 to 5; 90 minutes on 14
       threads (14 h 5 min of CPU, peak 37.2 GB)
   * - ECO edits
     - 03:36
     - on the extraction: setup -10.14 ps, hold -8.15 ps at ``probe_ctrl.tag[18]$_DFFE_PP_/D``,
       59 nets over 160 ps (worst 225.7 ps); shift step: 12 hold buffers at scan-in pins (worst
       scan-in pin -3.51 ps before); edits: 61 slew buffers on 58 nets, 1 cell resized, 3 hold
       buffers, 19 Vt swaps for setup; 196 nets to route
   * - ECO route, attempt 1
     - 03:56
     - stopped with DRT-1231 on ``window_ctrl.next_pointer\[1657\]$_DFFE_PP_/SE``, a pin of an
       untouched scan flop, as in every A0 build
   * - ECO route, attempt 2
     - 04:42
     - with the net of that pin freed: 2,526 and 666 violations after iterations 0 and 1; stopped
       at the start of iteration 2 with DRT-1231 on ``lanes\[0\].lane_unit.bank.write_data\[29\]$_DFF_P_/SE``,
       again an untouched scan flop
   * - ECO route, attempt 3
     - not ended
     - with the nets of both pins freed; stopped with the machine at 05:05, in its iteration 1
   * - ECO route, again
     - 06:14
     - ``make final`` of commit e07af9c in the same clone and build folder, which redid only the
       synthesis (the same netlist, byte for byte) and the stages from the ECO route on, since
       ``flow/eco_route.sh`` had changed. The kept list freed both nets at the start: one attempt,
       2,534, 666, 573, 3 and 0 violations in iterations 0 to 4, 51.0 minutes on 14 threads (7 h
       52 min of CPU, peak 38.6 GB), no net left without wires
   * - threshold swaps
     - 06:16
     - none needed: no pin within 5% of 160 ps on the routed extraction
   * - finishing and GDS
     - 06:17
     - fillers, netlist, GDS and extraction
   * - reports (``make reports STAGE=final`` of commit 180e518)
     - 06:41
     - functional mode: setup +6.28 ps at SS (``csr.outside_any``), hold +9.79 ps at SS and +5.24
       ps at FF, TNS 0, no slew, capacitance or fanout violator; shift mode: hold +15.67 ps at SS
       and +1.00 ps at FF (``axi_master.rdata_q[55]`` D, from ``m_axi_rdata[55]``)

The two DRT-1231 stops cost 63 minutes here, as in every A0 build before (``runs/shift_hold.rst``
gives a reading of the cause), this time on SE pins rather than SI pins. From commit 84d104c the
driver (``flow/eco_route.sh``) keeps its list of such pins beside the checksum of the edited
database, so that a later route of the same database starts with those nets freed, which is what
its last attempt routed; the first route of a new database still stops.

The shift step listed one miss that it leaves to sign-off: hold in the shift mode at FF on the
routed database was -12.82 ps at ``probe_ctrl.tag[18]$_DFFE_PP_/D`` and -12.58 ps at
``probe_ctrl.tag[48]$_DFFE_PN_/D``, data paths from ``probe_header``. The functional hold repair
buffered the same pins, and the finished database's worst shift-mode hold endpoint at FF is another
one, +1.00 ps at ``axi_master.rdata_q[55]$_DFF_P_/D``.

The reports read the constraints in the wrong order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ``make reports`` of the finished database (commit e07af9c) read hold at FF of -2.19 ps in
the functional mode and -6.52 ps in the shift mode, on 40 and more paths from ``m_axi_rdata`` to
``axi_master.rdata_q``, while the ECO's last step had read +5.24 ps. ``flow/report_timing.tcl``
read the constraints before the parasitics. The constraints take their port delays against the
register nearest the mean clock arrival, chosen as they are read, so read first they chose
``window_ctrl.post_lane[0]`` (functional) and ``window_ctrl.follow[470]`` (shift), on clock nets
without parasitics. Read after the parasitics they choose the registers ``m_axi_wdata[246]$_DFFE_PP_`` and
``valid_array.column[2045]$_SDFF_PP0_``, whose clocks arrive 10.2 and 7.5 ps later at FF, and every input's hold
moves by that much: at ``axi_master.rdata_q[55]`` D, -2.19 ps becomes +8.02 ps (functional) and
-6.52 ps becomes +1.00 ps (shift). The ECO steps and sign-off read the parasitics first. Commit
180e518 puts the parasitics first in ``flow/report_timing.tcl``, ``flow/report_clock.tcl`` and
``flow/views.tcl``, whose hand-off SDC named the register chosen in the wrong order too. The row
above is of the reports in that order. The capture flops of those inputs are clocked 35 to 43 ps
after the chosen registers at FF, which their hold buffers cover with +1.00 ps left in the shift
mode.

A0 hold round
-------------

``make final`` of commit 4e11b53 in the same clone ran the new hold round (``flow/eco_hold.tcl``, see
B0 below) on the finished A0: hold at FF in the shift and functional modes, each in a session of
its own, found no endpoint below 0 ps, so no database was edited and the finished database came out
byte for byte as before (the same checksum of ``final.odb``), which leaves B0's starting point as it
was.

B0 on that A0
-------------

``make b0`` of commit e07af9c, then of commit 4e11b53 for the hold round, in the same clone, the
router alone on 14 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - ECO edits with ``eco/b0.sdc``
     - 06:24
     - shift step: 139 hold buffers at scan-in pins, and 164 other shift-mode endpoints below its 5 ps
       margin left to the functional repair (106 of them ``axi_master.rdata_q`` D pins, 44 payload
       write registers); on the extraction of the finished A0 with both corners loaded: setup +4.37
       ps, hold +0.24 ps, 2,209 pins over 120 ps; after the repairs setup +21.37 ps, hold +5.00
       ps; edits: 2,053 cells added, 184 resized, 0 removed, 57 moved; 3,956 nets to route
   * - ECO route, attempt 1
     - 07:05
     - stopped in iteration 2 with DRT-1231 on ``valid_array.column\[53\]$_SDFF_PP0_/SI`` and
       ``valid_array.column\[1731\]$_SDFF_PP0_/SI``, pins of untouched scan flops; the B0 of run
       ``shift_hold`` had no such stop
   * - ECO route, attempt 2
     - 08:00
     - with both nets freed: 19,721, 1,348, 846, 19, 3 and 0 violations in iterations 0 to 5, 55.6
       minutes on 14 threads (8 h 14 min of CPU, peak 38.8 GB)
   * - threshold swaps
     - 08:03
     - 21 drivers swapped to a faster flavour in two rounds (45, then 2 pins within 5% of 120 ps),
       none left
   * - finishing, first
     - 08:04
     - finished database of this B0 without the hold round; timed at FF one corner and one mode a
       session in sign-off's order: functional hold +1.87 ps, shift-mode hold -3.31 ps at
       ``axi_master.rdata_q[57]$_DFF_P_/D`` (TNS -126.9 ps), setup +19.67 ps at SS
   * - hold round
     - 08:19
     - shift session: 78 endpoints below 0 ps, each given a hold buffer (73 HB2xp67, 5 HB3xp67,
       all at D pins from ``m_axi_rdata`` and ``probe_header``), estimate after them +0.08 ps at an
       endpoint that was not below 0 ps; functional session: none below 0 ps; 78 cells added, 0
       moved, 156 nets to route
   * - ECO route of the hold round
     - 09:04
     - 258, 197, 197 and 0 violations in iterations 0 to 3, about 44 minutes, no DRT-1231 stop
   * - finishing, second
     - 09:05
     - timed as before: shift-mode hold -0.18 ps at FF at ``axi_master.rdata_q[80]$_DFF_P_/D``,
       the endpoint that the round's estimate had left at +0.08 ps; functional hold +0.87 ps at
       FF, setup +19.88 ps at SS
   * - hold round again, repairing below 1 ps (``make signoff-b0`` of commit 3e5d506)
     - 10:17
     - from the same routed database as the first round: shift session 83 hold buffers, functional
       session none; 83 cells added, 0 moved, 166 nets to route
   * - ECO route of the hold round
     - 11:10
     - 271, 197, 197 and 0 violations in iterations 0 to 3, 53.0 minutes on 14 threads, no DRT-1231
       stop
   * - finishing
     - 11:10
     - timed as before: functional hold +0.87 ps at FF (``lanes[6].lane_unit.copy[0].key[63]`` SI)
       and +7.90 ps at SS, shift-mode hold +1.37 ps at FF, setup +19.88 ps at SS

The round's own route moved the slack of an endpoint that it had not touched by 0.26 ps, so a
round that repairs only what is below 0 ps can leave a miss; from commit 7959385 it repairs what is
below 1 ps, still to the 5 ps target. In A0 the worst endpoint of that timing is +1.004 ps
(``axi_master.rdata_q[55]`` D, shift mode), just above the trigger, so A0's round repairs nothing.

The shift mode takes its input delays against another register than the functional mode (the one
nearest the mean clock arrival of that mode's timing), clocked about 7 ps earlier at FF, so the
``m_axi_rdata`` inputs that the functional repair left at +3 to +5 ps missed in the shift mode.
The ECO's shift step, which times that mode, buffers only scan-in pins and leaves the rest to the
functional repair. The new round times both modes as sign-off does, on the routed wires, and
repairs where sign-off would fail; it runs in A0 and B0 alike.

A0 sign-off
-----------

``make signoff JOBS=14 SIGNOFF_FLAGS=--record`` started at commit cb4cdc2 in the same clone at
09:05, with the sign-off command alone on the machine beside the reports and own checks (35 GB
of swap in use when read). The hold round's trigger of commit 7959385 was pulled into the clone
while the command ran, and its comment of commit 3e5d506 after it; each reran the round on A0,
which again found nothing, and the finished database kept its checksum. The target's B0 part was
stopped when the comment changed, and B0 is signed off by ``make signoff-b0``.

- A0: **SIGNOFF PASS** in 63 minutes, 28 checks passed: lock, size, structure, design, equiv 6 of
  6, crossings, placement, bench 15 of 15, coverage, grid, gate-level simulation 24 of 24, LVS 7 of
  7, power, DRC 3 of 3, parasitics, electrical 13 of 13, corners, slack 42 of 42, mutants, IR,
  clocks, constrained, exceptions, SDC, macros, RTL 6 of 6, routing 6 of 6 and goals; not
  applicable: frozen, antenna, rebuilt, levels, faults, record (written).
- Figures: setup +6.68 ps at SS (``csr.outside_any`` to ``post_ready``, an output), +21.50 ps on
  register paths; hold +9.82 ps at SS, +7.70 ps at TT and +5.24 ps at FF (a scan-in pin, in both
  modes); worst slew 143.6 ps of 160; 92.34 mW on the workload at SS; drop 0.79% (4.97 mV) on
  VDD and 0.45% (2.83 mV) on VSS; wire 912,008 um; 79,934 synthesized cells; cell area 13,700
  um2.
- Reports (``make reports STAGE=final``): as in the table above.
- Own checks (``make checks``): scan shift through 16 chains of 14,640 flops, 1,920 bits at the
  scan outputs, 0 wrong; four-state reset, 0 control outputs unknown; SLVT 55 of 92,906 cells
  (0.06%); hold buffers 508.55 of 13,700.08 um2 of cell area (3.71%); floorplan and scan 9 of 9
  (utilization 54.0% of the L's rows after the clock tree); drop at floorplan 1.48% VDD and 0.71%
  VSS. The check tests, bump test and drop-check test failed their bad inputs as they must.
- Views (``make views-a0`` of commit 180e518, before the hold round existed, on the same
  database): each of the four SDCs read back on the written netlist with the slacks of the project
  SDC; the Liberty models pass their checks at SS and FF; ``s_axil_aclk`` 418.9 and 446.1 ps
  (rise, fall) after ``clk`` at SS, 250.7 and 261.2 ps at FF.

The shift-mode hold of the flow's timing at FF, +1.00 ps on ``axi_master.rdata_q[55]`` D, is lower
than the sign-off command's worst for that mode, +5.24 ps on a scan-in pin. The two take the shift
mode's input delays against different registers: the flow against
``valid_array.column[2045]$_SDFF_PP0_``, the command against ``spill.g_live[24].bits[52]$_DFF_P_``
(its effective SDC at FF). The flow holds the scan enable at the scan flops' SE pins and leaves the
clock gates free, and the command holds it at the port, with clock gates that pass the clock, so
the two may count different register sets into the mean arrival; that cause was not traced
further.

B0 sign-off
-----------

``make signoff-b0 JOBS=14 SIGNOFF_FLAGS=--record`` of commit 3e5d506 in the same clone, from 10:13:
the rebuild of the hold round (A0's again finding nothing), B0's route and finishing, then the
sign-off command beside the own checks from 11:11.

- B0: **SIGNOFF PASS** in 73 minutes, 29 checks passed, frozen 6 of 6 (ports, logic, clock tree,
  pins, pin order and outline unchanged against the A0 database), equiv 6 of 6, RTL 6 of 6,
  gate-level simulation 24 of 24, DRC 3 of 3, LVS 7 of 7, routing 6 of 6, electrical 13 of 13 and
  slack 42 of 42 among them; not applicable: antenna, rebuilt, levels, faults, record (written).
- Figures: setup +21.07 ps at SS (``lanes[1].lane_unit.hit`` to a key bank's ``ce_in``), +33.14
  ps to ``post_ready``; hold with 10 ps of uncertainty +7.92 ps at SS, +8.82 ps at TT and +0.92 ps
  at FF in both modes (``lanes[5].lane_unit.copy[1].key[61]`` to the scan-in pin of
  ``lanes[6].lane_unit.copy[0].key[63]``); worst slew 113.9 ps of 120; 92.48 mW; drop 0.79% on
  VDD and 0.45% on VSS; 95,042 placed cells; 2,136 cells added, 203 resized, 58 moved, 0 removed;
  4,782 nets routed again.
- Own checks (``make checks-b0``): scan shift 0 wrong of 1,920 bits; four-state reset, 0 control
  outputs unknown; SLVT 62 of 95,042 cells (0.07%); hold buffers 529.27 of 13,951.72 um2 (3.79%);
  floorplan and scan 9 of 9; moved or removed 0.06% of 92,906 standard cells (limit 3%).

The hold at FF, +0.92 ps, is under the hold round's 1 ps trigger: the round's functional session
read that scan-in pin at +1.87 ps after making the shift session's buffers in its estimate, and
the route of those buffers took it to +0.87 ps in the flow's timing.

B0 views
--------

``make views-b0`` of commit 3e5d506, after the sign-off: each of the four SDCs read back on the
written netlist with the slacks of the project SDC (functional: setup +19.877 ps and hold +7.903
ps at SS, hold +0.869 ps at FF; shift: hold +11.522 ps at SS and +1.369 ps at FF); the Liberty
models pass their checks at SS and FF; ``s_axil_aclk`` 418.2 and 445.6 ps (rise, fall) after
``clk`` at SS, 250.4 and 261.0 ps at FF.

Not run yet
-----------

The release runs (``signoff run --release``) of both configurations.

The CI commands (``.ci/run``, with ``JOBS=1`` because the ECO route ran beside it) passed on
commit 5da7857 in a clean clone with an empty HOME in 63 minutes: bench 15 of 15, coverage 3 of
3, mutants 26 of 30 and 17 of 20, the floorplan and scan checks 9 of 9 with their bad cases, and
the early sign-off on the stitched database (placement, exceptions, constrained, sdc).
