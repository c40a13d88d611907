# Tamarack-EQ

Tamarack-EQ is the chip-level LMMSE equalizer for the HSUPA users of one cell,
hardened on IHP SG13G2. It takes the two-antenna chip stream at 3.84 Mcps,
estimates each user's channel from the DPCCH pilot field of every slot,
solves a 12-tap equalizer per antenna through a 32-point circulant solve with
a fixed latency, and filters the user's chips with it on one lane per user.
It runs at 122.88 MHz with five kit SRAMs (four 512x64 for the chip buffer,
one 256x48 for the taps) and a 50 MHz register port. Two macros are built
from the same RTL: `tamarack_eq` with two lanes (release 1.0) and
`tamarack_eq_l4` with four lanes (release 1.1).

![routed layout of tamarack_eq, run P14](runs/layout_small.png)

![routed layout of tamarack_eq_l4, run P16](runs/layout_l4_small.png)

Release 1.1 is commit 29bcfcc, and both levels are **signed off** at it.
In run P18 each level was built by `make signoff
SIGNOFF_FLAGS=--release` from its own fresh clone of 29bcfcc with an empty
build folder. Both gave SIGNOFF PASS with the release bars (30 checks, lock
2 of 2, record 21 of 21), and every own script passed. Every stage database
of both builds, from `1_synth.v` to `final.odb`, `final.def` and `final.v`,
is the same file as in the working builds P14 (`tamarack_eq`) and P16
(`tamarack_eq_l4`), and every sign-off figure is the same. The pictures
therefore show the released layouts.

## Targets and results

Figures come from run P18, the release run of each level, and equal those
of the working builds P14 and P17 (`tamarack_eq`) and P16
(`tamarack_eq_l4`), which the run records discuss. Setup is read at maximum
RC and hold at minimum RC, with 5 % OCV.

| target | required | tamarack_eq (P18) | tamarack_eq_l4 (P18) | source |
|---|---|---|---|---|
| clk_core setup, slow, max RC, 5 % OCV, 250 ps uncertainty | slack >= 0 | +0.113 ns (func), +2.947 ns (shift) | +0.316 ns (func), +2.732 ns (shift) | sign-off |
| hold at slow and fast, 50 ps uncertainty | slack >= 0 | +0.338 ns slow, +0.101 ns fast | +0.273 ns slow, +0.036 ns fast | sign-off |
| clk_cfg 50 MHz, scan shift 25 MHz | slack >= 0 | met in both modes | met in both modes | sign-off |
| port budgets: chips 3.7 ns in, results 3.3 ns out, register port 10 ns | as specified | SDC check passes; port registers within 0.238 ns of the mean clock arrival at slow | SDC check passes; within 0.241 ns | sign-off |
| slew, capacitance, fanout 8 | Liberty limits | no violation | no violation (after the capacitance ECO) | sign-off |
| register clock-pin slew at typical | <= 150 ps | 66.4 ps | 52.3 ps | sign-off |
| outline | 1.4:1, fixed | 2,079.84 x 1,485.54 um | 2,211.84 x 1,580.04 um (1.3999) | goals in `signoff/NAME.toml` |
| starting utilization | 56 % | 56.65 % | 55.88 % | floorplan check |
| pin sides | chips west, results east, port, clocks, resets north | pass | pass | floorplan check |
| layers | Metal1 to TopMetal1 | pass | pass | sign-off; floorplan check |
| static IR drop, fed at the chip strap crossings | 3 % per rail | 0.117 % (1.41 mV) at 42.60 mW | 0.108 % (1.29 mV) at 58.04 mW | sign-off |
| DRC, LVS, antennas, routing | clean | 0 DRC violations, LVS passes, 0 antenna violations, 0 router markers | the same | sign-off |
| solver latency | fixed, <= 448 cycles | 234 cycles, every user and slot | 234 cycles, every user and slot | bench |
| solver stage balance | every stage within 1.5 ns of the worst | spread 1.084 ns (0.682 to 1.766 ns), 15 of 15 stages | spread 1.214 ns (0.316 to 1.530 ns), 15 of 15 stages | `make solver-slack` |
| throughput | 3.84 Mcps per lane | 7.68 Mcps over 2 lanes | 15.36 Mcps over 4 lanes | bench |
| register cloning record | fanout and cone slack before and after | 43 registers, 62 clones (`runs/p14_clone_registers.txt`) | 43 registers, 101 clones (`runs/p15_clone_registers.txt`) | cloning stage |
| bench quality | coverage 90 %, mutants 26/30 and 14/20 | lines 99.3 %, branches 98.1 %; 27/30, 18/20 | lines 99.3 %, branches 98.5 %; 27/30, 19/20 | sign-off |
| RTL equal to the final netlist | rtl check passes | passes, 7 of 7 (12 of 27,783 points on random runs) | passes, 7 of 7 (24 of 33,692 points on random runs) | sign-off |
| timing models against sign-off port timing | within 2 % of the period | 0 of 439 arcs beyond, largest +0.093 ns slow, +0.039 ns fast | 0 of 439 arcs beyond, largest +0.088 ns slow, +0.037 ns fast | view check |
| clock tree (own report) | figures only | clk_core 2.162 to 2.747 ns at slow, skew 0.585 ns, 1,625 buffers and 5 gates; 17.0 mW of 42.6 mW at typical | clk_core 2.566 to 3.092 ns at slow, skew 0.526 ns, 2,113 buffers and 7 gates; 24.7 mW of 58.0 mW at typical | `make clock-report` |

## RTL freeze

Release 1.0 froze the RTL at c1a0d00. Release 1.1 changed it once, at
ac1e47e, for the release review's finding on the lane registers and for the
four-lane top; the routed runs P13 to P18 use that RTL. A later change needs
a reason from a report, a review or a failing test, named in its commit. The
outlines are held by goals in `signoff/tamarack_eq.toml` and
`signoff/tamarack_eq_l4.toml`.

## Closed and open

Closed in this round (release 1.1 work):
- The four-lane top `tamarack_eq_l4` beside `tamarack_eq`. Both tops include
  one port list and one body, so both levels name their registers alike.
  `make ... LEVEL=tamarack_eq_l4` selects it; every level has its own
  design description, settings file (`flow/levels/`), build folder,
  sign-off configuration, IR feed points and hand-off folder.
- `tap_flight_lane`, `tap_return_lane` and `tap_set_clear_user` are sized
  from `LANES` (six flip-flops fewer at two lanes). `tamarack_eq` was rebuilt
  from synthesis on its fixed outline (run P14) and signed off again.
- Synthesis and the register alias list read the design through one file,
  `flow/synth_read.tcl`.
- The outline of `tamarack_eq_l4`, fixed from its first synthesis by the
  rule of release 1.0 and held by goals; the lock's limits of the level are
  included.
- The four-lane floorplan was chosen at placement and global route against a
  lane block held in front of the tap store (run record P13). The placer's
  arrangement was 0.38 ns better and used 14 % less wire, so the tap store
  sits at the top of the band with its pins facing the lanes, and the lanes
  are left to the placer. `tamarack_eq` keeps its floorplan.
- The bench runs at either lane count (bench define `TAMARACK_EQ_L4`,
  vectors in `tests/cases/l4/` from `tests/generate_cases.py --lanes 4`). At
  L = 4 it checks six-cycle spacing, stalls and one solver latency for all
  four users, covers users 2 and 3 in every run, and exercises the tap
  store's `user_in_range` assertion (review finding D2).
- A sign-off ECO stage (`flow/eco.tcl`, stage `12_eco`) times the filled
  layout with the flow's extraction scaled to the sign-off's RC corners,
  which reproduced the sign-off's slack exactly, and repairs the last
  violations: a buffer beside each driver over its capacitance limit,
  resizing for setup and delay cells for hold. Route repair and the ECO
  share their reroute procedures (`flow/reroute.tcl`).
- `tamarack_eq_l4` is routed and signed off (run P16): SIGNOFF PASS with 29
  checks, and every own script passed. Its first sign-off failed one
  capacitance item on a hold delay cell at maximum RC, which the ECO's
  capacitance step repaired.
- `tamarack_eq` was built by `make signoff` from a fresh clone with an empty
  build folder and passed `signoff run --release` and every own script (run
  P17). Every stage database of that build equals the working build P14
  byte for byte, and the present ECO stage gives the same layout.
- The four-lane level's figures are recorded in `runs/signoff.csv`
  (`--record` in P16).
- Release 1.1 (run P18): both levels from fresh clones of 29bcfcc, each
  beside the lock, gave SIGNOFF PASS with `--release`, lock 2 of 2 and
  record 21 of 21, and every own script passed. The four-lane build from a
  clean clone reproduced the working build P16 file for file, although
  P16's stages had run under three revisions of their scripts.
- A clock-tree report of our own (`make clock-report`, in `make signoff`),
  a utilization script that fails on a missing or damaged report, and the
  scan, reset and view checks for either level.
- CI runs both levels side by side (lock, design, bench, coverage, mutants,
  flow through global placement, floorplan check, early sign-off), and
  within each level the bench beside the flow. `.ci/run` with an empty HOME
  on a fresh clone of this layout of the Makefile passed in 1,175 s, against
  1,521 s with each level in series. The series run shared this machine
  with the end of two sign-off runs in its first minutes; the parallel run
  had it alone.

Open:
- With `--release` the command left out the kit's extra DRC rules. The
  plain runs P14 and P16 ran them on the same layouts and passed.
- The limits file of `tamarack_eq_l4` carries no die-area goal yet. The
  outline is held by the width and height goals in
  `signoff/tamarack_eq_l4.toml` (2,211.84 x 1,580.04 um, 3,494,796 um2).
- At four lanes the fast hold slack is +0.036 ns, on a port path from
  `scan_in[6]`, where the ECO stage read +0.089 ns. The cause was found
  with probe sessions on the P16 layout. Once the tree is built, the SDC
  counts each port budget from the register nearest the mean clock arrival
  and picks it when it is read, and the flow's stages from the clock tree
  on read the SDC before their parasitics. The ECO's register was a lane 3
  tap register, picked on unextracted latencies. The same session with the
  parasitics read first picked the register that sign-off picks and read
  +0.036 ns. The fix is to read the SDC after the parasitics in every stage
  from the clock tree on. It changes both layouts from the clock tree
  stage, so it waits for its own runs of both levels. At two lanes the
  ECO's figure and sign-off's agree (+0.101 ns).
- The timing models carry one late clock-to-output table an arc. OpenSTA's
  model writer has no option for an early one, so the integration notes keep
  their statement on output hold.
- DRC density is not checked by the sign-off command, the block carries no
  density fill, and the kit's SRAMs are black boxes in LVS.
- Mutant survivors that the ports cannot show under the specification, at
  both levels: `user_chip` never reset, `words_left` not counting down, the
  solver clock gate's test enable stuck at 0, and the core-ready
  synchronizer's first stage stuck at 1; at L = 2 also `sample_last` stuck
  at 1 (not drawn at L = 4). Reasons in the run record of the own checks and
  below.
- The L = 4 workload now takes all four users through a user frame end, as
  the L = 2 workload does. The users share offset 37, so the run lasts a
  frame, D and 400 chips (42,537), and all four lanes deliver in the same
  FIR frame in 38,800 of its 42,601 chip periods (91.1 %). The bench fails
  the workload below the specification's 85 %. The four-lane power and IR
  figures above were taken from the release 1.1 workload, in which all four
  lanes delivered together in 45.5 % of the run, and are recomputed by the
  next sign-off run of that level.
- `FLAGS.MISSED` is reached at neither level. From the RTL, a swap misses
  only when its tap set is not written D chips after its slot start, and
  the solver and the request queue finish far sooner at the specified chip
  spacing, so we see no port sequence within the specification that sets
  it. This is reasoning, not a proof.
- The cell count is well above the plan's 32,000 at both levels, mainly
  because the kit has no full-adder cell.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the model tests once and, for both levels side by side, `signoff
run` on the lock, design and bench with coverage and mutants, the flow
through global placement with the flow and floorplan checks, and `signoff
run --early` on the placed database.

    make signoff LEVEL=tamarack_eq        (or LEVEL=tamarack_eq_l4)

rebuilds everything from the RTL to GDS, runs the full `signoff run`, writes
the hand-off views from its parasitics, then runs the project's own scripts
on the final layout: the scan shift simulation through every chain, the
four-state reset simulation, the floorplan and scan check, the solver's
per-stage slack table on the sign-off's maximum-RC SPEF (spread at most
1.5 ns) and utilization at the start and at the end, and holds the timing
models and the LEF to the sign-off run (view check), and writes the clock-tree
report. It fails unless every one of them passes. `SIGNOFF_FLAGS=--release`
(or `--record`) is passed to the full `signoff run`. Other targets, each with
`LEVEL=`: `make gds`, `make eco`, `make handoff`, `make view-check`,
`make solver-slack`, `make scan-check`, `make reset-check`,
`make clock-report`, `make utilization`, `make final-image`.
`LANE_BLOCK=1` builds the four-lane level with the lane block of run P13.

## Hand-off views

`make handoff LEVEL=NAME`, after the full sign-off run, writes into
`build/NAME/handoff/`: the GDS, the LEF abstract, the final netlist,
SPEF at maximum and minimum RC (the sign-off's own extraction), the SDC of
each mode, and a timing model for the slow and for the fast corner, each
written in a session with only its own corner loaded.

## Tools

The project needs Yosys with the slang front end, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, the IHP
SG13G2 kit at `$PDK_ROOT/ihp-sg13g2`, and the `signoff` command, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file, tops `tamarack_eq.sv` and `tamarack_eq_l4.sv` with their shared port list and body |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact NumPy model |
| `tests/` | model tests, generated vectors (`tests/cases/` and `tests/cases/l4/`, from `tests/generate_cases.py`), scan, reset, view, clock and utilization checks |
| `constraints/` | `func.sdc`, `shift.sdc` and the crossing bounds |
| `flow/` | one Yosys or OpenROAD script per stage, level settings in `flow/levels/` |
| `signoff/` | sign-off configuration of each level with the specification's limits, pending list, IR feed points (`power_sources*.toml`, from `power_sources.py`) |
| `runs/` | run table, run records, layout pictures, sign-off figures |
