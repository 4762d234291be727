First full pass
===============

The flow of commit ``43e1a5d`` (RTL of ``0f4a033``, unchanged since) was run
from synthesis to GDS and hand-off views on 8 threads, and the full
``signoff run signoff/nishio_bnr.toml`` (``-j 8 --record``) on its result.
The project's own checks under ``verify/`` ran on the routed database with
extracted parasitics.
The route is not clean, so this is a first pass, not a sign-off.

Changes that the runs called for
--------------------------------

Gate simulation of the synthesized netlist.
   A trial of sign-off's ``gatesim`` on the netlist of commit ``52ef3b4`` failed
   the ``scan_mode`` run from all four starts (``STATUS.SETTINGS_VALID`` set
   after reset, table writes refused): the register clock gates that synthesis
   infers had ``test_mode`` on their test enable, so with ``test_mode`` at 1
   every gated register loaded on every edge, although the interface keeps
   register and table access working in test mode.
   The RTL passed the same run with random initial values (Verilator
   ``--x-initial unique``, three seeds).
   Synthesis now puts ``scan_en`` on the inferred gates' test enable; all 12 runs
   then passed on the synthesized netlist.
   This changed the flow, not the RTL.

Clock taps.
   ``align_port_registers`` failed twice on the new tree: once on a buffer that
   two chains share (removed by the first), and once on a dummy load of the tree
   builder (a buffer without an output net).
   Both are handled.

Detailed routing.
   A route of the earlier tree with only a global-route adjustment over the
   macros left about 2,000 Metal4 shorts with the macros' upright supply pins
   (wires through 0.26 um slits between the macros' obstructions).
   A Metal4 routing obstruction over each macro (removed again in the final
   stage) closes Metal4 there for both routers; on the same database the
   router's count after its third pass fell from 6,162 to 3,940 (that run was
   stopped at its ninth pass, 3,455), and the run below, on the new netlist,
   had 1,937.
   The router's passes are capped at eight, so that a route that does not come
   clean still reaches the final stage and sign-off.

Outline.
   The floorplan adopts the outline fixed at RTL freeze (the specification's
   Physical outline section) instead of deriving it at every run.

Flow figures
------------

========================= ===========================================================
Stage                     Result
========================= ===========================================================
synthesis                 41,705 cells with buffers and ties
clock tree                slow WNS -0.529 ns (one normalizer endpoint), hold met;
                          port registers within +0.22 ns of their clock's mean
global route              no overflow; slow WNS -0.063 ns, TNS -0.288 ns
                          (8 endpoints), hold met at both corners (+0.100 ns
                          fast, +0.116 ns slow)
detailed route            violations after passes 0 to 7: 20,131, 5,829, 5,386,
                          1,937, 1,728, 1,674, 1,584, 1,537; 1,517 left;
                          4.32 m of wire
flow's post-route report  slow setup +1.145 ns; hold -0.211 ns fast (328
                          endpoints), -0.457 ns slow (280), most at macro
                          ``A_DIN`` pins (hold time up to 1.03 ns at the slow
                          corner) from the table write register; read with no
                          wire parasitics (see the findings below), so only
                          sign-off's figures stand
========================= ===========================================================

The remaining route violations lay over the south inner macro row between
x = 1,500 and 2,200 um (banks 4 and 5): the table write data, the table read
data and the APB read data between the control block in the south-east corner
and the central band crossed bank 5 on Metal5 and TopMetal1 among the macro
straps.
The control block sits there because the APB, TAP and scan pins are on the
south edge under the east region.

The full sign-off run on this route (49 min on 8 threads) counted 1,262 router
violations, 433 DRC markers (all routing spacing and width rules over banks 4
and 5), 3 LVS shorts (one of them joining VDD and VSS through signal wires) and
69 antenna nets.

Second route: Metal4 and Metal5 closed over the macros
------------------------------------------------------

With Metal5 closed over every macro as well (commit ``6427933``), wires cross a
macro row only on TopMetal1 and run along it in the channels and the band.
From the same clock-tree database, global route had no overflow (20.3% of the
resources; slow WNS -0.142 ns, hold met with +0.100 ns fast), and the detailed
router's count after passes 0 to 7 was 20,422, 4,770, 4,055, 201, 109, 103, 93,
19, with 13 left.
This route was run by the stage scripts of commit ``6427933`` on 6 threads,
outside ``make``, from a copy of the clock-tree database; final, GDS and picture
followed by the same scripts.
The same stages rebuilt by ``make`` on 8 threads from the same clock-tree
database gave the same router counts after every pass, the same 13 violations
left, and a byte-identical final DEF; the two GDS files differ in 1,314 bytes,
all in the first 0.9 MB, which were not inspected further (GDS cell headers
carry dates).

Its full sign-off run, ``signoff run signoff/nishio_bnr.toml -j 8 --record``
(figures in ``runs/signoff.csv``):

=============== ========= ======================================================
Check           Verdict   Figure or reason
=============== ========= ======================================================
lock, design    pass
bench           pass      12 runs; 1,000 pixels per 1,000 cycles; latency 23
coverage        pass      99.18% lines, 98.58% branches
mutants         pass      27 of 30, 18 of 20 in control
gatesim         pass      every run on the synthesized and the routed netlist,
                          from three random starts and all ones
equiv, rtl      pass      compared with ``scan_en`` and ``test_mode`` at 0
structure,      pass      312 crossings
crossings
sdc,            pass
constrained,
exceptions
placement,      pass      52,069 cells, 865,084 um2, 56.3% of the core
macros, grid
parasitics,     pass
corners
power           pass      96.96 mW at the typical corner over the workload's
                          stream (macros 29.47, clock 24.20, leakage 0.02)
ir              pass      0.81% (9.71 mV), limit 1.6%; ``runs/ir_drop.png``
goals           pass
slack           open      ``func`` setup -2.061 ns slow (+1.990 typical, +2.796
                          fast); ``func`` hold -0.656 slow, -0.342 typical,
                          -0.158 fast; ``shift`` setup -21.544, hold -2.112
                          (removal), recovery -19.991
clocks          open      slew 593.6 ps at typical; ``shift`` port skew 1.983 ns
electrical      open      135 slew and 47 capacitance misses (slow); 45 ports
                          without a buffer
routing         open      15 router violations, 10 shorts, no open
antenna         open      77 nets (worst ratio 458.7 of 200)
drc             open      7 markers (TM1.b 6, TV1.a 1)
lvs             open      10 shorts; opens, ports and devices clean
record          --        written by this run (``--record``)
frozen,         n/a       nothing frozen, no listed view, no hardened block, no
rebuilt,                  fault listed
levels, faults
=============== ========= ======================================================

The run ended SIGNOFF FAIL: besides the open checks above, every check whose
row in the pending list of the time had nothing left to fail was marked failed
for that stale row; those rows are gone from ``signoff/pending``.
It took 50.5 min on 8 threads; the DRC deck, its extra rules above all, ran for most of it.
The IR map shows each 25 um tile's worst drop on either rail in eight steps of
1.21 mV, blue to red (``flow/ir_picture.py``, from sign-off's node voltages);
the drop is largest in the middle of the central band, where the lanes'
current is densest between the feed points on the north and south edges.

Findings for the next runs
--------------------------

- The flow's own post-route timing report read the database after
  ``extract_parasitics`` without reading the SPEF back, so the timer saw no wire
  capacitance (0.00 pF on a net that reads 0.13 pF from the SPEF); it reported
  +1.145 ns on both routes, where sign-off reads -1.919 and -2.061 ns.
  The report and the ECO stage now read the SPEF.
- The shadow-register clock gate that synthesis infers (about 150 flops) drives
  its registers with no tree below it: 265 fF and 1.67 ns of slew in sign-off's
  extraction, the shadow registers' clock 2 ns after the mean, which makes the
  worst ``func`` setup paths (its enable logic into other gates) and the clock
  slew and port-skew misses.
- Bank 6 and 7 (the outer rows) take ``A_CLK`` straight from their gate in the
  band, over a macro row: 0.98 ns of slew at typical.
- There is no repair after detailed routing: the slew and capacitance misses
  are on nets that the route made longer than global route's estimate, and the
  hold misses on macro ``A_DIN`` pins (hold time up to 1.03 ns) and scan inputs
  were met at global route.
- ``shift`` mode: the held-data bound from ``pclk`` into the shadow registers
  also catches ``scan_en`` (referenced to ``pclk`` too) at their scan enables;
  the resets are timed against the shift clocks from both domains; the TAP's
  inferred register gates take ``scan_en`` although the TAP is not scanned;
  and the flow repairs hold in ``func`` only.
- No port has a buffer; sign-off asks for one at each port that switches.
