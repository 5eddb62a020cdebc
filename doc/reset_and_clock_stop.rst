Reset and clock stop of goatsucker-srx
======================================

goatsucker-srx has six clock domains: the four link clocks ``lclk0`` to ``lclk3``, one in each
partition, the panel clock ``pclk`` across the top and the partitions' read side, and the
register clock ``aclk`` in the top. The chip reset ``rst_n`` is the only asynchronous reset.
It clears every domain at once and is released in each domain by that domain's own
synchronizer. A link is stopped and restarted without a reset of its own, by its lock, by
its link reset bit or by its clock enable bit, and each of these acts on that link alone.

This note is for the chip integrator and for the block's next owner. It collects what the
RTL does around reset and clock stop, what the constraints time, and what has been measured
and tested. The minimum lengths are derived in "Specification of goatsucker-srx", section
"Reset lengths", and the behaviour at the ports is specified in "Interface of
goatsucker-srx", section "Resets".

Domains and their resets
------------------------

Every synchronizer is an ``srx_reset_sync``: two flops that ``rst_n`` clears
asynchronously, with a constant 1 shifted in on the domain's own clock. Its output is the
reset net of the domain, and it reaches every flop with a reset in that domain. No
asynchronous reset is built from a register.

.. list-table::
   :header-rows: 1

   * - domain
     - period
     - synchronizer
     - reset net and where it goes
     - reset pins
   * - ``pclk``
     - 10 ns
     - ``u_rst_ctrl.u_pclk_sync`` in the top, on ungated ``pclk``
     - ``pclk_rst_n``: the sequencer, the read mux and output register, the status stages and
       counter clears of ``u_regs``, and through each partition's ``pclk_rst_n`` pin its line
       reader, its stable settings copy and its acknowledge synchronizer
     - 1,816
   * - ``aclk``
     - 20 ns
     - ``u_rst_ctrl.u_aclk_sync`` in the top
     - ``aclk_rst_n``: the AXI channels, the register bank and the read data of ``u_regs``, and
       the AXI ready outputs, which are gated with it
     - 247
   * - ``lclk<N>``
     - 26.658 ns
     - ``u_link<N>/u_link_ctrl.u_rst_sync``, on ungated ``lclk``
     - ``lclk_rst_n`` inside partition N: link control (its synchronizers, link state and gate
       drain count) on ungated ``lclk``, and behind the root gate the deskew, framer, trim,
       line writer and the link side of the settings shadow
     - 261 each

The synchronizers take ``rst_n`` straight from the pin. The partition's ``rst_n`` pin feeds only
its ``lclk`` synchronizer. The reset nets are ordinary signal nets, buffered by the flow's
design repair like any other long net, and their timing is checked as described under
"Release in one cycle". Reset pins are counted as the flat check counts them, over the top and
its four partitions. The CRC state, the deskew FIFO entries and other data registers have no
reset, and their ``RESET_B`` pins are tied high (10,120 of the 13,252 reset pins).

In test mode (``test_mode`` high) each synchronizer ORs ``test_mode`` into its reset input
and into its output, so ``rst_n`` cannot reset any domain while the chains shift. The same pin
forces lock high at both lock synchronizers of every link.

Release in one cycle
~~~~~~~~~~~~~~~~~~~~

Take the first rising edge of the domain's clock after ``rst_n`` rises at the synchronizer as
edge 1. Stage 1 takes the 1 at edge 1 and stage 2 at edge 2, so the reset net is released
just after edge 2. Every flop of the domain must see that release after edge 2 and before
edge 3, so that all of them leave reset at edge 3 together. If edge 1 falls inside stage 1's
recovery window, stage 1 can settle either way and the whole sequence moves one edge later.
Nothing else changes, which is what the synchronizer is for.

The timing checks that guarantee this are:

* ``rst_n`` to the ``RESET_B`` pins of both stages of every synchronizer, bounded to 10 ns
  without clock latency by ``set_max_delay 10.0 -ignore_clock_latency``, with no hold check
  (``set_false_path -hold``). This is the asynchronous assertion, and the path into stage 1.
* From stage 2's clock through the reset net to every ``RESET_B`` of the domain, recovery at
  the next edge (like setup, with the late launch clock, the early capture clock, the setup
  uncertainty and the 5% derate) and removal at the same edge (like hold, with the early
  launch and the late capture clock). Met at both corners, these put the release between
  edge 2 and edge 3 at every flop, including the flops behind clock gates, whose later
  clock the checks see.
* Every ``RESET_B`` that has no check must be tied or held constant. In the functional mode
  the tied pins are the flops without a reset. In the shift mode ``test_mode`` is 1 by case
  analysis, so every reset pin is held.

The partition is timed the same way by its own sign-off configuration. Its ``pclk_rst_n``
pin is budgeted like the other ``pclk``-side inputs (0.2 to 5.0 ns from the mean ``pclk``
arrival), so recovery and removal of the partition's ``pclk`` flops are checked inside it. The
project's own check times the whole path flat, from the top's synchronizer into the four
partitions. Its results are under "Recovery and removal results".

The first ordinary edge of each domain is therefore edge 3 after ``rst_n`` rises, or edge 4
when edge 1 falls in stage 1's window.

.. list-table::
   :header-rows: 1

   * - domain
     - synchronizer depth
     - first ordinary edge after ``rst_n`` rises
     - time after ``rst_n`` rises
   * - ``pclk``
     - 2
     - edge 3 (edge 4)
     - 20 to 30 ns (up to 40 ns)
   * - ``aclk``
     - 2
     - edge 3 (edge 4)
     - 40 to 60 ns (up to 80 ns)
   * - ``lclk<N>``
     - 2
     - edge 3 (edge 4)
     - 53.3 to 80.0 ns (up to 106.6 ns)

A link needs three more edges before it takes a word. Lock and the link reset bit pass their
own two-stage synchronizers at edges 3 and 4, the link leaves the down state at edge 5, and the
input register takes the first word at edge 6. That is the sixth ``lclk`` edge that the
interface specifies. A link whose clock is stopped stays in reset until its clock runs again,
which is harmless because its lock is low then.

Minimum length
~~~~~~~~~~~~~~

The chip reset must be low for at least 200 ns (the specification's minimum, in "Reset
lengths"). The asynchronous clear alone needs only the flop's ``RESET_B`` pulse width
(0.85 ns at the slow corner) and the reset tree (about 5 ns). Two more things set the length,
and both depend on the clock period of each domain.

* Every clock gate in front of a bank with a reset ORs its domain's reset into its enable, so
  that the bank sees clock edges during reset. The gate's latch has no reset and takes that
  enable only in a low phase of its clock, which takes up to one period, in silicon and in
  simulation alike.
* In silicon a low ``RESET_B`` clears its flop at once, clock or not. An RTL simulation
  from random values acts only on the reset's falling edge, so there a flop whose reset net
  starts low is cleared at its first clock edge in reset instead, and a link whose clock never
  runs keeps its start values. The synchronizer may need that first edge to clear its own
  stages, and a gated bank then needs the next edge, after its gate has opened in the low
  phase between. In simulation each domain thus needs two rising edges while the reset is
  applied, which is two periods of its clock.

.. list-table::
   :header-rows: 1

   * - domain
     - period
     - two edges in reset
     - edges in 200 ns, at least
     - reset seen by the domain
   * - ``pclk``
     - 10 ns
     - 20 ns
     - 20
     - ``rst_n`` low time plus 20 to 30 ns
   * - ``aclk``
     - 20 ns
     - 40 ns
     - 10
     - ``rst_n`` low time plus 40 to 60 ns
   * - ``lclk<N>``
     - 26.658 ns
     - 53.3 ns
     - 7
     - ``rst_n`` low time plus 53.3 to 80.0 ns

The slowest clock sets the simulation's need at 53.3 ns, so 200 ns leaves a factor of 3.7.
Silicon needs less, one ``lclk`` period for the latches plus the pulse width and the tree. The
testbench applies the chip reset at exactly 200 ns, from a random start and in mid-traffic
(``+test=resets``), and the sign-off command's gate-level runs start every run from three
random start states and from all ones.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

Only the link domains can be reset alone, and none of those resets is asynchronous.

.. list-table::
   :header-rows: 1

   * - domain
     - reset alone
     - what it does
   * - ``pclk``
     - none
     - ``PANEL_EN`` low stops the pixel output but clears nothing, and a write to a counter
       clears that counter alone
   * - ``aclk``
     - none
     - ---
   * - ``lclk<N>``
     - link reset ``CTRL[8+N]``, lock low, clock enable ``CTRL[4+N]`` low
     - takes link N down through its synchronizer, which clears the deskew FIFO pointers,
       the framer's open line and trim's counters, ends an unfinished line as bad and rewinds
       it. The Gray count, the tags and the ring address keep their values. The reader fills
       the stripe. A cut line counts in ``LINE_ERR<N>``, and lock falling counts in
       ``LOCK_LOSS<N>``

What the ports show
~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - domain
     - while its reset lasts
     - first cycle after the release
   * - ``aclk``
     - ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low, ``s_axi_bvalid`` and
       ``s_axi_rvalid`` low, ``s_axi_rdata`` 0
     - an ordinary cycle: a write or read offered in it is accepted and served
   * - ``pclk``
     - ``px_data``, ``px_valid``, ``px_line_start``, ``px_frame_start`` and ``px_frame_sync`` 0,
       ``px_line_req`` ignored
     - an ordinary cycle: a line request in it is ignored, because no ``px_frame_sync`` has
       come yet
   * - ``lclk<N>``
     - link N's words discarded (the link is down)
     - the first word is taken at the sixth ``lclk`` edge after ``rst_n`` rises
   * - link reset N
     - link N's words discarded, its stripe filled with ``SAFE_COLOR``, ``STATUS`` live N 0
     - the link searches for alignment as after lock rising

The ``aclk`` and ``pclk`` releases come from separate synchronizers, so the register bank
leaves reset a few ``pclk`` cycles after the ``pclk`` side. Until then the ``pclk`` side reads
the bank's reset values, which are its settings after any chip reset.

Link clock stop and restart
---------------------------

A link is taken down in ``lclk`` through a synchronizer, in one of three ways: its lock
falls, its link reset bit is set, or its clock enable bit is cleared. ``srx_link_ctrl`` ORs the
three synchronized causes, and the link state goes to down at the next ``lclk`` edge. The
down state clears the datapath synchronously and ends an open line as bad, and the writer
rewinds it. The reader in ``pclk`` stops trusting the link as soon as its synchronized live
flag falls or one of the two bits changes, and every stripe it serves after that is filled.
The other partitions share nothing with the stopped link, so their stripes stay exact.

The two register bits come from the ``aclk`` register bank in ``srx_regs``, not from ``pclk``
registers. ``aclk`` is ``pclk`` divided by 2 with its rising edges on ``pclk`` edges, so the
reader and the sequencer use the bits in ``pclk`` as ordinary timed ``aclk`` to ``pclk`` paths,
with no synchronizer. Only the link side synchronizes them, in ``u_link_rst_sync`` and
``u_clk_en_sync``, with the path to their first stage bounded to 10 ns.

Lock falling and the clock stopping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Lock must fall at least 8 ``lclk`` cycles before the clock stops. The table counts the rising
edges of ``lclk`` after lock falls. Where edge 1 falls inside the lock synchronizer's window,
every step moves one edge later.

.. list-table::
   :header-rows: 1

   * - ``lclk`` edge
     - what happens in the partition
   * - 1
     - ``u_lock_sync`` stage 1 takes the low lock
   * - 2
     - stage 2 low, so the link has a down cause
   * - 3
     - link state down (``link_down`` set, ``link_live`` cleared)
   * - 4
     - deskew pointers, fill counts and input valid, the framer's open line and trim's
       counters cleared; trim sends ``line_end`` with ``line_good`` low if a line was open
   * - 5
     - writer: ring address back to the line's start, bad tag written, commit
   * - 6
     - Gray count of ended lines moves
   * - 7 and 8
     - spare, one of them used when edge 1 falls in the synchronizer's window

After edge 6 nothing in the link's ``lclk`` domain waits for another edge, so the clock may
stop at any time. The root gate stays open, because the clock enable is still set, and the
flops simply hold. The settings shadow's link side waits too, so a ``TRIM`` or ``WIDTH`` write
meanwhile delays only this link's update.

On the ``pclk`` side the reader sees the loss in two ways.

.. list-table::
   :header-rows: 1

   * - ``pclk`` edge after the change at its synchronizer
     - what happens on the ``pclk`` side
   * - 2
     - lock: ``st_lock`` low (``STATUS`` lock N follows two stages later), and one edge later
       ``LOCK_LOSS<N>`` counts one
   * - 2
     - live (``link_live`` falls at ``lclk`` edge 3): ``live_sync`` low, so the reader stops
       trusting the link and every lookup from then on picks fill
   * - 3
     - ``st_live`` and the reader's frame flag cleared
   * - 4
     - the sequencer's copy of live cleared, so every request accepted from then on sends
       the stripe as fill
   * - 3 and 4 after the count moves
     - the bad tag is copied, then counted in ``LINE_ERR<N>``

A line already streaming when the link stops is finished from the store. Only good lines
are in the ring, and nothing overwrites them while the writer is down. The stripe is filled
with ``SAFE_COLOR`` from the first line looked up after the reader has seen the loss, and it
stays filled until a frame start takes the link back.

Lock rising and the stripe live again
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock must run stable for 64 cycles before lock rises. Lock passes its synchronizer at
edges 1 and 2, and the link goes from down to search at edge 3. From then on every word that
is not idle, and the ``DESKEW_DEPTH`` words after it, is written into the lane FIFOs. The link
aligns at the first marker row that reaches the FIFOs whole after search begins and whose
lanes lie within ``DESKEW_DEPTH - 2`` words of each other. That is the marker of the next gap,
or of the gap after it when search begins while a marker row is arriving. A lane that waits at
a marker whose row never completes gives up once its FIFO is full and starts again at the word
being written (specification, "Lane skew and deskew FIFO"), so it is never left behind for the
next row. In aligned the link waits for a header with line number 0, goes live with it and
writes that line. When the line's tag reaches the reader (two ``pclk`` stages on the Gray
count, then the tag copy), the reader raises ``st_frame_ready``. The next ``px_frame_sync``
takes the link into the frame, in the reader and in the sequencer at the same edge, and the
stripe is served from the store from that frame's line 0.

Let L be the moment at which lock rises, the link reset is cleared or the clock enable is
set, and let P be the link's frame period. The link goes live with the first line 0 whose gap
marker reaches the FIFOs whole after search begins. In the worst case search begins just after
the one marker of the gap before line 0, the link aligns at line 1's marker and goes live with
the next frame's line 0. The link is therefore live at most P + B after L, where B is the gap
before line 0 (the vertical blank and the last line's own gap), plus less than 1 us for the
synchronizers, the lane skew and the live flag's way into ``pclk``.

While another link is live, frame starts come from the live links' line 0 tags. Let ``F1``
and ``F2`` be the first two frame starts after L.

* If the link aligns before the transmitter's next line 0, it goes live with that line and
  is taken at the frame start that the line belongs to. That is ``F1``, or ``F2`` when L came
  after the other links' line 0 but before their frame start.
* If L comes too close to the next line 0 to align in time, that frame starts without the
  link (``F1``), and the link goes live with the line 0 of the frame after, which is taken at
  ``F2``.

The other links' line 0 tags must arrive within ``FSYNC_WAIT`` of the returning link's, as
for every frame.

While no other link is live, frame starts come from the frame timer until the returning link
is live, and after that from the link's own line 0 tag, which raises ``px_frame_sync`` at once
(interface, "Frame start").

* If no timer frame start comes between L and the link's line 0 tag, the tag raises ``F1``
  and the link is taken there.
* Otherwise ``F1`` is a timer frame start, at or after L. The link's skip is unspent at the
  first expiry after L, since no expiry has passed while it was on its way back. That expiry
  passes unless the expiry before it passed. If it passes, ``F1`` is the expiry after it. If
  not, it is ``F1`` itself, and the expiry after ``F1`` passes, since the link's skip is still
  unspent and the expiry before was a frame start. Both ways, no timer frame start after
  ``F1`` comes before L + 2 x ``FRAME_PERIOD``, and if the link is live by then, its line 0
  tag raises ``F2``, which takes it.

The stripe is thus live again by ``F2`` when the link is live within 2 x ``FRAME_PERIOD``
cycles of L, that is when 2 x ``FRAME_PERIOD`` x 10 ns is at least P + B + 1 us. At full size
P is 16,667 us and B is 45 blank line periods plus the 4.95 us gap of the last line, 671.6 us,
so ``FRAME_PERIOD`` must be at least about 867,000 cycles, a little over half the 1,666,667
cycles of 60 Hz. With ``FRAME_PERIOD`` at the source frame period the condition becomes
P >= B + 1 us, which every frame meets, since B is part of P. B as taken here is the worst
case, a marker sent right after the last line. A transmitter that sends it just before the
header brings B down to about one word.

Link reset
~~~~~~~~~~

``CTRL[8+N]`` is written in ``aclk``. The bank register changes at the ``aclk`` edge that ends
the cycle in which the write's address and data are both held.

.. list-table::
   :header-rows: 1

   * - edge
     - what happens
   * - next ``pclk`` edge
     - the reader stops trusting the link and clears ``st_live`` and its frame flag, and the
       sequencer's live copy clears at the same edge, so the stripe is filled from the next
       request. ``STATUS`` live N reads 0 at once
   * - ``lclk`` 1 and 2
     - ``u_link_rst_sync`` takes the bit
   * - ``lclk`` 3
     - link state down
   * - ``lclk`` 4 to 6
     - datapath cleared, open line ended as bad, rewound and counted, as for lock falling
   * - every later ``lclk`` edge
     - the link stays down while the synchronized bit is set

The root gate stays open during a link reset. When the bit is cleared, it passes the
synchronizer at ``lclk`` edges 1 and 2 and the link goes to search at edge 3, and from there it
returns exactly as after lock rising. The stripe is live again by the second
``px_frame_sync`` after the clearing write.

The bit must stay set for at least 8 ``aclk`` cycles (160 ns) before it is cleared by another
write. The specification derives 126.8 ns from the write (20 ns), the sampling uncertainty at
the slowest link clock and the synchronizer's second stage (26.7 ns each) and two ``lclk``
edges of synchronous clear (53.4 ns).

Clock enable
~~~~~~~~~~~~

Clearing ``CTRL[4+N]`` acts on the ``pclk`` side exactly as setting the link reset bit does,
at the next ``pclk`` edge. On the link side the root gate closes after a fixed drain.

.. list-table::
   :header-rows: 1

   * - ``lclk`` edge after the bit falls
     - what happens
   * - 1 and 2
     - ``u_clk_en_sync`` takes the bit, the synchronized enable falls
   * - 3
     - link state down, drain count from 8 to 7
   * - 4 to 6
     - datapath cleared, open line ended as bad, rewound and counted, as for lock falling
   * - 10
     - drain count 0, the last edge that the root gate passes
   * - 11 onwards
     - root gate closed; only link control (its synchronizers, link state and drain count)
       is clocked

The gate thus passes 8 edges after the synchronized enable falls, and the rewind needs the
first 4 of them. The bit must stay clear for at least 8 ``aclk`` cycles (160 ns) before a write
sets it again, as for the link reset. When the bit is set again, the synchronized enable rises
at edge 2, the gate's latch takes it in the following low phase and passes edge 3, and the link
goes from down to search at the same edge if lock is high and the link reset is clear. From
there it returns as after lock rising, and the stripe is live again by the second
``px_frame_sync`` after the write. While the gate is closed the datapath keeps its last values,
and the down state clears them again at the first edge through the opened gate.

Test mode
~~~~~~~~~

``test_mode`` forces lock high at the link's ``lclk`` lock synchronizer and at the reader's
``pclk`` one, holds every domain's reset inactive at its synchronizer's input and output, and
opens every clock gate through its test enable. A link with lock low therefore leaves down
when test mode is set, the root gate runs whatever the clock enable bit says, and a low
``rst_n`` changes nothing (the testbench checks that ``SAFE_COLOR`` keeps its value through a
chip reset in test mode). In the shift mode the tester runs every clock pin at 25 MHz, so no link
clock stops while the chains shift.

When ``test_mode`` falls, every flop holds what was shifted into it, the synchronizer stages
included. A reset net can then fall, at once or at the next edge, and is released again through the
synchronizer. The chip must apply a chip reset of at least 200 ns with
``test_mode`` low before functional use, and each link then comes up as after any chip reset.

Recovery and removal results
----------------------------

The figures come from the project's own reset timing check, ``make own-reset-timing``
(``scripts/own/flat_sta.py reset_timing``), as it ran on the third build of release 1.1 (run
record "Release 1.1: repairs, byte strobes and a clean build of both levels", section "The
third build: frame timer bound"). That run read the final netlists and sign-off's extracted SPEF of both
levels from the whole sign-off runs of the same build, both ending SIGNOFF PASS. The check times the design flat, the top with its four
partitions and each partition's SPEF read into its copy, at the slow corner (1.08 V, 125 C)
and the fast corner (1.32 V, -40 C), in both modes. The tables give the functional mode. In the
shift mode ``test_mode`` holds all 13,252 reset pins, so there is nothing to time there. In the
functional mode 10,120 pins are tied (the flops without a reset) and none is left untimed.

The tables below are written by ``make reset-tables`` (``scripts/own/reset_table.py``) between
the two marker comments that enclose them, from the check's session logs in
``build/own/reset_timing`` or in the folder that ``RESET_TABLES_FROM`` names. ``make signoff``
runs it right after the own checks, on the folder of that run, so the tables show the build
that was just checked, and the comment above them names the run. The script fails, and leaves
the note as it was, when a log is missing, was cut short or cannot be parsed, when a domain
lacks a figure, and when the markers are missing.

.. reset tables: begin

.. Generated by scripts/own/reset_table.py (make reset-tables) from build/own/reset_timing, the run of
   reset_timing on final netlists and SPEF of build/top/so_full build/link/so_full, level top, summary written 2026-12-28 02:43 UTC (OWN reset_timing PASS; func slow: 13,252 reset pins, 10,120 tied or held, 0 untimed; func fast: 13,252 reset pins, 10,120 tied or held, 0 untimed).
   Run make reset-tables again rather than editing these tables by hand.

.. list-table::
   :header-rows: 1

   * - domain
     - corner
     - reset pins
     - recovery (ns)
     - worst recovery pin
     - removal (ns)
     - worst removal pin
   * - ``pclk``
     - slow
     - 1,825
     - +3.140
     - ``u_read_seq.rd_line[5]$_DFFE_PN0P_/RESET_B``
     - +1.678
     - ``u_regs.status_stage1[119]$_DFF_PN0_/RESET_B``
   * - ``aclk``
     - slow
     - 251
     - +13.069
     - ``u_regs.frame_period[10]$_DFFE_PN1P_/RESET_B``
     - +2.273
     - ``u_regs.s_axi_rdata[30]$_DFF_PN0_/RESET_B``
   * - ``lclk0``
     - slow
     - 261
     - +21.728
     - ``u_link0/u_writer.open_line[3]$_DFFE_PN0P_/RESET_B``
     - +1.398
     - ``u_link0/u_cfg_shadow.width[6]$_DFF_PN0_/RESET_B``
   * - ``lclk1``
     - slow
     - 261
     - +21.728
     - ``u_link1/u_writer.open_line[3]$_DFFE_PN0P_/RESET_B``
     - +1.398
     - ``u_link1/u_cfg_shadow.width[6]$_DFF_PN0_/RESET_B``
   * - ``lclk2``
     - slow
     - 261
     - +21.728
     - ``u_link2/u_writer.open_line[3]$_DFFE_PN0P_/RESET_B``
     - +1.398
     - ``u_link2/u_cfg_shadow.width[6]$_DFF_PN0_/RESET_B``
   * - ``lclk3``
     - slow
     - 261
     - +21.728
     - ``u_link3/u_writer.open_line[3]$_DFFE_PN0P_/RESET_B``
     - +1.398
     - ``u_link3/u_cfg_shadow.width[6]$_DFF_PN0_/RESET_B``
   * - ``pclk``
     - fast
     - 1,825
     - +7.227
     - ``u_regs.slip_status[19]$_DFF_PN0_/RESET_B``
     - +0.630
     - ``u_regs.clr_pulse[8]$_DFF_PN0_/RESET_B``
   * - ``aclk``
     - fast
     - 251
     - +16.867
     - ``u_regs.frame_period[10]$_DFFE_PN1P_/RESET_B``
     - +0.938
     - ``u_regs.write_busy$_DFFE_PN0P_/RESET_B``
   * - ``lclk0``
     - fast
     - 261
     - +24.297
     - ``u_link0/u_writer.open_line[3]$_DFFE_PN0P_/RESET_B``
     - +0.479
     - ``u_link0/u_framer.bad_count[1]$_DFFE_PN0P_/RESET_B``
   * - ``lclk1``
     - fast
     - 261
     - +24.297
     - ``u_link1/u_writer.open_line[3]$_DFFE_PN0P_/RESET_B``
     - +0.479
     - ``u_link1/u_framer.bad_count[1]$_DFFE_PN0P_/RESET_B``
   * - ``lclk2``
     - fast
     - 261
     - +24.297
     - ``u_link2/u_writer.open_line[3]$_DFFE_PN0P_/RESET_B``
     - +0.479
     - ``u_link2/u_framer.bad_count[1]$_DFFE_PN0P_/RESET_B``
   * - ``lclk3``
     - fast
     - 261
     - +24.297
     - ``u_link3/u_writer.open_line[3]$_DFFE_PN0P_/RESET_B``
     - +0.479
     - ``u_link3/u_framer.bad_count[1]$_DFFE_PN0P_/RESET_B``

.. list-table::
   :header-rows: 1

   * - domain
     - corner
     - synchronizer pins
     - slack to 10 ns (ns)
     - worst pin
   * - ``pclk``
     - slow
     - 2
     - +8.279
     - ``u_rst_ctrl.u_pclk_sync.stage2$_DFF_PN0_/RESET_B``
   * - ``aclk``
     - slow
     - 2
     - +9.230
     - ``u_rst_ctrl.u_aclk_sync.stage1$_DFF_PN0_/RESET_B``
   * - ``lclk0``
     - slow
     - 2
     - +8.213
     - ``u_link0/u_link_ctrl.u_rst_sync.stage2$_DFF_PN0_/RESET_B``
   * - ``lclk1``
     - slow
     - 2
     - +7.275
     - ``u_link1/u_link_ctrl.u_rst_sync.stage2$_DFF_PN0_/RESET_B``
   * - ``lclk2``
     - slow
     - 2
     - +6.665
     - ``u_link2/u_link_ctrl.u_rst_sync.stage2$_DFF_PN0_/RESET_B``
   * - ``lclk3``
     - slow
     - 2
     - +6.225
     - ``u_link3/u_link_ctrl.u_rst_sync.stage2$_DFF_PN0_/RESET_B``
   * - ``pclk``
     - fast
     - 2
     - +9.349
     - ``u_rst_ctrl.u_pclk_sync.stage2$_DFF_PN0_/RESET_B``
   * - ``aclk``
     - fast
     - 2
     - +9.715
     - ``u_rst_ctrl.u_aclk_sync.stage1$_DFF_PN0_/RESET_B``
   * - ``lclk0``
     - fast
     - 2
     - +9.357
     - ``u_link0/u_link_ctrl.u_rst_sync.stage2$_DFF_PN0_/RESET_B``
   * - ``lclk1``
     - fast
     - 2
     - +8.976
     - ``u_link1/u_link_ctrl.u_rst_sync.stage2$_DFF_PN0_/RESET_B``
   * - ``lclk2``
     - fast
     - 2
     - +8.712
     - ``u_link2/u_link_ctrl.u_rst_sync.stage2$_DFF_PN0_/RESET_B``
   * - ``lclk3``
     - fast
     - 2
     - +8.488
     - ``u_link3/u_link_ctrl.u_rst_sync.stage2$_DFF_PN0_/RESET_B``

.. reset tables: end

Every margin is positive at both corners, so the release reaches every flop of each domain
between the second and the third edge of its clock. The smallest margin is removal in the
link domains at the fast corner (+0.442 ns, the framer's open-line flag in each partition),
where the release arrives early and the framer's clock, behind the root gate, arrives late.
Recovery is smallest on ``pclk`` at the slow corner (+3.087 ns, on a flop of the read mux's
output register). ``pclk`` has the shortest period and the longest reset net, which runs from the
top's synchronizer along the band and into all four partitions. The fourth full pass had read
+3.083 ns there, the third +2.116 ns and the second +2.993 ns; the top's clock tree and
placement moved it each time.

The second table is the bound on ``rst_n`` into the two stages of each synchronizer, 10 ns
without clock latency, with the slack left under it.

Stop and restart test
---------------------

The testbench's ``+test=link_stop`` run stops and restarts links at many points of a frame
and checks every served line. It runs on the register-set frame of the specification: 16
lines of 256 columns (``WIDTH`` 256, ``HEIGHT`` 16, ``TRIM`` 16, ``FSYNC_WAIT`` 100). Each link
sends 288 columns a line in slots of 100 words (2.67 us) and 200 words of blank after line 15,
48 us a frame, and the panel side requests a line every 267 ``pclk`` cycles.

The first part stops a link eight times, with at least one frame start between stops. For each stop, lock falls at a
chosen word of a chosen line slot, the clock stops at its low phase 8 to 29 edges later, runs
again after the stop time, and lock rises 64 edges after that.

.. list-table::
   :header-rows: 1

   * - stop
     - link
     - line and word of the slot where lock falls
     - lock to clock stop (edges)
     - clock stopped for
   * - 1
     - 0
     - line 2, word 50
     - 8
     - 800 ns
   * - 2
     - 1
     - line 0, word 26
     - 11
     - 1.5 us
   * - 3
     - 2
     - line 7, word 99
     - 14
     - 300 ns
   * - 4
     - 3
     - line 9, word 10
     - 17
     - 2 us
   * - 5
     - 0
     - line 15, word 99
     - 20
     - 4 us
   * - 6
     - 2
     - line 12, word 60
     - 23
     - 100 ns
   * - 7
     - 3
     - line 1, word 25
     - 26
     - 700 ns
   * - 8
     - 1
     - line 5, word 27
     - 29
     - 30 us

The second part switches to frames of 4 lines of 64 columns (40-word slots) and takes one link
down per frame, 80 times in turn over the four links, at every word 0 to 39 of line 1's slot:
40 link resets held for 8 to 10 ``aclk`` cycles between their two writes, and 40 clock enable
clears of 300 to 460 ns.

Every served line is compared stripe by stripe. The links that are not disturbed must be
exact throughout (or the repeat that the line's commit time allows). A disturbed stripe must
be filled from the first request that comes more than 1 us after the disturbance began, may
be filled or exact after the first ``px_frame_sync`` that follows its return, and is held to
the same strict check as the other stripes from the second. At the end of each part every stripe must be back.

The sign-off command's gate-level check runs every testbench run on the synthesized and the
final netlist of a level, in Verilator with the kit's cell models and no delays, each from
three random start states and from all ones. In the partition's whole run the four partitions
are its final netlist and the top is RTL, and in the top's whole run the top is its final
netlist and the partitions are RTL. No run simulates both final netlists together.

The results below are from the whole runs of the third build of release 1.1, the same runs whose databases the recovery and removal results read (``signoff run
signoff/srx_link.toml -j 8 --out build/link/so_full`` and ``signoff run signoff/srx_top.toml
--out build/top/so_full``, run record "Release 1.1: repairs, byte strobes and a clean build of
both levels"). Their gate-level checks passed 24 of 24 items each.
All 16 runs of ``+test=link_stop`` on the final netlists and on the synthesized ones (two
levels, two netlists, four start states) printed the same lines and ``BENCH PASS``:

.. code-block:: text

   run link_stop: 632 lines served, 124 frame starts, 1170.8 us
     stripe 0: 520 exact, 0 repeated, 112 filled
     stripe 1: 524 exact, 0 repeated, 108 filled
     stripe 2: 539 exact, 0 repeated, 93 filled
     stripe 3: 528 exact, 0 repeated, 104 filled
   BENCH PASS

.. list-table::
   :header-rows: 1

   * - level
     - netlist under test
     - start states
     - result
   * - ``srx_link``
     - ``build/link/so_full/layout/final.v`` (four copies), top in RTL
     - three random, all ones
     - 4 of 4 pass
   * - ``srx_link``
     - synthesized netlist, top in RTL
     - three random, all ones
     - 4 of 4 pass
   * - ``srx_top``
     - ``build/top/so_full/layout/final.v``, partitions in RTL
     - three random, all ones
     - 4 of 4 pass
   * - ``srx_top``
     - synthesized netlist, partitions in RTL
     - three random, all ones
     - 4 of 4 pass

The same run passes on the RTL in each whole run's testbench check. It does not read
``LINE_ERR`` or ``LOCK_LOSS``, so it does not check the counts of cut lines and lock losses.
A link that returns while no other link is live is tested by ``+test=timer_return``, on the
register-set frame, in the same runs, and a link whose lock, link reset or clock enable comes
back just before each timer expiry and goes again just after it by ``+test=timer_bounce``,
which checks that ``px_frame_sync`` never stays away longer than 2 x ``FRAME_PERIOD``.
