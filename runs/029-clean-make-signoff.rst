make signoff from a clean clone, with the corner-RC repair
==========================================================

Run 029 is ``make -j4 signoff`` on a clean clone of main in ``/var/cache/rel-clone``, with
its build folder empty at the start. It is the first build of both levels with the
routed-database repair of cc819dc (run 028).

How it ran
----------

- 16:24: the clone was checked out at ad606d9 and ``make partition-views`` started. It was
  stopped in the placement stage and restarted as ``make partition-route``, so that the
  repair could be committed before the partition's final stage began. Synthesis, floorplan and
  global placement were kept by their stamps; placement was built again.
- 17:44: with the partition routed, the clone was brought to 3cfa2a4 and ``make -j4 signoff``
  started. No file that the stages up to routing read differs between the two commits, and the
  stamps kept those stages. Every later stage, view and check ran at 3cfa2a4.
- Threads: the partition flow at eight, the top's at six, each ``signoff run`` at four jobs.

Stage ends::

  partition  synth 16:24  floorplan 16:25  gplace 16:31  place 16:43  cts 16:50
             grt 17:05  route 17:44  final 18:43  views 18:45
  top        synth 18:45  floorplan 18:45  gplace 18:47  place 18:48  cts 18:50
             grt 18:55  route 19:13  final 19:47  views 19:48

The partition's placement has the same hash as the placement in the kept build folder (rebuilt
there by the hand-off mishap of run 027).

The repair
----------

Partition, on the extraction scaled to the corner's RC::

  ECO before: slow setup -0.171 ns hold 0.200 ns
  ECO before: fast setup 1.277 ns hold 0.086 ns
  ECO: buffered _31663_ at its driver _72037_, for place13698/A
  ECO: buffered net16612 at its driver place16613, for u_bank3.u_sram/A_DIN[19]
  ECO repaired: slow setup 0.163 ns hold 0.200 ns
  (second round)
  ECO before: slow setup 0.014 ns hold 0.215 ns
  ECO repaired: slow setup 0.165 ns hold 0.215 ns

Top::

  ECO before: slow setup 0.306 ns hold -0.045 ns
  ECO before: fast setup 3.400 ns hold -0.128 ns
  ECO: 0 port buffers and 46 macro output buffers
  ECO: 0 slew buffers at drivers
  ECO repaired: fast setup 3.400 ns hold 0.051 ns
  (second round)
  ECO before: fast setup 3.399 ns hold 0.048 ns
  ECO repaired: fast setup 3.399 ns hold 0.050 ns

The partition
-------------

The whole run (``build/signoff/lfc_partition``, 119 minutes at four jobs, beside the top's
flow)::

  PASS  electrical   37 of 37 items passed
  PASS  slack        72 of 72 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        1 of 1 items passed
  SIGNOFF PASS lfc_partition: 30 passed; not applicable: lock, frozen, rebuilt, levels

``lock`` is not applicable in a clone outside the project's working folder. The figures:

- setup +0.229 ns (run 027: +0.063 ns), hold +0.086 ns at the fast corner;
- 57.09 mW and IR 0.058%; the shift variant 26.32 mW, with power and ir passed
  (``SIGNOFF PARTIAL``, as a variant that runs those two checks alone gives);
- coverage 100% of lines and 100% of branches, mutants 90% and 90%;
- cell area 821,355 um2 as sign-off counts it, wire 2,938,396 um, no DRC marker.

The top
-------

``make targets-check``: partition utilization 54.2% (818,285 um2), channels 39.84 um, strip
11.91:1, partition 2.99:1, hold buffers 0.3% in the partition, 3.3% in the top (672 cells) and
0.6% in the block, latency 10 cycles: PASS. ``latency``, ``scan-check``, ``views-check`` and
``gate-sim`` pass.

``signoff run --only exceptions,placement,routing,power,slack,constrained,size --record`` on
this build, from a second clone whose build folder links to it: setup +0.519 ns, hold +0.042
ns at the fast corner, 336,961 um2 of cells, 2,754,500 um of wire, 9,594 excepted endpoints,
every item of slack passed.

The top's whole run (``build/signoff/lfc_top``) started when the partition's ended, at 20:53,
and ended at 22:02 (69 minutes at four jobs)::

  FAIL  antenna      0 of 1 items passed, 480 s
          fail nets: 1 nets break an antenna rule: u_motion.table_dout[6] on Metal2 at
          u_motion.bist_read_data[6]$_DFF_PN0_/D (ratio 239.29, at most 200.00)
  PASS  electrical   37 of 37 items passed, 1633 s
  PASS  slack        78 of 78 items passed, 2168 s
  PASS  lvs          12 of 12 items passed, 3026 s
  PASS  drc          3 of 3 items passed, 3433 s
  PASS  gatesim      24 of 24 items passed, 3508 s
  FAIL  record       19 of 20 items passed
          fail setup_slack_ns: 0.51932, recorded as 0.28747 (within 0.194)
  SIGNOFF FAIL lfc_top (not signed off): 28 passed; failed: antenna, record; not applicable:
  lock, frozen, rebuilt, faults

Run 027's slew on ``u_fifo.read_men`` and its hold miss into the output FIFO's
``A_BIST_ADDR[6]`` did not come back. ``ir`` passes at 0.33% with each partition at its run's
57.09 mW, and 252.12 mW in all; coverage 99.94% and 99.86%, mutants 90% and 85%, no DRC
marker. ``record`` failed on the setup slack recorded from run 026, which is now recorded again
from this build. The shift variant: 241.71 mW, IR 0.325%, power and ir pass. ``flat-timing``,
which waits for the top's run, had not ended when this record was written.

Antenna
-------

``make antenna-check`` fails::

  Strict antenna check of .../lfc_top/base/6_final.gds (lfc_top), 2 gate polygons reported
  2 over 220:
      240.2  polygon: (5830.03,622.37;5830.03,623.11;5830.16,623.11;5830.16,622.37)
      240.2  polygon: (5829.77,620.64;5829.77,621.64;5829.9,621.64;5829.9,620.64)
  antenna-check: FAIL: 2 gate polygons above 220, worst 240.2

Both gates are in ``u_motion.bist_read_data[6]$_DFF_PN0_`` (``sg13g2_sdfrbpq_1``). Its data
input has two diodes beside it. Its scan data input ``SCD`` is on the chain link
``u_motion.product_low[23]``, from the flop before it in the chain, 208 um of pin span with
153 um on Metal4. The router counts the driver's diffusion and passed it. Run 027 reported no
gate; this route put more of the link on Metal4.

Sign-off's own ``antenna`` check names the pin::

  FAIL  antenna      0 of 1 items passed
          fail nets: 1 nets break an antenna rule: u_motion.table_dout[6] on Metal2 at
          u_motion.bist_read_data[6]$_DFF_PN0_/D (ratio 239.29, at most 200.00)

The two polygons are that flop's D input gates. The net runs from the output buffer that the
repair put at the cosine table's ``A_DOUT[6]`` (``eco_macro_336285``), with 264 um of Metal2
straight into D. The two diodes beside the flop (``ANTENNA_19``, ``ANTENNA_27``) and the buffer
join that Metal2 only through Metal3, so neither protects the gate while Metal2 is etched.
OpenROAD's ``check_antennas`` on the final database reports the same ratio. The repair's log
shows one net violation left after its diode repair in each of its two rounds (``Found 1 net
violations``); which net it was in the first round was not recorded. The repair then wrote the
database all the same, since it ran the diode repair once a round and had no further step for
what that left.

The fix (``flow/common/eco.tcl``): at the start of each round the repair reads
``check_antennas`` on the routed wires and puts an ``sg13g2_buf_4`` beside each gate still over
the rule, with the gate as its only load. The long wire then ends on the buffer's input. A
third round runs when the second round's diode repair leaves a violation. Tried on a copy of
run 029's routed top as a third round (``ECO_ROUND=3``, scratch build)::

  [INFO ANT-0002] Found 1 net violations.
  ECO: buffered u_motion.bist_read_data\[6\]$_DFF_PN0_/D against the antenna rule
  ECO: 1 antenna buffers
  ECO: 3 cells new, resized or moved, 0 removed, 6 nets to reroute
  [INFO ANT-0002] Found 0 net violations.

The final report followed (``do-6_final.sdc do-6_report``), then ``signoff run
signoff/lfc_top.toml --only antenna,parasitics,electrical,slack`` from a clone whose build
folder pointed at the scratch build::

  PASS  antenna      1 of 1 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  electrical   37 of 37 items passed
  PASS  slack        78 of 78 items passed
  figures: period_ns=9.708 setup_slack_ns=0.52658 hold_slack_ns=0.042563

The strict ``antenna-check`` was not run on this database, and no build has yet run the three
rounds from the start.

Pictures: ``runs/img/029-block.png`` (``make release-image``) and
``runs/img/029-partition-route.png`` (the routed partition, power straps drawn).
