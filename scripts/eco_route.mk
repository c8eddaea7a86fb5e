# ECO ROUTE
# A metal-only change routed with every other wire held. The patched DEF
# has the connectivity edits and no wiring on the changed nets. They are
# routed in a scratch session in which every other net is special wiring,
# so the router moves nothing else, and their new wiring is spliced into
# the patched DEF. The stage fails on a router marker or open, on a changed
# net outside ECO_ROUTE_LAYERS, on a held net whose wiring comes back
# different, and on any marker or open in the spliced layout.
ECO_ROUTE_DEF ?=
ECO_ROUTE_NETS ?=
ECO_ROUTE_LEVEL ?= tap_group
ECO_ROUTE_DIR ?= $(BUILD)/eco_route/run
ECO_ROUTE_LAYERS ?= M2 M4
# Masks that such a route may change: the metals and cuts of
# ECO_ROUTE_LAYERS and V1 down to the pins. Every other mask is held.
ECO_ROUTE_FREE_MASKS ?= V1 M2 V2 M3 V3 M4

TECH_LEF := $(firstword $(KIT_LEFS))
KIT_LAYER_MAP ?= $(or $(PDK_ROOT),/opt/pdk)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
GDS_PYTHON := $(or $(PYTHON_EXE),python3)
ECO_ROUTE_SCRIPTS := scripts/eco_splice.py flow/eco_route.tcl flow/eco_route_check.tcl $(WIRING_CHECK) $(KIT_SETTINGS)

# $(call eco_route,PATCHED_DEF,CHANGED_NETS,FOLDER,LEVEL,LAYERS), one shell
# command that writes FOLDER/LEVEL.def only once every check has passed.
eco_route = rm -f $(3)/$(4).def && mkdir -p $(3) && \
	python3 scripts/eco_splice.py hold --def $(1) --changed $(2) --lef $(TECH_LEF) --out $(3)/1_held.def && \
	{ $(call stage_environment,$(4)) STAGE_IN=$(3)/1_held.def STAGE_OUT=$(3)/2_route ROUTE_LAYERS="$(5)" \
		$(call layout_within,flow/eco_route.tcl,$(3)/2_route.log,1800) || { tail -3 $(3)/2_route.log; false; }; } && \
	python3 scripts/eco_splice.py splice --def $(1) --routed $(3)/2_route.def --drc $(3)/2_route_drc.rpt \
		--changed $(2) --lef $(TECH_LEF) --layers "$(5)" --out $(3)/3_splice.def && \
	{ $(call stage_environment,$(4)) STAGE_IN=$(3)/3_splice.def STAGE_OUT=$(3)/4_check \
		$(call layout_within,flow/eco_route_check.tcl,$(3)/4_check.log,600) || { tail -3 $(3)/4_check.log; false; }; } && \
	python3 scripts/eco_splice.py check --drc $(3)/4_check_drc.rpt --changed $(2) && \
	cp $(3)/3_splice.def $(3)/$(4).def

# $(call stream_gds,DEF,TOP,GDS), as the partition's gds rule streams it.
stream_gds = python3 flow/gds.py --def $(1) --tech $(KIT_TECH) --top $(2) --out $(3) --allow-empty '$(KIT_EMPTY)' \
	$(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) > $(basename $(3)).log 2>&1 || (cat $(basename $(3)).log; false)

.PHONY: eco-route eco-route-trial gds-layers check-eco-splice-case check-gds-layers-case check-eco-route-case
ifneq ($(ECO_ROUTE_DEF),)
$(ECO_ROUTE_DIR)/$(ECO_ROUTE_LEVEL).def: $(ECO_ROUTE_DEF) $(ECO_ROUTE_NETS) $(ECO_ROUTE_SCRIPTS)
	$(call eco_route,$(ECO_ROUTE_DEF),$(ECO_ROUTE_NETS),$(ECO_ROUTE_DIR),$(ECO_ROUTE_LEVEL),$(ECO_ROUTE_LAYERS))

eco-route: $(ECO_ROUTE_DIR)/$(ECO_ROUTE_LEVEL).def
else
eco-route:
	@echo "eco-route: give ECO_ROUTE_DEF (patched DEF) and ECO_ROUTE_NETS (changed nets, one a line)"; false
endif

# GDS LAYERS
# $(call gds_layers,FIRST,SECOND,TOP,FREE_MASKS,RESULT): XOR of every layer
# of the flattened cell, failing if a mask outside FREE_MASKS changed.
gds_layers = $(GDS_PYTHON) scripts/gds_layers.py $(1) $(2) --top $(3) --layer-map $(KIT_LAYER_MAP) \
	$(if $(4),--free "$(4)") --result $(5)

GDS_LAYERS_FIRST ?=
GDS_LAYERS_SECOND ?=
GDS_LAYERS_TOP ?= $(ECO_ROUTE_LEVEL)
GDS_LAYERS_FREE ?=
gds-layers:
	@test -n "$(GDS_LAYERS_FIRST)" -a -n "$(GDS_LAYERS_SECOND)" || { echo "gds-layers: give GDS_LAYERS_FIRST and GDS_LAYERS_SECOND"; false; }
	$(call gds_layers,$(GDS_LAYERS_FIRST),$(GDS_LAYERS_SECOND),$(GDS_LAYERS_TOP),$(GDS_LAYERS_FREE),$(basename $(GDS_LAYERS_SECOND))_layers.txt)

# SYNTHETIC CHANGE
# Neighbouring two-pin nets of a routed partition swap their loads and lose
# their wiring, as spare cells would be reconnected. The changed partition
# is routed, both layouts streamed and their layers compared.
ECO_TRIAL_BASE ?= $(BUILD)/tap_group/final/tap_group.def
ECO_TRIAL_DIR ?= $(BUILD)/eco_route/trial
ECO_TRIAL_PAIRS ?= 20
ECO_TRIAL_OPTIONS ?=                    # --reach, --spread, --seed of eco_swap.py
eco_swap = python3 scripts/eco_swap.py --def $(ECO_TRIAL_BASE) $(addprefix --lef ,$(filter-out $(TECH_LEF),$(KIT_LEFS))) \
	--pairs $(ECO_TRIAL_PAIRS) $(ECO_TRIAL_OPTIONS)

$(ECO_TRIAL_DIR)/changed.txt: $(ECO_TRIAL_BASE) scripts/eco_swap.py scripts/eco_splice.py
	mkdir -p $(@D)
	$(eco_swap) --out $(@D)/patched.def --changed $@

$(ECO_TRIAL_DIR)/route/tap_group.def: $(ECO_TRIAL_DIR)/changed.txt $(ECO_ROUTE_SCRIPTS)
	$(call eco_route,$(ECO_TRIAL_DIR)/patched.def,$<,$(@D),tap_group,$(ECO_ROUTE_LAYERS))

$(ECO_TRIAL_DIR)/base.gds: $(ECO_TRIAL_BASE) flow/gds.py
	mkdir -p $(@D)
	$(call stream_gds,$<,tap_group,$@)

$(ECO_TRIAL_DIR)/eco.gds: $(ECO_TRIAL_DIR)/route/tap_group.def flow/gds.py
	$(call stream_gds,$<,tap_group,$@)

$(ECO_TRIAL_DIR)/layers.txt: $(ECO_TRIAL_DIR)/base.gds $(ECO_TRIAL_DIR)/eco.gds scripts/gds_layers.py
	$(call gds_layers,$(word 1,$^),$(word 2,$^),tap_group,$(ECO_ROUTE_FREE_MASKS),$@.part)
	mv $@.part $@

eco-route-trial: $(ECO_TRIAL_DIR)/layers.txt

# FAILING CASES
# Each passes only when its bad input is rejected with the expected message.
ECO_CASE_DIR := $(ECO_TRIAL_DIR)/case

# A held net one nanometre wider on each side after the route, and a marker
# in the router's report.
check-eco-splice-case: $(ECO_TRIAL_DIR)/route/tap_group.def
	mkdir -p $(ECO_CASE_DIR)
	awk '!done && /^      \+ ROUTED M[0-9]+ [0-9]+ \(/ { $$4 += 2; print "      " $$0; done = 1; next } { print }' \
		$(ECO_TRIAL_DIR)/route/2_route.def > $(ECO_CASE_DIR)/widened.def
	! python3 scripts/eco_splice.py splice --def $(ECO_TRIAL_DIR)/patched.def --routed $(ECO_CASE_DIR)/widened.def \
		--drc $(ECO_TRIAL_DIR)/route/2_route_drc.rpt --changed $(ECO_TRIAL_DIR)/changed.txt --lef $(TECH_LEF) \
		--out $(ECO_CASE_DIR)/widened_out.def > $(ECO_CASE_DIR)/widened.txt 2>&1
	grep "1 held nets differ after the route" $(ECO_CASE_DIR)/widened.txt
	printf 'violation type: Short\n\tsrcs: net:%s net:%s\n\tbbox = (1.0000, 1.0000) - (1.0180, 1.0400) on Layer M3\n' \
		$$(head -2 $(ECO_TRIAL_DIR)/changed.txt) > $(ECO_CASE_DIR)/marker.rpt
	! python3 scripts/eco_splice.py splice --def $(ECO_TRIAL_DIR)/patched.def --routed $(ECO_TRIAL_DIR)/route/2_route.def \
		--drc $(ECO_CASE_DIR)/marker.rpt --changed $(ECO_TRIAL_DIR)/changed.txt --lef $(TECH_LEF) \
		--out $(ECO_CASE_DIR)/marker_out.def > $(ECO_CASE_DIR)/marker.txt 2>&1
	grep "router DRC: violation type: Short" $(ECO_CASE_DIR)/marker.txt

# M4 held although the route uses it, a layer map that is missing, and a
# GDS cut short.
check-gds-layers-case: $(ECO_TRIAL_DIR)/base.gds $(ECO_TRIAL_DIR)/eco.gds
	mkdir -p $(ECO_CASE_DIR)
	! $(call gds_layers,$(word 1,$^),$(word 2,$^),tap_group,V1 M2 V2 M3 V3,$(ECO_CASE_DIR)/held_m4.txt) > /dev/null
	grep "FAIL: masks outside the free ones changed: M4" $(ECO_CASE_DIR)/held_m4.txt
	! $(GDS_PYTHON) scripts/gds_layers.py $^ --top tap_group --layer-map $(ECO_CASE_DIR)/no.layermap \
		> $(ECO_CASE_DIR)/no_map.txt 2>&1
	grep "cannot read layer map" $(ECO_CASE_DIR)/no_map.txt
	head -c 1000000 $(word 2,$^) > $(ECO_CASE_DIR)/cut.gds
	! $(GDS_PYTHON) scripts/gds_layers.py $(word 1,$^) $(ECO_CASE_DIR)/cut.gds --top tap_group --layer-map $(KIT_LAYER_MAP) \
		> $(ECO_CASE_DIR)/cut.txt 2>&1
	grep "cannot read $(ECO_CASE_DIR)/cut.gds" $(ECO_CASE_DIR)/cut.txt

# A change that needs a held layer: one pair takes a net from an input port,
# whose pin is on M5, so the route must leave M2 to M4.
check-eco-route-case: $(ECO_TRIAL_BASE) $(ECO_ROUTE_SCRIPTS) scripts/eco_swap.py
	mkdir -p $(ECO_CASE_DIR)/port
	$(eco_swap) --port-pair --out $(ECO_CASE_DIR)/port/patched.def --changed $(ECO_CASE_DIR)/port/changed.txt
	! ($(call eco_route,$(ECO_CASE_DIR)/port/patched.def,$(ECO_CASE_DIR)/port/changed.txt,$(ECO_CASE_DIR)/port,tap_group,$(ECO_ROUTE_LAYERS))) \
		> $(ECO_CASE_DIR)/port.txt 2>&1
	grep -E "has (via VIA45 on M5|wire on M5)" $(ECO_CASE_DIR)/port.txt
	test ! -e $(ECO_CASE_DIR)/port/tap_group.def
