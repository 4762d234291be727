Bench, coverage and mutants
===========================

The bench runs under sign-off's ``bench``, ``coverage`` and ``mutants`` checks
on the RTL.

RTL read differently by Yosys
-----------------------------

The first mutant run failed before drawing a mutant: with no mutant on, every
bench run failed on "the RTL as Yosys reads it".

::

   BENCH FAIL: workload ... frame 0 pixel (0, 0): expected 1409 sof 1 eol 0,
   got 1430 sof 1 eol 0

The threshold registers were written through a variable part-select.
Yosys writes that back as a select with a negative base, which Verilator reads
as zeros, so THRESHOLD2 to THRESHOLD7 became 0 and the noise band moved.
The write now uses constant indices in a loop.
A side-by-side run of both readings of the whole block then showed no
difference on 42 nets over all runs.

Survivors
---------

At commit ``0f4a033`` the check drew 30 mutants over all modules and 20 in
control logic:

============ ========= ======== ===========
Draw         Caught    Bar      Survivors
============ ========= ======== ===========
all          27 of 30  26       3
control      18 of 20  14       2
============ ========= ======== ===========

Three earlier survivors got new checks: the MBIST data background (tables read
back as zero after a test), MBIST restarting after a closed root gate, and
Test-Logic-Reset by TMS clearing RUN.
The five that remain were each simulated as a local mutant, and none changes a
pin value that the interface defines:

* ``bnr_apb_regs.sv:313``, ``table_start`` inverted in the ``table_write``
  update: the stale value lives only until the pclk edge that raises the
  request, and APB keeps ``pwdata`` stable during the wait states.
* ``bnr_reset_sync.sv:22``, ``test_mode`` inverted in the bridge's copy of
  ``presetn``: the bridge leaves reset two ``clk_pix`` edges earlier, before any
  request can arrive.
* ``bnr_clock_gate.sv:8``, a bank gate's test enable inverted: the gate stays
  open, which costs power only.
* ``bnr_frame_control.sv:119``, the idle term of the root request stuck: the root
  gate stays open, power only.
* ``bnr_frame_control.sv:104``, ``filter_idle`` not reset: STATUS.IDLE rises one
  ``clk_pix`` later after a reset, inside the allowed synchronizer lag.

The two gating survivors change only power, which the idle and quarter-rate
power scripts are to measure; those scripts are not written yet.

Coverage
--------

At commit ``0f4a033``, all runs together reach 99.18% of lines (968 of 976) and
98.58% of branches (485 of 492), with no exclusion.
The uncovered points are the BIST comparators' fail branches, which need a
faulty macro, unused state codes, and an abort of MBIST landing in a
two-cycle window.

A check on test mode
--------------------

A ``scan_mode`` run first checked that a 2 ns pixel reset between two ``pclk``
edges ends a waiting table read with ``pslverr`` with ``test_mode`` at 1.
After the table bridge lost its post-reset drain state (which had deadlocked
with a pixel clock slower than ``pclk``), the read was performed instead.
Because the gates double as load enables, the block does not filter with
``test_mode`` at 1, and the interface now states that only register and table
access are defined in that mode; the reset-race check was taken out of that run
as outside the specification.
In ``func`` the same reset is seen by the ``pclk`` side, and ``pix_reset``
checks that outcome.

The interface now defines a pixel reset in test mode (section Test mode), and
the ``scan_reset`` run checks it with ``test_mode`` at 1.
The bench may have twelve runs at most, so ``scan_reset`` takes the place of
``scan_mode`` and begins with its table accesses.
It checks that a table write sampled at the second ``pclk`` edge after
``rst_pix_n`` rises ends with ``pslverr`` and one sampled at the third is
performed.
A waiting table read is then hit at six points of its wait, which find the
bridge idle, checking the request, accessing the macro and holding its
acknowledge: a 2 ns pulse between two ``pclk`` edges leaves the read performed,
and a 25 ns pulse across one edge ends it with ``pslverr``.
Last, 24 ``pclk`` cycles with ``scan_en`` at 1 and all three resets held must
keep ``out_*`` at 0 and leave the block as after power-up.
``scan_en`` has no function in the RTL, so the shift part has an effect on the
netlists only, where it drives the scan multiplexers (routed netlist) and the
inferred gates' test enables (synthesized netlist).

Each part failed once on a spoiled copy of the RTL, kept under ``build/``:

======================================================= ================================================
Spoiled copy                                            ``scan_reset``
======================================================= ================================================
``pclk`` side's reset synchronizer kept in test mode    two writes at the third edge and five of the six
                                                        reads under a 2 ns pulse end with ``pslverr``
``pclk`` side's two-stage synchronizer cut to one stage the write at the second edge is performed
output register whose reset yields to ``scan_en``       unexpected output pixels during the shift
======================================================= ================================================

On the first copy the earlier refusals shift the timing, and at the last of the
six points the acknowledge had already reached the ``pclk`` side's synchronizer,
so that point passed there.
On the frozen RTL all twelve runs pass (``--only lock,design,bench``, folder
``bench_reset``).
``--only gatesim`` (folder ``gatesim_reset``) passed ``scan_reset`` and the other
eleven runs from all four starts on the synthesized netlist and the routed
database then in ``build/flow`` (``1_synth.v`` ``a8f83955``, ``final.odb``
``85d45146``), which are not those of the first pass.
In the mutant check ``scan_reset`` catches the mutants that ``scan_mode``
caught, and none of the survivors (record Mutant count from run to run).
