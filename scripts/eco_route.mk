# ECO ROUTE
# A metal-only change routed with every other wire held. The patched DEF
# has the connectivity edits and no wiring on the changed nets. They are
# routed in a scratch session in which every other net is special wiring,
# so the router moves nothing else, and their new wiring is spliced into
# the patched DEF. A branch net keeps its wiring and gains pins: each new
# pin is routed on a scratch net to a port drawn over the net's own wire,
# and that wiring, less what lies on the net's old metal, is added to the
# net. Where the held wiring leaves the router a marker, held nets wired on
# ECO_ROUTE_LAYERS alone are released there and routed again with the
# changed nets. The stage fails on a router marker other than one within a
# branch net and its own scratch nets, on an open, on new wiring outside
# ECO_ROUTE_LAYERS, on a held net whose wiring comes back different, and
# on any marker or open in the spliced layout.
ECO_ROUTE_DEF ?=
ECO_ROUTE_NETS ?=
ECO_ROUTE_BRANCHES ?=
ECO_ROUTE_LEVEL ?= tap_group
ECO_ROUTE_DIR ?= $(BUILD)/eco_route/run
ECO_ROUTE_LAYERS ?= M2 M4
# Masks that such a route may change: the metals and cuts of
# ECO_ROUTE_LAYERS and V1 down to the pins. Every other mask is held.
ECO_ROUTE_FREE_MASKS ?= V1 M2 V2 M3 V3 M4

TECH_LEF := $(firstword $(KIT_LEFS))
KIT_LAYER_MAP ?= $(or $(PDK_ROOT),/opt/pdk)/asap7/cdslib/asap7_TechLib_10/asap7_TechLib.layermap
GDS_PYTHON := $(or $(PYTHON_EXE),python3)
ECO_ROUTE_SCRIPTS := scripts/eco_splice.py flow/eco_route.tcl flow/eco_route_wiring.tcl flow/eco_route_check.tcl $(WIRING_CHECK) \
	$(KIT_SETTINGS)

# $(call eco_route,PATCHED_DEF,CHANGED_NETS,FOLDER,LEVEL,LAYERS,BRANCHES),
# one shell command that writes FOLDER/LEVEL.def only once every check has
# passed. BRANCHES, which may be left out, lists routed nets that keep their
# wiring and gain pins, each line a net and its new pins as cell and pin.
# Where a route leaves router markers, the release step names held nets to
# route again with the changed ones (FOLDER/1_released.txt), and the next
# route starts from the patched DEF less their wiring (1_release.def and
# 1_release_nets.txt). It fails where no held net on the route's layers can
# clear a marker, and after ECO_ROUTE_ROUTES routes.
ECO_ROUTE_ROUTES ?= 4
eco_branches = $(if $(strip $(1)),--branches $(strip $(1)))
eco_route = rm -f $(3)/$(4).def $(3)/2_route_*.log $(3)/2_route_*_drc.rpt && mkdir -p $(3) && : > $(3)/1_released.txt && routes=0 && \
	while :; do \
		count=$$(wc -l < $(3)/1_released.txt); \
		python3 scripts/eco_splice.py release --def $(1) --changed $(2) $(call eco_branches,$(6)) --released $(3)/1_released.txt \
			--routes $$routes --max-routes $(ECO_ROUTE_ROUTES) $$(test $$routes -eq 0 || echo --drc $(3)/2_route_drc.rpt) \
			--lef $(TECH_LEF) --layers "$(5)" --out $(3)/1_release.def --out-changed $(3)/1_release_nets.txt || exit 1; \
		test $$routes -gt 0 -a $$(wc -l < $(3)/1_released.txt) -eq $$count && break; \
		python3 scripts/eco_splice.py hold --def $(3)/1_release.def --changed $(3)/1_release_nets.txt $(call eco_branches,$(6)) \
			--lef $(TECH_LEF) $(addprefix --cell-lef ,$(filter-out $(TECH_LEF),$(KIT_LEFS))) --layers "$(5)" \
			--out $(3)/1_held.def || exit 1; \
		$(call stage_environment,$(4)) STAGE_IN=$(3)/1_held.def STAGE_OUT=$(3)/2_route ROUTE_LAYERS="$(5)" \
			$(call layout_within,flow/eco_route.tcl,$(3)/2_route.log,1800) || { tail -3 $(3)/2_route.log; exit 1; }; \
		routes=$$((routes + 1)); \
		cp $(3)/2_route.log $(3)/2_route_$${routes}.log; \
		cp $(3)/2_route_drc.rpt $(3)/2_route_$${routes}_drc.rpt; \
	done && \
	python3 scripts/eco_splice.py trim --routed $(3)/2_route.def $(call eco_branches,$(6)) --lef $(TECH_LEF) \
		--out $(3)/2_trim.def && \
	{ $(call stage_environment,$(4)) STAGE_IN=$(3)/2_trim.def \
		$(call layout_within,flow/eco_route_wiring.tcl,$(3)/2_trim.log,600) || { tail -3 $(3)/2_trim.log; false; }; } && \
	python3 scripts/eco_splice.py splice --def $(3)/1_release.def --routed $(3)/2_trim.def --drc $(3)/2_route_drc.rpt \
		--changed $(3)/1_release_nets.txt --released $(3)/1_released.txt $(call eco_branches,$(6)) --lef $(TECH_LEF) \
		--layers "$(5)" --out $(3)/3_splice.def && \
	{ $(call stage_environment,$(4)) STAGE_IN=$(3)/3_splice.def STAGE_OUT=$(3)/4_check \
		$(call layout_within,flow/eco_route_check.tcl,$(3)/4_check.log,600) || { tail -3 $(3)/4_check.log; false; }; } && \
	python3 scripts/eco_splice.py check --drc $(3)/4_check_drc.rpt --changed $(3)/1_release_nets.txt $(call eco_branches,$(6)) && \
	cp $(3)/3_splice.def $(3)/$(4).def

# $(call stream_gds,DEF,TOP,GDS), as the partition's gds rule streams it.
stream_gds = python3 flow/gds.py --def $(1) --tech $(KIT_TECH) --top $(2) --out $(3) --allow-empty '$(KIT_EMPTY)' \
	$(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) > $(basename $(3)).log 2>&1 || (cat $(basename $(3)).log; false)

.PHONY: eco-route eco-route-trial gds-layers check-eco-splice-case check-gds-layers-case check-eco-route-case check-eco-release-case \
	check-eco-branch-case
ifneq ($(ECO_ROUTE_DEF),)
$(ECO_ROUTE_DIR)/$(ECO_ROUTE_LEVEL).def: $(ECO_ROUTE_DEF) $(ECO_ROUTE_NETS) $(ECO_ROUTE_BRANCHES) $(ECO_ROUTE_SCRIPTS)
	$(call eco_route,$(ECO_ROUTE_DEF),$(ECO_ROUTE_NETS),$(ECO_ROUTE_DIR),$(ECO_ROUTE_LEVEL),$(ECO_ROUTE_LAYERS),$(ECO_ROUTE_BRANCHES))

eco-route: $(ECO_ROUTE_DIR)/$(ECO_ROUTE_LEVEL).def
else
eco-route:
	@echo "eco-route: give ECO_ROUTE_DEF (patched DEF), ECO_ROUTE_NETS (changed nets, one a line) and, if any, ECO_ROUTE_BRANCHES"; false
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

# A held net one nanometre wider on each side after the route, a marker in
# the router's report, and a changed net with a via and a wire on M5.
check-eco-splice-case: $(ECO_TRIAL_DIR)/route/tap_group.def
	mkdir -p $(ECO_CASE_DIR)
	awk '!done && /^      \+ ROUTED M[0-9]+ [0-9]+ \(/ { $$4 += 2; print "      " $$0; done = 1; next } { print }' \
		$(ECO_TRIAL_DIR)/route/2_route.def > $(ECO_CASE_DIR)/widened.def
	! python3 scripts/eco_splice.py splice --def $(ECO_TRIAL_DIR)/route/1_release.def --routed $(ECO_CASE_DIR)/widened.def \
		--drc $(ECO_TRIAL_DIR)/route/2_route_drc.rpt --changed $(ECO_TRIAL_DIR)/route/1_release_nets.txt --lef $(TECH_LEF) \
		--out $(ECO_CASE_DIR)/widened_out.def > $(ECO_CASE_DIR)/widened.txt 2>&1
	grep "1 held nets differ after the route" $(ECO_CASE_DIR)/widened.txt
	printf 'violation type: Short\n\tsrcs: net:%s net:%s\n\tbbox = (1.0000, 1.0000) - (1.0180, 1.0400) on Layer M3\n' \
		$$(head -2 $(ECO_TRIAL_DIR)/changed.txt) > $(ECO_CASE_DIR)/marker.rpt
	! python3 scripts/eco_splice.py splice --def $(ECO_TRIAL_DIR)/route/1_release.def --routed $(ECO_TRIAL_DIR)/route/2_route.def \
		--drc $(ECO_CASE_DIR)/marker.rpt --changed $(ECO_TRIAL_DIR)/route/1_release_nets.txt --lef $(TECH_LEF) \
		--out $(ECO_CASE_DIR)/marker_out.def > $(ECO_CASE_DIR)/marker.txt 2>&1
	grep "router DRC: violation type: Short" $(ECO_CASE_DIR)/marker.txt
	awk -v net=$$(head -1 $(ECO_TRIAL_DIR)/changed.txt) '/^NETS / { nets = 1 } nets && $$1 == "-" && $$2 == net { inside = 1 } \
		inside && /;[ ]*$$/ { sub(/;[ ]*$$/, ""); print; print "      NEW M4 ( 1000 1000 ) VIA45"; \
		print "      NEW M5 ( 1000 1000 ) ( 1000 2000 ) ;"; inside = 0; next } { print }' \
		$(ECO_TRIAL_DIR)/route/2_route.def > $(ECO_CASE_DIR)/upper.def
	! python3 scripts/eco_splice.py splice --def $(ECO_TRIAL_DIR)/route/1_release.def --routed $(ECO_CASE_DIR)/upper.def \
		--drc $(ECO_TRIAL_DIR)/route/2_route_drc.rpt --changed $(ECO_TRIAL_DIR)/route/1_release_nets.txt --lef $(TECH_LEF) \
		--out $(ECO_CASE_DIR)/upper_out.def > $(ECO_CASE_DIR)/upper.txt 2>&1
	grep "changed net $$(head -1 $(ECO_TRIAL_DIR)/changed.txt) has via VIA45 on" $(ECO_CASE_DIR)/upper.txt
	grep "changed net $$(head -1 $(ECO_TRIAL_DIR)/changed.txt) has wire on M5" $(ECO_CASE_DIR)/upper.txt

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
# whose pin is on M5, so the route must leave M2 to M4. The router either
# reaches the pin through V4 and M5, which the splice refuses, or finds the
# load's pin walled in by the held wiring and leaves the net open. An open
# that the router reports as a marker fails the release step, where no held
# net can be released or the routes run out, and one that it does not
# report fails the route's wiring check. Either way no routed DEF is written.
check-eco-route-case: $(ECO_TRIAL_BASE) $(ECO_ROUTE_SCRIPTS) scripts/eco_swap.py
	mkdir -p $(ECO_CASE_DIR)/port
	$(eco_swap) --port-pair --out $(ECO_CASE_DIR)/port/patched.def --changed $(ECO_CASE_DIR)/port/changed.txt
	! ($(call eco_route,$(ECO_CASE_DIR)/port/patched.def,$(ECO_CASE_DIR)/port/changed.txt,$(ECO_CASE_DIR)/port,tap_group,$(ECO_ROUTE_LAYERS))) \
		> $(ECO_CASE_DIR)/port.txt 2>&1
	grep -E "has (via VIA45 on M5|wire on M5)|opens or unrouted pins on the changed and scratch nets|router markers (that no release can clear|remain after)" \
		$(ECO_CASE_DIR)/port.txt
	test ! -e $(ECO_CASE_DIR)/port/tap_group.def

# Branches of the rounding change, from the held route of the ECO stage: a
# branch net's held wiring one nanometre wider on each side after the
# route; a marker between a branch net and its own scratch net, which is
# excused, and one with another branch's scratch net, which is not; a
# marker of one scratch net alone, excused on its port and not elsewhere;
# the trimmed route with the wiring of one scratch net taken out, an open
# in the route's wiring check; and the spliced layout with the new wiring
# of one branch net taken out, an open of that net in the check session.
# The unaltered route with no marker must splice, so that each failure is
# the alteration's.
ECO_BRANCH_SOURCE ?= $(BUILD)/eco/tap_group
ECO_BRANCH_ROUTE ?= $(ECO_BRANCH_SOURCE)/route
ECO_BRANCH_CASE := $(ECO_CASE_DIR)/branch
eco_branch_splice = python3 scripts/eco_splice.py splice --def $(ECO_BRANCH_ROUTE)/1_release.def --routed $(1) --drc $(2) \
	--changed $(ECO_BRANCH_ROUTE)/1_release_nets.txt --branches $(ECO_BRANCH_SOURCE)/1_eco_branches.txt --lef $(TECH_LEF) \
	--layers "$(ECO_ROUTE_LAYERS)" --out $(3)

check-eco-branch-case: $(ECO_BRANCH_SOURCE)/1_eco_branches.txt $(ECO_BRANCH_ROUTE)/1_release.def $(ECO_BRANCH_ROUTE)/1_release_nets.txt \
		$(ECO_BRANCH_ROUTE)/1_held.def $(ECO_BRANCH_ROUTE)/2_route.def $(ECO_BRANCH_ROUTE)/2_trim.def $(ECO_ROUTE_SCRIPTS)
	rm -rf $(ECO_BRANCH_CASE) && mkdir -p $(ECO_BRANCH_CASE)
	: > $(ECO_BRANCH_CASE)/none.rpt
	$(call eco_branch_splice,$(ECO_BRANCH_ROUTE)/2_route.def,$(ECO_BRANCH_CASE)/none.rpt,$(ECO_BRANCH_CASE)/spliced.def) \
		> $(ECO_BRANCH_CASE)/spliced.txt
	net=$$(awk 'NR == 1 { print $$1 }' $(ECO_BRANCH_SOURCE)/1_eco_branches.txt); \
	other=$$(awk 'NR == 2 { print $$1 }' $(ECO_BRANCH_SOURCE)/1_eco_branches.txt); \
	awk -v net=$$net '$$1 == "-" && $$2 == net { inside = 1 } \
		inside && !done && /^ *\+ ROUTED M[0-9]+ [0-9]+ \(/ { $$4 += 2; print "      " $$0; done = 1; next } { print }' \
		$(ECO_BRANCH_ROUTE)/2_route.def > $(ECO_BRANCH_CASE)/widened.def; \
	! $(call eco_branch_splice,$(ECO_BRANCH_CASE)/widened.def,$(ECO_BRANCH_CASE)/none.rpt,$(ECO_BRANCH_CASE)/widened_out.def) \
		> $(ECO_BRANCH_CASE)/widened.txt 2>&1 && \
	grep "1 held nets differ after the route, such as $$net" $(ECO_BRANCH_CASE)/widened.txt && \
	printf 'violation type: Short\n\tsrcs: net:%s net:%s__branch1\n\tbbox = (1.0000, 1.0000) - (1.0180, 1.0400) on Layer M3\n' \
		$$net $$net > $(ECO_BRANCH_CASE)/own.rpt && \
	$(call eco_branch_splice,$(ECO_BRANCH_ROUTE)/2_route.def,$(ECO_BRANCH_CASE)/own.rpt,$(ECO_BRANCH_CASE)/own_out.def) \
		> $(ECO_BRANCH_CASE)/own.txt && \
	grep "excused, within one branch net: violation type: Short srcs: net:$$net net:$${net}__branch1" $(ECO_BRANCH_CASE)/own.txt && \
	printf 'violation type: Short\n\tsrcs: net:%s net:%s__branch1\n\tbbox = (1.0000, 1.0000) - (1.0180, 1.0400) on Layer M3\n' \
		$$net $$other > $(ECO_BRANCH_CASE)/other.rpt && \
	! $(call eco_branch_splice,$(ECO_BRANCH_ROUTE)/2_route.def,$(ECO_BRANCH_CASE)/other.rpt,$(ECO_BRANCH_CASE)/other_out.def) \
		> $(ECO_BRANCH_CASE)/other.txt 2>&1 && \
	grep "router DRC: violation type: Short srcs: net:$$net net:$${other}__branch1" $(ECO_BRANCH_CASE)/other.txt && \
	spot=$$(awk -v port=$${net}__branch1 '$$1 == "-" && $$2 == port && $$4 == "NET" { inside = 1; next } \
		inside && $$2 == "LAYER" { layer = $$3; dx = ($$5 + $$9) / 2; dy = ($$6 + $$10) / 2 } \
		inside && $$2 == "FIXED" { printf "%.4f %.4f %s\n", ($$4 + dx) / 1000, ($$5 + dy) / 1000, layer; exit }' \
		$(ECO_BRANCH_ROUTE)/1_held.def) && \
	set -- $$spot && \
	printf 'violation type: Tie\n\tsrcs: net:%s__branch1\n\tbbox = ( %s, %s ) - ( %s, %s ) on Layer %s\n' \
		$$net $$1 $$2 $$1 $$2 $$3 > $(ECO_BRANCH_CASE)/lone.rpt && \
	$(call eco_branch_splice,$(ECO_BRANCH_ROUTE)/2_route.def,$(ECO_BRANCH_CASE)/lone.rpt,$(ECO_BRANCH_CASE)/lone_out.def) \
		> $(ECO_BRANCH_CASE)/lone.txt && \
	grep "excused, within one branch net: violation type: Tie srcs: net:$${net}__branch1" $(ECO_BRANCH_CASE)/lone.txt && \
	printf 'violation type: Tie\n\tsrcs: net:%s__branch1\n\tbbox = ( 1.0000, 1.0000 ) - ( 1.0000, 1.0000 ) on Layer %s\n' \
		$$net $$3 > $(ECO_BRANCH_CASE)/astray.rpt && \
	! $(call eco_branch_splice,$(ECO_BRANCH_ROUTE)/2_route.def,$(ECO_BRANCH_CASE)/astray.rpt,$(ECO_BRANCH_CASE)/astray_out.def) \
		> $(ECO_BRANCH_CASE)/astray.txt 2>&1 && \
	grep "router DRC: violation type: Tie srcs: net:$${net}__branch1" $(ECO_BRANCH_CASE)/astray.txt && \
	awk -v scratch=$${net}__branch1 '$$1 == "-" && $$2 == scratch && $$3 == "(" { inside = 1 } \
		inside && /^ *(\+ ROUTED|NEW) / { if (/;[ ]*$$/) { print "      ;"; inside = 0 } next } \
		inside && /;[ ]*$$/ { inside = 0 } { print }' $(ECO_BRANCH_ROUTE)/2_trim.def > $(ECO_BRANCH_CASE)/unrouted.def && \
	! ($(call stage_environment,tap_group) STAGE_IN=$(ECO_BRANCH_CASE)/unrouted.def \
		$(call layout_within,flow/eco_route_wiring.tcl,$(ECO_BRANCH_CASE)/unrouted.log,600)) && \
	grep "opens or unrouted pins on the changed and scratch nets" $(ECO_BRANCH_CASE)/unrouted.log && \
	awk -v net=$$net '$$1 == "-" && $$2 == net { inside = 1 } \
		inside && /^ *\+ ROUTED/ { blocks++ } inside && blocks > 1 && !/^ *;/ { next } \
		inside && /;[ ]*$$/ { inside = 0 } { print }' $(ECO_BRANCH_CASE)/spliced.def > $(ECO_BRANCH_CASE)/cut.def && \
	! ($(call stage_environment,tap_group) STAGE_IN=$(ECO_BRANCH_CASE)/cut.def STAGE_OUT=$(ECO_BRANCH_CASE)/cut \
		$(call layout_within,flow/eco_route_check.tcl,$(ECO_BRANCH_CASE)/cut.log,600)) && \
	grep "Net $$net is open" $(ECO_BRANCH_CASE)/cut.log && \
	grep "opens or unrouted pins in the spliced layout" $(ECO_BRANCH_CASE)/cut.log

# Releases after the rounding change's route, each from a router report
# written here: a marker between a changed net and a held net wired on M2
# to M4 releases that net, and one against a held net with wire on M5,
# drawn on the wire of a net of the first kind, releases that neighbour.
# Away from every held net the same marker against the net with wire on M5,
# against the VSS supply, or between two changed nets must be refused, and
# so must a marker left by the last route allowed.
ECO_RELEASE_CASE := $(ECO_CASE_DIR)/release
eco_release = python3 scripts/eco_splice.py release --def $(ECO_BRANCH_SOURCE)/1_eco.def \
	--changed $(ECO_BRANCH_SOURCE)/1_eco_nets.txt --branches $(ECO_BRANCH_SOURCE)/1_eco_branches.txt \
	--released $(ECO_RELEASE_CASE)/$(1)_released.txt --drc $(ECO_RELEASE_CASE)/$(1).rpt --routes $(2) --max-routes 4 \
	--lef $(TECH_LEF) --layers "$(ECO_ROUTE_LAYERS)" --out $(ECO_RELEASE_CASE)/$(1).def \
	--out-changed $(ECO_RELEASE_CASE)/$(1)_nets.txt > $(ECO_RELEASE_CASE)/$(1).txt 2>&1
# $(call eco_release_net,KIND): the first held net of the patched DEF with
# its wiring on M2 to M4 (free) or with wire on M5 (upper).
eco_release_net = cat $(ECO_BRANCH_SOURCE)/1_eco_nets.txt $(ECO_BRANCH_SOURCE)/1_eco_branches.txt | \
	awk -v kind=$(1) 'FILENAME == "-" { skip[$$1] = 1; next } /^NETS / { nets = 1; next } /^END NETS/ { nets = 0 } \
		nets && $$1 == "-" { name = $$2; text = "" } nets { text = text " " $$0 } \
		nets && /;[ ]*$$/ && !(name in skip) && name !~ /\\/ && text ~ /ROUTED/ && text !~ /USE CLOCK|NONDEFAULTRULE/ && \
		(kind == "upper" ? text ~ /M5 \(/ : text !~ /M[5-9] |VIA[4-9]|M1 \( [^)]*\) (\(|RECT)/) { print name; exit }' \
		- $(ECO_BRANCH_SOURCE)/1_eco.def
# $(call eco_release_marker,FIRST,SECOND,X,Y,LAYER)
eco_release_marker = printf 'violation type: Short\n\tsrcs: net:%s net:%s\n\tbbox = (%s, %s) - (%s, %s) on Layer %s\n' \
	$(1) $(2) $(3) $(4) $(3) $(4) $(5)

check-eco-release-case: $(ECO_BRANCH_SOURCE)/1_eco.def $(ECO_BRANCH_SOURCE)/1_eco_nets.txt $(ECO_BRANCH_SOURCE)/1_eco_branches.txt \
		scripts/eco_splice.py
	rm -rf $(ECO_RELEASE_CASE) && mkdir -p $(ECO_RELEASE_CASE)
	changed=$$(awk 'NR == 1 { print $$1 }' $(ECO_BRANCH_SOURCE)/1_eco_nets.txt); \
	other=$$(awk 'NR == 2 { print $$1 }' $(ECO_BRANCH_SOURCE)/1_eco_nets.txt); \
	free=$$($(call eco_release_net,free)); \
	upper=$$($(call eco_release_net,upper)); \
	spot=$$(awk -v net=$$free '$$1 == "-" && $$2 == net { inside = 1 } \
		inside && match($$0, /ROUTED M[0-9] \( [0-9]+ [0-9]+/) { split(substr($$0, RSTART, RLENGTH), word, " "); \
		printf "%.4f %.4f %s\n", word[4] / 1000, word[5] / 1000, word[2]; exit }' $(ECO_BRANCH_SOURCE)/1_eco.def); \
	test -n "$$free" -a -n "$$upper" -a -n "$$spot" && set -- $$spot && \
	$(call eco_release_marker,$$changed,$$free,1.0000,1.0000,M3) > $(ECO_RELEASE_CASE)/named.rpt && \
	$(call eco_release_marker,$$changed,$$upper,$$1,$$2,$$3) > $(ECO_RELEASE_CASE)/neighbour.rpt && \
	$(call eco_release_marker,$$changed,$$upper,-5.0000,-5.0000,M3) > $(ECO_RELEASE_CASE)/upper.rpt && \
	$(call eco_release_marker,$$changed,VSS,-5.0000,-5.0000,M3) > $(ECO_RELEASE_CASE)/VSS.rpt && \
	$(call eco_release_marker,$$changed,$$other,-5.0000,-5.0000,M3) > $(ECO_RELEASE_CASE)/far.rpt && \
	cp $(ECO_RELEASE_CASE)/named.rpt $(ECO_RELEASE_CASE)/last.rpt && \
	for case in named neighbour upper VSS far last; do : > $(ECO_RELEASE_CASE)/$${case}_released.txt; done && \
	$(call eco_release,named,1) && \
	grep "released $$free after route 1: Short on M3 at (1.000, 1.000) between $$changed and $$free, named by the marker" \
		$(ECO_RELEASE_CASE)/named.txt && \
	grep -qx "$$free" $(ECO_RELEASE_CASE)/named_nets.txt && \
	awk -v net=$$free '$$1 == "-" && $$2 == net { print; exit }' $(ECO_RELEASE_CASE)/named.def | grep -q "USE SIGNAL ;$$" && \
	$(call eco_release,neighbour,1) && \
	grep "released [^ ]* after route 1: Short on $$3 at .* between $$changed and $$upper, 0.000 um from the marker" \
		$(ECO_RELEASE_CASE)/neighbour.txt && \
	! $(call eco_release,upper,1) && \
	grep "router markers that no release can clear: Short on M3 at (-5.000, -5.000) between $$changed and $$upper: held net $$upper has wire on [M0-9 ]*M5.*, no held net within 0.100 um can be released" \
		$(ECO_RELEASE_CASE)/upper.txt && \
	! $(call eco_release,VSS,1) && \
	grep "held net VSS is a special net, no held net within 0.100 um can be released" $(ECO_RELEASE_CASE)/VSS.txt && \
	! $(call eco_release,far,1) && \
	grep "between $$changed and $$other: no held net within 0.100 um can be released" $(ECO_RELEASE_CASE)/far.txt && \
	! $(call eco_release,last,4) && \
	grep "1 router markers remain after 4 routes, such as Short on M3 at (1.000, 1.000) between $$changed and $$free" \
		$(ECO_RELEASE_CASE)/last.txt && \
	for case in upper VSS far last; do test ! -s $(ECO_RELEASE_CASE)/$${case}_released.txt || exit 1; done
