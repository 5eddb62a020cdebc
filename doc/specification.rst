Specification of goatsucker-srx
===============================

goatsucker-srx is the stitching receiver of an automotive display timing controller. A head
unit sends the four vertical stripes of a 5,760 x 1,080, 60 Hz cockpit panel over four links,
each with its own recovered word clock, and the receiver hands the panel clock side one
raster-ordered stream of 4 pixels a cycle. The process is IHP SG13G2. Each link lands in a
hardened partition, ``srx_link``, which is placed four times as ``u_link0`` to ``u_link3``
from west to east. The top, ``srx_top``, reads the four line stores in raster order and holds
the registers, frame alignment, line repeat, safe-color fill and the per-link reset and clock
controls.

What is seen at the ports and registers is given in "Interface of goatsucker-srx". This
document gives the units, clocks, resets, floorplan and scan, and derives the sizes and
margins that the design and its tests rest on. The line handoff protocol and what its model
check found are in "Line handoff model".

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
   * - levels (module and sign-off configuration)
     - ``srx_link``, ``srx_top``
   * - partition instances
     - ``u_link0`` to ``u_link3``, west to east
   * - partition clocks (SDC name equals the port)
     - ``lclk``, ``pclk``
   * - top clocks (SDC name equals the port)
     - ``lclk0`` to ``lclk3``, ``pclk``, ``aclk``
   * - modes
     - ``func``, ``shift``

No other clock is created, and there is no virtual clock. Port budgets are set against the
real clocks through ``at_mean_arrival``.

Link partition
--------------

The partition has one ``lclk`` domain, the link side, and one ``pclk`` domain, the read side of
the line store. Every asynchronous crossing of the design sits inside the partition at this
boundary, so the top is synchronous in ``pclk`` and ``aclk`` apart from the chip reset.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - contents
   * - link control
     - ``lclk``, ungated
     - lock, link reset and clock enable synchronizers, ``lclk`` reset synchronizer, root
       clock gate, link state (down, search, aligned, live)
   * - lane deskew
     - ``lclk``
     - input register, one flop FIFO per lane of 34 bits by ``DESKEW_DEPTH`` words, alignment
       on markers
   * - framer
     - ``lclk``
     - line header, payload count and trailer
   * - line CRC
     - ``lclk``
     - CRC-32/ISO-HDLC over 128 bits a cycle
   * - trim and repack
     - ``lclk``
     - two-word window and pixel shifter, 4 pixels of 30 bits out
   * - line writer
     - ``lclk``
     - ring address, commit or rewind at line end, Gray count of ended lines, tag table,
       shadow copy of ``cfg_*``
   * - line store
     - ``lclk`` write, ``pclk`` read
     - four two-port SRAMs (RM_IHPSG13_2P_1024x32_c2_bm_bist) behind ``srx_sram_2p``
   * - line reader
     - ``pclk``
     - tracking outside the read gate (Gray count and status synchronizers on ungated
       ``pclk``, tag copy, tag bank, lookup and event counters on their event gates), and the
       read address and read register behind the read datapath gate

The lanes share one write enable, decoded at the port from ``link_valid`` and ``link_ctrl``. A
word in which any lane is not idle, and the ``DESKEW_DEPTH`` words after it, are loaded into
the input register and written into all four lane FIFOs at one common write pointer. We keep
writing for those ``DESKEW_DEPTH`` words because the lanes are still skewed there. Dropping an
idle word at the port while another lane shows data would drop it on every lane at once and
shift the lanes against each other, and a corrupted idle symbol on one lane would do the same.
A word that is idle on every lane is dropped after deskew, so idle words inside a line cost
nothing, and the marker may sit anywhere in the gap between two lines. A link that sends only
idle words clocks neither the input register nor the FIFOs.

Alignment is checked again at every marker. Two marker rows in a row that differ between lanes
take the link back to search, and a single bad marker is ignored. The framer takes the line
number from each header, so a lost marker or header costs only the lines that it touches.

The CRC is CRC-32/ISO-HDLC as listed in the RevEng CRC catalogue (polynomial 0x04C11DB7,
initial value and final XOR all ones, reflected in and out, check value 0xCBF43926 on ASCII
"123456789"). The byte order over a 128-bit word is given in "Interface of goatsucker-srx",
section "Link words".

The registers drive ``cfg_trim`` and ``cfg_width`` from ``aclk``. The partition takes them into
a stable copy in ``pclk``, holds that copy still and toggles an update flag, which crosses to
``lclk`` through a synchronizer. The link side loads its shadow copy at the next link frame start after
the toggle has arrived, or at once while the link is not live, and returns an acknowledge.
An AXI write never waits for the acknowledge, so a stopped link cannot hold up the register
bus.

The crossing sets the window in which a write and a link frame start may meet. A write is done
at an ``aclk`` edge, the stable copy takes it one ``pclk`` cycle later, and the staged copy at
the third ``lclk`` edge after that, about 90 ns in all. The acknowledge is back in the stable
copy three ``pclk`` cycles after the staged copy took it. A write done just after the stable
copy was loaded waits for that round trip, so its setting is staged at most about 150 ns after
the write's response, or 215 ns with one late edge at each synchronizer. The header reaches
the framer two ``lclk`` cycles (53 ns) after the pins, so a 250 ns bound from the response to
the header at the pins leaves about 90 ns of margin even then. The fastest
path is one ``pclk`` cycle and two ``lclk`` cycles, about 63 ns, so a setting can reach a frame
start only if its write was done at least 10 ns before the header was taken at the pins. The
rule that follows is given in "Interface of goatsucker-srx", section "Trim and repack".

The writer counts every line that ends, good or bad, in a Gray counter, and writes the
line's tag (good flag, line number and ring start address) into a 4-entry flop table one cycle
before the count moves. A bad line is rewound, so only good lines occupy the ring. A line that
is cut by lost alignment, lock loss, a link reset or the clock enable falling ends as bad in
the same way: it leaves a bad tag, moves the count and is counted in ``LINE_ERR<N>``. The
count, the tags and the ring address are cleared only by the chip reset, so they never move
while the reader samples them.

A line that a header cuts before it holds any word leaves nothing behind. Trim drops it whole,
with no tag and no count, however long the headers were apart, so headers in a row can never
end lines faster than the reader copies their tags. A line cut in any other way still ends bad
with its tag, as above.

The reader labels every tag that it copies with the parity of its link frame, which flips at
each line 0 tag. When a line 0 arrives, held lines of frames before the previous line 0 are
dropped, and a lookup uses only tags of the frame that was taken, so the one-bit parity never
takes a line from two frames back for one of the current frame. The taken frame is served
until ``px_frame_sync`` takes a newer one or a second newer line 0 arrives, and the link then
leaves the frame.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - contents
   * - read sequencer
     - ``pclk``
     - frame start, line requests, ``rd_req`` and ``rd_go`` to each stripe in turn, mux
       selects
   * - read mux
     - ``pclk``
     - 4:1 mux of the partitions' read registers as a tree along the band (0 with 1 under
       partition 1, 3 with 2 under partition 2, last stage at the centre), fill, output
       register at the ``px_*`` pins
   * - registers
     - ``aclk``
     - AXI4-Lite slave, configuration, ``CTRL``, reads of the ``pclk`` counters and status
   * - reset and clock control
     - ``pclk``, ``aclk``
     - chip reset synchronizers for ``pclk`` and ``aclk``, ``pclk`` root clock gate

The sequencer raises ``px_frame_sync`` from the live links' line 0 tags, or from the frame
timer while no link is live. A link with lock, its link reset clear and its clock enable set
that is not yet live is on its way to its own line 0, of whose phase the timer knows nothing.
The first timer expiry that finds such a link passes without a frame start, once for each
return of the link, so that a link returning alone starts the frame with its own line 0 and is
not overtaken by two timer frame starts first, while a link that keeps lock and never goes
live costs the panel only one longer frame. An expiry right after a passed one always starts
a frame (one flag, cleared at every ``px_frame_sync``), so that a lock that keeps bouncing
around the expiries cannot stop the frame starts, and the panel never waits more than
2 x ``FRAME_PERIOD``. The rule is given in
"Interface of goatsucker-srx", section "Frame start", and the bound on ``FRAME_PERIOD`` that it
needs in "Reset and clock stop of goatsucker-srx", section "Lock rising and the stripe live
again".

Panel line n is served by number from every stripe: line n where it is stored and good, else
the newest good line before it in the frame, else the safe color. The partition's reader
picks the line and its ring start address in the two cycles between ``rd_req`` and ``rd_go``,
and streams it after ``rd_go``. The event counters count in ``pclk`` and are carried to the
west end of the band in ``pclk``, where the registers read them, so an event of one ``pclk``
cycle is never missed by ``aclk``.

Sizes and margins
-----------------

All times at full size use the fastest link clock, 37.5 MHz + 300 ppm, which is a word every
26.658 ns. The panel line period is 1 / (60 Hz x 1,125 lines) = 14.815 us, which is 555.7 link
words. A full link line is one header, 368 payload words (1,472 columns) and one trailer,
370 words or 9.86 us, and the rest of the line period is the gap.

Line store
~~~~~~~~~~

Each partition has four 1024x32 two-port SRAMs, one per pixel of a 4-pixel word. A pixel
takes 30 bits of a memory word and 2 bits are spare. The store therefore holds 1,024 words of
4 pixels, or 4,096 pixels of a stripe.

.. list-table::
   :header-rows: 1

   * - ``WIDTH``
     - words a line
     - lines in the ring
     - line n is overwritten from
   * - 1,440
     - 360
     - 1,024 / 360 = 2.84
     - word 1,024 - 2 x 360 = 304 of line n+2
   * - 1,364
     - 341
     - 3.00
     - word 1 of line n+3
   * - 256
     - 64
     - 16
     - word 0 of line n+16

At full width, lines n and n+1 take 720 words, so line n+2 wraps onto line n after 304 words,
long before line n+2 commits. While line n+2 is being written, lines n and n+1 are the two
newest good lines, and the older of them is being overwritten from its first word. The reader
reads only the two newest good lines, and the phase contract below keeps every read of line n
ahead of the overwrite.

Lane skew and deskew FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane FIFO of ``DESKEW_DEPTH`` words aligns up to ``DESKEW_DEPTH - 2`` words of lane skew. One
entry covers the cycle between a marker's write and its appearance at the head, and one keeps
the earliest lane from overrunning in the cycle in which alignment is detected. In search, a
lane that waits at its marker and whose FIFO is full when a word is written drops the marker
and every word behind it, and starts again at the word being written (its read pointer takes
the write pointer). Lanes ``DESKEW_DEPTH`` or more words apart therefore never align and the
link stays in search. A lane that gave up is never left ``DESKEW_DEPTH`` words behind the
writes, so a marker row that was cut short, for example because search began in its middle,
costs only that row, and the link aligns at the next row whose lanes lie within
``DESKEW_DEPTH - 2`` words. That holds while markers lie at least ``2 x DESKEW_DEPTH - 2``
written words apart ("Interface of goatsucker-srx", section "Link state"). Closer markers let a
waiting lane pair one gap's marker with the next gap's on the other lanes, since a marker is
all that the deskew compares. Each FIFO row holds 4 lanes of 34 bits, so the data flops are
136 x ``DESKEW_DEPTH``. The write pointer is common to the four lanes and each lane has its own
read pointer and fill count.

.. list-table::
   :header-rows: 1

   * - ``DESKEW_DEPTH``
     - skew aligned (words)
     - skew aligned (ns)
     - data flops
   * - 4
     - 2
     - 53.3
     - 544
   * - 5
     - 3
     - 80.0
     - 680
   * - 6
     - 4
     - 106.6
     - 816
   * - 7
     - 5
     - 133.3
     - 952
   * - 8
     - 6
     - 160.0
     - 1,088
   * - 9
     - 7
     - 186.6
     - 1,224
   * - 10
     - 8
     - 213.3
     - 1,360
   * - 11
     - 9
     - 239.9
     - 1,496
   * - 12
     - 10
     - 266.6
     - 1,632

The depth changes area and tolerated skew, not throughput. The plan asked for 8 words and a
partition of about 14,000 cells. The synthesis sweep in the run record "Synthesis of srx_link"
gave 7,817 logic cells at depth 8 and 9,475 at depth 12, so even the deepest accepted FIFO
leaves the partition about 4,500 cells short of the plan. We took 12, the accepted depth
nearest the planned size, and added no logic to reach a size. ``DESKEW_DEPTH`` is therefore 12,
the default in ``srx_link``. The link aligns lane skew of up to 10 words (266.6 ns), and with
12 words or more it never aligns. Skew of 11 words is not specified.

At depth 12 the FIFOs hold 136 x 12 = 1,632 data flops, and the pointers, fill counts and
write hold count add 42. As scan flops of 63.5 um2 that is about 106,000 um2, a third of the
partition's standard-cell area after the clock tree.

Request-to-pixel latency
~~~~~~~~~~~~~~~~~~~~~~~~

``px_valid`` rises exactly 8 ``pclk`` cycles after the cycle in which ``px_line_req`` is high.
The path has six register stages, and the two spare cycles sit between ``rd_req`` and
``rd_go``, where the reader looks up its tags and loads the ring start address of the line it
will serve.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - ``px_line_req`` high at the pin
   * - 1
     - request register
   * - 2
     - sequencer command register: ``rd_req`` and ``rd_line`` to all four partitions
   * - 3
     - spare: tag match in each reader
   * - 4
     - spare: start address loaded, ``rd_go`` to stripe 0
   * - 5
     - partition command and address register
   * - 6
     - SRAM access (``B_CLK`` to ``B_DOUT``)
   * - 7
     - partition read register
   * - 8
     - top mux and output register: ``px_valid`` and the first word

Stripe k gets its ``rd_go`` k x ``WIDTH`` / 4 cycles after stripe 0, so at full width its first
SRAM read is in cycle 6 + 360k and stripe 3 starts 10.86 us after the request. The SRAM read
takes 7.5 ns of the 10 ns cycle at the slow corner, and with 5% derate, setup and 0.3 ns of
uncertainty about 8.6 ns, so the read register must sit at the ``B_DOUT`` pins. The read
register to the top's output register is one cycle across up to 1.5 mm inside the partition
and 2.3 mm of top wire, budgeted at about 5.6 ns including 0.8 ns of skew.

Frame phase contract
~~~~~~~~~~~~~~~~~~~~

The timing generator downstream starts its frame on ``px_frame_sync`` and then requests line n
at its own line period. It must request line 0 inside a window after ``px_frame_sync``, so that
for every link and every line of the frame the line is in the store when it is picked and is
not yet overwritten when it is read. Let F be the cycle of ``px_frame_sync`` and R0 the request
of line 0.

For one link, line n's tag reaches ``pclk`` about 9.97 us after its header (370 words, plus
about 0.11 us for the CRC check, the tag write and the Gray count synchronizer). Its first word
is overwritten when word 304 of line n+2 is written, 2 x 14.815 + 309 x 0.026658 = 37.87 us
after the header (header and 4 trimmed words come first). A line is therefore safe for
37.87 - 9.97 = 27.90 us after its tag arrives. Stripe 3 is read 10.86 us after the request,
so with the four links in phase and no drift the window is 27.90 - 10.86 = 17.0 us wide.

Two effects narrow that window:

* Skew between links. ``px_frame_sync`` follows the last live link's line 0 tag, which is at
  most ``FSYNC_WAIT`` (300 cycles, 3.0 us) after the first one. The worst case is that stripe 3's
  link is the earliest, 3.0 us before F.
* Drift. A link may be 300 ppm fast or slow against the timing generator. Over the 1,079 line
  periods from line 0 to line 1,079 that moves the link by 300 ppm x 1,079 x 14.815 us = 4.8 us.
  A slow link's lines arrive later and later, which raises the early end of the window, and a
  fast link's lines are overwritten earlier and earlier, which lowers the late end. The drift is
  therefore taken off both ends.

.. list-table::
   :header-rows: 1

   * - bound
     - condition
     - full size
   * - early
     - stripe 0's link is the last to arrive and slow: R0 >= F + 4.8 us
     - F + 4.8 us
   * - late
     - stripe 3's link arrives 3.0 us before F and is fast:
       R0 < F - 3.0 + 27.90 - 10.86 - 4.8 us
     - F + 9.24 us

At full size line 0 must therefore be requested between 4.8 us and 9.24 us after
``px_frame_sync``. We ask the timing generator for 7.0 us (700 ``pclk`` cycles), which leaves
about 2.2 us at each end. A request before the window finds lines missing, which gives line
repeats and counts slips. A request after it reads a line that is being overwritten, and
nothing detects that.

The default ``FSYNC_WAIT`` of 300 cycles allows 3.0 us of skew between the links' frame starts.
A head unit whose links are further apart needs a larger ``FSYNC_WAIT``. Every microsecond added
narrows the window by a microsecond at its late end, so the largest usable value at full size
is about 740 cycles (7.4 us).

The timing generator's line period must be the panel line period, and over a frame each link's
mean line period must match it within 300 ppm.

The model check of the line handoff ("Line handoff model", sections "Rules the specification
must state" and "Counterexamples") showed that the window alone is not enough. The design is
built to these rules, and the counterexamples named here are given there step by step:

* Held tags carry the parity of their link frame, and when a line 0 arrives, held lines of
  frames before the previous line 0 are dropped, as described under "Link partition". Without
  the drop, a frame whose line 0 is bad and whose line 1 is lost serves line 0 of two frames
  back, which has the same parity (CX-1).
* Every link's line 0 flag (``st_frame_ready``) is cleared at every ``px_frame_sync``, whether
  the link was taken or not, so a line 0 tag can start one frame only.
* The links' line 0 tags must arrive within ``FSYNC_WAIT`` of each other, and ``FSYNC_WAIT``
  must be shorter than one line period. Otherwise a wait can outlive a line and take one link
  with one source frame and another with the next (CX-5), and a returning link about a line
  behind the others can be taken with the wrong frame (CX-4). The default of 3.0 us against
  the 14.815 us line period meets this at full size.
* ``rd_req`` for line n must come at least 4 ``pclk`` cycles after line n's count moves (two
  synchronizer flops, the tag copy and the lookup register), or the lookup serves the line
  before (CX-2). The early end of the window gives this. ``px_frame_sync`` comes about
  6 cycles after the line 0 count of every taken link has moved, the early end absorbs a slow
  link's whole drift, and ``rd_req`` follows ``px_line_req`` by 2 cycles, so every line's ``rd_req`` comes at
  least 8 cycles after its count moves.

The late end of the window is the model's rule that the stream of line n leaves the ring before
the writer reaches word 304 of line n+2, and that line 0 is requested before any taken link
starts line 2 of its frame (CX-3, CX-6).

The register-set test frame uses the same rules at a small size.

.. list-table::
   :header-rows: 1

   * - setting
     - value
   * - ``WIDTH``, ``HEIGHT``, ``TRIM<N>``
     - 256, 16, 16
   * - link line
     - 288 columns: header, 72 payload words and trailer, 74 words (1.97 us)
   * - line period
     - 320 ``pclk`` cycles (3.2 us, 120 link words)
   * - ``FSYNC_WAIT``
     - 100 (1.0 us)
   * - ``FRAME_PERIOD``
     - 6,400 (20 line periods)

At 256 columns the ring holds 16 lines, so the bound on the late side is the two-newest rule.
Line n is read only while line n+2 has not committed, which is 2 x 3.2 = 6.4 us after line n's
tag. The reader applies the rule when it picks the line after ``rd_req``, but we bound it at
each stripe's first read, which is later, so that the window holds wherever the choice is
made. Stripe 3 is read 3 x 64 + 6 = 198 cycles (1.98 us) after the request.
At 300 ppm, 15 line periods drift by 0.014 us, so line 0 must be requested between
F + 0.02 us and F - 1.0 + 6.4 - 1.98 - 0.02 = F + 3.40 us.

The drift run (``+test=drift``) sets every link 2% slow (20,000 ppm), so that the 16-line
frame drifts about 0.3 line periods, close to the 0.324 line periods of a full frame at
300 ppm, and requests line 0 near the late end of the window. It then sets every link 2% fast
and requests line 0 near the early end. No slip may be counted in either part. Last, it
requests lines faster than slow links send them, outside the window on purpose, and the slips
must be counted.

Idle power
~~~~~~~~~~

The limit is idle standard-cell power (links sending idle words, panel output off) of at
most 15% of full load. The figures below are an estimate from the typical Liberty of the kit
(1.2 V, 25 C) and from flop counts. We counted the flops bank by bank in the RTL, by the clock
that each bank sees, and checked the totals against the scan chains of the placed partition
(1,337 + 1,336 ``lclk`` and 395 ``pclk`` flops, run record "Placement of srx_link"). No power
run has measured either case yet.

We assume:

* a flop that is clocked and holds its value costs 0.045 pJ a cycle (0.032 pJ internal from
  the Liberty of ``sg13g2_dfrbpq_1``, its 2.8 fF clock pin, about 3 fF of leaf wire and a share
  of its leaf buffer), and a flop whose output toggles costs 0.018 pJ more,
* a clock gate cell costs 0.025 pJ a cycle whether it is open or not (0.015 pJ internal on the
  clock pin of ``sg13g2_slgcp_1``, its 5 fF pin and some wire), and a flop behind a closed gate
  costs nothing,
* a logic cell output toggle costs 0.015 pJ, and a wire 0.2 fF/um,
* the deskew FIFO clocks one row of 136 flops and its 42 control flops for each word written,
  and the reader's tag copy, tag bank, lookup stages and counters, the settings copies and the
  top's status stages are clocked only on their events, which is negligible here,
* at full load a link carries line words in 64% of its cycles (370 of 555.7 words, on 1,080 of
  1,125 lines), its FIFOs are written in 66% (the 12 words after each line as well), the panel
  side streams in 93% of its cycles, and data bits toggle with an activity of 0.25 a cycle,
* the read datapath gates (``ctl_rd_en`` in each partition and the top's root gate) are open
  from a request's accept until its line has left the output register, and only the stripe
  being read toggles its data,
* the ungated ``pclk`` trunk is about 6.9 mm of wire (4.5 mm in the top to the four partition
  pins, 0.6 mm in each partition) with about 30 buffers, and each partition's ``lclk`` tree
  above its bank gates costs about 1.5 pJ a cycle.

Every register bank with an enable is behind its own gate. Each partition has 36 gates (29 on
``lclk``, 7 on ``pclk``) and the top has 15 (12 on ``pclk``, 3 on ``aclk``). In idle, only the
flops on a root clock without a bank gate are clocked: 23 a link in ``lclk`` and 22 a partition
in ``pclk``, 70 in the top's ``pclk`` and 9 in ``aclk``.

.. list-table::
   :header-rows: 1

   * - group (all four links where it is in the partition)
     - clock
     - flops
     - idle (uW)
     - full load (uW)
   * - link control, synchronizers, link state, framer and row flags, settings request
     - ``lclk``
     - 92
     - 155
     - 155
   * - input data register, written on the shared write enable
     - ``lclk``
     - 544
     - 0
     - 670
   * - deskew FIFO row written, pointers and fill counts
     - ``lclk``
     - 712 of 6,696
     - 0
     - 870
   * - output row, CRC, trim and repack, writer
     - ``lclk``
     - 2,800 of 3,400
     - 0
     - 3,320
   * - ``lclk`` tree above the bank gates
     - ``lclk``
     - ---
     - 230
     - 230
   * - clock gate cells (116 on ``lclk``, 40 on ``pclk``, 3 on ``aclk``)
     - all
     - ---
     - 210
     - 210
   * - link datapath logic (about 6,000 cells a link)
     - ``lclk``
     - ---
     - 0
     - 1,730
   * - reader synchronizers, status and frame flags, lookup valid, settings acknowledge
     - ``pclk``
     - 88
     - 400
     - 400
   * - read datapath behind the ``ctl_rd_en`` gate
     - ``pclk``
     - 588
     - 0
     - 2,710
   * - top, ungated (frame start, frame timer, line requests, reset synchronizer)
     - ``pclk``
     - 70
     - 320
     - 320
   * - top read datapath behind the root gate
     - ``pclk``
     - 200
     - 0
     - 980
   * - read data wires and mux tree
     - ``pclk``
     - ---
     - 0
     - 1,740
   * - ungated ``pclk`` trunk
     - ``pclk``
     - ---
     - 390
     - 390
   * - AXI handshake and ``aclk`` reset synchronizer
     - ``aclk``
     - 9
     - 20
     - 20
   * - total
     -
     -
     - 1,725
     - 13,745

The estimate gives 1,725 / 13,745 = 12.6%. The bank gates of the writer and the datapath are
assumed in every row of the next table, which shows what each of the three idle gates adds at
the same full load:

.. list-table::
   :header-rows: 1

   * - clock gating in idle
     - idle (uW)
     - ratio
   * - none: input register and FIFO rows clocked on idle words, read datapaths clocked with
       the panel off
     - 7,390
     - 53.8%
   * - input register and FIFO writes gated on idle words
     - 5,270
     - 38.3%
   * - and the partitions' read datapath gates
     - 2,625
     - 19.1%
   * - and the top's root gate
     - 1,725
     - 12.6%

Idle power is then mostly the synchronizers and link state, the gate cells, the top's frame
timing and the ungated trunks. The margin rests on the full-load activity. At half the assumed
data activity the full load falls to about 11,600 uW and the ratio rises to 14.8%. A
transmitter that keeps sending one marker a line period while idle writes 13 words into the
FIFOs each time, which adds about 50 uW (12.9%). The workload run gives the real activity, and
the idle run gives the idle one.

Reset lengths
~~~~~~~~~~~~~

The chip reset clears every register of every domain asynchronously, so it needs no clock to
act. Its minimum length is set by the things that it must clear and that are not plain flops.

.. list-table::
   :header-rows: 1

   * - chip reset must cover
     - time
   * - ``RESET_B`` pulse width at the slow corner (``sg13g2_dfrbpq_1``, 0.5 ns slew)
     - 0.85 ns
   * - reset tree from ``rst_n`` to every synchronizer and flop (estimate)
     - 5 ns
   * - clock gate latches, which have no reset and take their enable, held open by the reset,
       in the next low phase of their clock, at the slowest link clock
     - 26.7 ns
   * - total
     - about 33 ns

The specification's minimum is 200 ns, six times that, which also spans 7 cycles of the
slowest link clock, 20 of ``pclk`` and 10 of ``aclk``. After release each domain leaves reset
through its own synchronizer. A link whose clock is stopped stays in reset until its clock
runs, which is harmless because its lock is low then.

The link reset is a register bit that crosses to ``lclk`` through a synchronizer and then
clears the link datapath synchronously.

.. list-table::
   :header-rows: 1

   * - link reset must cover
     - time
   * - ``CTRL`` write to ``ctl_link_rst`` in ``aclk``
     - 20 ns
   * - sampling uncertainty at the ``lclk`` synchronizer (slowest link clock)
     - 26.7 ns
   * - synchronizer second stage
     - 26.7 ns
   * - synchronous clear held for two ``lclk`` edges (link down and the unfinished line
       rewound, then the link state cleared)
     - 53.4 ns
   * - total
     - 126.8 ns

The specification's minimum is 8 ``aclk`` cycles (160 ns), which leaves 33 ns. The clock enable
takes the link down through the same kind of synchronizer, so it stays low for the same 8
``aclk`` cycles before it is set again. The reader sees ``ctl_link_rst`` in ``pclk`` at once
and fills the stripe from the next line. The Gray count, tags and ring address are untouched,
so nothing that the reader samples moves.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - insertion target
     - skew target
     - root gate
     - sinks
   * - ``lclk<N>``
     - 26.658 ns (37.5 MHz + 300 ppm)
     - 2.7 ns from the partition pin
     - 0.6 ns
     - in the partition, near the ``lclk`` pin
     - deskew, framer, CRC, trim, writer, SRAM A ports
   * - ``pclk``
     - 10 ns
     - 5.1 ns from the block pin through a partition
     - 0.8 ns over top and partitions
     - in the top, near the ``pclk`` pin
     - 16 SRAM B ports, readers, sequencer, mux, output register
   * - ``aclk``
     - 20 ns (``pclk`` / 2, rising edges aligned)
     - 2.7 ns
     - 0.6 ns
     - register-bank gates
     - registers, AXI slave

Uncertainty is 3% of the period for setup and 50 ps for hold, in both modes. ``pclk`` and
``aclk`` are timed together, and every ``lclk<N>`` is asynchronous to every other clock.

Every clock gate is an ``sg13g2_slgcp_1`` behind ``srx_clock_gate``, with the test enable on
``scan_en`` or ``test_mode``, and every register bank with an enable is behind one. The
``lclk`` root gate in ``srx_link_ctrl`` closes 8 cycles after the synchronized link clock
enable falls, after the link side has gone down and rewound its line. Behind it, bank gates
clock the input register, each FIFO entry, the FIFO control and output row, the CRC, the trim
and repack stages, and the writer's control, word and tag banks only on their events. On
``pclk``, the partition gates the stable settings copy, the reader's tag copy, tag bank, both
lookup stages and counters on their events, and its read datapath (read address, read register
and SRAM B ports) on ``ctl_rd_en``. The top gates its register bank, AXI capture and read data
on ``aclk`` writes and reads, its status stages on a change of their input, its counter clears,
the sequencer's command path and wait counter, and its read datapath (sequencer stripe starts,
mux control, mux and output register) behind the root gate in ``srx_rst_ctrl``.

The register bank has one gate for all its flops, opened by every write. A byte whose strobe
is low is held by a multiplexer in each flop's data path, which feeds the flop its own value,
rather than by a gate for each byte, so the bank keeps its single gate. The strobes are
captured with the write data in four flops behind the AXI capture gate.

The sequencer opens the root gate and every partition's ``ctl_rd_en`` at a request's accept and
closes them two cycles after the line's last ``px_valid``, so they act only between lines with
the flags low, and they stay closed while ``PANEL_EN`` is 0. The readers' tracking, the
reset synchronizers and the gates' own enables stay on ungated branches, balanced with the
rest.

The tree builder balances a short branch against a deep one with a line of its own clock
buffers, up to 26 ``sg13g2_buf_8`` in a row. Those lines sit on the free branches ahead of the
gates, so they toggle while the banks behind the gates are stopped, and in the first full run
they drew half of the idle power. After the tree is built, ``flow/scripts/delay_lines.tcl``
rebuilds every line from delay cells (``sg13g2_dlygate4sd1_1`` to ``sd3_1`` and
``sg13g2_buf_1``) and keeps one ``sg13g2_buf_4`` to drive the line's tap. Each line's delay is
set so that the clock pins behind it arrive at their clock's mean arrival, which also takes up
the tree builder's own estimate error. In the top, leaf clusters that the tree builder spread
over more than 100 um along the band hand their far clock pins to a nearer leaf of the same
branch that arrives within 50 ps, and delay cells ahead of each partition's ``pclk`` pin bring
the partition's leaves to the mean of the top's own ``pclk`` registers. Every gate is also open while its domain's reset is applied, so that every flop behind it
sees a clock edge during reset even from a random start. After the panel output is switched on
again, every link is taken back at the next frame start.

The ``pclk`` tree is the hard one. The top's trunk runs from the ``pclk`` pin along the band to
the four partition pins and reaches them early by the partition's own insertion, and the top's
flops are matched to the partitions' leaves. We split the 5.1 ns as about 2.6 ns from the pin
to a partition pin and 2.5 ns from there to the leaves.

The ``aclk`` tree is built near its 2.7 ns ceiling and the ``pclk`` tree as short as its skew
target allows, so that the offset between them on the ``aclk`` to ``pclk`` paths stays about
1 ns. That remainder is repaired as hold on the configuration and enable bits into ``pclk`` and
is counted in the top's area. Insertion, skew, clock slew and utilization are measured by the
project's own scripts on the flat design.

Resets
------

The chip reset is the only asynchronous reset. Each clock domain has one synchronizer
(``srx_reset_sync``), and no asynchronous reset is ever built from a register.

.. list-table::
   :header-rows: 1

   * - event
     - source
     - acts on
     - how
   * - chip reset
     - ``rst_n``
     - every domain
     - ``pclk`` synchronizer in the top on ungated ``pclk``, reaching the top and the four
       partitions' ``pclk`` side in one cycle through ``pclk_rst_n``; ``aclk`` synchronizer in
       the top; ``lclk`` synchronizer in each partition
   * - link reset N
     - ``CTRL[8+N]`` through ``ctl_link_rst``
     - link N's ``lclk`` side and its reader
     - synchronized into ``lclk``, synchronous clear of the datapath that rewinds the
       unfinished line; the reader fills the stripe
   * - lock loss
     - ``link_lock`` low
     - one link
     - synchronized into ``lclk`` and ``pclk``; the link side goes down and rewinds
   * - clock enable low
     - ``CTRL[4+N]`` through ``ctl_clk_en``
     - one link
     - the link side goes down first and the root gate closes a few cycles later; opening
       again is handled as lock rising

Lock falls at least 8 ``lclk`` cycles before the clock stops, so the link side sees it
through its synchronizer (3 cycles at most) and rewinds the unfinished line before the clock
can stop. The reader stops trusting a link when its synchronized live flag falls or its link
reset bit is set, fills that stripe from the next line, and takes the link back at a
``px_frame_sync`` at which it holds line 0. The stripe is live again by the second frame start
after lock rises, with ``FRAME_PERIOD`` at the source frame period when no other link is live.

In test mode lock is forced high, and the chip reset is forced inactive at the input and the
output of every reset synchronizer, so nothing in the chains can reset a domain while they
shift.

Floorplan
---------

The partition die is 1,495.20 x 1,137.78 um, and its core sits one row inside it
(1,491.36 x 1,130.22 um), because the grid could not join the rails at the die edge. The four
SRAMs of 685.49 x 385.37 um sit in a 2 x 2, flush with the core corners. The north pair is
placed R0 with its pins down, and the south pair MX with its pins up, so that every pin edge
faces a central channel of 1,130.22 - 2 x 385.37 = 359.5 um. Between the north pair, a spine
of 1,491.36 - 2 x 685.49 = 120.4 um carries the link pins down to the channel, and the south
spine of the same width carries read data and the ``pclk`` side to the south pins. The spine
width is set by the 219 panel-side pins at a pitch of 0.48 um (105 um), and the height puts the
cells expected after the clock tree at 52% of the core less the SRAMs.

Halos are 40 um on the SRAM pin edges and 10 um on the edges that face the spines. A soft
blockage over the top 120 um of the north spine keeps the placer out, so that the hold cells
of the link inputs find rows near the north pins after the clock tree. A hard blockage over the
two rows in front of the south pins keeps cells one row away from them, so that every pin leaves
on its own layer. Link pins are in the
middle of the north edge and the panel-side pins in the middle of the south edge, on Metal2
and Metal4 in turn. Signals use Metal2 to Metal5. The grid is Metal5 straps crossing the SRAMs'
Metal4 supply pins, with TopMetal1 straps as the partition's supply pins.

Before global routing, every SRAM input on a net whose pins span 60 um or more, and every gate
on such an input port's net, gets an ``sg13g2_antennanp`` beside it (316 diodes: 169 at SRAM
inputs, 147 at port gates). The router's antenna check leaves an SRAM pin's own metal, up to
85 times an address pin's gate area, out of the cumulative ratio, and the top joins the
partition pins above the partition's own wiring to the port gates, so neither the partition's
repair nor the top's diodes at the pins protect those gates during the lower metal steps. The
top puts a diode beside every partition input and beside every gate that a partition output
drives, unless the net's pins lie within 60 um.

Utilization is standard-cell area, without fill or decap, over the core less the SRAM
footprints. The target is 52% on the final layout.

.. list-table::
   :header-rows: 1

   * - area
     - um2
   * - core, 1,491.36 x 1,130.22
     - 1,685,565
   * - four SRAMs, 4 x 264,167
     - 1,056,669
   * - core less SRAMs
     - 628,896
   * - standard cells at 52%
     - 327,026
   * - free rows outside the halos (utilization check)
     - 497,227

The project's script also reports utilization over the free rows, which is 65.8% at the 52%
target. Halos of 40 um on the spine edges as well would take 4 x 30 x 425 = 51,000 um2 more of
rows and put the free rows at 73%, which is why the spine edges get only 10 um.

.. list-table::
   :header-rows: 1

   * - partition state
     - cells (um2)
     - core less SRAMs
     - free rows
     - record
   * - placed (12,910 cells)
     - 286,644
     - 45.6%
     - 57.6%
     - "Placement of srx_link"
   * - after the clock tree and hold repair
     - 323,638
     - 51.5%
     - ---
     - "Placement of srx_link"
   * - after the clock tree, measured by the utilization check
     - 323,615
     - 51.5%
     - 65.1%
     - "Own sign-off checks"
   * - final layout of the fifth full pass, measured by the utilization check
     - 329,615
     - 52.4%
     - 66.3%
     - "Own sign-off checks"
   * - final layout of release 1.1, measured by the utilization check
     - 326,423
     - 51.9%
     - 65.6%
     - "Release 1.1: repairs, byte strobes and a clean build of both levels"

The top's die follows from the partition abstract. Across, it is four partition widths of
1,495.20 um, three channels of 25 um and two margins of 22.5 um, which is 6,100.8 um. Up, it is
a 166 um south band for the top logic, the partition height and a 22 um north strip of rows for
the link port buffers, which is 6,100.8 x 1,325.78 um (8,088,318 um2, within the outline goal
of 8,089,000 um2) with the partition of 1,137.78 um. The 552 port buffers fill 4 rows of the
strip, and its TopMetal2 pair needs its 22 um. The
band's height is set by its horizontal tracks rather than its area. The read data of the four
partitions, the status stages and the register buses all run along it on Metal3 and Metal5,
and at 150 um the global router ran short of Metal3 at the band's centre and detoured band
nets up the channels. The
first top placement (run record "First placement of srx_top") read a placed partition
1,054.62 um high and got a die of 6,100.8 x 1,229.62 um, with 114,850 um2 of standard cells at
its second placement.

The partition origins lie on the 0.48 um track grid, so that the partition pins line up with
the top's tracks. The west margin of 22.5 um is rounded down to the grid, and each further
origin is the one before plus a partition width and a 25 um channel, again rounded down. The
partition width is a whole number of tracks (3,115), so every channel comes out at 24.96 um.

.. list-table::
   :header-rows: 1

   * - partition
     - origin x (um)
     - west of it (um)
   * - ``u_link0``
     - 22.08
     - 22.08, west margin
   * - ``u_link1``
     - 1,542.24
     - 24.96, channel
   * - ``u_link2``
     - 3,062.40
     - 24.96, channel
   * - ``u_link3``
     - 4,582.56
     - 24.96, channel

Every partition is placed R0 with its origin at y = 166 um, the top of the south band. The east margin is
6,100.8 - 4,582.56 - 1,495.20 = 23.04 um, and 22.08 + 4 x 1,495.20 + 3 x 24.96 + 23.04 =
6,100.8 um. The partition's floorplan check in CI computes the same row from the top's
settings and fails on a channel or margin over 25 um or an origin off the grid.

The partitions sit in a row along the north edge, ``u_link0`` to ``u_link3`` from west to east,
with their link pins under the top's link ports. In the south band each link's reader control
sits under its partition, the mux tree and output register at the centre next to the ``px_*``
pins, and the registers at the west end beside the ``s_axi_*`` pins. Signals go up to
TopMetal1. TopMetal2 carries power only and joins the partitions' TopMetal1 pins. Its straps are
4 um wide, in pairs 5 um apart at a 50 um pitch over the band and the partitions. The pair in
the north strip, which is only about 15 um high above the partition halo, is 2.5 um apart.
Since no TopMetal2 line is wider than 5 um, the kit's TM2.bR does not apply to them, and the
project's own check measures it on the GDS.

Static IR drop is at most 3% per rail, split as 1.5% in the partition and 1.5% in the top,
since their drops add.

Scan
----

Every flop is replaced by its scan twin before the grid is built, and the chains are
stitched by location after global placement. Chains never mix clock domains, so no lockup
latch is needed. Synchronizer first stages are placed at the head of their chains, so no chain
ends on one. The lengths below are those that the own scan shift check traced on the final
netlists of release 1.1's third build (run record "Release 1.1: repairs, byte strobes and a
clean build of both levels", section "The third build: frame timer bound").

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - level
     - flops
   * - 3N, 3N+1
     - ``lclk``
     - partition N
     - 1,337 and 1,336
   * - 3N+2
     - ``pclk``
     - partition N
     - 395
   * - 12
     - ``pclk``
     - top
     - 727
   * - 13
     - ``aclk``
     - top
     - 253

In the shift mode every clock pin runs at 25 MHz. The clock gates are held open by their test
enable, and lock and the resets are held by ``test_mode`` as above.

Port budgets
------------

Every input is driven by ``sg13g2_buf_4`` and every clock port by ``sg13g2_buf_8``, which are
the buffers that the neighbouring logic and the chip's clock tree would end in. Every output
is loaded with 20 fF, a few gate inputs and some 100 um of wire on the receiving side. Budgets
count from the mean clock arrival at the registers (``at_mean_arrival``) unless the table says
otherwise.

.. list-table::
   :header-rows: 1

   * - top ports
     - min
     - max
     - reason
   * - ``link<N>_data``, ``link<N>_ctrl``, ``link<N>_valid`` in
     - 1.0 ns
     - 10.7 ns
     - the deserializer sits next to the block and uses 40% of the 26.658 ns word period, and
       guarantees 1.0 ns of hold
   * - ``px_line_req`` in
     - 0.0 ns
     - 5.0 ns
     - the timing generator launches in ``pclk`` and takes half the cycle
   * - ``px_*`` out
     - 0.0 ns
     - 4.5 ns
     - panel processing samples the output register in ``pclk`` with 4.5 ns of its own
   * - ``s_axi_*`` in and out
     - 0.0 ns
     - 10 ns
     - half the 20 ns ``aclk`` period on each side

The partition has its own sign-off configuration with these budgets.

.. list-table::
   :header-rows: 1

   * - partition ports
     - min
     - max
     - reason
   * - ``link_data``, ``link_ctrl``, ``link_valid`` in
     - 1.0 ns
     - 10.7 ns
     - the top's budget, passed through; set against the ``lclk`` pin because the top has no
       ``lclk`` register, so hold is repaired inside the partition
   * - ``cfg_*``, ``ctl_*``, ``rd_*`` in
     - 0.2 ns
     - 5.0 ns
     - launched by the top's ``pclk`` registers in the band, which take half the cycle for
       their clock-to-output and wire; 0.2 ns is the fastest such launch
   * - ``rd_data``, ``rd_valid``, ``rd_fill`` out
     - 0.0 ns
     - 6.0 ns
     - the top's wire, mux tree and output register setup
   * - ``st_*`` out
     - 0.0 ns
     - 5.0 ns
     - read by the top's ``pclk`` logic in the band, which takes half the cycle
   * - ``rst_n``, ``link_lock`` in
     - ---
     - 10 ns
     - asynchronous, taken only by synchronizers, so they are bounded with
       ``set_max_delay -ignore_clock_latency`` and have ``set_false_path -hold``

``pclk_rst_n`` is the release of the top's ``pclk`` synchronizer and is budgeted like the other
``pclk``-side inputs, so that recovery and removal are checked inside the partition.
