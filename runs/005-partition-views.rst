Partition views for the top
===========================

``make partition-views`` writes the placed partition's abstract and its timing models into
``build/lfc_partition/views``, so that the top can be placed before the partition is routed.

.. list-table::
   :header-rows: 1

   * - target
     - file
   * - ``partition-view-slow``
     - ``lfc_partition_slow.lib`` and ``lfc_partition.lef``
   * - ``partition-view-typ``
     - ``lfc_partition_typ.lib``
   * - ``partition-view-fast``
     - ``lfc_partition_fast.lib``

Each corner is written by ``flow/lfc_partition/views.tcl`` in an OpenROAD session of its own
that loads only that corner, because with several corners loaded every model gets the slow
clock-to-output. The session reads ``constraints/lfc_partition/views.sdc``, which creates the
two clocks and nothing else. A driving cell, derates or margins there would be counted into
every arc, and the top applies its own. The models carry the corner in their header (1.08 V
and 125 C, 1.20 V and 25 C, 1.32 V and -40 C), and their arcs differ as expected, for example
0.370 and 0.170 ns for the longest clock path from the ``clk`` pin at the slow and fast
corners.

The abstract is 2,742.24 by 922.32 um with signal pins on Metal2 (north and south) and Metal3
(west and east), and the ``VDD`` and ``VSS`` pins are the TopMetal1 straps.

The views come from the placed database, before the clock tree. The ``clk`` pin therefore
shows the load of every flop (18.5 pF at the slow corner), and the clock paths in the models
are those of an unbuffered net. The top must not size its tree or balance its latency from
these figures. The views will be written again from the database after the tree and from the
routed one, with extracted parasitics.
