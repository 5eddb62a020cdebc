Sign-off runs of srx_top
========================

The fourth full pass, its clean build and its release runs are recorded in
"Closure runs: one clean build of both levels". The sections below are the
earlier passes.

Third full pass: SIGNOFF PASS
-----------------------------

The layout that lands was built by ``make signoff`` from a clean clone of
commit ef1a6a8 (partition and top from the RTL to GDS, one post-route round),
after which the clone was moved to commit f4506ca and ``make srx_top-eco``
ran that commit's two post-route rounds on the clone's routed top (its
``5_route.odb`` from before the first round put back). Between the two
commits only the post-route rounds (``flow/srx_top/eco_repair.tcl``, the
``srx_top-eco`` target) and ``signoff/pending`` changed. Both levels' builds
were then copied into this checkout's ``build/`` and judged with

.. code-block:: text

   signoff run signoff/srx_link.toml -j 14 --record --out build/link/so_full
   signoff run signoff/srx_top.toml -j 14 --record --out build/top/so_full

The partition's run ended ``SIGNOFF PASS srx_link: 29 passed; not applicable:
frozen, rebuilt, levels, faults, record`` with the same figures as run F
(setup +0.898 ns, hold +0.025 ns, 8.12 mW): the clean rebuild of the
partition reproduced it. The top's run took 9 minutes on 14 threads:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 1 s
   PASS  structure    7 of 7 items passed, 11 s
   PASS  equiv        6 of 6 items passed, 16 s
   PASS  crossings    6 of 6 items passed, 19 s
   PASS  design       14 of 14 items passed, 26 s
   PASS  placement    3 of 3 items passed, 30 s
   PASS  antenna      1 of 1 items passed, 45 s
   PASS  parasitics   3 of 3 items passed, 74 s
   PASS  slack        36 of 36 items passed, 76 s
   PASS  electrical   19 of 19 items passed, 76 s
   PASS  grid         7 of 7 items passed, 77 s
   PASS  corners      12 of 12 items passed, 78 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  bench        20 of 20 items passed, 100 s
   PASS  macros       7 of 7 items passed, 137 s
   PASS  clocks       16 of 16 items passed, 145 s
   PASS  constrained  19 of 19 items passed, 145 s
   PASS  exceptions   3 of 3 items passed, 146 s
   PASS  sdc          27 of 27 items passed, 147 s
   PASS  gatesim      24 of 24 items passed, 153 s
   PASS  routing      6 of 6 items passed, 157 s
   PASS  power        8 of 8 items passed, 256 s
   PASS  rtl          6 of 6 items passed, 366 s
   PASS  ir           2 of 2 items passed, 369 s
   PASS  mutants      2 of 2 items passed, 423 s
   PASS  lvs          10 of 10 items passed, 471 s
   PASS  drc          3 of 3 items passed, 528 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srx_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Timing, worst over both modes (the modes differ only in the shift budgets):

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ns)
     - hold (ns)
   * - slow
     - +0.697 (``u_read_seq.mux_sel[0]`` to ``u_read_mux.px_data[21]``)
     - +0.378
   * - typical
     - +3.078
     - +0.205
   * - fast
     - +3.676
     - +0.090 (``u_regs.safe_color[26]`` to ``u_read_mux.px_data[26]``)

Clock pin slew at the typical corner is at most 125.9 ps
(``u_regs.cfg_trim[21]``, 0 of 967 pins over 150); the port registers lie
within 0.168 ns (pclk) and 0.371 ns (aclk) of their clock's mean at the slow
corner; static IR drop is 0.064% (VDD) and 0.061% (VSS); power on the
workload is 37.3 mW for the whole die; the mutants check caught 29 of 30
(control 18 of 20, the others proved equivalent). The kit's extra DRC rules
are still left out at the top (``[decks] extra_rules = false``).

What changed against the third whole run, each found on a run of this pass:

- Clock slew. The 16 slow clock pins sat on leaf nets whose buffer the tree
  builder had put up to 1.2 mm from its loads. ``srx_move_far_leaves``
  (``flow/scripts/clock_fanout.tcl``, in the tree step) gives each leaf net
  whose estimated clock pin slew exceeds 0.16 ns at the slow corner the
  least change that brings it under: the buffer as ``sg13g2_buf_16`` where it
  stands, or moved a quarter to all of the way to its loads. On the clean
  build it changed 9 leaves (for instance ``clkbuf_5_15_0_u_regs.bank_clk``
  moved 721 um, estimated slew 0.522 to 0.197 ns). Moving the far leaves all
  the way, tried first, put the register-bank leaves 0.2 ns after the rest
  of aclk (estimated aclk insertion 2.895 ns at the tree step against
  2.703); this rule kept it at 2.719.
- Channels. With the new tree, the repair at global route put a buffer 722
  um up the channel between ``u_link1`` and ``u_link2`` on a band net that the
  router had detoured there, out of the placer's reach (DPL-0036). The
  flow's repair helpers are now followed by ``srx_leave_channels``
  (``flow/srx_top/channels.tcl``), which moved 3 such buffers to the rows
  beside the channels on the clean build.
- Post-route rounds. On the working build (not this clean one), the fourth
  whole run, after one round, read setup -0.340 ns on 14 paths into
  ``u_link0``: the round had padded that partition's inputs for a pclk pin
  that its own routing then brought 0.5 ns earlier. A second round turns
  such delay cells into ``sg13g2_buf_1`` where hold allows (15 cells; setup
  +0.053 ns after). The fifth whole run then read only two pins over the
  300 fF capacitance limit (``u_regs.safe_color[0]`` at 321.3 fF and
  ``hold6747`` at 303.3 fF): ``repair_design`` on the extraction had counted
  16 misses and changed no cell. Drivers over 85% of their Liberty limit
  are now upsized by hand or given an ``sg13g2_buf_4`` (17 on the working
  build, 32 and 3 in the clean build's two rounds), and a third round on the
  working build cleared the capacitance check.
- The clean clone at ef1a6a8 (one round) had read setup +0.711 ns and hold
  +0.086 ns, clock slew clean, and three pins over 300 fF (worst ``hold6688``
  at 350.4 fF); its ``record`` check failed on the setup figure (0.711
  against 0.492 recorded), as it must when a build's figures move by more
  than 0.2 ns from the recorded ones.

Runs of this pass:

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - verdict
     - setup (ns)
     - hold (ns)
     - open or failed
   * - fourth whole run
     - working build, one round
     - SIGNOFF FAIL
     - -0.340
     - +0.055
     - slack; electrical (2 pins); stale pending row for clocks
   * - fifth whole run
     - working build, second round
     - SIGNOFF OPEN
     - +0.060
     - +0.093
     - electrical (2 pins)
   * - sixth run (not recorded)
     - working build, third round
     - SIGNOFF FAIL
     - ---
     - ---
     - only the stale pending rows (clock slew and capacitance clean)
   * - ``make signoff``, clean clone of ef1a6a8
     - clean build, one round
     - SIGNOFF FAIL
     - +0.711
     - +0.086
     - electrical (3 pins), record, stale pending row for clocks
   * - final
     - clean build, two rounds of f4506ca
     - SIGNOFF PASS
     - +0.697
     - +0.090
     - none

The fourth and fifth runs were made with ``--record``; the final run
recorded over their rows in ``runs/signoff.csv``, which keeps the latest
figures of each level.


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
