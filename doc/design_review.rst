Design review of goatsucker-srx
===============================

Before design work started, the plan went through an independent review against the
requirements, which worked concrete cases through it and reported only faults that it could
show with a failing case. The plan was then fixed, and the fixes are part of "Specification of
goatsucker-srx" and "Interface of goatsucker-srx". Each finding is covered by a testbench run
(``+test=...``) or by a flow or sign-off run. A run marked "not built yet" does not exist yet,
and nothing in this table has been run so far.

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
     - ``+test=workload`` with full-width lines and the request swept across a link line
       period (not built yet)
   * - DR-2
     - With the links up and sending idle words, the input register, deskew writes and
       repack output still clocked about 450 flops a link, which put idle power near 27% of
       full load.
     - serious
     - The input data register and the deskew writes are gated on idle words by an enable
       decoded from ``link_ctrl`` and ``link_valid``; the specification derives the ratio.
     - power on the routed netlist with the ``+test=idle`` and ``+test=workload`` activity
       (not built yet)
   * - DR-3
     - With the ``pclk`` root gate freezing the readers for a dark frame, the reader's 4-bit
       count wraps while the writer moves 704 words, and the reader stays 128 words ahead of
       the writer for good.
     - serious
     - Reader tracking stays on ungated ``pclk``, tags carry the ring address, the gate acts
       only between lines with the flags low, and every link is taken back at the next frame
       start after the gate opens.
     - ``+test=panel_gate`` (not built yet)
   * - DR-4
     - A per-link asynchronous reset that clears the Gray count mid-line lets the reader
       sample a half-cleared count, step through phantom lines and never match the writer's
       address again.
     - serious
     - The chip reset is the only asynchronous reset. The link reset is a synchronous clear
       through a synchronizer that rewinds the line, and the count, tags and ring address are
       cleared only by the chip reset.
     - ``+test=link_stop`` and the four-state check after chip reset (not built yet)
   * - DR-5
     - A link reset built from a register bit in the ``aclk`` chain is toggled by the data
       shifting through that chain, which clears a partition's synchronizers and corrupts its
       own chain.
     - serious
     - No asynchronous reset is built from a register, and test mode holds the chip reset
       inactive at every synchronizer's input and output.
     - scan shift simulation with every chain shifting together (not built yet)
   * - DR-6
     - At 300 ppm the lag from commit to read moves about 5 us a frame against a window of
       one line, so at some line every stripe shows the previous line twice and nothing
       notices.
     - serious
     - Serving by number widens the window to about 17 us, ``px_frame_sync`` comes with a
       stated phase contract for line 0's request, and slips are counted.
     - ``+test=drift`` at both ends of the contract (not built yet)
   * - DR-7
     - The link inputs miss hold at the top by about 1.3 ns, because the 1.0 ns minimum counts
       from the ``lclk`` pin while the partition had repaired hold against its register clock
       2.5 ns later, and the 20 um strip cannot hold the delay cells.
     - serious
     - The partition budgets its link ports against the ``lclk`` pin, so hold is repaired
       inside it, and the top keeps a row strip on its north edge for the port buffers only.
     - top sign-off timing and flat timing at both corners through ``u_link*/link_*``
       (not built yet)
   * - DR-8
     - An event pulse of one ``pclk`` cycle that falls between two ``aclk`` edges is never
       counted.
     - minor
     - The event counters count in ``pclk`` and are read from ``aclk``.
     - ``+test=crc_errors`` with errors on both ``pclk`` phases against ``aclk``
       (not built yet)
   * - DR-9
     - With ``pclk`` leaves near 5.1 ns and ``aclk`` at 2.7 ns, the safe-color bit into the
       output register needs about 2.8 ns of hold delay and has 1.8 ns.
     - minor
     - ``aclk`` is built near its ceiling and ``pclk`` as short as its skew target allows,
       status reaches the west end in ``pclk``, and the hold cells are counted in the top.
     - top sign-off timing at both corners with every ``aclk`` and ``pclk`` path and the hold
       cell count (not built yet)
   * - DR-10
     - At the slow corner a register beside the SRAM gives about 0.35 ns of hold, while
       ``A_DIN`` needs 0.9 to 1.0 ns and ``B_ADDR`` 0.8 to 0.9 ns.
     - minor
     - About 300 to 450 delay cells a partition are counted in its area, or the registers
       are placed so that the wire gives the delay.
     - partition sign-off timing, hold on the SRAM input pins at both corners (not built yet)
   * - DR-11
     - With 40 um halos on every inner SRAM edge, each memory loses about 44,400 um2 and the
       free rows reach 71% density at 52% utilization.
     - minor
     - Halos are 40 um on pin edges and 10 um on spine edges, and utilization is reported
       both ways (64% over the free rows).
     - first partition floorplan to global route with the overflow read in the channel and
       spines, and the floorplan check in CI (not built yet)
   * - DR-12
     - A trim offset written from 7 to 8 mid-line can be sampled by ``lclk`` as 15 for one
       cycle, shifting the rest of a line that the CRC, which sits ahead of trim, passes as
       good.
     - minor
     - The link side loads a shadow copy at a link frame start, through a synchronized update
       from a stable ``pclk`` copy.
     - ``+test=cfg_change`` (not built yet)
   * - DR-13
     - Clearing a link's clock enable with lock high leaves its live flag set after the gate
       closes, so every request re-reads its last good line.
     - minor
     - The enable falling takes the link down and rewinds before the gate closes, and opening
       again is handled as lock rising.
     - ``+test=link_stop`` (not built yet)

Second review
-------------

A second review of the fixed plan, done the same way, found the six cases below. Each is now
answered in the specification and the interface.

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
     - fixed in the specification, to be tested
     - ``+test=crc_errors`` (not built yet)
   * - 2
     - With every link lost, nothing defines when a frame starts.
     - A ``FRAME_PERIOD`` timer raises ``px_frame_sync``, and the first link back returns it
       to link timing at its own frame start.
     - fixed in the specification, to be tested
     - ``+test=link_faults`` (not built yet)
   * - 3
     - The partition needs both gated and ungated ``pclk``, but has one clock port.
     - Ungated ``pclk`` at the port, a read datapath clock gate inside each partition enabled
       through ``ctl_rd_en``, and the tracking left ungated.
     - fixed in the specification, to be tested
     - ``+test=panel_gate`` and ``+test=idle`` (not built yet)
   * - 4
     - The link clock can load a configuration that ``aclk`` is halfway through changing.
     - A stable ``pclk`` copy, an update toggle through a synchronizer with an acknowledge,
       and the link side loading only after the toggle has arrived. AXI writes never wait
       for a stopped link.
     - fixed in the specification, to be tested
     - ``+test=cfg_change`` (not built yet)
   * - 5
     - A single corrupted idle word can write one lane and not the others and so shift that
       lane for good.
     - One write enable for all four lanes, and alignment checked again at every marker.
     - fixed in the specification, to be tested
     - ``+test=link_faults`` (not built yet)
   * - 6
     - A lost line marker gives the rest of the stripe wrong line numbers.
     - The line number is in each line's header and covered by the CRC, so a gap only
       loses the missing lines.
     - fixed in the specification, to be tested
     - ``+test=link_faults`` (not built yet)
