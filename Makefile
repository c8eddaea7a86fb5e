export FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
KIT_SETTINGS := flow/settings/kit.tcl
include tools/tools.mk

kit_value = $(shell printf 'source $(KIT_SETTINGS)\nputs [concat $(1)]\n' | tclsh)
SLOW_LIBS := $(call kit_value,$$slow_libs $$macro_libs)
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LEVELS := tap_group torus_nme

# LEVELS
tap_group_DESIGN := designs/tap_group.json
tap_group_BLACKBOXES :=
tap_group_VIEWS :=
torus_nme_DESIGN := design.json
torus_nme_BLACKBOXES := tap_group
torus_nme_VIEWS := $(BUILD)/tap_group/views/tap_group.lef $(BUILD)/tap_group/views/tap_group_SS.lib $(BUILD)/tap_group/views/tap_group_FF.lib $(BUILD)/tap_group/views/tap_group_SS.latency
tap_group_GDS :=
torus_nme_GDS := $(BUILD)/tap_group/final/tap_group.gds

# Kit files for the GDS merge.
KIT_TECH := $(call kit_value,$$klayout_tech)
KIT_LEFS := $(call kit_value,$$tech_lef $$cell_lefs $$macro_lefs)
KIT_GDS := $(call kit_value,$$cell_gds)
KIT_EMPTY := $(call kit_value,$$empty_layouts)

.PHONY: all ci ci-model ci-flow ci-equivalence ci-early ci-function check-floorplan-case check-log-case
all: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/summary.txt $(BUILD)/$(level)/layout.png)

# SYNTHESIS
define synthesis_rules
$(1)_FILES := $$(call design_files,$$($(1)_DESIGN))

$(BUILD)/$(1)/synth/$(1).v: $$($(1)_FILES) constraints/$(1)_func.sdc tools/synth.tcl $(KIT_SETTINGS) $$($(1)_VIEWS)
	rm -rf $(BUILD)/$(1)/synth
	mkdir -p $(BUILD)/$(1)/synth
	$$(call synthesize,$(1),$(BUILD)/$(1)/synth,constraints/$(1)_func.sdc,$$($(1)_FILES),$$($(1)_BLACKBOXES),$$(filter %_SS.lib,$$($(1)_VIEWS)))

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

# LAYOUT STAGES
# Each stage reads the previous stage's database and writes its own, with a
# DEF and a netlist beside it, so a change restarts the flow where it lands.
stage_environment = FLOW_DIR=flow KIT_SETTINGS=$(KIT_SETTINGS) LEVEL=$(1) LEVEL_SETTINGS=flow/settings/$(1).tcl \
	SDC=constraints/$(1)_func.sdc

define stage_rule
$(BUILD)/$(1)/$(3)_$(2).odb: $(4) flow/$(2).tcl flow/open.tcl flow/save.tcl flow/settings/$(1).tcl $(KIT_SETTINGS) constraints/$(1)_func.sdc $$($(1)_VIEWS)
	$$(call stage_environment,$(1)) STAGE_IN=$(4) STAGE_OUT=$(BUILD)/$(1)/$(3)_$(2) \
		$$(call layout,flow/$(2).tcl,$(BUILD)/$(1)/$(3)_$(2).log)

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(3)_$(2).odb
endef
# From the clock tree on, each stage reads both corners and may be stopped
# after its time, in seconds.
define routed_stage_rule
$(BUILD)/$(1)/$(3)_$(2).odb: $(4) flow/$(2).tcl $(5) flow/open_corners.tcl flow/save.tcl flow/settings/$(1).tcl $(KIT_SETTINGS) constraints/$(1)_func.sdc $$($(1)_VIEWS)
	$$(call stage_environment,$(1)) $(6) STAGE_IN=$(4) STAGE_OUT=$(BUILD)/$(1)/$(3)_$(2) \
		$$(call layout_within,flow/$(2).tcl,$(BUILD)/$(1)/$(3)_$(2).log,$(7))

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(3)_$(2).odb
endef

define level_stages
$(call stage_rule,$(1),floorplan,1,$(BUILD)/$(1)/synth/$(1).v)
$(call stage_rule,$(1),power_grid,2,$(BUILD)/$(1)/1_floorplan.odb)
$(call stage_rule,$(1),scan_swap,3,$(BUILD)/$(1)/2_power_grid.odb)
$(call stage_rule,$(1),global_place,4,$(BUILD)/$(1)/3_scan_swap.odb)
$(call stage_rule,$(1),scan_stitch,5,$(BUILD)/$(1)/4_global_place.odb)
$(call stage_rule,$(1),place,6,$(BUILD)/$(1)/5_scan_stitch.odb)
$(call routed_stage_rule,$(1),clock_tree,7,$(BUILD)/$(1)/6_place.odb,flow/clock_tree_$(1).tcl,CLOCK_TREE_OPTIONS="$(CLOCK_TREE_OPTIONS)",600)
$(call routed_stage_rule,$(1),global_route,8,$(BUILD)/$(1)/7_clock_tree.odb,,CLOCK_TREE_BUILT=1,900)
$(call routed_stage_rule,$(1),detailed_route,9,$(BUILD)/$(1)/8_global_route.odb,,CLOCK_TREE_BUILT=1,3600)

# FINAL LAYOUT
# Extracted timing at both corners, the final database, DEF, netlist, SPEF
# and SDC, and the GDS with every cell's layout merged in.
$(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/9_detailed_route.odb flow/final.tcl flow/open_corners.tcl flow/settings/$(1).tcl $(KIT_SETTINGS) $$($(1)_VIEWS)
	$$(call stage_environment,$(1)) CLOCK_TREE_BUILT=1 STAGE_IN=$$< FINAL=$(BUILD)/$(1)/final/$(1) \
		$$(call layout_within,flow/final.tcl,$(BUILD)/$(1)/10_final.log,900)
	$$(call check_layout_log,$(foreach stage,7_clock_tree 8_global_route 9_detailed_route 10_final,$(BUILD)/$(1)/$(stage).log))

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def flow/gds.py $$($(1)_GDS)
	python3 flow/gds.py --def $$< --tech $(KIT_TECH) --top $(1) --out $$@ --allow-empty '$(KIT_EMPTY)' \
		$$(addprefix --lef ,$(KIT_LEFS) $$(filter %.lef,$$($(1)_VIEWS))) $$(addprefix --gds ,$(KIT_GDS) $$($(1)_GDS)) \
		> $(BUILD)/$(1)/11_gds.log 2>&1 || (cat $(BUILD)/$(1)/11_gds.log; false)
	cat $(BUILD)/$(1)/11_gds.log

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final/$(1).def flow/picture.tcl
	$$(call stage_environment,$(1)) STAGE_IN=$$< PICTURE=$$@ PICTURE_RESOLUTION=0.25 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(BUILD)/$(1)/final_picture.log 2>&1
	test -s $$@

.PHONY: final-$(1) gds-$(1) signoff-$(1)
final-$(1): $(BUILD)/$(1)/final/$(1).def
gds-$(1): $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final.png

# A whole sign-off run of the level, which empties its own folder first.
signoff-$(1): $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final.png
	signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_ARGS)

# REPORTS AND PICTURE
$(BUILD)/$(1)/reports/summary.txt: $(BUILD)/$(1)/6_place.odb flow/reports.tcl
	$$(call stage_environment,$(1)) STAGE_IN=$$< REPORTS=$(BUILD)/$(1)/reports \
		$$(call layout,flow/reports.tcl,$(BUILD)/$(1)/reports.log)

$(BUILD)/$(1)/layout.png: $(BUILD)/$(1)/6_place.odb flow/picture.tcl
	$$(call stage_environment,$(1)) STAGE_IN=$(BUILD)/$(1)/6_place.def PICTURE=$$@ PICTURE_RESOLUTION=0.25 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(BUILD)/$(1)/picture.log 2>&1
	test -s $$@

.PHONY: reports-$(1) picture-$(1) check-$(1)
reports-$(1): $(BUILD)/$(1)/reports/summary.txt
picture-$(1): $(BUILD)/$(1)/layout.png

# STAGE CHECK
# Constraints that match nothing, unconstrained endpoints, open supplies,
# illegal macros and the floorplan targets, on the stitched placement.
check-$(1): $(BUILD)/$(1)/5_scan_stitch.odb
	$$(call check_layout_log,$(BUILD)/$(1)/synth/synth.log $(foreach stage,1_floorplan 2_power_grid 3_scan_swap 4_global_place 5_scan_stitch,$(BUILD)/$(1)/$(stage).log))
	$$(call stage_environment,$(1)) STAGE_IN=$$< \
		$$(call layout,flow/check_stage.tcl,$(BUILD)/$(1)/check_stage.log) || (tail -20 $(BUILD)/$(1)/check_stage.log; false)
	python3 scripts/check_floorplan.py --def $(BUILD)/$(1)/5_scan_stitch.def --settings flow/settings/$(1).tcl \
		--kit $(KIT_SETTINGS) --level $(1)
endef
$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

# PARTITION VIEWS
# The top's abstract and timing views of the routed partition, one corner a
# session, from constraints without port drivers.
$(BUILD)/tap_group/views/tap_group.lef $(BUILD)/tap_group/views/tap_group_SS.lib $(BUILD)/tap_group/views/tap_group_FF.lib $(BUILD)/tap_group/views/tap_group_SS.latency &: $(BUILD)/tap_group/final/tap_group.def flow/views.tcl
	mkdir -p $(BUILD)/tap_group/views
	for corner in SS TT FF; do \
		$(call stage_environment,tap_group) STAGE_IN=$(BUILD)/tap_group/final/tap_group.odb VIEWS=$(BUILD)/tap_group/views CORNER=$$corner \
			$(call layout,flow/views.tcl,$(BUILD)/tap_group/views/views_$$corner.log) || exit 1; \
	done
.PHONY: views-tap_group
views-tap_group: $(BUILD)/tap_group/views/tap_group.lef

# EQUIVALENCE
# The stitched netlist of the partition against its RTL, in functional mode
# with the scan outputs taken off both sides.
EQUIVALENCE_DIR := $(BUILD)/tap_group/equivalence
$(EQUIVALENCE_DIR)/proved: $(BUILD)/tap_group/5_scan_stitch.odb $(BUILD)/tap_group/synth/tap_group.v
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/ref
	$(call reference,tap_group,$(EQUIVALENCE_DIR),$(tap_group_FILES),scan_out)
	$(call equivalence_job,tap_group,$(BUILD)/tap_group/5_scan_stitch.v,$(EQUIVALENCE_DIR),$(BUILD)/tap_group/synth/stages,scan_en=0,scan_out)
	$(call equivalence,$(EQUIVALENCE_DIR)) || (tail -5 $(EQUIVALENCE_DIR)/run.txt; false)
	tail -1 $(EQUIVALENCE_DIR)/run.txt
	touch $@

# CONTINUOUS INTEGRATION
ci-flow: check-tap_group

ci-equivalence: $(EQUIVALENCE_DIR)/proved

ci-early: $(BUILD)/tap_group/5_scan_stitch.odb $(BUILD)/torus_nme/synth/torus_nme.v
	signoff run signoff/tap_group.toml --early $(BUILD)/tap_group/5_scan_stitch.def
	signoff run signoff/torus_nme.toml --early $(BUILD)/torus_nme/synth/torus_nme.v

# Function checks of both levels side by side, each in its own out folder.
ci-function:
	mkdir -p $(BUILD)/ci
	signoff run signoff/tap_group.toml -j $(THREADS) --only lock,design,bench,coverage,mutants > $(BUILD)/ci/function_tap_group.log 2>&1 & first=$$!; \
	signoff run signoff/torus_nme.toml -j $(THREADS) --only lock,design,bench,coverage,mutants > $(BUILD)/ci/function_torus_nme.log 2>&1; second=$$?; \
	wait $$first; first=$$?; \
	grep -hE "^(PASS|FAIL|OPEN|N/A|SIGNOFF)|^ +fail" $(BUILD)/ci/function_tap_group.log $(BUILD)/ci/function_torus_nme.log; \
	test $$first -eq 0 -a $$second -eq 0

# The floorplan check must reject a placement whose west RAM is not mirrored.
check-floorplan-case:
	mkdir -p $(BUILD)/tap_group
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad_orientation.def \
		--settings flow/settings/tap_group.tcl --kit $(KIT_SETTINGS) --level tap_group > $(BUILD)/tap_group/floorplan_case.txt || true
	cat $(BUILD)/tap_group/floorplan_case.txt
	grep -q "FAIL RAM g_tap\[1\].u_map.u_macro in the west stack is N" $(BUILD)/tap_group/floorplan_case.txt
	! grep -q "check_floorplan: PASS" $(BUILD)/tap_group/floorplan_case.txt

# The log check must reject a constraint that matches nothing.
check-log-case:
	! $(call check_layout_log,tools/logs/unmatched_constraint.log)

# SIGN-OFF
# Every level from a clean build to GDS, partition first, then the sign-off
# of each level and the project's own checks. A failing level does not stop
# the next one, and the target fails at the end if any step failed.
-include scripts/checks/checks.mk
SIGNOFF_LOG := $(BUILD)/signoff.log
# --record renews runs/signoff.csv after a change that moves the main figures.
SIGNOFF_ARGS ?=
.PHONY: signoff power-sources
signoff:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(SIGNOFF_LOG)
	status=0; \
	for level in $(LEVELS); do \
		$(MAKE) signoff-$$level 2>&1 | tee -a $(SIGNOFF_LOG) || status=1; \
	done; \
	if [ -f scripts/checks/checks.mk ]; then $(MAKE) checks 2>&1 | tee -a $(SIGNOFF_LOG) || status=1; \
	else echo "signoff: scripts/checks/checks.mk is missing, so the project's own checks did not run" | tee -a $(SIGNOFF_LOG); status=1; fi; \
	grep -E "^SIGNOFF " $(SIGNOFF_LOG); \
	exit $$status

# The GDS merge must reject a layout with cells that have no layout: here
# the SLVT cells, whose library is left out.
.PHONY: check-gds-case
check-gds-case: $(BUILD)/tap_group/final/tap_group.def flow/gds.py
	! python3 flow/gds.py --def $< --tech $(KIT_TECH) --top tap_group --out $(BUILD)/tap_group/gds_case.gds \
		--allow-empty '$(KIT_EMPTY)' $(addprefix --lef ,$(KIT_LEFS)) --gds $(firstword $(KIT_GDS)) \
		> $(BUILD)/tap_group/gds_case.txt 2>&1
	grep "gds: no layout for" $(BUILD)/tap_group/gds_case.txt

# The top's supply sources for the IR check, from its grid. The block in
# signoff/torus_nme.toml between its markers is written by this target.
power-sources: $(BUILD)/torus_nme/2_power_grid.odb flow/bumps.py
	python3 flow/bumps.py --def $(BUILD)/torus_nme/2_power_grid.def --config signoff/torus_nme.toml

# REFERENCE MODEL
.PHONY: model ci-model
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model/murphi all

ci-model:
	python3 -m pytest -q tests/model

ci:
	python3 scripts/ci.py --threads 4 --background ci-function \
		ci-model ci-flow ci-equivalence ci-early check-floorplan-case check-log-case \
		check-scan-case check-reset-x-case check-targets-case

# TESTBENCH IN THE SIMULATOR
# The twelve runs of design.json, four-state, with the project's cell models.
BENCH_DIR := $(BUILD)/bench
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("design.json"))["bench"]["plusargs"]))')
.PHONY: bench
bench: $(CELL_MODELS)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(call design_files,design.json) $(CELL_MODELS) tb/scan/asap7_sequential.v \
		tb/models/fakeregfile_128x64.v tb/nme_tb_pkg.sv tb/torus_nme_tb.sv > $(BENCH_DIR)/files.f
	status=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$$(echo $$run | tr -c 'a-z0-9_=\n' '_').log; \
		$(call simulate_run,$(BENCH_DIR)/files.f,torus_nme_tb,$$(echo $$run | tr ',' ' ') +period_ns=1.0,$$log); \
		if tail -1 $$log | grep -q "BENCH PASS"; then echo "PASS $$run"; else echo "FAIL $$run"; status=1; fi; \
	done; \
	exit $$status
