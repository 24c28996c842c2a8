# Agama-RME

Agama-RME is the range-match ACL engine of one ingress pipe of a switch ASIC.
Every core cycle it takes a packet header with four 16-bit range fields and a
14-bit frame length, and 17 cycles later it returns the first of 240 rules
whose four ranges contain the fields, with the rule's action, while counting
packets and bytes per rule. It is built in ASAP7 at 1.2 GHz in two levels: a
search partition `rme_part`, hardened once and placed four times, and the top
`rme_top` with the combine, action, counter, scrub and AXI4-Lite logic.

![Routed top level, run T6: west column, spine along the north edge, four partitions](runs/images/t6_rme_top_final_all.png)

The design is **not signed off**. The search partition is: `SIGNOFF PASS
rme_part` with 29 checks (run P5, judged again at commit 8654497), and the
narrowed revision's partition likewise, `SIGNOFF PASS rme_part_narrow` with
29 checks (run PN1). The top is routed to convergence with no router
violations on the partition of run P5 (run T6): DRC, LVS, routing, macros
and the RTL match pass, and the open misses are setup -42.4 ps at SS on the
event candidates' place logic, a 2.46% static drop on VSS at one counter
file (limit 2.0%), one port register 54.3 ps off the mean (limit 41.7) and
48 slew misses on the access bus into the far partitions. A post-route ECO
stage (run T6E) reads the routed top exactly as sign-off does but has not
closed a miss yet. The narrowed top has a sign-off configuration and its
flow runs from the same scripts; it has no GDS yet. Every miss stands in
`signoff/pending` with its figure. Figures below are from commit 8654497 and
the runs they name; run T6E's from commit 4887d8a.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS | 833.333 ps, slack at every corner after routing | partition +13.2 ps (SS), hold +12.7 ps (FF); narrowed partition +21.5 ps, +6.0 ps; top -42.4 ps (SS), hold +0.7 ps (FF) | P5, PN1, T6 |
| Configuration clock | 1666.667 ps, `clk`/2 | met at placement (+224 ps) | T2 |
| Lookup rate | at least 1.19 G/s | 1.1905 G/s | bench `test=workload` |
| Key to result | at most 20 cycles, constant | 17 | bench `test=workload` |
| West budgets, 540 ps | `lk_*` in, `res_*` out | +184.5 ps, +72.8 ps at placement | T2 |
| North budgets, 830 ps | `s_axi_*`, `irq` | +344.1 ps in, +646.8 ps out at placement | T2 |
| East budget, 330 ps | `ev_*` out | +191.1 ps at placement | T2 |
| SLVT share | at most 35% of cells | partition 11.7%, top 15.0%, both routed | P5, T5 |
| Partition utilization | 51% | 51.8% | P2 |
| Static IR drop | 1.0% in the partition, 2.0% in the top | partition 0.61% VDD, 0.50% VSS; top 1.87% VDD, 2.46% VSS | P5, T6 |
| Clock slew at TT | at most 60 ps | partition 35.2 ps | P5 |
| Outline | about 2.5 to 1 | 409.05 x 163.62 um, 2.50 | T4 |
| Channels | at most 12 um | 10.15 um (column to P0), 10.37 um | T4 |
| Slack kept for the narrowed revision | at least 10 um | 15.71 um at the east end | T4 |
| Placed cells, both levels | about 93,000 (estimate of the requirements) | 4 x 13,359 + 12,301 = 65,737 | P2, T2 |
| Power, `test=workload` | | partition 30.9 mW, top 50.0 mW (sign-off's power_mw of each run) | P5, T5 |

Figures are from the runs in `runs/`, which give the commit of each.
Figures of the top's placement rest on the partition's abstract and are
estimates until the top's own sign-off run.

`RULES` stays at 240. The placed partition has 13,359 cells and the placed
top 12,301, so the design comes to about 66,000 placed cells, well short of
the 93,000 that the requirements estimated. The estimate is corrected; the
design is neither padded nor cut.

## What is closed and what is open

Closed: specification, interface and integration notes (`doc/`), the
reference model with its self-check (`model/`), the full RTL (`rtl/`), the
self-checking benches (`tb/`: the top's ten runs, and the partition's own six
runs for the slots that the top's engine never sends), constraints by level
and mode (`constraints/`), both levels' flows with our own floorplan, power
grid, scan, clock and repair hooks (`flow/`), and the partition's sign-off.
Mutants are caught at both levels (partition 30 of 30 and 20 of 20, top 28
of 30 and 20 of 20) and coverage is 100% of lines and branches in the
partition and 99.0% and 99.0% at the top; both run in CI.

Open, all in `signoff/pending`:

* The top's setup at SS (-42.4 ps, event place logic), its VSS drop at the
  counter files (2.46%), one port register's skew (54.3 ps) and 48 slew
  misses on the access bus (run T6). The ECO stage (`make top-eco`, run
  T6E) keeps every wire and swaps thresholds only, which leaves setup
  unchanged since the worst path is already SLVT; its rerouting version
  reached +5.8 ps before rerouting but the reroute did not converge.
* Own scripts on run T6's sign-off outputs (record T6E): the IR sum passes
  (2.48% VDD, 2.97% VSS against 3%) and the partition views agree with flat
  timing within 6.9 ps (limit 8); level skew fails (u_part0 and u_part1
  33.7 and 32.2 ps late at SS, u_cfg.irq 72.0 ps early), and flat timing
  fails at SS on three scan_in paths that it times at one cycle where the
  functional constraints give two, beside the top's own -42.4 ps.
* The narrowed top's layout (placed and clock tree built, routing not
  finished), its sign-off, the pin comparison between revisions (now part
  of `make signoff`), the hand-off of both revisions and release 1.0.
* `make signoff` has not been run from a clean checkout.

## Tools

The project needs the machine's tools: OpenROAD with OpenROAD-flow-scripts
and its ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3. Sign-off is the installed `signoff`
command; only its `SIGNOFF PASS` counts as signed off.

## Test command

```
make ci
```

It runs the model's self-check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the partition's flow through placement with the floorplan,
scan and supply checks (each also shown failing on a damaged copy), and
`signoff run --early` at both levels. `.ci/run` calls it.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
command at each level and the own scripts, and writes the hand-off views
(`make handoff`: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC by
mode). It takes hours and runs outside CI. Other targets: `make part-place`,
`make top-place`, `make part-timing`,
`make top-timing`, `make part-report` (threshold-voltage mix, utilization and
channels), `make scan-shift` and `make scan-shift-top` (scan shift simulation
through every chain), `make four-state` (Icarus run in which no control
output may be unknown after reset), `make vt-check` (SLVT share of both
routed levels), `make flat-timing` and `make level-skew`, each with a
`-fault` twin that shows the check failing on a damaged input, and
`make images`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review table |
| `rtl/` | RTL, one module per file; wrappers for the SRAMs, clock gate and reset synchronizer |
| `models/` | simulation models of the four SRAM kinds and the clock gate |
| `model/` | Python reference model and its self-check |
| `tb/` | self-checking benches of the top and of the partition |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations and Tcl hooks of both levels |
| `scripts/` | own checks and reports |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `runs/` | table of runs and a record of each |
