Second pass on the port repairs
===============================

Three faults left by the port repairs of ``86b2729`` were mended: every
settings copy came four ``clk_pix`` edges late, a memory test repeated while
``tck`` was stopped, and the layout failed sign-off's electrical check.
The block was laid out again with the mends, and that layout is the closing
one.

The faults and their tests
--------------------------

The pixel domain staged the settings when the synchronized CTRL.UPDATE flag
arrived and made the update pending only three cycles later, to see a
``presetn`` that cleared the words while they were staged.
Every copy therefore came four edges after the synchronized flag, and after
``rst_pix_n`` a frame start needed the eighth edge.
Now ``pclk`` registers take the settings with the update request and are not
cleared by ``presetn``, and a new request waits until the pixel domain's
synchronized request has been seen low in ``pclk``, so the held words stay
whole for as long as the pixel domain can copy them.
The shadow copies them at the first accepted frame start after the
synchronized flag, and the frame-start comparisons select the held WIDTH and
HEIGHT by registers alone (RTL of ``180bb5c``).

The TAP keeps a rise of RUN until it sees BUSY, which needs ``tck`` edges, and
a finished test ends in the hold state that a kept rise released again.
With ``tck`` stopped after Update-DR the tests ran back to back.
The pixel domain now notes that a test has taken the kept rise, and neither
that note nor the rise's synchronizer is cleared by ``rst_pix_n``.
DONE is also cleared when BUSY rises for the next test (RTL of ``5612caf``).

The cases were written into the bench from the specification (``25ddbc7``).
On the RTL of ``26b3bed`` they failed:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - On the RTL of ``26b3bed``
   * - CTRL.UPDATE write to ``in_sof`` swept from 0.5 to 12 ``clk_pix``
       periods in quarter steps
     - ``test=tables``
     - ``frame 39 with in_sof 4.24 clk_pix periods after the CTRL.UPDATE write ran on the old settings, expected the new settings from 4.00 periods on``, likewise at 4.53 and 4.71
   * - the same sweep after ``rst_pix_n``, STRENGTH 0
     - ``test=pix_reset``
     - ``frame 56 with in_sof 4.04 ... was refused``, likewise at 4.23, 4.54 and 4.74
   * - pending update, ``in_sof`` at each of edges 1 to 10 after ``rst_pix_n``
     - ``test=pix_reset``
     - ``frame 99 with in_sof at clk_pix edge 4 after rst_pix_n rises was refused``, likewise at edges 5 to 7
   * - ``tck`` stopped 0, 1 or 2 edges after Update-DR
     - ``test=mbist``
     - ``MBIST test 2 started 5 clk_pix cycles after the one before ended, expected one test for one rise of RUN``, and ``STATUS.MBIST_BUSY still 1 20003 clk_pix cycles later``

On the repaired RTL a frame took the old settings up to 0.72 periods and the
new ones from 1.01, after a pixel reset it was refused up to 0.97 and took the
new ones from 1.29, an ``in_sof`` at edges 1 to 3 after ``rst_pix_n`` was
discarded and from edge 4 it took the copy, and each stopped ``tck`` gave one
test.
Two new checks do not fail on the old RTL: ``tck`` stopped 3 edges after
Update-DR (the TAP has seen BUSY by then), and a pixel reset after the test
with ``tck`` still stopped, which the bench judges only when the test count
of that case passed.
The ``presetn`` sweeps still show both outcomes and never the reset values or
a mix.

Electrical
----------

The fanout of 16 came from one small tree whose root drove all 16 leaf
buffers.
After the tree is built, and again after the tap steps, every clock driver
over 8 loads has its loads cut into groups of neighbours behind buffers of
their own (``9da2eee``).
The ``A_REN`` slew came from a 0.3 pF wire from a buffer north of the next
macro row: the ECO stage had put its extra buffers at the driver, where they
cure nothing.
It now puts the buffer for a load pin's miss beside the load, splits any net
over 8 loads, and runs its second round also on a route with violations left.
Rerun on the layout of ``86b2729``, those scripts passed every electrical item.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow change
     - Tree
     - Global route
     - Detailed route
     - Outcome
   * - RTL of ``5612caf``, tree split of the earlier trial
     - --
     - -0.591 ns
     - -0.326 ns
     - 40, then 44 violations (33 shorts over bank 5)
     - ECO stage 10 violations, stopped by its last report line
   * - the same with the split of ``9da2eee``
     - --
     - -0.591 ns
     - -0.305 ns
     - 49 violations at pass 6
     - stopped by hand
   * - TopMetal1 cut by 30% in the global route
     - global route
     - as above
     - -3.298 ns before repair
     - not run
     - stopped: crossings went round the macro rows
   * - TopMetal1 tracks at 3.28 um in the detailed route
     - ``9c0c31f``
     - as above
     - -0.305 ns
     - 11 violations, clean after the ECO stage
     - SIGNOFF OPEN, slack and electrical; the closing run's stages up to the antenna stage

The shorts lay over bank 5, where bank 7's clock, the table write data and
repair buffers' nets cross the inner macro row on TopMetal1 at x 2150 um, and
where wires fell onto the Metal4 obstruction at x 2183 and 2209 um.
TopMetal1 tracks lay every 2.28 um while a wire needs 3.28 um with its
spacing, so the detailed router could use only every other track and had half
of what the global route counted.
A fresh route of the shorted nets in the ECO stage gave 10 violations, as
before.
A 30% cut of TopMetal1 in the global route, near the legal count, dropped its
TopMetal1 demand from 22,705 to 2,164 and read -3.298 ns before repair, so it
was stopped.
The detailed-route stage now lays TopMetal1 tracks at 3.28 um, which hold 39%
more wires, while the global route keeps counting the 2.28 um tracks.
The ECO stage's last report line, a quoted string continued over two lines at
the top level, stopped the first layout after it had routed (STA-0341); it is
one line now.

Repair after the antenna stage
------------------------------

A stage after the antenna stage was tried on the closing route
(``trial_fix_stage.patch``).
On the antenna stage's extraction it read the same -1.017 ns as sign-off.
``repair_timing`` with buffers allowed could not buffer the root gate's enable
path (RSZ-0075 on each driver) and sized it to a predicted -0.767 ns, while
``repair_design`` counted the antenna diodes as fanout and put 15 buffers in
12 nets, which then drove up to 0.70 pF with 3.7 ns of slew.
Its route came clean, but its report stopped on a missing command, and its
database was not taken further.
A first version extracted in its own session, and the router refused the
diagonal patches that this left on pin wires (DRT-1010).

Path ECO stage
--------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the layout of
``9c0c31f`` (table above), from the detailed route on, ended SIGNOFF OPEN with
27 checks passed: setup at -1.017 ns on 13 endpoints after the antenna stage,
and one slew over its limit, at a line buffer's data input that was under it
at the ECO stage's last extraction and got the antenna stage's diodes after
it; ``power`` passed with nothing under its former 'tool:' row, which was
removed.
A stage after the antenna stage (``flow/path_eco.tcl``, ``1069a86``) now
works on the antenna stage's route and SPEF, read at sign-off's corner
scaling, where it read the same -1.017 ns as sign-off.
For each of the 25 endpoints under 0.1 ns it mends the worst path's data
stage with the largest slew and times the path again: the next stronger cell,
or, for a cell with no stronger one and a slew of 0.4 ns or more, a buf_4
beside its output pin.
Sessions of the stage that stopped before routing showed two faults, mended
before the first routed trial: ``insert_buffer -net`` leaves the extracted
wire on the loads' net and the extraction's reduced load on the driver, so
each buffer was judged 0.1 to 0.35 ns worse than before it (both of its nets
are now estimated from their pins' places, ``est::estimate_parasitic_net``,
before the next edit); and the ECO stage's fanout split counted the antenna
diodes as loads and put 15 buffers on nets of 8 cells or fewer (the stage
leaves fanout alone).

.. list-table::
   :header-rows: 1

   * - Routed trial
     - Edits
     - After routing (stage's own extraction)
   * - sizing kept for any gain
     - 8 buffers, 11 sizings, 1 buffer beside the slow load
     - -0.643 ns on 4 endpoints, route clean, 2 antenna nets
   * - sizing kept only for a gain of 50 ps (closing run)
     - 8 buffers, 6 sizings, 1 buffer beside the slow load
     - -0.484 ns on 2 endpoints, route clean, 1 antenna net (9 diodes)

In the first routed trial an a21o_1 on the line store gate's enable path, sized to
a21o_2 for a predicted 42 ps, came out 117 ps slower once its input net was
routed again and got diodes, and the line store gate's enable ended 0.11 ns
worse than before the stage; a sizing is now taken back unless it gains
50 ps.
In the closing run the root gate's enable went from -1.017 to -0.436 ns by a
buf_4 beside the nor4_2 and two sizings, the BIST data inputs of bank 3 from
-0.286 ns to met by three sizings in their buffer tree, and the normalizer and
line buffer 0 address paths to met by buffers.
No edit on the line store gate's enable gained 50 ps, so it stays as it was.
The slow data input of line buffer 3 got a buf_8 beside it.
The stage's hold check found no miss after the edits.

Closing run
-----------

The closing run is the layout of ``9c0c31f`` taken on by the path ECO stage of
``1069a86``: ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from the path
ECO stage on, with the stages before it from the layout of ``9c0c31f``, whose
flow is the same up to there.
Its first sign-off ended with ``electrical`` failed on one item only: nothing
failed under the pending row for electrical, which the check names as one to
remove.
That run was stopped, the pending list was rewritten (``a18638e``: the
electrical row removed, the slack row given the new figures), and ``make
signoff`` was run again on the same build.
It ended SIGNOFF OPEN: 28 checks passed, and only ``slack`` is open.
Routing, antenna, DRC, LVS, electrical and power pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of ``86b2729``
     - Layout of ``9c0c31f``
     - Closing run
   * - setup, slow corner
     - -0.606 ns, 22 endpoints
     - -1.017 ns, 13 endpoints
     - -0.484 ns, 2 endpoints
   * - hold
     - +0.042 ns
     - +0.059 ns
     - +0.059 ns
   * - ``shift`` setup, slow corner
     - --
     - +1.479 ns
     - +1.590 ns
   * - electrical
     - fanout 16, ``A_REN`` 0.629 ns
     - ``A_DIN[16]`` of line buffer 3 at 0.597 ns (limit 0.5952)
     - met; worst slew 0.573 ns at ``A_DIN[50]`` of bank 1
   * - synthesized cells
     - 42,031
     - 42,137
     - 42,137
   * - cell area
     - 886,443 um2
     - 884,313 um2
     - 884,525 um2
   * - sign-off power, workload window
     - 154.7 mW
     - 153.9 mW
     - 153.9 mW
   * - IR drop at that power, VDD / VSS
     - 1.216% / 1.155%
     - 1.191% / 1.133%
     - 1.191% / 1.133%
   * - IR target, 1.25 times the stream
     - 1.587% / 1.508%
     - 1.555% / 1.480% at 200.96 mW
     - 1.555% / 1.480% at 200.97 mW
   * - own power, full rate
     - 142.1 mW
     - 141.6 mW
     - 141.6 mW
   * - quarter rate, idle cells
     - 35.4%, 3.3%
     - 35.3%, 3.6%
     - 35.3%, 3.6%

The worst setup path is the line store gate's enable, launched by the update
request's synchronizer, whose clock arrives 4.1 ns after the gate's, through 17
cells; the root gate's enable follows at -0.436 ns.
Both stay open under the slack row, at a slack better than the -0.606 ns of
the layout of ``86b2729``.

Not run or left open
--------------------

Setup misses by 0.484 ns on 2 endpoints, under its row in the pending list;
the line store gate's enable found no sizing that gained 50 ps, and neither
gate enable was given an earlier clock or a register of its own in this pass.
The path ECO stage judges its edits at the slow corner in ``func`` alone and
checks hold only at the fast corner before its hold repair; sign-off's hold
and ``shift`` checks passed on its result.
Its buffers' wires are estimated from their pins' places until the stage's
own extraction, and its edits are judged one endpoint at a time, so a later
endpoint's edit can take slack from an earlier one; the stage's own
extraction and sign-off are the figures that count.
Metastability of single bits is not simulated.
The new survivor among the control mutants (RUN held at 1 in the new DONE
clear) is not met by a test; by reasoning it changes nothing, since DONE is
already 0 in the idle state whenever RUN is low, but no proof was run.
The antenna stage still keeps the ECO stage's database when its own route is
not clean, and a router call that raises the count still leaves its route;
the path ECO stage has no fallback when its route is not clean, which sign-off
would then count.
