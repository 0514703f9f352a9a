Partition placement with timing
===============================

The partition was placed with its scan chains stitched and timed at the slow corner with the
flow SDC: 5% derates early and late on cells and nets, 0.3 ns of setup uncertainty and ideal
clocks. Scan flops are in (6,660 of them, in four chains), and the partition has no clock
gates. The stock flow repairs only the design rules at placement, so the flow now runs
``repair_timing -setup`` after detailed placement (``flow/lfc_partition/place.tcl``).
``make partition-place-report`` writes the figures below to ``3_place_timing.rpt``.

Global placement without timing spread the predictor's logic, and repair left the
interpolation path 1.95 ns short::

  -1.953     11   40  u_predictor.r1_channel[*] -> u_predictor.r2_interpolated[*]
  -0.863    102    7  hold_q -> g_lane[*].u_coder_lane.state_probability[*]
  -0.729      7   32  u_predictor.beat_age[*] -> u_predictor.r1_spatial_residual[*]
  -0.362      7    5  port part_id[0] -> u_ring_node.out_data[*]

The columns are the worst slack, the failing endpoints, the logic depth without buffers and
the register groups. The same floorplan placed with timing-driven global placement
(``GPL_TIMING_DRIVEN = 1``) kept those cones together, and the interpolation path closed with
0.49 ns to spare at the same depth. The pin rows on the north and south edges were also
spread from four to eight tracks apart, since the first congestion map showed the north row
as the hottest spot.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - utilization
   * - global placement without timing
     - -1.953
     - -49.3
     - 192
     - -
   * - with timing, same netlist
     - -0.104
     - -0.43
     - 11
     - -
   * - with timing, wider pin rows, later RTL
     - -0.335
     - -2.16
     - 11
     - 53.9%

Every failing endpoint of the last run is a path from ``part_id`` into the ring node, which
reads the pins without a register::

  -0.335      9    6  port part_id[0] -> u_ring_node.out_data[*]
  -0.326      2    6  port part_id[0] -> u_ring_node.frame_commit

  Startpoint: part_id[0] (input port clocked by clk)
  Endpoint: u_ring_node.out_data[7]$_DFF_PN0_
                                     -0.335   slack (VIOLATED)

The pins are tied at the top and never change. A run that gave them no outside delay, as for
the test controls, met timing with +0.072 ns, but the port limits of the sign-off
configuration want 7.281 ns on every such input, so the budget stays and the path is left
for the RTL.

The bank reads go from ``A_CLK`` straight into the capture registers of ``bank_control``. The
clock-to-output is 7.67 ns with the 5% derate, and the worst read has 0.88 ns of slack with
ideal clocks. It passes two wire buffers on its way, because timing-driven placement drew
some capture registers away from the banks toward their loads (234 of 251 bank data
registers are in the west channel, 198 of 208 in the east one). The worst bank input
(``A_BIST_DIN`` of ``u_bank3``) has 3.51 ns. The bank clock pins will therefore be clocked
0.8 to 1.0 ns ahead of the registers at the slow corner and at least 0.35 ns ahead at the
fast one. This is done in the clock tree step. The bank clock pins are taken off the clock
net before the tree is built, so that the tree builder does not balance them with the flops.
After the tree is built, they join it at a buffer whose insertion delay is that much shorter
than the mean register latency, by ``insert_buffer -load_pins`` on the leaf nets and ahead
of timing repair. The advance is then read at both corners. That leaves 1.7 to 1.9 ns on the
reads and 2.5 ns on the bank inputs, and it eases the bank input hold (1.05 and 0.85 ns at
the slow corner).

Utilization counts the standard cells over the core less the four banks. It was 52.8% after
global placement and 53.9% after repair, against 54% for the final netlist. Growth from
synthesis to placement was 26% (604,777 to 761,984 um2), of which scan took 16% (6,685
flops at 14.5 um2 more each). The
tree and hold repair will take the final figure above 54%, because the outline was sized
with the specification's growth of 25%. The middle third holds 54.9% of its area in cells,
under the limit of about 60%.

.. image:: img/004-partition-place.png

The congestion map (``flow/common/congestion_map.py`` on the guides of a global route in a
scratch session) shows the east bank channel's mouth as the most crowded area, where the
data of banks 2 and 3 meets the logic, and wires that run around the east banks along the
core's top and bottom edges. Global routing of the placed partition reported 3,444
overflows, against none for an earlier placement without timing (Metal2 at 64% and Metal3 at
58% then).

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          117518         73841           62.83%             1 /  2 / 675
  Metal3          227771        157761           69.26%             4 /  1 / 890
  Metal4          285194         71810           25.18%             1 /  2 / 1568
  Metal5          345472        125557           36.34%             4 /  1 / 311

.. image:: img/004-partition-congestion.png

The overflow and the capture registers that drifted from the banks are open. Not checked
here are hold, which waits for the tree, the per-mode constraints, which the early sign-off
reads, and the clock advance itself. The RTL changed between the runs of the table, so only
the first two compare the same netlist.
