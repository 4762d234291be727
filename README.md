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
and the flow of commit `1069a86`): a 2:1 die with four rows of
three SRAM macros, the lanes and crossbar in the central band with the pixel
stream entering at mid-height on the west edge, the registers of the outer
macros in the channels between the rows, and the normalizer, APB slave, TAP
and MBIST at the east end.

## Targets and results

Figures name the run that made them.
"Closing run" is the layout of the RTL of commit `9c0c31f`, which holds the
second pass on the port repairs, and the flow of commit `1069a86`, which adds
the path ECO stage, built by `make signoff THREADS=8 SIGNOFF_FLAGS=--record`
with the pending list of `a18638e` (`runs/second_pass.rst`); its figures are
in `runs/signoff.csv`.
Its stages up to the antenna stage were copied from the build of the layout of
`9c0c31f`, whose flow is the same up to there, and whose own stages up to
global route came from the build of an earlier layout with the same flow up to
there.
Later commits up to `02e1739` change only the documents and the records.
The commits after it add the diodes beside the macros and the GDS antenna
check to the flow, whose layout has not been through sign-off yet (Status),
and the GDS antenna row to the pending list; the RTL, the bench and the
constraints are those of `9c0c31f`.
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
| mutants | 26 of 30, 14 of 20 in control | 27 of 30 (two others proved equivalent), 17 of 20 in control (18 before this pass; the new survivor holds the new DONE clear's RUN term at 1, which by reasoning changes nothing, since DONE is already 0 in the idle state whenever RUN is low; not proved) | closing run `mutants` |
| equivalence | routed netlist equals synthesis and RTL | pass | closing run `equiv`, `rtl` |
| constraints, crossings, structure, exceptions | as the specification | pass | closing run |
| outline | 2:1 die, 5.095 to 5.150 mm2 | 3,205.44 x 1,602.72 um, 5.137 mm2 | closing run `size`, `goals` |
| setup, `func`, slow corner | slack at least 0 | -0.484 ns on 2 of 13,097 endpoints: the line store gate's enable from the update request's synchronizer, and the root gate's enable from a lane register (-0.436 ns) (pending) | closing run `slack` |
| hold, both modes | slack at least 0 | met at every corner (+0.059 ns at the fast corner, +0.061 ns at the slow) | closing run `slack` |
| `shift` mode setup, recovery, removal | slack at least 0 | met (setup +1.590 ns at the slow corner, hold as in `func`) | closing run `slack` |
| clocks | slew 150 ps at typical, port registers within the window | met | closing run `clocks` |
| electrical | Liberty and SDC limits | met at every corner in both modes; worst slew 0.573 ns (limit 0.5952) at `A_DIN[50]` of bank 1, worst macro output load 63.4 fF (limit 64) | closing run `electrical` |
| routing | no router violation, no open or short | clean (11 router violations after the detailed route, none after the ECO stage, none after the path ECO stage) | closing run `routing` |
| antennas | none | none by sign-off's check | closing run `antenna` |
| antennas on the GDS, with the macros' own metal and gates, a driver or diode counted only from the metal that joins it | none over the technology LEF's 200 (up to 1.1 times the limit may stand) | 2 nets over: 240 on Metal5 at `place16536/A`, 233 on Metal5 at bank 7's `A_ADDR[5]` (pending); no layout of the diode flow has a GDS yet | GDS of a clean-checkout build of `02e1739`, measured with the deck edits of `make -C flow antenna-gds` |
| DRC | no marker | clean; density not checked by sign-off | closing run `drc` |
| LVS | clean | clean | closing run `lvs` |
| IR drop | 2% per rail at 1.25 times the sustained stream (locked: 1.6% at the workload's power) | 1.555% VDD, 1.480% VSS at 1.25 times the sustained stream (200.97 mW), met; sign-off at the window's power 1.191% (14.3 mV) VDD, 1.133% VSS; quarter rate 0.35% VDD and 0.36% VSS, idle 0.06% and 0.07% | closing run `ir`, `make ir-target`; `make workloads-ir` |
| power, full rate | -- | 141.6 mW own check (sustained stream, 69.0 mW macros), 153.9 mW sign-off (four line periods of the stream) | own checks, closing run `power` |
| flops behind clock gates | at least 90% | 98.3% | own checks, routed netlist |
| idle cell power | at most 15% of full load | 3.6% | own checks, routed netlist, extracted parasitics |
| quarter-rate power | at most 40% of full load | 35.3% | own checks, routed netlist, extracted parasitics |
| macro enables | no macro enabled without an access | none at full and quarter rate | own checks |
| MBIST, scan, reset on the routed netlist | MBIST passes and fails on a fault, a failed memory reads failed after `rst_pix_n`; chains at their length; no unknown output | MBIST DONE after 5,387 cycles, no fail flag, faulty model flagged (0x400) and still shown with DONE at captures 20 and 70 ns after `rst_pix_n`; 4 x 729, 3 x 730 and 1 x 471 flops; no output unknown after reset | own checks |
| timing models | within 20 ps (50 ps clock to output) of flat timing | within 1.7 ps at both corners, 264 figures each; a spoiled model refused | `make -C flow check-views check-views-bad` in the closing run |
| utilization | 53% at the outline | 56.6% of the core after tree, repair and hold buffers | own checks |

## Status

**The block is not signed off.**

The closing layout passes sign-off's `antenna` check but breaks the antenna
rule on two nets when its GDS is measured with the macros' own metal and gates
and with a driver or diode counted only from the metal that joins it to the
gate. Sign-off's check reads a macro input as one small gate, though the
macro's own wire takes up to 41% of the ratio, and a macro output's diffusion
as protection for the whole net. The flow now puts a diode beside every macro
input and every gate that a macro output drives (`flow/macro_diodes.tcl`), in
the placement, tree, global-route, ECO and path ECO stages, and
`make -C flow antenna-gds` measures the rule on the GDS with the kit's antenna
deck, edited in a copy in the build folder (`runs/macro_diodes.rst`).
No layout with the diodes has reached sign-off yet.
A run of the flow of `43910b4` placed 4,181 diodes and got through global
route, but the placement stage had lost the buffer trees of `scan_en` and
`test_mode`, and the run was stopped in its ECO stage's route.
The flow of `423178d` keeps those trees; its run stopped at global route,
where the last incremental global route ended in congestion (`GRT-0116`),
though a full global route of the same placement has no overflow.
The global-route stage of `26b4097` therefore ends with a full route; on that
run's tree database it passed with no overflow, at -0.658 ns on 75 endpoints,
-0.068 ns of hold at the fast corner on 3, and 210 nets over sign-off's
antenna ratio, which the later stages repair.
No stage after global route has run on this flow.
The GDS antenna check has run only on its bad input, which it refuses; the
closing layout's two nets stand in `signoff/pending` under `antenna_gds`.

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
  (flow of `1069a86`); sign-off's `electrical` check passes on the closing
  layout.

The closing run's sign-off ended SIGNOFF OPEN: 28 checks passed, and only
`slack` is open, under its row in `signoff/pending` (the list's `antenna_gds`
row is the project's own GDS check, above):

- setup in `func` at the slow corner, -0.484 ns on 2 of 13,097 endpoints:
  the line store gate's enable, launched by the update request's synchronizer
  (-0.484 ns), and the root gate's enable, launched by a lane register whose
  gated clock arrives 4.7 ns after the root gate's (-0.436 ns). The layout of
  `9c0c31f` read -1.017 ns on 13 endpoints after the antenna stage; the path
  ECO stage took it to -0.484 ns by 8 buffers beside weak drivers of long
  wires and 6 sizings, and found no sizing on the line store gate's path that
  gained 50 ps. The layout of `86b2729`, before this pass, read -0.606 ns.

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
made slew worse) at `9c0c31f`.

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
20 min 43 s beside two flow runs, and on `10e1cd7` with `THREADS=8` in
13 min 30 s.

`make signoff` rebuilds everything from a clean checkout (this commit's flow
has run only up to global route, as Status says): the flow to the GDS,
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
In the closing run, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` built the
path ECO stage in 13 min and was then stopped by hand in sign-off, to rewrite
the pending list; run again on the same build, it took 53 min (the views,
own checks, sign-off and the workload IR runs) beside the CI rehearsal.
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
antenna stage's rounds (51 nets, then 2, to 0; 107 and 2 diodes) routed clean
after each.
The ECO stage's second round runs whenever slew, capacitance or fanout misses
are left, and nets still named in its last router report are routed afresh.
The path ECO stage then works on the antenna stage's route and extraction:
for each endpoint under 0.1 ns it mends the worst path's data stage with the
largest slew, by the next stronger cell when that gains at least 50 ps, or by
a buffer beside the output of a cell that has no stronger one and a slew of
0.4 ns or more; it repairs slew and capacitance misses that the diodes left,
routes only the changed cells' nets again, and puts diodes on any new antenna
miss with every cell locked.
The ECO stage follows the detailed route, the antenna stage the ECO stage and
the path ECO stage the antenna stage, and the final stage takes the path ECO
stage's database.
The global-route stage removes the setup repair's rebuffer chains with its
global routes loaded, which stopped the program once (segmentation fault in
the global router's `removeNet`) on the second layout's netlist; the closing
run passed it.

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
