# Sines-NFU

`nfu` is the noise-flooding and rerandomization unit of an FHE server
accelerator, built as one ASAP7 hard macro for a 1.125 GHz compute clock. For
each RNS limb it samples a Gaussian noise polynomial of 2^16 coefficients from
a replayed random stream, floods it with uniform noise of up to 60 bits, lifts
it modulo q = 2^32 - 2^k + 1, transforms it with a two-pass negacyclic NTT and
adds it to a ciphertext row and a public-key product row. The chip carries
eight of them.

![Placed layout](runs/place.png)

The block is **not signed off**. It has been taken through placement at the
real clock on its designed floorplan, and a first clock tree and global route
have been built. Timing after the tree is not closed yet, and detailed
routing, GDS and the whole sign-off run are still to come. The open items are
listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Row pass, cycles times lanes | at most 1,024 | 1,024 (one lane, a row every 1,024 cycles) | bench `test=workload`, 1a0bfa7 |
| Limb time, both passes | stated in the specification | 525,477 cycles (524,288 + 1,189) | `make limb`, 6680d5f with the limb run |
| Butterfly lanes | 1 or 2, whichever is nearer 50,000 cells | 1 | runs/r01_lane_count.rst, 0f835e2 |
| Cells | planned 50,000, ceiling 100,000 | 59,558 synthesized at 0f835e2, 59,220 placed (taps aside) | runs/r01_lane_count.rst, runs/r05_placement_gates.rst |
| Bench, bit-exact against the model | every run passes | 7 of 7 | `signoff --only lock,design,bench,mutants`, 1a0bfa7 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | same run |
| Placed WNS at SS in `func` | within 5% of the period (-44 ps) | 0 ps (worst slack +3.3 ps) | runs/r05_placement_gates.rst, 1a0bfa7 |
| SLVT share | at most 32% | 9.1% of placed cells | `scripts/check_vt_share.tcl` on run 5 |
| Flops behind clock gates | at least 90% | 94.6% on the placed netlist | `scripts/check_gated_flops.tcl` on run 5 |
| Floorplan and scan targets | every item | 55 of 55 | `scripts/check_floorplan.tcl` on run 5 |
| Scan shift through every chain | every chain | 8 of 8 | `scripts/scan_shift_sim.py` on run 5 |
| Coverage | 90% of lines and branches | 99.4% and 98.5% | `signoff --only coverage`, 1a0bfa7 |
| Control outputs known after reset | no X | 58 of 58 checks | `make xsim` on the RTL, 1a0bfa7 |
| Bench on the netlists | every run, random and all-ones starts | 14 of 14 | trial `gatesim` on the synthesized and run 5 netlists, 0b333f5 |
| Structure and crossings | no unlisted item | passed (7 of 7, 6 of 6) | trial sign-off run on the run 5 database, 0b333f5 |
| Setup after the clock tree and at global route | no negative slack | -23.1 ps and -65.4 ps at SS, hold -6.7 ps at FF, overflow 0 | runs/r06_cts_grt.rst |
| Static IR drop | 2% per rail | 2.58% estimated, open | `flow/ir_estimate.tcl` on the run 4 grid, vectorless power |
| Power ratios at TT | idle 15%, quarter rate 40% of full load | not measured | |
| Setup and hold at SS and FF, both modes | no negative slack | not run | |
| Sign-off | SIGNOFF PASS | not run | |

The drop estimate uses 90.7 mW of vectorless cell power at an input activity
of 0.2, about three times the density that the grid was sized for, so it is
listed as open until the workload's power is measured. Memory timing rests on
typical-only Liberty and is an estimate.

## Using the repository

The tools are the machine's: Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, ImageMagick for the layout picture, Python 3 and the sign-off
command `signoff`, which the project needs and does not contain. The ASAP7
platform files are read where they lie in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's own tests, `signoff run --only
lock,design,bench,mutants,coverage` on the RTL, the flow through placement with the
floorplan check and the scan shift simulation, and `signoff run --early` on
the placed database. The flow stops on an unconstrained endpoint, a
constraint that matches nothing, an unconnected supply or an illegal
placement.

| Target | What it does |
|---|---|
| `make synth` | synthesis, `build/nfu/1_synth.v` |
| `make scan` | scan flops swapped in, `2_scan.odb` |
| `make floorplan`, `make pdn` | outline, memories, pins, taps and the power grid |
| `make global`, `make place` | global placement with scan stitching, then repair, `5_place.odb` |
| `make cts`, `make grt` | clock tree with timing repair, then global route with repair on its parasitics |
| `make route`, `make eco` | detailed route, then the timing ECO on the extracted routes |
| `make final`, `make gds` | fill, `final.odb`, `final.def` and the netlist, then `final.gds` |
| `make views` | hand-off views in `build/nfu/views/`: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC, pin order |
| `make signoff` | every result from a clean checkout, the whole sign-off run and the project's own checks on the final layout (use `make -k signoff` to see every miss) |
| `make check-final`, `make power-ratios` | floorplan, SLVT, gating and scan checks on `final.odb`, and the power ratios |
| `make bumps` | rewrites `signoff/nfu_bumps.toml`, the bump feed points of the drop analysis |
| `make check-floorplan`, `make scan-sim` | floorplan, pin and scan targets, and the shift simulation |
| `make check-vt`, `make check-gating`, `make xsim` | SLVT share, gated-flop share, four-state reset check |
| `make ir-estimate`, `make picture` | drop on the placed grid, and `runs/place.png` |
| `make limb` | the whole-limb run outside CI, which prints the limb time |
| `make model-test`, `make vectors` | model tests, and the vectors in `tests/cases/` |

Each stage reruns only when the content of its inputs changes, and the flow
repeats exactly at its pinned four threads. `build/` may be a link to a cache
folder.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file, and models of the two memories |
| `tb/` | the self-checking testbench and its run descriptions |
| `model/` | the reference model, its tests and the vector generator |
| `tests/` | vectors written by the model, and the reset check's own bench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `scripts/` | the project's own checks |
| `runs/` | the run table, run records and the layout picture |
