# goatsucker-srx

goatsucker-srx is the four-link stitching receiver of an automotive display timing
controller, in IHP SG13G2. A head unit sends the four vertical stripes of a 5,760 x 1,080,
60 Hz cockpit panel over four links, each with its own recovered word clock, and the
receiver hands the 100 MHz panel clock side one raster-ordered stream of 4 pixels a cycle.
Each link lands in a hardened partition, `srx_link`, placed four times (`u_link0` to
`u_link3`) under the top, `srx_top`, with four two-port 1024x32 SRAMs in each partition.

![srx_top](runs/srx_top_route.png)

This is release 1.1. It is release 1.0 (commit 6a67fd1) with AXI4-Lite writes that honour
`s_axi_wstrb`, three repairs of the link and frame-start rules and one of the top's floorplan,
with both levels laid out again (`runs/release_1_1.rst`):

- a link that returns while no other link is live is served from the second `px_frame_sync`
  after its lock rises, its reset is cleared or its clock enable is set: the frame timer lets
  one expiry pass for each return of a link that has lock but is not yet live, and never two
  expiries in a row, so a lock that keeps bouncing cannot stop `px_frame_sync`;
- a line that a header cuts before any word of it arrived is dropped with no tag and no
  count, whatever cycles without a word lie between the two headers;
- a deskew lane that gives up its marker for room keeps only the word being written, so it is
  never left `DESKEW_DEPTH` words behind the next marker row;
- the top's three channels are 24.96 um (one was 25.44 um, over the 25 um limit), and the
  south band is 166 um tall;
- the partition puts an antenna diode beside every SRAM input and every input port gate on
  a net whose pins span 60 um or more, since the strict antenna deck read ratios up to 257 at
  SRAM address inputs that the router's check passed;
- the post-route rounds size up a partition clock leaf near the clock pin slew limit, size up
  the top's clock buffers that feed late registers over slow nets, and put delay ahead of a
  top clock gate whose registers come early.

## Targets and results

Every figure below comes from the third build of release 1.1 (`runs/release_1_1.rst`, "The
third build: frame timer bound"): one uninterrupted `make signoff` from a clean clone of commit
e338be4, run to its end with no change to the checkout, which built both levels from RTL, signed
them off and ran the channel check, the own checks and their negative cases. The commits after
e338be4 change records and documents, and one changes the testbench: 6d0beb1 adds `+test=bad_lines`,
four bad lines in a row taking a live link to search. On the replaced machine an uninterrupted
`make signoff` of 614a345, whose build inputs are those of e338be4, gave the same figures, and on
its databases the sign-off runs, `signoff run --release` and the own checks of both levels ran
again with the testbench of 6d0beb1 and passed (`runs/release_1_1.rst`, "Bad lines in a row").
`runs/index.rst` is the
table of all runs, and release 1.0's figures are in `runs/closure.rst`.

| target (specification) | measured | run |
|---|---|---|
| 4 pixels per pclk while a line is served | 4.0 | testbench `+test=workload`, both sign-off runs |
| 4 pixels per lclk during a line's payload | 4.0 | the same runs |
| setup and hold clean in both modes, slow and fast | partition: setup +0.955 ns, hold +0.060 ns; top: setup +0.490 ns, hold +0.089 ns (timed with the partition's Liberty); flat over both levels: setup +0.490 ns, hold +0.060 ns (fast, both modes) | sign-off runs, own flat timing check |
| lclk skew 0.6 ns, insertion 2.7 ns from the partition pin | 0.430 ns, 2.328 ns (slow, flat) | own clock-tree check |
| pclk skew 0.8 ns over top and partitions, insertion 5.1 ns | 0.673 ns, 3.470 ns (slow, flat) | own clock-tree check |
| aclk skew 0.6 ns, insertion 2.7 ns | 0.578 ns, 2.381 ns (slow, flat; sign-off's port skew 0.404 ns against its 0.6 ns) | own clock-tree check |
| recovery and removal on every asynchronous reset pin, by domain | worst recovery +3.140 ns (pclk, slow), worst removal +0.479 ns (lclk, fast), flat, 3,132 timed pins and 10,120 tied of 13,252 | `doc/reset_and_clock_stop.rst`, own reset check |
| idle standard-cell power at most 15% of full load | 14.4% (3.842 of 26.676 mW; top 32.6%, partitions 10.3%) | own idle power check |
| static IR drop 1.5% per level | partition 0.072%, top 0.071% | sign-off runs |
| partition utilization 52% | 51.9% (65.6% of the free rows outside the halos) | own utilization check |
| top channels at most 25 um | 24.96 um each, margins 22.08 and 23.04 um, measured on the top's final layout | `make srx_top-check` |
| link stop and restart at any point | passes on the RTL and on the synthesized and final netlists of both levels (gatesim), `+test=timer_return` for a link returning alone, and `+test=timer_bounce` for a link whose lock, reset or clock enable keeps coming back with no link live (longest gap between frame starts 2 x `FRAME_PERIOD`) | testbench `+test=link_stop`, sign-off runs |
| DRC and LVS with no waiver | partition: both pass, extra rules included; top: LVS passes, DRC passes with the kit's main rules (the extra rules are left out at the top, see Status) | sign-off runs |
| clock pin slew 150 ps at typical (sign-off limit) | partition: 138.3 ps; top: 70.4 ps | sign-off runs |
| antenna ratios with the partitions' diodes not credited across their edge | 40 markers over 200, none over the 220 that may stand, worst 210.6 at one place in the top (x 2,283.4 um), the others 201.5 inside the partition cell at two places in each SRAM (first build: 56 over 220, worst 257.0) | own strict antenna check |
| partition 14,000 cells, top 10,000 of its own (estimates) | placed cells: partition 15,205 (9,559 logic cells), top 10,262 (4,858 logic cells), 71,082 placed cells over the die | sign-off's figures |

## Status

Both levels of release 1.1 pass the sign-off command (`SIGNOFF PASS srx_link: 30 passed`, `SIGNOFF PASS srx_top: 31 passed`), all ten own checks pass (`own checks: 10 passed, 0 failed`), and each of the ten negative cases fails as it must, all in one uninterrupted `make signoff` (Targets and results). `signoff/pending` is empty, and `signoff run --release` passes at both levels on the same databases. With `+test=bad_lines` the sign-off runs, the release runs and the own checks passed again at both levels, and the negative cases failed as they must, on the databases of a later uninterrupted build of 614a345 with the same figures. Not judged by the sign-off command, or weak, besides:

- the top's DRC in the sign-off runs uses the kit's main rules only. The kit's extra rules
  were not run on release 1.1's top. On release 1.0's top two runs found no marker in every
  deck that finished but never finished the latch-up deck (`runs/closure.rst`). The
  partition's own run checks the extra rules on its GDS;
- the flat aclk skew is 0.578 ns of the 0.6 ns limit (0.233 ns in release 1.0): the register
  bank's gated branch spans the band, and its registers at the west end hang from a buffer
  about 1.1 mm away;
- the top's rounds balance each partition's pclk pin by adding delay only, on timing whose
  extraction no longer fits the nets that the round has changed: the first round put delay
  cells ahead of `u_link3` that the second round read 0.24 ns late (its leaves at 3.195 ns
  against 2.949 to 2.962 ns for the others), and flat pclk skew is 0.673 ns of 0.8 ns with it;
- the strict antenna deck still reads 40 markers over 200, within the ratio of 220 that may
  stand: 32 at 201.5 at two places in each SRAM (x 329.3 and 1,135.17 um in the partition) and
  8 at 210.6 in the top (x 2,283.4 um, at a read mux gate); their nets were not traced;
- the sign-off figures in `runs/signoff.csv` were recorded by `--record` runs of the figure
  checks: the partition's on the second build, whose partition the third build reproduced,
  and the top's on a preview of the third build's top at the same RTL and flow inputs, which
  the uninterrupted run then reproduced (`record` 17 of 17 at both levels);
- the partition's surviving mutants 14, 23 and 104 are proved equivalent
  (`make mutant-proofs`, run on this commit's RTL: 3 passed). Mutant 5 (a link cut in the lclk
  cycle after a trailer commits the line good) is a survivor that the interface allows ("Link
  state"). Mutants 20 and 106 hold the deskew's all-idle decode off, so that every valid word
  is written to the lane FIFOs: by reasoning, the extra rows are idle on every lane and
  dropped after deskew, so nothing at the ports shows them; no proof was written;
- in the top's bench, mutant 14 (a deskew entry gate's test enable held at 0) survives the
  test-mode run, since nothing at the ports shows one gate; the netlists' scan shift check
  exercises every gate's test enable. Mutant 27 (the deskew's give-up held on for lane 1
  whenever its FIFO is full at a write) survives: by reasoning, not proved, with lane skew
  within the specified `DESKEW_DEPTH - 2` words no lane is full outside a wait at a marker;
- markers closer than `2 x DESKEW_DEPTH - 2` written words (lines of fewer than 19 payload
  words) can make the link align with its lanes a line apart; the interface states the
  spacing, and no test covers it;
- the hand-off views were written and read back by `make views` on the third build's
  databases (`VIEWS PASS: 24 figures, 0 failures`), and `make views-negative` showed the read-back
  failing on a doctored SDC (1 failure) and a swapped SPEF (6 failures); these views are not committed;
- the Murphi models of the line handoff ran only to a depth bound (about 3 frames and 5
  lines), since the full state spaces did not finish in five minutes, and they do not follow
  the design's rule for dropping held lines (`doc/handoff_model.rst`).

## Releases

**Release 1.0** is commit 6a67fd1, signed off at both levels (`runs/closure.rst`). Its AXI
slave ignores the byte strobes: every write writes the whole register. Its layout predates
the repairs above, and its middle channel is 25.44 um wide.

**Release 1.1** is this series of commits: both levels pass the sign-off command and the own checks (Status). The byte strobes were first built as an ECO on
release 1.0's routed top (`runs/srx_top_eco.rst`), which never reached a signed-off
database. Since the repairs change the partition too, both levels were laid out again with
the strobes in `rtl/` and `tb/`. The ECO's scripts, patches and configuration stay in `eco/`,
outside the Makefile and CI. They run at commit 26598d9, where the Makefile includes
`eco/eco.mk`.

## Test

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's pytest, `signoff run --only lock,design,bench,coverage,mutants`
on both levels, the partition's flow through placement with the floorplan and scan checks
(with the top's channels computed from its settings and the placed partition's width) and
their negative cases, and `signoff run --early` on both levels.

`make signoff` builds both levels from the RTL to GDS, with post-route rounds on sign-off's
own extraction (one for the partition, `make srx_link-eco`; two for the top, `make
srx_top-eco`), runs the whole `signoff` on each, measures the top's channels on its final
layout (`make srx_top-check`), runs the project's own checks (`scripts/own/`, "Own sign-off
checks" in `runs/own_checks.rst`), writes the reset note's tables from them (`make
reset-tables`) and runs the checks' negative cases. `make views` then writes the hand-off
views and reads each one back (see "Hand-off views" in `doc/integration.rst`). `make
mutant-proofs` and `make mutant-proofs-negative` run the equivalence proofs of the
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
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench (`srx_tb`, twelve runs) |
| `model/` | the Python reference model and the Murphi models |
| `tests/` | the model's pytest and its vectors (`tests/cases/`), and the mutant proofs (`tests/proofs/`) |
| `constraints/` | SDC of both levels and modes |
| `flow/` | ORFS configurations and hook scripts of both levels, and the hand-off view scripts |
| `scripts/` | floorplan check, wire RC fit, hand-off view rules and the project's own sign-off checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `eco/` | the byte-strobe ECO on release 1.0's routed top, outside the build (runs at commit 26598d9) |
| `doc/` | specification, interface, design review, integration notes, reset and clock-stop note, handoff model |
| `runs/` | the run table, run records and layout pictures |
