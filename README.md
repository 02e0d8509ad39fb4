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

The design is **not signed off**. The RTL is **frozen** at `NUM_SURVIVORS` = 8 with the outline
it fixed (core 249.26 x 155.79 um, die 253.58 x 160.11 um; `doc/specification.rst`, RTL freeze).
The layout figures come from the flow of commit db08ac3, which holds the frozen RTL, built with
`make final` on 8 threads, and from the whole sign-off run on it (`runs/signoff-2.rst`); the own
checks ran on the same layout with the scripts of commit 0c3bdcf.

Closed:

- The whole sign-off in all four modes (func, shift, capture, mbist) at the slow and fast
  corners with extracted parasitics: SIGNOFF OPEN, 28 checks passed and drc open on its pending row. Every check passed but those below.
- Setup and hold met in every mode and corner (sign-off slack 84 of 84 items; worst setup +33.6 ps, worst hold +6.0 ps), no pin over the
  slew limit, every clock-domain crossing listed and verified, LVS, routing, equivalence of the
  synthesized and final netlists, gate simulation of all twelve bench runs on both netlists,
  coverage and mutants (28 of 30 and 20 of 20 in the last mutant run).
- Static drop within the limit: VDD 2.35% and VSS 2.25% against 2.4% at the workload power of 256 mW.
- The own checks on the final netlist and GDS: scan shift through all 16 chains, the four-state
  reset check, the SLVT share, the clock report and the M4 wire-end spacing to the macros' rails.
- Bench: twelve runs, all passing, decisions bit-exact against the reference model, workload
  881.32 MBd.

Open:

- Kit DRC: 158 M4.S.2 markers (in the 80 of 400 windows that the deck ran on) lie inside the
  input buffers' own abstract, where each signal pin on the track of an M4 supply rail stands
  24 nm from that rail. The sign-off reads the black-box macro's pins and rails as drawn metal;
  no wiring changes them. Our wire ends keep 40 nm from the rails, which `make macro-spacing`
  checks in its place. Listed in `signoff/pending` as a limit of the sign-off command.
- Placed slow-corner WNS before the clock tree: -39.7 ps at the flow of `runs/placement-3.rst`,
  but -180.7 ps with the release flow, from one unit's stage-3 path whose cells the placer
  spread across the die (the synthesized netlist changed with the constraints). The target is
  -43 ps. Routed and extracted timing closes in the flow and in the sign-off.
- Two mutants survive without a port-visible effect: a read enable of input buffer 9 in BIST
  cycles that compare nothing, and the BIST clock gate's test enable.
- The bench's twelve runs took 59 s together in the sign-off on a loaded machine, against the
  40 s that the bench should keep to.
- The sign-off's drop figure counts each macro's Liberty power (6.45 and 3.30 mW at full rate)
  on top of the specification's 3.0 and 2.0 mW, 252 mW in all. At the specification's macro
  power (135 mW) the flow's own estimate reads 1.0% (`doc/floorplan.rst`).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 881 MBd | 881.32 MBd | bench workload, signoff-2 |
| Setup, four modes, slow corner, 5% OCV | slack at least 0 | +33.6 ps (84 of 84 items) | signoff-2 |
| Hold, four modes, fast corner | slack at least 0 | +6.0 ps | signoff-2 |
| Placed WNS before the tree | at least -43 ps | -180.7 ps (release flow), -39.7 ps (placement-3) | signoff-2 flow, placement-3 |
| Static drop at workload power | at most 2.4% | VDD 2.35%, VSS 2.25% | signoff-2 |
| Power at the workload | - | 256.4 mW (177 mW in the macros) | signoff-2 |
| SLVT share | at most 25% | 8.56% of 113,766 cells | own checks, signoff-2 layout |
| Router DRC | none | 0 | signoff-2 |
| Kit DRC | no class beyond a stock block's | 158 M4.S.2 inside the input buffers' abstract | layout-2; 112 in the windows of signoff-2 |
| Scan chains | 16, within 2% | 16, 1,386 to 1,388 flops (0.14%), 5 lockup latches | make scan-sim, signoff-2 layout |
| Synthesized cells | about 82,000 | 100,331 at 8 survivors | signoff-2 |
| Utilization | 62% at the start | 62% outline, 66% routed | signoff-2 flow |
| Outline | 1.6:1 | core 249.26 x 155.79 um, die 253.58 x 160.11 um | RTL freeze |
| Mutants | the sign-off's bars | 28 of 30, control 20 of 20 | mutant run of commit 7df394d |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow at full size
from RTL to GDS, the sign-off's early check on the placed design, the floorplan and scan check,
the slack of the finished layout in each mode against `signoff/pending`, equivalence of the
finished netlist with the RTL, and the own checks: scan shift through every chain
(`make scan-sim`), the four-state reset check (`make four-state`), the SLVT share
(`make slvt-share`), the clock report (`make clock-report`) and the wire ends beside the macros'
rails (`make macro-spacing`). `make` alone builds the layout to the GDS from the committed files,
`make views` the hand-off views (GDS, LEF, Liberty for the slow and fast corners, netlist, SPEF
and the SDC of each mode), `make picture` the layout picture, and `make signoff` runs the whole
sign-off with the own checks (`RECORD=1` renews `runs/signoff.csv`); `make bench` runs the twelve
bench runs.

The machine's `signoff` command is the project's sign-off and is needed, with the kit and the
flow's tools that `tools/README.rst` lists (synthesis, place and route, the simulator and the
equivalence checker, with their versions and the step each runs). Python 3 with NumPy runs
the reference model.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the SRAM macros and of the clock-gate and AND-OR kit cells that the RTL instantiates |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | cases written by the model (inputs, expected decisions, configurations) |
| `tests/unit/` | unit benches |
| `constraints/` | SDC for the func, shift, capture and mbist modes |
| `flow/` | the layout scripts, one per stage |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools: make includes, synthesis script, equivalence job, simulator commands |
