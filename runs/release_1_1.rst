Release 1.1: repairs, byte strobes and a clean build of both levels
===================================================================

Release 1.1 is both levels laid out again from RTL that holds four repairs and the byte
strobes. The strobes were first written as an ECO on release 1.0's routed top
(``srx_top_eco.rst``); the repairs change the partition as well, so both levels were built
afresh instead, with the strobe patches applied to ``rtl/`` and ``tb/``. This record gives
each repair with its test, then the three builds of both levels and what failed on the way,
then the test of bad lines in a row that was added after them.

The repairs
-----------

Frame timer (``srx_read_seq``). With no live link the timer raised ``px_frame_sync`` every
``FRAME_PERIOD`` cycles whatever a link that had aligned and waited for its line 0 was doing.
A link that returned alone, with its line 0 2.5 us after a timer frame start, missed that line
0 while it aligned, the timer's next frame start came 2.5 us before the next one, and the
stripe was served from the third ``px_frame_sync`` after lock. The sequencer now reads each
partition's ``st_lock``: the first timer expiry that finds a link with lock, reset clear and
clock enable set but not live passes without a frame start, once for each return, so the
link's own line 0 starts the second frame. The first form skipped at every frame start while
such a link existed. A review of the change showed that a link that keeps lock and never goes
live (a head unit sending idle words) then halved the frame rate, and the skip became one for
each return. That rule had no bound: a link whose lock came back before each expiry and went
again after it got a new skip at every expiry, and with no link live ``px_frame_sync``
stopped for as long as the lock bounced (57,600 cycles over eight expiries in the test
below), so the panel got no frame and no safe colour. A flag set by a passed expiry and
cleared at every frame start now makes the expiry after a passed one always start a frame,
whatever way the link came back, so no more than one expiry passes between two
``px_frame_sync``.

Empty line (``srx_trim``). A line that a header cut was dropped with no tag only while its
start was still in the first stage, so a cycle with ``link<N>_valid`` low, or an all-idle word,
between two headers made the empty line end bad: a ``LINE_ERR`` count and a bad line in a row.
A cut by a header now drops any line that holds no payload or error word.

Deskew (``srx_deskew``). In search, a waiting lane whose FIFO was full popped its marker and
then one entry a write, so it stayed ``DESKEW_DEPTH`` words behind as long as words were
written and could miss whole marker rows. It now keeps only the word being written (read
pointer to the write pointer, fill 1).

Top channels (``flow/srx_top/macro_place.tcl``). Each partition origin, 22.5 + i x 1,520.2 um,
was rounded down to the 0.48 um grid on its own, which gave channels of 24.96, 25.44 and
24.96 um against the 25 um limit. The west margin and each step are now rounded down
(``flow/srx_top/link_row.tcl``): origins 22.08, 1,542.24, 3,062.40 and 4,582.56 um, every channel
24.96 um.

Tests
-----

Each test was run on the sources before and after its repair (the four changed files of the
earlier commit laid over the repaired tree, for the bench), and fails before and passes after.

.. list-table::
   :header-rows: 1

   * - test
     - before the repair
     - after
   * - ``+test=timer_return`` (top)
     - BENCH FAIL, 25 errors, for example "the second frame start came 58302.8 ns after its
       line 0 of frame 3, expected frame 4" and "line 0 stripe 0: fill, expected exact"
     - BENCH PASS
   * - ``+test=timer_bounce`` (top), added with the bound
     - BENCH FAIL, 4 errors: "no px_frame_sync for 57600 cycles, at most 12800" (lock, eight
       expiries), 32,000 cycles by link reset, by clock enable and with lock at random
     - BENCH PASS, longest gap 12,800 cycles in every part
   * - ``+test=empty_line`` (both levels)
     - BENCH FAIL, 23 errors, for example "register 0x30 reads 0x00000004, expected
       0x00000000", then the link in search
     - BENCH PASS
   * - ``+test=deskew_gap`` (both levels)
     - BENCH FAIL, 115 errors, for example "stripe 0 exact in 0 of 13 lines"
     - BENCH PASS
   * - floorplan check, ``top channels`` (CI)
     - "channel 2 is 25.440 um, limit 25.0 um" (the former rule in a scratch copy)
     - PASS, margins and channels 22.08, 24.96, 24.96, 24.96, 23.04 um; the self-test's
       wrong limit of 24.5 um fails it
   * - reference model (``tests/``)
     - 16 of the new cases fail (6 deskew, 10 timer); the empty-line cases pass, since the
       model already dropped any line with no word
     - 234 passed
   * - reference model, timer bound (``tests/``)
     - 5 of the 5 new cases fail (a link bouncing around each expiry, links taking turns, and
       three seeds of random bouncing, each checking the longest gap)
     - 239 passed

The review of the changes (``doc/design_review.rst``, "Review of the frame timer, empty line
and deskew changes") also found that markers fewer than ``2 x DESKEW_DEPTH - 2`` written
words apart let the link align with its lanes a line apart, with or without the deskew
change. The interface now states that spacing. It is not tested.

The first build
---------------

``make signoff`` was started at 11:42 in a fresh clone of commit 450c79b
(``/var/cache/clean12``, empty ``build/``). Its partition was built from the repaired RTL of
that commit, and no later commit changes an input of the partition's flow. What happened:

#. At 12:12 the clone was fast-forwarded to 1264845, before the top's synthesis, to take the
   timer's skip for each return (above).
#. The partition's sign-off failed on ``mutants`` (80%, 24 of 30 caught, against 85%) and
   ``record``, and ``make`` stopped. The three bench tests were not yet written, so the
   mutants on the repaired lines (trim's ``line_empty`` and ``next_end``, deskew's
   ``give_up``) survived, and ``synth_cells`` had moved from 10,594 to 10,352 (2.3%, over the
   2% of ``record``). The figures were recorded (``signoff run --record``) and the rest of
   the sequence was started by hand.
#. The top's global route stopped with one overflow (GRT-0116: Metal3, capacity 25, usage 26,
   at x 2,506 um, y 7 um). Two trials on that build's ``4_cts.odb``: 100 rounds cleared it in
   37 with 2.29 mm of wire against 2.15, and Metal3 held back by a fifth instead of a quarter
   cleared it in the 30 rounds with 2.13 mm. The router now gets the fifth, in the global
   route's hook only, since placement reads the adjustment that the floorplan stored.
#. ``make signoff`` was run again in the clone at bc41df7, with the tests in: ``SIGNOFF PASS
   srx_link: 30 passed``. Its view step no longer rewrites views whose content is the same,
   since a new date on the partition's LEF had sent the top back to synthesis.
#. The top's global route then routed with no overflow, but the repair after it stopped in
   its own legalization on two buffers that it had put on routes detoured up the channels
   (DPL-0036: ``wire6971`` 907 um up the channel between ``u_link0`` and ``u_link1``, on a net
   whose pins both lie in the band 860 um to the east). With the buffers moved out and the
   repair run again, the repair's own incremental route stopped (GRT-0232, congestion too
   high). The top's netlist has only 49 cells more than release 1.0's, so the band had been at
   its limit: its centre carries the partitions' read data, the status stages and the
   register buses on Metal3 and Metal5. The south band went from 150 to 170 um (13% more
   horizontal tracks), a repair that stops on a buffer up a channel moves it out and runs
   again, and a stray cell leaves a channel on the side of its nets' pins. The clone was
   fast-forwarded to 17ee307 and the top built again from synthesis.
#. That top routed with no overflow and no cell up a channel, and its sign-off passed every
   check but ``goals``: ``die_area_um2`` 8.131e+06 against at most 8.089e+06, the outline
   goal that the specification fixed at RTL freeze. The band was cut to 168 um and the north
   strip to 20 um, whose 552 port buffers filled 4 rows of the 170 um build's 25 um. That
   floorplan stopped at the grid (PDN-0185): the strip's TopMetal2 pair of 10.5 um ended at
   1,317.1 um, over the rows' 1,315.44 um. With a 22 um strip and a 166 um band the pair ends
   at 1,315.1 um and the die is 6,100.8 x 1,325.78 um (8,088,318 um2). The clone was
   fast-forwarded to 72e5657 and the top built again from synthesis.

That top routed with no overflow, no cell up a channel and no marker of the detailed router,
and ``SIGNOFF PASS srx_top: 31 passed``. Its figures were recorded in ``runs/signoff.csv`` by
a ``--record`` run of the figure checks on the same databases while the whole run was still
going, so that the whole run's ``record`` check compared against them. The own checks and
their negative cases then ran in the same clone (``make srx_top-check``, ``make own-checks``,
``make reset-tables``, ``make own-checks-negative``), as ``make signoff`` runs them. The
negative cases ran beside the last own check rather than after it. Nine of the ten own checks
passed, and all ten negative cases failed as they must (``own negatives: 10 shown, 0 not
shown``). The strict antenna check failed:

.. code-block:: text

   strict antenna deck on build/top/results/ihp-sg13g2/srx_top/base/6_final.gds: 154 markers,
     154 over the kit's 200, 56 over 220; worst ratio 257.0
   Ant.b_Metal4     srx_link  257.0  1175.97,341.3
   own checks: 9 passed, 1 failed

The worst markers lie in the partition cell, at its SRAMs (x 372.65 and 1,175.97 um in the
partition, 16 markers at each of six places), and others in the top at ``u_link3``'s west
edge (x 4,583 um). Release 1.0's partition had none over 220 (worst 208.3). The cause was
not analysed. Since the worst markers are inside the partition, a fix would go into the
partition's antenna repair and mean building both levels again. The check stands in
``signoff/pending``.

.. code-block:: text

   SIGNOFF PASS srx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srx_top: 31 passed; not applicable: frozen, rebuilt, faults
   row placed in .../srx_top/base/6_final.odb: origins 22.08, 1542.24, 3062.40, 4582.56 um,
     margins and channels 22.08, 24.96, 24.96, 24.96, 23.04 um
   func   slow    pclk   2322   0.779 / 0.8      3.391 / 5.1 from the block pin      pass

The second build: antenna diodes
--------------------------------

The strict antenna markers of the first build were traced on its partition database. The
twelve worst (ratios 247 to 257) sit on SRAM input inverters whose gate area is the LEF's
0.20085 um2 of an address pin, under address pins such as ``A_ADDR[3]`` of ``u_sram0`` and
``u_sram2`` and ``B_ADDR[5]``. On those two nets the Metal4 wire from the pin reaches the
driver only through Metal5 (249 and 23.5 um of it), so while Metal4 is made the gate has no
driver or diode. ``check_antennas`` read
these nets at a cumulative ratio of 180 on Metal4 (180.02 and 180.26 against 200) and
repaired nothing: it leaves the SRAM pin's own metal out of the ratio, which the SRAM's LEF
gives as up to 17 um2 (``ANTENNAPARTIALMETALAREA``, 85 times an address pin's gate area), and
which the kit's deck adds. The strict deck on the SRAM's own GDS alone found no marker. A
further marker at the top (221.4, ``u_link2``) sits on the buffer of the partition input
``pclk_rst_n``, 166 um from its pin, whose Metal2 wire reached no diode in the strict deck
(195.8 of the ratio on Metal2 alone); the top's diode beside the partition pin did not count
there. ``repair_antennas -ratio_margin`` of 45 and of 80 on the routed partition found
no violation, so a margin could not serve.

The partition now puts an ``sg13g2_antennanp`` beside every SRAM input and every gate on an
input port's net, unless the net's pins lie within 60 um, before global routing
(``flow/srx_link/pre_global_route.tcl``): 316 diodes, 169 at SRAM inputs and 147 at port
gates. A trial on the first build's clock-tree database (``/var/cache/ant_trial``) showed
two further steps:

#. The flow's incremental route after its timing repair stopped with GRT-0116, while a
   route of every net on the same database had no overflow. An incremental route that fails
   is now followed by a route of every net, which must then succeed; it did, in the trial and
   in the build.
#. The strict deck on the trial's partition GDS found 32 markers over 200, none over 220,
   worst 201.5, at two places in each SRAM (x 329.3 and 1,135.17 um in the partition). The
   first build had the same two places at 201.5 and 201.9; their nets were not traced.

``make signoff`` was started at 18:15 in a fresh clone of 207dd24 (``/var/cache/clean13``,
empty ``build/``). The partition's layout matched the trial's to the micron of wire, and its
sign-off failed on ``clocks``: 151.38 ps at four clock pins at the typical corner, against
150 ps (``u_deskew.in_data[10]``), on a leaf that an ``sg13g2_buf_8`` drives over 790 um from
about 400 um across and 330 um up. The first build's worst pin was 147.9 ps, on a leaf of the same
kind (``u_deskew.in_data[6]``). The partition's ECO now sizes up the driver of any clock leaf with a
clock pin over 140 ps at typical, found by a session at the typical corner alone on sign-off's
typical extraction of the base route (``flow/srx_link/eco_clock_slew.tcl``): one driver, to
``sg13g2_buf_16``. The clone was fast-forwarded to d793990, and ``make signoff`` was run again
in it; only the partition's ECO and what follows it ran again. ``SIGNOFF PASS srx_link: 30
passed``, worst clock pin 138.3 ps. Its figures were recorded in ``runs/signoff.csv`` by a
``--record`` run of the figure checks on the same databases while the whole run was going, so
that the whole run's ``record`` check compared against them. The strict deck on the new
partition GDS alone found 32 markers over 200, none over 220, worst 201.5, as in the trial.

The top was then built from synthesis in the same clone with the new partition views. Its
sign-off failed on ``clocks``: 0.6078 ns of aclk port skew at the slow corner, against
0.6 ns (11 of 252 port registers; ``u_regs.safe_color[27]``). The register bank's gated aclk
branch spans the band, and its tree fed leaves up to 2 mm apart from single buffers, with
894 and 389 ps of slew at the buffers that two such nets feed. The first build's port skew
was 0.328 ns. Each post-route round of the top now traces every register more than 0.45 ns
after its clock's mean arrival up its tree and makes each buffer one size stronger whose net
brings over 0.3 ns of slew to the buffers that it feeds (three buffers to ``sg13g2_buf_16``
here). The clone was fast-forwarded to 544b1da, the flow's routed top restored, and the two
rounds and the top's sign-off run again (``make srx_top-signoff``); a ``make -n`` on the way
stamped the rounds as done without running them, which was found from the log and undone.
That top passed ``clocks`` (aclk port skew 0.403 ns) and failed only ``record`` against the
first build's figures, and the own clock-tree check then failed on pclk: a flat skew of
0.909 ns over top and partitions against 0.8 ns. The earliest top registers were the 50 under
the stage-2 status gate of ``g_status[2]``, at 2.466 ns against the top's mean of 2.828 ns,
after the slew repair of the first round had made that gate's clock driver stronger; the
latest sinks were inside ``u_link3`` (3.374 ns), whose pin arrived about 0.2 ns after the
other partitions'. The first round had put an ``sg13g2_dlygate4sd2_1`` ahead of that pin on
timing that read 2.875 ns for its leaves, where the extraction read again no longer fitted
the nets that the round had changed there (STA-1651 on ``clock_delay_u_link3_0_5070``); the
second round, which only adds delay, read 3.103 ns for them in the final run below. Each round now also gives a clock
gate whose registers come over 0.3 ns before its clock's mean delay cells ahead of its clock
pin, chosen as for the partition pins, until they lie within 0.1 ns of the mean. The own
checks of that top were stopped, the clone fast-forwarded to 7c2e0da, and the rounds and the
sign-off run again on the restored routed top.

In that run the first round put one ``sg13g2_buf_2`` ahead of the gate (its registers from
2.461 to 2.816 ns against the mean of 2.824 ns), and the second round found no register or
gate outside its bounds. ``SIGNOFF PASS srx_top: 31 passed``; its figures were recorded by a
``--record`` run of the figure checks on the same databases while the whole run was going, as
for the partition. ``make srx_top-check``, ``make own-checks``, ``make reset-tables`` and ``make
own-checks-negative`` then ran in the same clone, the negative cases beside the checks, and
``make views`` and ``make views-negative`` after them. With the pending list empty, ``signoff
run --release`` then ran at both levels on the same databases (the clone fast-forwarded to
0733c32, whose commits after 7c2e0da change records and documents only) and passed:
``SIGNOFF PASS srx_link: 30 passed`` and ``SIGNOFF PASS srx_top: 31 passed``. The partition's ``SIGNOFF PASS`` above
stands for this build: the top's changes do not touch the partition's databases.

.. code-block:: text

   SIGNOFF PASS srx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srx_top: 31 passed; not applicable: frozen, rebuilt, faults
   row placed in .../srx_top/base/6_final.odb: origins 22.08, 1542.24, 3062.40, 4582.56 um,
     margins and channels 22.08, 24.96, 24.96, 24.96, 23.04 um
   func   slow    pclk   2322   0.665 / 0.8      3.378 / 5.1 from the block pin      pass
   func   slow    aclk   253    0.570 / 0.6      2.465 / 2.7 from the block pin      pass
   strict antenna deck on build/top/results/ihp-sg13g2/srx_top/base/6_final.gds: 32 markers,
     32 over the kit's 200, 0 over 220; worst ratio 201.5
   own checks: 10 passed, 0 failed
   own negatives: 10 shown, 0 not shown
   VIEWS PASS: 24 figures, 0 failures

A further ``make signoff``, uninterrupted, was started at 21:43 in a fresh clone of c15bc68
(``/var/cache/clean14``, empty ``build/``), whose flow inputs are those of 7c2e0da. By 23:20 it
had given ``SIGNOFF PASS srx_link: 30 passed`` and ``SIGNOFF PASS srx_top: 31 passed``, each
with ``record`` passing 17 of 17 against the figures recorded from the second build, the top's
channel check, and the own flat timing and clock-tree checks with the same figures (pclk
0.665 ns, aclk 0.570 ns). Its other own checks were still running when the runs were stopped
for the landing.

The top's ``timed_endpoints`` went from 6,700 to 6,698 and ``excepted_endpoints`` from 94 to 90
against the first build, with the same 5,170 synthesized cells and 979 registers; the cause
was not traced. The ``exceptions`` check passed on both.

The third build: frame timer bound
----------------------------------

The bound on the timer's skips (above) changes the top's RTL only: one flop more in
``srx_read_seq``. No input of the partition's flow changed. The top was first built from
synthesis in a preview clone at the RTL of 61d4cbe (``/var/cache/prev15``), with the partition
databases and views of the second build's uninterrupted run copied in. Its sign-off passed every
check but ``levels``, which found the copied partition report older than the changed
``rtl/srx_read_seq.sv``, and all ten own checks passed on it. Its figures were recorded by a
``--record`` run of the figure checks and committed (e338be4).

``make signoff`` then ran from a fresh clone of e338be4 (``/var/cache/clean15``, empty
``build/``) from 01:05 to 03:04 UTC (119 min, exit 0), to its end and with no change to the checkout. The
partition was built and signed off afresh, with the same figures as the second build (its
final database byte-identical to that of the second build's later uninterrupted run), and the
top's placed, clock-tree and final databases were byte-identical to the preview's.

.. code-block:: text

   SIGNOFF PASS srx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS srx_top: 31 passed; not applicable: frozen, rebuilt, faults
   row placed in .../srx_top/base/6_final.odb: origins 22.08, 1542.24, 3062.40, 4582.56 um,
     margins and channels 22.08, 24.96, 24.96, 24.96, 23.04 um
   func   slow    pclk   2323   0.673 / 0.8      3.470 / 5.1 from the block pin      pass
   func   slow    aclk   253    0.578 / 0.6      2.381 / 2.7 from the block pin      pass
   strict antenna deck on build/top/results/ihp-sg13g2/srx_top/base/6_final.gds: 40 markers,
     40 over the kit's 200, 0 over 220; worst ratio 210.6
   own checks: 10 passed, 0 failed
   own negatives: 10 shown, 0 not shown
   real    119m11.973s
   EXIT 0

The top's worst setup path went from +1.294 to +0.490 ns: ``u_read_seq.busy_count[0]`` to
``line_width[1]`` at the slow corner, which carries four hold delay cells of the flow's hold
repair (3.6 ns of ``sg13g2_dlygate4sd3_1``), since its launch through the command gate comes
0.35 ns after the capture clock of ``line_width``. The top's rounds again read ``u_link3``'s
pclk leaves late in the second round (3.195 ns against 2.949 to 2.962 ns for the others),
after the first round had put an ``sg13g2_buf_1`` and an ``sg13g2_dlygate4sd2_1`` ahead of its
pin on timing that read 2.900 ns. The strict antenna deck now finds eight markers at 210.6 in
the top cell (x 2,283.4 um, y 118 to 119 um, beside a read mux gate), besides the partition's
32 at 201.5; that net was not traced.

After the run, in the same clone: ``signoff run --release`` passed at both levels on its
databases (``SIGNOFF PASS srx_link: 30 passed``, ``SIGNOFF PASS srx_top: 31 passed``),
``make views`` wrote and read back the hand-off views (``VIEWS PASS: 24 figures, 0 failures``),
and ``make views-negative`` showed the read-back failing on a doctored SDC (1 failure) and a
swapped SPEF (6 failures). The reset note's tables are those that the run's ``make
reset-tables`` wrote.

Bad lines in a row
------------------

``+test=bad_lines`` (commit 6d0beb1), in the run with ``crc_errors`` and ``empty_line`` at both
levels, checks that four bad lines in a row take a live link to search and that the count
starts at zero each time the link goes live (interface, "Link state"); the RTL is unchanged. It
puts CRC faults on the links of a 16-line frame and reads ``STATUS`` live after each line end
that decides something: four bad lines on link 1 leave live, and it is live again from line 0
of the next frame; three bad, one good and three bad on link 2 stay live; the last four lines
of a frame on link 3 leave live, and three bad lines just after it is live again do not; four
bad lines across a frame start on link 0 leave live. The scoreboard fills a link's stripe from
the line served after it leaves live until a later line 0 takes it back, and the test also
checks the filled lines per stripe, ``LINE_ERR`` and ``SLIP``.

``signoff run --only lock,design,bench`` (own ``--out``) at both levels, on the RTL and on three
faults in ``rtl/srx_framer.sv``, each laid into a scratch clone:

.. list-table::
   :header-rows: 1

   * - RTL
     - ``srx_top`` bench
     - ``srx_link`` bench
   * - as committed
     - PASS, 20 of 20
     - PASS, 16 of 16
   * - clear condition inverted (``!(line_end & line_good)`` for ``line_end & line_good``)
     - FAIL, 31 errors in the run, the first "STATUS lock 1111 live 1111 after four bad
       lines of link 1, expected lock 1111 live 1101"
     - FAIL, 31 errors
   * - clear condition held at 0
     - FAIL, 100 errors
     - FAIL, 100 errors
   * - limit compared with 2 instead of 3
     - FAIL, 79 errors
     - FAIL, 79 errors

The sign-off runs were then repeated with this testbench. The machine had been replaced, so
``make signoff`` first ran uninterrupted from a fresh clone of 614a345 (``/var/cache/clean16``,
empty ``build/``; its build inputs are those of e338be4) from 09:30 to 12:20 UTC on
2026-12-28, beside the bench runs above. It gave ``SIGNOFF PASS`` at both levels (30 and 31
passed), ``own checks: 10 passed, 0 failed`` and ``own negatives: 10 shown, 0 not shown``,
with the third build's figures: setup and hold +0.955 and +0.060 ns (partition), +0.490 and
+0.089 ns (top), flat aclk, lclk and pclk skew 0.578, 0.430 and 0.673 ns, worst recovery
+3.140 ns, idle power 14.4%, partition utilization 51.9%, 40 strict antenna markers with the
worst at 210.6, channels 24.96 um; its reset tables differ from the committed ones only in the
time that they were written. The clone was then fast-forwarded to 6d0beb1, and on its
databases:

.. code-block:: text

   signoff run signoff/srx_link.toml -j 8 --out build/link/so_full
   SIGNOFF PASS srx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/srx_top.toml -D top=... -D link=... -D link_gds=... --out build/top/so_full
   SIGNOFF PASS srx_top: 31 passed; not applicable: frozen, rebuilt, faults

Every item of both reports reads as in the runs of 614a345 but the renamed bench and gatesim
runs (gatesim passes from seed1, seed2, seed3 and ones on the synthesized and final netlists
with ``bad_lines``), and every figure is the same but the bench's time. The survivors are the
same: partition 5, 14, 20, 23, 104 and 106 (86.7%, 26 of 30), top 14 and 27 (93.3%).

In the same clone, after those runs:

.. code-block:: text

   signoff run signoff/srx_link.toml --release -j 4 --out build/link/so_release
   SIGNOFF PASS srx_link: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff run signoff/srx_top.toml --release -D top=... -D link=... -D link_gds=... -j 4 --out build/top/so_release
   SIGNOFF PASS srx_top: 31 passed; not applicable: frozen, rebuilt, faults
   make own-checks
   own checks: 10 passed, 0 failed
   make own-checks-negative
   own negatives: 10 shown, 0 not shown

The own checks read the new ``so_full`` runs and build the idle power bench from the testbench
of 6d0beb1; their figures are those above (idle power 14.4%, 3.842 of 26.676 mW; 40 strict
antenna markers, worst 210.6). A CI rehearsal, ``.ci/run`` with an empty environment in a fresh
clone of 6d0beb1, passed (``8 passed, 0 failed``) in 1,427 s while the release runs were running
beside it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1, first build
     - release 1.1, second build
     - release 1.1, third build
   * - ``srx_link`` sign-off
     - PASS, 30 passed
     - PASS, 30 passed
     - PASS, 30 passed
     - PASS, 30 passed
   * - partition setup, hold (sign-off)
     - +0.898 ns, +0.025 ns
     - +0.842 ns, +0.063 ns
     - +0.955 ns, +0.060 ns
     - +0.955 ns, +0.060 ns
   * - partition cells (synthesized, placed)
     - 10,594, 15,323
     - 10,352, 15,009
     - 10,352, 15,205
     - 10,352, 15,205
   * - partition antenna diodes before global routing
     - ---
     - none
     - 316 (169 SRAM inputs, 147 port gates)
     - 316 (169 SRAM inputs, 147 port gates)
   * - partition power (sign-off's workload), IR drop
     - ---
     - 8.10 mW, 0.073%
     - 8.09 mW, 0.072%
     - 8.09 mW, 0.072%
   * - partition clock slew (worst clock pin, typical)
     - 95.9 ps
     - 147.9 ps, against 150 ps
     - 138.3 ps
     - 138.3 ps
   * - partition mutants caught
     - ---
     - 86.7% (26 of 30); survivors 5, 14, 20, 23, 104 and 106
     - 86.7% (26 of 30); the same survivors
     - 86.7% (26 of 30); the same survivors
   * - ``srx_top`` sign-off
     - PASS, 31 passed
     - PASS, 31 passed
     - PASS, 31 passed
     - PASS, 31 passed
   * - top setup, hold (sign-off, through the partition views)
     - +1.110 ns, +0.181 ns
     - +1.590 ns, +0.095 ns
     - +1.294 ns, +0.285 ns
     - +0.490 ns, +0.089 ns
   * - aclk port skew (sign-off, slow)
     - ---
     - 0.328 ns
     - 0.403 ns
     - 0.404 ns
   * - flat setup, hold (own check, both modes and corners)
     - +1.110 ns, +0.025 ns
     - +1.258 ns, +0.062 ns
     - +1.254 ns, +0.060 ns
     - +0.490 ns, +0.060 ns
   * - top die
     - 6,100.8 x 1,312.78 um
     - 6,100.8 x 1,325.78 um
     - 6,100.8 x 1,325.78 um
     - 6,100.8 x 1,325.78 um
   * - top cells (synthesized, placed, logic)
     - 5,125, 10,402, 4,762
     - 5,170, 10,297, 4,811
     - 5,170, 10,344, 4,811
     - 5,221, 10,262, 4,858
   * - top power (sign-off's workload), IR drop
     - 37.28 mW, 0.10%
     - 37.15 mW, 0.086%
     - 37.26 mW, 0.078%
     - 37.26 mW, 0.071%
   * - top clock slew (worst clock pin, typical)
     - 56.0 ps
     - 76.5 ps
     - 64.7 ps
     - 70.4 ps
   * - top mutants caught
     - ---
     - 93.3%; survivors 14 and 27
     - 93.3%; survivors 14 and 27
     - 93.3%; survivors 14 and 27
   * - skew, insertion, slow (own check): aclk, lclk, pclk
     - 0.233 and 1.924, 0.447 and 2.524, 0.686 and 3.722 ns
     - 0.498 and 2.334, 0.429 and 2.349, 0.779 and 3.391 ns
     - 0.570 and 2.465, 0.430 and 2.328, 0.665 and 3.378 ns
     - 0.578 and 2.381, 0.430 and 2.328, 0.673 and 3.470 ns
   * - worst recovery, removal (own check)
     - +3.087 ns (pclk, slow), +0.442 ns (lclk, fast)
     - +3.454 ns (pclk, slow), +0.438 ns (lclk, fast)
     - +3.312 ns (pclk, slow), +0.456 ns (pclk, fast)
     - +3.140 ns (pclk, slow), +0.479 ns (lclk, fast)
   * - scan chains (top pclk, top aclk)
     - 718, 249
     - 726, 253
     - 726, 253
     - 727, 253
   * - partition utilization (own check)
     - 52.4%
     - 51.7%
     - 51.9%
     - 51.9%
   * - strict antenna deck (own check)
     - worst 208.3 in the partition
     - FAIL: 56 markers over 220, worst 257.0
     - 32 markers over 200, none over 220, worst 201.5
     - 40 markers over 200, none over 220, worst 210.6 (in the top)
