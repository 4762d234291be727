Workloads, MBIST, scan and reset on the closing database
========================================================

Every figure in this record comes from the closing database: the routed
design that the flow of commit ``28a51f4`` builds (``runs/closure.rst``,
section The closing route), made on 8 threads in a build folder of its own
from a checkout of commit ``3156e3a``, whose flow is the same.
A ``make signoff`` from a clean checkout of ``28a51f4`` rebuilt the same final
DEF, byte for byte.
The own checks ran as ``make -C verify all bad`` and the three sign-off runs
as ``make workloads-ir``, both on that build folder.

Power of the three workloads
----------------------------

``make -C verify power`` simulates ``verify/power_tb.sv`` on the netlist
written from the database (Icarus, no cell delays) once for each workload and
measures a window of 1,000 pixel clock cycles:

- full rate: a valid pixel in every cycle of 256-pixel lines with the minimum
  blanking of 8 cycles, the window opening in the fifth line;
- quarter rate: one valid pixel in four cycles (the binned preview);
- idle: the clock running, the tables loaded and the filter enabled, no valid
  pixel.

OpenSTA reads each run's VCD with the kit's typical Liberty (1.20 V, 25 C) and
the SPEF extracted from the database with the kit's nominal rules, which are
the rules that sign-off uses.
Every pin of the design takes its activity from the VCD (176,066 pins, none
unannotated); 380 drivers have no parasitics, the tree builder's dummy loads,
which have no output net, among them.

OpenSTA weighs each ``when`` condition on a macro's ``A_CLK`` by the duty of
each pin as if they were independent.
The bank clocks are gated together with ``A_MEN``, so at part load it charges
the read energy to too few edges (2.24 mW for the macros at quarter rate).
The script therefore counts every ``A_CLK`` edge of each macro in the run, by
the state of ``A_MEN``, ``A_WEN`` and ``A_REN``, and charges it at the
Liberty's rise energy for that state (68.9 pJ a read, 80.0 pJ a write); the
rest of each macro comes from OpenSTA with ``A_CLK`` held still.
The power log states the same.
Clock is the tree's buffers and the clock gates, registers are the flops
including their clock pins, and logic is every other standard cell.

======== ========== ========== ========== ========== ========== ====================================== ======
Workload Total (mW) Macros     Clock      Registers  Logic      Ratio                                  Result
======== ========== ========== ========== ========== ========== ====================================== ======
full     141.753    69.010     32.456     25.269     15.018     --                                     --
quarter  50.080     17.624     17.391     9.767      5.298      35.3% of full, block (at most 40%)     pass
idle     2.161      0.005      1.890      0.260      0.006      3.0% of full, cells (at most 15%)      pass
======== ========== ========== ========== ========== ========== ====================================== ======

Both ratios are met.
The idle ratio compares the standard cells alone (2.156 mW against 72.743 mW).
With OpenSTA's own macro figures (62.19 mW at full rate, 2.24 mW at quarter
rate) the quarter-rate ratio would read 25.7%.
At idle almost all that is left is the clock tree up to the root gates.

Sign-off's power and IR drop for each workload
----------------------------------------------

``make workloads-ir`` runs ``signoff run signoff/nishio_bnr.toml --only
power,ir`` three times, one after another on 3 cores, each with its own
``--out`` folder (``build/signoff/ir_workload``, ``ir_quarter``, ``ir_idle``).
The configuration's ``[vars]`` select the bench run (``workload``) and the
pair of FIGUREs around its window (``window``): ``stream_start_ns`` to
``stream_end_ns`` for ``test=workload`` and ``test=quarter``, and
``idle_start_ns`` to ``idle_end_ns`` for ``test=idle``.
With no ``-D`` the default run reads what it read before.
``make ir-maps`` then draws each run's map (``flow/ir_picture.py``) beside its
reports and writes the table below; the maps are ``ir_workload.png``,
``ir_quarter.png`` and ``ir_idle.png`` beside this record.

============= ========== ============== ============== ===== ===========
Run           Power (mW) VDD drop       VSS drop       Limit Sign-off ir
============= ========== ============== ============== ===== ===========
test=workload 98.70      9.88 mV, 0.82% 9.55 mV, 0.80% 1.6%  pass
test=quarter  33.41      4.08 mV, 0.34% 4.33 mV, 0.36% 1.6%  pass
test=idle     2.16       0.78 mV, 0.07% 0.94 mV, 0.08% 1.6%  pass
============= ========== ============== ============== ===== ===========

Sign-off's split of the same runs, in mW:

============= ====== ====== ========== =============
Run           Clock  Macros Sequential Combinational
============= ====== ====== ========== =============
test=workload 27.11  29.47  25.02      17.10
test=quarter  15.49  1.63   10.00      6.30
test=idle     1.89   0.005  0.26       0.006
============= ====== ====== ========== =============

The locked limit of 1.6% applies at the workload's own power and stands for
the specification's 2% at 1.25 times that power.
At full rate the worst drop is 0.82% (9.88 mV) on VDD, or 1.03% at 1.25 times,
taking the drop as linear in the current; the map puts it in the middle of the
central band, where the logic stands.
Sign-off's window of ``test=workload`` holds the whole bench frame of six
lines, including the two lines that fill the line buffers before the lanes
start, so it averages 98.70 mW, while the sustained stream of the own check
draws 141.75 mW.
Scaled linearly, 1.25 times the sustained stream would give about 1.47%, which
is an estimate and not a run.

Macro enables and clock gates
-----------------------------

``make -C verify macro-enable`` reads the full-rate and quarter-rate runs
above.
For every macro the testbench counts the pixel clock cycles with ``A_MEN``
high, and the ``A_CLK`` edges with ``A_MEN`` and ``A_WEN`` or ``A_REN`` high.
The two counts must be equal, so that no macro is enabled in a cycle in which
it is neither read nor written, whether its gated clock rises or not.

============== ========================== ==========================
Macro          Full rate, enabled/access  Quarter rate, enabled/access
============== ========================== ==========================
bank 0 to 7    967 to 970, all accesses   246 to 247, all accesses
line buffer 0  154 / 154                  99 / 99
line buffer 1  146 / 146                  0 / 0
line buffer 2  154 / 154                  49 / 49
line buffer 3  135 / 135                  0 / 0
============== ========================== ==========================

No macro is enabled without an access in either run.
``make -C verify gating`` finds 98.4% of the flops behind clock gates
(``clk_pix`` 5,071 of 5,103, ``pclk`` 306 of 334, ``tck`` 35 of 64).

MBIST, scan, reset and the chain list
-------------------------------------

All of these ran on the netlist written from the same database.

=========================== =================================================================
Check                       Result
=========================== =================================================================
MBIST through the TAP       pass with the kit's model: DONE 5,387 pixel clock cycles after
                            the request (polled over the TAP), ``A_BIST_EN`` high for 5,122
                            cycles, 5,120 BIST accesses at each of the 12 macros (March C-,
                            10 x 512), fail flags 0x000, every ``A_BIST_EN`` edge clear of
                            accesses
MBIST with a faulty model   fails: read bit 17 of line buffer 2 stuck at 1 sets fail flags
                            0x400
scan shift                  7 chains of 729 flops and 1 of 334, each pattern arriving after
                            its chain's length, no scan flop off a chain
four-state reset            50 of 50 outputs unknown before reset, 0 after
utilization                 56.3% of the core (target 53%, within 45% to 65%)
=========================== =================================================================

``make -C verify chains`` traces each chain in the netlist from its scan input
to its scan output, finds the clock port behind every flop, and holds the
result to the chains that the flow stitched (``7_gpl.chains``).
It writes the list for test (``build/own/final/scan_chains.rst``):

===== ======= ====== ============ =============
Chain Clock   Length Scan-in      Scan-out
===== ======= ====== ============ =============
0     clk_pix 729    scan_in[0]   scan_out[0]
1     clk_pix 729    scan_in[1]   scan_out[1]
2     clk_pix 729    scan_in[2]   scan_out[2]
3     clk_pix 729    scan_in[3]   scan_out[3]
4     clk_pix 729    scan_in[4]   scan_out[4]
5     clk_pix 729    scan_in[5]   scan_out[5]
6     clk_pix 729    scan_in[6]   scan_out[6]
7     pclk    334    scan_in[7]   scan_out[7]
===== ======= ====== ============ =============

Bad inputs
----------

``make -C verify bad`` refused every bad input with the message that names its
fault:

=================== ============================================ ===============================================
Check               Bad input                                    Refusal
=================== ============================================ ===============================================
macro enables       bank 0's ``A_MEN`` taken from its clock      bank 0 enabled in 3 cycles (full rate) and 247
                    gate's enable                                cycles (quarter rate) without a read or write
chain list          scan inputs of two flops of chain 3 swapped  chain 3 holds 727 flops, not 729; 2 scan flops
                                                                 off the chains
MBIST               bank 3's ``A_BIST_MEN`` tied low             bank 3 had 0 BIST accesses
MBIST               read bit 17 of line buffer 2 stuck at 1      fail flags 0x400
MBIST               line buffer 2's ``A_BIST_EN`` a cycle early  access next to an ``A_BIST_EN`` edge
power               quarter-rate run made at full rate           100.0%, over 40%
scan shift          the same swap in chain 3                     pattern arrives after 727 shifts, not 729
reset               reset of the flop behind ``out_valid`` tied  ``out_valid`` unknown after reset
                    inactive
clock gates         every gate's loads moved onto its input      0.0% of 5,501 flops behind clock gates
utilization         core twice as wide                           outside 45% to 65%
=================== ============================================ ===============================================

Rerunning on a new database
---------------------------

From the repository root, with the new database in ``build/flow``:

::

   make -C verify all bad
   make workloads-ir

The first writes ``build/own/final/power/summary.rst`` (the power table) and
``build/own/final/scan_chains.rst``; the second writes
``build/signoff/ir_workloads.rst`` and ``build/signoff/ir_*/ir.png``.
For a database elsewhere, ``make -C verify DB=... CHAINS=... all bad`` and
``make DEF=... ir-maps`` take its paths.

Limits of these figures
-----------------------

- All power figures are estimates: activity without cell delays and so
  without glitch power, a flat test image in the own runs, and the kit's
  typical-only SRAM Liberty.
- Sign-off's IR drop at quarter rate and idle rests on OpenSTA's macro power
  (1.63 mW at quarter rate against 17.62 mW counted), so the macros' share of
  the current is too low there; at full rate OpenSTA's figure is within 10% of
  the count.
- The window of ``test=quarter`` also holds the reconfiguration between its
  two frames, so its average lies below a steady quarter-rate stream.
- The figure at 1.25 times the sustained stream's power is scaled, not run.
- The MBIST fault cases cover one stuck bit in one macro and one macro that
  is never accessed, not a fault in each of the twelve.
- The macro enable check covers the two 1,000-cycle windows, not table loads
  or MBIST.
