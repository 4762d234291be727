Closure runs
============

These runs follow the first pass (``first_pass.rst``) on the new outline: the
die is the 2:1 rectangle of 3,205.44 x 1,602.72 um, the core
3,124.80 x 1,519.56 um (52.8% of cells, scan twins and macros).
Each was judged at the clock tree or at global route before any detailed route.
All ran on 8 threads from ``make -C flow`` unless a line says otherwise, with the
scripts of commits ``2291d48`` to ``b84cf8a``.

Clock tree with scan_en timed for setup
---------------------------------------

The first tree after the outline change, with port buffers and a buffer for
every clock net that crossed a macro row (126), gave -3.838 ns at the tree
stage.
The repair had stalled:

.. code-block:: text

   [INFO RSZ-0094] Found 5564 endpoints with setup violations.
       final |  0 |  552 |  65 | ... |  -11.018 | ... | 5564 | _68281_/SCE
   [INFO RSZ-0046] Found 6023 endpoints with hold violations.
       final |  0 |   13 |   0 | +0.5% |  -2.888 | -8111.649 | u_control.u_shadow.set_center_weight[15]_reg/SCE

While the flow repairs, ``scan_en`` is freed from its case analysis so that its
paths get the hold repair that shift mode needs.
It had been given a setup budget of half the functional period, which no path
into a clock gate's test enable can meet, and its ``pclk`` delay was checked at
``clk_pix`` flops as well.
The flow now gives it a hold delay only, each clock's delay at that clock's
flops (``free_scan_enable`` in ``flow/load.tcl``).
The worst path left was the root gate's enable from ``mbist_busy_reg``.

Clock slew and the leaf that spanned a millimetre
-------------------------------------------------

With the repair mended, the tree stage gave -0.458 ns and global route
-0.789 ns (3 endpoints), with hold met but for one endpoint (-0.099 ns slow),
and no overflow (18.1% of the resources).
The clock report of that tree showed 14 register clock pins over 0.25 ns of
slew at the slow corner, the worst 0.637 ns at bank 0's ``fail_reg``: its leaf
buffer stood at x = 391 um and drove registers at x = 915 and 1,497 um.
A trial of the tree script in a scratch folder gave each group of sinks more
than 250 um from its driver a buffer of its own (235 buffers in all with the
row crossings); the worst register clock slew at the slow corner fell to
0.159 ns, none over 0.25 ns.
That trial's setup slack was -1.187 ns, on a path through 26 ``rebuffer`` cells
in series that the repair had strung; the chains are now removed after every
setup repair, not only at detailed placement.

The macros' clock pins had 0.47 to 1.04 ns of slew at the slow corner, driven
straight from their gates, which come in one weak size.
A strong buffer beside each gate now drives the pin; the slew is 0.04 to
0.12 ns.

Clock-gate enables
------------------

With both changes the tree stage gave -0.441 ns (2 endpoints) and global route
-0.591 ns (4 endpoints), hold met (+0.093 ns fast, +0.234 ns slow).
Every miss left was a clock gate's enable: the registers that launch it are
clocked about 5.4 ns after the ``clk_pix`` port, like every leaf, while the root
gate is clocked at 1.1 ns, so the enable logic has about 3 ns.

A trial in a scratch folder, on that tree without repair, clocked each
launching register from its own gate's output through one buffer, where its own
inputs had the slack (9 registers, ``mbist_busy_reg`` and ``filter_idle_reg``
3.75 ns earlier).
With the buffer placed at the register, the long stub slowed the gate's output
and the root gate's slack fell from -0.431 to -1.55 ns; with the buffer beside
the gate it was -0.65 ns, the worst path then starting at ``out_valid_reg``, a
port register that stays in the port window.
In the flow (``tap_enable_sources``, before the repair) only
``mbist_busy_reg`` qualified; ``filter_idle_reg`` had 1.3 ns of input slack for a
3.7 ns move.
The tree stage then gave -0.509 ns (3 endpoints, now from ``row[0]_reg``,
a lane's ``done_reg`` and ``filter_idle_reg``), and global route -0.334 ns
(5 endpoints) with hold met (+0.083 ns fast, +0.228 ns slow) and no overflow.
This is the database that was routed.

=========================== ========= ========= ================ ==========
Tree                        WNS tree  WNS GRT   hold GRT (fast)  worst reg
                                                                 clock slew
                                                                 (slow)
=========================== ========= ========= ================ ==========
scan_en with setup budget   -3.838    not run   not run          not read
scan_en hold only           -0.458    -0.789    -0.033           0.637 ns
+ far-sink buffers          -0.441    -0.591    +0.093           0.159 ns
+ enable source taps        -0.509    -0.334    +0.083           0.163 ns
=========================== ========= ========= ================ ==========

Shift constraints
-----------------

The clean-checkout test command failed its early sign-off run on the per-clock
false paths that limited each of ``scan_en``'s two delays to its own clock's
flops: sign-off's ``constrained`` check counts the other pairs as crossings
without a bound, and a bound within its 8.4 ns limit cannot hold the 20 ns port
budget of the plan.
``scan_en`` is timed against both shift clocks again, as in the first pass, and
the early run passes.

Detailed route
--------------

The router was first allowed 20 passes.
Its count after passes 0 to 8 was 21,561, 5,225, 4,775, 646, 351, 273, 244,
220 and 217, and pass 9 ran for 8 minutes at 213; the run was stopped there and
the cap set back to eight, since the ECO stage's own passes go on with what is
left.
The violations after pass 7 (172 shorts, 36 metal spacing, 10 cut shorts,
2 cut spacing) lay over the south inner macro row between x = 1,400 and
2,200 um (banks 4 and 5), on TopMetal1 and on Metal4 where wires ran into
bank 4's obstruction.

Every such wire joins the channel between the south rows to the central band.
On the global route of this database, 477 nets had pins on both sides of that
row within the macro columns.
Counted by the cells of those nets that stand in the channel:

========================================== =====
Cells in the channel                       Nets
========================================== =====
synthesized gates                          222
placement and fanout buffers               212
bank port cells (bank 7)                   105
``u_core.table_wdata`` registers           30
line store cells                           24
table bridge read and write data registers 37
APB read and table data registers          12
========================================== =====

Bank 7 and line buffers 2 and 3 face that channel and their traffic has to
cross a row, but the table and APB registers of the control block, and much
synthesized logic, are there only because the placer found room; the control
block's ports are on the south edge east of the macros.
Keeping that channel for the cells of the macros that face it (a placement
region or partial blockage) is the next change to judge at global route; it was
not tried in this session.

The routed database
-------------------

The database that was signed off is the detailed route of the enable-tap tree,
capped at eight passes (commit ``d12551e``'s scripts, rebuilt by ``make`` from
global placement after a stamp was rewritten; the tree and global route came
out the same, -0.509 and -0.334 ns).
The router's count after passes 0 to 8 was 21,561, 5,225, 4,775, 646, 351,
273, 244, 220 and 217.
With the parasitics extracted by the stage, the flow's own report read setup
-0.732 ns (3 endpoints) and hold -0.042 ns at the fast corner (4 endpoints),
+0.090 ns at the slow one.
Global route had placed 131 diodes and 314 jumpers; the stage's antenna rounds
run only on a clean route, so none followed.

ECO stage
---------

The ECO stage first stopped in its router with DRT-1010 on about 30 nets,
diagonal patches on pin wires at macro pins and ports, which the extraction run
in the same session had left; it now reads the detailed-route stage's SPEF.
It then ran through:

.. code-block:: text

   final |  0 |   9 |  0 | 0 | 11 | +0.0% | -0.493 | -31.9 | -0.7 | 2 | u_root_gate.u_cell/GATE
   final |  0 | 139 |  0 | +0.1% | 0.100 | 0.000 | u_core.g_lane[7].u_lane.taps[86]_reg/D
   eco: 323 nets touched, 177 wires removed

Its router's count after passes 0 to 3 was 950, 382, 363 and 201; the round of
antenna repair that followed placed 124 diodes, and the passes after it
counted 4,098, 1,021, 947 and 552.
On the result the flow's report read setup -1.062 ns and hold -0.086 ns fast,
so the ECO stage made the database worse and was taken out of the chain; the
final stage takes the detailed route.
Rerouting the repaired nets without the antenna round, and fixing antennas by
jumpers before the diode round, are the next things to try in it.

=================== ========== ============== ========== ==========
Database            WNS (ns)   hold fast (ns) router     antenna
                                              violations nets (flow)
=================== ========== ============== ========== ==========
detailed route      -0.732     -0.042         217        71
ECO                 -1.062     -0.086         552        not read
=================== ========== ============== ========== ==========

Rebuild on a new build machine
------------------------------

The build folder did not survive a change of build machine, so the flow of
commit ``f6e5e79`` was rebuilt from a clean build folder on 8 threads
(``make -C flow gds views picture``).
Placement, the tree and global route came out with the figures above
(detailed placement +0.055 ns, tree -0.509 ns, ``mbist_busy_reg`` clocked
3.737 ns earlier by its tap).

Why the enable tap broke shift mode
-----------------------------------

Sign-off's ``clocks`` check holds every register on a port path within 3% of
the period of its clock's mean arrival (1.2 ns in shift mode, whose period is
40 ns), and in shift mode ``scan_en`` reaches every flop, so every flop is on a
port path there.
``mbist_busy_reg`` sits in the middle of a chain (its ``Q`` feeds the next
flop's ``SCD`` through five hold buffers, read from the tree database), so it
is no port register in ``func``, and the tap moved it 3.7 ns early: 3.79 ns of
shift port skew and a recovery miss of -0.4 ns at its reset pin, from the reset
synchronizer that is clocked with the leaves.
``tap_enable_sources`` now lets no register come more than 0.9 ns ahead of its
clock's mean (``shift_tap_window``).

TopMetal1 at the pitch its wires can take
-----------------------------------------

TopMetal1 wires are 1.64 um wide at 1.64 um spacing, but the tracks, from the
platform, are 2.28 um apart, so the global route counted twice the tracks over
a macro row that wires can use side by side.
A trial set its tracks at 3.28 um (all other changes below included).
The global route lost a third of TopMetal1's resource (282,617 to 189,351),
but its demand there fell from 27,823 to 3,759: wires went round the macro
rows instead of over them, the total length rose from 4.965 to 5.394 m, and
setup before repair fell from -1.313 to -3.456 ns (165 endpoints).
The trial was stopped at global route and the tracks put back at 2.28 um.

With the tracks back at 2.28 um, the other changes of that trial were judged
at global route:

* the outer channels (between an outer and an inner macro row) are a hard
  placement blockage except a 40 um strip beside the outer row's pins
  (``macro_channel_strip``), so that only the cells of the outer macros' nets
  stand there;
* ``scan_en``'s delay of each shift clock reaches the flops of both clocks
  while the flow repairs, as in the shift constraints, so that hold repair
  sees the ``pclk``-timed delay at the later ``clk_pix`` flops (the
  ``-0.55 ns`` of 1,360 endpoints at the fast corner in sign-off);
* slew and capacitance are repaired at global route with 20% margins, since
  the detailed route runs longer and sign-off extracts at the slow corner's RC
  extreme;
* enable taps within the shift window: ``mbist_busy_reg`` (3.86 ns) and three
  lanes' ``done_reg`` (1.0 to 1.6 ns) were left, ``row[0]`` and ``row[1]``
  clocked 0.21 ns earlier.

The tree stage gave -1.232 ns (13 endpoints), global route -0.639 ns
(5 endpoints) with hold met (+0.100 ns fast, +0.195 ns slow), no overflow,
TopMetal1 demand 24,898 against 27,823 and 4.915 m of wire against 4.965 m.
The worst path at the tree was the root gate's enable: the last gate of the
OR of the three requests, a ``NAND3B_1``, stood 535 um from the root gate and
took 1.21 ns to drive the wire; repair had sized and buffered its fan-in but
never that net.
Every one of the 50 clock gates had its enable driver more than 150 um away.
``drive_gate_enables`` now gives each such gate its ``GATE`` pin from a
``BUF_8`` placed at the driver; on that tree, before any repair, the root
gate's slack rose from -1.232 to -0.32 ns.

The closing route
-----------------

With ``drive_gate_enables`` added (commit ``3156e3a``, on main ``28a51f4``),
the flow was run from the tree on 8 threads in a build folder of its own:

* tree stage: -0.281 ns (9 endpoints; the root gate's enable from a lane's
  ``done_reg``, and the MBIST write data into line buffer 2), hold met;
  ``mbist_busy_reg`` stays with the leaves;
* global route: -0.751 ns before repair, -0.201 ns after (8 endpoints), hold
  +0.100 ns fast and +0.144 ns slow, no overflow, TopMetal1 demand 23,892;
* detailed route: 21,322, 5,900, 5,034, 677, 220, 155, 131, 28 and 14
  violations after passes 0 to 8, against 217 on the earlier database.
  After pass 3 the violations lay in the middle of the band (x 1,600 to
  1,800 um, y 600 to 1,000 um) and no longer over the south inner row;
  the 14 left are 10 there and 4 beside bank 7 (x 2,000 to 2,200 um,
  y 200 to 400 um). Since the route is not clean, no antenna round followed,
  and 65 nets are over the antenna ratio (71 before).
* With the extracted parasitics the flow's report reads -0.988 ns
  (42 endpoints) and hold met (+0.006 ns fast, +0.016 ns slow).
  Every path under -0.1 ns but the root gate's enable (-0.686 ns, from
  ``pixel_valid_reg``) runs from the frame phase register
  ``u_frontend.u_frame.phase[0]_reg`` into the window former's tap registers:
  a select that the repair had buffered with ``BUF_1`` and ``BUF_2`` cells,
  whose wires the detailed route lengthened in the crowded middle of the band
  (one ``BUF_1`` drives 234 fF in 1.40 ns). At global route that path was
  within the -0.201 ns above.

That ``phase`` select is the next thing to repair, on the routed database
(the ECO stage) or by building its fan-out tree from strong buffers before
the route; neither was run in this session.

Sign-off of the closing route
-----------------------------

``signoff run signoff/nishio_bnr.toml -j 7 --record`` on that build folder
(``runs/signoff.csv``) read:

============= ====================================================================
Check         Result
============= ====================================================================
slack         setup -1.639 ns ``func`` slow (88 endpoints, the ``phase[0]`` select
              above); hold -0.032 ns slow in ``func`` and ``shift`` at one scan
              input (``u_core.g_lane[3]`` ``weight_neighbour[11]`` ``SCD``); all
              else met, ``shift`` hold at the fast corner included
clocks        every item met; only the stale pending row failed
electrical    33 slew misses at slow (worst 2.723 ns of 2.507), 7 capacitance
              misses (worst 420.8 fF of 300 at bank 7's ``word[37]`` register)
routing       14 router violations
antenna       65 nets (worst 459.0 of 200)
lvs           4 shorts at the router's violations
ir, power     pass (0.82% at the workload's 98.70 mW)
============= ====================================================================

The flow's post-route report, with the parasitics that the detailed-route
stage extracted with the kit's nominal rules, read -0.988 ns where sign-off
read -1.639 ns on the same path: sign-off takes the slow corner at the
extraction rules' capacitance times 1.12 (its note: the rules are nominal
only), which the flow's report does not.
For hold the flow read +0.016 ns at the slow corner and sign-off -0.032 ns
at one endpoint; the cause of that difference was not traced.

Clock report of the closing route
---------------------------------

An excerpt of ``build/flow/10_grt.gates.rpt``, written by
``report_gate_groups`` (``flow/report_clocks.tcl``) at global route of the
closing route: the late arrival (ns, slow corner, over the 5% derate) and the
clock-pin slew (ns) of the registers below each clock port and each named
gate, and each macro's ``A_CLK`` against the mean of the registers that take
its read data.
The 42 gates that synthesis inferred (``_682xx_``) are left out here; their
registers lie at 1.470 to 2.315 ns (``pclk`` and ``tck``) or 5.192 to
5.678 ns (``clk_pix``), with a spread of at most 0.306 ns and a slew of at most
0.066 ns.

::

   gate or port                                  sinks      min     mean      max   spread     slew
   clk_pix                                          32    5.574    5.637    5.778    0.204    0.076
   pclk                                             28    1.627    1.639    1.666    0.039    0.088
   tck                                              29    1.612    1.615    1.620    0.008    0.036
   u_core.g_bank\[0\].u_bank.u_bank_gate.u_cell     67    5.207    5.256    5.467    0.260    0.070
   u_core.g_bank\[1\].u_bank.u_bank_gate.u_cell     67    5.458    5.477    5.608    0.149    0.053
   u_core.g_bank\[2\].u_bank.u_bank_gate.u_cell     67    5.331    5.350    5.508    0.177    0.073
   u_core.g_bank\[3\].u_bank.u_bank_gate.u_cell     67    5.287    5.329    5.573    0.286    0.119
   u_core.g_bank\[4\].u_bank.u_bank_gate.u_cell     67    5.608    5.618    5.633    0.025    0.039
   u_core.g_bank\[5\].u_bank.u_bank_gate.u_cell     67    5.389    5.403    5.514    0.125    0.066
   u_core.g_bank\[6\].u_bank.u_bank_gate.u_cell     67    5.394    5.441    5.502    0.108    0.044
   u_core.g_bank\[7\].u_bank.u_bank_gate.u_cell     67    5.579    5.680    5.802    0.223    0.052
   u_core.g_lane\[0\].u_lane.u_lane_gate.u_cell    248    5.022    5.213    5.259    0.237    0.133
   u_core.g_lane\[0\].u_lane.u_window_gate.u_cell    115    5.479    5.498    5.527    0.048    0.070
   u_core.g_lane\[1\].u_lane.u_lane_gate.u_cell    248    5.267    5.416    5.440    0.174    0.092
   u_core.g_lane\[1\].u_lane.u_window_gate.u_cell    115    5.488    5.504    5.536    0.048    0.044
   u_core.g_lane\[2\].u_lane.u_lane_gate.u_cell    248    5.180    5.337    5.361    0.181    0.110
   u_core.g_lane\[2\].u_lane.u_window_gate.u_cell    115    5.568    5.579    5.597    0.029    0.051
   u_core.g_lane\[3\].u_lane.u_lane_gate.u_cell    248    5.106    5.267    5.317    0.210    0.106
   u_core.g_lane\[3\].u_lane.u_window_gate.u_cell    115    5.483    5.490    5.500    0.017    0.043
   u_core.g_lane\[4\].u_lane.u_lane_gate.u_cell    248    5.255    5.440    5.478    0.223    0.133
   u_core.g_lane\[4\].u_lane.u_window_gate.u_cell    115    5.559    5.585    5.720    0.161    0.058
   u_core.g_lane\[5\].u_lane.u_lane_gate.u_cell    248    5.217    5.394    5.462    0.245    0.111
   u_core.g_lane\[5\].u_lane.u_window_gate.u_cell    115    5.480    5.492    5.503    0.022    0.046
   u_core.g_lane\[6\].u_lane.u_lane_gate.u_cell    248    5.281    5.422    5.459    0.178    0.111
   u_core.g_lane\[6\].u_lane.u_window_gate.u_cell    115    5.480    5.496    5.511    0.031    0.045
   u_core.g_lane\[7\].u_lane.u_lane_gate.u_cell    248    5.153    5.325    5.359    0.206    0.133
   u_core.g_lane\[7\].u_lane.u_window_gate.u_cell    115    5.546    5.556    5.681    0.134    0.052
   u_core.u_normalizer.u_normalizer_gate.u_cell    458    5.233    5.388    5.458    0.226    0.134
   u_core.u_output_stage.u_output_gate.u_cell       30    5.463    5.479    5.626    0.163    0.074
   u_core.u_table_gate.u_cell                       82    5.357    5.367    5.378    0.021    0.042
   u_frontend.u_store.u_gate.u_cell                 10    5.240    5.313    5.423    0.183    0.078
   u_frontend.u_window.u_gate.u_cell               242    5.338    5.500    5.534    0.196    0.065
   u_root_gate.u_cell                               50    5.547    5.610    5.781    0.234    0.075
   
   macro                                                         A_CLK     slew  readers offset
   u_core.g_bank[0].u_bank.u_sram.u_macro                        4.542    0.040    5.246 -0.704
   u_core.g_bank[1].u_bank.u_sram.u_macro                        4.754    0.070    5.471 -0.717
   u_core.g_bank[2].u_bank.u_sram.u_macro                        4.738    0.040    5.344 -0.606
   u_core.g_bank[3].u_bank.u_sram.u_macro                        4.578    0.040    5.320 -0.742
   u_core.g_bank[4].u_bank.u_sram.u_macro                        5.001    0.056    5.618 -0.617
   u_core.g_bank[5].u_bank.u_sram.u_macro                        4.701    0.067    5.401 -0.700
   u_core.g_bank[6].u_bank.u_sram.u_macro                        4.488    0.040    5.439 -0.952
   u_core.g_bank[7].u_bank.u_sram.u_macro                        4.932    0.216    5.682 -0.750
   u_frontend.u_store.g_buffer[0].u_buffer.u_sram.u_macro        4.420    0.042    5.283 -0.863
   u_frontend.u_store.g_buffer[1].u_buffer.u_sram.u_macro        4.540    0.043    5.280 -0.740
   u_frontend.u_store.g_buffer[2].u_buffer.u_sram.u_macro        4.641    0.045    5.290 -0.649
   u_frontend.u_store.g_buffer[3].u_buffer.u_sram.u_macro        4.764    0.047    5.257 -0.494

Repair on the routed database
-----------------------------

Three trials on the closing route's database (flow of ``28a51f4``), each in an
OpenROAD session of its own beside the flow, decided the changes of commits
``bd1841b`` and ``419172d``.
The trial scripts were not committed; what they did is now in
``flow/route.tcl``, ``flow/detail_route.tcl`` and ``flow/eco.tcl``.

Route continuation (6 threads).
A further ``detailed_route -droute_end_iter 8`` on the routed database starts
again from the router's first pass on the wires that are there.
Its counts after passes 0 to 6 were 15, 15, 15, 14, 14, 1 and 0: the sixth
pass, a stubborn-tile pass, took the regions in the middle of the band and
beside bank 7 that the first call had left, and the router stopped clean
after 14 min.
The capped eight passes of the first call stay as they were.

Antenna round on the continued route (6 threads).
With the route clean, the detailed-route stage's antenna round ran: 74 diodes
and 7 jumpers on 3 nets, then 1,595, 226, 214, 13 and 0 violations after its
passes 0 to 4, and 5 nets over the ratio where 65 had been.
A second round placed 5 diodes; it was stopped before its route, to free the
cores for the flow.

Repair at sign-off's corners (4 threads).
Sign-off extracts with the kit's nominal rules and scales the capacitance unit
of its SPEF to 1.12 at the slow corner (0.88 at the fast one).
Read that way, the detailed-route stage's own SPEF gave the flow's report
exactly sign-off's figures: setup -1.639 ns on 88 endpoints and hold
-0.032 ns at the slow corner (the flow had read -0.988 ns with the nominal
capacitance).
On those parasitics the repair placed 7 buffers in 22 nets for 18 slew and 7
capacitance misses, sized up 25 cells on the ``phase`` select (-0.656 ns
left, at the root gate's enable) and placed 4 hold buffers: 39 cells new,
resized or moved, 90 nets touched, 79 wires removed.
The router's counts after passes 0 to 6 were 498, 74, 56, 15, 15, 1 and 0.
On the new route's extraction the report read setup -0.669 ns on 2 endpoints,
both the root gate's enable (launched at ``pixel_valid_reg`` 5.699 ns after
the edge, checked at the root gate 0.760 ns after it), hold +0.041 ns fast
and +0.049 ns slow.
The slew and capacitance misses that sign-off had counted were still there,
at the same pins and figures: their wires ran round congested regions (one
``BUF_2`` into bank 6's ``A_DIN[19]``, 315 um away, had about 800 um of
wire), which the repair does not see, since it estimates a wire from its
pins' places.
A second trial with 20% margins placed 42 buffers in 102 nets and left the
same 14 pins over their limits (it was stopped before its route).
Sizing up the driver of each pin still over its limit on the extracted wires,
one step in its family for at most three rounds, took the 22 pins of the
first trial's result to 1 (11 drivers; bank 2's line-buffer ``A_DIN[35]`` is
driven straight from a ``sdfrbpq_2`` register, which has no stronger cell).

The ECO route
-------------

The flow of commit ``bd1841b`` (with the sizing of ``419172d``) ran from the
detailed route on 8 threads in its own build folder:

* detailed route: the eight capped passes gave the closing route's counts to
  the last (21,322 to 14).
  The further call on 8 threads did not repeat the 6-thread trial: 29, 29,
  29, 28, 28, 14, 14 and 14 after its passes 0 to 7 (15 min), the same 14
  violations in the same places, so the stage stopped there, with no antenna
  round and 65 nets over the ratio.
  Read at sign-off's corners, its report gave sign-off's figures: setup
  -1.639 ns (88 endpoints), hold -0.032 ns at the slow corner.
* ECO stage: the repair placed 7 buffers in 22 nets (18 slew and 7
  capacitance misses), sized up 25 cells for setup and placed 9 hold buffers;
  20 pins were then over their limits on the extracted wires, and sizing up
  10 drivers left 1 (``A_DIN[35]`` of line buffer 2).
  54 cells were new, resized or moved, 120 nets touched and 104 wires removed.
  The router's counts after passes 0 to 5 were 686, 97, 82, 1, 1 and 0: the
  ECO's route came clean, the 14 violations of the detailed route with it.
* The stage's antenna round on that clean route (68 nets over the ratio)
  placed 80 diodes and 7 jumpers on 3 nets; its passes left 2,728, 857, 748,
  237 and 97 violations, and a further call of eight passes 194, 194, 194,
  119, 100, 97, 97 and 97.
  With 7 nets over the ratio, setup -0.666 ns (2 endpoints, the root gate's
  enable) and hold +0.049 ns fast, that database was set aside for its 97
  router violations, and the antenna round was taken out of the ECO stage
  (commit ``c8ae798``): the stage now ends on its clean route.

Sign-off of the ECO route
-------------------------

The final stage then took the ECO stage's clean route (commit ``c8ae798``);
the GDS, the views and the picture followed, the timing models passed their
check within 1.8 ps at both corners (264 figures each) and the spoiled model
was refused; the ECO stage, the final stage, the GDS, the views and the
model check took 1,721 s together beside other runs.
``make -C verify all bad`` on that database passed with the figures in
``own_checks.rst``.
``signoff run signoff/nishio_bnr.toml -j 8 --record`` on that build folder
(``runs/signoff.csv``) read:

============= ====================================================================
Check         Result
============= ====================================================================
slack         setup -0.665 ns ``func`` slow (2 of 12,815 endpoints, the root
              gate's enable from ``pixel_valid_reg``); hold met at every
              corner in both modes; the flow's report, with the SPEF read at
              sign-off's corners, had read -0.665 ns on the same path
clocks        22 of 22 items met
electrical    4 slew misses at macro inputs at the slow corner in ``func`` and
              ``shift`` (``A_BIST_ADDR[3]`` of bank 1 and line buffer 1,
              0.788 ns of 0.595; ``A_DIN[29]`` and ``A_DIN[35]`` of line buffer
              2); no capacitance miss, none at typical or fast
routing       clean; only the pending row failed, under which nothing failed
antenna       68 nets (worst 459.0 of 200)
lvs           clean; only the pending row failed
drc           clean; only the pending row failed (4,122 s)
============= ====================================================================

The run ended SIGNOFF FAIL (5,851 s): ``routing``, ``drc`` and ``lvs``
failed only on their pending rows, which came out of ``signoff/pending``;
open under it are ``slack``, ``electrical`` and ``antenna``.
With that list, ``signoff run ... -j 8 --only routing,lvs,antenna,slack,electrical``
on the same build ended SIGNOFF PARTIAL: ``routing`` and ``lvs`` passed, and
``antenna``, ``slack`` and ``electrical`` were open under their rows; ``drc``
was not run again.
Mutants gave 26 of 30 and 18 of 20 as before, power 98.70 mW and IR drop
0.82% (9.88 mV) as on the closing route.
The flow's report and sign-off now read the same setup figure, -0.665 ns,
since the flow reads its SPEF at sign-off's corners; on the closing route
they had read -0.988 ns and -1.639 ns.

ECO second round (trial on the ECO route)
-----------------------------------------

The 4 slew misses of the ECO route were on nets that the ECO stage's own
repair had made: two ``buf_1`` cells it added (``wire21119`` into
``A_BIST_ADDR[3]`` of bank 1 and line buffer 1, 0.09 pF of net from about
470 um of wire, and ``load_slew21120`` into ``A_DIN[29]`` of line buffer 2,
about 360 um) had been judged from their pins' places, and the SPEF that the
stage reads holds no wire for a net that the stage makes; the fourth pin,
``A_DIN[35]`` of line buffer 2, is driven from ``pack[2][11]_reg``, a
``sdfrbpq_2`` with no stronger cell.
The stage now extracts its first route, and where pins are still over their
limits sizes up their drivers, puts a ``sg13g2_buf_8`` after a driver that
has no stronger cell (in the first round too), repairs hold again and routes
the touched nets once more (commit ``e79ae4b``).

Trial: that stage on the detailed route of the flow of ``c8ae798`` (the
closing route's database, copied to a folder of its own), 6 threads, beside
two full runs.
Two earlier starts stopped: one on a name lookup that took the brackets of
``address[0]`` for a pattern (the drivers are now held as the timer's
objects), and one in ``insert_buffer``, which stopped the program with a
segmentation fault while naming the new cell itself (it is now given a name).

* First round: the repair as before; on the detailed route's extraction 20
  pins were over their limits, 10 drivers were sized up and a ``buf_8`` went
  in after ``pack[2][11]_reg``; 55 cells new, resized or moved, 122 nets
  touched, 105 wires removed. The router's counts after passes 0 to 5 were
  697, 99, 80, 1, 1 and 0.
* Second round, on that route's extraction: 3 pins over their limits (the
  two nets of the ``buf_1`` cells), both drivers sized up to ``buf_2``, no
  hold repair needed; 3 cells changed and 6 nets touched. The stage found no
  wire on those 6 nets to remove (why the session held none after its own
  route was not found); the router's counts after passes 0 to 3 were 42, 3,
  2 and 0.
* The flow's report on the final extraction: setup -0.660 ns (2 endpoints,
  the root gate's enable), hold +0.051 ns fast and +0.133 ns slow.
  The stage took 2,361 s.

``signoff run ... -j 4 --only routing,lvs`` and ``--only slack,electrical,antenna``
on that database (after the final stage and the GDS): routing 6 of 6 and LVS
10 of 10 passed; ``electrical`` had no miss left and failed only on its
pending row, under which nothing failed; setup -0.660 ns at the root gate's
enable; 68 nets over the antenna ratio as before.

Root gate enable from a register of its own (trial)
---------------------------------------------------

The root gate's enable (setup -0.665 ns at sign-off) took the frame start from
``pixel_valid``, whose register drives 185 fF, through ten cells.
The trial RTL holds ``in_valid && in_sof`` in a register of its own
(``pixel_wake``, always equal to ``pixel_valid && pixel_sof``), whose one load
is the enable, and ANDs it with the frame start's other terms, which come from
other registers; ``root_request`` keeps its function.
``make bench`` (sign-off's ``lock``, ``design`` and ``bench``) passed with the
same figures (1,000 pixels per 1,000 cycles, latency 23 cycles, the same
stream and idle times).
The patch is ``runs/trial_root_wake.patch``; it is not applied.

A ``make signoff`` from a clean checkout of the trial, 8 threads, beside other
runs:

=============================== ============================ ============================
Stage, slow corner, ``func``    flow of ``c8ae798``          trial
=============================== ============================ ============================
synthesis (cells in the stat)   41,707                       41,683
tree, setup                     -0.281 ns, 9 endpoints, the  +0.159 ns (lane arithmetic),
                                root gate's enable           no endpoint fails
tree, hold fast / slow          +0.070 / +0.122 ns           +0.088 / +0.201 ns
global route before repair      -0.751 ns, 85 endpoints      -0.600 ns, 63 endpoints
                                                             (normalizer, lane arithmetic)
after the first setup repair    (went on)                    -0.035 ns, 1 endpoint
                                                             (``reciprocal[15]``)
=============================== ============================ ============================

The enable was no longer among the worst paths at the tree or at global route.
The stage then stopped: removing the chains of rebuffer cells that the repair
had left (``remove_buffers``) ended in a segmentation fault in the global
router's ``removeNet``, called from ``dbNet::mergeNet``.
The same happened with the repair inside ``global_route -start_incremental``
(the second part of the patch).
With no routed database, the trial has no sign-off figures, and the design
keeps the enable as it was.
Next: the chain removal at global route without the merge that crashes (for
example the resizer's own removal of buffers in ``repair_timing``), then the
full flow and sign-off of the trial.

The ECO second round in the chain
---------------------------------

The closing run's build: a ``make signoff`` from a clean checkout of
``5e1db89`` (8 threads) built the flow to the ECO stage; its stages up to the
detailed route are those of ``e79ae4b``, whose only flow change is the ECO
stage.
A copy of that build folder then ran ``make -C flow gds views picture
check-views check-views-bad`` at ``e79ae4b`` (8 threads), which reran the ECO
stage and everything after it, then ``make -C verify all bad`` and
``signoff run signoff/nishio_bnr.toml -j 8 --record`` side by side, beside the
clean-checkout run's own sign-off.

* ECO stage, first round: 7 buffers in 22 nets for 18 slew and 7 capacitance
  misses, 25 cells sized up for setup, 9 hold buffers; on the detailed
  route's extraction 20 pins over their limits, 10 drivers sized up and a
  ``sg13g2_buf_8`` after ``pack[2][11]_reg``; 55 cells new, resized or moved,
  122 nets touched, 105 wires removed. Router counts after passes 0 to 5: 697,
  99, 80, 1, 1, 0.
* Second round, on that route's extraction: 3 pins over their limits, 2
  drivers sized up (both ``buf_1`` to ``buf_2``), 1 hold buffer; 3 cells and
  6 nets touched, no wire found on them to remove. Router counts after passes
  0 to 3: 42, 3, 2, 0.
* The flow's report on the final extraction: setup -0.660 ns (2 endpoints,
  the root gate's enable), hold +0.051 ns fast and +0.133 ns slow, no slew or
  capacitance miss.
* The ECO stage took about 36 minutes beside other runs, and the final
  stage, the GDS, the views, the picture and the model check 653 s.
  The timing models passed within 1.8 ps at both corners (264 figures each)
  and the spoiled model was refused.

``make -C verify all bad`` on that database passed with the same figures as on
the ECO route (``own_checks.rst``), and all ten bad inputs were refused.
``signoff run signoff/nishio_bnr.toml -j 8 --record`` (``runs/signoff.csv``),
with the pending list of commit ``a2fbdae``, took 4,890 s (``drc`` 4,882 s)
and read:

============= ====================================================================
Check         Result
============= ====================================================================
slack         setup -0.660 ns ``func`` slow (2 of 12,815 endpoints, 0.686 ns in
              all: the root gate's enable from ``pixel_valid_reg`` and
              ``total_pixel[31]`` of the normalizer at -0.026 ns); hold met at
              every corner in both modes (+0.051 ns); the flow's report had
              read -0.660 ns
electrical    19 of 19 items passed: no slew, capacitance or fanout miss
routing       6 of 6 passed
antenna       68 nets (worst 459.0 of 200), as on the ECO route
lvs           10 of 10 passed
drc           3 of 3 passed
============= ====================================================================

The run ended SIGNOFF OPEN: 27 checks passed, ``slack`` and ``antenna`` were
open under their rows, and ``frozen``, ``rebuilt``, ``levels``, ``faults``
and ``record`` (written by this run) had nothing to judge.
Mutants gave 26 of 30 and 18 of 20 with the same survivors (2, 16, 17 and 18
of all), power 98.70 mW and IR drop 0.82%.
``make ir-picture workloads-ir`` on the same build (1,454 s) gave the three
workloads' sign-off power and IR drop: 98.70 mW and 0.82% (VDD 9.88 mV) at
full rate, 33.42 mW and 0.36% (VSS) at quarter rate, 2.16 mW and 0.08% idle,
the same as on the ECO route of ``c8ae798`` to the last digit shown.

Diodes with every cell locked (trial on the closing route)
----------------------------------------------------------

The closing route kept 68 nets over the antenna ratio.
An antenna round on the ECO route with the cells free had taken them to 7 but
left 97 router violations that eight further passes did not lower (section
The ECO route).
This trial ran one round on the closing database of the flow of ``e79ae4b``
(``12_eco.odb``) with every placed cell locked while ``repair_antennas`` placed
its diodes, so that the diodes could only take free sites, then filled the
rows again and routed (8 threads, 1,954 s beside other runs):

* ``repair_antennas`` (3 iterations, 10% margin) found 68 nets and inserted
  80 diodes; its own check then read 4 nets and 0. No cell moved.
* Router counts after passes 0 to 6: 1,499, 209, 162, 14, 8, 8 and 0.
* ``check_antennas`` on the new route: 4 nets over the ratio (cumulative
  ratios 221 to 366 of 200). Two of them were new (``u_core.bank_word[385]``
  and ``[386]``), since the router had changed their wires.

A locked round kept the route clean, and the nets it left were few, so the
flow gained an antenna stage after the ECO stage (``flow/antenna.tcl``): it
runs such rounds, at most three, while the route is clean and nets are left,
and drops a route that a round leaves with violations for the ECO stage's
database.

Root gate enable from pixel_wake through the flow (trial)
---------------------------------------------------------

The trial RTL of section Root gate enable from a register of its own went on
from the clean-checkout build of its tree, with the global-route stage no
longer removing chains of rebuffer cells (the removal had crashed the router
there), and the flow of ``e79ae4b`` after it, 8 threads, beside other runs:

============================== ============================ ============================
Stage, slow corner, ``func``   flow of ``e79ae4b``          trial
============================== ============================ ============================
global route before repair     -0.751 ns, 85 endpoints      -0.600 ns, 63 endpoints
global route after repair      -0.201 ns, 8 endpoints       -0.071 ns, 6 endpoints
                                                            (normalizer, lane arithmetic)
global route hold fast / slow  +0.100 / +0.144 ns           +0.093 / +0.190 ns
global route overflow          0                            0
detailed route, 8 passes       21,322 to 14 violations      19,025 to 60 violations
further call of 8 passes       29 to 14                     120 to 116 (kept, see below)
detailed route setup           -1.639 ns, 88 endpoints      -0.353 ns, 3 endpoints
detailed route hold fast/slow  +0.005 / -0.032 ns           -0.070 / -0.054 ns
ECO stage route, 8 passes      697 to 0                     599 to 38
ECO further call               not needed                   80, 80, 80, 74 after passes
                                                            0 to 3, then stopped
============================== ============================ ============================

The global route took 1,590 s and the stage ran through; the root enable was
not among the failing endpoints there or on the detailed route.
The route did not come clean.
After the ECO stage's eight passes 38 violations were left, 31 shorts and 7
spacing errors, 22 on Metal4, 14 on TopMetal1 and 2 on Metal5, nearly all at
x = 2,100 to 2,300 um over the south inner macro row (y = 300 to 530 um) and
the north inner row (y = 1,000 to 1,270 um).
One of them, ``net16895``, runs from a buffer south of bank 5 to a buffer
north of it and to the macro's ``A_BIST_ADDR[0]``, and its Metal4 wire lies
along the macro's east edge, on the macro's ``VSS`` pin and the routing
obstruction.
These are the crossings of the macro rows that the closing route had
resolved; with this placement the router did not find room for them within
its caps.
The further call of the detailed-route stage raised its count from 60 to 116
and the stage kept that route, since ``route_on`` stops on a count that does
not fall but does not go back to the better route; this is a weakness of the
flow, left as it is.
The run was stopped in the ECO stage's further call, to give the cores to the
antenna stage's run, so it has no final timing and no sign-off.
The RTL stays out of the design (``runs/trial_root_wake.patch``, now with the
global-route change that let the stage run).

The antenna stage in the chain
------------------------------

The closing run's build: the ``make signoff`` from a clean checkout of
``9eb93d9`` (8 threads) built the flow through the ECO stage, and its final DEF
was identical to that of the closing build of ``e79ae4b`` (MD5
``7ae52224ff5faf6206a049d649360867``).
The antenna stage of commit ``ec5ec5b`` then ran on that ECO database (8
threads, 2,960 s beside other runs), in a folder of its own, with the script
as first committed, which stopped on a missing report procedure after it had
saved its database; ``ec5ec5b`` adds the procedure's source line and changes
nothing before the save.
A copy of the clean-checkout build folder took that database (the ECO stage's
script differs from ``9eb93d9``'s in one comment only, so the stage was not
run again) and ran ``make -C flow gds``, then ``signoff run
signoff/nishio_bnr.toml -j 8 --record`` beside ``make -C flow views picture
check-views check-views-bad`` and ``make -C verify all bad``.

* Round 1: 68 nets over the ratio, 80 diodes, no cell moved; router counts
  after passes 0 to 6: 1,499, 209, 162, 14, 8, 8 and 0, as in the trial.
* Round 2: 4 nets, 4 diodes; router counts after passes 0 to 3: 87, 31, 37
  and 0.
* ``check_antennas`` then read 0 nets, so no third round ran.
  The design holds 178 ``sg13g2_antennanp`` cells, 94 of them from global
  route.
* The flow's report on the stage's extraction: setup -0.661 ns (2
  endpoints), against -0.660 ns on the ECO route.

``signoff run signoff/nishio_bnr.toml -j 8 --record`` (``runs/signoff.csv``),
with the pending list of commit ``1eb3db3``, took 5,233 s (``drc`` 5,198 s)
and ended SIGNOFF OPEN: 28 checks passed and only ``slack`` was open, under
its row (setup -0.661 ns ``func`` slow, 2 of 12,815 endpoints, 0.687 ns in
all, the root gate's enable from ``pixel_valid_reg``).
``antenna`` passed (0 nets), as did ``routing`` (6 of 6), ``lvs`` (10 of 10),
``drc`` (3 of 3), ``electrical`` (19 of 19, diodes counted as capacitance),
``clocks`` (22 of 22) and hold at every corner in both modes (+0.050 ns).
Mutants gave 26 of 30 and 18 of 20 with the same survivors, power 98.69 mW and
IR drop 0.82%.
The views passed their model check within 1.9 ps at both corners and refused
the spoiled model, and ``make -C verify all bad`` passed with the figures in
``own_checks.rst`` and refused all ten bad inputs.
The three workloads' IR was not run again on this database; on the
clean-checkout build of ``9eb93d9`` (the same database without the 84
diodes) it gave 0.82%, 0.36% and 0.08%.

A clean checkout of the closing flow
------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean checkout of
``7eb00d7`` (the flow of ``ec5ec5b`` with the pending list of ``1eb3db3``) ran alone on the machine from 11:27 to 13:33 UTC on 22 December,
7,565 s in all, ``drc`` 1,859 s of it.
It ended SIGNOFF OPEN with 28 checks passed and only ``slack`` open, and the
20 figures it wrote to ``runs/signoff.csv`` are the committed ones, byte for
byte (``git diff`` in the checkout showed no change).
Its workload runs are the first on the database with the diodes: 0.82% at
98.69 mW, 0.36% at 33.41 mW and 0.08% at 2.16 mW, as on the ECO database.
Its final DEF has MD5 ``bc16088f8f78260e6918ab7fe67f6d97``; no MD5 of the
closing build's DEF was kept, so the two were compared through the figures
only.

Root gate enable with the chains removed in a session of their own (trial)
--------------------------------------------------------------------------

The trial of section Root gate enable from pixel_wake through the flow kept
the global-route stage's rebuffer chains, since removing them had crashed the
global router, and its route did not come clean.
This trial tests whether those chains made its route: the global-route stage
is split in two, a first stage (``10_grs``) that routes and repairs setup and
saves, and the ``10_grt`` stage that removes the chains in a new session,
before any global route is loaded, and then routes again and repairs hold and
antennas as before; only the removal after the antenna repair's setup repair
is left out.
RTL and specification are ``runs/trial_root_wake.patch``'s; the flow is that
of ``ec5ec5b`` with this split; 8 threads, at nice 10, with nothing else
running.

============================== ============================ ============================
Stage, slow corner, ``func``   closing flow (``ec5ec5b``)   trial
============================== ============================ ============================
global route, after setup      not reported                 -0.054 ns, 7 endpoints
repair, routed again
chains removed                 (in the same session)        0 at the tree, 13 at global
                                                            route, no crash
global route, final            -0.201 ns, 8 endpoints       -0.027 ns, 7 endpoints
                                                            (normalizer, lanes)
detailed route, 8 passes       21,322 to 14 violations      101 violations
further call of 8 passes       29 to 14                     184 (kept, as before)
detailed route setup           -1.639 ns, 88 endpoints      -0.405 ns, 4 endpoints
ECO stage route, 8 passes      697 to 0                     72
ECO further call               not needed                   137 (kept, as before)
ECO stage, setup on its route  -0.660 ns, 2 endpoints       +0.064 ns, no endpoint fails
ECO stage, hold fast / slow    met                          +0.046 / +0.065 ns
ECO stage, slew or capacitance 0                            2
antenna stage                  two rounds, 68 to 0 nets     stopped, see below
============================== ============================ ============================

The violations lie where those of the first trial lay: of the 101 after the
detailed route's eight passes, 91 are shorts, on Metal4 (50), TopMetal1 (37)
and Metal5 (10), and 77 fall in x = 2,100 to 2,300 um over the south inner
macro row (y = 300 to 600 um) and the north inner row (y = 1,000 to
1,300 um), 16 more at x = 1,300 to 1,400 um over the same rows.
On its own extraction of that route the ECO stage reports setup met with
+0.064 ns (the lanes the worst group at +0.085 ns, the normalizer +0.586 ns),
hold met at both corners and 2 slew or capacitance misses: the enable's RTL
meets timing through the whole flow, and only its route is not clean.
So the rebuffer chains are not what made the trial's route: with 13 chains
removed and the global route's timing better than before, the crossings of
the inner macro rows at the column gaps still did not come clean, and the
enable's RTL stays out of the design.
The cause of the crowding at those gaps on this netlist, against the closing
netlist's route that came clean, was not found.

The antenna stage then stopped the run (``make`` error 2 at 16:00 UTC).
It starts from a count of 0 instead of the ECO stage's own count, so it ran
a round on the route with 137 violations, against its comment that a round
runs only on a clean route; the repair put 2 jumpers on 2 of the 66 nets
over the ratio, and the router then stopped with DRT-1010 (non-orthogonal
wires on ``prdata[9]`` and ``out_pixel[3]``).
On the closing flow the ECO route is clean, so the stage's start count is
right there and no jumper was placed (84 diodes); both are weaknesses of the
stage, left as they are in this commit: the stage does not read the ECO
stage's count, and a repair that places a jumper on a detailed route stops
it.
The trial has no final database and no sign-off.
