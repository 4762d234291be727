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

The picture shows the cells and macros of the closing run's routed design
(drawn by `flow/picture.py` from the final DEF of the flow of commit
`ec5ec5b`): a 2:1 die with four rows of
three SRAM macros, the lanes and crossbar in the central band with the pixel
stream entering at mid-height on the west edge, the registers of the outer
macros in the channels between the rows, and the normalizer, APB slave, TAP
and MBIST at the east end.

## Targets and results

Figures name the run that made them.
"Closing run" is `signoff run signoff/nishio_bnr.toml -j 8 --record` on the
routed design of the flow of commit `ec5ec5b`, whose antenna stage puts diodes
on the ECO stage's clean route with every cell locked (`runs/closure.rst`,
section The antenna stage in the chain; figures in `runs/signoff.csv`); "own
checks" are `make -C verify all bad` on the same database.
A `make signoff` from a clean checkout of `7eb00d7` (the flow of `ec5ec5b`;
later commits change only records, trial patches and the wording of the
pending row), with `SIGNOFF_FLAGS=--record`, rebuilt the design on
8 threads and wrote the same 20 figures to `runs/signoff.csv`, byte for byte,
with the same verdict (`runs/release.rst`); the table's figures are those of
both runs.
The three workloads' sign-off power and IR (`make workloads-ir`) are from that
clean-checkout run, on the closing database with its 84 diodes.
The block is flat, so sign-off's timing is its flat timing.

| Target | Limit | Result | Run |
|---|---|---|---|
| throughput | 1,000 pixels per 1,000 cycles | 1,000 | closing run, bench `test=workload` |
| latency | constant, at most 27 cycles | 23 in every run | closing run, bench |
| lane count | 8 or 12, nearer 32,000 cells, 12 only under 35,000 | 8 (36,734 cells; 12 lanes give 52,620) | `runs/lane_count.rst` |
| cells | 64,000 (locked); about 32,000 estimated | 41,695 synthesized | closing run `size` |
| bench on RTL and netlists | every run passes | 12 of 12 on the RTL, the synthesized and the routed netlist | closing run `bench`, `gatesim` |
| coverage | 90% of lines and of branches | pass | closing run `coverage`; also in CI |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 (one proof undecided, `runs/mutants_variance.rst`), 18 of 20 | closing run `mutants` |
| equivalence | routed netlist equals synthesis and RTL | pass | closing run `equiv`, `rtl` |
| constraints, crossings, structure, exceptions | as the specification | pass | closing run |
| outline | 2:1 die, 5.095 to 5.150 mm2 | 3,205.44 x 1,602.72 um, 5.137 mm2 | closing run `size`, `goals` |
| setup, `func`, slow corner | slack at least 0 | -0.661 ns, 2 of 12,815 endpoints (the root gate's enable); -1.639 ns on 88 before the ECO stage | closing run `slack` |
| hold, both modes | slack at least 0 | met at every corner (-0.032 ns at one scan input before the ECO stage) | closing run `slack` |
| `shift` mode setup, recovery, removal | slack at least 0 | met | closing run `slack` |
| clocks | slew 150 ps at typical, port registers within the window | 22 of 22 items met | closing run `clocks` |
| electrical | Liberty and SDC limits | met (19 of 19 items); 33 slew and 7 capacitance misses before the ECO stage, 4 slew misses on the ECO route of commit `c8ae798` | closing run `electrical` |
| routing | no router violation, no open or short | clean (14 router violations before the ECO stage's route) | closing run `routing` |
| antennas | none | none (68 nets, worst 459.0 of 200, before the antenna stage) | closing run `antenna` |
| DRC | no marker | clean (8 markers at the router's violations before the ECO stage's route, on the flow of `28a51f4`); density not checked by sign-off | closing run `drc` |
| LVS | clean | clean (4 shorts before the ECO stage's route) | closing run `lvs` |
| IR drop | at most 1.6% at the workload's power (2% at 1.25 times it) | 0.82% at sign-off's bench frame; workloads on the closing database: 0.82% (9.88 mV) at full rate, 0.36% quarter rate, 0.08% idle (1.03% scaled to 1.25 times, 1.0 database) | closing run `ir`; `make ir-picture workloads-ir` in the clean-checkout run of `7eb00d7`, and earlier builds (`runs/ir_workload.png`) |
| power, full rate | -- | 141.8 mW own check (sustained stream), 98.7 mW sign-off (whole bench frame) | own checks, closing run `power` |
| flops behind clock gates | at least 90% | 98.4% | own checks, routed netlist |
| idle cell power | at most 15% of full load | 3.0% | own checks, routed netlist, extracted parasitics |
| quarter-rate power | at most 40% of full load | 35.3% | own checks, routed netlist, extracted parasitics |
| macro enables | no macro enabled without an access | none at full and quarter rate | own checks |
| MBIST, scan, reset on the routed netlist | MBIST passes and fails on a fault; chains at their length; no unknown output | MBIST DONE after 5,387 cycles, no fail flag, faulty model flagged (0x400); 7 x 729 and 1 x 334 flops; 0 of 50 outputs unknown | own checks |
| timing models | within 20 ps (50 ps clock to output) of flat timing | within 1.9 ps at both corners, 264 figures each; a spoiled model refused | `make -C flow check-views check-views-bad` on the closing database |
| utilization | 53% at the outline | 56.3% of the core after tree, repair and hold buffers (52.8% synthesized) | own checks |

## Status

**The block is not signed off.**
Release 1.0 (flow of commit `28a51f4`) was handed off with its sign-off
open (`runs/release.rst`).
Since then the ECO stage runs in the chain (commits `bd1841b` to `c8ae798`):
it repairs the detailed route on its extracted parasitics read as sign-off
reads them (capacitance times 1.12 at the slow corner, 0.88 at the fast one),
by sizing up and a few buffers, and routes again only the nets it touched.
Its route came clean, and with it routing, LVS and DRC; setup went
from -1.639 ns to -0.665 ns and hold is met at every corner.
Commit `e79ae4b` gives the stage a second round on its own first route's
extraction: pins still over their slew or capacitance limit get a stronger
driver, or a strong buffer after a driver that has no stronger cell, and the
touched nets are routed again.
That closed the last 4 slew misses.

Commit `ec5ec5b` adds an antenna stage after the ECO stage.
On the ECO stage's clean route it locks every placed cell while the repair
places diodes, so that they take free sites only, and routes again; it runs
such rounds while the route is clean and nets are left, at most three.
An earlier round with the cells free had moved them and left 97 router
violations.
On the clean-checkout build of `9eb93d9` two rounds put in 84 diodes and took
the nets over the antenna ratio from 68 to 4 and then 0, with the route clean
after each.

The closing run (flow of `ec5ec5b`, 5,233 s beside other runs) ended SIGNOFF OPEN: 28 checks passed, among them `antenna`, `electrical`, `routing`, `drc` and `lvs`, and only `slack` is open, under its row.
Open, with its figure and the attempts made in `signoff/pending`:

- setup in `func` at the slow corner, -0.661 ns at 2 endpoints: the root
  gate's enable, launched from `pixel_valid_reg` with the leaves, 4.9 ns
  after the root gate's own clock; that register takes a port, so no clock
  tap may launch it earlier.
  A trial RTL that takes the frame start from a register of its own met the
  enable at the tree and at global route (-0.071 ns there, in the lanes and
  normalizer, once the global-route stage kept its rebuffer chains, whose
  removal had crashed the router), but its route did not come clean: 38
  router violations over the inner macro rows were left after the ECO stage's
  passes. It is not applied (`runs/trial_root_wake.patch`, `runs/closure.rst`).
  A second run of that RTL, with the chains removed in a session of their
  own before the global route was loaded again, met timing through the ECO
  stage (+0.064 ns on its extraction, hold met), but its route left 137
  violations at the same crossings of the inner macro rows, so the chains were
  not the cause; the antenna stage then stopped on that unclean route
  (`runs/closure.rst`, Root gate enable with the chains removed in a session
  of their own; `runs/trial_chains_session.patch`).

A `make signoff` from a clean checkout of `7eb00d7` (the flow of `ec5ec5b`)
took 2 h 6 min (7,565 s) alone on 8 threads, with the views, the own checks,
the IR picture and the three workload runs, and ended SIGNOFF OPEN with only
`slack` open (28 passed); its record of figures is the closing run's, and its
workload IR is 0.82%, 0.36% and 0.08%.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks on
the RTL, the flow through detailed placement with its checks and their eight
bad-input cases, and `signoff run --early` on the placed database; on a clean
clone with 4 sign-off threads it took 16 min alone, 28 min for commit
`28a51f4`, 24 min for commit `291214a`, 25 min for commit `a2fbdae` and
27 min for commit `abe1452` beside other runs.

`make signoff` rebuilds everything from a clean checkout: the flow to the GDS,
the hand-off views and the layout picture, the timing models' check against
flat timing of the routed block with its bad input
(`make -C flow check-views check-views-bad`), the project's own checks on the
routed database with their bad inputs (`make verify`, `make verify-bad`), the
full `signoff run signoff/nishio_bnr.toml`, and then, only when sign-off ends
PASS or OPEN, the IR drop picture and sign-off's power and IR run for each of
the three workloads (`make ir-picture workloads-ir`).
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` in the same run.
On 8 threads, alone on the machine, a `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit `7eb00d7` (the flow of `ec5ec5b` with its
pending list) took 2 h 6 min (7,565 s), with the IR picture and the three
workload runs, and ended SIGNOFF OPEN (28 passed; open: slack); the 20 figures
it wrote to `runs/signoff.csv` are the committed ones, byte for byte, and its
final DEF has MD5 `bc16088f8f78260e6918ab7fe67f6d97`.
Sign-off's `drc` took 1,859 s of it.
Earlier clean-checkout runs shared the machine with other runs and took
longer: `9eb93d9` (flow of `e79ae4b`) 5 h 37 min, SIGNOFF OPEN (slack,
antenna; `record` passed); `5e1db89` (flow of `c8ae798`) 4 h 43 min, SIGNOFF
OPEN (slack, electrical, antenna; `record` passed); `b8d6ef6` (flow of
`28a51f4`) 3 h 53 min, SIGNOFF OPEN; and `28a51f4` 3 h 27 min, SIGNOFF FAIL on
that commit's stale pending list and record (`runs/release.rst`).

Other targets: `make bench`, `make place`, `make check`, `make early`,
`make sources` (sign-off's feed points from the grid), and `make -C flow
<stage>` for one stage of the flow (`synth`, `floorplan`, `macros`, `pins`,
`scan`, `pdn`, `gpl`, `dpl`, `cts`, `grt`, `drt`, `eco`, `antenna`, `final`,
`gds`, `views`, `picture`).
A stage reruns when the content of one of its inputs changes, or when its
stamp is newer than its database.
The router's passes are capped: eight in the detailed-route stage, then up to
two further calls of eight while the count falls, so a route that does not
come clean still reaches sign-off, which counts what is left.
A further call that raises the count leaves its own route in the database,
not the better one before it.
The antenna stage starts from a count of 0, not from the ECO stage's own
count, so on an ECO route that is not clean it still runs a round; and a
repair that places a jumper on the detailed route stops the router
(DRT-1010). Neither happens on the closing flow, whose ECO route is clean and
whose repair placed diodes only (`runs/closure.rst`).
The ECO stage follows the detailed route, the antenna stage follows the ECO
stage, and the final stage takes the antenna stage's database.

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
| `doc/` | specification, interface, design review, integration manual |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench, local model of the clock gate |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, the flow's checks and the timing-model check |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, sign-off figures, layout and IR pictures |
| `verify/` | the project's own checks on the netlist and database: scan shift, reset, clock gating, MBIST, macro enables, chain list, utilization, power of three workloads |
| `tests/cases/` | inputs the checks are shown failing on |
