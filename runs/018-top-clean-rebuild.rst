Top rebuilt on the clean partition
==================================

This run built ``lfc_top`` from synthesis to GDS at six threads on the views of run 017, with
the flow of 3a92e4b. ``signoff run signoff/lfc_top.toml --record`` then judged it in three runs
with output folders of their own, not in one whole run: the partition's whole run was still in
its DRC decks when the top's flow ended, and the top's LVS and levels need its verdict.

Routed-database repair
----------------------

The first round placed 46 SRAM output buffers, 33 slew buffers and 56 hold buffers, and
rerouted 296 touched nets and 1,514 more nets of seven macros. The second round stopped with
``DRT-1231`` at another pin of the same SRAM as in run 016, in all three of its tries, so the
first round's database stands::

  ECO before: slow setup 0.736 ns hold 0.003 ns
  ECO before: fast setup 3.443 ns hold -0.063 ns
  ECO: 0 port buffers and 46 macro output buffers
  ECO: 144 cells new, resized or moved, 0 removed, 296 nets to reroute
  ECO: round 2
  ECO before: slow setup 0.736 ns hold 0.096 ns
  ECO before: fast setup 3.443 ns hold 0.016 ns
  [ERROR DRT-1231] Pin u_fifo.u_fifo_high.u_sram/B_DOUT[28] does not have access point
  ECO: round 2 stopped (child process exited abnormally), so the database of round 1 stands

The likely cause is the SRAM's place. Its pins are 0.26 um Metal2 squares on its lower edge.
``u_fifo.u_fifo_high.u_sram`` is the only SRAM in R0, and that edge lies at y = 302.40 um,
exactly 42 global-routing cells of 7.2 um. The two mirrored SRAMs have their pin edges off that
grid. In the router's source (``FlexDRWorker::initNet_term``), a worker gives a pin only the
access points that lie inside its own box, and it stops with DRT-1231 when none does. A pin on
the boundary touches the worker below, whose box holds none of its access points. Both
failures so far, ``A_DIN[16]`` in run 016 and ``B_DOUT[28]`` here, were on this SRAM. This has
not been tried. Moving the SRAM by one row (3.78 um) would take its edge off the grid, and that
needs a rebuild of the top from the floorplan.

Sign-off on round 1's database does not need the second round. ``signoff run --only
slack,clocks`` passed all 78 slack items and 44 clock items: setup +0.513 ns (``motion_valid``
into ``u_motion.slot_distance[20]``, slow) and hold +0.003 ns (a cosine SRAM BIST address pin,
fast). The functional misses of run 016, -0.033 ns and -0.011 ns, did not come back on this
build.

.. image:: img/018-top-route.png

.. image:: img/018-top-route-region.png

Sign-off
--------

The checks other than drc, lvs and levels ran at six threads in one run, which ended
``SIGNOFF FAIL`` after 1,391 s::

  PASS  slack        78 of 78 items passed, 420 s
  PASS  clocks       44 of 44 items passed, 631 s
  FAIL  gatesim      23 of 24 items passed, 632 s
        fail final/test=scan: fails from seed1, seed2, seed3, ones: BENCH FAIL: 4 errors, after:
        ERROR at 4064.2 ns: second capture: pix0_ready changed on 0 edges, expected the 2
        capture pulses
  PASS  ir           2 of 2 items passed, 734 s
  OPEN  mutants      1 of 2 items passed, 1391 s
  SIGNOFF FAIL lfc_top (not signed off): 24 passed; failed: gatesim; open: mutants, goals

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass (24)
     - lock, size, design, structure, placement, crossings, antenna, parasitics, electrical,
       slack (78), corners, grid, equiv, bench (17), routing, coverage, power (24.48 mW of the
       top's own cells), macros, constrained, clocks (44), exceptions, sdc, rtl, ir
   * - fail, now listed
     - gatesim ``final/test=scan``: the scan run's second capture check finds the four
       ``pixK_ready`` outputs unchanged on the two capture pulses. The same bench passed on run
       016's netlist, and the first capture and the shift checks pass here. Between the
       captures the top's registers shift their chains, so the state that the partitions see
       in the second capture follows the chain order. That is a reading of the check, not an
       analysis of the run. ``signoff run --only gatesim`` with the row in place gives OPEN.
   * - open
     - mutants (25 of 30, 3 others proved equivalent), goals (``bench_column_cycles``)

Once the partition's whole run had ended OPEN, ``--only levels,lvs`` gave the top's LVS its
verdict on the partition inside for the first time::

  PASS  lvs          12 of 12 items passed, 1783 s
        note: black boxes, not checked inside: lfc_partition (passed in
        build/signoff/lfc_partition/report.json)
  OPEN  levels       0 of 1 items passed, 0 s
        fail lfc_partition: build/signoff/lfc_partition/report.json says OPEN
  ERROR record       0 of 1 items passed, 0 s
        error run: the checks that ran gave no figure

The record error comes from asking ``--record`` of two checks that give no figure; the run
that recorded the top's figures is the first one above.

The DRC run (``--only drc`` at four jobs) was stopped after 23 minutes. Its four decks held
9 to 10 GB each eight minutes after they started, and with the other top checks beside them
the machine had 1 GB free. On the partition the slowest decks took 92 minutes (run 017), so the
top's DRC needs the machine to itself for some hours at two or three jobs. It has no verdict
and is listed.

The shift-power variant, ``signoff run signoff/lfc_top_shift.toml --only power,ir``, gives no
figure, since its workload is the same scan run. Its two items are listed.

Not run on this database: one whole top run that gives drc, lvs and levels in one verdict.
