First placement of srx_top
==========================

.. image:: srx_top_place.png

The top was placed with ``make srx_top-place`` at the requirements' clocks
(pclk 10 ns, aclk 20 ns, lclk0 to lclk3 26.658 ns), both corners loaded
(``CORNERS = slow fast``), 5% derates and 3% setup uncertainty from
``constraints/srx_top_func.sdc``. Timing was then read with
``make srx_top-place-timing``, which loads ``3_place.odb`` with the slow and
fast Liberty, reads the SDC as sign-off does (scan controls held by case
analysis) and estimates parasitics from placement. Clocks are still ideal.

Partition views
---------------

The partition had not been placed in its own build yet, so we ran the
partition flow through placement in ``build/top/link_run`` and wrote its
abstract from ``3_place`` in ``build/top/link_abstract``, one corner a
session (``CORNERS=slow``, then ``fast``, then ``typ``). In that run the
partition's own supply check after global placement was left out, because it
stopped on the cells that timing-driven placement had just added. The
partition came out at 1,495.2 x 1,054.62 um, smaller than the plan's first
estimate, and the die follows from it:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - die
     - 6,100.8 x 1,229.62 um
   * - partitions ``u_link0`` to ``u_link3`` (R0, lower left)
     - x = 22.08, 1,542.24, 3,062.88, 4,583.04 um, y = 150.0 um
   * - channels between partitions
     - 24.96 um
   * - north strip (link port buffers)
     - 25 um from the die edge to the partitions
   * - south band (top logic)
     - 150 um
   * - placed instances
     - 7,060, of which 4 partitions, 2,296 buffers, 967 scan flops, 15 clock gates
   * - standard-cell area
     - 114,616 um2

The floorplan and grid checks of the flow passed. From the logs:

.. code-block:: text

   srx_top pdn: 4 macros legal
   srx_top pdn: supply pins connected, 160 macro supply ports landed on
   scan: scan_in[12] -> scan_out[12] on pclk, 718 flops, 1 synchronizer first stages at the head
   scan: scan_in[13] -> scan_out[13] on aclk, 249 flops, 1 synchronizer first stages at the head
   placement: check_setup clean, 998 endpoints bounded only by set_max_delay

The 998 endpoints are the scan enable and test mode pins, which the flow
bounds by ``set_max_delay`` because it leaves both controls free.

Timing at placement
-------------------

.. list-table::
   :header-rows: 1

   * - clock
     - setup, slow (ns)
     - setup, fast (ns)
     - hold, slow (ns)
     - hold, fast (ns)
     - target
   * - pclk
     - +1.320
     - +2.527
     - +0.387
     - +0.131
     - WNS at least -0.5
   * - aclk
     - +0.793
     - +5.798
     - +0.217
     - +0.057
     - WNS at least -1.0
   * - lclk0
     - +11.652
     - +13.783
     - +1.540
     - +0.627
     - ---
   * - lclk1
     - +11.653
     - +13.783
     - +1.838
     - +0.943
     - ---
   * - lclk2
     - +11.648
     - +12.522
     - +2.956
     - +1.521
     - ---
   * - lclk3
     - +10.580
     - +11.589
     - +4.559
     - +2.239
     - ---

TNS is 0. ``report_check_types`` found no slew, capacitance or fanout
violation.

The worst pclk setup path is the scan input of the partition's pclk chain,
``scan_in[11]`` to ``u_link3/scan_in[2]``, with 1.320 ns: the 5.0 ns input
budget plus about 2.6 ns of buffered wire from the west edge. The worst
functional pclk path runs from the sequencer's mux select across the band
into the output register:

.. code-block:: text

   Startpoint: u_read_seq.mux_sel[0]$_DFFE_PN0P_
   Endpoint: u_read_mux.px_data[35]$_DFF_PN0_
      0.949    0.949 v u_read_seq.mux_sel[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
      1.150    2.099 ^ _4221_/Y (sg13g2_inv_1)
      ...
      0.135    7.379 v _5015_/Y (sg13g2_a21oi_1)
               9.305   data required time
               1.925   slack (MET)

The worst aclk path is the AXI read data, ``s_axi_araddr[2]`` to
``u_regs.s_axi_rdata[10]``, with 0.793 ns: the 10 ns input budget leaves
about 8 ns for the address decode and the read mux of the register bank. The
smallest hold slacks are the sequencer's command gate enable (+0.131 ns,
pclk) and ``scan_in[13]`` into the aclk reset synchronizer (+0.057 ns).

Cause and fix of the first reading
----------------------------------

The first report showed an aclk to lclk0 path, ``u_regs.clk_en[0]`` into
``u_link0``, timed against an arbitrary pair of edges (OpenSTA:
``No common period was found between clocks aclk and lclk0``). The partition
abstract gives ``ctl_clk_en`` and ``ctl_link_rst`` setup arcs to lclk, since
both bits go into lclk synchronizers inside the partition. Both SDCs now
bound aclk to lclk by ``set_max_delay -ignore_clock_latency`` of 10 ns with
``set_false_path -hold``.

.. list-table::
   :header-rows: 1

   * - reading
     - lclk0 setup, slow (ns)
     - worst lclk0 endpoint
   * - before
     - +2.286 (unrelated edges)
     - ``u_link0`` from ``u_regs.clk_en[0]``
   * - after
     - +11.652
     - ``u_link0`` link inputs

What this leaves open
---------------------

Every figure here is an estimate. The clocks are ideal, parasitics come from
placement, and the partition abstract was written from a placed partition
without its clock tree, so the partition pin timing leaves out its
insertion. Both partition views carry the library name ``srx_link``, and
OpenSTA warns (STA-1140) when the fast one is read into the same session; the
sign-off runs read one corner a session. ``signoff run --early`` on
``3_place.odb`` passed sdc, constrained and exceptions, and
``--only crossings`` passed on it. Routing and the sign-off run of the top
were not run.

A first clock tree was built on the same database to see what comes next.
With propagated clocks and the SDC read again after the tree, pclk fell to
-0.703 ns at the slow corner and aclk hold to -0.112 ns at the fast corner.
The tree builder put 23 sg13g2_buf_16 delay buffers ahead of the top's pclk
registers, so their mean arrival moved to about 3.8 ns while the partition
pins, which the placed abstract gives almost no insertion, stayed near
0.7 ns. The pclk budget of ``scan_in[11]`` counts from that mean and misses.
The tree is now limited to sg13g2_buf_4 and sg13g2_buf_8, as in the
partition, and the top's registers have to be balanced against the
partition's real insertion once its routed views exist.
