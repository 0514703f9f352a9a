Top placement on the partition views of run 006
===============================================

Run 003 placed the top on views written from an earlier partition placement. After the
partition was placed again on the fixed RTL (run 006), ``make partition-views`` wrote new
views, and this run placed the top on them. The first attempt redid only synthesis: the
floorplan and placement stages did not list the views among their inputs, and the netlist
from synthesis was unchanged, so they were taken as up to date. Every top stage that places or
times the partition now lists the views, and the second attempt redid floorplan, global
placement and placement.

``make top-place-timing`` gives the slow-corner figures of each mode, with ideal clocks::

  mode func     setup WNS   0.156 ns  TNS     0.000 ns  hold WNS  -0.308 ns
  mode shift    setup WNS   0.156 ns  TNS     0.000 ns  hold WNS   0.230 ns
  mode capture  setup WNS   0.156 ns  TNS     0.000 ns  hold WNS  -0.308 ns
  mode mbist    setup WNS   0.156 ns  TNS     0.000 ns  hold WNS  -0.308 ns

The worst setup path runs from ``coded_ready`` (3.9 ns of input delay) to
``u_fifo.stored_count[9]``, as in run 003. Hold misses sit at the SRAM inputs, which the SRAM
clock advance of the clock tree step is to cover, and are not repaired at placement.

.. list-table::
   :header-rows: 1

   * - run
     - partition views
     - setup WNS (ns)
     - hold WNS (ns), func
     - top cells placed
     - top cell area (um2)
   * - 003
     - from the placement of run 004
     - 0.153
     - -0.310
     - 15,438
     - 285,253
   * - 007
     - from the placement of run 006
     - 0.156
     - -0.308
     - 15,423
     - 285,166

.. image:: img/007-top-place.png

The strip is 12,328.32 by 1,039.50 um. Not run here: the clock tree, global and detailed
routing, the fast corner and IR drop. The partition views have no clock tree yet, so the
partitions' clock pins show the load of every flop and the top's clock latency toward them
is not yet meaningful.
