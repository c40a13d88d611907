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

![routed layout of tamarack_eq, run P20](runs/layout_small.png)

![routed layout of tamarack_eq_l4, run P20](runs/layout_l4_small.png)

Both levels are **signed off** at commit 2075ed5 with the release bars
(`signoff run --release`, run P20), and every own script passed. Each was
built by `make signoff SIGNOFF_FLAGS=--release` in its own fresh clone of
7464198, beside the lock, with an empty build folder. The first sign-off
of each level failed the record check on figures that the release 1.2
changes moved, and the four-lane one also failed two SRAM input slews. The
ECO stage now repairs slew at the sign-off corners (34dcd42) and the moved
figures are recorded (2075ed5). The four-lane build was continued from the
ECO stage at 2075ed5. The two-lane ECO at 2075ed5 gave the same database
file as before, so its layout stands. Release 1.2 is therefore not made
yet: it needs both levels built from a clean clone of one commit, which the
next run does. Release 1.1 (commit 29bcfcc, run P18) remains the last
release made that way.

## Targets and results

Figures come from run P20: for `tamarack_eq` its build from a fresh clone
of 7464198, whose layout the ECO at 2075ed5 left unchanged, and for
`tamarack_eq_l4` the same kind of build continued from the ECO stage at
2075ed5. The run record gives release 1.1's figures beside them. Setup is
read at maximum RC and hold at minimum RC, with 5 % OCV.

| target | required | tamarack_eq (P20) | tamarack_eq_l4 (P20) | source |
|---|---|---|---|---|
| clk_core setup, slow, max RC, 5 % OCV, 250 ps uncertainty | slack >= 0 | +0.236 ns (func), +2.784 ns (shift) | +0.147 ns (func), +2.813 ns (shift) | sign-off |
| hold at slow and fast, 50 ps uncertainty | slack >= 0 | +0.332 ns slow, +0.106 ns fast | +0.344 ns slow, +0.079 ns fast | sign-off |
| clk_cfg 50 MHz, scan shift 25 MHz | slack >= 0 | met in both modes | met in both modes | sign-off |
| port budgets: chips 3.7 ns in, results 3.3 ns out, register port 10 ns | as specified | SDC check passes; port registers within 0.055 ns of the mean clock arrival at slow | SDC check passes; within 0.174 ns | sign-off |
| slew, capacitance, fanout 8 | Liberty limits | no violation | no violation (after the ECO's slew step) | sign-off |
| register clock-pin slew at typical | <= 150 ps | 49.4 ps | 60.1 ps | sign-off |
| outline | 1.4:1, fixed | 2,079.84 x 1,485.54 um | 2,211.84 x 1,580.04 um (1.3999), die-area goal of the lock met | goals |
| starting utilization | 56 % | 56.65 % | 55.88 % | floorplan check |
| pin sides | chips west, results east, port, clocks, resets north | pass | pass | floorplan check |
| layers | Metal1 to TopMetal1 | pass | pass | sign-off; floorplan check |
| static IR drop, fed at the chip strap crossings | 3 % per rail | 0.134 % (1.60 mV) at 46.12 mW | 0.101 % (1.21 mV) at 62.88 mW | sign-off |
| DRC, LVS, antennas, routing | clean | 0 DRC violations, LVS passes, 0 antenna violations, 0 router markers | the same | sign-off |
| solver latency | fixed, <= 448 cycles | 234 cycles, every user and slot | 234 cycles, every user and slot | bench |
| solver stage balance | every stage within 1.5 ns of the worst | spread 1.477 ns (0.311 to 1.787 ns), 15 of 15 stages | spread 1.330 ns (0.147 to 1.478 ns), 15 of 15 stages | `make solver-slack` |
| throughput | 3.84 Mcps per lane | 7.68 Mcps over 2 lanes | 15.36 Mcps over 4 lanes, all four lanes delivering in 91.1 % of the workload | bench |
| register cloning record | fanout and cone slack before and after | 43 registers, 62 clones (`runs/p20_clone_registers.txt`) | 43 registers, 100 clones (`runs/p20_l4_clone_registers.txt`) | cloning stage |
| bench quality | coverage 90 %, mutants 26/30 and 14/20 | lines 99.3 %, branches 98.1 %; 27/30, 18/20 | lines 99.3 %, branches 98.5 %; 27/30, 19/20 | sign-off |
| RTL equal to the final netlist | rtl check passes | passes, 7 of 7 | passes, 7 of 7 | sign-off |
| timing models against sign-off port timing | within 2 % of the period | 0 of 439 arcs beyond, largest +0.093 ns slow, +0.039 ns fast | 0 of 439 arcs beyond, largest +0.085 ns slow, +0.036 ns fast | view check |
| clock tree (own report) | figures only | clk_core 2.268 to 2.656 ns at slow, skew 0.388 ns, 1,778 buffers and 5 gates; 20.2 mW of 46.1 mW at typical | clk_core 2.589 to 3.012 ns at slow, skew 0.423 ns, 2,181 buffers and 7 gates; 26.0 mW of 62.9 mW at typical | `make clock-report` |
| spare cells | figures only | 62 groups, 930 cells, 11,924 um2 (1.0 % of the cell area), every cell within 205 um of a group | 66 groups, 990 cells, 12,694 um2 (0.9 % of the cell area), every cell within 231 um of a group | floorplan check |

## RTL freeze

Release 1.0 froze the RTL at c1a0d00. Release 1.1 changed it once, at
ac1e47e, for the release review's finding on the lane registers and for the
four-lane top; the routed runs P13 to P20 use that RTL. A later change needs
a reason from a report, a review or a failing test, named in its commit. The
outlines are held by goals in `signoff/tamarack_eq.toml` and
`signoff/tamarack_eq_l4.toml`.

## Closed and open

Closed in this round (release 1.2 work, run record P20):
- Every stage from the clock tree on loads its parasitics before it reads
  the SDC, so the port budgets count from a register picked on the
  latencies that the stage times (run record P19). `make eco-modes`, run by
  `make signoff`, times the ECO's database per mode and corner and names
  the port reference registers. The ECO's setup and hold agree with the
  sign-off's within 1 ps in every mode and corner at four lanes, and at
  two lanes but for 7 ps of slow hold, whose cause is under Open. The
  four-lane fast hold, the thinnest margin of release 1.1 (+0.036 ns), is
  +0.079 ns.
- The four-lane workload takes all four users through a user frame end,
  with all four lanes delivering in 91.1 % of the run, and the bench fails
  the workload below 85 %. The level's power (62.88 mW) and IR drop come
  from it. Coverage and mutant scores are those of release 1.1.
- The clock tree's skew was traced to its causes. The flow's own trunk-net
  step had put buffers before three of the five clock gates after the tree
  builder balanced them, and had left near registers on trunk nets a stage
  early. Both are fixed. The clk_core skew at slow fell from 0.585 to
  0.388 ns at two lanes and from 0.526 to 0.423 ns at four, with fewer
  hold delay cells at both.
- Spare cells for metal-only changes: 62 groups at two lanes and 66 at
  four, on a 240 um grid and a 150 um grid over the lanes, scheduler,
  register port and output stage (specification, Spare cells; integration
  notes, Metal-only changes). The floorplan check counts them, their mix,
  ties, clock and spread, and every sign-off check passed with them in.
- The ECO stage repairs slew at the sign-off corners as well as
  capacitance, after two SRAM data inputs of the first four-lane sign-off
  read 0.645 ns against 0.595 ns.
- The lock's die-area goal for `tamarack_eq_l4` is in, and met.
- CI with both levels passed in 993 s (`.ci/run` on a fresh clone of
  f94ee1c with an empty HOME, the machine otherwise idle), and in 1,326 s on
  a fresh clone of 7464198 while both release builds ran beside it.

Release 1.1's closed items are in its run record (P18) and the earlier
records.

Open:
- Release 1.2 is not made. Both levels are signed off at 2075ed5 with the
  release bars, but neither was built from a clean clone of 2075ed5: the
  builds started at 7464198 and were continued after the ECO's slew step and
  the new record. A clean-clone run of both levels at the final commit is
  the next step. Builds at a fixed thread count give the same files, so it
  should reproduce P20.
- The flow's SPEF names each SRAM clock buffer and its output net alike
  (and the clk_cfg split buffer), so OpenSTA drops pins of those nets when
  the flow reads its own SPEF (STA-1652). The flow then reads 7 ps more
  slow hold at an SRAM input than sign-off at two lanes (run record P20).
  Nets of their own names fix it, and change both layouts from the tree
  on, so the fix goes with the next build of both levels.
- The two-lane tree grew by 153 buffers (31 trunk-net buffers of the clock
  fix, 19 leaf buffers that serve a spare flip-flop alone, the rest from
  the builder's new clustering) and the clk_core network from 17.0 to
  20.2 mW at typical, most of the block's rise from 42.6 to 46.1 mW. Spare
  flip-flops with tied clocks would save their share, at the cost of a
  clock connection in each change that uses one.
- The two-lane solver stage spread is 1.477 ns against the limit of 1.5 ns
  (1.132 ns in P19). The tap rounding stage has the least slack (+0.311 ns).
- The clock tree builder's own balance of the gated branches is off by
  0.1 to 0.2 ns, and leaves 200 to 490 um from their branch buffer across
  a macro are the latest sinks. A balance by the timer was tried and left
  out (run record P20).
- With `--release` the command left out the kit's extra DRC rules. They were
  last run on release 1.1's layouts (P14, P16), not on P20's.
- The timing models carry one late clock-to-output table an arc. OpenSTA's
  model writer has no option for an early one, so the integration notes keep
  their statement on output hold.
- DRC density is not checked by the sign-off command, the block carries no
  density fill, and the kit's SRAMs are black boxes in LVS.
- Mutant survivors that the ports cannot show under the specification, at
  both levels: `user_chip` never reset, `words_left` not counting down, the
  solver clock gate's test enable stuck at 0, and the core-ready
  synchronizer's first stage stuck at 1; at L = 2 also `sample_last` stuck
  at 1 (not drawn at L = 4). Reasons in the run record of the own checks.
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
report and the ECO's timing by mode. It fails unless every one of them
passes. `SIGNOFF_FLAGS=--release`
(or `--record`) is passed to the full `signoff run`. Other targets, each with
`LEVEL=`: `make gds`, `make eco`, `make handoff`, `make view-check`,
`make solver-slack`, `make scan-check`, `make reset-check`,
`make clock-report`, `make eco-modes`, `make utilization`, `make final-image`.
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
