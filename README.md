# Tamarack-EQ

Tamarack-EQ is the chip-level LMMSE equalizer for the HSUPA users of one cell,
hardened as the macro `tamarack_eq` on IHP SG13G2. It takes the two-antenna
chip stream at 3.84 Mcps, estimates each user's channel from the DPCCH pilot
field of every slot, solves a 12-tap equalizer per antenna through a 32-point
circulant solve with a fixed latency, and filters the user's chips with it on
one lane per user. It runs at 122.88 MHz with five kit SRAMs (four 512x64 for
the chip buffer, one 256x48 for the taps) and a 50 MHz register port.

![routed layout, run P9](runs/layout_small.png)

The design is **not signed off**. The routed layout of run P9 (flow
2231a3c) went through the whole sign-off run in both modes at every corner.
Every check passed but `rtl`, so the verdict was SIGNOFF FAIL. That item is
listed in `signoff/pending` and below under Open.

## Targets and results

Figures come from the sign-off run of P9 (`runs/p9_signoff.rst`, figures in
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
| starting utilization | 56 % | 56.04 %, 61.4 % at the end | floorplan check, run P9 |
| pin sides | chips west, results east, port, clocks, resets north | floorplan check passes | run P9 |
| layers | Metal1 to TopMetal1 | no signal above TopMetal1 (routing check passes) | sign-off, run P9 |
| static IR drop, fed at the chip strap crossings | 3 % per rail | 0.11 % (1.38 mV) at 42.2 mW | sign-off, run P9 |
| DRC, LVS, antennas, routing | clean | 0 DRC violations, LVS passes, 0 antenna violations, 0 router markers | sign-off, run P9 |
| solver latency | fixed, <= 448 cycles | 234 cycles for every user and slot | sign-off bench, run P9 |
| solver stage balance | every stage within 1.5 ns of the worst | spread 1.033 ns (0.524 to 1.557 ns) on the final SPEF | solver slack script, run P9 |
| throughput | 3.84 Mcps per lane | 3.84 Mcps per lane (7.68 over 2 lanes) | sign-off bench, run P9 |
| lane count | 2 to 5, nearest 32,000 logic cells | L = 2 (every L is above 32,000) | specification, Lane count |
| register cloning record | before and after table | 40 registers cloned, 54 clones (`reports/6_clone_registers.txt`) | run P9 |
| bench quality | coverage 90 %, mutants 85 % and 70 % | lines 99.3 %, branches 98.1 %, mutants 90 % and 85 % | sign-off, run P9 |
| RTL equal to the final netlist | rtl check passes | fails: cfg_rdata[30] and 4,384 register next states reported, cause not found | sign-off, run P9 |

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
  the RTL and on both netlists, with coverage (lines 99.3 %, branches
  98.1 %) and mutants in CI.
- The flow from RTL to GDS and the hand-off views, one script per stage,
  rebuilt by `make signoff` from a clean checkout.
- The routed layout of run P9 on the fixed outline. In the full sign-off run
  every check passes but `rtl`: setup and hold in both modes at every corner,
  clocks, electrical, DRC, LVS, antennas, routing, power grid, IR drop,
  power, crossings, structure, equivalence of the final and synthesized
  netlists, and the bench on both netlists.
- The project's own scripts on the final layout: scan shift through all
  eight chains, four-state reset, floorplan and scan check, solver stage
  slack and utilization (`runs/p9_signoff.rst`).
- The hand-off views from `make views`, each timing model written with only
  its own corner loaded.

Open (each in `signoff/pending`):
- The `rtl` check of the sign-off command reports `cfg_rdata[30]` and 4,384
  of 8,307 register next states as different from the RTL. Its cause was
  not found; the netlist is proved equal to the synthesized one and the bench
  passes on both (`runs/p9_signoff.rst`). The full run's verdict was SIGNOFF
  FAIL, because the item was listed in `signoff/pending` only after it; a
  later `signoff run --only rtl` reports it as open.
- DRC density is not checked by the sign-off command, and the kit's SRAMs are
  black boxes in LVS.
- Mutant survivors that the ports cannot show under the specification:
  a counter reset that an enable always overrides, extra prefetch reads that
  are never used, and a clock-gate test enable that matters only in scan
  mode.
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

rebuilds everything from the RTL to GDS and the hand-off views, runs the full
`signoff run`, then the project's own scripts on the final layout: the scan
shift simulation through every chain, the four-state reset simulation, the
floorplan and scan check, the solver's per-stage slack table (spread at most
1.5 ns) and utilization at the start and at the end. It fails unless every
one of them passes. It takes about three hours on 8 threads. Other targets:
`make gds`, `make views`, `make solver-slack`, `make scan-check`,
`make reset-check`, `make final-image`.

## Hand-off views

`make views` writes into `build/tamarack_eq/views/`: the LEF abstract, a
timing model for the slow and for the fast corner (each written in a session
with only its own corner loaded), and the SDC of each mode. The GDS, netlist,
DEF and SPEF are `build/tamarack_eq/final.*`.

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
| `tests/` | model tests, generated vectors (`tests/cases/`, from `tests/generate_cases.py`), scan and reset checks |
| `constraints/` | `func.sdc`, `shift.sdc` and the crossing bounds |
| `flow/` | one Yosys or OpenROAD script per stage |
| `signoff/` | sign-off configuration with the specification's limits, pending list, IR feed points (`power_sources.toml`, from `power_sources.py`) |
| `runs/` | run table, run records, layout pictures, sign-off figures |
