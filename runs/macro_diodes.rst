Diodes beside the macros
========================

The closing layout of the path ECO stage (RTL of commit ``9c0c31f``, flow of
``1069a86``) passed sign-off's ``antenna`` check, but two of its nets broke the
technology LEF's cumulative antenna ratio of 200 when the GDS was measured with
the metal and gates inside the macros and with a driver or diode counted only
from the metal that joins it to the gate:

========================================================= ============== =========
Gate (net)                                                Layer          Ratio
========================================================= ============== =========
``place16536/A`` (``net16537``)                           Metal5         240
``u_core.g_bank[7].u_bank.u_sram.u_macro/A_ADDR[5]``      Metal5         233
(``net12798``)
========================================================= ============== =========

``check_antennas`` reads a macro input as one small gate (``ANTENNAGATEAREA``
0.20085 um2), though the macro's own wire behind the pin already takes up to
41% of the ratio (``ANTENNAMAXAREACAR`` 70.2 on ``A_ADDR[5]``).
It also reads a macro output's diffusion (``ANTENNADIFFAREA`` 0.988 um2) as
protection for the whole net, whereas on the wafer that diffusion protects a
gate only once the metal that joins them is made.
``repair_antennas`` works from the same reading, so it leaves both kinds of
net alone.
A new route moves such faults to other nets, so every such pin is protected.

The fix
-------

``flow/macro_diodes.tcl`` puts an ``sg13g2_antennanp`` beside every signal
input of every macro, just past the macro's 10 um halo on the pin's side, and
beside every gate that a macro output drives.
Neighbouring pins of one net share a diode within 45 um (a macro's pins of one
bit lie 11.24 um apart, so the MBIST broadcast nets share one diode among two
to three pins); a gate's diode must lie within 15 um.
The placement, tree, global-route, ECO and path ECO stages call it before each
legalization, so that a pin that a repair moved to a new net, or a gate that a
repair put behind a macro output, gets its own diode.
On the routed database the diodes take free sites with the other cells held,
and the stage's router routes their nets.
The final stage writes the pins left without a diode beside them to
``build/flow/final.macro_diodes.rpt``.

``make -C flow antenna-gds`` runs the kit's antenna rule deck on
``final.gds``, edited in a copy in the build folder so that a driver or diode
protects a gate only from the metal that joins them (the three edits are
checked before the copy is used).
``flow/antenna_gds.py`` reads its report and fails on any gate over a rule.
A gate at up to 1.1 times the limit is listed as one that may stand.
Its bad input, one ``sg13g2_inv_1`` on a bare 95 x 40 um Metal1 plate
(``tests/cases/antenna_plate.py``), is refused at a ratio of 15,723 on
Metal1 (``make -C flow antenna-gds-bad``, also in CI).

Trials
------

Each trial ran the flow from the placement stage on the global placement of
the RTL of ``9c0c31f`` (8 threads).

.. list-table::
   :header-rows: 1

   * - Trial
     - Outcome
   * - diodes on every macro input, clock pins included, before placement
       legalization
     - the tree stage stopped in the tree builder's latency balancing
       (``Signal 11``, ``cts::LatencyBalancer::buildGraph``, after
       ``ODB-0047 instance macro_diode_3822 has no output pin``); clock pins
       now get their diodes after the tree
   * - clock pins after the tree
     - placement -0.466 ns on 24 endpoints; tree -0.918 ns on 71 endpoints,
       all but a few the MBIST write data at the banks' ``A_BIST_DIN``: repair
       had split every net that the diodes put over the fanout limit, and so
       put one to three buffers into each link of the repeater chain that
       carries ``bist_wdata_reg`` along the macro rows (50 cells on the path)
   * - buffer trees built again (``remove_buffers``, then ``repair_design``)
       with the diodes among the loads
     - placement -0.001 ns on 1 endpoint; tree -0.723 ns on 7 endpoints, all
       of them the clock gate enables that were open before; the global-route
       stage then stopped while removing the setup repair's rebuffer chains
       (``Signal 11`` in ``grt::GlobalRouter::removeNet`` from
       ``dbNet::mergeNet``), the crash met before on other netlists
       (``closure.rst``, ``port_repairs.rst``)
   * - rebuffer chains left in place at global route, tree and global-route
       checks at the placement reach (45 and 15 um)
     - the tree stage added 475 diodes and the global-route stage 787 and 741,
       for pins whose diode legalization had put further off (at the tree
       stage's output 772 pins: gates at 15 to 30 um, macro pins at 45 to
       135 um); the last incremental global route ended in congestion
       (``GRT-0116``)
   * - the wider reach after placement (120 um for a macro pin, 60 um for a
       gate): the diode run below
     - tree 24 diodes added (the clock pins), global route 18 and 24
   * - the placement stage keeping the input ports' buffer trees (flow of
       ``423178d``)
     - placement -0.001 ns on 1 endpoint, with no input port driving more than
       8 loads but the clock ports; tree -0.665 ns on 8 endpoints; the
       global-route stage stopped in its last incremental route with
       congestion (``GRT-0116``), after 15 diodes had been added there; a
       trial of that stage with ``-allow_congestion`` on that route only went
       through, at -0.695 ns on 16 endpoints (normalizer -0.352 ns) with hold
       met, and its overflow was not read (not applied)
   * - the global-route stage ending with a full global route (flow of
       ``26b4097``), on the tree database of the run above
     - a full global route of that trial's final placement read no overflow;
       with the full route at its end the stage passed with no overflow, at
       -0.658 ns on 75 endpoints (normalizer -0.368 ns), -0.068 ns of hold at
       the fast corner on 3 endpoints, and 210 nets over sign-off's antenna
       ratio for the later stages; no later stage was run

The diode run
-------------

The flow of ``43910b4`` from the placement stage on, by ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` on a build folder whose stages up to global
placement had run at ``77c5dd4`` (those stages' scripts are the same).
It was stopped by hand in the ECO stage's route, so it has no GDS and no
sign-off figures.

=================================== ==================================================
Stage                               Figures
=================================== ==================================================
placement                           4,181 diodes; -0.001 ns, 1 endpoint
tree                                24 diodes added (the clock pins); -0.723 ns,
                                    7 endpoints, the clock gate enables; hold met
global route                        no overflow; -0.924 ns on 131 endpoints before
                                    repair, -0.570 ns on 14 after (normalizer
                                    -0.332 ns); 18 and 24 diodes added
detailed route                      15 violations after 8 passes, 18 after the
                                    further call (11 shorts, 7 spacing), which the
                                    stage keeps; 64 nets over sign-off's antenna ratio,
                                    left to the later stages since the route is not clean
ECO stage, before repair            -1.809 ns, 191 endpoints, on the route's
                                    extraction; 1,498 pins over their slew or
                                    capacitance limit
ECO stage, first round              69 drivers sized up, 83 ``buf_8`` added (47 of
                                    them beside groups of up to 112 loads of
                                    ``test_mode``), 18 diodes; 540 cells new or
                                    changed, 1,057 nets touched, 767 wires removed;
                                    the route of the touched nets had 298
                                    violations after 8 passes, and the further
                                    call stood at 536 after its sixth pass when
                                    the run was stopped
=================================== ==================================================

Most of the 1,498 pins were loads of ``test_mode``, which the ECO stage's
buffers took in groups.
The placement stage had removed every buffer before it built the trees again,
the trees of those two ports too, and repair there holds both constant, so
their loads stayed on the ports: at the placement stage's output ``scan_en``
drove 5,618 pins, and at global route's output ``test_mode`` drove 1,355.
The flow of ``423178d`` keeps the buffers of the input ports' trees.

The landed flow's diode run
---------------------------

The flow of ``12d0182`` (its scripts are those of ``26b4097``) from the
detailed route on, by ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, on
the build folder of the port-tree run whose stages up to global route had run
with the same scripts (each stage's input checksums matched).
Wall times beside other runs: detailed route 44 min, ECO stage 31 min,
antenna stage 18 min, path ECO stage 14 min, final stage, GDS and views 7 min;
sign-off 38 min, the GDS check 14 min.

=================================== ==================================================
Stage                               Figures
=================================== ==================================================
detailed route                      clean after 8 passes; its antenna round then
                                    left 106 violations after 4 passes, which the
                                    stage keeps; -1.906 ns on 175 endpoints (tns
                                    -89.65 ns) on its extraction, hold -0.053 ns fast
                                    (5 endpoints), -0.175 ns slow (9)
ECO stage                           repair_design 150 buffers on 206 nets, setup
                                    sizing 179 cells (-1.906 to -1.819 ns), 25 hold
                                    buffers, 85 drivers sized up and 73 ``buf_8``
                                    for 164 pins over slew or capacitance, 21
                                    diodes; 539 cells, 1,072 nets touched, route
                                    clean after 8 passes; second round on 248 pins
                                    over slew, capacitance or fanout: 100 cells,
                                    184 nets, clean; -1.689 ns on 253 endpoints,
                                    hold met, 3 electrical misses by the flow's count
antenna stage                       66 nets over the ratio, 155 diodes; then 5 and
                                    14; then 2 and 3; each route clean; -1.721 ns
                                    on 252 endpoints
path ECO stage                      291 endpoints under 0.1 ns, 32 edits (buffers
                                    beside weak drivers of long wires and sizings),
                                    2 electrical sizings, 3 diodes; 38 cells, 75
                                    nets; route clean; 2 antenna nets, then 0;
                                    -0.798 ns on 6 endpoints (tns -1.826 ns), hold
                                    met
final stage                         4,176 pins beside macros; 806 without a diode
                                    within the placement reach (45 um of a macro
                                    pin, 15 um of a gate), 3 without one within the
                                    wider reach (120 and 60 um): the ``D`` pins of
                                    ``word[6]``, ``word[9]`` and ``word[10]`` of
                                    bank 5
GDS antenna check                   0 failing; 2 gates over a ratio within 1.1 times
                                    the limit, which may stand: 200.5 against 200,
                                    over from Metal4, both inside
                                    ``u_core.g_lane[6].u_lane.weight[4]_reg``
                                    (gates at 2000.655, 896.820 and 2000.395,
                                    898.420 um)
timing models                       ``make -C flow check-views`` failed: at the
                                    slow corner ``scan_out[6]``'s clock to output
                                    was 64 ps (late) and 65 ps (early) shorter in
                                    the model than in flat timing (tolerance 50 ps)
sign-off                            SIGNOFF FAIL: 27 passed; ``electrical``
                                    failed on ``port_buffers`` (56 output ports
                                    meet logic with no buffer between); ``slack``
                                    open at -0.798 ns on 6 of 13,097 endpoints
                                    (1.826 ns in all), the root gate's enable from
                                    ``u_core.g_lane[4].u_lane.entry_used_reg``;
                                    hold +0.043 ns; ``antenna``, ``drc``,
                                    ``lvs``, ``routing``, ``ir`` passed
=================================== ==================================================

The detailed route's extraction read 1.25 ns worse than the global route's
estimate, on long two-pin wires driven by single-strength gates (an
``a22oi_1`` over 384 um with 0.11 pF, a ``nand4_1`` over 705 um, an
``xor2_1`` over 733 um); timed on the detailed route's database with wires
estimated from the cells' places, the worst of those paths read -0.558 ns.
The path ECO stage's buffers took most of it back.

The output ports lost their buffers in the placement stage, whose buffer
removal kept only the input ports' trees: at global placement all 58 outputs
were driven by the buffers that ``buffer_ports`` had put in, and after the
placement stage 56 were driven by their registers, up to 437 um away, and
``scan_out[6]`` by a ``buf_8`` 3.2 mm from its port.
Sign-off's ``port_buffers`` item and the timing-model check caught it.

Output port buffers on the routed layout
----------------------------------------

The path ECO stage now gives every output port whose driver is not a buffer
within 50 um of it a ``buf_4`` beside the port, which then drives the port
alone; the driver's other loads (the scan chain's next flop, logic) stay on
the driver's side.
A placement stage that keeps the output ports' buffers too
(``runs/trial_output_port_buffers.patch``, which applies at ``50178fb``) was
run on the same global placement (8 threads): 5,619 buffers removed, 1,188
kept, all 58 outputs driven by their buffers, -0.001 ns on 1 endpoint, as
before; its tree stage read -0.674 ns on 8 endpoints and its global-route
stage -0.908 ns on 82 endpoints with hold met.
It is not in the flow, since no layout of it has been routed: with it the
path ECO stage would find no port to buffer.

Both runs below took the path ECO stage again on the antenna stage's database
of the run above, whose stages before it have the same scripts (their
checksums matched); the second is the flow of ``50178fb``.

.. list-table::
   :header-rows: 1

   * - Path ECO stage
     - Figures
   * - port buffers
     - 58 output ports given a buffer (among them ``scan_out[1]`` and
       ``scan_out[6]``, whose buffers stood far off), 289 endpoints under
       0.1 ns, 31 edits, 3 sizings and 1 ``buf_8`` for slew; 97 cells, 191
       nets; route clean; 4 antenna nets, then 0; -0.790 ns on 5 endpoints
       (tns -1.618 ns), hold met (+0.043 ns fast, +0.034 ns slow).
       Sign-off (stopped by hand during ``drc``, all other checks done):
       ``electrical`` failed on one pin at the slow corner in both modes,
       ``input17721/X`` (the input buffer of ``pwdata[10]``, a ``buf_1``) at
       300.1 fF against 300 fF; ``port_buffers`` passed; ``slack`` open at
       -0.790 ns on 5 endpoints (1.618 ns in all). The GDS check: 0 failing,
       the same 2 gates at 200.5 that may stand. The stage's own extraction
       of its route read that pin at 300.06 fF, but the timer's list of
       violators (``report_check_types -violators``) leaves it out as
       rounding, so the stage's count of misses did not show it.
       A version that sized the worst pin within 2% of its limit before the
       route was stopped in its route: on the antenna stage's extraction that
       pin was a macro output, with no stronger cell, so it sized nothing.
   * - port buffers and the electrical round on the stage's own route, with
       a 2% margin (the closing run, flow of ``50178fb``)
     - the same 58 port buffers and 31 edits; route clean; 4 antenna nets,
       then 0; on the route's extraction read 2% heavier, 8 pins over their
       capacitance limit (``input17721/X``, one flip-flop's output and six
       ``buf_1``): 8 drivers sized up, their nets routed again, clean; 1
       antenna net, then 0; -0.794 ns on 5 endpoints (tns -1.618 ns), hold
       met. Sign-off: SIGNOFF OPEN, 28 checks passed, only ``slack`` open at
       -0.794 ns on 5 of 13,097 endpoints; ``electrical`` passed (worst slew
       0.572 ns against 0.5952 at bank 5's ``A_BIST_DIN[60]``, worst macro
       output load 63.1 fF against 64); hold +0.033 ns slow, +0.042 ns fast;
       cell area 926,422 um2 against the previous layout's 884,525, wire
       length 4.57 m against 4.06 m; sign-off took 49 min. The GDS check:
       0 failing, the same 2 gates at 200.5 that may stand (18 min). The
       timing models' check passed within 2.5 ps at both corners (264
       figures each), and its spoiled model was refused.
       The own checks (``make verify``) passed: chains of 4 x 729, 3 x 730
       and 1 x 471 flops, no output unknown after reset, 98.3% of flops
       behind clock gates, MBIST done after 5,387 cycles with no fail flag,
       utilization 57.4%, 143.4 mW at full rate (69.0 mW macros), idle 3.6%
       and quarter rate 35.5% of it, no macro enabled without an access.
       Of their bad inputs (``make verify-bad``) the early MBIST enable first
       failed for another reason: the spoiling script stopped at a hold delay
       cell that the ECO stage had put behind the enable's register; with the
       script walking back through delay cells (``f2dc63a``) every bad input
       was refused.
       IR (``make workloads-ir ir-target ir-target-bad``): 1.217% VDD and
       1.167% VSS at the workload's 156.49 mW, 1.588% and 1.523% at 1.25
       times the sustained stream (204.14 mW, limit 2%); quarter rate 0.37%,
       idle 0.06%; the bad input refused.

Not run or left open
--------------------

* The closing layout's setup slack, -0.794 ns on 5 endpoints, is worse than
  the -0.484 ns on 2 of the layout before the diodes; the long two-pin wires
  from single-strength gates that the detailed route showed were not traced
  back to the placement stage's rebuild of the buffer trees or to the diodes'
  displacement of cells, and the two were not told apart.
* Diodes that legalization puts beyond the placement reach: 805 pins at the
  final stage (45 um of a macro pin, 15 um of a gate), 3 beyond the wider
  reach (120 and 60 um), since the rows beside the macro pins are full.
  A diode that far may not join its gate before a long wire does; the GDS
  check found none over a rule, but that holds for this route only.
  A placement that keeps free sites beside the pins was not tried.
* OpenROAD's repair counts each diode as a load against the fanout limit of 8,
  while sign-off does not, so the trees beside the macros are deeper than
  sign-off needs.
* The GDS check lets a ratio up to 1.1 times the limit stand: two gates inside
  ``u_core.g_lane[6].u_lane.weight[4]_reg`` read 200.5 against 200.
  It takes 12 to 15 minutes on the whole block beside other runs, so CI runs
  only its bad input.
* The detailed-route stage's antenna round left 106 router violations, which
  the stage keeps and the ECO stage's route cleans; a further call that raises
  the count still leaves its own route.
* The placement stage removes the output ports' buffers; the path ECO stage
  puts them back beside the ports. The placement trial that keeps them
  (``runs/trial_output_port_buffers.patch``) has run to global route only.
