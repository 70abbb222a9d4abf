# alstonite-pcd

The slow-time processor of a four-receiver 77 GHz corner radar, on IHP SG13G2 for AEC-Q100 Grade 1 at 125 MHz (8.0 ns at the slow corner, 1.08 V, 125 C).
Each receiver's range-FFT stream enters a hardened partition (`rx_channel`, placed four times) that strips the per-chirp quad-phase code, turns the 64 x 64 frame corner-wise in four 512x64 SRAMs, runs a windowed 64-point radix-4 Doppler FFT in block floating point, takes a noise floor per range bin and extracts up to 16 targets per range bin by CLEAN.
The top (`slowtime`) sequences frames, generates the random chirp codes, normalizes each receiver's targets by its floor, sums the enabled receivers, thresholds the sum and writes 32-bit detection records into two double-buffered 256x32 SRAMs drained by the chip's DMA.
From release 1.2 a receiver can be left out of detection with CHANNEL_ENABLE, a change made as a functional ECO on the routed top of release 1.1.

![Routed top level of release 1.2: four partitions in a row along the south edge, the strip with the two record SRAMs at its west end along the north edge](doc/slowtime_eco1_routed.png)

Release 1.2 (commit 00b18ec, doc/release.rst) is signed off: one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit rebuilds the partition and the frozen top of release 1.1 bit for bit, applies the ECO, and gives SIGNOFF PASS for the partition, the frozen top and the ECO; every project check passes on the ECO's layout and the patched RTL, every hand-off check passes, and `signoff/pending` is empty (runs/whole_signoff_4.rst, runs/handoff_5.rst).
The frozen design's RTL is that of release 1.1; the change is the patch set under `eco/channel_enable/`.

## Targets and measured results

All figures come from whole sign-off 4, the release run of commit 00b18ec, unless the last column names another run. "Top" is the ECO's top of release 1.2, and the frozen top of release 1.1 is given where it differs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner with 5% OCV, 4% aging and 240 ps setup uncertainty | 8.0 ns | partition setup +0.628 ns, hold +0.090 ns; top setup +0.434 ns, hold +0.057 ns (frozen top +0.691, +0.080); both modes, slow, typical and fast | whole sign-off 4 |
| Flat timing across both levels | 8.0 ns | setup +0.433 ns, hold +0.056 ns; both modes at the slow and fast corners | whole sign-off 4 (`make check-flat`) |
| Frame time x lanes | at most 144,000 | 62,761 x 2 = 125,522; with one receiver left out 62,753 against 62,762 | bench `+test=workload`, `+test=channel_enable` |
| Frame tail, last `rfft_ready` rise to first `det_valid` | at most 97 cycles (specification, Cycle budget) | 92 in the bench; 97 in the sweep with one peak per range bin | bench, `make check-tail` |
| Lanes P | 2 to 4 | 2 (P = 4 is 48% over the partition's area budget) | runs/trial_synthesis.rst |
| Partition utilization | 66% | 63.51% routed in the frozen 1236.00 x 1236.06 um outline | whole sign-off 4 |
| Cells | about 28,000 a partition and 18,000 in the top, about 130,000 in all (the specification now plans the measured counts, see its Levels and sizes) | synthesized 19,926 and 11,973; routed 24,330 and 18,323, so 4 x 24,330 + 18,323 = 115,643 in all (the locked `cells` figures, 56,000 and 36,000, are ceilings on each level's synthesized cells) | whole sign-off 4 |
| Die area | at most 7 mm2 | 4974.24 x 1394.82 um = 6.938 mm2 | whole sign-off 4 |
| Channels between partitions | at most 30 um | 10.08 um | floorplan check |
| Static IR drop per rail, partition | 2% | VDD 0.09%, VSS 0.06% | whole sign-off 4 |
| Static IR drop per rail, top, fed at the TopMetal2 strap ends | 1% | VDD 0.31%, VSS 0.29% | whole sign-off 4 |
| Static IR drop per rail, both levels added | 3% | VDD 0.40%, VSS 0.35% | whole sign-off 4 (doc/integration.rst) |
| Maximum transition | 1.0 ns data, 0.5 ns clock | no pin over at either level | whole sign-off 4 |
| DRC and LVS | clean | 0 markers and LVS passing for the partition, the frozen top and the ECO, each in its own run. The top's DRC and LVS take `rx_channel` as a black box that passed in the partition's own run, so the kit's rules across a partition's edge and metal density are unchecked (doc/integration.rst, DRC and LVS) | whole sign-off 4 |
| Top wiring over the partitions | none on Metal1 to Metal5 | 0 top nets inside a partition outline | floorplan check |
| Global route | no gcell over capacity | 0 at both levels; the ECO's incremental route is not measured | flow route stage |
| RTL to final netlist | equal | sign-off's comparisons pass; the routed netlists are proved equal to the RTL, the ECO's to the patched RTL | whole sign-off 4 |
| Clock trunks on Metal4/Metal5 at double width and spacing | every trunk net | trunk report passes on the partition and the ECO's top | whole sign-off 4 (`make trunk-report`) |
| ECO against the frozen top | ports, pins, outline, placement and clock tree unchanged but for listed cells | 260 cells added, 72 removed, 0 moved, 688 nets rerouted, [frozen] passing; abstract unchanged byte for byte | whole sign-off 4, hand-off 5 |
| Hand-off models against the routed block | 0.025 ns optimism at most | inputs within 0.001 ns at the pins | hand-off 5 |
| Power (workload, typical) | | 16.1 mW each partition, 79.4 mW in all | whole sign-off 4 |
| Coverage, lines and branches | 90% | 95.2% and 90.9% (partition), 96.9% and 93.7% (top) | whole sign-off 4 |
| Mutants, all and control | 85% and 70% | partition 28 of 30 and 20 of 20; top 27 of 30 and 19 of 20 | whole sign-off 4 |

## Status

Closed:

- Specification, interface, bit-exact model, RTL of both levels and the self-checking testbench, passing at both levels on the RTL and on both netlists from random starts.
- Synthesis, floorplan, power grid, scan, clock trees, routing and GDS at both levels, rebuilt by `make` from a clean checkout, and the ECO of release 1.2 on top.
- Release 1.2: whole sign-off of commit 00b18ec with the release bars, SIGNOFF PASS for the partition, the frozen top and the ECO, every project check and every hand-off check passing, `signoff/pending` empty (runs/whole_signoff_4.rst, runs/handoff_5.rst).
- Receiver enable: specified (doc/interface.rst, Receiver enable), reviewed twice with twelve findings closed (doc/design_review.rst, Release 1.2), tested by two new runs checked against the patched model (doc/verification.rst), and made as an ECO that moves only the 13 changed registers' cones and nine new registers (runs/slowtime_eco1_1.rst).
- The partition's two test gaps of release 1.1 now have tests, each seen failing on its mutant (doc/verification.rst, Partition mutants).
- Flat timing on the kit's cell Liberty 0.1.4 on the release 1.2 layouts: no endpoint misses (runs/liberty_revision_2.rst).

Open: nothing stands in `signoff/pending`.

Weaknesses that are not misses:

- The top's DRC and LVS treat the partition as a black box, and neither level checks metal density (doc/integration.rst, DRC and LVS).
- The ECO cost the top 0.26 ns of setup and 23 ps of hold (runs/slowtime_eco1_1.rst), and its incremental global route writes no congestion report.
- Two faults of the new logic show at no port, and the bench accepts either outcome of a CHANNEL_ENABLE write that a core reset meets before `reg_ack` (doc/verification.rst).
- The top's IR run draws each partition's current at the middle of its TopMetal1 pins, so the top's figure at the partition pins is an estimate (runs/ir_hierarchy_1.rst).
- The frame tail sweep models the CLEAN engines rather than running the partitions, and ties every receiver on (doc/verification.rst).
- The integration tables written by `scripts/handoff/figures.py` are still release 1.1's; the integration notes' Release 1.2 section gives what changed.

## Hand-off views

After `make signoff`, `make handoff` writes `build/handoff/` from the ECO's top (GDS, netlists, LEF abstract, Liberty models of both modes at three corners, SPEF of both levels, SDC, the Grade 1 set-up and a manifest with checksums) and `make check-handoff` checks it. doc/integration.rst is the integrator's note.

CI (`make ci`) holds every closed figure above: the flow report check fails on any negative slack, router marker or gcell over capacity that `signoff/pending` does not list, the floorplan check fails on a routed partition over 66% or a top input whose cells stand over 200 um from its pin, and the flat timing and trunk steps must pass outright unless their rows stand.

## Building and testing

Tools that the project needs: the `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Yosys and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

Test command (CI runs it through `.ci/run`):

    make ci

It runs the model's self-checks, the case check, `signoff run --only lock,design,bench,coverage,mutants` for the partition, the frozen top and the ECO (beside the flow), the flow at full size through detailed routing at both levels, the check that the frozen layouts equal release 1.1's, the ECO stage, the flow report check against `signoff/pending`, `signoff run --early` on both placed designs and the ECO's layout, the flat timing check on both routed levels, equivalence of the synthesized partition and of both routed netlists, and the floorplan, scan shift, four-state, frame tail and trunk checks, and ends with one line of passes and failures.

Other targets: `make` (every layout: partition, frozen top, its check against release 1.1, ECO), `make signoff` (all of these to GDS, the sign-off command on the partition, the frozen top and the ECO, and every project check), `make eco-sources`, `make eco-synth`, `make eco`, `make check-frozen`, `make check-handoff-lef`, `make handoff` and `make check-handoff` (the hand-off folder `build/handoff/` from the signed-off build, and its checks), `make rx_channel-gds slowtime-gds` (layout to GDS), `make pictures`, `make check-floorplan`, `make check-scan`, `make check-fourstate`, `make check-tail`, `make trunk-report`, `make check-flat`, `make equiv-final-rx_channel equiv-final-slowtime`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `rx_channel/`, `slowtime/`, `generated/` ROMs (written by `model/gen_roms.py`) |
| `model/` | bit-exact reference model and its self-checks |
| `tb/`, `tests/` | testbench, case generator and generated cases |
| `eco/` | patches of release 1.2 (RTL, model, testbench, cases), the changed registers and the frozen layouts' checksums |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-level setup, floorplan, power grid, clock and ECO scripts |
| `scripts/` | Grade 1 set-up, GDS stream, project checks, CI runner |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification and notes (reStructuredText, start at `doc/index.rst`) |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |
