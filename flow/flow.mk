# Cabourg-CRE implementation flow

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
THREADS := 8
SHELL := /bin/bash
DESIGN := cabourg_cre

# Build area
# STUB=1 runs the flow on the stand-in netlist under build/flow, which is never committed.
ifeq ($(STUB),1)
BUILD := $(PROJECT_DIR)/build/flow/$(DESIGN)
SYNTH_SOURCES := $(PROJECT_DIR)/build/flow/stub/cabourg_cre_stub.sv
else
BUILD := $(PROJECT_DIR)/build/$(DESIGN)
SYNTH_SOURCES := $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/design.json))
endif
RESULTS := $(BUILD)/results
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
OBJECTS := $(BUILD)/objects
STAMPS := $(BUILD)/stamps

include $(FLOW_DIR)/settings.mk

# Synthesis through ORFS
# The platform sets DONT_USE_CELLS itself, so the full list goes on the command line.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ORFS := env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk \
	VERILOG_FILES="$(SYNTH_SOURCES)" \
	DONT_USE_CELLS="$(ORFS_DONT_USE)" \
	NUM_CORES=$(THREADS) \
	WORK_HOME=$(BUILD) RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) \
	REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(OBJECTS)

# Stage runner
# Each stage gets the platform files that ORFS resolved and the settings of settings.mk.
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
STAGE_ENV = env PROJECT_DIR=$(PROJECT_DIR) BUILD=$(BUILD) RESULTS=$(RESULTS) REPORTS=$(REPORTS) \
	OBJECTS=$(OBJECTS) PLATFORM_FILE=$(OBJECTS)/platform.tcl THREADS=$(THREADS)
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "== $(1): $(FLOW_DIR)/scripts/$(1).tcl"
	@set -o pipefail; start=$$(date +%s); \
	$(STAGE_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log && \
	echo "== $(1): $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/$(1).log
endef

# Content stamps
# A stage reruns when the hash of its inputs changes, not when their dates do. The stamp is only
# rewritten when the hash differs, so make sees an unchanged date otherwise.
define hash_inputs
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2) | sed 's| .*/| |'; printf '%s\n' $(3); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "== $(1): inputs changed"; fi
endef

COMMON_TCL := $(FLOW_DIR)/scripts/flow_utils.tcl $(FLOW_DIR)/settings.mk
FLOW_SDC := $(PROJECT_DIR)/constraints/cabourg_cre_flow.sdc

.PHONY: FORCE synth floorplan pdn place report image flow-check check-floorplan check-floorplan-final early clean-flow
FORCE:

synth: $(RESULTS)/1_2_yosys.v
floorplan: $(RESULTS)/2_1_floorplan.odb
pdn: $(RESULTS)/2_2_pdn.odb
place: $(RESULTS)/3_4_dplace.odb
report: $(REPORTS)/3_5_report.rpt image
image: $(BUILD)/$(DESIGN)_placed.png

# Synthesis
$(STAMPS)/synth.hash: FORCE
	$(call hash_inputs,synth,$(SYNTH_SOURCES) $(FLOW_DIR)/config.mk $(FLOW_SDC),$(ORFS_DONT_USE))

$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.hash
	@mkdir -p $(LOGS)
	$(ORFS) clean_synth
	@start=$$(date +%s); $(ORFS) synth && echo "== synth: $$(( $$(date +%s) - start )) s" | tee $(LOGS)/synth_time.log

# Platform files as ORFS resolves them
$(OBJECTS)/platform.tcl: $(STAMPS)/synth.hash
	@mkdir -p $(OBJECTS)
	$(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS print-LIB_FILES print-TAP_CELL_NAME \
		print-PLATFORM_DIR print-MAKE_TRACKS print-SET_RC_TCL print-DONT_USE_CELLS \
		| sed -n 's/^\([A-Z_]*\): \(.*\)/set ::env(\1) {\2}/p' > $@.new
	mv $@.new $@

# Floorplan
$(STAMPS)/floorplan.hash: $(RESULTS)/1_2_yosys.v $(OBJECTS)/platform.tcl FORCE
	$(call hash_inputs,floorplan,$(filter-out FORCE,$^) $(COMMON_TCL) $(FLOW_SDC) $(FLOW_DIR)/scripts/2_1_floorplan.tcl,)

$(RESULTS)/2_1_floorplan.odb: $(STAMPS)/floorplan.hash
	$(call run_stage,2_1_floorplan)

# Power grid
$(STAMPS)/pdn.hash: $(RESULTS)/2_1_floorplan.odb FORCE
	$(call hash_inputs,pdn,$< $(COMMON_TCL) $(FLOW_DIR)/scripts/2_2_pdn.tcl,)

$(RESULTS)/2_2_pdn.odb: $(STAMPS)/pdn.hash
	$(call run_stage,2_2_pdn)

# Scan flops
$(STAMPS)/scan.hash: $(RESULTS)/2_2_pdn.odb FORCE
	$(call hash_inputs,scan,$< $(COMMON_TCL) $(FLOW_DIR)/scripts/3_1_scan.tcl,)

$(RESULTS)/3_1_scan.odb: $(STAMPS)/scan.hash
	$(call run_stage,3_1_scan)

# Global placement
$(STAMPS)/gplace.hash: $(RESULTS)/3_1_scan.odb FORCE
	$(call hash_inputs,gplace,$< $(COMMON_TCL) $(FLOW_SDC) $(FLOW_DIR)/scripts/3_2_gplace.tcl,)

$(RESULTS)/3_2_gplace.odb: $(STAMPS)/gplace.hash
	$(call run_stage,3_2_gplace)

# Scan chains
$(STAMPS)/stitch.hash: $(RESULTS)/3_2_gplace.odb FORCE
	$(call hash_inputs,stitch,$< $(COMMON_TCL) $(FLOW_DIR)/scripts/3_3_stitch.tcl,)

$(RESULTS)/3_3_stitch.odb: $(STAMPS)/stitch.hash
	$(call run_stage,3_3_stitch)

# Detailed placement
$(STAMPS)/dplace.hash: $(RESULTS)/3_3_stitch.odb FORCE
	$(call hash_inputs,dplace,$< $(COMMON_TCL) $(FLOW_SDC) $(FLOW_DIR)/scripts/3_4_dplace.tcl $(FLOW_DIR)/scripts/unit_labels.tcl,)

$(RESULTS)/3_4_dplace.odb: $(STAMPS)/dplace.hash
	$(call run_stage,3_4_dplace)

# Placed timing
$(STAMPS)/report.hash: $(RESULTS)/3_4_dplace.odb FORCE
	$(call hash_inputs,report,$< $(COMMON_TCL) $(FLOW_SDC) $(FLOW_DIR)/scripts/3_5_report.tcl,)

$(REPORTS)/3_5_report.rpt: $(STAMPS)/report.hash
	$(call run_stage,3_5_report)

# Layout picture
# OpenROAD's save_image needs a display, so the boxes are drawn by KLayout instead.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(BUILD)/$(DESIGN)_placed.png: $(RESULTS)/3_4_dplace.odb $(FLOW_DIR)/scripts/save_image.tcl $(FLOW_DIR)/scripts/render_layout.py
	@echo "== image: $@"
	env ODB=$< BOXES=$(OBJECTS)/placed_boxes.txt $(OPENROAD) $(FLOW_DIR)/scripts/save_image.tcl > $(LOGS)/save_image.log
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/scripts/render_layout.py $(OBJECTS)/placed_boxes.txt $@

# Checks
check-floorplan: $(RESULTS)/3_4_dplace.odb
	openroad -python -no_init -no_splash -exit $(PROJECT_DIR)/scripts/check_floorplan.py \
		--odb $< --settings $(FLOW_DIR)/settings.mk

# The routed database is not made a prerequisite, so this target never starts a flow stage.
# FLOORPLAN_ECO names the change file of a metal-only ECO, whose released spares may work as logic.
FLOORPLAN_CHECK_DB ?= $(RESULTS)/6_final.odb
FLOORPLAN_SPARES_FROM ?= $(RESULTS)/3_4_dplace.odb
FLOORPLAN_ECO ?=
check-floorplan-final:
	@for file in $(FLOORPLAN_CHECK_DB) $(FLOORPLAN_SPARES_FROM) $(FLOORPLAN_ECO); do \
		[ -f $$file ] || { echo "check-floorplan-final: FAIL $$file is missing"; exit 1; }; \
	done
	openroad -python -no_init -no_splash -exit $(PROJECT_DIR)/scripts/check_floorplan.py \
		--odb $(FLOORPLAN_CHECK_DB) --settings $(FLOW_DIR)/settings.mk --final \
		--spares-from $(FLOORPLAN_SPARES_FROM) $(if $(FLOORPLAN_ECO),--eco $(FLOORPLAN_ECO))

early: $(RESULTS)/3_4_dplace.odb
	cd $(PROJECT_DIR) && signoff run signoff/$(DESIGN).toml --early $< --out $(PROJECT_DIR)/build/signoff-early

# CI: the flow through placement with its own checks, the floorplan check and its test, and the early sign-off
flow-check: place
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk check-floorplan STUB=$(STUB)
	$(PROJECT_DIR)/scripts/test_check_floorplan.sh $(RESULTS)/3_4_dplace.odb
	$(MAKE) --no-print-directory -f $(FLOW_DIR)/flow.mk early STUB=$(STUB)

clean-flow:
	rm -rf $(BUILD)
