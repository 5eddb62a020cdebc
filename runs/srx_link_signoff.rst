Sign-off runs of srx_link
=========================

Each whole run was started with ``signoff run signoff/srx_link.toml -j 8
--out build/link/so_full`` (``--record`` from the third on) on the routed
partition of the flow run of the same letter in the route record. Both modes
(func and shift) are timed at the kit's slow, typical and fast corners on
sign-off's own extraction, with the slow corner at 1.12 times and the fast
at 0.88 times the nominal capacitance of the kit's rules.

Final run
---------

Run F judged the partition routed with the rebuilt delay lines (run F of the
route record) after its ECO, and every check passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 143 s
   PASS  slack        42 of 42 items passed, 143 s
   PASS  clocks       16 of 16 items passed, 234 s
   PASS  power        4 of 4 items passed, 301 s
   PASS  lvs          10 of 10 items passed, 304 s
   PASS  mutants      2 of 2 items passed, 824 s
   PASS  drc          3 of 3 items passed, 894 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_pixels_per_pclk=4 bench_link_pixels_per_lclk=4 synth_cells=10594 die_area_um2=1.7012e+06 core_area_um2=1.6856e+06 cell_area_um2=3.2961e+05 wire_length_um=1.2164e+06 power_mw=8.1216 period_ns=10 setup_slack_ns=0.89848 hold_slack_ns=0.02464 timed_endpoints=13939 exceptions=18 excepted_endpoints=200 max_delays_ns=10
   SIGNOFF PASS srx_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run E
     - run F
   * - setup slack, func slow (ns)
     - +0.872
     - +0.898
   * - hold slack, worst (ns)
     - +0.023
     - +0.025
   * - clock skew at port registers (ns)
     - 0.432
     - 0.426
   * - clock latency (ns)
     - 2.108
     - 2.231
   * - power on the workload (mW)
     - 8.55
     - 8.12
   * - standard-cell area (um2)
     - 327,454
     - 329,615
   * - mutants caught
     - 26 of 30
     - 27 of 30 (19 of 20 in control logic)

Run F was made twice on the same layout. The first (``-j 6 --record``, 15
minutes) caught 26 of 30 mutants, exactly the bar, and its survivors went to
the testbench. With the bench of commit c03c802 (stray control words and
empty lines in ``link_faults``, lines longer than the line store's ring in
``trim``) the second (``-j 4 --record``, 17 minutes) caught 27 of 30 and 19
of 20, with every other figure the same. The lines above are the first
run's, and the figures table gives the second's count. The survivors that
the bench still lets through are a counter saturating at 65,535 events,
states that the reset sequence at the top never reaches (``tag_new`` and
``issue_valid`` not reset) and timing choices that the interface leaves
open. No ``srx_link`` row is left in the pending list. Run E's record is
kept below.

Run E
-----

Run E judged the partition of the first full pass after its ECO, and every
check passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 46 s
   PASS  slack        42 of 42 items passed, 46 s
   PASS  clocks       16 of 16 items passed, 100 s
   PASS  lvs          10 of 10 items passed, 207 s
   PASS  mutants      2 of 2 items passed, 484 s
   PASS  drc          3 of 3 items passed, 741 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS srx_link: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst slack on the late side was +0.872 ns (func, slow), the recovery
check of the reader's read address flops against the ``pclk_rst_n`` port,
and +2.184 ns in shift. The worst hold slack was +0.023 ns at the fast
corner in both modes.

Runs before it
--------------

Run B, the first routed partition, failed three checks:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 28 s
           fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[0], scan_in[2], scan_out[0], scan_out[1], scan_out[2]
   FAIL  slack        36 of 42 items passed, 29 s
           fail hold/func/slow_1p08V_125C: -0.064207 ns (at least 0), u_writer.mem_din[2]$_DFF_P_/Q to u_store.u_sram0.u_macro/A_DIN[2]; 1 of 6360 endpoints miss, by 0.06421 ns in all
   FAIL  mutants      1 of 2 items passed, 481 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL srx_link (not signed off): 26 passed; failed: mutants, slack, electrical, record

The scan ports had no buffer because ORFS buffers ports before the chains
reach them, and the A_DIN path had passed the flow's 0.03 ns hold margin on
its own estimate. Both were fixed in the flow (run C). The mutants were
caught by the testbench as it stood later, in run D, with no change here.
The record check then had no row for the partition, and ``--record`` wrote
one from run D on.

Run C was stopped after its timing checks, once electrical had failed on
two deskew gate enables at the slow corner (2.569 and 2.544 ns against
2.507), to save the rest of the run for the fixed layout.

Run D, with a 20% slew and capacitance margin in the repair at global
routing, still missed on the same two nets, and the A_DIN path was short
again at the typical and fast corners:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 37 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst u_deskew.g_entry[10].u_gate.u_cell/GATE 2.657 ns (at most 2.507), _13028_/Y 2.656 ns (at most 2.507)
   FAIL  slack        38 of 42 items passed, 37 s
           fail hold/func/fast_1p32V_m40C: -0.03448 ns (at least 0), u_writer.mem_din[2]$_DFF_P_/Q to u_store.u_sram0.u_macro/A_DIN[2]; 1 of 6360 endpoints miss, by 0.03448 ns in all
   SIGNOFF FAIL srx_link (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, rebuilt, levels, faults, record

The repair had buffered two other nets and left these, whose single load is
a clock gate's enable across the deskew region. Two flow fixes had not
moved either miss, so the last ones were fixed by an ECO on the routed
database (``flow/srx_link/eco.tcl``, ``make srx_link-eco``): an
sg13g2_buf_4 beside each nor3_1 driver, and an sg13g2_dlygate4sd3_1 at the
A_DIN[2] pin, placed with every other cell held, routed incrementally and
repaired for antennas. The ECO is a flow variant of its own
(``build/link/results/ihp-sg13g2/srx_link/eco``), which the configuration
judges and the views are written from.

.. list-table::
   :header-rows: 1

   * - figure
     - run B
     - run D
     - run E
   * - setup slack, func slow (ns)
     - +0.958
     - +0.868
     - +0.872
   * - hold slack, worst (ns)
     - -0.064
     - -0.034
     - +0.023
   * - worst slew over limit (ns)
     - none
     - +0.150
     - none
   * - clock skew at port registers (ns)
     - 0.444
     - 0.432
     - 0.432
   * - clock latency (ns)
     - 2.088
     - 2.108
     - 2.108
   * - clock slew, typical (ps)
     - 111
     - 92
     - 92
   * - power on the workload (mW)
     - 8.54
     - 8.55
     - 8.55
   * - static IR drop (%)
     - 0.056
     - 0.070
     - 0.070
   * - cell area (um2)
     - 324,778
     - 327,398
     - 327,454
   * - router and DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - mutants caught, all and control (%)
     - 76.7, 85.0
     - 86.7, 85.0
     - 86.7, 85.0

Not judged
----------

The levels check has nothing to judge at this level, since the partition
holds no hardened block. The runs took the SRAMs as the kit's black boxes
in DRC and LVS. The IR drop is static, fed over the 20 TopMetal1 pin shapes
of each supply with ideal sources, so the drop in the top's grid comes on
top of it. Power comes from activity without cell delays, so glitch power
is left out. Density rules were not checked. The scan chains were not
flushed in simulation by any run here.
