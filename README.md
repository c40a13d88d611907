# Tamarack-EQ

Tamarack-EQ is the chip-level LMMSE equalizer for the HSUPA users of one cell,
hardened as the macro `tamarack_eq` on IHP SG13G2. It takes the two-antenna
chip stream at 3.84 Mcps, estimates each user's channel from the DPCCH pilot
field of every slot, solves a 12-tap equalizer per antenna through a 32-point
circulant solve with a fixed latency, and filters the user's chips with it on
one lane per user. It runs at 122.88 MHz with five kit SRAMs (four 512x64 for
the chip buffer, one 256x48 for the taps) and a 50 MHz register port.

![placed layout, run P3](runs/layout_small.png)

The design is **not signed off**. It is placed on its fixed outline with setup
met at the slow corner, and has been taken through register cloning, the clock
tree and global routing (run P4). Detailed routing, GDS and the full sign-off
run are the next work.

## Targets and results

Figures name their run (records in `runs/`) and commit. Placed-run figures use
placement parasitics, not extracted ones.

| target | required | measured | source |
|---|---|---|---|
| clk_core setup, slow corner, 5 % OCV, 250 ps uncertainty | slack >= 0 | +0.776 ns, TNS 0 (placed) | run P3, 0e9e403 |
| hold at slow and fast, 50 ps | slack >= 0 | +0.310 / +0.101 ns after the tree, SRAM inputs included (global route) | run P4 |
| clk_core setup after global route | slack >= 0 | -0.019 ns on one solver endpoint, TNS -0.02 ns | run P4 |
| clk_cfg 50 MHz, shift 25 MHz | slack >= 0 | constrained in both SDCs; flow check passes, slack not yet reported per mode | run P3 |
| outline | 1.4:1, fixed | 2,079.84 x 1,485.54 um (1.4001) | run P3 |
| starting utilization | 56 % | 55.88 % | run P3 |
| pin sides | chips west, results east, port, clocks, resets north | floorplan check passes | run P3 |
| layers | Metal1 to TopMetal1 | floorplan check passes (not routed yet) | run P3 |
| static IR drop | 3 % per rail | not run | open |
| solver latency | fixed, <= 448 cycles | 234 cycles for every user and slot | bench, 3f26c9a |
| solver stage balance | every stage within 1.5 ns of the worst | spread 0.775 ns (placed) | run P3 |
| throughput | 3.84 Mcps per lane | 7.68 Mcps over 2 lanes | bench, 3f26c9a |
| lane count | 2 to 5, nearest 32,000 logic cells | L = 2 (every L is above 32,000) | specification, Lane count |
| register cloning record | before and after table | 40 registers cloned, worst cloned cone 0.911 to 1.149 ns (`reports/6_clone_registers.txt`) | run P4 |
| bench quality | mutants 26 of 30 and 14 of 20, coverage 90 % | 27 of 30 and 17 of 20; coverage passes | CI of 0e9e403 |

## Closed and open

Closed:
- Specification, interface description, integration notes and review table
  in `doc/`.
- Bit-exact NumPy model with 75 tests (`model/`, `tests/model/`).
- Full RTL at L = 2, passing all eight bench runs bit-exact against the model,
  with coverage and mutants passing (`signoff run --only
  lock,design,bench,coverage,mutants`).
- Placement on the fixed outline with setup met at the slow corner and the
  solver's stages within 0.775 ns of each other (run P3).
- Flow through detailed placement with content-stamped stages, the flow and
  floorplan checks, and the scan shift and four-state reset checks.

Open (also in `signoff/pending` once the full sign-off has run):
- Detailed routing, fill, GDS and the hand-off views of the two-lane design;
  the stages exist and a trial on a four-lane snapshot routed with no router
  marker.
- Gate-level simulation, equivalence, crossings and every layout check of the
  sign-off have not run, because there is no routed database yet.
- Mutant survivors that the ports cannot show under the specification:
  a counter reset that an enable always overrides, extra prefetch reads that
  are never used, and a clock-gate test enable that matters only in scan
  mode.
- The cell count is well above the plan's 32,000 at every lane count, mainly
  because the kit has no full-adder cell.
- The noise term counts a user's own data channels as noise, which pulls the
  weights toward a matched filter when the data channels are strong (model
  note in the specification).

## Use

The test command, which `.ci/run` calls, is

    make ci

It runs the model tests, `signoff run` on the lock, design and bench with
mutants, the flow through global placement with the flow and floorplan checks,
and `signoff run --early` on the placed database. Other targets: `make detail`
(flow to detailed placement), `make timing`, `make solver-slack`, `make cells`,
`make scan-check`, `make reset-check`.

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
| `signoff/` | sign-off configuration with the specification's limits |
| `runs/` | run table, run records and layout pictures |
