Four-state reset simulation
===========================

The own reset check runs the netlist in Icarus with both resets low for 16 ``clk`` cycles and every
input idle and known, and counts the cycles of the 200 after release in which a control output is
unknown. In the first full pass it failed on the synthesized and on the final netlist:

.. code-block:: text

   reset_xsim: probe_ready unknown in 200 of 200 cycles
   reset_xsim: result_valid unknown in 200 of 200 cycles
   reset_xsim: s_axil_rdata unknown in 200 of 200 cycles
   reset_xsim: 3 control outputs unknown in the 200 cycles after reset

Cause
-----

The synthesized netlist was run again with its top-level nets dumped, and each unknown output was
followed back through its drivers to the earliest net that turned unknown after reset. Both
``probe_ready`` and ``result_valid`` lead to ``csr.resume_valid``, which turned unknown 5 ``clk``
cycles after release, and from there to the register handshake from the AXI4-Lite side
(``csr.pending_write`` and the request toggle). Those flops had never been reset:

.. code-block:: text

   s_axil_aclk               0, x, 0, x, ... until 4.7 ns, then 0 until 25.3 ns
   clock_divider.both_reset  1 from 1.8 ns to 23.0 ns
   csr.lite_reset            x until 27.7 ns, 1 until 32.4 ns, then 0
   axi_master.core_reset     1 from 1.8 ns to 23.0 ns

The divider's toggle flop has no value at power-on until both resets stop it at the fourth ``clk``
edge. The AXI4-Lite synchronizer's two plain flops therefore see only unknown edges before the stop,
and ``lite_reset`` is first known after ``s_axil_aclk`` restarts. The core leaves reset at 23.0 ns,
before the AXI4-Lite side has taken its reset, and samples the unknown handshake into its own state,
which then holds the unknown value. In silicon the divider starts in either phase and gives the
synchronizer its two edges before the stop, so the AXI4-Lite side is in reset by then, but the
simulation cannot show that. ``s_axil_rdata`` is unknown for a plainer reason: its register had no
reset and is loaded only by a read.

Fix
---

The core now holds the register handshake in reset for 12 ``clk`` cycles after the AXI4-Lite reset
ends in its own domain, which covers the restart of ``s_axil_aclk`` (by the sixth edge) and the four
``s_axil_aclk`` edges that the AXI4-Lite side needs to leave its reset. The read data register is
reset with the AXI4-Lite domain. Design review finding T1 records the change.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Control outputs unknown after reset
     - Bench
   * - synthesized, RTL of the first full pass
     - 3 (``probe_ready``, ``result_valid``, ``s_axil_rdata``)
     - 15 of 15
   * - synthesized, with the fix
     - 0
     - 15 of 15

The netlist figures come from ``make synth`` into a build folder of its own and the check's own
simulation procedure. The bench figure is ``signoff run --only design,bench`` on the changed RTL.
