Partition synthesis at two and four lanes
=========================================

The first synthesis of ``lfc_partition`` sets the number of coder lanes and the partition
outline. It was run with the flow's own settings (slang front end, ``ABC_AREA = 1``, mapped
against the slow corner) on the RTL of commit ``b9fd0f3``, once as committed (``LANES = 4``)
and once on a scratch copy in ``build/lfc_partition/lanes2`` with ``LANES = 2`` in
``lfc_pkg``. Cells are counted from Yosys's statistics without the ``sg13g2_buf_*`` cells
that ABC leaves, since the floorplan step removes them (``RSZ-0026 Removed 49746 buffers``).

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - ABC buffers
     - cells without buffers
     - flops
     - cell area without buffers (um2)
   * - 4
     - 92,998
     - 49,685
     - 43,313
     - 6,848
     - 660,617
   * - 2
     - 52,505
     - 13,027
     - 39,478
     - 6,549
     - 611,821

Two lanes are nearer the planned 17,000 cells, so ``LANES`` is 2. Both counts are well above
the estimate, though under the size check of 1.5 times the locked setting of 34,000. A
synthesis that kept the hierarchy shows where the cells are (four lanes, without buffers):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``packer``
     - 13,987
     - 2,389
   * - ``coder_lane``, each of four
     - 4,769 to 4,862
     - 478
   * - ``writeback_buffer``
     - 3,864
     - 1,024
   * - ``predictor``
     - 3,424
     - 332
   * - ``pixel_input``
     - 1,479
     - 381
   * - ``bank_control``
     - 1,248
     - 600
   * - ``mbist_engine``
     - 580
     - 30

At two lanes each lane grows to about 8,300 cells and 900 flops, while the packer shrinks to
12,687 cells.

The outline follows from the two-lane area. Grown by 1.25 and set at 54% of the core less the
four banks (4 x 784.48 x 336.46 um = 1,055,785 um2), it needs a core of 2.47 mm2, which at
3:1 is 5,673 sites by 240 rows (2,723.04 by 907.20 um). With margins of 20 sites and two
rows the die is 2,742.24 by 922.32 um.

Later RTL changes moved the count. The synthesis of the working tree on which run 004 placed
the partition gave 37,875 cells without buffers (603,657 um2) and 6,660 flops, at two lanes.
