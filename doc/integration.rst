Becrux-TME integration notes
============================

Becrux-TME is delivered as one hard block, ``becrux_tme``, placed once for each
400G port of the NIC. It is L-shaped, a 291.06 um square whose northeast
quarter is left to the command processor, with 63,537 um2 of die. It takes
one core clock, forwards the AXI4-Lite clock to its master, draws one supply
pair from the chip's bump array on M9, and routes its signals on M2 to M7. Two
revisions are delivered, A0 and B0, with the same outline, pins and abstract.
The behaviour at the ports and registers is given in the interface document,
and the derivation of the floorplan, clocks and budgets in the specification.

The figures of these notes come from run ``rtl_repairs``, which builds both
revisions again from the RTL with the repairs of design review findings T9 to
T13 (the AXI4-Lite reset among them, see Resets). Both revisions are signed
off: the sign-off command passed A0 in ``make signoff`` started at commit
cb4cdc2 and B0 in ``make signoff-b0`` of commit 3e5d506. There is no release
1.0 yet. The open items that concern the chip are listed under
Known limits.

Outline and notch
-----------------

Coordinates are in um from the southwest corner of the bounding square, as
derived in the specification (Outline).

.. list-table::
   :header-rows: 1

   * - Part
     - x
     - y
     - Owner
   * - West arm
     - 0 to 145.53
     - 0 to 291.06
     - block
   * - South arm
     - 145.53 to 291.06
     - 0 to 145.53
     - block
   * - Notch
     - 145.53 to 291.06
     - 145.53 to 291.06
     - command processor

The block abuts the command processor along both inner edges of the notch.
Its rows and supply straps stop 0.54 um inside the outline, and only the pins,
0.2 um long, reach it. The notch holds no cell, wire or strap of the block. The
abstract LEF obstructs every layer that the block uses with the two rectangles
of the L, (0, 0, 291.06, 145.53) and (0, 145.53, 145.53, 291.06), so the notch
is free for the command processor's cells and wires. The post pins on the
notch's vertical edge face the command processor.

Ports
-----

Pins alternate between the two layers of their edge, bus bits in order, and
are spread evenly over their span (specification, Pins). The abstract LEF
gives each position.

.. list-table::
   :header-rows: 1

   * - Edge and span
     - Interface
     - Ports
     - Pins
     - Layers
   * - West, y 104.52 to 154.71
     - Result
     - ``result_valid``, ``result_ready``, ``result_data[95:0]``
     - 98
     - M4, M6
   * - West, y 154.71 to 204.90
     - Probe
     - ``probe_valid``, ``probe_ready``, ``probe_header[95:0]``
     - 98
     - M4, M6
   * - Notch vertical edge (x = 145.53), y 145.53 to 204.90
     - Post
     - ``post_valid``, ``post_ready``, ``post_data[191:0]``
     - 194
     - M4, M6
   * - South, x 0 to 24
     - Clock, resets, scan inputs
     - ``clk``, ``rst_n``, ``s_axil_aclk`` (output), ``s_axil_aresetn``,
       ``scan_en``, ``scan_in[15:0]``
     - 21
     - M5, M7
   * - South, x 24 to 129.53
     - AXI4-Lite slave
     - ``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``,
       ``s_axil_r*``
     - 106
     - M5, M7
   * - South, x 129.53 to 145.53
     - Scan outputs
     - ``scan_out[15:0]``
     - 16
     - M5, M7
   * - South, x 145.53 to 214.97
     - AXI4 master, read
     - ``m_axi_ar*``, ``m_axi_r*``
     - 355
     - M5, M7
   * - South, x 214.97 to 291.06
     - AXI4 master, write
     - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
     - 389
     - M5, M7

The north edge of the west arm, the east edge of the south arm and the notch's
horizontal edge carry no pins.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Description
   * - ``clk``
     - input
     - 850 MHz (1,176 ps)
     - Core clock. Its tree is inside the block.
   * - ``s_axil_aclk``
     - output
     - 425 MHz (2,352 ps)
     - ``clk`` divided by two inside the block, for the AXI4-Lite master.

``s_axil_aclk`` is the output of a clock gate on ``clk`` that passes every
second pulse. It rises with a rising edge of ``clk``, falls with the next
falling edge and stays low for the following ``clk`` period, so it is high for
588 ps. In SDC terms it is generated from ``clk`` with edges 1, 2 and 5. The
two clocks are synchronous, and the block has no asynchronous clock.

Which of two rising edges of ``clk`` starts a cycle of ``s_axil_aclk`` is set
when the resets are released. The divider stops only while both resets are
asserted, and after that its first rise comes at the sixth ``clk`` edge after
the first of the two reset inputs rises (interface document, Clocks and
resets). Either reset alone leaves it running in its phase. The AXI4-Lite
master and its interconnect must therefore run on ``s_axil_aclk`` as received
from the block. A second divider of ``clk`` elsewhere on the chip has no fixed
phase relation to it.

The forwarded clock leaves the pin after the latencies below, counted from the
``clk`` pin, without derates and with no load beyond the block's own wire. The
Liberty models carry them as a positive-unate arc from ``clk`` to
``s_axil_aclk``, with tables against load (run ``rtl_repairs``).

.. list-table:: Latency of s_axil_aclk after clk (ps)
   :header-rows: 1

   * - Revision
     - Corner
     - Rise
     - Fall
   * - A0
     - SS
     - 418.9
     - 446.1
   * - A0
     - FF
     - 250.7
     - 261.2
   * - B0
     - SS
     - 418.2
     - 445.6
   * - B0
     - FF
     - 250.4
     - 261.0

At chip level the clock is generated on the block's pin from the ``clk`` pin,
and with propagated clocks the arc supplies its latency, as in this example
for an instance ``tme0``:

.. code-block:: tcl

   create_generated_clock -name tme0_s_axil_aclk -source [get_pins tme0/clk] \
     -edges {1 2 5} [get_pins tme0/s_axil_aclk]

In scan shift mode (``scan_en`` high) ``clk`` runs at 100 MHz, the divider's
clock gate is open, and ``s_axil_aclk`` follows ``clk``. The 16 scan chains
are stitched inside the block. Chain 15 holds the flops of the AXI4-Lite
domain.

Resets
------

Both resets are active low, asserted asynchronously and released on the
block's own clock edges. ``rst_n`` must be held low for at least four
``clk`` cycles and ``s_axil_aresetn`` for at least eight, which can be counted
in either power-on order because ``clk`` runs while ``s_axil_aclk`` stands. Every AXI4-Lite
output goes low as soon as ``s_axil_aresetn`` falls, without a clock edge,
also while ``s_axil_aclk`` stands. The edges at which each domain enters and
leaves reset are given in the interface document (Clocks and resets). In
every cycle in which a domain is in reset its valid and ready outputs are
low, so no port accepts a transfer. Each reset is timed only by a bound of
1,176 ps on every path from its port, with no hold check, so the chip may
drive it from any clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Core domain
     - AXI4-Lite domain
     - ``s_axil_aclk``
   * - ``rst_n`` alone
     - Window, staging, descriptors, registers, counters and error status
       return to their reset values. Outstanding AXI4 transfers are
       abandoned.
     - New accesses are refused, and accesses already accepted complete with
       SLVERR.
     - runs
   * - ``s_axil_aresetn`` alone
     - Runs on. A register access in progress is abandoned, and register
       values are kept.
     - Every output other than ``s_axil_aclk`` is low, and pending responses
       are dropped.
     - runs
   * - both
     - in reset
     - in reset
     - stops, and restarts at the sixth ``clk`` edge after the first input
       rises

The host AXI4 interconnect must be reset by the same ``rst_n``, because the
block abandons its outstanding transfers without waiting for their responses.
At power-on both resets are held low with ``clk`` running and may be released
in either order. The interface document (Clocks and resets, Where requests
meet) gives the first cycles after each reset.

Port budgets
------------

The outside delay is the chip's share of each path, in both directions. The
block keeps the rest of the period less the 35 ps setup uncertainty, and holds
every port against a minimum outside delay of 0. The values are those of the
committed constraints of each mode.

.. list-table::
   :header-rows: 1

   * - Interface
     - Counted from
     - Outside, max (ps)
     - Outside, min (ps)
     - Inside (ps)
   * - Probe, in and out
     - ``clk`` at the block's registers
     - 420
     - 0
     - 721
   * - Result, in and out
     - ``clk`` at the block's registers
     - 530
     - 0
     - 611
   * - Post, in and out
     - ``clk`` at the block's registers
     - 470
     - 0
     - 671
   * - Host AXI4, in and out
     - ``clk`` at the block's registers
     - 590
     - 0
     - 551
   * - AXI4-Lite, in and out
     - the ``s_axil_aclk`` pin
     - 1,060
     - 0
     - 1,257
   * - Every data port in scan shift
     - ``clk`` at the block's registers, at 100 MHz
     - 4,000
     - 0
     - 5,965

The budgets of the ``clk`` ports count from the mean arrival of ``clk`` at the
block's registers, not from the ``clk`` pin. In A0 that mean lies 473.3 ps
after the pin at SS and 281.0 ps at FF, and the port registers lie from
50.4 ps before it to 21.1 ps after it at SS (run ``rtl_repairs``, clock
reports). The chip's clock tree must
therefore reach the block's ``clk`` pin about one insertion delay before the
registers that talk to the block. The Liberty arcs count from the ``clk`` pin
and so include that delay. Their setup values run from -427.6 to 353.7 ps and
their hold values from 177.4 to 358.2 ps at SS in A0 (run ``rtl_repairs``).
The AXI4-Lite registers lie 10.9 to 17.7 ps after the ``s_axil_aclk`` pin at
SS (run ``rtl_repairs``).

The block was timed with a ``BUFx4_ASAP7_75t_R`` driving every input and a
load of 10 fF on every output. The chip must drive and load the ports no
worse, or time the block again with its netlist, SPEF and SDC and the real
figures.

The Liberty models have no arcs on the AXI4-Lite data ports (see Hand-off
views). The chip closes those ports against the budget above, with the inputs
valid from 0 to 1,060 ps after a rising edge of ``s_axil_aclk`` at the block's
pin and the outputs taken by the master no later than 1,060 ps before the next
one, or times them with the block's netlist, SPEF and SDC.

Power
-----

The block has one supply pair, VDD and VSS, at 0.63 V at the slow corner, with
no power gating and no level shifters. Its supply pins are its M9 straps, 2 um
wide and inside the L only: 28 VDD straps centred at x = 14.54 + 10k um and 29
VSS straps at x = 9.54 + 10k um. They run from y 0.53 to 290.53 in the west
arm and stop at y 144.53 in the south arm.

The grid was sized for bumps at a 50 um pitch on each rail, the rails staggered
by half a pitch: VSS pads at (14.54 + 50i, 14.54 + 50j) um and VDD pads at
(39.54 + 50i, 39.54 + 50j) um, each a 16 um square on M9. A pad belongs to the
block when its centre lies over the L, which gives 27 VDD pads and 27 VSS pads,
each feeding every strap of its net under it at points 2 um apart
(specification, Bumps and feed points). The chip must place the block so that
its bump grid falls on these positions, or the drop must be analysed again.

The limit of the static drop is 2% of 0.63 V on each rail, 12.6 mV, from the
supply to the cells, and the drops of the chip and the block add. The block's
share is its measured drop from the bump feed points down, and the rest is left
to the chip above them (bumps, package and board).

.. list-table:: Static drop at SS
   :header-rows: 1

   * - Rail
     - Limit
     - Block, measured
     - Left to the chip
   * - VDD
     - 2% (12.6 mV)
     - 0.79% (5.0 mV)
     - 1.21% (7.6 mV)
   * - VSS
     - 2% (12.6 mV)
     - 0.45% (2.8 mV)
     - 1.55% (9.8 mV)

The block's figures come from the sign-off drop analysis of the signed-off A0
of run ``rtl_repairs`` (runs ``shift_hold``, ``release_build`` and
``closure`` read the same), at 92.3 mW with the workload's power and the
stated memory powers (3 mW for each key bank, 5 mW for each payload memory, 2
mW for each staging memory): worst 4.97 mV on VDD and 2.83 mV on VSS. That is
about 147 mA on each rail, 5.4 mA for each VDD pad. B0 has the same grid; its
sign-off read 92.48 mW, 0.79% on VDD and 0.45% on VSS. The memory powers are not
characterized, so the figures are estimates.

Hand-off views
--------------

``make views`` writes the views of A0 into ``build/views/becrux_tme`` and those
of B0 into ``build/views/becrux_tme_b0``, each from the finished database of
its revision. The views of both come from the signed-off databases of run
``rtl_repairs``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``becrux_tme.gds``
     - Layout with the kit's cells. The memories are empty cells of their LEF's
       name and footprint.
   * - LEF
     - ``becrux_tme.lef``
     - Abstract: the 291.06 um bounding box, the signal pins, the two
       rectangles of the L as obstructions on every layer that the block uses,
       and the M9 straps as supply pins. It is the same for A0 and B0.
   * - Netlist
     - ``becrux_tme.v``
     - Finished gate-level netlist with scan, without fillers, tap cells and
       supply pins
   * - Liberty
     - ``becrux_tme_SS.lib``, ``becrux_tme_FF.lib``
     - Timing model at each corner
   * - SPEF
     - ``becrux_tme_SS.spef``, ``becrux_tme_FF.spef``
     - Parasitics of the finished database
   * - SDC
     - ``becrux_tme_func_SS.sdc``, ``becrux_tme_func_FF.sdc``,
       ``becrux_tme_shift_SS.sdc``, ``becrux_tme_shift_FF.sdc``
     - Constraints of each mode at each corner

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Standard cells
     - Memories
   * - SS
     - kit SS Liberty, 0.63 V, 100 C
     - typical view (0.7 V, 25 C), derated by 10%
   * - FF
     - kit FF Liberty, 0.77 V, 0 C
     - typical view (0.7 V, 25 C), derated by 10%

The memories have only a typical timing view. They are timed at both corners
from the same tables with a 10% derate, and their 50 ps setup and hold are
used at every corner. Every timing figure of these notes and every arc of the
models that passes through a memory is therefore an estimate.

Each Liberty model is written by OpenSTA's timing model writer, one corner to
a run, from the functional constraints without the port drivers. Its arcs
count from the ``clk`` pin and carry no derate or uncertainty. The written
model related ``s_axil_aclk`` to itself with unusable tables, and the view
script replaces that arc with the one from ``clk`` given under Clocks. No delay
or transition in the four models is negative or over 1e6.

These ports have no arc in the models:

.. list-table::
   :header-rows: 1

   * - Ports
     - Reason
   * - The 106 AXI4-Lite data ports
     - Their registers run on a clock generated inside the block, and the model
       writer relates arcs only to clocks defined on ports. This is a miss of
       the models. The ports are closed as given under Port budgets.
   * - ``scan_in[15]``, ``scan_out[15]``
     - The chain of the AXI4-Lite flops, for the same reason.
   * - ``m_axi_araddr[4:0]``, ``m_axi_awaddr[10:0]``, ``m_axi_arburst``,
       ``m_axi_awburst``, ``m_axi_arsize``, ``m_axi_awsize``, ``m_axi_awlen``,
       ``m_axi_arid[3:1]``, ``m_axi_awid[3:1]``, ``m_axi_wstrb``
     - Constant outputs.
   * - ``m_axi_rdata[255:224]``, ``m_axi_rid``, ``m_axi_bid[3:1]``,
       ``probe_header[95:94]``
     - Inputs that the block does not read.
   * - ``scan_en``
     - Held low in the functional mode.

The kit has one set of extraction rules, so both SPEF files hold the same
extraction. The corner differs only in the Liberty.

Each SDC is the committed constraint file of its mode, with ``eco/b0.sdc``
after it for B0. The committed files take the reference of their port delays
from a procedure of the installed sign-off tool, which picks the register
nearest the mean arrival of ``clk`` at each corner. The hand-off files name
that register instead and propagate every clock, so they read on their own,
and each corner has its file because the register differs. Read the file of
the corner that is timed. Each file was read back in a fresh OpenSTA on the
written netlist and SPEF without a warning, and gave the worst slacks of the
committed constraints.

.. list-table:: Worst slack of the delivered databases, flow's extraction (ps)
   :header-rows: 1

   * - Revision
     - Mode
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - A0
     - func
     - 6.281
     - 9.790
     - 268.810
     - 5.238
   * - A0
     - shift
     - 1,146.387
     - 15.671
     - 1,158.949
     - 1.004
   * - B0
     - func
     - 19.877
     - 7.903
     - 270.848
     - 0.869
   * - B0
     - shift
     - 1,146.387
     - 11.522
     - 1,158.949
     - 1.369

A0 holds with 5 ps of hold uncertainty and B0 with 10 ps. The A0 rows are of
the views of run ``rtl_repairs``. The sign-off command, which also times TT and
adds its own port drivers, read A0 at +6.68 ps of setup and +5.24 ps of hold
in both modes, and B0 at +21.07 ps and +0.92 ps; in A0's shift mode the
flow's timing above reads +1.004 ps on an input path (``m_axi_rdata`` to
``axi_master.rdata_q``), which the command reads higher.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Item
     - A0
     - B0
   * - Database
     - built from the RTL by the flow
     - a timing ECO on the finished A0 database
   * - Hold uncertainty
     - 5 ps
     - 10 ps at both corners
   * - Maximum transition on data nets
     - 160 ps
     - 120 ps
   * - RTL, clock tree cells, macros, pins
     - as built
     - as A0
   * - Standard cells
     - as built
     - cells added and resized, at most 3% of standard cells moved
   * - Function
     - the RTL
     - proved equivalent to the frozen RTL

B0 has the outline, pins and abstract of A0, and its logic is unchanged, so
both revisions read the same ``ID`` value (0x544D4501). Its netlist, GDS, SPEF,
Liberty and SDC are its own. Its timing differs from A0's, the forwarded clock
among it: in run ``rtl_repairs`` the B0 ECO route left ``s_axil_aclk`` 0.7 ps
earlier at SS than in A0.

B0 is rebuilt from the finished A0 database by make:

.. list-table::
   :header-rows: 1

   * - Target
     - What it does
   * - ``make b0``
     - Extracts the parasitics of ``build/becrux_tme/final.odb`` in a run of
       its own, times that database in the shift mode with ``eco/b0.sdc``
       and lists a hold buffer for each scan-in pin under a 5 ps margin
       (``flow/eco_shift.tcl``), runs ``flow/eco.tcl`` on it with
       ``ECO_SDC=eco/b0.sdc`` (those hold buffers, then slew and hold repair
       at 120 ps and 10 ps, then setup repair, with every other cell held),
       routes the edited database
       again, swaps drivers to faster threshold flavours where a slew is left
       near the limit (``flow/eco_vt.tcl``), times hold at FF in each mode
       on its own and gives every endpoint that misses a hold buffer, routed
       again (``flow/eco_hold.tcl``), and finishes it with
       ``flow/finish.tcl`` into ``build/becrux_tme_b0``.
   * - ``make checks-b0``
     - The project's checks on B0, among them the share of standard cells that
       the ECO moved or removed against the 3% limit.
   * - ``make signoff-b0``
     - The sign-off command on B0's configuration, with the B0 limits and the
       A0 database as its frozen reference, beside ``make checks-b0``.
   * - ``make views``
     - The views of both revisions.

The ECO scripts named here are those of the current flow, with a step that
swaps the threshold flavour of drivers in place where the route left a slew
near the limit, and from commit 4e11b53 a last hold round, timed as sign-off
times it, for the shift-mode hold misses at pins other than scan-in pins,
which the edit step leaves to its functional repair (the B0 of run
``rtl_repairs`` had 78). From commit 24ffe18 the edit step estimates the nets
that its repairs create from their placement; the B0 of run ``closure``,
made without that estimate, missed its targets. From
commit bf1ab97 it also repairs hold in the shift mode, which the functional
constraints leave untimed on the scan-in paths; the B0 of run
``release_build``, made without it, missed hold in that mode by 0.44 ps; the
B0 of run ``shift_hold``, made with it, passes.

Known limits
------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Consequence
   * - There is no release 1.0 yet.
     - The views and figures are of the signed-off databases of run
       ``rtl_repairs``, not of a tagged release.
   * - The DRC deck runs on 180 of the die's 900 windows, as the sign-off
       command draws them.
     - The A0 GDS passed DRC in those windows; the rest of the die was
       checked by the router's own rules and the routing check.
   * - The Liberty models have no arcs on the AXI4-Lite data ports.
     - Those ports are closed against their budget or with the netlist, SPEF
       and SDC.
   * - The memories have only a typical timing view (0.7 V, 25 C).
     - Every timing figure that rests on them is an estimate.
   * - The memory power is the stated full-load value.
     - The drop and current figures are estimates.
   * - The kit has no layout for the memories.
     - The GDS holds the 12 memories as empty cells. The chip must supply
       real memories of the same LEF.
   * - The kit ships only a stub for ``fakeram7_64x256``.
     - The block's simulations use the project's own model of it.
   * - The drop analysis assumes the bump positions above.
     - Other positions need the analysis to be run again.
