# Becrux-TME

Becrux-TME is the posted-receive tag-matching engine of one 400G port of an
HPC NIC. It keeps posted receives (posts) in arrival order, holds the oldest
2,048 in an on-chip window that is searched eight entries per cycle, spills
newer posts through two staging memories to 64-entry segments in host memory
over AXI4, and returns the buffer handle of the oldest post that matches each
incoming message header (probe). Registers sit behind an AXI4-Lite port on a
half-rate clock. The block is one flat level, `becrux_tme`, in ASAP7 at
850 MHz, with 12 SRAM macros on an L-shaped outline. Two revisions are
delivered: A0, and B0, a timing ECO of the routed A0 database against tighter
hold and transition limits, with RTL, clock tree, macros and pins frozen.

![Finished A0](doc/layout_final.png)

The finished A0 of run `closure` (291.06 um outline), drawn by
`flow/layout_boxes.tcl` and `flow/layout_picture.py` (`make picture`):
memories in blue, standard cells in grey, fillers left out.

## Status

A0 is signed off on the sign-off command's release bars; B0 is not signed
off, and there is no release 1.0.

- **A0**: `signoff run signoff/becrux_tme.toml --release` on commit 33f9db6,
  with the finished A0 of run `closure`, ended with **SIGNOFF PASS**: 29
  checks passed (DRC, LVS, routing, slack, electrical, equivalence, the RTL
  match, gate-level simulation, the bench, coverage, mutants, power and drop
  among them), with frozen, antenna, rebuilt, levels and faults not
  applicable (`runs/closure.rst`).
  The build is `make signoff` of commit e95f51e in a clean clone with an empty
  build folder, carried on to commit 0f87faa, at which only the new
  threshold-swap step after the ECO route and finishing ran; the other stages
  were kept because the content of their inputs was unchanged, and the ECO
  route's stamp was rewritten by hand for a script change that this edit
  does not reach (`runs/closure.rst`). So no single `make signoff` from an
  empty build folder has run on one commit; its parts were run one by one.
  The own checks passed on that database.
- **B0**: built on that A0 by the ECO stage of commit 0f87faa, it missed
  setup (-20.99 ps at SS) and the 120 ps transition limit (7 pins, worst
  211.6 ps) after its route, because the ECO's repair read each net that it
  creates as a net without wire (design review finding T8). A routed trial
  with an estimate for those nets met both on the flow's extraction (setup
  +21.51 ps, no pin over 114 ps; `runs/b0_rounds.rst`), and that fix is in
  the flow from commit 24ffe18. Since it changes A0's ECO as well, A0 and B0
  are being rebuilt by `make signoff` of that commit from an empty build
  folder (run `release_build`); B0 has not been through the sign-off
  command.

**RTL freeze.** The RTL was frozen at commit 57afc46, and the outline was
fixed at commit 3162561 from the measured cell area of that RTL at 52%
utilization: a 291.06 um square less its northeast quarter, 84,716 um2 of
bounding box (the die-area goal) and 63,537 um2 of die. Two changes have been
made since, each for a failing test: commit c099217 for the four-state reset
simulation (design review finding T1), and commit e95f51e for the stream read
error at the probe's bound (finding T2).

## Results

Timing is at SS, 0.63 V, 100 C and at FF, with 5% OCV, the 35 ps setup and
5 ps hold uncertainty (10 ps in B0) and the 10% derate of the memories, on
parasitics extracted from the routed design. The memories have only a typical
timing view, so every slack is an estimate. Sign-off figures are the
`signoff` command's; the records are in `runs/`, the run table is
`runs/runs.rst`.

| Target | Requirement | A0 | B0 | Run and commit |
|---|---|---|---|---|
| Function | twelve bench runs pass | 12 of 12 on the RTL (bench 15 of 15 items), both netlists in gate-level simulation (24 of 24), final netlist equal to the synthesized one and to the RTL (equiv 6 of 6, rtl 6 of 6) | same RTL; its netlist checks not run | A0: `closure` sign-off, 33f9db6 |
| Throughput | at least 333 matches per 1,000 cycles | 435 | same RTL | bench, 33f9db6 |
| First-row latency | at most 8 cycles | 6 | same RTL | bench, 33f9db6 |
| Full-window scan | 8 entries per cycle | 259 cycles for 256 rows | same RTL | bench, 33f9db6 |
| Coverage | 90% of lines and branches | 97.14% of lines, 96.99% of branches (coverage 3 of 3) | same RTL | `closure` sign-off; figures of a3e26c0, same RTL |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 (mutants 2 of 2) | same RTL | `closure` sign-off |
| Core clock | 850 MHz (1,176 ps) at SS | setup +29.18 ps (sign-off, slack 42 of 42); +19.79 ps in the flow's one-corner report | -20.99 ps at SS after the ECO route and swaps (OpenSTA at SS alone on the flow's extraction, as in the stage's own report); missed | A0: `closure`, 33f9db6; B0: `b0_rounds` |
| Hold | 5 ps uncertainty (B0 10 ps), SS and FF | +4.48 ps (sign-off, worst mode and corner); +5.59 ps at FF in the flow's report | +2.87 ps, the stage's report with both corners loaded | same |
| Max transition | 160 ps (B0 120 ps) on data nets | no pin over 160 ps (electrical 13 of 13) after one threshold swap | 7 pins over 120 ps, worst 211.6 ps; missed | same |
| Vt mix | SLVT at most 25% of cells | 20 of 91,694 cells (0.02%) | not run | A0: own check on `closure` |
| Hold buffers | under 8% of cell area | 3.47% | not run | same |
| Power and static IR drop | within 2% per rail at SS | 92.3 mW; 0.79% on VDD, 0.45% on VSS (ir 2 of 2) | not run | `closure` sign-off |
| Routing and DRC | M2 to M7 signals, M8 and M9 supply, clean | routing 6 of 6, DRC 3 of 3 (the deck on 180 of the die's 900 windows), LVS 7 of 7 | ECO route 0 violations; checks not run | same |
| Scan | 16 chains, shift simulation | 16 chains, 14,639 flops, 1,921 bits at the scan outputs, 0 wrong | not run | own check on `closure` |
| Reset | no control output unknown after reset | none unknown (PASS) | not run | same |
| B0 ECO | at most 3% of standard cells moved | | 49 moved of 103,133 by the ECO's own count (0.05%); the own check not run | `b0_rounds` |
| Die area | at most 84,716 um2 of bounding box | 84,716 um2 (goals 3 of 3) | same outline | `closure` sign-off |
| Size | about 50,000 placed cells, 12 memories | 91,694 standard cells (fillers and taps aside) and 12 memories; 79,315 cells synthesized | | `closure` |

The plan's estimate was about 50,000 placed cells; the measured count is
91,694 standard cells on the finished A0. `LANES` is 8, the value that gives the twelve memories of the
requirements, and most of the logic is sized by rows and slots rather than by
lanes: trial synthesis at 6, 8 and 9 lanes gave 66,723, 72,028 and 74,112
cells (`runs/trial_synthesis.rst`).

## Closed and open

Closed: the specification and interface, the design review table
(`doc/design_review.rst`, findings R1 to R20, S1 to S5 and T1 to T8), the
Python reference model and trace checker, the two Murphi models, the full-size
RTL with the twelve memories, the self-checking testbench, coverage and the
mutant bars, the constraints of both modes, RTL freeze with the fixed outline,
the flow from synthesis to GDS driven by make, the own checks with their bad
cases, the layer RC fitted to the extraction, the plain ECO route, the
threshold-swap step after it, A0's sign-off on the release bars, and A0's
hand-off views of the signed-off database (`runs/handoff_views.rst`), with a
usable arc for the forwarded clock `s_axil_aclk` and SDC that stand alone.

Open, with the reason (B0's sign-off items are also in `signoff/pending`):

- B0: sign-off, own checks and views have not run; the B0 that ran missed
  setup and transition (finding T8), and the fix is in the flow at commit
  24ffe18, whose rebuild of both revisions is run `release_build`.
- Release 1.0: not made, since B0 is not signed off.
- One `make signoff` of both revisions from an empty build folder on one
  commit has not run: it takes longer than a working session on this
  machine, and A0's sign-off rests on a build whose stages were kept by their
  content stamps (`runs/closure.rst`).
- ECO route: each DRT-1231 stop (a pin of an untouched cell without an access
  point) costs a route from the start; A0's rebuild met two, B0's none. The
  stage clears the recorded pin access of every cell, which may be their
  cause; not established. The route walks the whole die in its first
  iterations: 67.6 minutes for A0's 169 nets, about 77 minutes of running
  for B0's 3,831.
- The Liberty models have no arcs on the 106 AXI4-Lite data ports, whose
  registers run on `clk_lite`, a clock generated inside the block; the
  integration notes give their budget against the `s_axil_aclk` pin.
- Cell count: about 1.8 times the planned 50,000 placed cells, see Results.

Weaknesses found and kept listed: the pipeline model does not check the
full-size argument for two lanes sharing a payload memory; sequence-number
bits 17 and above are never exercised by the bench (over 131,072 posts); four
mutants of 30 and three of the 20 control mutants survive (4, 9, 15 and 24;
94, 97 and 107, as the sign-off's mutant report lists them); the DRC deck
runs on 180 of the die's 900 windows, as the sign-off command draws them;
the specification's Drop section gives the whole 2% to the block, while the
integration notes leave the chip what the block's measured drop does not use.

## Building, testing and hand-off views

Tools: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, rumur (for `make model`), Python 3 with pytest, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off and is required.

The test command, run by CI (`.ci/run`):

    make test

It runs the model tests, then `signoff run signoff/becrux_tme.toml --only
lock,design,bench,coverage,mutants` beside the flow through placement and scan
stitching (`make ci-flow`) and the project's checks of the floorplan and scan
targets with their bad cases, and last the early sign-off on the stitched
database.

Other targets, each writing into `build/` and running a stage again only when
the content of its inputs changes:

| Target | What it does |
|---|---|
| `make final` | A0 from the RTL to the finished database, GDS, netlist and SPEF: `synth floorplan pdn place scan cts groute route`, then the ECO (`eco`: repairs on the extraction, a plain detailed route, and threshold swaps in place for slew that the route left) |
| `make b0` | B0: the ECO stage on the finished A0 database against `eco/b0.sdc`, into `build/becrux_tme_b0/` |
| `make signoff` | A0 to GDS, `signoff run` with the reports and own checks beside it, then B0 built and signed off (`checks-b0`, `signoff-b0`); fails if any part of either fails |
| `make views` (`views-a0`, `views-b0`) | hand-off views of each revision into `build/views/becrux_tme/` and `build/views/becrux_tme_b0/`: GDS, abstract LEF with the L's obstructions, netlist, and at SS and FF the Liberty model, SPEF and a stand-alone SDC of each mode, each read back in OpenSTA |
| `make reports` | clock and timing reports of a stage (`STAGE=final`), one corner a session |
| `make checks`, `make checks-b0`, `make check-tests` | the own checks on each finished revision, and each own check on its bad input |
| `make bumps`, `make ir-floorplan` | the bump feed points for sign-off, and the static drop at floorplan |
| `make picture`, `make model` | the layout picture; the Murphi models (outside CI) |

The hand-off items are, for each revision, the routed database
(`build/becrux_tme/final.odb`, `build/becrux_tme_b0/final.odb`) and the views
above; `doc/integration.rst` tells the chip team how to use them.

The own checks are the scan shift simulation through all 16 chains, a
four-state simulation in Icarus in which no control output is unknown after
reset, the SLVT share of cells, the hold-buffer share of cell area, the
floorplan and utilization on the L, the drop at floorplan, and for B0 the
share of standard cells that the ECO moved or removed against the 3% limit.
The design is one flat level, so there is no flat-timing script across
levels.

Machine: the detailed router peaks near 37 GB, and the sign-off command with
`-j 14` near 72 GB (its RTL check runs three Yosys sessions of 16 to 18 GB,
its routing check holds 35 GB), so a machine of 48 GB needs about 60 GB of
swap and must not run a route beside the command. On this machine the A0 flow
from an empty build folder takes about 3 hours 40 minutes (1 hour 48 minutes
of it detailed routing on 14 threads, an hour or more for the ECO route), the
A0 sign-off about 65 minutes alone, and B0 its ECO route and sign-off after
that, so `make signoff` of both revisions takes longer than one working
session.
