# Vireo-RPU

Vireo-RPU is the range processor of an FMCW lidar receiver. It takes one
signal and one reference-interferometer sample every cycle from the lidar data
hub, resamples the signal onto a uniform optical-frequency grid, windows it,
transforms each 1,200-sample half sweep with an FFT, finds up to four peaks in
each power spectrum and pairs forward with reverse peaks into range and
Doppler reports. It is one flat block on IHP SG13G2, with five SRAM macros and
the FFT's registers placed in bit slices by script, built in two sizes from one
RTL. The base `vireo_rpu` transforms 256 points, and one layout serves two
speed grades, 144 MHz (6.944 ns) and 120 MHz (8.333 ns). The derivative
`vireo_rpu_p512` transforms 512 points at 120 MHz on an outline of its own.

![Vireo-RPU by unit: macros labelled, FFT bit-slice lanes by stage, units in colour, spare islands framed](doc/vireo_rpu_units.png)

![Vireo-RPU 512-point derivative by unit, with its two FFT lanes](doc/vireo_rpu_p512_units.png)

The pictures are the routed layouts of release 1.9's release run, drawn by
`make picture` (and `make picture TOP=vireo_rpu_p512`) with wires, supplies,
fill and decap hidden. Logic cells that synthesis left without a unit name take
the colour of the unit they connect to, and each spare island is framed in
black.

## Release 1.9: records told by run at a restart, a start only with a free record entry, and the reset assertion timed

Release 1.9 is commit 5cfedab, and the commits after it change only documents,
pictures and run records. `make signoff` in a fresh clone of it, with
an empty build folder, an empty home folder and `FLOW_THREADS=8` (25 December
2026, 52 minutes, exit status 0), laid out the base at 6.944 ns and the
derivative at 8.333 ns with the mended RTL, wrote and read back both sets of
views, and gave SIGNOFF PASS for `vireo_rpu_f144`, `vireo_rpu` and
`vireo_rpu_p512`, 31 checks each, record included. Every own check passed on
both databases, the new reset assertion check among them (run record Release
1.9 in `runs/`, the release run). Every figure below comes from that run,
unless it names another. `.ci/run` passed in a fresh clone with an empty
home folder on 37fc406, whose files equal the release's but for
`runs/signoff.csv`, in 642 s, and on 3560ad4, the release with its documents,
in 616 s.

- A start soon after a stop no longer reports a record of the last run, and a
  record that completes just before a start is no longer searched after it.
  Each record carries a stale mark that the start pulse sets on every record
  closed and not yet complete, and the power unit keeps only unmarked records
  (specification, Stop and restart).
- A start marker is taken only while fewer than four records wait, so a stop
  always finds a record entry and the pending table never wraps onto a
  waiting record (specification, Pending records). Before, run toggling could
  leave the datapath broken until a reset.
- The reset assertion at the ports, through the port registers' asynchronous
  clear, is timed by an own check at both grades and both corners on the
  routed layouts (`make reset_assertion`). It meets every budget, so the
  registers keep their clear (interface, Reset at the ports).
- Four bench cases at both sizes (`restart_quick`, `restart_handover`,
  `start_entries_full`, `run_toggle`) fail on release 1.8's RTL and pass on
  this one. Sign-off's bench takes twelve runs, all already listed, so they run
  in `make test` and as an extra bench in sign-off's coverage and mutants
  checks. The reference model follows the amended specification.
- The specification and interface state the mended rules and ten further
  facts at the ports and registers, among them the bound after a stop for
  writes to `THRESHOLD` and `PAIR_WINDOW` (1,020 cycles at 256 points, 1,920
  at 512).

### Targets and results

From the release run, beside release 1.8's. The main figures of all three
configurations are in `runs/signoff.csv`, and the run record Release 1.9 in
`runs/` holds the reset assertion figures of both releases.

| Target (specification) | Limit | Base, release 1.9 | Base, release 1.8 |
|---|---|---|---|
| Setup, slow corner, 144 MHz | 6.944 ns, slack >= 0 | +0.341 ns | +0.250 ns |
| Setup, slow corner, 120 MHz | 8.333 ns, slack >= 0 | +1.593 ns | +1.639 ns |
| Hold, fast corner | slack >= 0 | +0.052 ns | +0.035 ns |
| Reset assertion at the ports, 144 MHz, slow corner | slack >= 0 | +0.354 ns (`packet_ready`), +0.493 ns, +0.356 ns | +0.161 ns, +0.592 ns, +0.369 ns (not checked at the time) |
| Power at 144 MHz (workload, typical) | at most 27.0 mW | 26.66 mW | 26.32 mW |
| Power at 120 MHz (workload, typical) | at most 22.5 mW | 22.22 mW | 21.94 mW |
| Power split at 144 MHz: clock, sequential, logic, macros | | 8.26, 12.78, 4.51, 1.10 mW | 7.92, 12.76, 4.53, 1.10 mW |
| Transition, every net, slow corner | at most 0.7 ns | 0.603 ns data, 0.251 ns clock; 0 nets over | 0.693 ns, 0.210 ns |
| Starting utilization | 53.0% budget | 52.82% at the floorplan; routed 58.12% | 52.76%; 57.91% |
| Wire length | | 2,403,080 um | 2,420,617 um |
| Clock tree | | 2,393 buffers for 8,196 sinks | 2,238 for 8,188 |
| Size | about 31,000 cells | 41,688 synthesized | 41,704 |
| DRC and LVS | clean | DRC 0 markers (density not checked), LVS clean, memories as black boxes | clean |
| Verification | bench, mutants, coverage | bench 15 of 15, the four restart cases in `make test`, gate level 24 of 24; mutants 28/30 and 19/20; coverage 98.53% lines, 98.13% branches | bench 15 of 15; 28/30, 19/20; 98.51%, 98.12% |

| Target (specification) | Limit | Derivative, release 1.9 | Derivative, release 1.8 |
|---|---|---|---|
| Setup, slow corner, 120 MHz | 8.333 ns, slack >= 0 | +0.710 ns | +0.370 ns |
| Hold, fast corner | slack >= 0 | +0.021 ns | +0.036 ns |
| Reset assertion at the ports, slow corner | slack >= 0 | +1.468 ns (`packet_ready`), +1.836 ns, +1.545 ns | +1.301 ns, +0.372 ns, +1.365 ns (not checked at the time) |
| Power at 120 MHz (workload, typical) | reported, no bound | 36.02 mW (8.75, 17.58, 6.86, 2.83) | 36.57 mW |
| Transition, every net, slow corner | at most 0.7 ns | 0.614 ns data, 0.233 ns clock; 0 nets over | 0.677 ns, 0.228 ns |
| Outline | goal on `die_area_um2` (locked) | 2,737,131 um2 | the same |
| Wire length | | 3,042,340 um | 3,012,465 um |
| Size | at most 62,000 cells | 46,284 synthesized | 46,268 |
| DRC and LVS | clean | DRC 0 markers (density not checked), LVS clean, memories as black boxes | clean |
| Verification | bench, mutants, coverage | bench 15 of 15, the four restart cases in `make test`, gate level 24 of 24; mutants 27/30 and 19/20; coverage 98.68% lines, 98.51% branches | bench 15 of 15; 27/30, 19/20; 98.67%, 98.50% |

### Closed and open

Closed in release 1.9: the report of a record from before a start (a quick
start, or one during the hand-over to the peak finder), the pending table's
overflow at a start with four records waiting, and the untimed reset
assertion at the ports. `tb/pending` lists no open row, and no locked limit
was found to misstate the requirements. Open, each with its figure and
reason:

- Sign-off's bench check plays design.json's twelve runs, the most it takes,
  so it does not play the four new cases. They run in `make test` (and CI)
  at both sizes and in sign-off's coverage and mutants checks as an extra
  bench.
- The base's clock tree grew by 155 buffers over release 1.8 for eight more
  flops, and its clock power at 144 MHz by 0.34 mW. The cause was not traced.
  Both power goals hold.
- The reset assertion check's hold test was never seen failing on a planted
  fault (it shares the slack test that the setup faults fail), and no repair
  of the flow sees these paths, so their margin follows the layout. The
  check runs after every layout.
- Some start timings are covered only at the block, not in the unit benches
  (a completion or a flag push in the start pulse's cycle, a pending
  `spectrum_ready` at the pulse), and the reference model declines to
  predict a start within 8 cycles of a `record_done`; the case generator
  keeps clear of it. The run record lists the rest.
- The point queue's edits moved the base's mutant draw. Its survivors are
  now 13 (`count_after_take[4]` stuck at 0), 23 (the window memory's read
  select during a write) and 108 (`u_pair.found` stuck at 1), each argued
  unreachable without a proof in the run records Release 1.3 bench and
  Release 1.7 derivative bench. The derivative keeps 11, 14, 23 and 108.
  Release 1.8's base survivors 16 and 107 are not in this draw.
- Release 1.8's open items stand: `reset_tree_3_4` over the limit on the
  placement estimate only; the decap tile tables from d1ac56b's layouts;
  DV-1's partial read; the
  derivative's spare cells at 3.41% of its logic cells; decap judged by the
  tile estimate alone; the derivative's mutant draws 2 and 3 not run; release
  1.5's items on the holding register assertion and the `report_ready`
  check's accepted gates.

### Building a release

Each release builds from its own commit: check it out in a fresh clone and
run `make signoff`. Release 1.9 builds from 5cfedab, and the older releases
as the release 1.8 section gives.

## Release 1.8: the design's own transition limit, repeaters on long nets, a clock trunk rule and timing-driven placement

Release 1.8 is commit 83facdf, and the commits after it change only documents,
pictures and run records. `make signoff` in a fresh clone of it, with an
empty build folder, an empty home folder and `FLOW_THREADS=8` (25 December 2026,
51 minutes, exit status 0), laid out the base at 6.944 ns and the
derivative at 8.333 ns again at release 1.7's frozen RTL, model, bench and
cases, wrote and read back both sets of views, and gave SIGNOFF PASS for
`vireo_rpu_f144`, `vireo_rpu` and `vireo_rpu_p512`, 31 checks each. Every own
check passed on both databases, the transition report among them (run record
Release 1.8 in `runs/`, the release run). Every figure below comes from that
run, unless it names another.

- Every net of both sizes is held to 0.7 ns at the slow corner, about 10% of
  the 144 MHz period (specification, Transition limit). Both modes'
  constraints set it and the configurations state it as `max_slew_ns`, so
  sign-off's sdc and electrical checks hold it. Synthesis reads it and wrote
  both netlists as in release 1.7, so the floorplan keeps 52.76% (design
  review, EL-3). On release 1.7's layouts 237 nets of the base and 324 of the
  derivative broke it, the derivative's FFT hop among them (1.099 ns).
- Every repair cuts wires over 1,000 um, the longest that `sg13g2_buf_4`
  drives within the limit less the repair's margin on Metal2 (specification,
  Long nets). The hop stays register to register with repeaters between.
  The `scan_en` tree is sized level by level against the limit, `scan_mode`
  is repaired like any other net, and the transition report times both with
  the case analysis lifted (EL-5). Each spare flop's scan output has a
  buffer of its own, and the memory clock buffers stand halfway between
  their tree net's driver and the memory.
- The clock nets that drive tree buffers route on a rule of double width and
  double spacing, assigned after the tree step's repairs. Every later repair
  ran with it in place (EL-2).
- Global placement runs with the pins and its timing aim, without
  `-skip_io`, with the reset root and `scan_en` kept dont_touch and a check
  that the reset trace still finds one root (EL-1). The routability aim left
  both placements unchanged and stays off (EL-4). The derivative keeps its
  cone padding, without which its first global route overflowed by 23 tracks.

### Targets and results

From the release run. The main figures of all three configurations are in
`runs/signoff.csv`.

| Target (specification) | Limit | Base, release 1.8 | Base, release 1.7 |
|---|---|---|---|
| Transition, every net, slow corner | at most 0.7 ns | 0.693 ns data, 0.210 ns clock; 0 nets over (237 on release 1.7's layout) | 1.398 ns, 0.393 ns |
| Transition, fast corner | | 0.318 ns data, 0.145 ns clock | 0.463 ns, 0.268 ns |
| `scan_en` and `scan_mode`, case analysis lifted | at most 0.7 ns | 0.376 and 0.414 ns | 0.496 and 0.289 ns |
| Longest net | repeaters beyond 1,000 um | `clknet_0_clk`, 2,026 um, 0.210 ns | `clknet_0_clk`, 3,510 um, 0.393 ns |
| Power at 144 MHz (workload, typical) | at most 27.0 mW | 26.32 mW | 26.27 mW |
| Power at 120 MHz (workload, typical) | at most 22.5 mW | 21.94 mW | 21.90 mW |
| Power split at 144 MHz: clock, sequential, logic, macros | | 7.92, 12.76, 4.53, 1.10 mW | 7.91, 12.78, 4.48, 1.10 mW |
| Setup, slow corner, 144 MHz | 6.944 ns, slack >= 0 | +0.250 ns | +0.192 ns |
| Setup, slow corner, 120 MHz | 8.333 ns, slack >= 0 | +1.639 ns | +1.581 ns |
| Hold, fast corner | slack >= 0 | +0.035 ns | +0.079 ns |
| Global-route overflow | none before detailed routing | 8 tracks on the first route, none after repair (trunk rule on) | 0 tracks |
| Wire length | | 2,420,617 um | 2,410,460 um |
| Starting utilization | 53.0% budget | 52.76% at the floorplan; routed 57.91% | 52.76%; 57.53% |
| Memory clock lead | at least 0.5 ns slow, 0.3 ns fast | 1.28 to 1.33 ns slow, 0.55 to 0.59 ns fast | 1.34 to 1.37 ns, 0.56 to 0.58 ns |
| Clock trunk rule | double width and spacing on nets that drive tree buffers | 693 nets; +0.6% routed wire, +2.2 points of global-route use, +0.016 mW | none |
| Spare islands and gates | about 150 um pitch, every logic cell within about 150 um | 99 islands, 1,386 cells, 13 gates | 97, 1,358, 13 |
| Decap | whole block's droop within 10%, from this layout's tile charge | 849 pF placed against 817 pF, from the power check of d1ac56b's layout (this flow but for the second slew repair at placement) | 880 pF against 827 pF |
| Scan | eight balanced chains | chains of 1,023 and 1,024 | the same |
| Size | about 31,000 cells | 41,704 synthesized, 51,366 placed | 41,704 and 50,499 |
| DRC and LVS | clean | DRC 0 markers (density not checked), LVS clean, memories as black boxes | clean |
| Verification | bench, mutants, coverage | bench 15 of 15, gate level 24 of 24; mutants 28/30 and 19/20; coverage 98.51% lines, 98.12% branches | bench 15 of 15, gate level 24 of 24; mutants 28/30 and 19/20; 98.51%, 98.12% |

| Target (specification) | Limit | Derivative, release 1.8 | Derivative, release 1.7 |
|---|---|---|---|
| Transition, every net, slow corner | at most 0.7 ns | 0.677 ns data, 0.228 ns clock; 0 nets over (324 on release 1.7's layout) | 1.711 ns, 0.255 ns |
| Transition, fast corner | | 0.326 ns data, 0.160 ns clock | 0.589 ns, 0.167 ns |
| `scan_en` and `scan_mode`, case analysis lifted | at most 0.7 ns | 0.333 and 0.277 ns | 0.464 and 1.736 ns |
| FFT hop | register to register, repeaters between | 1,374 um a bit through two or three repeaters, at most 0.42 ns | one `sg13g2_buf_1` or `_2` a bit, 1.099 ns |
| Outline | goal on `die_area_um2` (locked) | 2,737,131 um2 (at most 2,737,132) | the same |
| Setup, slow corner, 120 MHz | 8.333 ns, slack >= 0 | +0.370 ns | +0.398 ns |
| Hold, fast corner | slack >= 0 | +0.036 ns | +0.022 ns |
| Power at 120 MHz (workload, typical) | reported, no bound | 36.57 mW (9.33, 17.54, 6.87, 2.83) | 35.71 mW |
| Memory clock lead | at least 0.5 ns slow, 0.3 ns fast | 1.19 to 1.40 ns slow, 0.52 to 0.61 ns fast | 1.22 to 1.53 ns, 0.51 to 0.66 ns |
| Global-route overflow | none before detailed routing | 11 tracks on the first route, none after repair (trunk rule on) | 1, none after repair |
| Clock trunk rule | as the base | 863 nets; +0.6% routed wire, +2.2 points of global-route use, no measurable power | none |
| Wire length | | 3,012,465 um | 2,954,966 um |
| Spare islands and gates | base's pitch and reach | 122 islands, 1,708 cells, 16 gates | the same |
| Decap | whole block's droop within 10%, from its own charge | 1,504 pF against 1,487 pF, from d1ac56b's layout as in the base | 1,459 pF against 1,443 pF |
| Static IR drop | 3% per rail | VDD 0.060% (0.725 mV) | VDD 0.062% |
| Scan | eight balanced chains | chains of 1,271 and 1,272 | the same |
| Size | at most 62,000 cells | 46,268 synthesized, 58,342 placed | 46,268 and 57,069 |
| DRC and LVS | clean | DRC 0 markers (density not checked), LVS clean, memories as black boxes | clean |
| Verification | bench, mutants, coverage | bench 15 of 15, gate level 24 of 24; mutants 27/30 and 19/20; coverage 98.67% lines, 98.50% branches | bench 15 of 15, gate level 24 of 24; mutants 27/30 and 19/20; 98.67%, 98.50% |

### Closed and open

Closed in release 1.8: the transition limit in both sizes at placement (but
for one reset tree net of the base, below), after the clock tree and on the
routed layouts, repeaters on long nets, the trunk rule, the placer's timing
aim with the pins, and EL-1 to EL-5. Release 1.7's open items on the hop's
1.09 ns slew and on `-skip_io` are closed. `tb/pending` lists no open row.
Open, each with its figure and reason:

- On the placement estimate, after placement repair and after the clock tree,
  the base's reset tree net `reset_tree_3_4` reads 0.819 ns (seven loads over
  about 1,265 um of half perimeter, from `sg13g2_buf_16`). Its level already
  has the largest cell of the tree's list, so resizing, the one lever that
  the tree's plan allows, cannot bring it within 0.7 ns on the estimate's
  2.07 ohm/um. Routed it reads 0.382 ns.
- The routed layouts' worst data nets stand close to the limit (0.693 ns in
  the base, 0.677 ns in the derivative), since nets laid by the repair at
  global route are not cut for length. The ECO stage's design repair would
  mend any that sign-off reads over it.
- The decap tile tables come from the power checks of d1ac56b's layouts, one
  flow change before the release (the second slew repair at placement). The
  release layouts' own charge was not tabled again.
- Release 1.7's open items stand: base mutant survivor 16 argued unreachable
  without a proof, survivor 107 caught only by the four-state unit bench;
  DV-1's case reads bins 0 to 47 and three pairs, not one whole-bank read;
  the derivative's spare cells are 3.41% of its logic cells; decap is judged
  by the tile estimate alone; the derivative's mutant draws 2 and 3 were not
  run; release 1.5's items on the holding register assertion and the
  `report_ready` check's accepted gates.

### Building a release

Each release builds from its own commit: check it out in a fresh clone and
run `make signoff`. Release 1.8 builds from 83facdf, release 1.7 from d96d866,
release 1.6 from 91c6303, release 1.5 from 63f143c, release 1.4 from f2627de,
release 1.3 from ccc1ac4, release 1.2 from 62b53c8, release 1.1 from ba1cd6b
and release 1.0 from e7ce2f6. ECO 2's metal build (`make eco2` and its
configurations) exists in releases 1.5 and 1.6 only.

## Release 1.7: ECO 2 rolled in, and the 512-point derivative

Release 1.7 is commit d96d866, and the commits after it change only documents,
pictures and run records. `make signoff` in a fresh clone of it, with an
empty build folder, an empty home folder and `FLOW_THREADS=8` (25 December 2026,
58 minutes, exit status 0), synthesized and laid out the base at
6.944 ns and the derivative at 8.333 ns to GDS, wrote and read back both sets
of views, and gave SIGNOFF PASS for all three configurations, `vireo_rpu_f144`, `vireo_rpu` and `vireo_rpu_p512`, 31 checks each. Every own check passed on both databases (run
record Release 1.7 in `runs/`, the release run). Every figure below comes from
that run, unless it names another.

- ECO 2 (`STATUS` bit 2, `read_bank`) is in the RTL, the model, the bench, the
  cases and the interface page, as its patches had it. The case generator
  writes every case again byte for byte, the locked ones included, and the
  `status_bank` case fails on release 1.6's RTL and passes on the roll-in.
  The ECO's metal build, its configurations and faults are retired, and build
  from release 1.6's commit.
- The base is laid out afresh on release 1.6's outline, pins, macros, port
  registers, reset tree, chains, spares, spare gates, power levers and decap
  method. Each two-word line's tail column now stands beside its head
  (design review, DV-4), which took global-route overflow from 14 tracks to 0
  and routed wire from 2,559,818 um (flow build before the change) to
  2,410,460 um. The decap tile table comes
  from this base's own placement.
- `vireo_rpu_p512` is the same RTL at 512 points with the five memories in
  the roles that the requirements list. Its top is derived from the base's
  (`make derived`), its bench is the base's under the define `VIREO_P512` on
  its own cases in `tests/cases/p512`, and its outline of 2,092.80 x
  1,307.88 um comes from its first scan-inserted netlist at 52% and 1.6:1
  (51.86% at the floorplan). The FFT runs in two eastward lanes, stage 3 in
  the first and stages 4 to 9 in the second, which ends beside `u_power`. The
  one long hop (1,374 um a bit) runs from stage 3's output register to a new
  input register of stage 4, which only 512 points build (DV-3).
- The interface page states which bins of a spectrum read made while the
  derivative runs keep their record (DV-1), and the specification the point
  queue's loss behind a half sweep of 234 points or fewer (DV-2). Cases of the
  derivative show both.

### Targets and results

From the release run. The main figures of all three configurations are in
`runs/signoff.csv`.

| Target (specification) | Limit | Base, release 1.7 | Base, release 1.6 |
|---|---|---|---|
| Power at 144 MHz (workload, typical) | at most 27.0 mW | 26.27 mW | 26.41 mW |
| Power at 120 MHz (workload, typical) | at most 22.5 mW | 21.90 mW | 22.02 mW |
| Power split at 144 MHz: clock, sequential, logic, macros | | 7.91, 12.78, 4.48, 1.10 mW | 8.00, 12.83, 4.48, 1.10 mW |
| Setup, slow corner, 144 MHz | 6.944 ns, slack >= 0 | +0.192 ns | +0.161 ns |
| Setup, slow corner, 120 MHz | 8.333 ns, slack >= 0 | +1.581 ns | +1.550 ns |
| Hold, fast corner | slack >= 0 | +0.079 ns | +0.078 ns |
| Global-route overflow | none before detailed routing | 0 tracks (14 with release 1.6's column order) | 25 tracks |
| Wire length | | 2,410,460 um | 2,559,557 um |
| Starting utilization | 53.0% budget | 52.76% at the floorplan; routed 57.53% | 52.82%; 57.71% |
| Memory clock lead | at least 0.5 ns slow, 0.3 ns fast | 1.34 to 1.37 ns slow, 0.56 to 0.58 ns fast | 1.20 to 1.59 ns, 0.50 to 0.67 ns |
| Spare islands and gates | about 150 um pitch, every logic cell within about 150 um | 97 islands, 1,358 cells, 13 gates | 96, 1,344, 12 |
| Decap | whole block's droop within 10% | 880 pF placed against 827 pF, from this base's own tile charge | 856 pF |
| Scan | eight balanced chains | 8,089 flops in synthesis; chains of 1,023 and 1,024 | 1,023 and 1,024 |
| Size | about 31,000 cells | 41,704 synthesized, 50,499 placed | 41,778 and 50,490 |
| DRC and LVS | clean | DRC 0 markers (density not checked), LVS clean, memories as black boxes | clean |
| Verification | bench, mutants, coverage | bench 15 of 15, gate level 24 of 24; default mutant draw 28/30 and 19/20, draws 1 to 3 29/30 and 20/20, 29/30 and 18/20, 26/30 and 18/20 (run record Release 1.7 base bench); coverage 98.51% lines, 98.12% branches | 28/30, 19/20; 98.51%, 98.12% |

| Target (specification) | Limit | Derivative `vireo_rpu_p512` |
|---|---|---|
| Outline | 52% at 1.6:1 from the first scan-inserted netlist, goal on `die_area_um2` | 2,092.80 x 1,307.88 um, 2,737,131 um2 (goal at most 2,737,132); 51.86% at the floorplan, routed 56.78% |
| Throughput | `record_cycles` at most 1,200 | 1,200 |
| Setup, slow corner, 120 MHz | 8.333 ns, slack >= 0 | +0.398 ns |
| Hold, fast corner | slack >= 0 | +0.022 ns |
| Power at 120 MHz (workload, typical) | reported, no bound | 35.71 mW (8.68, 17.62, 6.58, 2.83) |
| Memory clock lead | at least 0.5 ns slow, 0.3 ns fast | 1.22 to 1.53 ns slow, 0.51 to 0.66 ns fast |
| FFT lanes and hop | two eastward lanes, hop registered at both ends | stage 3 in lane 1, stages 4 to 9 in lane 2 ending at x 1,940 um beside `u_power`; hop 1,374 um a bit, register to register |
| Global-route overflow | none before detailed routing | 0 tracks after repair (1 on the first route) |
| Wire length | | 2,954,966 um |
| Spare islands and gates | base's pitch and reach | 122 islands, 1,708 cells, 16 gates |
| Decap | whole block's droop within 10%, from its own charge | 1,459 pF against 1,443 pF; whole block 9.92% |
| Static IR drop | 3% per rail | VDD 0.062% (0.745 mV), VSS 0.029% |
| Scan | eight balanced chains | 10,174 flops, chains of 1,271 and 1,272 |
| Size | at most 62,000 cells | 46,268 synthesized, 57,069 placed |
| DRC and LVS | clean | DRC 0 markers (density not checked), LVS clean, memories as black boxes |
| Verification | bench, mutants, coverage | bench 15 of 15, gate level 24 of 24; mutants 27/30 and 19/20; coverage 98.67% lines, 98.50% branches |

### Closed and open

Closed in release 1.7: ECO 2 rolled in, the fresh base at both grades with
release 1.6's goals, the 512-point derivative signed off at 120 MHz, and
DV-1 to DV-5. `tb/pending` lists no open row. Open, each with its figure and
reason:

- Base mutant survivor 16 of draw 1 (the peak list cleared on every
  `spectrum_ready`) is argued to reach no output, since the peak finder is
  idle at least 71 cycles before the next `spectrum_ready`. No proof was
  run. Survivor 107 (stage 4's line select without reset) is still caught
  only by the four-state unit bench.
- DV-1's case reads bins 0 to 47 and three pairs of a bank while the
  derivative runs, not one whole-bank read, because the read latencies that
  the model leaves open let some word of a whole-bank read meet its own
  rewrite. The rule for a whole-bank read stands in the interface page,
  computed from the model, not simulated.
- The derivative's hop is driven by one `sg13g2_buf_1` a bit, with a 1.09 ns
  slew at stage 4's input register, inside the limits that the electrical
  check passed. Its spare cells are 3.41% of its logic cells, above the
  base's planned 2%, because its lanes need islands for reach.
- Decap is judged by the tile estimate alone, with no dynamic drop analysis.
  In the derivative 276 tiles stay above 10% droop although the whole block
  holds 9.92%. In the base 7 of 809 tiles are short of their share by
  10.2 pF in all.
- Global placement runs with the router's `-skip_io` option, which leaves out
  its timing and routability aims in both sizes (tool notes in `tools/`).
  Runs without it were worse, so it stays.
- The derivative's die-area goal stands in its configuration until it joins
  its locked limits at the next review. Its mutant draws with seeds 2 and 3
  were not run, since sign-off's draw is the one asked of it.
- Release 1.5's open items on the holding register assertion (on the RTL
  only) and the `report_ready` check's accepted gates stand. Sign-off's
  equivalence compares both sizes with `scan_en` at 0 and leaves the scan
  outputs out, which the own scan shift check covers.

### Building a release

Each release builds from its own commit: check it out in a fresh clone and
run `make signoff`. Release 1.7 builds from d96d866, release 1.6 from 91c6303,
release 1.5 from 63f143c, release 1.4 from f2627de, release 1.3 from ccc1ac4,
release 1.2 from 62b53c8, release 1.1 from ba1cd6b and release 1.0 from
e7ce2f6. ECO 2's metal build (`make eco2` and its configurations) exists in
releases 1.5 and 1.6 only.
## Release 1.6: power recovery at 144 MHz

Release 1.6 is commit 91c6303. `make signoff` in a fresh clone of it, with an
empty build folder, an empty home folder and `FLOW_THREADS=8` (24 December 2026,
74 minutes, exit status 0), synthesized the RTL at 6.944 ns, laid the
base out to GDS, made ECO 2 again in metal alone on the base's routed
database, wrote and read back the views, and gave SIGNOFF PASS for all four configurations: `vireo_rpu_f144` and `vireo_rpu` (31 checks each) and `vireo_rpu_f144-eco2` and `vireo_rpu-eco2` (32 each, frozen included). Every own check
passed on both databases (run record Release 1.6 in `runs/`, the release run).
Every figure below comes from that run, unless it names another.

The block has release 1.5's function at the ports, cycle for cycle, on the
same outline, pins, macros, port registers, bit slices, reset tree and eight
chains, and draws 3.66 mW (12.2%) less at 144 MHz. The specification's Power section
derives each lever from release 1.5's breakdown and gives its measured gain.

- The delay lines of FFT stages 3, 4 and 5 are split into two-word lines that
  take turns behind clock gates of their own, so a step clocks four words in
  place of 32, 16 or 8. `delay_q[0]` stays a register beside the butterfly,
  and the line select is a small counter decoded at the gates and the head
  multiplexer (design review, PR-2 and PR-5). 52.82% at the floorplan
  against 53.0%.
- The spare flops stand still behind 12 spare clock gates, each for up to
  eight neighbouring islands, with its enable tied low through its own tie
  cell and a tie-high beside it, and its test enable on `scan_en`. The
  integration notes say how an ECO opens a gate in metal.
- Decap is derived from the new charge a cycle (827 pF target, 856 pF placed)
  and placed in the order of each 50 um tile's charge.
- ECO 2 finds the nets it reads by their function over the decoder's
  registers, never by the numbers synthesis gives them (PR-3). On this base
  the select's net already drives eight pins, so the select is read from its
  complement through a spare inverter, and the edit changes 13 nets against
  a goal of 13.
- No clock gate moves up the tree (PR-4), and the registers that
  `report_ready` selects for stay on the free-running clock (PR-1).

![ECO 2: the six spares used (red) in their islands (grey), the edited nets' wires by layer, and the registers at both ends](doc/eco2_patch.png)

### Targets and results

From the release run of release 1.6, beside release 1.5's. The main figures
of all four configurations are in `runs/signoff.csv`.

| Target (specification) | Limit | Release 1.6 base | Release 1.6 ECO 2 | Release 1.5 base |
|---|---|---|---|---|
| Power at 144 MHz (workload, typical) | at most 27.0 mW | 26.41 mW | 26.41 mW | 30.07 mW |
| Power at 120 MHz (workload, typical) | at most 22.5 mW | 22.02 mW | 22.02 mW | 25.07 mW |
| Power split at 144 MHz: clock, sequential, logic, macros | | 8.00, 12.83, 4.48, 1.10 mW | the same | 9.33, 15.29, 4.35, 1.10 mW |
| Setup, slow corner, 144 MHz | 6.944 ns, slack >= 0 | +0.161 ns | +0.161 ns | +0.270 ns |
| Setup, slow corner, 120 MHz | 8.333 ns, slack >= 0 | +1.550 ns | +1.550 ns | +1.659 ns |
| Setup, scan shift | 40 ns | +28.300 ns | the same | +28.273 ns |
| Hold, fast corner | slack >= 0 | +0.078 ns | +0.078 ns | +0.083 ns |
| ECO 2 | metal alone, nets rerouted at most the edit's count | | 6 spares, 0 cells added, removed, moved or resized; 13 nets rerouted against 13; new wire 2,442 um, +0.719 ns at 6.944 ns | 12 of 12 |
| Clock tree | one tree from the `clk` pin | 2,400 buffers: 179 ungated, 2,221 under gates | the same | 2,308: 243 and 2,065 |
| Clock gates | gates beside their registers | 250 (25 line gates, 12 spare gates); entry gate lead 0.770 ns, enable +0.468 ns | the same | 213; 0.700 ns, +0.270 ns |
| Memory clock lead | at least 0.5 ns slow, 0.3 ns fast | 1.20 to 1.59 ns slow, 0.50 to 0.67 ns fast | the same | 1.32 to 1.34 ns, 0.55 to 0.56 ns |
| Spare islands | about 150 um pitch, every logic cell within about 150 um | 96 islands, 1,344 cells, 12 gates | 6 spares used | 98 islands, 1,372 cells |
| Decap | whole block's droop within 10% | 856 pF; whole block 9.81%, 99th-percentile tile 79%, worst tile 889% | the same | 1,059 pF; 9.7%, 203%, 1,233% |
| Reset tree | planned, no repair chains | 5 levels, 349 buffers for 1,619 flops | the same | 5 levels, 337 buffers for 1,612 |
| Scan | eight balanced chains | 8,185 flops, seven chains of 1,023 and one of 1,024 | the same | 8,178 flops, 1,022 and 1,023 |
| Starting utilization | 53.0% budget | 52.82% at the floorplan; routed 57.71% | the same | 52.41%; 57.25% |
| Static IR drop | 3% per rail | VDD 0.064% at 144 MHz, 0.053% at 120 MHz (VSS 0.035% and 0.029%) | the same | 0.065%, 0.054% |
| Size | about 31,000 cells | 41,778 synthesized, 50,490 placed | 41,704 synthesized | 40,936 and 49,656 |
| Wire length | | 2,559,557 um | 2,560,582 um | 2,281,245 um |
| DRC and LVS | clean | 0 markers of 862 rules, M1.b included; LVS 0 opens, 0 shorts, 136,678 instances | the same, 136,678 instances | clean |
| Verification | bench, mutants, coverage | bench 15 of 15, gate level 24 of 24; mutants 28/30 and 19/20 (draws 2 and 3 in `runs/bench_1_6.rst`); coverage 98.51% lines, 98.12% branches | the same | 28/30, 19/20; 98.49%, 98.11% |

### Closed and open

Closed in release 1.6: the power targets at both grades on the base and the
ECO, PR-1 to PR-5, ECO 2 made again by query, decap placed by tile charge,
and sign-off of all four configurations. `tb/pending` lists no open row.
Open, each with its figure and reason:

- Two levers are not built: a gate for enable groups (a gate for the
  tracker's `sweep_number` was tried and saved 0.32 mW, but on that layout
  ECO 2's read-back bit ran on Metal5, so it is not kept) and a rebuilt
  ungated tree. Both are in the specification's Power section.
- The decap tile table comes from the sign-off of an earlier flow build of
  this release, so it lags the final placement by one layout. The whole block
  holds 9.81%, but the worst tile reads 889% by the tile estimate, a tile with
  no decap that drew little charge in the earlier build. No dynamic drop
  analysis is run.
- ECO 2 routes clean only on its second try (through `spare_40`, after
  `spare_32`), and the patch would stop on a base whose read-back bit net
  uses Metal5. The select's doubled-net fault cannot be planted on this base.
- Mutant survivor 107 (stage 4's line select without reset) is caught only
  by the four-state unit bench, and argued in two states.
- Release 1.5's open items stand: the holding register assertion on the RTL
  only, the ECO's bench as a patched copy of the locked testbench, the
  `report_ready` check's accepted gates, and sign-off's equivalence of the
  routed netlists resting 480 of 25,464 compare points on random cycles.

### Building a release

Each release builds from its own commit: check it out in a fresh clone and
run `make signoff`. Release 1.6 builds from 91c6303, release 1.5 from 63f143c,
release 1.4 from f2627de, release 1.3 from ccc1ac4, release 1.2 from 62b53c8,
release 1.1 from ba1cd6b and release 1.0 from e7ce2f6. The ECO's interface
page is `build/eco2/source/doc/interface.rst`, which `make eco2_source` writes
from `doc/interface.rst` and the patches in `eco/`.

## Release 1.5: spare cells, decap and ECO 2 in metal alone

Release 1.5 is commit 63f143c. `make signoff` in a fresh clone of it, with an
empty build folder, an empty home folder and `FLOW_THREADS=8` (24 December
2026, 75 minutes, exit status 0), synthesized
release 1.4's RTL at 6.944 ns, laid the base out to GDS with spare cells and
decap, made ECO 2 in metal alone on the base's routed database, wrote and
read back the ECO's views, and gave SIGNOFF PASS for all four
configurations: `vireo_rpu_f144` and `vireo_rpu` (the base at 144 and
120 MHz) and `vireo_rpu_f144-eco2` and `vireo_rpu-eco2` (the ECO), 31 checks
each for the base and 32 for the ECO, which adds the frozen check. Every own
check passed on both databases (run record Release 1.5 in `runs/`, the
release run). Every figure below comes from that run. `.ci/run` passed in a
fresh clone of commit 936dfc9, which changes only documents, pictures and
records after 63f143c, with an empty home folder, in 8 minutes 48 seconds.

The base has release 1.4's RTL, so its function at the ports is release
1.4's, cycle for cycle, on the same outline, pins, macros, port registers,
bit slices and reset tree. ECO 2's database is the one handed off, with its
own views (integration notes, Release 1.5).

- 98 islands of spare cells (80 on a 150 um grid, 18 added in the channels
  beside the memories) hold two inverters, NAND2, NOR2, AND2, OR2, AOI21,
  OAI21, MUX2, XOR2 and a scan flop with reset each, tied through their own
  tie cells: 1,372 cells, 2.8% of the placed cells. Every logic cell lies
  within 153.5 um of an island. The spare flops are on the clock and reset
  trees and in the chains (design review, MO-2 and MO-4).
- 1,059 pF of decap sits in the row gaps, placed before detailed routing, so
  DRC (M1.b included) passes. The specification derives it from the
  workload's charge a cycle and gives the droop that it leaves.
- ECO 2: `STATUS` bit 2 reads the complement of the power unit's
  `write_bank`, the bank of the last spectrum handed to the peak finder
  (MO-1). It is a patch in `eco/` on a copy of the RTL, model, testbench,
  cases and interface page, and a metal-only edit on the base's routed
  database: five spares, no cell added, removed, moved or resized, 12 nets
  rerouted against a goal of 12 counted from the edit (MO-3), new wires on
  Metal1 to Metal4, and Metal5, TopVia1 and TopMetal1 unchanged.
- `report_ready`'s select is now checked on the synthesized and final
  netlists, and an assertion bound from outside the RTL shows that the
  holding register never loads while it holds a word.

### Targets and results

From the release run of release 1.5, beside release 1.4's. The main figures
of all four configurations are in `runs/signoff.csv`.

| Target (specification) | Limit | Release 1.5 base | Release 1.5 ECO 2 | Release 1.4 |
|---|---|---|---|---|
| Setup, slow corner, 144 MHz | 6.944 ns, slack >= 0 | +0.270 ns | +0.270 ns | +0.171 ns |
| Setup, slow corner, 120 MHz | 8.333 ns, slack >= 0 | +1.659 ns | +1.659 ns | +0.906 ns |
| Setup, scan shift | 40 ns | +28.273 ns | +28.273 ns | +28.365 ns |
| Hold, fast corner | slack >= 0 | +0.083 ns | +0.083 ns | +0.082 ns |
| New wire of ECO 2 | meets 6.944 ns with spares alone | | 454.9 um; +4.672 ns (+6.061 ns at 120 MHz) | |
| Frozen (ECO) | no cell added, removed, moved or resized; nets rerouted at most 12 | | 0, 0, 0, 0; 12 | |
| Layers changed (ECO) | Metal5, TopVia1, TopMetal1 unchanged | | Metal1 to Metal4, Via1 to Via3 on the 12 nets | |
| Spare islands | about 150 um pitch, every logic cell within about 150 um | 98 islands, median 147.4 um apart, farthest cell 153.5 um | 5 spares used | none |
| Decap | derived from the charge a cycle | 1,059 pF, 31,480 cells; whole block 9.7% droop | the same | none |
| Port registers | within 150 um of their pins | worst 20.4 um in each stream, `report_ready` excepted | the same | the same |
| Clock tree | one tree from the `clk` pin | 2,308 buffers | the same | 2,232 |
| Reset tree | planned, no repair chains | 5 levels, 337 buffers for 1,612 flops | the same | 5 levels, 293 buffers for 1,514 |
| Scan | eight balanced chains | 8,178 flops, chains of 1,022 and 1,023 (own check) | the same | 8 of 1,010 |
| Outline and pins | release 1.4's | die 1,917.12 x 1,198.26 um; 146 of 146 pins (own check) | the same | the same |
| Starting utilization | 53.0% budget | 52.41% at the floorplan; routed 57.25% | the same | 52.41%; 56.20% |
| Static IR drop | 3% per rail | VDD 0.065% at 144 MHz, 0.054% at 120 MHz (VSS 0.049% and 0.041%) | the same | 0.038% |
| Throughput | 1,200 cycles a record | 1,200 | 1,200 | 1,200 |
| Size | about 31,000 cells | 40,936 synthesized, 49,656 placed | 40,906 synthesized | 40,936 and 48,051 |
| DRC and LVS | clean | 0 DRC markers of 862 rules, M1.b included; LVS 0 opens, 0 shorts, 137,250 instances compared | the same | clean |
| Power (workload, typical) | not bounded | 30.07 mW at 144 MHz, 25.07 mW at 120 MHz (decap leakage 0.024 mW) | 30.07 and 25.07 mW | 28.24 and 23.54 mW |

### Closed and open

Closed in release 1.5: spare cells and decap in the layout, ECO 2 in metal
alone, MO-1 to MO-4, the netlist check of `report_ready`'s select and the
holding register assertion, and sign-off of all four configurations.
`tb/pending` lists no open row. Open, each with its figure and reason:

- Decap is placed in the order of the static drop, not of each tile's
  charge. The whole block reads 9.7% by the specification's tile estimate,
  but the 99th-percentile tile 203% and the worst, a sparse tile with one
  clock buffer, 1,233%. No dynamic drop analysis is run.
- The reach of 150 um took 98 islands, not the plan's 80, and 2.8% of the
  placed cells, not 2%.
- The holding register assertion runs on the RTL under the top-level
  testbench (`make holding_check`, part of `make test`), not on the netlists,
  and the sign-off bench cannot carry it because it may not reach inside the
  block.
- ECO 2's testbench is a patched copy of the locked testbench (its case
  folder and two follow-on cases), which the lock does not cover, and the
  existing case `runbit` changes in one word on the ECO.
- The `report_ready` check accepts only the select gates that these
  netlists use, and the layout keeps the 146 next-state nets dont_touch so
  that repair cannot rename them.
- Sign-off's equivalence check of the routed netlists rests 481 of 25,437
  compare points (480 on the ECO), the FFT's stage 2 multiplier terms, on
  20,000 random cycles, not on a proof. The project's own proof covers the
  placed netlist only.
- Release 1.4's other open items stand: the worst paths at 6.944 ns, the
  power unit's sum crossing the spectrum memory, only the default mutant
  draw, and release 1.3's and 1.1's items.

### Building a release

Each release builds from its own commit: check it out in a fresh clone and
run `make signoff`. Release 1.5 builds from 63f143c, release 1.4 from
f2627de, release 1.3 from ccc1ac4, release 1.2 from 62b53c8, release 1.1 from
ba1cd6b and release 1.0 from e7ce2f6. The ECO's interface page is
`build/eco2/source/doc/interface.rst`, which `make eco2_source` writes from
`doc/interface.rst` and the patches in `eco/`.

## Release 1.4: the 144 MHz speed grade

Release 1.4 is commit f2627de. `make signoff` in a fresh clone of it, with an
empty build folder, an empty home folder and `FLOW_THREADS=8`, synthesized
the block at 6.944 ns, laid it out once to GDS, wrote and read back the
views, and gave SIGNOFF PASS for both `signoff/vireo_rpu_f144.toml`
(144 MHz) and `signoff/vireo_rpu.toml` (120 MHz), 31 checks each, and every
own check passed (run record Release 1.4 in `runs/`, the release run). Every
figure below comes from that run. `.ci/run` passed in a fresh clone of the
same commit with an empty home folder.

Release 1.4 has release 1.3's function at the ports, cycle for cycle, on the
same outline, pins, macros, port registers, bit slices, reset tree and eight
scan chains, so it is a drop-in for either grade. A top at 144 MHz reads
`vireo_rpu_f144.sdc`, one at 120 MHz `vireo_rpu.sdc`; the other views are
shared (integration notes, Hand-off views).

- The functional constraints take the period from `PERIOD`. Synthesized for
  6.944 ns, release 1.3's RTL closed without a pipeline change: release 1.3's
  netlist, timed at 6.944 ns, has 654 failing endpoints (worst -1.085 ns),
  the fresh one none after the clock tree. No register was added, so every
  latency, the model's constants and the locked cases stay as they were. The
  generator writes the locked cases again byte for byte.
- `report_ready` only selects between two finished next states of each
  register it affects, and reaches no clock gate. Its path inside the block is
  1.82 ns (budget about 2.5 ns), and a proof shows the unit equal to release
  1.3's (design review, SG-1).
- The memories' clock lead is a target of the clock tree at the slow corner
  (at least 0.5 ns, measured 1.30 to 1.43 ns), and placed timing is judged
  after the tree as well as before it (SG-2).
- The post-route ECO repairs setup below 0.15 ns, because detours round the
  spectrum memory make routed wires longer than global routing foresees.
- The starting utilization is held to the grade's budget of 53.0%: 52.41%
  (SG-3).

### Targets and results

From the release run of release 1.4, beside release 1.3's. The main figures
of both configurations are in `runs/signoff.csv`.

| Target (specification) | Limit | Release 1.4 (144 MHz grade) | Release 1.3 (120 MHz) |
|---|---|---|---|
| Setup, slow corner, 144 MHz | 6.944 ns, slack >= 0 | +0.171 ns | -1.085 ns (654 endpoints, timed by `make grade_timing`) |
| Setup, slow corner, 120 MHz | 8.333 ns, slack >= 0 | +0.906 ns (the reset wire's fixed bound), +1.560 ns register paths | +0.305 ns |
| Setup, scan shift | 40 ns | +28.365 ns | +28.344 ns |
| Hold, fast corner | slack >= 0 | +0.082 ns (both modes, both grades) | +0.098 ns |
| Uncertainty, derates | 0.25 ns setup, 0.05 ns hold, 5% OCV | as required at both periods (sdc check passes) | as required |
| Port budgets | samples 3.3 ns, packets 4.2 ns, reports 3.8 ns | met at both periods; `report_ready` 1.82 ns inside, +0.350 ns at 144 MHz | met at 120 MHz |
| Port registers | within 150 um of their pins | worst 20.4 um in each stream, `report_ready` excepted | the same |
| Clock tree | one tree from the `clk` pin | 2,232 buffers; mean register arrival 1.904 ns slow, 0.843 ns fast | 2,074; 1.825 and 0.833 ns |
| Memory clock lead | at least 0.5 ns slow (grade), 0.3 ns fast | 1.30 to 1.43 ns slow, 0.53 to 0.63 ns fast | 1.10 to 1.25 ns slow |
| Clock gate lead | short trees under gates | 213 gates, worst 0.885 ns, median 0.508 ns; worst enable +0.385 ns | worst 0.955 ns, median 0.495 ns |
| Reset tree | planned, no repair chains | 5 levels, 293 buffers for 1,514 flops | 5 levels, 265 buffers |
| Scan and clock gating | full scan, gating throughout | 8,080 scan flops in 8 chains of 1,010 (own check) | the same |
| Outline and pins | release 1.3's | die 1,917.12 x 1,198.26 um; 146 of 146 pins (own check) | the same |
| Starting utilization | 53.0% budget (grade), 52% (release 1.3) | 52.41% at the floorplan; routed 52.99% and 56.20% | 51.94%; 52.48% and 55.77% |
| Static IR drop | 3% per rail | 0.038% at 144 MHz, 0.032% at 120 MHz | 0.032% |
| Bit slices | within 5 um of their sites | 2,100 register bits, worst 0.000 um | the same |
| Throughput | 1,200 cycles a record | 1,200 | 1,200 |
| Size | about 31,000 cells | 40,936 synthesized, 48,051 placed | 39,844 and 47,063 |
| DRC and LVS | clean | 0 DRC, LVS clean (memories as black boxes), both runs | the same |
| Power (workload, typical) | not bounded | 28.24 mW at 144 MHz, 23.54 mW at 120 MHz | 23.82 mW |
| Verification | bench, mutants, coverage | 12 runs pass on RTL and both netlists in both configurations; mutants 28/30 and 19/20; coverage 98.49% lines, 98.11% branches | 28/30, 19/20; 98.48% and 98.06% |

### Closed and open

Closed in release 1.4: the grade's timing at 6.944 ns and 8.333 ns on one
layout, SG-1 to SG-5, the lock of release 1.3's bench and cases, and sign-off
of both configurations. `tb/pending` lists no open row. Open, each with its
figure and reason:

- The report unit's select form lasts only because synthesis keeps the two
  next states as nets (`keep` attributes). `tests/proofs/report_ready.sh`
  checks the RTL, and `make grade_timing` reports the netlist's 73 endpoints
  without a gate, but no check fails on a netlist that folds the select back.
  The proof takes release 1.3's unit from the git history (commit 3f5452c) and
  is not part of CI.
- `holding_data` in the report unit loads on every `readback_valid`, even
  while a word is held. It relies on the configuration decoder obeying
  `readback_ready`, and no assertion checks that.
- The worst paths at 6.944 ns (+0.171 to +0.233 ns) are the tracker's step
  clamp inside the correction loop and the resampler divider's stages. The
  power unit's sum still crosses the spectrum memory in the cycle before its
  register, mended by the ECO's sizing rather than by placement.
- Only the default mutant draw was run on the new RTL. Its survivors are
  release 1.3's three, answered by argument.
- The 120 MHz grade's worst path is the reset wire's fixed 2.8 ns bound
  (+0.906 ns), which the grade shares.
- Release 1.3's open items below stand, as do release 1.1's.

### Building a release

Each release builds from its own commit: check it out in a fresh clone and
run `make signoff`. Release 1.4 builds from f2627de, release 1.3 from
ccc1ac4, release 1.2 from 62b53c8, release 1.1 from ba1cd6b and release 1.0
from e7ce2f6.

## Release 1.3

Release 1.3 is commit ccc1ac4 and builds from it with `make signoff` in a
fresh clone. `make signoff` in a fresh clone of it, with an
empty build folder, an empty home folder and `FLOW_THREADS=8`, synthesized
the block, laid it out to GDS, wrote and read back the views, and gave
SIGNOFF PASS (31 checks, both modes, every corner), and every own check
passed (run record Release 1.3 in `runs/`, the release run). Every figure
below comes from that run. `.ci/run` passed in a fresh clone of the same
commit with an empty home folder in 6 minutes 22 seconds.

Release 1.3 builds from RTL that carries the peak overflow flags of ECO 1,
and lays the block out afresh at 120 MHz with release 1.1's floorplan
scripts, pin table, port-register placement, bit slices, reset tree and
scan. The outline, the pins and the locked limits are unchanged.

- ECO 1's patches are applied to the RTL, model, bench and model tests,
  which equal release 1.2's patched copies file for file. The ECO build is
  retired, and the count gate's old enable is a planted fault of
  `signoff/vireo_rpu.toml` that the bench catches.
- Reading the documents against the rolled-in RTL found that a quick restart
  (an early marker soon after a stop) left every later record with the label
  of the one before it. The power unit's flag queue now keeps record order,
  and the bench case `restart_early` fails on the old unit (design review,
  RC-6).
- The bench reads one case folder, `tests/cases/`, written by one generator.
  The `tables` run holds `report_ready` low until it sees `report_valid`,
  which the corrected interface page allows (RC-5), and a directed folder
  answers the surviving mutants. The three mutant draws now pass the bars
  (run record Release 1.3 bench).
- The starting utilization is measured at the floorplan, 51.94%, with the
  routed figures beside it (RC-2).
- The interface page states the report and packet handshakes, the readback
  wait and the reset values as the RTL does them.

### Targets and results

From the release run of release 1.3. The main figures are in
`runs/signoff.csv`.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), setup | 8.333 ns, slack >= 0 | +0.305 ns (func), +28.34 ns (shift at 40 ns) |
| Hold, fast corner | slack >= 0 | +0.098 ns (both modes) |
| Uncertainty, derates | 0.25 ns setup, 0.05 ns hold, 5% OCV | as required (sdc check passes) |
| Port budgets | samples 3.3 ns, packets 4.2 ns, reports 3.8 ns | met; port registers within 0.133 ns of the mean clock arrival |
| Port registers | within 150 um of their pins | worst 20.4 um in each stream, `report_ready` excepted (own check) |
| Clock tree | one tree from the `clk` pin | 2,074 buffers; mean register arrival 1.825 ns slow, 0.833 ns fast |
| Reset tree | planned, no repair chains | 5 levels, 265 buffers for 1,514 flops; recovery +5.72 ns |
| Modes | func and scan shift | both timed at slow, typical and fast corners |
| Scan and clock gating | full scan, gating throughout | 8,080 scan flops in 8 chains of 1,010; no flop holds X after capture (own check) |
| Outline | frozen at RTL freeze, 1.6:1, long side south | die 1,917.12 x 1,198.26 um (2,297,208 um2) |
| Pins | release 1.0 positions | 146 of 146 (own check) |
| Starting utilization | 52% | 51.94% at the floorplan; routed 52.48% (netlist cells at their repaired sizes) and 55.77% with all cells (own check) |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | no signal wire above Metal5 |
| Static IR drop | 3% per rail | 0.032% (0.38 mV) on the worst rail, fed at the chip's strap crossings |
| Bit slices | scripted registers within 5 um of their sites | 2,100 register bits, worst 0.000 um (own check) |
| Throughput | 1,200 cycles a record | 1,200 (bench figure record_cycles) |
| Size | about 31,000 cells | 39,844 synthesized, 47,063 placed |
| DRC and LVS | clean | 0 DRC (862 rules), LVS clean (memories as black boxes) |
| Power (workload) | not bounded | 23.8 mW at the typical corner |
| Verification | bench, mutants, coverage | 12 runs pass on RTL and both netlists; mutants 28/30 and 19/20; coverage 98.5% lines, 98.1% branches |

### Closed and open

Closed in release 1.3: the roll-in, RC-1 to RC-6, the three mutant draws
against the bars, and sign-off of the fresh layout. Open, each with its
figure and reason:

- One mutant of seed 2's draw survives: `matched` not cleared at a reverse
  record (`rtl/pair.sv`, line 207). It changes the output only when a start
  lands inside a pairing in progress, and the model cannot place such a
  start, so no test was written.
- Survivors of the three draws that are answered by argument, not by proof
  (nine, listed in the run record Release 1.3 bench).
- The model rejects a start within 8 cycles of a record completion or while
  a group may be in flight, so such starts are not tested.
- Setup slack fell from +0.571 ns (release 1.1) to +0.305 ns on the fresh
  layout. The worst paths are the resampler divider's stages and the peak
  unit's subtraction, whose last XNOR drives 91 fF at a 1.18 ns slew.
- The final stage reads hold 40 ps worse than sign-off at the `scan_out`
  ports, for the port-budget reason already given for shift setup.
- Release 1.1's open items below stand, except those of ECO 1, which are
  gone with the ECO build.

## Release 1.2 (ECO 1)

Release 1.2 is commit 62b53c8 and builds from it: check it out in a fresh
clone and run `make signoff`, which builds release 1.1, patches ECO 1 onto
its routed database, and signs off `signoff/vireo_rpu.toml` and
`signoff/vireo_rpu_eco1.toml`. Its run gave SIGNOFF PASS for both (run record
ECO 1), with setup +0.572 ns, hold +0.081 ns and 10 cells added. Rebuilt from
that commit in a clean clone during release 1.3, it gave the same slack to
the picosecond. ECO 1 added status bits 47 and 46, the peak overflow flags,
which release 1.3 carries in its RTL.

## Release 1.1

Release 1.1 is commit ba1cd6b. `make signoff` in a fresh clone of it, with an
empty build folder and an empty home folder, rebuilt the block from the RTL
and gave SIGNOFF PASS (30 checks, both modes, every corner), the own checks
passed and the views were rebuilt and read back (run record Release 1.1 in
`runs/`). It builds from its commit with `make signoff`, and from commit
62b53c8 as the first half of release 1.2's build.

Release 1.1 re-lays the block out along its data flow. The RTL, the
constraints, the outline and every pin's position are those of release 1.0.

- The memories, the FFT lanes and the units follow the data: samples enter at
  the south-west beside the tracker and resampler, the FFT runs east in stage
  order under the delay-line memories, and power, peak, pair and report lie
  between the raised spectrum memory and the report pins. Wire length fell
  from 2.42 m to 2.26 m, and the longest FFT hop from 1,106 um to 318 um.
- Every stream port's register lies within 150 um of its pin (worst 20.4 um;
  release 1.0 had up to 1,628 um), with `report_ready` the one named
  exception. `make check_port_registers` measures it and fails on release 1.0.
- Every memory's read-data register is fixed below its data output (at most
  35.7 um away).
- Every pin keeps its release 1.0 position, placed from a table and compared
  with it by `make check_pins`.
- The internal reset runs through a planned tree of 5 levels, with insertion
  from 1.00 to 1.25 ns at the slow corner, in place of repair chains up to 20
  buffers deep (up to 5.30 ns).
- The flow, its ECO stage and the views read the sign-off's libraries and
  extract as sign-off does. The final stage's functional slack equals
  sign-off's within 1 ps (run record Flow and sign-off correlation).

## Release 1.0

Release 1.0 is commit e7ce2f6 and stays buildable from it. `make signoff` in
a fresh clone of it gave SIGNOFF PASS with setup +0.627 ns and hold
+0.100 ns (run record Release 1.0). It closed the outline at its RTL-freeze
size, the scan capture without unknowns, the post-route ECO stage, the
sign-off-like extraction of the views and the buffers at the test pins.

## Open items of release 1.1

These stand in release 1.3, each with its figure and reason. Figures are
release 1.1's unless the item names release 1.3's.

- Cell count: 39,844 synthesized cells in release 1.3 against the plan's
  estimate of about 31,000 (29% over) at 256 points, the length nearest the estimate (the
  specification, Record length).
- Stage 1 of the FFT keeps the half-used two-port 256x32 memory (design review
  RL-5), about 46,000 um2 of macro area that a single-port scheme could save.
- DRC ran without the kit's metal density rules, and the block carries no
  fill. DRC and LVS treat the five memories as black boxes. The physical
  netlist of the views was not run through LVS.
- The static drop assumes the chip's TopMetal2 straps every 90 um with the
  lowest 45 um above the south edge. The chip's real positions must be fed in
  (integration notes, Supply).
- No constraint set times a scan capture cycle. Its paths are the functional
  ones, timed at 120 MHz, with `scan_mode` and `scan_en` static.
- The units are placed around fixed registers and memories, not held by
  regions, so a netlist change can move them. Part of `u_power` sits north of
  the spectrum memory near the end of the FFT lane, and the configuration unit
  lies at the east end of the packet pins.
- The FFT hop from stage 3 to stage 4 is 318 um, the length of stage 4's band
  (specification, Bit-slice placement).
- The final stage's shift-mode setup at the slow corner reads below
  sign-off's (0.126 ns in release 1.1, 0.050 ns in release 1.3), because it
  chooses the port budgets' reference register over both corners at once (run
  record Flow and sign-off correlation).
- The scan-mode path of `rst_n` runs about 1 mm from its pin to the
  synchronizer, buffered as any long wire.

## Using the repository

You need the installed tools named in the tool notes in `tools/` (synthesis,
place and route, simulation and equivalence, with OpenROAD, KLayout and, for
the decap estimate, ngspice) and the `signoff` command, which is the project's
sign-off and is not part of this repository. Only its SIGNOFF PASS counts as
signed off. Every tool command line is in `tools/`.

| Command | What it does |
|---|---|
| `make test` | Model tests, unit benches and the top-level testbench's four stop and restart cases at both sizes (the test command) |
| `make place` | Synthesis through placement repair, with a database after each stage |
| `make place TOP=vireo_rpu_p512` | The same for the 512-point derivative at 8.333 ns, in `build/p512`; the flow and check targets take `TOP` |
| `make outline TOP=vireo_rpu_p512` | The outline at 52% and 1.6:1 from the synthesized netlist, as the specification derives it |
| `make all` | The whole flow to the routed database and GDS, with pictures |
| `make views` | Hand-off views (GDS, abstract, netlists, SPEF, Liberty, functional SDC at both periods and shift SDC, chain order, pin table), each read back |
| `make grade_timing` | Setup and hold of one database at one grade's period, by unit and path class, from `GRADE_DB`, `GRADE_SPEF` (empty for wires estimated from placement), `GRADE_CLOCKS` (`ideal` before the tree, `propagated` after it), `PERIOD` and `GRADE_OUT` |
| `make own_checks` | Scan shift with capture, four-state run, bit-slice distances, starting utilization, pin positions, port-register distances, `report_ready`'s select in the synthesized and final netlists, the transition report and the reset assertion at the ports |
| `make check_report_ready_fault` | The `report_ready` check on faulty copies of the final netlist, each of which must fail |
| `make area_by_unit AREA_BEFORE=NETLIST` | Cells, flops and area by unit against another synthesized netlist |
| `make decap_capacitance` | Supply capacitance of the decap, fill and held logic cells by ngspice with the kit's models, and their Liberty leakage |
| `make decap_droop` | Local droop estimate of the routed layout by 50 um tile, from `DROOP_DEF` and the sign-off's per-instance power `DROOP_POWER`, with the decap for 5% and 10% |
| `make decap_tiles TILES_RUN=NAME` | The decap step's tile charge table of the size (`flow/decap_tiles.csv`, or `flow/decap_tiles_p512.csv` with `TOP=vireo_rpu_p512`), generated from a sign-off's per-instance power (`TILES_POWER`) and routed DEF (`TILES_DEF`). `DECAP_TABLE=none make all` lays out a first layout without decap for it |
| `make decap_table_check` | The decap step on missing and damaged tile tables, each of which it must refuse |
| `make wire_length` | Far-end transition against wire length for each repeater at the slow corner, on the placement estimate and on Metal2 to Metal5, and the longest wire within the transition limit less the repair's slew margin (specification, Long nets) |
| `make check_wire_length_fault` | The wire length sweep on damaged wire values, each of which must stop it |
| `make gate_leads` | Every clock gate's lead and enable slack, the memory clock lead and the clock buffers on each part of the tree, from `GATE_LEADS_DB` and `GATE_LEADS_SPEF` |
| `make check_gate_leads_fault` | The gate lead report on faulty copies of the routed database, each of which must stop it |
| `make transition_report` | Worst transition of the functional mode at both corners, the nets over the limit by class, the ten longest nets, and, with the case analysis removed, the `scan_en` tree, the `scan_mode` buffers and the tie nets, from `TRANSITION_DB`, `TRANSITION_SPEF` (empty for wires estimated from placement) and `TRANSITION_LIMIT` (the constraints' limit if empty), into `TRANSITION_OUT`. It fails where a net of those trees or a tie net is over the limit |
| `make check_transition_report_fault` | The transition report on a good database and on a missing database, a missing SPEF, an unreadable limit, a limit under the `scan_en` tree's transitions and a copy without the FFT hop, each of which must stop it with its message |
| `make reset_assertion` | Setup and hold of the reset assertion through the port registers' clear pins to `packet_ready`, `report_valid` and `report_data`, with the timer's preset and clear arcs on, at each grade of the size and both corners, from `RESET_DB` and `RESET_SPEF` into `RESET_OUT`. It fails on any negative slack or where no such path is found, and `make check_reset_assertion_fault` sees it fail on bad inputs |
| `make repeater_summary` | Buffers and inverters of the routed layout (`REPEATER_DEF`) by origin (repairs, ports, trees, spares, synthesis), with their area and their power in a sign-off power check (`REPEATER_POWER`, by default the grade's or size's own sign-off run) |
| `make over_limit_classes` | The nets over the limit in a transition report (`TRANSITION_OUT`), by kind of driver and wire length |
| `make check_over_limit_fault` | The over-limit classes on two damaged tables, each of which must stop the script |
| `make spare_clock` | Each spare flop's clock arrival against the registers' mean and the shift timing through the spare flops |
| `make power_breakdown` | Power of a sign-off run by class, unit, FFT stage and register group, the full-rate flops with a feedback multiplexer and the clock edges gated off, from `POWER_TABLE`, `POWER_ACTIVITY`, `POWER_NETLIST` and `POWER_REPORT` (144 MHz sign-off by default), into `POWER_CSV` |
| `make check_power_breakdown_fault` | The power breakdown on hand-made bad inputs, each of which must fail with its finding |
| `make signoff` | Rebuild the base and the 512-point derivative from the checkout with their views, run `signoff` for all three configurations and the own checks on both databases |
| `make derived` | Write the 512-point top `rtl/vireo_rpu_p512.sv` from the base's top (`make check_derived` fails if the two drift) |
| `make check_floorplan` | Floorplan and scan check at the floorplan and after placement, spare islands included |
| `make check_spares_fault` | The spare island check on faulty copies of the placed database, each of which must fail |
| `signoff run signoff/vireo_rpu_f144.toml --only lock,design,bench` | Bench on the RTL |
| `signoff run signoff/vireo_rpu_p512.toml --only lock,design,bench` | The same bench on the 512-point derivative's RTL and its cases in `tests/cases/p512` |
| `tests/proofs/report_ready.sh` | Structure and equivalence proof of the report unit's ready select |
| `make holding_check` | The report unit's holding register assertion (`tb/report_holding_check.sv`), bound under the top-level testbench, on four cases in both simulators (part of `make test`) |

The build folder is `build/`. CI runs `.ci/run`.

## Documents

The documents are in `doc/`:

- Vireo-RPU specification: the plan, with floorplan, clocking and derived budgets
- Vireo-RPU interface: ports, registers, packet and report formats
- Vireo-RPU integration notes: pins, supply straps and drop, clock and reset
  entry, test pins and chains, memory ties, antennas, fill and views
- Vireo-RPU pin table and Vireo-RPU (vireo_rpu_p512) pin table: every pin's
  edge, layer and centre of each size, generated from its abstract
- Vireo-RPU design review: review findings and the test or run for each

`runs/` holds the run table and the record of each run that decided something.
