# eeklo-PIC combiner

The harmonic pulse-inversion subaperture combiner of a TEE matrix-probe ASIC.
It forms six receive lines from eight subaperture-group partial-sum streams:
for every firing pair it stores the first firing, realigns the inverted
firing by a per-line motion estimate (17 lags at 1/8 sample), and
accumulates sum (harmonic) and difference (fundamental) fields into two
1024x32 banks per line. One flat block in IHP SG13G2 at 111 MHz, with 12
two-port 1024x32 banks and 6 two-port 512x32 reference stores. It is
delivered in two revisions: base, whose accumulators saturate at -32,768 and
+32,767, and eco, which clips both fields to +-32,767 and adds a sticky
overflow flag on ring status bit 2. From release 1.2 the base carries spare
cells, and eco is a metal-only ECO built from them: the two revisions have the
same cells in the same places and differ in nine metal and via masks.

![routed layout](runs/layout.png)

The routed base layout of release 1.3 (run 33), coloured by unit, with the
75 spare islands framed. Revision eco has the same cells, macros, pins and
clock tree.

## Releases

Release 1.3 is commit f387cf3, and its layouts are run 33 and the ECO16 run.
One `make signoff` from a clean checkout of f387cf3 rebuilt both revisions to
GDS and gave **SIGNOFF PASS** for the base (29 checks) and for revision eco
(30 checks, goals included), with the project's own checks passing on the
same layouts, in 55 min 50 s on this machine
([sign-off record](runs/signoff.rst)). The commits after it add its records
and change documents and the reason text of one row of signoff/pending, on
which neither the design, its tests nor sign-off's verdict depend.

Release 1.3 mends the motion estimator and the RTL's assertions and corrects
the documents, on release 1.2's floorplan, pins, SRAM places, clock plan and
spare plan:

- The estimator's interpolator has six taps in 128ths whose gain stays at or
  below 1 over 0 to 0.28 cycles per sample, so no fractional lag outranks a
  whole lag through its gain. Still targets keep lag 0 in 65 to 100% of the
  windows of the model's survey, where release 1.2's four taps chose it in at
  most 6% of them below 0.19 cycles per sample (2.6 MHz)
  ([interpolator record](runs/interpolator.rst)). The design grows to 113,892
  synthesized cells.
- The assertions that the coefficients' multicycle path rests on check what
  that path needs, and every assertion holds in test mode and across a start
  that cuts an inverted firing. Four runs of an extra bench test the still
  targets and these three cases.
- The repair on the global routes keeps 1.7 ns of room in the accumulate loop
  for revision eco's clipping test and repairs setup once more after the
  design repair ([loop room record](runs/loop_room.rst)). Revision eco is again
  a metal-only ECO, from 161 of the base's 1,725 spares
  ([ECO record](runs/eco.rst)).

Release 1.2 is commit debb0ae (layouts run 27 and ECO12), release 1.1 is
commit 2061812 (run 17 and ECO4) and release 1.0 is commit 3d638f1 (run 13 and
the ECO run). For each, one `make signoff` from a clean checkout gave
**SIGNOFF PASS** for both revisions with the project's own checks passing, and
each stays buildable from its commit. Release 1.2 added the spare islands to
the base and made revision eco a metal-only ECO from them
([spares record](runs/spares.rst)), and release 1.1 did the work of 1.0 for
less power, with the sample history in clock-gated lanes
([power record](runs/power.rst)). The layout ECO of release 1.1
(`ECO_KIND=layout`: flow/eco_patch.tcl, eco_scan.tcl and eco_place.tcl) stays
in the tree outside the build and CI, and runs at commit 2061812.

## 125 MHz grade (open)

A 125 MHz grade of both revisions (8.000 ns, 93.75 MS/s of pairs for six
lines) is being prepared on the same outline, pins, SRAMs and SRAM places,
with every latency and release 1.1's power budget kept. Release 1.3 stays
the current release. The sign-off configurations `combiner-125` and
`combiner-125-eco` include the 125 MHz limits. The constraints take the core
period from their mode's `CORE_PERIOD_NS`, and at 9.009 ns the constraints
as read, the synthesis netlist and the routed DEF were byte for byte those of
release 1.2 when the setting came in. The stimulus, model and testbench take
the core period as a setting.

Trial T1 at commit e3acb94 (release 1.2's RTL synthesized at 8.000 ns, base
flow to the repaired global routes) misses setup by **0.275 ns** on 35 ends
(-0.230 ns once routed), all in the estimators' correlators and the filters'
products ([125 MHz trial record](runs/speed_grade.rst)). The specification's
Timing section gives the plan. Release 1.3's six-tap interpolator and the
repair's loop room have not been tried at 8 ns. Nothing of the grade is
signed off.

## Targets and results

Release 1.3 figures are from its release run at f387cf3 (run 33 and the
ECO16 run of the [run table](runs/runs.rst)), release 1.2 figures from its
release run at debb0ae (run 27 and ECO12) and release 1.1 figures from its
release run at 2061812 (run 17 and ECO4); release 1.0's are in the
[sign-off record](runs/signoff.rst). Sign-off figures are sign-off's, layout
figures the flow's own. Bench, coverage and mutant figures of release 1.2
equal release 1.1's, because the RTL and bench are the same.

| Target | Specification | 1.1 base | 1.1 ECO | 1.2 base | 1.2 ECO | 1.3 base | 1.3 ECO |
|---|---|---|---|---|---|---|---|
| Pair rate, six lines | at least 83.25 MS/s | 83.25 MS/s | 83.25 MS/s | 83.25 MS/s | 83.25 MS/s | 83.25 MS/s | 83.25 MS/s |
| Bench runs against the model | all pass | 12 of 12 (with `close_delays`) | 12 of 12 (with `clipping`) | 12 of 12 (with `close_delays`) | 12 of 12 (with `clipping`) | 12 of 12; the extra bench's 4 pass in coverage and mutants | 12 of 12 (with `clipping`); the same 4 |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% | 100%, 100% |
| Mutants, all and control | 85%, 70% | 93.3%, 85.0% | 93.3%, 85.0% | 93.3%, 85.0% | 93.3%, 85.0% | 93.3%, 90.0% | 93.3%, 90.0% |
| Output latency | fixed, at most 12 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles |
| Lag update latency | at most 10 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles | 10 cycles |
| Accumulate loop | one cycle | +1.848 ns (flow) | +1.294 ns (flow) | +1.842 ns (flow) | +0.416 ns (flow) | +2.278 ns (flow) | +1.229 ns (flow) |
| Ring | under 2,000 bits, flops | 1,945 flops | 1,947 flops | 1,945 flops | 1,947 flops | 1,945 flops | 1,947 flops |
| Cells | about 105,000 placed, 18 SRAMs | 109,021 synthesized | 109,983 synthesized; the ECO adds 813, removes 19 | 109,021 synthesized; 1,633 spares and 568 ties | the base's; 162 spares used | 113,892 synthesized; 1,725 spares and 600 ties | the base's; 161 spares used |
| Outline | about 1.8:1, at most 7.0 mm2, fixed at RTL freeze | the same | the same | the same | the same | the same | the same |
| Pin order | fixed | release 1.0's | the base's | release 1.0's | the base's | release 1.0's | the base's |
| Starting utilization | 62% | 64.7% | the same | 64.7%, 65.6% with the spares | the same | 66.3%, 67.3% with the spares | the same |
| Global-route overflow | none (flow rule) | 34 tracks | 4 tracks before reroute | 492 tracks over the adjusted capacity, all on edges with free tracks | none reported by the incremental route | 228 tracks over the adjusted capacity, all on edges with free tracks | none reported by the incremental route |
| Spare cells | about 1%, at most 2% of the cells, every kind within 150 um of the listed registers |  |  | 1.3% (1.7% with ties); worst reach 141.5 um | 1,471 left free | 1.3% (1.7% with ties); worst reach 141.9 um | 1,564 left free |
| Setup, both modes, every corner (5% OCV, 0.27 ns uncertainty) | not negative | +0.264 ns | +0.227 ns | +0.237 ns | +0.076 ns | +0.555 ns | +0.505 ns |
| Hold, both modes, every corner (50 ps uncertainty) | not negative | +0.041 ns | +0.040 ns | +0.039 ns | +0.039 ns | +0.037 ns | +0.036 ns |
| `scan_en` in mode shift | timed (18.0 / 0.5 ns) | timed; shift setup +8.12 ns | timed; shift setup +7.74 ns | timed | timed | timed | timed |
| Router violations, antennas | none | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 | 0, 0 |
| Static IR drop | 3% per rail | 0.055%, 0.076% | 0.061%, 0.076% | 0.055%, 0.077% | 0.058%, 0.077% | 0.056%, 0.069% | 0.057%, 0.069% |
| DRC and LVS | clean | clean; extra rules not ended (see Open) | clean; extra rules: five parts of six clean in two runs, one not ended | clean; extra rules clean in a run of their own | clean; extra rules clean in a run of their own | clean (extra rules left out, not run on release 1.3) | clean (extra rules left out, not run on release 1.3) |
| Power, workload at 111 MHz | 1.1: 20% below 1.0 | 91.6 mW (at most 112.6) | 92.5 mW (at most 113.3) | 91.6 mW (at most 112.6) | 91.9 mW (at most 113.3) | 91.8 mW (at most 112.6) | 92.1 mW (at most 113.3) |
| Equivalence of the routed netlist with the RTL | proved | proved | proved | proved | proved | proved | proved |
| ECO: existing cells moved | at most 400; 1.2: none, and none added |  | 8 (11 resized) |  | 0 moved, 0 added, 0 removed |  | 0 moved, 0 added, 0 removed |
| ECO: frozen clock tree, SRAM places, pins | unchanged |  | unchanged (sign-off frozen, own checks) |  | unchanged, with all cells, fill, TopVia1 and TopMetal1 (sign-off frozen) |  | unchanged, with all cells, fill, TopVia1 and TopMetal1 (sign-off frozen) |
| ECO: masks of a metal spin | as few as the routing allows |  |  |  | 9: Metal1 to Metal5, Via1 to Via4 |  | 9: Metal1 to Metal5, Via1 to Via4 |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS |

Power by part, sign-off's check on the workload (base revision; the
[power record](runs/power.rst) has units and register groups for 1.0 and
1.1):

| Part | 1.0 (mW) | 1.1 (mW) | 1.3 (mW) |
|---|---|---|---|
| flops | 77.8 (history 51.8) | 32.8 (history lanes 7.9) | 32.9 |
| SRAMs | 31.5 | 29.9 | 29.9 |
| clock tree and clock gates | 17.4 | 11.5 | 11.2 |
| combinational logic | 14.0 | 17.3 | 17.7 |
| total | 140.8 | 91.6 | 91.8 |

## Closed and open

Closed in release 1.3: the estimator's interpolator with its gain held at
or below 1 over the band, the model test's survey of tones and speckle from
0.10 to 0.25 cycles per sample asserting each signal's figures, and a run
of the testbench (`still_lines`) that fails on the four-tap RTL; the
coefficient assertion checking what the multicycle path needs, every
assertion held in test mode and across cut rotations, each with a run that
failed before (`copy_spacing`, `scan_mode`, `cut_inverted`); CI's route check
finding open nets (see Test command); the documents on reset release, cut
rotations, captures in an update's edge, status after a ring reset, the
overflow bound with the ring clock stopped and first firings cut short; both
revisions laid out again and SIGNOFF PASS from one clean `make signoff`,
with the power goals met (91.8 and 92.1 mW); an independent review of the
release's changes (design review rows 44 and 45).
Release 1.0's to 1.2's closed items stand.

Open (the first two in [signoff/pending](signoff/pending)):

- The 125 MHz grade: trial T1 (release 1.2's RTL) misses setup by 0.275 ns at
  the global routes (see above), release 1.3's RTL and flow and revision eco
  were not laid out at 8 ns, and neither grade
  configuration has had more than its lock, design and bench checks (with
  coverage and mutants once, outside CI). At 8 ns the two clocks of the
  bench come within 20 ps of each other, so its runs are exact only in
  simulation without delays, and gatesim at 8 ns was not run. The checks
  that timed scenarios hit their cycles were audited against the model at
  both periods by scripts that are not kept. CI's benches at 8 ns leave out
  the four runs of the extra bench, which sign-off's coverage and mutants
  checks run and its bench check does not.

- The estimator does not reach 1/8-sample accuracy below 0.16 cycles per
  sample (2.2 MHz): on full-scale echoes 7 to 9% of the windows miss a known
  shift at 0.13 cycles per sample and 15 to 23% at 0.10, by up to 9/8. From
  0.16 to 0.19, 0.4 to 2.8% miss by up to 4/8, and from 0.22 up at most 0.6%
  by 2/8 (the specification's Interpolator section, asserted by the model
  test).
- In revision eco the second mutant draw keeps the first-group survivor,
  which `close_delays` catches in the base: revision eco's twelve runs hold
  `clipping` in its place, and `close_delays` was not added to its extra
  bench. The missing resets of `add_write` and `add_last` cannot be seen at
  the ports (verification plan).
- The four runs of the extra bench are run by sign-off's coverage and
  mutants checks, not by its bench and gatesim checks, and count for nothing
  at a release. The `scan_mode` run applies the reset pulse (1.5 ns) and the
  `scan_en` window at the core period, not at the 40 ns of mode shift, and
  its outputs are not compared after `scan_en` rises, since the model does
  not follow a scan shift. Every RTL assertion is off while `scan_mode` is 1,
  so nothing is asserted in test mode. That the line's lag-change assertion
  holds in cut slots rests on reasoning and the `cut_inverted` run.
- No run checks that the estimator's stored depths 2049 and 2050 read as 0
  (store lanes 1 and 2 past the last depth), which the last window of a
  firing reads (design review row 44).
- The reset release window (the first, second or third edge after the pin
  rises) and the overflow bound with the ring clock stopped are stated from
  the constraints and the synchronizers; no simulation places the release
  on either side of an edge or stops the ring clock.
- The kit's DRC with its extra rules was clean on both revisions of release
  1.2 in a run of sign-off's drc check of its own (1 h 41 min, the sign-off
  record). It was not run on release 1.3's layouts, and the release
  configurations keep the extra rules left out, as sign-off does by default
  at this size; density was not checked. Release 1.1's extra deck has no
  verdict.
- Global routing leaves 228 tracks of overflow over the adjusted capacity
  with the spares' ties in the incremental route (492 in release 1.2), all on
  gcell edges with free tracks (spares record). Detailed routing ends clean.
- The clock leaves that take revision eco's nine flops are routed again whole:
  in ECO12, 21 existing sinks arrived over 50 ps later, at most 110 ps
  (design review row 36); the shift was not measured on ECO16. Sign-off's
  timing and clock checks pass with it.
- No ECO step repairs hold or slew from spares; revision eco meets hold
  without one, and in release 1.2 3,227 flops had no spare delay cell within
  150 um (design review row 40).
- The metal spin changes Metal5 and Via4, because changed nets had Metal5
  wiring in the base; holding it was not tried.
- Four mutants of the sign-off draw survive in each revision (1, 23, 95 and 97 in the base, 1, 24, 97 and 106 in revision eco), where sign-off proved mutant 106 equivalent in the base and set mutant 95 aside in revision eco; the verification plan gives why the ports cannot show them.
- Each equivalence proof is a chain of two checks, joined by argument.
  Sign-off's own rtl check of the routed netlist against the RTL passed with
  2,358 of 51,163 compare points of the base (2,363 of 51,190 of revision
  eco), the estimators' correlator sums, resting on 20,000 random cycles
  rather than a proof; its equiv check and the project's chain decide them.
- The flow's own power report reads flop power 41% low against sign-off, so
  the power steps were judged by sign-off's power check on each routed
  layout, not at placement or global route.
- The hand-off views give `scan_mode` no arcs (it is static, with its
  reason); the split of the 3% drop between the block and the top (1% and
  2%) is a proposal in doc/integration.rst.
- Only a core reset clears the overflow flag of revision eco.
- Utilization at global placement is 66.3% (67.3% with the spares), above
  the 62% that set the outline at RTL freeze, because the lane selection of
  release 1.1 and the six-tap interpolator added cells in the fixed outline.
- CI's route check fails a loop or a tie fault too, which is not an open;
  neither layout has one.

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
`signoff run signoff/combiner.toml --only lock,design,bench,coverage,mutants`
(coverage and mutants with the four runs of the extra bench),
the flow at full size through detailed routing, `signoff run --early` on the
placed DEF, the floorplan, scan and spare check on the placed and routed
layouts, the scan shift simulation, sign-off's placement, macro, grid and
slack checks on the routed layout, the route check of the routed layout
(unrouted and open nets, and the violations of the router's final check),
the ring flop count, the four-state reset simulation, the equivalence check
of the routed netlist against the RTL and the power breakdown's test; the
comparison of the
9,009 ps vectors of both revisions with release 1.3's, the check of the
125 MHz design files and the benches of both revisions at 8 ns
(`signoff run signoff/combiner-125.toml --only lock,design,bench` and the
same for `combiner-125-eco`); and for revision eco, the
patched model tests, the patched bench with coverage and mutants, the
metal-only ECO, sign-off's frozen and layout checks, the same route check,
the project's own checks on the ECO layout with its mask list, and its
equivalence check against the patched RTL. Each of the project's own checks
runs with its bad-input test. `.ci/run` installs what it needs and calls it.

Sign-off's routing check runs the router's checker over the die in nine
strip runs, one after the other, and took 1,618 to 1,946 s a revision; it
stays in `make signoff`. In its place the route check reads each revision's
routed DEF in the router, whose own wiring check joins every signal net's
wires, vias and pin shapes (instance pins and ports) by metal. It fails on a
net without wire, on one whose wire misses a pin, falls into pieces or holds
a loop, and on any router violation that signoff/pending does not list, and
it names the nets. It took 2.5 s on the base and 2.1 s on revision eco
([route check test](tests/route_check/README.rst)). It does not look at the
supply nets, which sign-off's grid check in CI covers, finds no short that
the router's report lacks, and reads the LEF views of cells and SRAMs, not
their drawn layout, so an open inside a cell or between a LEF pin and the
drawn one is left to LVS in `make signoff`.

A rehearsal of CI from a fresh clone of commit f387cf3 with an empty `HOME`,
on this machine (15 cores, 47 GB), passed in 12 min 54 s (774 s), and one of
d08ede1, with the release's records, in 11 min 39 s (699 s), both under the
30-minute target. Earlier rehearsals of 7a0cc55 and f409636 passed in 759 s
and 760 s.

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
| signoff/ | sign-off configurations of both revisions at 111 and 125 MHz, locked limits, open items |
| runs/ | run table, run records, pictures, sign-off figures |
