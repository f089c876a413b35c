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

(the table is filled from the stage logs as the run goes on)
