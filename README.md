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

Figures come from the runs named beside them, on the RTL frozen at commit 31a9c1e and the
flow of commit bc439ff (partition) and dc45454 (top); each run record in `runs/` gives its
tool lines. `runs/index.rst` is the table of all runs.

| target (specification) | measured | run |
|---|---|---|
| 4 pixels per pclk while a line is served | 4.0 | testbench `+test=workload`, `signoff run --only bench` |
| 4 pixels per lclk during a line's payload | 4.0 | the same run |
| setup and hold clean in both modes, slow and fast | partition: setup +0.872 ns, hold +0.023 ns; top: setup +0.384 ns, hold +0.090 ns (the top timed with the partition's Liberty) | `runs/srx_link_signoff.rst` (run E), `runs/srx_top_signoff.rst` |
| lclk skew 0.6 ns, insertion 2.7 ns from the partition pin | 0.454 ns, 2.500 ns (slow, flat) | `runs/own_checks.rst`, final databases |
| pclk skew 0.8 ns over top and partitions, insertion 5.1 ns | 1.069 ns skew, 4.206 ns insertion (slow, flat on the final layouts): skew missed | `runs/own_checks.rst`, final databases |
| aclk skew 0.6 ns, insertion 2.7 ns | 0.894 ns skew, 2.563 ns insertion (slow, flat): skew missed | `runs/own_checks.rst`, final databases |
| recovery and removal on every asynchronous reset pin, by domain | worst recovery +0.992 ns (pclk, slow), worst removal +0.491 ns (aclk, fast), flat | `runs/own_checks.rst`, final databases |
| idle standard-cell power at most 15% of full load | 21.7% (top 43.8%, partitions 16.7%): missed | `runs/own_checks.rst`, idle power |
| static IR drop 1.5% per level | partition 0.07%, top 0.08% (VDD) | `runs/srx_link_signoff.rst`, the top's second whole run |
| partition utilization 52% | 52.1% | `runs/srx_link_route.rst` |
| link stop and restart at any point | passes on the RTL and, within the partition's run, on its synthesized and final netlists (gatesim) | testbench `+test=link_stop`, `runs/srx_link_signoff.rst` |
| DRC and LVS with no waiver | partition: both pass; top: LVS passes; the DRC deck found 4 M4.d markers (cause not found) and its extra rules had not finished when this landed | `runs/srx_link_signoff.rst`, `runs/srx_top_signoff.rst` |
| partition 14,000 cells, top 10,000 of its own | 9,788 and 3,855 logic cells (no logic is added to reach a size) | `runs/srx_link_synth.rst`, `runs/srx_top_synth.rst` |


## Status

The link partition `srx_link` has a whole `signoff` run that ends in SIGNOFF PASS
(`runs/srx_link_signoff.rst`, run E, after a scripted ECO on the routed database). The top
`srx_top` is routed to GDS on the partition's signed-off views, and its second whole run had
passed every check that had reported (timing in both modes at three corners, power, IR drop,
LVS, clocks, electrical, equivalence, gate simulation, crossings) while the kit's DRC deck
with its extra rules was still running on the whole die when this landed
(`runs/srx_top_signoff.rst`). The design is therefore not signed off. Open items, each with
its figure and cause, are in `signoff/pending`:

- idle power at 21.7% of full load, over the 15% limit: the clock tree's latency-balancing
  delay buffers sit on the ungated trunks;
- pclk skew 1.069 ns against 0.8 ns and aclk skew 0.894 ns against 0.6 ns at the slow corner,
  read flat on the final layouts;
- the top's DRC and the levels and record checks, which had not reported;
- the four-state check on the final netlists sees `scan_out[0]` to `scan_out[11]` unknown
  after reset (the last flops of the partitions' chains have no reset and sit behind gated
  clocks); the RTL passes;
- the Murphi models of the line handoff ran only to a depth bound (about 3 frames and 5
  lines), since the full state spaces did not finish in five minutes;
- the partition is 9,788 logic cells against the planned 14,000 even at the largest
  accepted `DESKEW_DEPTH` (12), and the top 3,855 against 10,000.

The RTL is frozen at commit 31a9c1e. A later RTL change needs a reason from a report, a review
or a failing test.

## Test

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's pytest, `signoff run --only lock,design,bench,coverage,mutants`
on both levels, the partition's flow through placement with the floorplan and scan checks
(and their negative case), and `signoff run --early` on both levels. From a clean clone of
commit 1c66d53 with an empty HOME, `.ci/run` took 894 s for `make test` on this machine. `make signoff` rebuilds both levels from the RTL to GDS, runs the whole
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
