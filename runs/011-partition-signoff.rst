Partition sign-off after the second repair
==========================================

This run repaired the routed partition of run 010 again from its unchanged route, with the
repair of commit 16b20ef (buffers at bare ports and at SRAM outputs whose nets span more than
150 um, then two rounds of ``repair_design`` and ``repair_timing``), and ran
``signoff run signoff/lfc_partition.toml`` whole at four threads with the constraints of
d357e4c. The RTL is that of the freeze, 84337fe; the partition's own units have not changed
since d4c2dcf.

Repair
------

::

  ECO before: slow setup -0.001 ns hold 0.118 ns
  ECO: 5 port buffers and 15 macro output buffers
  ECO: 31 cells new, resized or moved, 0 removed, 65 nets to reroute
  ECO: round 2
  ECO before: slow setup -0.007 ns hold 0.093 ns
  ECO before: fast setup 1.364 ns hold -0.009 ns
  ECO: 3 cells new, resized or moved, 0 removed, 6 nets to reroute

The flow's final report then had no slew, capacitance or fanout violation, setup WNS
-0.004 ns and hold +0.003 ns. The setup path is ``scan_in[2]`` into the ring node's scan data
pin under the flow's one-period crossing bound, which the sign-off modes replace with a shift
period (``ring_bounds.sdc``).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - slack (setup, hold, recovery, removal, every mode, three corners)
     - pass, 72 items
     - setup +0.120 ns, hold +0.002 ns
   * - electrical, corners, clocks, constrained, exceptions, sdc
     - pass
     - the bank output and the scan ports of run 010 are mended
   * - drc, lvs, routing, antenna, grid, placement, macros
     - pass
     - drc took 61 s of the kit's decks after the layout was read
   * - equiv, rtl, structure, crossings, size
     - pass
     -
   * - bench, coverage, mutants, faults
     - pass
     - the partition's own mutant draw passes
   * - parasitics
     - fail
     - 12 nets without parasitics, each on a repair buffer named after its port
       (``eco_port_scan_out[3]...``): the brackets in the name break the match between the
       netlist and the SPEF
   * - power, ir
     - error
     - the same names: ``instance eco_port_scan_out\[3\]19783:A not found``
   * - gatesim
     - fail
     - ``final/test=scan``: ring frames while the chains shifted the random start state,
       which the bench watched. With the bench of 266a823 a ``--only gatesim`` run still
       fails there: the shift check finds ``pix0_ready`` unchanged on its phase's edges,
       which in the netlist depends on what its chain shifts
   * - record
     - fail
     - ``runs/signoff.csv`` has no row yet; the next whole run is made with ``--record``

``levels`` and ``goals`` had nothing to judge at this level. The verdict was SIGNOFF FAIL with
25 checks passed.

The repair now names its port buffers by number (commit after d6cb46a). The databases of this
run keep the old names, so parasitics, power and ir stay open until the partition is repaired
again. The scan check (``make scan-check``) traced and shifted the four chains of this final
netlist (1,671 and three of 1,672 flops).

Open items
----------

Utilization is 57.7% (815,613 um2 of standard cells over 1,414,557 um2 of core less banks)
against 54%. The flow's setup WNS is -0.004 ns on a path that sign-off bounds differently.
The ring reset mutant and the others of the block-level draw are in ``signoff/pending``.
