# Vireo-RPU

Vireo-RPU is the range processor of an FMCW lidar receiver. It takes one
signal and one reference-interferometer sample every cycle from the lidar data
hub, resamples the signal onto a uniform optical-frequency grid, windows it,
transforms each 1,200-sample half sweep with a 256-point FFT, finds up to four
peaks in each power spectrum and pairs forward with reverse peaks into range
and Doppler reports. It is one flat block on IHP SG13G2 at 120 MHz, with five
SRAM macros and the FFT's registers placed in bit slices by script.

![Vireo-RPU by unit: macros labelled, FFT bit-slice lanes by stage, units in colour](doc/vireo_rpu_units.png)

The picture is the routed block of release 1.1, drawn by `make picture` with
wires, supplies and fill hidden. Logic cells that synthesis left without a
unit name take the colour of the unit they connect to.

## Release 1.2 (ECO 1)

Release 1.2 is commit 62b53c8. `make signoff` in a fresh clone of it, with
an empty build folder, built release 1.1 and then ECO 1 to GDS with the
views of both, and gave SIGNOFF PASS for `signoff/vireo_rpu.toml` and for
`signoff/vireo_rpu_eco1.toml`, and the own checks passed on both databases
(run record ECO 1 in `runs/`). `.ci/run` passed in a fresh clone of the same
commit with an empty home folder in 11 minutes. Later commits add the patch
picture's script and make target, and change documents and records only.

ECO 1 adds two flags to the status word: bit 47 is set when the forward
record held more than four peaks, and bit 46 the same for the reverse record
(the Vireo-RPU interface, Status word, and the specification, Peak overflow).
Nothing else changes at the ports, in the registers or in the word timing.
The chip keeps its floorplan: the ECO's abstract and pin table equal
release 1.1's.

The change is made the way a block at integration takes one:

- The release's RTL, model, bench, constraints and scripts are unchanged,
  so make still builds release 1.1's database. The RTL change
  (`eco/eco1_rtl.patch`) and the model, bench and model-test change
  (`eco/eco1_bench.patch`) are applied by make to a copy in
  `build/eco1/source`, and the patched copy is synthesized with the
  release's script.
- The two syntheses are compared at every register and clock gate
  (`make eco1_compare`): exactly one point differs, the count gate's enable,
  and two registers are new.
- The ECO stages (`flow/eco1_*.tcl`, `make eco1`) patch the routed database
  of release 1.1 with 8 cells that read existing nets of equal function
  (matched first by `make eco1_nets`), plus one scan-enable buffer and one
  repair buffer: 10 cells added, none removed, resized or moved. The new
  flops join the scan, reset and clock trees within eight loads and two
  different 1,009-flop chains, and the patch is routed incrementally. The
  ECO netlist is proved equal to the patched synthesis (`make eco1_proof`).
- `signoff/vireo_rpu_eco1.toml` signs it off with the same locked limits, a
  [frozen] table from release 1.1's routed DEF (ports, pins, pin order,
  outline, placement and clock tree kept, the two new flops excepted) and
  the goals of at most 100 cells added and none moved.

![ECO 1 patch: new flops red, new logic orange, new buffers blue, their nets as lines, existing cells grey](doc/eco1_patch.png)

The picture (`make eco1_picture`) shows the patch between the peak list
(left) and the pair unit (right), 319 x 120 um of the routed ECO database.

### ECO 1 targets and results

From the `make signoff` run of release 1.2 (run record ECO 1).

| Target | Limit | Measured |
|---|---|---|
| Cells added | at most 100 | 10 (8 patch cells, 1 scan-enable buffer, 1 repair buffer) |
| Cells moved, removed, resized | none | 0, 0, 0 |
| Frozen ports, pins, pin order, outline, placement, clock tree | unchanged | unchanged; the two new flops are the clock tree's only change |
| Setup, slow corner | slack >= 0 | +0.572 ns func, +28.38 ns shift (release 1.1: +0.571, +28.38) |
| Hold, fast corner | slack >= 0 | +0.081 ns (release 1.1: +0.081) |
| Equivalence | ECO netlist equal to the patched synthesis | 8,078 of 8,078 registers, clocks and resets |
| Electrical | fanout 8, Liberty slew and capacitance | met (19 of 19 items) |
| Scan chains | differ by one flop at most | 1,010 in chains 0 to 3, 5 and 7, 1,009 in chains 4 and 6 (own checks) |
| Static IR drop | 3% per rail | 0.042% |
| DRC and LVS | clean | 0 DRC, LVS clean |
| Bench | specification's cases, 12 runs | 12 of 12 pass, with a directed test for each overflow case |
| Mutants and coverage | 85% and 70%, coverage 90% | 28/30 and 19/20; 98.3% lines, 97.9% branches |
| Power (workload) | not bounded | 23.9 mW |

To build and sign off ECO 1 alone, on a build folder that holds release 1.1:
`make eco1 eco1_views`, then `signoff run signoff/vireo_rpu_eco1.toml` and
`make eco1_checks`.

## Release 1.1

Release 1.1 is commit ba1cd6b. `make signoff` in a fresh clone of it, with an
empty build folder and an empty home folder, rebuilt the block from the RTL
and gave SIGNOFF PASS (30 checks, both modes, every corner), the own checks
passed and the views were rebuilt and read back (run record Release 1.1 in
`runs/`). Later commits leave its RTL, constraints and flow scripts as they
are and add ECO 1 (release 1.2).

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

## Open items

Each with its figure and reason:

- Cell count: 39,757 synthesized cells against the plan's estimate of about
  31,000 (28% over) at 256 points, the length nearest the estimate (the
  specification, Record length).
- Stage 1 of the FFT keeps the half-used two-port 256x32 memory (design review
  RL-5), about 46,000 um2 of macro area that a single-port scheme could save.
- Mutant survivors: 2 of 30 drawn over all modules and 1 of 20 in
  control logic survive (28 of 30 and 19 of 20 caught, one set aside). Survivors 13 (a queue count compared with a
  value it never reaches), 24 (a window read select during a write whose data
  no register takes) and 105 (an unread match index) change no output by
  reasoning, not by proof. Survivor 104 (the spectrum read-data hold in
  capture) is caught only by the extra bench, which the sign-off does not
  count at a release.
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
- The final stage's shift-mode setup at the slow corner reads 0.126 ns below
  sign-off's, because it chooses the port budgets' reference register over
  both corners at once (run record Flow and sign-off correlation).
- The scan-mode path of `rst_n` runs about 1 mm from its pin to the
  synchronizer, buffered as any long wire.

ECO 1 adds these:

- The patch names the release netlist's generated net names (such as
  `_01790_`). They hold as long as make rebuilds release 1.1 the same way,
  which it does with the thread count pinned. Otherwise `make eco1_nets`
  stops the build, and the patch must be mapped again.
- `make eco1_nets` matches the existing nets by random simulation, not by
  proof. The proof of the whole ECO netlist (`make eco1_proof`, and
  sign-off's equivalence) comes after.
- Every scan-enable net near the patch drove eight pins, so the new flops'
  scan enable is fed from the nearest net with room, 1,219 um away. Shift
  timing and the slew limit are met.
- The repair of the changed nets added one buffer (`fanout6386`) for a
  fanout violation on `u_peak.u_list.count[2]` (seven loads) that the
  timer's own report did not list. It may not be needed.
- The route stage stops on an antenna violation instead of repairing it,
  since a diode would need fill space cleared first. The patch had none, so
  this path was not exercised.
- Mutants of the patched design: sign-off's draw passes (28/30, 19/20), but
  of two more draws one caught 22 of 30, under the bar, with every survivor
  in release logic. Of six mutants written into the new logic, one (the
  overflow flag's reset removed) survives and changes no output by
  reasoning, since every record clears the flag first.
- The release 1.1 model lacks the specification's rule that a half-sweep
  boundary is ignored while three closed records wait (Pending records). No
  release case reaches it. The ECO 1 model has it, and the release model is
  left unchanged.

## Targets and results

Every figure below comes from the release run, `make signoff` in a fresh
clone of commit ba1cd6b (run record Release 1.1), unless the row names another
run. The main figures are in `runs/signoff.csv`.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), setup | 8.333 ns, slack >= 0 | +0.571 ns (func), +28.38 ns (shift at 40 ns) |
| Hold, fast corner | slack >= 0 | +0.081 ns (both modes) |
| Uncertainty, derates | 0.25 ns setup, 0.05 ns hold, 5% OCV | as required (sdc check passes) |
| Port budgets | samples 3.3 ns, packets 4.2 ns, reports 3.8 ns | met; port registers within 0.069 ns of the mean clock arrival |
| Port registers | within 150 um of their pins | worst 20.4 um in each stream, `report_ready` excepted (own check) |
| Clock tree | one tree from the `clk` pin | insertion 1.955 ns slow, 0.887 ns fast; skew 0.174 ns slow |
| Reset tree | planned, no repair chains | 5 levels, 276 buffers; insertion 1.00 to 1.25 ns slow; recovery +5.84 ns (final stage's report) |
| Modes | func and scan shift | both timed at slow, typical and fast corners |
| Scan and clock gating | full scan, gating throughout | 8,076 scan flops in 8 chains; no flop holds X after capture (own check) |
| Outline | frozen at RTL freeze, 1.6:1, long side south | die 1,917.12 x 1,198.26 um (2,297,208 um2) |
| Pins | release 1.0 positions | 146 of 146 (own check) |
| Starting utilization | 52% | 52.49% (netlist cells and macros), 55.97% after routing (own check) |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | no signal wire above Metal5 |
| Static IR drop | 3% per rail | 0.042% (0.50 mV) on the worst rail, fed at the chip's strap crossings |
| Bit slices | scripted registers within 5 um of their sites | 2,100 register bits, worst 0.000 um (own check) |
| Throughput | 1,200 cycles a record | 1,200 (bench figure record_cycles) |
| Size | about 31,000 cells | 39,757 synthesized, 47,252 placed |
| DRC and LVS | clean | 0 DRC (862 rules), LVS clean (memories as black boxes) |
| Power (workload) | not bounded | 23.9 mW at the typical corner |
| Verification | bench, mutants, coverage | bench and extra bench pass; mutants 28/30 and 19/20; coverage 98.3% lines, 97.5% branches |

## Using the repository

You need the installed tools named in the tool notes in `tools/` (synthesis,
place and route, simulation and equivalence, with OpenROAD and KLayout) and the
`signoff` command, which is the project's sign-off and is not part of this
repository. Only its SIGNOFF PASS counts as signed off. Every tool command
line is in `tools/`.

| Command | What it does |
|---|---|
| `make test` | Model tests and unit benches (the test command) |
| `make place` | Synthesis through placement repair, with a database after each stage |
| `make all` | The whole flow to the routed database and GDS, with pictures |
| `make views` | Hand-off views (GDS, abstract, netlists, SPEF, Liberty, SDC of both modes, chain order, pin table), each read back |
| `make own_checks` | Scan shift with capture, four-state run, bit-slice distances, utilization, pin positions and port-register distances |
| `make eco1` | ECO 1: patched copy and its synthesis, comparison, ECO stages on the release database, GDS, proof and picture |
| `make eco1_test` | Model tests of the patched copy |
| `make eco1_views`, `make eco1_checks` | Hand-off views and own checks (with the floorplan and scan check) on the ECO database |
| `make signoff` | Rebuild release 1.1 and ECO 1 from the checkout and run `signoff` and the own checks on both |
| `signoff run signoff/vireo_rpu.toml --only lock,design,bench` | Bench on the RTL |
| `signoff run signoff/vireo_rpu_eco1.toml --only lock,design,bench` | Bench on the patched RTL (after `make eco1_source`) |

The build folder is `build/`. CI runs `.ci/run`.

## Documents

The documents are in `doc/`:

- Vireo-RPU specification: the plan, with floorplan, clocking and derived budgets
- Vireo-RPU interface: ports, registers, packet and report formats
- Vireo-RPU integration notes: pins, supply straps and drop, clock and reset
  entry, test pins and chains, memory ties, antennas, fill and views
- Vireo-RPU pin table: every pin's edge, layer and centre, generated from the
  abstract
- Vireo-RPU design review: review findings and the test or run for each

`runs/` holds the run table and the record of each run that decided something.
