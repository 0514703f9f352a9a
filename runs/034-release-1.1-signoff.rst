Release 1.1 layout with the flow mends
======================================

Run 034 is ``make -j4 signoff`` on a clean clone of 7980f43 in ``/var/cache/run034-clone`` with
an empty build folder: release 1.1's RTL with the two mends of the flow that run 033 asked for
(200dcb6 keeps every ring-domain flop off the head of a partition scan chain, 7f755db splits a
clock buffer over the fanout limit into groups of eight). Run 035 is the same command on a clean
clone of 0e241ec, which records the partition's figures from run 034's build. Neither is the
release's sign-off (below).

How it ran
----------

- 02:52: run 034 started. The partition flow ran at eight threads, the top's at six, each
  ``signoff run`` at four jobs.
- 04:18 to 04:35: ``signoff run signoff/lfc_partition.toml --only
  exceptions,placement,routing,power,slack,constrained,size --record`` on run 034's partition,
  in another clone of 7980f43 with its own ``--out``. Commit 0e241ec holds those figures.
- 04:35: run 035 started on a clean clone of 0e241ec, beside run 034's sign-off.
- 06:46 to 06:53: the same recording on run 034's top, once the partition's report was in
  place, which the top's power reads. Commit 14a2416 holds those figures.
- The latency bench was built beside the other runs in both, and both builds stopped at the
  check's 900-second time-out (below).

.. image:: img/034-block.png
   :alt: Run 034: partitions 0 to 3, the 40 um channels, the 19 SRAMs and placed cell area

Stage ends of run 034::

  partition  synth 02:53  floorplan 02:54  gplace 02:57  place 03:02  cts 03:06
             grt 03:16  route 03:38  final 04:16  views 04:17
  top        synth 04:17  floorplan 04:17  gplace 04:20  place 04:21  cts 04:23
             grt 04:26  route 04:38  final 04:56  views 04:57

Run 035's ``6_final.odb`` equals run 034's by MD5 at both levels. Its GDS files differ only in
the time stamps of the BGNLIB record and of the BGNSTR records (202 in the partition, 415 at the
top).

Scan chains and clock repair
----------------------------

Chain 2 of the partition no longer starts on a ring-domain flop, and the path from
``scan_in[2]`` that failed run 033 is gone. The partition's worst setup path is now
``mot_ans_shift[1]`` into ``u_pixel_input.shift_q[1]`` at +0.302 ns. The top's clock repair
split every root over eight loads into as many buffers as its groups of eight need::

  Clock repair: clkbuf_0_ring_domain_clk drove 16 loads, split in 2
  Clock repair: clkbuf_0_u_fifo.clk_regs drove 16 loads, split in 2
  Clock repair: clkbuf_0_u_merger.clk drove 32 loads, split in 4
  Clock repair: clkbuf_0_jtag_tck drove 16 loads, split in 2

Repair of the extracted routing (``flow/common/eco.tcl``)::

  partition  ECO before: slow setup -0.131 ns hold 0.187 ns    fast setup 1.381 ns hold 0.074 ns
             ECO repaired: slow setup 0.162 ns hold 0.187 ns
             round 2 before: slow setup -0.553 ns             repaired: slow setup 0.216 ns hold 0.191 ns
  top        ECO before: slow setup -0.621 ns hold 0.086 ns    fast setup 3.380 ns hold -0.043 ns
             ECO repaired: slow setup 0.194 ns hold 0.267 ns    fast hold 0.058 ns
             round 2: slow setup 0.268 ns hold 0.265 ns, fast hold 0.072 ns

Sign-off
--------

Partition, run 034, ``signoff run`` from 04:17 to 05:48: SIGNOFF FAIL, 29 passed, record
failed. Slack passed 72 of 72 (setup +0.302 ns, hold +0.074 ns), coverage 100% of lines and
branches, mutants 28 of 30 and 17 of 20 in control logic, gatesim 24 of 24, crossings,
electrical, clocks, antenna, DRC with the extra rules, LVS, IR (0.041% on VDD, 0.034% on VSS at
57.5 mW). The record still held run 033's figures::

  fail excepted_endpoints: 80, recorded as 84 (within 0.02)
  fail setup_slack_ns: 0.30176, recorded as -0.062347 (within 0.194)

Top, run 034, ``signoff run`` from 05:48 to 06:45: SIGNOFF FAIL, 28 passed, ``levels`` and
``record`` failed. Slack passed 78 of 78 (setup +0.268 ns from ``u_merger.turn[0]`` to
``turn[1]``, hold +0.073 ns into the output FIFO's BIST address at the fast corner),
electrical 37 of 37 with no pin over the fanout limit, clocks 44 of 44, crossings 17 of 17,
coverage 99.83% of lines and 99.72% of branches with the extra bench, mutants 27 of 30 and 17 of
20, gatesim 24 of 24, DRC (main rules), LVS 12 of 12 and IR (0.336% on VDD, 0.331% on VSS at
253.05 mW). ``levels`` failed on the partition's verdict, and ``record`` on one figure::

  fail lfc_partition: build/signoff/lfc_partition/report.json says FAIL
  fail excepted_endpoints: 9536, recorded as 9574 (within 0.02)

Commit 14a2416 records the top from run 034's build with the partition's report in place
(``--only exceptions,placement,routing,power,slack,constrained,size --record``), which gave
the same 13 figures as the whole run.

Shift power passed at both levels: partition 26.53 mW with IR 0.016%, top 243.3 mW with IR
0.328% on VDD and 0.324% on VSS.

Own checks
----------

``make signoff`` ended at 07:04, 252 minutes after it started, with ``signoff: not signed
off: lfc_partition lfc_top latency targets-check``. ``scan-check`` (phases 24.4%, 27.3%,
24.5% and 23.8% of 28,791 scan flops), ``gate-sim``, ``views-check``, the strict
``antenna-check`` (202.7 at most, against 220) and ``flat-timing`` passed::

  mode     corner  setup WNS   hold WNS
  func     slow        0.268      0.191
  shift    slow        1.938      0.332
  capture  slow        0.268      0.265
  mbist    slow        0.268      0.191
  scan_en  slow        1.439      1.008    changes met from 2.692 to 7.147 ns after the edge
  func     fast        3.384      0.073
  shift    fast        3.384      0.104
  capture  fast        3.384      0.073
  mbist    fast        3.384      0.073
  scan_en  fast        2.545      2.602    changes met from 1.098 to 8.253 ns after the edge

``latency`` failed in both runs before it measured anything::

  latency: building the bench with the limit at 10
  latency: the build with the limit at 10 failed, see .../build/latency/limit_10/build.log

gcc was still compiling the bench's timing code, one C++ file of 16 MB, at -O1 when the
900-second time-out stopped it. Run 033 built it in seven minutes at the start of its run, with
nothing beside it. Here a scratch build ran beside run 034, and run 035's beside run 034's
sign-off. ``targets-check`` then failed on the missing latency log, with every other target
met. Commit 5f05085 compiles the bench at -O0. At that commit, on run 034's build, ``make
latency targets-check`` passed: both builds and both workload runs in 3 minutes 7 seconds,
limit 10 passing and limit 9 failing on one beat, and every target of the table below::

  partition utilization    54% within 0.5 point  54.3%                         pass
  channel u_part0/u_part1  40 um or less         39.84 um                      pass
  channel u_part2/u_part3  40 um or less         39.84 um                      pass
  strip aspect             12:1 within 10%       11.91:1                       pass
  partition aspect         3:1 within 10%        2.99:1                        pass
  hold buffers, partition  under 10%             0.3% (140 cells, 2286 um2)    pass
  hold buffers, top        under 10%             3.0% (597 cells, 9749 um2)    pass
  hold buffers, block      under 10%             0.5% (1157 cells, 18893 um2)  pass
  port-to-lane latency     10 cycles or less     10 cycles                     pass

What stays open
---------------

Run 035's partition ``signoff run`` (06:06 to 07:40) gave SIGNOFF PASS, 30 passed, with the
record of 0e241ec::

  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS lfc_partition: 30 passed; not applicable: lock, frozen, rebuilt, levels

Its top ``signoff run``, which compares with run 033's top figures (0e241ec precedes 14a2416),
and its own checks had not ended when this record was written, and the run was not taken
further. Its ``latency`` check had already failed on the build time-out. The commits after
0e241ec change no file that a flow stage reads: the top's record, the latency check, the bench
runs that reset the core in each phase of a BIST request, and documents.

Release 1.1 is signed off by one ``make signoff`` from a clean clone of its final commit, which
has the partition's record from this layout and the latency check of 5f05085.
