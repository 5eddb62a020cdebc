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

None of these views has been built yet. The repository's build writes them from its own
checkout.

.. list-table::
   :header-rows: 1

   * - view
     - levels
     - notes
   * - GDS
     - ``srx_top`` with its partitions, ``srx_link``
     - IHP SG13G2, signals up to TopMetal1, TopMetal2 for power only
   * - LEF
     - ``srx_top``, ``srx_link``
     - abstract with pins and obstructions
   * - Liberty
     - ``srx_top``, ``srx_link``
     - one file per corner: slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V,
       -40 C), each written in a session with that corner alone
   * - netlist
     - ``srx_top``, ``srx_link``
     - final netlist with scan inserted
   * - SPEF
     - ``srx_top``, ``srx_link``
     - one per corner, from the final layout
   * - SDC
     - ``srx_top``, ``srx_link``
     - two modes, ``func`` and ``shift``
   * - partition abstract
     - ``srx_link``
     - LEF and the three Liberty views, which the top is timed against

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
     - asynchronous to each other and to ``pclk`` and ``aclk``; may stop
     - ``sg13g2_buf_8``
   * - ``pclk``
     - 100 MHz
     - from the controller's PLL
     - ``sg13g2_buf_8``
   * - ``aclk``
     - 50 MHz
     - ``pclk`` divided by 2 upstream, rising edges aligned; paths between ``pclk`` and
       ``aclk`` are timed, so the chip must keep the two edge-aligned at the block pins
     - ``sg13g2_buf_8``

In the shift mode every clock pin runs at 25 MHz. Inputs are expected to be driven by
``sg13g2_buf_4`` and outputs to see about 20 fF. The port budgets are given in the
specification, section "Port budgets", and count from the mean clock arrival at the block's
registers. The link inputs are timed against each link's own ``lclk``, which the deserializer
forwards with its data.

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
* ``CTRL`` link clock enable N, when cleared, takes the link down and then closes its clock
  gate, and when set again is handled as lock rising,
* a falling ``link<N>_lock`` takes the link down, and the link's clock may then stop.

In every case the other stripes are not disturbed, the stopped stripe is filled with
``SAFE_COLOR`` from the next line, and the link is live again by the second ``px_frame_sync``
after it returns. ``PANEL_EN`` in ``CTRL`` switches the panel output and its clock gate. It acts
only between lines, and output starts again with line 0 after the next ``px_frame_sync``.

Recovery and removal on the reset pins of every domain have not been measured yet. They will
be added here from the routed block at the slow and fast corners.

Timing generator
----------------

The timing generator starts its frame on ``px_frame_sync`` and must request line 0 of the frame
500 ``pclk`` cycles (5.0 us) after it, inside the window that the specification derives in
section "Frame phase contract". After line 0 it requests one line each panel line period, and
each request is one cycle of ``px_line_req``. Requests must be at least ``WIDTH`` cycles apart.
``px_valid`` rises exactly 8 cycles after the request and stays high for ``WIDTH`` cycles.
``px_frame_sync`` keeps running while ``PANEL_EN`` is 0, and from the ``FRAME_PERIOD`` timer while
no link is live.

Link transmitter
----------------

The block relies on each link's transmitter and deserializer for the following:

* every line is sent as a header, payload and trailer on all four lanes at once, with the
  same kind of symbol on every lane of a word,
* every gap between lines holds exactly one alignment marker word, before the next header,
  and idle words elsewhere,
* lane skew at the block pins is at most ``DESKEW_DEPTH - 2`` words (6 words, 160 ns, at the
  planned depth of 8),
* lock falls at least 8 ``lclk`` cycles before the clock stops,
* the clock runs stable for at least 64 cycles before lock rises,
* line 0 of the four links arrives within ``FSYNC_WAIT`` (300 ``pclk`` cycles by default) of
  each other,
* over a frame, each link's mean line period is within 300 ppm of the timing generator's.

Test mode and scan
------------------

The block has 14 scan chains on ``scan_in[13:0]`` and ``scan_out[13:0]``, with ``scan_en`` and
``test_mode``. Each chain stays in one clock domain, so no chain has a lockup latch:

.. list-table::
   :header-rows: 1

   * - chains
     - domain
   * - 3N, 3N+1
     - ``lclk<N>`` in partition N
   * - 3N+2
     - ``pclk`` in partition N
   * - 12
     - ``pclk`` in the top
   * - 13
     - ``aclk`` in the top

``test_mode`` forces lock high and holds the chip reset inactive at the input and output of
every reset synchronizer, so nothing shifting through the chains can reset a domain. The clock
gates are held open by ``scan_en`` or ``test_mode``. The SRAMs are not in the chains, and their
BIST ports are tied off, so the line store has no memory test access of its own.

Not done yet
------------

* No hand-off view has been built, and no layout exists.
* The testbench runs and the sign-off runs have not been run, so no figure of the block is
  measured. The idle power ratio, the clock insertion split and the SRAM hold cell count in
  the specification are estimates.
* Recovery and removal results, port timing at the corners and static IR drop are not yet
  measured.
* The scan shift simulation through every chain has not been written.
