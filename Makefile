export FLOW_HOME ?= /opt/orfs/flow
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
KIT_SETTINGS := flow/settings/kit.tcl

# SPEED GRADE
# One layout of each level signs off at both grades (constraints/grades.tcl).
# The layout is built and repaired at the fast grade, whose clock is the
# tighter; GRADE=standard times the same layout at 1.0 GHz.
GRADES := standard fast
export GRADE ?= fast
GRADE_SOURCE := constraints/grades.tcl

# OUTLINES
# The top has two layouts of one netlist: the 2.5:1 row of the release
# (torus_nme) and the square derivative (torus_nme_2x2). TOP_LAYOUT names
# the top's settings, floorplan and sign-off configurations. The derivative
# is built in a folder of its own (section "Square derivative" below).
TOP_LAYOUT ?= torus_nme
layout_name = $(if $(filter torus_nme,$(1)),$(TOP_LAYOUT),$(1))
PARTITION_ROWS := $(if $(filter torus_nme_2x2,$(TOP_LAYOUT)),2,1)
# Sign-off runs stand in build/signoff whatever the build folder.
SIGNOFF_RUNS := build/signoff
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
tap_group_PICTURE_RESOLUTION := 0.15
torus_nme_PICTURE_RESOLUTION := 0.25
tap_group_POWER_LAYERS := M5 M6
# Targeted spares go where the rounding patch joins each loop, as the patch
# script finds it on the global placement.
tap_group_SPARE_ANCHORS := $(BUILD)/tap_group/4_global_place.anchors
torus_nme_SPARE_ANCHORS :=
torus_nme_POWER_LAYERS := M7 M8 M9

# Kit files for the GDS merge.
KIT_TECH := $(call kit_value,$$klayout_tech)
KIT_LEFS := $(call kit_value,$$tech_lef $$cell_lefs $$macro_lefs)
KIT_GDS := $(call kit_value,$$cell_gds)
KIT_EMPTY := $(call kit_value,$$empty_layouts)

# Route of a metal-only change with every other wire held.
include scripts/eco_route.mk

.PHONY: all ci ci-model ci-flow ci-equivalence ci-early ci-function check-floorplan-case check-derivative-floorplan-case check-log-case
all: $(foreach level,$(LEVELS),$(BUILD)/$(level)/reports/summary.txt $(BUILD)/$(level)/layout.png)

# SYNTHESIS
define synthesis_rules
$(1)_FILES := $$(call design_files,$$($(1)_DESIGN))

$(BUILD)/$(1)/synth/$(1).v: $$($(1)_FILES) constraints/$(1)_func.sdc $(GRADE_SOURCE) tools/synth.tcl $(KIT_SETTINGS) $$($(1)_VIEWS)
	rm -rf $(BUILD)/$(1)/synth
	mkdir -p $(BUILD)/$(1)/synth
	$$(call synthesize,$(1),$(BUILD)/$(1)/synth,constraints/$(1)_func.sdc,$$($(1)_FILES),$$($(1)_BLACKBOXES),$$(filter %_SS.lib,$$($(1)_VIEWS)))

.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
endef
$(foreach level,$(LEVELS),$(eval $(call synthesis_rules,$(level))))

# $(call picture,LEVEL,DEF,PNG,MICRONS_PER_PIXEL,KIND,LAYERS): units, clock or power
# picture of a layout, drawn by the open tool's GUI without a display.
picture = $(call stage_environment,$(1)) STAGE_IN=$(2) PICTURE=$(3) PICTURE_RESOLUTION=$(4) PICTURE_KIND=$(5) \
	PICTURE_LAYERS="$(6)" QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/picture.tcl \
	> $(basename $(3)).log 2>&1 || { tail -5 $(basename $(3)).log; false; }; test -s $(3)

# GRADE DESCRIPTIONS
# The fast grade's configurations read the design descriptions with the
# bench at that grade's period, from constraints/grades.tcl.
FAST_PERIOD_NS := $(shell printf 'source $(GRADE_SOURCE)\nputs [expr {[dict get $$grade_table fast clk_period] / 1000.0}]\n' | tclsh)
GRADE_DESIGNS := $(BUILD)/grades/fast/design.json $(BUILD)/grades/fast/designs/tap_group.json
ECO_GRADE_DESIGNS := $(BUILD)/grades/fast/eco/design.json $(BUILD)/grades/fast/eco/designs/tap_group.json
$(BUILD)/grades/fast/%.json: %.json scripts/grade_design.py $(GRADE_SOURCE)
	mkdir -p $(@D)
	python3 scripts/grade_design.py --design $< --period-ns $(FAST_PERIOD_NS) --out $@
$(BUILD)/grades/fast/eco/%.json: $(BUILD)/eco/src/patched scripts/grade_design.py $(GRADE_SOURCE)
	mkdir -p $(@D)
	python3 scripts/grade_design.py --design $(BUILD)/eco/src/$*.json --period-ns $(FAST_PERIOD_NS) --out $@

# $(call signoff_grades,CONFIGURATION): the sign-off runs of both grades,
# side by side, each with its log; one after the other where they record
# figures, since both write runs/signoff.csv.
SIGNOFF_GRADE_THREADS ?= $(THREADS)
signoff_grades = mkdir -p $(BUILD)/signoff_logs; \
	if echo "$(SIGNOFF_ARGS)" | grep -q -- --record; then \
		signoff run signoff/$(1).toml -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff_logs/$(1).log; standard=$${PIPESTATUS[0]}; \
		signoff run signoff/$(1)_fast.toml -j $(THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(BUILD)/signoff_logs/$(1)_fast.log; fast=$${PIPESTATUS[0]}; \
	else \
		signoff run signoff/$(1).toml -j $(SIGNOFF_GRADE_THREADS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_logs/$(1).log 2>&1 & standard=$$!; \
		signoff run signoff/$(1)_fast.toml -j $(SIGNOFF_GRADE_THREADS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_logs/$(1)_fast.log 2>&1; fast=$$?; \
		wait $$standard; standard=$$?; \
		cat $(BUILD)/signoff_logs/$(1).log $(BUILD)/signoff_logs/$(1)_fast.log; \
	fi; \
	test $$standard -eq 0 -a $$fast -eq 0

# LAYOUT STAGES
# Each stage reads the previous stage's database and writes its own, with a
# DEF and a netlist beside it, so a change restarts the flow where it lands.
# $(call stage_environment,LEVEL,MODE), in functional mode unless MODE is given.
stage_environment = FLOW_DIR=flow KIT_SETTINGS=$(KIT_SETTINGS) LEVEL=$(1) LAYOUT=$(call layout_name,$(1)) \
	LEVEL_SETTINGS=flow/settings/$(call layout_name,$(1)).tcl \
	SDC=constraints/$(1)_$(or $(2),func).sdc

define stage_rule
$(BUILD)/$(1)/$(3)_$(2).odb: $(4) flow/$(2).tcl flow/open.tcl flow/loop_margin.tcl flow/save.tcl flow/settings/$(call layout_name,$(1)).tcl $(KIT_SETTINGS) constraints/$(1)_func.sdc $(GRADE_SOURCE) $$($(1)_VIEWS)
	$$(call stage_environment,$(1)) SPARE_ANCHORS=$$($(1)_SPARE_ANCHORS) STAGE_IN=$(4) STAGE_OUT=$(BUILD)/$(1)/$(3)_$(2) \
		$$(call layout,flow/$(2).tcl,$(BUILD)/$(1)/$(3)_$(2).log)

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(3)_$(2).odb
endef
# From the clock tree on, each stage reads both corners and may be stopped
# after its time, in seconds.
define routed_stage_rule
$(BUILD)/$(1)/$(3)_$(2).odb: $(4) flow/$(2).tcl $(5) flow/open_corners.tcl flow/loop_margin.tcl flow/save.tcl flow/settings/$(call layout_name,$(1)).tcl $(KIT_SETTINGS) constraints/$(1)_func.sdc $(GRADE_SOURCE) $$($(1)_VIEWS)
	$$(call stage_environment,$(1)) $(6) STAGE_IN=$(4) STAGE_OUT=$(BUILD)/$(1)/$(3)_$(2) \
		$$(call layout_within,flow/$(2).tcl,$(BUILD)/$(1)/$(3)_$(2).log,$(7))

.PHONY: $(2)-$(1)
$(2)-$(1): $(BUILD)/$(1)/$(3)_$(2).odb
endef

define level_stages
$(call stage_rule,$(1),floorplan,1,$(BUILD)/$(1)/synth/$(1).v)
$(BUILD)/$(1)/1_floorplan.odb: $(wildcard flow/floorplan_$(call layout_name,$(1)).tcl) $(wildcard flow/pins/$(call layout_name,$(1)).tcl)
$(call stage_rule,$(1),power_grid,2,$(BUILD)/$(1)/1_floorplan.odb)
$(call stage_rule,$(1),scan_swap,3,$(BUILD)/$(1)/2_power_grid.odb)
$(call stage_rule,$(1),global_place,4,$(BUILD)/$(1)/3_scan_swap.odb)
$(BUILD)/$(1)/4_global_place.odb: $(wildcard flow/global_place_$(call layout_name,$(1)).tcl flow/regions.tcl)
$(call stage_rule,$(1),spares,5,$(BUILD)/$(1)/4_global_place.odb)
$(BUILD)/$(1)/5_spares.odb: $$($(1)_SPARE_ANCHORS)
$(call stage_rule,$(1),scan_stitch,6,$(BUILD)/$(1)/5_spares.odb)
$(call stage_rule,$(1),place,7,$(BUILD)/$(1)/6_scan_stitch.odb)
$(call routed_stage_rule,$(1),clock_tree,8,$(BUILD)/$(1)/7_place.odb,flow/clock_tree_$(1).tcl,CLOCK_TREE_OPTIONS="$(CLOCK_TREE_OPTIONS)",600)
$(call routed_stage_rule,$(1),global_route,9,$(BUILD)/$(1)/8_clock_tree.odb,,CLOCK_TREE_BUILT=1,900)
$(call routed_stage_rule,$(1),detailed_route,10,$(BUILD)/$(1)/9_global_route.odb,,CLOCK_TREE_BUILT=1,3600)

# EXTRACTION AND POST-ROUTE REPAIR
# Each routed stage's DEF is extracted as sign-off extracts it. The
# post-route stage repairs what remains on that extraction and routes the
# change.
$(BUILD)/$(1)/%.spef: $(BUILD)/$(1)/%.odb flow/extract.tcl $(KIT_SETTINGS) $$($(1)_VIEWS)
	$$(call stage_environment,$(1)) $$(call extract,$(BUILD)/$(1)/$$*.def,$$@,$(BUILD)/$(1)/$$*_extract.log)

$(call routed_stage_rule,$(1),post_route,11,$(BUILD)/$(1)/10_detailed_route.odb,$(BUILD)/$(1)/10_detailed_route.spef,CLOCK_TREE_BUILT=1 STAGE_SPEF=$(BUILD)/$(1)/10_detailed_route.spef,1800)

$(BUILD)/$(1)/12_shift_hold.odb: $(BUILD)/$(1)/11_post_route.odb $(BUILD)/$(1)/11_post_route.spef flow/post_route.tcl flow/open_corners.tcl flow/save.tcl \
		flow/settings/$(call layout_name,$(1)).tcl $(KIT_SETTINGS) constraints/$(1)_shift.sdc $(GRADE_SOURCE) $$($(1)_VIEWS)
	$$(call stage_environment,$(1),shift) CLOCK_TREE_BUILT=1 REPAIR_MODE=shift STAGE_IN=$(BUILD)/$(1)/11_post_route.odb \
		STAGE_SPEF=$(BUILD)/$(1)/11_post_route.spef STAGE_OUT=$(BUILD)/$(1)/12_shift_hold \
		$$(call layout_within,flow/post_route.tcl,$(BUILD)/$(1)/12_shift_hold.log,1800)

# FINAL LAYOUT
# Timing on the extraction at both corners, the final database, DEF,
# netlist, SPEF and SDC, and the GDS with every cell's layout merged in.
$(BUILD)/$(1)/final/$(1).def: $(BUILD)/$(1)/12_shift_hold.odb $(BUILD)/$(1)/12_shift_hold.spef flow/final.tcl flow/open_corners.tcl flow/settings/$(call layout_name,$(1)).tcl $(KIT_SETTINGS) $$($(1)_VIEWS)
	$$(call stage_environment,$(1)) CLOCK_TREE_BUILT=1 STAGE_IN=$$< STAGE_SPEF=$(BUILD)/$(1)/12_shift_hold.spef FINAL=$(BUILD)/$(1)/final/$(1) \
		$$(call layout_within,flow/final.tcl,$(BUILD)/$(1)/13_final.log,900)
	$$(call check_layout_log,$(foreach stage,8_clock_tree 9_global_route 10_detailed_route 11_post_route 12_shift_hold 13_final,$(BUILD)/$(1)/$(stage).log))

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/$(1).def flow/gds.py $$($(1)_GDS)
	python3 flow/gds.py --def $$< --tech $(KIT_TECH) --top $(1) --out $$@ --allow-empty '$(KIT_EMPTY)' \
		$$(addprefix --lef ,$(KIT_LEFS) $$(filter %.lef,$$($(1)_VIEWS))) $$(addprefix --gds ,$(KIT_GDS) $$($(1)_GDS)) \
		> $(BUILD)/$(1)/14_gds.log 2>&1 || (cat $(BUILD)/$(1)/14_gds.log; false)
	cat $(BUILD)/$(1)/14_gds.log

$(BUILD)/$(1)/final.png: $(BUILD)/$(1)/final/$(1).def flow/picture.tcl
	$$(call picture,$(1),$$<,$$@,$$($(1)_PICTURE_RESOLUTION),units)

.PHONY: final-$(1) gds-$(1) signoff-$(1) signoff-$(1)-fast signoff-grades-$(1)
final-$(1): $(BUILD)/$(1)/final/$(1).def
gds-$(1): $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final.png

# A whole sign-off run of the level at one grade, which empties its own
# folder first, and both grades' runs, side by side unless they record.
signoff-$(1): $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final.png
	signoff run signoff/$(call layout_name,$(1)).toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-$(1)-fast: $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final.png $(GRADE_DESIGNS)
	signoff run signoff/$(call layout_name,$(1))_fast.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-grades-$(1): $(BUILD)/$(1)/final/$(1).gds $(BUILD)/$(1)/final.png $(GRADE_DESIGNS)
	$$(call signoff_grades,$(call layout_name,$(1)))

# REPORTS AND PICTURE
$(BUILD)/$(1)/reports/summary.txt: $(BUILD)/$(1)/7_place.odb flow/reports.tcl
	$$(call stage_environment,$(1)) STAGE_IN=$$< REPORTS=$(BUILD)/$(1)/reports \
		$$(call layout,flow/reports.tcl,$(BUILD)/$(1)/reports.log)

$(BUILD)/$(1)/layout.png: $(BUILD)/$(1)/7_place.odb flow/picture.tcl
	$$(call picture,$(1),$(BUILD)/$(1)/7_place.def,$$@,$$($(1)_PICTURE_RESOLUTION),units)

$(BUILD)/$(1)/clock.png: $(BUILD)/$(1)/final/$(1).def flow/picture.tcl
	$$(call picture,$(1),$$<,$$@,$$($(1)_PICTURE_RESOLUTION),clock)

$(BUILD)/$(1)/power.png: $(BUILD)/$(1)/final/$(1).def flow/picture.tcl
	$$(call picture,$(1),$$<,$$@,$$($(1)_PICTURE_RESOLUTION),power,$$($(1)_POWER_LAYERS))

.PHONY: reports-$(1) picture-$(1) picture-clock-$(1) picture-power-$(1) check-$(1)
reports-$(1): $(BUILD)/$(1)/reports/summary.txt
picture-$(1): $(BUILD)/$(1)/layout.png
picture-clock-$(1): $(BUILD)/$(1)/clock.png
picture-power-$(1): $(BUILD)/$(1)/power.png

# STAGE CHECK
# Constraints that match nothing, unconstrained endpoints, open supplies,
# illegal macros and the floorplan targets, on the stitched placement.
check-$(1): $(BUILD)/$(1)/6_scan_stitch.odb
	$$(call check_layout_log,$(BUILD)/$(1)/synth/synth.log $(foreach stage,1_floorplan 2_power_grid 3_scan_swap 4_global_place 5_spares 6_scan_stitch,$(BUILD)/$(1)/$(stage).log))
	$$(call stage_environment,$(1)) STAGE_IN=$$< \
		$$(call layout,flow/check_stage.tcl,$(BUILD)/$(1)/check_stage.log) || (tail -20 $(BUILD)/$(1)/check_stage.log; false)
	python3 scripts/check_floorplan.py --def $(BUILD)/$(1)/6_scan_stitch.def --settings flow/settings/$(call layout_name,$(1)).tcl \
		--kit $(KIT_SETTINGS) --level $(call layout_name,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call level_stages,$(level))))

# FINAL TIMING AND CORRELATION
# The final layout's slack at every endpoint, one session a mode and corner
# as sign-off times it, and the 20 worst endpoints of each against the
# sign-off's own report of the same layout (CORRELATION_SIGNOFF, the folder
# of a sign-off run of the level).
TIMING_MODES_REPORTED := func shift
TIMING_CORNERS_REPORTED := slow fast
CORRELATION_SIGNOFF ?=
# Each grade's reports and sign-off run stand apart (GRADE=standard or fast).
TIMING_REPORTS = $(BUILD)/$(1)/final/timing/$(GRADE)
grade_config = $(call layout_name,$(1))$(if $(filter fast,$(GRADE)),_fast)

define timing_report_rule
$(call TIMING_REPORTS,$(1))/$(2)_$(3)_setup.rpt: $(BUILD)/$(1)/final/$(1).def flow/timing_report.tcl constraints/$(1)_$(2).sdc $(GRADE_SOURCE)
	mkdir -p $(call TIMING_REPORTS,$(1))
	$(call stage_environment,$(1),$(2)) STAGE_IN=$(BUILD)/$(1)/final/$(1).odb CORNER=$(3) REPORT=$(call TIMING_REPORTS,$(1))/$(2)_$(3) \
		$(call layout,flow/timing_report.tcl,$(call TIMING_REPORTS,$(1))/$(2)_$(3).log)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(TIMING_MODES_REPORTED),$(foreach corner,$(TIMING_CORNERS_REPORTED),\
	$(eval $(call timing_report_rule,$(level),$(mode),$(corner))))))

define correlation_rule
.PHONY: timing-$(1) correlation-$(1)
timing-$(1): $(foreach mode,$(TIMING_MODES_REPORTED),$(foreach corner,$(TIMING_CORNERS_REPORTED),$(call TIMING_REPORTS,$(1))/$(mode)_$(corner)_setup.rpt))

correlation-$(1): timing-$(1) scripts/correlation.py
	python3 scripts/correlation.py --flow $(call TIMING_REPORTS,$(1)) --signoff $(or $(CORRELATION_SIGNOFF),$(SIGNOFF_RUNS)/$(call grade_config,$(1))) \
		--level $(1) --out $(BUILD)/$(1)/final/correlation_$(GRADE).txt
endef
$(foreach level,$(LEVELS),$(eval $(call correlation_rule,$(level))))

# The comparison must fail where a corner's report is missing, and read the
# corner that is there.
.PHONY: check-correlation-case
check-correlation-case:
	mkdir -p $(BUILD)
	! python3 scripts/correlation.py --flow tests/cases/correlation/flow --signoff tests/cases/correlation/signoff \
		--level case --modes func --out $(BUILD)/correlation_case.txt > $(BUILD)/correlation_case.log
	cat $(BUILD)/correlation_case.log
	grep -q "correlation: FAIL case func fast setup: .*func_fast_setup.rpt is missing" $(BUILD)/correlation_case.log
	grep -q "case func slow setup: 2 endpoints, flow less sign-off mean -0.5" $(BUILD)/correlation_case.log

# PICTURES FOR THE RUN RECORDS
# The final layouts' unit, clock tree and power grid pictures, copied into
# runs/ under names that say what they show, and the README's picture of
# the top at 0.5 um a pixel.
$(BUILD)/torus_nme/layout_small.png: $(BUILD)/torus_nme/final/torus_nme.def flow/picture.tcl
	$(call picture,torus_nme,$<,$@,0.5,units)

.PHONY: pictures
pictures: $(BUILD)/torus_nme/layout_small.png $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/,final.png clock.png power.png))
	cp $(BUILD)/torus_nme/layout_small.png runs/layout_small.png
	for level in $(LEVELS); do \
		cp $(BUILD)/$$level/final.png runs/units_$$level.png; \
		cp $(BUILD)/$$level/clock.png runs/clock_tree_$$level.png; \
		cp $(BUILD)/$$level/power.png runs/power_grid_$$level.png; \
	done
	$(MAKE) derivative-links
	$(DERIVATIVE_MAKE) $(addprefix $(DERIVATIVE_BUILD)/torus_nme/,layout_small.png final.png clock.png power.png)
	cp $(DERIVATIVE_BUILD)/torus_nme/layout_small.png runs/layout_small_$(DERIVATIVE).png
	cp $(DERIVATIVE_BUILD)/torus_nme/final.png runs/units_$(DERIVATIVE).png
	cp $(DERIVATIVE_BUILD)/torus_nme/clock.png runs/clock_tree_$(DERIVATIVE).png
	cp $(DERIVATIVE_BUILD)/torus_nme/power.png runs/power_grid_$(DERIVATIVE).png
	$(MAKE) status-picture

# CELL BREAKDOWN
# The placed cells of both final layouts by origin, from the final DEF and
# the synthesized netlist of each level, the partition counted four times.
CELL_BREAKDOWN_INPUTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).def $(BUILD)/$(level)/synth/$(level).v)
$(BUILD)/cell_breakdown.txt: $(CELL_BREAKDOWN_INPUTS) scripts/cell_breakdown.py
	python3 scripts/cell_breakdown.py --ram $(call kit_value,$$ram_master) --out $@ \
		--level tap_group $(BUILD)/tap_group/final/tap_group.def $(BUILD)/tap_group/synth/tap_group.v 4 \
		--level torus_nme $(BUILD)/torus_nme/final/torus_nme.def $(BUILD)/torus_nme/synth/torus_nme.v 1

# The rounding revision's partition is counted against the base synthesis,
# from which the patch starts.
$(BUILD)/eco/cell_breakdown.txt: $(CELL_BREAKDOWN_INPUTS) $(BUILD)/eco/tap_group/final/tap_group.def scripts/cell_breakdown.py
	python3 scripts/cell_breakdown.py --ram $(call kit_value,$$ram_master) --out $@ \
		--level tap_group $(BUILD)/eco/tap_group/final/tap_group.def $(BUILD)/tap_group/synth/tap_group.v 4 \
		--level torus_nme $(BUILD)/torus_nme/final/torus_nme.def $(BUILD)/torus_nme/synth/torus_nme.v 1

.PHONY: cell-breakdown eco-cell-breakdown check-cell-breakdown-case
cell-breakdown: $(BUILD)/cell_breakdown.txt
eco-cell-breakdown: $(BUILD)/eco/cell_breakdown.txt

# The breakdown must reject a DEF whose component list is cut short, and
# count the same DEF in full.
check-cell-breakdown-case:
	mkdir -p $(BUILD)
	! python3 scripts/cell_breakdown.py --level tap_group tests/cases/cell_breakdown_truncated.def \
		tests/cases/cell_breakdown.v 1 > $(BUILD)/cell_breakdown_case.txt 2>&1
	cat $(BUILD)/cell_breakdown_case.txt
	grep -q "cell_breakdown: FAIL .* the COMPONENTS section has no end" $(BUILD)/cell_breakdown_case.txt
	python3 scripts/cell_breakdown.py --level tap_group tests/cases/cell_breakdown.def tests/cases/cell_breakdown.v 1 \
		| grep -E "^placed cells +4 +4$$"

# POWER BREAKDOWN
# The sign-off's power of each base configuration by group, from its sign-off
# folder (POWER_BREAKDOWN_SIGNOFF/NAME) and the synthesized netlist and
# partition abstract of POWER_BREAKDOWN_BUILD, e.g.
# make power-breakdown POWER_BREAKDOWN_SIGNOFF=/path/build/signoff POWER_BREAKDOWN_BUILD=/path/build
POWER_BREAKDOWN_SIGNOFF ?= $(SIGNOFF_RUNS)
POWER_BREAKDOWN_BUILD ?= $(BUILD)
POWER_BREAKDOWN := $(BUILD)/power_breakdown
POWER_BREAKDOWN_CONFIGS := tap_group tap_group_fast torus_nme torus_nme_fast
power_level = $(patsubst %_fast,%,$(1))
power_partition = $(if $(filter torus_nme%,$(1)),--lef $(POWER_BREAKDOWN_BUILD)/tap_group/views/tap_group.lef \
	--partition tap_group $(POWER_BREAKDOWN_SIGNOFF)/tap_group$(if $(filter %_fast,$(1)),_fast))

# Registers' power with every pin but the clock held still, in the sign-off's
# own power session.
define power_breakdown_rule
$(POWER_BREAKDOWN)/$(1).clock_pins.tsv: $(POWER_BREAKDOWN_SIGNOFF)/$(1)/power/instances.tsv scripts/power_clock_pins.tcl
	mkdir -p $(POWER_BREAKDOWN)
	SIGNOFF_RUN=$(POWER_BREAKDOWN_SIGNOFF)/$(1) CLOCK_PINS=$$@ \
		openroad -threads 1 -no_init -no_splash -exit scripts/power_clock_pins.tcl > $(POWER_BREAKDOWN)/$(1).clock_pins.log 2>&1
	grep -q "^REGISTERS [1-9]" $(POWER_BREAKDOWN)/$(1).clock_pins.log

$(POWER_BREAKDOWN)/$(1).txt: $(POWER_BREAKDOWN)/$(1).clock_pins.tsv scripts/power_breakdown.py scripts/cell_breakdown.py
	python3 scripts/power_breakdown.py --name $(1) --level $(call power_level,$(1)) --signoff $(POWER_BREAKDOWN_SIGNOFF)/$(1) \
		--config signoff/$(1).toml --synth $(POWER_BREAKDOWN_BUILD)/$(call power_level,$(1))/synth/$(call power_level,$(1)).v \
		--clock-pins $$< $(addprefix --lef ,$(KIT_LEFS)) $(call power_partition,$(1)) --out $$@ > /dev/null
endef
$(foreach config,$(POWER_BREAKDOWN_CONFIGS),$(eval $(call power_breakdown_rule,$(config))))

.PHONY: power-breakdown check-power-breakdown-case
power-breakdown: $(foreach config,$(POWER_BREAKDOWN_CONFIGS),$(POWER_BREAKDOWN)/$(config).txt)
	cat $^

# The breakdown must reject a power table that lacks one of the netlist's
# instances, and add up the same case in full.
POWER_BREAKDOWN_CASE := tests/cases/power_breakdown
power_breakdown_case = python3 scripts/power_breakdown.py --name case --level tap_group --signoff $(POWER_BREAKDOWN_CASE)/$(1) \
	--config $(POWER_BREAKDOWN_CASE)/config.toml --synth $(POWER_BREAKDOWN_CASE)/synth.v \
	--clock-pins $(POWER_BREAKDOWN_CASE)/clock_pins.tsv $(addprefix --lef ,$(KIT_LEFS))
check-power-breakdown-case:
	mkdir -p $(BUILD)
	! $(call power_breakdown_case,run_missing) > $(BUILD)/power_breakdown_case.txt 2>&1
	cat $(BUILD)/power_breakdown_case.txt
	grep -q "power_breakdown: FAIL case: netlist instance _2_ missing from instances.tsv" $(BUILD)/power_breakdown_case.txt
	$(call power_breakdown_case,run) | grep -E "^total +0.016 +100.0$$"

# IR DROP MAPS
# Both supply nets of each base configuration's sign-off IR run
# (DROP_MAP_SIGNOFF/NAME), side by side on the scale of the level's share
# of the drop limit, read from its locked limits, and copied into runs/.
DROP_MAP_SIGNOFF ?= $(SIGNOFF_RUNS)
DROP_MAPS := $(BUILD)/drop_maps
DROP_MAP_CONFIGS := tap_group tap_group_fast torus_nme torus_nme_fast torus_nme_2x2 torus_nme_2x2_fast
tap_group_DROP_MAP_PIXEL := 0.25
torus_nme_DROP_MAP_PIXEL := 1.0
torus_nme_2x2_DROP_MAP_PIXEL := 1.0
drop_limit = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["limits"]["ir_drop_pct"])' signoff/$(1).limits.toml)

# Missing tables are left to the script, which names them.
define drop_map_rule
$(DROP_MAPS)/$(1).png: $(wildcard $(addprefix $(DROP_MAP_SIGNOFF)/$(1)/,ir/VDD.voltage.csv ir/VSS.voltage.csv report.json)) \
		signoff/$(1).limits.toml scripts/drop_map.py
	mkdir -p $(DROP_MAPS)
	python3 scripts/drop_map.py --run $(DROP_MAP_SIGNOFF)/$(1) --limit-pct $$(call drop_limit,$(1)) \
		--pixel-um $$($(patsubst %_fast,%,$(1))_DROP_MAP_PIXEL) --out $$@ | tee $(DROP_MAPS)/$(1).txt
endef
$(foreach config,$(DROP_MAP_CONFIGS),$(eval $(call drop_map_rule,$(config))))

.PHONY: drop-maps check-drop-map-case
drop-maps: $(foreach config,$(DROP_MAP_CONFIGS),$(DROP_MAPS)/$(config).png)
	for config in $(DROP_MAP_CONFIGS); do cp $(DROP_MAPS)/$$config.png runs/drop_map_$$config.png; done

# The map must reject a table with a row that it cannot read, a voltage
# above the supply and a run without its VSS table, and draw the small
# good run.
DROP_MAP_CASE := tests/cases/drop_map
drop_map_case = python3 scripts/drop_map.py --run $(DROP_MAP_CASE)/$(1) --limit-pct 0.5 --pixel-um 0.5 \
	--out $(BUILD)/drop_map_case/$(1).png > $(BUILD)/drop_map_case/$(1).txt
check-drop-map-case:
	rm -rf $(BUILD)/drop_map_case
	mkdir -p $(BUILD)/drop_map_case
	! $(call drop_map_case,unreadable_row)
	! $(call drop_map_case,above_supply)
	! $(call drop_map_case,missing_vss)
	$(call drop_map_case,good)
	cat $(addprefix $(BUILD)/drop_map_case/,unreadable_row.txt above_supply.txt missing_vss.txt good.txt)
	grep -q "drop_map: FAIL .*/unreadable_row/ir/VDD.voltage.csv:4: cannot read location or voltage" $(BUILD)/drop_map_case/unreadable_row.txt
	grep -q "drop_map: FAIL .*/above_supply/ir/VDD.voltage.csv:3: case_inv1 at 0.710000 V, outside 0 to 0.7 V" $(BUILD)/drop_map_case/above_supply.txt
	grep -q "drop_map: FAIL .*/missing_vss/ir/VSS.voltage.csv is missing" $(BUILD)/drop_map_case/missing_vss.txt
	! test -e $(BUILD)/drop_map_case/unreadable_row.png -o -e $(BUILD)/drop_map_case/above_supply.png -o -e $(BUILD)/drop_map_case/missing_vss.png
	grep -q "^drop_map: VDD worst 2.500 mV 0.357% at (2.100, 1.350) case_nand2, 1 of 5 pins (20.00%) above half the limit" \
		$(BUILD)/drop_map_case/good.txt
	grep -q "^drop_map: VSS worst 4.000 mV 0.571% at (1.400, 2.160) case_dff, 2 of 5 pins (40.00%) above half the limit" \
		$(BUILD)/drop_map_case/good.txt
	test -s $(BUILD)/drop_map_case/good.png

# WHOLE-RUN POWER
# The sign-off reads power in the workload's full-rate window. For the
# comparison with earlier releases, its power check also runs over the
# whole workload run, on a copy of the configuration whose limits differ
# from the locked ones only in having no window. This is a measurement,
# not a sign-off. A top's run counts each partition at the window's power
# of the partition's sign-off run, so its total takes the partition's
# whole-run figure in its place.
POWER_WHOLE := $(BUILD)/power_whole
POWER_WHOLE_CONFIGS := tap_group tap_group_fast torus_nme torus_nme_fast
define power_whole_rule
$(POWER_WHOLE)/$(1)/report.json: signoff/$(1).toml signoff/$(1).limits.toml
	mkdir -p $(POWER_WHOLE)
	grep -q -E '^from_ns = ' signoff/$(1).limits.toml
	grep -v -E '^(from_ns|to_ns) = ' signoff/$(1).limits.toml > $(POWER_WHOLE)/$(1).limits.toml
	sed 's#"signoff/$(1).limits.toml"#"$(POWER_WHOLE)/$(1).limits.toml"#' signoff/$(1).toml > $(POWER_WHOLE)/$(1).toml
	grep -q '"$(POWER_WHOLE)/$(1).limits.toml"' $(POWER_WHOLE)/$(1).toml
	signoff run $(POWER_WHOLE)/$(1).toml --only power --out $(POWER_WHOLE)/$(1) > $(POWER_WHOLE)/$(1).log 2>&1; \
		grep -q "^PASS  power" $(POWER_WHOLE)/$(1).log || { tail -5 $(POWER_WHOLE)/$(1).log; rm -f $$@; exit 1; }
	! grep -q "activity is counted from" $(POWER_WHOLE)/$(1).log
endef
$(foreach config,$(POWER_WHOLE_CONFIGS),$(eval $(call power_whole_rule,$(config))))

.PHONY: power-whole-run
power-whole-run: $(foreach config,$(POWER_WHOLE_CONFIGS),$(POWER_WHOLE)/$(config)/report.json)
	for config in $(POWER_WHOLE_CONFIGS); do \
		case $$config in torus_nme*) partition=tap_group$${config#torus_nme}; \
			top="--partition $(POWER_WHOLE)/$$partition --counted $(BUILD)/signoff/$$partition";; *) top="";; esac; \
		line=$$(python3 scripts/power_whole.py --run $(POWER_WHOLE)/$$config --log $(POWER_WHOLE)/$$config.log $$top) \
			|| exit 1; \
		echo "$$config: $$line"; \
	done

# DRC MARKERS BY RULE
# Markers of a sign-off DRC folder by rule, per 1,000 um2 of the windows
# that the deck checked, e.g. make drc-by-rule DRC_FOLDER=build/signoff/torus_nme/drc
DRC_FOLDER ?= $(BUILD)/signoff/torus_nme/drc
.PHONY: drc-by-rule check-drc-by-rule-case
drc-by-rule:
	python3 scripts/drc_by_rule.py $(DRC_FOLDER)

# The count must reject a report database that is cut short.
check-drc-by-rule-case:
	mkdir -p $(BUILD)
	! python3 scripts/drc_by_rule.py tests/cases/drc_by_rule > $(BUILD)/drc_by_rule_case.txt 2>&1
	cat $(BUILD)/drc_by_rule_case.txt
	grep -q "drc_by_rule: FAIL tests/cases/drc_by_rule/window0.lyrdb: not readable XML" $(BUILD)/drc_by_rule_case.txt

# PARTITION VIEWS
# The top's abstract and timing views of the routed partition, one corner a
# session, from constraints without port drivers.
$(addprefix $(BUILD)/tap_group/views/tap_group,.lef _SS.lib _TT.lib _FF.lib _SS.latency) &: $(BUILD)/tap_group/final/tap_group.def flow/views.tcl
	mkdir -p $(BUILD)/tap_group/views
	for corner in SS TT FF; do \
		$(call stage_environment,tap_group) STAGE_IN=$(BUILD)/tap_group/final/tap_group.odb VIEWS=$(BUILD)/tap_group/views CORNER=$$corner \
			$(call layout,flow/views.tcl,$(BUILD)/tap_group/views/views_$$corner.log) || exit 1; \
	done
.PHONY: views-tap_group
views-tap_group: $(BUILD)/tap_group/views/tap_group.lef

# HAND-OFF VIEWS
# Both levels of a revision for chip integration, in build/handoff/REVISION:
# GDS, abstract, Liberty at three corners, netlist, SPEF and the SDC of each
# mode. The base revision comes from this build, the rounding revision from
# ECO_BUILD. The chip build reads build/handoff/chip, which make handoff
# points at REVISION.
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
# One SDC for each mode and speed grade. Shift runs at 100 MHz at both
# grades, so it has one.
HANDOFF_MODES := func_standard func_fast shift
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_grade = $(or $(word 2,$(subst _, ,$(1))),fast)
ECO_BUILD ?= $(BUILD)/eco
REVISION ?= base

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .lef .v .spef $(HANDOFF_CORNERS:%=_%.lib) $(HANDOFF_MODES:%=_%.sdc))

# The top is timed with the partition's views of its own revision.
partition_views = $(foreach partition,$($(2)_BLACKBOXES),$(1)/$(partition)/views/$(partition).lef \
	$(HANDOFF_CORNERS:%=$(1)/$(partition)/views/$(partition)_%.lib))
partition_environment = $(foreach partition,$($(2)_BLACKBOXES),PARTITION_VIEWS=$(1)/$(partition)/views)
partition_handoff = $(foreach partition,$($(2)_BLACKBOXES),HANDOFF_PARTITION=$(HANDOFF)/$(1)/$(partition))

# $(call handoff_sdc,REVISION,BUILD_FOLDER,LEVEL,MODE_GRADE): the SDC of a
# mode at a speed grade, with the grade named in its first lines.
define handoff_sdc
$(HANDOFF)/$(1)/$(3)/$(3)_$(4).sdc: $(2)/$(3)/final/$(3).def constraints/$(3)_$(call handoff_mode,$(4)).sdc $(GRADE_SOURCE) \
		flow/mode_sdc.tcl flow/open_corners.tcl flow/settings/$(call layout_name,$(3)).tcl $(KIT_SETTINGS) $(call partition_views,$(2),$(3))
	mkdir -p $$(@D) $(HANDOFF)/$(1)/work
	$$(call stage_environment,$(3),$(call handoff_mode,$(4))) GRADE=$(call handoff_grade,$(4)) $(call partition_environment,$(2),$(3)) \
		CLOCK_TREE_BUILT=1 STAGE_IN=$(2)/$(3)/final/$(3).odb MODE_SDC=$$@ MODE_NAME=$(call handoff_mode,$(4)) \
		$$(call layout,flow/mode_sdc.tcl,$(HANDOFF)/$(1)/work/$(3)_$(4)_sdc.log)
	$$(call check_layout_log,$(HANDOFF)/$(1)/work/$(3)_$(4)_sdc.log)
endef

# $(call handoff_level,REVISION,BUILD_FOLDER,LEVEL,VIEWS_FOLDER)
define handoff_level
$(HANDOFF)/$(1)/$(3)/$(3).gds: $(2)/$(3)/final/$(3).gds
	mkdir -p $$(@D)
	cp $$< $$@

# The final stage writes the netlist and the SPEF beside its DEF.
$(addprefix $(HANDOFF)/$(1)/$(3)/$(3),.v .spef): $(HANDOFF)/$(1)/$(3)/%: $(2)/$(3)/final/$(3).def
	mkdir -p $$(@D)
	cp $(2)/$(3)/final/$$* $$@

$(addprefix $(HANDOFF)/$(1)/$(3)/$(3),.lef $(HANDOFF_CORNERS:%=_%.lib)): $(HANDOFF)/$(1)/$(3)/%: $(4)/%
	mkdir -p $$(@D)
	cp $$< $$@

$(call handoff_sdc,$(1),$(2),$(3),func_standard)
$(call handoff_sdc,$(1),$(2),$(3),func_fast)
$(call handoff_sdc,$(1),$(2),$(3),shift)

# Every view read back once: LEF, netlist, SPEF and the mode's SDC in one
# session a mode, the Liberty of every corner, and the GDS.
$(HANDOFF)/$(1)/work/$(3)_readback.txt: $(call handoff_files,$(1),$(3)) $(foreach partition,$($(3)_BLACKBOXES),$(call handoff_files,$(1),$(partition))) \
		flow/handoff_check.tcl flow/gds_check.py
	for mode in $(HANDOFF_MODES); do \
		$(call stage_environment,$(3)) HANDOFF_LEVEL=$(HANDOFF)/$(1)/$(3) $(call partition_handoff,$(1),$(3)) MODE=$$$$mode \
			$(call layout,flow/handoff_check.tcl,$(HANDOFF)/$(1)/work/$(3)_readback_$$$$mode.log) || exit 1; \
	done
	python3 flow/gds_check.py --gds $(HANDOFF)/$(1)/$(3)/$(3).gds --top $(3) > $(HANDOFF)/$(1)/work/$(3)_readback_gds.log 2>&1 \
		|| (cat $(HANDOFF)/$(1)/work/$(3)_readback_gds.log; false)
	$(call check_layout_log,$(HANDOFF_MODES:%=$(HANDOFF)/$(1)/work/$(3)_readback_%.log))
	grep -h "^readback" $(HANDOFF_MODES:%=$(HANDOFF)/$(1)/work/$(3)_readback_%.log) $(HANDOFF)/$(1)/work/$(3)_readback_gds.log \
		| awk '!seen[$$$$0]++' > $$@
endef

# $(call handoff_rules,REVISION,BUILD_FOLDER)
define handoff_rules
$(call handoff_level,$(1),$(2),tap_group,$(2)/tap_group/views)
$(call handoff_level,$(1),$(2),torus_nme,$(HANDOFF)/$(1)/work)

# The top's abstract and timing views, made as the partition's are.
$(addprefix $(HANDOFF)/$(1)/work/torus_nme,.lef $(HANDOFF_CORNERS:%=_%.lib)) &: $(2)/torus_nme/final/torus_nme.def flow/views.tcl \
		flow/settings/$(TOP_LAYOUT).tcl $(KIT_SETTINGS) constraints/torus_nme_func.sdc $(GRADE_SOURCE) $(call partition_views,$(2),torus_nme)
	mkdir -p $(HANDOFF)/$(1)/work
	for corner in $(HANDOFF_CORNERS); do \
		$(call stage_environment,torus_nme) $(call partition_environment,$(2),torus_nme) STAGE_IN=$(2)/torus_nme/final/torus_nme.odb \
			VIEWS=$(HANDOFF)/$(1)/work CORNER=$$$$corner $(call layout,flow/views.tcl,$(HANDOFF)/$(1)/work/torus_nme_views_$$$$corner.log) \
			|| exit 1; \
	done
	$(call check_layout_log,$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/work/torus_nme_views_%.log))

.PHONY: handoff-$(1)
handoff-$(1): $(foreach level,$(LEVELS),$(HANDOFF)/$(1)/work/$(level)_readback.txt)
	cat $$^
	cd $(HANDOFF)/$(1) && ls -l $(LEVELS)
endef
$(eval $(call handoff_rules,base,$(BUILD)))
$(eval $(call handoff_rules,eco,$(ECO_BUILD)))

.PHONY: handoff
handoff: handoff-base handoff-eco
ifeq ($(TOP_LAYOUT),torus_nme)
	$(MAKE) derivative-handoff-base derivative-handoff-eco
	$(MAKE) handoff-status-all
endif
	test -d $(HANDOFF)/$(REVISION)
	ln -sfn $(REVISION) $(HANDOFF)/chip

# The read-back must reject a partition LEF that has lost a pin.
.PHONY: check-handoff-case
check-handoff-case: $(HANDOFF)/base/work/tap_group_readback.txt
	rm -rf $(HANDOFF)/case
	mkdir -p $(HANDOFF)/case
	cp $(HANDOFF)/base/tap_group/tap_group* $(HANDOFF)/case
	sed -i '/^  PIN cfg_detect_en\[0\]$$/,/^  END cfg_detect_en\[0\]$$/d' $(HANDOFF)/case/tap_group.lef
	! $(call stage_environment,tap_group) HANDOFF_LEVEL=$(HANDOFF)/case MODE=func \
		$(call layout,flow/handoff_check.tcl,$(HANDOFF)/case/readback.log)
	grep "tap_group.v has [0-9]* ports and tap_group.lef [0-9]* signal pins" $(HANDOFF)/case/readback.log

# EQUIVALENCE
# The stitched netlist of the partition against its RTL, in functional mode
# with the scan outputs taken off both sides.
EQUIVALENCE_DIR := $(BUILD)/tap_group/equivalence
$(EQUIVALENCE_DIR)/proved: $(BUILD)/tap_group/6_scan_stitch.odb $(BUILD)/tap_group/synth/tap_group.v
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/ref
	$(call reference,tap_group,$(EQUIVALENCE_DIR),$(tap_group_FILES),scan_out)
	$(call equivalence_job,tap_group,$(BUILD)/tap_group/6_scan_stitch.v,$(EQUIVALENCE_DIR),$(BUILD)/tap_group/synth/stages,scan_en=0,scan_out)
	$(call equivalence,$(EQUIVALENCE_DIR)) || (tail -5 $(EQUIVALENCE_DIR)/run.txt; false)
	tail -1 $(EQUIVALENCE_DIR)/run.txt
	touch $@

# CONTINUOUS INTEGRATION
ci-flow: check-tap_group

ci-equivalence: $(EQUIVALENCE_DIR)/proved

ci-early: $(BUILD)/tap_group/6_scan_stitch.odb $(BUILD)/torus_nme/synth/torus_nme.v
	signoff run signoff/tap_group.toml --early $(BUILD)/tap_group/6_scan_stitch.def
	signoff run signoff/torus_nme.toml --early $(BUILD)/torus_nme/synth/torus_nme.v
	signoff run signoff/torus_nme_2x2.toml --early $(BUILD)/torus_nme/synth/torus_nme.v

# Function checks of both levels side by side, each in its own out folder.
# The rounding revision's bench and coverage run on its patched copy.
ci-function: $(BUILD)/eco/src/patched $(BUILD)/status/src/patched
	mkdir -p $(BUILD)/ci
	signoff run signoff/tap_group.toml -j $(THREADS) --only lock,design,bench,coverage,mutants > $(BUILD)/ci/function_tap_group.log 2>&1 & first=$$!; \
	signoff run signoff/torus_nme_eco.toml -j $(THREADS) --only lock,design,bench,coverage > $(BUILD)/ci/function_torus_nme_eco.log 2>&1 & third=$$!; \
	signoff run signoff/torus_nme_status.toml -j $(THREADS) --only lock,design,bench,coverage > $(BUILD)/ci/function_torus_nme_status.log 2>&1 & fourth=$$!; \
	signoff run signoff/torus_nme.toml -j $(THREADS) --only lock,design,bench,coverage,mutants > $(BUILD)/ci/function_torus_nme.log 2>&1; second=$$?; \
	wait $$first; first=$$?; \
	wait $$third; third=$$?; \
	wait $$fourth; fourth=$$?; \
	grep -hE "^(PASS|FAIL|OPEN|N/A|SIGNOFF)|^ +fail" $(BUILD)/ci/function_tap_group.log $(BUILD)/ci/function_torus_nme.log \
		$(BUILD)/ci/function_torus_nme_eco.log $(BUILD)/ci/function_torus_nme_status.log; \
	test $$first -eq 0 -a $$second -eq 0 -a $$third -eq 0 -a $$fourth -eq 0

# The floorplan check must reject a placement whose west RAM is not mirrored.
check-floorplan-case:
	mkdir -p $(BUILD)/tap_group
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad_orientation.def \
		--settings flow/settings/tap_group.tcl --kit $(KIT_SETTINGS) --level tap_group > $(BUILD)/tap_group/floorplan_case.txt || true
	cat $(BUILD)/tap_group/floorplan_case.txt
	grep -q "FAIL RAM g_tap\[1\].u_map.u_macro in the west stack is N" $(BUILD)/tap_group/floorplan_case.txt
	! grep -q "check_floorplan: PASS" $(BUILD)/tap_group/floorplan_case.txt

# The floorplan check must reject a square derivative whose south row is not
# mirrored.
check-derivative-floorplan-case:
	mkdir -p $(BUILD)
	python3 scripts/check_floorplan.py --def tests/cases/floorplan_2x2_unmirrored.def --settings flow/settings/$(DERIVATIVE).tcl \
		--kit $(KIT_SETTINGS) --level $(DERIVATIVE) --partition-lef tests/cases/checks/tap_group_abstract.lef \
		> $(BUILD)/derivative_floorplan_case.txt || true
	cat $(BUILD)/derivative_floorplan_case.txt
	grep -q "FAIL partition u_group2 in the south row is N, not FS" $(BUILD)/derivative_floorplan_case.txt
	! grep -q "check_floorplan: PASS" $(BUILD)/derivative_floorplan_case.txt

# The log check must reject a constraint that matches nothing.
check-log-case:
	! $(call check_layout_log,tools/logs/unmatched_constraint.log)

# ROUNDING REVISION
# The patch in eco/ applied to a copy of the sources, the gate-level patch
# on the base partition's routed database, and the top's GDS merged anew
# with the patched partition. The top's layout and clock tree are the base
# revision's, unchanged.
ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/src
ECO_COPIED := rtl tb model tests designs design.json
tap_group_ECO_FILES := $(addprefix $(ECO_SOURCE)/,$(tap_group_FILES))
ECO_PARTITION := $(ECO)/tap_group
ECO_TOP := $(ECO)/torus_nme

# The copies' file lists are moved to the copy, so that its tests and
# sign-off read the patched files.
$(ECO_SOURCE)/patched: eco/rounding.patch $(shell find rtl tb model tests designs -type f) design.json
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SOURCE) < eco/rounding.patch
	sed -i -E 's#"(rtl|tb)/#"$(ECO_SOURCE)/\1/#' $(ECO_SOURCE)/design.json $(ECO_SOURCE)/designs/*.json
	touch $@

$(ECO_PARTITION)/synth/tap_group.v: $(ECO_SOURCE)/patched constraints/tap_group_func.sdc $(GRADE_SOURCE) tools/synth.tcl $(KIT_SETTINGS)
	rm -rf $(ECO_PARTITION)/synth
	mkdir -p $(ECO_PARTITION)/synth
	$(call synthesize,tap_group,$(ECO_PARTITION)/synth,constraints/tap_group_func.sdc,$(tap_group_ECO_FILES),,)

# The patch is found by simulating the base netlist, so it follows any
# change of the base layout. On the global placement it gives the anchors of
# the targeted spares.
$(BUILD)/tap_group/4_global_place.anchors: $(BUILD)/tap_group/4_global_place.odb eco/rounding_netlist.py eco/logic.py scripts/checks/netlist.py
	python3 eco/rounding_netlist.py --netlist $(BUILD)/tap_group/4_global_place.v --def $(BUILD)/tap_group/4_global_place.def \
		--registers $(BUILD)/tap_group/synth/registers.tsv $(addprefix --lib ,$(SLOW_LIBS)) \
		--tcl $(BUILD)/tap_group/4_global_place_patch.tcl --report $(BUILD)/tap_group/4_global_place_patch.txt --anchors $@


$(ECO_PARTITION)/rounding_patch.tcl: $(BUILD)/tap_group/final/tap_group.def eco/rounding_netlist.py eco/logic.py scripts/checks/netlist.py
	mkdir -p $(ECO_PARTITION)
	python3 eco/rounding_netlist.py --netlist $(BUILD)/tap_group/final/tap_group.v --def $< \
		--registers $(BUILD)/tap_group/synth/registers.tsv $(addprefix --lib ,$(SLOW_LIBS)) \
		--tcl $@ --report $(ECO_PARTITION)/rounding_patch.txt

# METAL-ONLY CHANGE
# Each cell of the patch takes a spare of the base layout; the reach is the
# farthest that a spare may stand from the nearest pin of a net it joins.
# ECO_KIND=all takes the patch as new cells instead, as in release 1.1.
ECO_KIND ?= metal
ECO_REACH ?= 35
ECO_BUDGET := 250
ECO_ROUTE ?= held
$(ECO_PARTITION)/spare_patch.tcl: $(ECO_PARTITION)/rounding_patch.tcl $(BUILD)/tap_group/final/tap_group.def eco/spare_map.py
	python3 eco/spare_map.py --patch $< --def $(BUILD)/tap_group/final/tap_group.def $(addprefix --lef ,$(KIT_LEFS)) \
		--reach $(ECO_REACH) --budget $(ECO_BUDGET) --tcl $@ --report $(ECO_PARTITION)/spare_patch.txt

ifeq ($(ECO_KIND),metal)
# The edits leave the changed nets unrouted. They are routed on
# ECO_ROUTE_LAYERS with every other wire held, and the spliced layout is
# read back as the stage's database.
$(ECO_PARTITION)/1_eco.odb: $(ECO_PARTITION)/spare_patch.tcl flow/eco_spares.tcl flow/open.tcl flow/save.tcl flow/settings/tap_group.tcl $(KIT_SETTINGS)
	$(call stage_environment,tap_group) CLOCK_TREE_BUILT=1 STAGE_IN=$(BUILD)/tap_group/final/tap_group.odb PATCH=$< ECO_ROUTE=$(ECO_ROUTE) \
		STAGE_OUT=$(ECO_PARTITION)/1_eco $(call layout_within,flow/eco_spares.tcl,$(ECO_PARTITION)/1_eco.log,1800)

$(ECO_PARTITION)/route/tap_group.def: $(ECO_PARTITION)/1_eco.odb $(ECO_ROUTE_SCRIPTS)
	$(call eco_route,$(ECO_PARTITION)/1_eco.def,$(ECO_PARTITION)/1_eco_nets.txt,$(ECO_PARTITION)/route,tap_group,$(ECO_ROUTE_LAYERS),$(ECO_PARTITION)/1_eco_branches.txt)

$(ECO_PARTITION)/2_route.odb: $(ECO_PARTITION)/route/tap_group.def flow/save_layout.tcl flow/save.tcl
	$(call stage_environment,tap_group) STAGE_IN=$< STAGE_OUT=$(ECO_PARTITION)/2_route \
		$(call layout,flow/save_layout.tcl,$(ECO_PARTITION)/2_route.log)
	cp $(ECO_PARTITION)/route/4_check_drc.rpt $(ECO_PARTITION)/2_route_drc.rpt

ECO_ROUTED := 2_route
ECO_LOGS := 1_eco 2_route 3_final
else
$(ECO_PARTITION)/1_eco.odb: $(ECO_PARTITION)/rounding_patch.tcl flow/eco.tcl flow/open_corners.tcl flow/save.tcl flow/settings/tap_group.tcl $(KIT_SETTINGS)
	$(call stage_environment,tap_group) CLOCK_TREE_BUILT=1 STAGE_IN=$(BUILD)/tap_group/final/tap_group.odb PATCH=$< \
		STAGE_OUT=$(ECO_PARTITION)/1_eco $(call layout_within,flow/eco.tcl,$(ECO_PARTITION)/1_eco.log,1800)

ECO_ROUTED := 1_eco
ECO_LOGS := 1_eco 3_final
endif

$(ECO_PARTITION)/$(ECO_ROUTED).spef: $(ECO_PARTITION)/$(ECO_ROUTED).odb flow/extract.tcl $(KIT_SETTINGS)
	$(call stage_environment,tap_group) $(call extract,$(ECO_PARTITION)/$(ECO_ROUTED).def,$@,$(ECO_PARTITION)/$(ECO_ROUTED)_extract.log)

$(ECO_PARTITION)/final/tap_group.def: $(ECO_PARTITION)/$(ECO_ROUTED).odb $(ECO_PARTITION)/$(ECO_ROUTED).spef flow/final.tcl flow/open_corners.tcl flow/settings/tap_group.tcl $(KIT_SETTINGS)
	mkdir -p $(ECO_PARTITION)/final
	$(call stage_environment,tap_group) CLOCK_TREE_BUILT=1 STAGE_IN=$< STAGE_SPEF=$(ECO_PARTITION)/$(ECO_ROUTED).spef FINAL=$(ECO_PARTITION)/final/tap_group \
		$(call layout_within,flow/final.tcl,$(ECO_PARTITION)/3_final.log,900)
	$(call check_layout_log,$(addprefix $(ECO_PARTITION)/,$(addsuffix .log,$(ECO_LOGS))))

$(ECO_PARTITION)/final/tap_group.gds: $(ECO_PARTITION)/final/tap_group.def flow/gds.py
	python3 flow/gds.py --def $< --tech $(KIT_TECH) --top tap_group --out $@ --allow-empty '$(KIT_EMPTY)' \
		$(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
		> $(ECO_PARTITION)/4_gds.log 2>&1 || (cat $(ECO_PARTITION)/4_gds.log; false)
	cat $(ECO_PARTITION)/4_gds.log

$(ECO_PARTITION)/final.png: $(ECO_PARTITION)/final/tap_group.def flow/picture.tcl
	$(call stage_environment,tap_group) STAGE_IN=$< PICTURE=$@ PICTURE_RESOLUTION=0.25 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(ECO_PARTITION)/final_picture.log 2>&1
	test -s $@

$(ECO_PARTITION)/patch.png: $(ECO_PARTITION)/final/tap_group.def flow/picture.tcl
	$(call stage_environment,tap_group) STAGE_IN=$< PICTURE=$@ PICTURE_RESOLUTION=0.15 PICTURE_KIND=eco \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(ECO_PARTITION)/patch_picture.log 2>&1
	test -s $@

$(ECO_PARTITION)/views/tap_group.lef $(ECO_PARTITION)/views/tap_group_SS.lib $(ECO_PARTITION)/views/tap_group_TT.lib $(ECO_PARTITION)/views/tap_group_FF.lib &: $(ECO_PARTITION)/final/tap_group.def flow/views.tcl
	mkdir -p $(ECO_PARTITION)/views
	for corner in SS TT FF; do \
		$(call stage_environment,tap_group) STAGE_IN=$(ECO_PARTITION)/final/tap_group.odb VIEWS=$(ECO_PARTITION)/views CORNER=$$corner \
			$(call layout,flow/views.tcl,$(ECO_PARTITION)/views/views_$$corner.log) || exit 1; \
	done

# The top keeps the base revision's layout. Its final files are copied so
# that the project's checks read one folder a revision, and its GDS takes
# the patched partition's cells.
ECO_TOP_COPIES := $(addprefix final/torus_nme.,odb def v spef sdc) 1_floorplan.def 6_scan_stitch.log
ECO_PARTITION_COPIES := 1_floorplan.def 6_scan_stitch.log
$(ECO_TOP)/final/torus_nme.gds: $(BUILD)/torus_nme/final/torus_nme.gds $(ECO_PARTITION)/final/tap_group.gds $(ECO_PARTITION)/views/tap_group.lef flow/gds.py
	mkdir -p $(ECO_TOP)/final
	$(foreach file,$(ECO_TOP_COPIES),cp $(BUILD)/torus_nme/$(file) $(ECO_TOP)/$(file);)
	$(foreach file,$(ECO_PARTITION_COPIES),cp $(BUILD)/tap_group/$(file) $(ECO_PARTITION)/$(file);)
	python3 flow/gds.py --def $(ECO_TOP)/final/torus_nme.def --tech $(KIT_TECH) --top torus_nme --out $@ --allow-empty '$(KIT_EMPTY)' \
		$(addprefix --lef ,$(KIT_LEFS) $(ECO_PARTITION)/views/tap_group.lef) $(addprefix --gds ,$(KIT_GDS) $(ECO_PARTITION)/final/tap_group.gds) \
		> $(ECO_TOP)/3_gds.log 2>&1 || (cat $(ECO_TOP)/3_gds.log; false)
	cat $(ECO_TOP)/3_gds.log

# The patched netlist against the patched RTL, in functional mode.
ECO_EQUIVALENCE_DIR := $(ECO_PARTITION)/equivalence
$(ECO_EQUIVALENCE_DIR)/proved: $(ECO_PARTITION)/final/tap_group.def $(ECO_PARTITION)/synth/tap_group.v
	rm -rf $(ECO_EQUIVALENCE_DIR)
	mkdir -p $(ECO_EQUIVALENCE_DIR)/ref
	$(call reference,tap_group,$(ECO_EQUIVALENCE_DIR),$(tap_group_ECO_FILES),scan_out)
	$(call equivalence_job,tap_group,$(ECO_PARTITION)/final/tap_group.v,$(ECO_EQUIVALENCE_DIR),$(ECO_PARTITION)/synth/stages,scan_en=0,scan_out)
	$(call equivalence,$(ECO_EQUIVALENCE_DIR)) || (tail -5 $(ECO_EQUIVALENCE_DIR)/run.txt; false)
	tail -1 $(ECO_EQUIVALENCE_DIR)/run.txt
	touch $@

# The patch on the stitched placement that continuous integration builds,
# and the case in which a wrong cell must fail its simulation check.
ECO_PATCH_ON_PLACEMENT = python3 eco/rounding_netlist.py --netlist $(BUILD)/tap_group/6_scan_stitch.v \
	--def $(BUILD)/tap_group/6_scan_stitch.def --registers $(BUILD)/tap_group/synth/registers.tsv \
	$(addprefix --lib ,$(SLOW_LIBS)) --tcl $(ECO)/ci/rounding_patch.tcl --report $(ECO)/ci/rounding_patch.txt

ci-eco-patch: $(BUILD)/tap_group/6_scan_stitch.odb eco/rounding_netlist.py eco/logic.py
	mkdir -p $(ECO)/ci
	$(ECO_PATCH_ON_PLACEMENT)

check-eco-patch-case: $(BUILD)/tap_group/6_scan_stitch.odb eco/rounding_netlist.py eco/logic.py
	mkdir -p $(ECO)/ci
	! $(ECO_PATCH_ON_PLACEMENT) --replace rounding_gate_tap2_variance_carry0=XOR2x1_ASAP7_75t_SL > $(ECO)/ci/case.txt
	cat $(ECO)/ci/case.txt
	grep -q "FAIL the patched netlist is wrong: register g_tap\[2\].u_pipe.variance_stage\[6\]" $(ECO)/ci/case.txt

# Pipeline 1's variance carry made again outside its net, edited into the
# stitched netlist as timing repair left it on two bases. Rebuilt as an OR2
# and an OAI21, or as its complement in an AND3, the patch must move those
# pins to the new carry. Spread over three AND2 gates, it must stop and name
# them. The edits name the carry, its terms and its NAND2 load by role, found
# from the patch report on the unedited netlist, and each edit is seen to
# replace that NAND2.
ECO_CASES := tests/cases/eco_patch
eco_case_role = pattern=$$(printf '%s' '$(1)' | sed -f $(ECO)/ci/carry_role.sed) && [[ -n "$$pattern" && "$$pattern" != *@* ]]
eco_case_expect = $(call eco_case_role,$(2)) && grep -q -- "$$pattern" $(ECO)/ci/$(1)
eco_case_netlist = sed -f $(ECO)/ci/$(1).sed $(BUILD)/tap_group/6_scan_stitch.v > $(ECO)/ci/$(1).v && \
	$(call eco_case_role,[ ]@nand@[ ]) && ! grep -q -- "$$pattern" $(ECO)/ci/$(1).v && grep -q " case_" $(ECO)/ci/$(1).v
eco_case_patch = python3 eco/rounding_netlist.py --netlist $(ECO)/ci/$(1).v --def $(BUILD)/tap_group/6_scan_stitch.def \
	--registers $(BUILD)/tap_group/synth/registers.tsv $(addprefix --lib ,$(SLOW_LIBS)) \
	--tcl $(ECO)/ci/$(1).tcl --report $(ECO)/ci/$(1).txt

check-eco-rebuilt-case: ci-eco-patch scripts/eco_rebuilt_case.py $(wildcard $(ECO_CASES)/*.sed)
	python3 scripts/eco_rebuilt_case.py --netlist $(BUILD)/tap_group/6_scan_stitch.v --report $(ECO)/ci/rounding_patch.txt \
		--tap 1 --cases $(ECO_CASES) --out $(ECO)/ci
	$(call eco_case_netlist,carry_rebuilt)
	$(call eco_case_patch,carry_rebuilt)
	$(call eco_case_expect,carry_rebuilt.tcl,^move_load {case_carry_oai} A1 {case_carry_high} {rounding_tap1_variance_carry0})
	$(call eco_case_expect,carry_rebuilt.tcl,^move_load {case_carry_oai} A2 {@term2@} {rounding_tap1_variance_carry0})
	$(call eco_case_netlist,carry_complement)
	$(call eco_case_patch,carry_complement)
	$(call eco_case_expect,carry_complement.tcl,^move_load {case_and} C {case_low2} {rounding_tap1_variance_carry0_complement})
	$(call eco_case_netlist,carry_spread)
	! $(call eco_case_patch,carry_spread) > $(ECO)/ci/carry_spread.log
	cat $(ECO)/ci/carry_spread.log
	$(call eco_case_expect,carry_spread.txt,FAIL tap 1 variance carry bit 0 @carry@ also reaches register g_tap\[1\].u_pipe.variance_stage\[6\]\[0\] .*case_and0)

# The patch on the stitched placement must find spares within reach, and
# the mapping must stop when a cell finds none (a reach of 1 um) or when
# the change takes more spares than its budget.
SPARE_MAP_ON_PLACEMENT = python3 eco/spare_map.py --patch $(ECO)/ci/rounding_patch.tcl --def $(BUILD)/tap_group/6_scan_stitch.def \
	$(addprefix --lef ,$(KIT_LEFS)) --tcl $(ECO)/ci/spare_patch.tcl

ci-spare-map: ci-eco-patch eco/spare_map.py
	$(SPARE_MAP_ON_PLACEMENT) --reach $(ECO_REACH) --budget $(ECO_BUDGET) --report $(ECO)/ci/spare_patch.txt

check-spare-map-case: ci-eco-patch eco/spare_map.py
	! $(SPARE_MAP_ON_PLACEMENT) --reach 1 --budget $(ECO_BUDGET) --report $(ECO)/ci/spare_case_reach.txt
	grep -q "FAIL the best free spare .* beyond the reach of 1.0 um" $(ECO)/ci/spare_case_reach.txt
	! $(SPARE_MAP_ON_PLACEMENT) --reach $(ECO_REACH) --budget 10 --report $(ECO)/ci/spare_case_budget.txt
	grep -q "FAIL the change takes .* spares, over the budget of 10" $(ECO)/ci/spare_case_budget.txt
	cat $(ECO)/ci/spare_case_reach.txt $(ECO)/ci/spare_case_budget.txt

# PATCH ORDER
# Python salts its string hashing anew in every run, so the patch and its
# spare mapping are found on the stitched placement under two salts, and
# every output must match byte for byte. Salts 1 and 2 took and refused
# release 1.7's routed base while the random states followed set order.
# Each salt writes to the same paths, because the outputs name their inputs.
PATCH_ORDER_SALTS := 1 2
patch_order_run = PYTHONHASHSEED=$(3) python3 $(1)/rounding_netlist.py --netlist $(BUILD)/tap_group/6_scan_stitch.v \
		--def $(BUILD)/tap_group/6_scan_stitch.def --registers $(BUILD)/tap_group/synth/registers.tsv \
		$(addprefix --lib ,$(SLOW_LIBS)) --tcl $(2)/rounding_patch.tcl --report $(2)/rounding_patch.txt --anchors $(2)/anchors.txt && \
	PYTHONHASHSEED=$(3) python3 $(1)/spare_map.py --patch $(2)/rounding_patch.tcl --def $(BUILD)/tap_group/6_scan_stitch.def \
		$(addprefix --lef ,$(KIT_LEFS)) --reach $(ECO_REACH) --budget $(ECO_BUDGET) --tcl $(2)/spare_patch.tcl --report $(2)/spare_patch.txt && \
	mkdir -p $(2)/salt$(3) && mv $(addprefix $(2)/,rounding_patch.tcl rounding_patch.txt anchors.txt spare_patch.tcl spare_patch.txt) $(2)/salt$(3)/
patch_order = rm -rf $(2) && mkdir -p $(2) && \
	$(foreach salt,$(PATCH_ORDER_SALTS),$(call patch_order_run,$(1),$(2),$(salt)) && ) \
	{ diff -r $(foreach salt,$(PATCH_ORDER_SALTS),$(2)/salt$(salt)) || \
		{ echo "patch order: FAIL the outputs differ between salts $(PATCH_ORDER_SALTS)"; false; }; } && \
	echo "patch order: the outputs are the same under salts $(PATCH_ORDER_SALTS)"

ci-eco-patch-order: $(BUILD)/tap_group/6_scan_stitch.odb eco/rounding_netlist.py eco/logic.py eco/spare_map.py scripts/checks/netlist.py
	$(call patch_order,eco,$(ECO)/ci/order)

# The same comparison on a copy of the scripts that writes the removed
# cells in set order must fail.
PATCH_ORDER_CASE := $(ECO)/ci/order_case
check-eco-patch-order-case: $(BUILD)/tap_group/6_scan_stitch.odb eco/rounding_netlist.py eco/logic.py eco/spare_map.py tests/cases/patch_order/set_order.sed
	rm -rf $(PATCH_ORDER_CASE)
	mkdir -p $(PATCH_ORDER_CASE)/eco $(PATCH_ORDER_CASE)/scripts
	cp eco/*.py $(PATCH_ORDER_CASE)/eco/
	cp -r scripts/checks $(PATCH_ORDER_CASE)/scripts/
	sed -i -f tests/cases/patch_order/set_order.sed $(PATCH_ORDER_CASE)/eco/rounding_netlist.py
	! cmp -s eco/rounding_netlist.py $(PATCH_ORDER_CASE)/eco/rounding_netlist.py
	! { $(call patch_order,$(PATCH_ORDER_CASE)/eco,$(PATCH_ORDER_CASE)/run); } > $(PATCH_ORDER_CASE)/run.log 2>&1
	tail -5 $(PATCH_ORDER_CASE)/run.log
	grep -q "^patch order: FAIL the outputs differ between salts" $(PATCH_ORDER_CASE)/run.log
	grep -q "^< remove_cell" $(PATCH_ORDER_CASE)/run.log

# The GDS comparison must reject a partition that the patch changed.
check-gds-frozen-case: $(ECO_PARTITION)/final/tap_group.gds
	mkdir -p $(ECO)/checks
	! python3 scripts/checks/gds_frozen.py --base $(BUILD)/tap_group/final/tap_group.gds \
		--revision $(ECO_PARTITION)/final/tap_group.gds --top tap_group --result $(ECO)/checks/gds_frozen_case.txt
	grep -q "FAIL tap_group: cell tap_group differs" $(ECO)/checks/gds_frozen_case.txt

.PHONY: ci-eco-patch ci-eco-patch-order check-eco-patch-order-case ci-spare-map check-spare-map-case check-eco-patch-case check-eco-rebuilt-case check-gds-frozen-case eco-source eco-bench eco-tap_group gds-eco-tap_group gds-eco-torus_nme eco-equivalence signoff-eco-tap_group signoff-eco-torus_nme eco-checks \
	signoff-eco-tap_group-fast signoff-eco-torus_nme-fast signoff-grades-eco-tap_group signoff-grades-eco-torus_nme
eco-source: $(ECO_SOURCE)/patched
eco-tap_group: $(ECO_PARTITION)/1_eco.odb
gds-eco-tap_group: $(ECO_PARTITION)/final/tap_group.gds $(ECO_PARTITION)/final.png $(ECO_PARTITION)/patch.png
gds-eco-torus_nme: $(ECO_TOP)/final/torus_nme.gds
eco-equivalence: $(ECO_EQUIVALENCE_DIR)/proved

signoff-eco-tap_group: $(ECO_SOURCE)/patched $(ECO_PARTITION)/synth/tap_group.v $(ECO_PARTITION)/final/tap_group.gds $(ECO_PARTITION)/final.png
	signoff run signoff/tap_group_eco.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-eco-torus_nme: $(ECO_SOURCE)/patched $(ECO_TOP)/final/torus_nme.gds
	signoff run signoff/$(TOP_LAYOUT)_eco.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-eco-tap_group-fast: $(ECO_SOURCE)/patched $(ECO_PARTITION)/synth/tap_group.v $(ECO_PARTITION)/final/tap_group.gds $(ECO_PARTITION)/final.png $(ECO_GRADE_DESIGNS)
	signoff run signoff/tap_group_eco_fast.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-eco-torus_nme-fast: $(ECO_SOURCE)/patched $(ECO_TOP)/final/torus_nme.gds $(ECO_GRADE_DESIGNS)
	signoff run signoff/$(TOP_LAYOUT)_eco_fast.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-grades-eco-tap_group: $(ECO_SOURCE)/patched $(ECO_PARTITION)/synth/tap_group.v $(ECO_PARTITION)/final/tap_group.gds $(ECO_PARTITION)/final.png $(ECO_GRADE_DESIGNS)
	$(call signoff_grades,tap_group_eco)

signoff-grades-eco-torus_nme: $(ECO_SOURCE)/patched $(ECO_TOP)/final/torus_nme.gds $(ECO_GRADE_DESIGNS)
	$(call signoff_grades,$(TOP_LAYOUT)_eco)

# The testbench runs on the patched copy.
eco-bench: $(ECO_SOURCE)/patched
	$(MAKE) bench BENCH_ROOT=$(ECO_SOURCE)/ BENCH_DIR=$(ECO)/bench

# The project's checks on the rounding revision's files, with the patched
# RTL, and its top's GDS against the base's outside the partition. The
# sign-off's frozen check reads the top's netlist only, since the top's
# layout is the base's own DEF.
# The masks that the rounding revision changes against the base, by a
# comparison of both revisions' GDS layer by layer at each level. Any mask
# outside ECO_FREE_MASKS fails it.
ECO_FREE_MASKS ?= $(ECO_ROUTE_FREE_MASKS)
.PHONY: eco-masks
eco-masks: $(ECO_PARTITION)/final/tap_group.gds $(ECO_TOP)/final/torus_nme.gds scripts/gds_layers.py
	mkdir -p $(ECO)/checks/results
	$(call gds_layers,$(BUILD)/tap_group/final/tap_group.gds,$(ECO_PARTITION)/final/tap_group.gds,tap_group,$(ECO_FREE_MASKS),$(ECO)/checks/results/masks_tap_group.txt)
	$(call gds_layers,$(BUILD)/torus_nme/final/torus_nme.gds,$(ECO_TOP)/final/torus_nme.gds,torus_nme,$(ECO_FREE_MASKS),$(ECO)/checks/results/masks_torus_nme.txt)
ifeq ($(TOP_LAYOUT),torus_nme)
	$(MAKE) derivative-eco-masks
	$(MAKE) status-masks
endif

eco-checks: $(ECO_PARTITION)/final/tap_group.def $(ECO_TOP)/final/torus_nme.gds
	mkdir -p $(ECO)/checks/results
	$(MAKE) eco-masks
	python3 scripts/checks/gds_frozen.py --base $(BUILD)/torus_nme/final/torus_nme.gds --revision $(ECO_TOP)/final/torus_nme.gds \
		--top torus_nme --changed tap_group --result $(ECO)/checks/results/top_frozen.txt
	$(MAKE) project-checks CHECK_STAGE=final CHECK_BUILD=$(ECO) RESET_X_rtl="$(addprefix $(ECO_SOURCE)/,$(torus_nme_FILES))" \
		RESET_X_synthesis="$(ECO_PARTITION)/synth/tap_group.v $(BUILD)/torus_nme/synth/torus_nme.v"

include scripts/status.mk

# SIGN-OFF
# Every level of both revisions from a clean build to GDS, and the top's
# status revision with either partition and the square derivative with
# either, then the sign-off of each at both speed grades and the project's
# own checks on every layout at both grades. Every layout is built first,
# in one make, so that no two makes build the same file. The runs then
# stand side by side in a pool, the partitions' first, since every top
# reads their verdicts. A failing run does not stop the next one, and the
# target fails at the end if any step failed.
-include scripts/checks/checks.mk
SIGNOFF_LOG := $(BUILD)/signoff.log
# --record renews runs/signoff.csv after a change that moves the main
# figures. Each run writes its own rows when it ends.
SIGNOFF_ARGS ?=
SIGNOFF_POOL ?= 5
SIGNOFF_POOL_THREADS ?= 3
SIGNOFF_PARTITIONS := tap_group tap_group_fast tap_group_eco tap_group_eco_fast
SIGNOFF_TOPS := torus_nme torus_nme_fast torus_nme_eco torus_nme_eco_fast \
	torus_nme_status torus_nme_status_fast torus_nme_eco_status torus_nme_eco_status_fast \
	torus_nme_2x2 torus_nme_2x2_fast torus_nme_2x2_eco torus_nme_2x2_eco_fast
# A release run compares the figures with runs/signoff.csv and cannot
# write it. After a change that moves the tops' figures, SIGNOFF_RECORD=1
# records them first, from this build, in runs of their own that take
# only the checks that give figures, once the partitions have passed.
SIGNOFF_RECORD ?=
SIGNOFF_FIGURES := size,placement,routing,slack,power,bench,exceptions
# $(call signoff_pool,CONFIGURATIONS,RUNS AT ONCE,ARGUMENTS,LOG FOLDER): one
# run of each, each with its log; fails if any run failed.
signoff_pool = printf '%s\n' $(1) | xargs -P $(2) -I NAME sh -c \
	'signoff run signoff/NAME.toml -j $(SIGNOFF_POOL_THREADS) $(3) > $(4)/NAME.log 2>&1; \
	code=$$?; tail -1 $(4)/NAME.log; exit $$(( code != 0 ))'
.PHONY: signoff signoff-inputs signoff-inputs-top power-sources
signoff:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level)) $(ECO) $(STATUS) $(DERIVATIVE_BUILD) $(SIGNOFF_LOG) $(BUILD)/signoff_logs $(BUILD)/signoff_record
	mkdir -p $(BUILD)/signoff_logs $(BUILD)/signoff_record/logs
	status=0; \
	$(MAKE) -j3 signoff-inputs 2>&1 | tee -a $(SIGNOFF_LOG) || status=1; \
	$(MAKE) derivative-signoff-inputs-top 2>&1 | tee -a $(SIGNOFF_LOG) || status=1; \
	$(call signoff_pool,$(SIGNOFF_PARTITIONS),4,$(SIGNOFF_ARGS),$(BUILD)/signoff_logs) 2>&1 | tee -a $(SIGNOFF_LOG) || status=1; \
	if [ -n "$(SIGNOFF_RECORD)" ]; then \
		$(call signoff_pool,$(SIGNOFF_TOPS),$(SIGNOFF_POOL),--only $(SIGNOFF_FIGURES) --record --out $(BUILD)/signoff_record/NAME,$(BUILD)/signoff_record/logs) \
			2>&1 | tee -a $(SIGNOFF_LOG) || status=1; \
	fi; \
	$(call signoff_pool,$(SIGNOFF_TOPS),$(SIGNOFF_POOL),$(SIGNOFF_ARGS),$(BUILD)/signoff_logs) 2>&1 | tee -a $(SIGNOFF_LOG) || status=1; \
	for config in $(SIGNOFF_PARTITIONS) $(SIGNOFF_TOPS); do \
		test -s $(BUILD)/signoff_logs/$$config.log || { echo "signoff: no log of $$config" | tee -a $(SIGNOFF_LOG); status=1; }; \
	done; \
	if [ -f scripts/checks/checks.mk ]; then \
		$(MAKE) checks 2>&1 | tee -a $(SIGNOFF_LOG) || status=1; \
		$(MAKE) eco-checks 2>&1 | tee -a $(SIGNOFF_LOG) || status=1; \
		$(MAKE) status-checks 2>&1 | tee -a $(SIGNOFF_LOG) || status=1; \
		$(MAKE) check-status-patch-case 2>&1 | tee -a $(SIGNOFF_LOG) || status=1; \
		$(MAKE) derivative-checks 2>&1 | tee -a $(SIGNOFF_LOG) || status=1; \
		$(MAKE) derivative-eco-checks 2>&1 | tee -a $(SIGNOFF_LOG) || status=1; \
	else echo "signoff: scripts/checks/checks.mk is missing, so the project's own checks did not run" | tee -a $(SIGNOFF_LOG); status=1; fi; \
	grep -h -E "^SIGNOFF " $(foreach config,$(SIGNOFF_PARTITIONS) $(SIGNOFF_TOPS),$(BUILD)/signoff_logs/$(config).log); \
	exit $$status

# Every input of the sign-off runs. The derivative's come from its own
# build, as derivative-signoff-inputs-top.
signoff-inputs-top: $(BUILD)/torus_nme/final/torus_nme.gds $(BUILD)/torus_nme/final.png $(GRADE_DESIGNS) \
	$(ECO_SOURCE)/patched $(ECO_TOP)/final/torus_nme.gds $(ECO_GRADE_DESIGNS)

signoff-inputs: signoff-inputs-top $(BUILD)/tap_group/final/tap_group.gds $(BUILD)/tap_group/final.png \
	$(ECO_PARTITION)/synth/tap_group.v $(ECO_PARTITION)/final/tap_group.gds $(ECO_PARTITION)/final.png \
	$(STATUS_SIGNOFF_INPUTS) $(STATUS_ECO_TOP)/final/torus_nme.gds

# SQUARE DERIVATIVE
# The derivative's layouts stand in DERIVATIVE_BUILD, which links in this
# build's partition, its rounding revision, the top's synthesis and the
# grade descriptions, so that the derivative takes them unchanged. Every
# target runs there as derivative-TARGET, for example
# make derivative-final-torus_nme or make derivative-checks.
DERIVATIVE := torus_nme_2x2
DERIVATIVE_BUILD := $(BUILD)/2x2
DERIVATIVE_MAKE := $(MAKE) BUILD=$(DERIVATIVE_BUILD) TOP_LAYOUT=$(DERIVATIVE)
DERIVATIVE_LINKS := tap_group torus_nme/synth eco/tap_group eco/src grades

.PHONY: derivative-links
derivative-links:
	mkdir -p $(DERIVATIVE_BUILD)/torus_nme $(DERIVATIVE_BUILD)/eco
	$(foreach link,$(DERIVATIVE_LINKS),ln -sfn $(abspath $(BUILD)/$(link)) $(DERIVATIVE_BUILD)/$(link);)

derivative-%: derivative-links
	$(DERIVATIVE_MAKE) $*

# LAYOUT COMPARISON
# The final tops of both outlines side by side: die, the spine's reach from
# the pixel pins and its routed wire, routed wire by layer and vias.
.PHONY: layout-compare check-layout-compare-case
layout-compare: $(BUILD)/torus_nme/final/torus_nme.def scripts/layout_compare.py
	$(MAKE) derivative-final-torus_nme
	python3 scripts/layout_compare.py --layout torus_nme=$(BUILD)/torus_nme/final/torus_nme.def \
		--layout $(DERIVATIVE)=$(DERIVATIVE_BUILD)/torus_nme/final/torus_nme.def --out $(BUILD)/layout_compare.txt

# The comparison must reject a DEF whose net list is cut short, and measure
# the small good case in full.
LAYOUT_COMPARE_CASE := tests/cases/layout_compare
check-layout-compare-case:
	mkdir -p $(BUILD)
	! python3 scripts/layout_compare.py --layout case=$(LAYOUT_COMPARE_CASE)/truncated.def --out $(BUILD)/layout_compare_case.txt \
		> $(BUILD)/layout_compare_case.log
	cat $(BUILD)/layout_compare_case.log
	grep -q "layout_compare: FAIL .*truncated.def: the NETS section is missing or has no end" $(BUILD)/layout_compare_case.log
	python3 scripts/layout_compare.py --layout case=$(LAYOUT_COMPARE_CASE)/good.def --out $(BUILD)/layout_compare_case.txt \
		| grep -E "^spine reach from pins, max, um +14.0$$"

# The GDS merge must reject a layout with cells that have no layout: here
# the SLVT cells, whose library is left out.
.PHONY: check-gds-case
check-gds-case: $(BUILD)/tap_group/final/tap_group.def flow/gds.py
	! python3 flow/gds.py --def $< --tech $(KIT_TECH) --top tap_group --out $(BUILD)/tap_group/gds_case.gds \
		--allow-empty '$(KIT_EMPTY)' $(addprefix --lef ,$(KIT_LEFS)) --gds $(firstword $(KIT_GDS)) \
		> $(BUILD)/tap_group/gds_case.txt 2>&1
	grep "gds: no layout for" $(BUILD)/tap_group/gds_case.txt

# The top's supply sources for the IR check, from its grid. The block
# between the markers of the supply part, which every configuration of the
# top includes, is written by this target.
power-sources: $(BUILD)/torus_nme/2_power_grid.odb flow/bumps.py
	python3 flow/bumps.py --def $(BUILD)/torus_nme/2_power_grid.def --config signoff/parts/$(TOP_LAYOUT)_supply.toml

# REFERENCE MODEL
.PHONY: model ci-model
model:
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model/murphi all

ci-model:
	python3 -m pytest -q tests/model

ci:
	python3 scripts/ci.py --threads 4 --background ci-function \
		ci-model ci-flow ci-equivalence ci-early ci-eco-patch ci-eco-patch-order check-eco-patch-order-case ci-spare-map check-spare-map-case check-floorplan-case check-log-case check-eco-patch-case check-eco-rebuilt-case \
		check-scan-case check-reset-x-case check-flat-timing-minima-case check-targets-case check-cell-breakdown-case check-power-breakdown-case \
		check-ram-gate check-ram-gate-case check-correlation-case check-drc-by-rule-case check-drop-map-case \
		check-layout-compare-case check-derivative-floorplan-case status-bench-cases

# TESTBENCH IN THE SIMULATOR
# The runs of design.json, four-state, with the project's cell models, then
# the partition's own bench with the runs of its sign-off configuration.
BENCH_DIR := $(BUILD)/bench
BENCH_ROOT :=
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(r.replace(" ", ",") for r in json.load(open("$(BENCH_ROOT)design.json"))["bench"]["plusargs"]))')
PARTITION_BENCH_DIR = $(BENCH_DIR)/tap_group
PARTITION_BENCH_RUNS = $(shell python3 -c 'import tomllib; print(" ".join(r.replace(" ", ",") for b in tomllib.load(open("signoff/parts/tap_group.toml", "rb"))["extra_bench"] for r in b["plusargs"]))')

# RAM CLOCK GATE
# The wrapper's gate passes an edge to the macro only when it reads or
# writes, and the model's same-word trap still fires through it. The case
# is the ungated wrapper of release 1.3, which the test must reject.
RAM_GATE_DIR := $(BUILD)/ram_gate

.PHONY: check-ram-gate check-ram-gate-case
check-ram-gate: $(CELL_MODELS)
	mkdir -p $(RAM_GATE_DIR)
	printf '%s\n' rtl/nme_icg.sv rtl/nme_ram_128x64.sv $(CELL_MODELS) tb/scan/asap7_sequential.v \
		tb/models/fakeregfile_128x64.v tests/ram_gate/ram_gate_tb.sv > $(RAM_GATE_DIR)/design.f
	$(call simulate,$(RAM_GATE_DIR)/design.f,ram_gate_tb,1,$(RAM_GATE_DIR)/design.log) || true
	cat $(RAM_GATE_DIR)/design.log
	tail -1 $(RAM_GATE_DIR)/design.log | grep -qx "ram_gate: PASS"

check-ram-gate-case: $(CELL_MODELS)
	mkdir -p $(RAM_GATE_DIR)
	printf '%s\n' rtl/nme_icg.sv tests/cases/ram_gate/nme_ram_128x64_ungated.sv $(CELL_MODELS) tb/scan/asap7_sequential.v \
		tb/models/fakeregfile_128x64.v tests/ram_gate/ram_gate_tb.sv > $(RAM_GATE_DIR)/case.f
	$(call simulate,$(RAM_GATE_DIR)/case.f,ram_gate_tb,1,$(RAM_GATE_DIR)/case.log) || true
	cat $(RAM_GATE_DIR)/case.log
	grep -q "ram_gate: FAIL .* clock edges reached the macro with both enables low" $(RAM_GATE_DIR)/case.log
	tail -1 $(RAM_GATE_DIR)/case.log | grep -qx "ram_gate: FAIL"

# $(call bench_runs,FILE_LIST,TESTBENCH,RUNS,LOG_DIR)
bench_runs = for run in $(3); do \
		log=$(4)/$$(echo $$run | tr -c 'a-z0-9_=\n' '_').log; \
		$(call simulate_run,$(1),$(2),$$(echo $$run | tr ',' ' ') +period_ns=1.0,$$log); \
		if tail -1 $$log | grep -q "BENCH PASS"; then echo "PASS $(2) $$run"; else echo "FAIL $(2) $$run"; status=1; fi; \
	done

.PHONY: bench
bench: $(CELL_MODELS)
	mkdir -p $(BENCH_DIR) $(PARTITION_BENCH_DIR)
	printf '%s\n' $(call design_files,$(BENCH_ROOT)design.json) $(CELL_MODELS) tb/scan/asap7_sequential.v \
		$(addprefix $(BENCH_ROOT),tb/models/fakeregfile_128x64.v tb/nme_tb_pkg.sv tb/torus_nme_tb.sv) > $(BENCH_DIR)/files.f
	printf '%s\n' $(call design_files,$(BENCH_ROOT)designs/tap_group.json) $(CELL_MODELS) tb/scan/asap7_sequential.v \
		$(addprefix $(BENCH_ROOT),tb/models/fakeregfile_128x64.v tb/tap_group_tb.sv) > $(PARTITION_BENCH_DIR)/files.f
	status=0; \
	$(call bench_runs,$(BENCH_DIR)/files.f,torus_nme_tb,$(BENCH_RUNS),$(BENCH_DIR)); \
	$(call bench_runs,$(PARTITION_BENCH_DIR)/files.f,tap_group_tb,$(PARTITION_BENCH_RUNS),$(PARTITION_BENCH_DIR)); \
	exit $$status
