# Tamarack-EQ

Tamarack-EQ is the chip-level LMMSE equalizer for the HSUPA users of one cell,
hardened as the macro `tamarack_eq` on IHP SG13G2. It takes the two-antenna
chip stream at 3.84 Mcps, estimates each user's channel from the DPCCH pilot
field of every slot, solves a 12-tap equalizer per antenna through a 32-point
circulant solve with a fixed latency, and filters the user's chips with it on
one lane per user. It runs at 122.88 MHz with five kit SRAMs (four 512x64 for
the chip buffer, one 256x48 for the taps) and a 50 MHz register port.

![routed layout, run P9](runs/layout_small.png)

The design is **not signed off**. Run P9 (flow 2231a3c) is the last layout
taken through the whole sign-off run: every check passed but `rtl`. The cause
of that miss lay in synthesis, which merged equal registers, replaced
constant ones and recoded a state machine (run record P10). Synthesis now
keeps the RTL's registers bit for bit, and `signoff run --only rtl` passes on
the synthesized netlist (run P10). After register cloning it still fails, on
the copies of the one-hot sequencing register (694 of 8,689 next states).
The layout of the new netlist did not close in this round either: detailed
routing left a few shorts where FIR nets cross the tap store. Run P10 has no
final database, and the layout figures below are still P9's, from the old
netlist.

## Targets and results

Layout figures come from the sign-off run of P9 (run record P9, figures in
`runs/signoff.csv`) unless another run is named. Timing is extracted, at
maximum RC for setup and minimum RC for hold, with 5 % OCV.

| target | required | measured | source |
|---|---|---|---|
| clk_core setup, slow corner, max RC, 5 % OCV, 250 ps uncertainty | slack >= 0 | +0.185 ns (func), +3.006 ns (shift) | sign-off, run P9 |
| hold at slow and fast, 50 ps uncertainty | slack >= 0 | +0.317 ns slow, +0.069 ns fast (func); +0.069 ns fast (shift) | sign-off, run P9 |
| clk_cfg 50 MHz, scan shift 25 MHz | slack >= 0 | met in both modes (slack check passes) | sign-off, run P9 |
| port budgets: chips 3.7 ns in, results 3.3 ns out, register port 10 ns | as specified | SDC check passes; port registers within 0.046 ns of the mean clock arrival | sign-off, run P9 |
| slew, capacitance, fanout 8 | Liberty limits | no violation (electrical passes) | sign-off, run P9 |
| register clock-pin slew at typical | <= 150 ps | 111.7 ps | sign-off, run P9 |
| outline | 1.4:1, fixed | 2,079.84 x 1,485.54 um (1.4001) | sign-off, run P9 |
| starting utilization | 56 % | 56.04 %, 61.4 % at the end (P9); 56.73 % with the current netlist at global placement | floorplan check, run P9 and CI of 76c6e26 |
| pin sides | chips west, results east, port, clocks, resets north | floorplan check passes | run P9 |
| layers | Metal1 to TopMetal1 | no signal above TopMetal1 (routing check passes) | sign-off, run P9 |
| static IR drop, fed at the chip strap crossings | 3 % per rail | 0.11 % (1.38 mV) at 42.2 mW | sign-off, run P9 |
| DRC, LVS, antennas, routing | clean | 0 DRC violations, LVS passes, 0 antenna violations, 0 router markers | sign-off, run P9 |
| solver latency | fixed, <= 448 cycles | 234 cycles for every user and slot | sign-off bench, run P9 |
| solver stage balance | every stage within 1.5 ns of the worst | spread 0.993 ns (0.366 to 1.359 ns), 15 stages, on the sign-off's maximum-RC SPEF | solver slack script, run P9 |
| throughput | 3.84 Mcps per lane | 3.84 Mcps per lane (7.68 over 2 lanes) | sign-off bench, run P9 |
| lane count | 2 to 5, nearest 32,000 logic cells | L = 2 (every L is above 32,000) | specification, Lane count |
| register cloning record | before and after table | 40 registers cloned, 54 clones (`reports/6_clone_registers.txt`) | run P9 |
| bench quality | coverage 90 %, mutants 85 % and 70 % | lines 99.3 %, branches 98.1 % (P9); mutants 27 of 30 and 18 of 20 | sign-off, run P9; mutants with the bench of f1161a4 |
| RTL equal to the final netlist | rtl check passes | P9: fails (4,384 register next states); P10: passes on the synthesized netlist, fails after cloning (694 of 8,689, the sequencing register's copies); no routed P10 netlist | sign-off, runs P9 and P10 |

## RTL freeze

The RTL is frozen at commit c1a0d00, its last change (solver stages rebalanced
on placed timing). The routed runs P5 to P9 use it unchanged. A later RTL
change needs a reason from a report, a review or a failing test, named in its
commit. The outline, 2,079.84 x 1,485.54 um, was fixed with it and is held by
two goals in `signoff/tamarack_eq.toml`.

## Closed and open

Closed:
- Specification, interface description, integration notes and review table
  in `doc/`; bit-exact NumPy model with its tests.
- Full RTL at L = 2, passing all bench runs bit-exact against the model, on
  the RTL and on both netlists of P9, with coverage (lines 99.3 %, branches
  98.1 %) and mutants in CI.
- The routed layout of run P9 on the fixed outline. In its full sign-off run
  every check passed but `rtl`: setup and hold in both modes at every corner,
  clocks, electrical, DRC, LVS, antennas, routing, power grid, IR drop,
  power, crossings, structure, equivalence of the final and synthesized
  netlists, and the bench on both netlists.
- The cause of P9's `rtl` miss, and a synthesis that keeps the RTL's
  registers: the check passes on the new synthesized netlist (run P10).
- The project's own scripts, each seen to fail on a damaged input (run
  record of the own checks), and passing on P9: scan shift through all eight
  chains, four-state reset, floorplan and scan check, solver stage slack on
  the sign-off's parasitics and utilization.
- `make handoff` gathers the hand-off views, the models written from the
  sign-off's SPEFs one corner a session.

Open:
- No routed layout of the current netlist. Detailed routing of P10 did not
  converge: a few shorts stay where FIR nets between register copies cross
  the tap store (run record P10). So there is no final database, no full
  sign-off run and no `make signoff` from a clean clone for the current
  commit, and `runs/signoff.csv` still holds P9's figures, which the record
  check will compare against until it is written again. `signoff/pending` is
  empty, because no sign-off run of the current commit has been made.
- The `rtl` check fails after register cloning: the one-hot sequencing
  register's next state is computed by gates that read its own copies, so
  the check can't take a copy for its original (run record P10).
- The crossing constraints now name the new registers; no placement has run
  with them yet.
- The slow timing model differs from the sign-off timing of the same ports
  by more than 2 % of the period on 147 of 435 arcs in P9, because the
  models carry no OCV derate and leave out the clock ports' driving cell
  (integration notes, Views). `make view-check` runs the comparison; it is
  not part of `make signoff`.
- DRC density is not checked by the sign-off command, the block carries no
  density fill, and the kit's SRAMs are black boxes in LVS.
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
  dozen in all.
- The cell count is well above the plan's 32,000 at every lane count, mainly
  because the kit has no full-adder cell.
- The noise term counts a user's own data channels as noise, which pulls the
  weights toward a matched filter when the data channels are strong (model
  note in the specification).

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
1.5 ns) and utilization at the start and at the end. It fails unless every
one of them passes. It has not yet run as one command. Other targets:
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
