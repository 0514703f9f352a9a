Top rebuilt on the clean partition
==================================

This run built ``lfc_top`` from synthesis to GDS at six threads on the views of run 017, with
the flow of 3a92e4b, and ran ``signoff run signoff/lfc_top.toml --record`` whole at six threads,
with nothing else running, after the partition's whole run had ended.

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

TOP_PLACEHOLDER
