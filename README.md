# psp_detector

`psp_detector` is one carrier's faster-than-Nyquist QPSK detector for a Ka-band satellite
gateway modem. An M-algorithm trellis with eight survivors, each tracking its own carrier
phase, decides 3 symbols every 4 cycles from the matched filter's samples and sends each
decision with the winning path's phase to the outer decoder. The block also carries the
equalizer's 256-bit bus across itself in two register stages, and has full scan, March C-
memory BIST over its 24 SRAM macros and a JTAG TAP. It is hardened flat in ASAP7 (SS, 0.63 V,
100 C) in two pin-compatible speed grades from the same RTL, constraints and scripts:
`psp_detector` at 1.175 GHz (881 MBd) and `psp_detector_1250mhz` at 1.25 GHz (937.5 MBd).

![Routed layout of the 1.175 GHz grade](doc/images/routed.png)

| Target | Limit 1.175 GHz | psp_detector | Limit 1.25 GHz | psp_detector_1250mhz | Runs |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 30 passed | SIGNOFF PASS | PASS, 30 passed | release-1.2c |
| Throughput | at least 881 MBd | 881.32 MBd | at least 937 MBd | 937.50 MBd | release-1.2c |
| Setup, four modes, slow corner, 5% OCV | slack at least 0 | +37.2 ps | slack at least 0 | +30.7 ps | release-1.2c |
| Hold, four modes, fast corner | slack at least 0 | +5.8 ps | slack at least 0 | +2.6 ps | release-1.2c |
| Placed WNS before the tree | about 5% of the period | -16.5 ps (1.9%) | about 5% of the period | -44.0 ps (5.5%) | placement-4; grades-1 |
| Static drop at workload power | at most 2.4% | VDD 1.98%, VSS 1.87% | at most 2.4% | VDD 2.04%, VSS 2.00% | release-1.2c |
| Power at the workload | - | 199.41 mW | - | 211.09 mW | release-1.2c |
| Die | at most 40,602 um2 | 253.58 x 160.11 um, 40,601 um2 | the 1.175 GHz outline | the same, abstract byte-identical | release-1.2c |
| SLVT share | at most 25% | 13.05% of 114,965 cells | at most 25% | 8.03% of 115,189 cells | release-1.2c |
| Router DRC, kit DRC, LVS | none beyond a stock block's | none | the same | none | release-1.2c |
| Scan chains | 16 within 2% | 1,387 to 1,388 flops, 5 lockup latches | 16 within 2% | 1,387 to 1,388 flops, 4 lockup latches | release-1.2c |
| `scan_en` to every SE pin, shift mode | slack at least 0 | hold +22.3 ps, setup +1,596.1 ps | slack at least 0 | hold +20.0 ps, setup +1,345.1 ps | release-1.2c (`make scan-enable`) |
| Port slacks through the views | within 5 ps of flat | 4.07 ps | within 5 ps of flat | 2.55 ps | release-1.2c |
| Mutants | 85% of 30, 70% of 20 control | 30 of 30 (26 and 27 proved equivalent), control 20 of 20 | the same | 30 of 30 (26 and 27 proved equivalent), control 20 of 20 | release-1.2c |

## Status

Release 1.2 is **signed off** for both grades and cut from commit fe5a088: `make signoff
RECORD=1` on a clean clone of that commit rebuilt both layouts from synthesis, with the GDS, DEF
and SPEF files of the earlier release 1.2 runs (the 1.175 GHz block's with release 1.1's
checksums), and gave SIGNOFF PASS for `psp_detector` and for `psp_detector_1250mhz` (30 passed
each, faults 10 of 10 each), with every own check of each grade passing, in 198 minutes (run
release-1.2c). That commit times the finished layout in the slack check with propagated clocks
and extracted wires and gives the true reason of the rst_n bound; it changes no layout. The
release notes are `doc/release-1.2.rst`.
Release 1.1 of the 1.175 GHz grade stays signed off (run release-1.1), and its layout is
unchanged.

The RTL is **frozen** at `NUM_SURVIVORS` = 8 with the outline it fixed. The figures in this
README come from the runs that the table and the lists name, on commits up to fe5a088, the
release commit, and from run ci-6 at 94c8d58. The commits after fe5a088 add run records and
documents only.

Closed:

- Two speed grades from one set of scripts: the clk period is set once for each grade, in its
  design description (`design.json`, `design_1250mhz.json`), and reaches every constraint,
  bound and script as `CLK_PERIOD_PS`. Each grade has its own sign-off configuration, build
  folder, views and slack rows (`signoff/psp_detector_1250mhz.toml`, run grades-1).
- The 1.25 GHz grade closed at 800 ps: placed WNS -44.0 ps (run grades-1), repaired with 8.03%
  SLVT, no router violation, its finished netlist equivalent to the RTL (run clock-ports-1). The
  budget at 800 ps is worked out in `doc/specification.rst` (Loop pipeline). The grade has one
  layout setting of its own: a buffer at each clock pin ahead of the tree's root, which keeps the
  clock port nets short for the timing models; without it the grade's `ring_clk` root lay 98.6 um
  from its pin and the view check missed by 0.12 ps (runs views-2 and clock-ports-1). The
  released block's frozen layout has no such buffers.
- Pin compatibility: the grade's abstract equals `views/psp_detector.lef` byte for byte, and its
  sign-off holds it so; a pin moved by one track fails that entry (run grades-1). Its limits hold
  the die's width and height.
- The whole sign-off in all four modes (func, shift, capture, mbist) at the slow and fast corners
  with extracted parasitics, with an empty pending list: SIGNOFF PASS for both grades (run
  release-1.2c).
  Paths through the macros rest on their typical-only timing views, and one set of RC rules
  serves both corners, as the sign-off notes.
- No pin over the slew or capacitance limit (electrical 25 of 25); neither the Liberty nor the SDC
  limits fanout, so fanout is not checked.
- Clock-domain crossings: the sign-off lists every crossing and checks each synchronizer by its
  structure (crossings 19 of 19 in both grades, with shift mode searched now that `scan_en` is
  timed). It leaves Gray coding, pulse widths and the data's stability to the bench, whose
  `handshakes` and `resets` runs assert each reset in steps across the apply, snapshot and MBIST
  handshakes and check that nothing is lost or repeated. The crossings of scheme other (`rst_n`,
  `trst_n` and the scan outputs) are listed with their reasons and not verified.
- Power and drop by the sign-off on each grade's workload, with every pin's activity annotated
  (from a run without cell delays, so glitch power is left out), static drop on one 50 um bump
  array shared by both rails (8 VDD, 7 VSS), with the maps in `doc/floorplan.rst`. The macros'
  power is their Liberty figure alone, so both are estimates. Each macro draws at least the
  specification's figure (`make macro-power`).
- Kit DRC with the macros streamed as black boxes taken as their LEF pins: no judged marker
  (`runs/drc-seeds-2.rst` for other draws). Each draw covers 89 of the die's 442 windows of
  10 um, and the markers of the 15 or 16 rules that stock blocks break too are not judged.
- LVS: the GDS's metal and vias traced to every cell pin and supply, with no device extracted
  (the kit has no LVS deck) and the macros taken as their LEF pins. Routing: no open, short or
  router violation; nets with a non-default rule were held to the LEF's spacing.
- Equivalence of the synthesized and final netlists with `scan_en` and `test_mode` at 0, the scan
  outputs left out; the RTL against the netlist likewise, where 160 of 69,418 compare points
  rest on 20,000 random cycles instead of a proof. Gate simulation of all twelve bench runs on
  both netlists, and coverage.
- Placed slow-corner WNS before the clock tree of the 1.175 GHz block: -16.5 ps, within the
  -43 ps target, with each survivor unit in a region of its own during global placement
  (`runs/placement-4.rst`).
- Hand-off views of each grade: abstract LEF, Liberty models at the slow and fast corners and
  the SDC of each mode in `views/`, held to the rebuilt ones by the sign-off; `make view-check`
  finds the port slacks through the views within 5 ps of the flat layout's (`doc/views.rst`).
  The GDS holds the 24 macros as empty cells of their names for the chip's merge, and carries no
  time stamps, so a rebuild gives the same bytes.
- Test hand-off: the scan description generated from the final database, which `make scan-sim`
  simulates flop by flop, and the scan, MBIST and TAP protocol (`doc/test.rst`).
- `scan_en` is timed in shift mode from its port, with the tester's 2 ns, to the SE pins of all
  22,195 scan flops and of the BIST clock gate, with no exception. The sign-off's slack lists of
  the release layout gave worst setup +1,645.9 ps (slow) and worst hold +19.6 ps (fast) on these
  paths (run scan-enable-1); `make scan-enable`, on the views' parasitics, gives the figures of
  the table in both grades (run release-1.2c). The shift period that the test notes ask between
  the last shift edge and the first capture pulse rests on it.
- The own checks on each grade's final netlist, database and GDS: slack, floorplan, scan shift,
  four-state reset, SLVT share, clock report, scan enable, wire ends beside the macros' rails,
  view check and macro power, all passing on both grades (run release-1.2c). Each sign-off plants
  a fault for nine of them, all but macro power, and each fails on it: faults 10 of 10 in both
  grades (run release-1.2c), with two for the slack check (a clk period cut by 100 ps, and a delay
  cell ahead of a capture clock pin).
- The slack check (`make slack`) times the finished layout of each grade in all four modes with
  propagated clocks and extracted wires, as the flow's stages after the clock tree do: every
  script reads its mode SDC through one procedure that takes the clock tree's state from the
  database (`flow/settings.tcl`, TIMING OF A LAYOUT). On the release layouts it gives setup +29.4
  ps and hold +6.0 ps in the 1.175 GHz block and +21.7 ps and +0.9 ps in the grade (run
  flow-slack-1), where the ideal clocks of the earlier check had shown +30.5 and +6.2, and +15.1
  and +7.3 (run ci-5). One delay cell planted ahead of a capture clock pin makes it fail on hold
  (-63.1 ps and -61.1 ps), which the earlier check passed.
- SLVT share explained: the setup repair on global routes sizes all cells at no price for
  leakage, and took 9,516 cells to SLVT in run signoff-5 against 1,857 in run signoff-4, after
  the shared bump array had moved the M8 and M9 straps by 0.5 um and so changed the congestion
  map that the repair after the clock tree reads (`runs/slvt-share-1.rst`). None of those cells
  lies on a path under 50 ps of slack, which leaves room for a later recovery of leakage.
- Bench: twelve runs, all passing in Verilator and in the four-state simulator, decisions
  bit-exact against the reference model, workload 881.32 MBd and 937.50 MBd at the grades'
  periods. The macro models count every macro's reads and writes over whole MBIST runs against
  March C-, the bench's MBIST time-outs fail on a run that never ends
  (`runs/mbist-timeout-1.rst`), and the two RTL assertions armed from the first reset pass
  sixteen random starts (`runs/bench-checks-1.rst`).
- CI (`.ci/run`) refreshes the package lists before it installs a missing package, and builds
  and checks both grades side by side: exit 0 in 31.6 minutes on a clean clone of 94c8d58, with
  the slack check on propagated clocks and extracted wires, beside a whole sign-off (run ci-6), and
  in 33.2 minutes alone on a clean clone of 3ea06cd (run ci-5).
- The clock report's clk setup skew (281.1 ps, 258.3 ps in the grade) is the BIST clock gate's
  enable check, from `u_mbist.busy` to the gate's own clock pin, not a skew between registers
  (`doc/floorplan.rst`, Clocking).

Open:

- `make signoff` signs the two grades off one after the other, not side by side as asked: the
  two sign-offs together exceeded the machine's 47 GB, and the kernel killed them (run
  grades-signoff-1). One sign-off alone took the machine to 28.2 GB, 10.5 GB of it in the
  sign-off command's own process and 8.8 GB in one of its routing tile runs, so two need more
  than 21 GB before any tool runs (run release-1.2b). It builds both layouts and views side by
  side. The last release run took 198 minutes in all, 89 and 98 of them for the two sign-offs
  with their own checks (run release-1.2c).
- Mutant 26 of the sign-off's draw, the BIST clock gate's test enable held at 0, survived its
  mutant check in release runs 1.1, 1.2 and 1.2b (29 of 30 caught, one more proved equivalent),
  where the sign-off's analysis of it gave no answer in time. In run release-1.2c the same
  analysis proved it equivalent in both grades (30 of 30 caught, 26 and 27 proved equivalent,
  control 20 of 20). It stays listed until the proof is seen to end in time in more than one run.
  No output can show the mutant: every flop on the BIST clock is
  reloaded by a run before a macro pin or the MBIST result reads it, and in the RTL `scan_en`
  drives nothing but the gate. Two detectors side by side, one of them mutated, gave equal
  outputs over 1.39 million clk cycles of MBIST runs, cut runs and scan-enable phases
  (`runs/mutant26-1.rst`). The project's bench counts the gate's edges in scan shift through its
  own model of the kit cell, which the sign-off does not use. On the final netlist the scan shift
  check covers the gate's flops.
- The four-state bench runs keep the survivor units in two states from a random start, since
  four states cannot see that a window's first scores of the stale loop registers all saturate
  (`tools/README.rst`). X whose only way to the outputs runs through a unit's scoring shows there
  as a wrong decision, not as x.
- The timing models cannot carry the resets' bounds, which are set apart from any clock, and
  their clock-to-output arcs carry no on-chip variation; the integration notes ask the chip to
  bound and derate them (`doc/views.rst`). In the sign-off `rst_n`, `ring_rst_n` and `trst_n`
  are timed by `set_max_delay` alone, with no port budget.
- The drop is static; neither dynamic drop nor the macros' own grids are analysed.
- At -0.1 degree per symbol the reference model's windows each lock one quadrant from their
  predecessor, and only the seam alignment joins them, where at +0.1 every seam keeps one
  quadrant (run model-offset-sign-1). Decisions and SER are those of +0.1; the cause of the
  one-quadrant step was not analysed. The interface and test notes' sentences on the 421-cycle
  window spacing, resets, snapshots and MBIST starts rest on bench probes that no test of the
  repository holds.
- `make macro-power` has no planted fault in the sign-off's configuration; it was seen to fail by
  hand on a report with one input buffer at 2.0 mW. An entry was tried, but the sign-off's copy of
  the project lacked the report, which lies in a sign-off run's output folder (`runs/faults-2.rst`).
- The bench check read 46 to 47 s in whole runs that share the machine (runs signoff-6 and
  release-1.1), over the sign-off's 40 s, against 28.3 s alone (run bench-time-2).

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs, for each grade in a make of its own and the two side by side, the sign-off command's
lock, design, bench and mutant checks, the flow at full size from RTL to GDS, the sign-off's early
check on the placed design, the floorplan and scan check, the slack of the finished layout
(`final.odb`) in each mode, with propagated clocks and extracted wires, against the grade's own
rows in `signoff/pending`, equivalence of the finished netlist with the RTL, and the own checks: scan shift through every chain, flop by flop against
the scan description (`make scan-sim`), the four-state reset check (`make four-state`), the SLVT
share (`make slvt-share`), the clock report (`make clock-report`) and the wire ends beside the
macros' rails (`make macro-spacing`). `make` alone builds both grades' layouts to the GDS from
the committed files. Every other target works on one grade, `psp_detector` unless
`GRADE=psp_detector_1250mhz` is given, in `build/GRADE`: `make views` the hand-off views (GDS, LEF, Liberty for the slow and fast
corners, netlist, SPEF, the SDC of each mode and the scan description, `doc/test.rst`), `make
picture` the layout picture, and `make signoff` builds both grades side by side and then runs the whole sign-off of each with its own checks, one grade after the other
(`RECORD=1` renews `runs/signoff.csv`, and `make signoff-GRADE` runs one grade); `make bench`
runs the twelve bench runs at the grade's period (`DESCRIPTION` names another design
description). Three own checks run only in `make signoff`: `make scan-enable` holds every SE pin
to a timed path from `scan_en` in shift mode, `make view-check` times the ports through the abstract and the timing
models against the flat layout (`doc/views.rst`), and `make macro-power` reads each macro's power
from the sign-off's instance power report. `make drop-maps` draws the drop of each rail from the
node voltages of the sign-off's ir check. The
abstract, the models and the SDCs are also kept in `views/`, and the sign-off holds them to the
ones just built; `make views update-views` renews them after a new layout.

The machine's `signoff` command is the project's sign-off and is needed, with the kit and the
flow's tools that `tools/README.rst` lists (synthesis, place and route, the simulator and the
equivalence checker, with their versions and the step each runs). Python 3 with NumPy runs
the reference model.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, hand-off views, test notes, design review |
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the SRAM macros and of the clock-gate and AND-OR kit cells that the RTL instantiates |
| `tb/` | the self-checking top-level bench, and the package through which the macro and clock-gate models count accesses and edges for it |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | cases written by the model (inputs, expected decisions, configurations) |
| `tests/unit/` | unit benches |
| `constraints/` | SDC for the func, shift, capture and mbist modes, shared by both grades |
| `flow/` | the layout scripts, one per stage |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration and locked limits of each grade, and the pending list |
| `views/` | the interface views of each grade's final layout (abstract, timing models, SDC of each mode), generated by `make views` |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools: make includes, synthesis script, equivalence job, simulator commands |
