Partition rebuilt on a wider outline
====================================

This run built ``lfc_partition`` from synthesis to GDS at eight threads with the flow and
constraints of b0890a5, then ran ``signoff run signoff/lfc_partition.toml --record`` whole,
twice at eight threads. The RTL is that of the freeze, 84337fe.

Outline
-------

Run 011's 815,613 um2 of final cells filled 57.7% of the core less the banks. The die is now
2,823.84 by 941.22 um (5,843 sites by 245 rows of core), sized for 53% at that area, so that
a partition stays within 10% of the planned 2,600 by 870 um and at 3:1.

.. list-table::
   :header-rows: 1

   * - figure
     - run 011
     - run 013
   * - die
     - 2,742.24 x 922.32 um
     - 2,823.84 x 941.22 um
   * - utilization (``make targets-check``)
     - 57.7%
     - 52.9% (815,504 um2)
   * - bank clock advance, slow / fast
     - 0.907 to 0.915 / 0.433 to 0.440 ns
     - 0.893 to 0.904 / 0.419 to 0.428 ns
   * - sign-off setup / hold
     - +0.120 / +0.002 ns
     - +0.006 / +0.087 ns

Detailed route ended without violations in 14 min 39 s. The routed-database repair placed 3
port buffers and 18 SRAM output buffers in its first round and 1 port buffer in its second::

  ECO before: slow setup 0.023 ns hold 0.131 ns
  ECO: 26 cells new, resized or moved, 0 removed, 52 nets to reroute
  ECO before: slow setup 0.255 ns hold 0.132 ns

.. image:: img/013-partition-route.png

Sign-off
--------

The first whole run failed parasitics, power, ir and record only on their pending rows, which
no longer had a failure under them, and exceptions on the ``scan_in`` bound of
``ring_bounds.sdc``, which matched no path once the chains were stitched anew. With both
mended, the second run gave ``SIGNOFF OPEN``: 27 checks pass, among them drc, lvs, slack (72
items), electrical (37), parasitics, power (56.9 mW) and ir. Two stay open and are listed:

- clocks: clock-pin slew at the typical corner of 176.74 ps against 150 ps on three pins of
  one leaf (``u_writeback_buffer.write_data[177]``), in every mode;
- gatesim ``final/test=scan``: the bench's shift check finds ``pix0_ready`` unchanged on its
  phase's edges, since in the netlist that output follows its chain.

The shift-power variant ``lfc_partition_shift`` was not run in this session.
