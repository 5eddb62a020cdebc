Line handoff model
==================

The line handoff between each link writer (``lclk``) and its reader (``pclk``) is
model-checked with rumur in two small Murphi models in ``model/murphi``. Both follow the
interface description, sections "Link partition behaviour" and "Top behaviour", and the
architecture. The first holds the messages between two writers, their readers and the
frame alignment in the top. The second holds one reader pipeline cycle by cycle while its
writer keeps writing the ring. ``make -C model model`` builds and runs both, and
``make -C model faults`` runs the broken variants that each check must catch. They are
run outside CI.

Where a model needed a rule that the interface description does not state, the rule is
listed under "Rules the specification must state" below, and the model is built to it.

Messages model
--------------

``handoff_messages.m`` has two links, each with a transmitter, a writer and a reader, and
the top's frame alignment and line requests. Link 0 is undisturbed (good lines only). Link
1 has every disturbance: bad lines (CRC or short), lost headers, and going down through
lock loss, link reset or clock enable low, which the model treats alike. A writer that
goes down in a line aborts it as a bad line, writes its tag and moves the count.

Each writer writes a tag and moves its 4-bit Gray count one ``lclk`` cycle later. The
reader samples the count bit by bit in any order and copies one tag per step. The reader
holds a 4-entry tag table with a frame label, sets ``st_frame_ready`` on a line 0 tag and
is taken at ``px_frame_sync`` when it is live and ready. ``px_frame_sync`` is raised when
every live link is ready, when ``FSYNC_WAIT`` expires, or by the frame timer when no link
is live. Requests go through the lines of the frame, each looked up in every stripe, and
the stripes are read from the ring.

Time is abstract. The timing assumptions appear as guards on the transmitter:

* the ``pclk`` side (count sample, tag copy, live flag, a due ``px_frame_sync``) settles
  between two line events of any link;
* a transmitter ends line p only when every other transmitter has started it (skew below
  the active part of a line);
* no transmitter starts line 2 of a frame whose line 0 a reader holds and has not yet
  been taken (``FSYNC_WAIT`` below a line period);
* the phase contract: while request n is served, a transmitter may start a line at most
  ``LEAD`` = 2 lines past n, and may write the chunk that reaches back into the ring at
  most 1 line past n.

Sizes: 2 links, 2-line frames, lines of 2 chunks in a ring of 5 chunks (2.5 lines, so line
n+2 overwrites line n with its second chunk, as line n+2 does from word 304 on in the
real ring), 4 tags, 4-bit Gray count, 2-value frame label.

Reader pipeline model
---------------------

``reader_pipeline.m`` has one link. Each ``pclk`` cycle is one rule that updates every
register at once: the two-flop count synchronizer (a bit that changed in that cycle may
still be caught old), the two-flop live synchronizer, the tag copy, the tag table with its
frame label, the lookup at ``rd_req``, and the stream after ``rd_go`` through the command
register, the SRAM read and the read register. ``rd_go`` comes 2 cycles after ``rd_req``
and the words leave the read register in cycles t + 3 to t + 2 + ``WIDTH``, as the
interface states. There is no bypass: a tag copied in the cycle of ``rd_req`` is not seen
by that lookup. The writer moves one ``lclk`` cycle at a time, at most once per two
``pclk`` cycles, and marks the word it writes in that cycle.

Sizes: 2-line frames, lines of 3 words in a ring of 8 words (2.67 lines, line n+2
reaches line n at its third word), 4 tags, 4-bit Gray count, 2-value frame label.

Checks
------

.. list-table::
   :header-rows: 1

   * - property
     - check
     - models
   * - ownership
     - every chunk or word read still holds the served line (stamp compared), and is not
       the word the writer writes in that cycle
     - both
   * - data
     - the served line is the line the ideal rule picks from the true frame of every line
       (line n, else the newest good line before it, else fill); it is never of another
       frame and never after n
     - both
   * - order
     - the synchronized count only steps to the next value; lines served in a frame never
       go back; the count never moves before its tag is written; a tag is never copied
       before it is written or after it is overwritten
     - both
   * - frame alignment
     - every link taken at one ``px_frame_sync`` holds line 0 of the same source frame
     - messages
   * - stream
     - every stripe leaves exactly ``WIDTH`` words
     - pipeline
   * - deadlock
     - no reachable state without an enabled rule (rumur ``stuck`` detection)
     - both

Runs
----

Both models were run with 4 threads on this machine. The full state spaces did not finish
in five minutes (the messages model was past 80 million states, the pipeline model past
33 million), so both are cut down to a depth bound: every state within that many rule
firings of the chip reset is explored.

.. list-table::
   :header-rows: 1

   * - model
     - bound
     - states
     - time
     - result
   * - ``handoff_messages``
     - 100
     - 25,594,622 and 28,075,525
     - 90 s and 120 s
     - no error
   * - ``reader_pipeline``
     - 96
     - 5,972,027 and 7,313,154
     - 47 s and 66 s
     - no error

The two figures are two runs. The threaded search is only roughly breadth-first, so the
set of states at the bound, and the count, differ from run to run.

A depth of 100 in the messages model is about three frames of both links. A depth of 96 in
the pipeline model is about five lines.

Each check was seen to fail on a broken variant (``make -C model faults``):

.. list-table::
   :header-rows: 1

   * - variant
     - change
     - caught by
   * - ``messages_count_cleared``, ``pipeline_count_cleared``
     - the link reset clears the Gray count
     - synchronized count jumped
   * - ``messages_newest_line``, ``pipeline_newest_line``
     - the newest good line is served, not line n
     - line after the requested one served
   * - ``messages_lead_three``, ``pipeline_lead_three``
     - the phase contract lets the writer run 3 lines ahead
     - slot (word) read after the writer overwrote it
   * - ``messages_stale_tags``
     - tags of older frames stay in the table
     - line of another frame served
   * - ``pipeline_early_request``
     - ``rd_req`` 1 cycle after the count move
     - served line is not the requested line

What the models leave out
-------------------------

* Liveness is not checked. rumur liveness properties ("``px_frame_sync`` keeps coming",
  "a line is served") made the runs several times slower and are not meaningful under a
  depth bound. Only stuck states are detected.
* The depth bound: a fault that needs more than about three frames from reset is not
  reached.
* Only link 1 is disturbed in the messages model, and link 0 keeps no ring, so ownership
  is checked on link 1 only. The messages model has no pixel data, slip counter or event
  counters.
* Lines of one word (a header inside a line right after a header) end faster than the
  ``pclk`` side settles. The messages model does not produce them; the pipeline model does
  at its ``lclk`` rate. The design drops such a line with no tag (interface, "Link state"),
  so on the RTL they leave nothing for the reader to copy.
* ``PANEL_EN`` and the ``pclk`` root gate are in the messages model source but switched
  off (``PANEL_GATE``) in the run, to keep the size.
* Trim, repack, CRC, lane deskew and the link state machine beyond down, waiting for
  line 0, and live are not modelled.
* Ghost line identities count frames modulo 4, so a link that stays down for four frames
  can alias in the data check.

Rules the specification must state
----------------------------------

The models needed these rules. The interface description states none of them.

1. **Frame label.** A tag's frame is not given by its line number. The reader labels every
   copied tag with a frame label that steps at each line 0 tag, and looks up only tags with
   the label of the taken frame. A one-bit parity is not enough on its own (counterexample
   CX-1): either the label has 2 bits, or held tags of older frames are dropped. The design
   uses the parity, and when a line 0 arrives it drops held lines of frames before the
   previous line 0, so the taken frame is served until ``px_frame_sync`` takes a newer one or
   a second newer line 0 arrives. The models use the parity and drop, at every tag copy, the
   tags of frames other than the taken one and the newest.
2. **Ready is cleared at every** ``px_frame_sync``, in taken and untaken links alike, so a
   line 0 tag counts for one frame start only.
3. **Skew and** ``FSYNC_WAIT``. The link skew must be below ``FSYNC_WAIT``, and
   ``FSYNC_WAIT`` below one line period, so every live link's line 0 tag arrives in the wait
   and the wait ends before any link starts line 2 (CX-4, CX-5). The skew must also be
   below the active part of a line, so a returning link is seen live before the others'
   line 0 tags. ``FSYNC_WAIT`` = 700 cycles (7 us) meets both at 1,080 lines.
4. **Phase contract, early edge.** ``rd_req`` for line n comes at least 4 ``pclk`` cycles
   after line n's count moves (two synchronizer flops, the copy and the lookup register),
   or line n is missed and repeated (CX-2).
5. **Phase contract, late edge.** The writer starts line n+2 only after the request for
   line n is accepted, and the stream of that request leaves the ring before the writer
   writes word 304 of line n+2 (CX-3, CX-6).
6. **Line 0 after a frame start.** The request for line 0 must be accepted before the
   writer of any taken link starts line 2 of that frame, which bounds the window after
   ``px_frame_sync`` (CX-3).
7. **Copy latency.** The count synchronizer and the tag copy settle in less than three
   ``lclk`` cycles (about 40 ns against 80 ns), so the 4-entry table never overwrites a tag
   that is not yet copied, even with lines of one word. Each count value is held for one
   ``lclk`` cycle, longer than a ``pclk`` cycle, so only one bit changes at each sample.
8. **Down is seen.** A link stays down longer than the live synchronizer (lock low for at
   least 72 ``lclk`` cycles, link reset set or clock enable clear for 8 ``aclk`` cycles), so
   the reader always sees a link go down before it can come back.
9. **Frame start during a line.** A ``px_frame_sync`` during a line does not change that
   line: its lookups are kept and it completes, and the next request is line 0.
10. **Only the two newest good lines** are looked up. Bad lines and lost lines count as
    lines for the count and the skew, but not for this rule.

Counterexamples
---------------

Each counterexample below is written as steps that a testbench can replay on the RTL. Line
numbers are within the frame. L0 and L1 are two links.

**CX-1: stale line from two frames back (parity aliasing).** Found by the messages model
with a one-bit parity and no drop of old tags (reproduced by ``messages_stale_tags``).

1. ``HEIGHT`` = 2. L1 goes live, sends frame A line 0 good and line 1 good.
2. In frame B, L1 sends line 0 with a bad CRC, and line 1's header is corrupted so the line
   is lost.
3. In frame C, the same: line 0 bad, line 1 lost.
4. At the frame start of C, request line 0. The table still holds frame A's line 0 with the
   same parity as C, and it is served: a two-frame-old line 0 on screen.
5. Expected: L1 is filled for line 0 (and line 1 repeats fill).

**CX-2: request in the synchronizer latency.** Found by ``pipeline_early_request``.

1. L1 taken, frame at line 0 served, line 1 ends good and its count moves in cycle t.
2. ``rd_req`` for line 1 in cycle t+1.
3. The tag is not yet copied, so the lookup serves line 0 again, although line 1 is in the
   ring. Expected by rule 4: the request comes at t+4 or later, and then serves line 1.

**CX-3: frame taken too late.** Found by the pipeline model before rule 6 was in its
guards.

1. L1 holds line 0 (ready), and ``ctl_frame`` is not given.
2. The writer commits line 1 and writes line 2 (the next frame's line 0) far enough to
   reach line 0's first word.
3. ``ctl_frame``, then ``rd_req`` for line 0 and ``rd_go``: the stream reads a word that line
   2 has overwritten.
4. Expected: rule 6 forbids step 2; the testbench checks that ``px_frame_sync`` and the line
   0 request come inside the window.

**CX-4: returning link skewed by a line mixes frames.** Found by the messages model
before the skew guard.

1. L0 is taken and live. L1 is down and its transmitter runs about one line behind L0.
2. L1 comes back and goes live at its line 0 header, after L0's line 0 has ended, so
   ``px_frame_sync`` has already taken L0 alone.
3. L1's line 0 tag arrives and starts ``FSYNC_WAIT``, while L0 is no longer ready.
4. If the wait expires, ``px_frame_sync`` takes L1 alone and L0 is filled for a whole
   frame. If it does not expire before L0's next line 0 tag, ``px_frame_sync`` takes L0 with
   the next frame and L1 with the previous one (the run showed this second outcome).
5. Expected by rule 3: with the skew inside the limit, L1 is live before L0's line 0 tag
   and the first ``px_frame_sync`` takes both links. The test drives L1's skew at the limit
   and returns L1 just before a frame start.

**CX-7: lines of one word outrun the reader.** Found by the first messages model, in which
the ``pclk`` side could lag line events.

1. L1 sends header, header, header (lines 0 and 1 end bad after one word each) while L0
   runs normally.
2. L1's line 0 tag is copied after L0 has started the next frame, and ``px_frame_sync``
   takes the links from different frames.
3. Expected by rule 7: the copy settles within three ``lclk`` cycles, so the line 0 tag is
   seen before either link reaches the next frame. The test sends back-to-back headers
   around a frame start on one link.

**CX-5: a wait that outlives a frame mixes frames.** Found by the messages model before
the wait guard.

1. ``HEIGHT`` = 2. L0 holds frame C's line 0. L1 is live but its frame C line 0 header is
   lost, so the wait runs.
2. ``FSYNC_WAIT`` does not expire before L1's frame D line 0 tag arrives.
3. ``px_frame_sync`` takes L0 with frame C and L1 with frame D: the panel frame stitches two
   source frames.
4. Expected by rules 2 and 3: the wait expires within a line and takes L0 alone; L1 is
   taken at the next frame start.

**CX-6: writer three lines ahead.** Reproduced by ``messages_lead_three`` and
``pipeline_lead_three``.

1. L1 taken, request line n accepted and streaming.
2. The writer ends lines n+1 and n+2 and starts n+3 during the stream (request issued late
   against the link).
3. The stream reads a word of line n that the new line has overwritten.
4. Expected by rule 5: the phase contract keeps the request within the window; the drift
   test at both ends of the window shows no overwrite.

The regression variants ``*_count_cleared`` (the per-link reset clearing the Gray count)
and ``*_newest_line`` (serving the newest good line) reproduce the failing cases that the
design review found for the link reset and for line-by-number serving, so those tests
also stand.
