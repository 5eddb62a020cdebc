Sign-off runs of srx_top
========================

Third whole run (second full pass)
----------------------------------

The top of the second full pass (delay lines rebuilt, chains ending on a
flop with a reset, run F of the partition) was judged after one post-route
round (``make srx_top-eco``) with

.. code-block:: text

   signoff run signoff/srx_top.toml -j 8 --record --out build/top/so_full

on the partition's views in ``build/link/views`` and its whole run in
``build/link/so_full`` (SIGNOFF PASS, run F). The kit's extra rules are
left out at the top (``[decks] extra_rules = false``, as a release leaves
them out over 10,000 cells). The run took 8 minutes on eight threads.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 58 s
   OPEN  electrical   17 of 19 items passed, 58 s
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout6574/X 325.1 fF (at most 300), hold6624/X 304.6 fF (at most 300)
   OPEN  clocks       14 of 16 items passed, 112 s
           fail slew/func/typ_1p20V_25C: 383.85 ps (at most 150), u_regs.cfg_trim[15]$_DFFE_PN0P_/CLK; 16 of 967 pins over
   PASS  gatesim      24 of 24 items passed, 204 s
   PASS  power        8 of 8 items passed, 266 s
   PASS  ir           2 of 2 items passed, 296 s
   PASS  lvs          10 of 10 items passed, 384 s
   PASS  drc          3 of 3 items passed, 429 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 448 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN srx_top (not signed off): 28 passed; open: clocks, electrical; not applicable: frozen, rebuilt, faults, record

Before the post-route round the same layout read setup -0.510 ns
(``s_axi_araddr[2]`` into ``u_regs.s_axi_rdata[5]``, the AXI read mux
driving 1 mm of the band with single-strength gates), hold -0.028 ns at the
fast corner, two slew and three capacitance misses, and the same 16 clock
pins. The round (``flow/srx_top/eco_repair.tcl`` on sign-off's extraction)
upsized the four partition pin drivers and padded them to the top's mean,
then repaired setup, hold and slew:

.. list-table::
   :header-rows: 1

   * - figure
     - second whole run (first pass)
     - before the round
     - third whole run
   * - setup slack, slow (ns)
     - +0.384
     - -0.510
     - +0.492
   * - hold slack, worst (ns)
     - +0.090
     - -0.028
     - +0.068
   * - capacitance misses
     - 0
     - 3
     - 3
   * - clock pins over 150 ps, typical
     - 0 (after five rounds)
     - 16
     - 16
   * - power on the workload, all levels (mW)
     - ---
     - ---
     - 37.2
   * - static IR drop (%)
     - 0.08
     - ---
     - 0.06
   * - DRC
     - 4 M4.d markers, extra rules unfinished
     - ---
     - clean (main rules)

The 16 clock pins are the far register-bank and sequencer groups that the
tree builder left up to 1.1 mm from their leaf buffers, next to a dummy
load of its own (``clkload*``), so the tree step's regrouping did not see
them as spread. A second round tried after this run moved such buffers or
gave each far group a copy of its buffer. It cleared the clock check
(16 of 17 items), but its reroute left 18 signal nets at up to 1.9 pF and
45 pins at up to 16.7 ns of slew, and setup at -9.4 ns. We did not find why
in the time left and took that round back, so this run stands.

The M4.d markers of the second run belong to the extra rules (the kit's
maximal deck), which this run leaves out, so they were not seen again. The
polygon behind them is 0.2 x 0.57 um of a partition's Metal4 pin patch,
whose via enclosures were missing from sign-off's checked GDS of the top
while the top's own GDS and the partition's GDS hold them. That reading was
not taken further.


Two whole runs were made on the final layout of the run record "Clock tree,
routing and final layout of srx_top", after its five post-route rounds,
each as

.. code-block:: text

   signoff run signoff/srx_top.toml -j 4 -D link=build/top/link_views \
     -D link_gds=build/top/link_views/srx_link.gds [-D partition_report=...] \
     --out build/top/so_full

with the partition's hand-off views copied to ``build/top/link_views``, so
that the top's GDS merge, its timing and the run read one set. They differ
in the partition views and in whether the partition's own whole run could
be read.

First whole run
---------------

This run merged the views that the partition wrote after its second
routing. Its own whole run was in progress in ``build/link/so_full`` at the
time, so its report was absent, and every check that reads it stopped:

.. code-block:: text

   ERROR power        0 of 1 items passed, 266 s
           error run: macro.report: there is no file build/link/so_full/report.json
   OPEN  drc          2 of 3 items passed, 185 s
           error run: macro.report: there is no file build/link/so_full/report.json
   SIGNOFF FAIL srx_top (not signed off): 25 passed; failed: power, ir;
           open: drc, lvs, levels, record; not applicable: frozen, rebuilt, faults

``power`` and ``ir`` take the partition's power from its report, and
``drc`` and ``lvs`` need a partition run in which drc and lvs passed on the
same GDS before the decks run on the top. All the other checks passed.

Second whole run
----------------

The partition was routed twice more, and its whole run on the last routing
says ``SIGNOFF PASS srx_link``. We copied those views and that report to
``build/top/link_views``, merged the top's GDS again with that partition
GDS (its LEF is unchanged) and ran the whole top again, with
``-D partition_report=build/top/link_views/report.json``.

Every check but ``drc``, ``levels`` and ``record`` has reported, and each
passed, ``power``, ``ir`` and ``lvs`` included (LVS with the partition as a
block that passed its own run). The kit's deck was still running when this
record was written, 3 hours 8 minutes into the run. Its main parts
(front, back, wells) and four of its six parts of extra rules had finished,
and two were still running: the front-end extra rules (wells, active, gate
and implant) and the latch-up rules (LU.c). The finished parts found one
rule broken:

.. code-block:: text

   'M4.d' polygon: (769.34,152.79;769.34,153.36;769.54,153.36;769.54,152.79)
   'M4.d' polygon: (2289.5,152.79;2289.5,153.36;2289.7,153.36;2289.7,152.79)
   'M4.d' polygon: (3810.14,152.79;3810.14,153.36;3810.34,153.36;3810.34,152.79)
   'M4.d' polygon: (5330.3,152.79;5330.3,153.36;5330.5,153.36;5330.5,152.79)

There is one marker in each partition, at the same place inside it
(747.26, 2.79 um from its origin, beside the ``rd_data[63]`` pin). The
Metal4 polygon there reads 0.1459 um2 merged, against the rule's 0.144, in
the partition's GDS and in the top's alike, and the partition's own run
passed the same deck on the same GDS. The marker is the lower 0.2 x 0.57 um
of that polygon, so something cuts the polygon at y = 3.36 um in the top's
run. We have not found what.

Timing passes in both modes at all three corners, with extracted
parasitics:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ns)
     - hold (ns)
   * - func
     - slow
     - +0.384
     - +0.275
   * - func
     - typical
     - +3.659
     - +0.159
   * - func
     - fast
     - +4.035
     - +0.090
   * - shift
     - slow
     - +7.325
     - +0.276
   * - shift
     - typical
     - +8.292
     - +0.159
   * - shift
     - fast
     - +8.834
     - +0.090

The worst setup path is ``s_axi_araddr[3]`` into ``u_regs.s_axi_rdata[11]``
and the worst hold path ``u_regs.status_stage1[27]`` into
``u_regs.lock_loss_status[9]``. ``clocks`` passes: the clock pin slew at the
typical corner is at most 147.9 ps, and the port registers lie within
0.59 ns of their clock's mean. The sign-off figure ``clock_skew_ns`` (0.857)
counts the top's registers alone. LVS passes with the partition as a black
box that passed in its own run, and ``routing`` finds no marker.

Earlier runs on the routed top, a whole run stopped once the timing and
layout checks had reported and three runs of the timing checks alone, had
failed on what the post-route rounds then repaired:

.. list-table::
   :header-rows: 1

   * - check
     - earlier runs on the routed top
     - whole runs
   * - slack
     - hold -0.191 ns, 48 endpoints at the fast corner
     - hold +0.090 ns
   * - electrical
     - 8 pins over the slew limit (worst 2.769 ns, at most 2.507)
     - pass
   * - clocks
     - 22 clock pins over 150 ps at typical (worst 322.76 ps)
     - pass
   * - antenna
     - 6 nets over the ratio after the first rounds (worst 503.5)
     - pass
   * - structure
     - 10 unread AXI inputs and 5 constant AXI outputs, not listed
     - pass, listed under ``[[allow]]`` with their reasons

What stays open
---------------

``drc`` has the four markers above and had not finished. ``levels`` is
judged at the end of the run and had not reported. ``record`` is open because ``runs/signoff.csv`` has no srx_top row. It is
written with ``--record`` once the top signs off.

The project's own clock script (``make srx_top-clocks``) stops on the final
layout with

.. code-block:: text

   Error: clock_report.tcl, 175 clock targets missed at the slow corner:
     pclk skew 1.231 ns over 0.8, aclk skew 0.823 ns over 0.6

and passes at the fast corner. The run record gives the cause. It stands in
``signoff/pending`` as ``srx_top_clock_skew``.

Neither run covers flat timing across top and partitions. The top is timed
with the partition's Liberty views, so its slack leaves out the paths inside
the partitions. The strict antenna deck that counts the partition diodes was
not run.
