# Carrier recovery block

`carrier_recovery` acquires and tracks the carrier of one circular polarization
in a deep-space ground-station receiver. It captures a 2,048-sample window from
the digital down-converter, transforms it as eight 256-point segments, searches
32 Doppler-rate hypotheses by shifting and accumulating the segment power
spectra in four parallel lanes, hands the winner to an NCO, and then tracks
with a second-order FLL aiding a third-order PLL. Symbols and lock and slip
flags leave on a valid-only stream, and an AXI4-Lite slave carries
configuration, status and the acquisition result. It is one flat sky130hd
block at 78 MHz with about 45,850 cells and ten SRAM macros. The receiver chip
carries two instances, one per polarization.

![Routed layout](doc/images/layout.png)

The picture is the routed base layout with the supply nets hidden: the capture
buffer in the west column, the FFT banks and the four lane accumulators in the
upper row, the loop-filter region below the keep-out at the northeast corner,
and the AXI register region at the south edge (`make readme-picture`).

Two revisions are delivered. The base revision is the frozen design. The
second revision clamps the NCO frequency word to the Doppler window instead of
letting it wrap and sets a sticky clamp flag (bit 6 of IRQ_STATUS), and its ID
register reads 0x4352_0002 where the base reads 0x4352_0001. The clamp was made
as an ECO on the routed base: 246 cells added inside the loop-filter and AXI
register regions, none moved, and the pins, outline, macros and clock tree
kept. The ID came later, as a metal-only change on that routed layout: two
spare multiplexers already placed in the AXI register region were reconnected,
and only wires changed.

![The change in the loop-filter region](doc/images/eco_loop_filter.png)

The second picture shows the loop-filter region after the change: base cells
grey, the change's cells red, the region's outline blue (`make eco-picture`).

A compact derivative follows for the chip's next version: the second
revision's function, synthesized afresh, on a 3:2 core at 60% starting
utilization, die 2,705.56 x 1,803.52 um (4.880 mm2, 25% less than the
revisions' 6.496 mm2). Its macros stand in three rows: the capture buffer as a
2 by 2 block in the southwest and the FFT banks beside it, with the upper row
mirrored so that every capture and FFT read port faces the channel between the
rows, and the four lane accumulators along the north edge. The tracking unit
takes the strip east of the FFT banks, below the keep-out, and 50 groups of
spare gates lie on a 300 um grid over the core (`make compact-picture`, same
scale as the first picture).

![Routed compact derivative](doc/images/compact_layout.png)

A low-power derivative of the compact one follows, for the same chip: the same
function, outline and macro arrangement, with clock gates that run each SRAM
port only on a cycle that selects it, the tracking unit's loop registers only
on an accepted sample while tracking, and the configuration registers only on
an access. It draws 89.1 mW on the workload against 111.3 mW, under the
specification's 100 mW (`make lowpower-picture`, same scale).

![Routed low-power derivative](doc/images/lowpower_layout.png)

A 90 MHz speed grade of the compact derivative follows, for the chip's faster
version: the same function, cycle for cycle at every port, on the same outline
rule, macro arrangement, pin edges and spare grid, with clk_core at 11.11 ns
and clk_axi at 22.22 ns. It is synthesized for the shorter period with the
same margin on the clock crossings as inside each clock, and its loop's first
and last stages take shorter sums, with no register moved, so the update stays
at nine cycles. Its die is 2,713.84 x 1,808.96 um (4.909 mm2), sized by the
60% rule on its own netlist (`make fast-picture`, same scale).

![Routed speed grade](doc/images/fast_layout.png)

A dense derivative follows, for the chip's next revision: the compact
derivative's function and clocks on a 3:2 core at 65% starting utilization,
die 2,603.44 x 1,735.52 um (4.518 mm2, 7% under the compact derivative's). It
keeps the macro arrangement with narrower channels, caps the logic in the
channels during global placement so that the macros' buses keep their tracks,
keeps no buffers from global placement, repairs hold with margins measured
against sign-off's, and times scan_en against the shift period. Its layout
takes 17,873 timing, electrical and hold repair cells, where the compact
derivative took 27,746 (`make dense-picture`, same scale).

![Routed dense derivative](doc/images/dense_layout.png)

## Targets and results

Figures come from the release 1.5 runs of `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone of commit `ead22a9`:
`carrier_recovery-base`, `carrier_recovery-eco` and `carrier_recovery-metal`
on the final second revision, `carrier_recovery_compact`,
`carrier_recovery_lowpower` and `carrier_recovery_dense` on the three
derivatives and `carrier_recovery_fast` on the speed grade, with the clock tree
figures from the clock tree script (`make clock-tree`) on their parasitics in
the same run; every figure of the first six is as in release 1.4, and the dense
derivative's as in its record run ([runs/dense.rst](runs/dense.rst)). They are
recorded in [runs/signoff.csv](runs/signoff.csv) and described in
[runs/release.rst](runs/release.rst), [runs/speed_grade.rst](runs/speed_grade.rst), [runs/lowpower.rst](runs/lowpower.rst),
[runs/power_compact.rst](runs/power_compact.rst),
[runs/compact.rst](runs/compact.rst),
[runs/sram_corners.rst](runs/sram_corners.rst),
[runs/eco_layout.rst](runs/eco_layout.rst) and [runs/metal_eco.rst](runs/metal_eco.rst).
The SRAMs have a typical timing view only; the slow and fast views are scaled
from it by the kit's own cells (specification, SRAM timing at the slow and fast
corners), so every figure on a path into or out of a macro, and power, is an
estimate.

| Target | Specification | Base revision | Second revision | Compact derivative | Low-power derivative | Speed grade, 90 MHz | Dense derivative |
|---|---|---|---|---|---|---|---|
| Acquisition after the window's last sample, 4 lanes | at most 28,000 cycles | 27,141 cycles | 27,141 cycles | 27,141 cycles | 27,141 cycles | 27,141 cycles | 27,141 cycles |
| Input stalls at one sample per cycle | 0 | 0 | 0 | 0 | 0 | 0 | 0 |
| clk_core setup at 78 MHz (speed grade: 90 MHz), ss_100C_1v60, 5% OCV, 0.4 ns uncertainty, functional / shift | met | +1.389 / +9.454 ns | +0.189 / +9.406 ns | +1.170 / +12.343 ns | +0.292 / +11.433 ns | at 11.11 ns: +0.407 / +12.231 ns | +0.394 / +10.674 ns |
| Hold, ff_n40C_1v95, 0.05 ns uncertainty, functional / shift | met | +0.191 / +0.191 ns | +0.193 / +0.193 ns | +0.237 / +0.237 ns | +0.233 / +0.233 ns | +0.209 / +0.209 ns | +0.116 / +0.116 ns |
| Loop update, dump register to NCO frequency register | exactly 9 cycles | 9 cycles at every update (tracking unit test) | 9 cycles at every update (tracking unit test on the patched RTL) | the second revision's RTL | the second revision's, cycle for cycle (lock-step test and tracking unit test) | the compact derivative's, cycle for cycle (lock-step test, RTL proof of the changed modules, tracking unit test) | the second revision's RTL, file for file |
| Paths into the NCO frequency register | base: 4 ns reserve for the clamp | +5.54 ns against the clock (+1.54 ns against the 8.82 ns bound) | +0.189 ns, the clamp included | +1.264 ns, the clamp included | +1.003 ns, the clamp included | +0.732 ns at 11.11 ns, the clamp included | +1.048 ns, the clamp included |
| Port budgets (west 5.1 ns, east 5.8 ns, south 14.1 ns) | met from the mean clock arrival | met; port register skew 0.222 ns | met; port register skew 0.218 ns | met; port register skew 0.072 ns | met; port register skew 0.176 ns | met at 11.11 ns; port register skew 0.112 ns | met; port register skew 0.084 ns |
| Clock tree: clk_core buffers and gates, insertion delay at ss (min / mean / max), skew at ss and ff | built, clock-pin slew at most 150 ps | slew 146 ps | 400 buffers and 4 gates; 4.44 / 4.61 / 4.86 ns; 0.41 and 0.14 ns; slew 147 ps | 561 buffers and 4 gates; 4.04 / 4.17 / 4.73 ns; 0.69 and 0.22 ns; slew 134 ps | 623 buffers and 26 gates; 5.71 / 5.94 / 6.46 ns; 0.75 and 0.22 ns; slew 128 ps | 777 buffers and 4 gates; 4.68 / 4.79 / 5.08 ns; 0.41 and 0.13 ns; slew 118 ps | 781 buffers and 4 gates; 4.49 / 4.58 / 4.70 ns; 0.21 and 0.08 ns; slew 108 ps |
| Slew, capacitance, fanout | no violation | none | none | none | none | none | none |
| Static IR drop, SRAMs at 5 mW, fed at the met5 strap ends | within 3% per rail | 0.39% (7.04 mV) | 0.39% (7.04 mV) | 0.36% (6.41 mV) | 0.33% (5.85 mV) | 0.38% (6.87 mV) | 0.34% (6.09 mV) |
| Power (workload, typical corner): total; clock network, registers, logic, SRAMs (views and fixed 5 mW each) | low-power derivative: at most 100 mW | 109.3 mW; 10.2, 17.0, 9.3, 72.8 | 109.3 mW; 10.2, 17.0, 9.3, 72.8 | 111.3 mW; 10.5, 17.0, 11.0, 72.8 | 89.1 mW; 8.4, 10.9, 11.4, 58.4 | 121.8 mW at 90 MHz; 13.4, 19.6, 12.5, 76.3 | 114.3 mW; 12.9, 17.1, 11.5, 72.8 |
| Total routed wire length | | 3.58 m | 3.61 m | 3.21 m | 3.43 m | 3.18 m | 3.60 m |
| Cells | planned 38,000, ceiling 76,000 | 45,847 after synthesis, 68,973 placed | the base's cells and 246 more in the layout, 69,219 placed (the patched RTL synthesized alone, as sign-off's reference, has 43,987) | 43,432 after synthesis, 70,860 placed | 43,579 after synthesis, 72,967 placed | 46,960 after synthesis, 73,568 placed | 43,833 after synthesis, 63,905 placed |
| Late change | at most 250 cells added or moved, in the two regions | not applicable | 246 added and none moved, all in the two regions; none removed, 25 resized in place | not applicable (synthesized with the change) | not applicable | not applicable | not applicable |
| ID register | | 0x4352_0001 | 0x4352_0002, by a metal-only change: 2 spare gates reconnected, no cell added, removed, moved or resized, 11 nets rerouted and the metal fill redrawn around them | 0x4352_0002 | 0x4352_0002 | 0x4352_0002 | 0x4352_0002 |
| Outline | revisions: 3:2 at 45%, die area 6,496,000 to 6,497,000 um2; derivatives: 3:2 at 60%, die area at most 4,950,000 um2; dense derivative: 3:2 at 65%, die area at most 4,570,000 um2 | die 3121.86 x 2080.96 um (6,496,466 um2), core 3031.86 x 2020.96 um, 44.9% | the same | die 2705.56 x 1803.52 um (4,879,532 um2), core 2615.56 x 1743.52 um, 59.94% | die and core of the compact derivative, 59.97% at the start | die 2713.84 x 1808.96 um (4,909,227 um2), 59.93% at the start | die 2603.44 x 1735.52 um (4,518,258 um2), core 2513.44 x 1675.52 um, 64.95% |
| Utilization after layout (cells, taps and macros over the core) | | 48.7% | 48.7% | 64.8% | 65.1% | 64.5% | 70.2% |
| Keep-out, pin sides, macro orientation, routing layers | as specified | met (floorplan check) | met (floorplan check) | met (floorplan check) | met (floorplan check) | met (floorplan check) | met (floorplan check) |
| Scan | full scan, 8 chains | 7 x 942 or 943 on clk_core, 110 on clk_axi; every chain shifts | chains of 942 to 945 on clk_core (three apart, since the loop filter has one chain), 110 on clk_axi; every chain shifts | 6 x 943 and 944 on clk_core, 110 on clk_axi; every chain shifts | 6 x 943 and 944 on clk_core, 110 on clk_axi; every chain shifts, every new gate open in shift | 6 x 943 and 944 on clk_core, 110 on clk_axi; every chain shifts | 6 x 943 and 944 on clk_core, 110 on clk_axi; every chain shifts |
| Spare gates | derivatives: a group within about 300 um of every cell, along the routing grid | 48 gates and a tie cell in each of the two ECO regions (3,111 um from the farthest cell) | the same | 50 groups of 12 gates and a tie cell on a 300 um grid (291.7 um from the farthest cell) | the same grid (294.5 um from the farthest cell) | 53 groups on the 300 um grid (293.3 um from the farthest cell) | 56 groups on a 270 um grid (260.5 um from the farthest cell) |
| Equivalence, RTL comparison, crossings, gate-level simulation | pass | pass | pass (against the patched RTL with the new ID, synthesized like the base) | pass; the final netlist also proved equal to the patched RTL by the project's check | pass; the final netlist also proved equal to its own RTL by the project's check | pass; the final netlist also proved equal to its own RTL, and the changed modules to the compact derivative's, by the project's checks | pass; the final netlist also proved equal to its own RTL by the project's check |
| Coverage | 90% of lines and branches | 99.8% of lines, 99.7% of branches, with 5 written exclusions | 99.8% of lines, 99.7% of branches | 99.8% of lines, 99.7% of branches | 99.8% of lines, 99.3% of branches | 99.8% of lines, 99.7% of branches | 99.8% of lines, 99.7% of branches |
| Mutants | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | 26 of 30 and 18 of 20 | 26 of 30 and 18 of 20 | 25 of 30 (pending) and 18 of 20 | 26 of 30 and 18 of 20 | 26 of 30 and 18 of 20 |
| Routing, antennas, LVS, DRC | clean | clean | clean | clean | clean | clean | clean |

The cells placed beyond synthesis, from `scripts/cell_breakdown.py` on the
final DEFs (tap cells and fill not counted):

| Cells | Second revision | Compact derivative | Low-power derivative | Speed grade | Dense derivative |
|---|---|---|---|---|---|
| synthesized cells that remain | 43,665 | 40,556 | 41,975 | 43,503 | 42,769 |
| port buffers | 182 | 150 | 161 | 134 | 190 |
| tie cells of their own | | | 10 | 10 | |
| timing and electrical repair (placement and routing) | 20,080 | 23,382 | 22,905 | 22,657 | 15,950 |
| hold buffers | 3,634 | 4,298 | 5,019 | 4,666 | 1,784 |
| clock tree buffers | 426 | 595 | 691 | 811 | 822 |
| scan enable tree | 292 | 288 | 225 | 152 | 292 |
| spare cells | 98 | 650 | 650 | 689 | 728 |
| antenna diodes, buffers and load gates | 601 | 875 | 1,033 | 886 | 1,231 |
| the late change's cells | 241 | | | | |
| closure stage | | 66 | 298 | 60 | 139 |
| placed | 69,219 | 70,860 | 72,967 | 73,568 | 63,905 |
| tap cells (not in placed) | 51,121 | 29,648 | 29,648 | 29,904 | 24,882 |

The loop's final structure, with each of its nine stages and their slack in
both revisions, both derivatives and the speed grade (at 11.11 ns), is in [doc/loop_structure.rst](doc/loop_structure.rst).

## Status

Release 1.5 is commit `6cd947b`, which adds its release record and the dense
derivative. On a fresh clone of commit
`ead22a9` (its build inputs) beside the locked files, the one command `make
signoff SIGNOFF_FLAGS=--release` (173 minutes, two lanes of sign-offs) built
all six layouts to GDS with their hand-off views and gave SIGNOFF PASS for
`carrier_recovery_dense` (31 checks passed, record compared),
`carrier_recovery-base` (31), `carrier_recovery-eco` (32, frozen against the
base), `carrier_recovery-metal` (32, frozen against the clamp stage),
`carrier_recovery_compact` (31) and `carrier_recovery_fast` (31), and for
`carrier_recovery_lowpower` 30 passed with the mutants failed, as listed in
signoff/pending (FAIL under the release bars, where nothing may be open). Every
run compared the lock itself and passed it. The released DEFs of the base, the
clamp stage, the final second revision, the compact and low-power derivatives
and the speed grade are release 1.4's bit for bit, checked in the same command,
and the dense derivative's is its record run's. Every project check passed in
the same run ([runs/release.rst](runs/release.rst)).

The dense derivative meets every target on a die of 4,518,258 um2 (limit
4,570,000): +0.394 ns of setup slack at the slow corner, limited by the lane
chirp generators' step from the register file
(`u_register_file.cfg_rate_step[0]` to `u_rate_search.g_lane[2].u_chirp.rate[15]`),
and +0.116 ns of hold at the fast corner, on an AXI address input
(`s_axi_araddr[5]` to `u_axi.ar_address[3]`). Its loop stages keep +0.796 ns
(stage 1) or more, it draws 114.3 mW, and its layout has 17,873 timing,
electrical and hold repair cells against the target of 22,000 and the compact
derivative's 27,746: none of global placement's 13,262 buffers, 4,206 fewer
setup repair cells and 2,469 fewer hold buffers, against 9,802 more slew
buffers and 262 more capacitance and wire length cells on the settled
placement. It passes the floorplan check (64.95% at the start, 70.2%
after layout), scan shift through every chain, the four-state reset check, spare
distance (260.5 um), equivalence of the final netlist with its RTL, the RTL
identity with the second revision's, its hold correlation and its clock
crossing bound. How it got there is in [runs/dense.rst](runs/dense.rst), and
its plan and review are in the specification and the design review. CI passed
on a fresh clone of `4c931d3` (the release's record) with an empty home
folder, the dense derivative's placement included, in 12.5 minutes.

Release 1.4 is commit `8c61c3d` (build inputs `24b30e2`), which added the 90 MHz
speed grade ([runs/speed_grade.rst](runs/speed_grade.rst)).
Release 1.3 is commit `65d3aa2` (build inputs `db3d58a`), which added the
low-power derivative. Release 1.2 is commit `2589865` (build inputs `2d5458e`), which added the
compact derivative. Release 1.1 is commit `7054a92` (build inputs `0bfcf30`),
which added the metal-only ID change. Release 1.0 is commit `7f2e730` (build
inputs `7e79d25`); its second revision read 0x4352_0001 in ID, as the base
does, which release 1.1 corrects; its clamp layout is unchanged since.

Open:

- The speed grade keeps global placement's timing buffers as every
  configuration does (12,909 of its 73,568 placed cells): keeping only the
  second pass's overflowed global routing in the channel between the capture
  rows, so that share stays until the channel or its logic changes. Its
  setup slack of +0.407 ns rests on the clock crossings, which lose 3.17 ns
  between synthesis and layout ([runs/speed_grade.rst](runs/speed_grade.rst)).
- The speed grade's rate_edge run uses its own variant of the case, with
  DOPPLER_LOW at 0xE682, because the bench takes at most twelve runs and the
  second revision's case let a mutant of its lower window sum survive. The
  variant gives up one bit of the original's landing-word check (bit 16 of
  0xE681); `make fast-bench` runs the second revision's case as well, outside
  sign-off.
- The speed grade draws 121.8 mW at 90 MHz on the workload; the specification
  sets no power ceiling for it (100 mW is the low-power derivative's).
- The dense derivative keeps +0.394 ns of setup slack, against +1.170 ns in
  the compact derivative: with fewer repair cells and longer wires, the lane
  chirp generators' step from the register file, the FFT butterfly, the sample
  input and the AXI register file keep 0.39 to 0.69 ns. Its global routes still
  end 3,568 tracks short, in the channel between the capture rows and the one
  between the capture columns, although detailed routing ends clean.
- The gains of the dense derivative's measures were each taken from one trial
  that undid that measure alone, and setup repair varies by about 1,500 cells
  between such trials. Its capture read-address selects and high-fanout enables
  were left as they are (no register copies, no fences), since their repair
  fell with the other measures ([runs/dense.rst](runs/dense.rst)).
- The hold correlation does not read the global routing stage's estimate,
  which repairs with the same 0.1 ns margin as the placement stage in the
  dense derivative.
- The clock tree report bounds the dense derivative's physical arrival
  difference at the crossings; the setup check still takes about a tenth of
  the insertion delay at those pairs from the derate between the two clock
  ports (-0.58 to -0.40 ns), in every configuration.
- Two sign-offs side by side peaked at 40.0 GB of the machine's 47 GB in
  release 1.5; a machine with less memory needs `SIGNOFF_JOBS=1`, which
  lengthens the run (not timed here).
- The low-power derivative's mutant check catches 25 of 30 against a bar of
  26, so it stands in signoff/pending and the derivative is not signed off
  on it. The fifth survivor inverts the clock into a lane's write-port gate,
  which with the kit's SRAM model moves each write half a cycle earlier and
  changes no output; the locked bench is the only one the check runs. The
  wrappers' assertion sees the same change in the RTL
  ([runs/lowpower.rst](runs/lowpower.rst)).
- The SRAM timing and power views are derived from the typical one, so the
  slow and fast corner figures on SRAM paths, and power, are estimates.
- Four of the thirty all-draw mutants and two of the twenty control mutants
  survive in both revisions and the compact derivative (argued in
  [runs/mutation_survivors.rst](runs/mutation_survivors.rst)).
- Two of the AXI unit test's checks (readies already low, transfer never taken)
  can only see a fault that comes before the reset, and the spoiled copies that
  show the five newer negatives are narrow; capture source 3's directed case
  runs without gaps in the stream
  ([runs/second_review_tests.rst](runs/second_review_tests.rst)).
- The second revision's window must hold the carrier from the refinement on,
  and its residual check may not see a carrier pinned at a limit; what its
  tests leave out is in [runs/eco_function.rst](runs/eco_function.rst).
- The clamp uses 246 of its 250 cells, the two nets between the regions keep
  about 10% of slew margin, and the spare gates lie clustered at their tie
  cells ([runs/eco_layout.rst](runs/eco_layout.rst)). The ID change's wires
  from those spares run 150 to 250 um ([runs/metal_eco.rst](runs/metal_eco.rst)).
- `make bench-id-negative` shows only the ID read after the opening reset
  failing; the reads after the later resets were seen failing by hand.
- Sign-off's comparison of a netlist with its RTL rests about 1,070 of its
  20,770 points (the FFT's bank write data) on random cycles, for every
  configuration. The project's equivalence check proves both derivatives'
  final netlists in full in `make signoff`, the base's placed netlist in
  CI, and the second revision's final netlist with `make eco-equivalence`,
  which `make signoff` does not include (run on the release 1.3 clone after its run, EQUIVALENT).
- In gate-level four-state simulation the scan outputs stay unknown after a
  reset outside test (scan_out[0] and [7] in the two revisions, scan_out[0]
  in the derivatives), since each chain ends on a register without reset;
  the RTL ties them low. The derivatives' gate-level reset check therefore
  watches the functional outputs only (integration notes, scan).
- The spare grid's rule does not guarantee 300 um on every outline (design
  review, C3); the spare distance check, now along the routing grid, fails
  any layout over 300 um. The compact derivative reads 291.7 um.
- The derivatives' clk_core trees spread 0.69 ns (compact) and 0.75 ns
  (low-power) at the slow corner across the register and SRAM clock pins,
  against 0.41 ns in the second revision, and close with it. The router's
  own antenna check passes nets that sign-off fails, so both derivatives'
  closure stage takes the open router's check (runs, compact derivative).
- The low-power derivative saved nothing in the logic's own switching or in
  the repair's buffers: the layout's power recovery was tried twice and left
  out, no clock tree was built for power, and the acquisition control's and
  the lanes' idle registers are not gated ([runs/lowpower.rst](runs/lowpower.rst)).
- The unit testbenches drive their inputs from initial blocks with
  nonblocking assignments, which Verilator applies at once, so there the units
  see each input one edge earlier than in the four-state simulator. Both
  simulators pass every unit test against the model; only the derivative's
  tracking test was changed, to release its reset on the falling edge.

## Using it

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, mutants and coverage checks, the four-state
reset check, the flow through detailed placement with its stage checks, the
floorplan and scan check, the scan shift simulation, equivalence of the placed
netlist with the RTL and the early sign-off run, and every project check once
more on a spoiled input, where it must fail (the bench's ID check included,
on the other revision's vectors). It also builds the compact, low-power and
dense derivatives and the speed grade through detailed placement, each with its
floorplan check, the early sign-off run and the spare distance check, and checks
that the dense derivative's RTL is the second revision's. The second revision's layout is not in CI: it
starts from the routed base, which CI does not build. Other targets:

| Target | Result |
|---|---|
| `make signoff` | both revisions, the three derivatives and the speed grade to GDS, the hand-off views, the full sign-off of the base, of the second revision against the base, of its metal-only stage against the clamp stage, of each derivative and of the speed grade, and the project's own checks (`SIGNOFF_FLAGS=--release` for the release bars); it runs two jobs side by side whatever `-j` make gets (`SIGNOFF_JOBS`), and ends with each sign-off's verdict, lock check and peak memory. The sign-offs run in two lanes, one run at a time in each: the base, the second revision and its metal-only stage in one (19.8 to 22.6 GB at their peaks in release 1.5), the speed grade and the compact, low-power and dense derivatives in the other (16.6 to 17.4 GB). Two side by side therefore peaked at 40.0 GB at most, which leaves about 7 GB of the developers' 47 GB machine (15 cores); the whole run took 173 minutes. The clone must sit beside the locked files, so that each run compares the lock itself |

| `make views` | database, GDS, abstract LEF, Liberty and SPEF for each corner, netlist and SDC of each revision, derivative and the speed grade, in `build/views/base/`, `build/views/eco/`, `build/views/compact/`, `build/views/lowpower/`, `build/views/fast/` and `build/views/dense/` |
| `make compact` | the compact derivative to GDS (its layout in `build/compact_layout/`); `make compact-place` through detailed placement |
| `make lowpower` | the low-power derivative to GDS (its layout in `build/lowpower_layout/`); `make lowpower-place` through detailed placement; `make lowpower-power` its power by group and unit and its cells by origin |
| `make lowpower-unit`, `make lowpower-bench`, `make lowpower-lockstep`, `make lowpower-gates-negative` | the unit tests and bench runs on its patched copy, its tracking unit against the compact derivative's in lock step, and each clock gate's assertion on a spoiled copy |
| `make dense` | the dense derivative to GDS (its layout in `build/dense_layout/`); `make dense-place` through detailed placement; `make dense-power` its power by group and unit and its cells by origin; `make dense-repair` its repair and hold cells by cause and net against the target of 22,000 |
| `make dense-channels`, `make compact-channels` | each channel's routing demand and cell area from the layout's global routes |
| `make dense-hold-correlation`, `make compact-hold-correlation` | every endpoint's hold slack near the margin with the flow's parasitics and with sign-off's, and their spread |
| `make scan-enable-timing` | scan_en's fall and rise against the 40 ns shift period on every routed layout, with sign-off's parasitics |
| `make fast` | the 90 MHz speed grade to GDS (its layout in `build/fast_layout/`); `make fast-place` through detailed placement; `make fast-power` its power by group and unit and its cells by origin |
| `make fast-unit`, `make fast-bench`, `make fast-bench-negative`, `make fast-lockstep`, `make fast-rtl-equivalence` | the unit tests and bench runs at 11.11 ns on its patched copy, its own rate_edge case on a spoiled copy, its tracking unit against the compact derivative's in lock step, and its changed modules proved equal to the compact derivative's |
| `make clock-tree` | clock buffers, insertion delay and skew of every configuration, and both clocks' arrivals at every crossing register pair, on their sign-off parasitics; the dense derivative's crossings must stay within 0.2 ns |
| `make eco` | the second revision: the clamp stage on the routed base (its layout in `build/eco_clamp/`), then the metal-only ID stage on that (the final layout in `build/eco_layout/`) |
| `make eco-equivalence` | the final second revision's netlist proved equal to the patched RTL |
| `make bench`, `make bench-four-state` | every testbench run in Verilator or in the four-state simulator |
| `make bench-id-negative` | each revision's bench on the other revision's vectors, which must fail on ID |
| `make eco-bench`, `make eco-unit`, `make eco-verify` | the same on the patched copy of the second revision |
| `make unit`, `make unit-negative` | unit tests against the reference model, and their checks on spoiled copies |
| `make lanes3` | the three-lane run (review finding R6) |
| `make cases`, `make eco-cases` | the testbench vectors of each revision from the reference model |
| `make loop-stages` | the loop's per-stage slack from the sign-off runs of both revisions, the three derivatives and the speed grade |
| `make place` | synthesis through detailed placement |

The project needs the sign-off command `signoff` (version 1.6d) on the path,
the sky130A PDK with sky130_fd_sc_hd and sky130_sram_macros under
`$PDK_ROOT`, Verilator, Yosys, OpenROAD (with `sta`) and KLayout, Python 3
with NumPy, and the synthesis, layout, simulation and equivalence tools that
[tools/README.rst](tools/README.rst) lists with their versions and steps.
Only SIGNOFF PASS from `signoff` counts as signed off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL of the base revision, one module per file; SRAMs, clock gates and reset synchronizers behind wrappers |
| `eco/` | the second revision: patches of the RTL, constraints, bench and tests, and the cut modules of the clamp stage |
| `lowpower/` | the low-power derivative: patches of the RTL (one per clock gate measure) and of the unit tests, applied after those of `eco/` |
| `fast/` | the 90 MHz speed grade: patches of the RTL (the loop's shorter sums), constraints, design description and clamp unit test, applied after those of `eco/` |
| `dense/` | the dense derivative: the patch of its layout constraints (scan_en against the shift period), applied after those of `eco/` |
| `tb/` | top-level testbench |
| `model/` | reference model of both revisions and the vector generator |
| `tests/` | generated vectors (`cases/`, `cases/eco/`, the speed grade's `cases/fast/`), unit tests, the three-lane and four-state benches, the lock-step test of the low-power derivative and the speed grade, and the speed grade's RTL proof |
| `constraints/` | SDC by mode |
| `flow/` | layout stages, the clamp and metal-only stages of the second revision, the closure stage, and settings (the derivatives' in `settings_compact.tcl`, `settings_lowpower.tcl` and `settings_dense.tcl`, the speed grade's in `settings_fast.tcl`) |
| `scripts/` | project checks and layout support scripts |
| `tools/` | tool-specific scripts and make includes |
| `signoff/` | sign-off configuration of the base, the second revision, its metal-only stage, the three derivatives and the speed grade, locked limits, generated IR feed points and the pending list |
| `doc/` | specification, interface, review table, integration notes, the loop's final structure |
| `runs/` | the runs table, the sign-off figures and the records of runs that decided something |
