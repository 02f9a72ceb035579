==========
Sign-off
==========

Release 1.1: both revisions from a clean checkout
=================================================

``make signoff SIGNOFF_OPTIONS=--record`` ran in a fresh clone with an empty ``build/``, first
at commit 55fcb85 and then, with the two revisions' parts side by side, at 46c34c2 (the later
commit changes only the ``signoff`` target and documents). The first call rebuilt the base
layout from synthesis to GDS (run 17 of the run table) and revision eco's layout ECO on it (the
ECO4 run); the layouts are byte for byte those of the flow in the working checkout, whose DEFs
the session's checks read. The second call kept them and ran both sign-offs and the project's
own checks. This run did not end in a verdict for either revision, because the machine ran out
of memory with both sign-offs, a CI rehearsal and other runs at once, and the kernel ended
sign-off's process:

* The base's sign-off first refused its folder, which processes of an earlier, stopped call had
  written into. Run again by its own command in the same clone (09:00 to 09:55), it passed 29
  checks, lvs last, and was then ended by the kernel (out of memory) while drc ran, before
  ``goals`` and ``record``. drc was started again alone with ``--only drc`` on the same GDS and
  had not ended when this record was written.
* Revision eco's sign-off passed 25 checks, ``frozen`` and ``power`` among them, and was ended
  the same way while routing, drop, drc and lvs ran. It was started again alone
  (09:47), and had passed 20 checks up to sdc, ``slack``, ``electrical``, ``corners``, ``gatesim``, ``frozen`` and ``mutants`` among them, when this record was written.

The base's figures, from the reports of its run:

==================================  ===============================  ===============================
Figure                              Base (run 17)                    ECO (ECO4 run)
==================================  ===============================  ===============================
setup slack, func, slow corner      +0.264 ns, ``write_lane[4]`` to  passed (42 of 42)
                                    ``u_filter.partial[0][22]`` of
                                    line 0
setup slack, shift, slow corner     +8.12 ns                         passed
hold slack, func and shift, fast    +0.041 ns, between two words of  passed
                                    a history lane of line 4
power, workload at 111 MHz          91.6 mW (goal at most 112.6)     92.5 mW (goal at most 113.3)
static drop, VDD and VSS            0.66 mV (0.06%), 0.92 mV         not measured
                                    (0.08%)
cells synthesized                   109,039                          110,001 (the ECO adds 838
                                                                     to the layout)
==================================  ===============================  ===============================

The project's own checks on the same layouts passed in the same make run: the floorplan and scan
check (6 of 6, 64.7% utilization), the scan shift of all 16 chains, the ring flop count (1,945
and 1,947), the four-state reset of RTL and netlist, and for revision eco the SRAM places and
the pin order against the base. The routed netlists of both revisions were proved equal to
their RTL in the session (``make equivalence``, ``make eco-equivalence``).

DRC with the extra rules
------------------------

The kit's extra rules were not run to an end on release 1.1's GDS. The extra deck runs flat on
one core in sign-off and holds 7.5 GB; on release 1.0's GDS it had not finished after
1 h 54 min, when the runs were stopped to free the machine. Run in KLayout's deep mode on four
threads on release 1.1's GDS of both revisions, it gave no output in 35 minutes and was stopped
when the sign-off runs needed the memory. In the part that did run on release 1.0's GDS, the
main deck found no marker, and the extra deck found no marker in 14 windows of 80 to 150 um
(0.25 mm2 of the 6.97 mm2), away from their cut edges. The whole-die result stays open.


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
