# Sines-NFU

`nfu` is the noise-flooding and rerandomization unit of an FHE server
accelerator, built as one ASAP7 hard macro for a 1.125 GHz compute clock. For
each RNS limb it samples a Gaussian noise polynomial of 2^16 coefficients from
a replayed random stream, floods it with uniform noise of up to 60 bits, lifts
it modulo q = 2^32 - 2^k + 1, transforms it with a two-pass negacyclic NTT and
adds it to a ciphertext row and a public-key product row. The chip carries
eight of them.

![Routed layout](runs/layout.png)

## Release 1.0

Release 1.0 is commit 4fa76ea, and the block is **signed off**. Run 12 built
it from an empty folder by `make -k signoff` (runs/r10_release.rst): the whole
sign-off run ended in SIGNOFF PASS with 27 checks passed, every check of the
project's own passed on the same layout, and `signoff run signoff/nfu.toml
--release` passed on it. Later commits leave every build input as it is at
4fa76ea and add documents and records. The global-route change of 5cbf7da was
reverted in f5b9e73 after it stopped run 13.
`signoff/pending` is empty. The memories' timing and power rest on the kit's
typical-only fakeram views, so those figures are estimates.

The RTL is frozen at commit 08bb358. An RTL change after it needs a reason
from a report, a review or a failing test.

## Targets and results

Figures are from run 12, the release build, unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row pass, cycles times lanes | at most 1,024 | 1,024 (one lane, a row every 1,024 cycles) | sign-off bench `test=workload` |
| Limb time, both passes | stated in the specification | 525,481 cycles (524,288 + 1,193): pass 1 262,915, pass 2 262,562 | `make limb` |
| Butterfly lanes | 1 or 2, whichever is nearer 50,000 cells | 1 | runs/r01_lane_count.rst, 0f835e2 |
| Cells | planned 50,000, at most twice | 59,995 synthesized, 63,417 placed with taps and repairs | sign-off `size` and figures |
| Die area | at most 21,600 um2 | 21,557 um2 (179.82 x 119.88 um) | sign-off `goals` |
| Bench, bit-exact against the model | every run passes | 11 of 11 items on the RTL, 14 of 14 on the two netlists | sign-off `bench`, `gatesim` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.4% of lines, 97.8% of branches | sign-off `coverage` |
| Setup at SS, both modes | no negative slack | +3.4 ps worst (`func`, SS) | sign-off `slack` |
| Hold at SS, TT and FF, both modes | no negative slack | +2.7 ps worst (FF) | sign-off `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | passed: worst slew 298.7 ps at SS against 320 ps | sign-off `electrical` |
| Clocks and port skew | within 5% of the period | passed: port registers 25.9 ps from the mean at SS (limit 44.4 ps), clock pin slew 57.9 ps at TT (limit 60 ps) | sign-off `clocks` |
| DRC, LVS, routing | no violation | passed (0 router violations) | sign-off `drc`, `lvs`, `routing` |
| Equivalence and RTL match | proved | passed | sign-off `equiv`, `rtl` |
| Static IR drop | 2% per rail | 1.60% VDD, 1.24% VSS, with the memories' Liberty power | sign-off `ir` |
| SLVT share | at most 32% | 8.6% (5,466 of 63,417 cells) | `scripts/check_vt_share.tcl` on `final.odb` |
| Flops behind clock gates | at least 90% | 94.6% (9,398 of 9,939 flops) | `scripts/check_gated_flops.tcl` on `final.odb` |
| Floorplan and scan targets | every item | 55 of 55 | `scripts/check_floorplan.tcl` on `final.odb` |
| Scan shift through every chain | every chain | 8 of 8 chains (1,406 and 1,407 flops on `clk`, 95 on `cfg_clk`) | `scripts/scan_shift_sim.py` on `final.odb` |
| Control outputs known after reset | no X | passed | `make xsim` |
| Power ratios at TT, standard cells | idle 15%, quarter rate 40% of full load | idle 13.6%, quarter rate 39.1% (2.58 and 7.41 mW of 18.93 mW) | `scripts/power_ratios.py` |
| Hold buffers | aim under 2,000 | 1,705 after the tree, 1,781 in all (8,099 in run 8) | `scripts/clock_spread.tcl` on `6_cts.odb` |
| Views read back | every view, model within 5 ps of the block | passed: LEF, pins, supplies, netlist, both models; model setup slack at most -0.3 ps (SS) and +1.7 ps (FF) from the block's by group | `scripts/check_views.tcl` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed; `--release` from this checkout, SIGNOFF PASS, 29 passed | `make -k signoff`, `signoff run --release` |

Open items, none of which is a sign-off miss:

- The memories' timing and power are estimates from typical-only views.
- The bump model of the drop analysis is an assumption for the chip team.
- The quarter-rate power ratio is 0.9 point under its limit, short of the one point aimed at.
- The timing models carry one clock-to-output arc for each output, at its
  greatest delay, so hold at the top against an output reads up to 164 ps
  (SS) and 95 ps (FF) more slack than the block has (doc/integration.rst).

## Using the repository

The tools are the machine's: Yosys (with `read_slang`), OpenROAD, Verilator,
Icarus Verilog, ImageMagick for the layout pictures, Python 3, a Python with
the `klayout` module for the GDS stream (`PYTHON_EXE`), and the sign-off
command `signoff`, which the project needs and does not contain. The ASAP7
platform files are read where they lie in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's own tests, `signoff run --only
lock,design,bench,mutants,coverage` on the RTL, the flow through placement with the
floorplan check and the scan shift simulation, and `signoff run --early` on
the placed database. The RTL sign-off needs no layout, so it runs beside the
flow, two targets at a time. The flow stops on an unconstrained endpoint, a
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
| `make views` | hand-off views in `build/nfu/views/`: GDS, LEF, Liberty at SS and FF each on its own SPEF (greatest and least clock-to-output models), netlist, SPEF, SDC, pin order |
| `make check-views` | reads the LEF back in OpenROAD and each corner's models in a small top, and compares the model's setup slack by port group and hold slack port by port with the block's |
| `make slew-margin` | times the final layout with each end of the clock-port slew range at the clock ports, in both modes at SS, TT and FF, against the block's own margins |
| `make signoff` | every result from a clean checkout, the whole sign-off run and the project's own checks on the final layout (use `make -k signoff` to see every miss) |
| `make check-final`, `make power-ratios` | floorplan, SLVT, gating and scan checks on `final.odb`, and the power ratios |
| `make clock-spread` | clock arrival spread by gated branch, scan hops across branches and the hold buffer count, on `6_cts.odb` |
| `make ir-check` | the drop with the planned 1.5 mW per memory, outside `make signoff` |
| `make bumps` | rewrites `signoff/nfu_bumps.toml`, the bump feed points of the drop analysis |
| `make check-floorplan`, `make scan-sim` | floorplan, pin and scan targets, and the shift simulation |
| `make check-vt`, `make check-gating`, `make xsim` | SLVT share, gated-flop share, four-state reset check |
| `make ir-estimate`, `make picture`, `make picture-final` | drop on the placed grid, and the layout pictures |
| `make limb` | the whole-limb run outside CI, which prints the limb time |
| `make model-test`, `make vectors` | model tests, and the vectors in `tests/cases/` |

Each stage reruns only when the content of its inputs changes, and every
stage repeats exactly at its pinned threads (four, and eight for detailed
routing and the ECO). Up to release 1.0 synthesis did not: Yosys's
`rename -wire`, which names each flop after its output, left each module's
wires in an order that changed from run to run. Written out with
`write_rtlil`, two runs' designs were identical before that pass and held the
same objects in a different order after it, and ABC and the enumerated names
follow that order, so two syntheses of one commit gave the same cell counts
and different nets. `flow/synth.tcl` now sorts each module's wires and cells
by name (`write_rtlil -sort`) after that pass, before ABC, before the
enumeration and before writing the netlist. Four syntheses from empty
folders then gave one netlist, with `read_slang` at one thread and at four,
and the layout stages from one netlist gave byte-identical databases through
the clock tree. REPEAT_PLACEHOLDER `build/` may be a link to a cache folder.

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
