# Sines-NFU

`nfu` is the noise-flooding and rerandomization unit of an FHE server
accelerator, built as one ASAP7 hard macro for a 1.125 GHz compute clock. For
each RNS limb it samples a Gaussian noise polynomial of 2^16 coefficients from
a replayed random stream, floods it with uniform noise of up to 60 bits, lifts
it modulo q = 2^32 - 2^k + 1, transforms it with a two-pass negacyclic NTT and
adds it to a ciphertext row and a public-key product row. The chip carries
eight of them.

![Routed layout of release 1.3, the spare cells in use ringed](runs/layout.png)

## Release 1.3

Release 1.3 is version 2 of the register map, made as a metal-only revision of
release 1.2's layout on its spare cells, and it is **signed off**. Its build
inputs are those of commit 1ed0d4b; the commits after it change only records
and documents. Its base is release 1.2, which `make signoff` still rebuilds
from this checkout with the checksums of runs 18 and 19 (`final.odb`
9993327a2d96), since `rtl/`, `model/`, `tb/` and every stage of release 1.2
are unchanged.

- Function: a write to `TABLE_INDEX` while the sampler tables are locked, or
  in the cycle in which pass 1 starts, is refused as a `TABLE_HIGH` write is
  (`cfg_err`, `ERROR.table_refused`, the index kept), and `CAPABILITY` reads
  0x0002_0041, where release 1.2 reads 0x0001_0041 (doc/interface.rst).
  The RTL and bench changes stand in `eco/revision.patch`.
- Layout: six spare cells of groups 1_2 and 1_3 are wired in and 18 nets
  are routed again on M2 to M4. No cell is added, removed, moved or resized,
  and the clock tree, scan chains, pins and fill are release 1.2's.
- Masks: M1, V1, M2, V2, M3, V3 and M4 differ from release 1.2's GDS, in an
  area of 10 x 27 um by the register map; every base layer and every layer
  from V4 up is the same (`make rev-masks`).

Run 21 built both in a fresh clone from an empty build folder
(runs/r20_release13.rst). `make gds` rebuilt release 1.2 at 1e6cee1 with the
recorded checksum of every stage, and the clone was then moved to later
commits, whose changes touch no input of those stages: to ec76d3a for
`make -k signoff` and `make rev-views`, to 3d4c0ea for `make -k rev-signoff`,
and to 1ed0d4b for `make rev-check-final`, which the scan shift simulation
had failed at 3d4c0ea for want of the chain report. Release 1.2's sign-off
ended in SIGNOFF PASS with 28 checks passed and every own check passed; the
revision's in SIGNOFF PASS with 29 checks passed, `frozen` among them, and
every own check passed. `signoff run signoff/nfu_rev.toml --release`, run
from a worktree of 3d4c0ea beside the locked limits on run 21's build
folder, ended in SIGNOFF PASS with 30 checks passed (`lock` and `record`
among them), and `signoff/pending` is empty. The revision's patched
database, final database, DEF, netlist and GDS were byte-identical to those
that run 20 had built on run 18's build folder. The RTL of release 1.2 is
that of release 1.0, frozen at 08bb358. The memories' timing and power rest
on the kit's typical-only fakeram views, so those figures are estimates.

## Release 1.2

Release 1.2 is commit 6384676 and stays signed off; runs 18 and 19 built it
twice, byte-identical through every view (runs/r18_release12.rst). It mended
the ECO's stop in detailed routing, added 315 spare cells in 35 groups on a
25 um grid, made builds repeat end to end, and gave the timing models tables
over the clock's transition.

## Targets and results

Figures are release 1.3's, from run 21's sign-off of the revision, unless
the row says otherwise. Where a row names run 18, the figure is release 1.2's,
and run 21's rebuild of release 1.2 gave it again to the last digit.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row pass, cycles times lanes | at most 1,024 | 1,024 (one lane, a row every 1,024 cycles) | sign-off bench `test=workload` |
| Limb time, both passes | stated in the specification | 525,481 cycles (524,288 + 1,193): pass 1 262,915, pass 2 262,562 | `make rev-limb`, and `make limb` for release 1.2 |
| Butterfly lanes | 1 or 2, whichever is nearer 50,000 cells | 1 | runs/r01_lane_count.rst, 0f835e2 |
| Cells | planned 50,000, at most twice | 60,387 synthesized from the revised RTL (60,376 in release 1.2), 63,816 placed with taps, repairs and 315 spare cells, 6 of them in use | sign-off `size` and figures |
| Die area | at most 21,600 um2 | 21,557 um2 (179.82 x 119.88 um) | sign-off `goals` |
| Bench, bit-exact against the model | every run passes | 12 of 12 items on the RTL, 16 of 16 on the two netlists, `index_lock` among the runs | sign-off `bench`, `gatesim` |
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
| Floorplan, scan and spare targets | every item | every item passed; the six spares in use counted as used (2 aoi22, 2 nand2, 2 inv), the other 309 tied; spares within 24.8 um of every row point (limit 30 um) | `scripts/check_floorplan.tcl` on `final.odb` |
| Scan shift through every chain | every chain | 8 of 8 chains (1,406 and 1,407 flops on `clk`, 95 on `cfg_clk`) | `scripts/scan_shift_sim.py` on `final.odb` |
| Control outputs known after reset | no X | passed | `make xsim` |
| Power ratios at TT, standard cells | idle 15%, quarter rate 40% of full load | idle 14.0%, quarter rate 39.5% (2.68 and 7.53 mW of 19.08 mW) | `scripts/power_ratios.py` |
| Hold buffers | aim under 2,000 | 1,902 after the tree, 1,909 in all (none in the ECO or the revision) | flow logs of run 18 |
| Views read back | every view; model at most 5 ps above the block in setup by group and in hold by port | passed: LEF, pins, supplies, netlist, both corners' two models; setup -0.86 ps (SS) and +1.37 ps (FF) by group; hold at every port at least 0.90 ps below the block's; LEF and pin list equal to release 1.2's | `make rev-check-views` |
| Builds that repeat | two builds of one commit alike | release 1.2 in run 21 byte-identical to runs 18 and 19 through every view but for the storage of `7_grt.odb` (the same design); release 1.3 in runs 20 and 21 byte-identical from `1_patch.odb` to the GDS | runs/r18_release12.rst, runs/r20_release13.rst |
| Metal-only revision | cells, clock tree, pins and layers from V4 up kept | 0 cells added, removed, resized or moved, 20 nets with new wiring, `frozen` 17 of 17 | sign-off `frozen` |
| Masks changed | as few as the change needs | M1, V1, M2, V2, M3, V3, M4 (0.0035 to 2.76 um2 a layer, all within 10 x 27 um) | `make rev-masks` |
| New tests on release 1.2's RTL | fail | `index_lock` ends BENCH FAIL with 10 errors | runs/r20_release13.rst |
| Sign-off | SIGNOFF PASS | release 1.3: SIGNOFF PASS, 29 passed, and `--release` SIGNOFF PASS, 30 passed; release 1.2 rebuilt: SIGNOFF PASS, 28 passed (all run 21) | `make -k rev-signoff`, `signoff run --release`, `make -k signoff` |

Open items, none of which is a sign-off miss:

- The memories' timing and power are estimates from typical-only views.
- The bump model of the drop analysis is an assumption for the chip team.
- The quarter-rate power ratio is 0.5 point under its limit (39.5%), short of
  the one point aimed at; release 1.1 had 39.1%.
- Hold meets the block's 3 ps margin with 0.9 ps to spare (+3.91 ps at FF),
  below release 1.1's 6.4 ps: the last stage now adds hold buffers only
  where the margin is missed, since each route of changed nets can stop on
  the router's fault described above.
- The timing ECO's retry after DRT-1231 (`flow/eco.tcl`) has still not run
  in a build. Release 1.3 routes its changed nets another way, in a scratch
  layout where every other net is special, which neither stopped on a held
  pin nor moved a held wire.
- The router does not hold a new wire to the corner spacing of a special
  net's corner. Release 1.3's route finds such gaps with the router's rule
  checker on the merged layout and keeps the next attempt out of them; it
  met one.
- The bench aims its `TABLE_INDEX` write at the cycle in which pass 1
  starts by constants derived at the sign-off period, since it may not look
  inside the design; at other periods the aim can miss, and the run then
  fails rather than passes.
- Groups 1_2 and 1_3 have no AOI22 spare left after release 1.3.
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
lock,design,bench,mutants,coverage` on the RTL, the same run of `lock`, `design`
and `bench` on release 1.3's patched RTL and bench, the flow through placement with the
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
| `make rev-source`, `make rev-synth` | release 1.3: the RTL and bench with `eco/revision.patch` applied in `build/nfu_rev/src/`, and their synthesis with the release's script, the reference for equivalence |
| `make rev-patch`, `make rev-route`, `make rev-gds` | release 1.3 on release 1.2's `final.odb`: the patch on spare cells (`1_patch.odb`), the route of the changed nets with the copy of their wires (`final.odb`), and the GDS |
| `make rev-views`, `make rev-check-views`, `make rev-slew-margin` | release 1.3's views, read back, with the LEF and pin list compared with release 1.2's, and its margins |
| `make rev-signoff` | release 1.3's sign-off run (`signoff/nfu_rev.toml`) and own checks, the mask XOR and the paths through the spares in use |
| `make rev-masks`, `make rev-spare-paths`, `make rev-picture` | layer XOR of the two GDS files, setup and hold through the spares in use at SS and FF, and the layout picture with the spares in use ringed |
| `make rev-bench` | the revision's bench on its RTL, in CI |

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
| `eco/` | release 1.3: the RTL and bench patch, its design file, and the patch, route and merge scripts on release 1.2's layout |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `scripts/` | the project's own checks |
| `runs/` | the run table, run records and the layout picture |
