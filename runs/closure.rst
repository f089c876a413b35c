Closure of A0: bench cases, estimate fit, ECO route and rebuild
===============================================================

This record covers the changes made to close A0 after the third pass and the rebuild that carries
them, ``make signoff`` of commit e95f51e in a clean clone with ``build/`` linked to an empty folder
(run ``closure``).

Bench cases and the RTL change
------------------------------

Two directed cases were written from the specification's Stream section and the interface's bounded
search rule. Each is part of an existing bench run, since the sign-off's design check allows twelve.

- The ``axi_error`` run, after a core reset, fills the window and two slots of host memory with a
  segment limit of 3, and fails stream reads by plan: on the last segment below a probe's bound
  (DEFERRED, cursor 2112), on the segment that begins at the probe's bound (2176), and on the
  segment that begins at a resume's bound (2240).
- The ``reset_lite`` run, after its own checks, drops one reset in the ``clk`` cycle in which the
  other rises, six times (both orders, both phases of ``s_axil_aclk``, the core reset held 4 or 16
  edges), with posts, probes, spilling and register traffic running and the first access of each
  side at the first edge that the interface allows.

On the frozen RTL the at-bound case fails (``signoff run --only bench`` with the stream unit of the
frozen RTL, 14 of 15 items):

.. code-block:: text

   fail run/test=axi_error: BENCH FAIL: cycle 26171: probe 00001115: DEFERRED with cursor 2176 not below
   bound 2176, after: test axi_error seed 1 period 1.176 ns

The stream's read-error path returned DEFERRED with the failed burst's first entry as the cursor,
without the bound check of the segment-limit path. It now returns NO_MATCH when that entry is at or
above the bound (design review finding T2). With the change all twelve runs pass
(``signoff run --only design,bench``: 15 of 15 items). The reset case found nothing in the design;
the bench's own check of the divider's hold was wrong for it and was corrected (finding T3). The
trace checker gains the case ``bad_deferred_at_bound``, which it rejects.

Own items
---------

- The pin placer's keep-clear window now counts the M5 and M6 strap offsets from the core's corner,
  as pdngen does, and the grid script's comment on the M9 straps says that each pattern starts with
  VSS.
- The moved-cell check has a test pair with 16 escaped cell names of the final netlist. It must fail
  the bad ECO with exactly 1 added, 2 resized, 0 removed and 3 moved of 40 cells, two of the moved
  cells escaped, and pass the good one. The check as it was before its fix counted 16 removed and
  17 added on both, 42.5%, and failed the good one.

ECO route with every net ordinary
---------------------------------

The ECO stage held every unchanged wire as a special net, which hid those wires from the router's
corner-spacing and end-of-line rules (run ``third_pass``: 294 corner-spacing items and 4 end-of-line
markers, all beside wires of the ECO route). ``flow/eco_route.py`` is dropped. ``flow/eco.tcl`` now
destroys only the wires of the nets whose pins changed, inside its incremental global route, and
``flow/eco_route.tcl`` runs a plain ``detailed_route`` of the whole database on 14 threads, after
clearing the recorded pin access so that the router computes it for every cell.
``flow/eco_route.sh`` runs it again when the router stops with DRT-1231 (a pin without an access
point) on a net that the edits did not touch, with that net's wires destroyed as well, and the stage
fails when the route ends with any violation or unrouted net.

First run, on the third pass's ECO-edited database (1,011 nets without wires):

.. list-table::
   :header-rows: 1

   * - Attempt, iteration
     - Elapsed
     - Violations
   * - 1, iteration 0
     - stopped after 12 minutes
     - DRT-1231 on ``m_axi_wdata\[112\]$_DFFE_PP_/SE``, whose net ``net29815`` had not been touched
   * - 2, pin access and track assignment
     - 4 minutes
     -
   * - 2, iteration 0
     - 20 minutes
     - 5,631
   * - 2, iteration 1
     - 20 minutes
     - 707
   * - 2, iteration 2
     - 11 minutes
     - 557
   * - 2, iteration 3
     - 11 minutes
     - 19
   * - 2, iterations 4 to 6
     - 22 minutes
     - 1, 1, 0
   * - 2, in all
     - 87.8 minutes, peak 38.5 GB
     - 0, and no net left without wires

The first three iterations walk the whole die, so the route costs most of an hour however small the
edit. The last 20 minutes ran beside the rebuild's detailed route, with 23 GB in swap, and are slower
than they would be alone.

The routing check of the sign-off command, run alone on that database after finishing
(``signoff run --only routing`` with the third pass's files replaced by it), passes all its items,
where the third pass with the held-wire route failed six:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 1403 s
   inside: 0 signal nets have a wire or pin wholly outside the die
   opens: 0 of 93112 signal nets open
   rules: 0 violations
   shorts: 0 shorts
   top_layer: 0 nets above M7
   top_supply_layer: 0 nets above M9

Rebuild
-------

``make signoff`` of commit e95f51e started at 22:43 in a clean clone with ``build/`` linked to an
empty folder, and was stopped at about 03:35 while the sign-off command, the reports and the own checks ran
on the finished A0. Times are the stages' file dates; the detailed route shared the machine with the
ECO-route run above, the coverage and mutant checks and the routing check, with up to 23 GB in swap.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, floorplan, grid
     - 22:43, 22:45, 22:47
     -
   * - placement and stitching
     - 23:01, 23:02
     - 1,104 port buffers placed at their pins
   * - clock tree
     - 23:09
     - setup -10.05 ps, hold +4.48 ps on placement estimates (``third_pass``: +0.26 and +7.00)
   * - global route and repair
     - 23:16
     - 219 slew violations at the 20% margin: 306 buffers on 169 nets, 76 cells resized; 154 hold
       buffers; setup from -35.58 to +0.90 ps, hold +9.95 ps (``third_pass``: +0.21 and +10.00)
   * - detailed route
     - 01:08
     - 0 violations after 1 hour 48 minutes on 14 threads (15.5 hours of CPU), peak 36.2 GB
   * - ECO edits
     - 01:13
     - on the extraction: setup +24.38 ps, hold +3.58 ps, 19 pins over 160 ps (worst 196.2 ps at
       ``place23574/A``); 44 slew buffers on 43 nets, 3 output-pin buffers, 7 hold buffers, nothing
       resized or moved; 169 nets to route (``third_pass``: 143 slew buffers on 104 nets, 6 resized,
       2 hold buffers, 940 nets)
   * - ECO route, attempt 1
     - 01:27
     - stopped in iteration 0 with DRT-1231 on ``window_ctrl.next_pointer\[789\]$_DFFE_PP_/SI``
   * - ECO route, attempt 2
     - 02:05
     - iteration 0 ended with 1,802 violations; stopped in iteration 1 with DRT-1231 on
       ``lanes\[2\].lane_unit.copy\[1\].key\[12\]$_DFF_P_/SI``
   * - ECO route, attempt 3
     - 03:12
     - 1,802, 597, 558, 28, 4, 4 and 0 violations in iterations 0 to 6; 67.6 minutes, no net left
       without wires
   * - finishing and GDS
     - 03:14
     - fillers, netlist, GDS and extraction
   * - reports (``make reports STAGE=final``)
     - 03:23
     - functional mode: setup +19.79 ps at SS, hold +5.59 ps at FF, TNS 0; shift mode: hold +24.00 ps
       at SS; 2 pins over 160 ps at SS (``place21047/A`` 168.95 ps, ``place21042/A`` 163.98 ps)

Neither failing pin had a changed cell or a net without wires within 3 um, so the stops are not
caused by the edits themselves. The stage clears the recorded pin access of every cell before the
route, which may make the router choose new access for untouched cells against wires routed for the
old one; this is not established. Each stop costs a route from the start.

The two slew misses are on a net that the ECO round had repaired with its 10% margin
(``place21047/A`` was at 161.5 ps before it), so the ECO's margin is too small for a net that its
own route lengthens; this is open.

When the run was stopped, the sign-off command had passed size, structure, design, equiv (6 of 6),
bench (15 of 15), crossings, placement, coverage and lvs (7 of 7). The own checks' bad cases had run
(each failed on its bad input), and on the finished design the own checks gave: scan shift 16
chains, 14,639 flops, 1,921 bits checked at the scan outputs, 0 wrong (PASS); four-state reset
simulation PASS; SLVT 19 of 91,694 cells, 0.02% (PASS); hold buffers 472.49 of 13,610.14 um2 of
cell area, 3.47% (PASS); the floorplan check's items up to the chains PASS, with its last items and
the drop at floorplan unfinished. Not finished: the rest of the sign-off (drc, routing, slack, electrical and the others), B0 and
the views. The CI parts were run on the current sources apart from the flow: the model tests (127
passed), ``signoff run --only design,bench`` (15 of 15 bench items), ``--only coverage,mutants``
(97.14% of lines, 96.99% of branches, 26 of 30 and 17 of 20 mutants caught), the early sign-off on
the rebuild's stitched database (placement, exceptions, constrained and sdc pass), the floorplan
check on it (every item passes) and the own checks' bad cases.

Threshold swaps after the ECO route
-----------------------------------

Cause of the two slew misses. ``flow/eco.tcl`` repairs on the parasitics extracted from the routed
database, but a net that its own buffers create has no estimate there: the resizer prints
``[WARNING EST-0027] no estimated parasitics. Using wire load models.``, and the kit has no wire
load model, so such a net reads as if it had no wire. The net ``net34882`` (driver ``wire34883``, a
BUFx2, 77 um from ``place21047``) read 161.5 ps at ``place21047/A`` before the round; the round's
buffers upstream made it read under the limit on that estimate, so the round left it alone, and it
was 168.95 ps once routed and extracted.

Fix: a last ECO step, ``flow/eco_vt.tcl``, after the ECO route. It reads the routed database with
its own extraction (``flow/extract.tcl`` in a session of its own), lists every pin within 5% of the
slew limit at the slow corner, and swaps the driver of its net to the next faster threshold flavour
(R to L, L to SL), a round at a time. The kit's flavours of a cell have the same outline and pins
(their LEF macros differ only in the implant layers), so a swap needs no routing and the extraction
stays exact. Drivers of clock nets are left alone. The step does not fail; the sign-off electrical
check judges what it leaves. ``make`` runs it for A0 and for B0 (with the B0 constraints) before
finishing.

On the closure database (``build/becrux_tme/eco_vt.rpt``):

.. code-block:: text

   threshold swaps after the ECO route: limit 160.0 ps, target 152.0 ps at the slow corner
   place21047/A                          160.0  169.0   -9.0 (VIOLATED)
   place21042/A                          160.0  164.0   -4.0 (VIOLATED)
   round 1: 2 pins over the target, 1 drivers swapped
     wire34883 BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
   pins over the target after the swaps: 0

The slack lines of that report (+5.40 ps setup, +5.59 ps hold, unchanged by the swap) are from a
session with both corners loaded, which reads the forwarded clock's paths pessimistically; the
one-corner reports below and the sign-off are the figures. The estimate of new nets inside
``flow/eco.tcl`` is not changed, since that would have meant a new ECO route; it stays listed.

Sign-off of the rebuild
-----------------------

Result: A0 passes the sign-off command on its release bars (SIGNOFF PASS, 29 checks, commit
33f9db6), with the own checks passing, on the build described here.

What was reused. The stages from synthesis to the ECO route are those of run ``closure`` (commit
e95f51e), whose stamps equal those of the later commits, with one exception written by hand: the
ECO route's stamp was rewritten for the ``flow/eco_route.tcl`` of commit bce9f61, whose only change
is the skip for an edit that leaves no net without wires (this edit left 169) and the count it
prints. At commit 0f87faa, ``make final`` in the same clone ran only the new step and finishing
(4 minutes 52 seconds). So this is not one ``make signoff`` from an empty build folder; its parts
were run one by one in the clone, as the target runs them.

The sign-off command ran from a clean clone of commit 47ee424 with that build folder. A first run
with ``--record --only size,placement,bench,slack,exceptions,constrained,routing`` (all 7 passed)
wrote ``runs/signoff.csv``. The whole run with ``--release`` (``-j 14``, 05:00 to 06:06) then gave:

.. code-block:: text

   PASS lock 2/2, size 2/2, structure 7/7, design 14/14, placement 4/4, equiv 6/6, bench 15/15,
        crossings 3/3, coverage 3/3, grid 7/7, gatesim 24/24, power 3/3, lvs 7/7, drc 3/3,
        parasitics 3/3, electrical 13/13, slack 42/42, macros 15/15, corners 11/11, ir 2/2,
        mutants 2/2, exceptions 3/3, constrained 19/19, clocks 13/13, sdc 22/22, rtl 6/6,
        routing 6/6, goals 3/3
   FAIL  record       16 of 17 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): power_mw
   SIGNOFF FAIL becrux_tme (not signed off): 28 passed; failed: record; not applicable: frozen,
   antenna, rebuilt, levels, faults

Every design check passed, DRC and routing among them, so the pending rows of A0 are gone. The one
miss was the record: the first run's ``--only`` list left out the power check, whose figure the
release compares. ``signoff run --record --only power`` added it (power 3 of 3, 92.302 mW; commit
33f9db6).

The second whole run with ``--release`` (commit 33f9db6, 06:19 to 07:06) ran beside the paused B0
ECO route, whose 30 GB of memory stayed in RAM and swap. The machine's 48 GB of memory and up to
65 GB of swap were full for most of the run, and the RTL check's Yosys session timed out:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 2747 s
           error run: read_slang: yosys had not finished after 45 minutes (patience = 3 triples
           every time-out)

That run was stopped there, with 21 checks passed and none failed; it is no verdict on the design,
and the first run had passed the same check in 3,144 s. The release run was repeated with nothing
else on the machine.

The third whole run with ``--release`` (commit 33f9db6, ``-j 14``, 08:22 to 09:34, alone on the
machine; up to 35 GB of swap in use) passed:

.. code-block:: text

   PASS  lock 2/2, size 2/2, structure 7/7, design 14/14, equiv 6/6, bench 15/15, placement 4/4,
         crossings 3/3, coverage 3/3, gatesim 24/24, lvs 7/7, grid 7/7, drc 3/3, power 3/3,
         macros 15/15, electrical 13/13, parasitics 3/3, slack 42/42, corners 11/11, mutants 2/2,
         exceptions 3/3, constrained 19/19, clocks 13/13, sdc 22/22, rtl 6/6, ir 2/2,
         routing 6/6, goals 3/3, record 18/18
   N/A   frozen, antenna, rebuilt, levels, faults
   figures: bench_full_window_scan_cycles=259 bench_matches_per_kcycle=435
   bench_first_row_latency_cycles=6 synth_cells=79315 die_area_um2=84716 core_area_um2=84088
   cell_area_um2=13610 wire_length_um=8.9855e+05 power_mw=92.302 period_ns=1.176
   setup_slack_ns=0.02918 hold_slack_ns=0.004476 timed_endpoints=64016 exceptions=10
   excepted_endpoints=88 max_delays_ns=1.176
   SIGNOFF PASS becrux_tme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The drop analysis of that run read 4.97 mV (0.79%) on VDD and 2.83 mV (0.45%) on VSS at 92.3 mW.
The DRC check ran the deck on 180 of the die's 900 windows, as the command draws them.

Own checks on the finished A0 (``make checks`` in the clone): scan shift 16 chains, 14,639 flops,
1,921 bits at the scan outputs, 0 wrong; four-state reset PASS; SLVT 20 of 91,694 cells (0.02%);
hold buffers 472.49 of 13,610.14 um2 (3.47%); floorplan 9 of 9 items; drop at floorplan 1.48% VDD,
0.71% VSS. The bad cases (``make check-tests bumps-test ir-floorplan-test``) each failed as they
must. ``make reports STAGE=final``: functional mode setup +19.79 ps at SS, hold +5.59 ps at FF,
TNS 0, no pin over 160 ps; shift mode hold +24.00 ps at SS and +5.59 ps at FF.

Memory. With ``-j 14`` the command alone came to about 72 GB of memory and swap: the RTL check's
three Yosys sessions at 16 to 18 GB each, and later the command's own process at 35 GB during the
routing check. A second swap file of 24 GB was added, and the B0 ECO route that had started beside
it was stopped (SIGSTOP) from 05:44 to 06:06, so its times include that pause.
