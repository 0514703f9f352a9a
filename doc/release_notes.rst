=============
Release notes
=============

After release 1.1
=================

Release 1.1's top breaks two of the kit's rules that sign-off does not run there. Its TopMetal2
straps stood 2 um apart, against the 5 um that the recommended rule TM2.bR asks beside lines
wider than 5 um over more than 50 um (45 places), and each supply spine was one TopMetal2 bar
60 um wide, where the extra rule Slt.c.TM2 asks for a slit above 30 um (12 spines). Commit
2b72e95 sets the straps 5 um apart and draws each spine as two bars of 27 um, 6 um apart, so
each supply tap is two pin shapes of 27 by 60 um (the integration notes, Supply). The block's
outline and signal pins are as in release 1.1, and the top is laid out again from its floorplan.
The own check ``grid-drc`` runs the kit's decks with the recommended and extra rules on Metal5
to TopMetal2 of the top. Run 045, ``make -j4 signoff`` from a fresh clone of 2b72e95 with an
empty build folder, gave SIGNOFF PASS at both levels; the top's static drop is 0.380% on VDD and
0.364% on VSS, against its share of 0.6%.

Release 1.1
===========

Release 1.1 repairs eight faults of release 1.0 and times the changes of ``scan_en``. The block's
ports are unchanged. The partition's ``mot_ans_offset`` grows from 16 to 17 bits, so both
levels are laid out again. Release 1.1 is commit 172e125, signed off at both levels by run 043,
and every own check passed.

.. list-table::
   :header-rows: 1
   :widths: 34 38 28

   * - fault of release 1.0
     - repair
     - check that fails on release 1.0
   * - the offset o = +32,768 (d = cos[a] = -32,768) reached the predictor as -32,768
     - o travels in 17 bits from the motion unit to the predictor
     - ``test=temporal_off``, ``offset`` scene
   * - the TAP acted on Update-IR and Update-DR at the rising edge of TCK that leaves the state
     - every update stage acts on the falling edge of TCK in its state
     - ``test=bist_traffic``, a request with TCK held low after Update-DR
   * - a BIST request waited for good while a source stopped inside a column
     - the request closes every port at any beat, and the begun column is cut
     - ``test=bist_mid``
   * - a partition resynchronized twice stopped the block (design review S7)
     - each partition takes the motion word of the columns that it has coded
     - ``test=motion``, ``resync`` scene
   * - with TCK stopped after a BIST request, each later core reset started another run
     - a request is taken once, whatever TCK and ``rst_n`` do
     - ``test=resets``
   * - a ring reset at the commit of a core-side write could load part of the command
     - the command is taken from flops that the ring reset does not clear
     - none: zero-delay simulation and the sign-off checks cannot show it; the top's sign-off
       configuration states the path with its reason
   * - a core reset at the edge on which the top's ring node sends a core-side write's status
       byte could set both ``ack`` and ``err`` or neither, and one at a ``STATUS`` read could
       give a word count that was never held
     - the status bits, the commit and the ``STATUS`` read take the core reset and the pending
       command from ``ring_clk`` flops, and the status bits read 0 while the core is in reset
     - none: zero-delay simulation cannot show it
   * - a core reset at a Capture-DR of ``MBIST_STATUS`` could show ``done`` with some fail bits
       already cleared, which reads as a pass
     - ``done`` is shown only when two TCK samples have it, with the earlier sample's fail bits
     - none: zero-delay simulation cannot show it
   * - no timing run checked the changes of ``scan_en``
     - ``make flat-timing`` times them against the scan procedure's window, which the test
       description now gives
     - the ``scan_en`` session fails on the window that release 1.0's procedure implied

Build
-----

Run 043 is ``make -j4 signoff`` on a fresh clone of 172e125 with an empty build folder
(``runs/043-clean-make-signoff.rst``). It built both levels to GDS and their hand-off views, ran
``signoff run`` on both levels and their shift-power variants and every own check, and ended
with every run and check passed. Its final databases are byte for byte those of the build of
runs 039 to 042, in which the top's clock tree delays each gated branch of ``clk`` that comes
early against the mean of the top's registers (79ccb35), and its hand-off views differ from that
build's only in dates and in the order of some Liberty groups.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - step
     - verdict
     - figures
   * - ``signoff run`` on ``lfc_partition`` (run 043)
     - SIGNOFF PASS
     - 30 checks passed; setup +0.117 ns, hold +0.074 ns, 57.06 mW, IR 0.041%, coverage
       100% and 100%, mutants 29 of 30 and 17 of 20, antenna, DRC and LVS clean, record 20 of 20
   * - ``lfc_partition_shift`` (power and ir, run 043)
     - SIGNOFF PARTIAL, both passed
     - 26.63 mW, IR 0.013%
   * - ``signoff run`` on ``lfc_top`` (run 043)
     - SIGNOFF PASS
     - 30 checks passed; setup +0.263 ns, hold +0.055 ns, 252.54 mW, IR 0.366%, port skew of
       ``clk`` 0.165 ns, coverage 99.83% and 99.72%, mutants 27 of 30 and 19 of 20, antenna,
       DRC and LVS clean, record 20 of 20
   * - ``lfc_top_shift`` (power and ir, run 043)
     - SIGNOFF PARTIAL, both passed
     - 242.32 mW, IR 0.349%
   * - ``latency``
     - PASS
     - 10 cycles from port to lane
   * - ``targets-check``
     - PASS
     - partition 54.2%, channels 39.84 um, strip 11.91:1, hold buffers 0.2%, 4.6% and 0.7%
   * - ``scan-check``
     - PASS
     - 24 chains against the chain description, 27.2% of scan flops on ``shift_clk1``
   * - ``gate-sim``
     - PASS
     - JTAG, BIST of the 19 SRAMs, the SVF pattern with 19 stuck-bit runs, scan flush
   * - ``views-check``
     - PASS
     -
   * - ``antenna-check``
     - PASS
     - no gate above 220
   * - ``flat-timing``
     - PASS
     - four modes at both corners; setup +0.230 ns, hold +0.055 ns; ``scan_en`` changes from
       2.470 to 6.523 ns after the edge at the slow corner

``signoff run --release`` on run 043's build gave SIGNOFF PASS at both levels, 30 checks each.
By the design's bench alone, as a release counts them, coverage is 99.83% of lines and 99.78% of
branches in the partition and 99.38% and 99.17% at the top, and mutants are 29 of 30 and 17 of
20 in the partition and 27 of 30 and 19 of 20 at the top.

Release 1.0
===========

Release 1.0 is the first hand-off of Markdale-LFC to chip integration and the test team: the
block ``lfc_top`` with four hardened copies of ``lfc_partition``, its views, its test
descriptions and its integration notes. Release 1.0 is commit 4feed51. Its ``make signoff``
(run 031) signed off both levels, and every own check passed.

Build
-----

``make -j4 signoff`` ran on a clean clone of commit 4feed51 with an empty build folder (run
031; ``runs/031-clean-make-signoff.rst``), from 05:03 to 10:06 on 2026-12-26, 303 minutes.
Every stage of both levels ran at that commit. Its final databases equal those of run 030
(a2449ec) by MD5 sum, since 4feed51 changes records and documents only; 4feed51's record
holds the figures of that build, and the record check compares them.

Verdicts
--------

Run 031 at 4feed51. Each figure below is from that run's build.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - step
     - verdict
     - figures
   * - ``signoff run`` on ``lfc_partition``
     - SIGNOFF PASS
     - 30 checks passed; setup +0.213 ns, hold +0.086 ns, 57.09 mW, IR 0.058%, coverage
       100% and 100%, mutants 90% and 90%, antenna, DRC and LVS clean
   * - ``lfc_partition_shift`` (power and ir)
     - SIGNOFF PARTIAL, both passed
     - 26.32 mW, IR 0.015%
   * - ``signoff run`` on ``lfc_top``
     - SIGNOFF PASS
     - 30 checks passed; setup +0.403 ns, hold +0.062 ns, 252.04 mW, IR 0.334%, coverage
       99.94% and 99.86%, mutants 90% and 85%, antenna, DRC and LVS clean, record 20 of 20
   * - ``lfc_top_shift`` (power and ir)
     - SIGNOFF PARTIAL, both passed
     - 241.8 mW, IR 0.325%
   * - ``latency``
     - PASS
     - 10 cycles from port to lane
   * - ``targets-check``
     - PASS
     - partition 54.2%, channels 39.84 um, strip 11.91:1, hold buffers 0.3%, 3.6% and 0.6%
   * - ``scan-check``
     - PASS
     - 24 chains against the chain description, 27.3% of scan flops on ``shift_clk1``
   * - ``gate-sim``
     - PASS
     - JTAG, BIST of the 19 SRAMs, the SVF pattern with 19 stuck-bit runs, scan flush
   * - ``views-check``
     - PASS
     -
   * - ``antenna-check``
     - PASS
     - no gate above 220; the highest at 200.4
   * - ``flat-timing``
     - PASS
     - four modes at both corners; setup +0.320 ns, hold +0.062 ns

The release bars
----------------

``signoff run --release`` differs from the whole run in three ways. The extra bench
(``lfc_tb_bist``) counts neither for coverage nor for mutants. The partition leaves out the
kit's extra DRC rules, as the top already does. No row of ``signoff/pending`` may match. On run
031's build, from a clone of 4feed51:

- ``lfc_partition``: SIGNOFF PASS, 30 passed; by the design's bench alone coverage 99.83% and
  99.78%, mutants 27 of 30 and 18 of 20.
- ``lfc_top``: SIGNOFF PASS, 30 passed, ``record`` 20 of 20; by the design's bench alone
  coverage 99.49% and 99.30%, mutants 27 of 30 and 17 of 20.

Views
-----

``make handoff`` writes the views of both levels from the final databases: GDS, LEF, Liberty
and SPEF at the slow, typical and fast corners, the netlist and the netlist that LVS reads,
one SDC per mode, and the scan chain description. ``runs/release-views.rst`` is their
manifest, with each file's size and SHA-256 checksum. ``make views-check`` reads them as an
integrator would. ``doc/integration.rst`` tells how to place, power, clock and time the block,
and ``doc/test.rst`` how to run scan and memory BIST.

Known open items
----------------

- Design review items S2 and S7 (``doc/design_review.rst``), of which release 1.1 closes S7.
  For S2, a core reset alone loses the motion words that the block holds, and
  ``doc/integration.rst`` gives the rule that the chip must follow.
- ``signoff/pending`` keeps two rows that sign-off cannot judge. ``coverage_bist_fail``:
  sign-off's netlist runs plant no stuck bit, which ``make gate-sim`` does for each of the
  19 SRAMs. ``coverage_cosine_command``: an empty default item that serves no function and
  goes with the next RTL change.
- Frames shorter than five bytes are sent to the ring only while the core is quiet.
- Mutants that survive the design's own bench: in the partition 3 of 30, and 2 of the 20 in
  control logic; at the top 3 of 30 and 3 of 20, listed by each sign-off run.
