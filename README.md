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

## Release 1.1

Release 1.1 is commit ba1cd6b. `make signoff` in a fresh clone of it, with an
empty build folder and an empty home folder, rebuilt the block from the RTL
and gave SIGNOFF PASS (30 checks, both modes, every corner), the own checks
passed and the views were rebuilt and read back (run record Release 1.1 in
`runs/`). Later commits change documents and records only.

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
| `make signoff` | Rebuild everything from the checkout and run `signoff` and the own checks |
| `signoff run signoff/vireo_rpu.toml --only lock,design,bench` | Bench on the RTL |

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
