# alstonite-pcd

The slow-time processor of a four-receiver 77 GHz corner radar, on IHP SG13G2 for AEC-Q100 Grade 1 at 125 MHz (8.0 ns at the slow corner, 1.08 V, 125 C).
Each receiver's range-FFT stream enters a hardened partition (`rx_channel`, placed four times) that strips the per-chirp quad-phase code, turns the 64 x 64 frame corner-wise in four 512x64 SRAMs, runs a windowed 64-point radix-4 Doppler FFT in block floating point, takes a noise floor per range bin and extracts up to 16 targets per range bin by CLEAN.
The top (`slowtime`) sequences frames, generates the random chirp codes, normalizes each receiver's targets by its floor, sums the four, thresholds the sum and writes 32-bit detection records into two double-buffered 256x32 SRAMs drained by the chip's DMA.

![Routed top level: four partitions in a row along the south edge, the strip with the two record SRAMs at its west end along the north edge](doc/slowtime_routed.png)

Release 1.1 (commit 2b0e9b1, doc/release.rst) is signed off: one `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit gives SIGNOFF PASS at both levels, every project check of the run passes (flat timing, trunk report, scan shift, four-state, frame tail, floorplan and the routed netlists' equivalence), every hand-off check passes, and `signoff/pending` is empty (runs/whole_signoff_3.rst, runs/handoff_4.rst).
The RTL is frozen at commit f030d2a.

## Targets and measured results

All figures come from whole sign-off 3, the release run of commit 2b0e9b1, unless the last column names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at the slow corner with 5% OCV, 4% aging and 240 ps setup uncertainty | 8.0 ns | partition setup +0.628 ns, hold +0.090 ns; top setup +0.691 ns, hold +0.080 ns; both modes, slow, typical and fast | whole sign-off 3 |
| Flat timing across both levels | 8.0 ns | setup +0.627 ns, hold +0.080 ns; both modes at the slow and fast corners | whole sign-off 3 (`make check-flat`) |
| Frame time x lanes | at most 144,000 | 62,761 x 2 = 125,522 | bench `+test=workload` |
| Frame tail, last `rfft_ready` rise to first `det_valid` | at most 97 cycles (specification, Cycle budget) | 92 in the bench; 97 in the sweep with one peak per range bin | bench, `make check-tail` |
| Lanes P | 2 to 4 | 2 (P = 4 is 48% over the partition's area budget) | runs/trial_synthesis.rst |
| Partition utilization | 66% | 63.51% routed in the frozen 1236.00 x 1236.06 um outline (66.91% in release 1.0) | whole sign-off 3 |
| Cells | about 28,000 a partition and 18,000 in the top, about 130,000 in all | synthesized 19,926 and 11,967; routed 24,330 and 18,135, so 4 x 24,330 + 18,135 = 115,455 in all (the locked `cells` figures, 56,000 and 36,000, are ceilings on each level's synthesized cells) | whole sign-off 3 |
| Die area | at most 7 mm2 | 4974.24 x 1394.82 um = 6.938 mm2 | whole sign-off 3 |
| Channels between partitions | at most 30 um | 10.08 um | floorplan check |
| Static IR drop per rail, partition | 2% | VDD 0.09%, VSS 0.06% | whole sign-off 3 |
| Static IR drop per rail, top, fed at the TopMetal2 strap ends | 1% | VDD 0.31%, VSS 0.28% | whole sign-off 3 |
| Static IR drop per rail, both levels added | 3% | VDD 0.40%, VSS 0.35% | whole sign-off 3 (doc/integration.rst) |
| Maximum transition | 1.0 ns data, 0.5 ns clock | no pin over at either level | whole sign-off 3 |
| DRC and LVS | clean | 0 markers and LVS passing at each level in its own run. The top's DRC and LVS take `rx_channel` as a black box that passed in the partition's own run, so the kit's rules across a partition's edge and metal density are unchecked (doc/integration.rst, DRC and LVS) | whole sign-off 3 |
| Top wiring over the partitions | none on Metal1 to Metal5 | 0 top nets inside a partition outline; the partition's abstract blocks Metal1 to Metal5 | floorplan check |
| Global route | no gcell over capacity | 0 at both levels | flow route stage |
| RTL to final netlist | equal | sign-off's comparison passes at both levels; the routed netlists are also proved equal to the RTL (`make equiv-final-rx_channel equiv-final-slowtime`) | whole sign-off 3 |
| Clock trunks on Metal4/Metal5 at double width and spacing | every trunk net | trunk report passes at both levels | whole sign-off 3 (`make trunk-report`) |
| Hand-off models against the routed block | 0.025 ns optimism at most | inputs within 0.001 ns at the pins, and within 0.003 ns with the sign-off driver on the model's pins | hand-off 4 |
| Power (workload, typical) | | 16.1 mW each partition, 79.3 mW in all | whole sign-off 3 |
| Coverage, lines and branches | 90% | 95.2% and 90.9% (partition), 96.8% and 93.6% (top) | whole sign-off 3 |
| Mutants, all and control | 85% and 70% | partition 28 of 30 and 19 of 20; top 27 of 30 and 19 of 20 | whole sign-off 3 |

## Status

Closed:

- Specification, interface, bit-exact model, RTL of both levels and the self-checking testbench, passing at both levels on the RTL and on both netlists from random starts.
- Synthesis, floorplan, power grid, scan (four chains per partition, four in the strip), clock trees, routing and GDS at both levels, rebuilt by `make` from a clean checkout.
- Release 1.1: whole sign-off of commit 2b0e9b1 with the release bars, SIGNOFF PASS at both levels, every project check and every hand-off check passing, `signoff/pending` empty (runs/whole_signoff_3.rst, runs/handoff_4.rst).
- Partition utilization: synthesis lets constant and equal registers go and runs at high effort, and tie cells serve eight loads each, which takes the routed partition from 66.91% to 63.51% with the RTL unchanged (runs/rx_channel_area_4.rst). A register inventory and trial RTL reductions are recorded but not taken (runs/rx_channel_area_5.rst).
- Hand-off models: the 0.055 ns miss at the `host_clk` inputs came from 790 um of wire behind the pin, which a Liberty pin lumps. The clock and every top input now enter a buffer next to the pin, and the check compares the models at the pins and checks the pin loads (runs/handoff_3.rst, runs/handoff_4.rst).
- The top's record SRAMs stand at the west end of the strip, the partition's abstract blocks Metal1 to Metal5 over its outline, and no top wire lies over a partition (runs/slowtime_floorplan_2.rst).
- Flat timing counts the top's port budgets from the top's own reference register and reads the sign-off cell Liberty (runs/flat_timing_4.rst).
- The flow's post-route timing, repair and ECO read the sign-off RC corners (runs/flow_signoff_agreement_1.rst).

Open: nothing stands in `signoff/pending`.

Weaknesses that are not misses:

- The top's DRC and LVS treat the partition as a black box, and neither level checks metal density, so the kit's rules never see a partition's edge together with the top's shapes (doc/integration.rst, DRC and LVS).
- Synthesis reads the kit's cell Liberty (revision 0.1.4) and the router and sign-off the platform's (0.1.3). Flat timing on the kit's revision met on release 1.0 with 7 ps of setup and was not rerun (runs/liberty_revision_1.rst).
- The top's IR run draws each partition's current at the middle of its TopMetal1 pins, so the top's figure at the partition pins is an estimate (runs/ir_hierarchy_1.rst).
- The frame tail sweep models the CLEAN engines rather than running the partitions (doc/verification.rst).
- Two of the partition's surviving mutants mark gaps in the tests; the cases that would catch them are described in doc/verification.rst for the next testbench.

## Hand-off views

After `make signoff`, `make handoff` writes `build/handoff/` (GDS, netlists, LEF abstract, Liberty models of both modes at three corners, SPEF of both levels, SDC, the Grade 1 set-up and a manifest with checksums) and `make check-handoff` checks it. doc/integration.rst is the integrator's note.

CI (`make ci`) holds every closed figure above: the flow report check fails on any negative slack, router marker or gcell over capacity that `signoff/pending` does not list, the floorplan check fails on a routed partition over 66% or a top input whose cells stand over 200 um from its pin, and the flat timing and trunk steps must pass outright unless their rows stand.

## Building and testing

Tools that the project needs: the `signoff` command (the project's sign-off), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, OpenROAD, KLayout, Verilator, Yosys and Python 3, with the IHP SG13G2 kit in `$PDK_ROOT` and OpenROAD-flow-scripts' platform files in `$FLOW_HOME`.

Test command (CI runs it through `.ci/run`):

    make ci

It runs the model's self-checks, the case check, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow at full size through detailed routing at both levels, the flow report check against `signoff/pending`, `signoff run --early` on both placed designs, the flat timing check on both routed levels, equivalence of the synthesized partition and of both routed netlists, and the floorplan, scan shift, four-state, frame tail and trunk checks, and ends with one line of passes and failures.

Other targets: `make signoff` (both levels to GDS, the sign-off command on the partition and then on the top, and every project check), `make handoff` and `make check-handoff` (the hand-off folder `build/handoff/` from the signed-off build, and its checks), `make rx_channel-gds slowtime-gds` (layout to GDS), `make pictures`, `make check-floorplan`, `make check-scan`, `make check-fourstate`, `make check-tail`, `make trunk-report`, `make check-flat`, `make equiv-final-rx_channel equiv-final-slowtime`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `rx_channel/`, `slowtime/`, `generated/` ROMs (written by `model/gen_roms.py`) |
| `model/` | bit-exact reference model and its self-checks |
| `tb/`, `tests/` | testbench, case generator and generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | Tcl flow library and per-level setup, floorplan, power grid, clock and ECO scripts |
| `scripts/` | Grade 1 set-up, GDS stream, project checks, CI runner |
| `signoff/` | sign-off configurations, locked limits, pending list |
| `doc/` | specification and notes (reStructuredText, start at `doc/index.rst`) |
| `runs/` | run table and run records |
| `tools/` | everything that names the team's tools |
