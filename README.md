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

![Routed base top, run T12: west column, spine along the north edge, four partitions](runs/images/t12_rme_top_final_all.png)

The narrowed revision is **signed off** at both levels: `SIGNOFF PASS
rme_part_narrow` and `SIGNOFF PASS rme_top_narrow`, 29 checks each (runs
PN1 and TN6). The base revision is **not signed off**: `SIGNOFF PASS
rme_part` (run P5), but the base top of run T12 misses hold on lookup
inputs by 14.9 ps at FF (45 endpoints) and setup by 0.6 ps on one AXI
input; routing, LVS, DRC, static drop, slew, port skew and clock slew pass
there. Every level of both revisions was rebuilt from committed files into
an empty build folder (`runs/t12-tn6-rebuild.rst`): the partitions and
the narrowed top with the flow of commit 0fcaabe, the base top finished
again from its routed database at commit d5070d4. The partitions came out
with the same figures as P5 and PN1, and the table's figures come from
these runs. The cause of the base's input misses is known (the
flow's input budgets count from a reference register frozen at the tree
step) and its fix is not yet made. Every miss stands in `signoff/pending`
with its figure and cause.

## Targets and measured results

| Target | Specification | Base | Narrowed |
|---|---|---|---|
| Setup at SS, after routing | slack at every corner | partition +13.2 ps (P5); top -0.6 ps on one AXI input (T12) | partition +21.5 ps (PN1); top +3.9 ps (TN6) |
| Hold | slack at every corner | partition +12.7 ps (P5); top -14.9 ps at FF on lookup inputs, +9.1 ps at TT, +28.9 ps at SS (T12) | partition +6.0 ps (PN1); top +7.1 ps at FF, +16.2 ps at TT, +22.5 ps at SS (TN6) |
| Lookup rate | at least 1.19 G/s | 1.1905 G/s (bench `test=workload`) | same RTL |
| Key to result | at most 20 cycles, constant | 17 (bench) | same RTL |
| Port skew (sign-off, 5% of the period) | 41.7 ps `clk`, 83.3 ps `cfg_clk` | 32.9 ps, pass (T12) | 37.4 ps, pass (TN6) |
| Flops of both levels within 30 ps at SS and FF | own script `make level-skew` | copies pass (within 24.0 ps at SS, 19.2 ps at FF); `cfg_clk` bridge -34.4 ps at SS, -46.3 ps at FF; a `cfg_clk` port register +32.9 ps at SS (T12) | copies and bridge pass; a `cfg_clk` port register +37.4 ps at SS (TN6) |
| Partition views against flat timing | own script `make view-agreement`, 8 ps | SS hold 4.99 ps, setup 3.77 ps, pass (T12) | SS hold 5.09 ps, setup 3.69 ps, pass (TN6) |
| Static IR drop | 1.0% partition, 2.0% top, 3% summed | partition 0.61%, 0.50%; top 1.49% VDD, 1.96% VSS; sum 2.10%, 2.46% (P5, T12) | partition 0.52%, 0.50%; top 1.49%, 1.97%; sum 2.01%, 2.47% (PN1, TN6) |
| Top drop at the requirements' macro powers | estimate | 0.69% VDD, 0.80% VSS (T12, `make ir-estimate`) | 0.67%, 0.84% (TN6) |
| Slew (320 ps) | no miss | none, worst 290 ps (T12) | none, worst 308.8 ps (TN6) |
| Clock slew at TT | at most 60 ps | partition 35.2 ps; top 38.4 ps (T12) | partition 39.2 ps; top 41.2 ps (TN6) |
| DRC, LVS, routing | clean | clean (P5, T12) | clean (PN1, TN6) |
| SLVT share | at most 35% | partition 11.7%, top 8.9% (T12) | partition 11.6%, top 10.0% (TN6) |
| Outline | about 2.5 to 1; at most 66,929 um2 | 409.05 x 163.62 um | 380.376 x 163.62 um |
| Channels | at most 12 um | 10.15 um (column to P0), 10.37 um | 10.15 um, 10.04 um |
| Pins | narrowed keeps west, north, south pins and east order | | `make compare-pins` passes on T12 and TN6: 269 in place, 33 in order |
| Power, `test=workload` | | partition 30.9 mW, top 174.1 mW with four partitions (T12) | 30.9 mW, 173.9 mW (TN6) |

`RULES` stays at 240. The placed partition has about 13,400 cells and the
placed top about 12,300, so the design comes to about 66,000 placed cells,
short of the requirements' estimate of 93,000. The estimate is corrected;
the design is neither padded nor cut.

## What is closed and what is open

Closed: specification, interface and integration notes for both revisions
(`doc/`), the reference model (`model/`), the RTL (`rtl/`), the
self-checking benches (`tb/`), constraints by level and mode
(`constraints/`), both levels' flows with our own floorplan, power grid,
scan, clock and repair hooks (`flow/`), sign-off of both partitions and of
the narrowed top (P5, PN1, TN6), the pin comparison between revisions and
the hand-off views of both revisions (`make handoff`, into
`build/handoff/base` and `build/handoff/narrow`). At the base top (T12)
every check but slack passes sign-off.

Open, all in `signoff/pending`:

* Base top, hold on the lookup inputs, -14.9 ps at FF on 45 endpoints
  (T12). The flow reads its constraints once, in the tree step, where
  `at_mean_arrival` names the register then nearest the mean as the
  reference pin of every input budget, and `write_sdc` carries that pin to
  the later stages. At global routing that register is clocked 61 ps after
  the register mean at SS, so the flow saw 42.4 ps of setup on
  `lk_length_q[3]` where sign-off finds 174.8 ps, and its hold repairs,
  which keep setup, stopped with the path short (-3.9 ps at FF there,
  -14.9 ps once routed). Not yet tried: input budgets in the later stages
  from each stage's own mean arrival.
* Base top, setup -0.6 ps on `s_axi_awaddr[3]` (T12), an AXI input with
  six hold buffers on it. The flow read +18.1 ps there at global route and
  the post-route ECO +1.9 ps; the difference was not traced further.
* Flat timing (`flat_timing`): the narrowed revision passes in both modes
  at SS and FF; the base fails on the same top paths, its input hold
  reading -26.3 ps at FF, since the flat mean takes in the partitions'
  flops, which lie up to 19.2 ps before the top's there.
* Level skew (`level_clock_skew`): every partition copy passes at both
  tops, after the ECO's flavour steps on their clock stages. Open: the
  base's `cfg_clk` bridge, 34.4 ps early at SS and 46.3 ps at FF, and one
  `cfg_clk` port register at each top at SS (+32.9 and +37.4 ps against 30;
  sign-off's port skew limit of 41.7 ps passes).
* `make signoff` has not been run as one command from a clean checkout; its
  steps were run side by side from an empty build folder (T12, TN6).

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

Release 1.0 has not been made. `signoff run --release` was run on both
partitions (`SIGNOFF PASS rme_part`, `SIGNOFF PASS rme_part_narrow`, at
commit d5070d4) and on the narrowed top (`SIGNOFF PASS rme_top_narrow`, 30 passed). The base top's input misses have a
cause that was found only after T12 and a fix that has not been tried, so
they are not yet misses that met three well-founded attempts, and the base
top's release bars were not run.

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
table, for each level and revision). It takes hours and runs outside CI.
`make -j3 signoff` builds the two partitions side by side and then the two
tops; each step that runs the flow waits for the one before it in its own
folder. Other targets: `make part-place`,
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
