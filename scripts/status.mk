# STATUS REVISION
# STATUS.EMPTY as a metal-only change of the released top on its own spare
# cells. The RTL and bench patches are applied to copies of the sources:
# one on the base sources, and one on the rounding revision's, for the top
# with the rounding partitions. The partitions are taken as built.
STATUS := $(BUILD)/status
STATUS_SOURCE := $(STATUS)/src
STATUS_ECO_SOURCE := $(STATUS)/eco_src
STATUS_PATCHES := eco/status.patch eco/status_bench.patch

# $(call status_source,FOLDER,FIRST_PATCHES)
status_source = rm -rf $(1) && mkdir -p $(1) && cp -r $(ECO_COPIED) $(1)/ && \
	for patch_file in $(2) $(STATUS_PATCHES); do \
		test -s $$patch_file || { echo "status: $$patch_file is empty"; exit 1; }; \
		patch -p1 --no-backup-if-mismatch -d $(1) < $$patch_file || exit 1; \
	done && \
	sed -i -E 's\#"(rtl|tb)/\#"$(1)/\1/\#' $(1)/design.json $(1)/designs/*.json

$(STATUS_SOURCE)/patched: $(STATUS_PATCHES) $(shell find rtl tb model tests designs -type f) design.json
	$(call status_source,$(STATUS_SOURCE),)
	touch $@

$(STATUS_ECO_SOURCE)/patched: eco/rounding.patch $(STATUS_PATCHES) $(shell find rtl tb model tests designs -type f) design.json
	$(call status_source,$(STATUS_ECO_SOURCE),eco/rounding.patch)
	touch $@

.PHONY: status-source status-bench status-eco-bench
status-source: $(STATUS_SOURCE)/patched $(STATUS_ECO_SOURCE)/patched

# The testbench on each patched copy.
status-bench: $(STATUS_SOURCE)/patched
	$(MAKE) bench BENCH_ROOT=$(STATUS_SOURCE)/ BENCH_DIR=$(STATUS)/bench

status-eco-bench: $(STATUS_ECO_SOURCE)/patched
	$(MAKE) bench BENCH_ROOT=$(STATUS_ECO_SOURCE)/ BENCH_DIR=$(STATUS)/eco_bench

# SYNTHESIS OF THE PATCHED TOP
# The sign-off's equivalence compares the changed layout with this netlist.
# Both revisions share it, since the partition is a black box at the top.
STATUS_TOP := $(STATUS)/torus_nme
torus_nme_STATUS_FILES = $(addprefix $(STATUS_SOURCE)/,$(torus_nme_FILES))

$(STATUS_TOP)/synth/torus_nme.v: $(STATUS_SOURCE)/patched constraints/torus_nme_func.sdc $(GRADE_SOURCE) tools/synth.tcl $(KIT_SETTINGS) $(torus_nme_VIEWS)
	rm -rf $(STATUS_TOP)/synth
	mkdir -p $(STATUS_TOP)/synth
	$(call synthesize,torus_nme,$(STATUS_TOP)/synth,constraints/torus_nme_func.sdc,$(torus_nme_STATUS_FILES),$(torus_nme_BLACKBOXES),$(filter %_SS.lib,$(torus_nme_VIEWS)))

# GATE-LEVEL CHANGE
# The change is found by simulating the released top's netlist, and takes
# the top's own spares within STATUS_REACH of their places. The changed
# nets are routed on STATUS_ROUTE_LAYERS with every other wire held. The
# zero test takes five AND2 spares from a grid of one a site, 15 um by
# 20 um, so its last gate can stand two sites from its place.
STATUS_REACH ?= 50
STATUS_SEGMENT ?= 70
STATUS_ROUTE_LAYERS ?= M2 M4
STATUS_FREE_MASKS ?= $(ECO_ROUTE_FREE_MASKS)
STATUS_PATCH = python3 eco/status_netlist.py --netlist $(BUILD)/torus_nme/final/torus_nme.v --def $(BUILD)/torus_nme/final/torus_nme.def \
	--registers $(BUILD)/torus_nme/synth/registers.tsv $(addprefix --lib ,$(SLOW_LIBS) $(BUILD)/tap_group/views/tap_group_SS.lib) \
	--segment $(STATUS_SEGMENT)

$(STATUS_TOP)/status_patch.tcl: $(BUILD)/torus_nme/final/torus_nme.def eco/status_netlist.py eco/logic.py scripts/checks/netlist.py
	mkdir -p $(STATUS_TOP)
	$(STATUS_PATCH) --reach $(STATUS_REACH) --tcl $@ --report $(STATUS_TOP)/status_patch.txt

$(STATUS_TOP)/1_eco.odb: $(STATUS_TOP)/status_patch.tcl flow/eco_spares.tcl flow/open.tcl flow/save.tcl flow/settings/torus_nme.tcl $(KIT_SETTINGS) $(torus_nme_VIEWS)
	$(call stage_environment,torus_nme) CLOCK_TREE_BUILT=1 STAGE_IN=$(BUILD)/torus_nme/final/torus_nme.odb PATCH=$< ECO_ROUTE=held \
		STAGE_OUT=$(STATUS_TOP)/1_eco $(call layout_within,flow/eco_spares.tcl,$(STATUS_TOP)/1_eco.log,1800)

$(STATUS_TOP)/route/torus_nme.def: $(STATUS_TOP)/1_eco.odb $(ECO_ROUTE_SCRIPTS)
	$(call eco_route,$(STATUS_TOP)/1_eco.def,$(STATUS_TOP)/1_eco_nets.txt,$(STATUS_TOP)/route,torus_nme,$(STATUS_ROUTE_LAYERS),$(STATUS_TOP)/1_eco_branches.txt)

$(STATUS_TOP)/2_route.odb: $(STATUS_TOP)/route/torus_nme.def flow/save_layout.tcl flow/save.tcl
	$(call stage_environment,torus_nme) STAGE_IN=$< STAGE_OUT=$(STATUS_TOP)/2_route \
		$(call layout,flow/save_layout.tcl,$(STATUS_TOP)/2_route.log)
	cp $(STATUS_TOP)/route/4_check_drc.rpt $(STATUS_TOP)/2_route_drc.rpt

$(STATUS_TOP)/2_route.spef: $(STATUS_TOP)/2_route.odb flow/extract.tcl $(KIT_SETTINGS)
	$(call stage_environment,torus_nme) $(call extract,$(STATUS_TOP)/2_route.def,$@,$(STATUS_TOP)/2_route_extract.log)

$(STATUS_TOP)/final/torus_nme.def: $(STATUS_TOP)/2_route.odb $(STATUS_TOP)/2_route.spef flow/final.tcl flow/open_corners.tcl flow/settings/torus_nme.tcl $(KIT_SETTINGS) $(torus_nme_VIEWS)
	mkdir -p $(STATUS_TOP)/final
	$(call stage_environment,torus_nme) CLOCK_TREE_BUILT=1 STAGE_IN=$< STAGE_SPEF=$(STATUS_TOP)/2_route.spef FINAL=$(STATUS_TOP)/final/torus_nme \
		$(call layout_within,flow/final.tcl,$(STATUS_TOP)/3_final.log,900)
	$(call check_layout_log,$(addprefix $(STATUS_TOP)/,1_eco.log 2_route.log 3_final.log))
	cp $(BUILD)/torus_nme/1_floorplan.def $(BUILD)/torus_nme/6_scan_stitch.log $(STATUS_TOP)/

$(STATUS_TOP)/final/torus_nme.gds: $(STATUS_TOP)/final/torus_nme.def flow/gds.py $(torus_nme_GDS)
	python3 flow/gds.py --def $< --tech $(KIT_TECH) --top torus_nme --out $@ --allow-empty '$(KIT_EMPTY)' \
		$(addprefix --lef ,$(KIT_LEFS) $(filter %.lef,$(torus_nme_VIEWS))) $(addprefix --gds ,$(KIT_GDS) $(torus_nme_GDS)) \
		> $(STATUS_TOP)/4_gds.log 2>&1 || (cat $(STATUS_TOP)/4_gds.log; false)
	cat $(STATUS_TOP)/4_gds.log

# WITH THE ROUNDING PARTITIONS
# The status top's layout, cell for cell, with the rounding partition's
# views and GDS, as the rounding revision takes the base top.
STATUS_ECO_TOP := $(STATUS)/eco/torus_nme
$(STATUS_ECO_TOP)/final/torus_nme.gds: $(STATUS_TOP)/final/torus_nme.def $(ECO_PARTITION)/final/tap_group.gds $(ECO_PARTITION)/views/tap_group.lef flow/gds.py
	mkdir -p $(STATUS_ECO_TOP)/final
	$(foreach file,$(ECO_TOP_COPIES),cp $(STATUS_TOP)/$(file) $(STATUS_ECO_TOP)/$(file);)
	python3 flow/gds.py --def $(STATUS_ECO_TOP)/final/torus_nme.def --tech $(KIT_TECH) --top torus_nme --out $@ --allow-empty '$(KIT_EMPTY)' \
		$(addprefix --lef ,$(KIT_LEFS) $(ECO_PARTITION)/views/tap_group.lef) $(addprefix --gds ,$(KIT_GDS) $(ECO_PARTITION)/final/tap_group.gds) \
		> $(STATUS_ECO_TOP)/3_gds.log 2>&1 || (cat $(STATUS_ECO_TOP)/3_gds.log; false)
	cat $(STATUS_ECO_TOP)/3_gds.log

.PHONY: status-patch status-layout gds-status-torus_nme gds-status-eco-torus_nme
status-patch: $(STATUS_TOP)/status_patch.tcl
status-layout: $(STATUS_TOP)/final/torus_nme.def
gds-status-torus_nme: $(STATUS_TOP)/final/torus_nme.gds
gds-status-eco-torus_nme: $(STATUS_ECO_TOP)/final/torus_nme.gds

# SIGN-OFF OF THE STATUS REVISION
# Both outlines' partitions are signed off with their own revisions, so
# these runs read the partitions' reports from there.
STATUS_GRADE_DESIGNS := $(BUILD)/grades/fast/status/design.json $(BUILD)/grades/fast/status_eco/design.json
$(BUILD)/grades/fast/status/design.json: $(STATUS_SOURCE)/patched scripts/grade_design.py $(GRADE_SOURCE)
	mkdir -p $(@D)
	python3 scripts/grade_design.py --design $(STATUS_SOURCE)/design.json --period-ns $(FAST_PERIOD_NS) --out $@

$(BUILD)/grades/fast/status_eco/design.json: $(STATUS_ECO_SOURCE)/patched scripts/grade_design.py $(GRADE_SOURCE)
	mkdir -p $(@D)
	python3 scripts/grade_design.py --design $(STATUS_ECO_SOURCE)/design.json --period-ns $(FAST_PERIOD_NS) --out $@

STATUS_SIGNOFF_INPUTS := $(STATUS_SOURCE)/patched $(STATUS_ECO_SOURCE)/patched $(STATUS_TOP)/synth/torus_nme.v \
	$(STATUS_TOP)/final/torus_nme.gds $(STATUS_GRADE_DESIGNS)

.PHONY: signoff-grades-status-torus_nme signoff-grades-status-eco-torus_nme
signoff-grades-status-torus_nme: $(STATUS_SIGNOFF_INPUTS)
	$(call signoff_grades,torus_nme_status)

signoff-grades-status-eco-torus_nme: $(STATUS_SIGNOFF_INPUTS) $(STATUS_ECO_TOP)/final/torus_nme.gds
	$(call signoff_grades,torus_nme_eco_status)

# PROJECT CHECKS OF THE STATUS REVISION
# Each revision's folder takes its partition by a link, as the project's
# checks read one folder a revision.
.PHONY: status-links status-masks status-checks
status-links:
	mkdir -p $(STATUS)/eco
	ln -sfn $(abspath $(BUILD)/tap_group) $(STATUS)/tap_group
	ln -sfn $(abspath $(ECO_PARTITION)) $(STATUS)/eco/tap_group

# The masks that the status change alters against the released top of the
# same partition revision. Any mask outside STATUS_FREE_MASKS fails it.
status-masks: $(STATUS_TOP)/final/torus_nme.gds $(STATUS_ECO_TOP)/final/torus_nme.gds $(ECO_TOP)/final/torus_nme.gds scripts/gds_layers.py
	mkdir -p $(STATUS)/checks/results
	$(call gds_layers,$(BUILD)/torus_nme/final/torus_nme.gds,$(STATUS_TOP)/final/torus_nme.gds,torus_nme,$(STATUS_FREE_MASKS),$(STATUS)/checks/results/masks_torus_nme.txt) \
		--changed-boxes $(STATUS)/checks/results/changed_boxes_torus_nme.txt
	$(call gds_layers,$(ECO_TOP)/final/torus_nme.gds,$(STATUS_ECO_TOP)/final/torus_nme.gds,torus_nme,$(STATUS_FREE_MASKS),$(STATUS)/checks/results/masks_eco_torus_nme.txt)

status-checks: $(STATUS_TOP)/final/torus_nme.gds $(STATUS_ECO_TOP)/final/torus_nme.gds $(STATUS_TOP)/synth/torus_nme.v status-links
	mkdir -p $(STATUS)/checks/results $(STATUS)/eco/checks/results
	$(MAKE) status-masks
	$(MAKE) check-status-splice-case
	python3 scripts/checks/gds_frozen.py --base $(BUILD)/torus_nme/final/torus_nme.gds --revision $(STATUS_TOP)/final/torus_nme.gds \
		--top torus_nme --changed torus_nme --result $(STATUS)/checks/results/top_frozen.txt
	python3 scripts/checks/gds_frozen.py --base $(ECO_TOP)/final/torus_nme.gds --revision $(STATUS_ECO_TOP)/final/torus_nme.gds \
		--top torus_nme --changed torus_nme --result $(STATUS)/eco/checks/results/top_frozen.txt
	$(MAKE) project-checks CHECK_STAGE=final CHECK_BUILD=$(STATUS) RESET_X_rtl="$(torus_nme_STATUS_FILES)" \
		RESET_X_synthesis="$(BUILD)/tap_group/synth/tap_group.v $(STATUS_TOP)/synth/torus_nme.v"
	$(MAKE) project-checks CHECK_STAGE=final CHECK_BUILD=$(STATUS)/eco RESET_X_rtl="$(addprefix $(STATUS_ECO_SOURCE)/,$(torus_nme_FILES))" \
		RESET_X_synthesis="$(ECO_PARTITION)/synth/tap_group.v $(STATUS_TOP)/synth/torus_nme.v"

# The patch script must stop where no free spare stands within its reach,
# or where a register that it needs is missing, must pass over a spare
# that an earlier change already uses, and must pass over a join net whose
# wiring reaches M5 (here its own join, given one M5 wire in a copy of the DEF).
STATUS_CASES := $(STATUS)/cases
.PHONY: check-status-patch-case check-status-splice-case
check-status-patch-case: $(STATUS_TOP)/status_patch.tcl
	rm -rf $(STATUS_CASES) && mkdir -p $(STATUS_CASES)
	! $(STATUS_PATCH) --reach 2 --tcl $(STATUS_CASES)/reach.tcl --report $(STATUS_CASES)/reach.txt
	grep -q "FAIL the nearest free AND2x2_ASAP7_75t_L spare for the zero test's low01 (.*) stands .* beyond the reach of 2.0 um" $(STATUS_CASES)/reach.txt
	grep -v "^u_cand_queue.held_q\[8\]	" $(BUILD)/torus_nme/synth/registers.tsv > $(STATUS_CASES)/registers.tsv
	! $(STATUS_PATCH) --registers $(STATUS_CASES)/registers.tsv --tcl $(STATUS_CASES)/register.tcl --report $(STATUS_CASES)/register.txt
	grep -q "FAIL no register u_cand_queue.held_q\[8\] in the record" $(STATUS_CASES)/register.txt
	spare=$$(awk '$$1 == "low01" {print $$2}' $(STATUS_TOP)/status_patch.txt) && test -n "$$spare" && \
		sed -E "/^ AND2x2_ASAP7_75t_L $$spare \(/,/\);/ s/\)\);$$/), .Y(case_used));/" $(BUILD)/torus_nme/final/torus_nme.v \
			> $(STATUS_CASES)/used.v && grep -q "case_used" $(STATUS_CASES)/used.v && \
		python3 eco/status_netlist.py --netlist $(STATUS_CASES)/used.v --def $(BUILD)/torus_nme/final/torus_nme.def \
			--registers $(BUILD)/torus_nme/synth/registers.tsv $(addprefix --lib ,$(SLOW_LIBS) $(BUILD)/tap_group/views/tap_group_SS.lib) \
			--segment $(STATUS_SEGMENT) --reach $(STATUS_REACH) --tcl $(STATUS_CASES)/used.tcl --report $(STATUS_CASES)/used.txt && \
		! grep -q "{$$spare}" $(STATUS_CASES)/used.tcl && echo "status patch case: $$spare, already used, was passed over"
	join=$$(sed -nE 's/^read data bit [0-9]+: (\S+),.*/\1/p' $(STATUS_TOP)/status_patch.txt) && test -n "$$join" && \
		awk -v net="$$join" '{print} $$1 == "-" && $$2 == net {print "      NEW M5 ( 1000 1000 ) ( * 2000 )"; n++} END {exit n != 1}' \
			$(BUILD)/torus_nme/final/torus_nme.def > $(STATUS_CASES)/upper.def && \
		$(STATUS_PATCH) --def $(STATUS_CASES)/upper.def --reach $(STATUS_REACH) --tcl $(STATUS_CASES)/upper.tcl --report $(STATUS_CASES)/upper.txt && \
		grep -q "^read data bit [0-9]*: " $(STATUS_CASES)/upper.txt && ! grep -q "^read data bit [0-9]*: $$join," $(STATUS_CASES)/upper.txt && \
		echo "status patch case: join $$join, given an M5 wire, was passed over for $$(sed -nE 's/^read data bit [0-9]+: (\S+),.*/\1/p' $(STATUS_CASES)/upper.txt)"
	cat $(STATUS_CASES)/reach.txt $(STATUS_CASES)/register.txt

# TIMING OF THE NEW PATH
# The paths through the zero test's output, before routing (on the placed
# change, estimated) and on the final layout (extracted), in each mode and
# corner at the grade that GRADE names.
STATUS_PATHS = $(STATUS_TOP)/paths/$(GRADE)
STATUS_PATH_NET := status_empty

.PHONY: status-paths
status-paths: $(STATUS_TOP)/final/torus_nme.def flow/path_report.tcl
	mkdir -p $(STATUS_PATHS)
	for mode in func shift; do for corner in slow fast; do for stage in placed final; do \
		if [ $$stage = placed ]; then database=$(STATUS_TOP)/1_eco.odb; spef=; \
		else database=$(STATUS_TOP)/final/torus_nme.odb; spef=$(STATUS_TOP)/final/torus_nme.spef; fi; \
		report=$(STATUS_PATHS)/$${stage}_$${mode}_$${corner}; \
		FLOW_DIR=flow KIT_SETTINGS=$(KIT_SETTINGS) LEVEL=torus_nme LAYOUT=torus_nme LEVEL_SETTINGS=flow/settings/torus_nme.tcl \
			SDC=constraints/torus_nme_$$mode.sdc GRADE=$(GRADE) STAGE_IN=$$database STAGE_SPEF=$$spef CORNER=$$corner \
			THROUGH=$(STATUS_PATH_NET) REPORT=$$report $(call layout,flow/path_report.tcl,$$report.log) \
			|| { tail -3 $$report.log; exit 1; }; \
		grep "^path_report: [sh]" $$report.log | sed "s/^path_report:/$(GRADE) $$stage $$mode $$corner:/"; \
	done; done; done

# PICTURE
# The final top with the changed nets drawn over it.
$(STATUS_TOP)/status.png: $(STATUS_TOP)/final/torus_nme.def flow/picture.tcl
	{ cat $(STATUS_TOP)/1_eco_nets.txt; cut -d' ' -f1 $(STATUS_TOP)/1_eco_branches.txt; } | sort -u > $(STATUS_TOP)/changed_nets.txt
	$(call stage_environment,torus_nme) STAGE_IN=$< PICTURE=$@ PICTURE_RESOLUTION=0.25 PICTURE_KIND=status PICTURE_NETS=$(STATUS_TOP)/changed_nets.txt \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/picture.tcl > $(STATUS_TOP)/status_picture.log 2>&1 \
		|| { tail -5 $(STATUS_TOP)/status_picture.log; false; }
	test -s $@

# The splice check must still tell a held net whose ( * PIN ) entry names a
# pin that the net does not reach: here a queue RAM read address bit taken
# for another.
check-status-splice-case: $(STATUS_TOP)/route/torus_nme.def
	mkdir -p $(STATUS_CASES)/splice
	grep -q "( \* raddr_in\[1\] )" $(STATUS_TOP)/route/2_trim.def
	sed '0,/( \* raddr_in\[1\] )/ s//( * raddr_in[5] )/' $(STATUS_TOP)/route/2_trim.def > $(STATUS_CASES)/splice/wildcard.def
	! python3 scripts/eco_splice.py splice --def $(STATUS_TOP)/route/1_release.def --routed $(STATUS_CASES)/splice/wildcard.def \
		--drc $(STATUS_TOP)/route/2_route_drc.rpt --changed $(STATUS_TOP)/route/1_release_nets.txt \
		--released $(STATUS_TOP)/route/1_released.txt --branches $(STATUS_TOP)/1_eco_branches.txt --lef $(TECH_LEF) \
		--layers "$(STATUS_ROUTE_LAYERS)" --out $(STATUS_CASES)/splice/wildcard_out.def > $(STATUS_CASES)/splice/wildcard.txt 2>&1
	cat $(STATUS_CASES)/splice/wildcard.txt
	grep -q "1 held nets differ after the route" $(STATUS_CASES)/splice/wildcard.txt

# BAD DESIGNS FOR THE STATUS CHECKS
# Each case in tests/cases/status_bench is a wrong STATUS bit, applied to a
# copy of the status sources. The status test must pass on the copy as it
# is and fail on every case with a mismatch of a STATUS read.
STATUS_BENCH_CASES := $(sort $(wildcard tests/cases/status_bench/*.patch))
STATUS_BENCH_CASE_DIR := $(STATUS)/bench_cases
STATUS_BENCH_CASE_RUN := +test=status +seed=7 +period_ns=1.0

# $(call status_bench_case_files,RTL_FOLDER,FILE_LIST)
status_bench_case_files = printf '%s\n' $(call design_files,$(STATUS_SOURCE)/design.json) $(CELL_MODELS) tb/scan/asap7_sequential.v \
		$(addprefix $(STATUS_SOURCE)/,tb/models/fakeregfile_128x64.v tb/nme_tb_pkg.sv tb/torus_nme_tb.sv) | \
		sed "s|^$(STATUS_SOURCE)/rtl/|$(1)/|" > $(2)

.PHONY: status-bench-cases
status-bench-cases: $(STATUS_SOURCE)/patched $(CELL_MODELS)
	rm -rf $(STATUS_BENCH_CASE_DIR) && mkdir -p $(STATUS_BENCH_CASE_DIR)
	$(call status_bench_case_files,$(STATUS_SOURCE)/rtl,$(STATUS_BENCH_CASE_DIR)/unchanged.f)
	$(call simulate_run,$(STATUS_BENCH_CASE_DIR)/unchanged.f,torus_nme_tb,$(STATUS_BENCH_CASE_RUN),$(STATUS_BENCH_CASE_DIR)/unchanged.log) || true
	tail -1 $(STATUS_BENCH_CASE_DIR)/unchanged.log | grep -qx "BENCH PASS" || { echo "FAIL the status test fails on the unchanged copy"; exit 1; }
	status=0; \
	for case_file in $(STATUS_BENCH_CASES); do \
		name=$$(basename $$case_file .patch); \
		mkdir -p $(STATUS_BENCH_CASE_DIR)/$$name && cp -r $(STATUS_SOURCE)/rtl $(STATUS_BENCH_CASE_DIR)/$$name/; \
		if ! patch -p1 -s --no-backup-if-mismatch -d $(STATUS_BENCH_CASE_DIR)/$$name < $$case_file; then \
			echo "FAIL $$name: the case does not apply"; status=1; continue; \
		fi; \
		$(call status_bench_case_files,$(STATUS_BENCH_CASE_DIR)/$$name/rtl,$(STATUS_BENCH_CASE_DIR)/$$name.f); \
		$(call simulate_run,$(STATUS_BENCH_CASE_DIR)/$$name.f,torus_nme_tb,$(STATUS_BENCH_CASE_RUN),$(STATUS_BENCH_CASE_DIR)/$$name.log); \
		if tail -1 $(STATUS_BENCH_CASE_DIR)/$$name.log | grep -q "BENCH FAIL" && grep -q "^MISMATCH edge [0-9]*: STATUS\." $(STATUS_BENCH_CASE_DIR)/$$name.log; then \
			echo "caught $$name: $$(grep -m1 '^MISMATCH edge [0-9]*: STATUS\.' $(STATUS_BENCH_CASE_DIR)/$$name.log)"; \
		else \
			echo "FAIL $$name: the status test did not reject it"; status=1; \
		fi; \
	done; \
	test -n "$(STATUS_BENCH_CASES)" || { echo "FAIL no case in tests/cases/status_bench"; status=1; }; \
	exit $$status

# HAND-OFF VIEWS
# The status top of either partition revision, with the partition's views
# of that revision, written and read back as the other revisions are.
$(eval $(call handoff_rules,status,$(STATUS)))
$(eval $(call handoff_rules,status_eco,$(STATUS)/eco))

.PHONY: handoff-status-all
handoff-status-all: status-links
	$(MAKE) handoff-status handoff-status_eco

# FINAL TIMING AND CORRELATION
# The status top's slack at every endpoint, one session a mode and corner,
# against the sign-off's own report of the same layout at the grade that
# GRADE names.
STATUS_TIMING = $(STATUS_TOP)/final/timing/$(GRADE)
STATUS_CORRELATION_SIGNOFF ?= $(SIGNOFF_RUNS)/torus_nme_status$(if $(filter fast,$(GRADE)),_fast)

.PHONY: status-correlation-torus_nme
status-correlation-torus_nme: $(STATUS_TOP)/final/torus_nme.def flow/timing_report.tcl scripts/correlation.py
	mkdir -p $(STATUS_TIMING)
	for mode in $(TIMING_MODES_REPORTED); do for corner in $(TIMING_CORNERS_REPORTED); do \
		$(call stage_environment,torus_nme) SDC=constraints/torus_nme_$$mode.sdc GRADE=$(GRADE) STAGE_IN=$(STATUS_TOP)/final/torus_nme.odb \
			CORNER=$$corner REPORT=$(STATUS_TIMING)/$${mode}_$$corner $(call layout,flow/timing_report.tcl,$(STATUS_TIMING)/$${mode}_$$corner.log) \
			|| { tail -3 $(STATUS_TIMING)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/correlation.py --flow $(STATUS_TIMING) --signoff $(STATUS_CORRELATION_SIGNOFF) \
		--level torus_nme --out $(STATUS_TOP)/final/correlation_$(GRADE).txt

# DRC WINDOWS OVER THE CHANGE
# The windows that sampled DRC runs of the status top took, and how many of
# them hold a shape that the change altered. STATUS_DRAWS names the runs'
# folders.
STATUS_DRAWS ?= $(SIGNOFF_RUNS)/torus_nme_status
.PHONY: status-drc-windows
status-drc-windows: $(STATUS)/checks/results/changed_boxes_torus_nme.txt scripts/drc_windows.py
	$(GDS_PYTHON) scripts/drc_windows.py --def $(STATUS_TOP)/final/torus_nme.def --changed $< $(STATUS_DRAWS) \
		| tee $(STATUS)/checks/results/drc_windows.txt

$(STATUS)/checks/results/changed_boxes_torus_nme.txt:
	$(MAKE) status-masks

.PHONY: status-picture
status-picture: $(STATUS_TOP)/status.png
	cp $< runs/status_change_torus_nme.png
