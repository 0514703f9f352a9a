Top detailed route and sign-off
===============================

This run built ``lfc_top`` from synthesis to GDS at six threads on the partition views of run
011 (the routed, repaired partition, one timing model per corner, each written in a session of
its own) and ran ``signoff run signoff/lfc_top.toml`` whole at eight threads. The RTL is that
of the freeze, 84337fe, and the flow and constraints those of d6cb46a.

Clock tree
----------

The first trial, with ``CTS_BUF_DISTANCE`` of 100 um, put the partition clock pins 4.08 ns
after the clock port and the top's registers, balanced against the partitions' insertion
delay with 174 delay buffers, at 6.46 ns. The trunks to the partitions run about 5 mm. At
400 um the partition pins are at 3.40 to 3.45 ns and the registers' mean at 5.22 ns (placement
parasitics, slow corner)::

  u_part0/clk arrival clk 3.425 ns
  u_part3/clk arrival clk 3.393 ns
  mean clk 5.222 ns  ring_clk 4.675 ns

The tree builder copies each phase gate that clocks both partitions and registers
(``clone_1_u_scan_clocks.g_phase[k]``). Repair no longer clones gates, and the shift
constraints create each phase on every copy of its gate.

Routing
-------

Global route had no overflow, with setup WNS +0.021 ns and hold +0.105 ns after repair. 883
antenna diodes sit beside the partition pins (``flow/lfc_top/antenna.tcl``). Detailed route
ended without violations in 8 minutes 55 seconds. The flow's final report gives setup WNS
+0.001 ns and hold -0.172 ns with its nominal extraction, and 133 slew, capacitance or fanout
violations, mostly the scan outputs that cross the strip from the partitions unbuffered.

The routed-database repair that the partition runs stopped here in its incremental route
with ``DRT-1231`` (no access point) on the output FIFO's pins, once with buffers at the SRAM
outputs and once without, so the top's final stage is the plain one.

.. image:: img/012-top-route.png

.. image:: img/012-top-route-region.png

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
     - figure or cause
   * - lock, size, design, structure, crossings, antenna, placement, grid, parasitics, routing,
       corners, constrained, exceptions, sdc, macros, bench, coverage, equiv, rtl, lvs
     - pass
     - ``structure`` and ``crossings`` needed the ignored motion bits and the ring input into
       partition 0 listed (first run, stopped after crossings)
   * - power, ir
     - pass
     - static drop 0.17% on VDD against 0.6%
   * - electrical
     - fail
     - the phase-gate copies' tied test enables (3.24 ns against 2.51 ns), 87 fF on the output
       FIFO's ``B_DOUT[2]`` against 64 fF, fanout 16 on the root buffers of ``jtag_tck`` and the
       ring domain clock
   * - slack (78 items)
     - fail, 64 pass
     - hold at the output FIFO's BIST address pins (-0.108 ns slow, -0.132 ns fast) in func,
       capture and mbist; in shift, setup -1.849 ns on ``ring_in_valid`` into partition 0 and
       output hold -1.256 ns; capture setup -0.077 ns
   * - clocks
     - fail
     - port skew of the ``scan_phase`` registers, 1.69 ns at the slow corner
   * - gatesim
     - fail, then pass
     - ``final/test=scan``: the bench took the words shifted through the coded port for
       packets. With the bench of 266a823, ``signoff run --only gatesim`` passes all 22 runs
       on the synthesized and final netlists.
   * - mutants
     - open
     - 25 of 30, listed
   * - drc
     - no verdict yet
     - the kit's decks were still running on the merged strip after 20 minutes when this
       record was written

The shift-power variant (``signoff run signoff/lfc_top_shift.toml --only power,ir``, bench of
266a823) passes: 14.1 mW over the random-shift window of ``test=scan`` (50.7 to 60.6 us) and
0.12% of static drop on VDD.

Own checks on the final netlists
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-check SCAN_STAGE=6_final``
     - pass in 267 s: 20 chains shift through; partition chains of 1,671 and 1,672 flops,
       top chains of 314, 1,144, 365 and 155; 24.4%, 27.3%, 24.5% and 23.8% of 28,726 scan
       flops on the four shift edges
   * - ``make gate-sim GATE_STAGE=6_final``
     - pass in 451 s: IDCODE 0x14C46001 and the register lengths, two BIST runs done 10,337
       and 10,338 core cycles after the request with no fail bit, one stuck-bit run for each
       of the 19 SRAMs setting exactly its own fail bit, and the scan flush
   * - ``make latency``
     - the largest port-to-lane latency is 10 cycles: the assertion holds at 10 and fires at 9
   * - ``make targets-check``
     - fails on partition utilization alone (57.7%); channels 39.84 um, strip 11.86:1,
       partition 2.97:1, hold buffers 0.4% (partition), 4.3% (top), 0.8% (block)
   * - ``make top-handoff``
     - wrote the block's GDS, LEF, Liberty at three corners (one session each), netlist,
       SPEF and one plain SDC per mode to ``build/handoff/lfc_top``; ``make partition-handoff``
       was not run, since the partition's stages would first be rebuilt for the later
       ``flow.sdc``
   * - ``make flat-timing``
     - fails: func +0.465 ns setup and -0.267 ns hold at the slow corner (the FIFO BIST
       address pins), shift -2.069 ns setup and -1.291 ns hold, fast hold -0.170 ns (func)
       and -0.628 ns (shift); eight sessions of 87 to 116 s on 205,082 instances

Open items
----------

The partition clock latency at the top is 3.4 ns, which leaves the top's registers 5.2 ns
late. The phase-gate copies leave their tied test enables on long wires (slew 3.2 ns). The
output FIFO's BIST address pins miss hold, and shift mode misses setup on the ring input into
partition 0 and hold on the coded and ring outputs. The top's repair stage needs the
incremental route to reach the FIFO's pins.
