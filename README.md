# Sines-NFU

`nfu` is the noise-flooding and rerandomization unit of an FHE server
accelerator, built as one ASAP7 hard macro for a 1.125 GHz compute clock. For
each RNS limb it samples a Gaussian noise polynomial of 2^16 coefficients from
a replayed random stream, floods it with uniform noise of up to 60 bits, lifts
it modulo q = 2^32 - 2^k + 1, transforms it with a two-pass negacyclic NTT and
adds it to a ciphertext row and a public-key product row. The chip carries
eight of them.

![Routed layout](runs/layout.png)

## Release 1.1

Release 1.1 is commit d109efc, and the block is **signed off**. Run 14 built
it from an empty folder by `make -k signoff` (runs/r14_release11.rst): the
whole sign-off run ended in SIGNOFF PASS with 27 checks passed and
`signoff/pending` empty, every check of the project's own passed on the same
layout, among them `make check-views` with its new hold comparison and
`make slew-margin`, and `signoff run signoff/nfu.toml --release`, run from a checkout of d109efc with
the locked limits beside it and run 14's build folder, ended in SIGNOFF PASS
with 29 checks passed.
The RTL is that of release 1.0, frozen at commit 08bb358. The memories' timing
and power rest on the kit's typical-only fakeram views, so those figures are
estimates.

What changed from release 1.0 (4fa76ea):

- Synthesis repeats. Yosys's `rename -wire` left each module's wires in an
  order that changed from run to run, and ABC followed it; the synthesis
  script now sorts the design by name before ABC. The netlist is new (60,376
  cells against 59,995), the RTL is not.
- The timing models give hold at the outputs. Each corner has a second model
  with the least clock-to-output delays (`nfu_slow_min.lib`,
  `nfu_fast_min.lib`, read with `read_liberty -min`), and the models are
  written for the clock-port slew range of the specification. `make
  check-views` compares hold port by port with the block's and fails above
  5 ps of optimism; on the release 1.0 models it failed at 590 ports at SS
  and 431 at FF, by up to 164 ps.
- The block is built for a stated clock-port slew range (15 to 88 ps at SS,
  10 to 60 ps at TT, 8 to 46 ps at FF) and closes with margins of its own,
  5 ps of setup at SS and 3 ps of hold at every corner, derived in the
  specification. `make slew-margin` times both ends of the range; it failed
  on release 1.0's layout (setup 3.41 ps, hold 2.70 ps) and passes on run 14
  (10.15 and 6.39 ps).

Two builds of d109efc (runs 14 and 15) do not repeat: they part at the clock
tree, where OpenROAD's `optimize_mirroring` mirrored 16,957 cells in one run
and 16,956 in the other from byte-identical databases, as two more runs from
one saved database showed. Their sign-off figures lie within 0.7 ps of each
other. Later commits on main take the command out (ed486a9): two builds of
that commit (runs 16 and 17) were byte-identical through detailed routing
and extraction, and both stopped in the ECO's detailed route on two pins
without an access point (DRT-1231), so ed486a9 is not a release. A retry
that takes the wires off the nets of such pins and routes again got past the
two pins on run 16's routed database but left 194 routing violations after 64
iterations (113 shorts, most against rerouted clock nets), so it is not in
the flow. Until that stop is mended, `make` on main stops in the ECO, and the
release is rebuilt from d109efc. A full reroute of every signal net after the
stop left the same 194 violations, so the fault lies in what the ECO places
on that layout.

## Targets and results

Figures are from run 14, the release build, unless the row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Row pass, cycles times lanes | at most 1,024 | 1,024 (one lane, a row every 1,024 cycles) | sign-off bench `test=workload` |
| Limb time, both passes | stated in the specification | 525,481 cycles (524,288 + 1,193): pass 1 262,915, pass 2 262,562 | `make limb` |
| Butterfly lanes | 1 or 2, whichever is nearer 50,000 cells | 1 | runs/r01_lane_count.rst, 0f835e2 |
| Cells | planned 50,000, at most twice | 60,376 synthesized, 63,385 placed with taps and repairs | sign-off `size` and figures |
| Die area | at most 21,600 um2 | 21,557 um2 (179.82 x 119.88 um) | sign-off `goals` |
| Bench, bit-exact against the model | every run passes | 11 of 11 items on the RTL, 14 of 14 on the two netlists | sign-off `bench`, `gatesim` |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 99.4% of lines, 97.8% of branches | sign-off `coverage` |
| Setup at SS, both modes | no negative slack | +10.1 ps worst (`func`, SS) | sign-off `slack` |
| Hold at SS, TT and FF, both modes | no negative slack | +6.4 ps worst (FF) | sign-off `slack` |
| Margins over the clock-port slew range | setup 5 ps at SS, hold 3 ps, as the specification derives | setup +10.15 ps, hold +6.39 ps as written; at least +10.74 and +6.39 ps at either end of the range | `scripts/clock_slew_margin.tcl` |
| Slew, capacitance, fanout | Liberty and SDC limits | passed: worst slew 311 ps at SS against 320 ps | sign-off `electrical` |
| Clocks and port skew | within 5% of the period | passed: port registers 31.4 ps from the mean at SS (limit 44.4 ps), clock pin slew 51.8 ps at TT (limit 60 ps) | sign-off `clocks` |
| DRC, LVS, routing | no violation | passed (0 router violations) | sign-off `drc`, `lvs`, `routing` |
| Equivalence and RTL match | proved | passed | sign-off `equiv`, `rtl` |
| Static IR drop | 2% per rail | 1.43% VDD, 1.22% VSS, with the memories' Liberty power | sign-off `ir` |
| SLVT share | at most 32% | 9.0% (5,722 of 63,385 cells) | `scripts/check_vt_share.tcl` on `final.odb` |
| Flops behind clock gates | at least 90% | 94.6% (9,398 of 9,939 flops) | `scripts/check_gated_flops.tcl` on `final.odb` |
| Floorplan and scan targets | every item | 55 of 55 | `scripts/check_floorplan.tcl` on `final.odb` |
| Scan shift through every chain | every chain | 8 of 8 chains (1,406 and 1,407 flops on `clk`, 95 on `cfg_clk`) | `scripts/scan_shift_sim.py` on `final.odb` |
| Control outputs known after reset | no X | passed | `make xsim` |
| Power ratios at TT, standard cells | idle 15%, quarter rate 40% of full load | idle 13.5%, quarter rate 39.1% (2.57 and 7.42 mW of 18.98 mW) | `scripts/power_ratios.py` |
| Hold buffers | aim under 2,000 | 1,814 after the tree, 1,861 in all | flow logs of run 14 |
| Views read back | every view; model at most 5 ps above the block in setup by group and in hold by port | passed: LEF, pins, supplies, netlist, both corners' two models; setup +4.56 ps (SS) and +3.71 ps (FF) by group; hold at most -10.76 ps (SS) and -6.04 ps (FF) from the block's at any port | `scripts/check_views.tcl` |
| Builds that repeat | two builds of one commit alike | synthesis: four runs, one netlist; runs 14 and 15 part at the clock tree (`optimize_mirroring`), see above | runs/r14_release11.rst |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed; `--release` at d109efc, SIGNOFF PASS, 29 passed | `make -k signoff`, `signoff run --release` |

Open items, none of which is a sign-off miss:

- The memories' timing and power are estimates from typical-only views.
- The bump model of the drop analysis is an assumption for the chip team.
- The quarter-rate power ratio is 0.9 point under its limit, short of the one point aimed at.
- The release's two builds do not repeat, for the tool cause above; main
  removes it, and the ECO stop that its builds then met is described above.
- The release's timing models are scalar in the clock's transition, taken at
  the range's ends, so they read pessimistic inside the range: the outputs'
  worst setup slack 42 ps below the block's at SS and every input's hold
  slack at least 13.8 ps below (doc/integration.rst). Main writes tables over the clock's transition
  instead, tried so far on release 1.0's layout only.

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
mirrored 16,957 cells in one run and 16,956 in another. Release 1.1
(d109efc) still ran it, so its two builds parted at the clock tree. Main no
longer runs it, and two builds of ed486a9 gave byte-identical databases
through detailed routing and the extracted parasitics; both then stopped in
the ECO (runs/r14_release11.rst). The GDS and SPEF files carry the time that
they were written, so compare them without it. `build/` may be a link to a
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
