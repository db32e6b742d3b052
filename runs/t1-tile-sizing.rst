=======================
T1: tile sizing by slots
=======================

The tile was synthesized by the project flow (Yosys, flat, ABC at a
500 ps target, LVT, RVT and SLVT at the slow corner) with the sizing
parameter at 4, 5 and 6 ALU slots. The planned size is 26,000 cells.

.. list-table::
   :header-rows: 1

   * - ``ALU_SLOTS``
     - Cells
     - Area (um2)
     - Distance from 26,000
   * - 4
     - 23,583
     - 3,407
     - 2,417
   * - 5
     - 26,072
     - 3,735
     - 72
   * - 6
     - 28,617
     - 4,051
     - 2,617

Lines from the synthesis reports::

    23583 3.41E+03 cells
    26072 3.74E+03 cells
    28617 4.05E+03 cells

Five slots is nearest the plan, so ``ALU_SLOTS`` is 5. The count includes
about 2,500 buffers that ABC inserts. Flops are 43% of the area at four
slots, most of them the context copies that travel from S0 to S4. A run of
three slots was not made with this flow. With ABC's target at the 889 ps
period instead of 500 ps, the placed tile missed setup by 102 ps, so the
target stays at 500 ps.
