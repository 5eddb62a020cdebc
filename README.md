# goatsucker-srx

goatsucker-srx is the four-link stitching receiver of an automotive display timing
controller, in IHP SG13G2. A head unit sends the four vertical stripes of a 5,760 x 1,080,
60 Hz cockpit panel over four links, each with its own recovered word clock, and the
receiver hands the 100 MHz panel clock side one raster-ordered stream of 4 pixels a cycle.
Each link lands in a hardened partition, `srx_link`, placed four times (`u_link0` to
`u_link3`) under the top, `srx_top`, with four two-port 1024x32 SRAMs in each partition.

![srx_top](runs/srx_top_route.png)

Two releases exist. Release 1.0 (commit 6a67fd1) is signed off at both levels. Release 1.1
is release 1.0 with one functional change, made as an ECO on its routed top: AXI4-Lite
writes honour `s_axi_wstrb`, so that a byte write to one field of a register (for example a
link reset in `CTRL` byte 1) no longer rewrites the other bytes. Its state is given under
Releases.

## Targets and results

Every figure below comes from one `make signoff` run in a clean clone of commit a7c02cd
that was fast-forwarded to commit 6a67fd1 before the top was built (the two differ only in
the top's post-route round and the pending list; the partition's flow reads neither, see
"Fifth full pass: the clean run" in `runs/closure.rst`), on the RTL frozen at commit
31a9c1e, unless the row says otherwise. A second `make signoff` from a clean clone of 6a67fd1 alone, with no change to its checkout, ended the same way (both levels SIGNOFF PASS, own checks 10 of 10, negatives shown, 153 minutes) with byte-identical final databases of both levels. The commits after 6a67fd1 change
records and documents only. `runs/index.rst` is the table of all runs.

| target (specification) | measured | run |
|---|---|---|
| 4 pixels per pclk while a line is served | 4.0 | testbench `+test=workload`, both whole runs |
| 4 pixels per lclk during a line's payload | 4.0 | the same runs |
| setup and hold clean in both modes, slow and fast | partition: setup +0.898 ns, hold +0.025 ns; top: setup +1.110 ns, hold +0.181 ns (timed with the partition's Liberty); flat over both levels: setup +1.110 ns, hold +0.025 ns (inside `u_link0`, into its SRAM) | `runs/srx_link_signoff.rst`, `runs/closure.rst`, `runs/own_checks.rst` |
| lclk skew 0.6 ns, insertion 2.7 ns from the partition pin | 0.447 ns, 2.524 ns (slow, flat) | `runs/own_checks.rst`, own clock-tree check |
| pclk skew 0.8 ns over top and partitions, insertion 5.1 ns | 0.686 ns, 3.722 ns (slow, flat); fourth pass 0.515 ns | `runs/own_checks.rst`, own clock-tree check |
| aclk skew 0.6 ns, insertion 2.7 ns | 0.233 ns, 1.924 ns (slow, flat); fourth pass 0.268 ns | `runs/own_checks.rst`, own clock-tree check |
| recovery and removal on every asynchronous reset pin, by domain | worst recovery +3.087 ns (pclk, slow), worst removal +0.442 ns (lclk, fast), flat | `doc/reset_and_clock_stop.rst`, own reset check |
| idle standard-cell power at most 15% of full load | 14.4% (top 32.8%, partitions 10.3 to 10.4%); fourth pass 14.5% | `runs/own_checks.rst`, own idle power check |
| static IR drop 1.5% per level | partition 0.04%, top 0.10% | both whole runs |
| partition utilization 52% | 52.4% | `runs/own_checks.rst`, own utilization check |
| link stop and restart at any point | passes on the RTL and on the synthesized and final netlists of both levels (gatesim) | testbench `+test=link_stop`, both whole runs |
| DRC and LVS with no waiver | partition: both pass, extra rules included; top: LVS passes, DRC passes with the kit's main rules (the release leaves the extra rules out over 10,000 cells); the kit's extra rules at the top: run on the third pass's GDS and again on the final layout: every deck that finished found no marker, but in neither run did the latch-up deck (LU.c) finish, so they have no verdict | both whole runs, `runs/closure.rst` |
| clock pin slew 150 ps at typical (sign-off limit) | partition: 95.9 ps; top: 56.0 ps, none of 967 pins over (fourth pass: 3 over, worst 208.6 ps) | both whole runs, `runs/closure.rst` |
| antenna ratios with the partitions' diodes not credited across their edge | 100 markers between 200 and 220, worst 208.3 (in the partition cell) and 206.2 in the top; none over 220 (own check, strict deck) | `runs/own_checks.rst`, strict antenna check |
| partition 14,000 cells, top 10,000 of its own (estimates) | placed cells: partition 15,323 (9,788 logic cells), top 10,402 (4,762 logic cells), 71,694 over the die | sign-off's placement figures, both whole runs |

## Status

Nothing is open in `signoff/pending`. Not judged by the sign-off command, or weak:

- the top's DRC in the sign-off runs uses the kit's main rules only. Two runs of the extra rules
  (`signoff/srx_top_drc_extra.toml`, patience 12), on the third pass's GDS and on the final
  one, found no marker in every deck that finished, but neither finished the latch-up deck
  (LU.c) before its session ended, so the top's extra rules have no verdict. The
  partition's own run checks the extra rules on its GDS;
- the post-route rounds are not an ECO that finds nothing: on the clean build the first
  round mends eight drivers' capacitance and gives eight data pins over 90% of the slew
  limit a buffer halfway, and both rounds set the partitions' pclk delay lines again
  (`runs/closure.rst`, "Fifth full pass: the post-route round");
- pclk skew rose from 0.515 to 0.686 ns of the 0.8 ns limit with the new tree step: the
  partitions' pclk leaves come up to 0.19 ns after the top's registers on the flow's
  routing, and the post-route round can only add delay to the early ones;
- idle power is 14.4% against the 15% limit, short of the tenth in hand that was aimed
  at: the top's free-running pclk tree is most of its idle power, and gathering its sinks
  near the pclk port congested global routing (`runs/closure.rst`); fast-corner hold is
  +0.025 ns flat, inside the partition, which was not rebuilt;
- the partition's surviving mutants 14, 23 and 103 are proved equivalent
  (`make mutant-proofs`). Mutant 5 (a link cut in the lclk cycle after a trailer commits the
  line good) is not: the interface now states that either outcome is allowed there, and why
  ("Link state"), so it stays a survivor that no test can tell apart;
- in release 1.1's bench, the top's mutant 104 (a setting reaching a frame start within the
  crossing window) is killed by a port-level test of the rule that the interface now fixes
  ("Trim and repack"). Mutant 14 (a deskew entry gate's test enable held at 0) survives the
  test-mode run: a checker of the clock gates' test enable killed it in simulation, but it
  reaches inside the design, which sign-off's design check rejects, and nothing at the
  ports shows one gate. The netlists' scan shift check exercises every gate's test enable;
- release 1.1's four strobe flops are plain flops on no scan chain, since the chains are
  frozen, so scan does not reach them or the selects that they drive;
- the Murphi models of the line handoff ran only to a depth bound (about 3 frames and 5
  lines), since the full state spaces did not finish in five minutes.

Release 1.0's RTL is frozen at commit 31a9c1e. Since the freeze, only the testbench, the
constraints' comments and the flow have changed; release 1.1's changes are the patches in
`eco/`.

## Releases

**Release 1.0** is the design at commit 6a67fd1 (table above). On the clean build's databases
`signoff run --release` gave `SIGNOFF PASS srx_link: 30 passed` and `SIGNOFF PASS srx_top: 31
passed` (`runs/closure.rst`, "Fifth full pass: release runs"). Its AXI slave ignores the
byte strobes: every write writes the whole register.

**Release 1.1** makes writes honour the byte strobes. A driver that cleared one link's reset
with a byte write to `CTRL` byte 1 blanked the panel on release 1.0, since the write also
cleared `PANEL_EN` and every link clock enable from whatever byte 0 carried. The change is an
ECO on release 1.0's routed top (`runs/srx_top_eco.rst`): `rtl/`, `tb/`, the constraints and
the flow are those of release 1.0, and the RTL and bench changes are patches in `eco/`. The
ECO copies the changed registers' new fan-in cones into the routed database, sweeps the old
ones, places the new cells with every other cell held, and routes only what changed. The
clock tree, ports, pins and outline are unchanged, and the partitions are release 1.0's.
Its sign-off configuration is `signoff/srx_top_eco.toml`.

Release 1.1 is not signed off and not declared. Its RTL and bench patches pass the bench
(`signoff run signoff/srx_top_eco.toml --only lock,design,bench`: 20 of 20, in CI too), and
a full sign-off of an earlier form of the ECO passed 25 checks, DRC, LVS, IR drop, frozen
placement and clock tree among them, and failed on faults that were then fixed
(`runs/srx_top_eco.rst`, "The first full preview's sign-off"). On the final form of the ECO,
the detailed router stayed at 7 markers in the clean build and at 4, beside two clock
trunks of release 1.0, in the working build, so no database of it has been signed off and no
own check has run on it (`runs/srx_top_eco.rst`, "Where it stands"). The same
clean build rebuilt release 1.0 from this series of commits byte for byte, with both levels
SIGNOFF PASS.

To build release 1.0 alone: `make signoff-1.0` (its databases are the same from this commit
as from 6a67fd1, since nothing that builds them has changed). To build release 1.1:
`make signoff`, which builds release 1.0, then the ECO, signs off `srx_link`, `srx_top` and
`srx_top_eco`, and runs the own checks on the ECO's database with their negative cases.
`make views` then writes the hand-off views of both releases' tops (`build/views`,
`build/views_eco`).

## Test

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's pytest, `signoff run --only lock,design,bench,coverage,mutants`
on both levels of release 1.0, `signoff run --only lock,design,bench` on release 1.1's ECO
configuration (`srx_top_eco`, with the patched RTL and bench), the partition's flow through
placement with the floorplan and scan checks (and their negative case), and `signoff run
--early` on both levels.

`make signoff` rebuilds both levels of release 1.0 from the RTL to GDS, with post-route
rounds on sign-off's own extraction (one for the partition, `make srx_link-eco`; two for the
top, `make srx_top-eco`), and runs the whole `signoff` on each. It then applies the release
1.1 ECO to the routed top (`make srx_top_eco`), runs the whole `signoff` on it, and runs the
project's own checks (`scripts/own/`, "Own sign-off checks" in `runs/own_checks.rst`) on the
ECO's database, writes the reset note's tables from them (`make reset-tables`) and runs the
checks' negative cases. `make signoff-1.0` runs release 1.0's sequence with its own checks
on release 1.0's top. After either, `make views` writes the hand-off views and reads each one
back (see "Hand-off views" in `doc/integration.rst`).
`make mutant-proofs` and `make mutant-proofs-negative` run the equivalence proofs of the
partition's surviving mutants (`tests/proofs/`). `make model` runs the Murphi models of the
line handoff outside CI ("Line handoff model" in `doc/handoff_model.rst`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts with the ihp-sg13g2
platform and the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD and OpenSTA, Yosys with its
built-in slang front end, SymbiYosys, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest and NumPy, and rumur (Debian package) for the models.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (release 1.0) |
| `eco/` | release 1.1: the RTL and bench patches, the ECO scripts and the ECO's design file |
| `tb/` | the self-checking top-level testbench (`srx_tb`, twelve runs) |
| `model/` | the Python reference model and the Murphi models |
| `tests/` | the model's pytest and its vectors (`tests/cases/`), and the mutant proofs (`tests/proofs/`) |
| `constraints/` | SDC of both levels and modes |
| `flow/` | ORFS configurations and hook scripts of both levels, and the hand-off view scripts |
| `scripts/` | floorplan check, wire RC fit, hand-off view rules and the project's own sign-off checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, reset and clock-stop note, handoff model |
| `runs/` | the run table, run records and layout pictures |
