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
   * - placed instances (first placement)
     - 7,060, of which 4 partitions, 2,296 buffers, 967 scan flops, 15 clock gates
   * - standard-cell area (first placement)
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

The table is the second placement, with the scan budgets below, on the RTL
of the same afternoon (7,087 instances, 2,323 buffers, 114,850 um2).

.. list-table::
   :header-rows: 1

   * - clock
     - setup, slow (ns)
     - setup, fast (ns)
     - hold, slow (ns)
     - hold, fast (ns)
     - target
   * - pclk
     - +2.515
     - +4.313
     - +0.393
     - +0.133
     - WNS at least -0.5
   * - aclk
     - +1.046
     - +5.919
     - +0.223
     - +0.059
     - WNS at least -1.0
   * - lclk0
     - +11.651
     - +13.783
     - +1.535
     - +0.625
     - ---
   * - lclk1
     - +11.650
     - +13.782
     - +1.771
     - +0.926
     - ---
   * - lclk2
     - +11.647
     - +13.781
     - +2.965
     - +1.520
     - ---
   * - lclk3
     - +11.645
     - +13.780
     - +4.260
     - +2.115
     - ---

TNS is 0. ``report_check_types`` found no slew, capacitance or fanout
violation.

The worst pclk path runs from the sequencer's mux select across the band into
the output register. The select fans out to all 120 bits of the tree, and the
placer's buffers carry it about 3 mm:

.. code-block:: text

   Startpoint: u_read_seq.mux_sel[0]$_DFFE_PN0P_
   Endpoint: u_read_mux.px_data[105]$_DFF_PN0_
      0.357    0.357 v u_read_seq.mux_sel[0]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
      0.607    0.964 ^ _4221_/Y (sg13g2_inv_1)
      0.518    1.482 ^ place4297/X (sg13g2_buf_8)
      1.195    2.678 ^ place4278/X (sg13g2_buf_2)
      1.727    4.405 v _4373_/Y (sg13g2_nand2b_1)
      ...
               9.312   data required time
               2.515   slack (MET)

The worst aclk path is the AXI read data, ``s_axi_araddr[2]`` to
``u_regs.s_axi_rdata[4]``, with 1.046 ns: the 10 ns input budget leaves
about 8 ns for the address decode and the read mux of the register bank. The
smallest hold slacks are the sequencer's command gate enable (+0.133 ns,
pclk) and ``scan_in[13]`` into the aclk reset synchronizer (+0.059 ns).

Cause and fix of the first readings
-----------------------------------

The first report showed an aclk to lclk0 path, ``u_regs.clk_en[0]`` into
``u_link0``, timed against an arbitrary pair of edges (OpenSTA:
``No common period was found between clocks aclk and lclk0``). The partition
abstract gives ``ctl_clk_en`` and ``ctl_link_rst`` setup arcs to lclk, since
both bits go into lclk synchronizers inside the partition. Both SDCs now
bound aclk to lclk by ``set_max_delay -ignore_clock_latency`` of 10 ns with
``set_false_path -hold``.

The worst pclk path of the first placement was ``scan_in[11]`` into
``u_link3/scan_in[2]`` (+1.320 ns), with the scan port carrying the 5.0 ns
budget of the pclk ports and 2.6 ns of buffered wire from the west edge. The
tester drives the chains only while they shift, so every scan port now has a
flat 2 ns budget, in the SDCs and in the signoff configuration.

.. list-table::
   :header-rows: 1

   * - reading
     - lclk0 setup, slow (ns)
     - pclk setup, slow (ns)
     - worst pclk endpoint
   * - first placement, first SDC
     - +2.286 (unrelated edges)
     - +1.320
     - ``u_link3/scan_in[2]``
   * - first placement, aclk to lclk bounded
     - +11.652
     - +1.320
     - ``u_link3/scan_in[2]``
   * - second placement, 2 ns scan budgets
     - +11.651
     - +2.515
     - ``u_read_mux.px_data[105]``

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
0.7 ns. The pclk budget of ``scan_in[11]``, still 5.0 ns in that run, counts
from that mean and misses.
The tree is now limited to sg13g2_buf_4 and sg13g2_buf_8, as in the
partition, and the top's registers have to be balanced against the
partition's real insertion once its routed views exist.
