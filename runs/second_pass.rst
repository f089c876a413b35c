Second full pass from a clean clone
===================================

The second pass took commit 9b01080 from a fresh clone with an empty build folder through every
stage of ``make final`` and then ``make signoff``. It differs from the first pass in two ways: the
RTL carries the fix for the four-state reset failure (``runs/reset_xsim.rst``), and a timing ECO
stage (``make eco``) repairs slew and hold on the routed database before finishing. A build of
commit a579acc, whose stage inputs are the same, reached detailed routing with the same figures
before the machine restarted and took its build folder with it. Later commits change documents,
the test target and the hand-off views, none of which is an input of an A0 stage, so the stamps of
this build match the scripts as they stand. Timing figures are at
SS with 5% OCV, the 35 ps setup uncertainty and the 10% memory derate, and at FF for hold. The
memories have only a typical view, so every slack is an estimate.

Stages up to global route
-------------------------

Synthesis gave 79,399 cells (71,130 without buffers), 95 fewer than the first pass. Scan stitched
16 chains, 15 of 969 or 970 flops and the ``clk_lite`` chain of 102. Hold repair after the clock tree
inserted 3,542 buffers (4,260 in the first pass). Global routing ended with no overflow on any layer
and 19.9% of the resources used.

.. code-block:: text

                                   first pass                  second pass
   after the clock tree            WNS  -5.1 ps,  hold +7.2    WNS  +0.26 ps, hold +7.0 ps
   after global route              WNS -35.26 ps, hold +2.58   WNS -11.24 ps, hold +0.08 ps
   after repair on global routes   WNS  +3.46 ps, hold +9.42   WNS  +0.21 ps, hold +10.0 ps

Detailed route
--------------

The detailed router ran alone on 8 threads. Its first iterations ended with nearly the first pass's
counts but took over twice as long, with the same scripts and a similar design, so the difference
lies with this machine's cores, not the routing problem:

.. list-table:: Detailed route, violations after each iteration
   :header-rows: 1

   * - Iteration
     - Violations, first pass
     - Time, first pass (min)
     - Violations, second pass
     - Time, second pass (min)
   * - 0
     - 38,638
     - 34
     - 38,767
     - 78
   * - 1
     - 7,370
     - 44
     - 7,805
     - 84
   * - 2
     - 5,839
     - 29
     - 5,545
     - 59
   * - 3
     - 283
     - 19
     - 292
     - 38
   * - 4
     - 11
     - 8
     - 19
     - 17
   * - 5 and 6
     - 2 (M3 spacing)
     - 5
     - 2
     - 9
   * - 7
     - 0
     - 10
     - 0
     - 20

The router took 5 hours 6 minutes on 8 threads (32 h 53 min of CPU time) and peaked at 35.3 GB.
It left 900,415 um of wire and 1,133,397 vias, nothing on M8 or M9, and 0 violations. The ECO
stage, finishing and ``make signoff`` follow from this routed database and have not run yet: the
routing alone took longer than the working session that started the build.

While the router ran alone, 7 of the 15 cores stood idle, since its 35 GB leaves no room for another
large run beside it. The router's thread count is pinned, so that runs repeat exactly; raising it
would give a different routed database and must be judged by a run of its own.

ECO stage
---------

The ECO stage (``make eco``) had never run on a full routed database before this pass. Its first
two attempts on the routed database of this pass were stopped in the first iteration of their
detailed route:

- Before any edit, the extracted database showed setup WNS +24.85 ps, hold +5.12 ps (worse of SS and
  FF) and 56 pins over the 160 ps slew limit, the worst at ``_093907_/B`` (224.2 ps).
  ``repair_design`` and hold repair added 143 cells, resized 6 and moved 4, and left four output
  ports over the limit on estimated wires: ``result_data[51]``, ``[50]``, ``[0]`` and ``[52]``, at
  220.7, 207.1, 183.0 and 176.2 ps.
- The detailed route then ran at the pace of a full route (5 minutes for each tenth of its first
  iteration), reached 1,314,168 violations at 20% of that iteration and 43 GB of memory, and was
  stopped. A second attempt, with the guides of untouched nets cleared so that track assignment laid
  3,400 wires instead of 812,000, reached 1,314,519 violations at the same point: the guides were not
  the cause.
- The router's own check (``drt::check_drc``) on a 20 um square of the routed database found 2
  violations; the same square found 37,183 (10,000 shorts, 10,000 rectangle-only, 9,011 minimum
  area and others) after ``extract_parasitics`` had run in the same session. The extractor leaves
  the wires in memory in a form that the router then reads as broken.
- The four output ports were left because ``repair_design`` gives a top-level port no slew limit of
  its own (its debug output reads ``max_load_slew=INF`` for the port load): each is driven by a
  BUFx3 placed 88 to 107 um from its pin, over 12 to 17 fF of wire.

The stage now extracts in a session of its own (``flow/extract.tcl``, run by make before
``flow/eco.tcl``), clears the guides of nets that keep their wires, and puts a buffer at the pin of
each output port whose extracted slew is within a tenth of the limit, so that the long net ends on
a library pin that ``repair_design`` repairs. A trial of that version buffered the four ports, left
no slew violation on estimated wires, and reached 961 violations at 20% of the first iteration, at
the same pace. It was stopped so that the run from the clean clone could start at once.

That run (commit 4505d0d) stopped half-way through the first routing pass with DRT-1231: the scan
enable pin of ``m_axi_wdata[112]`` had no access point in the router's worker. The pin's net
(``net29815``) had kept its wires, and no cell in a window of 21 by 5 um around the flop had been
added, resized or moved. The router of a fresh session keeps a net's old wires, and in this case its
pin access no longer met them. Following the known remedy, the script now lists the nets of such
pins and fails, and make runs it again, up to four times, with those nets routed anew (commit
551de9d). The run of that commit in the clean clone failed its first attempt in the same place and
listed ``net29815``; its second attempt routed that net anew.

In the second attempt the edits were 149 cells added (four of them the buffers at output pins), 6
resized, none removed and 4 moved of 102,988, with 270 nets routed anew, one of them ``net29815``.
On estimated wires setup WNS was +6.15 ps, hold +5.12 ps and no pin was over the slew limit. The
first routing pass took 65 minutes (7 h 38 min of CPU time on 8 threads) and ended with 3,268
violations (1,341 shorts, 691 metal spacing, 564 end-of-line keep-out, 336 cut spacing and others);
the design then held 901,287 um of wire. By the router's source, its first three passes keep the
old wires and still build every net found in each worker window of the die, and the second pass ran
at the same pace as the first (6.5 minutes for each tenth), so the ECO stage costs over three hours
on this machine.

The second routing pass took 70 minutes and left 619 violations. In the third, 20 minutes in, the
router stopped again with DRT-1231, on the scan input of ``window_ctrl.post_key_q[113]`` (net
``_014849_``), another untouched net in an unchanged neighbourhood. The stage listed the net and
make started a third attempt at 02:00, which was stopped: it could not end within the working
session, and each further pin of this kind costs a new attempt of one to three hours.

What was learned about the two pins, from probes on the edited database before its route:

- Both are pins of ``SDFHx1_ASAP7_75t_L`` flops placed mirrored (MX), as are 48,976 of the
  102,988 cells.
- Pin access run alone on that database (``pin_access``) found an access point for every pin (no
  pin without one among 331,227).
- A check of every pin's M1-to-M2 via against the access points of its cell's pins flagged 22 pins,
  not these two, and is therefore no predictor.
- Decoding the wire of ``net29815`` found no M1-to-M2 via inside the outline of
  ``m_axi_wdata[112]``; the wire reaches the column of the scan enable pin's preferred access point
  on M2 and M3 (a VIA23 36 nm above it). For ``_014849_`` too, no M1-to-M2 via lies inside the
  outline of its flop. How these wires meet their pins in the database, and so why the router
  finds no access point for them, is not yet understood.

That version was given up for the one below.

Held wires
----------

The stage now routes only what changed and holds every other wire as fixed metal (commits 3ccec6a,
4527c39 and fe49471). ``flow/eco.tcl`` stops after its edits and writes ``eco_edit.odb``; the new
``flow/eco_route.py`` makes each net that keeps its wires, for the router's session only, a
special net whose shapes (1,069,480 segments and patches, 1,109,880 vias) are fixed, sets its
guides aside, and runs the router, which then builds only the nets without wires. Afterwards each
held net gets its own wire and guides back, unchanged. Findings on the way:

- A held net is never built by the router, so DRT-1231 cannot stop it on one, and the retry loop
  was removed. The edit step takes 5 minutes; the router's first pass took 13 minutes for 940
  nets, against 65 for 270 nets with the old wires as ordinary nets.
- A trial that routed only the 269 nets on changed cells stood at 16 violations (M2 shorts and M3
  spacing against held wires) from its sixth iteration on. A new, resized or moved cell stands
  where the old wires were laid with no pins below them, and a held wire cannot move off a pin. The
  edit step therefore also routes again every net with an M2 or M3 shape within one M2 pitch of a
  changed cell: 671 more nets on the A0 database, 940 in all.
- The first full run of commit 3ccec6a routed those 940 nets to 4 violations in 60 minutes (2,823
  after the first pass, then 303, 120 and 9, then 8 for most of its 64 iterations and 4 at the end,
  all on M2 between ``net22987`` and ``_053508_``), and then crashed with a segmentation fault in
  ``dbITerm::setAccessPoint`` while writing its access points back. The routed database records the
  access points that its router chose and each cell's index into them (0 to 7); the 149 new cells
  have none. The same crash on the same mixed record is known from another flow, which clears the
  record first. The stage now clears it before each routing round, and the router computes pin
  access anew for every cell (2 minutes).
- Violations against held metal that the router cannot clear are met by rounds: the nets named by
  the violations left after a round (held or just routed) lose their wires and are routed from the
  start in the next, with their guides back and everything else held. The stage allows three
  rounds of 20, 40 and 64 iterations.
- The clean-clone run of commit 4527c39 went through its first round without the crash: 940 nets,
  2,823 violations after the first pass and 8 from the sixth iteration to the twentieth, in 48
  minutes on 8 threads. Those 8 named 4 nets (``_007003_``, ``_053508_``, ``net22987``,
  ``net27080``). The second round stopped at once with DRT-0218, a guide of ``_053508_`` not
  connected to the design: the guides set aside had been made again without their flags that mark
  a guide reaching a pin. The flags are now kept (commit fe49471), and a later round that leaves a
  net without wires is undone, its nets taking back their earlier wires, so that such a stop costs
  that round and not the stage. The router runs alone at this point of the flow and now has 14
  threads, a count pinned in the Makefile and in the stage's stamp.
- The clean-clone run of commit fe49471 repeated the first round's counts on 14 threads (2,823
  after the first pass, 8 at the end) in 30 minutes: 3 minutes of pin access, 11 for each of the
  first two passes, and 18 more iterations of under a minute each. Its second round stopped again
  with DRT-0218 on ``_053508_``, after warnings that pins of ``_113507_`` and ``_113508_`` lay
  outside that net's old guides, and was undone as intended. The stage ended in 34 minutes with
  940 nets routed and 8 violations, all on M2 in two places: end-of-line spacing between
  ``net22987`` and ``_053508_`` at (114.65, 22.04) um and between ``_007003_`` and ``net27080``
  at (116.30, 52.79) um. Its report (``eco_route.rpt``) reads 942 nets, since it counted the two
  held nets of the undone round; the count is mended in the next commit. A held net's old guides
  are thus no sure start for a new route; a round that keeps the named nets' wires and lets the
  router repair them in place is the next thing to try.

Sign-off of the ECO'd design
----------------------------

``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` then ran from the clean clone at commit fe49471, on
the finished database and GDS of that ECO route (finishing took about 2 minutes to the GDS). The
target ran for about 9,500 s. The figures below are from that run.

The sign-off command ended with **SIGNOFF FAIL**: 24 checks passed (lvs, gatesim, equiv, bench,
coverage, mutants, rtl, grid, power, ir, macros, clocks, sdc, constrained, exceptions, parasitics,
corners, placement, crossings, structure, design, size, lock, goals), frozen, rebuilt, antenna,
levels, faults and record printed N/A, and four failed:

- slack and electrical failed only because their rows in ``signoff/pending`` (the first pass's
  hold miss at FF and its slew violations) had nothing left under them: the command asks for such
  a row to be removed. No other item of either check failed in that run. The hold row and the slew
  row are removed.
- drc: corner-to-corner spacing, 59 markers of M2.S.6 and 127 of M3.S.6, see below.
- routing: 5 of 11 items passed. The machine that held the clone was replaced before the failing
  items were read from the run's log, and the log went with it. The router's own report of the ECO
  route had 8 end-of-line violations on M2 (see above), which these items are expected to name; the
  pending row covers the whole check until a rerun names them.

The record step wrote 16 figures to ``runs/signoff.csv`` in the clone; that file was lost with the
machine, so the committed ``runs/signoff.csv`` still holds the first pass's figures.

Beside the command:

- The own checks passed: the scan shift simulation (16 chains, 14,639 flops, 1,921 bits checked at
  ``scan_out``, 0 wrong), the four-state reset simulation on the final netlist (0 control outputs
  unknown in the 200 cycles after reset, so its pending row is removed), SLVT 2 of 91,698 cells,
  hold buffers 3.10% of cell area, the floorplan and utilization checks, and the drop at floorplan
  (1.48% VDD, 0.71% VSS).
- ``make reports STAGE=final`` (the flow's extraction) read setup WNS +7.02 ps at SS and hold
  +5.18 ps at FF in the functional mode, and +25.58 / +6.16 ps of hold in the shift mode.
- Sign-off's DRC failed on corner-to-corner spacing: 59 markers of M2.S.6 and 127 of M3.S.6 in
  the 180 windows that it drew of the die's 900 (the first pass, without an ECO route, had none).
  All 186 lie within 0.1 um of a wire of the 940 nets that the ECO routed, and the router
  reported none of them. Whether the router does not apply this rule between a new wire and held
  (special) metal, or the held copies differ from the wires they stand for, is not yet known. The
  next steps are to read a few markers in the layout, and a last round in which the nets near them
  are routed with their neighbours as ordinary nets.
