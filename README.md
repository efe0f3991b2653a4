# Carrier recovery block

`carrier_recovery` acquires and tracks the carrier of one circular polarization
in a deep-space ground-station receiver. It captures a 2,048-sample window from
the digital down-converter, transforms it as eight 256-point segments, searches
32 Doppler-rate hypotheses by shifting and accumulating the segment power
spectra in four parallel lanes, hands the winner to an NCO, and then tracks
with a second-order FLL aiding a third-order PLL. Symbols and lock and slip
flags leave on a valid-only stream, and an AXI4-Lite slave carries
configuration, status and the acquisition result. It is one flat sky130hd
block at 78 MHz with about 44,500 cells and ten SRAM macros. The receiver chip
carries two instances, one per polarization.

![Routed layout](doc/images/layout.png)

The picture is the routed layout with the supply nets hidden: the capture
buffer in the west column, the FFT banks and the four lane accumulators in the
upper row, the loop-filter region below the keep-out at the northeast corner,
and the AXI register region at the south edge. `flow/readme_picture.tcl` makes
it from the final DEF.

## Targets and results

Figures come from the full sign-off run of the layout that the flow built at
commit `a7cf250` (the RTL frozen at `fb41503`), recorded in
[runs/signoff.csv](runs/signoff.csv) and described in
[runs/first_signoff.rst](runs/first_signoff.rst). The SRAMs have a typical
timing view only, so every path and power figure that touches them is an
estimate.

| Target | Specification | Measured |
|---|---|---|
| Acquisition after the window's last sample, 4 lanes | at most 28,000 cycles | 27,141 cycles (bench `workload`) |
| Input stalls at one sample per cycle | 0 | 0 (bench `workload`) |
| clk_core 78 MHz setup, ss_100C_1v60, 5% OCV, 0.4 ns uncertainty | met | +0.822 ns, both modes met |
| Hold, ff_n40C_1v95, 0.05 ns uncertainty | met | +0.164 ns |
| Paths into the NCO frequency register | 4 ns of setup slack | met: held by an 8.82 ns bound in the SDC |
| Loop update, dump register to NCO frequency register | exactly 9 cycles | 9 cycles at every update (tracking unit test) |
| Port budgets (west 5.1 ns, east 5.8 ns, south 14.1 ns) | met from the mean clock arrival | met; port register skew 0.111 ns |
| Clock tree | built, slew at most 150 ps | latency 3.95 ns, skew 0.263 ns, slew 149 ps |
| Slew, capacitance, fanout | no violation | none |
| Static IR drop, SRAMs at 5 mW, fed at the met5 strap ends | within 3% per rail | 0.39% (7.0 mV) |
| Power (workload, typical corner) | | 106.6 mW, of which 72.7 mW in the SRAMs |
| Cells | planned 38,000, ceiling 76,000 | 44,404 after synthesis |
| Outline | 3:2 at 45% starting utilization | core 3023.58 x 2015.52 um, die 3113.58 x 2075.52 um (6,462,298 um2), 44.92% |
| Keep-out, pin sides, macro orientation, routing layers | as specified | met on the routed layout (floorplan check) |
| Scan | full scan, 8 chains | 7 x 913 on clk_core, 110 on clk_axi; every chain shifts its pattern |
| Equivalence, RTL comparison, crossings | pass | pass |
| Coverage | 90% of lines and branches | 100% with 5 written exclusions |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 |
| Routing, antennas, LVS | clean | clean |
| DRC | clean | clean (3 of 3 items) |


## Status

The base revision is not signed off yet. Its full sign-off run passed 30
checks and failed only `record`, because four figures of the constraint
checks (timed endpoints, exceptions and their endpoints, the longest
`set_max_delay`) were not yet in `runs/signoff.csv` when the run began. They
have been recorded since, so the next full run compares them; that run has
not been made. The signoff/pending list is empty.

- RTL freeze is declared at commit `fb41503`, and the outline above is
  fixed. The die area, 6,462,298 um2, and the core dimensions can join the
  specification's limits.
- Specification, interface, review table and integration notes are in
  `doc/`; the reference model is in `model/` and writes the vectors in
  `tests/cases/`.
- The testbench's twelve runs pass in Verilator through the sign-off command
  and in the four-state simulator; the three-lane run passes.
- The sign-off configuration feeds IR drop only at the met5 strap ends, from
  a list generated from the routed layout and held equal to it.

Open:

- The late change (NCO frequency clamp and sticky clamp flag) has not
  started, so the second revision has no layout, views or sign-off yet.
- Four of the thirty all-draw mutants survive (the bar allows four). The
  run record argues why no port-level test sees them; it is not a proof.
- Known weakness (review finding R12): the handoff carries the rate
  hypothesis' quantization error over the 29,056 samples between the window
  and the NCO load, so at the reset rate step only rates close to a
  hypothesis are acquired. The bench's signals use rates on the hypothesis
  grid.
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
