# Agama-RME

Agama-RME is the range-match ACL engine of one ingress pipe of a switch ASIC.
Every core cycle it takes a packet header with four 16-bit range fields and a
14-bit frame length, and 17 cycles later it returns the first of 240 rules
whose four ranges contain the fields, with the rule's action, while counting
packets and bytes per rule. It is built in ASAP7 at 1.2 GHz in two levels: a
search partition `rme_part`, hardened once and placed four times, and the top
`rme_top` with the combine, action, counter, scrub and AXI4-Lite logic. There
are two revisions: the base, and a narrowed one that gives the east
neighbour a strip of 7% of the base's width and keeps every other pin where
it was.

![Routed base top, run T11: west column, spine along the north edge, four partitions](runs/images/t11_rme_top_final_all.png)

The design is **not signed off**. Both partitions are: `SIGNOFF PASS
rme_part` and `SIGNOFF PASS rme_part_narrow`, 28 checks each, judged again
on the current RTL (runs P5 and PN1). Both tops are routed to GDS and judged
whole at commit 6b3850b (runs T11 and TN5, `runs/t10-t11-tops.rst`). Both
meet setup at every corner, and routing, LVS, DRC, static drop, port skew
and clock slew pass. The base top of run T11 misses hold on lookup inputs
by 11.7 ps at FF and 3.6 ps at TT. The narrowed top of run TN5 misses hold
on lookup inputs by 26.2 ps at FF (worst `lk_valid`) and slew at three pins
of long spine-to-column nets (366 ps against 320). Every miss stands in
`signoff/pending` with its figure and cause.

## Targets and measured results

| Target | Specification | Base | Narrowed |
|---|---|---|---|
| Setup at SS, after routing | slack at every corner | partition +13.2 ps (P5); top +6.4 ps (T11) | partition +21.5 ps (PN1); top +27.7 ps (TN5) |
| Hold | slack at every corner | partition +12.7 ps (P5); top -11.7 ps at FF, -3.6 ps at TT on lookup inputs (T11) | partition +6.0 ps (PN1); top -26.2 ps at FF, -17.7 ps at TT, -2.9 ps at SS on lookup inputs (TN5) |
| Lookup rate | at least 1.19 G/s | 1.1905 G/s (bench `test=workload`) | same RTL |
| Key to result | at most 20 cycles, constant | 17 (bench) | same RTL |
| Port skew (sign-off, 5% of the period) | 41.7 ps `clk`, 83.3 ps `cfg_clk` | 24.3 ps, 29.3 ps at SS, pass (T11) | 23.4 ps, 38.6 ps at SS, pass (TN5) |
| Flops of both levels within 30 ps at SS and FF | own script `make level-skew` | `u_part0`, `u_part1` -34.7, -39.1 ps at SS; bridge -37.6 ps at SS, -46.2 ps at FF; port registers pass (T11) | copies and bridge pass; a `cfg_clk` port register +38.6 ps at SS (TN5) |
| Partition views against flat timing | own script `make view-agreement`, 8 ps | SS hold 4.75 ps, pass (T11) | SS hold 4.86 ps, pass (TN5) |
| Static IR drop | 1.0% partition, 2.0% top, 3% summed | partition 0.61%, 0.50%; top 1.49% VDD, 1.96% VSS; sum 2.09%, 2.46% (P5, T11) | partition 0.52%, 0.50%; top 1.49%, 1.97%; sum 2.01%, 2.47% (PN1, TN5) |
| Top drop at the requirements' macro powers | estimate | 0.69% VDD, 0.80% VSS (T11, `make ir-estimate`) | 0.72%, 0.85% (TN5) |
| Slew (320 ps) | no miss | none (T11) | 3 pins, 366 ps (TN5) |
| Clock slew at TT | at most 60 ps | partition 35.2 ps; top 35.8 ps (T11) | partition 39.2 ps; top 52.8 ps (TN5) |
| DRC, LVS, routing | clean | clean (P5, T11) | clean (PN1, TN5) |
| SLVT share | at most 35% | partition 11.7%, top 8.2% (T11) | partition 11.6%, top 9.2% (TN5) |
| Outline | about 2.5 to 1; at most 66,929 um2 | 409.05 x 163.62 um | 380.376 x 163.62 um |
| Channels | at most 12 um | 10.15 um (column to P0), 10.37 um | 10.15 um, 10.04 um |
| Pins | narrowed keeps west, north, south pins and east order | | `make compare-pins` passes on T11 and TN5: 269 in place, 33 in order |
| Power, `test=workload` | | partition 30.9 mW, top 174.1 mW with four partitions (T11) | 30.9 mW, 173.8 mW (TN5) |

`RULES` stays at 240. The placed partition has about 13,400 cells and the
placed top about 12,300, so the design comes to about 66,000 placed cells,
short of the requirements' estimate of 93,000. The estimate is corrected;
the design is neither padded nor cut.

## What is closed and what is open

Closed: specification, interface and integration notes for both revisions
(`doc/`), the reference model (`model/`), the RTL (`rtl/`), the
self-checking benches (`tb/`), constraints by level and mode
(`constraints/`), both levels' flows with our own floorplan, power grid,
scan, clock and repair hooks (`flow/`), both partitions' sign-off, the pin
comparison between revisions and the hand-off views of both revisions
(`make handoff` on T11 and TN5, into `build/handoff/base` and
`build/handoff/narrow`). At
both tops (T11, TN5), setup at every corner, routing, LVS, DRC, static drop,
capacitance, port skew and clock slew pass sign-off, and so does the base's
slew. `make view-agreement` and `make ir-sum` pass on both revisions.

Open, all in `signoff/pending`:

* Hold on the lookup inputs, base -11.7 ps at FF and -3.6 ps at TT (T11),
  narrowed -26.2 ps at FF, -17.7 ps at TT and -2.9 ps at SS (TN5). The west
  port registers' clock comes down long branches whose wire delay does not
  scale with the corner, and sign-off times the input budget from the mean
  arrival with 5% derates on both clock paths and no common path. The
  flow's repair stopped on its setup margin with 107 ps of setup still free
  at SS (T10); delay cells in front of the input registers after the
  post-CTS repair took the base from -25.8 to -11.7 ps (T11). The narrowed
  top's worst register, `lk_valid_q`, got no delay cell, and why was not
  traced.
* Slew at three pins of the narrowed top, 366 ps against 320 (TN5), on long
  nets between the spine and the west column that the router takes on the
  lower layers. TN4 passed on the same RTL, and T10 had one such net.
* Flat timing (`flat_timing`): setup passes in both modes on both
  revisions, and hold fails only on the same top input paths.
* Level skew (`level_clock_skew`): in the base, `u_part0` and `u_part1` lie
  34.7 and 39.1 ps before the register mean at SS and the `cfg_clk` bridge
  is 37.6 ps early (limit 30); in the narrowed top the copies and the
  bridge pass and a `cfg_clk` port register is 38.6 ps late.
* The tree step's report of port registers at placement
  (`top_clock_report.tcl`) still counts only lookup, result and event
  registers, and starts output paths at a clock pin, so it lists 79; the
  step's own balance and the ECO use the complete list. It is a report
  only.
* `make signoff` has not been run as one command from a clean checkout. Its
  steps were run one by one.

### Surviving mutants

Sign-off's mutation check passes at the top (28 of 30 caught, 20 of 20 in
control logic) with two survivors, and both are equivalent at the ports.
Each was simulated in a scratch copy through all ten bench runs, with every
top output dumped per cycle and compared with the unchanged RTL.

* Survivor 19 inverts the write clock of `u_counters.u_packets_low`. Its
  write enable, address and data come from rising-edge registers, so the
  mutant writes the same word half a period early. That shows only in a
  read of the address being written at the same edge, and there the
  counter's forwarding (`match_s20`) already discards the file's word.
* Survivor 22 holds the read enable of `u_part2.u_leaf` at 1. The read
  data are taken into `data_c[8]` only under `leaf_read_c7`, the same
  condition a cycle later, and the syndrome's findings are masked by
  `leaf_active`, so no register after cycle 8 changes.

## Release 1.0

Release 1.0 has not been made. The release bars of `signoff run --release`
allow nothing open, and the narrowed top's input hold and slew have had
only two or three attempts of the same kind, so `--release` was not run.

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

`make signoff` rebuilds both levels of both revisions from a clean checkout
to GDS, runs the command at each level and the own scripts on each
revision, and writes the hand-off views (`make handoff`: GDS, LEF, Liberty
at three corners, netlist, SPEF at three corners, SDC by mode and the pin
table, for each level and revision). It takes hours and runs outside CI. Other targets: `make part-place`,
`make top-place`, `make part-timing`,
`make top-timing`, `make part-report` (threshold-voltage mix, utilization and
channels), `make scan-shift` and `make scan-shift-top` (scan shift simulation
through every chain), `make four-state` (Icarus run in which no control
output may be unknown after reset), `make vt-check` (SLVT share of both
routed levels), `make flat-timing`, `make level-skew`, `make ir-sum`, `make ir-estimate`
(static drop at the requirements' macro powers, calibrated against
sign-off) and `make compare-pins`, each with a `-fault` twin that shows the check failing on a damaged input, and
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
