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

The design is **not signed off**: the whole sign-off ends in SIGNOFF OPEN, with only the kit DRC
open on a pending row that names a limit of the sign-off command (below). The RTL is **frozen**
at `NUM_SURVIVORS` = 8 with the outline it fixed (core 249.26 x 155.79 um, die 253.58 x
160.11 um; `doc/specification.rst`, RTL freeze). The layout figures come from the flow of commit
c5fa66a, built with `make final` on 8 threads, and from the whole sign-off and the own checks run
on it from a checkout of that commit (`runs/signoff-4.rst`). Later commits change only the
four-state setting of the bench runs (`tools/README.rst`), the bench's handshake sweeps
(`runs/bench-time-1.rst`), the bench's checks of the MBIST accesses and of the BIST clock in scan
shift with the simulation models that count for them (`runs/bench-checks-1.rst`), the arming of
two RTL assertions, which synthesis does not read (the synthesized netlist is unchanged),
documents, run records and the wording of `signoff/pending`.

Closed:

- The whole sign-off in all four modes (func, shift, capture, mbist) at the slow and fast
  corners with extracted parasitics: SIGNOFF OPEN, 28 checks passed and drc open on
  its pending row.
- Setup and hold met in every mode and corner (sign-off slack 84 of 84 items; worst setup
  +15.5 ps, worst hold +7.3 ps), no pin over the slew limit, every clock-domain crossing
  listed and verified, LVS, routing, equivalence of the synthesized and final netlists, gate
  simulation of all twelve bench runs on both netlists, coverage and mutants.
- Placed slow-corner WNS before the clock tree: -16.5 ps, within the -43 ps target, with each survivor
  unit in a region of its own during global placement, in two rows of four around the
  selector's column as the plan has them (`runs/placement-4.rst`; -180.7 ps without them).
- Static drop within the limit: VDD 1.72% and VSS 1.52% against 2.4% at the workload power
  of 258.2 mW, with the bumps of each rail on their own 50 um grid, the VSS grid offset by
  25 um, as the plan has them. With both rails on one shared grid, VDD read 2.43% (run
  signoff-3).
- The own checks on the final netlist and GDS: scan shift through all 16 chains, the four-state
  reset check, the SLVT share, the clock report and the M4 wire-end spacing to the macros' rails.
  The sign-off plants a fault for each of the last four, and each fails on it (`runs/faults-1.rst`).
- Bench: twelve runs, all passing in Verilator and in the four-state simulator, decisions
  bit-exact against the reference model, workload 881.32 MBd. The sign-off's bench check times
  the twelve runs at 33.7 s together on an idle machine (`runs/bench-time-1.rst`, commit 0751096,
  whose bench, coverage, mutant and gate-simulation checks passed again on the layout of
  signoff-4).
- Mutants: 30 of 30 caught and control 20 of 20 (`runs/bench-checks-1.rst`). The macro models
  count every macro's reads and writes over whole MBIST runs against March C-, which sees input
  buffer 9's read enable held on in BIST cycles, and the clock-gate model counts the BIST clock's
  edges in the bench's scan shift, which sees its test enable held at 0. The final netlist's
  resized gate runs from the kit's model without that count, and there the scan shift check
  covers it. Bench, coverage and gate simulation passed again with these checks.
- The bench's time-outs for an MBIST run that never ends fail as they should, none at the
  watchdog (`runs/mbist-timeout-1.rst`).
- The assertions in `survivor_loop.sv` and `traceback_engine.sv` are armed once the internal
  reset has been high, so two-state runs from a random start no longer trip them before the
  first reset: the bench's random-start run passes with Verilator seeds 1 to 16, where seeds 5
  and 9 failed before (`runs/bench-checks-1.rst`).

Open:

- Kit DRC: M4.S.2 markers (122 in the windows that run signoff-4 drew; tried again with the
  sign-off command 1.6d in this layout and the one before) lie inside the input buffers' own
  abstract, where each signal pin on the track of an M4 supply rail stands 24 nm from that rail.
  The sign-off reads the black-box macro's pins and rails as drawn metal; no wiring changes them.
  Our wire ends keep 40 nm from the rails, which `make macro-spacing` checks in its place. Listed
  in `signoff/pending` as a limit of the sign-off command.
- The bench's time depends on the machine's load: 33.7 s alone, but the earlier bench, which
  took 40.5 s alone, took 43 s in run signoff-4 with a CI run beside it. Under such load the
  present bench may pass 40 s too. The checks of run bench-checks-1 added no time that we could
  measure (31 to 35 s before and after, side by side on a loaded machine).
- The four-state bench runs keep the survivor units in two states from a random start, since
  four states cannot see that a window's first scores of the stale loop registers all saturate
  (`tools/README.rst`). X whose only way to the outputs runs through a unit's scoring shows there
  as a wrong decision, not as x.
- No mode times a change of `scan_en`, which both test modes hold constant, nor the delay of its
  tree to the scan flops. The test notes ask the tester for a whole shift period after a change
  (`runs/scan-description-1.rst`).
- The sign-off's drop figure counts each macro's Liberty power (6.45 and 3.30 mW at full rate)
  on top of the specification's 3.0 and 2.0 mW. At the specification's macro power (135 mW in
  all) the drop would be lower; the limit file's macro power misstates the requirement's intent.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 881 MBd | 881.32 MBd | bench workload, signoff-4 |
| Setup, four modes, slow corner, 5% OCV | slack at least 0 | +15.5 ps (84 of 84 items) | signoff-4 |
| Hold, four modes, fast corner | slack at least 0 | +7.3 ps | signoff-4 |
| Placed WNS before the tree | at least -43 ps | -16.5 ps | placement-4 (the flow of signoff-4) |
| Static drop at workload power | at most 2.4% | VDD 1.72%, VSS 1.52% | signoff-4 |
| Power at the workload | - | 258.2 mW | signoff-4 |
| SLVT share | at most 25% | 6.49% of 114,907 cells | own checks, signoff-4 layout |
| Router DRC | none | 0 | signoff-4 |
| Kit DRC | no class beyond a stock block's | 122 M4.S.2 inside the input buffers' abstract | signoff-4 |
| Scan chains | 16, within 2% | 16, 1,387 to 1,388 (0.07%) flops, 5 lockup latches | make scan-sim, signoff-4 layout, scan-description-1 |
| Synthesized cells | about 82,000 | 100,331 at 8 survivors | signoff-4 |
| Utilization | 62% at the start | 62% outline, 66% routed | signoff-4 flow |
| Outline | 1.6:1 | core 249.26 x 155.79 um, die 253.58 x 160.11 um | RTL freeze |
| Mutants | the sign-off's bars | 30 of 30 (one more equivalent), control 20 of 20 | bench-checks-1 |
| Bench time | twelve runs under 40 s | 33.7 s in the sign-off's bench check | bench-time-1 |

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
(`RECORD=1` renews `runs/signoff.csv`); `make bench` runs the twelve bench runs. `make view-check`, one of the own checks of `make signoff`, times the ports through the
abstract and the timing models against the flat layout (`doc/views.rst`). The abstract, the models
and the SDCs are also kept in `views/`, and the sign-off holds them to the ones just built;
`make views update-views` renews them after a new layout.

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
