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
Figures marked *first pass* come from the routed database of the first full
pass (flow of commit ``6427933``, run record *First full pass*) and will
change with the closing run, whose figures go in the places marked *to be
filled*.
The views of that database were rebuilt with the view scripts of this
revision, and its timing figures come from the model check on them
(``make -C flow views check-views``, below).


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

The outline is a rectangle, long side east-west, fixed at RTL freeze and held to
2:1.
It is about to be redrawn at about 3,200 x 1,600 um, so the rules below are
stated against the outline, and the table keeps the figures of each run.

===================================== ========================== ==================
Item                                  First pass                 Closing run
===================================== ========================== ==================
die (block boundary, LEF ``SIZE``)    3,150.72 x 1,625.40 um     *to be filled*
core                                  3,070.08 x 1,542.24 um     *to be filled*
margin, die to core                   40.32 um east and west,    *to be filled*
                                      41.58 um north and south
west pins, y                          806.30 to 819.94 um        *to be filled*
east pins, y                          806.30 to 818.26 um        *to be filled*
south pins, x                         2,584.22 to 2,689.06 um    *to be filled*
===================================== ========================== ==================

Origin is the die's south-west corner.
Inside, four rows of three SRAM macros run east-west with the lanes in the
central band between the inner rows; the normalizer, APB slave, TAP and MBIST
controller lie east of the macros.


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
The south pins lie under the east region, east of the macros.
Each signal pin is a 0.20 x 0.72 um rectangle (Metal2) or a 0.72 x 0.20 um
rectangle (Metal3) at the die's edge.
The order of the pins along an edge is the pin placer's and is given only by
the abstract.

The abstract obstructs Metal1 to TopMetal1 over the outline.
In the first pass the obstruction stops at the outer edge of the north supply
bars, 13.58 um short of the die's north edge, where the block draws no metal.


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

===== ====== ======================================== ===========================
Rail  Edge   Pin (first pass, um)                     Closing run
===== ====== ======================================== ===========================
VDD   south  x at 323.82, 928.62, 1,609.02, 2,213.82,  *to be filled*
             2,818.62; 2.2 wide, y 13.58 to 41.58
VDD   north  same x; y 1,583.82 to 1,611.82            *to be filled*
VSS   south  x at 361.62, 966.42, 1,571.22, 2,176.02,  *to be filled*
             2,780.82; 2.2 wide, y 27.58 to 41.58
VSS   north  same x; y 1,583.82 to 1,597.82            *to be filled*
===== ====== ======================================== ===========================

The x figures are the pins' centres.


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

=========== ======================== ======================== ========================
Clock       Slow, min to max (ns)    Fast, min to max (ns)    Closing run
=========== ======================== ======================== ========================
``clk_pix`` 3.534 to 6.767           1.540 to 2.825           *to be filled*
``pclk``    1.191 to 1.846           0.530 to 0.890           *to be filled*
``tck``     1.163 to 1.435           0.541 to 0.699           *to be filled*
=========== ======================== ======================== ========================

The latest ``clk_pix`` branch of the first pass feeds the shadow registers
behind a register clock gate that has no tree below it (an open item).
The registers at the ports were within 0.22 ns of their clock's mean arrival
after the clock tree stage (run record *First full pass*, section Flow figures).
The block's port budgets count from that mean arrival, so the chip balances its
tree against the block's registers and reaches each block clock pin earlier
than its own registers by about the mean insertion delay.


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
``presetn`` must not be asserted within two ``clk_pix`` cycles of a frame start
while an update is pending, since that frame's settings are then undefined.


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

The worst figures of each port group, from flat timing of the first pass with
each input and output at 0 ns against its clock at the pin, no on-chip
variation and the loads above (``make -C flow check-views``):

=================================== ========= ================ ================ ===============
Ports                               Clock     Slow (ns)        Fast (ns)        Closing run
=================================== ========= ================ ================ ===============
``in_*`` setup / hold               clk_pix   -2.468 / 3.329   -1.228 / 1.513   *to be filled*
APB inputs setup / hold             pclk      8.193 / 1.063    2.585 / 0.447    *to be filled*
``tms``, ``tdi`` setup / hold       tck       0.654 / 0.950    0.180 / 0.466    *to be filled*
``scan_in[6:0]`` setup / hold       clk_pix   -2.663 / 4.125   -1.316 / 1.757   *to be filled*
``scan_in[7]`` setup / hold         pclk      0.138 / 0.031    -0.115 / 0.175   *to be filled*
``out_*`` clock to output           clk_pix   5.145 to 5.282   2.238 to 2.292   *to be filled*
APB outputs clock to output         pclk      2.219 to 3.047   0.955 to 1.198   *to be filled*
``tdo`` clock to output             tck       2.458 to 2.570   1.039 to 1.076   *to be filled*
``scan_out[6:0]`` clock to output   clk_pix   5.478 to 6.733   2.310 to 2.854   *to be filled*
``scan_out[7]`` clock to output     pclk      3.146 to 3.346   1.255 to 1.329   *to be filled*
=================================== ========= ================ ================ ===============

A positive setup is the time the data must arrive ahead of the clock edge at
the pin, a positive hold the time it must stay after.
The large hold at the pixel and scan inputs of ``clk_pix`` is that clock's
insertion delay, which the chip's tree matches.

The model check holds every arc of both models to this flat timing: setup and
hold within 20 ps, clock-to-output within 50 ps, and no arc on one side only.
The wider tolerance at the outputs covers the model's loss of each output
wire's resistance, since it lumps the wire's capacitance at the driver.
In the first pass both models passed, with differences up to 7.9 ps at the
inputs (``penable``) and up to 33 ps slow and 41 ps fast at the outputs
(``scan_out[0]`` and ``scan_out[1]``, long port wires with no buffer).
The check refuses a copy of the slow model whose hold at ``in_valid`` is 0.2 ns
short (``make -C flow check-views-bad``).

With the constraints' 5% derates, flat timing asks more than the models give.
The chip must allow for this margin at the block's ports or time the block flat
from its netlist, parasitics and constraints:

============================= ================== ================== ===============
Figure                        Slow, first pass   Fast, first pass   Closing run
============================= ================== ================== ===============
input setup                   0.513 ns           0.184 ns           *to be filled*
input hold                    0.329 ns           0.141 ns           *to be filled*
clock to output, latest       0.337 ns later     0.143 ns later     *to be filled*
clock to output, earliest     0.326 ns earlier   0.140 ns earlier   *to be filled*
============================= ================== ================== ===============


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
An access at any other time, during MBIST or while either domain is in reset,
ends with ``pslverr`` and has no effect.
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

A test takes 10 x 512 access cycles of ``clk_pix``; the routed netlist of the
first pass showed DONE 5,387 ``clk_pix`` cycles after RUN was written
(run record *Own checks*).
Writing RUN 0 or asserting ``trst_n`` during a test aborts it with DONE at 0.


Scan
----

Full scan covers every flip-flop except the TAP and its registers.
Eight chains run from ``scan_in[i]`` to ``scan_out[i]``; chains 0 to 6 shift on
``clk_pix`` and chain 7 on ``pclk``, with no lock-up latches, and none ends on
a synchronizer's first stage.
The first pass has seven chains of 729 flip-flops and one of 334
(run record *Own checks*).
With ``test_mode`` at 1 and ``scan_en`` at 1 the chains shift; ``scan_en`` at 0
captures.
Outside test, ``scan_out`` shows the last flip-flop of each chain and toggles
with the function.

The chain list is generated by ``make -C verify chains``, and the table is
filled from it:

====== ========= ================ ================ ================
Chain  Clock     Flip-flops       First flip-flop  Last flip-flop
====== ========= ================ ================ ================
0      clk_pix   *to be filled*   *to be filled*   *to be filled*
1      clk_pix   *to be filled*   *to be filled*   *to be filled*
2      clk_pix   *to be filled*   *to be filled*   *to be filled*
3      clk_pix   *to be filled*   *to be filled*   *to be filled*
4      clk_pix   *to be filled*   *to be filled*   *to be filled*
5      clk_pix   *to be filled*   *to be filled*   *to be filled*
6      clk_pix   *to be filled*   *to be filled*   *to be filled*
7      pclk      *to be filled*   *to be filled*   *to be filled*
====== ========= ================ ================ ================


Power and IR
------------

Power is at the typical corner (1.20 V, 25 C).
Every figure rests on the SRAM's Liberty energies and, for IR, on its abstract,
so all are estimates.

============================ ==================================== ===================================== ===============
Workload                     Power                                Run                                   Closing run
============================ ==================================== ===================================== ===============
full rate, bench workload    96.96 mW (macros 29.47, clock 24.20,  sign-off ``power``, first pass        *to be filled*
                             leakage 0.02)
full rate, own power bench   139.8 mW                              own check ``power``, first pass       *to be filled*
quarter rate (1 pixel in 4)  34.1% of full rate, block             own check ``power``, first pass       *to be filled*
idle (clock on, no pixels)   2.9% of full rate, standard cells     own check ``power``, first pass       *to be filled*
============================ ==================================== ===================================== ===============

The two full-rate figures differ in their activity: sign-off takes the
testbench's workload stream, and the own power bench a flat test image with
zero-delay activity and parasitics at the nominal corner
(run record *Own checks*).
At the bench workload's 96.96 mW the block draws about 81 mA from its feed
points.

Static IR drop is measured with the twenty feed points as ideal sources:

============================ ========================= ============================= ===============
Workload                     Worst drop, either rail   Run                           Closing run
============================ ========================= ============================= ===============
full rate, bench workload    0.81% (9.71 mV)           sign-off ``ir``, first pass   *to be filled*
quarter rate                 not run                   --                            *to be filled*
idle                         not run                   --                            *to be filled*
============================ ========================= ============================= ===============

The block's limit is 1.6% at the workload's own power (2% at 1.25 times it).
The drop is largest in the middle of the central band, between the north and
south feed points (``runs/ir_drop.png``).
The chip's drop up to the feed points adds to the block's.


Open items
----------

* The block is not signed off. The first pass misses setup and hold in both
  modes, the clock slew and port skew limits, slew and capacitance limits and
  port buffers, and leaves route violations with their DRC and LVS markers and
  antenna misses, each with its figure in the sign-off pending list.
* The outline, pin positions and feed points change with the redrawn outline;
  every *to be filled* figure comes from the closing run.
* The models hold no on-chip variation, describe ``func`` mode alone, and lose
  each output wire's resistance.
* The abstract has not yet been read by a chip-level route, and carries no
  antenna figures.
* The share of the IR limit between the chip and the block is not set, and IR
  at quarter rate and idle has not been run.
* The scan chain table waits for ``make -C verify chains``.
