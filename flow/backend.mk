.PHONY: scan cts groute route finish gds eco views views-check signoff skew trunk transition scanchk clock-picture clean-backend

SIGNOFF_OUT ?= $(BUILD)/signoff-full
# --record renews runs/signoff.csv from the run
SIGNOFF_FLAGS ?=
SLOW_SPEF = $(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef
BACKEND_SESSION := flow/setup.tcl flow/settings.tcl constraints/grade.tcl
ROUTED_SESSION := flow/corners.tcl $(BACKEND_SESSION)

# SCAN
$(BUILD)/scan/inputs.sha256: $(BUILD)/place/dfb.odb flow/scan.tcl $(SESSION) $(CONSTRAINTS) FORCE
	$(call stamp)

$(BUILD)/scan/dfb.odb: $(BUILD)/scan/inputs.sha256
	$(call run,scan,$(BUILD)/scan,$(OPENROAD) -no_init -no_splash -exit flow/scan.tcl)

scan: $(BUILD)/scan/dfb.odb

# CLOCK TREE
$(BUILD)/cts/inputs.sha256: $(BUILD)/scan/dfb.odb flow/cts.tcl flow/clock_balance.tcl $(BACKEND_SESSION) $(CONSTRAINTS) FORCE
	$(call stamp)

$(BUILD)/cts/dfb.odb: $(BUILD)/cts/inputs.sha256
	$(call run,cts,$(BUILD)/cts,$(OPENROAD) -no_init -no_splash -exit flow/cts.tcl)

cts: $(BUILD)/cts/dfb.odb

# GLOBAL ROUTE, REPAIR AND FIRST ANTENNA DIODES
$(BUILD)/groute/inputs.sha256: $(BUILD)/cts/dfb.odb flow/groute.tcl $(ROUTED_SESSION) $(CONSTRAINTS) FORCE
	$(call stamp)

$(BUILD)/groute/dfb.odb: $(BUILD)/groute/inputs.sha256
	$(call run,groute,$(BUILD)/groute,$(OPENROAD) -no_init -no_splash -exit flow/groute.tcl)

groute: $(BUILD)/groute/dfb.odb

# DETAILED ROUTE
$(BUILD)/route/inputs.sha256: $(BUILD)/groute/dfb.odb flow/route.tcl $(ROUTED_SESSION) $(CONSTRAINTS) FORCE
	$(call stamp)

$(BUILD)/route/dfb.odb: $(BUILD)/route/inputs.sha256
	$(call run,route,$(BUILD)/route,$(OPENROAD) -no_init -no_splash -exit flow/route.tcl)

route: $(BUILD)/route/dfb.odb

# FILL, GDS AND NETLIST
$(BUILD)/final/inputs.sha256: $(BUILD)/route/dfb.odb flow/finish.tcl $(SESSION) FORCE
	$(call stamp)

$(BUILD)/final/dfb.gds: $(BUILD)/final/inputs.sha256
	$(call run,finish,$(BUILD)/final,$(OPENROAD) -no_init -no_splash -exit flow/finish.tcl)

finish gds: $(BUILD)/final/dfb.gds

# ECO
# Repairs what the routed database still misses on its extracted parasitics
# and routes the changes, in three rounds, each on the output and extraction
# of the one before: the first on the filled database (build/eco1) with the
# clock gate splits and clock repeaters, the second (build/eco2) with the
# clock balance, and the last (build/eco) with no clock edits, each checked
# for nets cut apart in its extraction, and up to two more rounds while the
# last one reads negative slack (flow/eco_extra.sh); then fills and streams into
# build/eco. ECO_SPEF may name sign-off's slow-corner parasitics of the
# filled database (with the fast corner's beside them), which then replace
# the first round's own extraction.
ECO_SPEF ?=
ECO_SPEF_CHECK = $(call run,$(1)-spef-check,$(BUILD)/$(1),python3 scripts/spef_check.py $(BUILD_DIR)/$(1)/slow.spef $(BUILD_DIR)/$(1)/fast.spef)

$(BUILD)/eco/inputs.sha256: $(BUILD)/final/dfb.gds flow/eco.tcl flow/reroute.tcl flow/eco_round.sh flow/eco_extra.sh flow/clock_balance.tcl flow/extract.tcl flow/finish.tcl scripts/spef_check.py $(ROUTED_SESSION) $(ECO_SPEF) FORCE
	$(call stamp)

$(BUILD)/eco/dfb.gds: $(BUILD)/eco/inputs.sha256
	$(if $(ECO_SPEF),,$(call run,eco-extract,$(BUILD)/eco1,$(OPENROAD) -no_init -no_splash -exit flow/extract.tcl))
	$(call run,eco1,$(BUILD)/eco1,ECO_STAGE=eco1 ECO_SPEF=$(ECO_SPEF) flow/eco_round.sh $(OPENROAD) -no_init -no_splash -exit)
	$(call ECO_SPEF_CHECK,eco1)
	$(call run,eco2,$(BUILD)/eco2,ECO_STAGE=eco2 ECO_CLOCK_EDITS=0 ECO_BALANCE=1 ECO_INPUT=eco1/dfb.odb ECO_SPEF=$(BUILD_DIR)/eco1/slow.spef flow/eco_round.sh $(OPENROAD) -no_init -no_splash -exit)
	$(call ECO_SPEF_CHECK,eco2)
	$(call run,eco,$(BUILD)/eco,ECO_STAGE=eco ECO_CLOCK_EDITS=0 ECO_INPUT=eco2/dfb.odb ECO_SPEF=$(BUILD_DIR)/eco2/slow.spef flow/eco_round.sh $(OPENROAD) -no_init -no_splash -exit)
	$(call ECO_SPEF_CHECK,eco)
	$(call run,eco-extra,$(BUILD)/eco-extra,flow/eco_extra.sh $(OPENROAD) -no_init -no_splash -exit)
	$(call run,eco-finish,$(BUILD)/eco,FINISH_DB=$(BUILD_DIR)/eco/dfb.odb $(OPENROAD) -no_init -no_splash -exit flow/finish.tcl)

eco: $(BUILD)/eco/dfb.gds

# OWN CHECKS
# Tested by the shell, because sign-off writes the file within the same recipe
SPEF_IF_ANY = $$(test -f $(SLOW_SPEF) && echo $(abspath $(SLOW_SPEF)))
SKEW_CHECK = $(call run,skew,$(BUILD)/checks,SKEW_DB=$(BUILD_DIR)/eco/dfb.odb SKEW_SPEF=$(SPEF_IF_ANY) SKEW_REPORT=$(BUILD_DIR)/checks/clock_skew.rpt $(OPENROAD) -no_init -no_splash -exit scripts/clock_skew.tcl)
TRUNK_CHECK = $(call run,trunk,$(BUILD)/checks,TRUNK_DB=$(BUILD_DIR)/eco/dfb.odb TRUNK_REPORT=$(BUILD_DIR)/checks/trunk_rule.rpt $(OPENROAD) -no_init -no_splash -exit scripts/trunk_rule.tcl)
# Clock-pin transition at the slow corner on sign-off's parasitics, which
# only sign-off writes: without them the check fails
TRANSITION_CHECK = $(call run,transition,$(BUILD)/checks,TRANSITION_DB=$(BUILD_DIR)/eco/dfb.odb TRANSITION_SPEF=$(abspath $(SLOW_SPEF)) TRANSITION_REPORT=$(BUILD_DIR)/checks/clock_transition.rpt $(OPENROAD) -no_init -no_splash -exit scripts/clock_transition.tcl)
SCAN_CHECK = $(call run,scanchk,$(BUILD)/checks,python3 scripts/scan_shift.py --netlist $(BUILD_DIR)/eco/dfb.v --chains $(BUILD_DIR)/scan/chains.rpt --work $(BUILD_DIR)/checks/scan_shift)

skew: $(BUILD)/eco/dfb.gds
	$(SKEW_CHECK)

# The clock nets over the floorplan, for the run records
clock-picture: $(BUILD)/eco/dfb.gds
	$(call run,clock-picture,$(BUILD)/checks,$(OPENROAD) -no_init -no_splash -exit scripts/clock_picture.tcl)

trunk: $(BUILD)/eco/dfb.gds
	$(TRUNK_CHECK)

transition: $(BUILD)/eco/dfb.gds
	$(TRANSITION_CHECK)

scanchk: $(BUILD)/eco/dfb.gds
	$(SCAN_CHECK)

# SIGN-OFF
# The own checks run after sign-off, so skew is read from its parasitics, and
# each of them runs whatever the others gave.
signoff: $(BUILD)/eco/dfb.gds
	signoff run signoff/dfb.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); echo $$? > $(BUILD)/signoff.status
	$(MAKE) --no-print-directory -k skew trunk transition scanchk
	test "$$(cat $(BUILD)/signoff.status)" = 0

clean-backend:
	rm -rf $(BUILD)/scan $(BUILD)/cts $(BUILD)/groute $(BUILD)/route $(BUILD)/final $(BUILD)/eco1 $(BUILD)/eco2 $(BUILD)/eco3 $(BUILD)/eco4 $(BUILD)/eco-extra $(BUILD)/eco $(BUILD)/views $(BUILD)/checks

# HAND-OFF VIEWS
# Liberty and SPEF at each corner, each corner in a session of its own; LEF
# abstract and the func SDC with the slow corner, and the shift SDC in a
# slow-corner session of its own. The GDS and both netlists are copies of
# those that the ECO stage's finish step writes from its final database.
VIEW = $(call run,views-$(1),$(BUILD)/views,VIEW_CORNER=$(1) $(OPENROAD) -no_init -no_splash -exit flow/views.tcl)
VIEW_CHECK = $(call run,views-check-$(1),$(BUILD)/views/check,CHECK_CORNER=$(1) $(OPENROAD) -no_init -no_splash -exit scripts/views_check.tcl)

$(BUILD)/views/inputs.sha256: $(BUILD)/eco/dfb.gds flow/views.tcl $(BACKEND_SESSION) $(CONSTRAINTS) FORCE
	$(call stamp)

$(BUILD)/views/dfb.lef: $(BUILD)/views/inputs.sha256
	$(call VIEW,ss_100C_1v60)
	$(call VIEW,tt_025C_1v80)
	$(call VIEW,ff_n40C_1v95)
	$(call run,views-shift,$(BUILD)/views,VIEW_CORNER=ss_100C_1v60 VIEW_MODE=shift $(OPENROAD) -no_init -no_splash -exit flow/views.tcl)
	cp $(BUILD)/eco/dfb.gds $(BUILD)/eco/dfb.v $(BUILD)/eco/dfb_power.v $(BUILD)/views/

views: $(BUILD)/views/dfb.lef

# Reads every view back: LEF against the database, both netlists against
# its connectivity, each SPEF's annotation and filt_valid's arc in each model
views-check: $(BUILD)/views/dfb.lef
	$(call VIEW_CHECK,ss_100C_1v60)
	$(call VIEW_CHECK,tt_025C_1v80)
	$(call VIEW_CHECK,ff_n40C_1v95)
	$(call run,views-check-netlist,$(BUILD)/views/check,python3 scripts/netlist_check.py $(BUILD_DIR)/views/check/layout_connectivity.txt $(BUILD_DIR)/views/dfb.v --power $(BUILD_DIR)/views/dfb_power.v)
