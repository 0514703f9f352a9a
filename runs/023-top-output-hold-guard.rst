Top output hold against the whole block's clock
================================================

Runs 023 and 024 rebuilt ``lfc_top`` from synthesis to GDS at six threads on the partition of
runs 017 and 019, after a change to its flow constraints, and judged each whole with
``signoff run signoff/lfc_top.toml --record`` at four jobs. They were made for the flat-timing
hold misses at the output ports that run 022 left at the fast corner.

Flat timing read other inputs than sign-off
-------------------------------------------

Before the flow was changed, the misses were measured again. ``make flat-timing`` had read
each level's netlist from its flow database, the flow's one SPEF (the extraction rules'
nominal capacitance) at both corners, and the kit's own release of the cell Liberty. Sign-off
reads its own extraction at each corner, with the capacitance 1.12 times nominal at the slow
corner and 0.88 times at the fast one, and the flow platform's Liberty. The kit's release
(0.1.4) gives each input pin a capacitance range, where the platform's (0.1.3) gives one
value, and flat timing then ran the clock trees up to 0.03 ns faster at the fast corner. On
run 022's databases, a top-internal hold path read as follows::

  sign-off, top      u_mbist.fifo_bist_read_addr[8] clock 1.7587 ns  slack +0.0495 ns
  flat, kit Liberty  u_mbist.fifo_bist_read_addr[8] clock 1.7261 ns  slack -0.004 ns

``scripts/flat_timing.py`` now reads each level's ``layout/final.v`` and
``parasitics/CORNER.spef`` from its ``signoff run`` (as 'signoff help levels' describes), and
``scripts/flat_timing.tcl`` the platform's cell Liberty. Run 022 again, worst hold:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - flow SPEF, kit Liberty
     - sign-off SPEF, kit Liberty
     - sign-off SPEF, platform Liberty
   * - func, fast
     - -0.025 ns
     - -0.004 ns
     - +0.001 ns
   * - shift, fast
     - -0.157 ns
     - -0.114 ns
     - -0.095 ns (``motion_ready``)
   * - func, slow (setup)
     - +0.201 ns
     - +0.018 ns
     - +0.209 ns

So most of the fast-corner skew between the partitions and the top that run 022 reported came
from the flow SPEF. On sign-off's parasitics the partitions' registers come 0.01 to 0.19 ns
after the top's own at the fast corner (func, mean of each register's early and late
arrival)::

  GROUP fast top 1.9115   u_part0 2.1043   u_part1 1.9450   u_part2 1.9208   u_part3 2.0191
  MEAN  fast clk 1.9916

The shift miss stays. In shift each phase clock has its own reference, which partition k's
6,691 registers set. On ``shift_clk0`` the top's 315 flops (the motion unit) come 0.31 ns
before partition 0's::

  GROUP fast shift_clk0 top 1.7980   u_part0 2.1032
  REG   fast u_motion.motion_ready 1.7936

The fix
-------

The top's session cannot see that reference, since it times each partition through its
views. ``constraints/lfc_top/flow.sdc`` therefore sets the outputs' ``-min`` delay to -0.3 ns
(pixel ready, coded stream, ``motion_ready``, ``scan_phase`` and ``scan_out``), so that the
tree step's hold repair, and the routed-database repair, give each output path 0.3 ns more
than its budget. That covers the 0.18 ns by which the shift-phase reference lies after the
top's mean, with the flow's hold margin of 0.1 ns besides. Sign-off's mode constraints are
unchanged.

Run 023
-------

The tree step added 523 hold buffers (525 endpoints). Global routing had no overflow, and
both repair rounds routed to zero violations::

  ECO before: slow setup 0.397 ns hold 0.045 ns
  ECO before: fast setup 3.407 ns hold 0.002 ns
  ECO: 85 cells new, resized or moved, 0 removed, 175 nets to reroute
  ECO: round 2
  ECO before: slow setup 0.399 ns hold 0.158 ns
  ECO before: fast setup 3.408 ns hold 0.034 ns
  ECO: 2 cells new, resized or moved, 0 removed, 3 nets to reroute

Its whole sign-off run failed on one pin::

  FAIL  electrical   29 of 37 items passed, 1565 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst wire6332/X 357.3 fF (at most 300)
  SIGNOFF FAIL lfc_top (not signed off): 28 passed; failed: electrical; open: goals

``wire6332`` is an ``sg13g2_buf_1`` that the second repair round put on a 2 mm BIST enable
net (``wire6298`` to ``wire4404``). The repair's new nets have no extracted parasitics, so it
sizes them from wire-load models. ``flow/lfc_top/eco_constraints.tcl`` now keeps
``sg13g2_buf_1`` out of the top's repair. Every other check passed, with setup +0.182 ns
(``motion_valid`` into ``u_motion``) and hold +0.034 ns. Flat timing at the fast corner passed
every mode: func +0.038 ns, shift +0.094 ns, capture +0.034 ns.

Run 024
-------

RUN024_FLOW

.. image:: img/024-top-route.png

.. image:: img/024-top-route-region.png

RUN024_SIGNOFF

Clean rebuild with make signoff
-------------------------------

RUN025
