# Carrier recovery block

`carrier_recovery` acquires and tracks the carrier of one circular polarization
in a deep-space ground-station receiver. It captures a 2,048-sample window from
the digital down-converter, transforms it as eight 256-point segments, searches
32 Doppler-rate hypotheses by shifting and accumulating the segment power
spectra in four parallel lanes, hands the winner to an NCO, and then tracks
with a second-order FLL aiding a third-order PLL. Symbols and lock and slip
flags leave on a valid-only stream, and an AXI4-Lite slave carries
configuration, status and the acquisition result. It is one flat sky130hd
block at 78 MHz with about 45,700 cells and ten SRAM macros. The receiver chip
carries two instances, one per polarization.

![Routed layout](doc/images/layout.png)

The picture is the routed layout with the supply nets hidden: the capture
buffer in the west column, the FFT banks and the four lane accumulators in the
upper row, the loop-filter region below the keep-out at the northeast corner,
and the AXI register region at the south edge. `flow/readme_picture.tcl` makes
it from the final DEF.

## Targets and results

Figures come from the full sign-off run `full4` of the layout that the flow
built at commit `e9f6942` (the same layout, bit for bit, as `make signoff`
builds at `6e95fc3`) (the RTL frozen again at `fa3950c` after the second
design review), recorded in [runs/signoff.csv](runs/signoff.csv) and described
in [runs/second_layout.rst](runs/second_layout.rst). The SRAMs have a typical
timing view only, so every path and power figure that touches them is an
estimate.

| Target | Specification | Measured |
|---|---|---|
| Acquisition after the window's last sample, 4 lanes | at most 28,000 cycles | 27,141 cycles (bench `workload`) |
| Input stalls at one sample per cycle | 0 | 0 (bench `workload`) |
| clk_core 78 MHz setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | met | +0.569 ns, both modes met |
| Hold, ff_n40C_1v95, 0.05 ns uncertainty | met | +0.194 ns |
| Paths into the NCO frequency register | 4 ns of setup slack | met: held by an 8.82 ns bound in the SDC (6.28 ns against the clock after placement) |
| Loop update, dump register to NCO frequency register | exactly 9 cycles | 9 cycles at every update (tracking unit test) |
| Port budgets (west 5.1 ns, east 5.8 ns, south 14.1 ns) | met from the mean clock arrival | met; port register skew 0.280 ns |
| Clock tree | built, slew at most 150 ps | 6,729 clock pins, slew 134 ps |
| Slew, capacitance, fanout | no violation | none |
| Static IR drop, SRAMs at 5 mW, fed at the met5 strap ends | within 3% per rail | 0.40% (7.1 mV) |
| Power (workload, typical corner) | | 109.7 mW |
| Cells | planned 38,000, ceiling 76,000 | 45,690 after synthesis |
| Outline | 3:2 at 45% starting utilization | core 3031.86 x 2020.96 um, die 3121.86 x 2080.96 um (6,496,466 um2), 44.90% |
| Keep-out, pin sides, macro orientation, routing layers | as specified | met on the routed layout (floorplan check) |
| Scan | full scan, 8 chains | 7 x 942 or 943 on clk_core, 110 on clk_axi; every chain shifts its pattern |
| Equivalence, RTL comparison, crossings, gate-level simulation | pass | pass |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches, with 5 written exclusions |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 |
| Routing, antennas, LVS | clean | clean |
| DRC | clean | clean |


## Status

The base revision is signed off. `make signoff` on a clean checkout of
commit `6e95fc3` rebuilt the layout from the RTL, ran the full sign-off,
which gave SIGNOFF PASS (31 checks passed, record compared; frozen, levels
and faults have nothing to judge), and passed the project's own checks: the
hand-off views, both scan shift simulations, the four-state reset check, the
three-lane run and both floorplan checks. The figures above are those of the
run `full4`, which recorded them from the same layout. The signoff/pending
list is empty.

- A second review of the plan raised six cases, now findings R13 to R18 of
  the review table. Each has a bench run or unit test that shows it, and the
  RTL was changed for five of them: a frequency refinement between the
  handoff and the FLL, reset synchronizers that assert on their clock's
  edge, a dump slip and a dump level for the symbol phase, the fourth-power
  window taken modulo a quarter of the sample rate, and 16-bit Doppler
  limits kept in the loop-filter region. The sixth was already handled by
  the loop's structure, and the rate integrator now saturates.
- RTL freeze is declared again at commit `fa3950c`, and the outline above
  follows from it. The die area, 6,496,466 um2, and the core dimensions can
  join the specification's limits.
- Specification, interface, review table and integration notes are in
  `doc/`; the reference model is in `model/` and writes the vectors in
  `tests/cases/`.
- The testbench's twelve runs pass in Verilator through the sign-off command,
  in the four-state simulator and on the gate-level netlists; the three-lane
  run passes.

Open:

- The late change (NCO frequency clamp and sticky clamp flag) has not
  started, so the second revision has no layout, views or sign-off yet. The
  base revision now keeps the Doppler limits beside the frequency register
  for it.
- Four of the thirty all-draw mutants and two of the twenty control mutants
  survive (the bars allow four and six). The run record argues why no
  port-level test sees them; the sign-off command could not prove any of them
  equivalent.
- The refinement removes the handoff's frequency error only within the 256
  bins of one segment, which holds for RATE_STEP up to about 2 bins per
  segment, and the dump phase holds only while the symbol period is a whole
  number of samples (specification, Limitations).
- The SRAM timing and power views are typical only, so the slow and fast
  corner figures on SRAM paths are estimates.


## Using it

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, mutants and coverage checks, the four-state
reset check, the flow through detailed placement with its stage checks, the
floorplan and scan check, the scan shift simulation, equivalence of the placed
netlist with the RTL and the early sign-off run, and every project check once
more on a spoiled input, where it must fail. Other targets:

| Target | Result |
|---|---|
| `make signoff` | synthesis to GDS, the hand-off views, the full sign-off and the project's own checks on the routed layout |
| `make views` | GDS, abstract LEF, Liberty and SPEF for each corner, netlist and SDC in `build/views/` |
| `make bench`, `make bench-four-state` | every testbench run in Verilator or in the four-state simulator |
| `make unit` | unit tests against the reference model |
| `make lanes3` | the three-lane run (review finding R6) |
| `make cases` | the testbench vectors from the reference model |
| `make place` | synthesis through detailed placement |

The project needs the sign-off command `signoff` (version 1.6d) on the path,
the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`, Verilator, Yosys, OpenROAD and KLayout, Python 3 with NumPy, and
the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps.
Only SIGNOFF PASS from `signoff` counts as signed off.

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
| `tools/` | tool-specific scripts and make includes |
| `signoff/` | sign-off configuration, locked limits, generated IR feed points and the pending list |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | the runs table, the sign-off figures and the records of runs that decided something |
