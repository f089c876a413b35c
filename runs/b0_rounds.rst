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
