B0 ECO rounds
=============

B0 raises the hold uncertainty to 10 ps at both corners and tightens the data-net transition limit
to 120 ps (``eco/b0.sdc``). Its first run on the third pass (``runs/third_pass.rst``) met hold and
moved 0.10% of the cells, but missed setup by 32.4 ps at SS on 31 endpoints, left 40 pins over
120 ps (worst the output ``m_axi_wvalid``, 163.6 ps) and 194 ECO-route violations with 8 shorts.

Causes
------

- Setup: the stage repaired slew and hold and stopped. Its slew and hold buffers took setup from
  +5.1 ps to -9.4 ps on its own estimate, and sign-off read -32.4 ps on the routed result.
- Port slew: the driver of ``m_axi_wvalid`` stood 68 um from its pin, and the stage buffered an
  output only when its starting slew came within a tenth of the limit (design review finding T5).
- Routing: the held-wire ECO router (design review finding T6).

Changes to the stage
--------------------

- After the hold repair, setup is repaired to a 20 ps margin, first with Vt swaps and sizing only
  (``repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal``, SLVT allowed),
  then with buffering for what is left, and hold is repaired again with setup kept.
- Every output whose driver stands more than 20 um from its pin gets a BUFx4 at the pin. In A0,
  port buffers are now placed at their pins after global placement.
- The ECO route is the plain detailed route of ``runs/closure.rst``.

Trial of the edits on the third pass
------------------------------------

The edit step alone (``flow/eco.tcl`` with ``ECO_SDC=eco/b0.sdc``) ran on the third pass's finished
A0 database, with its extraction; the route was not run, since the A0 rebuild held the machine's
memory.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Trial
   * - setup WNS at SS after the edits, estimated (ps)
     - -9.39
     - +21.22
   * - hold WNS after the edits, estimated (ps)
     - +5.02
     - +5.02
   * - buffers at output pins
     - 3
     - 161 (A0 of the third pass still had its port buffers away from the pins)
   * - cells added, resized, moved
     - 1,878, 279, 90
     - 2,074, 285, 90
   * - nets routed again
     - 12,707
     - 4,217

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove
   [INFO RSZ-0094] Found 34 endpoints with setup violations.
          0* | ... |  -18.856 | ... |     34 | lookup_select\[20\]$_SDFF_PN0_/D
       final | ... |   21.217 | ... |      0 | lookup_select\[20\]$_SDFF_PN0_/D
   [INFO RSZ-0051] Resized 7 instances: 0 up, 0 up match, 0 down, 7 VT
   [INFO RSZ-0098] No setup violations found

Seven Vt swaps on the ``lookup_select`` paths cleared setup with the margin, and the second pass,
which may buffer, found nothing to do. The routed and signed-off figures of B0 on the rebuilt A0 are
not yet run: the B0 route, its own checks and its sign-off are open.

Rounds on the rebuilt A0
------------------------

The B0 stage ran on the finished A0 database of run ``closure`` (after its threshold-swap step),
in the same clone, with the stage's scripts of commit 0f87faa.

Round 1 and 2, the edits (``build/becrux_tme_b0/eco.rpt``, ``eco.log``). On the extraction of A0
under the B0 constraints, 2,104 pins were over 120 ps; A0's port buffers stand at their pins, so no
output needed a new buffer at its pin. The repairs:

.. code-block:: text

   [INFO RSZ-0034] Found 1343 slew violations.
   [INFO RSZ-0039] Resized 168 instances.
   [INFO RSZ-0038] Inserted 1826 buffers in 1267 nets.
   [INFO RSZ-0046] Found 164 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 168 hold buffers.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   buffers at output pins: 0 ()
   edits: 1994 cells added, 169 resized, 0 removed, 49 moved of 103133; 3831 nets routed again

After the edits the stage's estimate (both corners in one session) read setup +20.39 ps and hold
+5.01 ps, with 6 pins still over 120 ps (worst 127.1 ps at ``_086666_/Y``), on nets whose new wires
have no estimate in that session (see the threshold-swap step in ``runs/closure.rst``). The 49
moved cells are 0.05% of the standard cells, against the limit of 3%.

Round 3, the ECO route (``build/becrux_tme_b0/eco_route.log``), with the plain detailed route of
every net on 14 threads. A first start beside the A0 sign-off's record run was stopped after 24
minutes in iteration 0 to leave the memory to A0's sign-off. The second start, at 05:34, ran
without a DRT-1231 stop, and was itself stopped (SIGSTOP) from 05:44 to 06:06 and from 06:19 to
07:06 while A0's sign-off ran:

.. code-block:: text

   iteration 0: 19,557 violations (1 h 39 min of wall time, the pauses in it)
   iterations 1 to 6: 1,459, 1,004, 22, 2, 2, 0 (25.8, 15.9, 12.6, 1.1, 0.1 and 0.5 minutes)
   eco_route: 159.0 minutes, 0 violations, 0 nets left without wires
   (cpu time 12:22:38, peak 37.9 GB; about 77 minutes of running)

Round 4, threshold swaps on the routed B0 (``flow/eco_vt.tcl`` against 114 ps, 5% under the B0
limit; ``build/becrux_tme_b0/eco_vt.rpt``). Both corners are loaded in that session, whose setup
figure reads low (A0's finished database reads +5.40 ps there and +19.79 ps in a one-corner
report):

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate after the edits
     - Routed and extracted
     - After 25 swaps
   * - setup WNS (ps), TNS (ps)
     - +20.39, 0
     - -38.57, -301.55
     - -20.99, -160.83
   * - hold WNS (ps)
     - +5.01
     - +2.87
     - +2.87
   * - pins over 120 ps
     - 6
     - 22, worst 234.4 ps at ``_108241_/A2``
     - 7, worst 211.6 ps at ``_108241_/A2``

OpenSTA at SS alone, on the same database and extraction, reads the same setup slack (-20.99 ps, TNS
-147.56 ps). Three drivers were already SLVT and could go no faster (``wire35881``, ``wire35735``,
``wire35427``, all BUFx2 that the B0 round itself inserted). B0 therefore misses setup and slew
after its route, and it was not signed off.

Cause. The stage's estimate after the edits was 59 ps of setup and over 100 ps of slew better than
the routed result. The nets that differ most are new: the worst slews all lie on nets of buffers
that the round inserted (``wire35881``, ``place23133``, ``place23132``), and every setup path
that misses runs through them. The edit step reads the extraction for the nets it leaves, but a net
that its own repairs create gets no estimate (``[WARNING EST-0027] no estimated parasitics. Using
wire load models.``, and the kit has no wire load model), so it reads as a net without wire. A0's
round created 54 such nets and the last step mended the one that mattered; B0's created over 1,800,
a share of the die's nets large enough to move setup by tens of picoseconds (design review finding
T8).

The path that misses most shows it (one-corner report at SS on the routed B0):

.. code-block:: text

   Startpoint: csr.outside_any$_SDFF_PP0_   Endpoint: spill.g_live[8].bits[61]$_DFF_P_
   A0, B0 constraints:     arrival 1463.3 ps, slack +75.7 ps
   B0 routed:              arrival 1569.8 ps, slack -21.0 ps, through four buffers of the round,
                           wire36325, wire36279, wire34922, wire34921, all BUFx2
                           (wire34922/Y: 16.1 fF, 106.4 ps slew, 57.2 ps)

The round sized its new buffers on nets that it read as having no wire, so it chose the smallest
buffer, and the routed wire then made each of them slow.

Fix: set the estimate source to placement before the extraction is read
(``estimate_parasitics -placement`` ahead of ``read_spef`` in ``flow/eco.tcl``), so that the resizer
estimates every net it creates or changes from its placement with the fitted layer RC, and every
other net keeps its extraction. Trial of the edit step with it, on the same A0 database: the
warning EST-0027 is gone, the summary of the extracted database before the edits is unchanged (setup
+5.40 ps, hold +0.59 ps), and the edits are of the same size (2,000 cells added, 169 resized, 50
moved; 1,324 slew violations found, 1,833 buffers, 167 hold buffers, 2 Vt swaps for setup), but the
new buffers on that path are BUFx6f and BUFx12 (``wire36327``, ``wire36283``, ``wire34922``,
``wire34921``), and the stage's estimate of the path is +30.6 ps (arrival 1508.5 ps) where the
present step left it at -21.0 ps once routed. The trial has not been routed in the flow's record.
The same script serves A0, so the change means a new A0 ECO and a new A0 sign-off as well; it is not
made in the flow while A0's sign-off stands on the present one.

Routed trial of the fix
-----------------------

The fix was then tried through the whole B0 stage, in a clone of commit c32525c with only
``flow/eco.tcl`` changed as above, on the same finished A0 of run ``closure``: edit, ECO route,
threshold swaps and finishing. The figures below were read from the trial's logs and reports when
it ended; its build folder was lost when the machine was replaced before they were committed, so
they cannot be read again, and no sign-off check ran on it (a run of the slack and electrical checks
was started and did not end).

.. list-table::
   :header-rows: 1

   * - Figure
     - Present step (above)
     - Trial with the fix
   * - cells added, resized, moved
     - 1,994, 169, 49
     - 2,000, 169, 50
   * - nets routed again
     - 3,831
     - 3,840
   * - ECO route
     - 0 violations; about 77 minutes of running
     - 0 violations; 78.1 minutes on 14 threads, alone; 19,403 and 1,343 violations after
       iterations 0 and 1, then 41, 1, 1 and 0 in the last four; no DRT-1231 stop
   * - threshold swaps after the route
     - 25
     - 17
   * - setup WNS after the swaps (ps), both corners loaded
     - -20.99
     - +21.51
   * - hold WNS after the swaps (ps), both corners loaded
     - +2.87
     - +4.12
   * - pins over 120 ps after the swaps
     - 7, worst 211.6 ps
     - 0 (none over the step's 114 ps target)

With the estimate for new nets, the routed B0 meets setup and the 120 ps limit on the flow's own
extraction, where the present step missed both. The fix is therefore made in the flow (commit
24ffe18). Since ``flow/eco.tcl`` also serves A0, A0's ECO, its sign-off and B0 are rebuilt from
the sources by ``make signoff`` of that commit (run ``release_build``, ``runs/release_build.rst``).

Rounds on the A0 of run shift_hold
----------------------------------

The B0 stage of the current flow (commit a8d911b, with the shift-mode hold step) ran on the
finished A0 of run ``shift_hold`` (``runs/shift_hold.rst``) in the same clone and build folder: the
edit step under ``make build/becrux_tme_b0/eco_edit.odb`` (commit 0b47b77), then ``make b0`` of
commit d4795a2 (01:58 to 02:56 on 2026-12-24), whose stages found the edit step current by content
and ran the route, the threshold swaps and the finishing. Each round is a stage with its own
database (``eco_edit.odb``, ``eco.odb``, ``eco_vt.odb``, ``final.odb`` in ``build/becrux_tme_b0``)
and report (``eco_shift.rpt``, ``eco.rpt``, ``eco_route.rpt``, ``eco_vt.rpt``). Slack is the
stage's own figure in ps, with SS and FF loaded in one session and B0's 10 ps of hold uncertainty
(the shift-mode step times FF alone); cells are counted against the
103,134 cells of the database (fillers and taps among them) as the stage prints them, and against
the 91,695 standard cells by the own check.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS
     - TNS
     - Hold WNS
     - Pins over 120 ps
     - Cells added, resized, moved, removed
   * - start: A0's database on its extraction, B0 constraints
     - +29.16
     - 0
     - +0.58 (shift mode, ``spill.g_live[0].bits[28]`` SI)
     - 2,097 (A0's limit is 160 ps)
     - 
   * - 1, shift-mode hold (``flow/eco_shift.tcl``)
     - 
     - 
     - +3.32 in shift mode after one round (158 endpoints under the 5 ps margin before; 119
       scan-in pins buffered; 36 memory write-data pins and 4 D pins left to the functional
       repair)
     - 
     - 119 hold buffers (counted in the next row)
   * - 2, slew, hold and setup repair (``flow/eco.tcl``), estimate with the new nets
     - +23.91
     - 0
     - +5.01
     - 0 on the estimate
     - 1,975, 168, 50, 0 (0.05% moved); 3,800 nets to route
   * - 3, ECO route, then extraction
     - +10.87
     - 0
     - +4.62
     - 14, worst 139.7 ps (``place21948/A``)
     - 59.9 minutes on 14 threads, 0 violations, no DRT-1231 stop, no net freed
   * - 4, threshold swaps (``flow/eco_vt.tcl``), 114 ps target
     - +10.87
     - 0
     - +4.62
     - 0 (2 over the 114 ps target)
     - 25 swaps in three rounds (resized in place)

Every round converged in one pass; none was stopped. The setup slack lost in the route (+23.91 to
+10.87 ps) is the difference between the estimate of the new wires and their routed extraction.

On the finished B0 the sign-off command (``make signoff-b0`` of commit 299d2a1) read setup +11.98 ps
at SS, hold +4.64 ps at FF in both modes, no pin over 120 ps (worst 114.7 ps) and 0 of 6 frozen
items changed, and passed; the own check counts 54 moved and 0 removed of 91,695 standard cells
(0.06%, limit 3%), and 1,975 added and 192 resized (``runs/shift_hold.rst``).
