Hand-off views of A0 and B0
===========================

Views of the A0 of run shift_hold
---------------------------------

``make views-a0`` (commit d4795a2) wrote A0's views into ``build/views/becrux_tme`` from the
finished A0 of run ``shift_hold`` (the current flow, with the ECO's shift-mode hold step;
``runs/shift_hold.rst``), in 9 minutes beside B0's ECO route. Every check passed:

.. code-block:: text

   forwarded clock at SS: s_axil_aclk rises 429.2 ps (early 414.9) and falls 462.2 ps (early 447.9) after clk
   abstract LEF: 20 obstructions of the bounding box written as 2 rectangles of the die: 0 0 291.06 145.53, 0 145.53 145.53 291.06
   hold_rising: 1048 values from 148.6 to 342.6 ps
   setup_rising: 1080 values from -416.7 to 473.9 ps
   PASS becrux_tme_SS.lib: no delay or transition negative, no value over 1e6, s_axil_aclk 429.2 ps (rise) and 462.2 ps (fall) after clk
   PASS becrux_tme_func_SS.sdc: setup 29.159 ps, hold 21.257 ps on the written netlist, as with the project SDC
   PASS becrux_tme_shift_SS.sdc: setup 1149.006 ps, hold 24.185 ps on the written netlist, as with the project SDC
   forwarded clock at FF: s_axil_aclk rises 259.0 ps (early 251.3) and falls 269.7 ps (early 260.7) after clk
   hold_rising: 1048 values from 121.4 to 209.3 ps
   setup_rising: 1080 values from -259.1 to 193.3 ps
   PASS becrux_tme_FF.lib: no delay or transition negative, no value over 1e6, s_axil_aclk 259.0 ps (rise) and 269.7 ps (fall) after clk
   PASS becrux_tme_func_FF.sdc: setup 277.283 ps, hold 5.579 ps on the written netlist, as with the project SDC
   PASS becrux_tme_shift_FF.sdc: setup 1160.760 ps, hold 5.678 ps on the written netlist, as with the project SDC

Each model has 4,184 tables. The slacks equal those of ``make reports`` on the same database
(``runs/shift_hold.rst``: func setup +29.16 ps at SS, hold +5.58 ps at FF; shift hold +24.18 ps at
SS, +5.68 ps at FF).

Views of the B0 of run shift_hold
---------------------------------

``make views-b0`` (commit e1f7a5f) wrote B0's views into ``build/views/becrux_tme_b0`` from the
finished B0 of run ``shift_hold``, built on the A0 above with the ECO's shift-mode hold step, in
17 minutes beside A0's sign-off command. Every check passed:

.. code-block:: text

   forwarded clock at SS: s_axil_aclk rises 428.6 ps (early 414.4) and falls 461.7 ps (early 447.4) after clk
   abstract LEF: 20 obstructions of the bounding box written as 2 rectangles of the die: 0 0 291.06 145.53, 0 145.53 145.53 291.06
   hold_rising: 1048 values from 151.6 to 327.9 ps
   setup_rising: 1080 values from -417.0 to 472.8 ps
   PASS becrux_tme_SS.lib: no delay or transition negative, no value over 1e6, s_axil_aclk 428.6 ps (rise) and 461.7 ps (fall) after clk
   PASS becrux_tme_func_SS.sdc: setup 10.867 ps, hold 14.733 ps on the written netlist, as with the project SDC
   PASS becrux_tme_shift_SS.sdc: setup 1149.005 ps, hold 23.349 ps on the written netlist, as with the project SDC
   forwarded clock at FF: s_axil_aclk rises 258.6 ps (early 250.8) and falls 269.3 ps (early 260.2) after clk
   hold_rising: 1048 values from 123.2 to 208.2 ps
   setup_rising: 1080 values from -259.3 to 192.7 ps
   PASS becrux_tme_FF.lib: no delay or transition negative, no value over 1e6, s_axil_aclk 258.6 ps (rise) and 269.3 ps (fall) after clk
   PASS becrux_tme_func_FF.sdc: setup 290.657 ps, hold 4.623 ps on the written netlist, as with the project SDC
   PASS becrux_tme_shift_FF.sdc: setup 1160.760 ps, hold 4.837 ps on the written netlist, as with the project SDC

The SDC of each B0 mode is the committed constraint file with ``eco/b0.sdc`` after it, so its hold
figures count B0's 10 ps of hold uncertainty. ``s_axil_aclk`` leaves 0.6 ps earlier at SS than on
A0.

Views of the release build
--------------------------

``make views-a0`` (commit 24ffe18) wrote A0's views into ``build/views/becrux_tme`` from the
finished A0 of run ``release_build``, the one signed off by ``make signoff`` of that commit
(``runs/release_build.rst``), in 11 minutes beside B0's ECO route. Every check passed:

.. code-block:: text

   forwarded clock at SS: s_axil_aclk rises 429.2 ps (early 414.9) and falls 462.2 ps (early 447.9) after clk
   abstract LEF: 20 obstructions of the bounding box written as 2 rectangles of the die: 0 0 291.06 145.53, 0 145.53 145.53 291.06
   PASS becrux_tme_SS.lib: no delay or transition negative, no value over 1e6, s_axil_aclk 429.2 ps (rise) and 462.2 ps (fall) after clk
   PASS becrux_tme_func_SS.sdc: setup 29.184 ps, hold 21.235 ps on the written netlist, as with the project SDC
   PASS becrux_tme_shift_SS.sdc: setup 1149.003 ps, hold 24.185 ps on the written netlist, as with the project SDC
   forwarded clock at FF: s_axil_aclk rises 259.0 ps (early 251.3) and falls 269.7 ps (early 260.7) after clk
   PASS becrux_tme_FF.lib: no delay or transition negative, no value over 1e6, s_axil_aclk 259.0 ps (rise) and 269.7 ps (fall) after clk
   PASS becrux_tme_func_FF.sdc: setup 277.270 ps, hold 5.678 ps on the written netlist, as with the project SDC
   PASS becrux_tme_shift_FF.sdc: setup 1160.758 ps, hold 5.678 ps on the written netlist, as with the project SDC

The slacks equal those of ``make reports`` on the same database. B0's views of this build are not yet
written.

Views of the rebuild closure
----------------------------

``make views-a0`` (commit 8aae0a8) wrote A0's views into ``build/views/becrux_tme`` from the
finished A0 database of run ``closure``, the one signed off (``runs/closure.rst``), in 22 minutes
beside the B0 ECO route. Every check passed:

.. code-block:: text

   forwarded clock at SS: s_axil_aclk rises 429.3 ps (early 415.1) and falls 462.3 ps (early 448.0) after clk
   abstract LEF: 20 obstructions of the bounding box written as 2 rectangles of the die: 0 0 291.06 145.53, 0 145.53 145.53 291.06
   PASS becrux_tme_SS.lib: no delay or transition negative, no value over 1e6, s_axil_aclk 429.3 ps (rise) and 462.3 ps (fall) after clk
   PASS becrux_tme_func_SS.sdc: setup 19.785 ps, hold 21.370 ps on the written netlist, as with the project SDC
   PASS becrux_tme_shift_SS.sdc: setup 1149.003 ps, hold 24.002 ps on the written netlist, as with the project SDC
   forwarded clock at FF: s_axil_aclk rises 259.2 ps (early 251.4) and falls 269.8 ps (early 260.8) after clk
   PASS becrux_tme_FF.lib: no delay or transition negative, no value over 1e6, s_axil_aclk 259.2 ps (rise) and 269.8 ps (fall) after clk
   PASS becrux_tme_func_FF.sdc: setup 277.581 ps, hold 5.591 ps on the written netlist, as with the project SDC
   PASS becrux_tme_shift_FF.sdc: setup 1160.758 ps, hold 5.591 ps on the written netlist, as with the project SDC

Each model has 4,184 tables. Setup values run from -416.8 to 473.9 ps and hold values from 148.7 to
342.7 ps at SS, and -259.2 to 193.3 ps and 121.5 to 209.5 ps at FF, counted from the ``clk`` pin.
The ports without an arc are those listed below for the third pass. The registers that the
stand-alone SDC names as the reference of the port delays are ``compare_visible[7]$_DFF_P_/CLK``
(func and shift at SS), ``window_ctrl.follow[149]$_SDFFE_PP0P_/CLK`` (func at FF) and
``axi_master.rdata_q[148]$_DFF_P_/CLK`` (shift at FF). The slacks equal those of ``make reports``
on the same database (``runs/closure.rst``).

Earlier views, of the third pass
--------------------------------

``make views`` wrote the views of both revisions from the finished databases of run ``third_pass``,
A0 into ``build/views/becrux_tme`` and B0 into ``build/views/becrux_tme_b0``, and checked them. The
databases are those of RTL commit c099217 built with the flow of commit 5a51abc, so they predate the
later flow and RTL changes. The stamps of the floorplan and grid stages no longer matched their
scripts, so make would have rebuilt every stage before the views. The target was run as ``make -o
build/becrux_tme/final.gds -o build/becrux_tme_b0/final.gds views``, which takes both finished
databases as they are, and ``make -n`` with the same options listed only the view steps. The
target ran three times, the later runs after changes to the wording and layout of the scripts
only, and every run gave the figures below. The last took 25 minutes with 4 threads. An OpenROAD
run peaked at 2.8 GB and an OpenSTA check at 1.3 GB.

Forwarded clock
~~~~~~~~~~~~~~~

The earlier models related the arc of ``s_axil_aclk`` to the pin itself, with negative rise delays
at SS and 1.3e31 in one FF run (run ``third_pass``). OpenSTA's ``write_timing_model`` relates an arc
to the pins on which its clock is defined. ``s_axil_aclk`` is a generated clock defined on that same
output, so its arc came out from itself. For each clock edge the model writes a rise and a fall
table, and the table of the transition that no path gives is left unset, which explains both
figures. ``flow/views.tcl`` now replaces the pin's arcs with one positive-unate arc from ``clk``.
Its delay is the latency of ``s_axil_aclk`` that STA gives at the corner, without derates and
without a port driver, as in the rest of the model. The load dependence is taken from a finite table
of the model. At SS on A0 the model's own rise table of its rising-edge arc reads 437.979 ps at 5.76
fF, the same as the new arc to 0.1 fs. The numbers were right, but the related pin and the tables of
the other edges were not.

.. list-table:: Latency of s_axil_aclk after clk, at the load of the block's own wire (ps)
   :header-rows: 1

   * - Revision
     - Corner
     - Rise
     - Rise, early
     - Fall
     - Fall, early
   * - A0
     - SS
     - 436.4
     - 420.3
     - 449.8
     - 434.3
   * - A0
     - FF
     - 256.2
     - 248.0
     - 266.6
     - 257.3
   * - B0
     - SS
     - 449.7
     - 433.7
     - 462.0
     - 446.6
   * - B0
     - FF
     - 263.4
     - 255.5
     - 274.4
     - 265.4

The Liberty check (``flow/views_check.tcl``) placed the block in a wrapper, generated
``s_axil_aclk`` from ``clk`` on the block's pin with edges 1, 2 and 5, and read the same latencies
to 0.1 ps at each corner of both revisions.

B0's forwarded clock comes 13.3 ps later than A0's at SS and 7.2 ps later at FF. The cells from the
divider's gate to the pin are the same in both netlists, and the clock at the gate's input already
arrives 8.7 ps later in B0 at SS (306.3 ps against 315.0 ps, from a trial on both databases with the
port load of the constraints). The extracted capacitance of 1,871 of the 1,982 clock nets differs
between the two SPEF files, by up to 43%. The B0 ECO route therefore changed the wiring of the clock
nets or of their neighbours. Its cause has not been traced, and the sign-off check of the frozen
clock tree has not run on B0.

Arcs of the models
~~~~~~~~~~~~~~~~~~

No delay or transition table is negative and no value exceeds 1e6 in any of the four models. Each
has 4,184 tables. Setup and hold values count from the ``clk`` pin, and so include the clock's
insertion delay:

.. list-table:: Check values (ps)
   :header-rows: 1

   * - Revision
     - Corner
     - Setup, 1,080 values
     - Hold, 1,048 values
   * - A0
     - SS
     - -424.8 to 457.3
     - 108.2 to 373.5
   * - A0
     - FF
     - -255.1 to 183.5
     - 95.8 to 225.2
   * - B0
     - SS
     - -432.8 to 451.6
     - 91.4 to 381.0
   * - B0
     - FF
     - -260.0 to 182.2
     - 88.3 to 232.5

These ports have no arc in any model:

.. list-table::
   :header-rows: 1

   * - Ports
     - Reason
   * - All 106 AXI4-Lite data ports (``s_axil_aw*``, ``s_axil_w*``, ``s_axil_b*``, ``s_axil_ar*``,
       ``s_axil_r*``)
     - Their registers run on ``clk_lite``, which is generated inside the block. The model writer
       makes arcs only to clocks defined on ports.
   * - ``scan_in[15]``, ``scan_out[15]``
     - The chain of ``clk_lite`` flops, for the same reason.
   * - ``m_axi_araddr[4:0]``, ``m_axi_awaddr[10:0]``, ``m_axi_arburst``, ``m_axi_awburst``,
       ``m_axi_arsize``, ``m_axi_awsize``, ``m_axi_awlen``, ``m_axi_arid[3:1]``, ``m_axi_awid[3:1]``,
       ``m_axi_wstrb``
     - Constant outputs.
   * - ``m_axi_rdata[255:224]``, ``m_axi_rid``, ``m_axi_bid[3:1]``, ``probe_header[95:94]``
     - Inputs that the design does not read.
   * - ``scan_en``
     - Held low by case analysis in the functional mode.

The missing AXI4-Lite arcs are a miss of the models. They are not repaired, and the integration
notes say how those ports are closed instead.

Hand-off SDC
~~~~~~~~~~~~

The committed SDC takes the reference of its port delays from ``at_mean_arrival`` in the installed
sign-off file, which picks the register nearest the mean clock arrival as the SDC is read. The pick
differs between corners, so each mode has one SDC for each corner, in which the committed text names
that register and propagates every clock:

.. list-table::
   :header-rows: 1

   * - Revision
     - Mode
     - SS
     - FF
   * - A0
     - func
     - ``window_ctrl.follow[303]$_SDFFE_PP0P_/CLK``
     - ``window_ctrl.follow[102]$_SDFFE_PP0P_/CLK``
   * - A0
     - shift
     - ``spill.consumed_q[0]$_SDFF_PP0_/CLK``
     - ``spill.consumed_q[0]$_SDFF_PP0_/CLK``
   * - B0
     - func
     - ``select.winner_lanes[6]$_SDFF_PP0_/CLK``
     - ``window_ctrl.follow[102]$_SDFFE_PP0P_/CLK``
   * - B0
     - shift
     - ``spill.consumed_q[0]$_SDFF_PP0_/CLK``
     - ``head_slot[3]$_SDFF_PP0_/CLK``

The worst setup slack of A0's functional mode at FF is a port path, so it depends on the register. A
trial in OpenSTA on the netlist, in which the sign-off file picked another register at FF, read
272.356 ps against the 268.323 ps below.

The check read each file in a fresh OpenSTA on the written netlist and SPEF of its corner. No file
gave a warning or loaded the sign-off file, and each gave the worst slacks that the committed SDC
gives on the database with the flow's extraction:

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Revision
     - Mode
     - Corner
     - Setup
     - Hold
   * - A0
     - func
     - SS
     - 7.020
     - 21.380
   * - A0
     - func
     - FF
     - 268.323
     - 5.178
   * - A0
     - shift
     - SS
     - 1136.474
     - 25.583
   * - A0
     - shift
     - FF
     - 1157.234
     - 6.162
   * - B0
     - func
     - SS
     - -32.418
     - 15.364
   * - B0
     - func
     - FF
     - 240.266
     - 2.790
   * - B0
     - shift
     - SS
     - 1136.499
     - 23.642
   * - B0
     - shift
     - FF
     - 1157.246
     - 4.363

The A0 figures equal those of ``make reports`` in run ``third_pass``, and B0's setup at SS and hold
at FF equal its sign-off figures there.

Other views
~~~~~~~~~~~

The abstract LEF of A0 is the same file as that of the earlier run, with the two rectangles of the L
as its obstructions, and B0's is the same as A0's. The A0 netlist is the same as the earlier run's.
Apart from the pin ``s_axil_aclk`` and the comment, the new models of A0 are the same as the earlier
ones at both corners. The kit has one set of extraction rules, so the SPEF of both corners is the
flow's one extraction of each database.

Not run: a chip-level timing run beyond the wrapper, and the routing and DRC checks of B0. The B0
views carry B0's open setup, slew and routing misses.
