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

# BAD DESIGNS FOR THE STATUS CHECKS
# Each case in tests/cases/status_bench is a wrong STATUS bit, applied to a
# copy of the status sources. The status test must pass on the copy as it
# is and fail on every case with a mismatch of a STATUS read.
STATUS_CASES := $(sort $(wildcard tests/cases/status_bench/*.patch))
STATUS_CASE_DIR := $(STATUS)/cases
STATUS_CASE_RUN := +test=status +seed=7 +period_ns=1.0

# $(call status_case_files,RTL_FOLDER,FILE_LIST)
status_case_files = printf '%s\n' $(call design_files,$(STATUS_SOURCE)/design.json) $(CELL_MODELS) tb/scan/asap7_sequential.v \
		$(addprefix $(STATUS_SOURCE)/,tb/models/fakeregfile_128x64.v tb/nme_tb_pkg.sv tb/torus_nme_tb.sv) | \
		sed "s|^$(STATUS_SOURCE)/rtl/|$(1)/|" > $(2)

.PHONY: status-bench-cases
status-bench-cases: $(STATUS_SOURCE)/patched $(CELL_MODELS)
	rm -rf $(STATUS_CASE_DIR) && mkdir -p $(STATUS_CASE_DIR)
	$(call status_case_files,$(STATUS_SOURCE)/rtl,$(STATUS_CASE_DIR)/unchanged.f)
	$(call simulate_run,$(STATUS_CASE_DIR)/unchanged.f,torus_nme_tb,$(STATUS_CASE_RUN),$(STATUS_CASE_DIR)/unchanged.log) || true
	tail -1 $(STATUS_CASE_DIR)/unchanged.log | grep -qx "BENCH PASS" || { echo "FAIL the status test fails on the unchanged copy"; exit 1; }
	status=0; \
	for case_file in $(STATUS_CASES); do \
		name=$$(basename $$case_file .patch); \
		mkdir -p $(STATUS_CASE_DIR)/$$name && cp -r $(STATUS_SOURCE)/rtl $(STATUS_CASE_DIR)/$$name/; \
		if ! patch -p1 -s --no-backup-if-mismatch -d $(STATUS_CASE_DIR)/$$name < $$case_file; then \
			echo "FAIL $$name: the case does not apply"; status=1; continue; \
		fi; \
		$(call status_case_files,$(STATUS_CASE_DIR)/$$name/rtl,$(STATUS_CASE_DIR)/$$name.f); \
		$(call simulate_run,$(STATUS_CASE_DIR)/$$name.f,torus_nme_tb,$(STATUS_CASE_RUN),$(STATUS_CASE_DIR)/$$name.log); \
		if tail -1 $(STATUS_CASE_DIR)/$$name.log | grep -q "BENCH FAIL" && grep -q "^MISMATCH edge [0-9]*: STATUS\." $(STATUS_CASE_DIR)/$$name.log; then \
			echo "caught $$name: $$(grep -m1 '^MISMATCH edge [0-9]*: STATUS\.' $(STATUS_CASE_DIR)/$$name.log)"; \
		else \
			echo "FAIL $$name: the status test did not reject it"; status=1; \
		fi; \
	done; \
	test -n "$(STATUS_CASES)" || { echo "FAIL no case in tests/cases/status_bench"; status=1; }; \
	exit $$status
