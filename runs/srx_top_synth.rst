First synthesis of srx_top
==========================

The top was synthesized with ``make srx_top-synth`` (ORFS, slang front end,
ABC area script mapped at the slow corner, ``srx_link`` kept as a black box).
The netlist is ``build/top/results/ihp-sg13g2/srx_top/base/1_2_yosys.v``.

Cell count
----------

The top's own logic is much smaller than planned. From the Yosys report:

.. code-block:: text

   4166 7.91E+04 cells
    234  1.7E+03   sg13g2_buf_1
     34  308.448   sg13g2_buf_2
     29  420.941   sg13g2_buf_4
     10  235.872   sg13g2_buf_8
   1051 5.15E+04   sg13g2_dfrbpq_1
      1   30.845   sg13g2_slgcp_1
      4        -   srx_link

The 4,166 cells hold the four partitions and 307 buffers that ABC leaves
behind, which the floorplan step removes (``REMOVE_ABC_BUFFERS``). That
leaves 3,855 logic cells of the top's own, 1,051 of them flip-flops, for a
cell area of about 79,000 um2.

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - synthesized
   * - top cells of its own
     - 10,000
     - 3,855
   * - flip-flops
     - ---
     - 1,051
   * - clock gates
     - ---
     - 1 (the pclk root gate)

A second run kept the hierarchy (``SYNTH_HIERARCHICAL=1``, in a scratch
folder) to see where the cells are. Buffers are included here, which is why
the sum is higher.

.. list-table::
   :header-rows: 1

   * - module
     - cells
     - flip-flops
   * - ``srx_regs`` (AXI4-Lite, counters carried in pclk)
     - 2,038
     - 758
   * - ``srx_read_mux`` (4:1 tree, fill, output register)
     - 1,608
     - 123
   * - ``srx_read_seq``
     - 1,002
     - 166
   * - ``srx_rst_ctrl`` with both reset synchronizers and the root gate
     - 20
     - 4

The plan's 10,000 was an estimate made before the RTL. The read mux came
out as a single-cycle tree with one output register, and the registers carry
16-bit counters, so both are smaller than the estimate assumed. Scan
replacement, port buffers and timing repair add to this count at placement.
