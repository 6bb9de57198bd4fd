BUILD ?= build
THREADS ?= 8
OPENROAD ?= openroad
YOSYS ?= yosys

BUILD_DIR := $(abspath $(BUILD))
RTL_FILES ?= $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else ls rtl/*.sv; fi)

# Layout pictures are drawn without a display
QT_QPA_PLATFORM := offscreen

export BUILD_DIR THREADS QT_QPA_PLATFORM

SESSION := flow/session.tcl flow/setup.tcl flow/settings.tcl constraints/grade.tcl
CONSTRAINTS := constraints/dfb_func.sdc constraints/dfb_shift.sdc

.DELETE_ON_ERROR:
.PHONY: all synth synth-lanes4 synth-area floorplan pdn place ci ci-place check-floorplan early xcheck cases clean FORCE

all: views check-floorplan

# INPUT STAMPS
# A stage runs again only when the content of its inputs changes. Each stamp
# holds their hashes and is rewritten only when that list differs.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# One step: its log in the given folder, its run time in times.txt.
define run
	@mkdir -p $(2)
	@echo "$(1): running, log in $(2)/$(1).log"
	@start=$$(date +%s); \
	if $(3) > $(2)/$(1).log 2>&1; then \
		echo "$(1) $$(( $$(date +%s) - start )) s" >> $(BUILD_DIR)/times.txt; \
	else \
		tail -n 30 $(2)/$(1).log; exit 1; \
	fi
endef

# SYNTHESIS
$(BUILD)/synth/inputs.sha256: $(RTL_FILES) flow/synth.tcl FORCE
	$(call stamp)

$(BUILD)/synth/dfb.v: $(BUILD)/synth/inputs.sha256
	$(call run,synth,$(BUILD)/synth,SYNTH_DIR=$(BUILD_DIR)/synth RTL_FILES="$(RTL_FILES)" LANES= $(YOSYS) -c flow/synth.tcl)

synth: $(BUILD)/synth/dfb.v

# Sizing record only: four lanes, not placed
$(BUILD)/synth-lanes4/inputs.sha256: $(RTL_FILES) flow/synth.tcl FORCE
	$(call stamp)

$(BUILD)/synth-lanes4/dfb.v: $(BUILD)/synth-lanes4/inputs.sha256
	$(call run,synth-lanes4,$(BUILD)/synth-lanes4,SYNTH_DIR=$(BUILD_DIR)/synth-lanes4 RTL_FILES="$(RTL_FILES)" LANES=4 $(YOSYS) -c flow/synth.tcl)

synth-lanes4: $(BUILD)/synth-lanes4/dfb.v

# Sizing record only: two lanes mapped for area
$(BUILD)/synth-area/inputs.sha256: $(RTL_FILES) scripts/area_cells.tcl flow/settings.tcl FORCE
	$(call stamp)

$(BUILD)/synth-area/stat.txt: $(BUILD)/synth-area/inputs.sha256
	$(call run,synth-area,$(BUILD)/synth-area,SYNTH_DIR=$(BUILD_DIR)/synth-area RTL_FILES="$(RTL_FILES)" $(YOSYS) -c scripts/area_cells.tcl)

synth-area: $(BUILD)/synth-area/stat.txt

# FLOORPLAN
$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/dfb.v flow/floorplan.tcl $(SESSION) $(CONSTRAINTS) FORCE
	$(call stamp)

$(BUILD)/floorplan/dfb.odb: $(BUILD)/floorplan/inputs.sha256
	$(call run,floorplan,$(BUILD)/floorplan,$(OPENROAD) -no_init -no_splash -exit flow/floorplan.tcl)

floorplan: $(BUILD)/floorplan/dfb.odb

# POWER GRID
$(BUILD)/pdn/inputs.sha256: $(BUILD)/floorplan/dfb.odb flow/pdn.tcl $(SESSION) FORCE
	$(call stamp)

$(BUILD)/pdn/dfb.odb: $(BUILD)/pdn/inputs.sha256
	$(call run,pdn,$(BUILD)/pdn,$(OPENROAD) -no_init -no_splash -exit flow/pdn.tcl)

pdn: $(BUILD)/pdn/dfb.odb

# PLACEMENT
$(BUILD)/place/inputs.sha256: $(BUILD)/pdn/dfb.odb flow/place.tcl $(SESSION) $(CONSTRAINTS) FORCE
	$(call stamp)

$(BUILD)/place/dfb.odb: $(BUILD)/place/inputs.sha256
	$(call run,place,$(BUILD)/place,$(OPENROAD) -no_init -no_splash -exit flow/place.tcl)

place: $(BUILD)/place/dfb.odb

# CI: through global placement, with the placement and floorplan checks
ci-place: $(BUILD)/pdn/dfb.odb
	$(call run,ci-place,$(BUILD)/place,PLACE_CI=1 $(OPENROAD) -no_init -no_splash -exit flow/place.tcl)
	$(call run,ci-check,$(BUILD)/place,CHECK_DB=$(BUILD_DIR)/place/global.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl)

check-floorplan: $(BUILD)/place/dfb.odb
	$(call run,check-floorplan,$(BUILD)/place,CHECK_DB=$(BUILD_DIR)/place/dfb.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl)

# SIGN-OFF, EARLY
early: $(BUILD)/place/dfb.odb
	signoff run signoff/dfb.toml --early $(BUILD)/place/dfb.odb

# FOUR-STATE CHECK
# No control output may be unknown after reset, with every register starting unknown
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
$(BUILD)/xcheck/sim: $(RTL_FILES) tests/xcheck/dfb_xcheck_tb.sv tb/models/*.v
	@mkdir -p $(@D)
	iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o $@ -s dfb_xcheck_tb $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v tb/models/*.v $(RTL_FILES) tests/xcheck/dfb_xcheck_tb.sv 2> $(@D)/build.log

xcheck: $(BUILD)/xcheck/sim
	vvp -n $< | tee $(BUILD)/xcheck/run.log
	@grep -q "^XCHECK PASS" $(BUILD)/xcheck/run.log

# TESTBENCH CASES
cases:
	/usr/bin/python3 model/gen_cases.py

# CI
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/xcheck $(BUILD)/synth $(BUILD)/synth-lanes4 $(BUILD)/lib $(BUILD)/floorplan $(BUILD)/pdn $(BUILD)/place $(BUILD)/times.txt

# BACK END
include flow/backend.mk
