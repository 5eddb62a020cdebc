Placement of srx_link
=====================

.. image:: srx_link_place.png
   :width: 480

The partition was placed with ``make -f flow/srx_link.mk srx_link-place`` on
four threads and taken on through the clock tree with ORFS ``cts``. The run
read a clean export of commit 56f3c93 (partition RTL at 4f34166), so that
RTL being edited in the working tree did not enter it. Timing was read with
``flow/scripts/report_timing.tcl`` in the functional mode, with the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners loaded, 5% derates and the
specification's uncertainties.

Floorplan
---------

The core is 1,491.36 x 1,058.40 um inside a die of 1,495.20 x 1,065.96 um.
The width is two SRAMs and a 120 um spine, wide enough for the 219 panel-side
pins at 0.48 um. The height gives 52% utilization at the end of the flow for
an estimate of 271,000 um2 of cells, which leaves a 288 um channel. The four
SRAMs are flush with the core corners, R0 in the north and MX in the south.
The hooks after the grid printed:

.. code-block:: text

   floorplan: 4 macros legal
   floorplan: supply pins connected, 448 macro supply ports landed on
   floorplan: check_setup clean, 2544 endpoints bounded only by set_max_delay

``check_power_grid`` passed on VDD and VSS, and every one of the 112 Metal4
supply ports of each SRAM has a Via4 from a Metal5 strap. The floorplan check
found no row, cell, blockage or supply wiring below Metal5 in the 40 um
pin-edge halos.

Results at placement
--------------------

Setup is met with margin in both clocks. Hold before the tree fails only on
the SRAM write data (A_DIN), as the review expected.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - lclk
     - slow
     - +11.540
     - 0.000
     - -0.603
   * - lclk
     - fast
     - +13.749
     - 0.000
     - -0.245
   * - pclk
     - slow
     - +1.060
     - 0.000
     - +0.064
   * - pclk
     - fast
     - +2.622
     - 0.000
     - +0.050

.. code-block:: text

   slow  setup lclk   WNS  11.540  worst link_ctrl[4] -> u_deskew.in_valid$_DFF_PN0_/D, 4 cells
   slow  setup pclk   WNS   1.060  worst u_reader.read_word[118]$_DFF_P_/Q -> rd_data[118], 5 cells
   slow  hold  lclk   WNS  -0.603  worst u_writer.mem_din[90]$_DFF_P_/Q -> u_store.u_sram3.u_macro/A_DIN[0], 0 cells

The worst pclk path runs from a read register at the north SRAMs' outputs
through the fill mask and four buffers to the south pins, against the 6.0 ns
output budget. The SRAM read itself (B_CLK to the read register) has 1.46 ns
of slack. No path misses from RTL structure.

Utilization is 45.3% of the core less the SRAMs (236,551 um2, 10,485 cells),
or 60.6% of the rows. ``scripts/check_floorplan.py`` passed, and with
``--self-test`` each of its seven checks failed on its wrong expectation.
The chains hold 1,060, 1,060 and 395 flops, and none ends on a synchronizer
first stage. ``signoff run --early`` on ``3_place.odb`` passed lock,
constrained, exceptions and sdc (SIGNOFF PARTIAL), and crossings passed
10 of 10 on the same database.

After the tree
--------------

The repair after the tree added 463 hold cells (link inputs and A_DIN), and
utilization rose to 50.9% (265,550 um2).

.. code-block:: text

   slow  setup lclk   WNS  11.877    slow  hold  lclk   WNS  -0.004  link_data[121] -> u_deskew.in_data[121]
   slow  setup pclk   WNS   1.040    slow  hold  pclk   WNS   0.230
   fast  hold  lclk   WNS   0.030    fast  hold  pclk   WNS   0.062

Runs that changed the flow
--------------------------

The scan flops came in with their SCD pins open, and the floorplan hook
stopped on 2,515 unconstrained endpoints. Each flop now shifts from its own
Q until the chains are stitched. scan_replace also makes new instances, which
left the crossing exceptions empty in the written SDC (``set_false_path -hold
-from`` with no object, STA-0560 in the next stage). The exceptions on flops
are unset before the swap and the SDC is read again after it.

With the core at the die edge, pdngen could not join the rails at the south
edge of the spine (PDN-0179), so the core sits one row inside the die.

The first tree did not legalize: the link inputs' hold cells had no rows at
the top of the north spine.

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 49 instances:
   [INFO DPL-0035]  hold7271
   [ERROR DPL-0036] Detailed placement failed.

A partial blockage at 45% over the spine was taken as hard by detailed
placement (118 cells unplaced). A soft blockage over the top 120 um of the
spine keeps the placer out and leaves the rows to the repair.

.. list-table::
   :header-rows: 1

   * - run
     - clock buffers
     - hold cells
     - unplaced after repair
     - cells after the tree (um2)
   * - stock tree, no reserve
     - 1,265 sg13g2_buf_16
     - 711
     - 49
     - not written
   * - reserve, sg13g2_buf_4 and buf_8, 100 um apart
     - 1,277 sg13g2_buf_8
     - 552
     - 0
     - 290,700
   * - as above, 200 um apart, 150 um clusters, shared ties
     - 863 sg13g2_buf_8
     - 463
     - 0
     - 265,550

repair_tie_fanout had given each of 3,028 tied pins its own tie cell
(22,000 um2, every unreset flop has a reset pin). Ties of one kind within
20 um are now merged up to eight loads each, which left 1,010.

Open
----

Nothing was routed, so congestion, IR drop and antennas are unchecked. The
clock tree still takes 863 buffers for about 2,560 sinks, and its skew and
insertion were not measured. Hold at the slow corner misses by 4 ps on one
link input after the tree.
