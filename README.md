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
frequency word to the Doppler window. The clamp is an ECO on the routed base,
and the ID is changed after it by a metal-only change. Four derivatives follow
(compact, low-power, dense, and two-lane with two search lanes and eight
macros), as does a 90 MHz speed grade of the compact one. Each is described in
[Configurations](doc/configurations.rst).

<img src="doc/images/layout.png" alt="Routed base layout" width="450">

The routed base layout shows the capture buffer in the west column, the FFT
banks and lane accumulators in the upper row, the loop filter below the
keep-out at the northeast corner and the AXI registers at the south edge.

## Targets and results

The design was changed after release 1.6 by the tracking mends (the FLL's
error from the derotated samples, the residual stop on sample nR, P in 17
bits), and every configuration was laid out again. The figures come from the
record sign-off runs of each layout's commit: base and dense derivative
`19652f9` (the later flow changes reproduce their routed DEFs bit for bit),
second revision `dc5812f` (the ECO on the mended base, see
[The late change on the mended base](runs/late_change.rst)), compact
derivative `a2a5239`, speed grade `efcad52`, low-power derivative `4d3671f`
and two-lane derivative `97863f8` (see [Tracking mends](runs/tracking_mends.rst)).
The release run on a fresh clone of `1575e9a` rebuilt every layout bit for bit
and gave each of these figures again.
Figures on SRAM paths, and power, are estimates, because the SRAMs have a
typical view only.

| Target | Spec | Base | Second | Compact | Low-power | Speed grade | Dense | Two-lane |
|---|---|---|---|---|---|---|---|---|
| Acquisition (cycles) | ≤ 28,000 (two-lane 44,640) | 27,141 | 27,141 | 27,141 | 27,141 | 27,141 | 27,141 | 43,525 |
| Setup at 78 MHz (speed grade 90 MHz), functional (ns) | met | +1.036 | +0.617 | +1.004 | +0.300 | +0.197 | +0.510 | +0.997 |
| Hold (ns) | met | +0.172 | +0.035 | +0.233 | +0.202 | +0.198 | +0.133 | +0.118 |
| Power (mW) | low-power ≤ 100 | 112.3 | 112.4 | 115.1 | 89.9 | 130.7 | 114.9 | 97.8 |
| Die (um2) | 3:2 outline | 6,496,466 | 6,496,466 | 4,909,228 | 4,909,228 | 4,938,180 | 4,546,900 | 3,903,589 |
| Late change (cells added + moved) | ≤ 250 | n/a | 245 + 0 | n/a | n/a | n/a | n/a | n/a |
| Sign-off | SIGNOFF PASS | PASS | PASS | PASS | OPEN (mutants, as listed) | PASS | PASS | PASS |

The release 1.6 table, for the design before the mends, is in
[Targets and results](doc/results.rst).

## Status

Release 1.6 is commit `a474819` (all configurations but the low-power
derivative SIGNOFF PASS). The current design is not released. Its release
run, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of `1575e9a`
([Release sign-offs](runs/release.rst)), gave SIGNOFF PASS under the release
bars for all eight configurations but the low-power derivative (FAIL on its
listed mutant bar), and every project check passed but one step of the
build: the second revision's hand-off views, whose make target still read
the folder of that revision's earlier own layout. The target is mended at
`59e1565` and wrote those views from the same build folder, but no release
run was made after the mend.

- Base, compact derivative, speed grade, dense and two-lane derivatives:
  SIGNOFF PASS in record runs on their current layouts.
- Second revision: the clamp is the ECO on the mended base's routed
  database, 245 cells added inside the loop-filter and AXI register regions
  and none moved, with the ID changed after it on metal alone. Its sign-off
  holds pins, outline, clock tree and placement to the base (the three new
  flip-flops excepted) and the goal of at most 250 cells added or moved:
  SIGNOFF PASS, with its worst hold path (+0.035 ns) on the change's own
  irq_enable[6]. The metal-only ID stage's own sign-off against the clamp
  stage (no cell added, removed, moved or resized) gives SIGNOFF PASS too.
- Low-power derivative: SIGNOFF OPEN. Its DRC miss (ct.1_b at four merged
  contacts) is mended by the detailed routing stage, which keeps router
  contacts off li1 ports that the platform's LEF lists without their cell's
  contact ([hidden contacts](runs/hidden_contacts.rst)), and drc passes. Its
  mutant bar stays open as listed in `signoff/pending` (25 of 30 caught).
- Two-lane derivative: the search's merge counter is now as wide as two
  lanes need, so its RTL no longer reads past the lane buses, and its final
  netlist is proved equal to its RTL (`make lanes2-equivalence`, EQUIVALENT)
  with no exception for unknowns. Its clk_axi balance now legalizes each
  delay cell before it measures, and the crossings read -0.144 to 0.055 ns
  and -0.018 to 0.156 ns at the slow corner on sign-off's parasitics, within
  the 0.2 ns bound.
- Final netlists are proved equal to their RTL with no exception for
  unknowns of the RTL: the second revision's (`make eco-equivalence`) and
  those of the four derivatives and the speed grade, each EQUIVALENT in the
  release run on `1575e9a`, and the base's placed netlist in CI.
- The open points of release 1.5 (mutant survivors, the low-power
  derivative's mutant bar, routing shortfalls of the dense and two-lane
  derivatives, the equivalence points on random cycles) are listed in
  [Releases](doc/releases.rst) with that release's figures. Since then the
  clamp's cells and the second revision's proof have changed as above; the
  other points' figures were not measured again on these layouts.
- FLL noise at low SNR and the frozen outline's 45.17% utilization are noted
  in the [specification](doc/specification.rst).

## Building and testing

| Target | Result |
|---|---|
| `make ci` | the CI run, with the base, the four derivatives and the speed grade through detailed placement |
| `make signoff` | both revisions, the four derivatives and the speed grade to GDS with their hand-off views, sign-off and the project's checks (`SIGNOFF_FLAGS=--release` for the release bars) |
| `make eco` | the second revision: the ECO on the routed base and the metal-only ID stage, to GDS |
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
