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

The routed base layout of release 1.1 (run 17), coloured by unit. Revision
eco has the same macros, pins and clock tree.

## Releases

Release 1.1 is commit 2061812; later commits change only documents and
records. Its layouts are run 17 and the ECO4 run. One `make signoff` from a
clean checkout of 2061812 gave **SIGNOFF PASS** for both revisions, with both
power goals met and the project's own checks passing
([sign-off record](runs/signoff.rst)). Its RTL, constraints and layout scripts
are those of commit 46c34c2.

Release 1.0 is commit 3d638f1: one `make signoff` from a clean checkout of
that commit gave **SIGNOFF PASS** for both revisions, with the project's own
checks passing ([sign-off record](runs/signoff.rst)). It stays buildable from
its commit.

Release 1.1 does the same work for less power at the same clock, outline,
pins and memories. The sample history of each line is eight lanes behind
clock gates, of which one is clocked per cycle, in place of a 65-word shift
register that moved every cycle; the estimators' group peaks are clocked only
when a window completes; and a first firing's first group reads no bank
([power record](runs/power.rst)). Release 1.1 also times `scan_en` in mode
shift, tests one more mutant, keeps the outline and pins of release 1.0 in
the floorplan, and runs CI's parts side by side.

## Targets and results

Release 1.1 figures are from its release run at commit 2061812
(run 17 and the ECO4 run of the [run table](runs/runs.rst)); release 1.0
figures from its release run at 3d638f1 (run 13 and the ECO run). Sign-off
figures are sign-off's, layout figures the flow's own.

| Target | Specification | 1.0 base | 1.0 ECO | 1.1 base | 1.1 ECO |
|---|---|---|---|---|---|
| Pair rate, six lines | at least 83.25 MS/s | 83.25 MS/s | 83.25 MS/s | 83.25 MS/s | 83.25 MS/s |
| Bench runs against the model | all pass | 11 of 11 | 12 of 12 | 12 of 12 (with `close_delays`) | 12 of 12 (with `clipping`) |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants, all and control | 85%, 70% | 93.3%, 85.0% | 93.3%, 85.0% | 93.3%, 85.0% | 93.3%, 85.0% |
| Output latency | fixed, at most 12 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles |
| Lag update latency | at most 10 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles |
| Accumulate loop | one cycle | +1.940 ns (flow) | +1.362 ns (flow) | +1.848 ns (flow) | +1.294 ns (flow) |
| Ring | under 2,000 bits, flops | 1,945 flops | 1,947 flops | 1,945 flops | 1,947 flops |
| Cells | about 105,000 placed, 18 SRAMs | 103,277 synthesized | 102,985 synthesized, ECO adds 792 | 109,021 synthesized | 109,983 synthesized; the ECO adds 813, removes 19 |
| Outline | about 1.8:1, at most 7.0 mm2, fixed at RTL freeze | 3,513.60 x 1,984.50 um, 6.973 mm2 | the same | the same | the same |
| Pin order | fixed | doc/pin_order.rst | the base's | release 1.0's | the base's |
| Starting utilization | 62% | 61.3% at global placement | the same | 64.7% | the same |
| Global-route overflow | none (flow rule) | 25 tracks | 5 tracks before reroute | 34 tracks | 4 tracks before reroute |
| Setup, both modes, every corner (5% OCV, 0.27 ns uncertainty) | not negative | +0.483 ns | +0.477 ns | +0.264 ns | +0.227 ns |
| Hold, both modes, every corner (50 ps uncertainty) | not negative | +0.024 ns | +0.024 ns | +0.041 ns | +0.040 ns |
| `scan_en` in mode shift | timed (18.0 / 0.5 ns) | held at 1 | held at 1 | timed; shift setup +8.12 ns | timed; shift setup +7.74 ns |
| Router violations, antennas | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Static IR drop | 3% per rail | 0.076%, 0.074% | 0.077%, 0.074% | 0.055%, 0.076% | 0.061%, 0.076% |
| DRC and LVS | clean | clean (extra rules left out) | clean (extra rules left out) | clean; extra rules not ended (see Open) | clean; extra rules: five parts of six clean in two runs, one not ended |
| Power, workload at 111 MHz | 1.1: 20% below 1.0 | 140.8 mW | 141.7 mW | 91.6 mW (at most 112.6) | 92.5 mW (at most 113.3) |
| Equivalence of the routed netlist with the RTL | proved | proved | proved | proved | proved |
| ECO: existing cells moved | at most 400 | | 0 | | 8 (11 resized) |
| ECO: frozen clock tree, SRAM places, pins | unchanged | | unchanged | | unchanged (sign-off frozen, own checks) |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS |

Power by part, sign-off's check on the workload (base revision; the
[power record](runs/power.rst) has units and register groups):

| Part | 1.0 (mW) | 1.1 (mW) |
|---|---|---|
| flops | 77.8 (history 51.8) | 32.8 (history lanes 7.9) |
| SRAMs | 31.5 | 29.9 |
| clock tree and clock gates | 17.4 | 11.5 |
| combinational logic | 14.0 | 17.3 |
| total | 140.8 | 91.6 |

## Closed and open

Closed in release 1.1: the power goal of both revisions (91.6 and
92.5 mW against at most 112.6 and 113.3), with the history in
clock-gated lanes reviewed (design review rows 28 to 32), the power
breakdown by unit, kind and register group ([power record](runs/power.rst)),
`scan_en` timed in mode shift with its arcs in the shift views, the
first-group survivor of the second mutant draw caught in the base by the
new scenario `close_delays`, the outline and pin order of release 1.0 held
by the floorplan, revision eco's layout ECO on the new base
([ECO record](runs/eco.rst)), one clean `make signoff` with SIGNOFF PASS for
both revisions, and `make handoff` with the views of both revisions.
Release 1.0's closed items stand.

Open (the first two in [signoff/pending](signoff/pending)):

- The estimator misses a known shift by 2/8 sample in 3 of 2,074 speckle
  windows and 7 of 1,088 burst windows (model test, expected failures).
- In revision eco the second mutant draw keeps the first-group survivor,
  because its bench already has the twelve runs that sign-off allows and
  `close_delays` does not fit; the missing resets of `add_write` and
  `add_last` cannot be seen at the ports (verification plan).
- The kit's DRC with its extra rules, run outside CI twice on the GDS of
  both revisions, has no verdict: on revision eco five parts of six
  (latch-up, metal, via, fill and slot rules) ended clean in both runs,
  and the well, active, gate, implant, device, pad and seal ring part had
  not ended after 4 h 17 min on one core; the base's extra deck did not end,
  flat in 4 h 11 min nor in the kit's deep mode in 5 h 15 min (the sign-off
  record gives each part).
- CI takes 44.5 to 50 minutes from a fresh clone on this machine, against a
  target of 30 (see Test command).
- Global routing leaves 34 tracks of overflow (25 in release 1.0)
  against the flow's rule of zero; detailed routing ends clean.
- Five mutants of the sign-off draw survive; the verification plan gives why
  the ports cannot show them.
- Each equivalence proof is a chain of two checks, joined by argument.
- The flow's own power report reads flop power 41% low against sign-off, so
  the power steps were judged by sign-off's power check on each routed
  layout, not at placement or global route.
- The hand-off views give `scan_mode` no arcs (it is static, with its
  reason); the split of the 3% drop between the block and the top (1% and
  2%) is a proposal in doc/integration.rst.
- Only a core reset clears the overflow flag of revision eco.
- Utilization at global placement is 64.7%, above the 62% that set the
  outline at RTL freeze, because the lane selection added 0.059 mm2 of cells
  in the fixed outline.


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
the floorplan check, Verilator for the bench and the workload activity, and
Python 3.11 with numpy and pytest for the model.

## Test command

    make ci

It runs one make with its parts side by side (`-j 6`): for the base
revision, the model tests, the bench vectors,
`signoff run signoff/combiner.toml --only lock,design,bench,coverage,mutants`,
the flow at full size through detailed routing, `signoff run --early` on the
placed DEF, the floorplan and scan check, the scan shift simulation, sign-off's
placement, macro, grid, routing and slack checks on the routed layout, the ring
flop count, the four-state reset simulation, the equivalence check of the
routed netlist against the RTL and the power breakdown's test; and for revision
eco, the patched model tests, the patched bench with coverage and mutants, the
layout ECO, sign-off's frozen and layout checks, the project's own checks on
the ECO layout, and its equivalence check against the patched RTL. Each of the
project's own checks runs with its bad-input test. `.ci/run` installs what it
needs and calls it.

A rehearsal of CI from a fresh clone of commit 2061812, alone on this machine
(15 cores, 47 GB) with an empty `HOME`, passed in 44 min 31 s. Its longest
path is revision eco: the base layout to GDS (7 minutes), the layout ECO
(5 minutes), then sign-off's layout checks on the ECO layout, of which the
routing check took 1,946 s (1,948 s on the base layout beside it). That
check runs the router's checker over three strips of the die at three tile
sizes, nine runs one after the other on four threads each; run by itself
(`--only routing`, beside the release's sign-off) it took 1,618 s on the
base layout. With that check on both revisions, CI cannot
come under 30 minutes on this machine, and the 30-minute target is open.
CI of commit a284435, which changed only records, passed in 3,017 s (50 min)
on the same machine. An earlier rehearsal, of commit dc7a68b on the machine of the day before,
ended its last part after 29 min 40 s, with the routing check at about
1,300 s. The sequential CI of release 1.0 took 44 minutes.

`make signoff` rebuilds both revisions from a clean checkout to GDS and runs
the whole sign-off of each, then the project's own checks on the same
layouts, one revision after the other (`SIGNOFF_PARALLEL=2` runs them side
by side, which with anything else beside them needs more than the 47 GB of
this machine). `make handoff` writes the hand-off views of both revisions
(doc/integration.rst). `make power-breakdown POWER_RUN=FOLDER` breaks a
sign-off run's power down by unit, kind and register group.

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
| scripts/ | the project's own checks, the power breakdown and the workload activity |
| tools/ | tool-specific scripts and notes |
| signoff/ | sign-off configurations of both revisions, locked limits, open items |
| runs/ | run table, run records, pictures, sign-off figures |
