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

![placed layout](runs/layout.png)

The picture shows the placed design of commit `6369dfa` (drawn by
`flow/picture.py`): four rows of three SRAM macros, the lanes and crossbar in the
central band with the pixel stream entering at mid-height on the west edge, the
line-store and bank-6/7 registers in the channels, and the normalizer, APB
slave, TAP and MBIST at the east end.

## Targets and results

Figures name the commit whose run made them.
The block is **not signed off**: the full `signoff run` has not been run, because
the clock tree and routing have not converged yet.
The flat block's sign-off timing is its flat timing, since there is no partition.

| Target | Limit | Result | Run |
|---|---|---|---|
| throughput | 1,000 pixels per 1,000 cycles | 1,000 | bench `test=workload`, `0f4a033` |
| latency | constant, at most 27 cycles | 23 in every run, spread 0 | bench, all runs, `0f4a033` |
| lane count | 8 or 12, nearer 32,000 cells, 12 only under 35,000 | 8 (36,734 cells; 12 lanes give 52,620) | `runs/lane_count.rst` |
| cells | about 32,000 (estimate) | 37,258 without buffers and ties, 41,645 with | flow synthesis, `6369dfa` |
| placed slack, slow corner, `func` | at least -0.42 ns | +0.027 ns | `runs/placement.rst`, `6369dfa` |
| bench on RTL | every run passes | 12 of 12 | signoff `bench`, `0f4a033` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20 | signoff `mutants`, `0f4a033` |
| coverage | 90% of lines and of branches | 99.18% and 98.58% | signoff `coverage`, `0f4a033` |
| constraints | `sdc`, `constrained`, `exceptions` in both modes | pass | `signoff run --early`, placed database |
| crossings, structure | every crossing listed with its scheme | pass | placed database, `d44b2de` |
| flops behind clock gates | at least 90% | 98.4% | own check, placed netlist, `runs/own_checks.rst` |
| idle cell power | at most 15% of full load | 0.7% (estimate, placement parasitics) | own check, placed netlist |
| quarter-rate power | at most 40% of full load | 30.0% (estimate, placement parasitics) | own check, placed netlist |
| scan, reset, MBIST on the netlist | chains at their length, no unknown output, MBIST passes | pass on the placed netlist | own checks, `runs/own_checks.rst` |
| routed timing, DRC, LVS, antennas, IR drop | as the specification | not run | `signoff/pending` |

## Status

Closed:
the specification, interface and review table (`doc/`), the bit-exact model,
the RTL at full size with 8 lanes, the self-checking bench (12 runs, 16 s), the
constraints for `func` and `shift`, the flow through detailed placement with
its floorplan, macro, pin, scan, grid and placement scripts and the checks that
refuse seven spoiled inputs, and the project's own netlist checks (scan shift,
four-state reset, clock-gate share, MBIST through the TAP, utilization, power
ratios), each refusing its bad input.

Open, each with its row in `signoff/pending`:
the clock tree (port registers still outside sign-off's window of the mean
arrival), detailed routing, GDS, the hand-off views and the full sign-off run;
the own checks on the routed netlist with extracted parasitics; RTL freeze and
the final outline.
The scripts for the stages after placement are in `flow/` but have not yet given
a converged result.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks on
the RTL, the flow through detailed placement with its checks and bad-input
cases, and `signoff run --early` on the placed database, in about 17 minutes on
4 threads.
`make verify` and `make verify-bad` run the project's own netlist checks and
their bad inputs.

Other targets: `make bench`, `make place`, `make check`, `make early`, and
`make -C flow <stage>` for one stage of the flow (`synth`, `floorplan`, `macros`,
`pins`, `scan`, `pdn`, `gpl`, `dpl`).
A stage reruns only when the content of its inputs changes.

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
| `tests/cases/` | inputs the checks are shown failing on |
