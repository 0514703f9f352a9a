Top repair at sign-off's corner RC
==================================

Run 028 ran the routed-database repair of cc819dc again on run 027's routed top, in a scratch
build folder that held a copy of run 027's top results and read run 027's partition views.
Nothing before the repair was rebuilt. It decided the repair's changes for the final build.

What changed (cc819dc)
----------------------

- ``flow/common/eco.tcl`` timed both corners on the nominal extraction, while sign-off takes
  the capacitance times 1.12 at the slow corner and 0.88 at the fast one. The repair now
  reads a scaled copy of the extraction at each corner (``flow/common/spef.tcl``, the same
  proc that the views use). With the nominal wires run 027's repair saw the fast hold at
  -0.088 ns. On the scaled wires it sees -0.104 ns, and the slow setup falls from +0.259 ns
  to +0.009 ns.
- A net that is still over the slew limit after ``repair_design`` gets an ``sg13g2_buf_8``
  at its driver. ``repair_design`` sizes from wire-load models here (EST-0027), which put no
  wire on an extracted net. It left ``u_fifo.read_men``, a ``sg13g2_nor2b_2`` driving 370 um,
  in both rounds of run 027.
- The top repairs hold with 0.05 ns of margin (``ECO_HOLD_MARGIN`` in
  ``flow/lfc_top/config.mk``), against 0.02 ns before. The partition keeps 0.02 ns.

The repair
----------

First round (``6_eco.log``)::

  ECO before: slow setup 0.009 ns hold 0.018 ns
  ECO before: fast setup 3.407 ns hold -0.104 ns
  ECO: 0 port buffers and 44 macro output buffers
  [INFO RSZ-0034] Found 58 slew violations.
  [INFO RSZ-0038] Inserted 46 buffers in 53 nets.
  ECO: buffered u_fifo.read_men at its driver _12292_, for u_fifo.landing$_DFF_PN0_/D
  ECO: buffered net6371 at its driver _12292_, for _12292_/Y
  [INFO RSZ-0032] Inserted 85 hold buffers.
  ECO repaired: slow setup 0.192 ns hold 0.240 ns
  ECO repaired: fast setup 3.431 ns hold 0.050 ns
  ECO: 188 cells new, resized or moved, 0 removed, 383 nets to reroute

This round ran an earlier draft of the slew step. That draft looked up each violating pin's
net only after buffering the one before, so it put two buffers in series at ``_12292_``. The
committed step finds every net first and adds one buffer to each.

The first round's session then stopped with STA-0341 when it started the second round. The
script had been edited while it ran, and OpenROAD reads a script line by line as it runs it.
The second round was started by hand with ``ECO_ROUND=2`` (``6_eco2.log``)::

  ECO before: slow setup 0.203 ns hold 0.244 ns
  ECO before: fast setup 3.431 ns hold 0.022 ns
  [INFO RSZ-0038] Inserted 7 buffers in 7 nets.
  ECO: 0 slew buffers at drivers
  [INFO RSZ-0032] Inserted 3 hold buffers.
  ECO repaired: slow setup 0.203 ns hold 0.293 ns
  ECO repaired: fast setup 3.431 ns hold 0.051 ns
  ECO: 10 cells new, resized or moved, 0 removed, 19 nets to reroute

After the first round the extracted fast hold was 0.028 ns short of the repair's estimate.
The router reported no antenna violation after either round. The final report and the GDS
merge followed (``do-6_final.sdc do-6_report do-gds``).

Sign-off
--------

``signoff run signoff/lfc_top.toml --only parasitics,electrical,slack``, from a clone of
main whose build folder pointed at the scratch build::

  PASS  parasitics   3 of 3 items passed
  FAIL  electrical   37 of 38 items passed
          fail pending/slew/*: nothing fails under the pending row lfc_top:electrical:slew/*: remove the row
  FAIL  slack        78 of 79 items passed
          fail pending/hold/*: nothing fails under the pending row lfc_top:slack:hold/*: remove the row
  figures: period_ns=9.708 setup_slack_ns=0.3714 hold_slack_ns=0.058647

Both pending rows were removed in cc819dc. Against run 027:

============================  ==================  ==================
figure                        run 027             run 028
============================  ==================  ==================
worst slew, slow corner       1.226 ns (3 pins)   under 1 ns
setup slack, slow corner      +0.183 ns           +0.371 ns
hold slack, fast corner       -0.039 ns           +0.059 ns
cells new or changed by ECO   113 and 7           188 and 10
============================  ==================  ==================

The other checks were not run on this database. The layout differs from run 027's only by the
repair's cells: ``runs/img/028-block.png`` (``make release-image``, from the scratch build).
The partition's repair reads the same script, so the next build of both levels
repeats it there too.
