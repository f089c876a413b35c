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

The finished A0 of run `release_build` (291.06 um outline; `make picture`):
memories in blue, standard cells in grey, fillers left out.

## Status

A0 was signed off at commit 24ffe18; B0 is not signed off, and there is no
release 1.0. The figures below are those of run `release_build`; run
`shift_hold` (`runs/shift_hold.rst`, commit a8d911b) changed the ECO since.

- **A0**: `make signoff` of commit 24ffe18, in a clean clone with an empty
  build folder, built A0 from the RTL to GDS and ran `signoff run
  signoff/becrux_tme.toml --record` on it: **SIGNOFF PASS**, 28 checks passed
  (DRC, LVS, routing, slack, electrical, equivalence, the RTL match,
  gate-level simulation, bench, coverage, mutants, power and drop among them;
  frozen, antenna, rebuilt, levels, faults and record not applicable), and the
  own checks passed (run `release_build`, `runs/release_build.rst`). The
  figures are recorded in `runs/signoff.csv`. Since then the ECO has a
  shift-mode hold step, which adds 6 hold buffers to A0: the A0 of the current
  flow was rebuilt from an empty build folder (run `shift_hold`) and passed the
  command's timing checks alone (`--only slack`: setup +29.46 ps, hold
  +5.63 ps) and the own checks (scan shift 0 wrong, reset PASS, SLVT 0.02%,
  hold buffers 3.47%, floorplan 9 of 9), but has not had a whole sign-off
  run.
- **B0**: built on the A0 of `release_build` by the same `make signoff`, its
  sign-off command gave **SIGNOFF FAIL** on one item: hold in shift mode at FF
  was -0.44 ps on one of 31,450 endpoints (`scan_in[15]` to
  `csr.ar_addr[5]`), because the ECO's edit step timed the functional mode
  only and B0 doubles the hold uncertainty (27 checks passed: setup +8.44 ps,
  no pin over 120 ps, frozen 6 of 6, DRC, LVS, equivalence, gate-level
  simulation, power and drop; own checks passed, 0.06% of cells moved). The
  fix is the ECO's shift-mode hold step (`flow/eco_shift.tcl`, commit
  a8d911b). On the A0 of run `shift_hold`, B0's edit step with it gives 119
  scan-in pins a hold buffer and leaves none under its 5 ps margin, but B0
  has not been routed or signed off with it.

## Results

Timing is at SS (0.63 V, 100 C) and FF with 5% OCV, 35 ps setup and 5 ps hold
uncertainty (10 ps in B0) and the 10% memory derate, on parasitics extracted
from the routed design. The memories have a typical timing view only, so every
slack is an estimate. Figures are the `signoff` command's unless the row says
otherwise; records are in `runs/`, the run table in `runs/runs.rst`.

| Target | Requirement | A0 (`release_build`, 24ffe18) | B0 (`release_build`, 30b201a) |
|---|---|---|---|
| Function | twelve bench runs pass | bench 15 of 15 items on the RTL, gate-level simulation of both netlists 24 of 24, final netlist equal to the synthesized one and the RTL (equiv 6 of 6, rtl 6 of 6) | same RTL; gate-level simulation 24 of 24, equiv 6 of 6 on the B0 netlist |
| Throughput | at least 333 matches per 1,000 cycles | 435 | same RTL |
| First-row latency | at most 8 cycles | 6 | same RTL |
| Full-window scan | 8 entries per cycle | 256 rows in 259 cycles | same RTL |
| Coverage | 90% of lines and branches | 97.14% of lines, 96.99% of branches (coverage 3 of 3) | same RTL |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 (mutants 2 of 2) | same RTL |
| Core clock | 850 MHz (1,176 ps) at SS | setup +29.49 ps (slack 42 of 42) | setup +8.44 ps |
| Hold | 5 ps uncertainty (B0 10 ps), SS and FF | +4.33 ps (shift mode at FF), +5.72 ps in func mode | -0.44 ps in shift mode at FF (`scan_in[15]` to `csr.ar_addr[5]`, 1 endpoint); +4.65 ps in func mode at FF; missed |
| Max transition | 160 ps (B0 120 ps) on data nets | 0 pins over, worst 146.7 ps (electrical 13 of 13) | 0 pins over 120 ps after 25 threshold swaps, worst 113.1 ps |
| Vt mix | SLVT at most 25% of cells | 20 of 91,694 (0.02%), own check | 27 of 93,671 (0.03%) |
| Hold buffers | under 8% of cell area | 3.47%, own check | 3.53% |
| Power and static drop | within 2% per rail at SS | 92.31 mW; 0.79% VDD, 0.45% VSS (ir 2 of 2) | 92.44 mW; 0.79% VDD, 0.45% VSS (ir 2 of 2) |
| Routing and DRC | M2 to M7 signals, M8 and M9 supply, clean | routing 6 of 6, DRC 3 of 3 (the deck on 180 of 900 windows), LVS 7 of 7 | routing 6 of 6, DRC 3 of 3, LVS 7 of 7 |
| Scan | 16 chains, shift simulation | 16 chains, 14,639 flops, 1,921 bits at the scan outputs, 0 wrong, own check | the same on the B0 netlist, 0 wrong |
| Reset | no control output unknown after reset | none (four-state simulation PASS), own check | none on the B0 netlist |
| B0 ECO | at most 3% of standard cells moved | | 54 moved, 0 removed of 91,694 standard cells (0.06%), own check; frozen 6 of 6 |
| Die area | at most 84,716 um2 of bounding box | 84,716 um2 (goals 3 of 3) | same outline |
| Size | about 50,000 placed cells, 12 memories | 91,694 standard cells (fillers and taps aside), 12 memories; 79,315 synthesized | |

The plan estimated about 50,000 placed cells; the measured count is 91,694.
`LANES` is 8, the value that gives the twelve memories, and most of the logic
is sized by rows and slots rather than lanes: trial synthesis at 6, 8 and 9
lanes gave 66,723, 72,028 and 74,112 cells (`runs/trial_synthesis.rst`).

The RTL was frozen at commit 57afc46 and the outline fixed at commit 3162561.
Two changes were made after freeze, each for a failing test: commit c099217
(four-state reset, design review finding T1) and commit e95f51e (the stream
read error at the probe's bound, finding T2).

## Closed and open

Closed: specification and interface, the design review table
(`doc/design_review.rst`, R1 to R20, S1 to S5, T1 to T8), the reference
model and the Murphi models, the full-size RTL, the testbench with its
coverage and mutant bars, the constraints of both modes, the flow from RTL to
GDS under make, the own checks with their bad cases, the plain ECO route, and
A0's sign-off from one `make signoff` of a named commit, and A0's hand-off
views of that build, each read back in OpenSTA (`runs/handoff_views.rst`).

Open, with the reason (B0's sign-off row is in `signoff/pending`):

- B0 hold in shift mode at FF, -0.44 ps on one endpoint in run
  `release_build`: the fix (the ECO's shift-mode hold step) is in the flow,
  and B0's route, own checks and sign-off with it are still to run (about
  3 hours 15 minutes on the current machine).
- A0 of the current flow: a whole sign-off run (its timing checks and own
  checks pass); its ECO differs from the signed-off A0 by 6 hold buffers.
- B0's hand-off views, the `--release` runs of both revisions and release
  1.0: after both pass. `make signoff` from an empty build folder takes about
  4 hours 35 minutes for A0 to GDS on the current machine, then A0's command,
  B0's build and B0's command, about 8 hours in all; the two commands cannot
  run side by side in 48 GB of memory and 72 GB of swap.
- ECO route: the same two pins of untouched scan flops stop the router with
  DRT-1231 in every A0 build, each stop costing a route from the start (48
  minutes in run `shift_hold`); a reading of the router's source points at
  kept wires that meet a pin away from its recomputed access points
  (`runs/shift_hold.rst`), not yet tried.
- The Liberty models have no arcs on the 106 AXI4-Lite data ports, whose
  registers run on `clk_lite`, generated inside the block; the integration
  notes give their budget against the `s_axil_aclk` pin.

Weaknesses kept listed: the pipeline model does not check the full-size
argument for two lanes sharing a payload memory; sequence-number bits 17 and
above are never exercised by the bench; four of 30 mutants and three of the 20
control mutants survive (4, 9, 15 and 24; 94, 97 and 107); the DRC deck runs on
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
`shift_hold`; the sign-off command about an hour, and B0 about 2 hours more
and its sign-off as long again.
