Clock tree, routing and views of srx_link
=========================================

.. image:: srx_link_route.png
   :width: 480

The partition was taken from its placed database (DESKEW_DEPTH 12) through
the clock tree, global and detailed routing, antenna repair, fill and the
final report with ``make srx_link-views`` on eight threads, with both
corners loaded in every stage. The views were then written one corner a
session, and the clocks measured with ``make srx_link-clocks``. Four flow
runs and one ECO were needed. The first run did not finish detailed
routing, the next three each left sign-off failures that we fixed in the
flow, and the last two misses, which two flow fixes had not moved, were
mended by an ECO on the routed database (``make srx_link-eco``). The
picture is the routed partition after the ECO, drawn by
``make srx_link-route-image`` without the supply nets.

Clock tree
----------

Both root gates are moved next to their clock pins before the tree is built
(``flow/srx_link/pre_cts.tcl``). The placer had left the lclk root gate of
``u_link_ctrl`` at the centre of its loads, 550 um from the pin, so that the
ungated trunk, which toggles on every idle link, was the longest wire of the
tree. It now sits 6 um inside the north edge under the lclk pin, and the
reader's read-datapath gate 15 um inside the south edge beside the pclk pin.
The tree builder then runs from those points with buffers 200 um apart,
clusters of 8 and up to 150 um, on sg13g2_buf_4 and sg13g2_buf_8.

The tree builder left the top of the writer's tag branch driving 16 leaf
buffers, twice the kit's fanout limit. The hook after the tree now splits
every clock net with more than 8 loads into groups of at most 8 by x, each
behind one new sg13g2_buf_8, so the branch stays balanced within itself:

.. code-block:: text

   clock net clknet_0_u_writer.tag_clk: 16 loads split over 2 buffers
   clock fanout: 1 nets split

Skew and insertion were measured on the layout after the ECO with its SPEF, one
corner a session, as the rise arrival of the clock at every register and
SRAM clock pin, counted from the partition pin (clock gates left out). The
spread is the largest minus the smallest arrival over the whole domain,
which is a bound on the skew between any two registers of it.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - insertion min (ns)
     - insertion mean (ns)
     - insertion max (ns)
     - spread (ns)
     - target
   * - lclk
     - slow
     - 2,677
     - 2.051
     - 2.158
     - 2.530
     - 0.478
     - insertion 2.7, skew 0.6
   * - lclk
     - fast
     - 2,677
     - 0.893
     - 0.938
     - 1.104
     - 0.210
     - insertion 2.7, skew 0.6
   * - pclk
     - slow
     - 399
     - 1.455
     - 1.613
     - 1.818
     - 0.363
     - see below
   * - pclk
     - fast
     - 399
     - 0.635
     - 0.705
     - 0.798
     - 0.163
     - see below

The four SRAM B ports see pclk at 1.463 to 1.473 ns (slow) and
0.641 to 0.645 ns (fast), the A ports lclk at 2.259 to 2.306 ns and
0.978 to 0.996 ns. The latest lclk sinks are the 16 ungated flops of the
link control, which the tree builder delays to match the gated branches.
The ungated pclk branch (reader tracking, lock and live synchronizers)
carries a chain of about ten sg13g2_buf_8 that the builder added for the
same reason, so the pclk insertion is set by the read datapath behind the
gate and its spread over the channel. For the top this leaves 5.1 - 1.818
= 3.28 ns of trunk at the slow corner, and 0.8 - 0.363 = 0.44 ns of the
pclk skew budget.

``report_clock_skew`` gives larger numbers, because it pairs the latest
register with the clock pin of a root gate, which is a gating check and
not a register pair:

.. code-block:: text

   Clock lclk
     2.529 source latency u_link_ctrl.u_clk_en_sync.q$_DFF_PN0_/CLK ^
    -0.274 target latency u_link_ctrl.u_root_gate.u_cell/CLK ^
   Clock pclk
     1.810 source latency u_reader.tag_new$_DFF_PN0_/CLK ^
    -0.816 target latency u_reader.u_track_gate.u_cell/CLK ^

Routing
-------

The first run routed globally with no overflow, but detailed routing stalled
after 25 minutes at 31 markers, all of them Metal2 spacing at the ends of
the south pins (y = 1.0 to 1.5 um, x = 711 to 800 um):

.. code-block:: text

   violation type: Metal Spacing
   	srcs: net:rd_data[73]
   	bbox = (752.0550, 1.0000) - (752.2550, 1.1600) on Layer Metal2
   [INFO DRT-0195] Start 8th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 31.

The output buffers stood in the first two rows right in front of the 219
pins at 0.48 um, and the Metal4 pins' vias down to them left no room beside
the Metal2 pins. The north pins, whose first rows are held free for hold
delay, routed clean. We stopped the run and added a hard placement blockage
two rows high over the south pin row plus 5 um (``flow/srx_link/macros.tcl``).
Detailed routing then converged in three optimization iterations and one
guide iteration, and the antenna repair after it found nothing more to mend.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0195] Start 3rd guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.

Global routing of the last run used 56% of Metal2, 61% of Metal3 and 22 to
24% of Metal4 and Metal5, with no overflow on any layer. Signals use Metal2
to Metal5 and the supply pins are TopMetal1 straps.

Results by stage
----------------

Figures from the flow's own reports of the last run, over both corners in
the flow's mode (scan controls free). Area is standard cells without fill,
the design area less the 1,056,669 um2 of the four SRAMs, and utilization
is that over the core less the SRAMs (628,896 um2). The final row is
sign-off's extraction, the worst over func and shift at slow, typical and
fast.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC markers
     - area (um2)
     - utilization
   * - placement
     - +1.15
     - 0
     - 126 endpoints, before the tree
     - ---
     - ---
     - 286,750
     - 45.6%
   * - clock tree and repair
     - met
     - 0
     - +0.080 ns after 572 hold cells
     - ---
     - ---
     - 316,185
     - 50.3%
   * - global route and repair
     - +1.11
     - 0
     - 0 endpoints, 58 hold cells added
     - 0
     - ---
     - 327,360
     - 52.1%
   * - final after the ECO (sign-off)
     - +0.872
     - 0
     - +0.023 ns
     - 0
     - 0
     - 327,454
     - 52.1%

Runs that changed the flow
--------------------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - outcome
   * - A
     - root gates at their pins, plain fill
     - detailed routing stalled at 31 Metal2 markers at the south pins, stopped
   * - B
     - two rows kept clear in front of the south pins, clock nets split to fanout 8
     - 0 markers; sign-off failed hold by 64 ps (u_writer.mem_din[2] to
       u_sram0 A_DIN[2], all corners) and found 5 scan ports with no buffer
   * - C
     - scan ports buffered after stitching, hold margin 0.08 ns
     - hold and port buffers pass; two deskew gate enables 37 and 61 ps over
       the 2.507 ns slew limit at the slow corner
   * - D
     - 20% slew and capacitance margin in the repair at global routing
     - the same two nets 150 ps over the slew limit, and the same A_DIN
       path 34 ps short of hold at the fast corner
   * - E
     - ECO on run D's routed database: an sg13g2_buf_4 beside each of the
       two nor3_1 drivers, an sg13g2_dlygate4sd3_1 at A_DIN[2]
     - 0 markers after one antenna repair (2 diodes); see the sign-off record

In run B the flow's own estimate at global routing had the A_DIN path at
+0.031 ns against its 0.03 ns margin, so the margin is now 0.08 ns. It cost
143 more hold cells after the tree (572 against 429). ORFS buffers the
ports before global placement, when the scan ports are still unread or
tied, and the chains reach them only once stitched, so the repair step's
hook now gives each such port its own buffer. The slew miss in run C was a
single-load net from a nor3_1 across the deskew region, read at 2.569 ns
with sign-off's 1.12 times capacitance at the slow corner. In run D the
repair at global routing, with its 20% margin, buffered it:

.. code-block:: text

   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0038] Inserted 2 buffers in 2 nets.

Views
-----

``make srx_link-views`` copies the final database and SPEF into a scratch
ORFS build (``build/link/views_work``) and runs ``do-generate_abstract``
there once for each corner, fast, typ and slow, each in its own session.
The views read ``flow/srx_link/views.sdc``, which is the flow's SDC without
``set_driving_cell``, because ``write_timing_model`` counts the port's
driving cell into every arc and the top adds its own driver. The SDCs of the
two modes are written from the final database with ``write_sdc``. Every view
lands in ``build/link/views``:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``srx_link.gds``
   * - abstract
     - ``srx_link.lef``
   * - timing, slow, typical and fast
     - ``srx_link_slow.lib``, ``srx_link_typ.lib``, ``srx_link_fast.lib``
   * - final netlist
     - ``srx_link.v``
   * - parasitics
     - ``srx_link.spef``
   * - constraints, func and shift
     - ``srx_link_func.sdc``, ``srx_link_shift.sdc``

Run F: delay lines rebuilt for idle power
-----------------------------------------

The own idle power check of the first full pass read 21.7% against 15%. Of
the 6.28 mW idle, 3.14 mW came from the tree builder's latency-balancing
delay buffers, 113 ``sg13g2_buf_8`` in each partition and 117 in the top,
strung in lines of up to 26 ahead of the clock gates:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock lclk
   [INFO CTS-0036]  inserted 79 delay buffers
   [INFO CTS-0037] Total number of delay buffers: 113

``clock_tree_synthesis -no_insertion_delay`` removes them, but the lclk
sinks then spread over 1.92 ns (0.53 to 2.45 ns at the slow corner, on the
placement of run E), so the lines stay and are rebuilt after the tree by
``flow/scripts/delay_lines.tcl`` from delay cells, with one ``sg13g2_buf_4``
kept to drive each tap. We tried it on the tree of run E's placement before
the flow's repairs, slow corner, placement parasitics:

.. list-table::
   :header-rows: 1

   * - lines
     - lclk sinks (ns)
     - lclk spread (ns)
     - pclk spread (ns)
   * - tree builder's buffers
     - 2.166 to 2.561
     - 0.395
     - 0.281
   * - delay cells at the tap, delay matched at the kept buffer
     - 2.435 to 2.740
     - 0.305
     - ---
   * - delay cells at the line's start, matched at the tap's pins
     - 2.060 to 2.743
     - 0.683
     - 0.411
   * - matched one stage past the tap (gate and buffer outputs)
     - 2.060 to 2.527
     - 0.467
     - 0.424
   * - and each line set to bring its pins to the clock's mean
     - 2.097 to 2.333
     - 0.236
     - 0.265

The first version put the cells beside the tap, which left a long wire on
the line's source net, and the root gate's output (an ``sg13g2_slgcp_1``)
slowed from 0.59 to 0.79 ns. Cells at the line's start keep that stub
short, but the kept buffer then drives the wire to the tap, and the gate
behind the tap takes its slower input slew into its own delay, which only a
match past the tap sees. The last step also takes up the tree builder's own
estimate error, which had left the 16 ungated ``u_link_ctrl`` registers
0.35 ns behind the mean.

The partition was then placed again (the chains now end on a flop with a
reset) and routed with the last version. In its tree, 91 of the buffers
went and 20 delay cells came in, and after the flow's hold repair the lclk
sinks lay between 2.158 and 2.568 ns (0.410) and pclk between 1.465 and
1.734 ns (0.269), placement parasitics, slow corner.

The ECO now repairs on sign-off's own extraction of the routed base layout
(``signoff run --only parasitics``) instead of naming pins. On run F it
resized two cells for slew and added three hold buffers, with the worst
hold going from -0.014 to +0.053 ns on that extraction, and routed 14 nets
again.

Not checked
-----------

The three Liberty views are written from the flow's single SPEF, extracted
with the kit's nominal rules, so their delays are not those of sign-off's
max and min RC extraction. No decap cells were inserted. The views were not
compared with the layout by any check here, and flat timing through the top
was not run.
