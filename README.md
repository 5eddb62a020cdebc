# goatsucker-srx

goatsucker-srx is the four-link stitching receiver of an automotive display timing
controller, in IHP SG13G2. A head unit sends the four vertical stripes of a 5,760 x 1,080,
60 Hz cockpit panel over four links, each with its own recovered word clock, and the
receiver hands the 100 MHz panel clock side one raster-ordered stream of 4 pixels a cycle.
Each link lands in a hardened partition, `srx_link`, placed four times (`u_link0` to
`u_link3`) under the top, `srx_top`, with four two-port 1024x32 SRAMs in each partition.

![srx_top](runs/srx_top_route.png)

The design is **not signed off**. The open items are listed in `signoff/pending` and below.

## Targets and results

Figures come from the runs named beside them, on the RTL frozen at commit 31a9c1e, the
testbench of commit c03c802 and the flow of commit 828926d (second full pass); each
run record in `runs/` gives its tool lines. `runs/index.rst` is the table of all runs.

| target (specification) | measured | run |
|---|---|---|
| 4 pixels per pclk while a line is served | 4.0 | testbench `+test=workload`, `signoff run --only bench` |
| 4 pixels per lclk during a line's payload | 4.0 | the same run |
| setup and hold clean in both modes, slow and fast | partition: setup +0.898 ns, hold +0.025 ns; top: setup +0.492 ns, hold +0.068 ns (the top timed with the partition's Liberty); flat over both levels: setup +0.492 ns, hold +0.025 ns | `runs/srx_link_signoff.rst` (run F), `runs/srx_top_signoff.rst` (third whole run), `runs/own_checks.rst` |
| lclk skew 0.6 ns, insertion 2.7 ns from the partition pin | 0.447 ns, 2.524 ns (slow, flat) | `runs/own_checks.rst`, final databases |
| pclk skew 0.8 ns over top and partitions, insertion 5.1 ns | 0.675 ns, 3.765 ns (slow, flat) | `runs/own_checks.rst`, final databases |
| aclk skew 0.6 ns, insertion 2.7 ns | 0.482 ns, 2.396 ns (slow, flat) | `runs/own_checks.rst`, final databases |
| recovery and removal on every asynchronous reset pin, by domain | worst recovery +2.993 ns (pclk, slow), worst removal +0.442 ns (lclk, fast), flat | `runs/own_checks.rst`, final databases |
| idle standard-cell power at most 15% of full load | 14.7% (top 35.0%, partitions 10.3 to 10.5%), from 21.7% in the first full pass | `runs/own_checks.rst`, idle power |
| static IR drop 1.5% per level | partition 0.04%, top 0.06% | `runs/srx_link_signoff.rst`, `runs/srx_top_signoff.rst` |
| partition utilization 52% | 52.4% | `runs/own_checks.rst`, utilization |
| link stop and restart at any point | passes on the RTL and on the synthesized and final netlists of both levels (gatesim) | testbench `+test=link_stop`, both whole runs |
| DRC and LVS with no waiver | partition: both pass, extra rules included; top: LVS passes, DRC passes with the kit's main rules (its extra rules are left out at the top, as at a release) | `runs/srx_link_signoff.rst`, `runs/srx_top_signoff.rst` |
| partition 14,000 cells, top 10,000 of its own | 9,788 and 4,762 logic cells (no logic is added to reach a size) | `runs/srx_link_synth.rst`, the top's third whole run |

## Status

The project's own checks (`make own-checks`) all pass on the final databases of both
levels: flat timing, clock skew and insertion, recovery and removal, clock slew,
utilization, scan shift of all 14 chains, the four-state run, idle power and TopMetal2
spacing, and each fails on its bad input (`make own-checks-negative`).

The link partition `srx_link` has a whole `signoff` run that ends in SIGNOFF PASS
(`runs/srx_link_signoff.rst`, run F). The top `srx_top` ends in SIGNOFF OPEN: 28 checks
pass, timing, DRC, LVS, power, IR drop, levels and gate simulation included, and two stay
open (`runs/srx_top_signoff.rst`, third whole run). The design is therefore not signed
off. Open items, each with its figure and cause, are in `signoff/pending`:

- top clocks: 16 of 967 register clock pins over 150 ps of slew at the typical corner
  (worst 384 ps), on leaves that the tree builder left up to 1.1 mm from their loads;
- top electrical: 3 pins over the 300 fF capacitance limit at the slow corner (worst
  325 fF);
- the kit's extra DRC rules (minimum areas, front end, latch-up) are not run at the top,
  where they did not finish in three hours; the partition's own run checks them;
- the Murphi models of the line handoff ran only to a depth bound (about 3 frames and 5
  lines), since the full state spaces did not finish in five minutes;
- the partition is 9,788 logic cells against the planned 14,000 even at the largest
  accepted `DESKEW_DEPTH` (12), and the top 4,762 against 10,000.

The RTL is frozen at commit 31a9c1e. A later RTL change needs a reason from a report, a review
or a failing test. Since the freeze, only the testbench and the flow have changed.

## Test

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's pytest, `signoff run --only lock,design,bench,coverage,mutants`
on both levels, the partition's flow through placement with the floorplan and scan checks
(and their negative case), and `signoff run --early` on both levels. From a clean clone of
commit cb1d3a4 with an empty HOME, `.ci/run` passed all 8 steps in 650 s on this machine. `make signoff` rebuilds both levels from the RTL to GDS, with one post-route round
on sign-off's own extraction at each level (`make srx_link-eco`, `make srx_top-eco`), runs the whole
`signoff` on each, and then the project's own checks (`scripts/own/`, "Own sign-off checks"
in `runs/own_checks.rst`). `make model` runs the Murphi models of the line handoff outside
CI ("Line handoff model" in `doc/handoff_model.rst`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. It also uses OpenROAD-flow-scripts with the ihp-sg13g2
platform and the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD and OpenSTA, Yosys with its
built-in slang front end, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and
rumur (Debian package) for the models.

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench (`srx_tb`, twelve runs) |
| `model/` | the Python reference model and the Murphi models |
| `tests/` | the model's pytest and the vectors it generates (`tests/cases/`) |
| `constraints/` | SDC of both levels and modes |
| `flow/` | ORFS configurations and hook scripts of both levels |
| `scripts/` | floorplan check and the project's own sign-off checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes, handoff model |
| `runs/` | the run table, run records and layout pictures |
