# Vireo-RPU

Vireo-RPU is the range processor of an FMCW lidar receiver. It takes one
signal and one reference-interferometer sample every cycle from the lidar data
hub, resamples the signal onto a uniform optical-frequency grid, windows it,
transforms each 1,200-sample half sweep with a 256-point FFT, finds up to four
peaks in each power spectrum and pairs forward with reverse peaks into range
and Doppler reports. It is one flat block on IHP SG13G2 at 120 MHz, with five
SRAM macros and the FFT's registers placed in bit slices by script.

![Routed layout](runs/vireo_rpu_routed.png)

## Targets and results

The figures come from `make signoff` in a clean checkout of commit a73d5f9,
which rebuilt the layout and gave SIGNOFF PASS (30 checks passed, both modes,
every corner) and passed the own checks. The run record is Sign-off from a
clean checkout in `runs/`, and the main figures are in `runs/signoff.csv`.

| Target (specification) | Limit | Measured |
|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), setup | 8.333 ns, slack >= 0 | +0.776 ns (func), +28.32 ns (shift at 40 ns) |
| Hold, fast corner | slack >= 0 | +0.089 ns (both modes) |
| Uncertainty, derates | 0.25 ns setup, 0.05 ns hold, 5% OCV | as required (sdc check passes) |
| Port budgets | samples 3.3 ns, packets 4.2 ns, reports 3.8 ns | met; port registers within 0.075 ns of the mean clock arrival |
| Modes | func and scan shift | both timed at slow, typical and fast corners |
| Scan and clock gating | full scan, gating throughout | 8,076 scan flops in 8 chains of 1,009 or 1,010; 211 clock gates |
| Outline | 1.6:1, long side south | die 1,917.12 x 1,198.26 um (1.600:1) |
| Starting utilization | 52% | 52.0% (scan-inserted netlist), 56.1% after routing |
| Layers | signals Metal1-Metal5, grid Metal5 and TopMetal1 | no signal wire above Metal5 |
| Static IR drop | 3% per rail | 0.034% on the worst rail, fed at the chip's strap crossings |
| Bit slices | scripted registers within 5 um of their sites | 2,100 register bits, worst 0.000 um (own check) |
| Throughput | 1,200 cycles a record | 1,200 (bench figure record_cycles) |
| Size | about 31,000 cells | 39,216 logic cells (40,060 synthesized), 47,781 placed |
| DRC and LVS | clean | 0 DRC, LVS clean (memories as black boxes) |
| Power (workload) | not bounded | 24.1 mW at the typical corner |

## Status

Signed off: the routed block at 256 points gives SIGNOFF PASS in both modes
at every corner, and the own checks (scan shift through every chain with a
capture that resets nothing, four-state run of the routed netlist, bit-slice
distances, utilization) pass. The RTL is frozen at b471ead (see the
specification, RTL freeze).

Open and known limits:

- The record length is 256 points, not the 512 first planned: the first
  synthesis counted 39,216 logic cells at 256, 43,448 at 512 and 52,287 at
  1,024, and the sizing rule keeps the length nearest 31,000. The design is
  still 26% above that estimate.
- Stage 1 of the FFT keeps the half-used 2P 256x32 memory (review finding
  RL-5), about 46,000 um2 of macro area that a single-port scheme could save.
- Three drawn mutants survive, each shown by reasoning to change no output
  (a queue count compared against a value it never reaches, a window read
  during a write whose data no register takes, an unread match index); the
  draw still passes both bars (28 of 30, 19 of 20).
- The supply feed points assume the chip's lowest TopMetal2 strap 45 um above
  the south edge; the chip's real strap positions must be fed in before
  integration (integration notes).
- Metal density was not checked by the DRC run.

## Using the repository

You need the installed tools named in the tool notes in `tools/` (synthesis,
place and route, simulation and equivalence, with OpenROAD and KLayout) and the
`signoff` command, which is the project's sign-off and is not part of this
repository. Every tool command line is in `tools/`.

| Command | What it does |
|---|---|
| `make test` | Model tests and unit benches (the test command) |
| `make place` | Synthesis through placement repair, with a database after each stage |
| `make all` | The whole flow to the routed database and GDS, with pictures |
| `make views` | Hand-off views: GDS, abstract LEF, Liberty at both corners, netlist, SPEF and SDC |
| `make own_checks` | Scan shift, four-state run, bit-slice distances and utilization |
| `make signoff` | Rebuild everything from the checkout and run `signoff` and the own checks |
| `signoff run signoff/vireo_rpu.toml --only lock,design,bench` | Bench on the RTL |

The build folder is `build/`. CI runs `.ci/run`.

## Documents

The documents are in `doc/`:

- Vireo-RPU specification: the plan, with floorplan, clocking and derived budgets
- Vireo-RPU interface: ports, registers, packet and report formats
- Vireo-RPU integration notes: pin order, supply straps, clock and reset entry
- Vireo-RPU design review: review findings and the test or run for each

`runs/` holds the run table and the record of each run that decided something.
