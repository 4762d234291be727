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
(drawn by `flow/picture.py` from the final DEF of the RTL and flow of commit
`86b2729`): a 2:1 die with four rows of
three SRAM macros, the lanes and crossbar in the central band with the pixel
stream entering at mid-height on the west edge, the registers of the outer
macros in the channels between the rows, and the normalizer, APB slave, TAP
and MBIST at the east end.

## Targets and results

Figures name the run that made them.
"Closing run" is the layout of the RTL and flow of commit `86b2729`, which
holds the port repairs, built from an empty build folder by
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` (`runs/port_repairs.rst`, First
layout of the repairs); its figures are in `runs/signoff.csv`.
Later commits change the testbench, the own checks, the documents, the records
and one bad input of the flow's own check, not the RTL, the constraints or the
scripts of the flow's stages.
Sign-off, the workload IR runs and the IR target check were run again on that
build with the testbench and pending list of `5cb75bf`, with the same
figures; the table gives that run's results, and "own checks" are
`make verify verify-bad` of the closing run.
The block is flat, so sign-off's timing is its flat timing.

| Target | Limit | Result | Run |
|---|---|---|---|
| throughput | 1,000 pixels per 1,000 cycles | 1,000 | closing run, bench `test=workload` |
| latency | constant, at most 27 cycles | 23 in every run | closing run, bench |
| lane count | 8 or 12, nearer 32,000 cells, 12 only under 35,000 | 8 (36,734 cells; 12 lanes give 52,620) | `runs/lane_count.rst` |
| cells | 64,000 (locked); about 32,000 estimated | 42,031 synthesized | closing run `size` |
| bench on RTL and netlists | every run passes | 12 of 12 on the RTL, the synthesized and the routed netlist | closing run `bench`, `gatesim` |
| coverage | 90% of lines and of branches | 99.1% of lines, 97.9% of branches | closing run `coverage`; also in CI |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 (one proved equivalent), 18 of 20 | closing run `mutants` |
| equivalence | routed netlist equals synthesis and RTL | pass | closing run `equiv`, `rtl` |
| constraints, crossings, structure, exceptions | as the specification | pass | closing run |
| outline | 2:1 die, 5.095 to 5.150 mm2 | 3,205.44 x 1,602.72 um, 5.137 mm2 | closing run `size`, `goals` |
| setup, `func`, slow corner | slack at least 0 | -0.606 ns on 22 of 13,097 endpoints: the clock-gate enables from `pixel_valid_reg` and the BIST data inputs of one line buffer (pending) | closing run `slack` |
| hold, both modes | slack at least 0 | met at every corner (+0.042 ns at the slow corner) | closing run `slack` |
| `shift` mode setup, recovery, removal | slack at least 0 | met (setup +2.368 ns at the slow corner, hold as in `func`) | closing run `slack` |
| clocks | slew 150 ps at typical, port registers within the window | met (clock slew at most 138 ps at typical; port registers within their windows) | closing run `clocks` |
| electrical | Liberty and SDC limits | 2 pins at every corner: fanout 16 at one tree root, 0.629 ns slew at one `A_REN` (pending) | closing run `electrical` |
| routing | no router violation, no open or short | clean (2 router violations after the detailed route) | closing run `routing` |
| antennas | none | none | closing run `antenna` |
| DRC | no marker | clean; density not checked by sign-off | closing run `drc` |
| LVS | clean | clean | closing run `lvs` |
| IR drop | 2% per rail at 1.25 times the sustained stream (locked: 1.6% at the workload's power) | 1.59% VDD, 1.51% VSS at 1.25 times the sustained stream (201.9 mW: sign-off's 154.7 mW window plus the own check's macro shortfall of 6.8 mW), met; sign-off at the window's power 1.216% (14.6 mV) VDD, 1.155% VSS; quarter rate and idle in `runs/port_repairs.rst` | closing run `ir`, `make ir-target`; `make workloads-ir` |
| power, full rate | -- | 142.1 mW own check (sustained stream, 69.0 mW macros), 154.7 mW sign-off (four line periods of the stream; macros about 4 mW low, a 'tool:' item) | own checks, closing run `power` |
| flops behind clock gates | at least 90% | 98.4% | own checks, routed netlist |
| idle cell power | at most 15% of full load | 3.3% | own checks, routed netlist, extracted parasitics |
| quarter-rate power | at most 40% of full load | 35.4% | own checks, routed netlist, extracted parasitics |
| macro enables | no macro enabled without an access | none at full and quarter rate | own checks |
| MBIST, scan, reset on the routed netlist | MBIST passes and fails on a fault, a failed memory reads failed after `rst_pix_n`; chains at their length; no unknown output | MBIST DONE after 5,387 cycles, no fail flag, faulty model flagged (0x400) and still shown with DONE at captures 20 and 70 ns after `rst_pix_n`; 7 x 749 and 1 x 334 flops; no output unknown after reset | own checks |
| timing models | within 20 ps (50 ps clock to output) of flat timing | within 2.0 ps at both corners, 264 figures each; a spoiled model refused | `make -C flow check-views check-views-bad` in the closing run |
| utilization | 53% at the outline | 56.6% of the core after tree, repair and hold buffers | own checks |

## Status

**The block is not signed off.**
Release 1.0 (flow of commit `28a51f4`) was handed off with its sign-off open
(`runs/release.rst`); the layout before the port repairs (flow of `ec5ec5b`)
ended SIGNOFF OPEN with only `slack` open at -0.661 ns (`runs/closure.rst`).

Since then four faults at the ports are mended in the RTL (`86b2729`), each
with a test that failed before the mend and passes after it on the RTL and on
the synthesized and routed netlists (`runs/port_repairs.rst`):

- the frame-start cycle ran on the previous frame's WIDTH and HEIGHT;
- STATUS read the reset values of its synchronizers after `presetn`;
- a settings copy that raced `presetn` took the register reset values (and,
  in the same way, a capture of MBIST_STATUS racing `rst_pix_n` could show a
  failed memory as passed);
- a RUN raised while the pixel domain was in reset started no test.

Sign-off's power window is now four whole line periods of the sustained
stream in the bench run `test=workload`, so the IR check binds at the
stream's power (`runs/power_window.rst`).

The sign-off run on the closing layout ended SIGNOFF OPEN: 28 checks passed, and `slack` and `electrical` are open under their rows.
Open, with their figures and the attempts made, in `signoff/pending`:

- setup in `func` at the slow corner, -0.606 ns on 22 of 13,097 endpoints:
  the clock-gate enables of the line store, the root gate and two inferred
  gates, launched at `pixel_valid_reg` through the frame start and the select
  of the staged WIDTH and HEIGHT, and the BIST data inputs of line buffer 2;
- electrical, on two pins: fanout 16 at the root buffer of one small clock
  tree (an inferred `pclk` register gate's), and a slew of 0.629 ns against
  0.595 ns at one macro's `A_REN`;
- power, as a fault of sign-off (a 'tool:' row): OpenSTA weighs the macros'
  clock energy by independent pin duties, while each macro's clock is gated by
  the enables that choose that energy, so sign-off reads the macros about
  4 mW low in the window; the own edge count (`make -C verify power`) stands
  in, and the IR target check adds the difference.

A second layout with the staged settings selected from registers, the tree's
wide drivers split and the global route in two sessions met setup at global
route (-0.122 ns) and had no wide clock driver at the tree, but its route kept shorts over
the inner macro rows and read -1.399 ns on the ECO stage's extraction
(`runs/port_repairs.rst`, A second layout); its changes are kept as
`runs/trial_second_layout.patch` and are not applied.

Patches of earlier trials stay in `runs/` and are not part of the build:
`runs/trial_root_wake.patch` (root gate enable from a register of its own)
and `runs/trial_chains_session.patch` (the global-route split alone) apply to
commit `7eb00d7`, and `runs/trial_second_layout.patch` to the commit that adds
it.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks on
the RTL, the flow through detailed placement with its checks and their eight
bad-input cases, and `signoff run --early` on the placed database.
A rehearsal of `.ci/run` with `THREADS=4` on a clean clone of commit
`5cb75bf`, with an empty HOME, passed in 14 min 23 s beside sign-off's
workload IR runs.

`make signoff` rebuilds everything from a clean checkout: the flow to the GDS,
the hand-off views and the layout picture, the timing models' check against
flat timing of the routed block with its bad input
(`make -C flow check-views check-views-bad`), the project's own checks on the
routed database with their bad inputs (`make verify`, `make verify-bad`), the
full `signoff run signoff/nishio_bnr.toml`, and then, only when sign-off ends
PASS or OPEN, the IR drop picture, sign-off's power and IR run for each of the
three workloads, and the IR target check with its bad input
(`make ir-picture workloads-ir ir-target ir-target-bad`).
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` in the same run.
The closing run's `make signoff THREADS=8 SIGNOFF_FLAGS=--record` took
2 h 18 min (8,259 s) on 8 threads beside other runs and stopped after sign-off,
which ended FAIL on `electrical` before that item had a pending row; sign-off
and the IR steps were then run again on the same build with the present
pending list (`signoff run` took 40 min 32 s; it ended OPEN, and its `record` check found its figures within 2% of the first run's).
A clean-checkout `make signoff` of the flow before the repairs (commit
`7eb00d7`) took 2 h 6 min alone on the machine (`runs/release.rst`).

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
(DRT-1010). Neither stopped the closing run: its ECO route was clean, and its
antenna stage's two rounds (67 nets, then 2, to 0; 121 diodes and 4 jumpers
on 3 nets) routed clean after each; the second layout stopped on both.
The ECO stage follows the detailed route, the antenna stage follows the ECO
stage, and the final stage takes the antenna stage's database.
The global-route stage removes the setup repair's rebuffer chains with its
global routes loaded, which stopped the program once (segmentation fault in
the global router's `removeNet`) on the second layout's netlist; the closing
run passed it.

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
