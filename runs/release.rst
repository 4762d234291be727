Release 1.0
===========

Release 1.0 of ``nishio_bnr`` goes out from the closing database, the best
routed design so far, and it is **not signed off**: the misses listed in
``signoff/pending`` remain, each with its figure, its cause and the attempts
made (``closure.rst``).

Source
------

- Flow, constraints, RTL and sign-off configuration: commit ``28a51f4``
  (its flow is that of ``3156e3a``); the commit that adds this record changes
  only records, the pending list, ``runs/signoff.csv``, pictures and documents.
- Database: ``build/flow/final.odb`` and ``final.def`` as the flow of
  ``28a51f4`` builds them on 8 threads.
  Two builds were made: one in a build folder of its own from a checkout of
  ``3156e3a`` (the closing run's), and one by ``make signoff`` from a clean
  checkout of ``28a51f4``.
  Their final DEFs are identical (MD5 ``6a1a130ab7ff9e726d6fba159a0ce7cd``).

Runs
----

=============================================== =========================== ==============================
Run                                             Verdict                     Notes
=============================================== =========================== ==============================
``make signoff``, clean checkout of             SIGNOFF FAIL, after         started 11:08, ended 14:35
``28a51f4``, 8 threads                          12,394 s (3 h 27 min)       UTC; failed: ``clocks`` (the
                                                                            stale pending row) and
                                                                            ``record`` (that commit's
                                                                            first-pass figures); open:
                                                                            slack, electrical, routing,
                                                                            antenna, drc, lvs; make then
                                                                            stopped before the IR picture
                                                                            and the workload runs; the
                                                                            model check passed and all 11
                                                                            bad inputs were refused
``make signoff``, clean checkout of             SIGNOFF OPEN, after         started 15:04, ended 18:57
``b8d6ef6`` (1.0 and its records), 8 threads    13,959 s (3 h 53 min),      UTC (sign-off 17:14 to 18:34);
                                                IR picture and workload     open: slack, electrical,
                                                runs included               routing, antenna, drc, lvs;
                                                                            ``record`` passed; final DEF
                                                                            identical to the two builds
                                                                            above; workload IR 0.82%,
                                                                            0.36% and 0.08% as in
                                                                            ``workloads.rst``; it shared
                                                                            the machine with the ECO
                                                                            flow's runs
``make signoff``, clean checkout of             SIGNOFF OPEN, after         started 20:45, ended 01:28
``5e1db89`` (the ECO flow of ``c8ae798`` and    16,993 s (4 h 43 min),      UTC (sign-off about 23:37 to
its records), 8 threads                         IR picture and workload     01:09); open: slack,
                                                runs included               electrical, antenna;
                                                                            ``record`` passed; final DEF
                                                                            identical to the build of
                                                                            ``c8ae798``'s record; workload
                                                                            IR 0.82%, 0.36% and 0.08%;
                                                                            shared the machine with two
                                                                            flow runs and their sign-off,
                                                                            and was paused for about a
                                                                            minute
``make signoff``, clean checkout of             SIGNOFF OPEN, after         started 02:24, ended 08:01
``9eb93d9`` (the flow of ``e79ae4b`` and its    20,214 s (5 h 37 min),      UTC (22 December); open:
records), 8 threads                             IR picture and workload     slack, antenna; ``record``
                                                runs included               passed; final DEF identical
                                                                            to the closing build of
                                                                            ``e79ae4b``; workload IR
                                                                            0.82%, 0.36% and 0.08%;
                                                                            shared the machine with a
                                                                            trial flow and the closing
                                                                            run of ``ec5ec5b``
``make signoff SIGNOFF_FLAGS=--record``,        SIGNOFF OPEN, after         started 11:27, ended 13:33
clean checkout of ``7eb00d7`` (the flow of      7,565 s (2 h 6 min), IR     UTC (22 December), alone on
``ec5ec5b`` and its records), 8 threads         picture and workload runs   the machine; 28 passed, open:
                                                included                    slack only; the 20 figures it
                                                                            wrote to ``runs/signoff.csv``
                                                                            equal the committed ones byte
                                                                            for byte; ``drc`` 1,859 s;
                                                                            final DEF MD5
                                                                            ``bc16088f8f78260e6918ab7fe67f6d97``;
                                                                            workload IR 0.82%, 0.36% and
                                                                            0.08% (98.69, 33.41, 2.16 mW)
``signoff run ... -j 7 --record`` on the        SIGNOFF FAIL                failed: ``clocks``, only on
closing build (``runs/signoff.csv``)                                        its pending row, which
                                                                            nothing failed under any more;
                                                                            open: slack, electrical,
                                                                            routing, antenna, drc, lvs
``signoff run ... --only clocks`` with the      SIGNOFF PARTIAL             22 of 22 items of ``clocks``
updated pending list                                                        passed with the pending list
                                                                            of this record's commit
``signoff run ... -j 6 --release`` on the       SIGNOFF FAIL                the release bars, under which
closing build, once                                                         nothing may be open: failed
                                                                            slack, electrical, routing,
                                                                            antenna, drc, lvs, clocks
                                                                            (its stale pending row) and
                                                                            record (against the figures
                                                                            of the earlier run, which the
                                                                            closing run replaced while it
                                                                            ran)
=============================================== =========================== ==============================

The closing run's open items, as listed in ``signoff/pending``:
setup in ``func`` at the slow corner -1.639 ns (88 endpoints) and hold
-0.032 ns at one scan input, 33 slew and 7 capacitance misses at the slow
corner, 14 router violations with 8 DRC markers and 4 LVS shorts at them, and
65 nets over the antenna ratio.
Everything else passed: lock, design, size, structure, placement, bench,
grid, equiv, macros, crossings, coverage, parasitics, corners, constrained,
clocks (every item), gatesim, exceptions, sdc, power, ir, rtl, mutants and
goals.

Views delivered
---------------

``make -C flow views`` builds them in ``build/flow``; none is committed.
Sizes and MD5 sums are those of the closing build.

=============================== ============ ================================ ========================================
File                            Bytes        MD5                              Clean-checkout build
=============================== ============ ================================ ========================================
``final.gds``                   69,324,096   f3a44e5f52917ec875e45395cfde238b differs in 1,302 bytes within the first
                                                                              0.9 MB, where the records carry their
                                                                              write dates; not compared further
``views/nishio_bnr.lef``        23,588       97ebdf3e1d4cef820fa73ff0bdbe85bc same
``views/nishio_bnr.v``          6,838,047    53ba1857330fe758ab4878186990495c same
``views/nishio_bnr_func.sdc``   175,018      7f36e8f17156ea2da301cf0b06e1d5e1 same
``views/nishio_bnr_shift.sdc``  174,916      2f70d73611cf5b9d786e50163e55495d same
``views/nishio_bnr_slow.lib``   106,792      1337b70ccfd8a0f034bb21f7e883ff79 same
``views/nishio_bnr_fast.lib``   106,778      03ab34758ad1fa4b24e218dfd6b5abab same
``views/nishio_bnr_slow.spef``  56,693,252   71998c329fbecc1aa377d6662234d39b differs in its ``*DATE`` line only
``views/nishio_bnr_fast.spef``  56,730,306   e955dfdf993888af74a8d48c1aec75ab differs in its ``*DATE`` line only
=============================== ============ ================================ ========================================

The models passed their check against flat timing of the routed block at both
corners (264 figures each, within 1.8 ps), and the check refused a slow model
whose hold at ``in_valid`` was 0.2 ns short (``make -C flow check-views
check-views-bad``).
``doc/integration.rst`` describes the views and the block for the chip team.

Own checks on the released netlist
----------------------------------

From ``workloads.rst``: MBIST of all twelve macros through the TAP passes in
5,387 ``clk_pix`` cycles and flags a faulty model (0x400); all eight scan
chains shift at their lengths; no output is unknown after reset; 98.4% of the
flops are behind clock gates; no macro is enabled without an access; idle cell
power is 3.0% and quarter-rate power 35.3% of full load; static IR drop is
0.82%, 0.36% and 0.08% for the three workloads.
