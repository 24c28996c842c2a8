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

![Routed base top, trial run C18: west column, spine along the north edge, four partitions](runs/images/c18_rme_top_final.png)

The design is **not signed off** on its present RTL. Commit d803575 changed
the top's RTL (the command outcome on a core reset), and no `make signoff`
of the present flow has run to the end since. Runs S8 and S9 were stopped,
S9 after both partitions had passed sign-off, once trial builds of the tops
on S6's partitions showed a routing violation in the base (run C12) and a
setup miss in the narrowed top (run C14). The flow now has a fix for each
(commits 76872d9 and 351473a), and with both the trial tops of run C18 pass
sign-off's timing, routing and physical checks
(`runs/s8-s9-command-outcome.rst`). The figures below are those of the RTL
before the mend, from runs S6 (partitions) and S7 (tops), and each names
its run.

## Targets and measured results

| Target | Specification | Base | Narrowed |
|---|---|---|---|
| Setup at SS, after routing | slack at every corner | partition +13.2 ps (S6); top +9.2 ps (S7) | partition +21.5 ps (S6); top +10.6 ps (S7) |
| Hold | slack at every corner | partition +12.7 ps (S6); top +9.1 ps at FF (S7) | partition +6.0 ps (S6); top +4.9 ps at FF (S7) |
| Lookup rate | at least 1.19 G/s | 1.1905 G/s (bench `test=workload`) | same RTL |
| Key to result | at most 20 cycles, constant | 17 (bench) | same RTL |
| Port skew (sign-off, 5% of the period) | 41.7 ps `clk`, 83.3 ps `cfg_clk` | 24.4 ps and 24.3 ps, pass (S7) | 24.8 ps and 20.9 ps, pass (S7) |
| Flops of both levels within 30 ps at SS and FF | own script `make level-skew` | copies within 10.3 ps, `cfg_clk` bridge +18.3 ps at SS and -11.5 ps at FF, port registers within 24.4 ps, pass (S7) | copies within 7.0 ps, bridge +12.8 ps at SS and -4.2 ps at FF, port registers within 24.8 ps, pass (S7) |
| Flat timing, both modes at SS and FF | own script `make flat-timing` | passes: FF hold +3.8 ps (func) and +2.8 ps (shift), SS setup +4.5 ps (S7) | passes: FF hold +4.9 ps, SS setup +10.6 ps (S7) |
| Partition views against flat timing | own script `make view-agreement`, 8 ps | SS hold 6.07 ps, setup 2.32 ps, pass (S7) | SS hold 5.16 ps, setup 3.64 ps, pass (S7) |
| Static IR drop | 1.0% partition, 2.0% top, 3% summed | partition 0.61%, 0.50% (S6); top 1.48% VDD, 1.96% VSS; sum 2.09%, 2.46% (S7) | partition 0.52%, 0.50% (S6); top 1.49%, 1.97%; sum 2.01%, 2.47% (S7) |
| Top drop at the requirements' macro powers | estimate | 0.75% VDD, 0.73% VSS (S7, `make ir-estimate`) | 0.71% VDD, 0.79% VSS (S7) |
| Slew (320 ps) | no miss | none, worst 273.6 ps at SS (S7; 324.7 ps in S6) | none, worst 295.7 ps at SS (S7) |
| Clock slew at TT | at most 60 ps | partition 35.2 ps (S6); top 35.0 ps (S7; 66.2 ps in S6) | partition 39.2 ps (S6); top 33.1 ps (S7) |
| DRC, LVS, routing | clean | clean (S6, S7) | clean (S6, S7) |
| SLVT share | at most 35% | partition 11.7%, top 10.9% (S7) | partition 11.6%, top 11.2% (S7) |
| Outline | about 2.5 to 1; at most 66,929 um2 | 409.05 x 163.62 um | 380.376 x 163.62 um |
| Channels | at most 12 um | 10.15 um (column to P0), 10.37 um | 10.15 um, 10.04 um |
| Pins | narrowed keeps west, north, south pins and east order | | `make compare-pins` passes on S7: 269 in place, 33 in order |
| Power, `test=workload` | | partition 30.9 mW, top 174.2 mW with four partitions (S7) | 30.9 mW, 174.0 mW (S7) |

`RULES` stays at 240. The placed partition has about 13,400 cells and the
placed top about 12,300, so the design comes to about 66,000 placed cells,
short of the requirements' estimate of 93,000. The estimate is corrected;
the design is neither padded nor cut.

## What is closed and what is open

Closed: specification, interface and integration notes for both revisions
(`doc/`), the reference model (`model/`), the RTL (`rtl/`), the
self-checking benches (`tb/`), constraints by level and mode
(`constraints/`), and both levels' flows with our own floorplan, power
grid, scan, clock, repair and post-route ECO hooks (`flow/`). Sign-off of
all four levels and every own script passed on the RTL of 8573fd8
(partitions in S6, tops in S7). On the present RTL, both partitions passed
sign-off in S9, the trial tops of C18 passed sign-off's checks except the
one that asks for partitions signed off on the same RTL (`levels`), and
four-state passes.

Open, with `signoff/pending` listing the narrowed top's setup miss of C14:

* One `make signoff` of the present flow from a clean checkout. It is the
  run that signs off the present RTL, with the own scripts and hand-off
  views of both revisions, none of which ran on the trial tops.
* The leaf step of commit 351473a leaves the narrowed top's drop counter
  paths 0.1 ps over setup at SS in the ECO's reading (C18), with no margin.
  The path is a 32-bit sum in one cycle whose launch leaf lies 48 ps after
  the clock mean.

Noticed and left as it is:

* The ECO log of both tops now ends with a setup reading at SS of about
  -1.1 ns after its last step, where every step before it and sign-off
  read the database as passing (C18; the narrowed top showed it in S6 and
  S7 as well). The cause was not looked for.
* Base flat hold at FF stood at +3.8 ps on its nearest path (S7). The
  west port registers' clock comes over a long wire from the spine whose
  delay does not scale from SS to FF as the cells do, and the global route
  stage reads their setup at SS about 23 ps below the routed top (C7 to
  C11).
* `make flat-timing-fault` and `make level-skew-fault` can not tell a
  failed check from one that could not run by exit status, since both
  scripts exit with 1 in either case. Each twin then looks for the line that
  names its damage, so a run that stops early still fails the twin.
* The top bench's abort cases (`+test=abort_window`) run with one seed,
  one target word a memory code (partition 3 for codes 0 to 3), a fixed gap
  of three edges between a bitmap write's slots, the scrubber off and a
  reset pulse of three cycles. Their limits of "busy until R+8" and "no
  abort shown before R" are the bench's own reading, since the interface
  page gives no latency for the abort to show.

### Surviving mutants

Sign-off's mutation check passes at the top (28 of 30 caught, 20 of 20 in
control logic) with two survivors, and both are equivalent at the ports.
Each was simulated in a scratch copy through the ten bench runs that the
bench had before `+test=handover` and `+test=abort_window` came in, with every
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
script from one `make signoff`. The access engine's repair came after it,
and the layouts of runs S6 and S7 follow that repair. No release has been
made from S5, S6 or S7.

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
