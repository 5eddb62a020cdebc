Placement of srx_link
=====================

.. image:: srx_link_place.png
   :width: 480

The partition was placed with ``make -f flow/srx_link.mk srx_link-place`` on
four threads, then taken on through the clock tree with ORFS ``cts`` to see
the growth and the hold repair. The flow was that of commit 8e09b89. The
partition RTL was that of 3f40fd8 with ``srx_link.sv`` (DESKEW_DEPTH 12) and
``srx_line_writer.sv`` (the writer's event gates) as they stood in the
working tree, since commit 9e95fa5 names both changes but holds neither file.
Timing was read with ``flow/scripts/report_timing.tcl`` in the functional
mode, with the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners loaded,
5% derates and the specification's uncertainties.

Floorplan
---------

The core is 1,491.36 x 1,130.22 um inside a die of 1,495.20 x 1,137.78 um.
Two SRAM widths and a 120 um spine make the width, which takes the 219
panel-side pins at 0.48 um. The height puts about 326,000 um2 of cells, the
depth-8 run's growth scaled to the depth-12 netlist, at 52% of the core less
the SRAMs, and leaves a 360 um channel. The four SRAMs are flush with the
core corners, R0 in the north and MX in the south. The hooks after the grid
printed:

.. code-block:: text

   floorplan: 4 macros legal
   floorplan: supply pins connected, 448 macro supply ports landed on
   floorplan: check_setup clean, 3106 endpoints bounded only by set_max_delay

``check_power_grid`` passed on VDD and VSS, and each of the 112 Metal4
supply ports of every SRAM has a Via4 from a Metal5 strap. The floorplan
check found no row, cell, blockage or supply wiring below TopMetal1 in the
40 um pin-edge halos.

Results at placement
--------------------

Setup is met with margin in both clocks. Before the tree, hold fails only on
the SRAM write data (A_DIN).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - lclk
     - slow
     - +11.014
     - 0.000
     - -0.583
   * - lclk
     - fast
     - +13.440
     - 0.000
     - -0.238
   * - pclk
     - slow
     - +0.976
     - 0.000
     - +0.216
   * - pclk
     - fast
     - +2.597
     - 0.000
     - +0.068

.. code-block:: text

   slow  setup lclk   WNS  11.014  worst link_ctrl[6] -> u_deskew.hold[0]$_DFFE_PN0P_/D, 6 cells
   slow  setup pclk   WNS   0.976  worst u_reader.read_word[119]$_DFF_P_/Q -> rd_data[119], 5 cells
   slow  hold  lclk   WNS  -0.583  worst u_writer.mem_din[28]$_DFF_P_/Q -> u_store.u_sram0.u_macro/A_DIN[28], 0 cells

The worst pclk path runs from a read register at the north SRAMs' outputs
through the fill mask and four buffers to the south pins, against the 6.0 ns
output budget. The worst lclk path starts at the link pins with their
10.7 ns. No path misses from RTL structure.

Utilization is 45.6% of the core less the SRAMs (286,644 um2 in 12,910
cells), or 57.6% of the rows. ``scripts/check_floorplan.py`` passed, and with
``--self-test`` each of its seven checks failed on its wrong expectation.
The chains hold 1,337, 1,336 and 395 flops, none ending on a synchronizer
first stage. ``signoff run --early`` on ``3_place.odb`` passed lock,
constrained, exceptions and sdc (SIGNOFF PARTIAL), and crossings passed
10 of 10 on the same database.

After the tree
--------------

The repair after the tree added 429 hold cells (the link inputs and A_DIN)
and every cell was legalized. Utilization rose to 51.5% (323,638 um2), of
which the tree takes 1,241 sg13g2_buf_8 (29,300 um2).

.. code-block:: text

   slow  setup lclk  WNS 11.113    slow  hold  lclk  WNS 0.044
   slow  setup pclk  WNS  0.967    slow  hold  pclk  WNS 0.210
   fast  setup pclk  WNS  2.612    fast  hold  lclk  WNS 0.026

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

In the depth-8 run the first tree did not legalize, because the link inputs'
hold cells found no rows at the top of the north spine:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 49 instances:
   [INFO DPL-0035]  hold7271
   [ERROR DPL-0036] Detailed placement failed.

A partial blockage at 45% over the spine was taken as hard by detailed
placement (118 cells unplaced). A soft blockage over the top 120 um of the
spine keeps the placer out and leaves those rows to the repair. The stock
tree used sg13g2_buf_16 throughout, and repair_tie_fanout gave each of 3,028
tied pins its own tie cell (every unreset flop has a reset pin). Ties of one
kind within 20 um now share a cell, up to eight loads each.

.. list-table::
   :header-rows: 1

   * - run (DESKEW_DEPTH)
     - clock buffers
     - hold cells
     - unplaced
     - cells after the tree (um2)
     - utilization
   * - stock tree, no reserve (8)
     - 1,265 sg13g2_buf_16
     - 711
     - 49
     - not written
     - ---
   * - reserve, buf_4 and buf_8 100 um apart (8)
     - 1,277 sg13g2_buf_8
     - 552
     - 0
     - 290,700
     - 55.7%
   * - 200 um apart, 150 um clusters, shared ties (8)
     - 863 sg13g2_buf_8
     - 463
     - 0
     - 265,550
     - 50.9%
   * - the same on the taller core (12)
     - 1,241 sg13g2_buf_8
     - 429
     - 0
     - 323,638
     - 51.5%

Open
----

Nothing was routed, so congestion, IR drop and antennas are unchecked. The
tree takes about one buffer for every three sinks, and its skew and
insertion were not measured. The fast corner's lclk hold margin after the
tree is 26 ps, below the flow's 30 ps margin.
