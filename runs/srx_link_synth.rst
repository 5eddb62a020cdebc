Synthesis of srx_link
=====================

The partition is synthesized with ``make -f flow/srx_link.mk srx_link-synth``
(ORFS, slang front end, ABC area script, four threads). The netlist lands in
``build/link/results/ihp-sg13g2/srx_link/base/1_2_yosys.v`` and the counts below
are read from ``synth_stat.txt`` beside it. Logic cells are all cells less
buffers and tie cells, the four SRAMs and the clock gates included, because
the floorplan step removes the buffers that ABC leaves.

Cell count
----------

The first synthesis read the partition RTL at commit a1df8ae:

.. code-block:: text

   8640 1.24E+06 cells
      4 1.06E+06   RM_IHPSG13_2P_1024x32_c2_bm_bist
    571  4144.09   sg13g2_buf_1
   2515 1.23E+05   sg13g2_dfrbpq_1
     22  678.586   sg13g2_slgcp_1

That is 7,987 logic cells (651 buffers and 2 ties left out), against the
14,000 that the plan expects. The reader RTL then gained its event clock
gates, and the netlist that was placed (RTL at e84ee89) has 7,817 logic
cells, 2,515 flops and 27 clock gates, for 185,100 um2 of standard cells.
Flops are two thirds of that area.

Deskew depth
------------

DESKEW_DEPTH moves the count most, since the deskew FIFOs are 136 flops a
word of depth. We synthesized the RTL of e84ee89 at four depths in a scratch
build (``VERILOG_TOP_PARAMS``, ``FLOW_VARIANT=ddN``), leaving the RTL default
at 8.

.. list-table::
   :header-rows: 1

   * - DESKEW_DEPTH
     - logic cells
     - flops
     - standard-cell area (um2)
   * - 4
     - 6,687
     - 1,962
     - 149,700
   * - 8 (default)
     - 7,817
     - 2,515
     - 185,100
   * - 10
     - 9,035
     - 2,792
     - 205,600
   * - 12
     - 9,475
     - 3,064
     - 222,800

Even the largest accepted depth, 12, stays 4,500 cells short of 14,000.
The RTL default has since been raised to 12, and the writer's banks went
behind event clock gates. That netlist has 9,792 logic cells, 3,068 flops
and 225,500 um2 of standard cells, and the floorplan is sized from it, as the
placement record says.

Not checked here
----------------

No timing was judged at synthesis. The sweep was not placed.
