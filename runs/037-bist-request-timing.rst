BIST request timing on the RTL
==============================

Run 037 is ``make bist-timing`` (``tests/bist_timing``) at commit 13e0dc4, on the RTL of both
levels with idle data ports, TCK at 40 ns, ``clk`` at 9.708 ns and ``ring_clk`` at 50 ns. One
Verilator build served 24,861 cases, three at a time, in 20 min 18 s. It gives the bound that
the interface's Where requests meet section now states, and the run-length table of the test
description.

A request after a core reset
----------------------------

Request A's Update-DR comes while ``rst_n`` is low, and request B's falling edge in Update-DR
comes k running TCK cycles after ``rst_n`` rises. The sweeps moved the rise over a whole TCK
period in 0.25 ns steps at eight TCK-to-``clk`` phases, the Run-Test/Idle cycles between A and
B over 8 to 17, the time from the fall of ``rst_n`` to A, and stopped TCK for ten periods before,
during or after the rise. B was judged taken only where the TAP's request, the BIST controller
leaving IDLE and the closing of every ``pixK_ready`` agreed::

  reset_main: 15360 cases, 8445 ignored, 6915 taken, rst_n low 594.2 to 1073.9 ns
    running TCK falls: largest ignored 7, smallest taken 7, always taken from 8
    clk rises: largest ignored 27, smallest taken 27, always taken from 28
    handshake closed 200.249 to 268.249 ns after the rise, on running TCK fall 6 to 7
  reset_stop: 2460 cases, 440 ignored, 2020 taken, rst_n low 205.2 to 1434.2 ns
    running TCK falls: largest ignored 7, smallest taken 6, always taken from 8

In every case B was taken exactly when it came after A's handshake had closed, so a request is
ignored within seven running TCK cycles after ``rst_n`` rises when the previous request's
Update-DR came while ``rst_n`` was low. The latest ignored B came 6.706 TCK cycles after the rise.

Run length
----------

The falling edge of the request stepped in 0.1 ns over eight core cycles (777 requests), and
``u_tap.status_view`` was sampled before every rising TCK edge:

.. list-table::
   :header-rows: 1

   * - from the falling edge of TCK in Update-DR to
     - core cycles
     - TCK cycles
   * - the last capture that reads ``running``
     - 10,257 to 10,262
     - 2,489.5 to 2,490.5
   * - the first ``pixK_ready`` high after the test
     - 10,256 to 10,257
     -
   * - the first capture that reads ``done``
     - 10,266 to 10,270
     - 2,491.5 to 2,492.5
   * - the final capture of ``tests/cases/mbist.svf``
     - 11,378 to 11,379
     - 2,761.5

``pixK_ready`` was closed for exactly 10,253 core cycles at every phase. The first capture that
reads ``done`` comes one TCK cycle later than the earlier figures (2,490.5 to 2,491.5), because
the TAP now shows ``done`` only when two samples have it. The pattern, replayed at 24 phases,
read 0x100000 at its early capture and 0x080000 at its final capture each time, 269 TCK cycles
after the latest first capture that reads ``done``.

Not run: gate-level netlists, other clock periods, and a request with no handshake open after a
reset (every case sends A first).
