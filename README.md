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
`28a51f4`): a 2:1 die with four rows of
three SRAM macros, the lanes and crossbar in the central band with the pixel
stream entering at mid-height on the west edge, the registers of the outer
macros in the channels between the rows, and the normalizer, APB slave, TAP
and MBIST at the east end.

## Targets and results

Figures name the run that made them.
"Closing run" is `signoff run signoff/nishio_bnr.toml --record` on the routed
design of the flow of commit `28a51f4` (`runs/closure.rst`, section The
closing route; figures in `runs/signoff.csv`); "own checks" are
`make -C verify all bad` and `make workloads-ir` on the same database
(`runs/workloads.rst`).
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
| setup, `func`, slow corner | slack at least 0 | -1.639 ns, 88 of 12,815 endpoints (frame phase select into the window former; root gate's enable) | closing run `slack` |
| hold, both modes | slack at least 0 | -0.032 ns at the slow corner, one scan input; typical and fast met | closing run `slack` |
| `shift` mode setup, recovery, removal | slack at least 0 | met | closing run `slack` |
| clocks | slew 150 ps at typical, port registers within the window | every item met; the check failed only on its stale pending row, and passes 22 of 22 without it | closing run `clocks`; `--only clocks` (`runs/release.rst`) |
| electrical | Liberty and SDC limits | 33 slew and 7 capacitance misses at the slow corner (worst 2.723 ns of 2.507; 420.8 fF of 300) | closing run `electrical` |
| routing | no router violation, no open or short | 14 router violations (217 before this route) | closing run `routing` |
| antennas | none | 65 nets over the ratio (worst 459.0 of 200) | closing run `antenna` |
| DRC | no marker | 8 markers (M2.b 3, M4.b 1, TM1.b 4), all at the router's violations | closing run `drc` |
| LVS | clean | 4 shorts at the router's violations; opens, ports and devices clean | closing run `lvs` |
| IR drop | at most 1.6% at the workload's power (2% at 1.25 times it) | 0.82% (9.88 mV) at full rate, 1.03% scaled to 1.25 times; 0.36% quarter rate; 0.08% idle | own checks, `make workloads-ir`; `runs/ir_workload.png` |
| power, full rate | -- | 141.8 mW own check (sustained stream), 98.7 mW sign-off (whole bench frame) | own checks |
| flops behind clock gates | at least 90% | 98.4% | own checks, routed netlist |
| idle cell power | at most 15% of full load | 3.0% | own checks, routed netlist, extracted parasitics |
| quarter-rate power | at most 40% of full load | 35.3% | own checks, routed netlist, extracted parasitics |
| macro enables | no macro enabled without an access | none at full and quarter rate | own checks |
| MBIST, scan, reset on the routed netlist | MBIST passes and fails on a fault; chains at their length; no unknown output | MBIST DONE after 5,387 cycles, no fail flag, faulty model flagged (0x400); 7 x 729 and 1 x 334 flops; 0 of 50 outputs unknown | own checks |
| timing models | within 20 ps (50 ps clock to output) of flat timing | within 1.8 ps at both corners; a spoiled model refused | `make -C flow check-views check-views-bad` |
| utilization | 53% at the outline | 56.3% of the core after tree, repair and hold buffers (52.8% synthesized) | own checks |

## Status

**Release 1.0 is not signed off.**
The closing run ended SIGNOFF FAIL: the items below are open, each with its
figure and the attempts made in `signoff/pending`, and `clocks` failed only on
its pending row, under which nothing failed any more; with the row removed,
`signoff run --only clocks` passes all 22 items.
The release run (`signoff run --release`, once) ended SIGNOFF FAIL on the same
open items (`runs/release.rst`).
The hand-off views are built from this database (`make -C flow views`) and
their timing models pass their check; `doc/integration.rst` gives the chip
team the outline, pins, feed points, clocks, resets, constraints, test and
power of this database.

Open, in `signoff/pending`:

- setup in `func` at the slow corner, -1.639 ns: the frame phase register's
  select into the window former, which the detailed route lengthened in the
  crowded middle of the band (-0.201 ns at global route), and the root gate's
  enable, launched at the leaves 4.4 ns after the root gate's own clock;
  hold -0.032 ns at one scan input at the slow corner. No repair runs on the
  routed database in the chain (the ECO stage's trial made the route worse).
- electrical: 33 slew and 7 capacitance misses at the slow corner, on wires
  that the detailed route made longer than the global route that the last
  repair saw.
- routing: 14 router violations after the eight-pass cap, in the middle of
  the band and beside bank 7; LVS counts 4 shorts and DRC 8 markers there.
- antennas: 65 nets, since the post-route antenna rounds run only on a clean
  route.

Closed in this round: the 2:1 outline, the clock structure (a tree below every
gate, macro clocks from their own channel, clock slew and port windows in both
modes), the shift constraints (exceptions that name only their paths, resets
held by the tester, TAP gates without a test enable), hold in `shift` at the
fast and typical corners (`scan_en` into the later `clk_pix` flops), the crossing of the south inner macro row (217 router violations to
14), sign-off's power and IR for three workloads, MBIST, scan and reset on the
routed netlist, the hand-off views with their model check, and the
integration notes.
A `make signoff` from a clean checkout of `28a51f4` took 3 h 27 min and ended
SIGNOFF FAIL: besides the open items, `clocks` failed on the stale pending row
and `record` on the first pass's figures, both of which that commit still
carried; see `runs/release.rst`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks on
the RTL, the flow through detailed placement with its checks and their eight
bad-input cases, and `signoff run --early` on the placed database; on a clean
clone with 4 sign-off threads it took 16 min alone and 28 min for commit
`28a51f4` beside other runs.

`make signoff` rebuilds everything from a clean checkout: the flow to the GDS,
the hand-off views and the layout picture, the timing models' check against
flat timing of the routed block with its bad input
(`make -C flow check-views check-views-bad`), the project's own checks on the
routed database with their bad inputs (`make verify`, `make verify-bad`), the
full `signoff run signoff/nishio_bnr.toml`, and then, only when sign-off ends
PASS or OPEN, the IR drop picture and sign-off's power and IR run for each of
the three workloads (`make ir-picture workloads-ir`).
On 8 threads, a `make signoff` from a clean checkout of commit `28a51f4`
(flow, views, model check, own checks, sign-off) took 3 h 27 min (12,394 s) and
ended SIGNOFF FAIL, so make stopped before the IR picture and the workload runs
(`runs/release.rst`); it shared the machine with another flow and three other
sign-off runs, and its DRC alone took 83 min.

Other targets: `make bench`, `make place`, `make check`, `make early`,
`make sources` (sign-off's feed points from the grid), and `make -C flow
<stage>` for one stage of the flow (`synth`, `floorplan`, `macros`, `pins`,
`scan`, `pdn`, `gpl`, `dpl`, `cts`, `grt`, `drt`, `eco`, `final`, `gds`,
`views`, `picture`).
A stage reruns when the content of one of its inputs changes, or when its
stamp is newer than its database.
The router's passes are capped at eight in the detailed-route stage, so a route
that does not come clean still reaches sign-off, which counts what is left.
The ECO stage (`make -C flow eco`) is out of the chain: its trial on an earlier
route made the route and the timing worse (`runs/closure.rst`).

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
