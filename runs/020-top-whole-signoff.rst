Top judged whole on the signed-off partition
=============================================

This run judged run 018's top database, with no flow or RTL change, after the partition's
whole run passed (run 019). ``signoff run signoff/lfc_top.toml --record`` ran whole at six
jobs, in one run, for the first time on this database. Two changes since run 018 decide it:

- the bench's scan run, changed for netlists (5701d0b, described in run 019's record);
- ``[decks] extra_rules = false`` in ``signoff/lfc_top.toml`` (5701d0b): the top's DRC runs the
  kit's main rules, as the release bars take them for a block of over 10,000 cells. The
  partitions are black boxes in the top's DRC and LVS, judged by their own run, which ran the
  extra rules too. The extra decks run flat on one thread each over the top's 13.4 mm2 die,
  and in run 018 four of them held 9 to 10 GB each after eight minutes with no verdict.

The layout is run 018's:

.. image:: img/018-top-route.png

DRC alone first
---------------

Before the partition's run ended, ``signoff run signoff/lfc_top.toml --only drc`` at two jobs
gave the top's DRC its first verdict, 3,412 s after it started (the partition's GDS was judged
as a black box by run 017's report, read when the run started)::

  ran 590 KLayout rules; markers in .../signoff-top-drc/drc
  note: black boxes, not checked inside: lfc_partition (passed in
    build/signoff/lfc_partition/report.json)
  note: the kit's extra rules were not run: decks.extra_rules is false in a design of over
    10,000 cells
  note: density was not checked
  fail pending/*: nothing fails under the pending row lfc_top:drc: remove the row

The only failed item was the pending row itself, which then left the list. The main deck's
three parts (front end, wells, back end) ran one after the other, the front end in 688 s.

Sign-off
--------

The first whole run ended ``SIGNOFF FAIL`` after 3,532 s, on the functional IR drop, which
had no row yet::

  FAIL  ir           0 of 2 items passed, 2072 s
        fail drop/VSS: 2.0094 % (at most 0.6), 24.1 mV at u_part3 (11199.2, 496.982)
        fail drop/VDD: 1.9852 % (at most 0.6), 23.8 mV at u_part0 (1448.04, 497.163)
  PASS  lvs          12 of 12 items passed, 2886 s
  PASS  drc          3 of 3 items passed, 3293 s
  OPEN  mutants      1 of 2 items passed, 3532 s
  PASS  levels       1 of 1 items passed, 0 s
        lfc_partition: build/signoff/lfc_partition/report.json says PASS
  OPEN  goals        0 of 1 items passed, 0 s
  SIGNOFF FAIL lfc_top (not signed off): 27 passed; failed: ir; open: mutants, goals;
    not applicable: frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass (27)
     - lock, size, design, structure, bench (17), crossings (17), placement, antenna, grid,
       power, equiv, routing, parasitics, electrical (37), slack (78: setup +0.513 ns, hold
       +0.003 ns), corners, coverage (lines 99.26%, branches 98.75%), gatesim (24, the scan
       run among them), macros, clocks (44), constrained, exceptions, sdc, rtl, lvs (12),
       drc (590 rules), levels
   * - fail, now listed
     - ir: 2.01% on VSS and 1.99% on VDD against the top's share of 0.6%
   * - open, listed
     - mutants (25 of 30 and 16 of 20; the survivors of run 018's row), goals
       (``bench_column_cycles``)

The power check now counts each partition with the 56.94 mW of its own run, so the top draws
252.2 mW, where run 018 recorded 24.48 mW of its own cells alone. Run 018's power and IR ran
while the partition's whole run was in progress and its report was missing, so they counted
no partition power, and its IR pass does not stand. The same held for the first shift-power
run below.

The IR drop
-----------

The worst points are the centres of the two outer partitions. In the solver's source
(OpenROAD's psm, ``IRNetwork::generatePolygonsFromITerms``, read for this record), each supply
pin shape of an instance is joined to one node at the pins' average position, and that node
takes the instance's current, so the figure at a partition is the drop to its TopMetal1 pins
taken together. The voltage report of the VDD run, grouped by place, gives the drop at the
top's own cells::

  west channel, x < 40 um, each 100 um of y:  23.3 to 23.8 mV
  channel between partitions 0 and 1:         21.4 to 22.1 mV
  south channel, each 500 um of x:            16.0 mV at the west end, 0.7 to 2.0 mV near
                                              the tap at 2.1 mm, 5.7 to 13.0 mV from 2.5 to
                                              10 mm, 3.6 mV near the tap at 10.5 mm, 16.5 mV
                                              at the east end

The taps feed only the outermost TopMetal2 strap of each long edge, and over the partitions the
top has no layer across its TopMetal2 straps, which meet there only at the partitions'
TopMetal1 pins. The top's grid needs a change and a rebuild from the floorplan. That
was not tried in this run, and both IR items are listed (``lfc_top:ir`` and
``lfc_top-shift:ir``).

With both IR rows in place, a second whole run (``--record``, six jobs) on the same database
gave the same figures and ended ``SIGNOFF OPEN`` after 3,249 s::

  OPEN  ir           0 of 2 items passed, 1871 s
  PASS  lvs          12 of 12 items passed, 2556 s
  PASS  drc          3 of 3 items passed, 2881 s
  OPEN  mutants      1 of 2 items passed, 3249 s
  PASS  levels       1 of 1 items passed, 0 s
  OPEN  goals        0 of 1 items passed, 0 s
  SIGNOFF OPEN lfc_top (not signed off): 27 passed; open: mutants, ir, goals; not applicable:
    frozen, rebuilt, faults, record

The figures written to ``runs/signoff.csv`` change from run 018 in the scan run's shift-power
window (191,793 to 201,734 ns) and the power, 252.227 mW with the partitions counted.

Shift-power variant
-------------------

With the scan run passing on the top's netlist, ``signoff run signoff/lfc_top_shift.toml
--only power,ir`` gives figures. The first run started while the partition's whole run was in
progress, with no partition report to read, and counted the top's own cells alone::

  total: 14.27 mW on the run test=scan, mode shift, corner typ_1p20V_25C
  note: the power of lfc_partition is only what Liberty and power.macro_mw state, if
    anything, so power and IR drop are estimates
  drop/VSS: 0.11875 % (at most 0.6); drop/VDD: 0.13492 % (at most 0.6)

Run again once the partition's report said PASS, it counts each partition with the 56.94 mW of
its functional run, since the tool takes a block's power from its main run and not from its
shift variant (26.33 mW in run 019), and fails as run 016's variant did::

  PASS  power        5 of 5 items passed, 229 s
        note: each lfc_partition counts with the 56.94 mW of its own run
  FAIL  ir           0 of 2 items passed, 423 s
        fail drop/VSS: 1.9579 % (at most 0.6), 23.5 mV at u_part3 (11199.2, 496.982)
        fail drop/VDD: 1.9422 % (at most 0.6), 23.3 mV at partition_antenna_199 (34.8, 483.84)
  figures: power_mw=242.02

Both items are listed as ``lfc_top-shift:ir``.

Own checks
----------

The database is run 018's, so its own checks stand and were not run again (run 017's record
gives their lines): ``make scan-check``, ``make gate-sim``, ``make latency`` and ``make
targets-check`` pass, and ``make flat-timing`` fails on hold (``flat_timing:hold``).
