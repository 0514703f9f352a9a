=============
Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the
plan. Each finding is a failing case worked through the plan. A second set of cases came from
a later reading of the plan and the requirements (S1 to S6), and from coverage work (S7). The table gives the fix that the
design now has, or the reason for none, and the test or run that covers it. Bench runs are
named by their plusargs (``test=NAME``) in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Pixels queued in a two-column input buffer, and the four pixels of a beat went to one
       lane. Channel 4j+3 reached its lane 14 to 17 cycles after the port, against 10.
     - high
     - ``pixK_ready`` paced to one beat every 16/LANES cycles. Channel c goes to lane c mod
       LANES. The input buffer only assembles the column.
     - the port-to-lane latency assertion in ``lfc_partition``, active in every bench run;
       a deliberately slowed lane input (a sign-off fault entry) makes it fire
   * - R2
     - LANES = 3 splits a column 6, 5 and 5, so the busiest lane needs 24 cycles against 64/3.
     - high
     - LANES is 2 or 4 only.
     - ``test=workload`` prints ``column_cycles`` (32 at the two lanes built, which meets
       the locked goal of at most 32)
   * - R3
     - Temporal prediction enabled at azimuth 0 of the second revolution read addresses 1020
       to 1023 before they were written (s = -32).
     - high
     - Enabled after 1,028 consecutive columns, which is azimuth 4 of the second revolution
       after a reset.
     - ``test=motion`` (s = -32 over azimuths 0 to 4 of revolution 1), gate-level simulation
       with random SRAM contents
   * - R4
     - One motion word per revolution, taken when each partition asked, let back-pressure
       decide which revolution a word applied to.
     - high
     - Two words held; word n applies to revolution n+1; a partition waits at azimuth 0 for
       its word.
     - ``test=motion`` and ``test=stalls`` against the model
   * - R5
     - Flops of the scan clock control on the phase chains load pattern bits and stop the
       phases.
     - high
     - ``scan_clock_control`` runs on ``clk`` in every mode and is not scanned.
     - ``make scan-check``, the scan shift simulation through all 20 chains, run on the placed
       netlists (run 008) and on the final netlists of both levels (run 012)
   * - R6
     - The partition's logic region was packed at about 70% at 54% overall.
     - high
     - Outline sized on the final cell area; bank-side registers in the bank channels.
     - placement run of ``lfc_partition`` and ``scripts/check_floorplan.py``
   * - R7
     - A top region of 820 um could not hold the FIFO pair, the cosine table and 13,000 cells.
     - high
     - Top region about 1,200 um; strip about 11.8 by 0.96 mm.
     - placement run of ``lfc_top``
   * - R8
     - One prefetch register after the FIFO's capture register loses a word when
       ``coded_ready`` falls, or limits the port to two words in three cycles.
     - high
     - Prefetch registers behind the capture register, four of them since the read is
       decided a cycle ahead; a read is issued only when every word in flight has room.
     - ``test=stalls`` (random ``coded_ready``, every word compared)
   * - R9
     - ``coded_last`` had no bit in the 64-bit FIFO.
     - medium
     - The header carries the length; the read side counts words.
     - every bench run checks ``coded_last`` against the model
   * - R10
     - The coded port carries exactly the raw input rate at full throughput, so
       incompressible columns stall the inputs.
     - medium
     - Throughput stated for packets within 64/LANES words an azimuth (32 at two lanes);
       back-pressure to the pixel ports without loss above it.
     - ``test=workload``; ``test=heavy`` runs 22 words an azimuth at full rate and again with
       ``coded_ready`` high in 42% of cycles, since no scene exceeds 32 words
   * - R11
     - A core reset in mid-column made the next beat beat 0 and misframed channels.
     - medium
     - Beats dropped after reset until ``pixK_first``.
     - ``test=resets`` (core reset released at each beat of a column)
   * - R12
     - BIST started in mid-traffic broke the SRAM's A_BIST_EN rule and left temporal
       prediction on March data.
     - medium
     - BIST only on an idle block, MEN low around A_BIST_EN changes, every partition restarts
       after BIST.
     - ``test=bist_traffic`` and ``test=bist_mid``, and an assertion on MEN around each edge
       of A_BIST_EN at every bank
   * - R13
     - The SRAM data and mask hold is 1.05 ns at the slow corner; a 0.5 ns clock advance
       missed it.
     - medium
     - SRAM clock 0.8 to 1.0 ns early at the slow corner, at least 0.35 ns at the fast one.
     - routed timing of every SRAM pin at both corners in ``signoff run`` of each level
       (run 011 for the partition, where every item of slack passes; run 012 for the top,
       where the output FIFO's BIST address pins miss hold by up to 0.132 ns)
   * - R14
     - The cell settings of 34,000 and 26,000 looked looser than the size check.
     - medium
     - None. The setting is twice the estimate on purpose; the planned size stays the
       estimate, and LANES is set against it.
     - the cell count at the first synthesis
   * - S1
     - BIST overwrote the cosine table and the output FIFO while the plan waited only for the
       column in progress. Queued words were sent as test data, and temporal prediction came
       back on with offsets from March data.
     - high
     - BIST starts only when every packer has sent its complete packets and the output FIFO is
       empty. ``cos_valid`` is cleared at the end of a run, and temporal prediction stays off
       until it is set again.
     - ``test=bist_traffic``
   * - S2
     - A core reset alone loses the held motion words. The source's next word then applies
       one revolution late, for good, and partitions that restart on different revolutions
       disagree.
     - high
     - None yet. The interface document makes the source restart its count with the reset.
       A revolution tag in the motion word and beside ``pixK_first`` is the planned fix,
       which adds block ports and needs its own review.
     - open; ``model/check_roundtrip.py`` prints how the mispairing shows after a reset that
       the source does not see; ``test=motion`` resets the core after the ``resync`` scene
       with a source that restarts its count, and checks the workload scene against the model
       past the temporal start, where the first word after the reset must apply to
       revolution 1
   * - S3
     - No block port gave the shift phase, and the divider's start state was unknown, so the
       tester could change ``scan_in`` on a shift edge.
     - high
     - ``scan_phase[1:0]`` output; ``rst_n`` resets the phase counter in every mode; the scan
       ports are constrained against their own phases.
     - ``test=scan`` (the phase sequence from reset), the shift mode constraints, and
       ``make scan-check``, which stops if ``scan_phase`` is not 0 when the core reset ends
   * - S4
     - The packet gave only the total length, so a decoder could not separate the lane codes.
     - high
     - Each lane closes its code at the end of the column. The header gives each lane's
       length, and the payload order is fixed.
     - the reference model's independent decoder, run on every generated scene
   * - S5
     - After BIST in mid-revolution, temporal prediction at azimuth 4 of the next revolution
       read March data.
     - high
     - Temporal prediction needs 1,028 consecutive columns, and every partition restarts at
       ``pixK_first`` after BIST.
     - ``test=bist_mid`` (BIST at azimuth 500, then the motion scene against the model)
   * - S6
     - Ring writes were accepted and lost while the core alone was in reset, and a short
       ``rst_n`` pulse could clear only one side of a handshake.
     - medium
     - Core-side writes are answered with ``err`` while the core is in reset or busy. The
       ring side sees the core reset through a synchronizer that any pulse sets. The minimum
       reset lengths cover the slower clock.
     - ``test=reset_min`` and ``test=ring``
   * - S7
     - One partition resynchronizes (``pixK_first`` at another azimuth) two or three times
       while the others stay in their revolution. It then waits for a motion word that the
       block cannot accept, because the oldest held word is released only when every
       partition has moved on, and the others cannot move on because the fixed packet order
       waits for the first one. Every pixel port stops until a core reset or a BIST run.
     - high
     - Closed. A motion word serves 1,024 columns of a count that starts at the first
       ``pixK_first`` after a core reset or BIST run, and a resynchronization restarts only
       the azimuth count. Every partition takes the word of the same column numbers, so the
       two held words serve all of them. The reference model and decoder follow the same rule.
     - ``test=motion`` streams the ``resync`` scene, which marks columns 8 and 208 of
       partition 2 in revolution 0, compares every packet with the model and fails when a
       pixel port or a partition's packets pause for 2,048 cycles; ``model/check_roundtrip.py``
       (every stream resynchronized at column 300, then again at its next ``pixK_first``)
