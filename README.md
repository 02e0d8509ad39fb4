# psp_detector

`psp_detector` is one carrier's faster-than-Nyquist QPSK detector for a Ka-band satellite
gateway modem. An M-algorithm trellis with eight survivors, each tracking its own carrier
phase, decides 3 symbols every 4 cycles at 1.175 GHz (881 MBd) from the matched filter's
samples and sends each decision with the winning path's phase to the outer decoder. The block
also carries the equalizer's 256-bit bus across itself in two register stages, and has full
scan, March C- memory BIST over its 24 SRAM macros and a JTAG TAP. It is hardened flat in
ASAP7 (SS, 0.63 V, 100 C).

![Routed layout](doc/images/routed.png)

## Status

Release 1.0 is cut from commit 4321cd2 (`doc/release-1.0.rst`). The design is **not signed off**:
the whole sign-off ends in SIGNOFF OPEN, and the three checks open are on pending rows whose
reasons name a limit of the sign-off command (below). The RTL is **frozen** at `NUM_SURVIVORS` = 8
with the outline it fixed (core 249.26 x 155.79 um, die 253.58 x 160.11 um;
`doc/specification.rst`, RTL freeze). The figures below come from `make signoff` on a clean clone
of commit 4321cd2, which built the layout from the committed files with 8 threads and ran the
whole sign-off and the own checks on it (run release-1.0, `runs/release-1.0.rst`). The same layout
was built and signed off from the flow of commit 27dd869 in run signoff-5 (`runs/signoff-5.rst`),
which wrote `runs/signoff.csv`. Later commits change only documents and run records.

Closed:

- The whole sign-off in all four modes (func, shift, capture, mbist) at the slow and fast corners
  with extracted parasitics: SIGNOFF OPEN, 28 checks passed, and power, ir and drc open on
  their pending rows.
- Setup and hold met in every mode and corner (sign-off slack 84 of 84 items; worst setup
  +37.2 ps, worst hold +5.8 ps), no pin over the slew limit, every clock-domain crossing listed
  and verified, LVS, routing, equivalence of the synthesized and final netlists, gate simulation
  of all twelve bench runs on both netlists, coverage, and the goals: die 40,601 um2 (at most
  40,602) and 881.32 MBd.
- Placed slow-corner WNS before the clock tree: -16.5 ps, within the -43 ps target, with each
  survivor unit in a region of its own during global placement (`runs/placement-4.rst`).
- Bumps on one 50 um array shared by both rails, VDD and VSS alternating (8 VDD, 7 VSS), as the
  requirement and the plan have them. Static drop by the own check `make ir-drop` at the
  sign-off's instance power of 199.4 mW: VDD 2.16% and VSS 2.02% against 2.4%, with drop maps in
  `doc/floorplan.rst` (run signoff-5).
- Every macro's power on the workload from the sign-off's instance report (`make macro-power`):
  input buffers 6.45 mW (at least 3.0), path-memory macros 3.30 mW (at least 2.0).
- Hand-off views: abstract LEF, Liberty models at the slow and fast corners and the SDC of each
  mode in `views/`, held to the rebuilt ones by the sign-off; `make view-check` finds the port
  slacks through the views within 5 ps of the flat layout's (`doc/views.rst`, `runs/views-1.rst`).
- Test hand-off: the scan description generated from the final database, which `make scan-sim`
  simulates flop by flop, and the scan, MBIST and TAP protocol (`doc/test.rst`).
- The own checks on the final netlist, database and GDS: scan shift, four-state reset, SLVT
  share (13.05%), clock report, wire ends beside the macros' rails, view check, macro power and
  drop. The sign-off plants a fault for each of the first six, and each fails on it
  (6 of 6 planted faults caught, run release-1.0).
- Bench: twelve runs, all passing in Verilator and in the four-state simulator, decisions
  bit-exact against the reference model, workload 881.32 MBd; 30.1 s together in the
  sign-off's bench check. The macro models count every macro's reads and writes over whole
  MBIST runs against March C-, which sees input buffer 9's read enable held on in BIST cycles.
  The bench's MBIST time-outs fail on a run that never ends (`runs/mbist-timeout-1.rst`), and the
  two RTL assertions armed from the first reset pass sixteen random starts
  (`runs/bench-checks-1.rst`).
- Kit DRC on four more draws of windows: every judged marker lies inside a macro's own abstract
  (`runs/drc-seeds-1.rst`).
- CI (`.ci/run`) refreshes the package lists before it installs a missing package.

Open:

- power and ir (`signoff/pending`, 'tool:'): the locked limits add 0.0 mW to each macro's Liberty
  power, and the sign-off command 1.6d stops both checks with "power.macro_mw: fakeregfile_128x64
  must be a macro of the layout, with a power above zero" once the workload has run. The sign-off
  therefore gives no power figure and no drop figure for this layout. `make macro-power` and
  `make ir-drop` read its instance power report in their place; on the layout of run signoff-4
  the own drop check read about a third higher than the sign-off did at equal power.
- drc (`signoff/pending`, 'tool:'): M4.S.2 markers (122 in the default draw, 124 to 256 in four
  more) lie inside both macros' abstracts, where each signal pin on the track of an M4 supply
  rail stands 24 nm from that rail in the kit's LEF. The sign-off reads the macro's pins and rails
  as drawn metal; no wiring changes them. Our wire ends keep 40 nm from the rails, which
  `make macro-spacing` checks in their place.
- Mutant 26 of the sign-off's draw, the BIST clock gate's test enable held at 0, survives its
  mutant check (29 of 30 caught, one more proved equivalent, control 20 of 20). No port shows it, since in the RTL scan_en does nothing else. The
  bench's resets run counts the BIST clock's edges in scan shift through the project's model of
  the kit's clock gate, which caught it while the sign-off was given that model (run
  bench-checks-1). The sign-off keeps such models for own cells, so its runs now use the kit's
  model, which counts nothing. On the final netlist the scan shift check covers the gate's flops.
- The four-state bench runs keep the survivor units in two states from a random start, since
  four states cannot see that a window's first scores of the stale loop registers all saturate
  (`tools/README.rst`). X whose only way to the outputs runs through a unit's scoring shows there
  as a wrong decision, not as x.
- No mode times a change of `scan_en`, which both test modes hold constant, nor the delay of its
  tree to the scan flops. The test notes ask the tester for a whole shift period after a change
  (`runs/scan-description-1.rst`).
- The timing models cannot carry the resets' bounds, which are set apart from any clock, and
  their clock-to-output arcs carry no on-chip variation; the integration notes ask the chip to
  bound and derate them (`doc/views.rst`).
- The SLVT share rose from 6.49% (run signoff-4) to 13.05% on the same placement; we have not
  looked into which repair made the difference.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 881 MBd | 881.32 MBd | release-1.0 |
| Setup, four modes, slow corner, 5% OCV | slack at least 0 | +37.2 ps (84 of 84 items) | release-1.0 |
| Hold, four modes, fast corner | slack at least 0 | +5.8 ps | release-1.0 |
| Placed WNS before the tree | at least -43 ps | -16.5 ps | placement-4 (same placement) |
| Static drop at workload power | at most 2.4% | VDD 2.16%, VSS 2.02% (`make ir-drop`; the sign-off's check could not run) | signoff-5 |
| Power at the workload | - | 199.4 mW (sum of the sign-off's instance report) | signoff-5 |
| Macro power | at least 3.0 and 2.0 mW | 6.45 and 3.30 mW | signoff-5 |
| Die area | at most 40,602 um2 | 40,601 um2 | release-1.0 |
| SLVT share | at most 25% | 13.05% of 114,965 cells | release-1.0 |
| Router DRC | none | 0 | release-1.0 |
| Kit DRC | no class beyond a stock block's | 122 M4.S.2 inside the macros' abstracts | release-1.0, drc-seeds-1 |
| Scan chains | 16, within 2% | 16, 1,387 to 1,388 (0.07%) flops, 5 lockup latches | release-1.0 |
| Synthesized cells | about 82,000 | 100,331 at 8 survivors | release-1.0 |
| Utilization | 62% at the start | 62% outline, 66% routed | release-1.0 |
| Outline | 1.6:1 | core 249.26 x 155.79 um, die 253.58 x 160.11 um | RTL freeze |
| Mutants | the sign-off's bars | 29 of 30 caught, one more proved equivalent, control 20 of 20 | release-1.0 |
| Bench time | twelve runs under 40 s | 30.1 s in the sign-off's bench check | release-1.0 |
| Port slacks through the views | within the stated 5 ps of flat | 4.07 ps at most | views-1 |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow at full size from
RTL to GDS, the sign-off's early check on the placed design, the floorplan and scan check, the
slack of the finished layout in each mode against `signoff/pending`, equivalence of the finished
netlist with the RTL, and the own checks: scan shift through every chain, flop by flop against
the scan description (`make scan-sim`), the four-state reset check (`make four-state`), the SLVT
share (`make slvt-share`), the clock report (`make clock-report`) and the wire ends beside the
macros' rails (`make macro-spacing`). `make` alone builds the layout to the GDS from the
committed files, `make views` the hand-off views (GDS, LEF, Liberty for the slow and fast
corners, netlist, SPEF, the SDC of each mode and the scan description, `doc/test.rst`), `make
picture` the layout picture, and `make signoff` runs the whole sign-off with the own checks
(`RECORD=1` renews `runs/signoff.csv`); `make bench` runs the twelve bench runs. Three own checks
run only in `make signoff`: `make view-check` times the ports through the abstract and the timing
models against the flat layout (`doc/views.rst`), and `make macro-power` and `make ir-drop` read
each macro's power and solve each rail's drop from the sign-off's instance power report. The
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
| `constraints/` | SDC for the func, shift, capture and mbist modes |
| `flow/` | the layout scripts, one per stage |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `views/` | the interface views of the final layout (abstract, timing models, SDC of each mode), generated by `make views` |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools: make includes, synthesis script, equivalence job, simulator commands |
