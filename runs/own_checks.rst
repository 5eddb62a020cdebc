Own sign-off checks
===================

The signoff command times each level on its own and reads a partition
through its Liberty view. The scripts in ``scripts/own/`` cover what it does
not measure: timing across the hierarchy, the clock targets, reset recovery
and removal by domain, utilization, scan shift, a four-state run after reset,
idle power, TopMetal2 spacing, clock slew and the strict antenna deck. ``make own-checks`` runs them
all and ``make own-checks-negative`` runs each on a bad input, which it must
fail by measurement. A check that cannot run (a missing file or tool, an
unparsed line, a crash or a time-out) exits 2 and never passes, and the
negative target does not count it either.

Checks
------

.. list-table::
   :header-rows: 1

   * - target
     - script
     - checks
     - reads
   * - ``own-flat-timing``
     - ``flat_sta.py flat_timing``
     - setup and hold WNS and TNS of ``srx_top`` with its four partitions, func and shift, slow and fast; fails on a negative slack
     - both levels' ``layout/final.v`` and ``parasitics/CORNER.spef`` from signoff's whole runs (``build/top/so_full``, ``build/link/so_full``), the partition SPEF by ``read_spef -path u_linkN``, the top's SDC of the mode
   * - ``own-clock-tree``
     - ``flat_sta.py clock_tree``
     - skew and insertion of every clock at every register and SRAM clock pin: lclk 0.6 and 2.7 ns from the partition pin, aclk 0.6 and 2.7 ns, pclk 0.8 ns over top and partitions and 5.1 ns from the block pin
     - as above
   * - ``own-reset-timing``
     - ``flat_sta.py reset_timing``
     - worst recovery and removal per clock domain on every ``RESET_B`` and ``SET_B`` pin; a reset pin with no check must be tied or held by case analysis
     - as above
   * - ``own-clock-slew``
     - ``flat_sta.py clock_slew``
     - slew at every pin of each clock tree against ``set_max_transition -clock_path``, if an SDC in ``constraints/`` sets it
     - the SDCs, then the flat design
   * - ``own-utilization``
     - ``utilization.py``
     - partition standard-cell area (fill and decap left out) over the core less the 4 SRAMs, 52% +/- 3 points, and over the free rows outside the halos (reported)
     - ``srx_link`` ``6_final.odb``
   * - ``own-scan-shift``
     - ``scan_shift.py``
     - all 14 chains shifted at once in Icarus with ``scan_en`` and ``test_mode`` high, first with ``rst_n`` high and then held low; ones through every bit, then an LFSR stream that must come out exactly one chain length later
     - both final netlists, the kit's cell models with 0.1 ns on flop outputs (a run-time copy under ``build/own``), the kit's SRAM model
   * - ``own-x-check``
     - ``x_check.py``
     - four-state Icarus run of ``srx_top`` with its own bench (``reset_x_tb.sv``): no control output unknown on any ``pclk`` edge from 50 ns into the reset to 4 us after it
     - RTL of ``design.json`` and the final netlists, the SRAM model with ``-DFUNCTIONAL``, the kit's cell models
   * - ``own-idle-power``
     - ``idle_power.py``
     - idle over full-load standard-cell power, at most 15%, with each level's own figures; every pin of every standard cell must carry activity from the run
     - both levels' ``layout/final.v`` and ``parasitics/typ_1p20V_25C.spef``, the testbench's ``+test=idle`` and ``+test=workload`` runs on those netlists in Verilator with SAIF tracing, cell models made from the typical Liberty, the kit's SRAM model
   * - ``own-tm2-spacing``
     - ``tm2_spacing.py``
     - 5 um between TopMetal2 shapes where one is wider than 5 um and they run side by side for over 50 um (the kit's TM2.bR)
     - the top's ``6_final.gds`` in klayout
   * - ``own-antenna-strict``
     - ``antenna_strict.py``
     - antenna ratios with the kit's diode credit taken away, as the sign-off command's guidance for this kit gives it (a diode counts only on the net's own gate side, so nets across a partition's edge are judged without the partition's diodes); over 220 fails, over the kit's 200 is listed
     - the top's ``6_final.gds``, the kit's ``antenna.drc`` from ``$PDK_ROOT`` edited at run time into ``build/own``

The partition's own SDC stops at its pins, so flat timing would see the
lclk to pclk crossings inside each copy as unconstrained paths between
unrelated clocks. ``flat_load.tcl`` therefore reads the crossing section of
the partition's SDC again in every copy, with cell and port names taken
relative to ``u_linkN``. The two bounds on the ``ctl_link_rst`` and
``ctl_clk_en`` ports match no start point there (STA-1554), which is
expected, since the top's SDC bounds the same paths from the aclk register
bank.

Skew is the spread of the late arrivals at one corner, and insertion the
latest arrival less the arrival at the block pin, or for lclk at the first
pin inside the partition.

Final run (release 1.1, third build)
------------------------------------

``make signoff`` ran the own checks, the reset note's tables and the negative cases on the
final databases of release 1.1's third build, in the same uninterrupted run from a clean clone
of e338be4 (both levels SIGNOFF PASS, run record "Release 1.1: repairs, byte strobes and a
clean build of both levels", section "The third build: frame timer bound"). The checks ended
``own checks: 10 passed, 0 failed``, and the negative cases ``own negatives: 10 shown, 0 not
shown``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - verdict
   * - flat timing
     - setup +0.490 ns (func slow), hold +0.060 ns (fast, both modes)
     - pass
   * - clock tree, slow
     - aclk 0.578 and 2.381 ns, lclk 0.430 and 2.328 ns, pclk 0.673 and 3.470 ns (skew and
       insertion)
     - pass
   * - reset timing
     - worst recovery +3.140 ns (pclk, slow), removal +0.479 ns (lclk, fast); 10,120 of
       13,252 reset pins tied in func, all held in shift, none untimed
     - pass
   * - clock slew
     - no SDC sets ``set_max_transition -clock_path``
     - pass, nothing to measure
   * - utilization
     - 51.9% over the core less SRAMs, 65.6% over the free rows
     - pass
   * - scan shift
     - chains of 1,337, 1,336 and 395 flops in each partition, 727 (top pclk) and 253 (top aclk)
     - pass
   * - x check
     - no unknown in 425 samples on the RTL and on the netlists
     - pass
   * - idle power
     - 14.4% of full load (3.842 of 26.676 mW; top 32.6%, partitions 10.3%)
     - pass
   * - TopMetal2 spacing
     - 54 shapes, none wider than 5 um
     - pass
   * - strict antenna
     - 40 markers over 200, none over 220, worst 210.6: 8 in the top cell at x 2,283.4 um,
       32 at 201.5 in the partition cell at two places in each SRAM
     - pass

Final run (release 1.1, second build)
-------------------------------------

``make srx_top-check``, ``make own-checks`` and ``make own-checks-negative`` ran by hand on the
final databases of release 1.1's second build (both levels SIGNOFF PASS, run record "Release
1.1: repairs, byte strobes and a clean build of both levels", section "The second build:
antenna diodes"), in the same clone, with the negative cases beside the checks. The checks
ended ``own checks: 10 passed, 0 failed``, and the negative cases ``own negatives: 10 shown, 0 not shown``. An
earlier run of the clock-tree check on the top before its early-gate delay failed (pclk 0.909
ns against 0.8 ns); that run's other checks were stopped.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - verdict
   * - flat timing
     - setup +1.254 ns (func slow), hold +0.060 ns (fast, both modes)
     - pass
   * - clock tree, slow
     - aclk 0.570 and 2.465 ns, lclk 0.430 and 2.328 ns, pclk 0.665 and 3.378 ns (skew and
       insertion)
     - pass
   * - reset timing
     - worst recovery +3.312 ns (pclk, slow), removal +0.456 ns (pclk, fast); 10,120 of
       13,251 reset pins tied in func, all held in shift, none untimed
     - pass
   * - clock slew
     - no SDC sets ``set_max_transition -clock_path``
     - pass, nothing to measure
   * - utilization
     - 51.9% over the core less SRAMs, 65.6% over the free rows
     - pass
   * - scan shift
     - chains of 1,337, 1,336 and 395 flops in each partition, 726 (top pclk) and 253 (top aclk)
     - pass
   * - x check
     - no unknown in 425 samples on the RTL and on the netlists
     - pass
   * - idle power
     - 14.5% of full load (3.871 of 26.689 mW; top 33.2%, partitions 10.3%)
     - pass
   * - TopMetal2 spacing
     - 54 shapes, none wider than 5 um
     - pass
   * - strict antenna
     - 32 markers over 200, none over 220, worst 201.5, all in the partition cell at two places
       in each SRAM
     - pass

Final run (release 1.1, first build)
------------------------------------

``make own-checks`` ran on the final databases of release 1.1's clean build (both levels
SIGNOFF PASS, run record "Release 1.1: repairs, byte strobes and a clean build of both
levels") and ended ``own checks: 9 passed, 1 failed``. ``make own-checks-negative``, run beside
its last check, ended ``own negatives: 10 shown, 0 not shown``.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - verdict
   * - flat timing
     - setup +1.258 ns (func slow), hold +0.062 ns (shift fast), +0.063 ns (func fast)
     - pass
   * - clock tree, slow
     - aclk 0.498 and 2.334 ns, lclk 0.429 and 2.350 ns, pclk 0.779 and 3.391 ns (skew and
       insertion)
     - pass
   * - reset timing
     - worst recovery +3.454 ns (pclk, slow), removal +0.438 ns (lclk, fast); 10,120 of
       13,251 reset pins tied in func, all held in shift, none untimed
     - pass
   * - clock slew
     - no SDC sets ``set_max_transition -clock_path``
     - pass, nothing to measure
   * - utilization
     - 51.7% over the core less SRAMs, 65.4% over the free rows
     - pass
   * - scan shift
     - chains of 1,337, 1,336 and 395 flops in each partition, 726 (top pclk) and 253 (top aclk)
     - pass
   * - x check
     - no unknown in 425 samples on the RTL and on the netlists
     - pass
   * - idle power
     - 14.5% of full load (3.848 of 26.605 mW; top 33.7%, partitions 10.2 to 10.3%)
     - pass
   * - TopMetal2 spacing
     - 54 shapes, none wider than 5 um
     - pass
   * - strict antenna
     - 154 markers over 200, 56 over 220, worst 257.0 in the partition cell at its SRAMs
     - FAIL (``signoff/pending``)

Final run (fifth full pass, clean build)
----------------------------------------

``make signoff`` ran every check on the databases of its clean build
(``runs/closure.rst``, "Fifth full pass: the clean run": a clean clone of
a7c02cd, fast-forwarded to 6a67fd1 before the top was built; both levels
SIGNOFF PASS). It ended ``own checks: 10 passed, 0 failed``, and ``make
own-checks-negative`` ended ``own negatives: 10 shown, 0 not shown``. A second
``make signoff`` from a clean clone of 6a67fd1 alone gave the same two lines and the same
figures in every summary.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - flat timing, func and shift, slow and fast
     - setup +1.110 ns (func, slow), hold +0.025 ns (fast, inside ``u_link0``), no endpoint short
     - pass
   * - skew and insertion, slow corner
     - pclk 0.686 ns skew with 3.722 ns insertion; aclk 0.233 ns with 1.924 ns; lclk0 to
       lclk3 0.447 ns with 2.524 ns from the partition pin. At the fast corner pclk 0.322,
       aclk 0.095 and lclk 0.181 ns
     - pass
   * - recovery and removal by domain
     - worst recovery +3.087 ns (pclk, slow), worst removal +0.442 ns (lclk, fast)
     - pass
   * - clock slew
     - no SDC sets ``set_max_transition -clock_path``
     - pass, nothing to measure
   * - utilization of the partition
     - 52.4% of the core less the SRAMs (329,615 of 628,896 um2), 66.3% of the free rows
     - pass
   * - scan shift, all 14 chains
     - 25,093 bits checked with ``rst_n`` high and again held low, no error
     - pass
   * - four-state run after reset
     - no unknown output on the RTL or on the netlists (425 samples each)
     - pass
   * - idle power
     - 14.4% of full load (3.852 of 26.737 mW; top 32.8%, partitions 10.3 to 10.4%)
     - pass
   * - TopMetal2 spacing
     - 54 shapes, none wider than 5 um
     - pass
   * - strict antenna deck
     - 100 markers, all between the kit's 200 and 220: worst 208.3 in each partition's own cell, 206.2 in the top (fourth pass: 84)
     - pass (none over 220)

The pclk skew rose from 0.515 to 0.686 ns with the new tree step. The
post-route round read the partitions' pclk leaves up to 0.19 ns after the
top's registers on the flow's routing, where the fourth pass's had been
within 0.06 ns, and the round can only add delay to the early ones. We did
not trace which of the tree step's leaf moves lengthened the partitions'
feeds. The aclk skew fell from 0.268 to 0.233 ns.

Final run (fourth full pass, clean build)
-----------------------------------------

``make signoff`` ran every check on the databases of its clean build
(``runs/closure.rst``: a clean clone of 49e1c90, fast-forwarded to dbf35f3
before the top was built; partition SIGNOFF PASS, top SIGNOFF OPEN on three
clock pins). It ended ``own checks: 10 passed, 0 failed``, and ``make own-checks-negative``
ended ``own negatives: 10 shown, 0 not shown``.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - flat timing, func and shift, slow and fast
     - setup +1.035 ns (func, slow), hold +0.025 ns (fast, inside ``u_link0``), no endpoint short
     - pass
   * - skew and insertion, slow corner
     - pclk 0.515 ns skew with 3.585 ns insertion; aclk 0.268 ns with 2.020 ns; lclk0 to
       lclk3 0.447 ns with 2.524 ns from the partition pin. At the fast corner pclk 0.317,
       aclk 0.196 and lclk 0.181 ns
     - pass
   * - recovery and removal by domain
     - worst recovery +3.083 ns (pclk, slow), worst removal +0.442 ns (lclk, fast)
     - pass
   * - clock slew
     - no SDC sets ``set_max_transition -clock_path``
     - pass, nothing to measure
   * - utilization of the partition
     - 52.4% of the core less the SRAMs (329,615 of 628,896 um2), 66.3% of the free rows
     - pass
   * - scan shift, all 14 chains
     - 25,093 bits checked with ``rst_n`` high and again held low, no error
     - pass
   * - four-state run after reset
     - no unknown output on the RTL or on the netlists (425 samples each)
     - pass
   * - idle power
     - 14.5% of full load (3.887 of 26.725 mW; top 33.6%, partitions 10.3 to 10.4%)
     - pass
   * - TopMetal2 spacing
     - 54 shapes, none wider than 5 um
     - pass
   * - strict antenna deck
     - 84 markers, all between the kit's 200 and 220: worst 208.3 in each partition's own cell, 206.2 in the top
     - pass (none over 220)

The aclk skew fell from 0.593 to 0.268 ns and the pclk skew from 0.658 to
0.515 ns with the top's wire RC fitted to sign-off's extraction (run record
"Closure runs: one clean build of both levels"). With it the tree step moved
none of the register bank's leaves, which it had moved by up to 721 um on
the platform's values, and sized its delay lines on estimates that are close
to the extraction. We did not take the new tree apart further.

Final run (third full pass)
---------------------------

At 23:33, ``make own-checks`` ran every check on the final databases of the
third full pass (``build/link/so_full`` and ``build/top/so_full``, both
SIGNOFF PASS, whole runs in a checkout of f4506ca, recorded in 4f3d0e2). It ended ``own checks: 10 passed, 0 failed``.
Run beside it, ``make own-checks-negative`` ended ``own negatives: 10 shown,
0 not shown``.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - flat timing, func and shift, slow and fast
     - setup +0.697 ns (func, slow), hold +0.025 ns (fast), no endpoint short
     - pass
   * - skew and insertion, slow corner
     - pclk 0.658 ns skew with 3.711 ns insertion; aclk 0.593 ns with 2.363 ns; lclk0 to
       lclk3 0.447 ns with 2.524 ns from the partition pin. At the fast corner pclk 0.365,
       aclk 0.270 and lclk 0.181 ns
     - pass (aclk 7 ps inside its target)
   * - recovery and removal by domain
     - worst recovery +2.116 ns (pclk, slow), worst removal +0.442 ns (lclk, fast)
     - pass
   * - clock slew
     - no SDC sets ``set_max_transition -clock_path``
     - pass, nothing to measure
   * - utilization of the partition
     - 52.4% of the core less the SRAMs (329,615 of 628,896 um2), 66.3% of the free rows
     - pass
   * - scan shift, all 14 chains
     - 25,093 bits checked with ``rst_n`` high and again held low, no error
     - pass
   * - four-state run after reset
     - no unknown output on the RTL or on the netlists (425 samples each)
     - pass
   * - idle power
     - 14.97% of full load (4.015 of 26.820 mW; top 35.9%, partitions 10.3 to 10.5%)
     - pass, at the limit
   * - TopMetal2 spacing
     - 54 shapes, none wider than 5 um
     - pass
   * - strict antenna deck
     - 68 markers, all between the kit's 200 and 220: worst 219.4 in the top (one net at x 2224 um, y 129 um in the band, counted on Metal4 to TopMetal2), 208.3 in each partition's own cell
     - pass (none over 220)

The aclk skew rose from 0.482 to 0.593 ns with the new leaf moves of the top's
tree (the register-bank leaves moved towards their loads come later); it is
inside the 0.6 ns target by 7 ps. On the third whole run's GDS, the strict
antenna deck had found 68 markers, all between 200 and 218.8.

Earlier final run (second full pass)
------------------------------------

At 18:55, ``make own-checks`` ran every check on the final databases of the
second full pass: the partition of run F (``build/link/so_full``, SIGNOFF
PASS) and the top of its third whole run (``build/top/so_full``, after one
post-route round). It ended ``own checks: 9 passed, 0 failed``. Right after,
``make own-checks-negative`` ended ``own negatives: 9 shown, 0 not shown``:
each check failed by measurement on its bad input.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - flat timing, func and shift, slow and fast
     - setup +0.492 ns (func, slow), hold +0.025 ns (fast), no endpoint short
     - pass
   * - skew and insertion, slow corner
     - pclk 0.675 ns skew with 3.765 ns insertion; aclk 0.482 ns with 2.396 ns; lclk0 to
       lclk3 0.447 ns with 2.524 ns from the partition pin. At the fast corner pclk 0.321,
       aclk 0.211 and lclk 0.180 ns
     - pass
   * - recovery and removal by domain
     - worst recovery +2.993 ns (pclk, slow), worst removal +0.442 ns (lclk, fast)
     - pass
   * - clock slew
     - no SDC sets ``set_max_transition -clock_path``
     - pass, nothing to measure
   * - utilization of the partition
     - 52.4% of the core less the SRAMs (329,615 of 628,896 um2), 66.3% of the free rows
     - pass
   * - scan shift, all 14 chains
     - 25,093 bits checked with ``rst_n`` high and again held low, no error
     - pass
   * - four-state run after reset
     - no unknown output on the RTL or on the netlists (425 samples each)
     - pass
   * - idle power
     - 14.7% of full load (3.934 of 26.708 mW)
     - pass
   * - TopMetal2 spacing
     - 54 shapes, none wider than 5 um
     - pass

The four-state run now passes because every scan chain ends on a flop with
a working reset (``flow/scripts/scan.tcl``). In the first full pass the
last flop of each partition chain had none and sat behind a gate that stays
closed while the link is down, so ``scan_out`` stayed unknown.

.. list-table:: Idle power by level, before and after the delay lines were rebuilt
   :header-rows: 1

   * - level
     - first full pass, idle / full (mW)
     - second full pass, idle / full (mW)
   * - top
     - 2.317 / 5.289 (43.8%)
     - 1.655 / 4.728 (35.0%)
   * - each partition
     - 0.99 / 5.9 (16.7%)
     - 0.570 / 5.5 (10.3 to 10.5%)
   * - all levels
     - 6.275 / 28.974 (21.7%)
     - 3.934 / 26.708 (14.7%)

The margin under the 15% limit is small. The top's own share is still
35%, mostly its ungated pclk and aclk trunks along the 6 mm band.

Trial runs before routing
-------------------------

No level is routed yet, so no check has run on its sign-off inputs. Every
script was tried at commit 72fc002 on what existed. The sta checks ran on
netlists written by ``write_verilog`` at 07:54 from the two ``4_cts.odb``
databases of 07:33 (top) and 07:34 (partition), without parasitics. Those
figures show that the scripts work, and they are not sign-off figures.

.. list-table::
   :header-rows: 1

   * - check
     - ran on
     - figure
     - verdict
   * - flat timing
     - flat top with four partitions, CTS netlists, no parasitics
     - setup +1.438 ns (func slow), hold -1.008 ns with 842 endpoints (func slow), -0.494 ns (func fast); worst hold at ``u_link0/u_store.u_sram3.u_macro/A_ADDR[0]`` -0.69 and ``u_regs.s_axi_bvalid`` -0.54
     - FAIL (hold not yet repaired at that stage)
   * - clock tree
     - same
     - slow: lclk skew 0.774, insertion 2.283; pclk skew 1.550, insertion 3.600; aclk skew 0.873, insertion 2.978. Fast: all within
     - FAIL at slow
   * - reset timing
     - same
     - worst removal +0.224 ns (pclk, fast), recovery +5.851 ns (pclk, slow); 10,120 of 13,239 reset pins tied in func, all held in shift, none untimed
     - pass
   * - clock slew
     - ``constraints/*.sdc``
     - no SDC sets ``set_max_transition -clock_path``
     - pass, nothing to measure
   * - utilization
     - partition ``4_cts.odb`` of 07:34
     - 51.5% over the core less SRAMs (323,615 of 628,896 um2), 65.1% over the free rows (497,227 um2)
     - pass, but not the final layout
   * - scan shift
     - CTS netlists, top with four partitions
     - chains of 1,337, 1,336 and 395 flops in each partition, 718 (top pclk) and 249 (top aclk); 25,093 bits checked in each run, no error with ``rst_n`` high or low
     - pass
   * - x check
     - RTL; CTS netlists
     - RTL: no unknown in 425 samples. Netlist: ``scan_out`` of the 8 lclk chains unknown throughout
     - RTL pass, netlist FAIL
   * - TopMetal2 spacing
     - DEF of the top's ``4_cts.odb`` read with its LEFs
     - 54 TopMetal2 shapes, none wider than 5 um
     - pass

The unknown ``scan_out`` bits on the netlist come from the last flop of each
lclk chain. It has no reset and sits behind the lclk root gate, which stays
closed while the link is down, so in functional mode it is never loaded.
Either the chains end on a flop with a reset, or ``scan_out`` is gated with
``scan_en``. Which one is for the partition's owners to decide.

Negative cases
--------------

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - result when tried
   * - ``own-flat-timing-negative``
     - ``negative/derate.sdc``: data 20 times slower late, no delay early
     - fails, setup -139.407 ns and hold -1.383 ns (partition CTS netlist)
   * - ``own-clock-tree-negative``
     - ``negative/slow_clock_cells.sdc``: clock cells 3 times slower late
     - fails, lclk skew 2.212 ns and insertion 6.534 ns at slow
   * - ``own-reset-timing-negative``
     - ``negative/derate.sdc``
     - fails, recovery -17.557 ns (pclk) and -16.944 ns (lclk) at slow
   * - ``own-clock-slew-negative``
     - ``negative/slew/clock_slew.sdc``: a 1 ps limit on every clock
     - fails, worst 0.121 ns at ``u_link_ctrl.u_root_gate.u_cell/GCLK``
   * - ``own-utilization-negative``
     - a 40% target in place of 52%
     - fails at 51.5%
   * - ``own-scan-shift-negative``
     - every chain expected one flop longer than traced
     - fails, 1,053 bit errors in each run
   * - ``own-x-check-negative``
     - the chip reset left off (``+no_reset``), RTL
     - fails, 2,975 unknown bits
   * - ``own-tm2-spacing-negative``
     - a drawn layout with two 8 um straps 4 um apart over 60 um
     - fails, one place at 4.00 um
   * - ``own-idle-power-negative``
     - the workload's activity used for idle as well
     - fails at 100.0% on the final netlists, every level 100.0%

The negative targets of the sta checks, utilization and scan shift read
the partition's final database, so ``make own-checks-negative`` cannot show
them until the partition is routed. The results above came from the same
scripts pointed at the CTS netlists (``OWN_STA_INPUTS="--netlists ..."`` and
``--link-netlist``, ``--odb``).

Idle power
----------

``idle_power.py`` builds the testbench with Verilator on both final
netlists. The cell models are made from the typical Liberty of the kit (a
run-time file under ``build/power``), and the SRAMs use the kit's model. The
build traces every net of ``dut`` to SAIF, the bench itself not at all. Each
run counts whole, from time 0 to the bench's ``$finish``, and must end with
``BENCH PASS``. sta then reads the two netlists, the typical SPEF of the top
and of the partition in each copy (``read_spef -path u_linkN``), the func
SDC and the SAIF, and lists the power of every leaf cell. We sum those by
level and leave the 16 SRAMs out. The check fails when a standard cell pin
has no activity from the run, when the SAIF's ``pclk`` or ``aclk`` rate is
more than 1% off the bench's clock, or when the ratio is over the limit.

Whole runs lean towards a higher ratio. The idle run includes the chip
reset and lock rising, and the workload includes the link alignment before
the first line is served. We did not open the SAIF later, because
Verilator's SAIF writer counts duration and low time from time 0 even then,
which dilutes every rate by the unseen part of the run.

The run of 09:34 read ``build/top/so_full`` and ``build/link/so_full`` as
signoff's whole runs had left them at 09:26 and 09:29. Both gate-level runs
passed (idle 60.4 us, workload 240.2 us). 229,939 pins were annotated. The
6,080 pins without activity are all on the SRAMs.

.. list-table::
   :header-rows: 1

   * - level
     - standard cells
     - idle (mW)
     - full load (mW)
     - idle / full
   * - top
     - 9,236
     - 2.317
     - 5.289
     - 43.8%
   * - ``u_link0``
     - 15,150
     - 0.990
     - 5.942
     - 16.7%
   * - ``u_link1``
     - 15,150
     - 0.990
     - 5.881
     - 16.8%
   * - ``u_link2``
     - 15,150
     - 0.989
     - 5.883
     - 16.8%
   * - ``u_link3``
     - 15,150
     - 0.989
     - 5.979
     - 16.5%
   * - all levels
     - 69,836
     - 6.275
     - 28.974
     - 21.7%, FAIL

Idle power is mostly clock. sta puts 5.33 of the 6.29 mW of idle (SRAMs
included) in its clock group. The largest part is the delay buffers that
clock tree synthesis put on the ungated trunks to balance insertion
(``delaybuf_*_lclk`` and ``delaybuf_*_pclk``, 556 cells). They take
3.14 mW in idle and 3.27 mW at full load, since no gate sits ahead of them.
Without them the ratio would be about 12.2%. That figure is our own estimate
from the same per-cell listing, and no layout was built that way. Moving the
balancing delay below the root gates, or building the trees without it,
is the fix to try. That is the clock tree owners' choice.

sta warns that ``rd_valid`` in the partition SPEF is not connected to
``u_linkN/rd_valid`` (8 warnings), so those 4 port nets have pin loads
only. Their share of the total is small, but it is not measured.

First full pass on its final databases
--------------------------------------

At 11:00 the checks below were run once more, each with
``make CHECK OWN_LINK_ODB=build/link/results/ihp-sg13g2/srx_link/eco/6_final.odb``, on the
partition's final layout of its passing whole run (run E, after the ECO) and the top's final
layout of its second whole run (``build/top/so_full``, whose DRC was still running). Idle
power was not run again; its figure above is from the runs of 09:26 and 09:29.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - verdict
   * - flat timing, func and shift, slow and fast
     - setup +0.384 ns (func, slow), hold +0.023 ns (fast), no endpoint short
     - pass
   * - skew and insertion
     - slow corner: pclk 1.069 ns skew (target 0.8) with 4.206 ns insertion, aclk 0.894 ns
       skew (target 0.6) with 2.563 ns; lclk0 to lclk3 0.454 ns and 2.500 ns; every clock
       within its targets at the fast corner
     - fail
   * - recovery and removal by domain
     - worst recovery +0.992 ns (pclk, slow), worst removal +0.491 ns (aclk, fast)
     - pass
   * - clock slew
     - no SDC sets ``set_max_transition -clock_path``
     - pass, nothing to measure
   * - utilization of the partition
     - 52.1% of the core less the SRAMs (327,454 um2 of 628,896 um2)
     - pass
   * - scan shift, all 14 chains
     - 25,093 bits checked with ``rst_n`` high and again held low, no error
     - pass
   * - four-state run after reset
     - RTL: no unknown output; netlists: ``scan_out[0]`` to ``scan_out[11]`` unknown
     - fail
   * - TopMetal2 spacing
     - 54 shapes, none wider than 5 um
     - pass

The negative cases were not run again on those databases.
