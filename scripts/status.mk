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
