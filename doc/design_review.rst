Design review of goatsucker-srx
===============================

Before design work started, the plan went through an independent review against the
requirements, which worked concrete cases through it and reported only faults that it could
show with a failing case. The plan was then fixed, and the fixes are part of "Specification of
goatsucker-srx" and "Interface of goatsucker-srx". Each finding is covered by a testbench run
(``+test=...``) or by a flow or sign-off run, and the last column says what that run checks.

All twelve testbench runs pass on the RTL. ``signoff run --only design,bench`` passed 20 of 20
items on ``srx_top`` and 16 of 16 on ``srx_link``, where the partitions are tested through the
top. Flow and sign-off runs name their run record. Figures on the routed levels come from the
clean ``make signoff`` of the fifth full pass: the whole sign-off runs of both levels, which
both ended SIGNOFF PASS (run record "Closure runs: one clean build of both levels"), and the
project's own checks on the same databases (run record "Own sign-off checks", section "Final
run (fifth full pass, clean build)").
Their gate-level check ran every testbench run on each level's final netlist, and all passed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With the reader serving the newest good line, a request 6.0 us after line n commits
       reads stripes 0 to 2 before line n+1 commits and stripe 3 after it, so one panel line
       mixes two source lines.
     - serious
     - Tags carry the line number and ring start address, and panel line n is served by
       number from every stripe (line n, else the newest good line before it, else fill).
     - ``+test=workload``, passes: two frames of six full-width lines (1,472 link columns,
       ``WIDTH`` 1,440) on four links at -300 to +300 ppm, with requests every 1,681 cycles
       against a link line of 1,546, so the request moves across the link line; every word is
       compared with the reference model's vectors
   * - DR-2
     - With the links up and sending idle words, the input register, deskew writes and
       repack output still clocked about 450 flops a link, which put idle power near 27% of
       full load.
     - serious
     - The input data register and the deskew writes are gated on idle words by an enable
       decoded from ``link_ctrl`` and ``link_valid``; the specification derives the ratio.
     - own idle power check on the final netlists of both levels with the ``+test=idle`` and
       ``+test=workload`` activity, fifth full pass: 14.4% of full load (3.852 of 26.737 mW;
       top 32.8%, partitions 10.3 to 10.4%), passes under the 15% limit. The specification's
       estimate was 12.6%. ``+test=idle`` passes:
       idle links give no ``px_*`` output and no ``px_frame_sync``, with lock set and live clear
   * - DR-3
     - With the ``pclk`` root gate freezing the readers for a dark frame, the reader's 4-bit
       count wraps while the writer moves 704 words, and the reader stays 128 words ahead of
       the writer for good.
     - serious
     - Reader tracking stays on ungated ``pclk``, tags carry the ring address, the gate acts
       only between lines with the flags low, and every link is taken back at the next frame
       start after the gate opens.
     - ``+test=panel_gate``, passes: the panel is switched off for 1 to 3 frames, six times,
       with a CRC error, a link reset and a lock loss while dark, and on again at six offsets
       within a line; the stripes must be exact again and ``LINE_ERR`` must count the dark CRC
       errors
   * - DR-4
     - A per-link asynchronous reset that clears the Gray count mid-line lets the reader
       sample a half-cleared count, step through phantom lines and never match the writer's
       address again.
     - serious
     - The chip reset is the only asynchronous reset. The link reset is a synchronous clear
       through a synchronizer that rewinds the line, and the count, tags and ring address are
       cleared only by the chip reset.
     - ``+test=link_stop``, passes: a link reset at 40 word positions of a line slot, one
       link a frame, with the other stripes exact and every stripe back afterwards.
       ``+test=resets`` passes: chip and link resets alone, together and in mid-traffic. Both
       runs also pass on the final netlists of both levels (fifth full pass). Own
       four-state check: passes on the RTL and on the final netlists of the fifth full pass,
       with no unknown control output in 425 samples each. It had failed on the netlists
       after the clock tree (``scan_out`` of the ``lclk`` chains unknown) until every chain
       ended on a flop with a reset
   * - DR-5
     - A link reset built from a register bit in the ``aclk`` chain is toggled by the data
       shifting through that chain, which clears a partition's synchronizers and corrupts its
       own chain.
     - serious
     - No asynchronous reset is built from a register, and test mode holds the chip reset
       inactive at every synchronizer's input and output.
     - own scan shift check (run record "Own sign-off checks"): all 14 chains shifted
       together on the netlists after the clock tree with ``rst_n`` high and then low, no error
       in 25,093 bits, and the same on the final netlists of the fifth full pass.
       ``+test=resets`` also runs test mode
       with the chip reset low
   * - DR-6
     - At 300 ppm the lag from commit to read moves about 5 us a frame against a window of
       one line, so at some line every stripe shows the previous line twice and nothing
       notices.
     - serious
     - Serving by number widens the window to about 17 us, ``px_frame_sync`` comes with a
       stated phase contract for line 0's request, and slips are counted.
     - ``+test=drift``, passes: links 2% slow with line 0 requested near the late end and 2%
       fast near the early end, no slip counted; then requests outside the window, with the
       slips counted within the expected range
   * - DR-7
     - The link inputs miss hold at the top by about 1.3 ns, because the 1.0 ns minimum counts
       from the ``lclk`` pin while the partition had repaired hold against its register clock
       2.5 ns later, and the 20 um strip cannot hold the delay cells.
     - serious
     - The partition budgets its link ports against the ``lclk`` pin, so hold is repaired
       inside it, and the top keeps a row strip on its north edge for the port buffers only.
     - top sign-off timing, fifth full pass: slack passes, worst hold +0.181 ns (fast), with
       the partition read through its Liberty view. Own flat timing on the final netlists and
       SPEF of both levels, fifth full pass: worst hold +0.025 ns (fast), setup +1.110 ns.
       Partition after its clock tree (run record "Placement of srx_link"): 429 hold cells on
       the link inputs and ``A_DIN``, ``lclk`` hold +0.044 ns slow and +0.026 ns fast. Own flat
       timing on the netlists after the trees without parasitics had failed with hold
       -1.008 ns, before the top's repair
   * - DR-8
     - An event pulse of one ``pclk`` cycle that falls between two ``aclk`` edges is never
       counted.
     - minor
     - The event counters count in ``pclk`` and are read from ``aclk``.
     - ``+test=crc_errors``, passes: 15 bad lines whose trailers fall on both ``pclk``
       phases against ``aclk``, ``LINE_ERR`` equal to the number injected, and a clear
       while the counter counts
   * - DR-9
     - With ``pclk`` leaves near 5.1 ns and ``aclk`` at 2.7 ns, the safe-color bit into the
       output register needs about 2.8 ns of hold delay and has 1.8 ns.
     - minor
     - ``aclk`` is built near its ceiling and ``pclk`` as short as its skew target allows,
       status reaches the west end in ``pclk``, and the hold cells are counted in the top.
     - top sign-off timing, fifth full pass: worst hold +0.181 ns (fast), on
       ``u_rst_ctrl.u_aclk_sync.stage2`` to ``u_regs.s_axi_rdata[27]``; on the third pass it
       had been +0.090 ns on ``u_regs.safe_color[26]`` to ``u_read_mux.px_data[26]``, the path
       of this finding. The top's final netlist of the fifth pass holds 1,429 hold delay cells (``sg13g2_dlygate4sd3_1``,
       named ``hold*``), counted over all of its paths; how many sit on ``aclk`` to ``pclk``
       paths was not counted. At placement with ideal clocks (run record "First placement of
       srx_top") the worst ``aclk`` hold was +0.059 ns fast, and a first tree gave -0.112 ns
   * - DR-10
     - At the slow corner a register beside the SRAM gives about 0.35 ns of hold, while
       ``A_DIN`` needs 0.9 to 1.0 ns and ``B_ADDR`` 0.8 to 0.9 ns.
     - minor
     - About 300 to 450 delay cells a partition are counted in its area, or the registers
       are placed so that the wire gives the delay.
     - partition sign-off timing, run F, reproduced by the clean builds of the third,
       fourth and fifth full passes: SIGNOFF PASS, worst hold +0.025 ns over every path and corner, ``A_DIN`` and
       ``B_ADDR`` included. Run record "Placement of srx_link": ``A_DIN`` hold -0.583 ns slow
       before the tree, met after the tree's repair (``lclk`` hold +0.044 ns slow, +0.026 ns
       fast, ``pclk`` hold +0.210 ns slow)
   * - DR-11
     - With 40 um halos on every inner SRAM edge, each memory loses about 44,400 um2 and the
       free rows reach 71% density at 52% utilization.
     - minor
     - Halos are 40 um on pin edges and 10 um on spine edges, and utilization is reported
       both ways (64% over the free rows).
     - floorplan check in CI, passes on the placed partition (run record "Placement of
       srx_link"): no row or cell in the 40 um halos, 45.6% of the core less the SRAMs and
       57.6% of the rows; own utilization check after the tree 51.5% and 65.1% (run record
       "Own sign-off checks"); on the final layout of the fifth full pass 52.4% and 66.3%.
       Global route of the clean build of the fifth full pass: overflow 0 on every layer at
       both levels, channels and spines included (run table "Runs of goatsucker-srx")
   * - DR-12
     - A trim offset written from 7 to 8 mid-line can be sampled by ``lclk`` as 15 for one
       cycle, shifting the rest of a line that the CRC, which sits ahead of trim, passes as
       good.
     - minor
     - The link side loads a shadow copy at a link frame start, through a synchronized update
       from a stable ``pclk`` copy.
     - ``+test=cfg_change``, passes: 80 ``TRIM`` writes, each link in turn at another word
       of a line, and 8 ``WIDTH`` writes, with every served line checked against the settings
       of its link frame
   * - DR-13
     - Clearing a link's clock enable with lock high leaves its live flag set after the gate
       closes, so every request re-reads its last good line.
     - minor
     - The enable falling takes the link down and rewinds before the gate closes, and opening
       again is handled as lock rising.
     - ``+test=link_stop``, passes: the clock enable cleared for 300 to 460 ns at 40 word
       positions of a line slot, and lock loss with the clock stopped at 8 points of a frame;
       the stripe is filled, the others stay exact and every stripe is back afterwards

Second review
-------------

A second review of the fixed plan, done the same way, found the six cases below. Each is
answered in the specification and the interface, and each covering run passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 14 16

   * - case
     - failing case
     - fix
     - status
     - covered by
   * - 1
     - One link that sends a bad line 0, or only idle words, holds back the frame start of
       all four stripes.
     - Line 0 counts as arrived when its tag arrives, good or bad, and the wait is limited
       to ``FSYNC_WAIT`` from the first link's line 0.
     - fixed, tested
     - ``+test=crc_errors``: a bad line 0 on one link must not delay the frame start.
       ``+test=link_faults``: a destroyed header on line 0 of one link, with
       ``FSYNC_WAIT`` 50
   * - 2
     - With every link lost, nothing defines when a frame starts.
     - A ``FRAME_PERIOD`` timer raises ``px_frame_sync``, and the first link back returns it
       to link timing at its own frame start.
     - fixed, tested
     - ``+test=link_faults``: every link lost, the timer must give ``px_frame_sync`` every
       ``FRAME_PERIOD`` (1,500 cycles) with every stripe filled, and the next frame start after
       the links return must follow a line 0
   * - 3
     - The partition needs both gated and ungated ``pclk``, but has one clock port.
     - Ungated ``pclk`` at the port, a read datapath clock gate inside each partition enabled
       through ``ctl_rd_en``, and the tracking left ungated.
     - fixed, tested
     - ``+test=panel_gate``, as for DR-3
   * - 4
     - The link clock can load a configuration that ``aclk`` is halfway through changing.
     - A stable ``pclk`` copy, an update toggle through a synchronizer with an acknowledge,
       and the link side loading only after the toggle has arrived. AXI writes never wait
       for a stopped link.
     - fixed, tested
     - ``+test=cfg_change``, as for DR-12
   * - 5
     - A single corrupted idle word can write one lane and not the others and so shift that
       lane for good.
     - One write enable for all four lanes, and alignment checked again at every marker.
     - fixed, tested
     - ``+test=link_faults``: one corrupted idle symbol on one lane, six times, costs at most
       its budget of lines, and two missed markers in a row lose alignment.
       ``+test=skew``: lane skew of 10 words aligns, 12 and 13 never go live, and lanes that
       move on a live link cost at most two lines
   * - 6
     - A lost line marker gives the rest of the stripe wrong line numbers.
     - The line number is in each line's header and covered by the CRC, so a gap only
       loses the missing lines.
     - fixed, tested
     - ``+test=link_faults``: destroyed headers in 4-line and 2-line frames and on line 200
       of a 300-line frame; the line is dropped, one slip is counted and the later lines keep
       their numbers

Review of release 1.1
---------------------

Release 1.1 makes AXI writes honour the byte strobes.
Its plan (the byte strobe paragraphs of the interface's "Registers" section and the
specification's paragraph on the register bank's gate) was reviewed the same way, from the
requirements and the plan alone, before the ECO's sign-off run. The review worked every
strobe pattern on ``CTRL`` and the counters, byte merges of ``WIDTH`` and ``HEIGHT``, writes
to read-only and unmapped addresses, resets during a write and release 1.0 drivers through
the plan, and found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Whether a byte write merges with the stored or the limited ``HEIGHT``: from 1,080, a
       byte 0 write of ``0xFF`` then a byte 1 write of ``0x3`` gives 1,023 or 824.
     - serious
     - Registers store the bits as written and merge with them; ``WIDTH`` and ``HEIGHT`` are
       limited only where used. The interface gives this example.
     - ``+test=strobes``: all 16 patterns on every RW register against the merge, and the
       served widths and heights after merges over the limits
   * - 2
     - ``ID`` is the same in both releases, so a driver cannot tell whether a byte write is
       safe.
     - serious
     - Not taken: the ECO changes the strobes only. The interface gives a read-back probe on
       ``SAFE_COLOR`` that tells the releases apart.
     - not tested as a procedure; ``+test=axi`` checks the ``SAFE_COLOR`` byte write that it
       rests on
   * - 3
     - A field written one byte at a time passes through values in between, which the panel
       side can take, for example a ``HEIGHT`` of 568 on the way from 1,080 to 512.
     - serious
     - The interface says so, and that a driver writes such a field with strobes covering all
       its bytes. When each setting is taken is unchanged from release 1.0.
     - no test: release 1.0's behaviour for any whole-word value
   * - 4
     - The four strobe flops have no scan decision.
     - serious
     - Release 1.1 is laid out afresh, and the four flops are stitched into chain 13
       (253 flops).
     - own scan shift check on release 1.1's final netlist
   * - 5
     - When a write counts as accepted, and the first read that sees it, are not given for
       every order of the channels.
     - minor
     - Left as in release 1.0: a read accepted after the write's response returns the new
       value. The interface gives the exception of a counter read accepted before the response
       of its clear.
     - ``+test=strobes`` reads in the first cycle after each write's response
   * - 6
     - The ``pclk`` cycle in which a clear acts against an event is not given.
     - minor
     - Left as in release 1.0 (an event in the clear's cycle is counted).
     - ``+test=strobe_traffic`` keeps events away from the clear
   * - 7
     - Strobes do not give per-link control: the four link resets share a byte.
     - minor
     - The interface says that strobes act on whole bytes.
     - ``+test=strobe_traffic`` sets and clears each link's reset through byte 1
   * - 8
     - An integration that tied ``s_axi_wstrb`` low for release 1.0 silently loses every
       write on release 1.1.
     - minor
     - The interface and the integration notes say that the strobes must be driven.
     - ``+test=strobes``, writes with every strobe low
   * - 9
     - New clock pins on the capture gate's leaves and new ``s_axi_wstrb`` input paths on a
       frozen layout are not planned for.
     - minor
     - Release 1.1 is laid out afresh, so the flow places the strobe flops, builds their tree,
       stitches them into the scan chains and repairs the new inputs like any other.
     - sign-off of release 1.1's layout and the own clock-tree check on it
   * - 10
     - The counter rule was stated twice, and "keeps the tree" read against "joins its
       leaves".
     - editorial
     - One statement of each, and the tree sentence reworded.
     - ---

Review of the frame timer, empty line and deskew changes
--------------------------------------------------------

Release 1.1 also changes three rules of the link side and the top: the frame timer skips an
expiry for a link on its way back, a line that a header cuts before any word of it arrived is
dropped, and a deskew lane that gives up its marker starts again at the word being written.
These changes were reviewed from the requirements, the documents and the RTL by a reviewer
who had no part in them. The review worked through several links returning at different
times, a link lost again while returning, lock rising at a timer expiry, ``FRAME_PERIOD`` 0
and 1, dropped empty lines against the writer's ring address, tags and frame start, and the
deskew pointer jump against the common write enable, at ``DESKEW_DEPTH`` 4, 8 and 12 (2,100
random scratch runs with a checker of the marker row that each lane aligned on). It found the
cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The timer skipped an expiry at every frame start while a link kept lock without going
       live, for example a head unit sending only idle words: ``px_frame_sync`` every
       2 x ``FRAME_PERIOD``, a 30 Hz panel.
     - serious
     - One skip for each return of a link: a link's skip is spent until it stops being on
       its way back. The return bound is unchanged.
     - ``+test=timer_return``; the model's timer cases (``tests/``)
   * - 2
     - Markers fewer than ``2 x DESKEW_DEPTH - 2`` written words apart (lines of fewer than
       19 payload words at ``DESKEW_DEPTH`` 12) let a lane wait at one gap's marker while the
       others reach the next, and the link aligns with its lanes a line apart, again after
       every return to search. The same happens without the deskew change.
     - minor
     - Not changed in the RTL: a deskew that compares only markers cannot tell two gaps
       apart inside its own window. The interface ("Link state") and the specification
       state the minimum marker spacing.
     - not tested
   * - 3
     - The interface said that the next ``px_frame_sync`` comes at once when the last live link
       goes and its time has passed, which a link on its way back prevents.
     - editorial
     - The sentence names the exception.
     - ---

