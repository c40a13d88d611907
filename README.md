# Tamarack-EQ

Tamarack-EQ is the chip-level LMMSE equalizer for the HSUPA users of one cell,
hardened as the macro `tamarack_eq` on IHP SG13G2. It takes the two-antenna
chip stream at 3.84 Mcps, estimates each user's channel from the DPCCH pilot
field of every slot, solves a 12-tap equalizer per antenna through a 32-point
circulant solve with a fixed latency, and filters the user's chips with it on
one lane per user. It runs at 122.88 MHz with five kit SRAMs (four 512x64 for
the chip buffer, one 256x48 for the taps) and a 50 MHz register port.

![routed layout of release 1.0, runs P11 and P12](runs/layout_small.png)

The design is **signed off**. `make signoff` from a fresh clone of commit
215675c with an empty build folder (run P12) rebuilt every result from the
RTL, gave SIGNOFF PASS (30 checks, the record check against run P11's
figures included) and passed every script of our own. Its layout equals the
working build P11 file for file. Release 1.0 is commit 215675c: on the same
clean clone, `signoff run signoff/tamarack_eq.toml --release` gave
SIGNOFF PASS with the release bars (run record P12).

## Targets and results

Layout figures come from the sign-off run of P11 (flow 0b06545, run record
P11, figures in `runs/signoff.csv`), whose layout the clean rebuild P12 of
release 1.0 (commit 215675c) reproduced file for file, with the same
figures. Timing is extracted, at maximum RC for setup and
minimum RC for hold, with 5 % OCV.

| target | required | measured | source |
|---|---|---|---|
| clk_core setup, slow corner, max RC, 5 % OCV, 250 ps uncertainty | slack >= 0 | +0.046 ns (func), +2.786 ns (shift) | sign-off, run P11 |
| hold at slow and fast, 50 ps uncertainty | slack >= 0 | +0.331 ns slow, +0.086 ns fast (func); +0.086 ns fast (shift) | sign-off, run P11 |
| clk_cfg 50 MHz, scan shift 25 MHz | slack >= 0 | met in both modes (slack check passes) | sign-off, run P11 |
| port budgets: chips 3.7 ns in, results 3.3 ns out, register port 10 ns | as specified | SDC check passes; clk_core port registers within 0.137 ns of the mean clock arrival at slow | sign-off, run P11 |
| slew, capacitance, fanout 8 | Liberty limits | no violation (electrical passes) | sign-off, run P11 |
| register clock-pin slew at typical | <= 150 ps | 50.8 ps | sign-off, run P11 |
| outline | 1.4:1, fixed | 2,079.84 x 1,485.54 um (1.4001) | sign-off, run P11 |
| starting utilization | 56 % | 56.73 %, 61.9 % at the end | floorplan check and final report, run P11 |
| pin sides | chips west, results east, port, clocks, resets north | floorplan check passes | run P11 |
| layers | Metal1 to TopMetal1 | no signal above TopMetal1 (routing check passes) | sign-off, run P11 |
| static IR drop, fed at the chip strap crossings | 3 % per rail | VDD 0.158 % (1.89 mV), VSS 0.124 % at 42.5 mW | sign-off, run P11 |
| DRC, LVS, antennas, routing | clean | 0 DRC violations, LVS passes, 0 antenna violations, 0 opens and shorts | sign-off, run P11 |
| solver latency | fixed, <= 448 cycles | 234 cycles for every user and slot | sign-off bench, run P11 |
| solver stage balance | every stage within 1.5 ns of the worst | spread 1.266 ns (0.362 to 1.628 ns), 15 of 15 stages, on the sign-off's maximum-RC SPEF | solver slack script, run P11 |
| throughput | 3.84 Mcps per lane | 3.84 Mcps per lane (7.68 over 2 lanes) | sign-off bench, run P11 |
| lane count | 2 to 5, nearest 32,000 logic cells | L = 2 (every L is above 32,000) | specification, Lane count |
| register cloning record | fanout and cone slack before and after | 1,923 FIR and tap-store registers considered, 42 chosen, 61 clones (`runs/p11_clone_registers.txt`) | run P11 |
| bench quality | coverage 90 %, mutants 85 % and 70 % | lines 99.3 %, branches 98.1 %; mutants 27 of 30 and 18 of 20 | sign-off, run P11 |
| RTL equal to the final netlist | rtl check passes | passes, 7 of 7 items (14 of 27,804 points on random runs) | sign-off, run P11 |
| timing models against sign-off port timing | within 2 % of the period | 0 of 439 arcs beyond, largest +0.091 ns slow, +0.038 ns fast | view check, run P11 |

## RTL freeze

The RTL is frozen at commit c1a0d00, its last change (solver stages rebalanced
on placed timing). The routed runs P5 to P11 use it unchanged. A later RTL
change needs a reason from a report, a review or a failing test, named in its
commit. The outline, 2,079.84 x 1,485.54 um, was fixed with it and is held by
two goals in `signoff/tamarack_eq.toml`.

## Closed and open

Closed:
- Specification, interface description, integration notes and review table
  in `doc/`; bit-exact NumPy model with its tests.
- Full RTL at L = 2, passing all bench runs bit-exact against the model, on
  the RTL and on both netlists, with coverage and mutants in CI.
- A synthesis that keeps the RTL's registers, and register cloning that
  keeps each copy's next-state cone on its original, so the `rtl` check
  passes on the final netlist (run records P10 and P11).
- The routed layout of run P11 on the fixed outline: every check of the
  full sign-off run passed but `structure`, whose only failure was an allow
  entry that no longer matched anything. The entry was removed and
  `signoff run --only structure` passed on the same layout.
- The clean rebuild P12: `make signoff` from a fresh clone of 215675c gave
  SIGNOFF PASS and passed every own script, with the same figures as P11.
- The project's own scripts on P11 and P12, each seen to fail on a damaged input
  (run record of the own checks): scan shift through all eight chains,
  four-state reset, floorplan and scan check, solver stage slack on the
  sign-off's parasitics, utilization and the view check.
- `make handoff` gathers the hand-off views; the timing models carry the
  sign-off's OCV and agree with its port timing within 2 % of the period.

Open:
- `signoff/pending` is empty. The front end of synthesis stands twice, in
  `flow/synth.tcl` and in `flow/register_aliases.tcl`, which must give the
  same register names; a shared file would change the released synthesis
  script, so it was left for a later change.
- DRC density is not checked by the sign-off command, the block carries no
  density fill, and the kit's SRAMs are black boxes in LVS.
- Setup at slow has 46 ps of margin, on a path from lane 1's selected taps,
  south of the tap store, to its multiplier north of it.
- Mutant survivors that the ports cannot show under the specification:
  - `user_chip` never reset: it is read only while the estimator is
    active, and a user becomes active only at a frame match, which reloads it
    in the same cycle.
  - `words_left` not counting down: the extra prefetch reads have the lowest
    priority at the chip buffer, their words are never used, and the next
    start clears the queue.
  - the clock gate's test enable stuck at 0: only the solver's gate is
    affected, and its pipeline has no enables, so clocking it while idle
    changes no port.
  - the core-ready synchronizer's first stage stuck at 1: `cfg_ack` also
    waits for the synchronized done level, which can't rise earlier.
  - `sample_last` stuck at 1: the estimate reaches the solver two cycles
    earlier with the same values, which the specification allows.
- Registers sized for five lanes (`tap_flight_lane`, `tap_return_lane`,
  `tap_set_clear_user`) keep their constant upper bits as flip-flops, about a
  dozen in all. The `rtl` check passes with them, so they were not resized.
- The cell count is well above the plan's 32,000 at every lane count, mainly
  because the kit has no full-adder cell.
- The noise term counts a user's own data channels as noise, which pulls the
  weights toward a matched filter when the data channels are strong (model
  note in the specification).
- The timing models carry one clock-to-output table an arc, the late one, so
  the chip takes output hold from an earlier arrival (integration notes).

The SDC sets no slew limit on clock paths, so no clock-path slew script is
needed; the sign-off command reads register clock pins at the typical corner.
The block has one level, so flat timing across a hierarchy does not apply.

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the model tests, `signoff run` on the lock, design and bench with
coverage and mutants, the flow through global placement with the flow and
floorplan checks, and `signoff run --early` on the placed database.

    make signoff

rebuilds everything from the RTL to GDS, runs the full `signoff run`, writes
the hand-off views from its parasitics, then runs the project's own scripts
on the final layout: the scan shift simulation through every chain, the
four-state reset simulation, the floorplan and scan check, the solver's
per-stage slack table on the sign-off's maximum-RC SPEF (spread at most
1.5 ns) and utilization at the start and at the end, and holds the timing
models and the LEF to the sign-off run (view check). It fails unless every
one of them passes. Other targets:
`make gds`, `make handoff`, `make view-check`, `make solver-slack`,
`make scan-check`, `make reset-check`, `make final-image`.

## Hand-off views

`make handoff`, after the full sign-off run, writes into
`build/tamarack_eq/handoff/`: the GDS, the LEF abstract, the final netlist,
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
| `rtl/` | SystemVerilog, one module per file, top `tamarack_eq.sv` |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact NumPy model |
| `tests/` | model tests, generated vectors (`tests/cases/`, from `tests/generate_cases.py`), scan, reset and view checks |
| `constraints/` | `func.sdc`, `shift.sdc` and the crossing bounds |
| `flow/` | one Yosys or OpenROAD script per stage |
| `signoff/` | sign-off configuration with the specification's limits, pending list, IR feed points (`power_sources.toml`, from `power_sources.py`) |
| `runs/` | run table, run records, layout pictures, sign-off figures |
