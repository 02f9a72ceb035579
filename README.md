# eeklo-PIC combiner

The harmonic pulse-inversion subaperture combiner of a TEE matrix-probe ASIC.
It forms six receive lines from eight subaperture-group partial-sum streams:
for every firing pair it stores the first firing, realigns the inverted
firing by a per-line motion estimate (17 lags at 1/8 sample), and
accumulates sum (harmonic) and difference (fundamental) fields into two
1024x32 banks per line. One flat block in IHP SG13G2 at 111 MHz, with 12
two-port 1024x32 banks and 6 two-port 512x32 reference stores. It is
delivered in two revisions: base, whose accumulators saturate at -32,768 and
+32,767, and eco, a layout ECO on the base's routed database that clips both
fields to +-32,767 and adds a sticky overflow flag on ring status bit 2.

![routed layout](runs/layout.png)

The routed base layout (run 13), coloured by unit. Revision eco has the same
macros, pins and clock tree.

## Release 1.0

Release 1.0 is commit 3d638f1. One `make signoff` from a clean checkout of
that commit rebuilt both revisions to GDS and gave **SIGNOFF PASS** for
`combiner-base` and `combiner-eco` in both modes, and the project's own
checks passed on the same layouts ([sign-off record](runs/signoff.rst)).
Later commits change only documents and records. The hand-off views of both
revisions are built by `make handoff`; chip integration reads
[doc/integration.rst](doc/integration.rst).

## Targets and results

Base figures are from run 13 of the [run table](runs/runs.rst) and ECO
figures from the [ECO run](runs/eco.rst) on run 13's database; the sign-off
figures are from the release run at commit 3d638f1, the bench figures from
the same run's bench, and the layout figures from the flow's own reports of
the same layouts. The RTL of the base is frozen at 23a61e3; revision eco's
RTL is that base with `eco/rtl.patch`.

| Target | Specification | Base | ECO |
|---|---|---|---|
| Pair rate, six lines | at least 83.25 MS/s | 83.25 MS/s | 83.25 MS/s |
| Bench runs against the model | all pass | 11 of 11 | 12 of 12 (with `clipping`) |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| Mutants, all and control | 85%, 70% | 93.3%, 85.0% | 93.3%, 85.0% |
| Output latency | fixed, at most 12 cycles | 10 cycles | 10 cycles |
| Lag update latency | at most 10 cycles | 10 cycles | 10 cycles |
| Accumulate loop | one cycle | one cycle, +1.940 ns (flow) | one cycle, +1.362 ns (flow) |
| Ring | under 2,000 bits, flops | 646-bit chain, 1,945 flops | 646-bit chain, 1,947 flops |
| Cells | about 105,000 placed, 18 SRAMs | 103,277 synthesized, 18 SRAMs | 102,985 synthesized (ECO adds 792 cells) |
| Outline | about 1.8:1, at most 7.0 mm2, fixed at RTL freeze | 3,513.60 x 1,984.50 um, 6.973 mm2, 1.77:1 | the same |
| Starting utilization | 62% | 61.3% at global placement | the same |
| Global-route overflow | none (flow rule) | 25 tracks (102 in run 9) | 5 tracks before reroute |
| Setup, both modes, every corner (5% OCV, 0.27 ns uncertainty) | not negative | +0.483 ns | +0.477 ns |
| Hold, both modes, every corner (50 ps uncertainty) | not negative | +0.024 ns | +0.024 ns |
| Port budgets 4.5, 3.6, 18 ns | met | met (sdc, constrained, slack) | met |
| Router violations, antennas | none | 0, 0 | 0, 0 |
| Static IR drop | 3% per rail | 0.076% VDD, 0.074% VSS | 0.077%, 0.074% |
| DRC and LVS | clean | clean (extra DRC rules left out) | clean (extra rules left out) |
| Power, workload at 111 MHz | | 140.8 mW | 141.7 mW |
| Equivalence of the routed netlist with the RTL | proved | proved through the placed netlist | proved through the ECO's synthesis |
| ECO: existing cells moved | at most 400 | | 0 |
| ECO: frozen clock tree, SRAM places, pins | unchanged | | unchanged (sign-off frozen, own macro and pin checks) |
| Sign-off | SIGNOFF PASS | PASS | PASS |

## Closed and open

Closed: the specification, interface, verification plan and design review
(doc/), the reference model, the frozen RTL and the testbench, the
constraints of both modes, scan with its shift check, the flow to a routed
GDS, the global-route overflow at its cause (the grid's extra straps in the
store gaps, [record](runs/overflow.rst)), the equivalence proof of the routed
netlist in CI ([record](runs/equivalence.rst)), revision eco from patches
through the layout ECO to its sign-off ([record](runs/eco.rst)), the
hand-off views of both revisions, and the whole sign-off of both.

Open (the first two in [signoff/pending](signoff/pending)):

- The estimator misses a known shift by 2/8 sample in 3 of 2,074 speckle
  windows and 7 of 1,088 burst windows (model test, expected failures).
- A second draw of mutants leaves four survivors in the base's logic; the
  sign-off draw passes.
- Global routing of the base still leaves 25 tracks of overflow at the
  mouths of the store gaps, against the flow's rule of zero; detailed
  routing ends clean.
- The DRC runs leave out the kit's extra rules.
- Five mutants of the sign-off draw survive; doc/verification.rst gives why
  the ports cannot show them.
- Each equivalence proof is a chain of two checks, joined by argument.
- The hand-off views give `scan_en` and `scan_mode` no timing arcs, and the
  split of the 3% drop between the block and the top (1% and 2%) is a
  proposal in doc/integration.rst.
- Only a core reset clears the overflow flag of revision eco.

The locked limits misstate the requirements in four places, each kept as
locked: `cells = 210000` against about 105,000; no budget for the scan ports
in mode func (they are held by case analysis there); SRAM areas below the
kit's macros and a 6.3 mm2 outline below what they need (6.973 mm2 as
built); and a ring bound of 2,000 bits that seven lines exceed (2,122).

## Tools

The project needs the `signoff` command, which is its sign-off, and the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst) with their versions and the step that
each one runs. Open tools do the rest: OpenROAD and KLayout for pictures and
the floorplan check, Verilator for the bench, and Python 3.11 with numpy and
pytest for the model.

## Test command

    make ci

It runs, for the base revision, the model tests, the bench vectors,
`signoff run signoff/combiner.toml --only lock,design,bench,coverage,mutants`,
the flow at full size through detailed routing, `signoff run --early` on the
placed DEF, the floorplan and scan check, the scan shift simulation, sign-off's
placement, macro, grid, routing and slack checks on the routed layout, the ring
flop count, the four-state reset simulation, and the equivalence check of the
routed netlist against the RTL; and for revision eco, the patched model tests,
the patched bench with coverage and mutants, the layout ECO, sign-off's frozen
and layout checks, the project's own checks on the ECO layout, and its
equivalence check against the patched RTL. Each of the project's own checks
runs with its bad-input test. `.ci/run` installs what it needs and calls it.

`make signoff` rebuilds both revisions from a clean checkout to GDS and runs
the whole sign-off of each, then the project's own checks on the same
layouts. `make handoff` writes the hand-off views of both revisions
(doc/integration.rst).

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface, verification plan, design review, integration notes, pin order |
| rtl/ | SystemVerilog of the base revision, one module per file |
| eco/ | revision eco: patches to the RTL, model, bench and documents, its design file and make include |
| model/ | reference model and the interpolator fit |
| tb/, tests/ | testbench, scenarios, model tests, checks of the project's own scripts |
| constraints/ | SDC by mode (func, shift) and the flow's mode file |
| flow/ | layout scripts in OpenROAD's commands, the layout ECO, hand-off views, make rules |
| scripts/ | the project's own checks |
| tools/ | tool-specific scripts and notes |
| signoff/ | sign-off configurations of both revisions, locked limits, open items |
| runs/ | run table, run records, pictures, sign-off figures |
