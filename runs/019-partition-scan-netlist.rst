Partition signed off with the scan run fixed for netlists
=========================================================

This run judged run 017's partition database again, with no flow or RTL change, after the
bench's scan run was changed for netlists (5701d0b). ``signoff run signoff/lfc_partition.toml
--record`` ran whole at four jobs. Beside it ran the partition's and the top's shift-power
variants (``--only power,ir``, two jobs each), a DRC run of the top (``--only drc``, two jobs,
recorded in run 020), and CI in a clean clone.

The layout is run 017's:

.. image:: img/017-partition-route.png

The scan run on netlists
------------------------

Run 017 listed the scan run's shift check as open on the partition's final netlist: the check
wants each ``pixK_ready`` to change on at least 16 edges of its own shift phase, and in the
netlist that output is a scan flop, which in shift takes what its chain brings. The chains
held zeros, so the output never changed. Run 018 listed the second capture check as failing on
the top's netlist: between the two captures the top's registers shifted their chains, and the
state that the partitions captured from depended on the chain order.

Both checks assumed that the functional logic keeps running in shift, which is true of the RTL
only. The checks themselves are unchanged. What the run drives before them is new:

- before the shift count, every chain shifts alternating ones and zeros for 1,200 steps, more
  than the longest chain (1,144 flops), so that in a netlist each ready flop toggles on the
  edges of its phase, and one on another phase's clock would show on a wrong edge;
- before each capture, the chains shift zeros for 1,200 steps, which reach the flops that have
  no reset, then the core reset is pulsed in shift, and then 16 more steps of zeros go in, in
  which the RTL's ports reach their idle toggling.

Two earlier versions failed. One captured right after the reset, and on the RTL no port
changed on the two pulses. One had the reset and the 16 steps but not the zero fill, and
failed the first capture on the top's netlist: flops without a reset kept the alternating
bits, and the partitions' ports stayed low. That is why both are there. Before the change was
committed, the new run was built from the gate-level simulation's own command lines and run on
both final netlists::

  partition netlist: scan: pixK_ready changed on 595, 595, 595 and 594 edges of its own phase
    in shift; BENCH PASS (seeds 1 to 3 and all ones)
  top netlist: scan: pixK_ready changed on 145, 146, 145 and 143 edges of its own phase in
    shift; BENCH PASS (seeds 1 and 2, and all ones)
  RTL: scan: pixK_ready changed on 1250, 1251, 1250 and 1247 edges of its own phase in shift

The 12 RTL runs took 24.7 s together.

Sign-off
--------

The run ended after 7,638 s with the partition's first SIGNOFF PASS::

  PASS  rtl          6 of 6 items passed, 6920 s
  PASS  gatesim      24 of 24 items passed, 6957 s
  PASS  drc          3 of 3 items passed, 7392 s
  PASS  mutants      2 of 2 items passed, 7638 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lfc_partition: 29 passed; not applicable: frozen, rebuilt, levels, goals, record

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass (29)
     - lock, design, size, structure, equiv, placement, antenna, crossings, grid, lvs (10),
       routing, parasitics, electrical (37), slack (72: setup +0.209 ns, hold +0.088 ns),
       corners, macros, bench (16), coverage (lines 99.65%, branches 99.10%), power (56.94 mW),
       ir (0.042%), exceptions, constrained, clocks (26), sdc, rtl, gatesim (24: every run from
       three random starts and all ones, on the synthesised and the final netlist), drc (862
       rules, main and extra, 7,392 s), mutants, faults

The DRC decks took longer than in run 017 (5,542 s) because the top's DRC and CI shared the
machine. The gate-level runs waited for the DRC decks' jobs. Every figure that the run
recorded equals run 017's except the scan run's shift-power window, which moved later with the
new fills: ``bench_shift_power_start_ns`` 191,793 and ``bench_shift_power_end_ns`` 201,734.

The mutant draw gives 27 of 30 and 18 of 20 in control logic, the same as run 017. The three
survivors of the whole draw are those of run 017's record. The two survivors in control logic
were not written down before; each was read in the RTL:

- 99, ``mot_req_word`` loaded with 0 instead of ``next_word`` in the ``request_due`` branch of
  ``pixel_input``. ``request_due`` is set only by a reset or a restart, which also clear
  ``next_word``, and the branch runs in the next cycle that has no column start, or, when a
  start came first, in the cycle after it. A start can't follow a start, and the first start
  after a restart leaves ``next_word`` at 0, since its azimuth is 0 and it can't be a
  resynchronization. So ``next_word`` is 0 whenever the branch runs, and the mutant changes
  nothing.
- 108, ``offered`` in ``pixel_input`` never reset. A transfer needs ``valid_q`` and
  ``offered`` together. ``valid_q`` is reset, and on the first edge after the reset
  ``offered`` takes ``ready_q``, which the reset cleared, so a stale ``offered`` is never
  used.

By this reading no test can catch either. The tool left both as survivors; why its proof did
not replace them was not looked into.

Shift-power variant
-------------------

With the scan run passing on the final netlist, ``signoff run signoff/lfc_partition_shift.toml
--only power,ir`` gives figures for the first time::

  PASS  power        4 of 4 items passed, 712 s
        total: 26.33 mW on the run test=scan, mode shift, corner typ_1p20V_25C
        period/clk: the workload test=scan runs clk at 38.832 ns, and the mode shift signs it
        off at 38.832 ns
  PASS  ir           2 of 2 items passed, 894 s
        drop/VSS: 0.012167 % (at most 1), 0.146 mV at clkbuf_leaf_156_clk_regs
        drop/VDD: 0.01175 % (at most 1), 0.141 mV at clkbuf_leaf_791_clk_regs

Own checks
----------

The database is run 017's, so the own checks of run 017 stand for it and were not run again:
``make scan-check``, ``make gate-sim``, ``make latency`` and ``make targets-check`` pass, and
``make flat-timing`` fails on hold (``flat_timing:hold``). That row now gives the views' own
slack on the same pin and a likely cause, from a path report of the flat netlist in func at
the slow corner: the view's hold constraints are scalars, taken at the clock slew of the
partition's own run, while at the top a copy of each phase's clock gate (``sg13g2_slgcp_1``),
made by the tree builder, drives the partition's ``clk`` pin with a 0.34 ns slew, and the
partition's first clock buffer then takes 0.28 ns::

  0.36    3.20 ^ clone_1_u_scan_clocks.g_phase[2].u_gate.u_gate/GCLK (sg13g2_slgcp_1)
  0.28    3.48 ^ u_part2/wire19532/X (sg13g2_buf_16)
  ...
  0.14    5.12 ^ u_part2/clkbuf_leaf_652_clk_regs/X (sg13g2_buf_16)
  -0.13   slack (VIOLATED)

The top's sign-off on the views gives the same pin, ``u_part2/pix_data[60]``, +0.418 ns slow
and +0.118 ns fast, so there the views are 0.55 ns too optimistic at the slow corner. No change
was tried.
