# Carrier recovery block

`carrier_recovery` acquires and tracks the carrier of one circular polarization
in a deep-space ground-station receiver. It captures a 2,048-sample window,
searches 32 Doppler-rate hypotheses over the window's spectra in four parallel
lanes, hands the winner to an NCO and then tracks with an FLL-aided PLL.
Symbols leave on a valid-only stream, and an AXI4-Lite slave carries
configuration, status and the result. It is one flat sky130hd block at 78 MHz
with about 45,850 cells and ten SRAM macros, and the receiver chip carries two
instances.

The base revision is the frozen design. The second revision clamps the NCO
frequency word to the Doppler window. It was an ECO on the routed base up to
release 1.6, and is now laid out from its own RTL with the base's stages,
settings and outline. Four derivatives follow (compact, low-power, dense, and
two-lane with two search lanes and eight macros), as does a 90 MHz speed grade
of the compact one. Each is described in
[Configurations](doc/configurations.rst).

<img src="doc/images/layout.png" alt="Routed base layout" width="450">

The routed base layout shows the capture buffer in the west column, the FFT
banks and lane accumulators in the upper row, the loop filter below the
keep-out at the northeast corner and the AXI registers at the south edge.

## Targets and results

The design was changed after release 1.6 by the tracking mends (the FLL's
error from the derotated samples, the residual stop on sample nR, P in 17
bits), and every configuration was laid out again. This round's figures come
from the record sign-off runs of each layout's commit: base and dense
derivative `19652f9` (the later flow changes reproduce their routed DEFs bit
for bit), second revision `407e835`, compact derivative `a2a5239`, speed
grade and low-power derivative `efcad52`, two-lane derivative `af8f415`
(see [Tracking mends](runs/tracking_mends.rst)). Figures on SRAM paths, and power,
are estimates, because the SRAMs have a typical view only.

| Target | Spec | Base | Second | Compact | Low-power | Speed grade | Dense | Two-lane |
|---|---|---|---|---|---|---|---|---|
| Acquisition (cycles) | ≤ 28,000 (two-lane 44,640) | 27,141 | 27,141 | 27,141 | 27,141 | 27,141 | 27,141 | 43,525 |
| Setup at 78 MHz (speed grade 90 MHz), functional (ns) | met | +1.036 | +0.860 | +1.004 | +0.350 | +0.197 | +0.510 | +0.593 |
| Hold (ns) | met | +0.172 | +0.220 | +0.233 | +0.182 | +0.198 | +0.133 | +0.129 |
| Power (mW) | low-power ≤ 100 | 112.3 | 112.5 | 115.1 | 89.9 | 130.7 | 114.9 | 98.2 |
| Die (um2) | 3:2 outline | 6,496,466 | 6,496,466 | 4,909,228 | 4,909,228 | 4,938,180 | 4,546,900 | 3,903,589 |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | FAIL (drc; mutants open) | PASS | PASS | PASS |

The release 1.6 table, for the design before the mends, is in
[Targets and results](doc/results.rst).

## Status

Release 1.6 is commit `a474819` (all configurations but the low-power
derivative SIGNOFF PASS). The current design is not released:

- Base, second revision, compact derivative, speed grade, dense derivative
  and two-lane derivative: SIGNOFF PASS in record runs on this
  round's layouts.
- Second revision: laid out from its patched RTL with the base's pin
  shapes and outline, which its sign-off holds frozen. The ECO limit of 250
  cells does not apply to a new layout and is not met by it; the ECO's
  scripts stay in the tree and run at `a474819`. Its final netlist is proved
  equal to its RTL (`make eco-equivalence`), as is the base's placed
  netlist, with no exception for unknowns of the RTL.
- Low-power derivative: SIGNOFF FAIL in its record run. DRC rule ct.1_b
  (mcon longer than 0.17 um) failed at four markers, two merged contacts
  inside two sdfstp_1 loop-filter registers, where a router via had
  overlapped a cell contact that the platform's LEF leaves out of a SET_B
  port. Its detailed routing now keeps router contacts off such ports
  ([hidden contacts](runs/hidden_contacts.rst)). On the new layout, partial
  sign-off runs pass drc with no marker, and the timing, layout, LVS and
  netlist checks, with setup +0.300 ns, hold +0.202 ns and 89.92 mW. The
  full sign-off and its record figures are not yet run. Its mutant bar
  stays open as listed (25 of 30 caught).
- Release run (`make signoff SIGNOFF_FLAGS=--release` on a fresh clone of
  `62eda9c` beside the locked files, 151 minutes): every routed DEF matched
  its record layout, every run compared the lock and passed it, and every
  record figure was reproduced. Base, second revision, compact derivative,
  speed grade, dense and two-lane derivatives: SIGNOFF PASS under the
  release bars. Low-power derivative: SIGNOFF FAIL (mutants, drc). Two of
  the project's own checks failed, so this run is not a release:
  - `lanes2-equivalence`: the two-lane derivative's final netlist against its
    RTL is INCONCLUSIVE at the 900 s budget (46 compare points undecided),
    and again at 2,700 s in a run outside the release on the same layout.
    Sign-off's own equivalence check of that netlist passes.
  - `clock-tree`: the two-lane derivative's clock arrival difference at the
    crossing register pairs reaches 0.258 ns (clk_axi to clk_core) and
    -0.254 ns (clk_core to clk_axi) against the dense derivative's bound of
    0.2 ns, at the slow corner; its setup and hold at the crossings are met.
  Every other project check passed in that run.
- Two-lane derivative since the release run: its tree builder keeps its
  cells within 400 um, and the crossings read 0.033 to 0.174 ns and -0.172
  to -0.101 ns at the slow corner on sign-off's parasitics, within the
  0.2 ns bound. Sign-off's timing checks pass on that layout (setup
  +0.565 ns, hold +0.143 ns), but its full sign-off has not been run, so
  the table's two-lane column is still that of `af8f415`. The equivalence
  proof of its final netlist stays inconclusive, as does that of its
  synthesized netlist: the two-lane RTL reads past the end of the lane
  buses in the search's merge, which gives x, and the cure is in that RTL
  (listed in `signoff/pending`).
- Earlier open points (mutant survivors, the low-power derivative's mutant
  bar, routing shortfalls of the dense and two-lane derivatives, the
  equivalence points on random cycles) are listed in
  [Releases](doc/releases.rst) and still stand.
- FLL noise at low SNR and the frozen outline's 45.17% utilization are noted
  in the [specification](doc/specification.rst).

## Building and testing

| Target | Result |
|---|---|
| `make ci` | the CI run, with the base, the four derivatives and the speed grade through detailed placement |
| `make signoff` | both revisions, the four derivatives and the speed grade to GDS with their hand-off views, sign-off and the project's checks (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make eco` | the second revision to GDS from its patched RTL |
| `make views` | the hand-off views in `build/views/` |
| `make place` | synthesis through detailed placement |
| `make bench`, `make unit` | the testbench and the unit tests |

The machine needs the `signoff` command (version 1.6d), which is the sign-off
tool that the project needs, the sky130A PDK with sky130_fd_sc_hd and
sky130_sram_macros under `$PDK_ROOT`, Verilator, Yosys, OpenROAD (with `sta`), KLayout and
Python 3 with NumPy. Only SIGNOFF PASS from `signoff` counts as signed off.
Every target is listed in [Building and testing](doc/building.rst).

Synthesis, the router, the simulator and the equivalence check are named, with
their versions and steps, in [tools/README.rst](tools/README.rst). The design
is described in the [specification](doc/specification.rst), the
[interface](doc/interface.rst), the [integration notes](doc/integration.rst),
the [design review](doc/design_review.rst) and the
[loop structure](doc/loop_structure.rst), and the runs in [runs/](runs/runs.rst).
