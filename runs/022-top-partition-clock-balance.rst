Top clock balanced against the partitions' registers
=====================================================

This run rebuilt ``lfc_top`` from the floorplan to GDS at six threads on the partition of runs
017 and 019, with the flow of c31bd5e and 3fbae62, and judged it whole with ``signoff run
signoff/lfc_top.toml --record`` at six jobs. It was made for the flat-timing hold misses at
the input ports of run 021.

The cause of the misses
-----------------------

The port budgets count from the mean clock arrival at the registers. Sign-off on the views
takes that mean over the top's own registers, because a partition is a block. Flat timing
takes it over the partitions' registers too, which are 93% of the block's. In run 021 the two
means stood far apart (flat timing, func mode, mean of each register's early and late arrival)::

  GROUP slow top     n=1914 mean=4.9358
  GROUP slow u_part0 n=6653 mean=4.3706
  GROUP slow u_part1 n=6653 mean=4.6163
  GROUP slow u_part2 n=6653 mean=4.6901
  GROUP slow u_part3 n=6653 mean=4.1777

So the flat reference register was a partition register 0.44 ns ahead of the top's mean at the
slow corner, and every input into a top register read that much less hold. Two causes were
found:

- The top's clock wires were estimated at the platform's 2.49 ohm/um while the tree was built.
  The routed branch to an outer partition has 0.23 pF and 978 ohm over about 1.6 mm in the
  final SPEF (0.62 ohm/um, as Metal4's 0.63). The tree builder therefore gave the long branches
  to partitions 0 and 3 four times their real wire resistance, and once routed they came early.
  On run 021's tree database the estimate put partition 0's pin 0.04 ns early; the same
  measure on the final database with its SPEF put it 0.58 ns early. With clock wires estimated
  on Metal4, the tree database read 0.74 ns.
- The tree builder balances a partition by its timing view, which gives only the earliest and
  the latest register arrival. The partition's mean register latency is 1.678 ns at the slow
  corner, against a latest of 1.82 to 1.88 ns.

The fixes
---------

- ``flow/lfc_top/clock_wires.tcl`` (``PRE_CTS_TCL``) estimates clock wires on Metal4 for the
  tree and its repair.
- ``flow/common/views.tcl`` writes each clock's mean register latency beside each timing view
  (``lfc_partition_slow_latency.tcl``: 1.6782 ns over 6,687 registers; fast 0.7946 ns). The
  Liberty and LEF it writes are unchanged byte for byte.
- ``flow/lfc_top/clock.tcl`` delays each partition's clock pin by ``sg13g2_buf_16`` cells while
  the gap to the top's mean, counted in buffer delays and averaged over the corners, exceeds
  one half. The tree step's log::

    Clock repair: u_part0/clk early by slow +0.107, fast -0.151 ns against the top's mean
    Clock repair: u_part1/clk early by slow +0.209, fast +0.018 ns against the top's mean
    Clock repair: u_part1/clk delayed by 1 buffers, now slow +0.113, fast -0.024 ns off
    Clock repair: u_part2/clk early by slow +0.098, fast -0.031 ns against the top's mean
    Clock repair: u_part3/clk early by slow +0.094, fast -0.156 ns against the top's mean
    Clock repair: 1 buffers delay the partitions' clock pins

With the wire estimate, the tree builder itself came within 0.21 ns at the slow corner, and
only one buffer was added.

Flow
----

The first attempt (c31bd5e) stopped in the global-route step: its metric report's
register-to-register ``report_checks`` had run for an hour without an end (a ``gdb`` stack
showed ``sta::Search::findFilteredArrivals`` under ``findPathEnds``). This is OpenSTA's hang
where an input gates the clock ahead of a port's reference pin, and the new tree picked other
reference registers. 3fbae62 sets ``SKIP_REPORT_METRICS = 1`` for the top, since no step of
the project reads those reports, and the flow then ran from the floorplan to GDS in 55
minutes. Global routing had no overflow, and both repair rounds routed to zero violations::

  ECO before: slow setup 0.571 ns hold 0.034 ns
  ECO before: fast setup 3.413 ns hold -0.007 ns
  ECO: 74 cells new, resized or moved, 0 removed, 154 nets to reroute
  ECO: round 2
  ECO before: slow setup 0.570 ns hold 0.066 ns
  ECO before: fast setup 3.416 ns hold 0.006 ns
  ECO: 6 cells new, resized or moved, 0 removed, 12 nets to reroute

The top has 333,409 um2 of its own cells. Its clock latency fell from 4.94 to 4.28 ns at the
slow corner.

.. image:: img/022-top-route.png

.. image:: img/022-top-route-region.png

Sign-off
--------

The whole run ended after 3,200 s::

  PASS  slack        78 of 78 items passed, 1005 s
  PASS  clocks       44 of 44 items passed, 1529 s
  PASS  gatesim      24 of 24 items passed, 1724 s
  PASS  ir           2 of 2 items passed, 1987 s
  PASS  lvs          12 of 12 items passed, 2620 s
  PASS  drc          3 of 3 items passed, 2853 s
  PASS  mutants      2 of 2 items passed, 3200 s
  OPEN  goals        0 of 1 items passed, 0 s
  SIGNOFF OPEN lfc_top (not signed off): 29 passed; open: goals; ...

Setup moved from ``coded_ready`` into ``u_fifo`` (+0.482 ns) to the merger's own registers
(+0.295 ns, ``u_merger.turn[1]`` to ``write_data[24]``). Mutants pass for the first time at the
top (26 of 30, 16 of 20), with the idle BIST length that the testbench now checks. The only
open item is the listed goal ``bench_column_cycles``. The bench and the cases of this run were
those of 57bfa8a; a later commit moved the planted 65535 channel from partition 2 to partition
0, and ``signoff run --only bench,coverage,mutants`` on b3446d3 gives the same figures: 17
bench items, lines 99.37% and branches 99.03%, mutants 26 of 30 and 16 of 20.

The shift-power variant, ``signoff run signoff/lfc_top_shift.toml --only power,ir``, gives
241.23 mW and 4.02 mV (0.33%) on VDD and 3.85 mV (0.32%) on VSS, and passes.

.. list-table::
   :header-rows: 1

   * - figure
     - run 021
     - run 022
   * - setup slack, every mode
     - +0.482 ns
     - +0.295 ns
   * - hold slack, every mode
     - +0.008 ns
     - +0.049 ns
   * - output hold, func, fast
     - +0.083 ns (``coded_data[56]``)
     - +0.080 ns (``coded_last``)
   * - output hold, shift, fast
     - +0.286 ns (``motion_ready``)
     - +0.183 ns (``scan_phase[1]``)
   * - static IR drop, VDD and VSS
     - 0.34%, 0.33%
     - 0.34%, 0.33%
   * - power
     - 252.22 mW
     - 251.41 mW
   * - top cell area
     - 334,301 um2
     - 333,409 um2

Flat timing
-----------

``make flat-timing`` now passes every mode at the slow corner and still fails at the fast
corner, at output ports:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - hold, run 021
     - hold, run 022
     - worst path, run 022
   * - func, slow
     - -0.176 ns
     - +0.112 ns
     - inside the partitions
   * - shift, slow
     - -0.137 ns
     - +0.238 ns
     - ``jtag_tms`` into the TAP
   * - func, fast
     - -0.088 ns
     - -0.025 ns
     - ``u_fifo.coded_last`` to ``coded_last``
   * - capture, fast
     - -0.088 ns
     - -0.020 ns
     - ``u_fifo.coded_last`` to ``coded_last``
   * - shift, fast
     - +0.053 ns
     - -0.157 ns
     - ``u_motion.motion_ready`` to ``motion_ready``

The register means on the final netlists and SPEFs (func mode, flat)::

  GROUP slow top 4.2824   u_part0 4.3555   u_part1 4.2525   u_part2 4.2335   u_part3 4.2327
  GROUP fast top 1.9355   u_part0 2.1878   u_part1 1.9914   u_part2 1.9636   u_part3 2.0928

The slow corner is balanced within 0.08 ns, but the partitions now come late at the fast
corner, partition 0 by 0.25 ns. Their branches carry more wire delay than the top's own, and
wire delay falls less than cell delay from the slow to the fast corner, so a balance at one
corner leaves a skew at the other. The flat fast mean therefore lies after the top's, and the
outputs that top registers launch read less hold. In shift, ``shift_clk0`` clocks partition 0
and the motion unit, and the flat reference register (a partition 0 register at 2.196 ns)
stands 0.50 ns after ``u_motion.motion_ready`` (1.695 ns). The chain of delay buffers can
only move a partition later, so it cannot mend this. Making the partitions' branches scale
like the top's (more repeaters and less wire on the long trunks) is the next step, and it
has not been tried.

Own checks
----------

On this database:

- ``make scan-check SCAN_STAGE=6_final``: PASS in 448 s; 23.8% to 27.3% of the scan flops on
  each shift edge.
- ``make gate-sim``: PASS in 602 s.
- ``make latency``: PASS, 10 cycles.
- ``make targets-check TARGETS_STAGE=6_final``: PASS; the top's hold buffers are 3.1% of its
  cell area (633 cells), the block's 0.5%.
- ``make flat-timing``: FAIL at the fast corner, as above; the pending row flat_timing:hold
  gives the figures.
