Lane count at the first synthesis
=================================

The lane count is set from the first synthesis of the whole block, by the rule
of the architecture: 8 or 12 lanes, whichever comes nearer 32,000 cells, with 12
allowed only under 35,000 cells and only if the latency budget closes.

Both counts come from one Yosys run per lane count on the same RTL (the front
end, filter core and control as first written), mapped by ABC to the slow
corner library with the SRAMs as black boxes.
Tie cells and the twelve or sixteen macros are left out.

======= ================ ========= ============
LANES   Standard cells   Flops     Clock gates
======= ================ ========= ============
8       36,734           5,501     72
12      52,620           8,102     not counted
======= ================ ========= ============

Eight lanes come nearer 32,000 and twelve are over the 35,000 ceiling, so
``LANES`` stays at 8 and the macro count at 12.
The latency at 8 lanes is 23 cycles (``LANES + 15``), four under the limit.

The filter core dominates: each lane is about 3,100 cells and the normalizer
about 8,000, because the library has no full-adder cell and every partial
product bit of the sixteen lane multipliers costs about five cells.
The flow's own synthesis, with its delay-driven ABC script, gives 37,258 cells
without buffers and ties (41,645 with them) at commit ``6369dfa``, 17% over the
32,000 estimate.
