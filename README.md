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

The picture shows the placed design: four rows of three SRAM macros, the lanes
and crossbar in the central band, the normalizer, APB slave, TAP and MBIST in the
east region.

## Targets and results

Figures name the commit whose run made them.
The block is **not signed off**: only the checks listed as run below have been run.

| Target | Limit | Result | Run |
|---|---|---|---|
| throughput | 1,000 pixels per 1,000 cycles | 1,000 | bench `test=workload`, `0f4a033` |
| latency | constant, at most 27 cycles | 23 in every run, spread 0 | bench, all runs, `0f4a033` |
| lane count | 8 or 12, nearer 32,000 cells, 12 only under 35,000 | 8 (36,734 cells; 12 lanes give 52,620) | `runs/lane_count.rst` |
| cells | about 32,000 (estimate); sign-off size bar 1.5 x 64,000 | 37,258 without buffers and ties, 41,645 with | flow synthesis, `6369dfa` |
| placed slack, slow corner, `func` | at least -0.42 ns | +0.027 ns | `runs/placement.rst`, `6369dfa` |
| bench on RTL | every run passes | 12 of 12 | signoff `bench`, `0f4a033` |
| mutants | 26 of 30, 14 of 20 in control | see `runs/index.rst` | signoff `mutants` |
| coverage | 90% of lines and branches | see `runs/index.rst` | signoff `coverage` |
| constraints | sdc, constrained, exceptions in both modes | pass | `signoff run --early` on the placed database, `6369dfa` |
| crossings, structure | every crossing listed with its scheme | pass | placed database, `d44b2de` |
| routed timing, DRC, LVS, IR drop, power ratios | as the specification | not run yet | |

## Status

Closed:
the specification, interface and review table (`doc/`), the bit-exact model,
the RTL at full size with 8 lanes, the self-checking bench (12 runs), the
constraints for `func` and `shift`, and the flow through detailed placement with
its floorplan, macro, pin, scan-replacement, grid and placement scripts and the
checks that refuse seven spoiled inputs.

Open, with their rows in `signoff/pending` and `tb/pending`:
clock tree, routing, GDS and the full sign-off run; the project's own scripts
for scan shift, four-state reset, power ratios, clock-gating share and MBIST on
the final netlist; RTL freeze and the final outline.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's `lock`, `design`, `bench` and `mutants` checks on the RTL,
the flow through detailed placement with its checks and bad-input cases, and
`signoff run --early` on the placed database, in about 17 minutes on 4 threads.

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
