First layout of release 1.1
===========================

Run 033 is ``make -j4 signoff`` on a clone of main in ``/var/cache/run032-clone`` with an empty
build folder, the first layout of both levels with release 1.1's RTL: the 17-bit motion offset,
the TAP's update stages on the falling edge of TCK, the BIST hold at any beat, the column count
that chooses each partition's motion word, the request taken once, and the ring node's command
taken from flops that the ring reset does not clear. It found two faults of the flow, and it is
not the release's sign-off run.

How it ran
----------

- 21:40: ``make -j4 signoff`` at 7d6a0d0. The partition's global route stopped at 21:58 (below).
- 22:09: the same command again at 9103924, which sets Metal3's global-route adjustment to
  0.45. Every stage ran again, since the flow's settings name the changed file.
- 23:10 and 00:04: the clone was brought forward to b7d6652 and then to a99c165 (testbench,
  pending rows, documents, and the ``scan_en`` session of flat timing). Neither touched a file
  that a flow stage reads, and no stage ran again. The partition's ``signoff run`` started at
  23:32 with the testbench of b7d6652, the top's with that of a99c165.
- The partition flow ran at eight threads, the top's at six, each ``signoff run`` at four jobs.

.. image:: img/033-block.png
   :alt: Run 033: partitions 0 to 3, the 40 um channels, the 19 SRAMs and placed cell area

Stage ends::

  partition  synth 22:10  floorplan 22:10  gplace 22:13  place 22:17  cts 22:21
             grt 22:31  route 23:00  final 23:29  views 23:30
  top        synth 23:30  floorplan 23:30  gplace 23:32  place 23:33  cts 23:34
             grt 23:38  route 23:49  final 00:04  views 00:05

Partition global route
----------------------

At 7d6a0d0 the first global route had no overflow, with Metal2 at 62% and Metal3 at 64% of their
derated capacity and Metal4 at 19%. ``repair_design`` then added 40 buffers on 21 nets, and the
incremental route stopped::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
  violation type: Horizontal congestion
  comment: capacity:19 usage:20 overflow:1
  bbox = (748.8000, 568.8000) - (756.0000, 576.0000) on Layer -

The cell lies beside bank 0, where bank data, coder lane and bank control nets meet. With
Metal3's adjustment at 0.45 in place of 0.5, the route at 9103924 ended with no overflow (Metal2
62.4%, Metal3 61.7%, Metal4 19.4%, Metal5 32.1%), and detailed routing with no violation.

Repair and timing
-----------------

The repair of the extracted routing (``flow/common/eco.tcl``), both rounds::

  partition  ECO before: slow setup -0.364 ns hold 0.211 ns     fast setup 1.365 ns hold 0.073 ns
             ECO repaired: slow setup -0.099 ns hold 0.211 ns   fast setup 1.324 ns hold 0.073 ns
             round 2 before: slow setup -0.513 ns               repaired: slow setup -0.110 ns
  top        ECO before: slow setup -0.274 ns hold 0.128 ns     fast setup 3.367 ns hold -0.031 ns
             ECO repaired: slow setup 0.284 ns hold 0.325 ns    fast setup 3.367 ns hold 0.051 ns
             round 2 repaired: slow setup 0.361 ns hold 0.328 ns, fast hold 0.056 ns

The partition's last miss is one path, from ``scan_in[2]`` to the scan input of
``u_ring_node.frame_address[2]``, the first flop of chain 2. The ring flops run on ``ring_clk``
in the functional and BIST modes, so the path is a crossing from ``clk``, bounded by one core
period, from a port whose budget keeps three quarters of the period outside the partition. The
repair cannot shorten a path of one wire. Sign-off read the same miss (below).

Sign-off
--------

Partition, ``signoff run`` from 23:32: SIGNOFF FAIL, 28 passed, among them bench, coverage
(100% and 100%), mutants, gatesim, crossings, equiv, electrical, routing, antenna, power, IR, DRC
and LVS. ``slack`` failed two items::

  fail setup/func/slow_1p08V_125C: -0.062347 ns (at least 0), scan_in[2] to u_ring_node.frame_address[2]$_DFFE_PP_/SCD; 1 of 14018 endpoints miss
  fail setup/mbist/slow_1p08V_125C: -0.062347 ns (at least 0), scan_in[2] to u_ring_node.frame_address[2]$_DFFE_PP_/SCD; 1 of 14018 endpoints miss

``make views-check`` failed on the same pin::

  check_views: FAIL, lfc_partition: scan_in[2] has a hold_rising arc from ring_clk that no mode times or bounds
  check_views: FAIL, lfc_partition: scan_in[2] has a setup_rising arc from ring_clk that no mode times or bounds

Release 1.0's partition passed the same items (run 031); which flop headed its chain 2 was not
looked up. A false path on the scan inputs in the functional and BIST modes, tried on
this build with ``--only sdc,constrained,exceptions,slack``, passed ``slack`` (72 of 72) but
failed ``constrained``, since the crossing then has no bound (``clk to ring_clk: no bound on the
paths to u_ring_node.frame_address[2]$_DFFE_PP_/SCD``). It was not kept. Commit 200dcb6 keeps
every ring-domain flop off the head of a partition chain (``keep_off_start`` in
``flow/common/scan.tcl``). A partition placed with it starts chain 2 on
``u_bank_control.second_word[0]`` and keeps chains 0, 1 and 3 as they were.

The partition's ``record`` failed too, on release 1.0's figures (setup slack, wire length
3.06 m against 2.94 m, excepted endpoints 84 against 96). Commit c133450 records both levels
from this build.

Top, ``signoff run`` from 00:53: SIGNOFF FAIL, 27 passed, among them crossings (17 of 17, with
the TAP's falling-edge stages and the request logic of 1ea0fc9), slack (78 of 78, setup
+0.384 ns, hold +0.056 ns), equiv, coverage, mutants, gatesim, antenna, DRC, IR and LVS.
``levels`` failed because the partition's run failed, and ``record`` because the record still
held release 1.0's figures (``excepted_endpoints`` 9,574 against 9,596). ``electrical`` failed
the fanout limit in every mode and corner (12 items)::

  fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_merger.clk/X 16 (at most 8), clkbuf_split_2/X 16 (at most 8)

The tree builder gave the root of ``u_merger.clk`` (1,144 sinks) 32 loads, and the top's clock
repair split each buffer over the limit once, into two halves::

  Clock repair: clkbuf_0_u_merger.clk drove 32 loads, split with clkbuf_split_2

Commit 7f755db splits such a buffer into as many buffers as groups of eight loads need and
checks again until none is over. Trees of 9 to 16 loads split as before.

Own checks
----------

``make signoff`` ended at 02:05 with ``signoff: not signed off: lfc_partition lfc_top
views-check``. Both shift variants passed power and ir. ``latency``, ``targets-check``
(partition 54.3%, channels 39.84 um, strip 11.91:1, hold buffers 0.3%, 3.2% and 0.5%),
``scan-check`` (phases 24.4%, 27.3%, 24.5% and 23.8%), ``gate-sim``, the strict
``antenna-check`` and ``flat-timing`` passed, the last with its new ``scan_en`` session::

  mode     corner  setup WNS   setup TNS   hold WNS    hold TNS
  func     slow        0.140       0.000      0.214       0.000    PASS
  scan_en  slow        1.139       0.000      1.235       0.000    PASS
  func     fast        3.368       0.000      0.056       0.000    PASS
  scan_en  fast        2.402       0.000      2.680       0.000    PASS

So this layout meets the scan procedure's window for ``scan_en`` at both corners with more than
a nanosecond to spare at each end.

Trials of the two mends
-----------------------

The top of this build, taken again from its placed database with 7f755db's clock repair
(``do-cts`` to ``do-gds`` at six threads, on the same partition views): the root of
``u_merger.clk`` split in four, and ``signoff run --only electrical,slack,clocks,constrained``
passed all four (electrical 37 of 37, slack 78 of 78 at setup +0.264 ns and hold +0.048 ns,
clocks 44 of 44).

The partition with 200dcb6's chain order, rebuilt at four threads from synthesis in another
build folder: chain 2 starts on ``u_bank_control.second_word[0]``, and the repair of the
extracted routing ends at setup +0.216 ns and hold +0.074 ns in the flow's constraints.
The repair went on to a third round, and neither its final report nor a ``signoff run`` on it
had ended when this record was written, so ``slack`` and ``views-check`` were not run on it.

Neither trial is a sign-off of release 1.1, which needs one ``make signoff`` from a clean clone
of its final commit.
