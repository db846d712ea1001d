# Cabourg-CRE back end

include $(FLOW_DIR)/backend_settings.mk

BACKEND_TCL := $(COMMON_TCL) $(FLOW_DIR)/scripts/4_corners.tcl
BACKEND_PLATFORM := $(OBJECTS)/backend_platform.tcl
CLOCK_CHECK := $(PROJECT_DIR)/scripts/clock_check.tcl

.PHONY: cts route eco final gds clock-check routed-image floorplan-image congestion-map clock-tree vt-mix hold-causes \
	power-causes test-power-causes test-backend-checks base-layer-check test-base-layer-check \
	base-layer-digest write-base-layer-digest test-base-layer-digest worst-paths

cts: $(RESULTS)/4_2_repair.odb
route: $(RESULTS)/5_3_fill.odb
eco: $(RESULTS)/5_4_eco.odb
final: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds

# Platform files for the corners, fill and stream-out
# ORFS resolves the corner lists from the same configuration as synthesis.
$(BACKEND_PLATFORM): $(STAMPS)/synth.hash
	@mkdir -p $(OBJECTS)
	$(ORFS) print-WC_NLDM_LIB_FILES print-BC_NLDM_LIB_FILES print-TC_NLDM_LIB_FILES print-ADDITIONAL_LIBS \
		print-GDS_FILES print-KLAYOUT_TECH_FILE print-RCX_RULES print-GDS_ALLOW_EMPTY print-UTILS_DIR \
		print-PYTHON_EXE print-KLAYOUT_CMD \
		| sed -n 's/^\([A-Z_]*\): \(.*\)/set ::env(\1) {\2}/p' > $@.new
	mv $@.new $@

# Clock tree
$(STAMPS)/cts.hash: $(RESULTS)/3_4_dplace.odb $(BACKEND_PLATFORM) FORCE
	$(call hash_inputs,cts,$< $(BACKEND_PLATFORM) $(BACKEND_TCL) $(FLOW_SDC) $(FLOW_DIR)/scripts/4_1_cts.tcl $(CLOCK_CHECK),\
		$(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_SIZES) $(CTS_TREE_SIZES) $(CTS_PARENT_LEAVES) $(CTS_PARENT_LOAD) \
		$(CTS_PORT_INPUTS) $(CTS_PORT_DEPTH) $(CTS_PORT_LEAD_LEVELS) $(CTS_PORT_REACH) $(CTS_PORT_BUFFER) $(CTS_PORT_BRANCH_LEAD) $(CTS_SINK_CLUSTER_SIZE) $(CTS_SINK_CLUSTER_DIAMETER) \
		$(CTS_DELAY_BUFFER) $(CTS_LEAF_DISTANCE) $(CTS_BALANCE_TOLERANCE) $(CTS_BALANCE_PASSES) $(SRAM_HOLD_TARGET) $(SRAM_SETUP_GUARD) \
		$(SRAM_OUTPUT_HOLD_GUARD) $(SRAM_SKEW_GUARD) $(CLOCK_SKEW_LIMIT) $(SCAN_CHAINS) $(SCAN_LINK_BUFFER_DISTANCE) \
		$(SCAN_LINK_BUFFER))

$(RESULTS)/4_1_cts.odb: $(STAMPS)/cts.hash
	$(call run_stage,4_1_cts)

# Timing repair after the tree
$(STAMPS)/repair.hash: $(RESULTS)/4_1_cts.odb $(BACKEND_PLATFORM) FORCE
	$(call hash_inputs,repair,$< $(BACKEND_PLATFORM) $(BACKEND_TCL) $(FLOW_SDC) $(FLOW_DIR)/scripts/4_2_repair.tcl,\
		$(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_BUFFER_CELLS) $(CLONE_REGISTERS) $(CLONE_FANOUT) $(CLONE_LOADS) $(SLEW_MARGIN) \
		$(SETUP_FLOP_CELLS))

$(RESULTS)/4_2_repair.odb: $(STAMPS)/repair.hash
	$(call run_stage,4_2_repair)

# Global route
$(STAMPS)/grt.hash: $(RESULTS)/4_2_repair.odb $(BACKEND_PLATFORM) FORCE
	$(call hash_inputs,grt,$< $(BACKEND_PLATFORM) $(BACKEND_TCL) $(FLOW_SDC) $(FLOW_DIR)/scripts/5_1_grt.tcl,\
		$(ROUTE_ADJUST_M2) $(ROUTE_ADJUST_M3) $(ROUTE_ADJUST_UPPER) $(ANTENNA_ITERATIONS) $(SETUP_MARGIN) $(HOLD_MARGIN) $(SLEW_MARGIN) \
		$(HOLD_BUFFER_CELLS) $(SETUP_FLOP_CELLS))

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.hash
	$(call run_stage,5_1_grt)

# Detailed route
$(STAMPS)/route.hash: $(RESULTS)/5_1_grt.odb $(BACKEND_PLATFORM) FORCE
	$(call hash_inputs,route,$< $(BACKEND_PLATFORM) $(BACKEND_TCL) $(FLOW_DIR)/scripts/5_2_route.tcl,\
		$(DETAILED_ROUTE_ITERATIONS) $(ANTENNA_ITERATIONS))

$(RESULTS)/5_2_route.odb: $(STAMPS)/route.hash
	$(call run_stage,5_2_route)

# Filler cells
$(STAMPS)/fill.hash: $(RESULTS)/5_2_route.odb $(BACKEND_PLATFORM) FORCE
	$(call hash_inputs,fill,$< $(BACKEND_PLATFORM) $(BACKEND_TCL) $(FLOW_DIR)/scripts/5_3_fill.tcl,$(FILLER_CELLS))

$(RESULTS)/5_3_fill.odb: $(STAMPS)/fill.hash
	$(call run_stage,5_3_fill)

# Hold and setup repair on the routed database
# The first session times the extracted layout and lists the Vt swaps, the second makes them.
$(STAMPS)/eco.hash: $(RESULTS)/5_3_fill.odb $(BACKEND_PLATFORM) FORCE
	$(call hash_inputs,eco,$< $(BACKEND_PLATFORM) $(BACKEND_TCL) $(FLOW_SDC) $(FLOW_DIR)/scripts/5_4_eco.tcl \
		$(FLOW_DIR)/scripts/5_4_eco_apply.tcl,$(ECO_HOLD_MARGIN) $(ECO_SETUP_GUARD) $(ECO_SETUP_MARGIN) $(ECO_HOLD_GUARD) \
		$(ECO_SETUP_PASSES))

$(RESULTS)/5_4_eco.odb: $(STAMPS)/eco.hash
	$(call run_stage,5_4_eco)
	$(call run_stage,5_4_eco_apply)

# Final database, views and timing
$(STAMPS)/final.hash: $(RESULTS)/5_4_eco.odb $(BACKEND_PLATFORM) FORCE
	$(call hash_inputs,final,$< $(BACKEND_PLATFORM) $(BACKEND_TCL) $(FLOW_SDC) $(FLOW_DIR)/scripts/6_final.tcl,)

$(RESULTS)/6_final.odb: $(STAMPS)/final.hash
	$(call run_stage,6_final)

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.sdc: $(RESULTS)/6_final.odb

# Stream-out
$(STAMPS)/gds.hash: $(RESULTS)/6_final.def $(BACKEND_PLATFORM) FORCE
	$(call hash_inputs,gds,$< $(BACKEND_PLATFORM) $(FLOW_DIR)/scripts/6_gds.tcl,)

gds: $(RESULTS)/6_final.gds
$(RESULTS)/6_final.gds: $(STAMPS)/gds.hash
	$(call run_stage,6_gds)

# Checks of the clock tree and the Vt mix
# Insertion and skew are judged at the slow corner and the clock-pin slew at the typical one.
CLOCK_DB ?= $(RESULTS)/6_final.odb
clock-check: $(CLOCK_DB)
	@mkdir -p $(LOGS)
	set -o pipefail; for corner in slow typical fast; do \
		env PROJECT_DIR=$(PROJECT_DIR) OBJECTS=$(OBJECTS) PLATFORM_FILE=$(OBJECTS)/platform.tcl \
			CLOCK_CHECK_ODB=$< CLOCK_CHECK_CORNER=$$corner $(OPENROAD) $(CLOCK_CHECK) \
			2>&1 | tee $(LOGS)/clock_check_$$corner.log || exit 1; \
	done

# Routed layout picture, signal layers M3 to M7
routed-image:
	env GDS=$(RESULTS)/6_final.gds IMAGE=$(REPORTS)/6_final.png LYP=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		QT_QPA_PLATFORM=offscreen klayout -zz -r $(FLOW_DIR)/scripts/gds_image.py

# Floorplan picture of the final database, cells coloured by unit
# The database is not made a prerequisite, so this target never starts a flow stage.
FLOORPLAN_DB ?= $(RESULTS)/6_final.odb
FLOORPLAN_MARKED ?=
floorplan-image:
	@rm -f $(REPORTS)/6_final_floorplan.png
	@[ -f $(FLOORPLAN_DB) ] || { echo "floorplan-image: FAIL $(FLOORPLAN_DB) is missing"; exit 1; }
	@mkdir -p $(OBJECTS) $(REPORTS) $(LOGS)
	@echo "== floorplan-image: $(FLOORPLAN_DB)"
	env ODB=$(FLOORPLAN_DB) BOXES=$(OBJECTS)/6_final_boxes.txt MARKED=$(FLOORPLAN_MARKED) \
		$(OPENROAD) $(FLOW_DIR)/scripts/save_image.tcl \
		2>&1 | tee $(LOGS)/floorplan_image.log
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/scripts/render_layout.py --floorplan $(OBJECTS)/6_final_boxes.txt \
		$(REPORTS)/6_final_floorplan.png

# Demand of the global routes, drawn from the database without making it a prerequisite
congestion-map:
	@mkdir -p $(OBJECTS) $(REPORTS)
	openroad -python -no_init -no_splash -exit $(PROJECT_DIR)/scripts/congestion_map.py \
		--odb $(RESULTS)/5_1_grt.odb --settings $(FLOW_DIR)/backend_settings.mk --grid $(OBJECTS)/5_1_congestion.txt
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/scripts/render_layout.py --congestion $(OBJECTS)/5_1_congestion.txt \
		$(REPORTS)/5_1_congestion.png

# Routed clock tree of the final database, its cells by level over the clock wires
# The database and its SPEF are taken as files, so this target never starts a flow stage. An empty
# CLOCK_TREE_SPEF times the tree on placement estimates. CLOCK_TREE_POWER may name the instance power
# of a sign-off run, which adds each level's power to the table.
CLOCK_TREE_ODB ?= $(RESULTS)/6_final.odb
CLOCK_TREE_SPEF ?= $(basename $(CLOCK_TREE_ODB)).spef
CLOCK_TREE_POWER ?=
CLOCK_TREE_CELLS := $(OBJECTS)/clock_tree_cells.tsv
CLOCK_TREE_WIRES := $(OBJECTS)/clock_tree_wires.txt
clock-tree:
	@for file in $(CLOCK_TREE_ODB) $(CLOCK_TREE_SPEF) $(CLOCK_TREE_POWER) $(OBJECTS)/platform.tcl $(BACKEND_PLATFORM); do \
		[ -f $$file ] || { echo "clock-tree: FAIL $$file is missing"; exit 1; }; \
	done
	@rm -f $(REPORTS)/clock_tree.txt $(REPORTS)/clock_tree.png $(CLOCK_TREE_CELLS) $(CLOCK_TREE_WIRES)
	@mkdir -p $(OBJECTS) $(REPORTS) $(LOGS)
	@echo "== clock-tree: levels and regions of $(CLOCK_TREE_ODB) at the slow corner"
	@start=$$(date +%s); log=$(LOGS)/clock_tree_table.log; \
	$(STAGE_ENV) CLOCK_TREE_ODB=$(CLOCK_TREE_ODB) CLOCK_TREE_SPEF=$(CLOCK_TREE_SPEF) CLOCK_TREE_CORNER=slow \
		CLOCK_TREE_REPORT=$(REPORTS)/clock_tree.txt CLOCK_TREE_CELLS=$(CLOCK_TREE_CELLS) CLOCK_TREE_POWER=$(CLOCK_TREE_POWER) \
		$(OPENROAD) $(PROJECT_DIR)/scripts/clock_tree_table.tcl > $$log 2>&1 \
		|| { tail -20 $$log; echo "clock-tree: FAIL table, see $$log"; exit 1; }; \
	if grep -E '^\[(WARNING|ERROR) (STA|ORD|ODB)-' $$log; then echo "clock-tree: FAIL warnings in $$log"; exit 1; fi; \
	grep '^clock_tree_table' $$log; \
	echo "== clock-tree: table took $$(( $$(date +%s) - start )) s"
	@echo "== clock-tree: routed clock wires"
	set -o pipefail; openroad -python -no_init -no_splash -exit $(PROJECT_DIR)/scripts/clock_tree_wires.py \
		--odb $(CLOCK_TREE_ODB) --cells $(CLOCK_TREE_CELLS) --wires $(CLOCK_TREE_WIRES) 2>&1 \
		| tee $(LOGS)/clock_tree_wires.log
	$(KLAYOUT_PYTHON) $(FLOW_DIR)/scripts/render_layout.py --clock-tree $(CLOCK_TREE_CELLS) $(CLOCK_TREE_WIRES) \
		$(REPORTS)/clock_tree.png

# Worst setup paths at SS with the clock arrival at both registers
# The database and its SPEF are taken as files, so this target never starts a flow stage.
PATHS_DB ?= $(RESULTS)/6_final.odb
PATHS_COUNT ?= 10
worst-paths:
	@mkdir -p $(REPORTS) $(LOGS)
	$(STAGE_ENV) PATHS_ODB=$(PATHS_DB) PATHS_SPEF=$(basename $(PATHS_DB)).spef \
		PATHS_COUNT=$(PATHS_COUNT) PATHS_REPORT=$(REPORTS)/worst_paths.txt \
		$(OPENROAD) $(PROJECT_DIR)/scripts/worst_paths.tcl > $(LOGS)/worst_paths.log 2>&1 \
		|| { tail -20 $(LOGS)/worst_paths.log; echo "worst-paths: FAIL"; exit 1; }
	@grep '^worst_paths' $(LOGS)/worst_paths.log
	@cat $(REPORTS)/worst_paths.txt

# Hold buffers of the final database by the cause of their paths at the fast corner
# The database and its SPEF are taken as files, so this target never starts a flow stage.
HOLD_DB ?= $(RESULTS)/6_final.odb
HOLD_TITLE ?= Hold buffers of $(notdir $(HOLD_DB)) by cause
hold-causes:
	@for file in $(HOLD_DB) $(basename $(HOLD_DB)).spef; do \
		[ -f $$file ] || { echo "hold-causes: FAIL $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(OBJECTS)/hold_causes $(REPORTS) $(LOGS)
	$(STAGE_ENV) HOLD_ODB=$(HOLD_DB) HOLD_SPEF=$(basename $(HOLD_DB)).spef HOLD_OUT=$(OBJECTS)/hold_causes \
		$(OPENROAD) $(PROJECT_DIR)/scripts/hold_causes.tcl > $(LOGS)/hold_causes.log 2>&1 \
		|| { tail -20 $(LOGS)/hold_causes.log; echo "hold-causes: FAIL"; exit 1; }
	python3 $(PROJECT_DIR)/scripts/hold_causes.py --buffers $(OBJECTS)/hold_causes/buffers.txt \
		--paths $(OBJECTS)/hold_causes/paths.json --margin $(HOLD_MARGIN) --title "$(HOLD_TITLE)" \
		--out $(REPORTS)/hold_causes.txt

# Power by class, unit, clock gate and SRAM port, from the power run of a sign-off and the database it read
# The total is held to the release's power target at TT on the sustained workload.
POWER_RUN ?= $(PROJECT_DIR)/build/signoff/full
POWER_LIMIT_MW ?= 58.6
POWER_TITLE ?= $(notdir $(POWER_RUN))
power-causes:
	@for file in $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/layout/final.odb; do \
		[ -f $$file ] || { echo "power-causes: FAIL $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(OBJECTS) $(REPORTS) $(LOGS)
	$(STAGE_ENV) POWER_ODB=$(POWER_RUN)/layout/final.odb POWER_LABELS=$(OBJECTS)/power_labels.tsv \
		$(OPENROAD) $(PROJECT_DIR)/scripts/power_units.tcl > $(LOGS)/power_units.log 2>&1 \
		|| { tail -20 $(LOGS)/power_units.log; echo "power-causes: FAIL"; exit 1; }
	python3 $(PROJECT_DIR)/scripts/power_causes.py --power $(POWER_RUN)/power --labels $(OBJECTS)/power_labels.tsv \
		--limits $(PROJECT_DIR)/signoff/cabourg_cre.limits.toml --title "$(POWER_TITLE)" \
		--json $(REPORTS)/power_causes.json --max-mw $(POWER_LIMIT_MW) | tee $(REPORTS)/power_causes.txt

# The power split must fail a limit that the run is over, and a power table cut short
test-power-causes:
	POWER_RUN=$(POWER_RUN) OBJECTS=$(OBJECTS) $(PROJECT_DIR)/scripts/test_power_causes.sh

vt-mix: $(RESULTS)/6_final.v
	python3 $(PROJECT_DIR)/scripts/vt_mix.py $<

test-backend-checks: $(RESULTS)/4_1_cts.odb
	env OBJECTS=$(OBJECTS) $(PROJECT_DIR)/scripts/test_clock_check.sh $<
	python3 $(PROJECT_DIR)/scripts/vt_mix.py --self-test

# Base layers of a metal-only ECO against the release
# Both GDS files are taken as given, so these targets never start a flow stage.
BASE_GDS ?= $(RESULTS)/6_final.gds
BASE_LAYER_REPORT ?= $(REPORTS)/base_layers.txt
base-layer-check:
	@[ -n "$(ECO_GDS)" ] || { echo "base-layer-check: FAIL ECO_GDS must name the ECO's GDS"; exit 1; }
	@mkdir -p $(dir $(BASE_LAYER_REPORT))
	$(KLAYOUT_PYTHON) $(PROJECT_DIR)/scripts/check_base_layers.py --reference $(BASE_GDS) --candidate $(ECO_GDS) \
		--top $(DESIGN) --threads 2 --report $(BASE_LAYER_REPORT)

# The base-layer check must fail a Vt swap and a cell moved by one site, and pass an added M3 rectangle
test-base-layer-check:
	PYTHON_EXE=$(KLAYOUT_PYTHON) $(PROJECT_DIR)/scripts/test_check_base_layers.sh $(BASE_GDS) $(BUILD)/base_layer_test

# Base layers of a GDS against the committed digest of release 1.4
# The digest stands in for release-1.4e's GDS, which is not kept with the repository.
BASE_DIGEST ?= $(PROJECT_DIR)/eco/release-1.4-base-layers.txt
BASE_DIGEST_GDS ?= $(RESULTS)/6_final.gds
BASE_DIGEST_REPORT ?= $(REPORTS)/base_layer_digest.txt
base-layer-digest:
	@mkdir -p $(dir $(BASE_DIGEST_REPORT))
	$(KLAYOUT_PYTHON) $(PROJECT_DIR)/scripts/base_layer_digest.py check --gds $(BASE_DIGEST_GDS) --digest $(BASE_DIGEST) \
		--top $(DESIGN) --threads 2 --report $(BASE_DIGEST_REPORT)

write-base-layer-digest:
	@[ -n "$(BASE_DIGEST_RUN)" ] || { echo "write-base-layer-digest: FAIL BASE_DIGEST_RUN must name the GDS's run"; exit 1; }
	$(KLAYOUT_PYTHON) $(PROJECT_DIR)/scripts/base_layer_digest.py write --gds $(BASE_DIGEST_GDS) --digest $(BASE_DIGEST) \
		--run $(BASE_DIGEST_RUN) --top $(DESIGN) --threads 2

# The digest must pass a renamed and flattened cell and an added M3 rectangle, and fail a cell moved by one site
# and an added Active rectangle
test-base-layer-digest:
	PYTHON_EXE=$(KLAYOUT_PYTHON) $(PROJECT_DIR)/scripts/test_base_layer_digest.sh $(BASE_DIGEST_GDS) $(BASE_DIGEST) \
		$(BUILD)/base_layer_digest_test

# Hand-off views
# The database and the netlist, SPEF, GDS and clone list of its build are taken as files, so this target
# never starts a flow stage. Each timing model is written in a session of its own. The stage table is
# timed at the slow corner with the function-mode SDC and the SPEF beside the database.
VIEWS ?= $(BUILD)/views
VIEW_DB ?= $(RESULTS)/6_final.odb
VIEW_STEM = $(basename $(VIEW_DB))
VIEW_CLONES ?= $(REPORTS)/4_2_clones.txt
VIEW_ENV = $(STAGE_ENV) VIEW_DB=$(VIEW_DB) VIEWS=$(VIEWS)

.PHONY: views test-views test-view-constraints
views:
	@for file in $(VIEW_DB) $(VIEW_STEM).v $(VIEW_STEM).spef $(VIEW_STEM).gds $(VIEW_CLONES) $(OBJECTS)/platform.tcl \
		$(BACKEND_PLATFORM); do \
		[ -f $$file ] || { echo "views: FAIL $$file is missing"; exit 1; }; \
	done
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS) $(LOGS)
	@echo "== views: $(VIEW_DB)"
	cp $(VIEW_STEM).gds $(VIEWS)/$(DESIGN).gds
	cp $(PROJECT_DIR)/constraints/$(DESIGN)_func.sdc $(PROJECT_DIR)/constraints/$(DESIGN)_shift.sdc $(VIEWS)/
# Rename any instance that shares its name with a net, as the scan-enable buffers of older stitch runs do
# Verilog readers reject such a netlist, and the SPEF reader takes the net's nodes for the instance's pins.
	python3 $(PROJECT_DIR)/scripts/view_netlist.py $(VIEW_STEM).v $(VIEW_STEM).spef \
		--netlist-out $(VIEWS)/$(DESIGN).v --spef-out $(VIEWS)/$(DESIGN).spef
	for mode in func shift; do \
		grep -v -E '^\s*set_driving_cell\b' $(PROJECT_DIR)/constraints/$(DESIGN)_$$mode.sdc \
			> $(OBJECTS)/$(DESIGN)_$${mode}_views.sdc; \
	done
	@start=$$(date +%s); \
	$(VIEW_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/7_abstract.tcl > $(LOGS)/7_abstract.log 2>&1 \
		|| { tail -20 $(LOGS)/7_abstract.log; echo "views: FAIL abstract LEF"; exit 1; }; \
	grep '^Wrote' $(LOGS)/7_abstract.log; \
	for mode in func shift; do \
		for corner in slow fast; do \
			log=$(LOGS)/7_timing_model_$${mode}_$$corner.log; \
			begin=$$(date +%s); \
			$(VIEW_ENV) VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_SDC=$(OBJECTS)/$(DESIGN)_$${mode}_views.sdc \
				$(OPENROAD) $(FLOW_DIR)/scripts/7_timing_model.tcl > $$log 2>&1 \
				|| { tail -20 $$log; echo "views: FAIL $$mode $$corner timing model"; exit 1; }; \
			grep -E '^(Read |Mean clock|No unconstrained|scan_en reaches|Wrote)' $$log; \
			if grep -E '^\[(WARNING|ERROR) (STA|ORD|ODB)-' $$log; then echo "views: FAIL warnings in $$log"; exit 1; fi; \
			echo "== views: $$mode $$corner timing model took $$(( $$(date +%s) - begin )) s"; \
		done; \
	done; \
	log=$(LOGS)/7_stage_slack.log; \
	begin=$$(date +%s); \
	$(VIEW_ENV) STAGE_ODB=$(VIEW_DB) STAGE_SDC=$(PROJECT_DIR)/constraints/$(DESIGN)_func.sdc \
		STAGE_SPEF=$(VIEW_STEM).spef STAGE_TABLE=$(VIEWS)/$(DESIGN)_stage_slack.txt \
		$(OPENROAD) $(FLOW_DIR)/scripts/stage_slack.tcl > $$log 2>&1 \
		|| { tail -20 $$log; echo "views: FAIL stage table"; exit 1; }; \
	if grep -E '^\[(WARNING|ERROR) (STA|ORD|ODB)-' $$log; then echo "views: FAIL warnings in $$log"; exit 1; fi; \
	grep -v '^\[INFO' $$log; \
	echo "== views: stage table took $$(( $$(date +%s) - begin )) s"; \
	log=$(LOGS)/7_clone_table.log; \
	begin=$$(date +%s); \
	openroad -python -no_init -no_splash -threads $(THREADS) -exit $(PROJECT_DIR)/scripts/clone_table.py \
		--odb $(VIEW_DB) --clones $(VIEW_CLONES) --netlist $(OBJECTS)/$(DESIGN)_clone_table.v \
		--out $(VIEWS)/$(DESIGN)_clones.txt > $$log 2>&1 \
		|| { tail -20 $$log; echo "views: FAIL clone table"; exit 1; }; \
	grep '^clone_table' $$log; \
	echo "== views: clone table took $$(( $$(date +%s) - begin )) s"; \
	echo "== views: openroad sessions took $$(( $$(date +%s) - start )) s"
	python3 $(PROJECT_DIR)/scripts/check_views.py $(VIEWS)
	@ls -l $(VIEWS)

# The view check must fail a LEF without one port, a turned pin direction, a slow model as the fast one,
# a shift model without the arcs of a scan port or of scan_en, and a stage table without its RD row
test-views:
	$(PROJECT_DIR)/scripts/test_check_views.sh $(VIEWS)

# The shift-mode timing model must stop on the SDC with scan_en held at 1, which unclocks every gated
# register, and on one that holds it at 0, which leaves every SE pin untimed
VIEW_TEST = $(BUILD)/views_constraints_test
test-view-constraints:
	@for file in $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(OBJECTS)/$(DESIGN)_shift_views.sdc; do \
		[ -f $$file ] || { echo "test-view-constraints: FAIL $$file is missing, run make views first"; exit 1; }; \
	done
	@rm -rf $(VIEW_TEST) && mkdir -p $(VIEW_TEST)
	@ln -s $(abspath $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef) $(VIEW_TEST)/
	@status=0; \
	for fault in held-scan-enable constant-scan-enable; do \
		sdc=$(VIEW_TEST)/$$fault.sdc; \
		cp $(OBJECTS)/$(DESIGN)_shift_views.sdc $$sdc; \
		case $$fault in \
			held-scan-enable) echo 'set_case_analysis 1 [get_ports scan_en]' >> $$sdc; \
				expected='unconstrained endpoints in shift mode';; \
			constant-scan-enable) echo 'set_case_analysis 0 [get_ports scan_en]' >> $$sdc; \
				expected='scan_en reaches 0 gates and 0 flops';; \
		esac; \
		echo "== test-view-constraints: $$fault"; \
		if $(VIEW_ENV) VIEWS=$(VIEW_TEST) VIEW_MODE=shift VIEW_CORNER=fast VIEW_SDC=$$sdc \
			$(OPENROAD) $(FLOW_DIR)/scripts/7_timing_model.tcl > $(VIEW_TEST)/$$fault.log 2>&1; then \
			echo "test-view-constraints: FAIL the $$fault SDC passed"; status=1; \
		elif ! grep -q "$$expected" $(VIEW_TEST)/$$fault.log; then \
			tail -5 $(VIEW_TEST)/$$fault.log; echo "test-view-constraints: FAIL the $$fault SDC failed for another reason"; status=1; \
		else \
			grep -E '^(Warning: There are|Error|\[ERROR)' $(VIEW_TEST)/$$fault.log | head -3; \
			echo "test-view-constraints: the $$fault SDC fails as expected"; \
		fi; \
	done; \
	[ $$status -eq 0 ] && echo "test-view-constraints: PASS"; exit $$status

# Metal-only ECO on a release's routed database
# MECO names the change file in eco/. The release's results and the platform files default to this
# checkout's build, and each change builds and signs off in folders of its own.
MECO_FILE ?= $(PROJECT_DIR)/eco/$(MECO).txt
MECO_BASE ?= $(RESULTS)
MECO_PLATFORM ?= $(OBJECTS)
MECO_BUILD ?= $(PROJECT_DIR)/build/meco/$(MECO)
MECO_SIGNOFF_OUT ?= build/signoff/$(MECO)
MECO_RESULTS = $(MECO_BUILD)/results
MECO_ENV = env PROJECT_DIR=$(PROJECT_DIR) BUILD=$(MECO_BUILD) RESULTS=$(MECO_RESULTS) REPORTS=$(MECO_BUILD)/reports \
	OBJECTS=$(MECO_BUILD)/objects PLATFORM_FILE=$(MECO_BUILD)/objects/platform.tcl THREADS=$(THREADS) \
	MECO_BASE=$(MECO_BASE) MECO_FILE=$(MECO_FILE) FINAL_INPUT_STAGE=8_meco

ifneq ($(filter meco meco-hold-change meco-function-change,$(MAKECMDGOALS)),)
ifeq ($(MECO),)
$(error $(filter meco meco-hold-change meco-function-change,$(MAKECMDGOALS)): name the change, as in make meco MECO=meco-1)
endif
endif

# Change file for hold: a spare buffer ahead of each endpoint under MECO_HOLD_BELOW ps at the fast corner
# in function mode, read from the release's database and the flow's final SPEF (scripts/meco_hold_change.tcl).
# It writes eco/$(MECO).txt, which is then committed with the settings that made it.
MECO_HOLD_BELOW ?= 3.2
MECO_HOLD_REACH ?= 20
MECO_HOLD_SETUP_GUARD ?= 200
.PHONY: meco-hold-change
meco-hold-change:
	@mkdir -p $(MECO_BUILD)/logs $(MECO_BUILD)/reports
	set -o pipefail; env PROJECT_DIR=$(PROJECT_DIR) OBJECTS=$(MECO_PLATFORM) PLATFORM_FILE=$(MECO_PLATFORM)/platform.tcl \
		RESULTS=$(MECO_BASE) REPORTS=$(MECO_BUILD)/reports THREADS=$(THREADS) MECO=$(MECO) \
		MECO_HOLD_ODB=$(MECO_BASE)/6_final.odb MECO_HOLD_SPEF=$(MECO_BASE)/6_final.spef MECO_HOLD_OUT=$(MECO_FILE) \
		MECO_HOLD_BELOW=$(MECO_HOLD_BELOW) MECO_HOLD_REACH=$(MECO_HOLD_REACH) MECO_HOLD_SETUP_GUARD=$(MECO_HOLD_SETUP_GUARD) \
		$(OPENROAD) $(PROJECT_DIR)/scripts/meco_hold_change.tcl 2>&1 | tee $(MECO_BUILD)/logs/meco_hold_change.log
	@grep -q '^meco_hold_change: [0-9]* endpoints' $(MECO_BUILD)/logs/meco_hold_change.log \
		|| { echo "meco-hold-change: FAIL, see $(MECO_BUILD)/logs/meco_hold_change.log"; exit 1; }

# Change file for a change of the RTL: the cones of the endpoints whose function differs between the
# release's synthesized netlist and MECO_NEW_NETLIST, built on the release's free spares
# (scripts/meco_function_change.py). It writes MECO_FILE, which is then committed as written.
MECO_NEW_NETLIST ?= $(RESULTS)/1_2_yosys.v
MECO_FUNCTION_REACH ?= 20
MECO_TITLE ?= $(MECO): a change of the RTL
.PHONY: meco-function-change
meco-function-change:
	@mkdir -p $(MECO_BUILD)/logs
	set -o pipefail; openroad -python -no_init -no_splash -threads $(THREADS) -exit \
		$(PROJECT_DIR)/scripts/meco_function_change.py --odb $(MECO_BASE)/6_final.odb \
		--release-netlist $(MECO_BASE)/1_2_yosys.v --new-netlist $(MECO_NEW_NETLIST) \
		--platform $(MECO_PLATFORM)/platform.tcl --out $(MECO_FILE) --name $(subst -,_,$(MECO)) \
		--title "$(MECO_TITLE)" --reach $(MECO_FUNCTION_REACH) 2>&1 | tee $(MECO_BUILD)/logs/meco_function_change.log
	@grep -q '^meco_function_change: .* written to' $(MECO_BUILD)/logs/meco_function_change.log \
		|| { echo "meco-function-change: FAIL, see $(MECO_BUILD)/logs/meco_function_change.log"; exit 1; }

# A stage that fails removes its target, so that the next run repeats it.
define run_meco_stage
	@mkdir -p $(MECO_BUILD)/logs $(MECO_BUILD)/reports
	@echo "== meco $(MECO) $(1): $(FLOW_DIR)/scripts/$(1).tcl"
	@set -o pipefail; start=$$(date +%s); \
	$(MECO_ENV) $(OPENROAD) $(FLOW_DIR)/scripts/$(1).tcl 2>&1 | tee $(MECO_BUILD)/logs/$(1).log \
		|| { rm -f $@; echo "== meco $(MECO) $(1): FAIL, see $(MECO_BUILD)/logs/$(1).log"; exit 1; }; \
	echo "== meco $(MECO) $(1): $$(( $$(date +%s) - start )) s" | tee -a $(MECO_BUILD)/logs/$(1).log
endef

# A change of the function names the synthesized netlist of its RTL, which sign-off then proves the
# layout against. A change of buffering keeps the release's.
MECO_SYNTH ?= $(MECO_BASE)/1_2_yosys.v

$(MECO_BUILD)/stamps/meco.hash: FORCE
	@for file in $(MECO_FILE) $(MECO_BASE)/6_final.odb $(MECO_BASE)/6_final.gds $(MECO_SYNTH) \
		$(MECO_PLATFORM)/platform.tcl $(MECO_PLATFORM)/backend_platform.tcl; do \
		[ -f $$file ] || { echo "meco: FAIL $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(@D)
	$(call hash_inputs,meco,$(MECO_FILE) $(MECO_BASE)/6_final.odb $(MECO_SYNTH) $(MECO_PLATFORM)/platform.tcl \
		$(MECO_PLATFORM)/backend_platform.tcl $(BACKEND_TCL) $(FLOW_SDC) $(FLOW_DIR)/scripts/8_meco.tcl,\
		$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(MIN_CLK_ROUTING_LAYER) $(ROUTE_ADJUST_M2) $(ROUTE_ADJUST_M3) \
		$(ROUTE_ADJUST_UPPER) $(DETAILED_ROUTE_ITERATIONS) $(FILLER_CELLS))

# Start from an empty results folder with the synthesized netlist that sign-off reads
$(MECO_RESULTS)/8_meco.odb: $(MECO_BUILD)/stamps/meco.hash
	rm -rf $(MECO_RESULTS)
	mkdir -p $(MECO_RESULTS) $(MECO_BUILD)/objects
	cp $(MECO_PLATFORM)/platform.tcl $(MECO_PLATFORM)/backend_platform.tcl $(MECO_BUILD)/objects/
	cp $(MECO_SYNTH) $(MECO_RESULTS)/1_2_yosys.v
	$(call run_meco_stage,8_meco)

$(MECO_RESULTS)/6_final.odb: $(MECO_RESULTS)/8_meco.odb $(FLOW_DIR)/scripts/6_final.tcl
	$(call run_meco_stage,6_final)

$(MECO_RESULTS)/6_final.gds: $(MECO_RESULTS)/6_final.odb $(FLOW_DIR)/scripts/6_gds.tcl
	$(call run_meco_stage,6_gds)

# Compare the base layers with the release's GDS, sign off, then run the project's own checks
# The checks read the ECO's results and write into its build folder, so the release's build stays as it
# is. The views take the clone list of the release, because the ECO stage clones nothing.
# Every step runs even when an earlier one fails, and the target fails if any did.
MECO_CLONES ?= $(abspath $(MECO_BASE)/../reports/4_2_clones.txt)
MECO_CHECK = $(MAKE) --no-print-directory -C $(PROJECT_DIR) LOGS=$(MECO_BUILD)/logs REPORTS=$(MECO_BUILD)/reports \
	OBJECTS=$(MECO_BUILD)/objects

.PHONY: meco
meco: $(MECO_RESULTS)/6_final.gds
	@status=0; \
	echo "== meco $(MECO): base layers against $(MECO_BASE)/6_final.gds"; \
	$(MAKE) --no-print-directory base-layer-check BASE_GDS=$(MECO_BASE)/6_final.gds \
		ECO_GDS=$(MECO_RESULTS)/6_final.gds BASE_LAYER_REPORT=$(MECO_BUILD)/reports/base_layers.txt || status=1; \
	echo "== meco $(MECO): sign-off into $(MECO_SIGNOFF_OUT)"; \
	(cd $(PROJECT_DIR) && signoff run signoff/$(DESIGN)_meco.toml -D results=$(MECO_RESULTS) \
		-D release=$(MECO_BASE) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(MECO_SIGNOFF_OUT)) || status=1; \
	echo "== meco $(MECO): floorplan and spares against $(MECO_BASE)/3_4_dplace.odb"; \
	$(MECO_CHECK) check-floorplan-final FLOORPLAN_CHECK_DB=$(MECO_RESULTS)/6_final.odb \
		FLOORPLAN_SPARES_FROM=$(MECO_BASE)/3_4_dplace.odb FLOORPLAN_ECO=$(MECO_FILE) 2>&1 \
		| tee $(MECO_BUILD)/logs/check_floorplan.log || status=1; \
	echo "== meco $(MECO): scan shift"; \
	$(MECO_CHECK) scan-shift SCAN_DB=$(MECO_RESULTS)/6_final.odb SCAN_WORK=$(MECO_BUILD)/scan 2>&1 \
		| tee $(MECO_BUILD)/logs/scan_shift.log || status=1; \
	echo "== meco $(MECO): clock check"; \
	$(MECO_CHECK) clock-check CLOCK_DB=$(MECO_RESULTS)/6_final.odb || status=1; \
	echo "== meco $(MECO): views with the clone list $(MECO_CLONES)"; \
	$(MECO_CHECK) views VIEW_DB=$(MECO_RESULTS)/6_final.odb VIEWS=$(MECO_BUILD)/views VIEW_CLONES=$(MECO_CLONES) 2>&1 \
		| tee $(MECO_BUILD)/logs/views.log || status=1; \
	echo "== meco $(MECO): hold causes"; \
	$(MECO_CHECK) hold-causes HOLD_DB=$(MECO_RESULTS)/6_final.odb || status=1; \
	echo "== meco $(MECO): power causes of $(MECO_SIGNOFF_OUT)"; \
	$(MECO_CHECK) power-causes POWER_RUN=$(abspath $(MECO_SIGNOFF_OUT)) POWER_TITLE=$(MECO) || status=1; \
	exit $$status
