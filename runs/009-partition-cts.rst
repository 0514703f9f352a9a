Partition clock tree and global route
=====================================

This run built the clock tree of ``lfc_partition`` with the bank clock pins clocked early,
and took the partition through global route without overflow. ``make partition-cts`` and
then ``make partition-grt`` made it at four threads on the RTL of commit d4c2dcf.

Bank clock advance
------------------

The bank clock pins (``A_CLK`` and ``A_BIST_CLK`` of ``u_bank0`` to ``u_bank3``) are taken
off ``clk`` before the tree is built (``flow/lfc_partition/bank_clock_detach.tcl``), so that
the tree builder does not balance them with the registers. After the tree,
``flow/lfc_partition/clock.tcl`` hangs each bank on a tap of the register tree through a
``sg13g2_buf_16`` placed beside the tap's driver, which drives the wire to the bank. It tries
the taps whose arrival is nearest the target advance of 0.9 ns, times each try at both
corners and keeps the first that gives 0.8 to 1.0 ns at the slow corner and at least
0.35 ns at the fast one. Taps that already drive eight loads are skipped, because the kit's
fanout limit of 8 holds on clocks too. The SDC is then read again with
``::clock_tree_built`` set and timing is repaired.

Two earlier versions failed at global route. The first also accepted taps on the delay chain
that the tree builder puts ahead of the ring clock mux. Banks 0 and 1 took such a tap and had
0.94 ns at the tree, but at global route the chain ran 0.1 ns later and the register tree
0.2 ns earlier, which left 0.64 ns and a hold miss of -0.244 ns on
``u_bank0.u_sram/A_DIN[48]``::

  u_bank0.u_sram/A_CLK   advance slow 0.644 fast 0.274
  u_bank2.u_sram/A_CLK   advance slow 0.875 fast 0.396

Only taps that reach registers through buffers are now used. The second version put the
bank's buffer at the bank, so the wire of up to a millimetre hung on a tap that clocks a
quarter of the registers. At global route that skewed the tree, and hold repair found 261
failing endpoints and was still at -0.712 ns on ``u_mbist_engine.bist_men`` (``SCD``) after
40 iterations, when it was stopped. The first version had needed 19 hold buffers there. The buffer now sits at the tap. The advance at the
tree, with placement parasitics, is:

.. list-table::
   :header-rows: 1

   * - bank
     - tap
     - slow (ns)
     - fast (ns)
   * - ``u_bank0``
     - ``clknet_2_1_0_clk_regs``
     - 0.999
     - 0.491
   * - ``u_bank1``
     - ``clknet_2_0_0_clk_regs``
     - 0.995
     - 0.487
   * - ``u_bank2``
     - ``clknet_2_2_0_clk_regs``
     - 0.941
     - 0.443
   * - ``u_bank3``
     - ``clknet_2_2_0_clk_regs``
     - 0.982
     - 0.481

Banks 0 and 1 sit close to the top of the window at the tree, and moved to 0.956 and 0.939 ns
at global route.

The mean register latency is 2.41 ns at the slow corner and 1.18 ns at the fast one. The
tree has 19 levels of ``sg13g2_buf_16`` from the port to a leaf with ``CTS_BUF_DISTANCE`` of
100 um. A trial with 200 um gave 1.95 and 0.96 ns, with every bank still inside its window
(0.81 to 0.96 ns slow), but it was not carried through global route.

Global route overflow
---------------------

The placement of run 006 gave 4,701 overflows in a global route with the flow's layer
adjustments, and the database after the tree had not converged after three rounds of 50
extra iterations (30 minutes). Almost all of it was over the east banks, where there is no
capacity at all::

  east channel, horizontal, on tracks      326
  over the east banks, horizontal         1183
  over the east banks, vertical           3046
  west channel                               0

The router sent nets around the east banks because the east channel mouth was full. Counted
on the guides, 1,024 horizontal segments crossed the line at the mouth of the east channel,
against about 740 tracks there (Metal3 at 0.5 and Metal5 at 0.15 over 32 routing cells). The
west mouth had 702. Every bank net of a pair must pass its mouth, and the east channel also
held 86,000 um2 of packer, write-back and lane logic (west 91,000 um2, with more of the bank
registers) whose wires to the middle took the rest. Lower Metal3 adjustments do not reach
1,024 tracks (0.3 gives about 850), and a trial at 0.3 on the tree database had not converged
after two rounds.

The fix keeps logic out of the middle of the east channel: a placement blockage from the
banks' halo to the core's east edge, leaving 40 um bands along both pin rows
(``BANK_REGISTER_BAND``) for the bank registers (``flow/lfc_partition/keepout.tcl``). Those
cells are placed in the middle third instead, and the east channel keeps 32,000 um2 of cells
at global placement. The placed setup WNS with ideal clocks went from -0.010 to +0.065 ns. A
global route of the legalized global placement had no overflow, and so did the flow's own global
route after the tree::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal2          117518         72930           62.06%             0 /  0 /  0
  Metal3          227771        150435           66.05%             0 /  0 /  0
  Metal4          285194         55860           19.59%             0 /  0 /  0
  Metal5          345472        130033           37.64%             0 /  0 /  0

Global routing took 59 s, against 8 minutes with the congestion. The layer adjustments are unchanged.

.. image:: img/009-partition-congestion.png

Timing
------

Setup at the slow corner fails only on a bound from ``crossings.sdc``. The ring node
registers ``part_id`` and ``ring_in_*`` on ``ring_clk``, and ``flow.sdc`` also clocks those
ports by ``clk``. Their input delay then counts from the registers' mean arrival (2.41 ns),
while ``set_max_delay -ignore_clock_latency`` drops the capture clock's latency, so the tree
costs those paths its whole insertion delay::

  -1.264      1    0  port part_id[0] -> u_ring_node.node_id_q[*]
  -1.005      1    2  port ring_in_valid -> u_ring_node.frame_skip

The same paths meet timing on ``clk`` with +0.478 ns. They need a change of constraints, not
of the tree. ``func.sdc`` keeps the ring ports on ``ring_clk`` alone, but ``part_id`` into
``node_id_q`` has the same form there.

.. list-table::
   :header-rows: 1

   * - figure
     - run 006 placement, tree
     - east channel blocked, tree
     - east channel blocked, global route
   * - placed setup WNS, ideal clocks (ns)
     - -0.010
     - +0.065
     - -
   * - setup WNS on ``clk``, slow (ns)
     - -0.229
     - not read
     - +0.064
   * - setup WNS of every group, slow (ns)
     - -1.264
     - -1.176
     - -0.840
   * - hold WNS, slow (ns)
     - +0.077
     - +0.224
     - +0.078
   * - hold WNS, fast (ns)
     - +0.050
     - +0.054
     - -0.038
   * - hold buffers, share of cell area
     - 143, 0.30%
     - 104, 0.22%
     - 123, 0.26%
   * - bank advance, slow (ns)
     - 0.938 to 0.957
     - 0.941 to 0.999
     - 0.883 to 0.956
   * - bank advance, fast (ns)
     - 0.452 to 0.489
     - 0.443 to 0.491
     - 0.403 to 0.440
   * - global route overflow
     - 4,701 (placement)
     - 0 (placement)
     - 0

The first column used the first version of the clock script. The last column was read in a
separate session from the written database and its guides, with global-route parasitics.
The flow's own hold repair at global route ended at +0.050 ns with 17 new buffers, but that
session reads -0.038 ns at the fast corner on the scan input of
``u_predictor.r2_interpolated[2]``, so fast-corner hold is not yet closed at this stage.
The cell area is 815,968 um2, or 57.7% of the core less the banks.

Open items
----------

Detailed route was not started, because setup misses the crossing bound by more than
0.1 ns and fast-corner hold reads -0.038 ns at global route. The ``mot_req_ready`` input still feeds ``answers_stale`` before a flop. It missed by
0.229 ns on the tree of run 006 and meets by 0.064 ns here. The west channel mouth is now the
most crowded area of the picture, with no overflow. The lower delay of a tree with
``CTS_BUF_DISTANCE`` of 200 um would shrink the crossing misses by about 0.46 ns, but does not
remove them. The advance and the slack were read with placement
and global-route parasitics, not extracted ones, and port skew against the specification's
limits was not checked.
