Runs of goatsucker-srx
======================

One row per run that decided something. WNS and TNS are setup at the slow corner in the
functional mode, hold is the worst hold slack over the corners, and area is standard-cell
area without fill. Figures before the final rows are the flow's own estimates (placement
parasitics, ideal clocks before the tree). The final rows are sign-off's, on its own
extraction. Each row's record gives the tool's lines, the cause and the fix.

.. list-table::
   :header-rows: 1

   * - level and run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC markers
     - area (um2)
     - record
   * - ``srx_link``, first synthesis
     - synthesis
     - ---
     - ---
     - ---
     - ---
     - ---
     - 7,987 logic cells
     - ``srx_link_synth.rst``
   * - ``srx_link``, DESKEW_DEPTH 12
     - placement
     - +0.976
     - 0
     - -0.583 (before the tree)
     - ---
     - ---
     - 286,644
     - ``srx_link_place.rst``
   * - ``srx_link``, run A
     - detailed routing, stopped
     - ---
     - ---
     - ---
     - 0
     - 31 router markers
     - ---
     - ``srx_link_route.rst``
   * - ``srx_link``, run B
     - final, whole sign-off
     - +0.958
     - 0
     - -0.064
     - 0
     - 0
     - 324,778
     - ``srx_link_signoff.rst``
   * - ``srx_link``, run C
     - final, sign-off stopped after timing
     - ---
     - ---
     - ---
     - 0
     - 0
     - ---
     - ``srx_link_signoff.rst``
   * - ``srx_link``, run D
     - final, whole sign-off
     - +0.868
     - 0
     - -0.034
     - 0
     - 0
     - 327,398
     - ``srx_link_signoff.rst``
   * - ``srx_link``, run E (ECO on run D)
     - final, SIGNOFF PASS
     - +0.872
     - 0
     - +0.023
     - 0
     - 0
     - 327,454
     - ``srx_link_signoff.rst``
   * - ``srx_top``, first synthesis
     - synthesis
     - ---
     - ---
     - ---
     - ---
     - ---
     - 3,855 logic cells
     - ``srx_top_synth.rst``
   * - ``srx_top``, placed partition abstract
     - placement
     - +1.046
     - 0
     - +0.059
     - ---
     - ---
     - 114,850
     - ``srx_top_place.rst``
   * - ``srx_top``, first tree on the placed abstract
     - clock tree
     - -0.703
     - ---
     - -0.112
     - ---
     - ---
     - ---
     - ``srx_top_place.rst``
   * - ``srx_top``, partition hand-off views
     - clock tree
     - +1.870
     - 0
     - -0.023
     - ---
     - ---
     - 137,887
     - ``srx_top_route.rst``
   * - ``srx_top``, partition hand-off views
     - global route
     - +1.876
     - 0
     - +0.056
     - 0
     - ---
     - 144,677
     - ``srx_top_route.rst``
   * - ``srx_top``, after the post-route rounds
     - final, whole sign-off (power, IR, DRC, LVS not run)
     - +0.384
     - 0
     - +0.090
     - 0
     - 0 router markers
     - 146,920
     - ``srx_top_signoff.rst``
   * - ``srx_link``, run F (delay lines rebuilt, ECO on sign-off's extraction)
     - final, SIGNOFF PASS
     - +0.898
     - 0
     - +0.025
     - 0
     - 0
     - 329,615
     - ``srx_link_route.rst``, ``srx_link_signoff.rst``
   * - ``srx_top``, second full pass, before the post-route round
     - final, timing checks only
     - -0.510
     - -0.510
     - -0.028
     - 0
     - 0 router markers
     - ---
     - ``srx_top_route.rst``, ``srx_top_signoff.rst``
   * - ``srx_top``, second full pass, third whole run
     - final, SIGNOFF OPEN (clocks, electrical)
     - +0.492
     - 0
     - +0.068
     - 0
     - 0 (main rules)
     - 160,052
     - ``srx_top_signoff.rst``
   * - ``srx_top``, third full pass, fourth whole run (working build, one round)
     - final, SIGNOFF FAIL (slack, electrical)
     - -0.340
     - -2.454
     - +0.055
     - 0
     - 0 (main rules)
     - 164,120
     - ``srx_top_signoff.rst``
   * - ``srx_top``, third full pass, fifth whole run (working build, second round)
     - final, SIGNOFF OPEN (electrical)
     - +0.060
     - 0
     - +0.093
     - 0
     - 0 (main rules)
     - 164,018
     - ``srx_top_signoff.rst``
   * - ``srx_top``, ``make signoff`` from a clean clone of ef1a6a8 (one round)
     - final, SIGNOFF FAIL (electrical, record)
     - +0.711
     - 0
     - +0.086
     - 0
     - 0 (main rules)
     - 161,760
     - ``srx_top_signoff.rst``
   * - ``srx_link``, the same clean build
     - final, SIGNOFF PASS, run F's figures
     - +0.898
     - 0
     - +0.025
     - 0
     - 0
     - 329,615
     - ``srx_top_signoff.rst``
   * - ``srx_top``, clean build with the two rounds of f4506ca
     - final, SIGNOFF PASS
     - +0.697
     - 0
     - +0.090
     - 0
     - 0 (main rules)
     - 161,953
     - ``srx_top_signoff.rst``
   * - ``srx_top``, P1: partition views from sign-off's extraction of each corner
     - final, SIGNOFF FAIL (electrical: data slew)
     - +0.769
     - 0
     - +0.103
     - 0
     - 0 (main rules)
     - ---
     - ``closure.rst``
   * - ``srx_top``, P2: wire RC fitted to the extraction, final post-route round
     - final, SIGNOFF OPEN (clocks)
     - +1.035
     - 0
     - +0.150
     - 0
     - 0 (main rules)
     - 164,885
     - ``closure.rst``
   * - ``srx_link``, ``make signoff`` from a clean clone of dbf35f3 (fourth full pass)
     - final, SIGNOFF PASS, run F's figures
     - +0.898
     - 0
     - +0.025
     - 0
     - 0
     - 329,615
     - ``closure.rst``
   * - ``srx_top``, the same clean build
     - final, SIGNOFF OPEN (clocks: 3 pins over the typical slew limit)
     - +1.035
     - 0
     - +0.150
     - 0
     - 0 (main rules)
     - 164,885
     - ``closure.rst``
   * - ``srx_top``, P4: tree step's leaf fixes, post-route round without the slew step
     - final, SIGNOFF FAIL (electrical: 4 data pins over the slew limit; clocks: a pending row with nothing under it)
     - ---
     - ---
     - ---
     - 0
     - 0 (main rules)
     - ---
     - ``closure.rst``
   * - ``srx_link``, ``make signoff`` from a clean clone of a7c02cd, fast-forwarded to 6a67fd1 (fifth full pass)
     - final, SIGNOFF PASS, run F's figures
     - +0.898
     - 0
     - +0.025
     - 0
     - 0
     - 329,615
     - ``closure.rst``
   * - ``srx_top``, the same clean build (equal to P4 with the slew step)
     - final, SIGNOFF PASS
     - +1.110
     - 0
     - +0.181
     - 0
     - 0 (main rules)
     - 165,729
     - ``closure.rst``
   * - ``srx_link`` and ``srx_top``, ``make signoff`` from a clean clone of 6a67fd1 alone (fifth full pass)
     - final, SIGNOFF PASS at both levels, databases byte-identical to the two rows above
     - +0.898, +1.110
     - 0
     - +0.025, +0.181
     - 0
     - 0 (top: main rules)
     - 329,615, 165,729
     - ``closure.rst``
   * - ``srx_link`` and ``srx_top``, release 1.0 rebuilt by the release 1.1 clean build
     - final, SIGNOFF PASS at both levels, databases byte-identical to release 1.0's
     - +0.898, +1.110
     - 0
     - +0.025, +0.181
     - 0
     - 0 (top: main rules)
     - 329,615, 165,729
     - ``srx_top_eco.rst``
   * - ``srx_top_eco``, first full preview (sample-matched nets, no repairs)
     - final, SIGNOFF FAIL (gatesim, equiv, rtl, slack, electrical, goals, record)
     - -6.355
     - ---
     - +0.099
     - 0
     - 0 (main rules)
     - 169,900
     - ``srx_top_eco.rst``
   * - ``srx_top_eco``, final method in the clean build
     - detailed route, 7 markers left from the twelfth pass on; stopped
     - +1.169 (estimate)
     - ---
     - +0.080 (estimate)
     - ---
     - 7
     - ---
     - ``srx_top_eco.rst``
   * - ``srx_link``, release 1.1 clean build, before the new bench tests (450c79b)
     - final, SIGNOFF FAIL (mutants 80%, record)
     - +0.842
     - 0
     - +0.063
     - 0
     - 0
     - 325,295
     - ``release_1_1.rst``
   * - ``srx_top``, release 1.1 clean build, 150 um band
     - global route, GRT-0116 (overflow 1 on Metal3)
     - ---
     - ---
     - ---
     - 1
     - ---
     - ---
     - ``release_1_1.rst``
   * - ``srx_link``, release 1.1 clean build with the bench tests (bc41df7)
     - final, SIGNOFF PASS
     - +0.842
     - 0
     - +0.063
     - 0
     - 0
     - 325,295
     - ``release_1_1.rst``
   * - ``srx_top``, release 1.1, 150 um band, Metal3 at 0.2 for the router
     - global route repair, DPL-0036 (buffers up two channels)
     - ---
     - ---
     - ---
     - 0
     - ---
     - ---
     - ``release_1_1.rst``
   * - ``srx_top``, release 1.1, 170 um band (17ee307)
     - final, SIGNOFF FAIL (goals: die area 8.131e+06 over 8.089e+06)
     - +1.448
     - 0
     - +0.235
     - 0
     - 0 (main rules)
     - 163,400
     - ``release_1_1.rst``
   * - ``srx_top``, release 1.1 clean build, 166 um band and 22 um strip (72e5657)
     - final, SIGNOFF PASS; own strict antenna check FAIL
     - +1.590
     - 0
     - +0.095
     - 0
     - 0 (main rules)
     - 163,056
     - ``release_1_1.rst``
   * - ``srx_link``, diodes at SRAM inputs and port gates, from the first build's clock tree
     - final; strict antenna deck on the partition GDS: worst 201.5, none over 220
     - ---
     - ---
     - ---
     - 0
     - ---
     - ---
     - ``release_1_1.rst``
   * - ``srx_link``, release 1.1 second build (207dd24)
     - final, SIGNOFF FAIL (clocks: 151.38 ps at 4 clock pins, typical)
     - ---
     - ---
     - ---
     - 0
     - 0
     - ---
     - ``release_1_1.rst``
   * - ``srx_link``, release 1.1 second build, clock leaf sized up in the ECO (d793990)
     - final, SIGNOFF PASS
     - +0.955
     - 0
     - +0.060
     - 0
     - 0
     - 326,423
     - ``release_1_1.rst``
   * - ``srx_top``, release 1.1 second build (d793990)
     - final, SIGNOFF FAIL (clocks: aclk port skew 0.6078 ns against 0.6, slow; record)
     - +1.262
     - 0
     - +0.263
     - 0
     - 0 (main rules)
     - 165,343
     - ``release_1_1.rst``
   * - ``srx_top``, second build, late aclk feeds sized up in the rounds (544b1da)
     - final, SIGNOFF FAIL (record only); own clock-tree check FAIL (flat pclk skew 0.909 ns)
     - +1.294
     - 0
     - +0.284
     - 0
     - 0 (main rules)
     - 165,408
     - ``release_1_1.rst``
   * - ``srx_top``, second build, delay ahead of an early clock gate (7c2e0da)
     - final, SIGNOFF PASS
     - +1.294
     - 0
     - +0.285
     - 0
     - 0 (main rules)
     - 165,388
     - ``release_1_1.rst``
   * - ``srx_top``, third build, preview with the frame-timer bound (61d4cbe)
     - final, SIGNOFF FAIL (levels only: partition report copied from the second build)
     - +0.490
     - 0
     - +0.089
     - 0
     - 0 (main rules)
     - 163,557
     - ``release_1_1.rst``
   * - ``srx_link``, third build, uninterrupted ``make signoff`` (e338be4)
     - final, SIGNOFF PASS
     - +0.955
     - 0
     - +0.060
     - 0
     - 0
     - 326,423
     - ``release_1_1.rst``
   * - ``srx_top``, third build, uninterrupted ``make signoff`` (e338be4)
     - final, SIGNOFF PASS
     - +0.490
     - 0
     - +0.089
     - 0
     - 0 (main rules)
     - 163,557
     - ``release_1_1.rst``
   * - ``srx_link``, uninterrupted ``make signoff`` of 614a345 on the replaced machine
     - final, SIGNOFF PASS
     - +0.955
     - 0
     - +0.060
     - 0
     - 0
     - 326,423
     - ``release_1_1.rst``
   * - ``srx_top``, uninterrupted ``make signoff`` of 614a345 on the replaced machine
     - final, SIGNOFF PASS
     - +0.490
     - 0
     - +0.089
     - 0
     - 0 (main rules)
     - 163,557
     - ``release_1_1.rst``
   * - ``srx_link``, sign-off again on those databases with ``+test=bad_lines`` (6d0beb1)
     - final, SIGNOFF PASS
     - +0.955
     - 0
     - +0.060
     - 0
     - 0
     - 326,423
     - ``release_1_1.rst``
   * - ``srx_top``, sign-off again on those databases with ``+test=bad_lines`` (6d0beb1)
     - final, SIGNOFF PASS
     - +0.490
     - 0
     - +0.089
     - 0
     - 0 (main rules)
     - 163,557
     - ``release_1_1.rst``

The project's own checks and the idle power figure are in ``own_checks.rst``.
