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

Not run or left open
--------------------

* No layout with the diodes has a GDS, so the GDS check has run only on its
  bad input.
  The closing layout's two nets stand in ``signoff/pending`` under
  ``antenna_gds``, with the figures measured on the GDS of a clean-checkout
  build of ``02e1739`` with the same deck edits; that GDS was not measured
  again here.
* The flow of ``26b4097`` has run only up to global route, so nothing after
  that stage has been seen with the diodes and the kept port trees; its full
  route at the end of the global-route stage leaves more hold and antenna work
  to the later stages than the incremental routes did.
* Diodes that legalization puts beyond the placement reach: 772 pins at the
  tree stage's output, since the rows beside the macro pins are full.
  A diode that far may not join its gate before a long wire does.
  The final stage lists such pins in ``build/flow/final.macro_diodes.rpt``;
  a placement that keeps free sites beside the pins was not tried.
* OpenROAD's repair counts each diode as a load against the fanout limit of 8,
  while sign-off does not, so the trees beside the macros are deeper than
  sign-off needs.
* Global route read -0.570 ns against the -0.305 ns of the closing layout's
  flow; the rebuffer chains now left in place and the diodes' loads both add
  to it, and the two were not told apart.
* The GDS check takes over half an hour on the whole block, so CI runs only
  its bad input; the check lets a ratio up to 1.1 times the limit stand.
* The detailed route's further call raised the count from 15 to 18 and the
  stage kept that route, as before.
