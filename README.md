# Carrier recovery block

`carrier_recovery` acquires and tracks the carrier of one circular polarization
in a deep-space ground-station receiver. It captures a 2,048-sample window from
the digital down-converter, transforms it as eight 256-point segments, searches
32 Doppler-rate hypotheses by shifting and accumulating the segment power
spectra in four parallel lanes, hands the winner to an NCO, and then tracks
with a second-order FLL aiding a third-order PLL. Symbols and lock and slip
flags leave on a valid-only stream, and an AXI4-Lite slave carries
configuration, status and the acquisition result. It is one flat sky130hd
block at 78 MHz with about 44,000 cells and ten SRAM macros. The receiver chip
carries two instances, one per polarization.

![Placed layout](doc/images/layout.png)

The picture is the placed design (supply nets hidden): the capture buffer in
the west column, the FFT banks and the four lane accumulators in the upper
row, the loop-filter region below the northeast keep-out, and the AXI register
region at the south edge. It is made by `flow/readme_picture.tcl` from the
placed DEF.

## Targets and results

Figures come from commit `b12cbf1`, in the CI run of that commit on a clean
checkout (testbench through the sign-off command, layout through detailed
placement). Slack is at ss_100C_1v60 with 5% OCV and 0.4 ns setup
uncertainty, before the clock tree, on the typical-only SRAM Liberty, so it
is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Acquisition time after the window's last sample, 4 lanes | at most 28,000 cycles | 27,141 cycles | bench `workload` |
| Input stalls at one sample per cycle | 0 | 0 | bench `workload` |
| clk_core setup after placement | no worse than -0.64 ns here, 0 at sign-off | +1.314 ns, TNS 0 | `make place` |
| Paths into the NCO frequency register | 4 ns of setup slack | 4.299 ns (rate advance), 4.751 ns (loop load), 5.309 ns (others) | `make place` |
| Loop update, dump register to NCO frequency register | exactly 9 cycles | 9 cycles, checked every update | tracking unit test |
| Cells | planned 38,000, ceiling 76,000 | 44,319 after synthesis | `make synth` |
| Starting utilization | 45% | 44.92% | `make place` |
| Outline | 3:2 rectangle | core 3023.6 x 2015.5 um | `make place` |
| Keep-out, pin sides, macro orientation, routing layers | as specified | all met | floorplan check |
| Scan | full scan, 8 chains | 7 x 913 (clk_core), 110 (clk_axi), every chain shifts | `make scan-shift` |
| Equivalence, placed netlist against RTL | equivalent | equivalent | `make equivalence` |
| Setup and hold at every corner, after routing | met | not measured yet | |
| Static IR drop | within 3% per rail | not measured yet | |
| DRC and LVS | clean | not run yet | |

## Status

Closed at this commit:

- Specification, interface, review table and integration notes in `doc/`.
- Reference model in `model/`, bit-exact for acquisition and sample-exact for
  the tracking loop, and the vectors it writes into `tests/cases/`.
- Full-size RTL in `rtl/` and the self-checking testbench in `tb/`. All twelve
  runs pass in Verilator through the sign-off command and in the four-state
  simulator. The three-lane run (`make lanes3`) passes.
- Mutants: 26 of the 30 drawn over all modules and 18 of the 20 in control
  logic are caught. Coverage over all runs is 100% of lines and branches, with
  the unreachable items excluded in the sign-off configuration.
- Constraints for the `func` and `shift` modes in `constraints/`.
- Layout through detailed placement (`flow/`), with the floorplan, macro, pin,
  keep-out, power-grid, scan and region stages, within 5% of the period.
- CI: `signoff run --only lock,design,bench,mutants`, the four-state reset
  check, the flow through detailed placement with its stage checks, the
  floorplan and scan check, the scan shift simulation, equivalence of the
  placed netlist with the RTL, and `signoff run --early` on the placed DEF.
  Every project check is also run once on a spoiled input and must fail.

Open:

- Clock tree, routing, GDS and the full sign-off run are not done yet. The
  block is not signed off.
- Coverage is not yet part of CI (it joins at RTL freeze). RTL freeze is not
  declared, so the outline is not yet fixed.
- The late change (NCO frequency clamp) has not started.
- Known weakness: the handoff carries the rate hypothesis' quantization error
  over the 29,056 samples between the window and the NCO load, so only rates
  close to a hypothesis are acquired at the reset rate step. The review table
  in `doc/design_review.rst` gives the case (R12).

## Using it

The test command is `make ci`, which `.ci/run` calls. Other targets:
`make bench` (all runs in Verilator), `make bench-four-state`, `make unit`
(unit tests against the model), `make lanes3`, `make cases` (vectors from the
model), `make place` (synthesis through detailed placement).

The project needs the sign-off command `signoff` (version 1.6d) on the path,
the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`, Verilator, Yosys and OpenROAD, Python 3 with NumPy, and the
synthesis, layout, simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. Only SIGNOFF PASS from `signoff` counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; SRAMs, clock gates and reset synchronizers behind wrappers |
| `tb/` | top-level testbench |
| `model/` | reference model and the vector generator |
| `tests/` | generated vectors (`cases/`), unit tests, the three-lane and four-state benches |
| `constraints/` | SDC by mode |
| `flow/` | layout stages and settings |
| `scripts/` | project checks and layout support scripts |
| `tools/` | tool-specific scripts and make include |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the runs table and the records of runs that decided something |
