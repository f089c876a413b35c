Release build
=============

``make signoff JOBS=14 SIGNOFF_FLAGS=--record`` of commit 24ffe18, in a clean clone with
``build/`` linked to an empty folder under ``/var/cache``, started at 12:14 on a newly laid machine
(48 GB of memory, 72 GB of swap, 15 cores). The target builds A0 from the RTL to GDS, runs the
sign-off command on it with the reports and own checks beside it, then builds B0 on the finished A0
and runs its command beside its own checks. ``--record`` makes each whole run write its figures into
the clone's ``runs/signoff.csv``, which the release runs compare; B0 has had no row there.

Commit 24ffe18 differs from the A0 signed off in run ``closure`` by the estimate for new nets in the
ECO's edit step (design review finding T8), and by the order in ``make signoff``, which now starts B0
only after A0's command has ended.

Stages
------

Times are the stages' file dates. Every stage up to the detailed route has the same inputs as in run
``closure`` (their stamps are equal) and ran on the same thread counts, and each gave the same
figures as there, which shows that the flow repeats.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Result
   * - synthesis, floorplan, grid
     - 12:16, 12:16, 12:17
     -
   * - placement and stitching
     - 12:25, 12:27
     - 587 input buffers, 1,104 port buffers placed at their pins (as in ``closure``)
   * - clock tree
     - 12:32
     -
   * - global route and repair
     - 12:37
     - 219 slew violations: 306 buffers on 169 nets, 76 cells resized, 3 Vt swaps; 154 hold
       buffers (as in ``closure``)
   * - detailed route
     - 13:51
     - 0 violations after 71.5 minutes on 14 threads, alone (10 h 57 min of CPU, peak 37.6 GB);
       ``closure`` took 1 hour 48 minutes beside other runs
   * - ECO edits, with the estimate for new nets
     - 13:54
     - on the extraction: setup +24.38 ps, hold +3.58 ps, worst slew 196.2 ps at
       ``place23574/A`` (as in ``closure``); 45 slew buffers on 43 nets, 3 output-pin buffers
       (``m_axi_wlast``, ``m_axi_wvalid``, ``post_ready``), 6 hold buffers, 1 Vt swap for setup;
       54 cells added, 1 resized, 0 moved; 108 nets to route (``closure``: 44, 3 and 7 buffers,
       nothing resized, 169 nets); estimate after the edits setup +28.29 ps, hold +5.68 ps
   * - ECO route, attempt 1
     - 13:59
     - stopped with DRT-1231 on ``window_ctrl.next_pointer\[789\]$_DFFE_PP_/SI``, as in
       ``closure``
   * - ECO route, attempt 2
     - 14:33
     - stopped with DRT-1231 on ``lanes\[2\].lane_unit.copy\[1\].key\[12\]$_DFF_P_/SI``, as
       in ``closure``
