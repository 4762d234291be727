Power window of the workload and the macros' power
===================================================

Sign-off's power, and so its static IR drop, is taken over the window that
``test=workload`` marks with ``stream_start_ns`` and ``stream_end_ns``.
Up to commit ``9f558b2`` that window held the whole 1600 x 6 bench frame:
the two lines that only fill the line buffers, the four lines in which pixels
enter and leave together, and the two flush lines (12,883 cycles).
On the closing database it averaged 98.69 mW, with 29.47 mW in the macros,
where the own check's sustained stream draws 141.8 mW with 69.0 mW in the
macros (``workloads.rst``).
The locked IR limit of 1.6% stands for the specification's 2% at 1.25 times
the sustained stream only when the window draws the sustained stream's power.

The window
----------

Since commit ``4b0d252`` the bench opens the window at the blanking ahead of
input line 2, whose pixels complete the first output line, and closes it at
the last pixel of input line 5.
That is four whole line periods of 1,608 cycles (6,432 cycles, 191,514 to
245,652 ns), in which every cycle is like a cycle inside a 1,200-line frame.
The frame, the run's length (274 us simulated, 0.8 s on the RTL for the
workload run, 13.3 s for all twelve runs) and its figures are unchanged:
throughput 1,000 pixels per 1,000 cycles and latency 23.
The output of line 3 runs on for about 25 cycles past the window, which
opens before the first output pixel, so the lanes' share is about 0.4% short
of a frame's.

A taller frame was not taken.
To bring the fill and flush lines under 1% of a whole-frame window the frame
needs about 400 lines, or 5.4 ms of simulation: about 17 s on the RTL against
the 40 s that all twelve runs share, and more again in the gate runs and in
sign-off's activity run on the final netlist.

The macros' power
-----------------

The kit's Liberty (``RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib``,
``pin(A_CLK)``) gives the energy of a rising ``A_CLK`` edge by the state of
``A_MEN``, ``A_WEN`` and ``A_REN`` at that edge:

=========================== ==========
``when``                    rise (pJ)
=========================== ==========
``A_MEN & !A_WEN & A_REN``  68.8967
``A_MEN & A_WEN & !A_REN``  80.0160
``A_MEN & A_WEN & A_REN``   91.4230
``!A_MEN & A_WEN & A_REN``  2.1267
``!A_MEN & A_WEN & !A_REN`` 0.5537
``!A_MEN & !A_WEN & A_REN`` 0.3537
other states                0
=========================== ==========

Sign-off passes OpenSTA each pin's toggle rate and duty in the window
(``activity/count.cpp`` and ``activity/activity.tcl`` in its output folder),
and OpenSTA weighs each ``when`` by the product of the pins' duties.
The bank clocks are gated with the read enable that also drives ``A_MEN`` and
``A_REN`` (``bnr_bank_port``), and the line buffers share one clock that runs
in almost every cycle of a line while each buffer's ``A_MEN`` is high in one
cycle in seven, so the pins are far from independent.
The project's count (``verify/sram_access_count.v``, ``verify/power.tcl``)
charges every edge at the energy of its state, which is what the Liberty
states.

The table compares both on the same activity of ``test=workload``: the edges
by state were counted in an RTL run of the bench with a probe on the twelve
macros, and OpenSTA's figure is its own ``A_CLK`` power with those duties and
rates set on the pins (placed database of commit ``4b0d252``, ``A_CLK`` power
alone, other pins and leakage left out).

================== ========================= =========================
``A_CLK`` power    whole frame (up to        four line periods (since
(mW)               ``9f558b2``)              ``4b0d252``)
================== ========================= =========================
banks, counted     48.80                     65.04
banks, OpenSTA     27.16                     64.22
buffers, counted   4.71                      5.20
buffers, OpenSTA   1.62                      2.03
all, counted       53.51                     70.25
all, OpenSTA       28.78 (54%)               66.25 (94.3%)
================== ========================= =========================

In the whole frame a bank read in 74.5% of the cycles, so OpenSTA charged
its reads at 0.745 x 0.745 of the edges.
The whole-frame figure of 28.78 mW plus the other pins gives the 29.47 mW
that the closing run reported.
In the new window a bank reads in 99.4% of the cycles and OpenSTA's figure
comes within 1.3% of the count, while a line buffer, enabled in 14.9% of
the cycles, is still charged 39% of its count.
Sign-off's power check on the placed database wrote its activity of the
netlist and then stopped at the extraction, as the database is not routed.
OpenSTA with that activity and placement parasitics gave 67.04 mW for the
twelve macros, all pins included, against 29.38 mW with the old window.

The count is right, and sign-off's figure stays about 4.0 mW (5.7% of the
macros, under 3% of the block) short in the new window.
Neither the bench nor the configuration can mend this.
The activity that sign-off passes holds no joint state of the pins, and
``power.macro_mw`` adds one figure to every copy of the macro in every
workload, where the shortfall lies in the line buffers and differs from
workload to workload (about 16 mW at quarter rate, none at idle).
The shortfall is listed as a fault of sign-off in ``signoff/pending``, and
the own count stands in.

What was run
------------

- ``signoff run ... --only lock,design,bench`` before and after the change:
  12 of 12 runs pass, 13.4 s and 13.3 s for all runs.
- An RTL run of ``test=workload`` with a probe on the macro pins, counted for
  both windows, and OpenSTA on the placed database with those activities.
- ``signoff run ... --only power`` on the placed database with each window,
  which ran the activity on the placed netlist and stopped at the extraction,
  and OpenSTA with sign-off's activity and placement parasitics.

Not run: sign-off's power and IR on a routed database, the own checks
(``make -C verify``), gate simulation, coverage and mutants.
No routed database of the current RTL existed.
