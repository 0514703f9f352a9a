Top rebuilt with supply spines
==============================

This run rebuilt ``lfc_top`` from the floorplan to GDS at six threads on run 017's partition
views (the partition is unchanged since run 019), with the flow of b69747d and b980007, and
judged it whole with ``signoff run signoff/lfc_top.toml --record`` at six jobs. Three changes
went into the one rebuild:

- the top's power grid (``flow/lfc_top/pdn.tcl``, ``taps.tcl``), for the static IR drop of
  run 020;
- a ``sg13g2_buf_16`` after the tree's copy of each phase clock gate, driving the partition's
  ``clk`` pin (``flow/lfc_top/clock.tcl``), for the flat-timing hold misses;
- the upper output FIFO one row (3.78 um) higher (``flow/lfc_top/macros.tcl``), for the
  ``DRT-1231`` stop of the second repair round in runs 016 and 018.

The cause of the drop
---------------------

Run 020's drop on VDD was 17.8 to 23.8 mV at the partitions and 23.6 mV along the west end. The
TopMetal2 straps run along the strip, parallel to the long edges that hold the taps, and each
tap fed only the outermost strap of its rail. That strap lies in the 26 um channel below the
partitions (or above them in the north channel), where it meets no partition pin. Its current
reached the straps over the partitions only through the top's own TopMetal1 straps, which
exist only where the top owns that layer: the ends, the 40 um channels between partitions and
the top's region. From the tap at 1/6 of the strip (x = 2,109 um, over partition 0) the
nearest of them stands 0.75 mm away along a single 10 um strap, in the channel between
partitions 0 and 1.

Grid trials
-----------

The trials took run 018's placed top (``3_place.odb``), removed its supply wiring, built the
grid again with a trial ``pdn.tcl`` and taps script, and ran OpenROAD's
``analyze_power_grid`` with each cell's power from run 020's power report and each partition
at the 56.94 mW of its own run. The sources were the tap pins, not sign-off's 20 um squares,
and each trial took about two minutes. The sessions were scratch work and are not kept in the
repository; their figures guided the choice and are not sign-off figures. The old grid read
1.70% on VDD there, against sign-off's 1.99%.

.. list-table::
   :header-rows: 1

   * - trial
     - worst VDD drop
     - worst VSS drop
   * - run 020's grid
     - 20.3 mV (1.70%), at partition 0
     - not run
   * - 40 um spines across four straps of their rail, 10 um straps
     - 5.46 mV (0.45%)
     - 5.65 mV (0.47%)
   * - the same with six straps, or 60 um spines
     - 5.11 to 5.40 mV
     - not run
   * - 40 um spines, 14 um straps
     - 5.16 mV (0.43%)
     - 4.84 mV (0.40%)
   * - 60 um spines, 14 um straps
     - 4.92 mV (0.41%)
     - 4.30 mV (0.36%)
   * - the north middle spine of VSS across one or two straps only
     - 3.79 to 4.72 mV
     - 4.85 to 6.72 mV
   * - chosen: 60 um spines 40 um from each tap point, 14 um straps from 0.78 um
     - 4.74 mV (0.40%)
     - 4.58 mV (0.38%)

With the spines the partitions read 4 to 5 mV. The worst cells were then in the top's region:
the phase clock gates next to the north middle tap, under the gap that the VSS spine cuts in
the outer VDD straps, and the merger's registers at its east side. A shallower VSS spine at
the north middle mended the first and made VSS worse at the second, so every spine crosses
four straps.

The grid as built
-----------------

- TopMetal2 straps 14 um wide in VSS and VDD pairs 2 um apart, every 50 um, from y = 0.78 um
  (60% of the layer, within its limits of 25% and 70%). The offset moved from 2 to 4 um so that
  the lowest VSS strap stays inside the die.
- Each tap is a 60 um TopMetal2 spine from the die edge across the first four straps of its
  rail, 40 um east (outer rail) or west (other rail) of 1/6, 1/2 and 5/6 of the strip. The
  other rail's straps open a gap 5 um wider than the spine on each side, and their TopVia2 cuts
  in the gap go with them. The log of the floorplan::

    Tap VDD on the south edge at 2069.1 um, 180.8 um deep
    Tap VSS on the south edge at 2149.1 um, 164.8 um deep
    Tap VDD on the north edge at 2149.1 um, 191.6 um deep
    Tap VSS on the north edge at 2069.1 um, 207.6 um deep

- ``[power.sources]`` in ``signoff/lfc_top.toml`` lie on the spines, 10 um inside the die.
- After the run, a later commit corrected two comment lines of ``taps.tcl`` (the distance to
  the channels' TopMetal1 straps, and the name of the spine count). The flow's stages are
  stamped by the content of their inputs, so the next ``make`` rebuilds the top from its
  floorplan; the grid it draws is unchanged.

Flow
----

The floorplan first stopped on b69747d with ``wrong # args`` in the new row-height line of
``macros.tcl``; b980007 mended the brackets, and the flow ran from the floorplan to GDS in
58 minutes. The tree step buffered the four partition clock pins::

  Clock repair: u_part0/clk driven by u_part0_clkbuf, after clone_1_u_scan_clocks.g_phase\[0\].u_gate.u_gate (sg13g2_slgcp_1)

The upper FIFO stands at y = 306.18 um, and the routed-database repair ran both rounds for the
first time; the second, which had stopped with ``DRT-1231`` in runs 016 and 018, routed::

  ECO before: slow setup 0.612 ns hold 0.045 ns
  ECO before: fast setup 3.425 ns hold 0.008 ns
  ECO: 0 port buffers and 39 macro output buffers
  ECO: 79 cells new, resized or moved, 0 removed, 162 nets to reroute
  ECO: round 2
  ECO before: slow setup 0.614 ns hold 0.105 ns
  ECO before: fast setup 3.425 ns hold 0.019 ns
  ECO: 7 cells new, resized or moved, 0 removed, 18 nets to reroute

Global routing had no overflow, and the router's and the repair's DRC reports are empty. The
top has 334,301 um2 of its own cells (335,292 in run 018).

.. image:: img/021-top-route.png

.. image:: img/021-top-route-region.png

Sign-off
--------

The first whole run ended ``SIGNOFF FAIL`` after about 3,400 s with the ir row as its only
failure::

  FAIL  ir           2 of 3 items passed, 2068 s
        fail pending/*: nothing fails under the pending row lfc_top:ir: remove the row
  PASS  lvs          12 of 12 items passed, 2805 s
  PASS  drc          3 of 3 items passed, 2978 s
  OPEN  mutants      1 of 2 items passed, 3389 s
  SIGNOFF FAIL lfc_top (not signed off): 27 passed; failed: ir; open: mutants, goals

The drop is 4.12 mV (0.34%) on VDD and 3.94 mV (0.33%) on VSS, against the top's share of
0.6%. Slack passes all 78 items (setup +0.482 ns, hold +0.008 ns), clocks all 44, gatesim all
24, power 252.22 mW. The row lfc_top:ir left the list (101f81e).

The shift-power variant, ``signoff run signoff/lfc_top_shift.toml --only power,ir``, gives
241.94 mW and 4.02 mV (0.33%) on VDD and 3.86 mV (0.32%) on VSS; its row left too (252bd8c).
Run again without the row, it gives::

  PASS  power        5 of 5 items passed, 182 s
  PASS  ir           2 of 2 items passed, 383 s
  SIGNOFF PARTIAL lfc_top-shift (not signed off): 2 passed; not run: lock, design, ...

The second whole run, with both rows gone, ended after 3,068 s (while CI shared the
machine)::

  PASS  ir           2 of 2 items passed, 1833 s
  PASS  lvs          12 of 12 items passed, 2416 s
  PASS  drc          3 of 3 items passed, 2697 s
  OPEN  mutants      1 of 2 items passed, 3068 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        0 of 1 items passed, 0 s
  SIGNOFF OPEN lfc_top (not signed off): 28 passed; open: mutants, goals

The worst drop on both rails is now at partition 1, the one farthest from a tap (4.12 mV VDD,
3.94 mV VSS); partitions 0, 2 and 3 read 3.5 to 3.9 mV. Mutants (25 of 30 and 16 of 20, the
survivors of the listed row) and the goal ``bench_column_cycles`` stay open as listed.

Own checks
----------

On this database:

- ``make scan-check SCAN_STAGE=6_final``: PASS in 406 s; each shift edge clocks 23.8% to
  27.3% of the scan flops (at most 40%).
- ``make gate-sim``: PASS in 572 s (JTAG, memory BIST and scan shift on the final netlists).
- ``make latency``: PASS; the RTL assertion holds at 10 cycles in ``test=workload`` and fires
  at 9.
- ``make targets-check``: PASS in 7 s; the top's hold buffers are 2.7% of its cell area (552
  cells), the block's 0.5%, and the partition's figures are those of run 017.
- ``make flat-timing``: FAIL on hold, worse than on run 018. Setup passes everywhere
  (+0.542 ns func slow, +2.781 ns shift slow). Hold misses by -0.176 ns slow and -0.088 ns fast
  in func, capture and mbist, and by -0.137 ns slow in shift; shift at the fast corner passes
  (+0.053 ns). The worst paths now run from the top's own inputs into the top's own registers
  (``motion_data[2]`` into ``u_motion.slot_shift[2]``), as well as from ``pix2_data`` into
  partition 2. On ``motion_data[2]`` the flat session counts the input from a reference
  register whose clock arrives at 4.220 ns, and the capturing register's clock arrives at
  5.012 ns. The port budgets count from a reference register picked by the mean clock arrival,
  which differs between a flat session, where the partitions' registers count, and sign-off on
  the views, where they do not; this reading has not been checked further. The partition clock
  buffers did not mend these misses.
