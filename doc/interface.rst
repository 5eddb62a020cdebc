Interface of goatsucker-srx
===========================

goatsucker-srx takes four links, each a stripe of up to 1,472 columns, and gives the panel
side one raster stream of 4 pixels per ``pclk`` cycle. This document states what is seen at
every port and register of the top (``srx_top``) and of the link partition (``srx_link``),
fully enough to verify the design from it. Sizes and margins are derived in the
specification.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``lclk<N>``
     - in
     - 1
     - ---
     - recovered word clock of link N, 37.5 MHz nominal, +/-300 ppm
   * - ``link<N>_data``
     - in
     - 128
     - ``lclk<N>``
     - four lanes of 32 bits, lane k in bits ``[32k+31:32k]``
   * - ``link<N>_ctrl``
     - in
     - 8
     - ``lclk<N>``
     - two control bits a lane, lane k in bits ``[2k+1:2k]``
   * - ``link<N>_valid``
     - in
     - 1
     - ``lclk<N>``
     - the word on ``link<N>_data`` and ``link<N>_ctrl`` is valid
   * - ``link<N>_lock``
     - in
     - 1
     - async
     - deserializer lock
   * - ``pclk``
     - in
     - 1
     - ---
     - panel clock, 100 MHz
   * - ``aclk``
     - in
     - 1
     - ---
     - register clock, ``pclk`` divided by 2 upstream, rising edges aligned
   * - ``rst_n``
     - in
     - 1
     - async
     - chip reset, active low, asserted asynchronously
   * - ``px_line_req``
     - in
     - 1
     - ``pclk``
     - line request, one cycle high per line
   * - ``px_data``
     - out
     - 120
     - ``pclk``
     - four pixels, pixel j in bits ``[30j+29:30j]``, leftmost pixel is j = 0
   * - ``px_valid``
     - out
     - 1
     - ``pclk``
     - ``px_data`` carries pixels of a line
   * - ``px_line_start``
     - out
     - 1
     - ``pclk``
     - high with the first word of every line
   * - ``px_frame_start``
     - out
     - 1
     - ``pclk``
     - high with the first word of line 0
   * - ``px_frame_sync``
     - out
     - 1
     - ``pclk``
     - one cycle high: a new frame can be requested from line 0
   * - ``s_axi_*``
     - ---
     - ---
     - ``aclk``
     - AXI4-Lite slave, 8-bit address, 32-bit data (below)
   * - ``scan_en``
     - in
     - 1
     - ---
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     - ---
     - test mode: lock forced high and the chip reset held inactive at every synchronizer
   * - ``scan_in``, ``scan_out``
     - in, out
     - 14
     - ---
     - scan chains: 3N to 3N+2 for partition N (lclk, lclk, pclk), 12 top pclk, 13 top aclk

AXI4-Lite ports are ``s_axi_awaddr[7:0]``, ``s_axi_awvalid``, ``s_axi_awready``,
``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``,
``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_araddr[7:0]``,
``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``,
``s_axi_rvalid`` and ``s_axi_rready``. There is no ``prot`` signal.

Link words
----------

Each lane carries one 34-bit symbol a word clock: 32 data bits and 2 control bits. A word is
taken only in a cycle with ``link<N>_valid`` high. The transmitter sends the same kind of
symbol on all four lanes in each of its words, and the lanes can arrive up to the tolerated
skew apart.

.. list-table::
   :header-rows: 1

   * - control bits
     - symbol
     - data bits
   * - ``00``
     - data
     - a pixel in bits ``[29:0]`` (red ``[29:20]``, green ``[19:10]``, blue ``[9:0]``), bits ``[31:30]`` zero
   * - ``01``
     - idle
     - ignored
   * - ``10``
     - alignment marker
     - ignored
   * - ``11``
     - control
     - lane 0 bits ``[31:24]`` hold the code, the rest is given below

A line is sent as one header word, the payload words and one trailer word, all four lanes
at once. Lane k of payload word w carries column ``4w + k`` of the stripe.

.. list-table::
   :header-rows: 1

   * - word
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - header
     - ``8'h01``, 13 zero bits, line number ``[10:0]``
     - zero
     - zero
     - zero
   * - payload
     - pixel ``4w``
     - pixel ``4w+1``
     - pixel ``4w+2``
     - pixel ``4w+3``
   * - trailer
     - ``8'h02``, 24 zero bits
     - CRC-32 of the line
     - zero
     - zero

The CRC is CRC-32/ISO-HDLC (polynomial 0x04C11DB7, initial value and final XOR all ones,
reflected in and out, check value 0xCBF43926 on ASCII "123456789") over the header and
payload words. Each 128-bit word enters as 16 bytes, bits ``[7:0]`` first and bits
``[127:120]`` last. The trailer carries the final value, after the XOR. Line number 0
starts a frame.

The transmitter sends one alignment marker word in every gap between lines, before the
header, and fills the rest of each gap with idle words. Any other pattern is an error.

Link partition behaviour
------------------------

Link state
~~~~~~~~~~

Each link is in one of four states, kept in ``lclk``.

.. list-table::
   :header-rows: 1

   * - state
     - entered when
     - left when
   * - down
     - chip reset, lock low, link reset set, or link clock enable low
     - lock high, link reset clear and clock enable high: to search
   * - search
     - from down, or on lost alignment
     - every lane shows an alignment marker at its FIFO head: to aligned
   * - aligned
     - lanes aligned
     - a header with line number 0: to live
   * - live
     - a frame start
     - lost alignment or four bad lines in a row: to search; down as above

Alignment is lost when two markers in a row arrive on some lanes and not on others. A
single bad marker is ignored. Words outside a line are discarded, and so is a line whose
header was lost: the next header starts a new line. Only in live are lines written to the
line store. The count of bad lines in a row starts at zero each time the link goes live.

A line is good when its CRC matches and it has at least ``ceil((TRIM + WIDTH) / 4)`` payload
words. Extra words are discarded. Inside a line, a word that is neither payload (data on all
four lanes) nor the trailer makes the line bad. A header that arrives inside a line ends that
line as bad. The exception is a line that holds no word yet (no payload word and no word that
made it bad since its header). A header drops such a line with no tag, no count in
``LINE_ERR<N>`` and no bad line in a row, whatever cycles without a word lie between the two
headers (``link<N>_valid`` low, or words idle on every lane, which are dropped after deskew).
A line that is cut by lost alignment, lock loss, a link reset or the clock enable falling
ends as bad even when it holds no word: it leaves a bad tag, moves the count and is counted
in ``LINE_ERR<N>``.

Lock, the link reset and the clock enable reach the link side through two-stage
synchronizers, so the start and the end of a line that meets a lock loss are decided to
within one ``lclk`` cycle. Take the ``lclk`` edge at which the trailer of the line's latest
lane is taken at the pins. If lock falls before that edge, the line is cut and ends bad. If
lock falls more than one ``lclk`` cycle after it, the line ends good or bad by its CRC and
length alone. If lock falls within that one cycle, the line may end either way, and
``LINE_ERR<N>`` counts it or not. Both outcomes are allowed. The line has arrived whole and
passed its checks, so storing it keeps correct pixels, and ending it bad only makes the
stripe repeat the line before, as for any lost line. The header follows the same rule. Take
the ``lclk`` edge at which the header of the latest lane is taken at the pins. If lock falls
before that edge, no line starts. If it falls more than one ``lclk`` cycle after it, the line
is cut, leaves a bad tag and is counted in ``LINE_ERR<N>``. Within that cycle, either may
happen. Lock is asynchronous, so no user can place its fall within a cycle of a header or a
trailer. For a link reset or the clock enable falling, the moment that counts is the ``aclk``
edge at which the ``CTRL`` write is done, two ``aclk`` cycles before ``s_axi_bvalid`` rises.

The lanes share one write enable. A word in which any lane is not idle, and the
``DESKEW_DEPTH`` words after it, are written to all four lane FIFOs, so that a corrupted idle
symbol on one lane cannot shift that lane against the others. A word that is idle on every
lane is dropped after deskew. The marker may sit anywhere in the gap between two lines.

Lane skew of up to ``DESKEW_DEPTH - 2`` words is aligned. With a skew of ``DESKEW_DEPTH``
words or more the link stays in search and never writes a line. Skew of
``DESKEW_DEPTH - 1`` words is not specified. A link in search aligns at the first marker row
that reaches it whole after search begins and whose lanes lie within ``DESKEW_DEPTH - 2`` words
of each other, whatever rows came before it. This needs the markers of two gaps to lie at
least ``2 x DESKEW_DEPTH - 2`` written words apart, or a lane may wait at one gap's marker
while the others reach the next and the link aligns with its lanes a line apart. Every line of
``2 x DESKEW_DEPTH - 5`` payload words or more (19 at ``DESKEW_DEPTH`` 12) gives that spacing.

Trim and repack
~~~~~~~~~~~~~~~

The writer drops the first ``TRIM`` columns (0 to 32) of every line and keeps the next
``WIDTH`` columns, which it stores as ``WIDTH / 4`` words of four pixels. Output word j of a
stripe holds stripe columns ``TRIM + 4j`` to ``TRIM + 4j + 3``. ``TRIM`` and ``WIDTH`` are
taken at a link frame start (the header of line 0), so a frame never mixes settings. A new
setting written while the link is not live is taken at once.

A setting reaches the link through a handshake from ``pclk`` into ``lclk`` and back, and a
write that comes while the one before is still on its way waits for it. Take the ``lclk``
edge at which the line 0 header of the latest lane is taken at the pins. The frame start uses
the last setting whose write response (the ``aclk`` edge at which ``s_axi_bvalid`` rises)
came at least 250 ns before that edge, or a later one whose write was done (address and data
both accepted) before that edge. A setting whose write is done at or after that edge is
never used from that frame start, only from a later one. Which of the allowed settings a frame
uses is not fixed, because the write and the frame start are in asynchronous clocks and their
order within the crossing time is settled by synchronizers. For example, with ``TRIM1`` at 4
still waiting for a frame start, a write of 20 whose response comes 100 ns before the header
may give that frame 4 or 20, while a write of 20 done 10 ns after the header gives it 4, and
the next frame 20.

Line handoff
~~~~~~~~~~~~

Every line that ends, good or bad, moves a Gray-coded count of ended lines and leaves a tag
with its line number, a good flag and its ring start address. A bad line is rewound, so only
good lines stay in the ring of 1,024 words. The count, the tags and the ring address are
cleared only by the chip reset. The reader side in ``pclk`` copies each tag as the count
moves.

A panel line n is served from each stripe by number: line n where it is stored and good,
else the newest good line before n in the same frame (line repeat), else the safe color.
A line that is good but no longer one of the two newest is not served, so a late request
for it gets a repeat or the safe color.
Only the two newest good lines of a link are read. At full width the older of the two is
overwritten once the line being written passes 304 words, and the phase contract in the
specification keeps every read ahead of that.
A request whose line number has no tag, good or bad, among the last four tags of the current
frame counts as a slip, while the link is in the frame.

Each tag held on the reader side carries the parity of the link frame it belongs to. When a
line 0 arrives, held lines of frames before the previous line 0 are dropped, so a one-bit
parity never takes a line from two frames back for one of the current frame. A line is looked
up only among the tags of the frame that was taken, and the taken frame is served until
``px_frame_sync`` takes a newer one or a second newer line 0 arrives.

Top behaviour
-------------

Frame start
~~~~~~~~~~~

``px_frame_sync`` is raised for one cycle when every live link holds the tag of line 0 of a
new frame, good or bad. The wait is limited: ``FSYNC_WAIT`` cycles after the first link's
line 0 tag, ``px_frame_sync`` is raised anyway. A link is then in the frame only if its line 0
tag had arrived, and the others are filled for the whole frame. A live link is one whose
state is live, with its link reset clear and clock enable set, as seen in ``pclk``.

With no live link, ``px_frame_sync`` comes from the frame timer, and every stripe is filled.
The timer counts ``pclk`` cycles from the last ``px_frame_sync``, whatever raised it, and
raises the next one ``FRAME_PERIOD`` cycles after it. When the last live link goes, the next
``px_frame_sync`` therefore comes ``FRAME_PERIOD`` cycles after the previous one, or at once if
that time has passed, unless a link is on its way back (below).

A link is on its way back while it has lock (``st_lock``), its link reset clear and its clock
enable set, but is not yet live, all as seen in ``pclk``. The first timer expiry that finds a
link on its way back passes without a frame start, and the timer counts ``FRAME_PERIOD`` cycles
again from there, so that timer frame start comes 2 x ``FRAME_PERIOD`` cycles after the last
``px_frame_sync``. Each return of a link skips one expiry: the link's skip is spent until it
stops being on its way back, by going live or by losing lock, its reset or its clock enable.
No two expiries in a row pass, however often links come and go. An expiry that follows a
passed one always raises ``px_frame_sync``, and a link that finds its skip refused there
skips the expiry after it instead. With no link live, the gap between two ``px_frame_sync``
is therefore never longer than 2 x ``FRAME_PERIOD`` cycles. A link that goes live meanwhile
raises ``px_frame_sync`` with its own line 0 tag as soon as the tag arrives, as every live
link does, and the timer restarts. A link that returns while no
other link is live therefore starts the frame with its own line 0. ``FRAME_PERIOD`` is set to
the source frame period (the reset value is that of 60 Hz). "Reset and clock stop of
goatsucker-srx", section "Lock rising and the stripe live again", derives the least value at
which such a link is still live again by the second ``px_frame_sync`` ("Resets"). A link that
keeps lock but never goes live (for example one that sends only idle words) delays the timer
by one period once, and ``px_frame_sync`` then comes every ``FRAME_PERIOD`` cycles.

A link that stops being live is filled from the next line served. It is taken back at the
first ``px_frame_sync`` at which it holds line 0 of that frame.

A link holds line 0 while its tag is among the link's last four tags. Every link's line 0
flag is cleared at every ``px_frame_sync``, taken or not, so a link is
taken only with line 0 of a frame that began after the previous ``px_frame_sync``. The
links' frame starts must lie within ``FSYNC_WAIT`` of each other, and ``FSYNC_WAIT`` must be
shorter than one line period, so that a wait never spans two source frames.

Line requests
~~~~~~~~~~~~~

The first request in or after the cycle of ``px_frame_sync`` is line 0 of the new frame, and
each later request is the next line, up to ``HEIGHT - 1``. Later requests are ignored until
the next ``px_frame_sync``. A request in one of the three cycles before ``px_frame_sync``
still belongs to the old frame and takes its next line number there, but each of its stripes
may be looked up among the tags of either frame.

A request is served with ``WIDTH`` words: the ``WIDTH / 4`` words of stripe 0, then stripe
1, 2 and 3, with ``px_valid`` high throughout and no gap. ``px_valid`` rises exactly
8 cycles after the cycle in which ``px_line_req`` was high. A request that arrives while
a line is still being served, that is fewer than ``WIDTH`` cycles after the last accepted
request, is ignored and the line number does not move.

The sequencer and the readers use a new ``WIDTH`` from the next request, while each link
takes it at its next frame start ("Trim and repack"). ``WIDTH`` is therefore written in the
vertical blank, at least 250 ns before the links' line 0 headers. Lines served while the panel
side and a link hold different values may show other pixels.

While ``PANEL_EN`` is 0, ``px_data`` and the flags are 0, requests are ignored and
``px_frame_sync`` still runs. A line being served when ``PANEL_EN`` falls is completed.
After ``PANEL_EN`` rises, output starts with line 0 after the next ``px_frame_sync``.

Registers
---------

All registers are 32 bits at word addresses. Reserved bits read 0, and writes to them are
ignored. An unmapped address reads 0 and responds OKAY. A write and a read accepted in the
same cycle are both served, and the read returns the value before the write.

Byte strobes differ between the two releases. In release 1.1 a write changes a byte of a RW
register only where its strobe is set (``s_axi_wstrb[k]`` for bits ``[8k+7:8k]``), and the
other bytes keep their values. Strobes act on whole bytes, so two fields that share a byte
(``PANEL_EN`` and the clock enables in ``CTRL`` byte 0, the four link resets in byte 1) are
still changed together. A write with every strobe low changes no register and still responds
OKAY, with the same timing as any other write. A write to ``ID``, ``STATUS`` or an unmapped
address changes nothing, whatever its strobes, and the counters follow the WC rule below.

A register stores the bits as written, and a byte write merges with those stored bits, not
with a limited value. ``WIDTH`` and ``HEIGHT`` are limited only where they are used, as given
below, so a read returns what was written. For example, with ``HEIGHT`` at 1,080 (``0x438``),
a write of ``0xFF`` with ``s_axi_wstrb`` = ``4'b0001`` stores ``0x4FF`` (1,279, used as 1,080),
and a following write of ``0x300`` with ``4'b0010`` stores ``0x3FF`` (1,023). With ``CTRL`` at
``0x0000_00F1`` (panel on, every link clock on), a write of ``0x0000_0200`` with
``s_axi_wstrb`` = ``4'b0010`` sets the reset of link 1 and leaves ``PANEL_EN`` and the clock
enables as they were, so ``CTRL`` reads ``0x0000_02F1``.

A field of several bytes that is written one byte at a time passes through the values in
between, and the design may take any of them, as it takes any whole-word value. A driver
changes such a field with one write whose strobes cover all its bytes.

Release 1.0 ignores ``s_axi_wstrb``. There every write writes the whole 32-bit register at
its address from all 32 bits of ``s_axi_wdata``, whatever the strobes, and a write with every
strobe low writes the register as well. A driver for release 1.0 must never issue a byte or
halfword write, because the bytes whose strobes are low are overwritten with whatever
``s_axi_wdata`` carries there. To change one field, it reads the register, changes the field
and writes the whole word back. A driver that always writes whole words with every strobe
set sees the same behaviour from both releases. An integration that ties ``s_axi_wstrb`` low,
which release 1.0 allowed, gets no register write at all from release 1.1, with every write
still answered OKAY, so the strobes must be driven.

Both releases read the same ``ID``. A driver that must know the release writes ``SAFE_COLOR``
whole, then writes different data with ``s_axi_wstrb`` = ``4'b0001`` and reads it back:
release 1.0 returns the new data in bits ``[29:8]``, release 1.1 the old.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ``ID``
     - RO
     - 0x5352_5801
     - identification
   * - 0x04
     - ``CTRL``
     - RW
     - 0x0000_00F0
     - ``[0]`` PANEL_EN, ``[7:4]`` link clock enable N, ``[11:8]`` link reset N
   * - 0x08
     - ``STATUS``
     - RO
     - ---
     - ``[3:0]`` lock N, ``[7:4]`` live N, ``[8]`` frame timer running
   * - 0x0C
     - ``WIDTH``
     - RW
     - 1440
     - ``[10:2]`` columns per stripe, a multiple of 4 from 4 to 1,440
   * - 0x10
     - ``HEIGHT``
     - RW
     - 1080
     - ``[10:0]`` lines per frame, 1 to 1,080
   * - 0x14
     - ``SAFE_COLOR``
     - RW
     - 0
     - ``[29:0]`` fill pixel
   * - 0x18
     - ``FSYNC_WAIT``
     - RW
     - 300
     - ``[15:0]`` cycles of ``pclk``
   * - 0x1C
     - ``FRAME_PERIOD``
     - RW
     - 1,666,667
     - ``[23:0]`` cycles of ``pclk``
   * - 0x20 + 4N
     - ``TRIM<N>``
     - RW
     - 16
     - ``[5:0]`` columns dropped at the start of each line of link N, 0 to 32
   * - 0x30 + 4N
     - ``LINE_ERR<N>``
     - WC
     - 0
     - ``[15:0]`` bad lines of link N
   * - 0x40 + 4N
     - ``LOCK_LOSS<N>``
     - WC
     - 0
     - ``[15:0]`` falling edges of lock N
   * - 0x50 + 4N
     - ``SLIP<N>``
     - WC
     - 0
     - ``[15:0]`` requests of link N with no tag of their line

Counters saturate at 0xFFFF. A write to a counter clears it (WC), in release 1.1 only with a
strobe set in ``[1:0]``. An event in the same cycle as the clear is counted, so the counter
then reads 1. Counters count in ``pclk``, so every event is counted whatever its phase against
``aclk``. ``FRAME_PERIOD`` 0 acts as 1. Values written outside their range (``WIDTH`` 0 or
over 1,440, ``HEIGHT`` 0 or over 1,080, ``TRIM`` over 32) are limited to the nearest legal
value when they are used. A new ``SAFE_COLOR`` is used from the next word that leaves the
output register, so one line can show both colours.

A read accepted after a write returns the written value, with one exception: a read of a
counter accepted before the response of the write that clears it may return the count from
before the clear. The clear reaches the partition in ``pclk`` and the count comes back through
the status stages, and the read channel does not wait for either. For example, with ``SLIP0``
steady at 3, take a write to ``SLIP0`` with ``s_axi_wstrb`` = ``4'b0001`` that is done at
``aclk`` edge e, so that ``s_axi_bvalid`` rises at e + 2. A read of ``SLIP0`` accepted at
e + 1 or e + 2 returns 3, and one accepted at e + 3 returns 0. AXI4-Lite gives no order
between the read and write channels, and the value returned is the count that was cleared.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - clears
     - minimum length
   * - chip reset
     - ``rst_n`` low
     - every register of every domain, asynchronously; release is synchronized in each domain
     - 200 ns
   * - link reset N
     - ``CTRL[8+N]``
     - link N's ``lclk`` datapath, synchronously: the unfinished line is rewound and the link
       goes down; the count, tags and ring address keep their values
     - 8 ``aclk`` cycles set, then cleared by another write
   * - link clock enable N low
     - ``CTRL[4+N]``
     - as the link reset, then link N's ``lclk`` root gate closes
     - 8 ``aclk`` cycles low, then set by another write

No port accepts a transfer while the logic behind it is in reset. During the chip reset and
until each domain's release, the AXI ready signals are low, ``px_line_req`` is ignored, all
``px_*`` outputs are 0 and link words are discarded. A link takes its first word at the sixth
``lclk`` edge after ``rst_n`` rises (two reset synchronizer stages, two lock synchronizer
stages, leaving down, the input register). During a link reset that link's words
are discarded and its stripe is filled. The first cycle after a release is an ordinary
cycle: an AXI transfer in it is served, and a line request in it follows the rules of "Line
requests" (it is ignored, since no ``px_frame_sync`` has come yet).

A link reset, lock loss or clock enable change of one link leaves the other stripes exactly
as they would be without it. The stopped stripe is filled from the next line, and the link is
live again by the second ``px_frame_sync`` after lock rises, the reset is cleared or the
clock enable is set. When no other link is live, this needs ``FRAME_PERIOD`` set as "Frame
start" gives, and the link then starts the frame with its own line 0. Lock, link resets and
clock enables that keep changing never hold off the timer's ``px_frame_sync`` by more than
the one expiry that "Frame start" allows.

Link partition ports
--------------------

The partition is placed four times as ``u_link0`` to ``u_link3``. Its north pins face the
link, its south pins the top. The south signals are in ``pclk``, except ``rst_n`` and the
register bits ``cfg_*``, ``ctl_link_rst`` and ``ctl_clk_en``, which come from ``aclk``
registers (``aclk`` is timed with ``pclk``). The partition synchronizes ``ctl_link_rst`` and
``ctl_clk_en`` into ``lclk`` and takes ``cfg_*`` through its shadow copy.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``lclk``, ``link_data``, ``link_ctrl``, ``link_valid``, ``link_lock``
     - in
     - 1, 128, 8, 1, 1
     - the link, as at the top
   * - ``pclk``
     - in
     - 1
     - ungated panel clock
   * - ``rst_n``
     - in
     - 1
     - chip reset, for the ``lclk`` reset synchronizer
   * - ``pclk_rst_n``
     - in
     - 1
     - ``pclk`` reset from the top's synchronizer
   * - ``cfg_trim``, ``cfg_width``
     - in
     - 6, 9
     - ``TRIM`` and ``WIDTH / 4`` from the registers, limited to their legal range
   * - ``ctl_link_rst``, ``ctl_clk_en``
     - in
     - 1, 1
     - link reset and link clock enable from ``CTRL``
   * - ``ctl_rd_en``
     - in
     - 1
     - enable of the partition's read datapath clock gate
   * - ``ctl_frame``
     - in
     - 1
     - one cycle high with ``px_frame_sync``: take the frame
   * - ``ctl_clr_err``, ``ctl_clr_lock``, ``ctl_clr_slip``
     - in
     - 1, 1, 1
     - one cycle high: clear that counter
   * - ``rd_req``, ``rd_line``
     - in
     - 1, 11
     - one cycle high with the panel line number of an accepted request
   * - ``rd_go``
     - in
     - 1
     - one cycle high: start streaming this stripe
   * - ``rd_data``, ``rd_valid``, ``rd_fill``
     - out
     - 120, 1, 1
     - read register output: four pixels, valid, and fill instead of the data
   * - ``st_lock``, ``st_live``, ``st_frame_ready``
     - out
     - 1, 1, 1
     - lock and live seen in ``pclk``, and line 0 of a new frame held
   * - ``st_line_err``, ``st_lock_loss``, ``st_slip``
     - out
     - 16, 16, 16
     - the counters
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 3, 3
     - chains 0 and 1 in ``lclk``, chain 2 in ``pclk``

``rd_req`` comes at least 2 cycles before ``rd_go``, and ``rd_go`` belongs to the newest
``rd_req`` at least 2 cycles before it. After ``rd_go`` in cycle t, the words
of the stripe leave the read register in cycles t + 3 to t + 2 + ``cfg_width`` with
``rd_valid`` high, and ``rd_fill`` high where the stripe is filled.

``ctl_frame`` follows every line 0 tag of a live link within ``FSYNC_WAIT`` cycles. A
partition is in the frame from the ``ctl_frame`` at which it holds line 0, and leaves it when
its link stops being live or when the second line 0 after the taken one arrives. Its stripe is
then filled, and no slip is counted.
