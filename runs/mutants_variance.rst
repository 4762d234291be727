Mutant count from run to run
============================

Sign-off's mutant check caught 27 of 30 mutants of the all-modules draw in the
first pass (route of commit ``6427933``) and 26 of 30 in the full run on the
route of commit ``43e1a5d``.
Both reports list the same hashes for the RTL (``0f4a033``), the bench and
``design.json``, so the difference had to come from the check itself.

What was run
------------

``signoff run signoff/nishio_bnr.toml --only lock,design,bench,coverage,mutants -j 3``
ran four times on the frozen RTL, into ``build/signoff/mutvar_a``, ``mutvar_b``,
``mutvar_c`` and ``mutvar_e``.
The first three used the bench with the first version of the ``scan_reset`` run
(two 25 ns pulse points), ``mutvar_e`` the final one (see the record Bench,
coverage and mutants, section A check on test mode).
One more run, ``mutvar_d`` (``--only design,bench,mutants``), used a copy of the
configuration under ``build/`` with ``patience = 8``, to see whether patience
lengthens the limit described below.
It does not, so ``mutvar_d`` counts as one more repeat.
Other flow runs shared the machine's 15 cores throughout.

Each ``mutants/mutants.csv`` was compared, mutant by mutant, with the others and
with those of the two full runs above and of the run at ``0f4a033`` recorded in
Bench, coverage and mutants.
The lock check failed in every run, because the locked copy of the limits file
has a die-area goal that ``signoff/nishio_bnr.limits.toml`` lacks.
That has no bearing on the mutants.

Finding
-------

The draw does not vary.
All eight runs drew the same mutants, numbers 0 to 30 (and 31 where one was
replaced) in the all-modules draw and 90 to 109 in the control draw, with the
same text for each number.
Neither does the bench's outcome.
Every mutant that one run caught, all eight caught, each through a BENCH FAIL
line and none through a time-out.
The bench runs with fixed seeds (``+verilator+seed+1``, and ``+seed=1`` or
``+seed=2`` where a run names one), so no random seed enters.
Only the name of the run that caught a mutant first differs.
The runs are tried in the order of their durations in the mutant-free pass,
which follow the machine's load (``blanking`` came second in the first pass,
``apb_reset`` in the ``43e1a5d`` run and in ``mutvar_a``, ``border`` in
``mutvar_b``).

The one difference is mutant 16, ``bnr_tap.sv:88``, with ``state[3]`` stuck at 1
in the comparison for the UPDATE_IR case item (``4'hD``).
The only state that the stuck bit adds to that match is UPDATE_DR (``4'h5``),
whose own case item comes earlier and gives the same next state, so the mutant
is equivalent.
No bench change can catch it.
The check proves such a mutant with ABC under a CPU-time limit of 20 s
(``prlimit --cpu=20`` in ``mutants/proofs/proof16.log.cmd``).
When the proof ends inside the limit, mutant 16 is replaced by mutant 31 (a
``filter_idle`` inversion, caught by the test-mode run), which gives 27 of 30.
When the limit stops it, ABC dies before it writes its log, the mutant is
undecided, and it counts as a survivor, which gives 26 of 30:

::

   mutvar_a, mutvar_b, mutvar_c:
     note: survivor 16 (all): rtl/bnr_tap.sv:88: u_control.u_tap.state[3] stuck at 1 ...
     86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent)
     proofs/proof16.log: empty
   mutvar_d, mutvar_e:
     90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
     proofs/proof16.log: Networks are equivalent.  Time =     1.01 sec

The proof needs close to 20 s of CPU time, and how much it needs changes with
what else the machine is doing, so the outcome changes from run to run.

=========================== ===== ========= ========== =======================================
Run                         -j    all       control    proof of mutant 16
=========================== ===== ========= ========== =======================================
``0f4a033``                 --    27 of 30  18 of 20   equivalent, 15.5 s from start to log
``43e1a5d`` route, full run --    26 of 30  18 of 20   cut, empty log
first pass, full run        8     27 of 30  18 of 20   equivalent, 20.8 s
``mutvar_a``                3     26 of 30  18 of 20   cut, last seen at 19 s of CPU time
``mutvar_b``                3     26 of 30  18 of 20   cut, last seen at 19 s
``mutvar_c``                3     26 of 30  18 of 20   cut, last seen at 19 s
``mutvar_d``, patience 8    3     27 of 30  18 of 20   equivalent, 17.2 s
``mutvar_e``, final bench   3     27 of 30  18 of 20   equivalent, 19.2 s
=========================== ===== ========= ========== =======================================

The CPU times come from ``ps`` samples taken every 0.5 s during ``mutvar_a`` to
``mutvar_d``; the other times run from the proof's command file to its log.
Mutant 16's proof input, kept from ``mutvar_c`` and run again by hand with the
same ABC command and no limit, proved equivalent after 26.6 s and then 23.0 s
of CPU time.

The bar of 26 is met either way, but on the cut runs with no margin.
The figure to quote is therefore 26 or 27 of 30, and a run that reads 26 with
mutant 16 among the survivors is not a change in the bench.
Patience does not reach this limit, and the project does not edit the check,
so the spread stays.

Survivors
---------

The other survivors are the same in all eight runs and are those discussed in
Bench, coverage and mutants: ``bnr_apb_regs.sv:313``, ``bnr_reset_sync.sv:22``
in the bridge's copy of ``presetn``, and ``bnr_clock_gate.sv:8`` in the
all-modules draw, and ``bnr_frame_control.sv:119`` and ``:104`` in the control
draw.
The ``scan_reset`` run catches none of them.
In test mode the mutant at ``bnr_reset_sync.sv:22`` only delays the bridge's
release from ``presetn`` by two ``clk_pix`` edges, which holds a first table
access back without changing its outcome.
The one at ``bnr_clock_gate.sv:8`` leaves bank 7's gate working normally in test
mode, which table access does not notice.
Coverage stayed at 99.18% of lines and 98.58% of branches in every run that
measured it.
