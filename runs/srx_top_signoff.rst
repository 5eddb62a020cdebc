Sign-off run of srx_top
=======================

The whole run was ``signoff run signoff/srx_top.toml -j 4`` with
``-D link=build/top/link_views -D link_gds=build/top/link_views/srx_link.gds``,
on the final layout of the run record "Clock tree, routing and final layout
of srx_top" after its five post-route rounds. The partition views are the
hand-off views that the partition wrote at 09:28, copied so that the top's
GDS merge, timing and this run read the same set. The run took 14
minutes, most of it in the mutants. Its verdict:

.. code-block:: text

   figures: ... cell_area_um2=1.4692e+05 wire_length_um=1.8274e+06 period_ns=10
            setup_slack_ns=0.38392 hold_slack_ns=0.089797 timed_endpoints=6638 ...
   SIGNOFF FAIL srx_top (not signed off): 25 passed; failed: power, ir;
            open: drc, lvs, levels, record; not applicable: frozen, rebuilt, faults

What passed
-----------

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
counts the top's registers alone. ``electrical``, ``antenna``, ``routing``
(no router marker), ``placement``, ``grid``, ``macros``, ``structure``,
``equiv``, ``rtl``, ``gatesim``, ``crossings``, ``bench``, ``coverage``
(lines 100%, branches 99.6%) and ``mutants`` (29 of 30, 18 of 20) pass too.

Earlier runs on the routed top, a whole run stopped once the timing and
layout checks had reported and three runs of the timing checks alone, had
failed on what the post-route rounds then repaired:

.. list-table::
   :header-rows: 1

   * - check
     - earlier runs on the routed top
     - this run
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

What failed and why
-------------------

Six checks depend on the partition's own whole run, found at
``build/link/so_full/report.json``. That file was absent during the run,
because the partition's own whole run was in progress in the same folder:

.. code-block:: text

   ERROR power        0 of 1 items passed, 266 s
           error run: macro.report: there is no file build/link/so_full/report.json
   OPEN  drc          2 of 3 items passed, 185 s
           error run: macro.report: there is no file build/link/so_full/report.json

``power`` and ``ir`` take the partition's power from that report, and
``drc`` and ``lvs`` need a partition run in which drc and lvs passed on the
same GDS before the deck is run on the top. So the kit's DRC and LVS decks
did not run on the top's GDS, and no static drop or power figure was made.
The partition's last whole run (09:48) said FAIL on slack and electrical,
and it judged a GDS from a later partition route than the one merged into
the top, so ``levels`` would stay open even with the report in place.
``record`` is open because ``runs/signoff.csv`` has no srx_top row yet.

The rows of ``signoff/pending`` for the top are these six checks, each with
its cause, and ``srx_top_clock_skew`` for the project's own clock script.
That script (``make srx_top-clocks``) stops on the final layout with

.. code-block:: text

   Error: clock_report.tcl, 175 clock targets missed at the slow corner:
     pclk skew 1.231 ns over 0.8, aclk skew 0.823 ns over 0.6

and passes at the fast corner. The run record gives the cause.

What was not run
----------------

Neither the top's DRC nor its LVS has been run. The strict antenna deck
that counts the partition diodes was not run either. Flat timing across
top and partitions was not run. The top is timed with the partition's
Liberty views, so its slack leaves out the paths inside the partitions.
