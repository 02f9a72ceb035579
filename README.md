# eeklo-PIC combiner

The harmonic pulse-inversion subaperture combiner of a TEE matrix-probe ASIC.
It forms six receive lines from eight subaperture-group partial-sum streams:
for every firing pair it stores the first firing, realigns the inverted
firing by a per-line motion estimate (17 lags at 1/8 sample), and
accumulates sum (harmonic) and difference (fundamental) fields into two
1024x32 banks per line. One flat block in IHP SG13G2 at 111 MHz, with 12
two-port 1024x32 banks and 6 two-port 512x32 reference stores.

![placement](runs/trial_placement.png)

Placement of run 9 ([runs](runs/runs.rst)), coloured by unit: band A
(lines 0 to 2) between the north row of banks and the reference stores,
band B (lines 3 to 5) below them, the west corridor on the left.

## Targets and results

RTL frozen at commit 23a61e3; layout figures from run 9 of the run table
(flow at commit 3e9112d), sign-off figures from its whole sign-off run
([record](runs/signoff.rst)). The sign-off command gives **SIGNOFF PASS** on
this layout in both modes; two of the project's own items stay open (below
and in signoff/pending), so the hand-off is not complete.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pair rate, six lines | at least 83.25 MS/s | 83.25 MS/s | bench `workload` |
| Bench runs against the model | all pass | 11 of 11 | bench |
| Coverage, lines and branches | 90% | 100% and 100% | coverage |
| Mutants, all and control | 85% and 70% | 93.3% and 85.0% | mutants |
| Output latency | fixed, at most 12 cycles | 10 cycles | bench latency check |
| Lag update latency | at most 10 cycles | 10 cycles | RTL assertion |
| Ring flops | under 2,000 | 1,945 | `make ring-flops` |
| Cells at synthesis | about 105,000 | 103,295 (18 macros) | run 9 |
| Starting utilization | 62% | 61.4% at global placement | run 9 |
| Outline | about 1.8:1, at most 7.0 mm2 | 3,513.60 x 1,984.50 um, 6.973 mm2, 1.77:1 | run 9 |
| Placed worst setup slack, slow corner | -0.45 ns or better | -0.141 ns | run 9 |
| SRAM clock lead, slow and fast | about 0.9 and 0.4 ns | 0.95 and 0.37 ns | run 9 clock report |
| Routed setup and hold, both modes, every corner | not negative | setup +0.194 ns, hold +0.031 ns | sign-off |
| Router violations, antennas | none | 0 and 0 | run 9 |
| Static IR drop | 3% per rail | 0.12% | sign-off |
| DRC and LVS | clean | clean (extra DRC rules left out) | sign-off |
| Power, workload | | 142.4 mW | sign-off |

## Closed and open

Closed: the specification, interface and verification plan (doc/), the
reference model, the RTL at full size and its freeze, the testbench with
eleven runs that all pass, coverage and mutants, the constraints of both
modes, scan stitching with its shift check, the flow to a routed GDS, and
the whole sign-off of the base revision.

Open (each with its figure in signoff/pending or below):

- The equivalence check of the project's flow gives no answer on the
  routed netlist within an hour (629 points open, no difference); CI proves
  the placed, stitched netlist, and sign-off's equiv and rtl checks pass on
  the routed one.
- The kit's extra DRC rules are left out of the sign-off run.
- `make handoff` builds the hand-off views, but the Liberty views cover
  the functional mode only. The clipping ECO is not built.
- The estimator misses a known shift by 2/8 sample in 3 of 2,074 speckle
  windows and 7 of 1,088 burst windows (model test, expected failures).
- Global routing leaves about 100 tracks of overflow at the mouths of the
  reference-store gaps; detailed routing ends clean.

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions. Open tools do the
rest: OpenROAD and KLayout for pictures and the floorplan check, Verilator
for the bench, and Python 3.11 with numpy and pytest for the model.

## Test command

    make ci

It runs the model tests, regenerates the bench vectors, runs
`signoff run signoff/combiner.toml --only lock,design,bench,coverage,mutants`,
the flow at full size through detailed routing, `signoff run --early` on the
placed DEF, the floorplan and scan check, the scan shift simulation, the
ring flop count, the four-state reset simulation, and the equivalence check
of the last netlist against the RTL, each of the project's own checks with
its bad-input test. `.ci/run` installs the Python packages and calls it.
`make signoff` runs the whole sign-off on the routed layout.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, verification plan, design review |
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model and the interpolator fit |
| tb/, tests/ | testbench, scenarios, model tests, checks of the project's own scripts |
| constraints/ | SDC by mode (func, shift) and the flow's mode file |
| flow/ | layout scripts in OpenROAD's commands, and the make rules |
| tools/ | tool-specific scripts and notes |
| signoff/ | sign-off configuration, locked limits, open items |
| runs/ | run table, run records, pictures |
