==========
Sign-off
==========

Release 1.3: both revisions from one clean checkout
===================================================

``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit f387cf3 with an empty
``build/``, under the project's working folder on this machine (15 cores, 47 GB), started at
07:23:26 on 2026-12-23 and ended 55 min 50 s later with make status 0. The run rebuilt the base
from synthesis to GDS (run 33 of the run table) and revision eco's metal-only ECO on it (ECO16):
the base's final step ended at 07:25:56 and the ECO's GDS at 07:28:23. Then came the base's
whole sign-off (to 07:50:43) and its own checks, and revision eco's whole sign-off (from
07:52:37) and its own checks, one after the other, with nothing else on the machine. Both modes
at the slow, typical and fast corners, the decks' extra rules left out as the configurations
say. The verdict lines::

    SIGNOFF PASS combiner-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS combiner-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The checks with the second after the start of each sign-off at which each ended::

    check         base    eco       check         base    eco
    lock             0      0       constrained    564    474
    design           1      1       clocks         564    475
    bench           14     12       exceptions     565    475
    coverage        15     12       sdc            565    476
    size            25     24       frozen           -    553
    placement       40     65       gatesim        602    604
    structure       86     89       power          740    814
    antenna        154    114       routing        862    919
    grid           155    241       ir             942   1000
    macros         206    279       rtl           1247   1449
    equiv          260    297       lvs           1263   1307
    crossings      269    326       drc           1319   1347
    parasitics     301    214       mutants        324    332
    electrical     304    216       goals            0      0
    slack          329    222
    corners        329    220

The lock check passed in this clone, which lies in the project's working folder. Revision eco's
frozen check found 0 changes in ``base_layers``, ``pins``, ``pin_order``, ``outline`` and
``clock_tree`` (the nine new clock sinks under ``except``), TopVia1 and TopMetal1. The goals
passed: pair rate 83.25 MS/s, die area, cells_added 0, cells_moved 0 (at most 0 and at most 400),
power 91.761 mW (at most 112.6) and 92.054 mW (at most 113.3).

Two notes of the checks say what they left out. Sign-off's rtl check, which proves the routed
netlist against the RTL itself, passed with 2,358 of 51,163 compare points of the base (2,363 of
51,190 of revision eco), the estimators' correlator sums, resting on 20,000 random cycles
rather than a proof; its equiv check and the project's equivalence check, a chain of two proofs,
decide every point. Its mutants check set mutant 95 of revision eco aside by rule (a RAM's idle
pins, unused reads, the order of words or scan mode) and drew another.

=====================================  ===============================  ===============================
Figure                                 Base (run 33)                    ECO (ECO16)
=====================================  ===============================  ===============================
setup slack, func, slow corner         +0.555 ns                        +0.505 ns
setup slack, shift, slow corner        +7.71 ns                         +7.42 ns
hold slack, func and shift, fast       +0.037 ns                        +0.036 ns
static drop, VDD and VSS               0.056%, 0.069%                   0.057%, 0.069%
power on the workload                  91.761 mW                        92.054 mW
  flops, SRAMs, clock, logic           32.9, 29.9, 11.2, 17.7 mW        33.0, 29.9, 11.3, 17.9 mW
synthesized cells                      113,892                          114,089
cell area                              2,015,871 um2                    the base's
mutants, all and control               93.3%, 90.0% (survivors 1, 23,   93.3%, 90.0% (survivors 1, 24,
                                       95, 97)                          97, 106)
coverage, lines and branches           100%, 100%                       100%, 100%
router violations, DRC                 0, 0                             0, 0
=====================================  ===============================  ===============================

The project's own checks on the same layouts, from the same make run, all passed:

==================================  ===============================  ===============================
Check                               Base                             ECO
==================================  ===============================  ===============================
floorplan, scan and spare check     7 of 7: 66.3% utilization, 75    7 of 7, with 161 spares used
                                    islands, worst reach 141.9 um    and 66 spare flops left free
scan shift, every chain             16 of 16 (923 to 1,295 flops)    16 of 16 (924 to 1,297 flops)
ring flops, synthesized and routed  1,945                            1,947
four-state reset, RTL and netlist   pass                             pass
SRAM placement against the base                                      18 of 18 unchanged
COMPONENTS, SPECIALNETS, PINS                                        equal to the base's
mask list and its bad-input test                                     9 of 33 GDS layers differ
==================================  ===============================  ===============================

The run renewed ``runs/signoff.csv``. ``make handoff`` in the same clone then wrote the views
of both revisions in 1 min 28 s (status 0). The kit's extra rules were not run on these
layouts.

Release 1.2: both revisions from one clean checkout
===================================================

``make signoff SIGNOFF_OPTIONS="--record -j 6"`` in a fresh clone of commit debb0ae with an
empty ``build/``, on a new machine of 15 cores and 47 GB, started at 11:34:47 on 2026-12-22 and
ended at 12:39:55 (1 h 5 min) with make status 0. Its RTL, constraints, layout scripts and
sign-off configurations are those of f043422, release 1.2's commit; the later commits change
only records, a bad-input test and the make rule of the route check's test. The run rebuilt the base from synthesis to GDS (run 27 of the run table)
and revision eco's metal-only ECO on it (ECO12): both layouts were ready at 11:38:38, four
minutes after the start, on this machine. Then came the base's whole sign-off (11:38:39 to
12:05:45) and its own checks, and revision eco's whole sign-off (12:07:23 to 12:37:34) and its
own checks, one after the other, with nothing else on the machine. Both modes at the slow,
typical and fast corners, the decks' extra rules left out as the configurations say (they are
recorded below). The verdict lines::

    SIGNOFF PASS combiner-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS combiner-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The checks with the second after the start of each sign-off at which each ended::

    check         base    eco       check         base    eco
    design           2      1       corners        379    341
    bench           13     13       frozen           -    466
    coverage        15     14       constrained    664    682
    size            18     17       clocks         664    682
    placement       33     40       exceptions     665    683
    structure       65     66       sdc            678    684
    antenna        121    116       power          795    796
    grid           142    126       ir            1368   1057
    crossings      228    220       gatesim       1360   1193
    equiv          272    399       lvs           1171   1281
    macros         283    350       routing       1542   1308
    parasitics     374    332       drc           1297   1471
    electrical     375    334       mutants       1625   1524
    slack          377    340       rtl           1114   1811
                                    goals            0      0

The lock check has nothing to compare in a clone outside the project's working folder;
``signoff run signoff/combiner.toml --only lock`` in the working checkout passes. Revision eco's
frozen check found 0 changes in ``base_layers``, ``pins``, ``pin_order``, ``outline``,
``clock_tree`` (the nine new clock sinks under ``except``), TopVia1 and TopMetal1, with 0 cells
added, 0 removed, 0 resized, 0 moved and 676 nets rerouted. The goals passed: pair rate 83.25
MS/s, die area, cells_added 0, cells_moved 0 (at most 0 and at most 400), power 91.571 mW (at
most 112.6) and 91.938 mW (at most 113.3).

The project's own checks on the same layouts, from the same make run, all passed:

==================================  ===============================  ===============================
Check                               Base                             ECO
==================================  ===============================  ===============================
floorplan, scan and spare check     7 of 7: 64.7% utilization, 71    7 of 7, with 162 spares used
                                    islands, worst reach 141.5 um    and 62 spare flops left free
scan shift, every chain             16 of 16 (923 to 1,295 flops)    16 of 16 (924 to 1,297 flops)
ring flops, synthesized and routed  1,945                            1,947
four-state reset, RTL and netlist   pass
SRAM placement against the base                                      18 of 18 unchanged
pin order and outline                                                equal to the base's (219 pins)
COMPONENTS, SPECIALNETS, PINS                                        equal to the base's
mask list and its bad-input test                                     9 of 33 GDS layers differ
==================================  ===============================  ===============================

The figures that the run wrote to ``runs/signoff.csv`` equal those of the two runs below row for
row, so the file is unchanged: the layouts and every sign-off figure repeat exactly on the new
machine. Setup +0.237 and +0.076 ns, hold +0.039 and +0.039 ns, static drop 0.055%/0.077% and
0.058%/0.077%; the table below holds the rest. ``make handoff`` in the same clone then wrote the
views of both revisions in 1 min 31 s (status 0), beside the extra-rules DRC runs below.

This run closes release 1.2's sign-off from one clean ``make signoff``; the two runs below are
kept as the first record.

Release 1.2, first record: the base from a clean checkout, revision eco after a fix
===================================================================================

``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit 7eb576f with an empty
``build/``, on a machine of 15 cores and 47 GB, started at 04:00:04. It rebuilt the base from
synthesis to GDS (run 27 of the run table, identical to the run in the working tree) and
revision eco's metal-only ECO on it (ECO12), then ran the whole sign-off of the base and the
project's own checks on it. ``make test-floorplan-check`` and ``make handoff`` ran beside it.
The verdict line of the base::

    SIGNOFF PASS combiner-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its checks, each with the second after the start at which it ended::

    design 2, bench 40, coverage 45, size 61, placement 118, structure 215, grid 317,
    antenna 384, macros 456, mutants 554, equiv 611, crossings 629, parasitics 698,
    electrical 699, slack 759, corners 766, gatesim 828, exceptions 1472, constrained 1472,
    clocks 1473, sdc 1570, power 1608, ir 2246, rtl 2372, routing 2907, lvs 3419, drc 3682

The lock check has nothing to compare in a clone outside the project's working folder, where
the locked limits are not found; ``signoff run signoff/combiner.toml --only lock`` in the
working checkout passed (3 of 3 items). The base's own checks then passed: the floorplan, scan
and spare check (7 of 7), scan shift through all 16 chains, the ring (1,945 flops) and the
four-state reset simulation.

Revision eco's sign-off in the same run stopped with two errors, ``size`` and ``equiv``, both
``files.synth: there is no file build/eco/flow/1_synth.v``: the metal-only ECO does not read the
patched RTL's synthesis, so nothing in ``make signoff`` built it. Commit f043422 makes
``eco-final`` build it. In the same clone, pulled to f043422 (which changes only that rule and
a bad-input test since 7eb576f), ``make eco-final`` synthesized the patched RTL, kept the ECO
layout, and ``make signoff-eco SIGNOFF_OPTIONS=--record`` ran revision eco's whole sign-off
and own checks again, from 05:27 to 06:33 (make status 0)::

    SIGNOFF PASS combiner-eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Revision eco's frozen check found no change in ``base_layers``, ``pins``, ``pin_order``,
``outline``, ``clock_tree``, TopVia1 and TopMetal1 (the nine new clock sinks under ``except``),
with 0 cells added, 0 moved, 0 removed and 676 nets rerouted, and the goals passed: cells_added
0, cells_moved 0 (at most 0 and at most 400), power 91.938 mW (at most 113.3). Its own checks
passed: the floorplan, scan and spare check with the used spares (7 of 7), scan shift through
all 16 chains, the macros, pin order, the mask list, the ring (1,947 flops) and the four-state
reset simulation.

So release 1.2 is not one clean ``make signoff`` of both revisions: the base passed in one,
and revision eco in a second run of its half from the same checkout after the fix.

=================================  ================================  ================================
Figure                             Base (run 27)                     ECO (ECO12)
=================================  ================================  ================================
setup slack, func, slow corner     +0.237 ns                         +0.076 ns
setup slack, shift, slow corner    +8.08 ns                          +7.25 ns
hold slack, func and shift, fast   +0.039 ns                         +0.039 ns
port skew, clock skew              0.157 ns, 0.274 ns                0.155 ns, 0.270 ns
clock arrival (``clk``), func      2.61 ns slow, 1.14 ns fast        2.61 ns slow, 1.14 ns fast
power, workload at 111 MHz         91.6 mW (goal at most 112.6)      91.9 mW (goal at most 113.3)
of it SRAMs, clock, flops,         29.9, 11.5, 32.9, 17.3 mW         29.9, 11.5, 33.0, 17.5 mW
combinational
static drop, VDD and VSS           0.67 mV (0.055%), 0.93 mV         0.70 mV (0.058%), 0.93 mV (0.077%)
                                   (0.077%)
cells placed, cell area            131,189 (1,633 spares, 568        the base's
                                   ties), 1.970 mm2
registers                          15,154 (and 71 free spare flops)  15163
wire length, vias                  6.40 m, 1,011,251                 6.46 m, 1,013,428
DRC, LVS                           clean; extra rules clean (below)  clean; extra rules clean (below)
=================================  ================================  ================================

Release 1.1: both revisions from a clean checkout
=================================================

``make signoff SIGNOFF_OPTIONS="--record -j 8"`` in a fresh clone of commit 2061812 with an
empty ``build/``, on a machine of 15 cores and 47 GB. The commit's RTL, constraints, layout
scripts and sign-off configurations are those of 46c34c2; the later commits change only
documents, two bad-input tests and the ``signoff`` target, which since 2061812 runs the two
revisions' sign-offs one after the other. The run rebuilt the base layout from synthesis to GDS
(run 17 of the run table) and revision eco's layout ECO on it (the ECO4 run), then ran the whole
sign-off of the base and the project's own checks on it, then the same for revision eco. Both
modes at the slow, typical and fast corners, with the decks' extra rules left out as the
configurations say (the extra rules are recorded below). It started at 13:59:07 and ended at
16:06:19 (2 h 7 min), and make ended with status 0. The layouts were ready at 14:10, the base's
sign-off ran from 14:10 to 15:06 and revision eco's from 15:10 to 16:03; the extra-rules DRC
below, a ``make handoff`` and one timing run of sign-off's routing check ran beside them, so
the times are not those of a machine left alone. The verdict lines::

    SIGNOFF PASS combiner-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS combiner-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The checks with the time at which each ended, from the run's reports (seconds after the start
of each sign-off)::

    check         base    eco       check         base    eco
    lock             1      1       slack          618    746
    design           2      2       corners        620    775
    bench           32     26       gatesim       1455    817
    coverage        33     34       frozen           -   1214
    size            42     43       exceptions    1218   1215
    placement       72    112       constrained   1218   1215
    structure      130    169       clocks        1219   1215
    grid           230    312       sdc           1352   1216
    antenna        246    326       mutants       1877   1399
    macros         621    555       power         1682   1501
    crossings      447    557       ir            2270   1988
    equiv          572    575       rtl           2126   2129
    parasitics     588    671       routing       2793   2478
    electrical     588    672       lvs           3092   2887
                                    drc           3302   3140
                                    goals            0      0

``lock`` compared the project with the locked limits and testbench (the locked bench, scenarios,
model and revision eco's patches are unchanged). Revision eco's frozen check gave ``pins``,
``pin_order``, ``outline`` and ``clock_tree`` 0 changes, with 813 cells added, 19 removed, 11
resized and 8 moved (at most 400) and 1,733 nets rerouted. The goals: power 91.604 mW (at most
112.6) and 92.528 mW (at most 113.3).

==================================  ===============================  ===============================
Figure                              Base (run 17)                    ECO (ECO4 run)
==================================  ===============================  ===============================
setup slack, func, slow corner      +0.264 ns, ``write_lane[4]`` to  +0.227 ns, ``write_data[17]``
                                    ``u_filter.partial[0][22]`` of   to ``write_data[16]`` of line 2
                                    line 0
setup slack, shift, slow corner     +8.12 ns                         +7.74 ns (overflow flag into
                                                                     its synchronizer)
hold slack, func and shift, fast    +0.041 ns, ``lanes[22]`` to      +0.040 ns, the same pair
                                    ``lanes[38]`` of line 4
port skew, clock skew               0.143 ns, 0.261 ns               0.163 ns, 0.278 ns
clock arrival (``clk``), func       2.60 ns slow, 1.13 ns fast       2.60 ns slow, 1.13 ns fast
power, workload at 111 MHz          91.6 mW (goal at most 112.6)     92.5 mW (goal at most 113.3)
of it SRAMs, clock, flops,          29.9, 11.5, 32.8, 17.3 mW        29.9, 11.5, 32.9, 18.2 mW
combinational
static drop, VDD and VSS            0.66 mV (0.055%), 0.92 mV        0.74 mV (0.061%), 0.92 mV
                                    (0.076%)                         (0.076%)
cells synthesized                   109,021 and 18 SRAMs             109,983 and 18 SRAMs
cells placed, cell area             128,989, 1.944 mm2               129,783, 1.953 mm2
registers                           15,154                           15,163
wire length, vias                   6.40 m, 1,004,337                6.50 m, 1,012,406
router violations, drc markers      0, 0                             0, 0
==================================  ===============================  ===============================

The project's own checks on the same layouts, from the same make run:

==================================  ===============================  ===============================
Check                               Base                             ECO
==================================  ===============================  ===============================
floorplan and scan check            6 of 6, 64.7% utilization        6 of 6, 64.7% utilization
scan shift, every chain             16 of 16 (923 to 1,295 flops)    16 of 16 (924 to 1,297 flops)
ring flops, synthesized and routed  1,945                            1,947
four-state reset, RTL and netlist   pass                             pass
SRAM placement against the base                                      18 of 18 unchanged
pin order and outline                                                equal to the base's (219 pins)
==================================  ===============================  ===============================

The run renewed ``signoff.csv`` with the rows of both revisions. The equivalence of each
routed netlist with its RTL is CI's check (``make equivalence``, ``make eco-equivalence``), not
part of this run; both passed on the same layouts in the CI rehearsal of the same commit, whose
DEFs are byte for byte those of this run.

Earlier attempts at one run
---------------------------

Three earlier ``make signoff`` calls of release 1.1 ended without both verdicts, each because
the machine ran out of memory or the session ended, never on a failed check: at 55fcb85 and
46c34c2, with both revisions' sign-offs, a CI rehearsal and other runs side by side, the kernel
ended both sign-offs (the base had passed 29 checks and revision eco 25); at def428c the base
passed and revision eco's sign-off was ended by the kernel beside an extra-rules DRC run; at
2061812 on the machine of the day before, the base passed and the session ended during revision
eco's sign-off. Since then ``make signoff`` runs the two sign-offs one after the other, and the
run above had no other sign-off beside it.

Hand-off views
--------------

``make handoff`` in the CI rehearsal's clone of 2061812 wrote all thirteen views of both
revisions in 4 min 21 s, each corner and mode in a session of its own. The fast view's
clock-to-output of ``out_valid`` starts at 1.51 ns against 3.53 ns in the slow view, so the fast
view carries the fast corner's delays.

DRC with the extra rules
------------------------

Release 1.2: the kit's DRC with its extra rules gave a verdict on both revisions, clean.
Sign-off's drc check ran with configurations that differ from the project's only in ``[decks]
extra_rules = true`` (``signoff run CONFIG --only drc -j 4``, one run for each revision, side
by side), from a clone of debb0ae that held copies of the release run's GDS of both revisions
(SHA-1 9c4f05ee for the base, 3ad949e4 for revision eco). Both started at 14:13:05 on
2026-12-22 and ended with status 0 at 15:53:36 and 15:53:40 (1 h 41 min), each with::

    PASS  drc          3 of 3 items passed, 6027 s (base), 6031 s (eco)
          gds/wires: 0 shapes of the database are missing from the GDS
          gds/cells: 0 cells differ between the GDS and the database
          deck: ran 862 KLayout rules

Every part ended with no marker in either revision (part times in seconds):

====  ===========  ===========
Part  Base         ECO
====  ===========  ===========
1     464          465
2     987          983
3     952          961
4     2,128        2,107
5     579          577
0     5,577        5,580
main  269 + 448    264 + 446
deck  + 804        + 793
====  ===========  ===========

Part 0, which had not ended after 4 h 17 min on the earlier machine, ended here in 1 h 33 min
on one core. The release configurations keep ``extra_rules = false`` as sign-off's default for a
design of over 10,000 cells, so the release run's drc check leaves the extra rules out and this
run stands beside it as its own record. The density rules were not checked in either run
(sign-off's note).

On release 1.1 the extra rules ran outside CI in two runs and gave no verdict on the whole extra
deck; every part that ended found no marker:

Sign-off splits the extra deck of revision eco into six parts by rule, which run flat on one
core each, as many at a time as ``-j`` allows; the base's extra deck ran as one flat job:

====  ==========================================================  ==========  ==========
Part  Rules                                                       First run   Second run
                                                                  time (s)    time (s)
====  ==========================================================  ==========  ==========
1     LU.a                                                        1,239       1,290
2     LU.d                                                        2,259       2,951
3     LU.d1                                                       2,407       2,713
4     LU.c, LU.c1                                                 6,380       7,317
5     metal, via, fill and slot rules (M1 to M5, V1 to V4, metal  1,774       1,645
      fills, TM1Fil, TM2Fil, Slt)
0     well, active, gate, fill, implant, salicide, contact,       not ended   not ended
      device, pad, seal ring and MIM rules (NW, PWB, NBL, Act,    (2 h 17     (4 h 17
      AFil, TGO, Gat, GFil, pSD, nSDB, EXTB, Sal, Cnt, CntB,      min)        min)
      npn, Rsil, Rppd, Rhi, nmosi, Pad, Seal, MIM)
====  ==========================================================  ==========  ==========

Parts 1 to 5 ended with 0 errors in both runs.

* First run (2026-12-21, 14:10 to 18:45), through sign-off's drc check with configurations that
  differ from the project's only in ``[decks] extra_rules = true`` (``signoff run CONFIG --only
  drc``), on the GDS of both revisions built by the CI rehearsal's clone of 2061812 (equal to the
  release run's record for record but for the dates in their headers). The base ran with two
  cores from 14:10; its flat extra deck (about 8.4 GB) had not ended after 4 h 11 min, while the
  main deck's parts ended by 15:31 with no marker. Revision eco's first attempt was ended by the
  kernel (out of memory) at 14:49 beside the release's sign-off; started again at 16:07 with
  three cores, it ended the parts above; the main deck's wells part ended with no marker.
* Second run (from 2026-12-21 19:39), on the release run's own GDS of both revisions, with no
  sign-off or flow beside it:

  * revision eco through sign-off's drc check with ``extra_rules = true`` and ``-j 3``, from
    20:26: parts 1 to 5 ended as above, and the main deck (wells, front and back end) ended by
    23:31 with no marker; part 0, started at 20:36, had not ended when the run was stopped at
    00:54 on 2026-12-22, after 4 h 17 min;
  * both revisions through the kit's maximal deck itself, in the kit's deep (hierarchical) mode
    with six threads, side by side from 19:39: neither had ended when both were stopped at
    00:54, after 5 h 15 min. The deck writes its markers only at its end, and each run used
    about one core (4 to 5 GB).

So the extra rules are judged clean on revision eco for the latch-up rules and the metal, via,
fill and slot rules, twice; part 0 of revision eco and the whole extra deck of the base stay open.
Part 0 alone takes more than 4 h 17 min of one core on this die, so a verdict needs a run longer
than the working window of this machine allows. Release 1.0's extra-rules run had not finished
after 1 h 54 min.


Release 1.0: both revisions from a clean checkout
=================================================

``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit 3d638f1 with an empty
``build/``. It rebuilt the base layout from synthesis to GDS (run 13 of the run table), ran its
whole sign-off and the project's own checks on it, then built revision eco (patched sources,
vectors, the layout ECO on run 13's database, GDS), ran its whole sign-off and the project's
own checks on the ECO layout. Both modes at the slow, typical and fast corners, with the decks'
extra rules left out as the configurations say. It started at 23:59 and ended at 01:12 (72 min
21 s), and make ended with status 0. The verdict lines::

    SIGNOFF PASS combiner-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS combiner-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed in each run (drc and lvs included); revision eco's frozen check gave
``pins``, ``pin_order``, ``outline`` and ``clock_tree`` 0 changes beyond the nine new flops that
its configuration lists, and its goals gave ``cells_moved`` 0 (at most 400).

==================================  ===============================  ===============================
Figure                              Base                             ECO
==================================  ===============================  ===============================
setup slack, func, slow corner      +0.483 ns                        +0.477 ns
setup slack, shift, slow corner     +7.43 ns                         +7.25 ns
hold slack, func and shift, fast    +0.024 ns                        +0.024 ns
port skew, func, slow (clk,         0.044 ns, 0.065 ns               0.043 ns, 0.074 ns
ring_clk)
power, workload at 111 MHz          140.8 mW                         141.7 mW
static drop, VDD and VSS            0.076%, 0.074%                   0.077%, 0.074%
cells synthesized                   103,277                          102,985
registers                           15,106                           15,115
wire length                         5.83 m                           5.93 m
cells added, removed, resized,                                       792, 18, 0, 0
moved (frozen check)
nets rerouted (frozen check)                                         1,668
==================================  ===============================  ===============================

The worst setup path of both revisions runs from ``u_filter.weight[48]`` to
``u_filter.partial[1][24]`` of line 1; in mode shift the ECO's worst path is the overflow flag's
crossing into its synchronizer, timed at the shift clock. The worst hold path is the same
shift-register pair of line 3 in both.

The project's own checks on the same layouts, from the same make run:

==================================  ===============================  ===============================
Check                               Base                             ECO
==================================  ===============================  ===============================
floorplan and scan check            6 of 6 on the routed layout      6 of 6 on the routed layout
scan shift, every chain             16 of 16                         16 of 16 (922, 921, 1,297)
ring flops                          1,945                            1,947
four-state reset, RTL and netlist   pass                             pass
SRAM placement against the base                                      18 of 18 unchanged
pin order and outline                                                equal to the base's
==================================  ===============================  ===============================

The run renewed ``signoff.csv`` with the rows of both revisions. The equivalence of each
routed netlist with its RTL is CI's check (``make equivalence``, ``make eco-equivalence``), not
part of this run; both passed on the same layouts in the session.


Base revision from a clean checkout (run 13)
============================================

``make signoff SIGNOFF_OPTIONS=--record`` in a fresh clone of commit 36df22d with an empty
``build/``: the flow from synthesis to GDS (run 13 of the run table), then the whole sign-off
of both modes at the slow, typical and fast corners, with the decks' extra rules left out as
the configuration says. It started at 21:51 and ended at 22:26 (34 min 37 s), with the flow
taking under two minutes of it. The verdict and the checks, from the run's report::

    PASS  bench        15 of 15 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 45 s
    PASS  equiv        6 of 6 items passed, 404 s
    PASS  electrical   19 of 19 items passed, 520 s
    PASS  slack        42 of 42 items passed, 535 s
    PASS  mutants      2 of 2 items passed, 583 s
    PASS  gatesim      22 of 22 items passed, 590 s
    PASS  clocks       16 of 16 items passed, 860 s
    PASS  power        4 of 4 items passed, 934 s
    PASS  routing      6 of 6 items passed, 1168 s
    PASS  ir           2 of 2 items passed, 1236 s
    PASS  rtl          7 of 7 items passed, 1322 s
    PASS  lvs          11 of 11 items passed, 1753 s
    PASS  drc          3 of 3 items passed, 1766 s
    SIGNOFF PASS combiner-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================  =========================================================
Figure                            Value
================================  =========================================================
setup slack, func, slow corner    +0.483 ns, ``u_filter.weight[48]`` to
                                  ``u_filter.partial[1][24]`` of line 1
setup slack, shift, slow corner   +7.43 ns
hold slack, func and shift, fast  +0.024 ns, ``history[843]`` to ``history[859]`` of line 3
port skew, func, slow             0.044 ns (``clk``), 0.065 ns (``ring_clk``)
clock arrival, func               2.50 ns slow, 1.14 ns fast (``clk``)
power, workload at 111 MHz        140.8 mW (31.5 mW in the SRAMs, 17.4 mW in the clock)
static drop                       0.91 mV on VDD (0.076%), 0.88 mV on VSS (0.074%)
cells synthesized                 103,277 (100,570 logic cells, 15,106 registers)
wire length                       5.83 m, no signal on TopMetal1 or 2
================================  =========================================================

The run renewed the base rows of ``signoff.csv``. Against run 9, setup gained 0.29 ns and
hold lost 7 ps, power fell by 1.6 mW and the wire by 1.7%, after the floorplan change of the
overflow record.

The project's own checks then stopped at the first one: the floorplan and scan check failed
its utilization and macro-orientation rules on run 13, because it read the core outside the
macros from the rows, which the floorplan change removed from the channels. The check was
mended (its own commit) and passes on this layout; the scan shift, ring flop count and reset
checks were run on the same layout in the session and pass. The whole ``make signoff`` of the
release, below, runs them all in one go.

Base revision, run 9
====================

``signoff run signoff/combiner.toml --record`` on run 9 of the run table
(RTL 23a61e3, flow 3e9112d): the routed layout, both modes, the slow,
typical and fast corners, with the decks' extra rules left out as the
configuration says. It took 34 minutes. The combiner is one flat
level, so its sign-off timing is the flat timing. The verdict line and the
checks, from the run's report:

::

    PASS  bench        15 of 15 items passed, 21 s
    PASS  coverage     3 of 3 items passed, 28 s
    PASS  crossings    7 of 7 items passed, 303 s
    PASS  equiv        6 of 6 items passed, 342 s
    PASS  mutants      2 of 2 items passed, 410 s
    PASS  electrical   19 of 19 items passed, 410 s
    PASS  slack        42 of 42 items passed, 436 s
    PASS  gatesim      22 of 22 items passed, 626 s
    PASS  clocks       16 of 16 items passed, 796 s
    PASS  routing      6 of 6 items passed, 1267 s
    PASS  ir           2 of 2 items passed, 1394 s
    PASS  rtl          7 of 7 items passed, 1416 s
    PASS  lvs          11 of 11 items passed, 2008 s
    PASS  drc          3 of 3 items passed, 2039 s
    SIGNOFF PASS combiner-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================  ====================================
Figure                            Value
================================  ====================================
setup slack, func, slow corner    +0.194 ns
setup slack, shift, slow corner   +7.47 ns
hold slack, func and shift, fast  +0.031 ns
clock skew, latency               0.160 ns, 2.60 ns
port skew                         0.090 ns
power, workload at 111 MHz        142.4 mW (31.6 mW in the SRAMs)
static drop                       1.47 mV, 0.12%
cells synthesized, placed         103,277, 121,120
wire length                       5.94 m, no signal on TopMetal1 or 2
================================  ====================================

Two runs before this one failed and led to the last flow changes. The
first full run (run 7) stopped the netlist checks, because tree nets had
their buffers' names. The second (run 8) failed three checks:

::

    FAIL  electrical   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  sdc          fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns
                       fail read/shift: constraints/shift/scan_ports.sdc:7: port 'scan_out\[(1[0-4]|[0-9])\]' not found
    FAIL  constrained  fail input_delay/shift: 15 inputs have no set_input_delay: scan_in[0], ...

The gated ``scan_out`` was a constant under the flow's case analysis, so the
flow's port buffering passed it by: the stitching now gives each
``scan_out`` its own buffer. The shift constraints named the chains' ports
by a regular expression, which matched nothing, and now list them. In func,
no limit gives the chain inputs a budget, and with an input delay sdc
failed while without one constrained did. They carry nothing there, so func
holds them at 0 by case analysis.

Not covered by this run: the kit's extra DRC rules, and the equivalence
check of the project's own flow on the routed netlist (no answer in an
hour; see signoff/pending). The scan shift, ring flop count, reset and
floorplan checks passed on the same layout in the CI run of the same
commit.
