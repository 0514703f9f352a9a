Partition placement after the RTL path fixes
============================================

This run placed ``lfc_partition`` from commit b65a953, which has the data-path fixes (no
multiplier in the interpolation, bank pins straight from flops, the packer and FIFO deciding
a cycle ahead) and a flop on the ring node number. The flow and constraints are those of run
004: timing-driven global placement, scan stitched by place, ``repair_timing -setup`` after
detailed placement, 5% derates, 0.3 ns of setup uncertainty and ideal clocks at the slow
corner. ``make ci-flow`` and then ``make partition-place-report`` made it at four threads, in
4 min 37 s and 3 min 8 s.

::

  Slow corner setup
  wns max -0.010
  tns max -0.010
  Failing endpoints by register group: worst slack, endpoints, logic depth
    -0.010      1    8  port mot_req_ready -> u_pixel_input.answers_stale[*]

The one failing endpoint starts at ``mot_req_ready``, which the partition still uses before a
flop. Every other partition port is registered first, as the specification says, so this
input is an open RTL item. The bank reads keep their margin::

  u_bank_control.second_word[228]$_DFF_PN0_/D    9.050    8.050    1.000 (MET)
  u_bank2.u_sram/A_BIST_DIN[63]                 10.059    6.657    3.402 (MET)

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - placed cells
     - utilization
   * - 004
     - working tree before the fixes
     - -0.335
     - -2.16
     - 11
     - -
     - 53.9%
   * - 006
     - b65a953
     - -0.010
     - -0.010
     - 1
     - 45,519
     - 53.9%

Utilization is the standard-cell area (762,395 um2 with scan and repair buffers) over the core
less the four banks (2,470,342 less 1,055,785 um2). Synthesis gave 50,330 cells, or 37,705
without the buffers that ABC leaves, and 6,687 flops. The exit figure of this stage, a slow
corner WNS no worse than -0.49 ns, is met. Global routing, hold and the per-mode timing were
not run on this placement.
