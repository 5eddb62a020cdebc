Closure runs: one clean build of both levels
=============================================

The fourth full pass took the fragile steps of the third one out where they
start, and ended in one ``make signoff`` from a clean clone with the partition
signed off and the top open on three clock pins. The fifth full pass found
the cause of those three pins in the top's tree step, fixed it there, and ran
``make signoff`` again from a clean clone: both levels SIGNOFF PASS. Its
section comes first; the fourth pass's sections follow it, each giving the
tool lines before, what we found, the fix and a before-and-after table. The
fourth pass's previews are top-only builds on the partition of the third
full pass, made while the fixes were written:

* P1: the flow as it stood, with the partition views written from the
  sign-off command's extraction of each corner (build/pv/top);
* P2: P1 with the top's wire RC fitted to that extraction;
* P3: P2 with the free-running pclk sinks pulled towards the pclk port.

Fifth full pass: the clean run
------------------------------

``make signoff`` was started at 09:33 in a fresh clone of commit a7c02cd
(``/work/clean9``, empty ``build/``). At 10:07, while the partition's
sign-off was running, the clone was fast-forwarded to 6a67fd1: a preview had
shown that a7c02cd's post-route round left four data pins over the slew
limit, and that the pending list's clock row now had nothing under it, which
sign-off fails. The two commits differ in ``flow/srx_top/eco_repair.tcl``
and ``signoff/pending`` only. The partition's flow reads neither, and its
sign-off read the pending list, whose one row was the top's. Everything of
the top ran at 6a67fd1: its synthesis started at 10:13. Three clean runs
before it (at 1fdfe8e, d15f857 and 49ad418) were stopped in their partition
stage when previews showed faults in the post-route round (below).

.. code-block:: text

   SIGNOFF PASS srx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  clocks       17 of 17 items passed
   SIGNOFF PASS srx_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's figures equal run F's (setup +0.898 ns, hold +0.025 ns,
8.12 mW, 15,323 placed cells). The top: setup +1.110 ns, hold +0.181 ns,
37.28 mW, IR drop 0.10%, 165,729 um2 of cells, 10,402 placed cells, worst
clock pin slew 56.0 ps at the typical corner (``u_regs.cfg_trim[12]``), none
of 967 over 150 ps. The top's final database is byte-identical to that of
the last preview (P4, ``e968526c``), and the two GDS files differ only in
their date records. The partition's sign-off took 38 minutes from
the clone, the top's flow, two rounds and sign-off 65 minutes more,
beside other runs on the machine. The own checks ended ``own checks: 10 passed, 0 failed`` and ``own
negatives: 10 shown, 0 not shown`` (run record "Own sign-off checks"), and the whole
``make signoff`` took 138 minutes and exited 0. ``make views`` then wrote and read
back every hand-off view (``VIEWS PASS: 24 figures, 0 failures``, 2 minutes), and ``make
views-negative`` showed the read-back failing on a doctored SDC (1 failure) and a
swapped SPEF (6 failures).

A second clean run, from a clean clone of 6a67fd1 alone (``/work/clean10``,
started at 10:47 beside the first run's own checks and other runs), ran ``make
signoff`` end to end with no change to its checkout: ``SIGNOFF PASS srx_link:
30 passed``, ``SIGNOFF PASS srx_top: 31 passed``, ``own checks: 10 passed, 0
failed``, ``own negatives: 10 shown, 0 not shown``, 153 minutes, exit 0. Its
final databases of both levels are byte-identical to the first run's (``e968526c``
for the top, ``40791fce`` for the partition), and so are the summaries of its own
checks. So one ``make signoff`` from a clean checkout of one commit signs off
both levels.

Fifth full pass: clock pin slew at the typical corner
-----------------------------------------------------

On the final layout of the fourth pass's clean build, sign-off's typical
extraction put every register and clock-gate clock pin under 200 um from its
driver at 87 ps or less, and every pin over 130 ps 360 to 870 um from its
driver (measured with a session of our own on sign-off's SPEF):

.. list-table::
   :header-rows: 1

   * - distance of a register or clock-gate clock pin from its driver
     - pins
     - worst slew at typical (ps)
   * - under 100 um
     - 838
     - 75
   * - 100 to 200 um
     - 88
     - 87
   * - 200 to 400 um
     - 35
     - 135
   * - 400 to 900 um
     - 25
     - 209

The tree step's leaf split (``srx_split_clock_leaves`` in
``flow/scripts/clock_fanout.tcl``) was meant to cut every leaf net wider than
100 um. It skipped every leaf net that had one of the tree builder's dummy
loads (an inverter whose output drives nothing), since it counted the dummy
as a buffer below the leaf, and all the failing leaves had one: for example
``clknet_5_10__leaf_rd_clk`` drove ``go_first`` at x = 1,902 um and five
registers at 2,773 to 2,849 um. The next step, which moves or strengthens a
leaf buffer whose estimated slew is over 0.16 ns at the slow corner, then
made these buffers sg13g2_buf_16 where they stood: its estimate read 0.11 to
0.14 ns for them, where sign-off later read up to 0.21 ns at the typical
corner.

The fix is in the tree step. A dummy load neither makes a leaf net an inner
one nor moves in the split. A leaf buffer whose farthest real load is over
300 um away counts as failing whatever its estimate, and gets the least move
towards its loads that brings both the estimate and that distance within
bounds. The step then lists the clock pins still over 300 um from their
driver.

.. list-table::
   :header-rows: 1

   * - tree step
     - clock pins moved to nearer leaves, or put on copies of their leaf
     - leaf buffers moved or made stronger
     - clock pins over 300 um from their driver after the step
     - clock pins over 150 ps at typical, sign-off
   * - fourth pass, clean build
     - 14 moved, 41 on 19 copies
     - 8, all made sg13g2_buf_16 in place
     - 50 (counted on its tree database with this pass's listing)
     - 3 (worst 208.6 ps)
   * - fifth pass, clean build
     - 37 moved, 53 on 29 copies
     - 13, moved 25 to 75% of the way to their loads
     - 3: ``u_link1/pclk``, whose delay cells go in beside the pin later in the step, and two status clock gates on an inner net
     - 0 (worst 56.0 ps)

The post-route round's clock pin step found no pin over the limit in either
round, where it had moved seven pins and two leaves on the fourth pass.

Fifth full pass: the post-route round
-------------------------------------

The new tree changed the routing, and the first preview's post-route round
stopped in its capacitance step with EST-0104 ("inconsistent parasitics
state"). A session of its own on the preview's database showed the cause:
an ``insert_buffer`` straight after a ``replace_cell`` stops unless the
placement estimates are made again in between. The round now estimates again
after each edit. A second change came from the same net (``_4389_``, an
sg13g2_nand2b_2 driving 1,085 fF to one load 1 mm away): the round's setup
repair had swapped the pins of that load, which left the net only partly
annotated by the extraction read again (STA-1651), and then read +0.886 ns
on a -1.015 ns miss that a repair without swaps left at -0.451 ns. The
round's setup repair now neither swaps pins nor removes buffers. Running the
capacitance step ahead of the timing repair (49ad418) was tried first, did not
help, and was taken back.

With the round running through, the preview's sign-off failed on data slew:
four pins of long band nets (0.95 to 1.09 pF over 830 to 945 um, driven by
sg13g2_buf_8 wire buffers and an inverter) read 2.63 to 2.91 ns against
2.507 ns at the slow corner, while each driver was under its capacitance
limit, so the capacitance step did not see them. The round now gives each
data input pin over 90% of the slew limit an sg13g2_buf_8 halfway from its
driver.

.. list-table::
   :header-rows: 1

   * - post-route round, clean build
     - first round
     - second round
   * - setup and hold at its start (ns, on the extraction)
     - -1.015, +0.189
     - +1.112, +0.181
   * - partition pclk pins' delay lines set again
     - 4
     - 4
   * - clock pins moved or leaves changed
     - 0
     - 0
   * - drivers over 85% of their capacitance limit mended
     - 8 (one given an sg13g2_buf_4)
     - 0
   * - data pins over 90% of the slew limit given a buffer
     - 8 (worst 5.93 ns at ``_4391_/A``, the load of ``_4389_``)
     - 0
   * - nets routed again
     - 133
     - 33

So the round is still not an ECO that finds nothing: on this build its first
round mends 16 pins by hand, and both rounds set the partitions' pclk delay
lines again (their leaves read up to 0.19 ns after the top's registers on
the flow's routing, against 0.06 ns on the fourth pass).

Fifth full pass: release runs
-----------------------------

On the clean build's databases, in its clone:

.. code-block:: text

   signoff run signoff/srx_link.toml --release -j 4 --out build/link/so_release
   SIGNOFF PASS srx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/srx_top.toml --release -j 4 --out build/top/so_release
   SIGNOFF PASS srx_top: 31 passed; not applicable: frozen, rebuilt, faults

The same two runs on the second clean run's databases (``/work/clean10``)
gave the same two lines. Both pass, so release 1.0 is the design at commit
6a67fd1. A release of the
top, which has over 10,000 cells, leaves out the kit's extra DRC rules, as the
run prints. The figures in ``runs/signoff.csv`` come from ``--record`` runs of
the same databases, since the sign-off command refuses ``--release`` and
``--record`` together.

Fifth full pass: the top's extra DRC rules
------------------------------------------

The drc check alone with the kit's extra rules
(``signoff/srx_top_drc_extra.toml``, patience 12) was started at 10:46 on the last
preview's GDS, whose database is byte-identical to the clean run's and whose file
differs from the clean run's only in its date records, at the lowest CPU
priority beside the clean runs. By 12:05 the back-end, wells and main
front-end decks and four of the six extra decks had finished with no marker,
all within 21 minutes. Two extra decks were still running: the one with most of the extra front-end rules,
which took 3 h 55 min in the fourth pass's run on the third pass's GDS, and the
one with the latch-up rules LU.c and LU.c1, which that run had not finished in
5 h 45 min. A session on this machine ends every run when it stops, so
no run of the latch-up deck on this die has been seen to finish, and the top's
extra rules have no verdict.

The clean run (fourth full pass)
--------------------------------

``make signoff`` was started at 03:44 in a fresh clone of commit 49e1c90
(``/work/clean4``, empty ``build/``). At 04:08, while the partition was
being routed, the clone was fast-forwarded to dbf35f3, since a preview had
shown that 49e1c90's post-route round left new clock nets unrouted. The two
commits differ in ``flow/srx_top/eco_repair.tcl`` and ``signoff/pending``
only, which the partition's flow does not read, and everything of the top ran
at dbf35f3. Two clean runs before it (at 71d3dd6 and e35e682) were stopped in
their partition stage when previews of their post-route rounds failed.

.. code-block:: text

   SIGNOFF PASS srx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   OPEN  clocks       14 of 16 items passed, 82 s
   SIGNOFF OPEN srx_top (not signed off): 30 passed; open: clocks; not applicable: frozen, rebuilt, faults

The partition's figures equal run F's (setup +0.898 ns, hold +0.025 ns,
8.12 mW). The top's detailed route wrote the same database as P2's (odb
hash ``db4c23564156bb20bd78``), and its figures equal those of P2 with the
same post-route round: setup +1.035 ns, hold +0.150 ns, 37.27 mW, IR 0.12%,
164,885 um2 of cells. The partition's sign-off took 51 minutes from the
clone, and the top's flow, two rounds and sign-off 75 minutes more, beside
other runs on the machine. The own checks: ``own checks: 10 passed, 0 failed`` and ``own negatives: 10 shown, 0 not shown`` (run record "Own sign-off checks"); the whole ``make signoff`` took 163 minutes. ``make views`` then
wrote and read back every hand-off view (``VIEWS PASS: 24 figures, 0
failures``, 2.5 minutes), and ``make views-negative`` showed the read-back
failing on a doctored SDC and a swapped SPEF.

Release runs (fourth full pass)
-------------------------------

On the clean build's databases, with its own clone's ``build/``:

.. code-block:: text

   signoff run signoff/srx_link.toml --release -j 4 --out build/link/so_release
   SIGNOFF PASS srx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/srx_top.toml --release -j 4 --out build/top/so_release
   FAIL  clocks       14 of 16 items passed, 587 s
   SIGNOFF FAIL srx_top (not signed off): 30 passed; failed: clocks; not applicable: frozen, rebuilt, faults

A release takes no open item, so the top's pending clock slew fails it, and
release 1.0 is not declared. The figures in ``runs/signoff.csv`` were written
by ``--record`` runs of the same databases, since the sign-off command
refuses ``--release`` and ``--record`` together.

Hold padding at the partition inputs
------------------------------------

The third pass recorded that the flow's hold repair at global route read
about -1.9 ns at partition inputs where sign-off read +2.6 ns. That figure
came from the working build's ``5_1_grt.log`` (-1.907 ns at
``u_link0/ctl_clk_en``), whose session had read ``4_cts.odb`` from another
build folder that has since been overwritten. It could not be reproduced,
and it was a mix of two builds, not a timing difference.

On the clean build of ef1a6a8 the tree step's hold repair opened at

.. code-block:: text

   0 |       0 |       0 |            0 |    +0.0% |  -1.191 | -12.824 | u_link0/scan_in[1]

We timed that path and ``u_link1/cfg_trim[2]`` in a session set up as the
flow loads it (both corners, placement estimates) and in one set up as
sign-off loads it (one corner, the mode's SDC). On the same database both
read the same hold slack to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - ``u_link0/scan_in[1]``, hold (ns)
     - flow, slow
     - flow, fast
     - sign-off, slow
     - sign-off, fast
   * - ``lclk0`` at ``u_link0/lclk``
     - 0.056
     - 0.025
     - 0.054
     - 0.023
   * - hold arc of the pin in the view
     - 1.401 rise, 1.452 fall
     - 0.648
     - 1.401
     - 0.648
   * - slack before any hold cell (tree database)
     - -1.191
     - -0.534
     - -1.191
     - -0.534
   * - slack on the final layout
     - 1.698
     - 0.569
     - 1.698
     - 0.569

The miss is real. ``lclk0`` has no register at the top, so the budget of
``scan_in[1]`` counts from the ``lclk0`` port with a minimum of 0, while the
partition's view folds its own lclk insertion (1.88 to 2.30 ns at the slow
corner) into the pin's hold arc. The top has to add about 1.5 ns there, and
sign-off reads the layout after that delay is in. Each suspect was ruled out
with a report: the flow and sign-off read byte-identical view files; no
session read the abstract from after the partition's tree; ``4_cts.sdc``
propagates all six clocks; a session with the fast corner alone gives
-0.534 ns and 1,577 endpoints, exactly the fast corner of the two-corner
session, so the shared library name of the two views mixes nothing; and the
shift SDC gives the same figures as the functional one.

The post-route round's step that turned over-padded delay cells into
buffers changed nothing on any clean build (0 cells in both rounds of
ef1a6a8's build and of P2), so it is gone.

.. list-table::
   :header-rows: 1

   * - build
     - hold cells in the final netlist
     - hold slack at the start of the first round (ns)
     - delay cells made buffers
   * - clean build of ef1a6a8 (third pass)
     - 1,352
     - +0.045
     - 0, 0
   * - P2
     - 1,385
     - +0.159
     - 0, 0
   * - clean build of dbf35f3
     - 1,385
     - +0.159
     - step removed

Capacitance mended by hand after routing
-----------------------------------------

The third pass's sign-off failed on three pins over the 300 fF limit, such as
``hold6688/X`` at 350.4 fF, and its post-route rounds mended 33 and 4
drivers by hand. The flow's repairs had passed these nets with 20% in hand.
We compared the flow's estimate at global route with sign-off's slow
extraction, net by net, on the routed top of the third pass:

.. list-table::
   :header-rows: 1

   * - wire RC of the flow
     - nets of 100 fF and more
     - extracted over estimated wire capacitance, median
     - 10th and 90th percentile
   * - platform (``setRC.tcl``)
     - 1,819
     - 2.00
     - 1.12, 2.97
   * - fitted to the extraction
     - 1,819
     - 1.08
     - 0.88, 1.23

The platform's values give Metal5 0.086 fF/um and thin-metal resistance of
0.6 to 2.5 ohm/um. A least-squares fit over 4,575 routed nets of 50 um or more
(``scripts/flow/fit_wire_rc.py``, ``make srx_top-wire-rc``) gives 0.14, 0.18,
0.08 and 0.21 fF/um on Metal2 to Metal5 and 0.44 ohm/um on each, with 20 ohm
a via cut as the extraction sets it; TopMetal1 carries under 1% of the length
and takes the LEF's values. The result, ``flow/srx_top/wire_rc.tcl``, holds
each corner at the extraction's scale (slow 1.12, fast 0.88). Every stage of
the top's flow and the post-route round now read it.

With the platform's values the views change alone (P1) left the round to
mend drivers up to 1,318 fF against a 600 fF limit, and sign-off then failed
on data slew (``wire5263/A`` 3.106 ns against 2.507 ns). With the fit (P2)
the first round mended 7 drivers and the second none. P2's sign-off still
found two fanout buffers at 311 and 358 fF that the second round's
``repair_design`` had made: the round judged its new nets on wire load models
(EST-0027). It now estimates every net from placement and reads the
extraction again before its capacitance check, and its ``repair_design`` may
not use sg13g2_buf_1, sg13g2_buf_2 or the delay cells. With the small buffers
alone barred it took an sg13g2_dlygate4sd3_1, which again came out at 338 fF.

.. list-table::
   :header-rows: 1

   * - build
     - drivers mended by the rounds
     - sign-off capacitance
   * - clean build of ef1a6a8
     - 33, 4 (after the first round alone: 3 pins over)
     - 0 pins over after two rounds
   * - P1
     - 21 in the first round
     - pass, but 5 pins over the slew limit
   * - P2
     - 7, 0
     - 2 pins over, the round's own fanout buffers
   * - clean build of dbf35f3
     - 7, 0
     - 0 pins over

Clock trunks that move between routings
---------------------------------------

In P1 the feed from ``clkbuf_leaf_0_pclk`` (x = 3,018 um) to ``u_link0/pclk``
(x = 738 um) ran through two sg13g2_buf_16 wire buffers, and global routing
gave the net between them 4.33 mm of wire for a 1.2 mm span (guides of
1,368 um on Metal2 and 1,238 um on Metal4, both vertical layers). After the
first round ``u_link0``'s leaves came 0.57 ns after the top's pclk registers:

.. code-block:: text

   eco: top pclk registers' mean 3.304 ns, partition insertion 1.433 ns
   eco: u_link0 leaves at 3.870 ns after sg13g2_buf_8 and

The tree step balances each partition pin on the flow's estimates, and the
post-route round can only add delay. With the fitted wire RC the estimates
match the extraction, and P2's partition leaves came within 0.06 ns of the
top's registers, where the round's delay cells put them:

.. list-table::
   :header-rows: 1

   * - pclk leaves of each partition (ns, slow)
     - ``u_link0``
     - ``u_link1``
     - ``u_link2``
     - ``u_link3``
     - top registers' mean
   * - P1, flow's routing (no delay cell added; the leaves are late)
     - 3.870
     - 3.310
     - 3.288
     - 3.246
     - 3.304
   * - P2, flow's routing, after the first round's delay cells
     - 3.194
     - 3.202
     - 3.212
     - 3.250
     - 3.249
   * - P2, first round's routing, read by the second round
     - 3.265
     - 3.334
     - 3.298
     - 3.374
     - 3.290
   * - clean build, flow's routing, after the first round's delay cells
     - 3.194
     - 3.202
     - 3.212
     - 3.250
     - 3.249
   * - clean build, first round's routing, read by the second round
     - 3.245
     - 3.324
     - 3.262
     - 3.304
     - 3.290

A non-default rule for the trunks was tried at global route on P2's tree
database: 123 clock nets that drive no register (the pclk and aclk trunks,
the partition feeds and the gate feeds) at double width and spacing on
Metal3 to Metal5. Neither with nor without it did a trunk net detour (the
estimated length of all 123 was 1.15 and 1.20 times their half-perimeter),
and the rule raised the total global-route wire length from 2.122 to
2.254 m. It is not in the flow. The flow has no way to route chosen nets
first, so the trunks are still routed with the rest, and the table above is
what holds them: on two routings of the clean build no partition's leaves
came more than 0.034 ns after the top's registers, against 0.57 ns in P1.

Clock pin slew at the typical corner
------------------------------------

With the fitted wire RC the tree step's leaf check (estimated slew over
0.16 ns at the slow corner) made 8 leaves sg13g2_buf_16 in place and moved
none in P2, where on the third pass's clean build it had moved 5 of 9 by 229
to 721 um, and sign-off's typical extraction found 11 register clock
pins between 161 and 178 ps against the 150 ps limit, all far pins of long
leaf nets (``u_read_seq`` flops on ``clkbuf_4_7__f_pclk_regs``, trim bits of
the bank on ``clkbuf_5_15__f_u_regs.bank_clk``, the bank gate on
``clkbuf_1_1_0_aclk``). The fit matches the extraction on wire, but the
placement estimate has no vias, which at 20 ohm a cut carry about twice a
short net's wire resistance. We tried three post-route ways to close them:

.. list-table::
   :header-rows: 1

   * - post-route step
     - pins over after two rounds
     - worst (ps)
   * - every listed pin's sg13g2_buf_16 leaf moved half of the way to its loads
     - 3
     - 248 (``u_read_seq.go_first``)
   * - pin moved to a nearer leaf of its gate within 50 ps, else the leaf moved
     - 2
     - 214 (``u_read_seq.go_first``)
   * - pin moved to a leaf at half the distance, else onto an sg13g2_buf_8 copy of its leaf
     - not judged: three of the four copies' nets came out without parasitics, so the second round stopped
     - ---

The flow keeps the second way, and the two pins stay listed in
``signoff/pending``. Moving a leaf towards its loads takes it away from the
one far pin that needs it; ``go_first`` sits far from the rest of the
gated ``rd_clk`` leaves. The fix belongs at the tree step: the leaf check
should include the vias, or work at the typical corner against 150 ps, and
far pins should get a leaf of their own when the tree is built. (The fifth pass
found the cause in the tree step, and it was neither of these: section "Fifth
full pass: clock pin slew at the typical corner".)

Margins
-------

The fitted wire RC won back two of the three margins on the clean build
without any change aimed at them, and the third stays where it was:

.. list-table::
   :header-rows: 1

   * - margin (own checks, flat)
     - limit
     - third pass
     - clean build
   * - aclk skew, slow
     - 0.6 ns
     - 0.593 ns
     - 0.268 ns
   * - pclk skew, slow
     - 0.8 ns
     - 0.658 ns
     - 0.515 ns
   * - idle power, share of full load
     - 15%
     - 14.97% (top 35.9%)
     - 14.5% (top 33.6%)
   * - fast-corner hold, flat
     - 0 ns
     - +0.025 ns
     - +0.025 ns (inside ``u_link0``, into its SRAM)

aclk now sits well inside its target. Idle power is 0.5 point under the limit,
short of the 13.5% that would leave a tenth in hand, for the reason below.
The flat hold figure is the partition's own, unchanged since run F: the
partition was not rebuilt in this pass.

Idle power: the top's idle power is 1.74 mW of its 4.84 mW at full load on
the third pass, and 71% of the idle figure is the free-running pclk tree: 83
cells, of which the register tree alone has 8.9 mm of wire and 42 buffers for
77 clock pins spread from x = 1,523 to 3,983 um. In P3 those 82 registers and
clock gates were moved after global placement into a 400 um stretch of the
band beside the pclk port (a placement region for them made global placement
diverge, GPL-0305). Global routing of P3 then ran over 33 minutes through 196
overflow iterations, where P2's took under 2, and P3 was stopped. The sinks
stay where the placer puts them.

aclk skew: on the third pass the skew was set by the delay line ahead of the
aclk registers (``clock_line_6``, an sg13g2_dlygate4sd2_1), sized on placement
estimates, which came out 0.085 ns past the register bank's far leaves; the
minimum was the capture branch at the west end. A cell swap on the signed-off
netlist gave 0.510 ns with ``clock_line_6`` as an sg13g2_dlygate4sd1_1, and
0.295 ns with the bank's far trim bits also on near leaves and 0.1 ns ahead of
the capture gate. These were what-if figures on the old extraction.

Surviving mutants
-----------------

Four tests were added to the bench from the specification (event counters
driven to saturation with lines cut after one word, eight chip resets with
lines in flight, settings written 0 to 15 pclk cycles apart against the shadow
handshake and across link reset and clock stop, and test mode). The bench has
twelve runs at most, so each runs after an existing test in the same run. The
saturation test caught the top's mutant of LINE_ERR saturation (mutant 111 of
the top's draw). Simulation of all twelve runs went from 14.4 to 30.7 s.

The partition's four survivors stay:

* 103 (``pending <= 1'b0`` made ``1'b1`` in ``srx_cfg_shadow``) is proved
  equal to the design with the test enable low: whenever ``pending`` is 0,
  the active copy already equals the staged one;
* 14 and 23 (``tag_new`` and ``issue_valid`` of the line reader never reset)
  are proved equal inside the top, whose reset synchronizer always holds
  ``pclk_rst_n`` low across a pclk edge, which loads 0 into both;
* 5 (``~abort`` held at 1 in the trim's ``next_good``) is not equal: a line
  whose trailer is in the trim's first stage when the link goes down one lclk
  cycle later commits good instead of bad. The specification does not say
  which of the two a cut in the cycles after a trailer must give, so no test
  written from it can tell them apart.

``make mutant-proofs`` runs the three proofs (SymbiYosys, unbounded, 1 min 39 s)
on mutant copies generated from ``rtl/`` at run time, and ``make
mutant-proofs-negative`` shows each failing with a counterexample once the test
enable is free, the reset may rise at any step, or the copy is wrong (six
cases, 9 s). The top's survivor 104 (``arrived`` held at 1) moves a setting
to an earlier frame start within the crossing latency, which the
specification does not give, and top mutant 14 (a test enable held at 0) shows
only in test mode.

The top's extra DRC rules
-------------------------

The top's DRC was run once with the kit's extra rules, through the sign-off
command's drc check alone in a configuration variant with its time-outs
raised twelvefold (``signoff/srx_top_drc_extra.toml``, started at 00:26 on
the GDS of the third full pass, which the clean build has since replaced).
The back-end, well and four of the six extra decks finished within 16
minutes with no marker, and the front-end deck (181 rules, NW.a onward) after
3 h 55 min with no marker. The latch-up deck with LU.c and LU.c1 had not
finished after 5 h 45 min, when this record was written, so the run has no
verdict. The clean build's GDS was not run with the extra rules.

Constraint comments
-------------------

``constraints/srx_link.sdc`` and the partition's crossing list said that
``ctl_link_rst`` and ``ctl_clk_en`` come from pclk registers of the top.
``srx_regs`` drives them from the aclk register bank (``bank_clk``). Both now
say so. The pins' budget (0.2 to 5.0 ns against the partition's pclk) holds
for an aclk launch: aclk is pclk divided by two with its rising edges on pclk
edges, so an aclk launch meets the same pclk capture edge as a pclk launch.
The top's sign-off times the real aclk to pclk paths through the view.
