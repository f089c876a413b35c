# Becrux-TME

Becrux-TME is the posted-receive tag-matching engine of one 400G port of an
HPC NIC. It keeps posted receives (posts) in arrival order, holds the oldest
2,048 in an on-chip window searched eight entries per cycle, spills newer
posts through two staging memories to 64-entry segments in host memory over
AXI4, and returns the buffer handle of the oldest post that matches each
incoming message header (probe). Registers sit behind an AXI4-Lite port on a
half-rate clock. The block is one flat level, `becrux_tme`, in ASAP7 at
850 MHz, with 12 SRAM macros on an L-shaped outline. Two revisions are
delivered: A0, and B0, a timing ECO of the routed A0 database against tighter
hold and transition limits, with RTL, clock tree, macros and pins frozen.

![Finished A0](doc/layout_final.png)

The finished A0 of run `shift_hold`, of the RTL before the repairs (291.06 um
outline; `make picture`): memories in blue, standard cells in grey, fillers
left out.

## Status

The RTL was repaired after both revisions of run `shift_hold` had signed off:
five faults found by simulation (design review findings T9 to T13) are mended,
each with a bench case that fails on the RTL before the repairs
(`runs/rtl_repairs.rst`). On the repaired RTL the bench, coverage and mutant
checks of the `signoff` command pass, as do the CI commands. A0 is being built
again from the RTL by run `rtl_repairs`: it is routed with no violation, and
its ECO route was in its third attempt, after two DRT-1231 stops, when these
figures were written. Neither revision of the repaired RTL is signed off yet:
B0 is still to be made again by the ECO on the new A0, and both sign-off
commands are still to run. There is no release 1.0.

The last sign-off is that of the RTL before the repairs (commit 2774465 and
earlier), in run `shift_hold`: `make signoff` of commit e1f7a5f gave
**SIGNOFF PASS** for A0 (28 checks), and `make signoff-b0` of commit 299d2a1
gave **SIGNOFF PASS** for B0 (29 checks), each with the own checks passing.
Those databases do not hold the repairs.

## Results

Timing is at SS (0.63 V, 100 C), TT and FF with 5% OCV, 35 ps setup and 5 ps
hold uncertainty (10 ps in B0) and the 10% memory derate, on parasitics
extracted from the routed design. The memories have a typical timing view
only, so every slack is an estimate. Figures are the `signoff` command's
(`runs/signoff.csv`) unless the row says "own check"; records are in `runs/`,
the run table in `runs/runs.rst`. The column of the repaired RTL gives the
command's RTL checks (bench, coverage, mutants) and, marked "flow", the
flow's own reports of the A0 build in progress, which are not sign-off
figures.

| Target | Requirement | Repaired RTL (`rtl_repairs`, 5da7857) | A0 before the repairs (`shift_hold`, e1f7a5f) | B0 before the repairs (`shift_hold`, 299d2a1) |
|---|---|---|---|---|
| Function | twelve bench runs pass | bench 15 of 15 items on the RTL; gate-level simulation on the synthesized netlist 12 of 12 runs, each from three random starts and all ones; equiv and rtl not run | bench 15 of 15 items on the RTL; gate-level simulation 24 of 24; netlist equal to the synthesized one and the RTL (equiv 6 of 6, rtl 6 of 6) | same RTL; gate-level simulation 24 of 24, equiv 6 of 6, rtl 6 of 6 on the B0 netlist |
| Throughput | at least 333 matches per 1,000 cycles | 435 | 435 | same RTL |
| First-row latency | at most 8 cycles | 6 | 6 | same RTL |
| Full-window scan | 8 entries per cycle | 259 edges to a match in the last row | a match in the last of 256 full rows: `result_valid` first seen high 259 edges after the probe's acceptance edge (a NO_MATCH over all 256 rows: 260) | same RTL |
| Coverage | 90% of lines and branches | 97.01% of lines, 96.86% of branches | 97.14% of lines, 96.99% of branches | same RTL |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | 26 of 30, 17 of 20 | same RTL |
| Core clock | 850 MHz (1,176 ps) at SS | A0 not finished: +1.64 ps after the repair at global route, -10.14 ps on the routed extraction before the ECO's edits (flow) | setup +29.46 ps (slack 42 of 42) | setup +11.98 ps (slack 42 of 42) |
| Hold | 5 ps uncertainty (B0 10 ps), SS and FF | +9.24 ps at global route, -8.15 ps routed before the ECO's edits (flow) | +5.63 ps at FF (both modes) | +4.64 ps at FF (both modes), with 10 ps of uncertainty |
| Max transition | 160 ps (B0 120 ps) on data nets | 59 nets over 160 ps on the routed extraction (worst 225.7 ps), each given a buffer by the ECO's edits (flow) | 0 pins over, worst 146 ps (electrical 13 of 13) | 0 pins over 120 ps, worst 114.7 ps (electrical 13 of 13) |
| Vt mix | SLVT at most 25% of cells | not measured yet | 19 of 91,695 (0.02%), own check | 28 of 93,670 (0.03%), own check |
| Hold buffers | under 8% of cell area | not measured yet | 3.47%, own check | 3.49%, own check |
| Power and static drop | within 2% per rail at SS | not measured yet | 92.31 mW; 0.79% VDD, 0.45% VSS | 92.44 mW; 0.79% VDD, 0.45% VSS |
| Routing and DRC | M2 to M7 signals, M8 and M9 supply, clean | detailed route 0 violations; ECO route not finished | routing 6 of 6, DRC 3 of 3 (the deck on 180 of 900 windows), LVS 7 of 7 | routing 6 of 6, DRC 3 of 3, LVS 7 of 7 |
| Scan | 16 chains, shift simulation | 16 balanced chains at stitching (floorplan and scan check 9 of 9) | 16 chains, 14,639 flops, 1,921 bits at the scan outputs, 0 wrong, own check | the same on the B0 netlist, 0 wrong |
| Reset | no control output unknown after reset | none on the synthesized netlist (four-state simulation), own check | none (four-state simulation), own check | none on the B0 netlist |
| B0 ECO | at most 3% of standard cells moved | not built yet | | 54 moved, 0 removed of 91,695 (0.06%), own check; frozen 6 of 6 |
| Die area | at most 84,716 um2 of bounding box | same outline | 84,716 um2 (goals 3 of 3) | same outline |
| Size | about 50,000 placed cells, 12 memories | 79,934 synthesized | 91,695 standard cells (fillers and taps aside), 12 memories; 79,315 synthesized | 93,670 standard cells |

The plan estimated about 50,000 placed cells; the count measured on the A0
of run `shift_hold` is 91,695.
`LANES` is 8, the value that gives the twelve memories, and most of the logic
is sized by rows and slots rather than lanes: trial synthesis at 6, 8 and 9
lanes gave 66,723, 72,028 and 74,112 cells (`runs/trial_synthesis.rst`).

The RTL was frozen at commit 57afc46 and the outline fixed at commit 3162561.
Changes after freeze, each for a failing test: commit c099217 (four-state
reset, design review finding T1), commit e95f51e (the stream read error at the
probe's bound, T2), and the repairs of findings T9 to T13, which end at commit
a8e62b9 (`runs/rtl_repairs.rst`). The ECO scripts are generic: they find what
they repair on the database they are given, and no script or patch of the
earlier builds is needed for the new layout.

## Closed and open

Closed: specification and interface, the design review table
(`doc/design_review.rst`, R1 to R20, S1 to S5, T1 to T13), the reference
model and the Murphi models, the full-size RTL with the repairs of T9 to T13,
the testbench with its coverage and mutant bars on
the repaired RTL, the constraints of both modes, the flow from RTL to GDS under
make, the B0 timing ECO with its shift-mode hold step, and the own checks with
their bad cases.

Open, with the reason (`signoff/pending` is empty):

- Sign-off of the repaired RTL: A0 built again from the RTL (run
  `rtl_repairs`, see Status for how far it has come), B0 made again by the ECO
  on it, both sign-off commands with the own checks, the hand-off views of
  both, and the integration notes' figures from them. Until then the signed-off
  databases and views are those of run `shift_hold`, of the RTL before the
  repairs.
- Release 1.0: the `--release` runs of both configurations, and one
  `make signoff` of the release commit that passes both revisions in one go.
  On this machine A0 takes about 4 hours 35 minutes to GDS, each sign-off
  command 70 to 75 minutes, and B0 an hour to build, so a `make signoff`
  from an empty build folder (about 8 hours) is longer than this machine's
  8-hour limit on a run; the builds are made in steps by make, each step
  rebuilding only what changed by content.
- ECO route: pins of untouched scan flops stop the router with DRT-1231
  twice in every A0 build, each stop costing a route from the start (48
  minutes in run `shift_hold`, 63 in run `rtl_repairs`, where the pins were SE
  pins of other flops); a reading of the router's
  source points at kept wires that meet a pin away from its recomputed access
  points (`runs/shift_hold.rst`), not yet tried. The list of those pins is
  kept for the same edited database, so a repeated route starts with their
  nets freed; the first route of a new database still stops. B0's route had
  no stop.
- The Liberty models have no arcs on the 106 AXI4-Lite data ports, whose
  registers run on `clk_lite`, generated inside the block; the integration
  notes give their budget against the `s_axil_aclk` pin.
- The RTL check's read of the finished netlist takes about 45 minutes on this
  machine, the longest single step of the sign-off command.

Weaknesses kept listed: the pipeline model does not check the full-size
argument for two lanes sharing a payload memory, and models neither the
refill commit's timing against the outside list (T9) nor the reopening of the
only row (T12); sequence-number bits 17 and above are never exercised by the
bench; four of 30 mutants and three of the 20 control mutants survive on the
repaired RTL (4, 9, 15 and 24; 94, 97 and 108), and 108 (the AXI4 master's
read-open flag cleared on the wrong condition) changes no output under legal
AXI4 traffic, because the stream reader keeps the same flag (`burst_open`) and
asks for a read only when it is clear; the reset_lite run reaches the power-up
state of the AXI4-Lite fault only through Verilator's random start of seed 10,
and the fault's second form (a skew between the two AXI4-Lite reset
synchronizers) cannot be made in a zero-delay simulation; the DRC deck runs on
180 of the die's 900 windows, as the sign-off command draws them; the
specification gives the whole 2% drop to the block, while the integration
notes leave the chip what the block's measured drop does not use.

## Building, testing and hand-off views

Tools: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, rumur (for `make model`), Python 3 with pytest, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off and is required.

The test command, run by CI (`.ci/run`, about 15 minutes):

    make test

It runs the model tests, `signoff run signoff/becrux_tme.toml --only
lock,design,bench,coverage,mutants` beside the flow through placement and scan
stitching with the floorplan and scan checks and their bad cases, and the early
sign-off on the stitched database.

| Target | What it does |
|---|---|
| `make final` | A0 from the RTL to the finished database, GDS, netlist and SPEF (`synth floorplan pdn place scan cts groute route`, then the ECO: hold buffers for the shift mode, repairs on the extraction, a plain detailed route, threshold swaps in place) |
| `make b0` | B0: the ECO stage on the finished A0 against `eco/b0.sdc`, into `build/becrux_tme_b0/` |
| `make signoff` | A0 to GDS and `signoff run` with the reports and own checks beside it, then B0 built and signed off with its own checks (`signoff-b0`, `checks-b0`); fails if any part fails |
| `make views` (`views-a0`, `views-b0`) | hand-off views of each revision in `build/views/<name>/`: GDS, abstract LEF with the L's obstructions, netlist, and at SS and FF the Liberty model, SPEF and a stand-alone SDC of each mode, each read back in OpenSTA |
| `make reports`, `make checks`, `make checks-b0`, `make check-tests` | timing and clock reports of a stage; the own checks on each revision and on their bad inputs |
| `make bumps`, `make ir-floorplan`, `make picture`, `make model` | bump feed points, drop at floorplan, the layout picture, the Murphi models |

A stage runs again only when the content of its inputs changes. The hand-off
items of each revision are its routed database (`build/becrux_tme/final.odb`,
`build/becrux_tme_b0/final.odb`) and its views; `doc/integration.rst` is for
the chip team.

The own checks: scan shift simulation through all 16 chains, a four-state
reset simulation in Icarus, the SLVT share of cells, the hold-buffer share of
cell area, floorplan and utilization on the L, the drop at floorplan, and for
B0 the share of standard cells that the ECO moved or removed (3% at most).
The design is one flat level, so there is no flat-timing script.

Machine: the detailed router peaks near 38 GB and the sign-off command with
`-j 14` near 80 GB (three Yosys sessions of 16 to 18 GB in its RTL check, 35 GB
in its routing check), so 48 GB of memory needs about 70 GB of swap, and no
route may run beside the command. A0 to GDS took 3 hours 24 minutes in run
`release_build` and 4 hours 34 minutes on the slower machine of run
`shift_hold`, where the sign-off command took 68 minutes on A0 and 75 on B0,
and B0's build an hour.
