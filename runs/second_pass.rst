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

Until the cause is found, the stage cannot be relied on to end in a few attempts. The next steps are
a dump of the failing worker (the router can dump one worker and run it alone, in seconds), a
reading of how the routed database connects these pins, and more router threads for the ECO, whose
passes now take over an hour each on 8 of the 15 cores.
