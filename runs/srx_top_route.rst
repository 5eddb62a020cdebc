Clock tree, routing and final layout of srx_top
===============================================

.. image:: srx_top_route.png

The top was taken from its placement to GDS with the ORFS stages of
``make srx_top-final`` (``do-cts``, ``do-5_1_grt``, ``do-5_2_route``,
``do-finish`` and ``do-gds``) on four threads, both corners loaded. The
partitions are read through the partition's hand-off views (LEF, Liberty
slow, typical and fast, GDS), copied to ``build/top/link_views`` so that
the top's layout and its sign-off run read one set. The top was routed on
the views of the partition's second routing. The partition was routed
twice more while the top was finished, and the final GDS merges the views
of its last routing, on which its own whole run passes. The LEF of every
one of these, and of the tree-built abstract (``ABSTRACT_SOURCE=4_cts``)
that the first trees below were built against, is the same, and the top's
slack read the same on the last two sets of views.

Timing at the stages before the final layout was read with
``flow/srx_top/report_timing.tcl`` (functional mode, parasitics estimated
from placement) and is an estimate. The final figures are the extracted
ones of the sign-off run. Clock insertion and skew come from
``make srx_top-clocks``, which adds the partition's own insertion, as its
view states it on the pclk pin, to the arrival at each partition pin.

Clock tree
----------

The first tree of the placement record read pclk setup at -0.703 ns. Its
cause was the placed abstract: the partition pins had almost no insertion
in it, the tree builder balanced the top's registers against a partition
that it took to be late, and 23 sg13g2_buf_16 delay buffers pushed the
top's registers to 3.8 ns. We balanced against the partition's real
insertion instead, first from the tree-built abstract, then from the
hand-off views:

.. list-table::
   :header-rows: 1

   * - view of the partition
     - pclk insertion inside, slow (ns)
     - fast (ns)
   * - placed abstract (before)
     - 0.06 to 2.06
     - ---
   * - tree-built abstract
     - 1.51 to 1.71
     - 0.67 to 0.75
   * - hand-off views
     - 1.29 to 1.64
     - 0.58 to 0.73

With the real insertion the tree builder reached the partition pins at
1.6 to 1.7 ns, but with buffers every 100 um the 3 mm trunks became chains
of up to 20 stages, and aclk reached its far registers at 3.7 ns. Buffers
300 um apart shortened both trunks. The tree builder still left the
partition pins about 0.35 ns early against the top's registers, so
``post_cts.tcl`` puts three sg13g2_buf_4 ahead of each partition's pclk pin.
It also puts one buffer at the aclk root, to move aclk towards its ceiling
and shorten the offset to pclk that hold repair has to cover.

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock aclk
   [INFO CTS-0036]  inserted 19 delay buffers
   [INFO CTS-0033] Balancing latency for clock pclk
   [INFO CTS-0036]  inserted 85 delay buffers
   [INFO RSZ-0038] Inserted 523 buffers in 473 nets.

The last line is the long-net repair after the tree. The scan, reset and
status nets that run the length of the band had come out of placement on
one buffer each, up to 4.2 mm, with 5 to 7 ns of slew at their far pins.
``repair_design -max_wire_length 1000`` now buffers them.

.. list-table:: Slow corner, late arrivals
   :header-rows: 1

   * - tree
     - partition pins (ns)
     - pclk skew, top and partitions (ns)
     - pclk insertion (ns)
     - aclk arrivals (ns)
   * - tree-built abstract, buffers 100 um apart
     - 1.61 to 1.74
     - 0.80
     - 3.88
     - 3.14 to 3.66
   * - buffers 300 um apart
     - 1.18 to 1.28
     - 0.72
     - 3.41
     - 2.09 to 2.72
   * - hand-off views, new placement, before the pin buffers
     - 1.55 to 1.61
     - 0.83
     - 3.69
     - 1.86 to 2.34
   * - with the pin and root buffers (estimated)
     - 2.02 to 2.05
     - 0.38
     - 3.69
     - 2.12 to 2.59
   * - final layout, extracted
     - 1.69 to 2.07
     - 0.72
     - 3.70
     - 1.62 to 2.27

Extraction moved the outer partitions' pins (``u_link0``, ``u_link3``)
0.35 ns ahead of the inner ones, which the placement estimate did not show,
so the pclk skew came back to 0.72 ns. That is inside the 0.8 ns target.

Routing
-------

The first global route overflowed by 1,687 in the band under partitions 1
and 2, on Metal3 and Metal5. The partitions block every layer, so the read
data, status and register buses share the band's horizontal tracks. The
flow reads ``FASTROUTE_TCL`` at the floorplan only and keeps what it set in
the database, so a changed capacity never reached the router. The
capacities (Metal2 0.5, Metal3 0.25, above 0.1) are now set again in
``pre_global_route.tcl``. The partition diodes then overflowed the north
strip by 28, with 137 diodes a partition beside the link pins. Those nets
run 25 um from the port buffer to the partition pin, so nets whose pins
all lie within 60 um get no diode.

.. code-block:: text

   Added 1009 antenna diodes at the partition pins, none on 679 short nets
   [INFO GRT-0096] Final congestion report:
   Total          1069347        251652           23.53%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 77 hold buffers.
   [INFO GRT-0012] Found 63 antenna violations.
   [INFO GRT-0012] Found 0 antenna violations.
   [INFO DRT-0199]   Number of violations = 8067.
   [INFO DRT-0199]   Number of violations = 0.

Detailed routing took 11 minutes and left no violation. Wire is
1,824,891 um, mostly Metal3 (790,316 um) and Metal5 (796,397 um), with
72,646 vias. TopMetal2 carries only the grid. Its straps are 4 um wide, and
``make srx_top-tm2`` found none wider than 5 um, so TM2.bR has nothing to
hold (its own bad cases fail as they should):

.. code-block:: text

   tm2 self-test: 4 of 4 cases as expected
   tm2: 54 TopMetal2 lines, widest 4.00 um, 0 TM2.bR violations

Rounds after routing
--------------------

The flow repairs hold on estimated parasitics, and the first sign-off run
on the routed top found what extraction changed: 48 hold misses at the fast
corner and 12 at the slow one (worst -0.191 ns, ``u_regs.w_data[19]`` into
the scan input of ``u_regs.aw_full``), 8 slew misses, and 22 register clock
pins over 150 ps at the typical corner. ``make srx_top-eco`` runs
``eco_repair.tcl`` on the sign-off run's own extraction: it buffers the
clock pins that ``clock_slew.tcl`` lists, repairs slew and hold (margin
0.08 ns), routes the changed nets again and repairs the antennas that the
new wires break. We ran five such rounds, each on the previous round's
extraction:

.. list-table::
   :header-rows: 1

   * - round
     - worst hold before (ns)
     - clock pins over 150 ps
     - hold buffers
     - nets routed again
     - router markers after
   * - 1
     - -0.191
     - 22 (not yet repaired)
     - 75
     - 373
     - 0
   * - 2
     - +0.082
     - 22, 7 groups
     - 24
     - 125
     - 0
   * - 3
     - +0.029
     - 5, one group 1,303 um wide
     - 8
     - 39
     - 0
   * - 4
     - -0.055
     - 0
     - 4
     - 17
     - 0
   * - 5 (antennas)
     - +0.087
     - 0
     - 0
     - 6 nets, 9 diodes
     - 0

.. code-block:: text

   eco: 5 clock pins of clock_leaf_25770, spread 1302.72 um
   [INFO GRT-0012] Found 6 antenna violations.
   [INFO GRT-0015] Inserted 9 diodes.
   [INFO ANT-0002] Found 0 net violations.

The clock pin buffers cost skew. The five registers of the 1.3 mm group now
sit behind two buffers and come in at 4.12 ns, and the trim registers
behind their own buffers at 2.44 ns, so the skew over top and partitions
grew as the table below shows.

Second full pass
----------------

The own idle power check read 21.7% against 15%, and half of the idle power
was the tree builder's delay lines, so the top's tree was rebuilt with the
partition's method (``flow/scripts/delay_lines.tcl``), on the partition's
views of its run F. In the same pass the chains were stitched again to end
on a flop with a reset, so the top was placed again too. ``post_cts.tcl``
now does, in order:

- moves the clock pins of leaf nets spread over 100 um to a nearer leaf of
  their branch that arrives within 50 ps, or gives each far group a copy of
  its leaf buffer (3 pins moved, 36 pins on 17 copies);
- rebuilds the delay lines (88 of the tree builder's buffers out, 23 delay
  cells in), each line set to bring its pins to the clock's mean arrival;
- brings each partition's leaves to the mean of the top's pclk registers
  with delay cells ahead of its pclk pin, in place of the three fixed
  sg13g2_buf_4 of the first pass.

.. code-block:: text

   clock leaves: 3 clock pins moved to nearer leaves, 36 on 17 copies of their buffer
   delay lines: 12 runs, 88 buffers removed, 23 cells added
   pclk: top registers' mean arrival 3.196 ns over 718, partition insertion 1.407 ns
   pclk: u_link0 leaves at 3.367 ns after sg13g2_buf_1

The least delay that a cell adds at a partition pin, with its own load on
the leaf net above, was about 0.2 ns, so the partitions' leaves came out
about 0.17 ns after the top's mean instead of 0.13 ns before it.

Detailed routing did not finish without a router seed. In its fourth
iteration (guides tiles) it made no progress for over 30 minutes on 22
markers at two spots, at four and at six threads. With ``OR_SEED`` set the
router ran more optimization iterations first and finished in about 7
minutes with no marker. Two later tries failed at global route instead,
where the placer could not legalize a wire buffer over a partition: once
with buffers every 500 um after the tree, once with 30% of slew and
capacitance in hand there. Both were taken back.

The routed top's clocks on the flow's own extraction, slow corner:

.. code-block:: text

   pclk  slow  max  registers    718  3.044  3.237  3.430  0.386
   pclk  slow  max  partitions     8  2.911  3.283  3.613  0.702
   aclk  slow  max  registers    249  1.835  1.918  2.365  0.530

On sign-off's extraction the inner partitions' leaves came in 0.5 ns after
the top's registers, because the cell that the tree step had put ahead of
each partition pin was an sg13g2_buf_1, whose 0.65 ns of slew went into the
partition's first buffer. The post-route round (``make srx_top-eco``, on
sign-off's extraction of this layout) makes those cells sg13g2_buf_8 and
puts delay cells ahead of them until each partition's leaves sit at the top
registers' mean, then repairs setup, hold and slew:

.. code-block:: text

   eco: top pclk registers' mean 3.302 ns, partition insertion 1.407 ns
   eco: u_link0 leaves at 3.355 ns after sg13g2_buf_8 and sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
   eco: u_link1 leaves at 3.306 ns after sg13g2_buf_8 and sg13g2_buf_2
   eco: u_link2 leaves at 3.278 ns after sg13g2_buf_8 and sg13g2_buf_1
   eco: u_link3 leaves at 3.373 ns after sg13g2_buf_8 and sg13g2_dlygate4sd3_1
   [INFO RSZ-0032] Inserted 10 hold buffers.
   eco: 144 nets to route again

The round read the parasitics of a whole run on this layout that was
stopped after its timing checks, which is what ``make srx_top-eco`` gets
from ``signoff run --only parasitics``. The flat pclk skew went from 0.945
to 0.675 ns (``own_checks.rst``).

Figures by stage
----------------

WNS and hold are the worst of pclk and aclk at either corner, functional
mode. TNS is setup TNS. Area is standard-cell area without fill, partition
diodes included.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC markers
     - cells
     - area (um2)
   * - placement (ideal clocks)
     - +1.928
     - 0
     - -0.288
     - ---
     - ---
     - 6,988
     - 114,019
   * - clock tree
     - +1.870
     - 0
     - -0.023
     - ---
     - ---
     - 8,126
     - 137,887
   * - global route
     - +1.876
     - 0
     - +0.056
     - 0
     - ---
     - 9,218
     - 144,677
   * - routed, extracted (first sign-off run)
     - +0.543
     - 0
     - -0.191
     - 0
     - 0 (router)
     - 9,236
     - 144,775
   * - final, after the rounds (sign-off run)
     - +0.384
     - 0
     - +0.090
     - 0
     - 0 (router), deck not run
     - 9,368
     - 146,923

The final layout holds 327 hold buffers (139 after the tree, 77 at global
route, 111 in the rounds), 104 delay buffers of the tree's latency
balancing, 245 clock buffers, 13 clock delay buffers of ``post_cts.tcl``,
the clock pin buffers of the rounds and 1,009 partition diodes.

Skew and insertion
------------------

Late arrivals with the 5% derate, from the flow's extraction. Partition
leaves count with the partition's own insertion.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - routed, before the rounds: skew / insertion (ns)
     - final: arrivals (ns)
     - final: skew / insertion (ns)
     - target skew / insertion (ns)
   * - pclk, top and partitions
     - slow
     - 0.721 / 3.702
     - 2.892 to 4.123
     - 1.231 / 4.123
     - 0.8 / 5.1
   * - pclk, top and partitions
     - fast
     - 0.247 / 1.621
     - 1.338 to 1.881
     - 0.543 / 1.881
     - 0.8 / 5.1
   * - aclk
     - slow
     - 0.653 / 2.269
     - 1.613 to 2.436
     - 0.823 / 2.436
     - 0.6 / 2.7
   * - aclk
     - fast
     - 0.274 / 0.980
     - 0.704 to 1.227
     - 0.523 / 1.227
     - 0.6 / 2.7

What this leaves open
---------------------

The skew targets are missed on the final layout: pclk by 0.43 ns and aclk
by 0.22 ns at the slow corner. Before the clock pin rounds, pclk met its
target (0.721 ns) and aclk missed by 0.053 ns, but 22 clock pins were over
the clock slew limit. Both come from leaf clusters that the tree builder
spread over up to 1.3 mm (the readers' registers of links 2 and 3, and the
trim registers near the partitions). The fix belongs in the tree: smaller
leaf clusters on those registers, or the aclk registers held at the west end
as the plan has them. A region holding every aclk flop there was tried, and
global placement stopped with GPL-0305 on it.

In the tree as routed before the rounds, the ten ungated aclk registers
(the AXI handshake flops and the aclk reset synchronizer) came in at 2.27 ns
behind 14 of the tree's delay buffers, while the register banks behind
their gates came in at 1.62 to 2.0 ns. The tree builder balanced the two on
placement estimates, and extraction made the gated branches faster.

aclk's mean is about 1.9 ns against pclk's 3.4, so the register bits into
pclk carry about 1.5 ns of hold delay, and the buffer at the aclk root
covers only about 0.1 ns of it.
