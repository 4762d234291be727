Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it.
Each row gives the failing case, its severity, the fix now in the design (or the
reason for none), and the test or run that covers it.
Testbench runs are named by their ``+test`` argument.
D1 to D13 come from the first review; R1 to R5 from a second reading of the plan,
done after the specification was written.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - D1
     - The root gate closes after a frame drains; a table request or update
       flag written in blanking waits at a ``clk_pix`` synchronizer that gets no
       edge, so the bus hangs or the update is missed.
     - high
     - Synchronizers into ``clk_pix``, the reset synchronizer and the root
       enable logic sit ahead of the root gate.
     - ``idle`` (table write and update after a long idle gap, then a frame)
   * - D2
     - ``presetn`` during a waiting table access clears only the ``pclk`` half;
       the old access still happens and the next one takes a stale acknowledge.
     - high
     - Either reset clears both halves of the handshake; an access that meets a
       reset ends with ``pslverr`` and no effect.
     - ``reset_pix``, ``reset_apb``
   * - D3
     - ``tdo`` launched on the falling edge leaves about -2 ns against a 50%
       output budget.
     - high
     - ``tdo`` comes from a rising-edge register; the chip's TAP retimes it.
     - sign-off timing, port ``tdo``, both modes
   * - D4
     - The last two columns and rows complete after pixels that leave ahead of
       them, so latency was neither constant nor within 27.
     - medium
     - Latency counts from stream position ``(r + 2, c + 2)``, with flush
       columns after ``in_eol`` and two flush lines issued by the block.
     - every streaming run checks ``N`` for every pixel
   * - D5
     - A table write in early vertical blanking lands between the two flush
       rows, so they use different words.
     - medium
     - Table accesses happen only while the filter is idle; STATUS.IDLE shows it.
     - ``tables``
   * - D6
     - During MBIST every bank looks free, so table writes complete but are lost,
       and an access next to the ``A_BIST_EN`` edge breaks the datasheet.
     - medium
     - MBIST counts as reading every bank from the cycle before ``A_BIST_EN``
       rises to the cycle after it falls; table accesses then end with
       ``pslverr``.
     - ``tables``, ``mbist``
   * - D7
     - Settings written after the update flag mix old and new values, or a
       multi-bit width is captured mid-change.
     - medium
     - The flag clears only on the pixel domain's acknowledge; shadowed writes
       while it is set end with ``pslverr``.
     - ``tables``
   * - D8
     - With 12 lanes the edge mirror rule put two windows in one cycle, and
       column ``W - 1`` took a tap outside the 5 x 5 window.
     - medium
     - Every out-of-frame tap is mirrored about the centre's row or column.
     - ``border``
   * - D9
     - ``rst_pix_n`` clears ``A_BIST_EN`` and ``A_BIST_MEN`` together and can move
       ``A_MEN`` inside a write's hold window.
     - medium
     - ``rst_pix_n`` leaves tables undefined; enables clear at once and
       ``A_BIST_EN`` one edge later.
     - ``reset_pix``
   * - D10
     - Both edge power bars on TopMetal1 short each rail's straps to the other.
     - medium
     - Edge bars on Metal5, one per rail, joined by TopVia1 to their own straps.
     - grid, IR and DRC checks of the first full run (not yet run); the flow's
       own check holds the placed grid to one piece per rail
   * - D11
     - At 12 lanes four macro columns leave too narrow an east strip.
     - medium
     - With 12 lanes the east units move to the band's east end and the
       floorplan is redone.
     - floorplan run after the lane count is set
   * - D12
     - The lane-to-bank address route is up to 2.5 mm and ``A_MEN`` setup is up
       to 0.97 ns.
     - low
     - The budget is stated against ``A_MEN`` setup and 2.5 mm.
     - placed timing, paths into ``A_MEN`` and ``A_ADDR``
   * - D13
     - After stitching, ``scan_out`` is unconstrained in ``func``.
     - low
     - ``scan_out`` has an output delay in ``func`` too.
     - flow check for unconstrained endpoints; sign-off ``constrained``
   * - R1
     - Each reset cleared handshake flops of the other, running domain
       asynchronously, so ``A_MEN``, the address or the root gate enable could
       change inside the macro's setup or hold window or as the gate latch
       closes.
     - high
     - No reset is used asynchronously outside its own domain: each crosses
       through a reset synchronizer and acts as a synchronous clear; a started
       macro access completes and a waiting transfer ends with ``pslverr``.
     - ``reset_pix``, ``reset_apb``; sign-off ``crossings``
   * - R2
     - After ``rst_pix_n`` alone the shadow registers held reset values that
       software could not see, and two sections of the plan gave different copy
       rules.
     - medium
     - One copy rule (only with CTRL.UPDATE); after ``rst_pix_n`` frames are
       discarded until a flagged copy is taken, and STATUS.SETTINGS_VALID shows
       it.
     - ``reset_pix``
   * - R3
     - A frame under way when MBIST or a pixel reset ends was output without its
       start, computed from March data.
     - medium
     - Input is discarded until an ``in_sof`` accepted after reset and MBIST
       have finished.
     - ``reset_pix``, ``mbist``
   * - R4
     - A pixel reset closed the root gate before ``A_BIST_EN`` could clear, so
       the first access after reset met its falling edge.
     - medium
     - The ``A_BIST_EN`` register runs ahead of the root gate and clears on the
       first edge of reset; no macro access follows within a cycle of it.
     - ``reset_pix``
   * - R5
     - With a zero centre weight and all range weights zero, the result was
       0/0.
     - medium
     - A zero weight sum gives the centre pixel, in the model and the
       normalizer.
     - ``random``
