Runs
====

Each row is a run that decided something; its record is beside this file.
Slack is at the slow corner in ``func`` unless a column says otherwise.
"not run" means the stage did not reach that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - first synthesis, 8 and 12 lanes
     - before ``d4476c2``
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 36,734 / 52,620 cells
     - ``lane_count.rst``
   * - first placement
     - ``d4476c2``
     - detailed placement
     - -0.825
     - -22.37
     - not run
     - not run
     - not run
     - not recorded
     - ``placement.rst``
   * - placement after synthesis and repair fixes
     - ``6369dfa``
     - detailed placement
     - +0.027
     - 0
     - not run
     - 0 (trial global route)
     - not run
     - 628,889 um2 cells, 53.0% of the core
     - ``placement.rst``
   * - bench, coverage, mutants
     - ``0f4a033``
     - RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - ``bench.rst``
   * - routing trial on the first tree
     - RTL of 18:27, between ``6369dfa`` and ``0f4a033``
     - detailed route, not converged
     - -0.529 (global route)
     - -3.53
     - +0.228 fast, +0.823 slow
     - 0
     - 1,423 router violations after pass 12
     - not recorded
     - ``routing_trial.rst``
   * - own checks on the placed netlist
     - ``0f4a033``
     - detailed placement
     - --
     - --
     - --
     - --
     - --
     - 53.9% utilization
     - ``own_checks.rst``
   * - first pass, Metal4 closed over the macros
     - ``43e1a5d``
     - GDS, full sign-off run
     - -1.919 (sign-off)
     - -21.33 (sign-off)
     - -0.760 slow, -0.246 fast (sign-off)
     - 0
     - 1,262 router violations, 433 DRC markers, 3 LVS shorts
     - 863,135 um2 cells, 56.3%
     - ``first_pass.rst``
   * - first pass, Metal4 and Metal5 closed over the macros
     - ``6427933``
     - GDS, views, full sign-off run, own checks
     - -2.061 (sign-off)
     - -32.45 (sign-off)
     - -0.656 slow, -0.158 fast (sign-off)
     - 0
     - 15 router violations, 7 DRC markers, 10 LVS shorts
     - 865,084 um2 cells, 56.3%
     - ``first_pass.rst``, ``own_checks.rst``, ``signoff.csv``
   * - tree with ``scan_en`` timed for setup, new outline
     - ``2291d48`` (flow changes then uncommitted)
     - clock tree
     - -3.838
     - not recorded
     - -2.888 (repair stalled)
     - not run
     - not run
     - not recorded
     - ``closure.rst``
   * - ``scan_en`` for hold only
     - as above
     - global route
     - -0.789
     - -0.881
     - -0.033 fast, -0.099 slow
     - 0 (18.1%)
     - not run
     - not recorded
     - ``closure.rst``
   * - far-sink clock buffers, rebuffer chains removed
     - as above
     - global route
     - -0.591
     - -0.891
     - +0.093 fast, +0.234 slow
     - 0 (18.9%)
     - not run
     - not recorded
     - ``closure.rst``
   * - enable-source clock taps
     - ``b84cf8a``
     - global route
     - -0.334
     - -0.454
     - +0.083 fast, +0.228 slow
     - 0 (18.2%)
     - not run
     - not recorded
     - ``closure.rst``
   * - detailed route with 20 passes allowed, stopped
     - ``b84cf8a``
     - detailed route, pass 9
     - not read
     - not read
     - not read
     - 0
     - 217 router violations after pass 8
     - not recorded
     - ``closure.rst``
   * - detailed route of the enable-tap tree, eight passes
     - ``d12551e``
     - detailed route
     - -0.732
     - not recorded
     - -0.042 fast, +0.090 slow
     - 0
     - 217 router violations, 71 antenna nets
     - not recorded
     - ``closure.rst``
   * - ECO stage on that route (reroute and one antenna round)
     - ``f2ede4a``
     - ECO
     - -1.062
     - not recorded
     - -0.086 fast
     - not read
     - 552 router violations
     - not recorded
     - ``closure.rst``
   * - rebuild of ``f6e5e79`` on a new build machine
     - ``f6e5e79``
     - views and picture
     - -0.334 at global route
     - -0.454 at global route
     - +0.083 fast at global route
     - 0 (18.0%)
     - 217 router violations
     - not recorded
     - ``closure.rst``
   * - TopMetal1 tracks at 3.28 um, trial
     - scripts of ``3156e3a`` with 3.28 um tracks
     - global route, stopped before repair
     - -3.456 before repair
     - -138.5 before repair
     - not run
     - 0 (20.6%)
     - not run
     - not recorded
     - ``closure.rst``
   * - outer channels kept, taps in the shift window, scan_en hold across clocks, route margins
     - scripts of ``3156e3a`` without ``drive_gate_enables``
     - global route
     - -0.639
     - -1.008
     - +0.100 fast, +0.195 slow
     - 0
     - not run
     - not recorded
     - ``closure.rst``
   * - closing route: enable buffers at their drivers added
     - ``28a51f4`` (flow of ``3156e3a``)
     - views, picture, sign-off
     - -0.988 flow, -1.639 sign-off
     - -20.44 flow
     - +0.006 fast flow; -0.032 slow sign-off
     - 0 (18.1%)
     - 14 router violations, 65 antenna nets
     - 56.3% utilization
     - ``closure.rst``, ``signoff.csv``
   * - ``make signoff`` from a clean checkout, timed (12,394 s)
     - ``28a51f4``
     - sign-off, SIGNOFF FAIL
     - -1.639 sign-off
     - not recorded
     - -0.032 slow sign-off
     - 0
     - 14 router violations, 8 DRC markers
     - 56.3% utilization
     - ``release.rst``
   * - ``signoff run --release`` on the closing build
     - ``28a51f4``
     - sign-off, SIGNOFF FAIL
     - -1.639
     - not recorded
     - -0.032 slow
     - 0
     - 14 router violations, 8 DRC markers
     - 56.3% utilization
     - ``release.rst``
   * - ``make signoff`` from a clean checkout, timed (13,959 s)
     - ``b8d6ef6``
     - sign-off, SIGNOFF OPEN, workload IR
     - -1.639 sign-off
     - not recorded
     - -0.032 slow sign-off
     - 0
     - 14 router violations, 8 DRC markers
     - 56.3% utilization
     - ``release.rst``
   * - trials on the closing database: route continuation, antenna round, ECO at sign-off's corners
     - scripts not committed; the closing database of ``28a51f4``
     - detailed route, ECO
     - -0.669 after the ECO trial (sign-off's corners)
     - -0.698
     - +0.041 fast, +0.049 slow
     - 0
     - 0 router violations (continuation, 6 threads; ECO, 4 threads), 5 antenna nets after one round
     - not recorded
     - ``closure.rst``
   * - ECO route: ECO stage in the chain, antenna round after it
     - ``419172d``
     - ECO, views
     - -0.666 flow
     - -0.694
     - +0.049 fast, +0.141 slow
     - 0
     - 97 router violations, 7 antenna nets
     - not recorded
     - ``closure.rst``
   * - ECO route: closing run
     - ``c8ae798``
     - views, picture, own checks, sign-off
     - -0.665 flow and sign-off
     - -0.694
     - +0.050 fast, +0.140 slow flow; met sign-off
     - 0
     - 0 router violations, 68 antenna nets, no DRC marker
     - 56.3% utilization
     - ``closure.rst``, ``signoff.csv``
   * - ECO second round, trial on the closing route's detailed route
     - ``e79ae4b`` (ECO stage), database of the flow of ``c8ae798``
     - ECO, final, GDS; sign-off ``routing``, ``lvs``, ``slack``, ``electrical``, ``antenna``
     - -0.660 flow and sign-off
     - -0.686
     - +0.051 fast, +0.133 slow
     - 0
     - 0 router violations, no slew or capacitance miss at sign-off, 68 antenna nets
     - not recorded
     - ``closure.rst``
   * - root gate enable from a register of its own (trial, not applied)
     - ``runs/trial_root_wake.patch`` on ``5e1db89``
     - global route, stopped in the router's ``removeNet`` (segmentation fault)
     - +0.159 at the tree; -0.600 at global route before repair, -0.035 after the first setup repair
     - 0.000 at the tree; -15.196 at global route before repair
     - +0.088 fast, +0.201 slow at the tree
     - 0
     - not run
     - 41,683 cells synthesized
     - ``closure.rst``
   * - ``make signoff`` from a clean checkout
     - ``5e1db89`` (flow of ``c8ae798``)
     - views, picture, own checks, sign-off, workload IR
     - -0.665 sign-off
     - -0.694
     - met sign-off
     - 0
     - 0 router violations, 68 antenna nets, DRC clean; final DEF identical to ``c8ae798``'s build
     - 56.3% utilization
     - ``release.rst``
   * - closing run: ECO second round in the chain
     - ``e79ae4b`` (clean-checkout build of ``5e1db89`` to the detailed route, then ECO onward)
     - views, picture, own checks, sign-off
     - -0.660 flow and sign-off
     - -0.686
     - +0.051 fast, +0.133 slow flow; met sign-off
     - 0
     - 0 router violations, 68 antenna nets, no DRC marker, no electrical miss
     - 56.3% utilization
     - ``closure.rst``, ``signoff.csv``
   * - diodes with every cell locked, trial on the closing route
     - ``runs/closure.rst`` script on the database of ``e79ae4b``
     - one antenna round and its route
     - not read
     - not read
     - not read
     - not run
     - 0 router violations after 7 passes, 68 to 4 antenna nets, 80 diodes, no cell moved
     - not recorded
     - ``closure.rst``
   * - root gate enable from ``pixel_wake`` through the flow (trial, not applied)
     - ``runs/trial_root_wake.patch`` on ``31e8ab8``, from the clean-checkout build of its tree
     - ECO stage, stopped in its further call
     - -0.071 at global route; -0.353 on the detailed route
     - -0.151 at global route; -0.379 on the detailed route
     - +0.093 fast, +0.190 slow at global route; -0.070 fast, -0.054 slow on the detailed route
     - 0
     - 60 then 116 router violations on the detailed route, 38 after the ECO stage's passes
     - not recorded
     - ``closure.rst``
   * - ``make signoff`` from a clean checkout
     - ``9eb93d9`` (flow of ``e79ae4b``)
     - views, picture, own checks, sign-off, workload IR
     - -0.660 sign-off
     - -0.686
     - met sign-off
     - 0
     - 0 router violations, 68 antenna nets, DRC clean; final DEF identical to ``e79ae4b``'s closing build
     - 56.3% utilization
     - ``release.rst``
   * - closing run: antenna stage in the chain
     - ``ec5ec5b`` (clean-checkout build of ``9eb93d9`` to the ECO stage, then antenna stage onward)
     - views, picture, own checks, sign-off
     - -0.661 flow and sign-off
     - -0.687
     - met sign-off
     - 0
     - 0 router violations, 0 antenna nets (84 diodes), DRC clean, no electrical miss
     - 56.3% utilization
     - ``closure.rst``, ``signoff.csv``
   * - ``make signoff`` from a clean checkout, alone on the machine
     - ``7eb00d7`` (flow of ``ec5ec5b``)
     - views, picture, own checks, sign-off with ``--record``, workload IR
     - -0.661 sign-off
     - -0.687
     - met sign-off
     - 0
     - 0 router violations, 0 antenna nets (84 diodes), DRC clean, no electrical miss; figures equal to ``signoff.csv``
     - 56.3% utilization
     - ``release.rst``
   * - root gate enable, chains removed in a session of their own (trial, not applied)
     - ``runs/trial_root_wake.patch`` on ``7eb00d7``, global-route stage split in two
     - antenna stage, stopped (DRT-1010 after a jumper on the unclean route)
     - -0.027 at global route; -0.405 on the detailed route; +0.064 on the ECO route
     - -0.114 at global route; -0.430 on the detailed route; 0.000 on the ECO route
     - +0.046 fast, +0.065 slow on the ECO route
     - 0
     - 101 then 184 router violations on the detailed route, 72 then 137 after the ECO stage
     - not recorded
     - ``closure.rst``
   * - power window of the workload, macro power in it
     - ``4b0d252``
     - detailed placement; bench on the RTL
     - --
     - --
     - --
     - --
     - --
     - --
     - ``power_window.rst``
   * - first layout of the port repairs
     - RTL and flow of ``86b2729`` (``make signoff`` on 8 threads)
     - views, picture, own checks, sign-off with ``--record``; sign-off and workload IR again with the pending list
     - -0.651 at global route; -0.621 on the ECO route; -0.606 sign-off
     - -6.871 sign-off
     - met sign-off (+0.042 slow)
     - 0
     - 2 router violations on the detailed route, 0 after the ECO stage, 0 antenna nets, DRC and LVS clean; 2 electrical misses (fanout 16 at a tree root, one ``A_REN`` slew)
     - 886,443 um2 of cells, 56.6% utilization
     - ``port_repairs.rst``, ``signoff.csv``
   * - second layout: staged settings selected from registers, wide clock drivers split, global route in two sessions (trial, not applied)
     - ``runs/trial_second_layout.patch`` on the closing commit, from the tree stage on the placed database of its RTL
     - antenna stage, stopped (DRT-1010 after 4 jumpers on the unclean route)
     - -0.007 at the tree; -0.122 at global route; -1.477 on the detailed route; -1.399 on the ECO route
     - -0.314 at global route; -6.894 on the ECO route
     - met at global route and on the ECO route (+0.052 fast)
     - 0
     - 12 router violations on the detailed route, 5 after the ECO stage, shorts over the inner macro rows
     - not recorded
     - ``port_repairs.rst``
   * - second pass: settings held in ``pclk``, one test a rise of RUN, tree split of the earlier trial
     - RTL of ``5612caf``, flow of ``07394d3``
     - ECO stage, stopped by its last report line (STA-0341)
     - -0.591 at the tree; -0.326 at global route
     - -2.988 at the tree; -1.325 at global route
     - -0.076 fast at global route, before the ECO stage's hold repair
     - 0
     - 40, then 44 router violations on the detailed route (33 shorts over bank 5); 10 after the ECO stage's fresh route of the shorted nets
     - 42,137 cells synthesized
     - ``second_pass.rst``
   * - second pass with the electrical flow of ``9da2eee``
     - ``eda9f6e``
     - detailed route, stopped by hand at pass 6
     - -0.591 at the tree; -0.305 at global route
     - -0.757 at global route
     - -0.097 fast at global route
     - 0
     - 49 router violations at pass 6
     - --
     - ``second_pass.rst``
   * - TopMetal1 cut by 30% in the global route (trial)
     - ``eda9f6e`` with the cut
     - global route, stopped
     - -3.298 before repair at global route
     - -159.2 before repair
     - not run
     - 0 (TopMetal1 demand 2,164, was 22,705)
     - not run
     - --
     - ``second_pass.rst``
   * - second pass, TopMetal1 tracks at 3.28 um in the detailed route (the closing run's stages up to the antenna stage)
     - RTL and flow of ``9c0c31f`` (``make signoff`` on 8 threads, from the detailed route on)
     - views, picture, own checks, sign-off with ``--record``, workload IR, IR target
     - -0.305 at global route; -0.997 on the ECO route; -1.017 sign-off
     - -4.032 sign-off
     - met sign-off (+0.059 fast, +0.061 slow)
     - 0
     - 11 router violations on the detailed route, 0 after the ECO stage, 0 antenna nets, DRC and LVS clean; 1 electrical miss (``A_DIN[16]`` slew 0.597 ns)
     - 884,313 um2 of cells, 56.6% utilization
     - ``second_pass.rst``, ``signoff.csv``
   * - repair stage after the antenna stage (trial, not applied)
     - ``runs/trial_fix_stage.patch`` at ``9c0c31f``, on the closing run's antenna database
     - repair stage, routed clean, report stopped
     - -0.767 predicted by the repair
     - --
     - met in the repair
     - 0
     - 0 router violations; 15 fanout buffers driving up to 0.70 pF
     - --
     - ``second_pass.rst``
   * - path ECO stage, sizing kept for any gain (trial)
     - ``1069a86`` without its 50 ps rule, on the antenna database of ``9c0c31f``
     - path ECO stage
     - -0.643 on the stage's extraction
     - -1.109
     - +0.059 fast, +0.061 slow
     - 0
     - 0 router violations, 2 antenna nets repaired; no slew or capacitance miss
     - --
     - ``second_pass.rst``
   * - closing run: path ECO stage after the antenna stage
     - RTL of ``9c0c31f``, flow of ``1069a86``, pending list of ``a18638e`` (``make signoff`` on 8 threads, from the path ECO stage on)
     - views, picture, own checks, sign-off with ``--record``, workload IR, IR target
     - -0.484 on the stage's extraction and at sign-off
     - -0.920 sign-off
     - met sign-off (+0.059 fast, +0.061 slow)
     - 0
     - 0 router violations, 1 antenna net repaired (9 diodes), DRC and LVS clean, no electrical miss
     - 884,525 um2 of cells, 56.6% utilization
     - ``second_pass.rst``, ``signoff.csv``
   * - macro diodes, clock pins included (trial)
     - working copy before ``77c5dd4``
     - tree stage, stopped (signal 11 in the tree builder's latency balancing)
     - not run
     - not run
     - not run
     - not run
     - not run
     - --
     - ``macro_diodes.rst``
   * - macro diodes, clock pins after the tree (trial)
     - ``77c5dd4``
     - tree stage, stopped by hand
     - -0.466 at placement; -0.918 at the tree (MBIST write data)
     - -32.19 at the tree
     - +0.075 fast, +0.156 slow at the tree
     - not run
     - not run
     - --
     - ``macro_diodes.rst``
   * - buffer trees built again at placement (trial)
     - ``0453906``
     - global-route stage, stopped (signal 11 in the global router's ``removeNet``)
     - -0.001 at placement; -0.723 at the tree
     - -2.229 at the tree
     - met at the tree
     - 0 (first global route)
     - not run
     - --
     - ``macro_diodes.rst``
   * - rebuffer chains kept at global route, placement reach after it (trial)
     - ``408e4c8``
     - global-route stage, stopped (``GRT-0116`` in the last incremental route)
     - -0.924 at global route before repair
     - -34.36 before repair
     - --
     - 0 in the first global route
     - not run
     - --
     - ``macro_diodes.rst``
   * - diode run
     - ``43910b4`` (``make signoff`` on 8 threads, from placement on)
     - ECO stage's route, stopped by hand
     - -0.570 at global route; -1.809 on the detailed route's extraction
     - -2.633 at global route; -138.7 on the detailed route
     - met at global route
     - 0
     - 15 router violations after 8 passes, 18 after the further call
     - 4,181 diodes at placement
     - ``macro_diodes.rst``
   * - input ports' buffer trees kept at placement
     - ``423178d`` (``make signoff`` on 4 threads at low priority, from placement on)
     - global-route stage, stopped (``GRT-0116`` in the last incremental route)
     - -0.001 at placement; -0.665 at the tree
     - -2.035 at the tree
     - met at the tree
     - 0 in the first global route
     - not run
     - --
     - ``macro_diodes.rst``
   * - global-route stage ending with a full global route
     - ``26b4097``, on the tree database of the run above
     - global route
     - -0.658
     - -15.59
     - -0.068 fast (3 endpoints), +0.166 slow
     - 0
     - not run; 210 nets over sign-off's antenna ratio
     - --
     - ``macro_diodes.rst``
   * - landed diode flow, through sign-off
     - ``12d0182`` (``make signoff`` on 8 threads, from the detailed route on, on the build of the two runs above)
     - sign-off: SIGNOFF FAIL, ``electrical`` (56 output ports without a buffer), ``slack`` open
     - -0.798 (sign-off, 6 endpoints)
     - -1.826
     - +0.043 (sign-off)
     - 0
     - 0 after each stage but the detailed route's antenna round (106, routed again by the ECO stage); GDS antenna check 0 failing, 2 gates at 200.5 that may stand
     - 4,176 pins beside macros, 806 without a diode within the placement reach, 3 without one within the wider reach
     - ``macro_diodes.rst``
   * - path ECO stage with output port buffers
     - working copy between ``12d0182`` and ``50178fb``, on the antenna stage's database of the run above
     - sign-off, stopped by hand in ``drc``: ``electrical`` failed on one pin (300.1 fF against 300), ``slack`` open
     - -0.790 (sign-off, 5 endpoints)
     - -1.618
     - +0.034 slow, +0.043 fast (flow)
     - --
     - 0; GDS antenna check 0 failing, 2 gates at 200.5 that may stand
     - --
     - ``macro_diodes.rst``
   * - closing run: path ECO stage with output port buffers and the electrical round on its own route
     - ``50178fb``, on the antenna stage's database of the run above
     - sign-off: SIGNOFF OPEN, only ``slack`` open
     - -0.794 (sign-off, 5 endpoints)
     - -1.618
     - +0.042 fast, +0.033 slow (sign-off)
     - --
     - 0; GDS antenna check 0 failing, 2 gates at 200.5 that may stand
     - 926,422 um2 of cells (884,525 before the diodes)
     - ``macro_diodes.rst``, ``signoff.csv``
