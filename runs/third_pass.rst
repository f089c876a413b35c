Third pass: rebuild of commit 5a51abc, and the ECO route's corner-spacing violations
====================================================================================

The machine that held the second pass's build was replaced, so ``make final`` of commit 5a51abc
ran from an empty build folder. The flow is that of commit fe49471 (run ``second_pass``) with one
change: the detailed route runs on 14 threads instead of 8, since the router runs alone at that
stage. A clean clone ran ``.ci/run`` beside the first 18 minutes of the build
(``runs/ci_clean.rst``). Times are the stages' file dates.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis to stitching
     - 15:20 to 15:35
     - as in ``second_pass``
   * - clock tree
     - 15:41
     -
   * - global route
     - 15:45
     - overflow 0 on every layer, 1,079,793 um of wire, 92,650 nets
   * - detailed route
     - 17:45
     - 0 violations after 1 hour 57 minutes on 14 threads (17 hours 42 minutes of CPU), peak 37.5 GB
   * - ECO edits
     - 17:49
     - 143 buffers on 104 nets with slew violations, 6 cells resized, 2 hold buffers
   * - ECO route
     - 18:06
     - 940 nets in a first round of 20 iterations, 8 violations; the second round, for the 4 nets
       that those name, left them without wires and was undone, as in ``second_pass``
   * - finishing and GDS
     - 18:08
     -

``make reports STAGE=final`` (the flow's extraction) read the same figures as ``second_pass``:
setup WNS +7.02 ps at SS with TNS 0 and hold +5.18 ps at FF in the functional mode, and +25.58 ps
(SS) and +6.16 ps (FF) of hold in the shift mode. ``make picture`` drew ``doc/layout_final.png``
from this run's finished database.

Routing check
-------------

``signoff run signoff/becrux_tme.toml --only routing`` on the finished database (1,416 s) names the
items that ``second_pass`` could not read: 5 of 11 pass (inside, opens, shorts, top_layer,
top_supply_layer) and 6 fail, with 298 violations of the router's own check:

.. code-block:: text

   OPEN  routing      5 of 11 items passed, 1416 s
           fail rules/Corner_Spacing/M2: 90
           fail rules/Corner_Spacing/M3: 200
           fail rules/Corner_Spacing/M4: 3
           fail rules/Corner_Spacing/M5: 1
           fail rules/Lef58EolKeepOut/M2: 3   (_007003_ and net27080 at 116.316 52.794 um)
           fail rules/Lef58SpacingEndOfLine/M2: 1   (same place)

The end-of-line items lie at one of the two places where the ECO router itself reported violations.
The corner-spacing items are new to the check's figures: the ECO router did not report them.

Corner spacing after the ECO route
----------------------------------

To place the markers of the kit deck's corner-to-corner rules M2.S.6 and M3.S.6 on the whole die
(the sign-off DRC draws 180 windows of 900), the deck's four lines for those two rules were run alone
with KLayout as a probe, outside the project, on two GDS files:

- a GDS streamed the flow's way from the detailed-routed database, before the ECO: 0 markers;
- the final GDS: 290 markers, 90 of M2.S.6 and 200 of M3.S.6 (8.5 minutes on 8 threads).

Each of the 290 lies within 10 nm of one of the routing check's 290 corner-spacing items on M2 and
M3, so the deck and the router's own check see the same corners. A second probe read the shapes of
``final.odb`` at each marker, patches included, and the nets that the ECO routed (those without
wires in ``eco_edit.odb``):

.. list-table::
   :header-rows: 1

   * - Shapes at the marker's corners
     - Markers
   * - a patch of a net that the ECO routed, against a held wire or via
     - 239
   * - a wire or via of a net that the ECO routed, against a held wire or via
     - 46
   * - a wire, via or patch of a net that the ECO routed, against a held net's patch
     - 5

Every marker has a net of the ECO route on one side and a held net on the other. For example, the
router gave net ``_011451_`` a patch ``RECT ( 14 -9 19 9 )`` on M2 beside its M2-M3 via at
(220.689, 97.857) um, so its pad ends at x 220.708; the held net ``_014775_`` has a via pad that
starts at x 220.711 one track above, 18 nm away: 3 nm by 18 nm, under the 20 nm of both rules.

The ECO stage gives the router every unchanged net as a special net with fixed shapes. The router's
own check, which the sign-off check runs on the finished database with every net ordinary, finds all
of these corners; the ECO router, with the same neighbours held as special nets, reported none. Why
the router's corner-spacing check and its patches pass them while the neighbours are special nets is
not established: the router's source was read only in part. The repair that follows from the figures
is in the stage itself: after the held nets get their wires back, run the router's own check on the
whole database, as the sign-off check does, and route the nets of the ECO that it names again
against their neighbours. It has not been written.

Hand-off views
--------------

``make views`` ran on this run's finished database and wrote ``build/views/``: the GDS, the SPEF,
the netlist without fillers and taps, the two modes' SDC, an abstract LEF, and a Liberty timing
model at SS and at FF, each corner in an OpenROAD session of its own.

- The abstract writer covered each of 20 occupied layers with the whole 291.06 um bounding box,
  which would close the notch of the L to the integrator. ``flow/views.tcl`` now writes each such
  obstruction as the rectangles of the die, read from its outline: (0, 0, 291.06, 145.53) and
  (0, 145.53, 145.53, 291.06). The first run wrote the bounding box; the second wrote the two
  rectangles, and its lines other than rectangles are equal to the first run's.
- The Liberty models give the forwarded clock output ``s_axil_aclk`` an arc from itself
  (``falling_edge``) whose rise delays are negative at SS (-586 to -423 ps) and, at FF, -587 to
  -508 ps in one run and 1.3e31 in another run of the same script on the same database; every
  other table of the two FF runs is equal. The SS model was the same in both of its runs. That arc
  is not usable as written, and it is listed as open.

B0 stepping, first run
----------------------

``make b0`` ran the ECO stage on this run's finished A0 database against the B0 constraints (hold
uncertainty 10 ps, data-net transition limit 120 ps), from 19:12 to 20:14:

- ECO edits: 1,333 slew violations at the new limit, repaired with 1,695 buffers on 1,214 nets and
  279 cells resized; 205 endpoints with hold violations, repaired with 180 hold buffers. With the
  new wires estimated, setup WNS fell to -9.39 ps (TNS -134.29 ps) at SS, hold +5.02 ps
  (``eco.rpt``): the stage repairs slew and hold and does not repair setup after them.
- ECO route: 12,723 nets to route with 82,197 held, 194 violations after the first round of 20
  iterations (148 end-of-line keep-out, 36 metal spacing, 8 shorts, 2 end-of-line spacing). The
  second round, for the 104 nets that they name, left all 104 without wires and was undone.
- Finishing and GDS.

``make checks-b0`` first reported 16.87% of cells moved or removed, with 15,384 removed and 17,262
added. A listing of both databases showed no cell removed and 1,878 added: the 15,384 are exactly
the cells whose names hold backslashes (as in ``g_live\[12\]``), which the check wrote plainly in
one session and read back with ``lindex`` in the other, losing the backslashes. The check now writes
its listing as a Tcl list; it still fails on its bad input (5.00%, 1 moved of 20), whose names have
no backslashes, which is why that case did not show the fault. A case with such names has not been
added to its tests.

With the corrected check, ``make checks-b0`` passes all its checks: 1,878 cells added, 279
resized, 0 removed and 95 moved of 91,698 standard cells, 0.10% moved or removed against the 3%
limit; hold buffers 3.19% of cell area; SLVT 2 of 93,576 cells; the scan shift simulation (16
chains, 0 wrong bits) and the four-state reset simulation pass on the B0 netlist; the floorplan
checks pass 9 of 9.

``signoff run signoff/becrux_tme_b0.toml --only slack,electrical`` (1,089 s) ended with SIGNOFF FAIL
on both checks; the rest of the B0 sign-off has not run:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 1088 s
           fail slew/func/SS: 40 pins over; worst m_axi_wvalid 0.1636 ns (at most 0.12), place28350/A 0.1584 ns
           fail slew/func/TT: 2 pins over; fail slew/func/FF: 1 pins over (m_axi_wvalid 0.1306 ns)
           (the shift mode the same)
   FAIL  slack        41 of 42 items passed, 1089 s
           fail setup/func/SS: -0.032418 ns, lookup_select[18]$_SDFF_PN0_/QN to lookup_select[20]$_SDFF_PN0_/D;
                31 of 31450 endpoints miss, by 0.4863 ns in all
   figures: period_ns=1.176 setup_slack_ns=-0.032418 hold_slack_ns=0.00279

Hold meets the B0 uncertainty (+2.79 ps). Setup misses by 32.4 ps at SS: the stage's slew and hold
buffers cost setup and the stage has no setup repair after them. Slew misses on 40 pins at SS, the
worst the output port ``m_axi_wvalid``, which the ECO's repair (with the ports' loads of the
constraints) did not reach to the sign-off's figure. These and the ECO route's 194 violations are
B0's open items.
