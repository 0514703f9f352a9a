Scan shift simulation of the placed levels
==========================================

``make scan-check`` traced and shifted every scan chain of the placed databases of run 006
(partition) and run 007 (top), at four threads, in 192 s. ``tests/scan/trace_chains.tcl``
follows each chain from its ``scan_in`` port to its ``scan_out`` port in the written netlist,
and the two Verilator benches in ``tests/scan/`` shift a pattern through the partition alone
and through the block (the top netlist with four copies of the partition netlist) in shift
mode. A chain passes when its output repeats its input after exactly the traced length and
changes only after its own phase's edge.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops, traced and measured
   * - 4K to 4K+3 (partition K)
     - ``shift_clkK``
     - 1,671, 1,672, 1,672, 1,672
   * - 16, 17, 18, 19 (top)
     - ``shift_clk0`` to ``shift_clk3``
     - 314, 1,144, 365, 155

.. list-table::
   :header-rows: 1

   * - shift edge
     - scan flops
     - share of 28,726
   * - ``shift_clk0``
     - 7,001
     - 24.4%
   * - ``shift_clk1``
     - 7,831
     - 27.3%
   * - ``shift_clk2``
     - 7,052
     - 24.5%
   * - ``shift_clk3``
     - 6,842
     - 23.8%

No edge clocks more than 40% of the scan flops. The check failed, with its reason, on a
partition netlist with one scan input tied, on a top netlist with a flop moved to another
phase, on a missing netlist or database, on a database with a cut chain, on a simulation time
limit, and on a phase counter without its reset. The simulation has no delays, so it shows
connection and phase, not hold across phases. The final netlists, after the tree and hold
repair, have not been checked yet. The top chains are uneven (155 to 1,144 flops), which costs
nothing while the partition chains are the longest.
