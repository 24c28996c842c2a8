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

![Routed base top, run S10: west column, spine along the north edge, four partitions](runs/images/s10_rme_top_final.png)

The design is **signed off**. One `make -j3 signoff SIGNOFF_FLAGS=--record`
of commit 351473a from an empty build folder (run S10,
`runs/s8-s10-command-outcome.rst`) gave `SIGNOFF PASS rme_part`, `SIGNOFF
PASS rme_part_narrow` (27 checks passed at each), `SIGNOFF PASS rme_top`
and `SIGNOFF PASS rme_top_narrow` (28 at each). Every own script passed on
both revisions, each beside its fault twin, and the hand-off views were
written. Every figure below is from S10.

## Targets and measured results

| Target | Specification | Base | Narrowed |
|---|---|---|---|
| Setup at SS, after routing | slack at every corner | partition +13.2 ps; top +16.4 ps | partition +21.5 ps; top +0.1 ps |
| Hold | slack at every corner | partition +12.7 ps; top +8.5 ps at FF | partition +6.0 ps; top +7.9 ps at FF |
| Lookup rate | at least 1.19 G/s | 1.1905 G/s (bench `test=workload`) | same RTL |
| Key to result | at most 20 cycles, constant | 17 (bench) | same RTL |
| Port skew (sign-off, 5% of the period) | 41.7 ps `clk`, 83.3 ps `cfg_clk` | 24.3 ps and 21.3 ps, pass | 25.2 ps and 24.5 ps, pass |
| Flops of both levels within 30 ps at SS and FF | own script `make level-skew` | copies within 7.2 ps, `cfg_clk` bridge +16.6 ps at SS and -10.1 ps at FF, port registers within 24.3 ps, pass | copies within 7.2 ps, bridge +15.8 ps at SS and -3.3 ps at FF, port registers within 25.2 ps, pass |
| Flat timing, both modes at SS and FF | own script `make flat-timing` | passes: FF hold +4.8 ps (func) and +5.1 ps (shift), SS setup +13.2 ps | passes: FF hold +7.9 ps, SS setup +0.1 ps |
| Partition views against flat timing | own script `make view-agreement`, 8 ps | SS hold 4.53 ps, setup 3.68 ps, pass | SS hold 5.29 ps, setup 2.18 ps, pass |
| Static IR drop | 1.0% partition, 2.0% top, 3% summed | partition 0.61%, 0.50%; top 1.49% VDD, 1.96% VSS; sum 2.09%, 2.46% | partition 0.52%, 0.50%; top 1.49%, 1.97%; sum 2.01%, 2.47% |
| Top drop at the requirements' macro powers | estimate | 0.74% VDD, 0.77% VSS (`make ir-estimate`) | 0.69% VDD, 0.76% VSS |
| Slew (320 ps) | no miss | none, worst 265.5 ps at SS | none, worst 277.7 ps at SS |
| Clock slew at TT | at most 60 ps | partition 35.2 ps; top 42.4 ps | partition 39.2 ps; top 36.3 ps |
| DRC, LVS, routing | clean | clean | clean |
| SLVT share | at most 35% | partition 11.7%, top 9.0% | partition 11.6%, top 11.5% |
| Outline | about 2.5 to 1; at most 66,929 um2 | 409.05 x 163.62 um | 380.376 x 163.62 um |
| Channels | at most 12 um | 10.15 um (column to P0), 10.37 um | 10.15 um, 10.04 um |
| Pins | narrowed keeps west, north, south pins and east order | | `make compare-pins` passes: 269 in place, 33 in order |
| Power, `test=workload` | | partition 30.9 mW, top 174.0 mW with four partitions | 30.9 mW, 174.1 mW |

`RULES` stays at 240. The placed partition has about 13,400 cells and the
placed top about 12,300, so the design comes to about 66,000 placed cells,
short of the requirements' estimate of 93,000. The estimate is corrected;
the design is neither padded nor cut.

## What is closed and what is open

Closed: specification, interface and integration notes for both revisions
(`doc/`), the reference model (`model/`), the RTL (`rtl/`), the
self-checking benches (`tb/`), constraints by level and mode
(`constraints/`), both levels' flows with our own floorplan, power grid,
scan, clock, repair and post-route ECO hooks (`flow/`), and sign-off of all
four levels of both revisions in run S10. On both revisions S10 also ran
flat timing, level skew, the pin comparison, scan shift through every
chain, scan paths, view agreement, the IR sum and estimate, the SLVT
share, the floorplan checks of both levels and four-state, each beside its
fault twin, and wrote the hand-off views (`make handoff`, into
`build/handoff/base` and `build/handoff/narrow`).

Open: nothing stands in `signoff/pending`. The narrowed top meets setup at
SS by 0.1 ps, on the event drop counter's 32-bit sum, which takes the whole
cycle. It passes sign-off with nothing to spare.

Noticed and left as it is:

* The ECO log of both tops ends with a setup reading at SS of about
  -1.1 ns after its last step, where every step before it and sign-off
  read the database as passing (S10). The cause was not looked for.
* Base flat hold at FF stands at +4.8 ps on its nearest path (S10). The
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
  reset pulse of three cycles. Their `STATUS` check is looser than the
  interface page, which has bit 0 fall at edge R. It fails a read only if
  the read shows busy with its address handshake at R+8 or later, or
  aborted with its handshake before R. The page gives no latency for
  `IRQ_STATUS` bit 3, and the bench reads it once, after the core leaves
  reset.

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
script from one `make signoff`. Two RTL repairs came after it (the access
engine, then the command outcome on a core reset), and run S10 signs off
the second. No release has been made since 1.0.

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
