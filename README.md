# Sines-NFU

`nfu` is the noise-flooding and rerandomization unit of an FHE server
accelerator, built as one ASAP7 hard macro for a 1.125 GHz compute clock. For
each RNS limb it samples a Gaussian noise polynomial of 2^16 coefficients from
a replayed random stream, floods it with uniform noise of up to 60 bits, lifts
it modulo q = 2^32 - 2^k + 1, transforms it with a two-pass negacyclic NTT and
adds it to a ciphertext row and a public-key product row. The chip carries
eight of them.

![Routed layout of release 1.4, the spare cells in use ringed](runs/layout.png)

## Release 1.4

Release 1.4 is release 1.3 with a pass-through that carries on through a
compute reset, made as a metal-only revision of release 1.3's layout, and it
is **signed off**. Its build inputs are those of commit 5b88f6d. Release 1.3
(build inputs of 1ed0d4b) and release 1.2 (6384676) still rebuild from this
checkout with their recorded checksums, since `rtl/`, `model/`, `tb/` and
every stage of both are unchanged.

- Function: `pt_out_data` and `pt_out_valid` follow `pt_in_data` and
  `pt_in_valid` two cycles later whatever `rst_n` does. In releases 1.2 and
  1.3 a compute reset cleared the pass-through's valid stages and lost every
  word offered during it (N + 1 words for a reset of N cycles). The register
  map and `CAPABILITY` (0x0002_0041) are release 1.3's (doc/interface.rst).
  The RTL and bench change stands in `eco/revision2.patch`, applied after
  `eco/revision.patch`; its new bench run `passthrough` fails on release
  1.3's RTL and passes on release 1.4's.
- Layout: three input pins of two gates move onto the valid nets, and three
  nets are routed again on M2 to M4. No cell is added, removed, moved or
  resized, and no spare is used.
- Masks: V1, M2, V2, M3, V3 and M4 differ from release 1.3's GDS, all within
  (1.8, 2.8) to (55.0, 12.9) um in the pass-through band; every base layer,
  M1 and every layer from V4 up are the same (`make rev2-masks`).
- Constraints: `constraints/shift.sdc` now times `scan_en` with the 3.0 ns
  shift budget of every port, where it held it at 1 by case analysis, so
  that it was timed in no mode. On the signed-off layout it meets at all
  10,136 enable pins (setup +5.71 ns at SS, hold +39.0 ps at FF) and must be
  steady 1.29 ns before the clock edge that must see it (doc/integration.rst,
  *Test*). Releases 1.2 and 1.3, whose `scan_en` tree is release 1.4's,
  were signed off again with it.

Run 22 rebuilt releases 1.2 and 1.3 in a fresh clone from an empty build
folder with their recorded checksums, and release 1.4 was made and signed
off on that folder (runs/r22_release14.rst): SIGNOFF PASS with 29 checks
passed, `frozen` 17 of 17 against release 1.3, and every own check passed.
`signoff run signoff/nfu_rev2.toml --release`, run from a worktree of 254387f
beside the locked limits on run 22's folder, ended in SIGNOFF PASS with 30
checks passed (`lock` and `record` among them), and `signoff/pending` is
empty. Run 23 built all three releases again in a fresh clone from an empty
folder, byte-identical to run 22 through every view but for the SPEF files'
dates and the storage of `7_grt.odb`.
The RTL of release 1.2 is that of release 1.0, frozen at 08bb358. The
memories' timing and power rest on the kit's typical-only fakeram views, so
those figures are estimates.

## Release 1.3

Release 1.3 is version 2 of the register map, a metal-only revision of
release 1.2's layout on six of its spare cells, and it stays signed off
(runs 20 and 21, runs/r20_release13.rst): a write to `TABLE_INDEX` while the
sampler tables are locked is refused, and `CAPABILITY` reads 0x0002_0041.
Its masks M1, V1, M2, V2, M3, V3 and M4 differ from release 1.2's.

## Release 1.2

Release 1.2 is commit 6384676 and stays signed off; runs 18 and 19 built it
twice, byte-identical through every view (runs/r18_release12.rst). It mended
the ECO's stop in detailed routing, added 315 spare cells in 35 groups on a
25 um grid, made builds repeat end to end, and gave the timing models tables
over the clock's transition.

## Targets and results

Figures are release 1.4's, from run 22's sign-off, unless the row says
otherwise. Where a row names run 18, the figure is release 1.2's, and the
rebuilds of release 1.2 in runs 21 and 22 gave the same files.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row pass, cycles times lanes | at most 1,024 | 1,024 (one lane, a row every 1,024 cycles) | sign-off bench `test=workload` |
| Limb time, both passes | stated in the specification | 525,481 cycles (524,288 + 1,193): pass 1 262,915, pass 2 262,562 | `make rev2-limb` |
| Butterfly lanes | 1 or 2, whichever is nearer 50,000 cells | 1 | runs/r01_lane_count.rst, 0f835e2 |
| Cells | planned 50,000, at most twice | 60,383 synthesized from the revised RTL (60,387 in release 1.3, 60,376 in release 1.2), 63,816 placed with taps, repairs and 315 spare cells, 6 of them in use | sign-off `size` and figures |
| Die area | at most 21,600 um2 | 21,557 um2 (179.82 x 119.88 um) | sign-off `goals` |
| Bench, bit-exact against the model | every run passes | 13 of 13 items on the RTL, 18 of 18 on the two netlists, `index_lock` and `passthrough` among the runs | sign-off `bench`, `gatesim` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.4% of lines, 97.8% of branches | sign-off `coverage` |
| Setup at SS, both modes | no negative slack | +9.0 ps worst (`func`, SS); `shift` +5.71 ns, from `scan_en` | sign-off `slack` |
| Hold at SS, TT and FF, both modes | no negative slack | +3.9 ps worst (FF) | sign-off `slack` |
| `scan_en` in `shift` | timed with 3.0 ns outside, setup and hold at SS and FF | every one of 10,136 enable pins timed; setup +5,712.6 ps (SS), hold +93.0 ps (SS) and +39.0 ps (FF); steady 1.29 ns before the edge at SS; all 10,136 untimed with release 1.3's `shift.sdc` | `scripts/scan_enable_timing.tcl` |
| Margins over the clock-port slew range | setup 5 ps at SS, hold 3 ps, as the specification derives | setup +9.02 ps, hold +3.91 ps as written; at least +8.98 and +3.91 ps at either end of the range | `scripts/clock_slew_margin.tcl` |
| Slew, capacitance, fanout | Liberty and SDC limits | passed: worst slew 304 ps at SS against 320 ps | sign-off `electrical` |
| Clocks and port skew | within 5% of the period | passed: port registers 32.5 ps from the mean at SS in `func` (limit 44.4 ps) and 34.7 ps in `shift` (limit 500 ps), clock pin slew 47.8 ps at TT (limit 60 ps) | sign-off `clocks` |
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
| Views read back | every view; model at most 5 ps above the block in setup by group and in hold by port | passed: LEF, pins, supplies, netlist, both corners' two models; setup -0.86 ps (SS) and +1.37 ps (FF) by group; hold at every port at least 0.90 ps below the block's; LEF and pin list equal to release 1.2's | `make rev2-check-views` |
| Builds that repeat | two builds of one commit alike | release 1.2 in runs 21 to 23 byte-identical to runs 18 and 19 through every view but for the storage of `7_grt.odb` (the same design); release 1.3 in runs 20 to 23 byte-identical from `1_patch.odb` to the GDS; release 1.4 in runs 22 and 23 byte-identical from `1_patch.odb` through every view | runs/r18_release12.rst, runs/r20_release13.rst, runs/r22_release14.rst |
| Metal-only revision | cells, clock tree, pins and layers from V4 up kept | against release 1.3: 0 cells added, removed, resized or moved, 4 nets with new wiring, `frozen` 17 of 17 | sign-off `frozen` |
| Masks changed | as few as the change needs | against release 1.3: V1, M2, V2, M3, V3, M4 (0.0016 to 1.02 um2 a layer, all within 54 x 10 um) | `make rev2-masks` |
| New tests on the earlier RTL | fail | `passthrough` on release 1.3's RTL: BENCH FAIL, `pt_out_valid 0, expected 1` from the first reset; `index_lock` on release 1.2's: BENCH FAIL with 10 errors | runs/r22_release14.rst, runs/r20_release13.rst |
| Sign-off | SIGNOFF PASS | release 1.4: SIGNOFF PASS, 29 passed, and `--release` SIGNOFF PASS, 30 passed (run 22); release 1.3: SIGNOFF PASS, 29 passed, and `--release` SIGNOFF PASS, 30 passed (run 21); release 1.2 rebuilt: SIGNOFF PASS, 28 passed (run 21) | `make -k rev2-signoff`, `make -k rev-signoff`, `signoff run --release`, `make -k signoff` |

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
- Release 1.4 leaves the pass-through's reset register, one inverter and the
  two gates that it rewires in place. The register still runs on the clock
  and shifts in its chain, and it and the inverter drive no functional logic.
- `scan_en` is timed against `clk` alone and reaches chain 7's `cfg_clk`
  flops on the assumption, stated in the integration notes, that both clocks
  shift in phase. The hand-off Liberty models are of `func` and hold no
  `scan_en` arc; its settle time stands in the integration notes.
- The flow's `constraints/func.sdc` still explains the 5 ns bound on
  `scan_en` by a test program that changes it with the clocks stopped. The
  file is an input of release 1.2's stages and is left as it is; sign-off
  times `scan_en` in `shift` without that assumption.
- Releases 1.2 and 1.3 were signed off again with the new `shift.sdc`
  (SIGNOFF PASS, 28 and 29 passed, recorded), but their own checks were not
  run again; the `scan_en` check passed on release 1.2's layout.
- `passthrough` applies `rst_n` alone; `cfg_rst_n`, and both resets
  together, meet pass-through traffic only in `resets`, whose traffic is
  random. Verilator is two-state, so the pass-through's unknown start before
  `pt_in_valid` is known is seen only by the four-state reset simulation,
  which drives `pt_in_valid` low from the start.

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
and `bench` on the patched RTL and bench of releases 1.3 and 1.4, the flow through placement with the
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
| `make rev2-source`, `make rev2-synth` | release 1.4: the RTL and bench with both patches applied in `build/nfu_rev2/src/`, and their synthesis |
| `make rev2-patch`, `make rev2-route`, `make rev2-gds`, `make rev2-views` | release 1.4 on release 1.3's `final.odb`: the pin moves, the route of the changed nets, the GDS and the views |
| `make rev2-signoff` | release 1.4's sign-off run (`signoff/nfu_rev2.toml`), its own checks, the mask XOR against release 1.3 and the `scan_en` check |
| `make rev2-check-views`, `make rev2-masks`, `make rev2-scan-enable`, `make rev2-bench`, `make rev2-picture` | the parts of that one at a time, the bench in CI, and the layout picture |
| `make scan-enable`, `make rev-scan-enable` | the `scan_en` check on release 1.2's and release 1.3's layouts |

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
| `eco/` | releases 1.3 and 1.4: the RTL and bench patches, their design files, the patch scripts on release 1.2's and release 1.3's layouts, and the route and merge scripts that both use |
| `signoff/` | sign-off configuration, the specification's limits and the open items |
| `scripts/` | the project's own checks |
| `runs/` | the run table, run records and the layout picture |
