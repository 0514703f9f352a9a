Partition at the 54% outline, both levels rebuilt
=================================================

Run 027 rebuilt the partition on a smaller outline for the specification's 54% utilization,
and the top around it, with the fixes of this run's commits (cab8e60 to 3654fc3). The
partition was built in the kept build folder from synthesis (whose result equalled run 017's),
the top from synthesis. Both ran on main as it stood; the sign-off runs of the partition ran in
a clone of eebc1fa whose build folder links to the same results.

What changed
------------

- Partition outline (``flow/lfc_partition/config.mk``): 244 rows of 5,796 sites, a core of
  2,782.08 by 922.32 um and a die of 2,801.28 by 937.44 um (2.99:1), against 2,823.84 by
  941.22 um. It is sized for run 017's 815,544 um2 of cells at 54.0%. ``make
  targets-check`` now fails outside 54% within half a point; run 026's 52.9% fails it.
- Bank data registers (``flow/lfc_partition/global_place.tcl``): after global placement,
  each read capture or write data register outside its bank channel goes beside its bank
  pin, 6 and 13 of them here. The floorplan check counts 256 of 256 (west) and 186 of 186
  (east) in the channels, against 88% in the east before.
- Output pins (``buffer_output_pins`` in ``flow/common/placement.tcl``, both levels): the
  port buffer that the flow adds before global placement is moved beside its pin, and a
  chain stitched straight to its port gets a new ``sg13g2_buf_4``. Partition: 96 moved and 4
  added. Top: 99 moved and 4 added, so no ``scan_out`` has two buffers in series. In run
  026 the partition's port buffers stood up to 480 um inside, and each ``mot_req_*`` pin
  carried up to 102 fF of that wire.
- Antenna diodes (``flow/common/antenna.tcl``): the top's diodes at partition inputs now
  include clock pins (859), and both levels put a diode beside each SRAM input on a net that
  spans more than 50 um (505 in the partition, 257 at the top). The partition's gate at 241 in
  run 026 was not the tie net that the last record named. It is a bank's ``A_BIST_ADDR[6]``
  (gate 0.20 um2) on a 386 um BIST address net shared by two banks, with 248 um on Metal4. The
  router counted the driver's diffusion, which the strict deck does not.
- Routed-database repair: ``sg13g2_buf_1`` is kept out at both levels (``flow/common/eco.tcl``).
- Sign-off's top modes carry the flow's 1 ns slew limit (``constraints/lfc_top/*.sdc``).
  Without it the partitions' pins were held only to the cells' 2.5 ns, which is why sign-off
  passed the ``mot_req_*`` nets that the flow's own report listed at 1.21 ns.
- Views (``flow/common/views.tcl``): each corner's Liberty is timed on the extracted SPEF
  scaled as sign-off scales it (capacitance times 1.12, 1.0 and 0.88), and carries the
  outline's area. The partition's mean clock latency moved from 1.678 to 1.707 ns (slow) and
  from 0.795 to 0.777 ns (fast).

The partition
-------------

The flow took 121 minutes at eight threads. Global routing had no overflow (Metal2 60.7%,
Metal3 61.7%); the tree's bank advance is 0.878 to 0.897 ns slow and 0.413 to 0.426 ns fast.
The routed-database repair::

  ECO before: slow setup -0.054 ns hold 0.183 ns
  ECO before: fast setup 1.232 ns hold 0.086 ns
  (second round)
  ECO before: slow setup 0.167 ns hold 0.193 ns
  ECO before: fast setup 1.349 ns hold 0.086 ns

``make targets-check`` figures on the final database: 46,916 cells, 818,129 um2 over 1,510,183
um2 of core less the banks, 54.2%; the strict antenna check of the partition's GDS alone
reports no gate at all (run 026: 241).

The whole ``signoff run`` (97.7 minutes at four jobs)::

  PASS  electrical   37 of 37 items passed
  PASS  slack        72 of 72 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  FAIL  goals        1 of 2 items passed
          fail pending/die_area_um2: nothing fails under the pending row
          lfc_partition:goals:die_area_um2: remove the row
  FAIL  record       19 of 20 items passed
          fail excepted_endpoints: 96, recorded as 88 (within 0.02)
  SIGNOFF FAIL lfc_partition (not signed off): 28 passed; failed: goals, record

Both failures are bookkeeping. The die-area goal is met (2,626,032 um2 against 2,630,000), and
its row has left ``signoff/pending`` (41015b3). The partition's figures in
``runs/signoff.csv`` were recorded again from this build with ``--only
exceptions,placement,routing,power,slack,constrained,size --record``. No whole run against the
new file was made. Setup is +0.063 ns (run 017: +0.209), hold +0.086 ns, 57.09 mW, IR 0.058%,
cell area 821,200 um2 as sign-off counts it, wire 2,938,500 um. Coverage is 100% of lines and
99.78% of branches, and mutants 90% and 90%. The bench was eebc1fa's, before the ring and
motion runs of 9842c85. The shift variant: 26.32 mW, IR 0.015%, power and ir pass.

The top
-------

The flow took 54 minutes at six threads. Global routing had no overflow and repaired setup
to +0.022 ns. The repair::

  ECO before: slow setup 0.259 ns hold -0.042 ns
  ECO before: fast setup 3.378 ns hold -0.088 ns
  (second round)
  ECO before: slow setup 0.267 ns hold 0.048 ns
  ECO before: fast setup 3.387 ns hold -0.037 ns

No ``mot_req_*`` or ``code_data`` pin is in its slew report any more (run 026: 15 of them).
Three pins of one net remain at 1.15 ns. The strict antenna check of the block's GDS, with the
partitions merged in (``make antenna-check``, 47 minutes at two threads)::

  Strict antenna check of .../lfc_top/base/6_final.gds (lfc_top), 0 gate polygons reported
  antenna-check: PASS: no gate above 220

``make targets-check``: die 12,564.48 by 1,054.62 um (13,250,821 um2, 11.91:1), channels 39.84
um, top hold buffers 3.3% (663 cells), block 0.6%; every target passes.

The whole top run, started before the partition's had ended::

  FAIL  electrical   33 of 37 items passed
          fail slew/func/slow_1p08V_125C: 3 pins over; worst u_fifo.landing$_DFF_PN0_/D
          1.226 ns (at most 1), wire1525/A 1.221 ns (at most 1)
  FAIL  slack        75 of 78 items passed
          fail hold/func/fast_1p32V_m40C: -0.03865 ns (at least 0),
          u_mbist.fifo_bist_read_addr[6]$_DFFE_PN0P_/Q to u_fifo.u_fifo_high.u_sram/A_BIST_ADDR[6];
          1 of 4710 endpoints miss
  ERROR ir           power.sources: ['TopMetal2', 6287.36, 1048.4] lies on no wire of VSS
  ERROR lvs          inside/lfc_partition: nothing shows that this macro is clean

- ``electrical``: the 1 ns limit is new to sign-off's modes in this run. The net
  ``u_fifo.read_men`` is driven by a ``sg13g2_nor2b_2`` in the top region, beside the repair
  buffer ``wire1525`` that feeds the FIFO SRAMs, and runs 370 um to ``u_fifo.landing``. Two
  rounds of the routed-database repair left it; listed in ``signoff/pending``.
- ``slack``: one hold miss into an output FIFO's BIST address at the fast corner. The repair
  saw it at -0.037 ns before its second round and did not mend it; listed.
- ``ir``: the supply points in ``signoff/lfc_top.toml`` were those of run 026's die. 3654fc3
  moves them with the die's sixths. Not run again.
- ``lvs``: the top looks for the partition's sign-off under its own build folder, and the
  partition's run of this build was in the clone's. Not run again.

Checks run again
----------------

- ``signoff run signoff/lfc_top.toml --only ir,lvs`` after 3654fc3, with the partition's run
  of this build copied under the top's build folder: ``PASS ir 2 of 2`` with a worst drop of
  0.33% on VDD (4.01 mV) and 0.33% on VSS (3.95 mV), each partition counted with its run's
  power, and ``PASS lvs 12 of 12``.
- ``make flat-timing`` on both levels' sign-off netlists and parasitics of this run: FAIL at
  the fast corner on the same hold path as the top's ``slack``, and every other mode and
  corner passes::

    mode     corner  setup WNS   setup TNS   hold WNS    hold TNS   status
    func     slow        0.157       0.000      0.075       0.000   PASS
    shift    slow        2.087       0.000      0.308       0.000   PASS
    capture  slow        0.160       0.000      0.075       0.000   PASS
    mbist    slow        0.157       0.000      0.075       0.000   PASS
    func     fast        3.437       0.000     -0.039      -0.039   FAIL
    shift    fast        3.437       0.000      0.094       0.000   PASS
    capture  fast        3.332       0.000     -0.039      -0.039   FAIL
    mbist    fast        3.437       0.000     -0.039      -0.039   FAIL

  The worst setup path is ``motion_valid`` into ``u_motion.slot_distance[20]`` (+0.157 ns).
- ``make scan-chains``, then ``make scan-check SCAN_STAGE=6_final``: PASS in 565 s. All 24
  chains match the description flop by flop; the flops per shift edge are 24.4%, 27.3%, 24.5%
  and 23.8%.
- ``make gate-sim``: PASS in 711 s, with the BIST pattern clean and each of the 19 stuck-bit
  runs naming its own SRAM's fail bit.
- ``.ci/run`` on a clean clone of 41015b3 with an empty environment: 10 of 10 passed, both
  lanes in 1,193 s (19.9 minutes) while the sign-off runs above shared the machine.

- The hand-off, with the stamped view stages held as they were: ``make -o partition-views -o
  top-views handoff HANDOFF_RUN=027`` (3.3 minutes) wrote 29 files and the manifest
  ``runs/release-views.rst``, whose commit column is the commit at which the folder was
  assembled (b65ef7c, which changes no flow file since 94c9822). ``make views-check``: PASS.
  It lists as not checked that the Liberty views give VDD and VSS as plain input pins.

Not run, and open
-----------------

- A first ``make handoff HANDOFF_RUN=027`` rebuilt the partition's first stages
  instead, because make passes command-line variables to ORFS and the stage stamps hashed
  ``HANDOFF_RUN``; the rebuild was stopped at the tree. The tree's stamp then no longer
  matched, so the rebuilt placement differs from this run's, made at the same eight threads;
  why was not looked into. The partition's final results and views of this run were not
  touched. The stamps now leave the project's
  check and hand-off variables out.
- The top's hold miss and slew miss need a scripted ECO on the routed database, then a
  whole run of both levels, then ``make signoff`` from a clean clone.

Pictures: ``runs/img/027-block.png`` (``make release-image``: partitions, channels, the 19
SRAMs and placed cell area) and ``runs/img/027-partition-route.png`` (the routed partition,
power straps drawn).
