Own checks
==========

The project's own scripts under ``verify/`` (``make verify`` and
``make verify-bad``) ran three times: on the placed database of the flow
rebuilt at 19:41 from the RTL of commit ``0f4a033`` (``8_dpl``, parasitics
estimated from placement, ideal clocks), on the clock-tree database of a trial
tree (``9_cts``), and on the routed database of the first full pass
(``final``, commit ``6427933``'s flow, parasitics extracted with the kit's
rules; ``runs/first_pass.rst``).
The first two runs predate the synthesis change of the first pass (register
clock gates with ``scan_en`` on their test enable) and the ``A_BIST_EN`` watch
of the MBIST check.

=================== ==================== ================= ================= =====================
Check               Target               ``8_dpl``         ``9_cts`` trial   ``final``, first pass
=================== ==================== ================= ================= =====================
scan shift          every chain          7 x 729 and       same              7 x 729 and 1 x 334,
                                         1 x 334 flops,                      no flop off a chain
                                         each at its
                                         length
four-state reset    no output unknown    0 of 50 unknown   same              0 of 50 unknown
clock-gate share    at least 90%         98.4%             same              98.4% (``clk_pix``
                                                                             99.4%, ``pclk``
                                                                             91.6%, ``tck`` 54.7%)
MBIST via TAP       passes; fails on a   DONE after 5,387  same              DONE after 5,387
                    faulty model         cycles, no fail                     cycles, no fail flag;
                                         flag                                every macro's
                                                                             ``A_BIST_EN`` rose and
                                                                             fell once with no
                                                                             access beside either
                                                                             edge
utilization         53%                  53.9%             55.9%             56.3%
full-rate power     --                   111.3 mW          137.7 mW          139.8 mW
quarter rate        at most 40% of full  30.0%             34.5%             34.1%
idle cells          at most 15% of full  0.7%              3.1%              2.9%
=================== ==================== ================= ================= =====================

On the closing database (flow of commit ``28a51f4``, ``closure.rst``) the same
checks gave: scan shift 7 x 729 and 1 x 334 flops with no flop off a chain,
0 of 50 outputs unknown after reset, 98.4% of the flops behind clock gates,
MBIST DONE after 5,387 cycles with no fail flag, utilization 56.3%, full-rate
power 141.8 mW, quarter rate 35.3% and idle cells 3.0%; the details and the
bad inputs of that run are in ``workloads.rst``.
On the ECO route (flow of commit ``c8ae798``, ``closure.rst``, The ECO
route) ``make -C verify all bad`` gave the same figures: 7 x 729 and 1 x 334,
0 of 50 unknown, 98.4% gated (99.4% of ``clk_pix``, 91.6% of ``pclk``, 54.7%
of ``tck``), MBIST DONE after 5,387 cycles with no fail flag, utilization
56.3%, full-rate power 141.755 mW, quarter rate 35.3% and idle cells 3.0%, and
all ten bad inputs were refused.
On the route of the ECO stage's second round (flow of commit ``e79ae4b``,
``closure.rst``, The ECO second round in the chain) it gave the same figures
again (full-rate power 141.754 mW, idle cells 2.159 mW), and all ten bad
inputs were refused.
On the closing database of the antenna stage (flow of commit ``ec5ec5b``,
``closure.rst``, The antenna stage in the chain) ``make -C verify all bad``
gave 7 x 729 and 1 x 334 flops with none off a chain, 0 of 50 outputs unknown
after reset, 98.4% gated, MBIST DONE after 5,387 cycles with no fail flag,
utilization 56.3%, full-rate power 141.757 mW, quarter rate 35.3% and idle
cells 3.0% (2.155 mW), and all ten bad inputs were refused.

Each script refused its bad input in every run: swapped scan inputs in chain 3
(the pattern arrived after 727 shifts), a cut reset on ``out_valid``, bypassed
clock gates (0.0%), a stuck read bit in line buffer 2 (its fail flag set), a
core twice as wide (27.0%), and a quarter-rate workload run at full rate
(100%).
On the final netlist the MBIST check also refused a netlist whose line buffer 2
takes ``A_BIST_EN`` from its register's input, a cycle early (an access beside
the early fall).
The scan fault case looks through the hold-repair delay cells since the first
pass, which put them on some scan paths.

The power figures are estimates: zero-delay activity from Icarus with no glitch
power, a flat test image, and for ``final`` parasitics extracted at the nominal
corner.
OpenSTA charged the macros 2.2 mW at quarter rate against 17.6 mW counted from
their enabled clock edges, because it takes the gated clock and the enables as
independent, so the script charges each macro's counted edges at its Liberty
energy; with OpenSTA's figure the quarter-rate ratio would read 24.5% on
``8_dpl``.
Sign-off's own power figure for the workload (first pass) is in
``runs/first_pass.rst``.
