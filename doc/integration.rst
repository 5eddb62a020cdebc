Integration notes for goatsucker-srx
====================================

goatsucker-srx sits between the four link deserializers and the panel processing of the
display timing controller, one receiver per chip. It is delivered as one hardened block,
``srx_top``, which contains four copies of the link partition ``srx_link``. The link ports are
on the north edge, the pixel and line request ports on the south edge, and the AXI4-Lite
ports on the west edge. Ports, registers and behaviour are given in "Interface of
goatsucker-srx", and the sizes, budgets and margins quoted here are derived in
"Specification of goatsucker-srx".

Hand-off views
--------------

Every view is built from the repository's own checkout with the installed tools. ``make
signoff`` builds both levels to GDS in order, writes the partition's abstract for the top, runs
the sign-off of each level and then the project's own checks and their negative cases. ``make
views`` then writes the hand-off of both levels into ``build/views/srx_link`` and
``build/views/srx_top``, and reads every view back in the same target, so that a broken view
fails the build.

Release 1.1 writes a register byte only where ``s_axi_wstrb`` is set (interface,
"Registers"). An integration that tied the strobes low, which release 1.0 allowed, must drive
them, or every register write is lost while still answered OKAY.

.. list-table::
   :header-rows: 1

   * - view
     - ``srx_link``
     - ``srx_top``
   * - GDS
     - ``srx_link.gds``
     - ``srx_top.gds``
   * - LEF
     - ``srx_link.lef``
     - ``srx_top.lef``
   * - Liberty, one a corner
     - ``srx_link_{slow,typ,fast}.lib``
     - ``srx_top_{slow,typ,fast}.lib``
   * - SPEF, one a corner
     - ``srx_link_{slow,typ,fast}.spef``
     - ``srx_top_{slow,typ,fast}.spef``
   * - netlist as built, scan chains stitched, antenna diodes kept
     - ``srx_link.v``
     - ``srx_top.v``
   * - synthesized netlist, before scan replacement and stitching
     - ``srx_link_synth_prescan.v``
     - ``srx_top_synth_prescan.v``
   * - SDC, one for each mode and corner
     - ``srx_link_{func,shift}_{slow,typ,fast}.sdc``
     - ``srx_top_{func,shift}_{slow,typ,fast}.sdc``

The partition's files are exactly the abstract that the top was built and signed off with
(``make srx_link-views``, ``build/link/views``). Each Liberty view is written in an OpenROAD
session with its corner alone, from the sign-off command's extraction of that corner: the
extraction at nominal capacitance, scaled by 1.12 for slow and 0.88 for fast, the same
files that are handed off as SPEF. With several corners in one session the fast view would
get the slow corner's delays and hide hold misses at the top. The views of ``srx_top`` hold
its four partitions through their Liberty views of the same corner. The LEF abstract comes
from the typical session.

The SDC views have every clock reference resolved, so they read without the sign-off
command's helper. The port budgets count from the register nearest the mean clock arrival,
and that register differs between corners, so each mode has one file a corner. Read back in
a fresh OpenSTA session with the netlist and the SPEF of its corner, every one of the 24
files reproduces the sign-off command's worst setup and hold slack within 5 ps
(``build/views/readback.txt``).

The Liberty corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V,
-40 C). The GDS uses signals up to TopMetal1 and TopMetal2 for power only.

Partition pins
--------------

The pins of ``srx_link`` sit in one row in the middle of each long edge, at a pitch of 0.48 um
and on Metal2 and Metal4 in turn. The north edge holds 139 pins and the south edge 219.

.. list-table::
   :header-rows: 1

   * - edge
     - order from west to east
   * - north
     - ``link_data``, ``link_ctrl``, ``link_valid``, ``lclk``, ``link_lock``
   * - south
     - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``pclk_rst_n``, ``cfg_*``, ``ctl_*``,
       ``rd_req``, ``rd_line``, ``rd_go``, ``pclk``, ``rd_valid``, ``rd_fill``, ``rd_data``,
       ``st_*``, ``scan_out``

The partition die is 1,495.20 x 1,137.78 um. The top places the four copies R0 in a row at
y = 166 um, with ``u_link0`` to ``u_link3`` at x = 22.08, 1,542.24, 3,062.40 and 4,582.56 um,
24.96 um apart, so the partition pins lie on the top's 0.48 um tracks. The top's die follows
from the partition's LEF, as the specification derives in section "Floorplan".

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - relation
     - driver assumed at the pin
   * - ``lclk0`` to ``lclk3``
     - 37.5 MHz, +/-300 ppm
     - asynchronous to each other and to ``pclk`` and ``aclk``, and may stop
     - ``sg13g2_buf_8``
   * - ``pclk``
     - 100 MHz
     - from the controller's PLL
     - ``sg13g2_buf_8``
   * - ``aclk``
     - 50 MHz
     - ``pclk`` divided by 2 upstream, rising edges aligned
     - ``sg13g2_buf_8``

Paths between ``pclk`` and ``aclk`` are timed, so the chip must keep the two clocks
edge-aligned at the block pins. In the shift mode every clock pin runs at 25 MHz. Inputs are
expected to be driven by ``sg13g2_buf_4`` and outputs to see about 20 fF. The port budgets are
given in the specification, section "Port budgets", and count from the mean clock arrival at
the block's registers. The scan ports have a flat 2 ns budget, because the tester uses them
only while the chains shift. The link inputs are timed against each link's own ``lclk``, which
the deserializer forwards with its data.

Reset and clock stop
--------------------

``rst_n`` is the only reset pin. It may be asserted asynchronously and must stay low for at
least 200 ns. Every domain is released by its own synchronizer inside the block, so the chip
may release ``rst_n`` at any time. The AXI slave has no reset of its own and leaves reset with
``aclk``'s synchronizer. Until each domain is released, the AXI ready signals are low,
``px_line_req`` is ignored, every ``px_*`` output is 0 and link words are discarded.

A single link is stopped and restarted by software or by the link itself:

* ``CTRL`` link reset N, held for at least 8 ``aclk`` cycles and then cleared by another
  write, clears that link's datapath and fills its stripe,
* ``CTRL`` link clock enable N, when cleared, takes the link down and closes its clock gate
  8 link clock cycles later, and when set again, at least 8 ``aclk`` cycles later, is handled
  as lock rising,
* a falling ``link<N>_lock`` takes the link down, and the link's clock may then stop.

In every case the other stripes are not disturbed, the stopped stripe is filled with
``SAFE_COLOR`` from the next line, and the link is live again by the second ``px_frame_sync``
after it returns. A line cut by any of these ends as bad and is counted in ``LINE_ERR<N>``.
``PANEL_EN`` in ``CTRL`` switches the panel output. The read clock gates open only for each
accepted line, so they stay closed while ``PANEL_EN`` is 0, and output starts again with line 0
after the next ``px_frame_sync``.

Recovery and removal were measured flat on the final layouts of both levels, with sign-off's
own extraction, at the slow and fast corners (run record "Release 1.1: repairs, byte strobes
and a clean build of both levels", section "The third build: frame timer bound"). Every
asynchronous reset pin is timed against its own domain's clock, and the worst margins are
+3.140 ns of recovery (``pclk``, slow) and +0.479 ns of removal (``lclk``, fast). The synchronizers' own first stages are bounded by
``set_max_delay`` on ``rst_n``. "Reset and clock stop of goatsucker-srx" gives the figures of
every domain and corner.

Timing through the partition views
----------------------------------

The top's sign-off times each ``srx_link`` copy through its Liberty view and so stops at the
partition pins. The project's flat timing check reads the final netlists and SPEF of both
levels and times the paths inside the four copies too. On release 1.1's third build they
compared as follows (``build/views/compare.txt``, written by ``make views``, which also read
every hand-off view back: ``VIEWS PASS: 24 figures, 0 failures``).

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup through the views
     - setup flat
     - hold through the views
     - hold flat
   * - func
     - slow
     - +0.490 ns
     - +0.490 ns
     - +0.424 ns
     - +0.205 ns
   * - func
     - fast
     - +3.710 ns
     - +3.639 ns
     - +0.089 ns
     - +0.060 ns
   * - shift
     - slow
     - +7.059 ns
     - +4.881 ns
     - +0.424 ns
     - +0.205 ns
   * - shift
     - fast
     - +8.932 ns
     - +8.112 ns
     - +0.089 ns
     - +0.060 ns

The flat hold figures are paths inside ``u_link0`` (its write data into an SRAM at the slow
corner, deskew scan shift data at the fast corner), which the views do not show and the
partition's own sign-off covers. The flat setup figure at the slow corner is the views' own
top path, ``u_read_seq.busy_count[0]`` to ``line_width[1]``. The flat shift-mode setup figures
are ``u_regs.clk_en[3]`` into the first stage of ``u_link3``'s clock enable synchronizer, a
bound that ignores clock latency, where the view gives the partition pin a setup arc.

Timing generator
----------------

The timing generator starts its frame on ``px_frame_sync`` and must request line 0 of the frame
inside the window that the specification derives in section "Frame phase contract", which is
4.8 us to 9.24 us after ``px_frame_sync`` at full size. We ask for 700 ``pclk`` cycles
(7.0 us). After line 0 it requests one line each panel line period, and each request is one
cycle of ``px_line_req``. Requests must be at least ``WIDTH`` cycles apart. ``px_valid`` rises
exactly 8 cycles after the request and stays high for ``WIDTH`` cycles. ``px_frame_sync`` keeps
running while ``PANEL_EN`` is 0, and from the ``FRAME_PERIOD`` timer while no link is live.
``FRAME_PERIOD`` is set to the source frame period (the reset value is that of 60 Hz), so that
a link returning while no other link is live is back by the second ``px_frame_sync``
(interface, "Frame start").

Link transmitter
----------------

The block relies on each link's transmitter and deserializer for the following:

* every line is sent as a header, payload and trailer on all four lanes at once, with the
  same kind of symbol on every lane of a word,
* every gap between lines holds exactly one alignment marker word, anywhere in the gap before
  the next header, and idle words elsewhere,
* lane skew at the block pins is at most ``DESKEW_DEPTH - 2`` words, which is 10 words
  (266.6 ns) at the built depth of 12; a link with 12 words of skew or more never goes live,
* lock falls at least 8 ``lclk`` cycles before the clock stops,
* the clock runs stable for at least 64 cycles before lock rises,
* line 0 of the four links arrives within ``FSYNC_WAIT`` (300 ``pclk`` cycles by default) of
  each other, and ``FSYNC_WAIT`` stays shorter than one line period,
* over a frame, each link's mean line period is within 300 ppm of the timing generator's.

Test mode and scan
------------------

The block has 14 scan chains on ``scan_in[13:0]`` and ``scan_out[13:0]``, with ``scan_en`` and
``test_mode``. Each chain stays in one clock domain, so no chain has a lockup latch. The
lengths are those of the final netlists of release 1.1.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops
   * - 3N, 3N+1
     - ``lclk<N>`` in partition N
     - 1,337 and 1,336
   * - 3N+2
     - ``pclk`` in partition N
     - 395
   * - 12
     - ``pclk`` in the top
     - 727
   * - 13
     - ``aclk`` in the top
     - 253

``test_mode`` forces lock high and holds the chip reset inactive at the input and output of
every reset synchronizer, so nothing shifting through the chains can reset a domain. The clock
gates are held open by ``scan_en`` or ``test_mode``. Synchronizer first stages lead their chains.
The SRAMs are not in the chains, and their BIST ports are tied off, so the line store has no
memory test access of its own.

Every scan chain ends on a flop with a reset, so ``scan_out`` is known after reset in
functional mode.

Open items
----------

* Both levels of release 1.1's third build pass the sign-off command (SIGNOFF PASS), also
  with the release bars (``signoff run --release``).
* The top's sign-off DRC runs the kit's main rules, as a release of over 10,000 cells does.
  The runs with the extra rules at the top have not finished their latch-up deck (run record
  "Closure runs: one clean build of both levels"). The extra rules are checked inside each
  partition by the partition's own run.
* Idle standard-cell power is 14.4% of full load against the 15% limit, and the flat ``aclk``
  skew 0.578 ns against 0.6 ns (``pclk`` 0.673 ns against 0.8 ns).
* The strict antenna deck (the partitions' diodes not credited across their edge) finds 40
  markers over the ratio of 200 in release 1.1's GDS, none over the 220 that may stand: 8 at
  210.6 in the top (x 2,283.4 um) and 32 at 201.5 inside the partition at two places in each
  SRAM; their nets were not traced.
* The partition has 15,205 placed cells (9,559 logic cells, 316 antenna diodes) against the
  estimate of 14,000, and the top 10,262 (4,858 logic cells) against 10,000.
