Release 1.1: make signoff from an empty build folder
===================================================

Run 043 is ``make -j4 signoff`` in a fresh clone of 172e125 (``/var/cache/r043-clone``) whose
build folder (``/var/cache/r043-build``) was empty at the start. It builds both levels from the
RTL to GDS and their hand-off views, runs ``signoff run`` on both levels and their shift-power
variants, and then every own check, in one invocation. 172e125 differs from run 041's commit
4e95c05 in the latency script's mend (d5fc770) and in documents and records alone. Run 044 is the
same command at the same commit in the clone of runs 039 to 042 (``/var/cache/rel-clone``), on
their build folder, where the stage stamps found every stage up to date. The partition flow ran
at eight threads, the top's at six, and each ``signoff run`` at four jobs, in both runs.

How it ran
----------

- 21:10 to 23:27: run 043, which ended with ``signoff: every run and check passed`` after
  137 minutes.
- 21:10 to 22:46: run 044 beside it, at a niceness of 10, which ended the same way.
- From 22:51: ``signoff run --release`` on both levels, from a third clone of 172e125
  (``/var/cache/r043-rel``) whose build folder linked to run 043's, each with its own ``--out``.

Run 043's stage ends::

  partition  synth 21:10  floorplan 21:10  gplace 21:13  place 21:15  cts 21:18
             grt 21:21  route 21:33  final 21:49  views 21:50
  top        synth 21:50  floorplan 21:50  gplace 21:50  place 21:51  cts 21:52
             grt 21:55  route 22:08  final 22:18  views 22:19

The partition's ``signoff run`` ended at 22:45, the top's at 23:17, and ``flat-timing``, the last
own check, at 23:27.

The empty build repeats the kept one
------------------------------------

The stage stamps hash each stage's results. Run 043's results equal those of the kept build
(runs 036 to 039, in which the stages were last made) at every stage of the partition
from synthesis to detailed routing, and at every stage of the top but global routing, whose
database differs while its log gives the same figures line for line, and the next stage's
routed database is the same again. The final stage's results differ in the GDS alone: the final
databases (``6_final.odb``) and netlists of both levels are the same files. In the hand-off
folders:

- The LEF, the netlists, the LVS netlists, the SDC of every mode and the partition's Liberty
  views are the same files.
- The GDS files differ only in the date fields of their BGNLIB and BGNSTR records, by a
  comparison of the two files record by record made for this record and not among the
  project's checks (204 of 6,663,653 records differ in the partition, 419 of 12,331,496 in the
  top). The SPEF files differ only in their ``*DATE`` line (``diff``).
- The top's Liberty views hold the same lines in another order (their sorted lines are the
  same): the setup and hold groups of the rising and falling edge of an input come in either
  order from ``write_timing_model``.
- The scan chain description differs in its header lines, which name the build folder that it
  read; the netlist checksums in them are the same.

``runs/release-views.rst`` is the manifest of run 043's hand-off folder (``make manifest
HANDOFF_RUN=043``).

Results
-------

Partition (run 043): SIGNOFF PASS, 30 passed; lock, frozen, rebuilt and levels not applicable.
Setup +0.117 ns and hold +0.074 ns (slack 72 of 72), 57.06 mW, IR 0.041%, coverage 100% of lines
and branches, mutants 29 of 30 and 17 of 20, DRC (3 of 3) and LVS (10 of 10) clean, gatesim 24
of 24, record 20 of 20. The shift variant passed power and ir (26.63 mW, 0.013% on VSS).

Top (run 043): SIGNOFF PASS, 30 passed; lock, frozen, rebuilt and faults not applicable.
``levels`` passed on the partition's report, ``record`` 20 of 20 (excepted endpoints 9,636),
``clocks`` with the port skew of ``clk`` 0.165 ns at the slow corner::

  pass port_skew/func/slow_1p08V_125C/clk: 0.16475 ns (at most 0.5),
    u_motion.words_held[0]$_DFF_PN0_/CLK at 4.49, mean 4.655; 0 of 326 port registers over

Setup +0.263 ns and hold +0.055 ns (slack 78 of 78), 252.54 mW, IR 0.366% on VDD, coverage
99.83% and 99.72%, mutants 27 of 30 and 19 of 20, DRC with the main rules (3 of 3) and LVS (12
of 12) clean, gatesim 24 of 24, bench 17 of 17. The shift variant passed power and ir
(242.32 mW, 0.349% on VDD and 0.322% on VSS).

Every own check passed: ``latency`` (10 cycles, and the bench fails at 9), ``targets-check``
(partition 54.2%, hold buffers 0.2%, 4.6% and 0.7%), ``scan-check``, ``views-check``,
``gate-sim``, ``antenna-check`` (no gate above 220) and ``flat-timing``::

  flat_timing: func slow: result setup_wns=0.230 setup_tns=0.000 hold_wns=0.179 hold_tns=0.000
  flat_timing: func fast: result setup_wns=3.385 setup_tns=0.000 hold_wns=0.055 hold_tns=0.000
  flat_timing: scan_en slow: scan_en window: changes from 2.470 to 6.523 ns after the rising
    edge of clk are met, the procedure allows 3.700 to 5.708 ns
  flat_timing: scan_en fast: scan_en window: changes from 1.054 to 8.101 ns after the rising
    edge of clk are met, the procedure allows 3.700 to 5.708 ns

Run 044 gave the same verdicts and the same figures: the four reports of ``signoff run`` hold
the same figures as run 043's but the RTL simulation's run time, and the own checks' result
lines differ only in run times and folder names.

Release runs
------------

``signoff run --release``, from a clone of 172e125 whose build folder linked to run 043's, each
level with its own ``--out``:

- ``lfc_partition`` (22:51 to 23:24): SIGNOFF PASS, 30 passed. By the design's bench alone, as
  a release counts them: coverage 99.83% of lines and 99.78% of branches (not
  ``rtl/mbist_engine.sv:162`` and 163, the engine's fail branch), mutants 29 of 30 and 17 of 20.
- ``lfc_top`` (23:18 to 23:49, once run 043's partition report was written): SIGNOFF PASS, 30
  passed, ``record`` 20 of 20, ``levels`` on the partition's release report. By the design's
  bench alone: coverage 99.38% of lines and 99.17% of branches (missed: the fail branches of
  ``mbist_controller`` and ``mbist_engine``, and ``rtl/motion_unit.sv:220`` and 386, the rows
  ``coverage_word_distance`` and ``coverage_cosine_command`` of ``signoff/pending``), mutants 27
  of 30 and 19 of 20. The other figures are those of run 043's top.

Pictures: ``runs/img/043-block.png`` (``make release-image RELEASE_IMAGE_RUN=043`` on run 043's
build).

Still open
----------

The surviving mutants are those of run 041 (``runs/039-release-1.1-signoff.rst``, Surviving
mutants): in the partition ``rtl/packer.sv:509`` and, in control logic, ``rtl/pixel_input.sv:194``,
``rtl/pixel_input.sv:94`` and ``rtl/packer.sv:506``; at the top ``rtl/lfc_reset_sync.sv:14``,
``rtl/packer.sv:357``, ``rtl/bank_control.sv:64`` and, in control logic,
``rtl/bank_control.sv:94``. Each still wants a better test.
