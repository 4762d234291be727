# Nishio-BNR

Nishio-BNR is the raw Bayer bilateral noise filter of a 2 MP camera processor,
built as one flat block, `nishio_bnr`, in IHP SG13G2 at 118.8 MHz.
It takes one 12-bit raw pixel per cycle from black-level correction and gives one
filtered pixel per cycle to demosaic, 23 cycles after the pixel that completes
each window.
Each output is a weighted mean of the centre and its eight same-colour
neighbours at distance two, with range weights from tables that software loads
over APB, blended with the centre by a programmed strength.
Eight lanes share eight table banks through a rotating crossbar; four line
buffers hold the window's lines; a TAP runs memory BIST on all twelve macros.

![routed layout](runs/layout.png)

The picture shows the cells and macros of the routed design of the first full
pass (drawn by `flow/picture.py` from the final DEF; see `runs/first_pass.rst`):
four rows of three SRAM macros, the lanes and crossbar in the central band with
the pixel stream entering at mid-height on the west edge, the line-store and
bank-6/7 registers in the channels between the macro rows, and the normalizer,
APB slave, TAP and MBIST at the east end.
`runs/ir_drop.png` is the static IR drop map of the same run.

## Targets and results

Figures name the run that made them; "first pass" is the full
`signoff run signoff/nishio_bnr.toml` on the routed layout of commit
`6427933` (`runs/first_pass.rst`, `runs/signoff.csv`).
The block is **not signed off**: the first pass ends SIGNOFF FAIL, with the
misses listed in `signoff/pending` and below.
The block is flat, so sign-off's timing is its flat timing; there is no
partition whose views would stand in for it.

| Target | Limit | Result | Run |
|---|---|---|---|
| throughput | 1,000 pixels per 1,000 cycles | 1,000 | bench `test=workload`, first pass |
| latency | constant, at most 27 cycles | 23 in every run, spread 0 | bench, all runs, first pass |
| lane count | 8 or 12, nearer 32,000 cells, 12 only under 35,000 | 8 (36,734 cells; 12 lanes give 52,620) | `runs/lane_count.rst` |
| cells | 64,000 (locked); about 32,000 estimated | 41,693 synthesized; 52,069 placed with the tree, repair buffers and diodes | first pass |
| bench on RTL and netlists | every run passes | 12 of 12 on the RTL, the synthesized and the routed netlist, from four starts | first pass `bench`, `gatesim` |
| coverage | 90% of lines and of branches | 99.18% and 98.58% | first pass; also in CI |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | first pass |
| equivalence | routed netlist equals synthesis and RTL | pass | first pass `equiv`, `rtl` |
| constraints, crossings, structure | as the specification | pass | first pass |
| setup, `func`, slow corner | slack at least 0 | -2.061 ns, 48 of 12,815 endpoints (clock-gate enables and macro inputs) | first pass `slack` |
| hold, `func` | slack at least 0 | -0.656 ns slow, -0.342 ns typical, -0.158 ns fast | first pass `slack` |
| `shift` mode timing | slack at least 0 | misses in recovery, removal, setup and hold (worst -21.5 ns setup) | first pass `slack` |
| clocks | slew 150 ps at typical, port registers within the window | 593.6 ps; port skew 1.98 ns in `shift` | first pass `clocks` |
| electrical | Liberty and SDC limits | 135 slew and 47 capacitance misses at the slow corner; 45 ports without a buffer | first pass `electrical` |
| routing | no router violation, no open or short | 15 router violations, 10 shorts, no open | first pass `routing` |
| antennas | none | 77 nets over the ratio (worst 458.7 of 200) | first pass `antenna` |
| DRC | no marker | 7 markers (TM1.b 6, TV1.a 1), all at the route violations | first pass `drc` |
| LVS | clean | 10 shorts, all from routing violations; opens, ports and devices clean | first pass `lvs` |
| IR drop | at most 1.6% at the workload's power | 0.81% (9.7 mV) | first pass `ir`, `runs/ir_drop.png` |
| power (workload) | -- | 97.0 mW at the typical corner (macros 29.5 mW, clock 24.2 mW) | first pass `power` |
| flops behind clock gates | at least 90% | 98.4% | own check, routed netlist |
| idle cell power | at most 15% of full load | 2.9% | own check, routed netlist, extracted parasitics |
| quarter-rate power | at most 40% of full load | 34.1% | own check, routed netlist, extracted parasitics |
| scan, reset, MBIST on the routed netlist | chains at their length, no unknown output, MBIST passes and fails on a fault | pass: 7 x 729 and 1 x 334 flops, 0 of 50 outputs unknown, MBIST done after 5,387 cycles with no fail flag | own checks, `runs/own_checks.rst` |
| utilization | 53% at the outline | 56.3% of the core after tree, repair and hold buffers (53.0% synthesized) | own check and first pass `placement` |

## Status

**RTL freeze** is declared with this commit: the RTL has not changed since
commit `0f4a033`, and the first full pass called for no RTL change (its one
functional finding, the test enable of the inferred register clock gates, was in
synthesis).
The outline derived from the frozen RTL's measured area (core
3,070.08 x 1,542.24 um, die 3,150.72 x 1,625.40 um, 53.0%) is in the
specification's Physical outline section and is adopted by the floorplan.
Later RTL changes need a reason from a report, a review or a failing test.

Closed:
the specification, interface and review table (`doc/`), the bit-exact model,
the RTL with 8 lanes (frozen), the self-checking bench (12 runs), the
constraints for `func` and `shift`, the flow from synthesis to GDS and
hand-off views (abstract, netlist, SDC, Liberty and SPEF at the slow and fast
corners) with its floorplan, macro, pin, scan, grid, clock, routing and picture
scripts and the checks that refuse seven spoiled inputs, the project's own
checks on the routed netlist (scan shift, four-state reset, clock-gate share,
MBIST through the TAP with a watch on every macro's `A_BIST_EN`, utilization,
power ratios), each refusing its bad input, coverage in CI, and the full
sign-off run.

Open, each with its row and figure in `signoff/pending`:
timing in both modes, clock slew and port skew, electrical limits, routing,
antennas, DRC and LVS (all from the remaining route violations and the missing
post-route repair); the causes found so far are listed in
`runs/first_pass.rst`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks on
the RTL, the flow through detailed placement with its checks and bad-input
cases, and `signoff run --early` on the placed database, in about 18 minutes on
4 threads.

`make signoff` rebuilds everything from a clean checkout: the flow to the GDS,
the hand-off views and the layout picture, the project's own checks on the
routed database with their bad inputs (`make verify`, `make verify-bad`), the
full `signoff run signoff/nishio_bnr.toml`, and the IR drop picture
(`make ir-picture`).
On 8 threads the flow took about 70 min in the first pass (synthesis to
placement about 10 min, clock tree 6 min, then global route, detailed route,
final, GDS, views and picture 53 min), the own checks 10 min and the sign-off
run 50 min, most of it the DRC deck's extra rules; these were separate runs, not
one timed `make signoff`.

Other targets: `make bench`, `make place`, `make check`, `make early`, and
`make -C flow <stage>` for one stage of the flow (`synth`, `floorplan`, `macros`,
`pins`, `scan`, `pdn`, `gpl`, `dpl`, `cts`, `grt`, `drt`, `eco`, `final`, `gds`,
`views`, `picture`).
A stage reruns only when the content of its inputs changes.
The ECO stage (`flow/eco.tcl`) is not in the chain yet: its only trial ended in
congestion in the incremental global route.
The router's passes are capped at eight, so a route that does not come clean
still reaches sign-off, which counts what is left.

## Tools

The project needs, as installed on the build machine:
`signoff` (the project's sign-off command; only its SIGNOFF PASS signs the
block off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus
Verilog, KLayout's Python module, the IHP SG13G2 PDK under `$PDK_ROOT` and the
OpenROAD flow's IHP platform files under `$FLOW_HOME`, which the flow reads in
place.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench, local model of the clock gate |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the flow's checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table and run records |
| `verify/` | the project's own checks on the netlist and database: scan shift, reset, clock gating, MBIST, utilization, power ratios |
| `tests/cases/` | inputs the checks are shown failing on |
