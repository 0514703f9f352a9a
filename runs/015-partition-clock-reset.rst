Partition clock slew and reset recovery
=======================================

This run rebuilt ``lfc_partition`` from the clock tree stage to GDS at eight threads with the
flow of 2915f0a, then ran ``signoff run signoff/lfc_partition.toml --record``
whole at six threads, three times. Synthesis, floorplan and placement are those of run 013.

Clock slew
----------

Run 013 failed the clock-pin slew at the typical corner on three pins (176.74 ps against
150 ps). The tree builder had left three registers on trunk nets that also drive leaf
buffers, up to 640 um from the driver. At the slow corner their clock pins saw 0.31 to
0.34 ns of slew, against at most 0.09 ns on every other register. ``flow/lfc_partition/clock.tcl``
now gives each register whose clock slew exceeds 0.15 ns at the slow corner a leaf buffer of
its own beside it, ahead of the bank taps and the timing repair::

  Gave u_writeback_buffer.write_data\[177\]$_DFFE_PN0P_/CLK on clknet_7_116__leaf_clk_regs (slew 0.324 ns) a leaf buffer
  Gave u_bank_control.second_word\[228\]$_DFF_PN0_/CLK on clknet_7_95__leaf_clk_regs (slew 0.310 ns) a leaf buffer
  Gave u_bank_control.second_word\[251\]$_DFF_PN0_/CLK on clknet_7_94__leaf_clk_regs (slew 0.343 ns) a leaf buffer

The three registers then arrive within 0.01 ns of their neighbours on the leaves (2.14 to
2.19 ns at the slow corner, estimated after the tree).

Reset recovery
--------------

The first whole run on the new database passed the clocks check, but slack failed recovery
in func and mbist at the slow corner: -0.213 ns from ``rst_n`` to
``u_core_reset.rst_stage1/RESET_B``. ``flow.sdc`` cuts every path from ``rst_n`` and
``ring_rst_n``, because the test bypass takes them to every flop, so no repair had sized that
net. A ``sg13g2_buf_1`` drove 160 fF there with 1.01 ns of slew. Run 013 had met it by chance.
The routed-database repair now reads ``flow/lfc_partition/eco_constraints.tcl``, which times
both ports into the four synchronizer stages and keeps every other path from them cut::

  ECO: reset ports timed into 4 synchronizer stages
  ECO before: slow setup -0.049 ns hold 0.137 ns
  ...
  ECO before: slow setup 0.288 ns hold 0.138 ns

That first run was stopped at DRC, because the pending row for the slew miss had been removed
only after it began.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 013
     - run 015
   * - clock-pin slew, typical corner (``signoff`` clocks)
     - 176.74 ps on 3 pins, fail
     - pass, every item of 26
   * - sign-off setup / hold (``signoff`` slack, 72 items)
     - +0.006 / +0.087 ns
     - +0.209 / +0.088 ns
   * - bank clock advance, slow / fast
     - 0.893 to 0.904 / 0.419 to 0.428 ns
     - 0.894 to 0.904 / 0.419 to 0.429 ns
   * - hold buffers
     - 0.3%
     - 0.26% (2,103 of 814,903 um2 after the tree)
   * - detailed route
     - 0 violations
     - 0 violations

.. image:: img/015-partition-route.png

Sign-off
--------

Three whole runs were made at six threads. The first was stopped at DRC, as said above. The
second passed 27 checks, among them drc, lvs, slack (72 items), clocks (26), electrical,
parasitics, power (56.9 mW) and ir. It failed mutants at 25 of 30 (83.3%, at least 85%), with
no survivor proved equivalent, and gatesim ``final/test=scan`` stayed open on its listed
shift check. The machine was then also running the top's flow and a mutant run of the top.

The third run, with a pending row for the mutants, caught 25 of the same 30 mutants and left
one hung, proved one survivor equivalent and passed mutants at 26 of 30. It therefore ended
``SIGNOFF FAIL`` only on that row, which has been removed. Its other 27 checks passed, drc,
lvs, slack, clocks and ir among them, and gatesim stayed open as listed. The same draw thus
gave two results for mutants, which differ in the proof of one survivor.

.. list-table::
   :header-rows: 1

   * - run
     - verdict
     - open or failed
   * - second
     - FAIL
     - mutants 25 of 30; gatesim test=scan (listed)
   * - third
     - FAIL
     - the mutants row, with mutants passing; gatesim test=scan (listed)

No whole run of this GDS has ended OPEN, so the top's LVS has no verdict on the partition
inside (run 016).

The shift-power variant ``lfc_partition_shift`` was not run in this session.

The last change to ``flow/common/eco.tcl`` (9250682) came after this partition's final stage
and touches only a repair round whose route stops, which did not happen here. Because the
stage is redone when its inputs' content changes, the next ``make partition-final`` rebuilds
it, and with it the views and the top.
