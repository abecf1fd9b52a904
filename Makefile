# nfu build

NUM_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build/nfu
export NUM_THREADS FLOW_HOME BUILD_DIR
export TMPDIR := /tmp

YOSYS ?= yosys
PYTHON_EXE ?= python3
OPENROAD ?= openroad -exit -no_init -threads $(NUM_THREADS)
# Detailed routing takes most of the run, so its stages get eight threads, pinned as well
ROUTE_THREADS ?= 8
OPENROAD_ROUTE ?= openroad -exit -no_init -threads $(ROUTE_THREADS)

SETTINGS := flow/platform.tcl
LAYOUT_SETTINGS := $(SETTINGS) flow/layout_platform.tcl flow/layout_settings.tcl
RTL_FILES := rtl/nfu_pkg.sv $(filter-out rtl/nfu_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export SDC_FILE ?= constraints/func.sdc

SYNTH_DB := $(BUILD_DIR)/1_synth.v
SCAN_DB := $(BUILD_DIR)/2_scan.odb
FLOORPLAN_DB := $(BUILD_DIR)/3_floorplan.odb
PDN_DB := $(BUILD_DIR)/4_pdn.odb
GLOBAL_DB := $(BUILD_DIR)/5_1_global.odb
PLACE_DB := $(BUILD_DIR)/5_place.odb
CTS_DB := $(BUILD_DIR)/6_cts.odb
GRT_DB := $(BUILD_DIR)/7_grt.odb
ROUTE_DB := $(BUILD_DIR)/8_route.odb
ROUTE_SPEF := $(BUILD_DIR)/8_route.spef
ECO_DB := $(BUILD_DIR)/8_eco.odb
FINAL_DB := $(BUILD_DIR)/final.odb
FINAL_GDS := $(BUILD_DIR)/final.gds
VIEWS_DIR := $(BUILD_DIR)/views

.PHONY: synth scan floorplan pdn global place cts grt route eco final gds views check-views slew-margin clock-spread check-final scan-enable ir-check bumps power-ratios signoff signoff-run picture picture-final picture-spares ir-estimate check-floorplan check-vt check-gating xsim scan-sim model-test vectors bench early ci clean FORCE
.DELETE_ON_ERROR:

synth: $(SYNTH_DB)
scan: $(SCAN_DB)
floorplan: $(FLOORPLAN_DB)
pdn: $(PDN_DB)
global: $(GLOBAL_DB)
place: $(PLACE_DB)
cts: $(CTS_DB)
grt: $(GRT_DB)
route: $(ROUTE_DB)
eco: $(ECO_DB)
final: $(FINAL_DB)
gds: $(FINAL_GDS)

# Inputs of each stage, by content
synth_INPUTS := $(RTL_FILES) flow/synth.tcl $(SETTINGS)
scan_INPUTS := $(SYNTH_DB) flow/scan.tcl $(SETTINGS)
floorplan_INPUTS := $(SCAN_DB) flow/floorplan.tcl $(LAYOUT_SETTINGS)
pdn_INPUTS := $(FLOORPLAN_DB) flow/pdn.tcl $(LAYOUT_SETTINGS)
global_INPUTS := $(PDN_DB) flow/global_place.tcl flow/scan_stitch.tcl $(LAYOUT_SETTINGS) $(SDC_FILE)
place_INPUTS := $(GLOBAL_DB) flow/place.tcl $(LAYOUT_SETTINGS) $(SDC_FILE)
cts_INPUTS := $(PLACE_DB) flow/cts.tcl $(LAYOUT_SETTINGS) $(SDC_FILE)
grt_INPUTS := $(CTS_DB) flow/grt.tcl $(LAYOUT_SETTINGS) $(SDC_FILE)
route_INPUTS := $(GRT_DB) flow/route.tcl $(LAYOUT_SETTINGS)
extract_INPUTS := $(ROUTE_DB) flow/extract.tcl $(LAYOUT_SETTINGS)
eco_INPUTS := $(ROUTE_DB) $(ROUTE_SPEF) flow/eco.tcl $(LAYOUT_SETTINGS) $(SDC_FILE)
final_INPUTS := $(ECO_DB) flow/final.tcl $(LAYOUT_SETTINGS)
gds_INPUTS := $(FINAL_DB) flow/stream_gds.py

# Rewrite a stage's digest only when its inputs' content changes, so that
# touched but unchanged files, and outputs rebuilt identical, rerun nothing
$(BUILD_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: $* inputs changed"; fi

$(BUILD_DIR)/scan.sha256: $(SYNTH_DB)
$(BUILD_DIR)/floorplan.sha256: $(SCAN_DB)
$(BUILD_DIR)/pdn.sha256: $(FLOORPLAN_DB)
$(BUILD_DIR)/global.sha256: $(PDN_DB)
$(BUILD_DIR)/place.sha256: $(GLOBAL_DB)
$(BUILD_DIR)/cts.sha256: $(PLACE_DB)
$(BUILD_DIR)/grt.sha256: $(CTS_DB)
$(BUILD_DIR)/route.sha256: $(GRT_DB)
$(BUILD_DIR)/extract.sha256: $(ROUTE_DB)
$(BUILD_DIR)/eco.sha256: $(ROUTE_SPEF)
$(BUILD_DIR)/final.sha256: $(ECO_DB)
$(BUILD_DIR)/gds.sha256: $(FINAL_DB)

# Stages
$(SYNTH_DB): $(BUILD_DIR)/synth.sha256
	$(YOSYS) -q -l $(BUILD_DIR)/1_synth.log -c flow/synth.tcl

$(SCAN_DB): $(BUILD_DIR)/scan.sha256
	$(OPENROAD) -log $(BUILD_DIR)/2_scan.log flow/scan.tcl

$(FLOORPLAN_DB): $(BUILD_DIR)/floorplan.sha256
	$(OPENROAD) -log $(BUILD_DIR)/3_floorplan.log flow/floorplan.tcl

$(PDN_DB): $(BUILD_DIR)/pdn.sha256
	$(OPENROAD) -log $(BUILD_DIR)/4_pdn.log flow/pdn.tcl

$(GLOBAL_DB): $(BUILD_DIR)/global.sha256
	$(OPENROAD) -log $(BUILD_DIR)/5_1_global.log flow/global_place.tcl

# Fail on a constraint that matches nothing
$(PLACE_DB): $(BUILD_DIR)/place.sha256
	$(OPENROAD) -log $(BUILD_DIR)/5_place.log flow/place.tcl
	@if grep -E "^\[WARNING STA-[0-9]+\] .* not found|no valid objects" $(BUILD_DIR)/5_place.log; then \
	  echo "place: the constraints name objects that do not exist"; rm -f $@; exit 1; fi

$(CTS_DB): $(BUILD_DIR)/cts.sha256
	$(OPENROAD) -log $(BUILD_DIR)/6_cts.log flow/cts.tcl
	@if grep -E "^\[WARNING STA-[0-9]+\] .* not found|no valid objects" $(BUILD_DIR)/6_cts.log; then \
	  echo "cts: the constraints name objects that do not exist"; rm -f $@; exit 1; fi

$(GRT_DB): $(BUILD_DIR)/grt.sha256
	$(OPENROAD) -log $(BUILD_DIR)/7_grt.log flow/grt.tcl
	@if grep -E "^\[WARNING STA-[0-9]+\] .* not found|no valid objects" $(BUILD_DIR)/7_grt.log; then \
	  echo "grt: the constraints name objects that do not exist"; rm -f $@; exit 1; fi

$(ROUTE_DB): $(BUILD_DIR)/route.sha256
	NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) -log $(BUILD_DIR)/8_route.log flow/route.tcl

$(ROUTE_SPEF): $(BUILD_DIR)/extract.sha256
	$(OPENROAD) -log $(BUILD_DIR)/8_extract.log flow/extract.tcl

$(ECO_DB): $(BUILD_DIR)/eco.sha256
	NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) -log $(BUILD_DIR)/8_eco.log flow/eco.tcl

$(FINAL_DB): $(BUILD_DIR)/final.sha256
	$(OPENROAD) -log $(BUILD_DIR)/9_final.log flow/final.tcl

# The kit's cell layouts merged under the routed DEF
$(FINAL_GDS): $(BUILD_DIR)/gds.sha256
	$(PYTHON_EXE) flow/stream_gds.py --def $(BUILD_DIR)/final.def --out $@

# Hand-off views, each timing corner in a session of its own, the two side by side
define write_views
	rm -rf $(1)/views
	@mkdir -p $(1)/views
	VIEW_CORNER=slow BUILD_DIR=$(1) $(OPENROAD) -log $(1)/views_slow.log flow/views.tcl > $(1)/views_slow.out 2>&1 & slow=$$!; \
	  VIEW_CORNER=fast BUILD_DIR=$(1) $(OPENROAD) -log $(1)/views_fast.log flow/views.tcl > $(1)/views_fast.out 2>&1; fast=$$?; \
	  wait $$slow; slow=$$?; tail -n 5 $(1)/views_slow.out $(1)/views_fast.out; \
	  test $$slow -eq 0 -a $$fast -eq 0
	cp $(1)/final.gds $(1)/views/nfu.gds
endef

views: $(FINAL_DB) $(FINAL_GDS)
	$(call write_views,$(BUILD_DIR))

# Read the views back, each corner's model against the block's own port paths
check-views: views
	$(OPENROAD) -log $(BUILD_DIR)/check_views.log scripts/check_views.tcl

# Timing at both ends of the clock-port slew range, against the block's own margins
slew-margin: views
	$(OPENROAD) -log $(BUILD_DIR)/clock_slew_margin.log scripts/clock_slew_margin.tcl

# Clock arrival spread by gated branch, scan hops across branches and the hold buffer count
clock-spread: $(CTS_DB)
	CHECK_DB=$(CTS_DB) $(OPENROAD) -log $(BUILD_DIR)/clock_spread.log scripts/clock_spread.tcl

# Checks on the placed design
ir-estimate: $(PDN_DB)
	$(OPENROAD) -log $(BUILD_DIR)/4_ir_estimate.log flow/ir_estimate.tcl

check-floorplan: $(PLACE_DB)
	$(OPENROAD) -log $(BUILD_DIR)/check_floorplan.log scripts/check_floorplan.tcl

check-vt: $(PLACE_DB)
	CHECK_DB=$(PLACE_DB) $(OPENROAD) -log $(BUILD_DIR)/check_vt_share.log scripts/check_vt_share.tcl

check-gating: $(PLACE_DB)
	CHECK_DB=$(PLACE_DB) $(OPENROAD) -log $(BUILD_DIR)/check_gated_flops.log scripts/check_gated_flops.tcl

scan-sim: $(PLACE_DB)
	python3 scripts/scan_shift_sim.py --odb $(PLACE_DB)

# Checks on the final layout. A revision keeps release 1.2's scan chains, as the scan
# stitch reported them.
define check_final
	CHECK_DB=$(1)/final.odb BUILD_DIR=$(1) $(OPENROAD) -log $(1)/check_floorplan_final.log scripts/check_floorplan.tcl
	CHECK_DB=$(1)/final.odb BUILD_DIR=$(1) $(OPENROAD) -log $(1)/check_vt_final.log scripts/check_vt_share.tcl
	CHECK_DB=$(1)/final.odb BUILD_DIR=$(1) $(OPENROAD) -log $(1)/check_gating_final.log scripts/check_gated_flops.tcl
	python3 scripts/scan_shift_sim.py --odb $(1)/final.odb --report $(BUILD_DIR)/reports/scan_chains.rpt
endef

check-final: $(FINAL_DB)
	$(call check_final,$(BUILD_DIR))

# scan_en in shift, to every scan flop and clock-gate test enable, at SS and FF
define scan_enable
	SCAN_ENABLE_CORNER=slow BUILD_DIR=$(1) $(OPENROAD) -log $(1)/scan_enable_slow.log scripts/scan_enable_timing.tcl
	SCAN_ENABLE_CORNER=fast BUILD_DIR=$(1) $(OPENROAD) -log $(1)/scan_enable_fast.log scripts/scan_enable_timing.tcl
endef

scan-enable: views
	$(call scan_enable,$(BUILD_DIR))

# Bump feed points for the drop analysis, rewritten from the grid
bumps: $(PDN_DB)
	$(OPENROAD) -log $(BUILD_DIR)/bump_sources.log flow/bump_sources.tcl

# Static drop with the planned 1.5 mW per memory and the workload's cell power from sign-off.
# Sign-off's own drop check judges the limit, on the memories' larger Liberty power.
ir-check: $(FINAL_DB)
	$(OPENROAD) -log $(BUILD_DIR)/ir_check.log scripts/ir_check.tcl

# Idle and quarter-rate power against full load, measured by the sign-off power check
power-ratios: $(FINAL_GDS)
	python3 scripts/power_ratios.py -j $(NUM_THREADS)

# Every result from a clean checkout, then sign-off and the project's own checks.
# Run it as make -k signoff to see every miss in one pass.
signoff: signoff-run check-final check-views slew-margin xsim power-ratios limb scan-enable

# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run
SIGNOFF_ARGS ?=
signoff-run: bumps $(FINAL_GDS) views
	signoff run signoff/nfu.toml -j $(NUM_THREADS) --out build/signoff/nfu $(SIGNOFF_ARGS)

# Reset X simulation, on the RTL where Icarus reads it and otherwise on the netlist
xsim: $(SYNTH_DB)
	python3 scripts/xsim_reset.py --netlist $(SYNTH_DB) --work $(BUILD_DIR)/xsim

# Small picture of the placed layout for the run records
picture: $(PLACE_DB)
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(PLACE_DB) PICTURE_PNG=$(BUILD_DIR)/place.png \
	  $(OPENROAD) scripts/layout_picture.tcl
	magick $(BUILD_DIR)/place.png -resize 600x -colors 32 runs/place.png

# Small picture of the routed layout for the README
picture-final: $(FINAL_DB)
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(FINAL_DB) PICTURE_PNG=$(BUILD_DIR)/layout.png \
	  $(OPENROAD) scripts/layout_picture.tcl
	magick $(BUILD_DIR)/layout.png -resize 600x -colors 32 runs/layout.png

# Picture of the spare cells' spread on the final layout for the run records
picture-spares: $(FINAL_DB)
	PICTURE_DB=$(FINAL_DB) PICTURE_PNG=runs/spares.png $(OPENROAD) scripts/spare_picture.tcl

# Reference model and its vectors
model-test:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

vectors:
	python3 model/gen_cases.py

# Sign-off checks run in CI
SIGNOFF_CI_CHECKS ?= lock,design,bench,mutants,coverage

bench:
	signoff run signoff/nfu.toml -j $(NUM_THREADS) --only $(SIGNOFF_CI_CHECKS) --out build/signoff/ci

early: $(PLACE_DB)
	signoff run signoff/nfu.toml -j $(NUM_THREADS) --early $(PLACE_DB) --out build/signoff/early

# The RTL sign-off needs no layout, so it runs beside the flow, two targets at a time
CI_JOBS ?= 2
CI_TARGETS := model-test bench rev-bench rev2-bench check-floorplan scan-sim early

ci:
	$(MAKE) -j $(CI_JOBS) --output-sync=line --no-print-directory $(CI_TARGETS)

clean:
	rm -rf $(BUILD_DIR)

# Whole-limb bench run, kept out of CI for its length
define limb_run
	@mkdir -p $(2)
	verilator -j $(NUM_THREADS) --binary --timing -Wno-fatal --top-module nfu_tb -I$(1)/rtl $(1)/rtl/nfu_pkg.sv \
	  $(1)/rtl/*.sv rtl/models/*.v tb/models/*.v $(1)/tb/*.sv --Mdir $(2)
	$(2)/Vnfu_tb +test=limb +period_ns=0.888889
endef

.PHONY: limb
limb:
	$(call limb_run,.,build/limb)

# Revision 2 of the register map, a metal-only change of release 1.2's layout on its
# spare cells. The RTL and bench changes stand in eco/revision.patch, applied to a copy.
REV_DIR := build/nfu_rev
REV_SRC := $(REV_DIR)/src
REV_SOURCE := $(REV_SRC)/rtl/regs.sv
REV_SYNTH := $(REV_DIR)/1_synth.v
REV_PATCH_DB := $(REV_DIR)/1_patch.odb
REV_FINAL_DB := $(REV_DIR)/final.odb
REV_GDS := $(REV_DIR)/final.gds

.PHONY: rev-source rev-synth rev-patch rev-route rev-gds rev-views rev-check-views rev-slew-margin rev-masks \
  rev-check-final rev-xsim rev-power-ratios rev-limb rev-signoff rev-signoff-run rev-bench rev-picture \
  rev-spare-paths rev-scan-enable

rev-source: $(REV_SOURCE)
rev-synth: $(REV_SYNTH)
rev-patch: $(REV_PATCH_DB)
rev-route: $(REV_FINAL_DB)
rev-gds: $(REV_GDS)

# Inputs of each revision stage, by content
rev_source_INPUTS := eco/revision.patch $(RTL_FILES) $(wildcard tb/*.sv tb/*.rst)
rev_synth_INPUTS := eco/revision.patch $(RTL_FILES) flow/synth.tcl $(SETTINGS)
rev_patch_INPUTS := $(FINAL_DB) eco/patch.tcl $(LAYOUT_SETTINGS)
rev_route_INPUTS := $(REV_PATCH_DB) eco/route_scratch.tcl eco/route.tcl eco/route_merge.tcl $(LAYOUT_SETTINGS)
rev_gds_INPUTS := $(REV_FINAL_DB) flow/stream_gds.py

$(REV_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: $* inputs changed"; fi

$(REV_DIR)/rev_patch.sha256: $(FINAL_DB)
$(REV_DIR)/rev_route.sha256: $(REV_PATCH_DB)
$(REV_DIR)/rev_gds.sha256: $(REV_FINAL_DB)

# Copy the RTL and bench and apply the revision
$(REV_SOURCE): $(REV_DIR)/rev_source.sha256
	rm -rf $(REV_SRC)
	@mkdir -p $(REV_SRC)
	cp -r rtl tb $(REV_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(REV_SRC) < eco/revision.patch
	ln -s $(CURDIR)/flow $(REV_SRC)/flow

# Synthesize the revised RTL with the release's script, from the copy
$(REV_SYNTH): $(REV_DIR)/rev_synth.sha256 $(REV_SOURCE)
	cd $(REV_SRC) && BUILD_DIR=$(CURDIR)/$(REV_DIR) $(YOSYS) -q -l $(CURDIR)/$(REV_DIR)/1_synth.log -c flow/synth.tcl

# Patch release 1.2's final layout on its spare cells. The floorplan and pin order stay
# the release's, and the checks read them from here.
$(REV_PATCH_DB): $(REV_DIR)/rev_patch.sha256
	ln -sf ../nfu/3_floorplan.odb $(REV_DIR)/3_floorplan.odb
	ln -sf ../nfu/3_pin_order.csv $(REV_DIR)/3_pin_order.csv
	BUILD_DIR=$(REV_DIR) BASE_DIR=$(BUILD_DIR) $(OPENROAD) -log $(REV_DIR)/1_patch.log eco/patch.tcl

# Route the changed nets in a scratch layout and copy their wires into the patched one.
# An attempt that finds a held wire on a spare's pin names it, and the next attempt
# routes that net too. One whose new wires break a rule against a held wire in the merged
# layout names the place, and the next attempt keeps its new wires off it.
define route_revision
	rm -f $(1)/2_released_nets.txt $(1)/2_keepouts.txt
	@touch $(1)/2_released_nets.txt $(1)/2_keepouts.txt
	for attempt in 1 2 3 4; do \
	  released=$$(cat $(1)/2_released_nets.txt $(1)/2_keepouts.txt | wc -l); \
	  BUILD_DIR=$(1) $(OPENROAD) -log $(1)/2_scratch_$$attempt.log eco/route_scratch.tcl || exit 1; \
	  if BUILD_DIR=$(1) NUM_THREADS=$(ROUTE_THREADS) $(OPENROAD_ROUTE) -log $(1)/2_route_$$attempt.log eco/route.tcl \
	    && BUILD_DIR=$(1) $(OPENROAD) -log $(1)/3_merge_$$attempt.log eco/route_merge.tcl; then \
	    break; fi; \
	  if [ $$attempt -eq 4 ] || [ $$(cat $(1)/2_released_nets.txt $(1)/2_keepouts.txt | wc -l) -eq $$released ]; then \
	    exit 1; fi; \
	done
endef

$(REV_FINAL_DB): $(REV_DIR)/rev_route.sha256
	$(call route_revision,$(REV_DIR))

$(REV_GDS): $(REV_DIR)/rev_gds.sha256
	$(PYTHON_EXE) flow/stream_gds.py --def $(REV_DIR)/final.def --out $@

rev-views: $(REV_DIR)/views/nfu.gds

$(REV_DIR)/views/nfu.gds: $(REV_FINAL_DB) $(REV_GDS)
	$(call write_views,$(REV_DIR))

# The revision keeps release 1.2's abstract and pins, so its LEF and pin list must equal those
# of release 1.2's views, which make views writes
rev-check-views: rev-views
	cmp $(VIEWS_DIR)/nfu.lef $(REV_DIR)/views/nfu.lef
	cmp $(VIEWS_DIR)/nfu_pins.csv $(REV_DIR)/views/nfu_pins.csv
	BUILD_DIR=$(REV_DIR) $(OPENROAD) -log $(REV_DIR)/check_views.log scripts/check_views.tcl

rev-slew-margin: rev-views
	BUILD_DIR=$(REV_DIR) $(OPENROAD) -log $(REV_DIR)/clock_slew_margin.log scripts/clock_slew_margin.tcl

rev-scan-enable: rev-views
	$(call scan_enable,$(REV_DIR))

rev-check-final: $(REV_FINAL_DB)
	$(call check_final,$(REV_DIR))

rev-xsim: $(REV_SYNTH)
	python3 scripts/xsim_reset.py --rtl $(REV_SRC)/rtl --netlist $(REV_SYNTH) --work $(REV_DIR)/xsim

rev-power-ratios: $(REV_GDS) $(REV_SOURCE)
	python3 scripts/power_ratios.py -j $(NUM_THREADS) --config signoff/nfu_rev.toml \
	  --out build/signoff/power_rev --report $(REV_DIR)/reports/power_ratios.rpt

rev-limb: $(REV_SOURCE)
	$(call limb_run,$(REV_SRC),build/limb_rev)

# Setup and hold through the spares in use, at SS and FF on the views' parasitics
rev-spare-paths: rev-views
	PATHS_CORNER=slow BUILD_DIR=$(REV_DIR) $(OPENROAD) -log $(REV_DIR)/spare_paths_slow.log scripts/spare_paths.tcl
	PATHS_CORNER=fast BUILD_DIR=$(REV_DIR) $(OPENROAD) -log $(REV_DIR)/spare_paths_fast.log scripts/spare_paths.tcl

# Layers that differ between release 1.2's GDS and the revision's
rev-masks: $(FINAL_GDS) $(REV_GDS)
	$(PYTHON_EXE) scripts/gds_xor.py --base $(FINAL_GDS) --revision $(REV_GDS) \
	  --report $(REV_DIR)/reports/masks.rpt --threads $(NUM_THREADS)

# The revision's sign-off and own checks, on top of release 1.2's build. The revision keeps
# release 1.2's grid, whose bump feed points make signoff rewrites.
rev-signoff: rev-signoff-run rev-check-final rev-check-views rev-slew-margin rev-xsim rev-power-ratios rev-limb rev-masks \
  rev-spare-paths rev-scan-enable

rev-signoff-run: $(REV_GDS) rev-views $(REV_SYNTH)
	signoff run signoff/nfu_rev.toml -j $(NUM_THREADS) --out build/signoff/nfu_rev $(SIGNOFF_ARGS)

# The revision's bench, for CI
rev-bench: $(REV_SOURCE)
	signoff run signoff/nfu_rev.toml -j $(NUM_THREADS) --only lock,design,bench --out build/signoff/ci_rev

# Picture of the revision's layout with the spares in use marked
rev-picture: $(REV_FINAL_DB)
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(REV_FINAL_DB) PICTURE_PNG=$(REV_DIR)/layout.png \
	  $(OPENROAD) scripts/layout_picture.tcl
	magick $(REV_DIR)/layout.png -resize 600x -colors 32 runs/layout.png

# Release 1.4, a metal-only change of release 1.3's layout: the pass-through keeps its
# valid stages free of the compute reset. The RTL and bench change stands in
# eco/revision2.patch, applied to a copy after release 1.3's eco/revision.patch.
REV2_DIR := build/nfu_rev2
REV2_SRC := $(REV2_DIR)/src
REV2_SOURCE := $(REV2_SRC)/rtl/pass_through.sv
REV2_SYNTH := $(REV2_DIR)/1_synth.v
REV2_PATCH_DB := $(REV2_DIR)/1_patch.odb
REV2_FINAL_DB := $(REV2_DIR)/final.odb
REV2_GDS := $(REV2_DIR)/final.gds

.PHONY: rev2-source rev2-synth rev2-patch rev2-route rev2-gds rev2-views rev2-check-views rev2-slew-margin \
  rev2-masks rev2-check-final rev2-xsim rev2-power-ratios rev2-limb rev2-scan-enable rev2-signoff \
  rev2-signoff-run rev2-bench rev2-picture

rev2-source: $(REV2_SOURCE)
rev2-synth: $(REV2_SYNTH)
rev2-patch: $(REV2_PATCH_DB)
rev2-route: $(REV2_FINAL_DB)
rev2-gds: $(REV2_GDS)

# Inputs of each stage of release 1.4, by content
rev2_source_INPUTS := eco/revision.patch eco/revision2.patch $(RTL_FILES) $(wildcard tb/*.sv tb/*.rst)
rev2_synth_INPUTS := eco/revision.patch eco/revision2.patch $(RTL_FILES) flow/synth.tcl $(SETTINGS)
rev2_patch_INPUTS := $(REV_FINAL_DB) eco/patch2.tcl $(LAYOUT_SETTINGS)
rev2_route_INPUTS := $(REV2_PATCH_DB) eco/route_scratch.tcl eco/route.tcl eco/route_merge.tcl $(LAYOUT_SETTINGS)
rev2_gds_INPUTS := $(REV2_FINAL_DB) flow/stream_gds.py

$(REV2_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $($*_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: $* inputs changed"; fi

$(REV2_DIR)/rev2_patch.sha256: $(REV_FINAL_DB)
$(REV2_DIR)/rev2_route.sha256: $(REV2_PATCH_DB)
$(REV2_DIR)/rev2_gds.sha256: $(REV2_FINAL_DB)

# Copy the RTL and bench and apply both revisions
$(REV2_SOURCE): $(REV2_DIR)/rev2_source.sha256
	rm -rf $(REV2_SRC)
	@mkdir -p $(REV2_SRC)
	cp -r rtl tb $(REV2_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(REV2_SRC) < eco/revision.patch
	patch -p1 --no-backup-if-mismatch -d $(REV2_SRC) < eco/revision2.patch
	ln -s $(CURDIR)/flow $(REV2_SRC)/flow

$(REV2_SYNTH): $(REV2_DIR)/rev2_synth.sha256 $(REV2_SOURCE)
	cd $(REV2_SRC) && BUILD_DIR=$(CURDIR)/$(REV2_DIR) $(YOSYS) -q -l $(CURDIR)/$(REV2_DIR)/1_synth.log -c flow/synth.tcl

# Patch release 1.3's final layout. The floorplan and pin order stay release 1.2's.
$(REV2_PATCH_DB): $(REV2_DIR)/rev2_patch.sha256
	ln -sf ../nfu/3_floorplan.odb $(REV2_DIR)/3_floorplan.odb
	ln -sf ../nfu/3_pin_order.csv $(REV2_DIR)/3_pin_order.csv
	BUILD_DIR=$(REV2_DIR) BASE_DIR=$(REV_DIR) $(OPENROAD) -log $(REV2_DIR)/1_patch.log eco/patch2.tcl

# Route the changed nets as release 1.3 does, with its attempts
$(REV2_FINAL_DB): $(REV2_DIR)/rev2_route.sha256
	$(call route_revision,$(REV2_DIR))

$(REV2_GDS): $(REV2_DIR)/rev2_gds.sha256
	$(PYTHON_EXE) flow/stream_gds.py --def $(REV2_DIR)/final.def --out $@

rev2-views: $(REV2_DIR)/views/nfu.gds

$(REV2_DIR)/views/nfu.gds: $(REV2_FINAL_DB) $(REV2_GDS)
	$(call write_views,$(REV2_DIR))

# Release 1.4 keeps release 1.2's abstract and pins
rev2-check-views: rev2-views
	cmp $(VIEWS_DIR)/nfu.lef $(REV2_DIR)/views/nfu.lef
	cmp $(VIEWS_DIR)/nfu_pins.csv $(REV2_DIR)/views/nfu_pins.csv
	BUILD_DIR=$(REV2_DIR) $(OPENROAD) -log $(REV2_DIR)/check_views.log scripts/check_views.tcl

rev2-slew-margin: rev2-views
	BUILD_DIR=$(REV2_DIR) $(OPENROAD) -log $(REV2_DIR)/clock_slew_margin.log scripts/clock_slew_margin.tcl

rev2-check-final: $(REV2_FINAL_DB)
	$(call check_final,$(REV2_DIR))

rev2-xsim: $(REV2_SYNTH)
	python3 scripts/xsim_reset.py --rtl $(REV2_SRC)/rtl --netlist $(REV2_SYNTH) --work $(REV2_DIR)/xsim

rev2-power-ratios: $(REV2_GDS) $(REV2_SOURCE)
	python3 scripts/power_ratios.py -j $(NUM_THREADS) --config signoff/nfu_rev2.toml \
	  --out build/signoff/power_rev2 --report $(REV2_DIR)/reports/power_ratios.rpt

rev2-limb: $(REV2_SOURCE)
	$(call limb_run,$(REV2_SRC),build/limb_rev2)

rev2-scan-enable: rev2-views
	$(call scan_enable,$(REV2_DIR))

# Layers that differ between release 1.3's GDS and release 1.4's
rev2-masks: $(REV_GDS) $(REV2_GDS)
	$(PYTHON_EXE) scripts/gds_xor.py --base $(REV_GDS) --revision $(REV2_GDS) \
	  --report $(REV2_DIR)/reports/masks.rpt --threads $(NUM_THREADS)

rev2-signoff: rev2-signoff-run rev2-check-final rev2-check-views rev2-slew-margin rev2-xsim rev2-power-ratios \
  rev2-limb rev2-masks rev2-scan-enable

rev2-signoff-run: $(REV2_GDS) rev2-views $(REV2_SYNTH)
	signoff run signoff/nfu_rev2.toml -j $(NUM_THREADS) --out build/signoff/nfu_rev2 $(SIGNOFF_ARGS)

# Release 1.4's bench, for CI
rev2-bench: $(REV2_SOURCE)
	signoff run signoff/nfu_rev2.toml -j $(NUM_THREADS) --only lock,design,bench --out build/signoff/ci_rev2

rev2-picture: $(REV2_FINAL_DB)
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(REV2_FINAL_DB) PICTURE_PNG=$(REV2_DIR)/layout.png \
	  $(OPENROAD) scripts/layout_picture.tcl
	magick $(REV2_DIR)/layout.png -resize 600x -colors 32 runs/layout.png
