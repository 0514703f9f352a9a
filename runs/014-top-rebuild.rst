Top rebuilt with the clock repair and the routed-database repair
================================================================

This run built ``lfc_top`` from synthesis to GDS at six threads on the views of run 013, with
the flow and constraints of b0890a5, and ran ``signoff run signoff/lfc_top.toml --record``
whole at six threads. The die follows the wider partition: 12,654.72 by 1,058.40 um (11.96:1).

Changes and their effect
------------------------

``flow/lfc_top/clock.tcl`` now repairs three things that run 012 missed, after the tree is
built::

  Clock repair: 4 tie cells added for shared tie nets
  Clock repair: clkbuf_0_jtag_tck drove 16 loads, split with clkbuf_split_4
  Clock repair: u_scan_clocks.scan_phase\[1\]$_DFFE_PN0P_ 1.696 ns off the mean, moved from
    clknet_1_1__leaf_clk_regs to delaynet_134_clk (0.080 ns off)

The final stage runs the routed-database repair as the partition does. It rerouted the 232
touched nets and 1,519 more nets of 7 macros, and the incremental route found an access point
at every pin (run 012 stopped with ``DRT-1231``)::

  ECO before: slow setup 0.693 ns hold -0.100 ns
  ECO: 0 port buffers and 38 macro output buffers
  ECO before: slow setup 0.693 ns hold 0.126 ns

In shift, the functional ports are now timed against phase 0 instead of the core clock.

.. list-table::
   :header-rows: 1

   * - item
     - run 012
     - run 014
   * - electrical
     - fail: SCE slew 3.24 ns, 87 fF on a FIFO output, fanout 16
     - pass (38 items)
   * - slack
     - 64 of 78; FIFO BIST hold -0.132 ns, shift setup -1.849 ns, shift output hold -1.256 ns
     - 75 of 78; shift output hold on ``scan_phase[1]`` -0.465 ns (slow)
   * - clocks, port skew
     - 1.69 ns in func, capture and mbist
     - pass there; 1.233 ns in shift
   * - gatesim
     - fail on the bench of the time
     - pass (22 runs)

.. image:: img/014-top-route.png

.. image:: img/014-top-route-region.png

Sign-off
--------

The run ended ``SIGNOFF FAIL``. Passing: lock, size, design, structure, crossings, grid,
antenna, placement, equiv, bench, routing, coverage, parasitics, electrical, power (24.5 mW),
ir, macros, gatesim, corners, constrained, exceptions, sdc and rtl. Open: slack and clocks as
above, mutants (25 of 30), levels and goals (listed). The record check failed only on its
stale pending row.

Two checks have no verdict, both because a partition sign-off run was started beside this
one. The DRC deck in klayout was killed for want of memory after 3,107 s (28 GB resident, the
partition's DRC running at the same time), and lvs found no report of the partition, since the
partition's run had emptied its folder. Both need a run with the machine to itself.

In shift the core clock keeps only its ungated registers. The repair moved the two scan phase
registers to the mean but left the six others 1.7 ns late, so their mean trails the
``scan_phase`` ports. The repair now moves every register of the core clock that is more than
0.45 ns off (commit 1921a5c). On this run's tree it moved the six, but the top has not been
rebuilt with it.
