Shift-mode hold in the ECO
==========================

B0 of run ``release_build`` failed one sign-off item: hold in shift mode at FF, -0.44 ps at
``csr.ar_addr[5]$_DFFE_PP_/SI`` from ``scan_in[15]`` (A0 held the same path by +4.33 ps with 5 ps
of uncertainty, and B0 raises it to 10 ps). The ECO's edit step (``flow/eco.tcl``) times the
functional constraints only, in which the scan-in ports are hold false paths and ``scan_en`` holds
the scan paths off. This run adds a shift-mode hold step to the ECO and rebuilds A0 with it on a
newly laid machine (15 cores, 48 GB of memory, 72 GB of swap made by hand under ``/var/cache``),
in a clean clone with ``build/`` linked to an empty folder under ``/var/cache``.

The step
--------

``flow/eco_shift.tcl`` runs in the ECO's edit stage between the extraction of the starting database
and ``flow/eco.tcl``, in a session of its own. It times the starting database in the shift mode
(``constraints/becrux_tme_shift.sdc``, with ``eco/b0.sdc`` for B0) at FF, on the extraction of the
starting database, gives each scan-in pin (SI) whose hold slack is under a 5 ps margin a hold
buffer on its own branch of the net (``insert_buffer -load_pins``), times again, and adds a buffer
in series where one was not enough (at most four rounds). It writes the insertions in order to
``eco_shift.txt``; ``flow/eco.tcl`` makes them first, before its functional repairs, and its
legalisation and ECO route then treat them as any other new cell. A shift-mode miss at a pin that
is not a scan-in pin is listed in ``eco_shift.rpt`` and left to sign-off.

Three faults of the first version (commit bf1ab97) were found on the routed A0 of this run before
its ECO, by reading the paths, and fixed in commit a8d911b:

- The path that sign-off failed was not timed at all. ``csr.ar_addr[5]`` is an AXI4-Lite register
  behind the clock divider's gate, and with ``scan_en`` held at 1 on the port, as the shift
  constraints hold it, OpenSTA passes no clock edge through a gate whose SE input is 1: every
  register behind a clock gate was unconstrained (``report_checks -unconstrained`` showed the path
  from ``scan_in[15]`` through ``scan_in_15_delay`` ending there). The step now holds ``scan_en`` at
  1 on the 14,639 scan flops' SE pins instead and leaves it free at the clock gates, which then pass
  the clock, as they do in shift. With ``scan_en`` left free everywhere (a trial), the scan
  enable's own paths to the SE pins read down to -51 ps, paths that the shift mode does not have.
- The scan port buffers' nets were not renamed as the extraction renames them, so 214 lines of the
  SPEF found no net and those nets were estimated.
- The constraints were read before the parasitics. They take their port delays against the
  register nearest the mean clock arrival, chosen when they are read; sign-off reads them after the
  parasitics, one corner a session. The step now does the same, at FF alone, where hold in the
  shift mode binds (``release_build``: +24.19 ps at SS, +5.68 ps at FF on A0). ``flow/eco.tcl``
  also reads its constraints after the parasitics now. On this database the order changed none of
  the step's figures.

On the routed A0 (before its ECO, 5 ps of uncertainty) the first version listed 1 buffer
(``window_ctrl.taken[238]$_SDFFE_PP0P_/SI`` at +4.23 ps). The fixed one reads
``csr.ar_addr[5]$_DFFE_PP_/SI`` at +1.07 ps, worst of all endpoints, and lists 6 buffers, after
which no scan-in pin is under the margin; one D pin (``refill_beat[79]$_DFF_P_/D``, +4.40 ps) is
left to sign-off, since the functional repair times it too.

Stages
------

``make route`` of commit 0945c6f (the stages up to the detailed route have the same inputs in every
later commit of this run), then ``make final``. A first ``make final``, of commit f8de0da with the
first version of the step, was stopped in its ECO route once the faults above were found; ``make
final`` of commit a8d911b then ran the ECO from its edit step.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to global route
     - 20:18 to 20:43
     - the same figures as in ``release_build``: 587 input buffers; 219 slew violations, 306
       buffers on 169 nets, 76 cells resized, 154 hold buffers at global route. Trials of the new
       step ran beside placement and the clock tree
   * - detailed route
     - 22:28
     - 40,988, 8,533, 6,722, 397, 14 and 0 violations in iterations 0 to 5; 90 minutes on 14
       threads, alone (13 h 59 min of CPU, peak 37.7 GB), against 71.5 minutes and 10 h 57 min
       in ``release_build`` with the same inputs: this machine is slower
   * - ECO edits (commit a8d911b)
     - 22:53
     - shift step: 6 hold buffers at scan-in pins; edits: 55 cells added, 0 resized, 0 removed,
       0 moved of 103,079, 3 output-pin buffers as before, 108 nets to route; the estimate after
       the edits reads setup +28.29 ps and hold +5.68 ps in the functional mode
   * - ECO route, attempt 1
     - 23:00
     - stopped with DRT-1231 on ``window_ctrl.next_pointer\[789\]$_DFFE_PP_/SI``, as in every A0
       build
   * - ECO route, attempt 2
     - 23:41
     - 621 violations after iteration 1; stopped at the start of iteration 2 with DRT-1231 on
       ``lanes\[2\].lane_unit.copy\[1\].key\[12\]$_DFF_P_/SI``, as in every A0 build
   * - ECO route, attempt 3
     - 00:48
     - with the nets of both pins freed: 1,836 violations after iteration 0, 0 after iteration 6;
       66.3 minutes on 14 threads, no net left without wires
   * - threshold swaps, finishing and GDS
     - 00:50
     - 0 swaps needed, 0 pins over 152 ps on the routed extraction

The A0 flow took 4 hours 34 minutes here from an empty build folder, 48 minutes of it the two
ECO-route attempts that DRT-1231 stopped, and about 30 minutes more than ``release_build`` from the
slower machine and the trials beside the first stages.

Why the ECO route stops (a reading, not yet tried): in OpenROAD's detailed router
(``FlexDRWorker::initNet_term_helper``) a pin of a net in a routing window gets only the access
points that lie inside the window's route box, and the router stops with DRT-1231 when none does.
After the first iteration a window takes the pins that its nets' kept wires touch. The ECO route
clears the recorded pin access of every cell, so that the router computes it anew; a kept wire
that meets an untouched pin where the new access points lie in another window would then stop the
route, and freeing that net's wires, as the retry does, removes the cause. Attempt 1 stopped in
iteration 0 and attempt 2 at the start of iteration 2, whose windows are offset from iteration 1's,
which fits that reading. A pass before the route that frees every net whose kept wire meets a pin
away from its new access points would test it.

A0 after the change
-------------------

The flow's reports on the finished A0 (``make reports STAGE=final``, one corner a session):
functional mode setup +29.16 ps at SS, hold +5.58 ps at FF; shift mode hold +24.18 ps at SS,
+5.68 ps at FF; no negative TNS.

The sign-off command's timing checks alone, ``signoff run signoff/becrux_tme.toml --only slack
--out build/signoff/a0_slack -j 4`` (SIGNOFF PARTIAL, since the other checks did not run; this is
not a sign-off of A0): slack passed, setup +29.46 ps, hold +5.63 ps. Hold in shift mode at FF is now
+5.63 ps at ``spill.g_live[0].bits[28]$_DFF_P_/SI``, a chain path that the functional mode times as
well; the scan-in path to ``csr.ar_addr[5]``, +4.33 ps in ``release_build``, is no longer the worst.
The other checks of the command (DRC, LVS, routing, equivalence, gate-level simulation and the rest)
have not run on this A0.

Own checks on this A0 (``make checks``, 01:16 to 01:26), all passing:

.. code-block:: text

   scan_shift: 16 chains, 14639 flops, 1921 bits checked at scan_out, 0 wrong
   reset_xsim: 0 control outputs unknown in the 200 cycles after reset
   vt_mix: 19 of 91695 cells are SLVT, 0.02% (limit 25%)
   hold_area: 472.23 of 13613.94 um2 of cells, 3.47% (limit under 8%)
   floorplan: 9 passed, 0 failed
   drop at floorplan: VDD 1.48%, VSS 0.71%

B0 edit step on this A0
-----------------------

``make build/becrux_tme_b0/eco_edit.odb`` (the B0 edit step alone; its route was not started, since
it would not end inside this run's time). Shift step at FF with B0's 10 ps: worst hold +0.58 ps
before, 158 endpoints under the 5 ps margin; 119 scan-in pins given a hold buffer in one round, none
left under the margin. 40 other endpoints stay under it and are left to sign-off: 36 write-data
inputs of the memories and 4 flop D pins, the lowest at +3.32 ps, so none is negative on this step's
figures. The functional edits: 1,975 cells added (the 119 above among them), 168 resized, 0
removed, 50 moved of 103,134; 3,800 nets to route; the estimate after the edits reads setup +23.91
ps and hold +5.01 ps in the functional mode.

B0 on this A0
-------------

``make b0`` of commit d4795a2 (01:58 to 02:56) found the edit step current by content and ran
B0's ECO route, threshold swaps and finishing; each round's figures are in ``runs/b0_rounds.rst``.
The ECO route needed one attempt: 19,256 and 1,327 violations after iterations 0 and 1, 23 after
iteration 3 and 0 at the end, 59.9 minutes on 14 threads (57.2 in the router, 8 h 33 min of CPU,
peak 39.0 GB), no DRT-1231 stop. On its extraction, both corners loaded: setup +10.87 ps, hold
+4.62 ps, 14 pins over 120 ps; the threshold-swap step swapped 25 drivers and left none over the
limit. ``make views-a0`` and ``make views-b0`` ran beside the route and the first sign-off command
(``runs/handoff_views.rst``).

make signoff of commit e1f7a5f
------------------------------

``make signoff JOBS=14 SIGNOFF_FLAGS=--record`` of commit e1f7a5f, in the same clone, from 03:10 to
05:33. Its stages found A0 and B0 current by content (the commits since a8d911b changed records,
documents and the picture only), so it ran A0's sign-off command with the reports, the own checks'
bad cases and the own checks beside it, then B0's command with B0's own checks beside it. It
printed ``A0: reports 0, check tests 0, own checks 0, sign-off 0; B0: 2`` and failed.

- A0: **SIGNOFF PASS** in 68 minutes, 28 checks passed (DRC, LVS, routing, slack, electrical,
  equivalence, the RTL match, gate-level simulation, bench, coverage, mutants, power and drop among
  them; frozen, antenna, rebuilt, levels, faults and record not applicable), 16 figures written to
  ``runs/signoff.csv``: setup +29.46 ps at SS, hold +5.63 ps at FF (shift and functional modes, at
  ``spill.g_live[0].bits[28]$_DFF_P_/SI``), worst slew 146 ps against 160, 92.31 mW, drop 0.79%
  VDD and 0.45% VSS, 91,695 standard cells, 0 router and 0 DRC violations (the deck on 180 of the
  die's 900 windows). The own checks passed as listed above, and each own check failed on its bad
  input.
- B0: **SIGNOFF FAIL** in 74 minutes, 27 checks passed, two failed:

  .. code-block:: text

     FAIL  slack        42 of 43 items passed, 2386 s
             fail pending/hold/shift/FF: nothing fails under the pending row becrux_tme_b0:slack:hold/shift/FF: remove the row
     ERROR rtl          0 of 1 items passed, 2748 s
             error run: read_slang: yosys had not finished after 45 minutes (patience = 3 triples every time-out)

  Every timing item passed, hold in shift mode at FF among them, so the pending row of the shift-mode
  hold miss had to go. The RTL check's Yosys read of the finished netlist ran from 04:20 and was
  still writing its 4.8 GB netlist file when the time-out stopped it; A0's same read, an hour
  earlier, began at 03:11 and its folder was last written at 03:57, and that check passed. B0's own checks passed: scan shift 0 wrong
  of 1,921 bits, reset PASS, SLVT 28 of 93,670 (0.03%), hold buffers 3.49% of cell area, floorplan,
  and 1,975 added, 192 resized, 0 removed and 54 moved of 91,695 standard cells (0.06%).

Commit 299d2a1 removes the row and raises the configurations' patience from 3 to 5 (75 minutes for
that read); no bar changes.

B0 sign-off of commit 299d2a1
-----------------------------

``make signoff-b0 JOBS=14 SIGNOFF_FLAGS=--record`` of commit 299d2a1, in the same clone, from 05:33
to 06:49, found B0 current by content and ran B0's command with its own checks beside it: **SIGNOFF
PASS**, 29 checks passed (frozen 6 of 6, equivalence 6 of 6, rtl 6 of 6, gate-level simulation 24
of 24, slack 42 of 42, electrical 13 of 13, DRC, LVS, routing, power and drop among them; antenna,
rebuilt, levels, faults and record not applicable), 16 figures written to ``runs/signoff.csv``.

.. code-block:: text

   slack setup/func/SS 0.011982 ns (at least 0), csr.outside_any$_SDFF_PP0_/QN to spill.g_live[8].bits[61]$_DFF_P_/D
   slack hold/func/FF 0.004639 ns (at least 0), lanes[2].lane_unit.copy[0].key[44]$_DFF_P_/QN to lanes[2].lane_unit.copy[1].key[44]$_DFF_P_/SI
   slack hold/shift/FF 0.004639 ns (at least 0), lanes[2].lane_unit.copy[0].key[44]$_DFF_P_/QN to lanes[2].lane_unit.copy[1].key[44]$_DFF_P_/SI
   electrical slew/func/SS 0 pins over; worst place21742/A 0.1147 ns (at most 0.12)
   ir drop/VDD 0.78968 % (at most 2), 4.97 mV at lanes[0].lane_unit.bank.memory (10.52, 246.816)
   ir drop/VSS 0.44873 % (at most 2), 2.83 mV at payload.bank[1].sram.memory (193.745, 101.496)
   PASS  rtl          6 of 6 items passed, 4078 s
   PASS  routing      6 of 6 items passed, 4468 s
   SIGNOFF PASS becrux_tme_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The RTL check's read of the netlist took 55 minutes this time (05:34 to 06:29), inside the 75 that
patience 5 gives. B0 reads 92.44 mW and 93,670 standard cells. Its own checks passed again: scan
shift 0 wrong, reset PASS, SLVT 28 of 93,670 (0.03%), hold buffers 3.49%, floorplan 9 of 9, and 54
moved, 0 removed of 91,695 standard cells (0.06%).

Open after this run
-------------------

- The ``--release`` runs of both configurations, and one ``make signoff`` of the release commit
  that passes both revisions in one go (about 2 hours 25 minutes on this build, whose stages are
  current by content; about 8 hours from an empty build folder).
- The ECO route's DRT-1231 stops in A0 (above); B0's route had none.
