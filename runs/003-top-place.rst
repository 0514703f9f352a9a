Top placement with the partitions placed
========================================

``lfc_top`` was synthesized with ``lfc_partition`` as a black box known by its views, then
floorplanned, scan-stitched and placed. The partition views were those of
``build/lfc_partition/views`` (2,742.24 by 922.32 um, written from the partition's placed
database). The RTL changed while this run was repeated. The counts below are those of the last
run, on the working tree of commit ``e449bc1``. The commands were:

.. code-block:: sh

   make top-place-timing    # synthesis, floorplan, placement, then every mode at the slow corner
   make top-place-image     # the pictures below

Global routing was tried outside the flow on the placed database, with the flow's own layer
settings (``flow/common/fastroute.tcl``).

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - top cells after synthesis, without ABC buffers
     - 10,018 (planned 13,000), 171,032 um2, and 917 ABC buffers
   * - outline
     - 12,328.32 by 1,039.50 um (11.9:1)
   * - top cells after placement, repair included
     - 15,438 cells, 285,253 um2 (2,801 of them repeaters on the links, 65,175 um2)
   * - top scan chains (phase 0 to 3)
     - 314, 1,144, 365 and 155 flops
   * - setup WNS at the slow corner (func, capture, mbist, shift)
     - +0.153 ns in every mode, TNS 0
   * - hold WNS at the slow corner, ideal clocks
     - -0.310 ns (func), +0.231 ns (shift)
   * - global routing overflow
     - 0, with 2.95 m of wire

The worst setup paths of the functional mode start at the ``coded_ready`` and ``motion_valid``
ports, 3.9 ns after the clock at the north edge::

   clk max 0.153 Startpoint: coded_ready (input port clocked by clk) -> Endpoint: u_fifo.stored_count[9]
   clk max 0.279 Startpoint: coded_ready (input port clocked by clk) -> Endpoint: u_fifo.stored_count[8]
   clk max 0.294 Startpoint: motion_valid (input port clocked by clk) -> Endpoint: u_motion.slot_distance[20]
   clk max 0.321 Startpoint: motion_valid (input port clocked by clk) -> Endpoint: u_motion.slot_distance[18]

The hold misses are the SRAMs' address and data inputs, for example
``u_mbist.cosine_bist_addr[4]`` into ``u_motion.u_cosine.u_sram`` at -0.310 ns and
``u_merger.write_data[52]`` into ``u_fifo.u_fifo_high.u_sram`` at -0.286 ns. The SRAM clocks
are to run early once the tree is built, as the specification plans, so these are not repaired
at placement.

.. image:: img/003-top-place.png

.. image:: img/003-top-place-region.png

The first picture shows the strip with partitions 0 to 3 and the top region in the middle, the
second the top region: the cosine table at the lower left, the output buffer pair at the right
with its capture registers in the channel between the two SRAMs, and the logic under the north
edge. The TopMetal2 tabs at the middle of both long edges are two of the twelve supply taps.

What changed
------------

Before the partition's views existed, the top was placed with a stand-in abstract of the
planned size and timing views written from the partition's synthesized netlist. Those views
carried the unbuffered clock and reset nets of that netlist (a clock pin of 19 pF, 41 ns of
insertion delay and a 174 ns setup time on ``rst_n``), which gave slacks of -36 ns and
-166 ns. Their clock and reset arcs were replaced by hand for those runs only. With them the
top placed at +0.43 ns with no routing overflow.

``scan_phase`` first stood on the east edge, 5.9 mm from its register, and missed its 4.4 ns
output budget by 0.74 ns. It is a core clock output, so it now stands next to ``clk`` at the
middle of the north edge.

In the functional mode the top's ring node registers were clocked by ``clk`` as well as
``ring_clk``, because the ring clock mux's Liberty has no condition on its arcs, so
``func.sdc`` now cuts the mux's phase input. The partitions' views check their ring pins
against both clocks, since the partition's own mux puts its ring flops on ``clk`` in test mode,
so the ring ports' 20 ns budget met the 9.708 ns bound of the ring and core crossing and missed
by 11.9 ns. Those port paths are now bounded by one ring period. False paths through the
partitions' pins served first, but the early sign-off run reads a crossing without a bound as a
fault and found that they match no path.

The first floorplan with the real views stopped in the power grid::

   [WARNING PDN-0178] Remaining channel (4.8000, 3.5600) - (5588.6000, 15.6200) on TopMetal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The partition's abstract obstructs TopMetal1 over its whole area, so the rows below the
partitions could reach only the VSS strap. The TopMetal2 straps now come in VSS and VDD pairs
2 um apart, and the channel below the partitions is 26.46 um, so that the lowest pair lies in
it. A try without rows there passed the grid, but the pixel ports' buffers then went to the
north channel and back, and global routing overflowed by 87,867.

The scan ports missed by up to 4.7 ns in the functional mode, where they were timed on the core
clock: partition 0's chains cross 12 mm to the east edge. The tester uses the scan ports only
in shift, where each chain has its own 38.832 ns phase, so the functional, capture and flow
constraints drop their setup and keep hold.

Synthesis leaves the merger's wide selects on chains of ``sg13g2_buf_1``, and its turn counter
missed by 0.44 ns. Setup is now repaired after the placement's buffering
(``flow/lfc_top/repair.tcl``). The north channel then overflowed by 14,100, with the links of
two partitions and the scan chains side by side next to the top region. The channel was widened
from 71.82 to 90.72 um and the chains moved to the channel below the partitions.

Port buffers and repair buffers were left off the supply nets (9,924 pins), which the grid check
``flow/common/check_placed.tcl`` found, and cutting the tap gaps left stray Metal5 via pieces
(``PSM-0069``). Both were fixed, and the check passes.

.. list-table::
   :header-rows: 1

   * - step
     - func setup WNS (ns)
     - hold WNS (ns)
     - overflow
   * - stand-in views
     - +0.430
     - -0.291
     - 0
   * - real views, no rows below the partitions, scan ports still timed
     - -4.707
     - -0.381
     - 87,867
   * - scan ports without setup in func
     - +0.134
     - -0.381
     - 87,867
   * - pairs of TopMetal2 straps, 26.46 um channel below the partitions
     - -0.440
     - -0.357
     - 14,072
   * - setup repair after buffering
     - +0.160
     - -0.352
     - 14,100
   * - 90.72 um north channel, chains below the partitions
     - +0.237
     - -0.323
     - 0
   * - supply and grid fixes, reset port delays, flow constraints as above
     - +0.275
     - -0.312
     - 0
   * - ring port bounds, RTL of ``e449bc1``
     - +0.153
     - -0.310
     - 0

Open and unchecked
------------------

The constraint check (``flow/common/check_constraints.tcl``) passes for the flow, functional and
BIST constraints, and ``flow/common/check_placed.tcl`` passes. In shift and capture the
constraint check fails on 44 endpoints, the partitions' ring inputs, ``rst_n`` and
``ring_rst_n``, which the views check only against ``ring_clk``, and on the partitions'
``ring_clk`` pins, which these modes hold still. Views written with ``test_mode`` held high would
time them.

Against the flow constraints the placement ends at -1.86 ns, on ``scan_en`` and ``test_mode``
from the west edge into partition 3. Both are constants in every sign-off mode.

The top's chains are uneven because the units are assigned to phases whole, and the merger
alone holds 1,144 flops on phase 1. The share of scan flops on each shift edge was not counted.

``signoff run signoff/lfc_top.toml --early build/lfc_top/placed.odb`` passes every check it
judges (lock, constrained, sdc, exceptions) with ``SIGNOFF PARTIAL``. It notes that the three
resets are timed by ``set_max_delay`` alone, with no port budget.

Not run: clock tree synthesis, detailed routing, IR drop and the placed timing at the fast
corner.
