Partition checks in CI
======================

``make ci-flow`` builds the partition through global placement, copies the database to
``build/lfc_partition/placed.odb`` for the early sign-off, and then runs three checks on it.
Each check runs to its end, and the target fails afterwards if any of them failed.

.. list-table::
   :header-rows: 1

   * - check
     - fails on
   * - ``flow/common/check_constraints.tcl``, once for the flow SDC and each mode
     - any warning while the SDC is read (a name that matches nothing), an endpoint without a
       required time, an input or output without a delay, an unclocked register, a loop
   * - ``flow/common/check_placed.tcl``
     - a macro that is not fixed, leaves the core, overlaps another, is off the site grid or
       in an orientation its master forbids; a supply pin of any instance off the supply
       nets; a supply net without pins; a grid that the grid checker finds broken; a macro
       supply pin shape that no via of the grid reaches
   * - ``scripts/check_floorplan.py``
     - the outline, the settings against the database, the bank pairs and orientations, the
       keep-outs, utilization, the middle third, the bank data registers in the channels, pin
       edges and layers, the four chains, clock gates without a test enable, the routing
       layers and the supply layers

The first run of the supply check found 410 unconnected supply pins, which were the port
buffers that global placement adds. ``flow/lfc_partition/global_place.tcl`` now runs
``global_connect`` ahead of the scan stitching, and the placement hook does the same after
timing repair. The mode checks found ``ring_clk`` without a delay in shift and capture, where
the test clock mux leaves it unused, so those modes now hold it at 0. The same modes hold
``rst_n`` and ``ring_rst_n`` high, since the reset bypass takes each straight to its flops.

Each check was seen to fail on a damaged input. The databases were copies of
``placed.odb``, each with one fault, and the SDC files were copies of ``func.sdc``.

.. list-table::
   :header-rows: 1

   * - damage
     - check
     - result
   * - a ``set_multicycle_path`` from a pin that does not exist
     - constraints
     - ``FAIL, 2 warnings while reading the constraints``
   * - the input delays of the pixel port removed
     - constraints
     - ``FAIL, There are 66 input ports missing set_input_delay``, and one unconstrained endpoint
   * - ``u_bank0`` moved onto ``u_bank1``
     - placed
     - ``FAIL, u_bank0.u_sram overlaps u_bank1.u_sram``, and off the site grid
   * - ``u_bank0`` moved by 5 nm
     - placed
     - ``FAIL, ... is off the site and row grid``
   * - one cell's ``VDD`` pin disconnected
     - placed
     - ``FAIL, 1 supply pins are not on a supply net, such as _44919_/VDD``
   * - the Metal5 straps and vias over the banks removed
     - placed
     - ``PSM-0069 Check connectivity failed``, and ``132 of the 132 VDD pin shapes of
       u_bank0.u_sram have no via from the grid`` for every bank
   * - ``u_bank0`` mirrored to MX
     - floorplan
     - ``upper bank u_bank0.u_sram is MX, not R0``, pins no longer facing, keep-out mismatch
   * - ``pix_valid`` moved to the north edge
     - floorplan
     - ``FAIL, pin pix_valid is on the north edge, not south``
   * - the second link of chain 1 cut
     - floorplan
     - chain 1 does not end on ``scan_out[1]``, 1,637 flops in no chain
   * - the last flop of chain 2 renamed as a synchronizer's first stage
     - floorplan
     - ``FAIL, chain 2 ends on the synchronizer stage ...``
   * - the keep-out of ``u_bank0`` removed
     - floorplan
     - ``FAIL, u_bank0.u_sram has no keep-out of 20 um, 5 um on its pin side``
   * - the same Metal5 straps removed
     - floorplan
     - ``0 Metal5 straps cross the VDD! pins of u_bank0.u_sram, fewer than 8``, for each bank

Note that ``check_placed.tcl`` passed a first version of the strap damage, in which the
straps were gone but their vias were left, because the grid checker and the via count both
accept a via that lands on the pins. Only the strap count of ``check_floorplan.py`` caught it.

From an empty stamp folder at four threads, ``make ci-flow`` took 4 minutes 16 seconds:
synthesis 40 s, floorplan 40 s, timing-driven global placement with scan stitching 141 s,
and the seven check sessions about 70 s.

Global placement leaves cells off the rows and partly over the banks (138 cell centres lay in
a keep-out), so the floorplan check holds only a legalized placement to the keep-outs. Chain
order, utilization and pin sides are judged on the globally placed database, and a later
stage can change them without CI seeing it.
