Own checks on the placed netlist
================================

The project's own scripts under ``verify/`` ran on the netlist of the placed
database of the flow rebuilt at 19:41 from the RTL of commit ``0f4a033``
(``8_dpl.odb``), with parasitics estimated from placement and ideal clocks, and
once more on the clock-tree database of a trial tree (``9_cts.odb``), whose 27
port-tap nets had to be renamed in a scratch copy because the tap script gave
each new buffer and its net one name.
None has run on a routed database yet.

=================== ==================== ====================== ==================
Check               Target               ``8_dpl``              ``9_cts`` trial
=================== ==================== ====================== ==================
scan shift          every chain          7 x 729 and 1 x 334    same
                                         flops, each at its
                                         length
four-state reset    no output unknown    0 of 50 unknown        same
clock-gate share    at least 90%         98.4%                  same
MBIST via TAP       passes; fails on a   DONE after 5,387       same
                    faulty model         cycles, no fail flag
utilization         53%                  53.9%                  55.9%
full-rate power     --                   111.3 mW               137.7 mW
quarter rate        at most 40% of full  30.0%                  34.5%
idle cells          at most 15% of full  0.7%                   3.1%
=================== ==================== ====================== ==================

Each script refused its bad input: swapped scan inputs in chain 3 (the pattern
arrived after 727 shifts), a cut reset on ``out_valid``, bypassed clock gates
(0.0%), a stuck read bit in line buffer 2 (its fail flag set), a core twice as
wide (27.0%), and a quarter-rate workload run at full rate (100%).

The power figures are estimates: zero-delay activity from Icarus with no glitch
power, placement parasitics, and a flat test image.
OpenSTA charged the macros 2.2 mW at quarter rate against 17.6 mW counted from
their enabled clock edges, because it takes the gated clock and the enables as
independent, so the script charges each macro's counted edges at its Liberty
energy; with OpenSTA's figure the quarter-rate ratio would read 24.5%.
On the trial tree about 26 mW of the 68.7 mW of cell power at full rate is the
clock tree.
