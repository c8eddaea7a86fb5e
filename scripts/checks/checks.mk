# PROJECT CHECKS
# The targets that the sign-off command does not measure, run on the layout
# of CHECK_STAGE: a stage such as 7_place, or final for the final databases.
CHECK_STAGE ?= 7_place
# The folder of the layouts under check: the base revision's, or the
# rounding revision's (build/eco).
CHECK_BUILD ?= $(BUILD)
CHECK_THREADS ?= 4
CHECK_CPUS ?= 0-3
CHECKS := $(CHECK_BUILD)/checks
RESULTS := $(CHECKS)/results
PARTITION_COPIES := 4
CHECK_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

check_file = $(if $(filter final,$(CHECK_STAGE)),$(CHECK_BUILD)/$(1)/final/$(1).$(2),$(CHECK_BUILD)/$(1)/$(CHECK_STAGE).$(2))
CHECK_CLOCK_TREE := $(if $(filter 1_% 2_% 3_% 4_% 5_% 6_%,$(CHECK_STAGE)),0,1)
KIT_CELL_LEFS := $(call kit_value,$$cell_lefs $$macro_lefs)
CHECK_LEFS := $(KIT_CELL_LEFS) $(CHECK_BUILD)/tap_group/views/tap_group.lef
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
RAM_MODEL := tb/models/fakeregfile_128x64.v

# $(call check_failed,RESULT,MESSAGE): records a check that could not run and stops the recipe.
check_failed = { printf 'FAIL %s\n' "$(2)" > $(1); echo "$(notdir $(basename $(1))): FAIL $(2)"; exit 1; }

# The simulator takes its threads from the CPUs it may use.
pinned = timeout $(1) taskset -c $(CHECK_CPUS)

CHECK_TARGETS := check-scan-tap_group check-scan-torus_nme check-reset-x check-flat-timing check-utilization \
	check-slvt check-channels check-clock-tree check-clock-slew project-checks \
	check-scan-case check-reset-x-case check-flat-timing-case check-flat-timing-reference-case check-flat-timing-minima-case \
	check-targets-case checks-cases
.PHONY: $(CHECK_TARGETS)
$(CHECK_TARGETS): THREADS := $(CHECK_THREADS)
$(CHECKS)/%: THREADS := $(CHECK_THREADS)

# CELL MODELS
# A run-time copy of the platform's models, renamed for the LVT and SLVT cells.
$(CELL_MODELS): scripts/checks/cell_models.py
	python3 scripts/checks/cell_models.py --models $(call kit_value,$$platform_dir)/verilog/stdcell \
		--flavor L --flavor SL --out $@

# SCAN SHIFT
# $(call scan_shift,NAME,TOP,NETLISTS,OPTIONS,RESULT) traces the chains of the
# stitched netlists, then shifts a pattern through each in the simulator.
define scan_shift
	rm -rf $(CHECKS)/scan/$(1) $(5)
	mkdir -p $(CHECKS)/scan/$(1) $(dir $(5))
	python3 scripts/checks/scan_chains.py trace --top $(2) $(addprefix --netlist ,$(3)) $(addprefix --lef ,$(KIT_CELL_LEFS)) --spare-prefix spare_ \
		$(4) --hold test_mode=1 --hold scan_en=1 --out $(CHECKS)/scan/$(1) > $(CHECKS)/scan/$(1)/trace.log 2>&1 \
		|| { cat $(CHECKS)/scan/$(1)/trace.log; $(call check_failed,$(5),chains of $(2) could not be traced or break a rule); }
	cat $(CHECKS)/scan/$(1)/trace.log
	printf '%s\n' +incdir+$(CHECKS)/scan/$(1) $(CELL_MODELS) tb/scan/asap7_sequential.v $(RAM_MODEL) $(3) \
		tb/scan/scan_shift_tb.sv > $(CHECKS)/scan/$(1)/files.f
	$(call pinned,900) $(call simulate,$(CHECKS)/scan/$(1)/files.f,scan_shift_tb,1,$(CHECKS)/scan/$(1)/sim.log); \
		echo $$? > $(CHECKS)/scan/$(1)/sim.exit
	grep "^scan chain" $(CHECKS)/scan/$(1)/sim.log || true
	python3 scripts/checks/scan_chains.py judge --chains $(CHECKS)/scan/$(1)/chains.tsv --log $(CHECKS)/scan/$(1)/sim.log \
		--exit-code $(CHECKS)/scan/$(1)/sim.exit --result $(5)
endef

SCAN_INPUTS := $(CELL_MODELS) tb/scan/asap7_sequential.v tb/scan/scan_shift_tb.sv $(RAM_MODEL) \
	scripts/checks/scan_chains.py scripts/checks/netlist.py

# The partition has 4 chains. The top has 20, of which 16 pass through the
# partitions. Reset ports are held inactive while shifting.
SCAN_NETLISTS_tap_group := $(call check_file,tap_group,v)
SCAN_NETLISTS_torus_nme := $(call check_file,torus_nme,v) $(call check_file,tap_group,v)
SCAN_OPTIONS_tap_group := --chains 4 --stitch-log tap_group=$(CHECK_BUILD)/tap_group/6_scan_stitch.log --hold rst_n=1
SCAN_OPTIONS_torus_nme := --chains 20 --through tap_group=16 --stitch-log tap_group=$(CHECK_BUILD)/tap_group/6_scan_stitch.log \
	--stitch-log torus_nme=$(CHECK_BUILD)/torus_nme/6_scan_stitch.log --async-port rst_n --async-port cfg_rst_n \
	--hold rst_n=1 --hold cfg_rst_n=1

check-scan-tap_group: $(SCAN_NETLISTS_tap_group) $(SCAN_INPUTS)
	$(call scan_shift,tap_group,tap_group,$(SCAN_NETLISTS_tap_group),$(SCAN_OPTIONS_tap_group),$(RESULTS)/scan_tap_group.txt)

check-scan-torus_nme: $(SCAN_NETLISTS_torus_nme) $(SCAN_INPUTS)
	$(call scan_shift,torus_nme,torus_nme,$(SCAN_NETLISTS_torus_nme),$(SCAN_OPTIONS_torus_nme),$(RESULTS)/scan_torus_nme.txt)

# RESET X CHECK
# The whole top from unknown state through a chip reset of minimum length,
# as RTL, as the synthesized netlists and as the layout's netlists, with the
# host's phase starting either way.
RESET_X_RUNS := rtl_0 rtl_1 synthesis_0 synthesis_1 layout_0 layout_1
RESET_X_rtl := $(torus_nme_FILES)
RESET_X_synthesis := $(BUILD)/tap_group/synth/tap_group.v $(BUILD)/torus_nme/synth/torus_nme.v
RESET_X_layout := $(call check_file,tap_group,v) $(call check_file,torus_nme,v)

# $(call reset_x,DESIGN,PHASE)
define reset_x
	printf '%s\n' $(CELL_MODELS) tb/scan/asap7_sequential.v $(RAM_MODEL) $(RESET_X_$(1)) tb/scan/reset_x_tb.sv \
		+phase=$(2) > $(CHECKS)/reset_x/$(1)_$(2).f
	$(call pinned,300) $(call simulate,$(CHECKS)/reset_x/$(1)_$(2).f,reset_x_tb,1,$(CHECKS)/reset_x/$(1)_$(2).log); \
		echo $$? > $(CHECKS)/reset_x/$(1)_$(2).exit
endef

check-reset-x: $(CELL_MODELS) tb/scan/asap7_sequential.v tb/scan/reset_x_tb.sv $(RAM_MODEL) scripts/checks/reset_x.py \
		$(RESET_X_rtl) $(RESET_X_synthesis) $(RESET_X_layout)
	rm -rf $(CHECKS)/reset_x $(RESULTS)/reset_x.txt
	mkdir -p $(CHECKS)/reset_x $(RESULTS)
	$(call reset_x,rtl,0)
	$(call reset_x,rtl,1)
	$(call reset_x,synthesis,0)
	$(call reset_x,synthesis,1)
	$(call reset_x,layout,0)
	$(call reset_x,layout,1)
	python3 scripts/checks/reset_x.py $(foreach run,$(RESET_X_RUNS),--run $(run)=$(CHECKS)/reset_x/$(run)) \
		--result $(RESULTS)/reset_x.txt

# PARASITICS
# Routed parasitics come with the final databases. Before routing they are
# estimated from each level's placement, and every report says so.
ifeq ($(CHECK_STAGE),final)
CHECK_PARASITICS := extracted
check_spef = $(CHECK_BUILD)/$(1)/final/$(1).spef
else
CHECK_PARASITICS := estimated
check_spef = $(CHECKS)/parasitics/$(CHECK_STAGE)/$(1).spef

$(CHECKS)/parasitics/$(CHECK_STAGE)/%.spef: $(CHECK_BUILD)/%/$(CHECK_STAGE).odb scripts/checks/estimate_parasitics.tcl
	mkdir -p $(dir $@)
	$(call stage_environment,$*) STAGE_IN=$< SPEF=$@ \
		timeout 600 $(call layout,scripts/checks/estimate_parasitics.tcl,$(basename $@).log) \
		|| { tail -5 $(basename $@).log; rm -f $@; exit 1; }
endif

# FLAT TIMING
# The top's netlist with every partition placement read from the partition's
# netlist and parasitics, one session a mode and corner.
TIMING_MODES := func shift
TIMING_CORNERS := slow typical fast
# Timing, clock tree and clock slew depend on the speed grade (GRADE), and
# each grade's sessions and results stand apart.
TIMING := $(CHECKS)/timing/$(GRADE)/$(CHECK_STAGE)
TIMING_RUNS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING)/$(mode)_$(corner)))
timing_environment = KIT_SETTINGS=$(KIT_SETTINGS) TOP=torus_nme PARTITION=tap_group \
	TOP_NETLIST=$(call check_file,torus_nme,v) PARTITION_NETLIST=$(call check_file,tap_group,v) \
	TOP_SPEF=$(call check_spef,torus_nme) PARTITION_SPEF=$(call check_spef,tap_group) \
	PARASITICS=$(CHECK_PARASITICS) CLOCK_TREE=$(CHECK_CLOCK_TREE)

define timing_run
$(TIMING)/$(1)_$(2).txt: $(call check_file,torus_nme,v) $(call check_file,tap_group,v) $(call check_spef,torus_nme) \
		$(call check_spef,tap_group) constraints/torus_nme_$(1).sdc $(GRADE_SOURCE) scripts/checks/flat_timing.tcl $(KIT_SETTINGS)
	mkdir -p $(TIMING)
	rm -f $$@
	$(timing_environment) MODE=$(1) CORNER=$(2) SDC=constraints/torus_nme_$(1).sdc REPORT=$(TIMING)/$(1)_$(2) \
		timeout 600 $$(call layout,scripts/checks/flat_timing.tcl,$(TIMING)/$(1)_$(2).log) \
		|| { tail -5 $(TIMING)/$(1)_$(2).log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call timing_run,$(mode),$(corner)))))

# The partition's hold minima and their margin are read from the grade
# source, and each input class must arrive no earlier than both together.
check-flat-timing: scripts/checks/flat_timing.py $(GRADE_SOURCE)
	rm -f $(RESULTS)/flat_timing_$(GRADE).txt
	mkdir -p $(RESULTS)
	$(CHECK_MAKE) $(addsuffix .txt,$(TIMING_RUNS)) \
		|| $(call check_failed,$(RESULTS)/flat_timing_$(GRADE).txt,a flat timing session did not finish (logs in $(TIMING)))
	python3 scripts/checks/flat_timing.py $(addprefix --run ,$(TIMING_RUNS)) --partitions $(PARTITION_COPIES) \
		--minima $(GRADE_SOURCE) --result $(RESULTS)/flat_timing_$(GRADE).txt

# HOLD REPAIR BY CAUSE
# A report, not a check: every hold buffer of the final layouts is traced to
# the endpoints that it delays, and each endpoint's worst hold path is
# classed by where it starts, one session a level, mode and corner. It runs
# in OpenROAD, whose timer hands the script its path objects.
HOLD_CAUSES := $(CHECKS)/hold_causes
HOLD_CORNERS := slow fast
hold_views_tap_group = VIEW_LEFS= VIEW_LIBS=
hold_views_torus_nme = VIEW_LEFS=$(BUILD)/tap_group/views/tap_group.lef \
	VIEW_LIBS=$(BUILD)/tap_group/views/tap_group_$(if $(filter fast,$(1)),FF,SS).lib
HOLD_CAUSES_RUNS := $(foreach level,$(LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(HOLD_CORNERS),\
	$(HOLD_CAUSES)/$(level)_$(mode)_$(corner).tsv)))

define hold_causes_run
$(HOLD_CAUSES)/$(1)_$(2)_$(3).tsv: $(BUILD)/$(1)/final/$(1).def constraints/$(1)_$(2).sdc scripts/checks/hold_causes.tcl
	mkdir -p $(HOLD_CAUSES)
	KIT_SETTINGS=$(KIT_SETTINGS) LEVEL=$(1) MODE=$(2) CORNER=$(3) DEF=$(BUILD)/$(1)/final/$(1).def \
		SPEF=$(BUILD)/$(1)/final/$(1).spef SDC=constraints/$(1)_$(2).sdc \
		$$(call hold_views_$(1),$(3)) REPORT=$$@ timeout 900 openroad -no_splash -no_init -threads 1 \
		-exit scripts/checks/hold_causes.tcl > $(HOLD_CAUSES)/$(1)_$(2)_$(3).log 2>&1 \
		|| { tail -5 $(HOLD_CAUSES)/$(1)_$(2)_$(3).log; rm -f $$@; exit 1; }
endef
$(foreach level,$(LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(HOLD_CORNERS),\
	$(eval $(call hold_causes_run,$(level),$(mode),$(corner))))))

.PHONY: hold-causes
hold-causes: scripts/checks/hold_causes.py
	$(CHECK_MAKE) -j $(CHECK_THREADS) $(HOLD_CAUSES_RUNS)
	python3 scripts/checks/hold_causes.py --folder $(HOLD_CAUSES) $(addprefix --level ,$(LEVELS)) \
		> $(HOLD_CAUSES)/summary.tsv
	python3 scripts/checks/hold_causes.py --folder $(HOLD_CAUSES) $(addprefix --level ,$(LEVELS)) --units \
		> $(HOLD_CAUSES)/units.tsv
	cat $(HOLD_CAUSES)/summary.tsv

# TARGETS
# Utilization, SLVT share and channels from the DEFs; clock insertion, skew
# and clock-pin slew from the flat timing sessions.
TARGET_LEFS = $(CHECK_LEFS)
# $(call targets,CHECK,RESULT_SUFFIX)
targets = python3 scripts/checks/targets.py $(1) $(addprefix --lef ,$(TARGET_LEFS)) --result $(RESULTS)/$(subst -,_,$(1))$(2).txt

check-utilization: $(CHECK_BUILD)/tap_group/1_floorplan.def $(CHECK_BUILD)/torus_nme/1_floorplan.def \
		$(call check_file,tap_group,def) $(call check_file,torus_nme,def) scripts/checks/targets.py
	mkdir -p $(RESULTS)
	$(call targets,utilization) \
		--level tap_group,$(CHECK_BUILD)/tap_group/1_floorplan.def,$(call check_file,tap_group,def),54 \
		--level torus_nme,$(CHECK_BUILD)/torus_nme/1_floorplan.def,$(call check_file,torus_nme,def),52

check-slvt: $(call check_file,tap_group,def) $(call check_file,torus_nme,def) scripts/checks/targets.py
	mkdir -p $(RESULTS)
	$(call targets,slvt) --limit 32 --level tap_group,$(call check_file,tap_group,def) \
		--level torus_nme,$(call check_file,torus_nme,def) --copies tap_group=$(PARTITION_COPIES) --copies torus_nme=1

check-channels: $(call check_file,torus_nme,def) scripts/checks/targets.py
	mkdir -p $(RESULTS)
	$(call targets,channels) --def $(call check_file,torus_nme,def) --partition tap_group \
		--count $(PARTITION_COPIES) --rows $(PARTITION_ROWS) --limit 12

FUNCTIONAL_RUNS := $(TIMING)/func_slow $(TIMING)/func_fast

check-clock-tree: scripts/checks/targets.py
	rm -f $(RESULTS)/clock_tree_$(GRADE).txt
	mkdir -p $(RESULTS)
	$(CHECK_MAKE) $(addsuffix .txt,$(FUNCTIONAL_RUNS)) \
		|| $(call check_failed,$(RESULTS)/clock_tree_$(GRADE).txt,a flat timing session did not finish (logs in $(TIMING)))
	$(call targets,clock-tree,_$(GRADE)) $(addprefix --run ,$(FUNCTIONAL_RUNS)) --insertion cfg_clk=700 --insertion '*=600' --skew 100

SLEW_CONSTRAINTS := $(foreach mode,$(TIMING_MODES),top=constraints/torus_nme_$(mode).sdc partition=constraints/tap_group_$(mode).sdc)

check-clock-slew: scripts/checks/targets.py
	rm -f $(RESULTS)/clock_slew_$(GRADE).txt
	mkdir -p $(RESULTS)
	$(CHECK_MAKE) $(addsuffix .txt,$(TIMING_RUNS)) \
		|| $(call check_failed,$(RESULTS)/clock_slew_$(GRADE).txt,a flat timing session did not finish (logs in $(TIMING)))
	$(call targets,clock-slew,_$(GRADE)) $(addprefix --constraints ,$(SLEW_CONSTRAINTS)) $(addprefix --run ,$(TIMING_RUNS)) \
		$(foreach copy,0 1 2 3,--partition-instance u_group$(copy))

# ALL CHECKS
# Each check runs even when one before it fails; the timing checks run once
# for each speed grade. The summary gives one line a check and fails if any
# check failed or left no result.
GRADE_CHECKS := flat_timing clock_tree clock_slew
PROJECT_CHECKS := scan_tap_group scan_torus_nme reset_x utilization slvt channels \
	$(foreach grade,$(GRADES),$(addsuffix _$(grade),$(GRADE_CHECKS)))
PROJECT_CHECK_TARGETS := check-scan-tap_group check-scan-torus_nme check-reset-x check-utilization check-slvt check-channels
GRADE_CHECK_TARGETS := check-flat-timing check-clock-tree check-clock-slew

project-checks:
	rm -f $(addprefix $(RESULTS)/,$(addsuffix .txt,$(PROJECT_CHECKS)))
	mkdir -p $(RESULTS)
	$(foreach target,$(PROJECT_CHECK_TARGETS),$(CHECK_MAKE) $(target) > $(CHECKS)/$(target).log 2>&1 || true;)
	$(foreach grade,$(GRADES),$(foreach target,$(GRADE_CHECK_TARGETS),\
		$(CHECK_MAKE) $(target) GRADE=$(grade) > $(CHECKS)/$(target)-$(grade).log 2>&1 || true;))
	python3 scripts/checks/summary.py --stage $(CHECK_STAGE) --results $(RESULTS) $(PROJECT_CHECKS)

# FAILING CASES
# Each check must reject its bad input under tests/cases/checks.
CASES := $(CHECKS)/cases
comma := ,
case_expect = grep -q -- $(1) $(2) || { echo "case: the check did not report $(1)"; exit 1; }

check-scan-case: $(CELL_MODELS) $(SCAN_INPUTS)
	rm -rf $(CASES)/scan && mkdir -p $(CASES)/scan
	! $(CHECK_MAKE) scan-case-gated > $(CASES)/scan/gated.log 2>&1
	cat $(CASES)/scan/gated.log
	$(call case_expect,'scan_shift: FAIL chain 1: ','$(CASES)/scan/gated.log')
	! python3 scripts/checks/scan_chains.py trace --top scan_case --netlist tests/cases/checks/scan_synchronizer_end.v \
		$(addprefix --lef ,$(KIT_CELL_LEFS)) --chains 2 --async-port rst_n --out $(CASES)/scan/synchronizer \
		> $(CASES)/scan/synchronizer.log 2>&1
	cat $(CASES)/scan/synchronizer.log
	$(call case_expect,'chain 1 ends on u_stage1$(comma) the first stage after u_async','$(CASES)/scan/synchronizer.log')

.PHONY: scan-case-gated
scan-case-gated: $(CELL_MODELS) $(SCAN_INPUTS)
	$(call scan_shift,case_gated,scan_case,tests/cases/checks/scan_gated_chain.v,--chains 2,$(CASES)/scan/gated.txt)

check-reset-x-case: $(CELL_MODELS) tb/scan/asap7_sequential.v tb/scan/reset_x_tb.sv scripts/checks/reset_x.py
	rm -rf $(CASES)/reset_x && mkdir -p $(CASES)/reset_x
	printf '%s\n' $(CELL_MODELS) tb/scan/asap7_sequential.v tests/cases/checks/reset_x_unreset_bvalid.sv \
		tb/scan/reset_x_tb.sv +phase=0 > $(CASES)/reset_x/case.f
	$(call pinned,300) $(call simulate,$(CASES)/reset_x/case.f,reset_x_tb,1,$(CASES)/reset_x/case.log); \
		echo $$? > $(CASES)/reset_x/case.exit
	! python3 scripts/checks/reset_x.py --run case=$(CASES)/reset_x/case --result $(CASES)/reset_x/result.txt
	$(call case_expect,'unknown: axi_bvalid','$(CASES)/reset_x/case.log')

check-flat-timing-case: $(call check_file,torus_nme,v) $(call check_file,tap_group,v) $(call check_spef,torus_nme) \
		$(call check_spef,tap_group) scripts/checks/flat_timing.tcl scripts/checks/flat_timing.py
	rm -rf $(CASES)/timing && mkdir -p $(CASES)/timing
	$(timing_environment) MODE=func CORNER=slow SDC=tests/cases/checks/flat_timing_uncertainty.sdc REPORT=$(CASES)/timing/func_slow \
		timeout 600 $(call layout,scripts/checks/flat_timing.tcl,$(CASES)/timing/func_slow.log)
	! python3 scripts/checks/flat_timing.py --run $(CASES)/timing/func_slow --partitions $(PARTITION_COPIES) \
		--minima $(GRADE_SOURCE) --result $(CASES)/timing/result.txt > $(CASES)/timing/judge.log
	cat $(CASES)/timing/judge.log
	$(call case_expect,'FAIL func slow: setup WNS','$(CASES)/timing/judge.log')

# The top's constraints with the partitions' registers left in the mean
# clock arrival, which puts the reference of the top's port budgets inside
# a partition.
check-flat-timing-reference-case: $(call check_file,torus_nme,v) $(call check_file,tap_group,v) $(call check_spef,torus_nme) \
		$(call check_spef,tap_group) scripts/checks/flat_timing.tcl scripts/checks/flat_timing.py
	rm -rf $(CASES)/reference && mkdir -p $(CASES)/reference
	$(timing_environment) MODE=func CORNER=slow SDC=tests/cases/checks/flat_timing_partition_reference.sdc \
		REPORT=$(CASES)/reference/func_slow timeout 600 $(call layout,scripts/checks/flat_timing.tcl,$(CASES)/reference/func_slow.log)
	! python3 scripts/checks/flat_timing.py --run $(CASES)/reference/func_slow --partitions $(PARTITION_COPIES) \
		--minima $(GRADE_SOURCE) --result $(CASES)/reference/result.txt > $(CASES)/reference/judge.log
	cat $(CASES)/reference/judge.log
	$(call case_expect,'FAIL func slow: clk port budgets count from u_group[0-3]/.*$(comma) a register of partition u_group','$(CASES)/reference/judge.log')

# A port table whose configuration input arrives inside its minimum plus
# the margin, judged against the project's own minima, and the same table
# against a copy of those constraints without the margin.
MINIMA_CASE := tests/cases/checks/flat_timing_minima/func_fast
MINIMA_CASE_FAULT := flat_timing: FAIL hold minima: cfg earliest +40.0 ps (func fast, u_group0/cfg_load from
check-flat-timing-minima-case: scripts/checks/flat_timing.py $(GRADE_SOURCE)
	rm -rf $(CASES)/minima && mkdir -p $(CASES)/minima
	! python3 scripts/checks/flat_timing.py --run $(MINIMA_CASE) --partitions 1 --minima $(GRADE_SOURCE) \
		--result $(CASES)/minima/result.txt > $(CASES)/minima/judge.log
	cat $(CASES)/minima/judge.log
	$(call case_expect,'$(MINIMA_CASE_FAULT)','$(CASES)/minima/judge.log')
	! grep -E 'FAIL hold minima: (tap|map_req|rst_n) ' $(CASES)/minima/judge.log
	sed '/^set partition_hold_margin /d' $(GRADE_SOURCE) > $(CASES)/minima/no_margin.tcl
	! python3 scripts/checks/flat_timing.py --run $(MINIMA_CASE) --partitions 1 --minima $(CASES)/minima/no_margin.tcl \
		--result $(CASES)/minima/no_margin.txt > $(CASES)/minima/no_margin.log
	cat $(CASES)/minima/no_margin.log
	$(call case_expect,'flat_timing: FAIL .*no_margin.tcl: partition_hold_margin is unset$(comma) not a time in ps','$(CASES)/minima/no_margin.log')

TARGETS_CASE := tests/cases/checks/targets_top.def
check-targets-case: scripts/checks/targets.py
	rm -rf $(CASES)/targets && mkdir -p $(CASES)/targets
	$(CHECK_MAKE) targets-case-run > $(CASES)/targets/run.log 2>&1
	cat $(CASES)/targets/run.log
	$(call case_expect,'utilization: FAIL torus_nme starts at','$(CASES)/targets/run.log')
	$(call case_expect,'slvt: FAIL torus_nme: SLVT on','$(CASES)/targets/run.log')
	$(call case_expect,'channels: FAIL channel between u_group1 and u_group2 is 20.00 um','$(CASES)/targets/run.log')
	$(call case_expect,'clock_tree: FAIL func slow clk: 1 of 3 sinks over 600 ps','$(CASES)/targets/run.log')
	$(call case_expect,'clock_tree: FAIL func slow clk: skew','$(CASES)/targets/run.log')
	$(call case_expect,'clock_slew: FAIL func slow: 1 clock pins over the slew limit','$(CASES)/targets/run.log')
	$(call case_expect,'clock_slew: FAIL func slow: 1 clock pins over the slew limit$(comma) the worst u_group1/clkbuf_ram_0/A at 80.4 ps (limit 80)','$(CASES)/targets/run.log')

# The second clock-slew run reads the project's own constraints, with one
# partition pin just over their limit.
.PHONY: targets-case-run
targets-case-run: RESULTS := $(CASES)/targets
targets-case-run: TARGET_LEFS := $(KIT_CELL_LEFS) tests/cases/checks/tap_group_abstract.lef
targets-case-run:
	$(call targets,utilization) --level torus_nme,$(TARGETS_CASE),$(TARGETS_CASE),52 || true
	$(call targets,slvt) --limit 32 --level torus_nme,$(TARGETS_CASE) --copies torus_nme=1 || true
	$(call targets,channels) --def $(TARGETS_CASE) --partition tap_group --count $(PARTITION_COPIES) --limit 12 || true
	$(call targets,clock-tree) --run tests/cases/checks/clock_run/func_slow --insertion cfg_clk=700 --insertion '*=600' \
		--skew 100 || true
	$(call targets,clock-slew) --constraints top=tests/cases/checks/clock_slew_limit.sdc \
		--run tests/cases/checks/clock_run/func_slow || true
	python3 scripts/checks/targets.py clock-slew $(addprefix --constraints ,$(SLEW_CONSTRAINTS)) \
		--run tests/cases/checks/clock_slew_run/func_slow $(foreach copy,0 1 2 3,--partition-instance u_group$(copy)) \
		--result $(RESULTS)/clock_slew_project.txt || true

checks-cases: check-scan-case check-reset-x-case check-flat-timing-case check-flat-timing-reference-case \
	check-flat-timing-minima-case check-targets-case

# SIGN-OFF RUN
# The sign-off target runs every check on the final databases.
.PHONY: checks
checks:
	$(CHECK_MAKE) project-checks CHECK_STAGE=final
