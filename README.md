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

![routed layout of tamarack_eq, run P21](runs/layout_small.png)

![routed layout of tamarack_eq_l4, run P21](runs/layout_l4_small.png)

Both levels are **signed off** with the release bars (`signoff run
--release`, run P21) after the register port fix, and every own script
passed. `tamarack_eq` was signed off at 3d963af and `tamarack_eq_l4` at
baefd7c, each by `make signoff SIGNOFF_FLAGS=--release` beside the lock,
with an empty HOME. Both builds started in fresh clones at ec739da and were
continued there from detailed placement at 31058cf (soft hold strips). The
two-lane ECO stage was then run again at 3d963af (solver stage balance), in
a second clone on a copy of that build folder. The four-lane ECO stage,
run again at f1920ac and at 3d963af, wrote a byte-identical database each
time, so its signed-off layout stands at 3d963af. Release 1.2 has not been made: neither level was built in one
pass from a clean clone of one commit. Release 1.1 (commit 29bcfcc, run
P18) remains the last release made that way.

## Targets and results

Figures come from run P21's sign-off of each level. Setup is read at
maximum RC and hold at minimum RC, with 5 % OCV. Run record P20 gives the
previous layouts' figures.

| target | required | tamarack_eq (P21) | tamarack_eq_l4 (P21) | source |
|---|---|---|---|---|
| clk_core setup, slow, max RC, 5 % OCV, 250 ps uncertainty | slack >= 0 | +0.137 ns (func), +2.903 ns (shift) | +0.422 ns (func), +2.264 ns (shift) | sign-off |
| hold at slow and fast, 50 ps uncertainty | slack >= 0 | +0.280 ns slow, +0.099 ns fast | +0.307 ns slow, +0.081 ns fast | sign-off |
| clk_cfg 50 MHz, scan shift 25 MHz | slack >= 0 | met in both modes | met in both modes | sign-off |
| port budgets: chips 3.7 ns in, results 3.3 ns out, register port 10 ns | as specified | SDC check passes; port registers within 0.103 ns of the mean clock arrival at slow | SDC check passes; within 0.118 ns | sign-off |
| slew, capacitance, fanout 8 | Liberty limits | no violation | no violation | sign-off |
| register clock-pin slew at typical | <= 150 ps | 56.4 ps | 71.8 ps | sign-off |
| outline | 1.4:1, fixed | 2,079.84 x 1,485.54 um | 2,211.84 x 1,580.04 um (1.3999), die-area goal of the lock met | goals |
| starting utilization | 56 % | 56.70 % | 55.94 % | floorplan check |
| pin sides | chips west, results east, port, clocks, resets north | pass | pass | floorplan check |
| layers | Metal1 to TopMetal1 | pass | pass | sign-off; floorplan check |
| static IR drop, fed at the chip strap crossings | 3 % per rail | 0.126 % (1.51 mV) at 46.35 mW | 0.150 % (1.80 mV) at 62.85 mW | sign-off |
| DRC, LVS, antennas, routing | clean | 0 DRC violations, LVS passes, 0 antenna violations, 0 router markers | the same | sign-off |
| solver latency | fixed, <= 448 cycles | 234 cycles, read after every solve of every user and slot | the same | bench |
| solver stage balance | every stage within 1.5 ns of the worst | spread 1.492 ns (0.664 to 2.156 ns), 15 of 15 stages | spread 0.951 ns (0.431 to 1.382 ns), 15 of 15 stages | `make solver-slack` |
| throughput | 3.84 Mcps per lane | 7.68 Mcps over 2 lanes | 15.36 Mcps over 4 lanes | bench |
| register cloning record | fanout and cone slack before and after | 43 registers, 69 clones (`runs/p21_clone_registers.txt`) | 43 registers, 108 clones (`runs/p21_l4_clone_registers.txt`) | cloning stage |
| bench quality | coverage 90 %, mutants 26/30 and 14/20 | lines 99.3 %, branches 98.1 %; 27/30, 18/20 | lines 99.3 %, branches 98.5 %; 27/30, 19/20 | sign-off |
| RTL equal to the final netlist | rtl check passes | passes, 7 of 7 | passes, 7 of 7 | sign-off |
| timing models against sign-off port timing | within 2 % of the period | 0 of 439 arcs beyond, largest +0.100 ns | 0 of 439 arcs beyond, largest +0.097 ns | view check |
| clock tree (own report) | figures only | clk_core 2.225 to 2.730 ns at slow, skew 0.505 ns, 1,776 buffers and 5 gates; 20.4 mW of 46.3 mW at typical | clk_core 2.243 to 2.778 ns at slow, skew 0.534 ns, 2,231 buffers and 7 gates; 25.9 mW of 62.8 mW at typical | `make clock-report` |
| spare cells | figures only | 59 groups, 885 cells, 11,347 um2 (0.96 % of the cell area), every cell within 206 um of a group | 64 groups, 960 cells, 12,309 um2 (0.87 % of the cell area), every cell within 213 um of a group | floorplan check |

## RTL freeze

Release 1.0 froze the RTL at c1a0d00. Release 1.1 changed it once, at
ac1e47e, for the release review's finding on the lane registers and for the
four-lane top. ec739da changed it for a failing test: `cfg_ack` is now the
acknowledge flip-flop itself, so a core reset inside a clk_cfg cycle can no
longer make the host and the register port disagree on whether an access
was acknowledged, and `SOLVE_CYCLES` takes the cycle of each solve's twelfth
tap write. Run P21 uses that RTL. A later change needs a reason from a
report, a review or a failing test, named in its commit. The outlines are
held by goals in `signoff/tamarack_eq.toml` and
`signoff/tamarack_eq_l4.toml`.

## Closed and open

Closed in this round (run record P21):
- A core reset just before the clk_cfg edge at which the host takes an
  acknowledge no longer repeats the access. The bench has a host that
  samples `cfg_ack` 8.7 ns before its edge with the reset 6.6 ns before that
  edge; the old register port failed it (CONTROL read 0x3 after the reset).
  The specification, the interface and the design review say that a core
  reset clears `cfg_ack` at the next clk_cfg edge.
- `SOLVE_CYCLES` measures: a solve ends at its twelfth tap write in
  whichever cycle it falls, and the register takes that cycle. The bench
  reads it after every solve of every user and slot, fails on a missing
  reading or any difference, and its solver latency figures come from
  those readings.
- The ECO stage routes with the SRAM routing obstructions in place, as
  global routing does, and removes them after it; the metal-only procedure
  in the integration notes puts them back too.
- The interface description states the timing of BUSY against the last
  chip, chips after a core reset, chip spacing, CELL_SLOT reads and
  rewrites, reset values, the payload lead, a bound on the access time,
  result timing and the timing of the status and estimate registers, each
  measured in a scratch simulation at L = 2, 4 and 5.
- The hold strips in front of the SRAM pins are soft from detailed
  placement on. The legalizer had emptied them in every earlier layout, so
  capture registers did not sit at their pins, and at four lanes the first
  P21 build's global routing overflowed around the tap store.
- The ECO stage lifts any solver stage more than 1.3 ns below the best one.
  Without it the two-lane stage spread was 1.770 ns.
- CI passed in 1,278 s on a fresh clone of 3d963af with an empty HOME,
  beside the two-lane sign-off and a four-lane ECO run.

Release 1.1's and 1.2's closed items are in their run records (P18, P20)
and the earlier records.

Open:
- Release 1.2 is not made. Both levels are signed off with the release
  bars, but from builds continued across commits, not from one clean clone
  of one commit.
- The two-lane solver stage spread of 1.492 ns is within 8 ps of the
  1.5 ns limit. The ECO's estimate before routing was 0.13 ns better than
  the routed result, and butterfly 1's twiddle product stage is 0.67 ns
  faster than the same stage of butterfly 0.
- The clk_core skew at slow rose from 0.388 to 0.505 ns at two lanes and
  from 0.423 to 0.534 ns at four between runs P20 and P21, whose placement
  differs mainly by the soft hold strips. Its cause has not been traced.
- The flow's SPEF names each SRAM clock buffer and its output net alike
  (and the clk_cfg split buffer), so OpenSTA drops pins of those nets when
  the flow reads its own SPEF (STA-1652). The two-lane ECO reads 2 to 3 ps
  more hold than the sign-off.
- In release 1.2's build the two-lane tree grew by 153 buffers (31
  trunk-net buffers of the clock fix, 19 leaf buffers that serve a spare
  flip-flop alone, the rest from the builder's new clustering) and the
  clk_core network from 17.0 to 20.2 mW at typical. Spare flip-flops with
  tied clocks would save their share, at the cost of a clock connection in
  each change that uses one.
- The clock tree builder's own balance of the gated branches is off by
  0.1 to 0.2 ns, and leaves across a macro are the latest sinks.
- With `--release` the command left out the kit's extra DRC rules. They were
  last run on release 1.1's layouts (P14, P16).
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
- `SOLVE_CYCLES` keeps its value between solves, so a reading after a later
  solve shows that solve's latency only if it differs; the bench proves an
  update for the first solve of each user after a reset.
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
