# Vireo-RPU

Vireo-RPU is the range processor of an FMCW lidar receiver. It takes one
signal and one reference-interferometer sample every cycle from the lidar data
hub, resamples the signal onto a uniform optical-frequency grid, windows it,
transforms each 1,200-sample half sweep with a 256-point FFT, finds up to four
peaks in each power spectrum and pairs forward with reverse peaks into range
and Doppler reports. It is one flat block on IHP SG13G2 at 120 MHz, with five
SRAM macros and the FFT's registers placed in bit slices by script.

![Vireo-RPU by unit: macros labelled, FFT bit-slice lanes by stage, units in colour](doc/vireo_rpu_units.png)

The picture is the routed block of release 1.0, drawn by `make picture` with
wires, supplies and fill hidden. Logic cells that synthesis left without a
unit name take the colour of the unit they connect to.

## Release 1.0

Release 1.0 is commit e7ce2f6. `make signoff` in a fresh clone of it, with an
empty build folder and an empty home folder, rebuilt the block from the RTL
and gave SIGNOFF PASS (30 checks, both modes, every corner), and the own
checks passed (run record Release 1.0 in `runs/`). No RTL or flow file
changed after that commit.

Closed in this release:

- The outline is held at its RTL-freeze size (die 1,917.12 x 1,198.26 um,
  2,297,208 um2, the locked goal), and the floorplan takes it as input.
- A scan capture loads no unknown value: the SRAM read-data registers hold
  in capture (140 flops held X before, 0 now).
- A post-route ECO stage times both modes at both corners on the extracted
  wires and repairs and reroutes what misses; on this layout it finds nothing.
- The final timing and the SPEF views extract as sign-off does, and the slow
  timing model meets the clock (minimum period 7.97 ns; the kit's other rules
  had given 13.3 ns).
- `scan_en` and `scan_mode` have a buffer beside their pins, which leaves the
  chip's wire the antenna limit (largest ratio at any input 22.7 of 200).
- The hand-off views carry the shift-mode SDC, the scan chain order and a pin
  table, and `make views` reads every view back.

Open, each with its figure and reason:

- Cell count: 39,322 logic cells against the plan's estimate of about 31,000
  (27% over) at 256 points, the length nearest the estimate (the specification,
  Record length).
- Stage 1 of the FFT keeps the half-used two-port 256x32 memory (design review
  RL-5), about 46,000 um2 of macro area that a single-port scheme could save.
- Mutant survivors: 2 of 30 drawn over all modules and 1 of 20 in control
  logic survive. Survivors 13 (a queue count compared with a value it never
  reaches), 24 (a window read select during a write whose data no register
  takes) and 105 (an unread match index) change no output by reasoning, not by
  proof. Survivor 104 (the spectrum read-data hold in capture) is caught only
  by the extra bench, which the sign-off does not count at a release, so the
  main bench alone catches 28 of 30 and 18 of 20.
- DRC ran without the kit's metal density rules, and the block carries no
  fill. DRC and LVS treat the five memories as black boxes. The physical
  netlist of the views was not run through LVS.
- The static drop assumes the chip's TopMetal2 straps every 90 um with the
  lowest 45 um above the south edge. The chip's real positions must be fed in
  (integration notes, Supply).
- No constraint set times a scan capture cycle. Its paths are the functional
  ones, timed at 120 MHz, with `scan_mode` and `scan_en` static.
- The flow times with the kit's cell library (revision 0.1.4) and sign-off
  with the platform's earlier copy (0.1.3), so the flow's slack reads about
  0.3 ns below sign-off's on setup and 0.04 ns on hold.

## Targets and results

The figures come from the release run, `make signoff` in a clean checkout of
commit e7ce2f6. The main figures are in `runs/signoff.csv`.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), setup | 8.333 ns, slack >= 0 | +0.627 ns (func), +28.35 ns (shift at 40 ns) |
| Hold, fast corner | slack >= 0 | +0.100 ns (both modes) |
| Uncertainty, derates | 0.25 ns setup, 0.05 ns hold, 5% OCV | as required (sdc check passes) |
| Port budgets | samples 3.3 ns, packets 4.2 ns, reports 3.8 ns | met; port registers within 0.059 ns of the mean clock arrival |
| Clock tree | one tree from the `clk` pin | insertion 1.971 ns slow, 0.886 ns fast; skew 0.181 ns slow |
| Modes | func and scan shift | both timed at slow, typical and fast corners |
| Scan and clock gating | full scan, gating throughout | 8,076 scan flops in 8 chains of 1,009 or 1,010; 213 clock gates; no flop holds X after capture |
| Outline | frozen at RTL freeze, 1.6:1, long side south | die 1,917.12 x 1,198.26 um (2,297,208 um2) |
| Starting utilization | 52% | 52.41% (netlist cells and macros), 55.87% after routing |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | no signal wire above Metal5 |
| Static IR drop | 3% per rail | 0.052% on the worst rail, fed at the chip's strap crossings |
| Bit slices | scripted registers within 5 um of their sites | 2,100 register bits, worst 0.000 um (own check) |
| Throughput | 1,200 cycles a record | 1,200 (bench figure record_cycles) |
| Size | about 31,000 cells | 39,322 logic cells (40,254 synthesized), 47,645 placed |
| DRC and LVS | clean | 0 DRC, LVS clean (memories as black boxes) |
| Power (workload) | not bounded | 23.8 mW at the typical corner |
| Verification | bench, mutants, coverage | 12 bench runs and an extra bench pass; mutants 28/30 and 19/20; coverage 98.3% lines, 97.6% branches |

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
| `make own_checks` | Scan shift with capture, four-state run, bit-slice distances and utilization |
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
