Partition detailed route, routed-database repair and sign-off
=============================================================

This run took ``lfc_partition`` from the clock tree to GDS at eight threads, with the
constraints of commit 7f40c48 and the RTL of d4c2dcf, which the partition has not changed
since. ``make partition-final`` ran the tree, global route, detailed route and the final
stage, which now repairs the extracted routing before the final report.

Constraints
-----------

Run 009 missed setup by 0.84 ns on ``part_id`` and ``ring_in_*`` into the ring node, because
the crossing bound drops the capture latency while the port delay counts from the registers'
mean arrival. ``part_id`` is tied at the top, so it now has a bound of one core period of its
own and a zero or 1 ns port budget. The flow cuts the ring-port paths that need both clocks at
once, as it already did in the other direction. After detailed routing the request ready
``mot_req_ready``, which passes five levels of logic before its registers, missed a quarter
cycle by 0.23 ns, and now has half the cycle on each side. The test controls have half the
cycle as well, since a whole cycle inside the partition left the top 5.6 ns short on
``scan_en`` at ``u_part3``.

Tree and routing
----------------

With ``CTS_BUF_DISTANCE`` of 200 um the registers' mean clock latency is 1.94 ns at the slow
corner and 0.95 ns at the fast one (2.41 and 1.18 ns at 100 um). The banks are clocked 0.907
to 0.915 ns early at the slow corner and 0.433 to 0.440 ns at the fast one. Global route had no
overflow and detailed route ended without violations after six iterations in 11.5 minutes::

  [INFO DRT-0199]   Number of violations = 13703.     (iteration 0)
  [INFO DRT-0199]   Number of violations = 9.         (iteration 4)
  [INFO DRT-0199]   Number of violations = 0.         (iteration 6)

.. image:: img/010-partition-route.png

The picture shows Metal2 and Metal3 only, since the straps hide everything else. The logic
fills the middle third, and the middle of the east bank channel stays empty as keepout.tcl
intends.

Repair of the routed database
-----------------------------

The first final report, with the flow's nominal extraction, had WNS -0.23 ns on
``mot_req_ready`` and broke the capacitance limit on five buffers and a bank output and the
slew limit on a bank input. ``signoff run --only timing`` on the same database found the
same electrical misses at the slow corner with 12% more capacitance. ``flow/common/eco.tcl``
now runs in the final stage: it extracts in a session of its own (extraction drops the
router's patches, which the incremental route then rejects with DRT-1010), reads the SPEF,
buffers bare ports and long macro output nets, runs ``repair_design`` with 20% margins and
``repair_timing``, legalizes only new and resized cells, reroutes their nets and repairs
antennas. A second round repairs what the new wires break. Without the SPEF read back,
``repair_design`` used no wire load (EST-0027) and found nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - global route
     - first final report
     - after two repair rounds
   * - setup WNS, slow, flow extraction (ns)
     - -0.051
     - -0.23
     - +0.102
   * - hold WNS, fast (ns)
     - +0.074
     - not read
     - +0.069
   * - slew, capacitance and fanout violations
     - not read
     - 2, 6 and 3 (fanout counts antenna diodes)
     - none
   * - cells changed by the repair
     - -
     - -
     - 13, then 0
   * - standard-cell area (um2)
     - 815,497
     - 813,546
     - 815,497

Sign-off
--------

``signoff run signoff/lfc_partition.toml`` on the repaired database passed lock, design,
size, structure, equiv, antenna, placement, crossings, grid, parasitics, bench, corners,
slack (all 72 items: setup, hold, recovery and removal in every mode at both corners),
constrained, clocks, exceptions, routing, coverage, power, macros, lvs, ir and rtl. It
failed:

- electrical: ``u_bank0.u_sram/A_DOUT[59]`` at 68.3 fF against 64 fF at the slow corner, and
  five scan ports (``scan_in[2]``, ``scan_in[3]``, ``scan_out[1:3]``) that meet flops with no
  buffer, since the chains are stitched after the ports are buffered;
- sdc: the zero port budget of ``part_id`` in shift and capture;
- gatesim: ``test=scan`` on the final netlist, where the new random shift loads the
  partitions' request registers with patterns and the top's RTL assertion in
  ``motion_unit`` fires.

The run was stopped by mistake after gatesim, together with a flow job that shared its
process group, so mutants, drc, levels, goals, faults and record gave no verdict. The repair
now also buffers bare ports and macro output nets longer than 150 um (13 of them), the
``part_id`` budget is 1 ns, the assertion holds only in functional mode, and the scan run
resets both domains after the random shift. The database was then repaired again from the
same route and signed off again; run 011 gives that result.

Open items
----------

The partition utilization is 57.6% of the core less the banks against 54%, mostly from the
clock tree (about 52,000 um2). The utilization target and the outline that 54% gives are in
the README. The tree's insertion delay and the bank advance were read in the tree stage with
placement parasitics, not from the extracted routing.
