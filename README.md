# Becrux-TME

Becrux-TME is the posted-receive tag-matching engine of one 400G port of an
HPC NIC. It keeps posted receives (posts) in arrival order, holds the oldest
2,048 in an on-chip window that is searched eight entries per cycle, spills
newer posts through two staging memories to 64-entry segments in host memory
over AXI4, and returns the buffer handle of the oldest post that matches each
incoming message header (probe). Registers sit behind an AXI4-Lite port on a
half-rate clock. The block is one flat level, `becrux_tme`, in ASAP7 at
850 MHz, with 12 SRAM macros on an L-shaped outline.

![Routed becrux_tme](doc/layout_final.png)

The picture is the finished A0 of run `closure` (291.06 um outline),
drawn by `flow/layout_boxes.tcl` and `flow/layout_picture.py` (`make
picture`): the memories in blue, standard cells in grey, fillers left out.
The eight key banks stand in two mirrored rows in the west arm around the
band that holds the probe register, valid array, row list and select. The
payload pair stands against the notch, and the staging pair at the east edge
of the south arm.

## Status

The design is **not signed off**. No `make signoff` has yet run on the
current sources. The last whole sign-off is that of commit fe49471 (run
`second_pass`, SIGNOFF FAIL with 24 checks passing), and what it left open is
now fixed in the flow or the RTL but not yet signed off:

- The stream's read-error path returned DEFERRED with a cursor at the probe's
  bound. A directed bench case found it, and the RTL was changed after freeze
  at commit e95f51e (design review finding T2, `runs/closure.rst`).
- The ECO stage's router, which held unchanged wires as special nets, left
  corner-spacing and end-of-line violations. The ECO now runs a plain detailed
  route of the whole database. The third pass's database, re-routed this way,
  passes the sign-off routing check, 6 of 6 items (`runs/closure.rst`).
- The repair before routing worked on layer RC that were up to 31% low in
  capacitance and had no margin, so the ECO round after a clean route still
  added 143 buffers. With layer RC fitted to the extraction, a 20% slew margin
  and port buffers at their pins, the rebuild's ECO round added 54 cells and
  moved or resized none (`runs/rc_estimate.rst`, `runs/closure.rst`).
- B0's stage repairs setup after its slew and hold buffers. On the third
  pass, seven Vt swaps took its estimated setup from -18.9 ps to +21.2 ps
  (`runs/b0_rounds.rst`). B0 has not been routed or signed off since.

The rebuild `closure` (`make signoff` of commit e95f51e in a clean clone with
an empty build folder) finished A0: detailed routing with 0 violations in 1
hour 48 minutes, the ECO route with 0 violations on its third attempt (the
first two stopped with DRT-1231 on pins of untouched cells), GDS, and the
flow's reports on the extraction of the finished design: setup +19.79 ps at
SS, hold +5.59 ps at FF, with 2 pins over the 160 ps limit at SS (168.95 ps
at worst). The run was stopped while the sign-off command ran, after size,
structure, design, equivalence, bench, crossings, placement, coverage and LVS
had passed, so there is no sign-off verdict. The own checks on it passed:
scan shift (16 chains, 0 wrong bits), four-state reset, SLVT 0.02% and hold
buffers 3.47% of cell area.
From an empty build folder, `make signoff` of both revisions takes about
8 hours on this machine: 3 hours 40 minutes of A0 flow with the ECO route,
then A0's sign-off of about 2 hours 40 minutes beside B0's ECO, route and
sign-off.

**RTL freeze.** The RTL was frozen at commit 57afc46, and the outline was
fixed at commit 3162561 from the measured cell area of that RTL at 52%
utilization: a 291.06 um square less its northeast quarter, 84,716 um2 of
bounding box (the die-area goal of the limits) and 63,537 um2 of die. Two
changes have been made since, each for a failing test: commit c099217 for the
four-state reset simulation (finding T1), and commit e95f51e for the stream
read error at the bound (finding T2).

## Results

Timing is at SS, 0.63 V, 100 C and at FF, with 5% OCV, the 35 ps setup and
5 ps hold uncertainty (10 ps in B0) and the 10% derate of the memories, on
parasitics extracted from the routed design. The memories have only a typical
timing view, so every slack is an estimate. A0 figures from `closure` are of
the current sources up to the ECO edits; figures from `second_pass` and
`third_pass` are of the flow before the fixes above, whose sign-off the
current sources have not repeated. Records are in `runs/`, the run table is
`runs/runs.rst`.

| Target | Requirement | A0 | B0 | Run and commit |
|---|---|---|---|---|
| Function | twelve bench runs pass | 12 of 12 on the RTL, with the new stream-error and reset-swap cases; the final netlist equal to the synthesized one (equiv) | same RTL | `closure` sign-off (bench, equiv), commit e95f51e |
| Throughput | at least 333 matches per 1,000 cycles | 435 | same RTL | bench, e95f51e |
| First-row latency | at most 8 cycles | 6 | same RTL | bench, e95f51e |
| Full-window scan | 8 entries per cycle | 259 cycles for 256 rows | same RTL | bench, e95f51e |
| Coverage | 90% of lines and branches | 97.14% of lines, 96.99% of branches | same RTL | `signoff run --only coverage,mutants`, a3e26c0 |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 17 of 20 (85%) | same RTL | same run |
| Gate-level simulation | netlists simulate as the RTL | passed on the RTL of c099217; not run since the RTL change | not run | `second_pass`, fe49471 |
| Core clock | 850 MHz (1,176 ps) at SS | setup +19.79 ps on the finished design (flow's extraction), TNS 0; sign-off's slack check not run | estimated +21.2 ps after the edits on the third pass; not routed | `closure`, e95f51e; `b0_rounds` |
| Hold | 5 ps uncertainty (B0 10 ps), SS and FF | +5.59 ps at FF in the functional mode, +24.00 ps at SS in the shift mode, on the finished design | estimated +5.02 ps after the edits | `closure`; `b0_rounds` |
| Max transition | 160 ps (B0 120 ps) on data nets | 2 pins over 160 ps at SS on the finished design (168.95 and 163.98 ps), 19 before the ECO; open | 40 pins over 120 ps in the first run; the stage is changed and not yet routed | `closure`; `third_pass` |
| Vt mix | SLVT at most 25% of cells | 19 of 91,694 cells (0.02%) | not run | `closure`, own check |
| Hold buffers | under 8% of cell area | 3.47% | 3.19% (first run) | `closure`, `third_pass`, own check |
| Static IR drop | within 2% per rail at SS | 0.80% VDD, 0.45% VSS (sign-off), 1.48% VDD and 0.71% VSS at floorplan | same grid | `full_pass`, `ir_floorplan` |
| Routing | M2 to M7 signals, M8 and M9 supply, clean | 0 overflow and 0 router violations before the ECO; the plain ECO route passes the routing check, 6 of 6, on the third pass's database; open on the rebuild | 194 ECO-route violations in the first run, with the held-wire router | `closure`; `third_pass` |
| Scan | 16 chains, shift simulation | 16 chains, 14,639 flops, 1,921 bits at the scan outputs, 0 wrong | not run since the first B0 run | `closure`, own check |
| Reset | no control output unknown after reset | none unknown after reset (PASS) | not run since the first B0 run | `closure`, own check |
| B0 ECO | at most 3% of standard cells moved | | 0.10% in the first run; 90 moved of 103,137 after the trial's edits | `third_pass`, `b0_rounds` |
| Die area | at most 84,716 um2 of bounding box | 84,716 um2 (291.06 um square less its northeast quarter) | same outline | `closure` floorplan |
| Size | about 50,000 placed cells, 12 memories | 92,478 placed cells, 12 memories | | `full_pass` |

The plan's estimate was about 50,000 placed cells; the measured count is
92,478. `LANES` is 8, the value that gives the twelve memories of the
requirements, and most of the logic is sized by rows and slots rather than by
lanes: trial synthesis at 6, 8 and 9 lanes gave 66,723, 72,028 and 74,112
cells (`runs/trial_synthesis.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (`becrux_tme.sv` is the top) |
| `tb/` | self-checking testbench (twelve runs) and behavioural models of the memories (`tb/sram/`) |
| `model/` | Python reference model and trace checker; Murphi models in `model/murphi/` |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, open items (`pending`), own checks (`checks/`) |
| `doc/` | specification, interface, design review, model checking, integration notes |
| `runs/` | run table and records |
| `tests/` | tests of the model and the own checks, with their cases |

## Building and testing

Tools: Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, rumur (for `make model`), Python 3 with pytest, the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`, and the `signoff`
command, which is the project's sign-off and is required.

The test command, run by CI:

    make test

It runs the model tests, then `signoff run signoff/becrux_tme.toml --only
lock,design,bench,coverage,mutants` beside the flow through placement and scan
stitching (`make ci-flow`) and the project's checks of the floorplan and scan
targets with their bad cases, and last the early sign-off on the stitched
database. A clean clone of commit de08e15 ran `.ci/run` with an empty HOME in
18 minutes 26 seconds and exited 0 (`runs/ci_clean.rst`).

Other targets, each writing into `build/becrux_tme/` and running a stage
again only when the content of its inputs changes:

| Target | What it does |
|---|---|
| `make synth floorplan pdn place scan cts groute route eco final` | one stage each, to the finished database, GDS, netlist and SPEF; `eco` repairs slew and hold on the routed database |
| `make signoff` | every stage of A0, then `signoff run` with the reports and the own checks beside it, and B0 built and signed off while A0's sign-off runs |
| `make reports` | clock and timing reports of a stage (`STAGE=final`), one corner a session |
| `make checks`, `make check-tests` | the own checks on the finished design, and each on its bad input |
| `make bumps`, `make ir-floorplan` | the bump feed points for sign-off, and the static drop at floorplan |
| `make views` | hand-off views of A0 and B0 into `build/views/becrux_tme/` and `build/views/becrux_tme_b0/`: GDS, abstract LEF, netlist, and at SS and FF the Liberty model, SPEF and the SDC of each mode, each SDC read back in OpenSTA on the written netlist |
| `make b0`, `make checks-b0`, `make signoff-b0` | the B0 stepping: the ECO stage on the finished A0 database against the B0 constraints (`eco/b0.sdc`), its own checks with the count of moved cells, and its sign-off (`signoff/becrux_tme_b0.toml`) into `build/becrux_tme_b0/` |
| `make picture`, `make model` | the layout picture; the Murphi models (outside CI) |

The own checks are the scan shift simulation through all 16 chains, a
four-state simulation in Icarus in which no control output is unknown after
reset, the SLVT share of cells, the hold-buffer share of cell area, the
floorplan and utilization on the L, and the drop at floorplan, and for B0 the
share of standard cells that the ECO moved or removed against the 3% limit.
The design is one flat level, so there is no flat-timing script across
levels.

The detailed router peaks near 37 GB, the ECO stage's router near 39 GB,
the sign-off command's RTL check at 29 GB and its mutant check at two
sessions of 16 GB, so a machine of 48 GB must run nothing else beside them or
have swap space. In run `closure`, `make final` took 33 minutes to global route, 1 hour 48
minutes of detailed routing on 14 threads, and the ECO route about an hour
for each attempt.

## Closed and open

Closed: the specification and interface, the design review table
(`doc/design_review.rst`, findings R1 to R20, S1 to S5 and T1 to T7), the
Python reference model and trace checker, the two Murphi models, the full-size
RTL with the twelve memories, the self-checking testbench, coverage and the
mutant bars, the constraints of both modes, RTL freeze with the fixed outline,
the flow from synthesis to GDS driven by make, the own checks with their bad
cases (the moved-cell check now with escaped cell names), the layer RC fitted
to the extraction, the plain ECO route, B0's setup repair, and the hand-off
views of both revisions of the third pass (`runs/handoff_views.rst`), with a
usable arc for the forwarded clock `s_axil_aclk` and SDC that stand alone.

Open, with the reason (the sign-off items are also in `signoff/pending`):

- No sign-off of the current sources: the rebuild `closure` was stopped while
  its sign-off command ran, so there is no sign-off verdict, no `runs/signoff.csv` of a current run (it is still the
  first pass's), and no release.
- A0 slew: 2 pins over 160 ps at SS on the finished design, on a net that
  the ECO round had repaired with a 10% margin and its own route lengthened
  (`place21047/A`, 161.5 ps before the round, 168.95 ps after).
- ECO route restarts: each DRT-1231 stop (a pin of an untouched cell without
  an access point) costs a new route from the start. The rebuild met two, one
  in iteration 0 and one in iteration 1, on scan inputs of flops with no
  changed cell within 3 um. The stage clears the recorded pin access of every
  cell, which may be their cause; this is not established.
- ECO route time: the plain detailed route walks the whole die in its first
  three iterations, about an hour on 14 threads however small the edit (87.8
  minutes on the third pass). An edit that changes no net now skips it.
- DRC and routing of A0 (`signoff/pending`): the corner-spacing and
  end-of-line items of the held-wire ECO route stay listed until the sign-off
  runs on the rebuild. The routing check passes on the third pass re-routed
  with the plain route; the DRC deck has not run on it.
- B0: not routed, checked or signed off with the changed stage; its setup,
  slew and routing rows stay in `signoff/pending`. `make signoff` now builds
  and signs off B0 after A0.
- The Liberty models have no arcs on the 106 AXI4-Lite data ports, whose
  registers run on `clk_lite`, a clock generated inside the block; the
  integration notes give their budget against the `s_axil_aclk` pin.
- B0's first ECO route changed the wiring of most clock nets
  (`runs/handoff_views.rst`); the frozen clock-tree check has not run on B0.
- Time: both revisions' `make signoff` from an empty build folder takes about
  8 hours on this machine.
- Cell count: about 1.8 times the planned 50,000 placed cells, see Results.

Weaknesses found and kept listed: the pipeline model does not check the
full-size argument for two lanes sharing a payload memory; sequence-number
bits 17 and above are never exercised by the bench (over 131,072 posts); four
mutants of 30 and three of the 20 control mutants survive (listed in the
sign-off's mutant report, reasons for the first pass's in `runs/full_pass.rst`);
the specification's Drop section gives the whole 2% to the block, while the
integration notes leave the chip what the block's measured drop does not use.

