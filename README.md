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

The picture is the finished design of run `third_pass` (291.06 um outline),
drawn by `flow/layout_boxes.tcl` and `flow/layout_picture.py` (`make
picture`): the memories in blue, standard cells in grey, fillers left out.
The eight key banks stand in two mirrored rows in the west arm around the
band that holds the probe register, valid array, row list and select. The
payload pair stands against the notch, and the staging pair at the east edge
of the south arm.

## Status

The design is **not signed off**. The first full pass (`runs/full_pass.rst`)
took the frozen RTL from an empty build folder to a routed database with no
router violations, a GDS and the whole `signoff run`, which ended with SIGNOFF
FAIL: 22 checks pass, parasitics, power and drop pass after the renaming of
the scan port buffers, and slew, one hold path and the four-state reset
simulation are open. The RTL check, killed for memory in that run, passed its
six proofs when run alone. What failed or could not run stands in
`signoff/pending` and under Open items below.

The second pass (`runs/second_pass.rst`) rebuilt the RTL of commit c099217,
with the RTL fix for the reset failure, from a clean clone of commit fe49471,
through detailed routing (0 violations after 5 hours 6 minutes), the timing
ECO stage, finishing, GDS and the whole `make signoff`. The ECO stage holds
every unchanged wire as fixed metal and routes only the nets of the 159
changed cells and the nets whose wires cross them (940 nets, 34 minutes); its
router left 8 end-of-line violations on M2. The sign-off command ended with
**SIGNOFF FAIL**: 24 checks pass, and routing, drc, slack and electrical
failed. Slack and electrical failed only because the first pass's hold and
slew rows in `signoff/pending` had nothing left to cover, and those rows are
now removed; drc failed on 186 corner-to-corner spacing markers on M2 and M3
beside wires of the ECO route, and routing on 6 of its 11 items, which were
not read before that machine was replaced. The own checks all passed,
the four-state reset simulation on the final netlist among them. The open
items are in `signoff/pending` and under Open items below.

The third pass (`runs/third_pass.rst`) rebuilt commit 5a51abc, the flow of
fe49471 with the detailed route on 14 threads, from an empty build folder on
a replaced machine: detailed routing with 0 violations in 1 hour 57 minutes,
the same ECO and the same timing. The routing check, run alone on it, names
the six failing items: 294 corner-spacing violations on M2 to M5 and 4
end-of-line markers on M2, all between a wire of the ECO route and a held
wire. The 290 on M2 and M3 are the deck's M2.S.6 and M3.S.6 markers on the
whole die, one for one, and 239 of them are at patches that the ECO router
added to new wires. The ECO router, which sees held wires as special nets,
reported none of them; the repair is open.

**RTL freeze.** The RTL was frozen at commit 57afc46, and the outline was
fixed at commit 3162561 from the measured cell area of that RTL at 52%
utilization: a 291.06 um square less its northeast quarter, 84,716 um2 of
bounding box and 63,537 um2 of die. One change has been made since, at commit
c099217, for a failing test: the four-state reset simulation of the first pass
left three control outputs unknown after reset (`runs/reset_xsim.rst`, design
review finding T1). The core now holds its register handshake in reset for 12
`clk` cycles after the AXI4-Lite reset, and the read data register is reset.
Any later RTL change needs a reason from a report, a review finding or a
failing test.

The figures below come from the runs named in each row: `third_pass` is
the build of commit 5a51abc with its routing check, `second_pass` the
clean-clone build and `make signoff` of commit fe49471, and `full_pass`
the build of commit df22816 with the checks made after the renaming of the
scan port buffers from commit e66c93d.

## Results

Timing is at SS, 0.63 V, 100 C and at FF, with 5% OCV, the 35 ps setup and
5 ps hold uncertainty and the 10% derate of the memories, on parasitics
extracted from the routed design, by sign-off or by the flow (`make
reports`) as each row says. The memories have only a typical timing view, so
every slack is an estimate. Records are in
`runs/`; the run table is `runs/runs.rst`.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Function | twelve bench runs pass | 12 of 12 pass on the RTL, and on the synthesized and final netlists from three random starts and from all ones | `full_pass` sign-off (bench, gatesim); both pass again in `second_pass` |
| Throughput | at least 333 matches per 1,000 cycles | 435 | bench, `+test=workload` |
| First-row latency | at most 8 cycles | 6 | bench, `+test=workload` |
| Full-window scan | 8 entries per cycle | 259 cycles for 256 rows | bench, `+test=window` |
| Coverage | 90% of lines and branches | 97.1% of lines, 96.96% of branches | `full_pass` sign-off, CI |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30 (86.7%), 16 of 20 (80%) | `full_pass` sign-off, CI |
| Equivalence | final netlist equal to the synthesized one | 14,642 registers and 611 outputs proved | `full_pass` sign-off (equiv) |
| Core clock | 850 MHz (1,176 ps) at SS | setup WNS +7.02 ps with the flow's extraction, TNS 0; sign-off's slack check has no failing item | `second_pass`, `make reports` and sign-off (slack) |
| Hit-and-clear loop | one cycle | +257.1 ps at SS | `full_pass`, `make reports` |
| Hold | 5 ps uncertainty, SS and FF | +5.18 ps at FF in the functional mode, +6.16 ps in the shift mode (flow's extraction); sign-off's slack check has no failing item (the first pass had -2.09 ps at FF) | `second_pass`, `make reports` and sign-off (slack) |
| Max transition | 160 ps on data nets | no pin over the limit in sign-off's electrical check (the first pass had 129 at SS) | `second_pass` sign-off (electrical) |
| Vt mix | SLVT at most 25% of cells | 2 of 91,698 cells | `second_pass`, own check |
| Hold buffers | under 8% of cell area | 3.10% (by group in the first pass, at 3.64%: ports 0.56%, shift paths 2.17%, logic 0.92%, memory inputs 0) | `second_pass`, `full_pass`, own check |
| Static IR drop | within 2% per rail at SS | 0.80% VDD, 0.45% VSS at 91.9 mW with the workload's power and the stated macro powers (sign-off's analysis); 1.48% VDD, 0.71% VSS at floorplan | `full_pass` sign-off after renaming (ir passes again in `second_pass`), `ir_floorplan` |
| Routing | M2 to M7 signals, M8 and M9 supply, clean | 0 overflow, 0 router violations before the ECO; after it the routing check fails 6 of 11 items: 294 corner-spacing violations (M2 90, M3 200, M4 3, M5 1) and 4 M2 end-of-line markers, all beside wires of the ECO route; no open, short or wire outside the die; DRC 59 M2.S.6 and 127 M3.S.6 markers in the windows checked; LVS passes; open | `third_pass` routing check, `second_pass` sign-off (drc, lvs) |
| Scan | 16 chains, shift simulation | 16 chains, 14,639 flops (in the first pass 15 of 968 or 969 flops and the `clk_lite` chain of 102), 1,921 bits checked at the scan outputs, 0 wrong | `second_pass`, own check |
| Reset | no control output unknown after reset | none unknown in the 200 cycles after reset, on the final netlist (the first pass left three unknown) | `second_pass`, own check |
| B0 ECO | meets the B0 values, at most 3% of cells moved | 0.10% moved or removed (1,878 added, 279 resized, 95 moved); hold +2.79 ps with 10 ps uncertainty; setup -32.4 ps at SS and 40 pins over 120 ps: open | `third_pass` B0, own check and sign-off (slack, electrical) |
| Utilization | 52% on the L at the start | 52.2% after stitching, 53.9% finished | `full_pass`, own check |
| Size | about 50,000 placed cells, 12 memories | 79,494 synthesized cells (71,285 without buffers), 14,635 scan flops, 92,478 placed cells, 12 memories | `full_pass`, `trial_synthesis` |

`LANES` is 8. Trial synthesis at 6, 8 and 9 lanes gave 66,723, 72,028 and
74,112 cells (`runs/trial_synthesis.rst`): most of the logic is sized by rows
and slots, not lanes, so no setting comes near 50,000, and 8 is the value that
gives the twelve memories of the requirements. The design is therefore about
1.8 times the planned placed cells.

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
| `make signoff` | every stage, then `signoff run` with the reports and the own checks beside it |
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

The detailed router peaks near 35 GB, the ECO stage's router near 40 GB,
the sign-off command's RTL check at 29 GB and its mutant check at two
sessions of 16 GB, so a machine of 48 GB must run nothing else beside them or
have swap space. `make final` took about 26 minutes to global route, 1 hour
57 minutes of detailed routing on 14 threads and 17 minutes of ECO routing
(run `third_pass`); on the machine before it, with the detailed route on 8
threads, the same stages took about an hour, 5 hours 6 minutes and 34
minutes, and `make signoff` about 2 hours 40 minutes more (run
`second_pass`).

## Open items

Closed: the specification and interface (`doc/spec.rst`, `doc/interface.rst`),
the design review table (`doc/design_review.rst`), the Python reference model
and trace checker, the two Murphi models (`make model`), the full-size RTL at
`LANES` = 8 with the twelve memories, the self-checking testbench with its two
figures, coverage and the mutant bars, the constraints of both modes, RTL
freeze with the fixed outline, and the flow from synthesis through scan
stitching, the clock tree, routing with no violation, the ECO stage, GDS,
`make signoff` from a clean clone with its verdict, and the own checks, all
driven by make.

Open, with the reason:

- `make signoff` from a clean clone of commit fe49471 (run `second_pass`)
  ended with SIGNOFF FAIL. 24 checks pass; slack and electrical failed only
  on the first pass's hold and slew rows, which had nothing left to cover and
  are removed. What stays open follows.
- DRC and routing (`signoff/pending`): corner spacing after the ECO route.
  The sign-off DRC found 59 M2.S.6 and 127 M3.S.6 markers in the 180 windows
  it checked (`second_pass`); on the whole die of `third_pass` the deck's two
  rules give 290, the routing check's corner-spacing items on M2 and M3 one
  for one, with 4 more on M4 and M5. Each pairs a wire of the ECO route,
  mostly a patch that its router added, with a held wire. The detailed route
  before the ECO has none. The ECO router sees held wires as special nets and
  did not report them; why is not established. The repair is to run the
  router's own check on the whole database after the held wires are given
  back, as the sign-off check does, and route the nets it names again.
- Routing, end of line (`signoff/pending`): 3 end-of-line keep-out markers
  and 1 end-of-line spacing marker between nets _007003_ and net27080 on M2,
  one of the two places where the ECO router reported violations; its second
  round, which routes those nets from the start, stopped with DRT-0218 on an
  old guide and was undone.
- ECO routing time: the stage's router still walks the whole die in its
  first passes (5 minutes for the first on 14 threads in `third_pass`),
  although it builds only the 940 nets to route.
- The B0 ECO revision (`runs/third_pass.rst`) has run once on the third
  pass: 1,695 slew buffers, 180 hold buffers and 279 resized cells, 0.10%
  of cells moved (own check, against 3%), hold +2.79 ps against the 10 ps
  uncertainty; but setup misses by 32.4 ps at SS (31 endpoints), 40 pins
  miss the 120 ps transition limit at SS (worst the output `m_axi_wvalid`,
  163.6 ps), and the ECO route of its 12,723 nets left 194 violations, 8 of
  them shorts. Only the slack and electrical checks of its sign-off have
  run. The stage needs a setup repair after its buffering and a cleaner
  ECO route.
- The hand-off views (`runs/handoff_views.rst`) are those of the
  `third_pass` databases of A0 and B0, with their open routing, DRC, setup
  and slew items, and their timing rests on the memories' typical view.
  Every hand-off SDC reads back in OpenSTA on the written netlist with the
  worst slacks of the committed constraints. The forwarded clock output
  `s_axil_aclk` now has an arc from `clk` with the latency that STA gives at
  each corner, and no model has a negative delay or a value over 1e6.
- The Liberty models have no arcs on the 106 AXI4-Lite data ports, whose
  registers run on `clk_lite`, a clock generated inside the block, to which
  OpenSTA's model writer relates no arc. This is a miss of the models. The
  integration notes give the ports' budget against the `s_axil_aclk` pin
  instead.
- The B0 ECO route changed the extracted capacitance of 1,871 of the 1,982
  clock nets, and B0's forwarded clock leaves 13.3 ps later than A0's at SS
  through the same cells from the divider's gate to the pin
  (`runs/handoff_views.rst`). The sign-off check of the frozen clock tree
  has not run on B0.
- `runs/signoff.csv` is still the first pass's: the second pass's record
  step wrote its figures in the clone that was lost with its machine, and
  the whole sign-off has not run on the third pass.
- Cell count: about 1.8 times the planned 50,000 placed cells, see Results.

Weaknesses found and kept listed: the moved-cell check's test cases have no
cell name with backslashes, the kind of name whose loss made it count 15,384
cells as removed before its fix (`runs/third_pass.rst`); the pipeline model does not check the
full-size argument for two lanes sharing a payload memory; sequence-number bit
17 and above are never exercised by the bench (over 131,072 posts), and four
mutants survive for reasons given in `runs/full_pass.rst`; the stream's read
error path returns DEFERRED without the bound check of the segment-limit path,
which no test reaches (found by reading); the bench's check that each
clock edge shows the right reset state has not been run with one reset
falling in the cycle in which the other rises; the
comment on the M9 strap order in `flow/pdn.tcl` and the keep-clear window of
the pin placer, which counts the strap offsets from the die origin rather than
the core, are known to be off and are left until the grid stage runs again.
