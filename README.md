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

![Routed base top, run S3 (make signoff from a clean checkout): west column, spine along the north edge, four partitions](runs/images/c3_rme_top_final_all.png)

The design is **signed off**. One `make -j3 signoff SIGNOFF_FLAGS=--record`
from a clean checkout of commit f83ddff (run S5,
`runs/s5-make-signoff.rst`) rebuilt both levels of both revisions to GDS,
gave `SIGNOFF PASS rme_part`, `SIGNOFF PASS rme_part_narrow`, `SIGNOFF PASS
rme_top` and `SIGNOFF PASS rme_top_narrow` (28 checks passed at each top,
27 at each partition), and every own script passed. The runs before it (S3,
commit beba812, and S4, commit ef1d351) passed the same four levels, and
base flat timing missed at FF by 6.4 and 6.1 ps. The ECO's input pass of
f83ddff (scratch runs C7 to C11, `runs/c7-c11-scratch-eco.rst`) closed
that miss with 0.3 ps to spare. The tops' databases through routing are
those of the scratch runs (identical SHA-1), so the pictures of run C3 are
their layouts. Figures below name the run that made them.

## Targets and measured results

| Target | Specification | Base | Narrowed |
|---|---|---|---|
| Setup at SS, after routing | slack at every corner | partition +13.2 ps; top +10.3 ps (S3, S5) | partition +21.5 ps; top +2.5 ps (S4; +2.6 ps in S3) |
| Hold | slack at every corner | partition +12.7 ps; top +6.0 ps at FF (S5; +3.0 ps in S3 and S4) | partition +6.0 ps; top +7.4 ps at FF (S3) |
| Lookup rate | at least 1.19 G/s | 1.1905 G/s (bench `test=workload`) | same RTL |
| Key to result | at most 20 cycles, constant | 17 (bench) | same RTL |
| Port skew (sign-off, 5% of the period) | 41.7 ps `clk`, 83.3 ps `cfg_clk` | 27.9 ps and 25.5 ps, pass (S4; 31.0 ps and 25.5 ps in S3) | 29.4 ps and 28.8 ps, pass (S4; 32.2 ps and 35.2 ps in S3) |
| Flops of both levels within 30 ps at SS and FF | own script `make level-skew` | copies within 11.6 ps, `cfg_clk` bridge +13.3 ps at SS and -16.4 ps at FF, port registers within 29.5 ps, pass (S3) | copies within 9.9 ps, bridge +9.6 ps at SS and -9.0 ps at FF, pass; pass (S4, worst port register `u_events.ev_data[17]` +29.4 ps at SS); in S3 `u_cfg.g_word[0].inject_word[17]` (`cfg_clk`) missed at +35.2 ps |
| Flat timing, both modes at SS and FF | own script `make flat-timing` | passes: func FF hold +0.3 ps on `lk_field[12]`, SS setup +5.4 ps (S5; FF hold -6.1 ps in S4) | passes, FF hold +0.9 ps, SS setup +3.1 ps (S3, S4, S5) |
| Partition views against flat timing | own script `make view-agreement`, 8 ps | SS hold 5.40 ps, setup 2.41 ps, pass (S3) | SS hold 4.41 ps, setup 3.57 ps, pass (S3) |
| Static IR drop | 1.0% partition, 2.0% top, 3% summed | partition 0.61%, 0.50%; top 1.49% VDD, 1.96% VSS; sum 2.10%, 2.46% (S3) | partition 0.52%, 0.50%; top 1.49%, 1.97%; sum 2.01%, 2.47% (S3) |
| Top drop at the requirements' macro powers | estimate | 0.74% VDD, 0.81% VSS (S3, `make ir-estimate`) | 0.67% VDD, 0.84% VSS (S3) |
| Slew (320 ps) | no miss | none, worst 317.7 ps at SS (S3) | none, worst 303.5 ps at SS (S3) |
| Clock slew at TT | at most 60 ps | partition 35.2 ps; top 35.2 ps (S3) | partition 39.2 ps; top 37.9 ps (S3) |
| DRC, LVS, routing | clean | clean (S3) | clean (S3) |
| SLVT share | at most 35% | partition 11.7%, top 13.8% (S3) | partition 11.6%, top 10.0% (S3) |
| Outline | about 2.5 to 1; at most 66,929 um2 | 409.05 x 163.62 um | 380.376 x 163.62 um |
| Channels | at most 12 um | 10.15 um (column to P0), 10.37 um | 10.15 um, 10.04 um |
| Pins | narrowed keeps west, north, south pins and east order | | `make compare-pins` passes on S3: 269 in place, 33 in order |
| Power, `test=workload` | | partition 30.9 mW, top 174.2 mW with four partitions (S3) | 30.9 mW, 173.8 mW (S3) |

`RULES` stays at 240. The placed partition has about 13,400 cells and the
placed top about 12,300, so the design comes to about 66,000 placed cells,
short of the requirements' estimate of 93,000. The estimate is corrected;
the design is neither padded nor cut.

## What is closed and what is open

Closed: specification, interface and integration notes for both revisions
(`doc/`), the reference model (`model/`), the RTL (`rtl/`), the
self-checking benches (`tb/`), constraints by level and mode
(`constraints/`), both levels' flows with our own floorplan, power grid,
scan, clock, repair and post-route ECO hooks (`flow/`), sign-off of all
four levels from one `make signoff` of a clean checkout (runs S3 to S5),
flat timing on both revisions (S5),
level skew on both revisions (S4, narrowed; S3, base), the pin comparison
between revisions, scan shift through every chain, scan paths,
four-state, the IR sum, the SLVT share, the floorplan checks and view
agreement passing on both revisions (S3), and the hand-off views of both
revisions (`make handoff`, into
`build/handoff/base` and `build/handoff/narrow`).

Open: nothing stands in `signoff/pending`. Noticed and left as it is:

* Base flat hold at FF passes by 0.3 ps, on the `lk_field` inputs, whose
  worst paths now have every data cell in the slowest flavour (S5). Their
  clock comes over a 128 um wire from the spine whose delay does not scale
  from SS to FF as the cells do, and the global route stage read their
  setup at SS 23 ps below the routed top (C7 to C11). A change that moves
  the clock of the west leaves or of the partition copies can undo the
  pass.
* `make flat-timing-fault` and `make level-skew-fault` can not tell a
  failed check from one that could not run by exit status, since both
  scripts exit with 1 in either case. Each twin then looks for the line that
  names its damage, so a run that stops early still fails the twin.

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

Release 1.0 is commit 6a42c89 (tag `v1.0`); its flow is that of commit 3fb9c84,
from which T13 and TN7 were built, and it adds these runs' records.
`signoff run --release` passed at every level of both revisions:
`SIGNOFF PASS rme_part` and `SIGNOFF PASS rme_part_narrow` (29 passed,
commit d5070d4, whose partition flow is unchanged since), `SIGNOFF PASS
rme_top` (30 passed, T13) and `SIGNOFF PASS rme_top_narrow` (30 passed,
TN7). Signed off: both levels of both revisions. Open, with its best figure
and cause, and not a sign-off check: the own level skew script's port
register limit of 30 ps at SS, missed by one register per top (+34.5 ps in
the base, +41.9 ps in the narrowed top, where sign-off's port skew limits
of 41.7 and 83.3 ps pass), after five attempts listed in `signoff/pending`.
`make signoff` had not been run as one command from a clean checkout at
the release; runs S1 and S3 to S5 came after it (`runs/s1-make-signoff.rst`, `runs/s3-make-signoff.rst`).
Run S5 (commit f83ddff) is the first to pass every level and every own
script from one `make signoff`; no release has been made from it.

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
`make -j3 signoff` (with `SIGNOFF_FLAGS=--record` to write each level's figures to `runs/signoff.csv`) builds the two partitions side by side and then the two
tops; each step that runs the flow waits for the one before it in its own
folder. Other targets: `make part-place`,
`make top-place`, `make part-timing`,
`make top-timing`, `make part-report` (threshold-voltage mix, utilization and
channels), `make scan-shift` and `make scan-shift-top` (scan shift simulation
through every chain), `make four-state` (Icarus run in which no control
output may be unknown after reset), `make vt-check` (SLVT share of both
routed levels), `make flat-timing`, `make level-skew`, `make ir-sum`, `make ir-estimate`
(static drop at the requirements' macro powers, calibrated against
sign-off) and `make compare-pins`, each with a `-fault` twin that shows the check failing on a damaged input
and looks for the line that names the damage, and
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
