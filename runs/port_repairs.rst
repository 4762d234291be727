Port repairs and their layout
=============================

Four faults at the ports were mended together in the RTL of commit
``86b2729``, with a test for each in the testbench, and the block was laid out
again with them by the flow as it stood.
That layout is the closing one.
A second layout with three changes that the first suggested did not route
clean and is kept as a patch (``trial_second_layout.patch``).

The faults and their tests
--------------------------

The frame-start cycle ran on the previous frame's WIDTH and HEIGHT: the shadow
copy is taken at the edge that ends that cycle, while the flush-row, last-column
and fetch-ahead comparisons and the ``in_eol`` check were already made in it.
After a HEIGHT 0 frame, pixel (0, 0) of the next frame counted as a flush row
and was not taken; after a WIDTH 1 frame it was taken as a line end.
The frame control now selects the staged settings in the cycle of a frame
start that copies them.

STATUS and PIXEL_RESET were read through ``pclk`` synchronizers that ``presetn``
cleared, so the first read after an APB reset returned 0.
Every ``pclk`` copy of pixel-domain state (STATUS, PIXEL_RESET, both
acknowledges) and the TAP's copies of BUSY and DONE are now kept off their own
domain's reset.

A settings copy that raced ``presetn`` took the register reset values, because
``presetn`` clears the settings and the update request together while the
synchronized request still stands for up to two ``clk_pix`` edges.
The pixel domain now stages the settings when the synchronized flag arrives
and treats them as pending only if the flag still stands three cycles later,
as the table bridge does with its command.
In the same way ``rst_pix_n`` cleared the MBIST fail flags at once while the
TAP still showed the synchronized DONE; the flags are now cleared only when a
test starts.

A rise of RUN made while the pixel domain was in reset was lost, because the
MBIST controller leaves reset waiting to see RUN low.
The TAP now keeps a rise until the pixel domain shows BUSY, and the controller
leaves its hold state on a kept rise.

Each case was written from the specification into the bench and failed on the
RTL of ``9f558b2``:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - On the RTL of ``9f558b2``
   * - frame after a HEIGHT 0 frame
     - ``test=border``
     - ``frame 9 pixel (0, 0): expected 178 sof 1 eol 0, got 2792 sof 1 eol 0``
   * - frame after a WIDTH 1 frame
     - ``test=blanking``
     - ``frame 8 pixel (0, 0): expected 1500 ..., got 3185 ...``, then ``latency 4 edges, expected 23``
   * - STATUS read held through ``presetn``, and at the first four edges after it
     - ``test=apb_reset``
     - ``STATUS read held through presetn: 0x00 ..., expected 0x03``, likewise 0x13, 0x16 and 0x08
   * - ``presetn`` swept across a frame start with an update pending
     - ``test=apb_reset``
     - ``frame 20 with presetn 8.0 ns before its in_sof: no output where pixel (0, 0) was due``
   * - the same without valid settings, after ``rst_pix_n``
     - ``test=pix_reset``
     - ``frame 16 with presetn 7.5 ns before its in_sof was refused, but STATUS reads 0x12``
   * - RUN raised during a pixel reset
     - ``test=mbist``
     - ``MBIST_STATUS BUSY 0 DONE 0, expected 0 1``
   * - MBIST_STATUS captured 20 and 70 ns after ``rst_pix_n``, stuck bit in line buffer 2
     - ``make -C verify mbist-reset``
     - ``a capture 20.0 ns after rst_pix_n reads BUSY 0 DONE 1 with fail flags 0x000, the test gave 0x400``

Two further cases cannot fail on that RTL and guard the repair: a capture after
``rst_pix_n`` with sound memories, and a RUN left at 1 through a pixel reset,
which must start no second test.
With the repairs every run passes on the RTL (``signoff run --only
lock,design,bench``: 17 of 17 items), coverage holds (99.1% of lines, 97.9% of
branches) and mutants 26 of 30 and 18 of 20, the same survivors as before.
The case after a WIDTH 1 frame sends single-pixel lines until STATUS.IDLE reads
1 and judges only the legal frame after them, since the specification does not
say when such a frame ends.
Metastability of single bits is not simulated: the sweep shows the order of the
clear and the copy, not a bit caught in between.

First layout of the repairs
---------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on the RTL of ``86b2729``
and the flow of ``9f558b2`` (the same flow as the landed one) took 2 h 18 min
beside other runs.
It placed with +0.047 ns and met hold throughout, but global route read
-0.651 ns (15 endpoints) and the ECO stage's extraction -0.621 ns (22
endpoints), against -0.201 and -0.665 ns on the layout before the repairs.
The worst path runs from ``pixel_valid_reg`` through the frame start, the new
12-bit select of the staged WIDTH by the copy and ten levels of the position
comparisons into the line store's clock gate:

.. code-block:: text

   0.447    5.979 ^ u_frontend.u_input.pixel_valid_reg/Q (sg13g2_sdfrbpq_2)
   0.266    7.745 ^ _44521_/X (sg13g2_mux2_2)
   ...
   0.021   10.711 v u_frontend.u_store.u_gate.u_cell/GATE (sg13g2_slgcp_1)
           -0.621   slack (VIOLATED)

The route came clean after the ECO stage (2 violations after the detailed
route, 0 after the ECO stage's second call), and the antenna stage's two rounds
(67 nets over the ratio, then 2; 115 and 6 diodes, 4 jumpers on 3 nets in the
first) left none, with the route clean after each.
Sign-off ended SIGNOFF FAIL, since ``electrical`` had no pending row: 27 checks
passed, among them ``gatesim`` (every run on the synthesized and routed
netlists), ``drc``, ``lvs``, ``antenna``, ``routing``, ``power``, ``ir``,
``coverage`` and ``mutants``, and ``slack`` stood open at -0.606 ns on 22 of
13,097 endpoints.
``electrical`` failed on two pins:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.g_bank[7].u_bank.u_sram.u_macro/A_REN 0.6289 ns (at most 0.5952)
   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0__32159_/X 16 (at most 8)

The fanout is the tree builder's: the 64 registers behind one inferred
``pclk`` register gate lie within 200 x 100 um, the H-tree's levels came out
too short for buffers, and its root buffer drove all 16 leaf buffers.
The other failing setup endpoints are the root gate (-0.604 ns), two inferred
register gates with the same start (-0.546 and -0.507 ns) and the BIST data
inputs of line buffer 2 (-0.416 ns), which ``bist_wdata_reg`` reaches through
three hold delay cells and a chain of twenty ``buf_1`` and ``buf_2``.
Its own checks all passed, ``mbist-reset`` among them (DONE 1 with flags 0x400
at both captures).
Its power window (``power_window.rst``) read 154.7 mW and 1.216% of drop on
VDD, 1.155% on VSS.
With the two items in the pending list, sign-off was run again on the same
build (commit ``5cb75bf``, 40 min 32 s): SIGNOFF OPEN, 28 checks passed,
``slack`` and ``electrical`` open, and its ``record`` check found every figure
within 2% of the first run's.
The workload IR runs and the IR target check followed on that build
(``workloads.rst``, README).

A second layout
---------------

Three changes followed from the first layout, each judged at the tree or at
global route:

* the select of the staged WIDTH and HEIGHT taken from registers alone (the
  active flag and the pending update), since a frame start between frames with
  an update pending always copies; bench 12 of 12 on the RTL, and the tree
  stage read -0.006 ns where the first layout's had read -0.584 ns;
* after the tree is built, every clock driver with more than eight loads has
  them cut into groups of neighbours by x, each behind a ``buf_8``; a trial of
  the tree stage split the one such driver into two and read -0.007 ns;
* the global-route stage in two sessions, because the flow with the first
  change alone stopped there:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin
    7# rsz::remove_buffers_cmd(...) in /usr/local/bin/openroad.bin

This is the crash that an earlier trial met on another netlist
(``closure.rst``, Root gate enable with the chains removed in a session of
their own), and that trial's split was used: ``10_grs`` routes, repairs slew,
capacitance and setup and saves, and ``10_grt`` removes the rebuffer chains
before it loads any global route (36 removed, no crash), then routes again and
repairs hold and antennas.

With all three (``make signoff`` on 8 threads, from the tree stage on the placed
database of the first change), global route read -0.122 ns on 9 endpoints with
no overflow, but the detailed route ended with 12 violations, shorts on
TopMetal1 and Metal4 over the inner macro rows near x = 1,355, 2,200 and
2,553 um.
The ECO stage's extraction read -1.477 ns before its repair, on line-buffer
address paths from ``pixel_valid_reg`` through a ``buf_2`` and a ``buf_4`` of
1.6 and 1.4 ns; its sizing brought that to -0.169 ns, and its own route ended
with 5 violations at the same crossings and -1.399 ns on 7 endpoints.
Its antenna stage then ran a round on that unclean route, as the stage does
(it starts from a count of 0): 74 nets over the ratio, 150 diodes and 4
jumpers, after which the router stopped:

.. code-block:: text

   [INFO GRT-0302] Inserted 4 jumpers for 4 nets.
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(217.7, 232.79) end=(217.92, 233.52), layer Metal2 on net _34265_

So that layout has no final database and no sign-off.
The same crossings of the inner macro rows held the violations of both
root-enable trials in ``closure.rst``; the cause of the crowding there was not
found.
The three changes stay out of the flow (``trial_second_layout.patch``).

Power and IR drop of the closing layout
---------------------------------------

``make ir-picture workloads-ir ir-target ir-target-bad`` on the closing build,
after the second sign-off run (``ir_drop.png``, ``ir_workload.png``,
``ir_quarter.png`` and ``ir_idle.png`` beside this record):

============= ========== =============== =============== ===== ===========
Run           Power (mW) VDD drop        VSS drop        Limit Sign-off ir
============= ========== =============== =============== ===== ===========
test=workload 154.66     14.60 mV, 1.22% 13.90 mV, 1.16% 1.6%  pass
test=quarter  33.84      3.97 mV, 0.33%  3.89 mV, 0.32%  1.6%  pass
test=idle     2.38       0.64 mV, 0.05%  0.87 mV, 0.07%  1.6%  pass
============= ========== =============== =============== ===== ===========

The workload's window is four line periods of the sustained stream
(``power_window.rst``).
The IR target check (``verify/ir_target.py``) scales the workload's drop to
1.25 times the sustained stream, taking the larger of sign-off's window with
the macros' shortfall that the own power check counts (6.83 mW) and the own
check's sustained stream (142.10 mW):

.. code-block:: text

   sign-off window 154.66 mW, macro shortfall 6.83 mW, own sustained stream 142.10 mW
   sustained stream 161.48 mW, target power 201.85 mW (1.25 times)
   VDD: 1.216% at 154.66 mW, 1.587% at 201.85 mW, limit 2%
   VSS: 1.155% at 154.66 mW, 1.508% at 201.85 mW, limit 2%
   PASS

Its bad input, the same report with the VDD drop raised to 1.7%, ends
``over the limit on VDD`` and FAIL.
The drop is taken as linear in the current, which holds for a static analysis
of a fixed grid.
The own power check of the same build reads 142.10 mW at full rate (69.01 mW
macros), 50.28 mW at quarter rate (35.4% of full, at most 40%) and 2.38 mW at
idle (3.3% of full in the standard cells, at most 15%).
