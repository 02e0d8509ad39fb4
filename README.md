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

The design is **not signed off**. The RTL, bench, reference model, constraints for the four
modes and the flow from RTL to GDS are complete at full size (`NUM_SURVIVORS` = 8), and one
whole sign-off run has been made (`runs/signoff-1.rst`), with the failures listed below and in
`signoff/pending`. The RTL is not frozen yet. Figures come from the commits that each line
names; the flow figures are from the RTL of commit c95cfc2 with the flow of commit 360ed35
(`runs/layout-1.rst`), and the bench figures from commit c8de808.

Closed:

- All twelve bench runs pass on the RTL in the simulator and in the sign-off's Verilator build,
  including the sustained workload at 881.32 MBd, every reset alone and together, the TAP and
  MBIST with injected faults. Decisions are bit-exact against the reference model.
- Sign-off lock, design, bench, coverage, mutants (at their bars), gate simulation, equivalence
  (equiv and rtl), placement, macros, grid, power, parasitics, corners, routing and LVS passed,
  and slack passed in all four modes at every corner (84 of 84), on a layout whose netlist was
  older than the RTL (see the run record).

Open:

- Static drop: 4.89% on VDD and 6.26% on VSS against 2.4%. The grid must be strengthened over
  the survivor band.
- DRC: 164 M4 spacing markers (M4.S.2) beside the input buffers' pin edges.
- Slew: the scan enable tree's branch buffers (0.73 ns against 0.32 ns).
- Crossings: the reset bypass of test mode is merged by synthesis into the clk domain's reset
  logic, so `rst_n` reaches its synchronous resets in the netlist. The other crossings are now
  listed with their schemes (commit 3c02c0d), not yet seen by a whole run.
- Placed slow-corner WNS is -96.2 ps before the clock tree (target -43 ps); the cause is the
  window-start multiplexer at the front of loop stage 2 and ripple adders in stages 3, 4 and 10
  (`runs/placement-2.rst`). After the tree and repair, setup closes at +10.0 ps.
- Not yet written: the scan shift simulation through every chain on the final netlist, the
  four-state check of control outputs after reset, and the SLVT share script (the flow reports
  8.7% SLVT). A behavioural cell-model generator and a shift bench exist
  (`scripts/liberty_models.py`, `tb/scan_shift_tb.sv`) but have not been run end to end.
- Three mutants survived the last mutant run without a test that reaches them (see
  `signoff/pending`).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | at least 881 MBd | 881.32 MBd | bench workload, c8de808 |
| Setup, four modes, 5% OCV | slack at least 0 | all 84 items passed | signoff-1 (older netlist) |
| Setup, func, routed and extracted | slack at least 0 | +10.0 ps | layout-1 |
| Hold, fast corner | slack at least 0 | +6.9 ps (flow), all items passed (signoff-1) | layout-1, signoff-1 |
| Placed WNS before the tree | at least -43 ps | -96.2 ps | placement-2 |
| SLVT share | at most 25% | 8.7% (flow count) | layout-1 |
| Static drop | at most 2.4% | VDD 4.89%, VSS 6.26% | signoff-1 |
| Router DRC | none | 0 | layout-1 |
| Kit DRC | no class beyond a stock block's | 164 M4.S.2 | signoff-1 |
| Scan chains | 16, within 2% | 16, 1,330 to 1,331 flops (0.08%), 5 lockup latches | layout-1 scan report |
| Synthesized cells | about 82,000 | 89,190 at 8 survivors | synthesis-2 |
| Utilization | 62% at the start | 62% floorplan, 66.1% routed | layout-1 |
| Outline | 1.6:1 | 237.17 x 148.23 um core | placement-1 |

## Using the repository

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow at full size
through placement, the sign-off's early check on the placed design, the floorplan and scan
check, the slack of the placed design in each mode against `signoff/pending`, and equivalence
of the last netlist with the RTL. `make` alone builds the layout through routing to
the GDS from the committed files, `make views` the hand-off views (GDS, LEF, Liberty for the
slow and fast corners, netlist, SPEF and the SDC of each mode) and `make signoff` runs the
whole sign-off with the own checks; `make bench` runs the twelve bench runs.

The machine's `signoff` command is the project's sign-off and is needed, with the kit and the
flow's tools that `tools/README.rst` lists (synthesis, place and route, the simulator and the
equivalence checker, with their versions and the step each runs). Python 3 with NumPy runs
the reference model.

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, floorplan, integration notes, design review |
| `rtl/` | the RTL, one module per file |
| `models/` | simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | the self-checking top-level bench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | cases written by the model (inputs, expected decisions, configurations) |
| `tests/unit/` | unit benches |
| `constraints/` | SDC for the func, shift, capture and mbist modes |
| `flow/` | the layout scripts, one per stage |
| `scripts/` | the project's own checks and pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence job |
