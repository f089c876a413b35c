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

The finished A0 of run `rtl_repairs` (291.06 um outline; `make picture`):
memories in blue, standard cells in grey, fillers left out.

## Status

The RTL was repaired after the last sign-off: five faults found by
simulation (design review findings T9 to T13) are mended, each with a bench
case that fails on the RTL before the repairs (`runs/rtl_repairs.rst`). Run
`rtl_repairs` builds both revisions again from the repaired RTL.

- A0: **SIGNOFF PASS** (28 checks) in `make signoff` started at commit
  cb4cdc2, with the own checks passing. The hold round's later changes (its
  trigger and its comment, up to commit 3e5d506) find nothing to repair in A0
  either, and its finished database keeps the same checksum.
- B0: **SIGNOFF PASS** (29 checks) in `make signoff-b0` of commit 3e5d506,
  with the own checks passing. Made again by the ECO on the new A0 (2,136
  cells added, 203 resized, 58 moved of 92,906), with 83 hold buffers of the
  hold round among them.
- Release 1.0: not made (see Open).

Both revisions of the repaired RTL are signed off.

The sign-off of the RTL before the repairs (run `shift_hold`) is superseded.

## Results

Timing is at SS (0.63 V, 100 C), TT and FF with 5% OCV, 35 ps setup and 5 ps
hold uncertainty (10 ps in B0) and the 10% memory derate, on parasitics
extracted from the routed design. The memories have a typical timing view
only, so every slack is an estimate. Figures are the `signoff` command's
(`runs/signoff.csv`) unless the row says "own check"; records are in `runs/`,
the run table in `runs/runs.rst`. Both columns are of run `rtl_repairs`, on
the repaired RTL (the design review's findings T9 to T13 mended, RTL of
commit a8e62b9).

| Target | Requirement | A0 (`rtl_repairs`, `make signoff` of cb4cdc2) | B0 (`rtl_repairs`, `make signoff-b0` of 3e5d506) |
|---|---|---|---|
| Function | twelve bench runs pass | bench 15 of 15 items on the RTL; gate-level simulation 24 of 24 (synthesized and final netlists, three random starts and all ones); final netlist equal to the synthesized one and the RTL (equiv 6 of 6, rtl 6 of 6) | same RTL; gate-level simulation 24 of 24, equiv 6 of 6, rtl 6 of 6 on the B0 netlist; frozen 6 of 6 |
| Throughput | at least 333 matches per 1,000 cycles | 435 | same RTL |
| First-row latency | at most 8 cycles | 6 | same RTL |
| Full-window scan | 8 entries per cycle | 259 edges from the probe's acceptance to `result_valid` for a match in the last of 256 full rows (a NO_MATCH over all rows: 260) | same RTL |
| Coverage | 90% of lines and branches | 97.01% of lines, 96.86% of branches | same RTL |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | same RTL |
| Core clock | 850 MHz (1,176 ps) at SS | setup +6.68 ps (`csr.outside_any` to `post_ready`), slack 42 of 42 | setup +21.07 ps (+33.14 ps to `post_ready`), slack 42 of 42 |
| Hold | 5 ps uncertainty (B0 10 ps), SS and FF | +5.24 ps at FF (both modes), +9.82 ps at SS | +0.92 ps at FF (both modes), +7.92 ps at SS, with 10 ps of uncertainty |
| Max transition | 160 ps (B0 120 ps) on data nets | 0 pins over, worst 143.6 ps (electrical 13 of 13) | 0 pins over 120 ps, worst 113.9 ps (electrical 13 of 13) |
| Vt mix | SLVT at most 25% of cells | 55 of 92,906 (0.06%), own check | 62 of 95,042 (0.07%), own check |
| Hold buffers | under 8% of cell area | 3.71%, own check | 3.79%, own check |
| Power and static drop | within 2% per rail at SS | 92.34 mW; 0.79% VDD, 0.45% VSS | 92.48 mW; 0.79% VDD, 0.45% VSS |
| Routing and DRC | M2 to M7 signals, M8 and M9 supply, clean | routing 6 of 6, DRC 3 of 3 (the deck on 180 of 900 windows), LVS 7 of 7 | routing 6 of 6, DRC 3 of 3, LVS 7 of 7 |
| Scan | 16 chains, shift simulation | 16 chains, 14,640 flops, 1,920 bits at the scan outputs, 0 wrong, own check | the same on the B0 netlist, 0 wrong |
| Reset | no control output unknown after reset | none (four-state simulation), own check | none on the B0 netlist |
| B0 ECO | at most 3% of standard cells moved | | 2,136 added, 203 resized, 58 moved, 0 removed of 92,906 (0.06%), own check |
| Die area | at most 84,716 um2 of bounding box | 84,716 um2 (goals 3 of 3) | same outline |
| Size | about 50,000 placed cells, 12 memories | 92,906 standard cells (fillers and taps aside), 12 memories; 79,934 synthesized | 95,042 standard cells |

The plan estimated about 50,000 placed cells; the count measured on the A0
of run `rtl_repairs` is 92,906.
`LANES` is 8, the value that gives the twelve memories, and most of the logic
is sized by rows and slots rather than lanes: trial synthesis at 6, 8 and 9
lanes gave 66,723, 72,028 and 74,112 cells (`runs/trial_synthesis.rst`).

The RTL was frozen at commit 57afc46 and the outline fixed at commit 3162561.
Changes after freeze, each for a failing test: commit c099217 (four-state
reset, design review finding T1), commit e95f51e (the stream read error at the
probe's bound, T2), and the repairs of findings T9 to T13, which end at commit
a8e62b9 (`runs/rtl_repairs.rst`). The ECO scripts are generic: they find what
they repair on the database they are given, and no script or patch of the
earlier builds is needed for the new layout. The last sign-off of the RTL
before the repairs is run `shift_hold` (`runs/shift_hold.rst`).

## Closed and open

Closed: specification and interface, the design review table
(`doc/design_review.rst`, R1 to R20, S1 to S5, T1 to T13), the reference
model and the Murphi models, the full-size RTL with the repairs of T9 to T13,
the testbench with its coverage and mutant bars on the repaired RTL, the
constraints of both modes, the flow from RTL to GDS under make, A0 and B0 of
the repaired RTL signed off with their own checks, the B0 timing ECO with its
shift-mode hold step and its hold round, and the own checks with their bad
cases.

Open, with the reason (`signoff/pending` is empty):

- Release 1.0: the `--release` runs of both configurations on the release
  commit, each about 75 minutes alone on this machine, not yet run, and the
  tag. A `make signoff` of a clean clone from an empty build folder takes
  longer than this machine's 8-hour limit on a run (A0 about 4 to 4.5 hours
  to GDS, each sign-off command 60 to 75 minutes, B0 about 3 hours with a
  DRT-1231 stop and its two routes); the builds are made in steps by make,
  each step rebuilding only what changed by content, and run `rtl_repairs`
  made both revisions so in one clone.
- ECO route: pins of untouched scan flops stop the router with DRT-1231
  (A0's first route in every build, twice; B0's first route in run
  `rtl_repairs`, once), each stop costing a route from the start (40 to 63
  minutes); a reading of the router's source points at kept wires that meet a
  pin away from its recomputed access points (`runs/shift_hold.rst`), not yet
  tried. The list of those pins is kept for the same edited database, so a
  repeated route starts with their nets freed; the first route of a new
  database still stops.
- The Liberty models have no arcs on the 106 AXI4-Lite data ports, whose
  registers run on `clk_lite`, generated inside the block; the integration
  notes give their budget against the `s_axil_aclk` pin.
- The RTL check's read of the finished netlist takes 45 to 55 minutes on this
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
notes leave the chip what the block's measured drop does not use; the flow's
timing of the shift mode (scan enable held at the scan flops' SE pins, clock
gates free) reads hold on input paths lower than the sign-off command (A0:
+1.00 ps at `axi_master.rdata_q[55]` D against the command's worst of
+5.24 ps), so the hold round may buffer paths that sign-off would pass, and
its trigger of 1 ps lies just under A0's +1.00 ps, which it therefore leaves
as it is; B0's sign-off hold at FF, +0.92 ps at the scan-in pin of
`lanes[6].lane_unit.copy[0].key[63]`, is under that trigger, because the
round's functional session read that pin at +1.87 ps before the route of the
shift session's buffers moved it; the hold round and the edit step share about
20 lines of legalisation code and the summary procedure with the other ECO
scripts, which were not factored out because a change to those scripts would
rebuild both revisions' ECO.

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
| `make final` | A0 from the RTL to the finished database, GDS, netlist and SPEF (`synth floorplan pdn place scan cts groute route`, then the ECO: hold buffers for the shift mode, repairs on the extraction, a plain detailed route, threshold swaps in place, and a hold round at FF in each mode with its own route when it adds buffers) |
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

Machine: the detailed router peaks near 39 GB and the sign-off command with
`-j 14` near 80 GB (three Yosys sessions of 16 to 18 GB in its RTL check, 35 GB
in its routing check), so 48 GB of memory needs about 70 GB of swap, and no
route may run beside the command. A0 to GDS took 3 hours 24 minutes in run
`release_build` and 4 hours 34 minutes in run `shift_hold`; in run
`rtl_repairs` the sign-off command took 63 minutes on A0 and 73 on B0.
