Nishio-BNR integration
======================

``nishio_bnr`` is handed to chip integration as one flat, routed hard block in
IHP SG13G2.
It uses Metal1 to TopMetal1 and draws nothing on TopMetal2, which belongs to
the chip.
Its ports and registers are given in the interface description and its
function in the specification; this manual gives what the chip needs to place,
power, clock, constrain and test the block.

The block is not signed off.
The flow now builds the closing run's layout: RTL of commit ``9c0c31f`` and
flow of ``50178fb``, which adds a diode beside every macro input and every
gate that a macro output drives (README, Status; run record *Diodes beside
the macros*).
Its figures in this manual are those of the hand-off views' list and of the
open items below; every other figure comes from the layout before the diodes,
RTL of commit ``9c0c31f`` and flow of ``1069a86`` (run record *Second pass on
the port repairs*, section Closing run), and was not read again on the
closing run.
The outline, the pins, the power grid and the scan chains come from stages
that the two flows share (floorplan to global placement), so they stand for
both; the clock latencies and the timing models' figures do not.
In both flows the detailed route uses TopMetal1 tracks at the legal wire
pitch of 3.28 um, and the ECO stage repairs the detailed route in two rounds,
each on the extracted wires of the route before it, by sizing up cells,
splitting loads over the fanout limit and adding buffers beside slow loads,
and routes the touched nets again.
The antenna stage then places diodes on the ECO stage's clean route, with
every other cell locked in place, and the design is routed again.
In the closing run its three rounds placed 155, 14 and 3 diodes, and the
route came clean after each round (``build/flow/13_antenna.log``).
The path ECO stage then puts a buffer beside each output port whose driver is
not one, mends, on the antenna stage's extraction, the setup misses and the
slew misses left on that route: it sizes up cells on the worst paths, puts
buffers beside weak cells that drive long wires and beside slow loads, routes
the touched nets again and puts diodes on new antenna misses, and then repairs
slew and capacitance once more on its own route with a 2% margin
(``build/flow/14_path_eco.log``).
Each table names the file or make target it was read from.
Release 1.0 (run record *Release 1.0*) came from commit ``28a51f4``, whose
final stage takes the detailed route directly and whose RTL predates the port
repairs, so its views differ from these.


Hand-off views
--------------

``make -C flow views`` builds the routed GDS and every view from the closing
database (``build/flow/final.odb``):

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File in ``build/flow/``
     - Content
   * - ``final.gds``
     - routed layout with the kit's cell and SRAM layouts merged in
   * - ``views/nishio_bnr.lef``
     - abstract with the outline, the signal pins, the TopMetal1 supply pins at
       the feed points and obstructions on Metal1 to TopMetal1
   * - ``views/nishio_bnr.v``
     - final netlist, without filler cells
   * - ``views/nishio_bnr_slow.lib``, ``views/nishio_bnr_fast.lib``
     - timing models at the slow corner (1.08 V, 125 C) and the fast corner
       (1.32 V, -40 C), each written from a session that holds that corner alone
   * - ``views/nishio_bnr_slow.spef``, ``views/nishio_bnr_fast.spef``
     - parasitics of the routed database at each corner
   * - ``views/nishio_bnr_func.sdc``, ``views/nishio_bnr_shift.sdc``
     - the block's constraints in each mode as read on the routed database, for
       flat timing with the netlist and parasitics

The abstract carries no antenna figures, so nets that cross the block's edge
must be protected at the chip (a diode beside each block input and beside each
chip gate that a block output drives).


Outline
-------

The outline is a 2:1 rectangle, long side east-west, fixed at RTL freeze and
derived in the specification, section Physical outline.
Origin is the die's south-west corner.

Outline from ``build/flow/2_floorplan.rpt``, pin spans from the pin boxes of
``build/flow/final.def`` (closing run, RTL of commit ``9c0c31f`` and flow of ``1069a86``):

===================================== ==========================================
Item                                  Value
===================================== ==========================================
die (block boundary, LEF ``SIZE``)    3,205.44 x 1,602.72 um
core                                  3,124.80 x 1,519.56 um, from (40.32, 41.58)
margin, die to core                   40.32 um east and west, 41.58 um north and
                                      south
west pins, y                          794.54 to 808.18 um
east pins, y                          795.38 to 807.34 um
south pins, x                         2,584.22 to 2,689.06 um
===================================== ==========================================

Inside, four rows of three SRAM macros run east-west with the lanes in the
central band between the inner rows; the normalizer, APB slave, TAP and MBIST
controller lie east of the macros, which end at x = 2,584.00 um
(``build/flow/3_macros.rpt``).


Pins
----

=========== ========= ===================================================================
Edge        Layer     Ports
=========== ========= ===================================================================
west        Metal3    ``clk_pix``, ``rst_pix_n``, ``in_valid``, ``in_sof``, ``in_eol``,
                      ``in_pixel[11:0]``
east        Metal3    ``out_valid``, ``out_sof``, ``out_eol``, ``out_pixel[11:0]``
south       Metal2    APB (``pclk``, ``presetn`` and the bus), TAP (``tck``, ``trst_n``,
                      ``tms``, ``tdi``, ``tdo``), ``test_mode``, ``scan_en``,
                      ``scan_in[7:0]``, ``scan_out[7:0]``
north       --        supply pins only
=========== ========= ===================================================================

The pixel pins sit at mid-height of the west and east edges, where the stream
enters and leaves the central band.
The south pins lie east of the macros.
Each signal pin is a 0.20 x 0.72 um rectangle (Metal2) or a 0.72 x 0.20 um
rectangle (Metal3) at the die's edge.
The order of the pins along an edge is the pin placer's and is given only by
the abstract.

The abstract (``build/flow/views/nishio_bnr.lef``) obstructs Metal1 to
TopMetal1 over the whole width of the die, from its south edge to
y = 1,589.14 um, the outer edge of the north ``VDD`` pins.
The top 13.58 um of the die are left open.


Power grid and feed points
--------------------------

The block has one supply pair, ``VDD`` and ``VSS`` (1.2 V nominal), which also
feeds the SRAM array supply.
Its grid is Metal1 rails, TopMetal1 straps running north-south across the core,
Metal5 straps over the macros and a Metal5 bar for each rail along the north and
south edges of the core.

The chip feeds each rail at ten points, five along the north edge and five along
the south edge.
Each feed point is a TopMetal1 pin on the strap of that rail nearest the middle
of one fifth of the core's width, reaching from the outer edge of that rail's
bar to the core.
The chip is expected to:

* bring its TopMetal2 over every one of the twenty pins and join it with
  TopVia2 cuts that fit the pin's 2.2 um width;
* place TopVia2 nowhere else over the block, where TopMetal1 carries the
  block's own straps and signals;
* keep its own drop up to the feed points within the share of the IR limit that
  is left to it (see Power and IR).

Feed points from ``build/flow/6_pdn.rpt`` (closing run, RTL of commit ``9c0c31f`` and flow of ``1069a86``), every pin 2.2 um wide:

===== ====== ================================================ =====================
Rail  Edge   x of the pin centres (um)                        y (um)
===== ====== ================================================ =====================
VDD   south  323.82, 1,004.22, 1,609.02, 2,213.82, 2,818.62   13.58 to 41.58
VDD   north  same                                             1,561.14 to 1,589.14
VSS   south  361.62, 966.42, 1,571.22, 2,251.62, 2,856.42     27.58 to 41.58
VSS   north  same                                             1,561.14 to 1,575.14
===== ====== ================================================ =====================


Clocks
------

================ ========== ==================== =========================================
Clock (port)     Period     Shift mode           Registers
================ ========== ==================== =========================================
``clk_pix``      8.417 ns   40 ns                pixel path, line store, lanes, banks, MBIST
``pclk``         20 ns      40 ns                APB slave and registers
``tck``          50 ns      50 ns                TAP
================ ========== ==================== =========================================

The clocks are asynchronous to each other, and every crossing inside the block
is synchronized.
Each enters one pin and is buffered inside; the chip sees the insertion delay
below, from the pin to the block's registers and macro clock pins.
The models carry it as their ``min_clock_tree_path`` and
``max_clock_tree_path`` figures, and flat timing of the same database reads the
same values.

Insertion delay at the rising edge, from ``report_clock_latency`` in
``build/flow/views/flat_slow.log`` and ``flat_fast.log``, written by
``make -C flow check-views`` (closing run, RTL of commit ``9c0c31f`` and flow of ``1069a86``):

=========== ======================== ========================
Clock       Slow, min to max (ns)    Fast, min to max (ns)
=========== ======================== ========================
``clk_pix`` 3.956 to 6.334           1.744 to 2.636
``pclk``    1.338 to 1.619           0.594 to 0.704
``tck``     0.927 to 1.189           0.414 to 0.521
=========== ======================== ========================

The earliest ``clk_pix`` pin is bank 6's ``A_CLK`` and the latest that of
``u_core.g_bank[7].u_bank.word[17]_reg``, at both corners.
At the slow corner the ``tck`` spread lies between the TAP's
``data_shift[0]_reg`` (0.927 ns) and ``data_shift[22]_reg`` (1.189 ns).

The block's port budgets count from each clock's mean arrival at the block's
registers, so the chip balances its tree against the block's registers and
reaches each block clock pin earlier than its own registers by about the mean
insertion delay.


Resets
------

Each clock domain has its own active-low reset: ``rst_pix_n`` for ``clk_pix``,
``presetn`` for ``pclk`` and ``trst_n`` for ``tck``.
A reset is asserted asynchronously and released through a two-stage
synchronizer of its domain, so its clock must run for the release to take
effect: the domain leaves reset two edges of its clock after the pin rises.
Each reset can be asserted and released alone, with the effects that the
specification gives, so the block needs no order between them.
A defined start is reached with this order:

#. Assert all three resets, and hold ``test_mode`` and ``scan_en`` at 0.
#. With the clocks running, release ``presetn`` and ``rst_pix_n`` in either
   order.
#. Wait until STATUS.PIXEL_RESET reads 0; table accesses end with ``pslverr``
   until then.
#. Write the settings, set CTRL.UPDATE, and load the tables while STATUS.IDLE
   reads 1.
#. Start the pixel stream; frames are discarded until a frame start takes the
   flagged settings.

``trst_n`` may be released at any time; the TAP then waits in Test-Logic-Reset
with IDCODE selected.
After a ``rst_pix_n`` alone, software sets CTRL.UPDATE again and reloads the
tables and line buffers.
After a ``presetn`` alone, the APB registers hold their reset values and
filtering goes on with the settings that the pixel domain holds.
An update still pending when ``presetn`` is asserted is either taken whole by a
frame start that comes before the pixel domain sees the flag drop, or dropped.
No frame runs on the reset values or on a mix of old and new settings.
Software cannot read which settings the pixel domain holds, so it writes them
and sets CTRL.UPDATE again.


Timing models and constraints
-----------------------------

Function mode (``func``)
~~~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` and ``scan_en`` are held at 0.
Setup uncertainty is 3% of each period (0.253, 0.6 and 1.5 ns), hold
uncertainty 50 ps, with 5% on-chip variation on cells and nets.
Every input is driven by ``sg13g2_buf_2``.
Budgets count from the mean clock arrival at the block's registers (each
delay's ``-reference_pin`` in the written constraints names a register near that
mean).
The APB inputs are ``psel``, ``penable``, ``pwrite``, ``paddr`` and ``pwdata``,
and the APB outputs ``prdata``, ``pready`` and ``pslverr``.

======================================= ========= ============ ============ ========
Ports                                   Clock     Input delay  Output delay Load
======================================= ========= ============ ============ ========
``in_*``                                clk_pix   3.8 ns       --           --
``out_*``                               clk_pix   --           3.4 ns       20 fF
APB inputs                              pclk      10 ns        --           --
APB outputs                             pclk      --           10 ns        40 fF
``tms``, ``tdi``                        tck       25 ns        --           --
``tdo``                                 tck       --           25 ns        40 fF
``scan_in[6:0]``, ``scan_out[6:0]``     clk_pix   4.2085 ns    4.2085 ns    40 fF
``scan_in[7]``, ``scan_out[7]``         pclk      10 ns        10 ns        40 fF
======================================= ========= ============ ============ ========

Minimum delays are 0 throughout.
Paths into a synchronizer's first stage from another clock, and held data
between domains, are bounded by a maximum delay of 8.4 ns that ignores clock
latency, with no hold check.
The three resets are bounded from their pins in the same way.

``tdo`` is launched on the rising edge of ``tck``.
IEEE 1149.1 asks for the falling edge at a chip pin, so the chip's TAP logic
retimes it.

Shift mode (``shift``)
~~~~~~~~~~~~~~~~~~~~~~

``test_mode`` is held at 1, which opens every clock gate and bypasses the reset
synchronizers, and ``scan_en`` is a timed input.
``clk_pix`` and ``pclk`` shift at 25 MHz (40 ns) with 1.2 ns of setup
uncertainty; ``tck`` keeps 50 ns.
``scan_in`` and ``scan_out`` have 20 ns against their chain's clock, and
``scan_en`` 20 ns against both shifted clocks.
The other ports keep half their clock's period, and every output carries the
tester's 40 fF.
The tester holds ``rst_pix_n`` and ``presetn`` at 1 and ``trst_n`` at 0 from the
first shift to the last capture, so no reset path is timed in this mode.

Models
~~~~~~

The models describe ``func`` mode.
They were written from the constraints without the driving cell, so that its
delay is not counted into every arc, and with no on-chip variation, which
``write_timing_model`` leaves out.
Setup and hold at the inputs are single values; clock-to-output is a table over
the load.
Each reset's arcs in the models come from the 8.4 ns bound, not from a clocked
path; the chip times the resets as asynchronous inputs, and the model check
leaves them out.
The supply pins are ``pg_pin`` groups, so the models' signal pins are the
netlist's ports.

The worst figures of each port group come from flat timing of the closing
database with each input and output at 0 ns against its clock at the pin, no
on-chip variation and the loads above.
They are read from ``build/flow/views/flat_slow.timing`` and
``flat_fast.timing``, written by ``make -C flow check-views`` (closing run,
RTL of commit ``9c0c31f`` and flow of ``1069a86``):

=================================== ========= ================ ================
Ports                               Clock     Slow (ns)        Fast (ns)
=================================== ========= ================ ================
``in_*`` setup / hold               clk_pix   -3.038 / 4.028   -1.482 / 1.880
APB inputs setup / hold             pclk      6.677 / 0.941    2.115 / 0.443
``tms``, ``tdi`` setup / hold       tck       1.689 / 0.426    0.534 / 0.222
``scan_in[6:0]`` setup / hold       clk_pix   -3.287 / 4.487   -1.632 / 1.937
``scan_in[7]`` setup / hold         pclk      -0.170 / 0.284   -0.160 / 0.209
``out_*`` clock to output           clk_pix   5.770 to 6.130   2.528 to 2.652
APB outputs clock to output         pclk      2.387 to 2.812   0.998 to 1.160
``tdo`` clock to output             tck       1.525 to 1.568   0.657 to 0.672
``scan_out[6:0]`` clock to output   clk_pix   6.604 to 7.463   2.864 to 3.118
``scan_out[7]`` clock to output     pclk      2.840 to 3.009   1.143 to 1.201
=================================== ========= ================ ================

A positive setup is the time the data must arrive ahead of the clock edge at
the pin, a positive hold the time it must stay after.
The large hold at the pixel and scan inputs of ``clk_pix`` is that clock's
insertion delay, which the chip's tree matches.

The model check holds every arc of both models to this flat timing: setup and
hold within 20 ps, clock-to-output within 50 ps, and no arc on one side only.
The wider tolerance at the outputs covers the model's loss of each output
wire's resistance, since it lumps the wire's capacitance at the driver.
On the closing views both models passed with all 264 figures
(``build/flow/views/check_slow.log`` and ``check_fast.log``).
Setup and hold agree to under 0.1 ps, and clock-to-output to 1.7 ps at most
(``pready`` at the slow corner, ``scan_out[5]`` at the fast corner).
``make -C flow check-views-bad`` gives the check a copy of the slow model whose
hold at ``in_valid`` is 0.2 ns short, and the check refused it on the closing
views with one miss (``build/flow/bad/model_hold.log``; ``make signoff`` runs
both).

With the constraints' 5% derates, flat timing asks more than the models give.
The chip must allow for this margin at the block's ports or time the block flat
from its netlist, parasitics and constraints.
The margins are printed by ``make -C flow check-views`` in
``build/flow/views/flat_slow.log`` and ``flat_fast.log`` (closing run, RTL of commit ``9c0c31f`` and flow of ``1069a86``):

============================= ================== ==================
Figure                        Slow               Fast
============================= ================== ==================
input setup                   0.459 ns           0.163 ns
input hold                    0.365 ns           0.157 ns
clock to output, latest       0.373 ns later     0.156 ns later
clock to output, earliest     0.361 ns earlier   0.153 ns earlier
============================= ================== ==================


APB use
-------

The APB3 slave on ``pclk`` holds the configuration; its address map and
responses are in the interface description.
In normal operation software writes the shadowed settings (WIDTH to
THRESHOLD7), sets CTRL.UPDATE and lets the next frame start take them.
Table words are written through TABLE_ADDR, TABLE_WDATA0, TABLE_WDATA1 and
TABLE_CMD while STATUS.IDLE reads 1, which is between the last output pixel of a
frame and the next frame start; ``pready`` then rises once the macro access is
done.
An access at any other time, during MBIST or while the pixel domain is in
reset, ends with ``pslverr`` and has no effect.
ID reads 0x4E42 in bits 31:16, the lane count (8) in bits 15:8 and revision 1.


TAP and memory BIST
-------------------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register, and holds no boundary scan, which belongs to the chip's pad ring.
Data registers shift from ``tdi`` at their most significant bit to ``tdo`` at
bit 0.

============= ====== ============ =====================================================
Instruction   Code   Length       Function
============= ====== ============ =====================================================
IDCODE        0001   32           0x1B4E0001, selected after Test-Logic-Reset
MBIST_CTRL    1000   1            RUN: 1 requests a test, 0 aborts one
MBIST_STATUS  1001   14           [0] BUSY, [1] DONE, [2 + m] FAIL of macro ``m``
BYPASS        1111   1            bypass; every other code also selects a bypass bit
============= ====== ============ =====================================================

Macro ``m`` is table bank ``m`` for ``m`` from 0 to 7 and line buffer
``m - 8`` for ``m`` from 8 to 11.
A memory test runs March C- on all twelve macros at once on ``clk_pix``:

#. Let the pixel stream finish its frame (the test waits for the filter to be
   idle, and frames are refused while it waits or runs).
#. Load MBIST_CTRL and shift in 1 (RUN).
#. Load MBIST_STATUS and capture it until DONE reads 1 and BUSY 0.
#. Read the FAIL bits, which are valid while DONE is 1.
#. Load MBIST_CTRL and shift in 0, which clears DONE and readies the next test.
#. Reload the tables and, with the next frame, the line buffers.

A test runs once for each rise of RUN, also when ``tck`` stops after Update-DR,
as a JTAG host may do between scans.
RUN written 1 while ``rst_pix_n`` is low starts the test once the pixel domain is
out of reset and the filter is idle.
A RUN that stays 1 after its test, through a pixel reset too, starts no other
test, so RUN is written 0 and then 1 to request another.

A test takes 10 x 512 access cycles of ``clk_pix``.
On the closing netlist DONE read 1 over the TAP 5,387 ``clk_pix`` cycles after
RUN was written, with ``A_BIST_EN`` high for 5,122 cycles and no fail flag set
(``make -C verify mbist``, ``build/own/final/mbist.log``, closing run, RTL of commit ``9c0c31f`` and flow of ``1069a86``).
Writing RUN 0 or asserting ``trst_n`` during a test aborts it with DONE at 0.


Scan
----

Full scan covers every flip-flop except the TAP and its registers.
Eight chains run from ``scan_in[i]`` to ``scan_out[i]``; chains 0 to 6 shift on
``clk_pix`` and chain 7 on ``pclk``, with no lock-up latches, and none ends on
a synchronizer's first stage.
With ``test_mode`` at 1 and ``scan_en`` at 1 the chains shift; ``scan_en`` at 0
captures.
Outside test, ``scan_out`` shows the last flip-flop of each chain and toggles
with the function.

Chains from ``build/flow/7_gpl.chains``, the list that global placement writes
as it stitches them (closing run, RTL of commit ``9c0c31f`` and flow of ``1069a86``):

====== ========= ============ ============= ==============
Chain  Clock     Flip-flops   Scan-in port  Scan-out port
====== ========= ============ ============= ==============
0      clk_pix   729          scan_in[0]    scan_out[0]
1      clk_pix   729          scan_in[1]    scan_out[1]
2      clk_pix   729          scan_in[2]    scan_out[2]
3      clk_pix   729          scan_in[3]    scan_out[3]
4      clk_pix   730          scan_in[4]    scan_out[4]
5      clk_pix   730          scan_in[5]    scan_out[5]
6      clk_pix   730          scan_in[6]    scan_out[6]
7      pclk      471          scan_in[7]    scan_out[7]
====== ========= ============ ============= ==============

The chains hold 5,577 flip-flops in all, and ``make -C verify chains`` traced
the same lengths in the closing netlist (``build/own/final/scan_chains.log``).


Power and IR
------------

Power is at the typical corner (1.20 V, 25 C).
Every figure rests on the SRAM's Liberty energies and, for IR, on its abstract,
so all are estimates.

The three workloads ran with their own activity and the extracted parasitics
of the closing database (closing run, RTL of commit ``9c0c31f`` and flow of ``1069a86``).
The own check (``make -C verify power``) runs 1,000 cycles of each workload on
the closing netlist and charges every macro clock edge at the Liberty's energy
for its state of ``A_MEN``, ``A_WEN`` and ``A_REN``.
Sign-off's runs (``make workloads-ir``) take OpenSTA's macro power, which
weighs those states by independent pin duties and so reads the macros low.
On the own check's activity OpenSTA gives the macros 62.19 mW against the
count's 69.01 mW at full rate, and 2.24 mW against 17.62 mW at quarter rate.
Sign-off's full-rate power is averaged over four whole line periods of the
sustained stream in the bench run ``test=workload`` (6,432 cycles, from the
blanking ahead of input line 2 to the last pixel of input line 5, run record
*Power window of the workload and the macros' power*, section The window).
The quarter-rate run averages the whole frames of ``test=quarter`` and the idle
run the idle stretch of ``test=idle``.

Power from ``build/own/final/power/summary.rst`` and the ``report.json`` of
``build/signoff/ir_workload``, ``ir_quarter`` and ``ir_idle``:

======================= ============ ============ ============ =============
Workload                Own check    Macros (mW)  Clock (mW)   Sign-off run
                        total (mW)                             power (mW)
======================= ============ ============ ============ =============
full rate               141.6        69.0         32.4         153.95
quarter rate (binned)   50.0         17.6         17.3         33.19
idle (clock running)    2.7          0.005        2.4          2.66
======================= ============ ============ ============ =============

In the own check, quarter-rate power is 35.3% of full load (at most 40%), and
idle standard-cell power 3.6% (at most 15%).

Static IR drop from ``build/signoff/ir_workloads.rst`` for the three runs, and
from the IR target check (``make ir-target``) at 1.25 times the sustained
stream:

=============================== ========== ================ ================ ======
Run                             Power (mW) VDD drop         VSS drop         Limit
=============================== ========== ================ ================ ======
``test=workload``               153.95     1.19% (14.30 mV) 1.13% (13.60 mV) 1.6%
``test=quarter``                33.19      0.35% (4.18 mV)  0.36% (4.34 mV)  1.6%
``test=idle``                   2.66       0.06% (0.73 mV)  0.07% (0.87 mV)  1.6%
1.25 times the sustained stream 200.97     1.555%           1.480%           2%
=============================== ========== ================ ================ ======

Sign-off's ``ir`` check holds each run to 1.6% at that run's own power, which
is the specification's 2% divided by 1.25.
The IR target check scales the workload's drop in proportion to power, to
1.25 times the sustained stream, and holds it to the specification's 2% per
rail.
As the sustained stream it takes 160.77 mW, the window's 153.95 mW plus the
6.83 mW that OpenSTA lacks in the macros at full rate, since that is more than
the own check's 141.62 mW.
``make ir-target-bad`` gives the check a VDD drop of 1.7% in the workload's run,
which scales to 2.22%, and the check refused it.
The worst drop at full rate lies in the central band north of bank 5's row,
at (2,010.44, 869.08) um on VDD and (2,068.28, 911.19) um on VSS.
The chip's drop up to the feed points adds to the block's, and at the target
power the block leaves 0.44% on VDD and 0.52% on VSS of the specification's
2%.


Open items
----------

The block is not signed off.
Sign-off of the closing run (``build/signoff/nishio_bnr/report.json``) ended
SIGNOFF OPEN with 28 checks passed and one open: setup in ``func`` at the
slow corner, -0.794 ns at 5 of 13,097 endpoints, the enables of the root
clock gate, the line store gate and two other clock gates, and one input of
line buffer 2's macro.
All five are inside the block; no port path misses.
The README and the list in ``signoff/pending`` give the open items, each with
its figure.
Beyond them, the views have these limits:

* The models hold no on-chip variation, describe ``func`` mode alone, and lose
  each output wire's resistance.
* The abstract has not yet been read by a chip-level route, and carries no
  antenna figures.
* The closing run's GDS, measured with the macros' own metal and gates and
  with a driver or diode counted only from the metal that joins it to the
  gate (``make -C flow antenna-gds``), has no gate over the technology LEF's
  cumulative antenna ratio of 200 but two inside one flip-flop
  (``u_core.g_lane[6].u_lane.weight[4]_reg``) at 200.5, over from Metal4,
  within the 1.1 times the limit that may stand.
  Sign-off's ``antenna`` check cannot show such nets, since it reads a macro
  input as one small gate and a macro output's diffusion as protection for
  the whole net.
* The share of the IR limit between the chip and the block is not set.
