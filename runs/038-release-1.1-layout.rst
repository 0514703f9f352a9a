Release 1.1 layout with the status repairs
==========================================

Run 036 is ``make -j4 signoff`` on a clean clone of 13e0dc4 in ``/var/cache/rel-clone`` with an
empty build folder ``/var/cache/rel-build``: release 1.1 with the two repairs of a core reset
against a status read (the top ring node's status byte, and ``MBIST_STATUS``). Run 038 is the
same command in that clone, brought to later commits, on run 036's build folder, where the stage
stamps redid the partition's final stage and everything after it. Neither is the release's
sign-off: both levels' records held run 034's figures.

How it ran
----------

- 09:29: run 036 started, the partition flow at eight threads. Its stages ended at synth 09:29,
  floorplan 09:30, gplace 09:33, place 09:37, cts 09:41, grt 09:47, route 10:07, final and views
  10:41.
- The partition's ECO (``flow/common/eco.tcl``) stopped in its second round, at the first move
  of the setup repair, so the database of round 1 stood::

    ECO before: slow setup -0.093 ns hold 0.179 ns
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'fanout19184/X' and net
      'net19183' at grid (1429200, 464400): found route to 1 pins, expected 5
    ECO: round 2 stopped (child process exited abnormally), so the database of round 1 stands

  ``signoff run --only ...slack...`` on that partition gave setup -0.052 ns on one endpoint
  (``u_packer.step_select[8]`` to ``u_packer.queue_data[50]``, slow corner, in func, capture and
  mbist). Run 036 was stopped at 10:58, in the top's global placement.
- 11:00: run 038 at 7104e9a, which routed every net globally again before a later round. The
  same RSZ-0074 followed, so that is not the cause and c8bc0ca takes it out.
- 11:23: run 038 again at c8bc0ca, whose round repairs again with ``-skip_buffering
  -skip_gate_cloning`` when the repair stops. It stopped on the same net, now in UnbufferMove.
- 11:46: run 038 again at 60b5bc4, which leaves buffer removal out of the second repair too.
  Round 1 repeated exactly, and round 2 sized and swapped ten cells::

    ECO: setup repair stopped (RSZ-0074), repairing again by sizing and pin swaps
    ECO repaired: slow setup 0.150 ns hold 0.179 ns

- 12:12 to 12:27: ``signoff run signoff/lfc_partition.toml --only
  exceptions,placement,routing,power,slack,constrained,size --record`` on that partition, in
  another clone with its own ``--out`` (commit 5604430).
- 12:19: the top's global placement diverged::

    [INFO GPL-1012] Total routability artificial inflation: 257208.02 (+116.91%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

  The routability loop had counted 69% of the top's tiles overflowed from its first pass. The
  top's cells fill a small part of the strip beside the partitions, and commit 5607fb7 places
  them without the loop (``GPL_ROUTABILITY_DRIVEN = 0``). The top was then built by ``make -j2
  top-handoff`` in the same clone with that one file at 5607fb7, from 12:48: gplace and place
  12:49, cts 12:50, grt 12:54 (no overflow, 22% of the resources used), route 13:06, final 13:23,
  views 13:24.
- 13:44: the partition's ``signoff run`` of run 038 ended (started 12:12).
- 13:45: ``make -j4 -o signoff-run-lfc_partition -o signoff-run-lfc_partition_shift signoff``
  in the same clone ran the top's runs and the own checks on these databases, and the top's
  recording ran beside it with the partition's report in place.

.. image:: img/038-block.png
   :alt: Run 038: partitions 0 to 3, the 40 um channels, the 19 SRAMs and placed cell area

Partition
---------

``signoff run`` from 12:12 to 13:44: SIGNOFF FAIL, 29 passed, ``record`` alone failed, on one
figure of run 034's record::

  fail excepted_endpoints: 112, recorded as 80 (within 0.02)

Slack passed 72 of 72 (setup +0.117 ns, hold +0.074 ns). Coverage was 100% and 100% (99.8% by
the design's own bench), mutants 28 of 30 and 17 of 20, gatesim 24 of 24, DRC with the extra
rules, LVS, electrical (37 of 37) and crossings (10 of 10) passed. IR drop was 0.041% at
57.06 mW. The shift variant passed power and ir.

Surviving mutants of this draw: ``interval_probability[4]`` stuck at 1 in
``rtl/coder_lane.sv:96``, bit 1 of ``send_chunks + send_words - 1`` stuck at 0 in
``rtl/packer.sv:509``, and in control logic ``mot_req_word`` after ``request_due`` stuck at 0
(``rtl/pixel_input.sv:194``), ``offered`` never reset (``rtl/pixel_input.sv:94``) and bit 2 of
``partials_left`` stuck at 0 (``rtl/packer.sv:506``).

Top
---

The top's recording from this build (commit bcb0b07): setup +0.251 ns, hold +0.054 ns,
252.15 mW with each partition at 57.06 mW, excepted endpoints 9,640 (9,536 in run 034), cells
342,608 um2, wire length 2.779 m. A first recording, with the partition's record-only report in
place, counted no partition power (23.9 mW) and was not kept.

The top's ``signoff run`` from 13:46 to 14:41: SIGNOFF FAIL, 27 passed; ``record`` failed on
run 034's excepted endpoints (9,640 against 9,536, renewed in bcb0b07), ``levels`` on the
partition's verdict, and ``clocks`` on port skew::

  fail port_skew/func/slow_1p08V_125C/clk: 0.89491 ns (at most 0.5),
    u_motion.words_held[0]$_DFF_PN0_/CLK at 3.54, mean 4.435; 49 of 326 port registers over
  fail port_skew/func/typ_1p20V_25C/clk: 0.58828 ns (at most 0.5), ...

and the same in capture and mbist. Run 034's top, placed with the routability loop, passed
``clocks``. The cause was not traced: the registers' places and the tree's branches to them were
not read. Every other check passed: crossings (17 of 17), bench (17 of 17), electrical (37 of
37), slack (78 of 78), LVS (12 of 12), DRC (main rules), coverage (99.4% and 99.2% by the
design's own bench), IR (0.37% on VDD, 0.33% on VSS), gatesim (24 of 24, ``test=resets`` among
them) and mutants (27 of 30 and 17 of 20). The shift variant passed power and ir (242.21 mW).

Surviving mutants at the top: ``u_part1.u_ring_reset.rst_stage2`` never reset
(``rtl/lfc_reset_sync.sv:14``), ``push_state != PUSH_IDLE`` stuck at 0 (``rtl/packer.sv:357``),
``u_part0.u_bank_control.done_valid`` never reset (``rtl/bank_control.sv:64``), and in control
logic ``!test_mode`` stuck at 1 and ``test_mode`` stuck at 0 in ``sram_men``
(``rtl/bank_control.sv:160``) and ``answer_valid`` stuck at 0 in ``read_start``
(``rtl/bank_control.sv:94``).

Own checks on run 038's build, all passed: ``latency`` (10 cycles), ``gate-sim``, ``scan-check``
(24 chains, 27.2% of 28,797 scan flops on ``shift_clk1``), ``views-check``, ``targets-check``
(partition 54.2%, channels 39.84 um, hold buffers 0.2%, 3.9% and 0.6%), ``antenna-check`` (no
gate above 220) and ``flat-timing``::

  flat_timing: capture slow: result setup_wns=0.251 setup_tns=0.000 hold_wns=0.328 hold_tns=0.000
  flat_timing: func fast: result setup_wns=3.435 setup_tns=0.000 hold_wns=0.037 hold_tns=0.000
  flat_timing: scan_en slow: scan_en window: changes from 2.268 to 6.361 ns after the rising
    edge of clk are met, the procedure allows 3.700 to 5.708 ns

Flat hold at the fast corner is 0.037 ns against the top's own +0.054 ns.

Next
----

Mend the top's port skew, lay out the top again, and run ``make signoff`` of the final commit
from a clean clone. Commit d6650d2 narrows the ECO's fallback to RSZ-0074 alone, so in the same
clone path with this build folder the partition's stages are up to date through routing, and its
final stage reruns.
