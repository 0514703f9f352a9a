Release 1.1 sign-off
====================

Run 039 lays out the top again with the clock repair of 79ccb35 and runs ``make -j4 signoff``
in the clone ``/var/cache/rel-clone`` at 4af238b, on the build folder of runs 036 and 038
(``/var/cache/rel-build``), where the stage stamps found every stage up to date. Run 040 is
``make -j4 -o signoff-run-lfc_partition -o signoff-run-lfc_partition_shift signoff`` in the same
clone at 3b2905c, after the top's record was renewed from run 039's build, and takes the
partition's runs of run 039 as done.

Cause
-----

Run 038's top failed ``clocks`` on the skew of ``clk`` at its port registers, 0.895 ns against
0.5 ns at the slow corner, with ``u_motion.words_held[0]`` at 3.54 ns against a mean of
4.435 ns. Its tree step had logged the cause::

  Clock repair: no net near the mean for u_motion.answer_offset\[0\]$_DFFE_PN0P_, 0.826 ns off

for each of the motion unit's 316 registers. All of them hang on the phase 0 gate
``u_scan_clocks.g_phase[0].u_gate.u_gate``, whose branch the tree builder left 0.8 ns shorter
than the rest. The repair could only move a register up its own branch, which makes it earlier.

Fix
---

The tree step (``flow/lfc_top/clock.tcl``) now groups the top's registers of ``clk`` by the
first cell above them that is not a buffer, and puts buffers after that cell while the group's
mean comes more than half a buffer before the mean of all the top's registers. Delaying one
group moves the mean, so the groups are measured again in a second pass::

  Clock repair: pass 1, 316 registers behind u_scan_clocks.g_phase\[0\].u_gate.u_gate
    (sg13g2_slgcp_1) off the mean by slow +0.793, fast +0.325 ns
  Clock repair: registers behind u_scan_clocks.g_phase\[0\].u_gate.u_gate delayed by 12
    buffers, now slow +0.046, fast -0.013 ns off
  Clock repair: pass 2, 365 registers behind u_scan_clocks.g_phase\[2\].u_gate.u_gate
    (sg13g2_slgcp_1) off the mean by slow +0.303, fast +0.120 ns
  Clock repair: registers behind u_scan_clocks.g_phase\[2\].u_gate.u_gate delayed by 5
    buffers, now slow +0.030, fast -0.002 ns off

On run 038's placement, every register of ``clk`` lay within -0.22 to +0.35 ns of the mean at
global route, where the output FIFO had reached 0.47 ns early without the second pass (a trial
in a scratch build, timed on the global route's parasitics).

How it ran
----------

- 15:20: ``make partition-handoff`` in the clone at cc58204. d6650d2 changed the ECO script, so
  the partition's final stage ran again. Its ECO took the same RSZ-0074 fallback in round 2, and
  the partition's Liberty views, LEF and latency files came out byte for byte as in run 038 (the
  GDS differs in its time stamps).
- 15:30 to 16:00: ``make -j2 top-handoff`` at 79ccb35, from the tree stage on: cts 15:33, grt
  15:36, route 15:49, final 15:59, views 16:00.
- 16:09: run 039, ``make -j4 signoff`` at 4af238b, which changes only the integration notes.
  The partition's ``signoff run`` ended at 17:04 and the top's at 17:48.
- 17:50: ``signoff run signoff/lfc_top.toml --only
  exceptions,placement,routing,power,slack,constrained,size --record`` in another clone with its
  own output folder and run 039's partition report in place (commit 3b2905c).
- 17:56: run 040 at 3b2905c. The clone's ``runs/release-views.rst`` held the manifest that run
  039's hand-off had written, which the hand-off writes again.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - figure
     - run 038
     - runs 039 and 040
   * - top port skew of ``clk``, slow corner
     - 0.895 ns, 49 of 326 port registers over 0.5 ns
     - 0.165 ns, none over
   * - top port skew of ``clk``, fast corner
     - 0.423 ns
     - 0.091 ns
   * - top setup, hold
     - +0.251 ns, +0.054 ns
     - +0.263 ns, +0.055 ns
   * - top cells
     - 342,608 um2
     - 346,182 um2
   * - top power, IR drop on VDD
     - 252.15 mW, 0.37%
     - 252.54 mW, 0.366%
   * - hold buffers in the top
     - 3.9% (803 cells)
     - 4.6% (957 cells)
   * - flat timing, setup and hold
     - +0.251 ns, +0.037 ns
     - +0.230 ns, +0.055 ns
   * - ``scan_en`` changes, slow corner
     - 2.268 to 6.361 ns
     - 2.470 to 6.523 ns

Partition, run 039: SIGNOFF PASS, 30 checks passed, ``record`` 20 of 20. Setup +0.117 ns and
hold +0.074 ns (72 of 72), 57.06 mW, IR 0.041%, coverage 100% and 100% (99.8% and 99.8% by the
design's own bench), mutants 29 of 30 and 17 of 20, gatesim 24 of 24, DRC with the extra rules
and LVS clean. The shift variant passed power and ir (26.63 mW, 0.013%).

Top, run 039: SIGNOFF FAIL, 29 passed. ``clocks`` passed 44 of 44 and ``levels`` passed on the
partition's run. ``record`` alone failed, on run 038's figure::

  fail excepted_endpoints: 9636, recorded as 9640 (within 0.02)

The new tree changed which endpoints the exceptions cover, so the record was renewed (3b2905c).

Top, run 040 (17:56 to 18:38): SIGNOFF PASS, 30 checks passed, among them ``record`` 20 of 20,
``levels`` (the partition's run 039 report says PASS), ``clocks`` 44 of 44::

  pass port_skew/func/slow_1p08V_125C/clk: 0.16475 ns (at most 0.5),
    u_motion.words_held[0]$_DFF_PN0_/CLK at 4.49, mean 4.655; 0 of 326 port registers over

slack 78 of 78 (setup +0.263 ns, hold +0.055 ns), electrical 37 of 37, crossings 17 of 17,
bench 17 of 17, coverage 99.83% and 99.72% (99.4% and 99.2% by the design's own bench), IR
0.366% on VDD and 0.329% on VSS at 252.54 mW, gatesim 24 of 24, mutants 27 of 30 and 17 of 20,
DRC with the main rules and LVS (12 of 12) clean. The shift variant passed power and ir
(242.32 mW, 0.349%). Run 039's top report gives the same items in every other check.

Every own check passed in run 039: ``latency`` (10 cycles, and the bench fails at 9),
``gate-sim``, ``scan-check`` (24 chains, 27.2% of 28,797 scan flops on ``shift_clk1``),
``views-check``, ``targets-check`` (partition 54.2%, channels 39.84 um, hold buffers 0.2%, 4.6%
and 0.7%), ``antenna-check`` (no gate above 220) and ``flat-timing``::

  flat_timing: func slow: result setup_wns=0.230 setup_tns=0.000 hold_wns=0.179 hold_tns=0.000
  flat_timing: func fast: result setup_wns=3.385 setup_tns=0.000 hold_wns=0.055 hold_tns=0.000
  flat_timing: scan_en slow: scan_en window: changes from 2.470 to 6.523 ns after the rising
    edge of clk are met, the procedure allows 3.700 to 5.708 ns

Run 040 ran every own check again on the same databases, with the same figures, and ended::

  signoff: every run and check passed

Runs 041 and 042
----------------

Run 041 is ``make -j4 signoff`` in the same clone and build at 4e95c05, which adds a check to
``test=scan`` (the partition banks must stay disabled in test mode, 83fca2d) and renews the
bench figures that it moves (693edc4). It ran from 18:39 to 20:15 without a break. Both levels
gave SIGNOFF PASS with 30 checks: the partition with mutants 29 of 30 and 17 of 20, the top with
mutants 27 of 30 and 19 of 20 (the two ``sram_men`` survivors now caught), slack, clocks and
record as in runs 039 and 040. ``scan-check``, ``flat-timing`` (the same figures), ``gate-sim``,
``antenna-check`` and ``views-check`` passed. ``latency`` failed, and ``targets-check`` with it,
since it reads the latency figure::

  latency: the build with the limit at 10 failed, see .../build/latency/limit_10/build.log
  %Error: tb/lfc_tb.sv:275:5: Package/class for ':: reference' not found: 'kit_sram_bench'

The latency check built the bench with the kit's SRAM macro models, whereas sign-off builds it
with the bench's own models around the kit's cores, where the new package lies. d5fc770 builds
it as sign-off does. Run 042 is ``make -o ... signoff`` in the same clone at d5fc770 with every
step of run 041 but these two taken as done. Both passed (10 cycles, and the bench fails at 9),
and the run ended::

  signoff: every run and check passed

``make manifest HANDOFF_RUN=042`` wrote ``runs/release-views.rst`` from that hand-off folder.

Surviving mutants
-----------------

Partition: bit 1 of ``send_chunks + send_words - 1`` stuck at 0 (``rtl/packer.sv:509``), and in
control logic ``mot_req_word`` after ``request_due`` stuck at 0 (``rtl/pixel_input.sv:194``),
``offered`` never reset (``rtl/pixel_input.sv:94``) and bit 2 of ``partials_left`` stuck at 0
(``rtl/packer.sv:506``). Run 038's survivor in ``rtl/coder_lane.sv:96`` was proved equivalent in
this draw.

Top: ``u_part1.u_ring_reset.rst_stage2`` never reset (``rtl/lfc_reset_sync.sv:14``),
``push_state != PUSH_IDLE`` stuck at 0 (``rtl/packer.sv:357``),
``u_part0.u_bank_control.done_valid`` never reset (``rtl/bank_control.sv:64``), and in control
logic ``!test_mode`` stuck at 1 and ``test_mode`` stuck at 0 in ``sram_men``
(``rtl/bank_control.sv:160``) and ``answer_valid`` stuck at 0 in ``read_start``
(``rtl/bank_control.sv:94``). Run 041's bench catches the two in ``sram_men``. The others are
reasoned, not proved, to change no port behaviour that the interface fixes: ``rst_stage2``
delays the clear of partition 1's ``temporal_off`` by at most one ``ring_clk`` cycle after a ring
reset, ``done_valid`` is a shift register that clears itself within the five clock edges of any
reset of the minimum length, ``prepared`` is high whenever ``push_state`` is not idle, and the
late read start of bank 1 still returns its data before beat 1 of the next column.

Not run
-------

``signoff run --release`` was not run on this build. Run 043 (``runs/043-clean-make-signoff.rst``)
is release 1.1's run from an empty build folder, with the release runs. Run 041's ``gatesim`` was the first gate-level run of the new ``test=scan``
check in sign-off; before it, ``signoff run --only gatesim`` on both levels in a scratch clone
of that test passed 24 of 24.
