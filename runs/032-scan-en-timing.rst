Timing of the scan_en changes on release 1.0's layout
=====================================================

Run 032 rebuilt release 1.0 and timed the changes of ``scan_en`` on it for the first time. It
decided the window of the scan procedure in the test description (3.7 ns after a rising edge of
``clk`` to 4.0 ns before the next one) and the ``scan_en`` session that ``make flat-timing`` now
runs beside the four modes.

The rebuild
-----------

``make partition-final partition-views top-final top-views`` on an export of 4feed51 with an
empty build folder, at four threads for both levels (``PARTITION_CORES=4 TOP_CORES=4``), where
run 031 used eight and six. No ``signoff run`` was made on it. Stage ends::

  partition  synth 20:49  floorplan 20:50  gplace 20:53  place 20:58  cts 21:02
             grt 21:14  route 21:51  final 22:23  views 22:25
  top        synth 22:25  floorplan 22:25  gplace 22:27  place 22:28  cts 22:29
             grt 22:33  route 22:46  final 23:04  views 23:05

The netlists, the LEFs and the slow-corner Liberty of both levels have the SHA-256 sums that
``runs/release-views.rst`` gives for run 031's hand-off. The SPEF files differ from the
hand-off's at least in their ``*DATE`` line, and the timing models timed on them are equal.

Flat timing read each level's netlist written from its ``6_final.odb`` with the antenna diodes
(as ``scripts/flat_timing.py`` writes it) and the views' SPEF at each corner, which is the
flow's extraction with its capacitance scaled by 1.12 and 0.88 as sign-off takes it, in place
of sign-off's own extraction. The last ``make flat-timing``, with the window below, passed in
17.7 minutes at four threads, and its four modes repeat run 031's figures exactly::

  mode     corner  setup WNS   setup TNS   hold WNS    hold TNS    status
  func     slow        0.320       0.000      0.216       0.000    PASS
  shift    slow        1.976       0.000      0.322       0.000    PASS
  capture  slow        0.322       0.000      0.235       0.000    PASS
  mbist    slow        0.320       0.000      0.216       0.000    PASS
  scan_en  slow        0.914       0.000      0.935       0.000    PASS
  func     fast        3.400       0.000      0.062       0.000    PASS
  shift    fast        3.400       0.000      0.094       0.000    PASS
  capture  fast        3.400       0.000      0.062       0.000    PASS
  mbist    fast        3.400       0.000      0.062       0.000    PASS
  scan_en  fast        2.313       0.000      2.563       0.000    PASS

The scan_en session
-------------------

``constraints/lfc_top/scan_en.sdc`` holds ``test_mode`` at 1, builds the four shift phases as
the shift mode does, and gives ``scan_en`` an input delay against the ideal edge of ``clk`` at
its port, with each endpoint's cycles from a table of the procedure. The session reports each
change (rise and fall) and endpoint class with its worst setup and hold slack and the change
times that these leave, and fails on a negative slack, on an expected endpoint that no path
times, and, in the driver, on a missing class or window line.

First with the window that the test description implied, any time up to 3.9 ns after the edge.
Hold fails at both corners, in four classes each::

  FAIL scan_en slow: scan_en fall sampled: hold slack -2.765 ns at u_scan_clocks.scan_en_sampled$_DFF_PN0_/D
  FAIL scan_en slow: scan_en fall shift_clk3 scan: hold slack -1.588 ns at u_ring.write_data[6]$_DFFE_PN0P_/SCE
  FAIL scan_en slow: scan_en fall gates: hold slack -0.081 ns at u_scan_clocks.g_phase[3].u_gate.u_gate/GATE
  FAIL scan_en fast: scan_en fall sampled: hold slack -1.137 ns at u_scan_clocks.scan_en_sampled$_DFF_PN0_/D

The sampling flop's clock comes through the top's tree, 4.520 ns after the edge at the slow
corner (late derate), while ``scan_en`` reaches its data input in 1.709 ns (early derate) through
six buffers from the west edge. The phase gates take ``clk`` ahead of that tree. What the layout
meets, per change and class (ns after the rising edge of ``clk``):

.. list-table::
   :header-rows: 1

   * - change, endpoints
     - earliest, slow
     - latest, slow
     - earliest, fast
     - latest, fast
   * - rise, phase gates (8, with the tree builder's copies)
     - -0.085
     - 6.622
     - -0.030
     - 8.021
   * - fall, phase gates
     - 0.081
     - 6.793
     - 0.022
     - 8.067
   * - rise, ``scan_en_sampled``
     - 2.696
     - 11.343
     - 1.114
     - 10.152
   * - fall, ``scan_en_sampled``
     - 2.765
     - 11.377
     - 1.137
     - 10.163
   * - rise, phase 0 scan enables (7,001)
     - -36.101
     - 7.112
     - -37.387
     - 8.685
   * - fall, phase 3 scan enables (6,842)
     - 1.588
     - 26.029
     - 0.735
     - 27.650

The layout meets changes from 2.765 to 6.622 ns after the edge at the slow corner and from 1.137
to 8.021 ns at the fast one. The latest end is the setup of ``clone_1_u_scan_clocks.g_phase[0]``,
the copy of phase gate 0. The procedure's window, 3.7 to 5.708 ns, keeps 0.935 ns at the early
end and 0.914 ns at the late end for a new layout of the same floorplan. With it the session
passes at both corners (setup +0.914 ns, hold +0.935 ns at the slow corner; +2.313 and
+2.563 ns at the fast one).

Seen to fail on tighter figures, each in a copy of the SDC given with ``--sdc``::

  latest 3.0 ns before the next edge:
  FAIL scan_en slow: scan_en rise gates: setup slack -0.086 ns at clone_1_u_scan_clocks.g_phase[0].u_gate.u_gate/GATE
  earliest 2.5 ns after the edge:
  FAIL scan_en slow: scan_en rise sampled: hold slack -0.196 ns at u_scan_clocks.scan_en_sampled$_DFF_PN0_/D
  FAIL scan_en slow: scan_en fall sampled: hold slack -0.265 ns at u_scan_clocks.scan_en_sampled$_DFF_PN0_/D

On the placed databases of the rebuild, with estimated parasitics, the session also failed with
``scan_en`` held by case analysis (every class untimed), and the driver failed on a session whose
phase-3 lines were taken out while its own verdict passed (``no report of the rise at the
shift_clk3 scan endpoints``).

A first version of the table kept hold on edge 0 at every phase. It asked the flops of phases 0
to 2 for a hold that no pulse needs, since they last pulsed one to four edges before the change,
and at the slow corner it put the earliest change at 3.3 ns on the databases after the tree.

Flow constraints
----------------

The flow gives ``scan_en`` a whole cycle at the top and half a cycle inside the partition, from
an input delay of 0 against the mean clock arrival at the registers (4.004 ns at the slow
corner and 1.795 ns at the fast one at the top). On the final databases, with the flow's SDC
and the scaled extraction at each corner (a one-off OpenROAD session, not committed):

.. list-table::
   :header-rows: 1

   * - level
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - partition, ``flow.sdc``
     - +0.168 (``u_ring_node.out_data[0]``, on ``ring_clk``)
     - +1.040
     - +2.860
     - +0.332
   * - top, ``flow.sdc``
     - +1.802 (``u_part3/scan_en``)
     - +1.473 (``u_part0/scan_en``)
     - +5.920
     - +0.433

Both are met and stay as they are. They hold a change at about the mean clock arrival to one
cycle and to the same edge's hold, so a layout that meets them meets a change at about 4 ns,
inside the procedure's window, but not the window's ends. ``make flat-timing``, which ``make
signoff`` runs, holds the final layout to the whole window.

Not run: ``signoff run`` on the rebuild, and any simulation of the ``scan_en`` changes with
delays.
