First full pass of the frozen RTL
=================================

The frozen RTL was taken from an empty build folder through every stage of ``make final`` on the
fixed 291.06 um outline, and then through ``make signoff``. Each stage ran from the scripts as they
are committed, and the stamps of the build hold the hashes of those inputs. Timing figures are at SS
with 5% OCV, the 35 ps setup uncertainty and the 10% memory derate, and at FF for hold. The memories
have only a typical view, so every slack is an estimate.

Scan
----

The stitched placement has 14,635 scan flops in 16 chains: 15 chains of 968 or 969 ``clk`` flops
and the ``clk_lite`` chain of 102 behind the divider. Six synchronizer flops are
left out. The first scan run put an untouchable HB4 delay cell behind each scan input, and
``global_connect`` then skipped those cells:

.. code-block:: text

   [WARNING ODB-0383] scan_in_10_delay is marked do not touch and will be skipped in global connections.

The 16 cells would have had no supply. The script now frees them for ``global_connect`` and marks
them again after it, and the warning is gone.

Clock tree
----------

The tree took 8.6 minutes. Its own two-corner session read -5.1 ps of setup and +7.2 ps of hold.
Read one corner a session, as sign-off reads them:

.. code-block:: text

   clock      registers     first      mean      last    spread      slew
   clk            14549     438.3     506.6     592.9     154.5      49.9     (SS)
   clk            14549     252.5     296.8     337.0      84.4      38.2     (FF)

   ports      registers  earliest    latest    window   (SS)
   probe_           225     -27.8      17.7      58.8
   result_          107     -27.1      -8.8      58.8
   post_            417     -21.3       2.6      58.8
   m_axi_           633     -21.5       5.0      58.8
   s_axil_          100      -1.2       4.6     117.6

The key banks of the north row lead their input registers by -15 to +13 ps at SS, the south banks
and the payload and staging memories by 41 to 68 ps. Hold repair after the tree inserted 4,260
buffers. The one failing setup path at SS is the core reset flop to ``result_valid``
(-3.0 ps): the flop drives the port gates of every interface from the south edge.

Global route
------------

Global routing converged after three extra iterations, with no overflow on any layer (19.9% of the
resources used). Repair on the routed parasitics fixed 16 slew faults with 19 buffers, the setup
paths, and 146 hold faults:

.. code-block:: text

   after global route              WNS -35.26 ps, TNS -509.75 ps, hold +2.58 ps
   after repair on global routes   WNS  +3.46 ps, TNS 0,          hold +9.42 ps

Detailed route
--------------

The first detailed route ran in the same session as global routing. It peaked at 37 GB while the
mutant check of the bench ran beside it, and the kernel killed it in the second iteration, after 55
minutes:

.. code-block:: text

   [INFO DRT-0267] cpu time = 03:52:32, elapsed time = 00:32:05, memory = 34994.23 (MB), peak = 37356.80 (MB)
       Completing 30% with 29547 violations.
   Killed

Global routing and its repair are now a stage of their own, ``groute``, whose database holds the
guides, and the detailed router runs in a session without timing data. It still peaks near 35 GB,
so nothing large may run beside it.

.. list-table:: Detailed route, violations after each iteration
   :header-rows: 1

   * - Iteration
     - Violations
     - Time (min)
   * - 0
     - 38,638
     - 34
   * - 1
     - 7,370
     - 44
   * - 2
     - 5,839
     - 29
   * - 3
     - 283
     - 19
   * - 4
     - 11
     - 8
   * - 5 and 6
     - 2 (M3 spacing)
     - 5
   * - 7
     - 0
     - 10

The router took 2 hours 28 minutes on 8 threads and peaked at 35.6 GB. It left 898,606 um of wire
and 1,134,599 vias, nothing on M1, M8 or M9. Most of the early violations were end-of-line
keep-outs and spacing on M2 and M3. The grid puts a stack from the M2 rails to M5 every 1.08 um of
each row, which leaves M3 and M4 little room; a sparser M5 grid is the first thing to try if routing
time must fall, and it must be weighed against the drop.

Finishing
---------

The first finishing run stopped at once:

.. code-block:: text

   [ERROR DPL-0050] No fillers found for RVTN.

Each threshold flavour has its own implant layer, and the filler placer fills beside a cell with
fillers of its flavour. The script now gives the fillers of all three flavours. The GDS is streamed
from the DEF with the kit's cell layouts, and the memories stay empty cells of their LEF's name.

Timing on the routed design
---------------------------

``make reports`` read the finished database with the flow's extracted parasitics, one corner a
session:

.. code-block:: text

   final, func mode, SS     setup WNS +5.71 ps, TNS 0      hold WNS  +1.72 ps
   final, func mode, FF     setup WNS +270.2 ps            hold WNS  -2.09 ps, TNS -2.09 ps
   final, shift mode, SS    setup +1,151.6 ps              hold WNS  -0.20 ps
   final, shift mode, FF    setup +1,162.7 ps              hold WNS  +7.90 ps

   clock      registers     first      mean      last    spread      slew
   clk            14549     398.1     467.3     553.7     155.6      53.9     (SS)

The hold miss at FF is a scan hop from a key copy to the write-data register of lane 5's bank, whose
clock comes through the fill buffer's gate 39 ps after the key copy's. The shift-mode miss at SS is
``post_data[123]`` to its capture register. Neither was repaired, because no repair runs after
detailed routing; the ECO stage on the routed database is the place for both.

.. list-table:: Named paths of the plan, routed, SS (ps)
   :header-rows: 1

   * - Path
     - Setup slack
     - Hold slack
   * - hit-and-clear loop
     - +257.1
     - +67.2
   * - probe broadcast
     - +222.1
     - +9.6
   * - key-bank read to hit register
     - +406.4
     - +210.5
   * - payload read to result register
     - +591.1
     - +171.5
   * - AXI4-Lite outputs
     - +294.8
     - +580.8
   * - core reset to the port gates
     - +29.9
     - +345.3

At FF the AXI4-Lite outputs keep +286.2 ps of hold and +802.9 ps of setup.

Own checks
----------

``make signoff`` ran the own checks on the finished design beside the sign-off command, after each
had failed on its bad input (``make check-tests bumps-test ir-floorplan-test``):

.. code-block:: text

   scan_shift: 16 chains, 14635 flops, 1909 bits checked at scan_out, 0 wrong
   reset_xsim: probe_ready unknown in 200 of 200 cycles
   reset_xsim: result_valid unknown in 200 of 200 cycles
   reset_xsim: s_axil_rdata unknown in 200 of 200 cycles
   reset_xsim: FAIL
   vt_mix: 5 of 92478 cells are SLVT, 0.01% (limit 25%)
   hold_area: 496.19 of 13629.40 um2 of cells, 3.64% (limit under 8%)
   utilization 53.9% of 62909 um2, after the clock tree
   drop VDD 1.48%
   drop VSS 0.71%

.. list-table:: Hold cells by group
   :header-rows: 1

   * - Group
     - Cells
     - Area (um2)
     - Share of cell area
   * - memory inputs
     - 0
     - 0
     - 0
   * - ports
     - 753
     - 75.68
     - 0.56%
   * - shift paths
     - 2,897
     - 295.52
     - 2.17%
   * - logic
     - 1,239
     - 124.98
     - 0.92%

The memories need no hold cell at all: their leaves lead their input registers by -9 to +69 ps at
SS, and the setup slack of their read paths pays for it. The shift paths take most of the hold
area.

The four-state reset simulation fails. It fails in the same way on the synthesized netlist, run by
hand with the same script, so the cause lies in the RTL or in synthesis, not in the back end. The
sign-off command's gate simulation, which starts every flop and memory word from random values and
from all ones, passes every bench run, so each such start resolves. What stays unknown in Icarus has
not been traced yet. Words of the memory models that were never written read as unknown, and
unknown read data that reaches the hit registers and the row walk before the valid bits mask it is
the first suspect. ``s_axil_rdata`` is data, not control, and the check lists it with the control
outputs because the interface holds it at zero in reset.

Mutants
-------

The mutant check of the CI target caught 18 of 30 mutants before this pass. The bench gained
directed cases for the survivors: ring bases whose slot addresses carry into the high half, a
refill from staging with its write response held, trailers behind a leader that unlinks the tail
row, walks over emptied middle rows and over reused rows out of order, and refill failing under a
walking leader. Each case was seen to fail on the mutant it was written for. The check then caught
26 of 30 (bar 26) and 16 of 20 in control logic (bar 14). Four survive over all modules:

- Sequence-number bit 17 of the staging write data. The number starts at 0 after reset and no
  register sets it, so reaching bit 17 takes 131,072 posts, over 262,144 cycles, beyond the bench's
  time budget.
- The inverted clock of the live-mask gate of slot 31. The flop then takes its inputs half a cycle
  early, and no live bit is read in the cycle in which it changes, so no port shows it.
- The cursor check of a plain probe in the stream. A resumed search starts at the cursor's own
  entry, so no older entry reaches the compare and the check is redundant at the ports.
- ``need_write_next`` in the busy branch of the staging write engine, which is already 0 whenever
  that branch is taken. The tool's proof of equivalence did not finish.

Four survive among the control mutants. Each was built into the bench from a copy of the RTL, and
all twelve runs passed on it. Three are equivalent at the ports:

- Bit 1 of a staging memory's retry count cleared on the write response of a consumed segment. After
  that response the memory is idle and is used again only by reopening, which clears the count, and
  the count is read only on an error response to a segment that is not consumed. A scratch variant of
  the bench that held the third write's response while the segment was refilled gave the same event
  trace with and without the mutant.
- The staging write engine's memory choice left out of the core reset. After a reset the engine is
  idle, and only one staging memory can fill at a time, so the first burst is a single-memory pick that
  writes the register before anything reads it.
- The inverted close condition of the AXI4 master's read flag. The stream reader opens and closes its
  own burst flag on the same signals and starts a read only with that flag low, so the master's flag
  never gates a read that is requested.

The fourth, the AXI4-Lite reset's copy on ``clk`` losing the asynchronous clear of its second
synchronizer flop, asserts that reset one ``clk`` edge later, so the divider stops ``s_axil_aclk``
one edge later when both resets are low. The bench changed ``s_axil_aresetn`` in one phase of
``s_axil_aclk`` only, and the interface document did not say at which edge the clock stops. The
document now gives the stop and the restart in ``clk`` edges after the reset inputs, and
``+test=reset_lite`` checks them in both orders of the resets and both phases of the clock. Built from
the mutated copy, that run fails:

.. code-block:: text

   BENCH FAIL: cycle 3519: s_axil_aclk rose at clk edges 1 3 5 after s_axil_aresetn fell with rst_n low, expected 1 3

The case of one reset input falling in the cycle in which the other rises is stated in the document but
not driven by the bench. Its existing check of every ``s_axil_aclk`` edge stops counting only when
both input pins are low, so it would report the one rise that the divider holds back there as missed.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran the sign-off command at 8 jobs beside the reports and
the own checks. It took about an hour. At 8 jobs its mutant, equivalence and RTL checks and the
command itself together went past the 48 GB of the machine, and the kernel killed the RTL check's
Yosys:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    3 of 3 items passed
   PASS  coverage     3 of 3 items passed
   ERROR rtl          0 of 1 items passed
           error run: read_slang: yosys exited with -9: no output
   PASS  lvs          7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  macros       15 of 15 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
           error run: the parasitics do not fit the layout (instance scan_out\[15\]_buffer:A not found)
   FAIL  parasitics   0 of 3 items passed
           fail SS: 64 of 93813 loaded nets have no or partial parasitics (unrouted or open?)
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 129 pins over; worst _093968_/B 0.2265 ns (at most 0.16)
           fail slew/func/FF: 20 pins over; worst _093968_/B 0.1953 ns (at most 0.16)
   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.002089 ns (at least 0), lanes[5].lane_unit.copy[1].key[36]$_DFF_P_/QN
                to lanes[5].lane_unit.bank.write_data[2]$_DFF_P_/SI; 1 of 31426 endpoints miss
   PASS  corners      11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       13 of 13 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          22 of 22 items passed

The 64 nets without parasitics are the two nets of each of the 32 scan port buffers. The scan script
names each buffer after its port bit (``scan_out[15]_buffer``), and sign-off's parasitics reader took
that name for the port. Finishing now renames the buffers, which changes no wire or cell.

Sign-off counts 129 pins over 160 ps at SS, mostly on long port and shift nets such as
``post_data[31]`` to ``window_ctrl.post_key_q[31]``. The flow's final report at SS
(``final_timing_func_SS.rpt``) lists the same pins, and sign-off's SPEF is the same file as the
flow's ``final.spef``. An earlier version of this record said that the flow saw none, which was
wrong. Nothing repaired slew or hold after detailed routing in this pass. Both misses are left for an
ECO round on the routed database.

With sign-off's extraction, setup has +10.6 ps at SS, and hold +9.6 ps at SS and -2.1 ps at FF.
After the renaming, ``signoff run --only parasitics,power,ir,electrical,slack,corners,clocks,routing``
(commit e66c93d) passed parasitics and corners and failed electrical and slack with the same figures
as before. Power then passed, and the drop check read 0.80% on VDD (5.0 mV worst, 91.9 mW with the
stated macro powers) and 0.45% on VSS, and passed. That run was stopped during its routing check,
which the whole run had already passed, to free the machine for a CI run.

The RTL check's read_slang step alone takes 20 GB. It was run again by itself while two other
sign-off runs were going, and the kernel killed the command at 19 GB.

RTL check alone
---------------

A later ``signoff run --only rtl -j 1`` on the same final netlist, with nothing else running
beside it, took 34 minutes and peaked at 29.0 GB (``/usr/bin/time``). All six of its proofs
passed, and the only failing item was the stale pending row:

.. code-block:: text

   ports      the same port bits as the RTL
   outputs    611 of 611 outputs proved equal to the RTL
   registers  14645 of 14645 registers' next states proved equal to the RTL
   clocks     14596 of 14596 registers' clocks and edges proved equal to the RTL
   resets     14596 of 14596 registers' resets and sets proved equal to the RTL
   macros     2176 of 2176 macro inputs proved equal to the RTL
   pending/*  nothing fails under the pending row becrux_tme:rtl: remove the row

The check therefore fits the machine only when the mutant check's two 16 GB proof sessions do not
overlap it.
