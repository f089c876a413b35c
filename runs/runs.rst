Runs
====

Timing is at SS with 5% OCV, the 35 ps setup uncertainty and the 10% memory derate, with ideal
clocks on placement parasitics up to stitching, with built clocks from the clock tree on, and on
extracted parasitics once routed. Hold is at SS up to stitching and the worse of SS and FF after. The
memories have only a typical view, so every slack is an estimate. Overflow is the global placer's
density overflow at its end, or the global router's for a routed run. DRC is the detailed router's
count. Area is OpenROAD's design area, memories included, unless the row says otherwise.

.. list-table::
   :header-rows: 1

   * - Record
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth_memories, before
     - RTL
     - synthesis, stopped
     - none
     - none
     - none
     - none
     - none
     - none
   * - synth_memories, after
     - RTL
     - synthesis
     - none
     - none
     - none
     - none
     - none
     - 30,510 (Liberty)
   * - outline
     - stand-in
     - floorplan
     - none
     - none
     - none
     - none
     - none
     - none
   * - scan_ports
     - stand-in
     - placement and stitching, early sign-off
     - -349.2
     - -1,867
     - 30.7
     - 0.10
     - none
     - none
   * - place_first, routability-driven
     - RTL
     - global placement, stopped
     - none
     - none
     - none
     - none
     - none
     - none
   * - place_first, synthesis buffers kept
     - RTL
     - placement
     - -469.5
     - -479,817
     - 15.3
     - 0.0999
     - none
     - 33,136
   * - place_first, synthesis buffers removed first
     - RTL
     - placement
     - -242.8
     - -96,262
     - 15.5
     - 0.0978
     - none
     - 32,920
   * - ci_flow, first run
     - RTL
     - placement and stitching
     - -270.7
     - -82,424
     - 15.5
     - 0.0996
     - none
     - 32,809
   * - scan_enable
     - RTL
     - placement
     - -236.3
     - -70,216
     - 15.5
     - 0.0997
     - none
     - 32,789
   * - ci_flow, second run
     - RTL
     - placement and stitching
     - -220.6
     - -62,665
     - 15.4
     - 0.0988
     - none
     - 32,758
   * - route_stand_in
     - stand-in
     - global route
     - none
     - none
     - none
     - 277, then 0
     - none
     - none
   * - grid
     - RTL
     - grid
     - none
     - none
     - none
     - none
     - none
     - none
   * - floorplan_spec
     - RTL
     - placement and stitching
     - -257.1
     - -172,043
     - 14.9
     - 0.0987
     - none
     - 32,790
   * - floorplan_spec, revised RTL
     - RTL
     - placement and stitching
     - -42.2
     - -1,235
     - 14.9
     - 0.0983
     - none
     - 32,518
   * - trial_synthesis, LANES 6, 8, 9
     - RTL
     - synthesis
     - none
     - none
     - none
     - none
     - none
     - 66,723 / 72,028 / 74,112 cells
   * - rtl_timing, before
     - RTL
     - placement
     - -243
     - -96,262
     - 15.5
     - 0.0978
     - none
     - 32,920
   * - rtl_timing, final RTL
     - RTL
     - placement
     - -10.2
     - -12.0
     - not read
     - not read
     - none
     - 30,167 (Liberty, synthesis)
   * - ci_clean
     - RTL
     - placement and stitching
     - -10.17
     - -11.97
     - 14.89
     - not read
     - none
     - 10,620 cells (LEF) and 19,934 memories
   * - full_pass, clock tree
     - RTL
     - clock tree
     - -5.1 (two corners)
     - -9.4
     - +7.2
     - none
     - none
     - none
   * - full_pass, global route
     - RTL
     - global route and repair
     - +3.46
     - 0
     - +9.42
     - 0
     - none
     - none
   * - full_pass, first detailed route
     - RTL
     - detailed route, killed at 37 GB
     - none
     - none
     - none
     - 0
     - 29,547 in iteration 1
     - none
   * - full_pass
     - RTL
     - detailed route, fill, GDS, sign-off
     - +10.6 (sign-off), +5.71 (flow)
     - 0
     - -2.09 (FF)
     - 0
     - 0
     - 13,629 cells and 19,934 memories (sign-off)
   * - second_pass, global route
     - RTL of commit c099217
     - global route and repair
     - +0.21
     - 0
     - +10.0
     - 0
     - none
     - none
   * - second_pass, detailed route
     - RTL of commit c099217
     - detailed route (the ECO stage, finishing and sign-off follow in the rows below)
     - none
     - none
     - none
     - 0
     - 0
     - none
   * - second_pass, ECO edits
     - RTL of commit c099217
     - ECO edits on the routed database, new wires estimated (the first ECO router, with old wires as ordinary nets, stopped twice by DRT-1231)
     - +6.15
     - 0
     - +5.12
     - none
     - none
     - none
   * - second_pass, ECO route
     - RTL of commit c099217
     - ECO route of commit fe49471 with every other wire held: 940 nets in a first round of 20 iterations; a second round, for the 4 nets named by the last violations, stopped with DRT-0218 and was undone
     - none
     - none
     - none
     - none
     - 8 (M2 end of line)
     - none
   * - second_pass, sign-off
     - RTL of commit c099217
     - finished database and GDS, ``make signoff`` from a clean clone of commit fe49471: SIGNOFF FAIL, 24 checks passed; routing, drc, slack and electrical failed (slack and electrical only because their pending rows had nothing left to cover); WNS and hold from ``make reports`` on the flow's extraction
     - +7.02
     - 0
     - +5.18
     - none
     - 186 deck markers (M2.S.6 59, M3.S.6 127)
     - none
   * - third_pass, detailed route
     - RTL of commit c099217
     - ``make final`` of commit 5a51abc from an empty build folder: global route (overflow 0), then detailed route on 14 threads in 1 hour 57 minutes
     - none
     - none
     - none
     - 0
     - 0
     - none
   * - third_pass, finished
     - RTL of commit c099217
     - ECO edits and ECO route as in second_pass (940 nets, 8 router violations), finishing and GDS; WNS and hold from ``make reports``; DRC is the routing check's count of the router's own rules on the whole finished database (``signoff run --only routing``), which the deck's M2.S.6 and M3.S.6 markers match one for one
     - +7.02
     - 0
     - +5.18
     - none
     - 298 (corner spacing 294, end of line 4)
     - none
   * - third_pass, B0
     - RTL of commit c099217
     - ``make b0`` on the third pass's A0 database against the B0 constraints: 1,695 slew and 180 hold buffers, 279 resized, 0.10% of cells moved; ECO route of 12,723 nets; WNS and hold from ``signoff run --only slack,electrical`` on the B0 configuration; DRC is the ECO router's count
     - -32.4
     - -486
     - +2.79
     - none
     - 194 (8 shorts)
     - none
   * - handoff_views
     - RTL of commit c099217
     - ``make views`` on the third pass's finished A0 and B0 databases, with every SDC read back in OpenSTA on the written netlist. WNS and hold are those of the functional mode, A0 first, and are equal with the committed and the written SDC.
     - +7.02, -32.4
     - none
     - +5.18, +2.79
     - none
     - none
     - none
   * - rc_estimate
     - RTL of commit c099217
     - the third pass's global-route estimate against its extraction at SS, and the layer RC fitted to it (``flow/rc_compare.tcl``, ``flow/rc_fit.py``); 26 nets over 160 ps extracted, 2 of them missed by a repair at the fitted RC with a 20% margin
     - none
     - none
     - none
     - none
     - none
     - none
   * - closure, ECO route trial
     - RTL of commit c099217
     - the third pass's ECO-edited database routed by a plain detailed route with every net ordinary, then finished; the routing check passes 6 of 6 items
     - none
     - none
     - none
     - none
     - 0
     - none
   * - closure
     - RTL of commit e95f51e
     - ``make signoff`` of commit e95f51e in a clean clone, to GDS: the ECO added 54 cells, and its route of 169 nets stopped twice on DRT-1231 and ended with 0 violations on the third attempt; stopped while the sign-off command ran (8 checks passed by then). WNS and hold from ``make reports`` on the finished design; DRC is the routers' count
     - +19.79
     - 0
     - +5.59
     - 0
     - 0
     - none
   * - b0_rounds, trial
     - RTL of commit c099217
     - the B0 edit step with its setup repair on the third pass's A0 database, not routed; figures are the stage's estimate after the edits
     - +21.22
     - 0
     - +5.02
     - none
     - none
     - none
   * - closure, sign-off
     - RTL of commit e95f51e
     - the finished A0 of ``closure`` with the threshold-swap step after its ECO route (commit 0f87faa: 1 swap, no pin over 160 ps); ``signoff run --release`` on commit 33f9db6 (``runs/closure.rst``). WNS and hold are the sign-off's; DRC is the sign-off's DRC check
     - +29.18
     - 0
     - +4.48
     - 0
     - 0
     - none
   * - b0_rounds, closure
     - RTL of commit e95f51e
     - the B0 stage on the finished A0 of ``closure``: 1,994 cells added, 169 resized, 49 moved; ECO route of 3,831 nets to 0 violations; 25 threshold swaps; misses setup and 7 pins over 120 ps; not signed off. WNS and hold are the flow's estimate with both corners loaded, after the swaps
     - -20.99
     - -160.83
     - +2.87
     - none
     - 0
     - none
   * - b0_rounds, routed trial
     - RTL of commit e95f51e
     - the B0 stage with the estimate for new nets in its edit step, on the finished A0 of ``closure``: 2,000 cells added, 169 resized, 50 moved; ECO route of 3,840 nets to 0 violations in 78.1 minutes; 17 threshold swaps; no pin over 114 ps; not signed off, build lost with the machine. WNS and hold are the flow's figures with both corners loaded, after the swaps
     - +21.51
     - 0
     - +4.12
     - none
     - 0
     - none
   * - release_build, A0
     - RTL of commit e95f51e
     - ``make signoff`` of commit 24ffe18 from a clean clone and an empty build folder: A0 to GDS with the estimate for new nets in the ECO (54 cells added, 0 threshold swaps needed), then ``signoff run --record``: SIGNOFF PASS, 28 checks, own checks passing (``runs/release_build.rst``). WNS and hold are the sign-off's; DRC is the sign-off's DRC check
     - +29.49
     - 0
     - +4.33
     - 0
     - 0
     - none
   * - release_build, B0
     - RTL of commit e95f51e
     - B0 built on the A0 of ``release_build`` by ``make signoff`` of commit 24ffe18, finished after the threshold-swap fix of commit 30b201a in the same build (1,977 cells added, 54 moved of 91,694; ECO route 0 violations in 75.8 minutes; 25 swaps); ``signoff run --record`` of ``becrux_tme_b0``: fails hold in shift mode at FF by 0.44 ps on one endpoint, own checks pass (``runs/release_build.rst``). Hold is the sign-off's; WNS is the flow's figure with both corners loaded
     - +7.26
     - 0
     - -0.44
     - 0
     - 0
     - none
   * - shift_hold, A0
     - RTL of commit e95f51e
     - A0 from an empty build folder on a newly laid machine, with the shift-mode hold step in the ECO (commit a8d911b): 6 hold buffers at scan-in pins, 55 cells added, 0 moved; ECO route 0 violations in 66.3 minutes after two DRT-1231 stops; ``signoff run --only slack`` passes; then ``make signoff`` of commit e1f7a5f: SIGNOFF PASS, 28 checks, own checks pass (``runs/shift_hold.rst``). WNS and hold are the sign-off's; DRC is the router's
     - +29.46
     - 0
     - +5.63
     - 0
     - 0
     - none
   * - shift_hold, B0 edit
     - RTL of commit e95f51e
     - the B0 edit step alone on that A0: 119 shift-mode hold buffers, 1,975 cells added, 168 resized, 50 moved of 103,134; 3,800 nets to route; not routed. WNS and hold are the edit step's estimate in the functional mode, both corners loaded
     - +23.91
     - 0
     - +5.01
     - none
     - none
     - none
   * - shift_hold, B0
     - RTL of commit e95f51e
     - B0 built on that A0 (``make b0`` of commit d4795a2: 1,975 cells added, 54 moved of 91,695; ECO route 0 violations in 59.9 minutes with no DRT-1231 stop; 25 swaps); ``make signoff`` of commit e1f7a5f failed B0 on a stale pending row and an RTL-check time-out; ``make signoff-b0`` of commit 299d2a1: SIGNOFF PASS, 29 checks, own checks pass (``runs/shift_hold.rst``, ``runs/b0_rounds.rst``). WNS and hold are the sign-off's; DRC is the router's
     - +11.98
     - 0
     - +4.64
     - 0
     - 0
     - none
   * - rtl_repairs, global route
     - RTL of commit a8e62b9
     - A0 from an empty build folder (``make final`` of commit 004d2f7): global route and repair (``runs/rtl_repairs.rst``)
     - +1.64
     - 0
     - +9.24
     - 0
     - none
     - none
   * - rtl_repairs, detailed route
     - RTL of commit a8e62b9
     - detailed route, 90 minutes on 14 threads; WNS and hold are the ECO edit step's on the extraction, before its edits
     - -10.14
     - -221
     - -8.15
     - 0
     - 0
     - none
   * - rtl_repairs, A0
     - RTL of commit a8e62b9
     - the ECO on the routed A0 (61 slew buffers, 3 hold buffers, 12 shift-mode hold buffers, 19 Vt swaps); ECO route 0 violations in 51.0 minutes after two DRT-1231 stops; no threshold swap; the hold round finds nothing; ``make signoff`` started at commit cb4cdc2: SIGNOFF PASS, 28 checks, own checks pass (``runs/rtl_repairs.rst``). WNS and hold are the sign-off's; DRC is the router's; area is OpenROAD's design area of the finished database
     - +6.68
     - 0
     - +5.24
     - 0
     - 0
     - 33,967
   * - rtl_repairs, B0
     - RTL of commit a8e62b9
     - the B0 ECO on that A0 (139 shift-mode hold buffers, 2,053 cells added, 184 resized, 57 moved); ECO route 0 violations in 55.6 minutes after one DRT-1231 stop; 21 threshold swaps; the hold round with a 1 ps trigger (83 buffers, a first version with a 0 ps trigger having left -0.18 ps); ``make signoff-b0`` of commit 3e5d506: SIGNOFF PASS, 29 checks, own checks pass (``runs/rtl_repairs.rst``). WNS and hold are the sign-off's, hold with 10 ps of uncertainty; DRC is the router's
     - +21.07
     - 0
     - +0.92
     - 0
     - 0
     - none
