====
Test
====

Scan
====

Every flop of the block is a scan flop (``sg13g2_sdfrbpq_1``) on one of 20 chains, except the
flops of the JTAG TAP and of the scan clock control. Each partition has four chains and the top
has four of its own. A partition's chains shift on its ``clk`` pin, which carries shift phase K
in ``u_partK``, so block chains 4K to 4K+3 shift on ``shift_clkK``. Block chain 16+K holds the
top's own flops on phase K. No chain crosses a phase or a level.

The flow stitches the chains after global placement, in placement order, so the order of the
flops changes from run to run. The hand-off therefore carries a description of the chains of
the final netlists, ``lfc_scan_chains.txt`` in the hand-off folder. ``make handoff`` writes it
after the views, and ``make scan-chains`` writes it alone (``SCAN_BUILD`` names the build folder
that it reads and ``SCAN_CHAINS`` the file). ``scripts/scan_chains.py`` traces each chain in
the final Verilog of both levels, from its ``scan_in`` port through buffers and inverters to its
``scan_out`` port. It stops if a chain is broken, a scan flop is on no chain, a chain has flops
on two clocks, or a chain differs from what the flow reported when it stitched it.

The file begins with a line that names its generator, then the two netlists and their SHA-256
sums. A ``chain`` line gives the level, the chain, its shift clock, its length, its ports and
whether ``scan_out`` gives the complement of what entered at ``scan_in``. One ``flop`` line for
each flop follows in shift order, position 0 next to ``scan_in``, with 1 where the flop holds
the complement of the bit that entered. Block chains name each partition flop with its instance
first, for example ``u_part2/u_packer.queue_data[254]$_DFFE_PN0P_``. The netlists write these
names as escaped identifiers. No chain of run 026 inverts. The line formats, the writer and the
reader are one module, ``scripts/scan_description.py``, which both ``scan_chains.py`` and
``scripts/scan_check.py`` use; the writer stops on a line that the reader would not parse.

``make scan-check SCAN_STAGE=6_final`` reads the description and holds it to the final netlists.
It compares every chain flop by flop with the chain traced on the final database, shifts random
bits through every chain of both levels in simulation, and checks that each chain's
``scan_out`` repeats its ``scan_in`` after exactly the described length. It also reads every
described flop in the last 64 shift edges of each chain and checks that the flop holds the bit
of its described position. A description with two flops swapped or a chain one flop short
fails.

Chains
------

The table is taken from the description that ``scripts/scan_chains.py`` generated from the
final netlists of run 026. The ``lfc_partition`` rows are the partition's own chains, on its
ports ``scan_in[3:0]`` and ``scan_out[3:0]``. The ``lfc_top`` rows are the block's 20 chains.

.. list-table::
   :header-rows: 1
   :widths: 10 5 10 7 10 10 24 24

   * - level
     - chain
     - shift clock
     - length
     - scan_in
     - scan_out
     - first flop
     - last flop
   * - ``lfc_partition``
     - 0
     - ``clk`` pin
     - 1,671
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``g_lane[1].u_coder_lane.state_probability[168]$_DFFE_PN0P_``
     - ``u_writeback_buffer.write_data[250]$_DFFE_PN0P_``
   * - ``lfc_partition``
     - 1
     - ``clk`` pin
     - 1,672
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``u_bank_control.second_word[68]$_DFF_PN0_``
     - ``u_bank_control.second_word[251]$_DFF_PN0_``
   * - ``lfc_partition``
     - 2
     - ``clk`` pin
     - 1,672
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``u_bank_control.second_word[2]$_DFF_PN0_``
     - ``u_bank_control.second_word[186]$_DFF_PN0_``
   * - ``lfc_partition``
     - 3
     - ``clk`` pin
     - 1,672
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``u_packer.slot_azimuth[15]$_DFFE_PN0P_``
     - ``u_packer.queue_data[254]$_DFFE_PN0P_``
   * - ``lfc_top``
     - 0
     - ``shift_clk0``
     - 1,671
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``u_part0/g_lane[1].u_coder_lane.state_probability[168]$_DFFE_PN0P_``
     - ``u_part0/u_writeback_buffer.write_data[250]$_DFFE_PN0P_``
   * - ``lfc_top``
     - 1
     - ``shift_clk0``
     - 1,672
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``u_part0/u_bank_control.second_word[68]$_DFF_PN0_``
     - ``u_part0/u_bank_control.second_word[251]$_DFF_PN0_``
   * - ``lfc_top``
     - 2
     - ``shift_clk0``
     - 1,672
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``u_part0/u_bank_control.second_word[2]$_DFF_PN0_``
     - ``u_part0/u_bank_control.second_word[186]$_DFF_PN0_``
   * - ``lfc_top``
     - 3
     - ``shift_clk0``
     - 1,672
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``u_part0/u_packer.slot_azimuth[15]$_DFFE_PN0P_``
     - ``u_part0/u_packer.queue_data[254]$_DFFE_PN0P_``
   * - ``lfc_top``
     - 4
     - ``shift_clk1``
     - 1,671
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``u_part1/g_lane[1].u_coder_lane.state_probability[168]$_DFFE_PN0P_``
     - ``u_part1/u_writeback_buffer.write_data[250]$_DFFE_PN0P_``
   * - ``lfc_top``
     - 5
     - ``shift_clk1``
     - 1,672
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``u_part1/u_bank_control.second_word[68]$_DFF_PN0_``
     - ``u_part1/u_bank_control.second_word[251]$_DFF_PN0_``
   * - ``lfc_top``
     - 6
     - ``shift_clk1``
     - 1,672
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``u_part1/u_bank_control.second_word[2]$_DFF_PN0_``
     - ``u_part1/u_bank_control.second_word[186]$_DFF_PN0_``
   * - ``lfc_top``
     - 7
     - ``shift_clk1``
     - 1,672
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``u_part1/u_packer.slot_azimuth[15]$_DFFE_PN0P_``
     - ``u_part1/u_packer.queue_data[254]$_DFFE_PN0P_``
   * - ``lfc_top``
     - 8
     - ``shift_clk2``
     - 1,671
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``u_part2/g_lane[1].u_coder_lane.state_probability[168]$_DFFE_PN0P_``
     - ``u_part2/u_writeback_buffer.write_data[250]$_DFFE_PN0P_``
   * - ``lfc_top``
     - 9
     - ``shift_clk2``
     - 1,672
     - ``scan_in[9]``
     - ``scan_out[9]``
     - ``u_part2/u_bank_control.second_word[68]$_DFF_PN0_``
     - ``u_part2/u_bank_control.second_word[251]$_DFF_PN0_``
   * - ``lfc_top``
     - 10
     - ``shift_clk2``
     - 1,672
     - ``scan_in[10]``
     - ``scan_out[10]``
     - ``u_part2/u_bank_control.second_word[2]$_DFF_PN0_``
     - ``u_part2/u_bank_control.second_word[186]$_DFF_PN0_``
   * - ``lfc_top``
     - 11
     - ``shift_clk2``
     - 1,672
     - ``scan_in[11]``
     - ``scan_out[11]``
     - ``u_part2/u_packer.slot_azimuth[15]$_DFFE_PN0P_``
     - ``u_part2/u_packer.queue_data[254]$_DFFE_PN0P_``
   * - ``lfc_top``
     - 12
     - ``shift_clk3``
     - 1,671
     - ``scan_in[12]``
     - ``scan_out[12]``
     - ``u_part3/g_lane[1].u_coder_lane.state_probability[168]$_DFFE_PN0P_``
     - ``u_part3/u_writeback_buffer.write_data[250]$_DFFE_PN0P_``
   * - ``lfc_top``
     - 13
     - ``shift_clk3``
     - 1,672
     - ``scan_in[13]``
     - ``scan_out[13]``
     - ``u_part3/u_bank_control.second_word[68]$_DFF_PN0_``
     - ``u_part3/u_bank_control.second_word[251]$_DFF_PN0_``
   * - ``lfc_top``
     - 14
     - ``shift_clk3``
     - 1,672
     - ``scan_in[14]``
     - ``scan_out[14]``
     - ``u_part3/u_bank_control.second_word[2]$_DFF_PN0_``
     - ``u_part3/u_bank_control.second_word[186]$_DFF_PN0_``
   * - ``lfc_top``
     - 15
     - ``shift_clk3``
     - 1,672
     - ``scan_in[15]``
     - ``scan_out[15]``
     - ``u_part3/u_packer.slot_azimuth[15]$_DFFE_PN0P_``
     - ``u_part3/u_packer.queue_data[254]$_DFFE_PN0P_``
   * - ``lfc_top``
     - 16
     - ``shift_clk0``
     - 314
     - ``scan_in[16]``
     - ``scan_out[16]``
     - ``u_motion.answer_valid[1]$_DFF_PN0_``
     - ``u_motion.slot_distance[1]$_DFFE_PN0P_``
   * - ``lfc_top``
     - 17
     - ``shift_clk1``
     - 1,144
     - ``scan_in[17]``
     - ``scan_out[17]``
     - ``u_merger.entry_count[5]$_DFF_PN0_``
     - ``u_merger.entry[707]$_DFFE_PN0P_``
   * - ``lfc_top``
     - 18
     - ``shift_clk2``
     - 365
     - ``scan_in[18]``
     - ``scan_out[18]``
     - ``u_fifo.capture_data[1]$_DFF_PN0_``
     - ``u_fifo.capture_data[31]$_DFF_PN0_``
   * - ``lfc_top``
     - 19
     - ``shift_clk3``
     - 155
     - ``scan_in[19]``
     - ``scan_out[19]``
     - ``u_mbist.fail[5]$_DFFE_PN0P_``
     - ``u_mbist.fifo_bist_read_addr[2]$_DFFE_PN0P_``

Each partition holds 6,687 scan flops and the block 28,726. ``make scan-check`` on the final
netlists of run 026 counts 7,001, 7,831, 7,052 and 6,842 of them on ``shift_clk0`` to
``shift_clk3``, so no shift edge clocks more than 27.3% of the scan flops, against the limit of
40%.

Shift
-----

Set ``test_mode`` and ``scan_en`` to 1 with ``clk`` running at 103 MHz, pulse ``rst_n`` and
``ring_rst_n`` low, and hold ``jtag_trst_n`` low. In test mode the resets bypass their
synchronizers and reach the flops directly, so keep ``rst_n`` and ``ring_rst_n`` high for the
rest of the test. The core reset also sets the phase counter to 0, and the first rising edge of
``clk`` after ``rst_n`` rises shifts phase 0. The TAP is not scanned, and a low ``jtag_trst_n``
holds it in reset, so that the BIST request that it gives the scanned logic stays 0.

``scan_phase`` gives the phase that the next rising edge of ``clk`` shifts. Each rising edge
shifts the five chains of one phase (``shift_clkK`` is ``clk`` passed in one cycle of four), so
four core cycles shift every chain by one bit. A load of the longest chain, 1,672 flops, takes
6,688 core cycles, 64.9 us.

The table gives what you may do with the ports of a chain on phase K in each cycle, counting
phases modulo 4. The chain shifts on the rising edge that ends the cycle in which
``scan_phase`` is K. Launch ``scan_in`` at most 3.9 ns after a rising edge of ``clk``, and
strobe ``scan_out`` on a rising edge, where it is valid 4.4 ns before, as on the other core
ports. These are the budgets of the shift mode constraints, in which ``scan_in[4K+3:4K]``,
``scan_in[16+K]`` and the matching outputs are timed against ``shift_clkK``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``scan_phase`` in the cycle
     - ``scan_in`` of the chain
     - ``scan_out`` of the chain
   * - K+1
     - may change
     - changes after the shift edge at the start of the cycle
   * - K+2
     - may change
     - settles
   * - K+3
     - may change, at most 3.9 ns into the cycle
     - strobe it on the rising edge that ends the cycle
   * - K
     - hold until the shift edge that ends the cycle
     - holds the bit strobed at the start of the cycle

The bit that you drive before a shift edge enters position 0 of the description, and each
shift edge moves every bit one position toward ``scan_out``. Before the first shift of an
unload, ``scan_out`` shows the flop in the last position, and the flop in position p reaches
``scan_out`` after L-1-p shift edges of a chain of length L.

Capture
-------

Capture follows a load. Lower ``scan_en`` in a cycle in which ``scan_phase`` is 0, that is
right after the shift edge of phase 3, so that every chain has shifted equally. The next rising
edge of ``clk`` samples the fall. No phase pulses on that edge or on the one after it. Every
partition and the top then receive two ``clk`` pulses 9.708 ns apart, the launch on the third
rising edge after the fall and the capture on the fourth. These edges end the cycles in which
``scan_phase`` is 2 and 3. The pulses reach every level together, so capture never crosses
phases, and the capture mode constraints time it at the core clock's period.

Keep ``scan_en`` low for four more cycles, so that the captured bit of each chain's last flop
reaches ``scan_out`` within the shift budget. Raise ``scan_en`` in the next cycle in which
``scan_phase`` is 0. The unload then follows the shift table, which strobes the first bit of
each chain before its first shift edge, and the next load shifts in at the same time. The phase
counter runs on while ``scan_en`` is low, so ``scan_phase`` stays valid.

Timing of ``scan_en``
---------------------

Make each change of ``scan_en`` within the window of the table, counted at the block's pins
from the rising edge of ``clk`` that starts the cycle. A change that comes too early reaches
phase gate 3, the phase-3 flops or the flop that samples ``scan_en`` within the hold time of
that edge. It spoils the last shift of phase 3 before a fall, gives phase 3 an extra shift edge
at a rise, or opens the capture window a cycle early. A change that comes too late misses phase
gate 0 at the edge that ends the cycle, so that phase 0 shifts once more after a fall, or
misses its first shift edge after a rise.

If your tester cannot make the change by the latest time, stop ``clk`` low after the change, so
that the next rising edge comes at least the time of the last row after it. The phase gates
pass no pulse while ``clk`` is low.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - procedure
     - met, slow corner
     - met, fast corner
   * - earliest change after the rising edge of ``clk``
     - 3.7 ns
     - 2.765 ns
     - 1.137 ns
   * - latest change after the rising edge of ``clk``
     - 5.708 ns
     - 6.622 ns
     - 8.021 ns
   * - least time from the change to the next rising edge of ``clk``
     - 4.0 ns
     - 3.086 ns
     - 1.687 ns

``make flat-timing`` times both changes at both corners in a session of its own (``scan_en``,
with ``constraints/lfc_top/scan_en.sdc``), with the procedure's window as the input delay of
``scan_en``, and fails if any endpoint misses it. The endpoints are the enables of the phase
gates, the sampling flop, the scan enable of every scan flop, and the other pins on a phase clock
that ``scan_en`` reaches (the data input of ``u_fifo.landing`` and the enables of the top's
SRAMs). Each is timed against the edges that this procedure gives it. Phase gate 0 and the
sampling flop must see the new value on the edge that ends the cycle, and gate K on the first
later edge on which its enable depends on ``scan_en``. After a rise, the flops of phase K must
see it on the first shift edge of phase K, K+1 edges after the change. After a fall, every flop
must see it on the launch pulse, three edges after the change. Hold is kept on the last edge on
which each endpoint still depends on the old value.

The measured figures are those of run 032, which rebuilt release 1.0 (commit 4feed51) to its
hand-off views with netlists equal to the released ones and ran ``make flat-timing`` on its
final netlists and extracted parasitics. At both corners the earliest time is set by the hold of
``u_scan_clocks.scan_en_sampled``, whose clock arrives through the top's clock tree 4.5 ns after
the edge at the slow corner, while ``scan_en`` reaches it in 1.7 ns. The latest time is set by
the setup of the copy of phase gate 0 that the clock tree builder made. The procedure's window
lies at least 0.9 ns inside the measured one at each end, so that a new layout of the same
floorplan can move either end by that much.

Logic that is not scanned
-------------------------

The final netlists of run 026 hold 114 flops and 8 latches outside the chains, all in the top.
Every partition flop is on a chain. The synchronizers of the register ring, the BIST request and
the resets are scanned, because in test mode the ring domain runs on the core clock or its phase.
The flow keeps a synchronizer's first stage off the end of a chain, so that no scan output comes
straight from a flop that samples another clock.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - logic
     - cells
     - reason
   * - ``u_scan_clocks``: phase counter, ``scan_en`` sampling, capture window and the counter's
       reset synchronizer
     - 8 flops
     - They run on ``clk`` in every mode and make the shift phases and the capture pulses. On a
       chain they would stop the phases while loading.
   * - ``u_tap``: TAP state, instruction and data registers, its reset synchronizer and the
       synchronizer that brings the BIST status to ``jtag_tck``
     - 106 flops
     - They run on ``jtag_tck``, which no shift phase replaces. The gate-level simulation
       (``make gate-sim``) checks the TAP through its IDCODE, BYPASS and BIST instructions.
   * - phase clock gates ``u_scan_clocks.g_phase[K].u_gate.u_gate`` and the copy that the clock
       tree builder makes of each (``clone_1_`` before the name)
     - 8 latches (``sg13g2_slgcp_1``)
     - They are the shift and capture clocks.
   * - SRAMs: 16 banks, the cosine table and the two output FIFO halves
     - 19 macros
     - Memory BIST tests them (see Memory BIST). The partition banks are disabled (``MEN``
       low) whenever ``test_mode`` is 1, and the top's three SRAMs during shift only. In
       capture the top's SRAMs can read or write if the loaded state asks for it.

Every SRAM's read data goes straight into a capture register, which is scanned. Treat the read
data of every SRAM as unknown in capture, because the arrays and the last read are not loaded
by the chains.

Memory BIST
===========

The block tests its 19 SRAMs with a March test at core speed. You start the test and read its
result through the JTAG TAP, and the block runs it on its own, so the tester only waits in
between. The test needs ``clk`` running at 103 MHz, ``rst_n`` and ``ring_rst_n`` high,
``test_mode`` and ``scan_en`` low, and an idle block. After a core reset, with every
``pixK_valid`` and ``motion_valid`` low, the block is idle. A request to a busy block first
waits for the block to drain, as the interface describes, and the test then ends later than
the figures below.

TAP
---

The TAP follows IEEE 1149.1 and is alone on its chain, with a 4-bit instruction register.
Capture-IR loads 0001. Test-Logic-Reset, entered by ``jtag_trst_n`` low or by five TCK cycles
with ``jtag_tms`` high, selects ``IDCODE``. Hold ``jtag_trst_n`` low for at least 160 ns, and
then ``jtag_tms`` high for three TCK cycles, because the TAP ignores ``jtag_tms`` on the first
two rising edges of ``jtag_tck`` after the release. TDO changes on the falling edge of TCK.

.. list-table::
   :header-rows: 1

   * - instruction
     - IR code
     - data register
     - length
   * - ``IDCODE``
     - 0001
     - device identification
     - 32
   * - ``MBIST_START``
     - 1000
     - BIST request
     - 1
   * - ``MBIST_STATUS``
     - 1001
     - BIST status
     - 21
   * - ``BYPASS``
     - 1111, and every unlisted code
     - bypass
     - 1

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - field
     - meaning
   * - ``IDCODE``
     - [31:28]
     - version
     - 0x1
   * -
     - [27:12]
     - part number
     - 0x4C46
   * -
     - [11:1]
     - manufacturer
     - 0x000 until chip integration assigns one
   * -
     - [0]
     - fixed
     - 1, as IEEE 1149.1 requires
   * - ``MBIST_START``
     - [0]
     - start
     - Update-DR with 1 requests a test, and with 0 does nothing. Captures 0.
   * - ``MBIST_STATUS``
     - [20]
     - running
     - the test is running
   * -
     - [19]
     - done
     - every SRAM has been tested, set one core cycle after ``running`` clears
   * -
     - [18:0]
     - fail
     - one bit for each SRAM, set when a read of that SRAM differed from the expected data
   * - ``BYPASS``
     - [0]
     - bypass
     - captures 0

``MBIST_STATUS`` is loaded in Capture-DR. The bits shifted in are ignored. The status reaches
the TCK domain through a two-flop synchronizer, so ``running`` is up to two TCK cycles old.
``done`` and the fail bits are up to three TCK cycles old, because a capture shows ``done`` only
when two samples a TCK cycle apart both have it, with the fail bits of the earlier sample. The
fail bits settle before ``done`` rises, so a capture that shows ``done`` also shows the final
fail bits, even when a core reset clears them and ``done`` at once. The status reads 0 from a request until its test starts, and after ``jtag_trst_n`` until
the next request. A request during a test is ignored. A core reset ends a request at any
point, before the test, during the drain or during the test, whether TCK runs or not, and the
status then reads 0. The interface lists the exact cases.

.. list-table::
   :header-rows: 1

   * - fail bit
     - SRAM
     - instance
     - words x bits
   * - 4K + j (0 to 15)
     - bank j of partition K
     - ``u_partK/u_bankj``
     - 1024 x 64, single port
   * - 16
     - cosine table
     - ``u_motion/u_cosine``
     - 1024 x 16, single port
   * - 17
     - output FIFO, bits 31:0 of each word
     - ``u_fifo/u_fifo_low``
     - 512 x 32, two port
   * - 18
     - output FIFO, bits 63:32 of each word
     - ``u_fifo/u_fifo_high``
     - 512 x 32, two port

A fail bit names the SRAM. It does not tell which word or bit failed.

Running the test
----------------

A test takes these steps:

#. Reset the TAP with ``jtag_trst_n`` and hold ``jtag_tms`` high for three TCK cycles, then go
   to Run-Test/Idle.
#. Read ``IDCODE`` to check the chain.
#. Load ``MBIST_START`` and scan a 1 through its register. The falling edge of TCK in its
   Update-DR requests the test.
#. Load ``MBIST_STATUS`` and wait in Run-Test/Idle.
#. Read ``MBIST_STATUS``. The block passes when it reads 0x080000, ``done`` with no fail bit.
   ``done`` with fail bits names each SRAM that failed. ``running`` means that the test has not
   ended yet, so wait and read again.

The pattern file ``tests/cases/mbist.svf`` holds this sequence in Serial Vector Format, with the
expected TDO values and their masks. It is written by ``tests/gate/gen_bist_pattern.py``, which
``make cases`` runs, and ``make cases-check`` compares the committed file with a fresh one. Give
the generator ``--idcode`` once integration has assigned the manufacturer field. The pattern
assumes a TCK of 25 MHz, as its ``FREQUENCY`` command states.

.. list-table::
   :header-rows: 1

   * - step
     - SVF commands
     - TDO compared
   * - TAP reset
     - ``TRST ON``, ``RUNTEST RESET 5 TCK``, ``TRST OFF``, ``RUNTEST RESET 3 TCK``,
       ``STATE IDLE``
     - none
   * - chain check
     - ``SIR 4 TDI (1)``, ``SDR 32``
     - Capture-IR 0001, then ``IDCODE`` 0x14C46001
   * - request
     - ``SIR 4 TDI (8)``, ``SDR 1 TDI (1)``
     - Capture-IR 0001
   * - early status
     - ``SIR 4 TDI (9)``, ``RUNTEST 1000 TCK``, ``SDR 21``
     - ``running`` 1 and ``done`` 0. The fail bits are masked, because the top's SRAMs set
       theirs as they fail.
   * - final status
     - ``RUNTEST 1722 TCK``, ``SDR 21``
     - all 21 bits, 0x080000

The pattern is 2,856 TCK cycles long, 114.24 us at 25 MHz. The final status is captured
2,761.5 TCK cycles after the falling edge of TCK in the Update-DR of the request.

Run length
----------

The March test makes 10 accesses to each of 1,024 words, one a core cycle, which is 10,240 core
cycles. The rest of a run is the request handshake, the drain of the idle block and the
collection of the results. Each figure in the table is counted from the falling edge of TCK in
the Update-DR of ``MBIST_START``, and given as its range over where that edge falls in the TCK
and core cycles. Core cycles count the rising edges of ``clk`` up to the one that sets the
signal, or up to the TCK edge of the capture. A status capture is taken on a rising TCK edge,
so its TCK cycles end in a half.

The figures are those of the release's RTL on the idle block with TCK at 25 MHz and ``clk`` at
9.708 ns. The falling edge of the request is stepped in 0.1 ns steps over eight core cycles
(777 requests), and a Capture-DR may come on any rising TCK edge (``make bist-timing``).

.. list-table::
   :header-rows: 1

   * - from the falling edge of TCK in the Update-DR of ``MBIST_START`` to
     - core cycles
     - TCK cycles
   * - the last status capture that reads ``running``
     - 10,257 to 10,262
     - 2,489.5 to 2,490.5
   * - the first ``pixK_ready`` high after the test
     - 10,256 to 10,257
     -
   * - the first status capture that reads ``done``
     - 10,266 to 10,270
     - 2,491.5 to 2,492.5
   * - the final status capture of the pattern
     - 11,378 to 11,379
     - 2,761.5

Every ``pixK_ready`` stays low for 10,253 core cycles around the test, at every request phase
of the sweep and in sign-off's runs of the pattern bench ``lfc_tb_bist`` on the RTL. The
pattern's final read comes 269 TCK cycles after the latest first capture that reads ``done``.
``done`` is set at most 10,256 core cycles after the request and can be read at most 160 ns
later, so the pattern holds for a core clock period of up to 10.7 ns. For a slower core clock,
lengthen the last ``RUNTEST`` in proportion.

March test and address order
----------------------------

The test is March C- with solid data backgrounds:

  up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

w0 writes a word of zeros, and r1 reads a word and expects all ones. Each partition's engine
runs the test on its four banks in parallel, and the top's controller on the cosine table and
both FIFO SRAMs at the same time. The FIFO SRAMs are written through port A and read through
port B. They have 512 words, so each element ends for them after 512 addresses, and they wait
for the 1,024-word SRAMs to finish it. A word that differs from the expected background in any bit sets the SRAM's fail bit, which
stays set until the next request. The banks' fail bits reach the status when every partition
has finished, and those of the top's SRAMs as they fail.

"up" is the full-period sequence of the address width n. The address starts at 0, and each next
address is {a[0] ^ a[t] ^ (a[n-1:1] == 0), a[n-1:1]}, with t = 3 for the 1,024-word SRAMs
(n = 10) and t = 4 for the 512-word ones (n = 9). The sequence visits every address once and
ends at 1, for example 0, 512, 256, 128 and so on for n = 10. "down" is the same sequence
reversed, from 1 back to 0. This is the full-period LFSR address order of the thesis *A Study
on Efficient Testing of VLSI Memories* (in Japanese), section 4.2.

Stuck bits
----------

The testbenches check that the pattern finds a stuck bit in each SRAM. The project's SRAM
models can stick one read data bit of one SRAM. With a stuck bit, only the final status read
of the pattern misses, and it reads 0x080000 with exactly that SRAM's fail bit added.

.. list-table::
   :header-rows: 1

   * - run
     - SRAMs stuck
     - result
   * - gate-level simulation of run 026's final netlists
     - none, then each of the 19 SRAMs in turn, bit 5n modulo 16 of fail bit n, at 1 for odd n
       and at 0 for even n
     - passes clean, and misses on exactly the stuck SRAM's fail bit in all 19 runs
   * - the same bench on the RTL
     - the same
     - the same
   * - sign-off's runs of ``lfc_tb_bist`` on the RTL
     - none, ``u_part2/u_bank1`` bit 37 at 1, ``u_cosine`` bit 0 at 0, ``u_fifo_low`` bit 31
       at 1, ``u_fifo_high`` bit 6 at 0
     - final status 0x080000, 0x080200, 0x090000, 0x0A0000 and 0x0C0000
