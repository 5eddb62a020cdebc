Release 1.1: the byte-strobe ECO on the routed top
===================================================

This record is of the byte-strobe ECO on release 1.0's routed top, whose scripts and patches
run at commit 26598d9 (where its configuration was ``signoff/srx_top_eco.toml``). No database
of it was signed off, and release 1.1 was then laid out afresh with the strobes and four
repairs in its sources (``release_1_1.rst``). The ECO's files stay in ``eco/``, outside the
build and CI.

The ECO makes AXI4-Lite writes honour ``s_axi_wstrb`` (interface, "Registers"). It is a
functional ECO on release 1.0's routed top: ``rtl/``, ``tb/``, the constraints and the flow
stay as they are, so ``make`` still builds release 1.0's databases, and the RTL and bench
changes are the patches ``eco/srx_regs.patch`` and ``eco/srx_tb.patch``, which ``make
eco-src`` applies to a copy under ``build/eco/src``. The partitions do not change: the ECO's
top reads release 1.0's partition views and GDS.

How the ECO is made
-------------------

The stage is ``make srx_top_eco`` (``eco/eco.mk``), in four steps.

#. The patched RTL is synthesized with the top's own settings (``FLOW_VARIANT=eco``).
#. ``eco/eco_patch.py`` compares each register's next-state function in the patched netlist
   with the one in release 1.0's final netlist. Registers are matched by name, or, where
   synthesis named a register after another of its nets, by the net that it drives. Each
   cone is evaluated on 16,384 random patterns of its leaves (registers, ports, constants),
   and a register whose function differs has changed: 173 bank registers, and the four new
   strobe flops. A gate of a new cone is taken from the release where a net of the release
   computes the same function, proved by a truth table over their common leaves (16 at
   most), and copied otherwise: 454 cells copied, 139 nets of the release taken.
#. ``eco/eco_apply.tcl`` works on release 1.0's ``6_final.odb``: it creates the copied cells
   and the strobe flops, joins the changed registers' ``D`` pins to their new cones and
   sweeps the gates that then drive nothing (442 cells of the old cones, their hold buffers
   and diodes among them). A net of the release that new cells read drives them through a
   buffer of their own beside its driver. New cells go to the centre of their loads, from
   the registers back, and each strobe flop beside the capture gate's leaf that it joins,
   with the fewest sinks. Every cell of the release is locked while the new ones are
   legalized. Slew, capacitance, fanout, setup and hold are then repaired on the release's
   sign-off extraction for the nets that kept their pins and on placement estimates for the
   rest, with every cell but the larger buffers barred, so that no cell of the release is
   resized. The nets whose pins changed lose their wires and are routed again by an
   incremental global route and the detailed router.
#. ``eco/eco_antenna.tcl``, in a session of its own, puts a diode beside each pin over the
   antenna ratio and routes its net again, until the check is clean; then fill. The flow's
   own finishing steps write ``6_final.odb``, its netlist and the GDS.

The sign-off configuration ``signoff/srx_top_eco.toml`` includes the same locked limits and
the top's common settings, names the patched RTL as its design and the patched netlist as
``files.synth``, and holds release 1.0's routed top under ``[frozen]`` with ports, pins, pin
order, outline, clock tree and placement kept. Its ``except`` list names the four strobe
flops (new sinks of the capture gate's tree) and the swept cells, which
``eco/frozen_except.py`` writes from the ECO's list of changes.

What failed on the way
----------------------

Each fault below was seen on a preview of the ECO in the working build, whose release 1.0
top is byte-identical to the clean build's.

* The first synthesis of the patched RTL merged the byte strobes into the bank's hold
  multiplexers after Yosys had named the registers, so 79 bank registers came out with
  anonymous names, and 18 of them could not be matched to the release by any net. The RTL
  patch was rewritten with one ``if`` for each byte, which gives the enables before the
  registers are named.
* A structural comparison of the cones called 451 of 967 registers changed, most of them in
  the sequencer and the read mux, whose logic ABC had only mapped differently. Comparing
  the functions on random patterns found the 173 that the patch changes.
* Copied in whole, the cones took 689 cells. Taking the nets that the release already
  computes brought that to 446, then 454 once each taken net had to be proved equal.
* With each new cell at the centre of all its pins, the gates sat halfway between the write
  channel at the west end and the bank registers in mid-band, so the long wires doubled:
  global routing took 30 minutes and the fourth detailed-route pass started from 2,964
  violations. At the centre of their loads, global routing took about 6 minutes, and the
  router ended with no violation after its sixth pass.
* ``global_route -end_incremental`` stopped with a segmentation fault in
  ``GlobalRouter::updateDirtyRoutes`` when the swept cells' nets were destroyed before it.
  Those nets now lose their wires after it, and go only before the database is written.
* ``repair_antennas`` stopped with a segmentation fault in ``RepairAntennas::setDiodeLoc``
  (``dbInst::getBBox``), in the ECO's session and again in a fresh one on the routed ECO
  database. The diodes are now placed by ``eco/eco_antenna.tcl``.
* The first full sign-off of a preview failed four checks. ``equiv`` found
  ``u_regs.cfg_height[0]`` and ``u_regs.cfg_width[0]`` wrong: two nets that the random
  patterns had matched differed in about one pattern in 16,000, which is why a taken net must
  now be proved. ``gatesim`` failed the strobe run on the final netlist, from the same bits.
  ``electrical`` and ``slack`` read 1,365 fF on a placement buffer of the release, slews up
  to 15.9 ns, fanouts up to 20 and a setup miss of 6.4 ns, on release nets that new cones
  read along the band, since the ECO had no repair yet. The repairs were added. Holding the
  release's cells by ``dont_touch`` stopped ``repair_design`` with RSZ-3006 (no buffer can
  go in front of a held pin), which led to the buffer beside each read net's driver.
* The targets set first, from the estimate alone (675 cells added, 672 removed, 1,485 nets
  rerouted), were missed on that preview: 3,407 nets rerouted, since the detailed router
  reroutes neighbouring nets while it clears its violations. The targets were set again
  before the clean build's run, from the same estimate with the buffers of the final method
  and the router's factor measured on release 1.0's own post-route rounds (3.6), with 25%
  in hand. They are therefore not an independent prediction of the first method's result.

The first full preview's sign-off
---------------------------------

The first preview that reached a full sign-off run had the cone copy with taken nets matched
on random patterns alone, and no repairs (working build, ``signoff run
signoff/srx_top_eco.toml``, 9 minutes 46 seconds):

.. code-block:: text

   SIGNOFF FAIL srx_top_eco (not signed off): 25 passed; failed: gatesim, equiv, rtl, slack, electrical, goals, record; not applicable: rebuilt, faults
   FAIL  equiv        fail registers: 2 of 971 registers' next states differ from the synthesised netlist: u_regs.cfg_height[0], u_regs.cfg_width[0]
   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 45 pins over; worst place3948/X 1365 fF (at most 300)
   FAIL  slack        fail setup/func/slow_1p08V_125C: -6.3554 ns (at least 0), s_axi_awaddr[5] to u_regs.trim_value[15]$_DFFE_PN0P_/D
   PASS  frozen       7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  mutants      2 of 2 items passed (survivor 14, srx_link.sv:80)

Its other figures: hold +0.099 ns, 37.40 mW (release 1.0: 37.28 mW), IR drop and routing
passed, 662 cells added, 423 removed, none moved or resized, 3,407 nets rerouted. The
``record`` check failed because ``runs/signoff.csv`` has no row for ``srx_top_eco`` yet. The
faults that it showed are fixed as given above.

Where it stands
---------------

The clean build for release 1.1 was started at 19:23 in a fresh clone of commit 7491c24 and
fast-forwarded as the ECO stage was written; none of the later commits changes a file that
release 1.0's flow reads. It rebuilt release 1.0 with ``make signoff``: ``SIGNOFF PASS
srx_link: 29 passed`` and ``SIGNOFF PASS srx_top: 31 passed``, with final databases
byte-identical to release 1.0's (top ``e968526c``, partition ``40791fce``), in 116 minutes.
The partition's ``lock`` check was not applicable there, because the clone lay outside the
folder that holds the locked limits until a link to them was made; the top's run passed it.

Its ECO stage was stopped and started again as each fault above was found. With the final
method (commit 8df6869: buffers on the read nets, repairs, seeded router), ``make
srx_top_eco`` in the clean clone placed and repaired the ECO (454 cells copied, 4 strobe
flops, 442 swept, 249 read-net buffers, 42 repair buffers, 130 hold buffers, none of the
release resized; setup +1.169 ns and hold +0.080 ns on the estimate) and routed 1,575 nets.
The detailed router came down to 7 markers by its twelfth pass and stayed there through
its fourteenth, as it had in the working build without the seed. What the 7 markers are was
not seen, since the router writes its report only at its end. So no database of the final
method has been signed off, the ECO's own checks have not run on it, and release 1.1 is not
declared.

A last run of the final method in the working build (commit 35d311e, router bounded at 20
passes, then the nets that the remaining markers name routed again) gave the same passes
as the clean build: 16,983, 2,739, 2,271, 535, 134, 65, 41 markers, then 7 from the twelfth
pass to the eighteenth, and 4 after the twentieth. The 4 markers named four nets: the data
net ``_1885_``, the buffer net ``net3908`` and two clock trunks of release 1.0,
``clknet_0_u_read_seq.u_wait_gate.gclk`` and ``clknet_1_0_0_pclk_regs``, so the new wires
crowd the trunks near the bank. With those four nets' wires taken off, the router began at
81 markers and stayed at 19 from its fourth pass. All four lay within 5 um of each other on Metal2, at
x = 1,922 um, y = 58 to 63 um (two Metal2 spacing markers between ``net3908`` and the pclk
trunk, two shorts between ``_1885_`` and the wait-gate trunk), so one crowded spot of pin
access holds the route. The run was stopped there, at the end of the session. The next step
is to see which new cell sits at that spot and keep new cells away from it, or leave room
around it, before the route.
