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
