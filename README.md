# Sines-NFU

`nfu` is the noise-flooding and rerandomization unit of an FHE server
accelerator, built as one ASAP7 hard macro for a 1.125 GHz compute clock. For
each RNS limb it samples a Gaussian noise polynomial of 2^16 coefficients from
a replayed random stream, floods it with uniform noise of up to 60 bits, lifts
it modulo q = 2^32 - 2^k + 1, transforms it with a two-pass negacyclic NTT and
adds it to a ciphertext row and a public-key product row. The chip carries
eight of them.

![Routed layout](runs/layout.png)

## Release 1.2

Release 1.2 is commit 6384676, and the block is **signed off**. Runs 18 and 19
built it in fresh clones from empty build folders by `make -k signoff`
(runs/r18_release12.rst). They were started from clones of 94afb39, which
differs in `flow/eco.tcl` alone, and both clones were moved to 6384676
during global routing, before the ECO stage, so every stage ran on
6384676's files. Both ended in SIGNOFF PASS with 27 checks passed and
`signoff/pending` empty, every check of the project's own passed, among them
`make check-views` and `make slew-margin`, and the two builds were
byte-identical through `final.odb`, `final.def`, the final netlist, the GDS
and every view, with the SPEF files equal but for their date line.
`signoff run signoff/nfu.toml --release`, run from a checkout of 6384676 with
the locked limits beside it and run 18's build folder, ended in SIGNOFF PASS
with 29 checks passed (`lock` and `record` among them). The RTL is that of release 1.0, frozen at commit
08bb358. The memories' timing and power rest on the kit's typical-only
fakeram views, so those figures are estimates.

What changed from release 1.1 (d109efc):

- Main builds again. Every build after release 1.1 stopped in the ECO's
  detailed route (DRT-1231). The ECO moved 24 clock leaf buffers in the
  routed layout, and one landed under the wires of nets that the router was
  not allowed to move. The clock tree stage now moves them, ahead of
  routing. The router
  also stops on untouched scan-flop pins when it routes over an existing
  routing, so the ECO now routes only when it changes a pin, and adds hold
  buffers only where hold misses the block's margin. On this layout it swaps
  317 cells to SLVT and routes nothing.
- Spare cells for metal-only changes: 315 cells in 35 groups on a 25 um grid
  (two INVx2, two NAND2x1, two NOR2x1, an AOI22x1 and a DFFHQNx1 per group,
  inputs tied low by a TIELOx1), listed in the views as `nfu_spares.csv`.
  Every point of the rows lies within 24.8 um of a spare of each kind.
- Builds repeat end to end. OpenROAD's `optimize_mirroring` is no longer run,
  and the GDS is written without time stamps.
- The timing models give hold and clock-to-output arcs as tables over the
  clock's transition, and setup arcs with an ideal clock edge.

## Targets and results

Figures are from run 18, the release build, unless the row says otherwise.
Run 19 gave the same figures to the last digit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row pass, cycles times lanes | at most 1,024 | 1,024 (one lane, a row every 1,024 cycles) | sign-off bench `test=workload` |
| Limb time, both passes | stated in the specification | 525,481 cycles (524,288 + 1,193): pass 1 262,915, pass 2 262,562 | `make limb` |
| Butterfly lanes | 1 or 2, whichever is nearer 50,000 cells | 1 | runs/r01_lane_count.rst, 0f835e2 |
| Cells | planned 50,000, at most twice | 60,376 synthesized, 63,816 placed with taps, repairs and 315 spare cells | sign-off `size` and figures |
| Die area | at most 21,600 um2 | 21,557 um2 (179.82 x 119.88 um) | sign-off `goals` |
| Bench, bit-exact against the model | every run passes | 11 of 11 items on the RTL, 14 of 14 on the two netlists | sign-off `bench`, `gatesim` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.4% of lines, 97.8% of branches | sign-off `coverage` |
| Setup at SS, both modes | no negative slack | +9.0 ps worst (`func`, SS) | sign-off `slack` |
| Hold at SS, TT and FF, both modes | no negative slack | +3.9 ps worst (FF) | sign-off `slack` |
| Margins over the clock-port slew range | setup 5 ps at SS, hold 3 ps, as the specification derives | setup +9.02 ps, hold +3.91 ps as written; at least +8.98 and +3.91 ps at either end of the range | `scripts/clock_slew_margin.tcl` |
| Slew, capacitance, fanout | Liberty and SDC limits | passed: worst slew 304 ps at SS against 320 ps | sign-off `electrical` |
| Clocks and port skew | within 5% of the period | passed: port registers 32.5 ps from the mean at SS (limit 44.4 ps), clock pin slew 47.8 ps at TT (limit 60 ps) | sign-off `clocks` |
| DRC, LVS, routing | no violation | passed (0 router violations) | sign-off `drc`, `lvs`, `routing` |
| Equivalence and RTL match | proved | passed | sign-off `equiv`, `rtl` |
| Static IR drop | 2% per rail | 1.32% VDD, 1.22% VSS, with the memories' Liberty power | sign-off `ir` |
| SLVT share | at most 32% | 8.9% (5,680 of 63,816 cells) | `scripts/check_vt_share.tcl` on `final.odb` |
| Flops behind clock gates | at least 90% | 94.2% (9,398 of 9,974 flops, the 35 spare registers ungated) | `scripts/check_gated_flops.tcl` on `final.odb` |
| Floorplan, scan and spare targets | every item | 58 of 58, spares within 24.8 um of every row point (limit 30 um) | `scripts/check_floorplan.tcl` on `final.odb` |
| Scan shift through every chain | every chain | 8 of 8 chains (1,406 and 1,407 flops on `clk`, 95 on `cfg_clk`) | `scripts/scan_shift_sim.py` on `final.odb` |
| Control outputs known after reset | no X | passed | `make xsim` |
| Power ratios at TT, standard cells | idle 15%, quarter rate 40% of full load | idle 14.0%, quarter rate 39.5% (2.68 and 7.53 mW of 19.08 mW) | `scripts/power_ratios.py` |
| Hold buffers | aim under 2,000 | 1,902 after the tree, 1,909 in all (none in the ECO) | flow logs of run 18 |
| Views read back | every view; model at most 5 ps above the block in setup by group and in hold by port | passed: LEF, pins, supplies, netlist, both corners' two models; setup -0.86 ps (SS) and +1.37 ps (FF) by group; hold at every port at least 0.90 ps below the block's | `scripts/check_views.tcl` |
| Builds that repeat | two builds of one commit alike | runs 18 and 19 byte-identical at every stage through the views but for the storage of `7_grt.odb` (the same design), SPEF but for its date line; sign-off figures equal | runs/r18_release12.rst |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed (runs 18 and 19); `--release` at 6384676, SIGNOFF PASS, 29 passed | `make -k signoff`, `signoff run --release` |

Open items, none of which is a sign-off miss:

- The memories' timing and power are estimates from typical-only views.
- The bump model of the drop analysis is an assumption for the chip team.
- The quarter-rate power ratio is 0.5 point under its limit (39.5%), short of
  the one point aimed at; release 1.1 had 39.1%.
- Hold meets the block's 3 ps margin with 0.9 ps to spare (+3.91 ps at FF),
  below release 1.1's 6.4 ps: the last stage now adds hold buffers only
  where the margin is missed, since each route of changed nets can stop on
  the router's fault described above.
- The ECO's retry after DRT-1231 has not run in a build, since the release
  ECO routed nothing.
- `7_grt.odb` differs in its bytes between two builds, with the same design
  in it; every later file is the same.
- The timing models read the outputs' setup up to 18.5 ps pessimistic at SS
  (doc/integration.rst).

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
| `make ir-estimate`, `make picture`, `make picture-final`, `make picture-spares` | drop on the placed grid, the layout pictures and the spare cells' spread |
| `make limb` | the whole-limb run outside CI, which prints the limb time |
| `make model-test`, `make vectors` | model tests, and the vectors in `tests/cases/` |

Each stage reruns only when the content of its inputs changes, and the
layout stages run at pinned threads (four, and eight for detailed routing and
the ECO). Up to release 1.0 synthesis did not repeat: Yosys's `rename -wire`,
which names each flop after its output, left each module's wires in an order
that changed from run to run. Written out with `write_rtlil`, two runs'
designs were identical before that pass and held the same objects in a
different order after it, and ABC and the enumerated names follow that
order, so two syntheses of one commit gave the same cell counts and different
nets. `flow/synth.tcl` now sorts each module's wires and cells by name
(`write_rtlil -sort`) after that pass, before ABC, before the enumeration and
before writing the netlist, and four syntheses from empty folders gave one
netlist, with `read_slang` at one thread and at four. OpenROAD's
`optimize_mirroring` does not repeat either: from one saved database it
mirrored 16,957 cells in one run and 16,956 in another, so it is no longer
run. The GDS is written without time stamps. Two builds of release 1.2 gave
the same files at every stage through the views, but for `7_grt.odb`, whose
bytes differ with the same design in it, and the SPEF files, which carry the
time that they were written (runs/r18_release12.rst). `build/` may be a link to a
cache folder.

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
