=============
Release notes
=============

Release 1.0
===========

Release 1.0 is the first hand-off of Markdale-LFC to chip integration and the test team: the
block ``lfc_top`` with four hardened copies of ``lfc_partition``, its views, its test
descriptions and its integration notes. It is not yet made. The last ``make signoff`` fell
short at the top on one antenna violation, whose repair is committed since (1b68a0b) and has
not yet run in a whole build. Release 1.0 waits for a ``make signoff`` from a clean clone of
the final commit that passes every step, and then for ``signoff run --release`` at both levels
on that commit.

Last build
----------

``make -j4 signoff`` ran on a clean clone of commit 3cfa2a4 with an empty build folder (run
029; ``runs/029-clean-make-signoff.rst``). The partition's stages up to routing were built in
the same clone while it was at ad606d9. The clone was then brought to 3cfa2a4 before the
partition's final stage began. No file that the stages up to routing read differs between the
two commits.

Verdicts
--------

Run 029 at 3cfa2a4. Each figure below is from that run's build.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - step
     - verdict
     - figures
   * - ``signoff run`` on ``lfc_partition``
     - SIGNOFF PASS
     - 30 checks passed; setup +0.229 ns, hold +0.086 ns, 57.09 mW, IR 0.058%, coverage
       100% and 100%, mutants 90% and 90%
   * - ``lfc_partition_shift`` (power and ir)
     - SIGNOFF PARTIAL, both passed
     - 26.32 mW, IR 0.015%
   * - ``signoff run`` on ``lfc_top``
     - SIGNOFF FAIL: ``antenna`` and ``record``, 28 passed
     - one net at 239 against 200 (``u_motion.table_dout[6]``), mended since in 1b68a0b; setup slack against run 026's record, recorded again since; setup +0.519 ns, hold +0.042 ns, 252.12 mW, IR 0.33%, coverage 99.94% and 99.86%, mutants 90% and 85%, DRC and LVS clean
   * - ``lfc_top_shift`` (power and ir)
     - SIGNOFF PARTIAL, both passed: 241.71 mW, IR 0.325%
     -
   * - ``latency``
     - PASS
     - 10 cycles from port to lane
   * - ``targets-check``
     - PASS
     - partition 54.2%, channels 39.84 um, strip 11.91:1, hold buffers 0.3%, 3.3% and 0.6%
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
     - FAIL
     - one gate at 240 against 220, the net that sign-off's ``antenna`` names at the top
   * - ``flat-timing``
     - not ended at landing
     -


The release bars
----------------

``signoff run --release`` has not been run on either level. It follows a ``make signoff``
whose every step passes. It differs from the whole run in three ways. The extra bench
(``lfc_tb_bist``) counts neither for coverage nor for mutants. The partition leaves out the
kit's extra DRC rules, as the top already does. No row of ``signoff/pending`` may match.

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

- Design review items S2 and S7 (``doc/design_review.rst``): a partition that resynchronizes
  twice while the others stay in their revolution stops the motion offsets until a reset.
  ``doc/integration.rst`` gives the rules that the chip must follow until a later release
  removes the stop.
- ``signoff/pending`` keeps two rows that sign-off cannot judge. ``coverage_bist_fail``:
  sign-off's netlist runs plant no stuck bit, which ``make gate-sim`` does for each of the
  19 SRAMs. ``coverage_cosine_command``: an empty default item that serves no function and
  goes with the next RTL change.
- Frames shorter than five bytes are sent to the ring only while the core is quiet.
- Mutants that survive the design's own bench: 3 of 30 and 3 of 20 in control logic at the
  top, listed by the sign-off run.
