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
(drawn by `flow/picture.py` from the final DEF of the RTL of commit `9c0c31f`
and the flow of commit `50178fb`): a 2:1 die with four rows of
three SRAM macros, the lanes and crossbar in the central band with the pixel
stream entering at mid-height on the west edge, the registers of the outer
macros in the channels between the rows, and the normalizer, APB slave, TAP
and MBIST at the east end.

## Targets and results

Figures name the run that made them.
"Closing run" is the layout of the RTL of commit `9c0c31f`, which holds the
second pass on the port repairs, and the flow of commit `50178fb`, which adds
the diodes beside the macros and the output port buffers, built by the steps
of `make signoff THREADS=8 SIGNOFF_FLAGS=--record` run one by one: the flow to
the GDS, views and picture, `signoff run` with `--record` and the pending list
of `12d0182`, the GDS antenna check, the timing models' check and the own
checks, the IR workload runs and the IR target check
(`runs/macro_diodes.rst`); its figures are in `runs/signoff.csv`.
Its path ECO stage ran on the antenna stage's database of the landed diode
flow's run (`12d0182`, whose scripts up to there are the same), whose stages
up to global route came from a build with the same scripts (each stage's input
checksums matched).
"Previous layout" is the closing run before the diodes: RTL of `9c0c31f`, flow
of `1069a86` (`runs/second_pass.rst`).
Later commits change the documents, the records and one bad input of the own
checks (`f2dc63a`), with which the closing run's own checks were run.
"Own checks" are `make verify verify-bad` of the closing run.
The block is flat, so sign-off's timing is its flat timing.

| Target | Limit | Result | Run |
|---|---|---|---|
| throughput | 1,000 pixels per 1,000 cycles | 1,000 | closing run, bench `test=workload` |
| latency | constant, at most 27 cycles | 23 in every run | closing run, bench |
| lane count | 8 or 12, nearer 32,000 cells, 12 only under 35,000 | 8 (36,734 cells; 12 lanes give 52,620) | `runs/lane_count.rst` |
| cells | 64,000 (locked); about 32,000 estimated | 42,137 synthesized | closing run `size` |
| bench on RTL and netlists | every run passes | 12 of 12 on the RTL, the synthesized and the routed netlist | closing run `bench`, `gatesim` |
| coverage | 90% of lines and of branches | 99.2% of lines, 98.6% of branches | closing run `coverage`; also in CI |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30 (one other proved equivalent), 17 of 20 in control; the previous layout's run read 27 of 30 with two proved equivalent: survivor 16 (`bnr_tap.sv:90`, `state[3]` stuck at 1 in `UPDATE_IR`) was proved equivalent there and not here, where the run shared the machine with a flow run (`runs/mutants_variance.rst` on the check's run-to-run spread) | closing run `mutants` |
| equivalence | routed netlist equals synthesis and RTL | pass | closing run `equiv`, `rtl` |
| constraints, crossings, structure, exceptions | as the specification | pass | closing run |
| outline | 2:1 die, 5.095 to 5.150 mm2 | 3,205.44 x 1,602.72 um, 5.137 mm2 | closing run `size`, `goals` |
| setup, `func`, slow corner | slack at least 0 | -0.794 ns on 5 of 13,097 endpoints: the root gate's enable from a lane register, the line store gate's enable (-0.398 ns), two clock gates' enables (-0.184, -0.180 ns) and line buffer 2's macro input (-0.062 ns), the last four from the update request's synchronizer (pending); the previous layout read -0.484 ns on 2 | closing run `slack` |
| hold, both modes | slack at least 0 | met at every corner (+0.042 ns at the fast corner, +0.033 ns at the slow) | closing run `slack` |
| `shift` mode setup, recovery, removal | slack at least 0 | met (setup +2.053 ns at the slow corner, hold as in `func`) | closing run `slack` |
| clocks | slew 150 ps at typical, port registers within the window | met | closing run `clocks` |
| electrical | Liberty and SDC limits | met at every corner in both modes; worst slew 0.572 ns (limit 0.5952) at `A_BIST_DIN[60]` of bank 5, worst macro output load 63.1 fF (limit 64) at `A_DOUT[8]` of bank 5 | closing run `electrical` |
| routing | no router violation, no open or short | clean (the detailed route clean after 8 passes, its antenna round left 106 router violations, none after the ECO stage, the antenna stage or the path ECO stage) | closing run `routing` |
| antennas | none | none by sign-off's check | closing run `antenna` |
| antennas on the GDS, with the macros' own metal and gates, a driver or diode counted only from the metal that joins it | none over the technology LEF's 200 (up to 1.1 times the limit may stand) | none over; 2 gates inside `u_core.g_lane[6].u_lane.weight[4]_reg` at 200.5 over from Metal4, which may stand; the previous layout had 2 nets over, 240 on Metal5 at `place16536/A` and 233 on Metal5 at bank 7's `A_ADDR[5]` | `make -C flow antenna-gds` on the closing run's GDS; the previous layout's figures from a clean-checkout build of `02e1739` with the same deck edits |
| DRC | no marker | clean; density not checked by sign-off | closing run `drc` |
| LVS | clean | clean | closing run `lvs` |
| IR drop | 2% per rail at 1.25 times the sustained stream (locked: 1.6% at the workload's power) | 1.588% VDD, 1.523% VSS at 1.25 times the sustained stream (204.14 mW), met; sign-off at the window's power 1.217% (14.6 mV) VDD, 1.167% VSS; quarter rate 0.37% VDD and 0.37% VSS, idle 0.06% and 0.06% | closing run `ir`, `make ir-target`; `make workloads-ir` |
| power, full rate | -- | 143.4 mW own check (sustained stream, 69.0 mW macros), 156.5 mW sign-off (four line periods of the stream) | own checks, closing run `power` |
| flops behind clock gates | at least 90% | 98.3% | own checks, routed netlist |
| idle cell power | at most 15% of full load | 3.6% | own checks, routed netlist, extracted parasitics |
| quarter-rate power | at most 40% of full load | 35.5% | own checks, routed netlist, extracted parasitics |
| macro enables | no macro enabled without an access | none at full and quarter rate | own checks |
| MBIST, scan, reset on the routed netlist | MBIST passes and fails on a fault, a failed memory reads failed after `rst_pix_n`; chains at their length; no unknown output | MBIST DONE after 5,387 cycles, no fail flag, faulty model flagged (0x400) and still shown with DONE at captures 20 and 70 ns after `rst_pix_n`; 4 x 729, 3 x 730 and 1 x 471 flops; no output unknown after reset | own checks |
| timing models | within 20 ps (50 ps clock to output) of flat timing | within 2.5 ps at both corners, 264 figures each; a spoiled model refused | `make -C flow check-views check-views-bad` on the closing run |
| utilization | 53% at the outline | 57.4% of the core after tree, repair, hold buffers and diodes (56.6% on the previous layout) | own checks |

## Status

**The block is not signed off.**

The closing run's sign-off ended SIGNOFF OPEN: 28 checks passed, and only
`slack` is open, under its row in `signoff/pending` (-0.794 ns on 5 of 13,097
endpoints, below). Its GDS passes the project's antenna check on the GDS,
which sign-off does not make (next paragraph).

The closing run puts a diode beside every macro input and every gate that a
macro output drives (`flow/macro_diodes.tcl`): the layout before it (flow of
`1069a86`) passed sign-off's `antenna` check but broke the antenna rule on two
nets, 240 on Metal5 at `place16536/A` and 233 on Metal5 at bank 7's
`A_ADDR[5]`, when its GDS was measured with the macros' own metal and gates
and with a driver or diode counted only from the metal that joins it to the
gate. Sign-off's check reads a macro input as one small gate, though the
macro's own wire takes up to 41% of the ratio, and a macro output's diffusion
as protection for the whole net.
`make -C flow antenna-gds` measures the rule on the GDS with the kit's antenna
deck, edited in a copy in the build folder; on the closing run's GDS it found
no gate over a rule but two inside one flip-flop at 200.5 against 200, over
from Metal4, which may stand (up to 1.1 times the limit);
of the 4,176 pins beside macros, 805 have their diode further off than the
placement's reach (45 um of a macro pin, 15 um of a gate), since the rows
beside the macro pins are full, and 3 (the `D` pins of three registers of
bank 5) none within the wider reach of the later stages (120 and 60 um;
`build/flow/final.macro_diodes.rpt`, `runs/macro_diodes.rst`).

The closing run's setup slack is worse than the previous layout's: -0.794 ns
at sign-off against -0.484 ns. Its placement stage builds the buffer trees
again with the diodes among their loads, and its detailed route read 1.25 ns
worse than its global route, on long two-pin wires from single-strength gates;
the path ECO stage took it from -1.721 ns on 252 endpoints back to this.
Whether the rebuilt trees or the diodes' displacement of cells costs more was
not told apart.
That placement stage also lost the output ports' buffers, which sign-off's
`port_buffers` item caught on the first run of the landed diode flow
(`12d0182`); the path ECO stage now puts a buffer beside each such port, and
repairs slew and capacitance once more on its own route with a 2% margin,
since the timer's violator list left out one pin 0.06 fF over its limit that
sign-off counted. A placement stage that keeps the output ports' buffers
(`runs/trial_output_port_buffers.patch`) has run to global route only and is
not in the flow.

Release 1.0 (flow of commit `28a51f4`) was handed off with its sign-off open
(`runs/release.rst`); the layout before the port repairs (flow of `ec5ec5b`)
ended SIGNOFF OPEN with only `slack` open at -0.661 ns (`runs/closure.rst`).

Four faults at the ports were mended in the RTL of `86b2729`
(`runs/port_repairs.rst`). A second pass (`runs/second_pass.rst`) mended
three faults that the first left, the first two with cases in the bench that failed
before the mend and pass after it on the RTL and on the synthesized and routed
netlists:

- every settings copy came four `clk_pix` edges after the synchronized
  CTRL.UPDATE flag (and the eighth edge after `rst_pix_n`); `pclk` now holds
  the settings for the copy, whole for as long as the pixel domain can take
  them, and the copy comes at the first accepted frame start after the flag;
- with `tck` stopped after Update-DR, memory tests ran back to back; the pixel
  domain now notes that a test has taken the TAP's kept rise of RUN;
- the layout failed the electrical check on a tree root with fanout 16 and
  one `A_REN` slew; the flow now splits clock drivers over 8 loads after the
  tree and repairs fanout and slew at the load in its ECO stage, and a path
  ECO stage after the antenna stage repairs the slew that the diodes add
  (flow of `1069a86`); sign-off's `electrical` check passed on the previous
  layout and passes on the closing run.

The closing run's open item:

- setup in `func` at the slow corner, -0.794 ns on 5 of 13,097 endpoints
  (1.618 ns in all): the root gate's enable (-0.794 ns), launched by a lane
  register whose gated clock arrives 5.1 ns after the root gate's; the line
  store gate's enable (-0.398 ns), two clock gates' enables (-0.184 and
  -0.180 ns) and line buffer 2's macro input (-0.062 ns), all four launched by
  the update request's synchronizer. The path ECO stage took the layout from
  -1.721 ns on 252 endpoints after the antenna stage to this. The previous
  layout read -0.484 ns on 2 endpoints (the line store gate's enable and the
  root gate's, -0.436 ns), the layout of `86b2729` -0.606 ns.

Sign-off's power check passes, and the own edge count (`make -C verify
power`) is run beside it.

The route came clean only with TopMetal1 tracks at their legal pitch in the
detailed route: at the 2.28 um tracks the router could use every other one,
half of what the global route counted, and left shorts over the inner macro
rows on two layouts (`runs/second_pass.rst`, Layouts).

Patches of trials stay in `runs/` and are not part of the build or CI. Each
applies alone with `git apply` at the commit named:
`runs/trial_root_wake.patch` (root gate enable from a register of its own) and
`runs/trial_chains_session.patch` (the global-route split alone) at
`7eb00d7`, `runs/trial_second_layout.patch` (register-driven select, split of wide
clock drivers, global route in two sessions) at `92455c2`, and
`runs/trial_fix_stage.patch` (a repair stage after the antenna stage, which
made slew worse) at `9c0c31f`, and `runs/trial_output_port_buffers.patch`
(a placement stage that keeps the output ports' buffers, run to global route)
at `50178fb`.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks on
the RTL, the flow through detailed placement with its checks and their eight
bad-input cases, the GDS antenna check on its bad input, and `signoff run
--early` on the placed database.
Rehearsals of `.ci/run` with `THREADS=4` on clean clones, with an empty HOME,
passed on commit `1069a86` in 13 min 18 s beside the closing run, on
`34f743d`, which records that run, in 13 min 38 s, on `a23352b`, which
adds the GDS antenna check's bad input, in 15 min 14 s beside a flow run, and
on `f9d520a`, whose placement stage keeps the input ports' buffer trees, in
20 min 43 s beside two flow runs, on `10e1cd7` with `THREADS=8` in
13 min 30 s, and on `50178fb`, which adds the output port buffers and the
electrical round to the path ECO stage, in 20 min 42 s beside sign-off and a
flow run, and on `573b9c8`, which records the closing run, with `THREADS=8`
in 16 min 54 s beside a flow run at low priority.

`make signoff` rebuilds everything from a clean checkout: the flow to the GDS,
the hand-off views and the layout picture, the timing models' check against
flat timing of the routed block with its bad input
(`make -C flow check-views check-views-bad`), the project's own checks on the
routed database with their bad inputs (`make verify`, `make verify-bad`), the
full `signoff run signoff/nishio_bnr.toml`, and then, only when sign-off ends
PASS or OPEN, the IR drop picture, sign-off's power and IR run for each of the
three workloads, and the IR target check with its bad input
(`make ir-picture workloads-ir ir-target ir-target-bad`), and last the
antenna rule on the GDS with its bad input (`make -C flow antenna-gds
antenna-gds-bad`).
`make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` in the same run.
For the closing run the steps took, beside other runs on 8 threads: detailed
route 44 min, ECO stage 31 min, antenna stage 18 min (in the landed diode
flow's run), the path ECO stage with the final stage, GDS and views 28 min,
sign-off 49 min and the GDS antenna check 18 min.
A clean-checkout `make signoff` of the flow before the repairs (commit
`7eb00d7`) took 2 h 6 min alone on the machine (`runs/release.rst`).

Other targets: `make bench`, `make place`, `make check`, `make early`,
`make sources` (sign-off's feed points from the grid), and `make -C flow
<stage>` for one stage of the flow (`synth`, `floorplan`, `macros`, `pins`,
`scan`, `pdn`, `gpl`, `dpl`, `cts`, `grt`, `drt`, `eco`, `antenna`,
`path_eco`, `final`, `gds`, `views`, `picture`), and `make -C flow
antenna-gds` for the antenna rule on the GDS.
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
antenna stage's rounds (66 nets, then 5, then 2; 155, 14 and 3 diodes) routed
clean after each.
The ECO stage's second round runs whenever slew, capacitance or fanout misses
are left, and nets still named in its last router report are routed afresh.
The path ECO stage then works on the antenna stage's route and extraction:
it puts a buffer beside each output port whose driver is not a buffer within
50 um of it; for each endpoint under 0.1 ns it mends the worst path's data stage with the
largest slew, by the next stronger cell when that gains at least 50 ps, or by
a buffer beside the output of a cell that has no stronger one and a slew of
0.4 ns or more; it repairs slew and capacitance misses that the diodes left,
routes only the changed cells' nets again, and puts diodes on any new antenna
miss with every cell locked; then it extracts its route, reads it with every
capacitance 2% heavier than sign-off's corners, repairs the slew and
capacitance misses found so, and routes the changed cells' nets once more.
The ECO stage follows the detailed route, the antenna stage the ECO stage and
the path ECO stage the antenna stage, and the final stage takes the path ECO
stage's database.
The global-route stage leaves the setup repair's rebuffer chains in place:
removing them with its global routes loaded stopped the program (segmentation
fault in the global router's `removeNet`) on the second layout's netlist and
on the diode flow's. It ends with a full global route of every net, since its
last incremental route ended in congestion on the diode flow.

## Tools

The project needs, as installed on the build machine:
`signoff` (the project's sign-off command; only its SIGNOFF PASS signs the
block off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus
Verilog, KLayout with its Python module, the IHP SG13G2 PDK under `$PDK_ROOT` and the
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
