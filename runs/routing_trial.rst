Routing trial
=============

To learn where routing will bind, the clock-tree database of the first tree
trial (built at 18:48 from the placement of the RTL as it stood at 18:27, whose
control unit differs from commit ``0f4a033`` in the table bridge, MBIST and TAP)
was taken through the committed global and detailed routing scripts, on 4
threads, outside the project's build folder.
Its figures are not those of the current RTL, and nothing after detailed routing
was run.

Clock tree
----------

The tree met fanout and slew, but put the clock at the pixel port registers
0.9 ns late against the mean ``clk_pix`` arrival of 4.74 ns at the slow corner,
where sign-off allows 2% of the period or 300 ps.
The tree's report after the trial:

::

   clk_pix  mean 4.742 ns slow, 2.245 ns fast
   clock     late_off early_off  count  worst
   clk_pix      0.900    -0.297     48  u_frontend.u_input.pixel[5]_reg

After global route the pixel port registers were still 0.768 ns late.
The tap script in ``flow/`` now hangs the port registers on their own buffers
from the tree to bring them to the mean; that work is not finished.

Global route
------------

No overflow; Metal2 31.6%, Metal3 39.6%, Metal4 13.2%, Metal5 19.2%,
TopMetal1 10.6% of their resources; 5.44 m of wire.
After repair at global route, with global-route parasitics:

======================================= ==================
Group                                   Worst slack (ns)
======================================= ==================
macro read                              +0.474
lane address into ``A_MEN``/``A_ADDR``  +3.247
read select                             +2.792
lane arithmetic                         -0.529
normalizer                              -0.217
======================================= ==================

TNS -3.53 ns over 23 endpoints; hold met at both corners (fast +0.228 ns,
slow +0.823 ns).

Detailed route
--------------

The router did not converge in the time available: 18,362 violations after
the first pass, 1,901 after the fifth and 1,423 after the twelfth.
The report after the tenth pass shows where:

::

   1030 violation type: Short
    365 violation type: Metal Spacing
     34 violation type: Cut Spacing
   781 on Layer Metal4, 481 on Metal5, 136 on TopMetal1

Nearly all lie between x = 1,750 and 2,250 um and y = 250 and 750 um, over and
around bank 5 (row S2, third column), where the nets between the central band
and the east region cross the macro row on Metal4 and Metal5 among the macro's
Metal4 supply pins and the Metal5 macro straps.
The next run should give those nets a way round (a routing channel east of the
third column, or the east region's pins moved to the band's height) before
detailed routing is tried again.

Second tree
-----------

A second tree, from the committed tap script on the RTL of commit ``0f4a033``,
brought the pixel port registers to 0.156 ns of the mean ``clk_pix`` arrival
(5.205 ns at the slow corner) and the APB port registers to 0.175 ns.
After global route and repair (no overflow, 24.3% usage, 5.90 m of wire):

::

   wns -2.185 ns   tns -29.455 ns   failing endpoints 60
   lane arithmetic   -0.047   6
   normalizer        -0.121   3
   hold fast: worst 0.192 ns, total -0.632 ns, failing endpoints 2

The worst paths lie outside the five reported groups, and the clock report after
repair shows the APB port registers 4.2 ns off the ``pclk`` mean; both are still
to be diagnosed.
Detailed routing of this tree was not reached.
