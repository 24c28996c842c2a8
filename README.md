# Agama-RME

Agama-RME is the range-match ACL engine of one ingress pipe of a switch ASIC.
Every core cycle it takes a packet header with four 16-bit range fields and a
14-bit frame length, and 17 cycles later it returns the first of 240 rules
whose four ranges contain the fields, with the rule's action, while counting
packets and bytes per rule. It is built in ASAP7 at 1.2 GHz in two levels: a
search partition `rme_part`, hardened once and placed four times, and the top
`rme_top` with the combine, action, counter, scrub and AXI4-Lite logic.

![Placed top level: west column, spine along the north edge, four partitions](runs/images/rme_top_3_place.png)

The design is **not signed off**. The search partition is: its whole
`signoff` run gives `SIGNOFF PASS rme_part` with 28 checks (run P5: setup
+13.2 ps at SS, hold +12.7 ps at FF, static drop 0.61% and 0.50% against the
partition's 1.0%, clock slew 35.2 ps at TT). The top is routed to GDS on
the partition of run P5 and judged by whole `signoff` runs (run T5): `SIGNOFF
OPEN rme_top` with 20 checks passed and nine open. Detailed routing was stopped after two rounds with 1,564 violations,
setup misses by 119 ps at SS on the counter files' read-and-add, and the
static drop at the counter files is 3.99% and 5.60% against 2.0%. Every miss
stands in `signoff/pending` with its figure and cause.

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, SS | 833.333 ps, slack at every corner after routing | partition +13.2 ps (SS), hold +12.7 ps (FF); top -119.2 ps (SS), hold -1.5 ps (FF) | P5, T5 |
| Configuration clock | 1666.667 ps, `clk`/2 | met at placement (+224 ps) | T2 |
| Lookup rate | at least 1.19 G/s | 1.1905 G/s | bench `test=workload` |
| Key to result | at most 20 cycles, constant | 17 | bench `test=workload` |
| West budgets, 540 ps | `lk_*` in, `res_*` out | +184.5 ps, +72.8 ps at placement | T2 |
| North budgets, 830 ps | `s_axi_*`, `irq` | +344.1 ps in, +646.8 ps out at placement | T2 |
| East budget, 330 ps | `ev_*` out | +191.1 ps at placement | T2 |
| SLVT share | at most 35% of cells | partition 11.7%, top 15.0%, both routed | P5, T5 |
| Partition utilization | 51% | 51.8% | P2 |
| Static IR drop | 1.0% in the partition, 2.0% in the top | partition 0.61% VDD, 0.50% VSS; top 3.99% VDD, 5.60% VSS | P5, T5 |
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

* The top's routing: detailed routing needs a full run (stopped after two
  rounds in run T5), and with it the DRC markers and the 98 LVS shorts.
* The top's setup at SS (-119.2 ps) and its clocks: the SRAM clocks arrive
  about 50 ps after the registers' mean, one port register is 63.5 ps off
  the mean, and the cfg_clk bridge is 37 ps late at SS.
* The top's static drop at the counter files (3.99% and 5.60%).
* Flat timing across the hierarchy fails setup by 265 ps on the access bus to
  the far partitions, which the top timed with the partition's view did not
  show.
* The top was placed on the placed partition's abstract, whose obstructions
  differ from the routed view's; 72 registers' next states differ from the
  RTL in the netlist check, not traced yet.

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
