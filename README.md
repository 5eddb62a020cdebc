# goatsucker-srx

goatsucker-srx is the four-link stitching receiver of an automotive display timing
controller, in IHP SG13G2. A head unit sends the four vertical stripes of a 5,760 x 1,080,
60 Hz cockpit panel over four links, each with its own recovered word clock, and the
receiver hands the 100 MHz panel clock side one raster-ordered stream of 4 pixels a cycle.
Each link lands in a hardened partition, `srx_link`, placed four times (`u_link0` to
`u_link3`) under the top, `srx_top`, with four two-port 1024x32 SRAMs in each partition.

![srx_top](runs/srx_top_route.png)

Both levels end in **SIGNOFF PASS** (`signoff run`, whole, at commit f4506ca's flow on a clean
build; `runs/srx_top_signoff.rst`, `runs/srx_link_signoff.rst`). `signoff/pending` is empty.
What the sign-off command does not judge, and what stays weak, is listed under Status.

## Targets and results

Figures come from the runs named beside them, on the RTL frozen at commit 31a9c1e, the
testbench of commit c03c802 and the flow of commit f4506ca (third full pass): `make signoff`
from a clean clone of ef1a6a8, then the two post-route rounds of f4506ca on its routed top
(only the rounds changed between the two), both whole runs made in a checkout of f4506ca with
`--record`. Each run record in `runs/` gives its tool lines. `runs/index.rst` is the table
of all runs.

| target (specification) | measured | run |
|---|---|---|
| 4 pixels per pclk while a line is served | 4.0 | testbench `+test=workload`, `signoff run --only bench` |
| 4 pixels per lclk during a line's payload | 4.0 | the same run |
| setup and hold clean in both modes, slow and fast | partition: setup +0.898 ns, hold +0.025 ns; top: setup +0.697 ns, hold +0.090 ns (the top timed with the partition's Liberty); flat over both levels: setup +0.697 ns, hold +0.025 ns | `runs/srx_link_signoff.rst`, `runs/srx_top_signoff.rst` (third full pass), `runs/own_checks.rst` |
| lclk skew 0.6 ns, insertion 2.7 ns from the partition pin | 0.447 ns, 2.524 ns (slow, flat) | `runs/own_checks.rst`, final databases |
| pclk skew 0.8 ns over top and partitions, insertion 5.1 ns | 0.658 ns, 3.711 ns (slow, flat) | `runs/own_checks.rst`, final databases |
| aclk skew 0.6 ns, insertion 2.7 ns | 0.593 ns, 2.363 ns (slow, flat), 7 ps inside the skew target | `runs/own_checks.rst`, final databases |
| recovery and removal on every asynchronous reset pin, by domain | worst recovery +2.116 ns (pclk, slow), worst removal +0.442 ns (lclk, fast), flat | `runs/own_checks.rst`, final databases |
| idle standard-cell power at most 15% of full load | 14.97% (top 35.9%, partitions 10.3 to 10.5%), from 21.7% in the first full pass and 14.7% in the second | `runs/own_checks.rst`, idle power |
| static IR drop 1.5% per level | partition 0.04%, top 0.06% | `runs/srx_link_signoff.rst`, `runs/srx_top_signoff.rst` |
| partition utilization 52% | 52.4% | `runs/own_checks.rst`, utilization |
| link stop and restart at any point | passes on the RTL and on the synthesized and final netlists of both levels (gatesim) | testbench `+test=link_stop`, both whole runs |
| DRC and LVS with no waiver | partition: both pass, extra rules included; top: LVS passes, DRC passes with the kit's main rules (its extra rules are left out at the top, as at a release) | `runs/srx_link_signoff.rst`, `runs/srx_top_signoff.rst` |
| clock pin slew 150 ps at typical (sign-off limit) | top: at most 125.9 ps, 0 of 967 pins over (was 383.9 ps, 16 pins, in the second pass) | `runs/srx_top_signoff.rst` |
| antenna ratios with the partitions' diodes not credited across their edge | 68 markers between 200 and 220, worst 219.4; none over 220 (own check, strict deck) | `runs/own_checks.rst`, strict antenna |
| partition 14,000 cells, top 10,000 of its own | 9,788 and 4,762 logic cells (no logic is added to reach a size) | `runs/srx_link_synth.rst`, `runs/srx_top_synth.rst` |

## Status

Both levels pass the whole `signoff` run: `srx_link` with 29 checks passed (a clean rebuild
reproduced run F's figures exactly) and `srx_top` with 30 (`runs/srx_top_signoff.rst`,
third full pass). The project's own checks (`make own-checks`: flat timing, clock skew and
insertion, recovery and removal, clock slew, utilization, scan shift of all 14 chains, the
four-state run, idle power, TopMetal2 spacing and the strict antenna deck) all pass on the final databases (10 passed, 0 failed), and
each fails on its bad input (`make own-checks-negative`: 10 shown, 0 not shown).

Not judged by the sign-off command, or weak:

- the kit's extra DRC rules (minimum areas, front end, latch-up) are not run at the top,
  where they did not finish in three hours; the partition's own run checks them;
- the strict antenna deck finds ratios between the kit's 200 and the 220 that the sign-off
  command's guidance lets stand (worst 219.4), none over 220;
- margins are small in places: aclk skew 0.593 ns against 0.6, idle power 14.97% against
  15%, fast-corner hold +0.025 ns flat;
- the top's post-route rounds turn over-padded delay cells into buffers and mend capacitance
  by hand, because the flow's hold repair at global route pads the partition inputs by
  about 2 ns that sign-off does not ask for (the cause was not found; see
  `runs/srx_top_signoff.rst`);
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
(and their negative case), and `signoff run --early` on both levels. From a clean clone
of commit 4f3d0e2 with an empty HOME, `.ci/run` passed all 8 steps in 807 s on this machine
(run beside the strict antenna check); the commits after it change documents only.

`make signoff` rebuilds both levels from the RTL to GDS, with post-route rounds on
sign-off's own extraction (one for the partition, `make srx_link-eco`; two for the top,
`make srx_top-eco`), runs the whole `signoff` on each, and then the project's own checks
(`scripts/own/`, "Own sign-off checks" in `runs/own_checks.rst`) and their negative cases.
It ran from a clean clone of commit ef1a6a8 in 77 minutes up to the end of the top's
sign-off, which then failed (one post-route round: three pins over 300 fF, and the
record check on the moved setup figure), so that run stopped before the own checks. The
landed layouts are that build with the top's two rounds of f4506ca run on it; `make
signoff` at a later commit has not been run end to end in one go. `make model` runs the
Murphi models of the line handoff outside CI ("Line handoff model" in
`doc/handoff_model.rst`).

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
