Release build
=============

``make signoff JOBS=14 SIGNOFF_FLAGS=--record`` of commit 24ffe18, in a clean clone with
``build/`` linked to an empty folder under ``/var/cache``, started at 12:14 on a newly laid machine
(48 GB of memory, 72 GB of swap, 15 cores). The target builds A0 from the RTL to GDS, runs the
sign-off command on it with the reports and own checks beside it, then builds B0 on the finished A0
and runs its command beside its own checks. ``--record`` makes each whole run write its figures into
the clone's ``runs/signoff.csv``, which the release runs compare; B0 has had no row there.

Commit 24ffe18 differs from the A0 signed off in run ``closure`` by the estimate for new nets in the
ECO's edit step (design review finding T8), and by the order in ``make signoff``, which now starts B0
only after A0's command has ended.

Stages
------

Times are the stages' file dates. Every stage up to the detailed route has the same inputs as in run
``closure`` (their stamps are equal) and ran on the same thread counts, and each gave the same
figures as there, which shows that the flow repeats.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, floorplan, grid
     - 12:16, 12:16, 12:17
     -
   * - placement and stitching
     - 12:25, 12:27
     - 587 input buffers, 1,104 port buffers placed at their pins (as in ``closure``)
   * - clock tree
     - 12:32
     -
   * - global route and repair
     - 12:37
     - 219 slew violations: 306 buffers on 169 nets, 76 cells resized, 3 Vt swaps; 154 hold
       buffers (as in ``closure``)
   * - detailed route
     - 13:51
     - 0 violations after 71.5 minutes on 14 threads, alone (10 h 57 min of CPU, peak 37.6 GB);
       ``closure`` took 1 hour 48 minutes beside other runs
   * - ECO edits, with the estimate for new nets
     - 13:54
     - on the extraction: setup +24.38 ps, hold +3.58 ps, worst slew 196.2 ps at
       ``place23574/A`` (as in ``closure``); 45 slew buffers on 43 nets, 3 output-pin buffers
       (``m_axi_wlast``, ``m_axi_wvalid``, ``post_ready``), 6 hold buffers, 1 Vt swap for setup;
       54 cells added, 1 resized, 0 moved; 108 nets to route (``closure``: 44, 3 and 7 buffers,
       nothing resized, 169 nets); estimate after the edits setup +28.29 ps, hold +5.68 ps
   * - ECO route, attempt 1
     - 13:59
     - stopped with DRT-1231 on ``window_ctrl.next_pointer\[789\]$_DFFE_PP_/SI``, as in
       ``closure``
   * - ECO route, attempt 2
     - 14:33
     - stopped with DRT-1231 on ``lanes\[2\].lane_unit.copy\[1\].key\[12\]$_DFF_P_/SI``, as
       in ``closure``
   * - ECO route, attempt 3
     - 15:36
     - 1,804, 630, 555, 25, 7, 7 and 0 violations in iterations 0 to 6; 62.6 minutes (60.4 in the
       router, 8 h 18 min of CPU, peak 38.7 GB); no net left without wires
   * - threshold swaps
     - 15:38
     - none needed: no pin within 5% of 160 ps on the routed extraction (``closure`` needed one)
   * - finishing and GDS
     - 15:39
     - fillers, netlist, GDS and extraction
   * - reports (``make reports STAGE=final``)
     - 15:47
     - functional mode: setup +29.18 ps at SS, hold +5.68 ps at FF, TNS 0, no slew, capacitance
       or fanout violator; shift mode: hold +24.19 ps at SS, +5.68 ps at FF
   * - A0 sign-off command
     - 16:39
     - SIGNOFF PASS, 60 minutes with ``-j 14`` beside the reports and own checks (up to 28 GB of
       swap in use)

The A0 flow took 3 hours 24 minutes from an empty build folder, 38 minutes of it the two ECO-route
attempts that DRT-1231 stopped. The same two pins stopped the route in run ``closure``, and the
route is repeatable at a fixed thread count, so the stops come from the database and the router,
not from chance; their cause is not established (the stage clears the recorded pin access of every
cell before the route, which may make the router choose new access for untouched cells).

A0 sign-off
-----------

``signoff run signoff/becrux_tme.toml --out build/signoff/becrux_tme -j 14 --record``, started by
the target (``build/signoff.log``):

.. code-block:: text

   PASS  lock 2/2, size 2/2, structure 7/7, design 14/14, placement 4/4, equiv 6/6, bench 15/15,
         crossings 3/3, coverage 3/3, gatesim 24/24, grid 7/7, power 3/3, drc 3/3, lvs 7/7,
         parasitics 3/3, electrical 13/13, slack 42/42, corners 11/11, mutants 2/2,
         exceptions 3/3, clocks 13/13, constrained 19/19, sdc 22/22, ir 2/2, macros 15/15,
         rtl 6/6 (3129 s), routing 6/6 (3598 s), goals 3/3
   figures: bench_full_window_scan_cycles=259 bench_matches_per_kcycle=435
   bench_first_row_latency_cycles=6 synth_cells=79315 die_area_um2=84716 core_area_um2=84088
   cell_area_um2=13614 wire_length_um=8.9856e+05 power_mw=92.306 period_ns=1.176
   setup_slack_ns=0.029485 hold_slack_ns=0.004326 timed_endpoints=64016 exceptions=10
   excepted_endpoints=88 max_delays_ns=1.176
   SIGNOFF PASS becrux_tme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
   record

Record is not applicable in a run that writes the record; the run wrote ``runs/signoff.csv``, which
is committed from it. Items read from the report: setup +29.49 ps at SS (func), hold +4.33 ps (shift
mode at FF, ``scan_in[15]`` to ``csr.ar_addr[5]``), +5.72 ps in func mode at FF; worst slew 146.7 ps
at SS on a clock-gate enable, 0 pins over 160 ps at any corner; drop 4.97 mV (0.79%) on VDD and
2.83 mV (0.45%) on VSS at 92.31 mW; DRC 0 violations on the deck's 180 of 900 windows; routing 0
opens of 93,117 signal nets, 0 shorts, 0 violations.

Own checks beside it (``make checks``): scan shift 16 chains, 14,639 flops, 1,921 bits at the scan
outputs, 0 wrong; four-state reset PASS; SLVT 20 of 91,694 cells (0.02%); hold buffers 472.39 of
13,614.10 um2 (3.47%); floorplan 9 of 9 items; drop at floorplan 1.48% VDD, 0.71% VSS. The bad cases
(``make check-tests bumps-test ir-floorplan-test``) each failed as they must.

So A0 is signed off by one ``make signoff`` of commit 24ffe18 from a clean clone and an empty build
folder, the own checks passing and the die-area goal met (84,716 um2).

B0
--

The target then built B0 on this A0. Edit step (``build/becrux_tme_b0/eco.rpt``), with the estimate
for new nets: 1,311 slew violations, 1,810 buffers on 1,235 nets, 166 cells resized, 167 hold
buffers, 1 Vt swap for setup, no output needing a buffer at its pin; 1,977 cells added, 167
resized, 0 removed, 50 moved of 103,133 (0.05%); 3,803 nets to route. The stage's estimate after the
edits, both corners loaded: setup +24.59 ps, hold +5.01 ps.

The ECO route (16:46 to 18:01) needed one attempt: 19,419, 1,353, 925, 27, 6, 6 and 0 violations
in iterations 0 to 6, 75.8 minutes (73.1 in the router, 10 h 9 min of CPU, peak 38.8 GB), no net
left without wires and no DRT-1231 stop. On the routed extraction, both corners loaded, B0 read
setup +7.26 ps and hold +4.62 ps, with 11 pins over 120 ps (worst 125.8 ps at ``place21948/A``)
and 74 over the threshold-swap step's 114 ps target.

The threshold-swap step then stopped the target:

.. code-block:: text

   Error: eco_vt.tcl, 129 no cell refill_beat[170]$_DFF_P_ in the database

It looked up the driver by the timer's name, and a bracketed name is escaped in the database
(``refill_beat\[170\]$_DFF_P_``); A0's runs had never had to swap such a driver. ``make signoff``
therefore ended with A0 passing and B0 failing (``A0: reports 0, check tests 0, own checks 0,
sign-off 0; B0: 2``). Commit 30b201a takes the database cell and net from the timer's objects. In
the same clone, ``make -o build/becrux_tme/final.gds signoff-b0 JOBS=14 SIGNOFF_FLAGS=--record``
of that commit then ran the step again on the routed B0 (25 drivers swapped in one round, R to L,
none left over 114 ps; setup and hold as before the swaps on that session's figures), finished B0,
and started B0's sign-off command at 18:23. ``-o`` keeps A0's finished database as it is: the
changed script is also an input of A0's threshold-swap stage, which had swapped nothing. The
target's own call of ``make checks-b0`` does not inherit ``-o`` and began to redo A0's stage; it was
stopped after it had rewritten A0's intermediate ``eco_final.spef`` (the same extraction of the same
database) and before anything else of A0 changed, and ``make -o build/becrux_tme/final.gds
checks-b0`` ran B0's own checks instead.

B0's own checks (``make -o build/becrux_tme/final.gds checks-b0``, beside B0's sign-off command), all
passing:

.. code-block:: text

   scan_shift: 16 chains, 14639 flops, 1921 bits checked at scan_out, 0 wrong
   reset_xsim: 0 control outputs unknown in the 200 cycles after reset
   vt_mix: 27 of 93671 cells are SLVT, 0.03% (limit 25%)
   hold_area: 489.06 of 13852.76 um2 of cells, 3.53% (limit under 8%)
   floorplan: 9 passed, 0 failed
   eco_moved: 1977 added, 192 resized, 0 removed, 54 moved of 91694 standard cells
   eco_moved: 0.06% moved or removed (limit 3%)

B0 sign-off
-----------

``signoff run signoff/becrux_tme_b0.toml --out build/signoff/becrux_tme_b0 -j 14 --record``, started
by ``make -o build/becrux_tme/final.gds signoff-b0`` at 18:23 (``build/signoff_b0.log``):

.. code-block:: text

   PASS  lock 1/1, size 2/2, structure 7/7, design 14/14, bench 15/15, crossings 3/3, equiv 6/6,
         coverage 3/3, frozen 6/6, gatesim 24/24, lvs 7/7, power 3/3, drc 3/3, parasitics 3/3,
         corners 11/11, grid 7/7, placement 4/4, mutants 2/2, exceptions 3/3, constrained 19/19,
         clocks 13/13, sdc 22/22, macros 15/15
   FAIL  electrical   13 of 14 items passed
           fail pending/slew/*: nothing fails under the pending row becrux_tme_b0:electrical:slew/*: remove the row
   FAIL  slack        41 of 43 items passed
           fail hold/shift/FF: -0.000442 ns (at least 0), scan_in[15] to csr.ar_addr[5]$_DFFE_PP_/SI;
                1 of 31450 endpoints miss, by 0.000442 ns in all
           fail pending/setup/func/SS: nothing fails under the pending row becrux_tme_b0:slack:setup/func/SS: remove the row

So B0 meets setup at SS and the 120 ps transition limit at every corner, and its frozen check
passes: the two pending rows of B0 are met, and are removed. One item misses: hold in shift mode at
FF, by 0.44 ps on one endpoint, the scan-in path from ``scan_in[15]``. A0 holds the same path by
+4.33 ps with 5 ps of uncertainty; B0 raises it to 10 ps. The ECO's edit step times the
functional constraints only, in which ``scan_en`` holds the scan paths off, so its hold repair never
sees the scan-in paths of the shift mode. The fix is a hold repair of the edit step in the shift
mode as well; since ``flow/eco.tcl`` serves both revisions, it needs both ECO routes again. The item
is in ``signoff/pending`` with this cause.

The run ended at 19:25 (routing 3724 s):

.. code-block:: text

   PASS  ir 2/2, rtl 6/6, routing 6/6, goals 3/3
   figures: ... cell_area_um2=13853 wire_length_um=9.0337e+05 power_mw=92.435 period_ns=1.176
   setup_slack_ns=0.008437 hold_slack_ns=-0.000442 ...
   SIGNOFF FAIL becrux_tme_b0 (not signed off): 27 passed; failed: slack, electrical; not
   applicable: antenna, rebuilt, levels, faults, record

Electrical failed only on its met pending row; slack on that row and on the hold item above. Other
items read from the report: setup +8.44 ps at SS, hold +4.65 ps in func mode at FF, worst slew
113.1 ps, drop 0.79% VDD and 0.45% VSS at 92.44 mW. The run wrote B0's figures into
``runs/signoff.csv``, committed from it; they are those of a B0 that is not signed off.
