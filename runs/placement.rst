Placement runs
==============

The flow was taken to detailed placement at the real 8.417 ns period from its
first run, on the slow corner in ``func`` with scan flops, clock gates, 5% OCV
and 3% setup uncertainty, clocks ideal.
The goal before routing is a placed slack of at least -0.42 ns.

First placement
---------------

The first run used Yosys's default mapping.
The report gave:

::

   corner slow, mode func
   wns -0.825 ns
   tns -22.370 ns
   failing endpoints 93
   lane arithmetic      -0.825    80
   normalizer           -0.464     9

The failing paths were the lane's interpolation and multiply-accumulate stages
and the normalizer's multiplies.
Synthesis had turned the wide adders into near-ripple chains, since the
library has no full-adder cell and ABC's area script undid the fast adder
structures.

Fixes
-----

* Synthesis maps adders to Kogge-Stone structures and runs ABC's delay script
  at a 7 ns target.
  Of four set-ups tried, this one took the lanes from -0.04 to +1.6 ns and the
  normalizer from -1.7 to +2.0 ns before placement; Booth multipliers made the
  lanes worse (-2.4 ns).
* Repair had strung 17 buffers in series on a lane-to-normalizer path
  (-0.25 ns); the placement script now removes such chains before repairing
  again.
* Bank 6's read register had drifted up to 345 um from its macro's pins; its
  bits are now placed under their ``A_DOUT`` pins, which took the macro read
  path from +0.27 to +0.67 ns.
* Repair buffers were left off the supply nets, which the flow check found; the
  scripts now connect them.

Result
------

At commit ``6369dfa``:

======================================= ==================
Group                                   Worst slack (ns)
======================================= ==================
macro read                              +0.674
lane address into ``A_MEN``/``A_ADDR``  +4.261
read select                             +3.31
lane arithmetic                         +0.027
normalizer                              +0.045
======================================= ==================

No endpoint fails.
A trial global route on the same database read WNS -0.90 ns and TNS -20.8 ns
(62 endpoints, lane arithmetic and normalizer), with no overflow and 20% total
usage (Metal2 31%, Metal3 37.5%).
Global route reads about 0.6 ns pessimistic on this kit, but these single-cycle
stages stay the tightest of the design.
Clock tree, routing and extracted timing were not run in these placements.
