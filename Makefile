# Cabourg-CRE

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/cabourg_cre.toml
SIGNOFF_JOBS ?= 4

.PHONY: ci ci-function ci-flow model cases bench mutants coverage xcheck formal test-formal formal-idle test-formal-idle

# Run what CI runs: the function checks beside the flow through placement
ci:
	$(MAKE) -j2 --output-sync=target ci-function ci-flow

ci-function: model bench mutants coverage xcheck formal

ci-flow: flow-check

# Check the reference model and the committed vectors
model:
	$(PYTHON) -m pytest -q model

# Regenerate the vectors that the testbench reads
cases:
	$(PYTHON) model/gen_cases.py

# Lock, design rules and every testbench run on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/coverage

# Four-state simulation of the reset
xcheck:
	bash tb/xcheck.sh

# Proofs that the neighbour stage never takes a held depth-line word and that
# no port shows left-column entry 30 written at every beat
formal:
	status=0; \
	scripts/depth_hold.sh || status=1; \
	scripts/left_column.sh || status=1; \
	exit $$status

# Each proof must pass and fail a broken copy
test-formal:
	status=0; \
	scripts/test_depth_hold.sh || status=1; \
	scripts/test_left_column.sh || status=1; \
	exit $$status

# Proofs that the idle-lane BIN gating leaves the ports of release 1.4 unchanged
# They read release 1.4's RTL from the repository's history, so CI, whose
# checkout need not hold it, leaves them out.
formal-idle:
	scripts/idle_lanes.sh

test-formal-idle:
	scripts/test_idle_lanes.sh

include flow/flow.mk
-include flow/backend.mk

# Worst setup slack of each pipeline stage, RD to RES
# The database is not made a prerequisite, so these targets never start a flow stage.
STAGE_DB ?= 3_4_dplace
.PHONY: stage-slack test-stage-slack
stage-slack: export STAGE_ODB := $(RESULTS)/$(STAGE_DB).odb
stage-slack: export STAGE_SDC := $(FLOW_SDC)
stage-slack: export STAGE_SPEF := $(STAGE_SPEF)
stage-slack: export STAGE_TABLE := $(REPORTS)/stage_slack_$(STAGE_DB).txt
stage-slack:
	@[ -f $(STAGE_ODB) ] || { echo "stage-slack: FAIL $(STAGE_ODB) is missing"; exit 1; }
	$(call run_stage,stage_slack)

# The stage check must fail a bound of 101% of the period on RD, and miss no stage for a reason other than the
# bound or a negative slack
test-stage-slack:
	@mkdir -p $(LOGS)
	@log=$(LOGS)/test_stage_slack.log; \
	echo "test-stage-slack: $(STAGE_DB) with a bound of 101% of the period"; \
	if $(MAKE) --no-print-directory stage-slack MIN_USE_PCT=101 STAGE_TABLE=$(REPORTS)/test_stage_slack.txt \
		> $$log 2>&1; then \
	  echo "FAIL: the stage check passed a bound of 101% of the period (see $$log)"; exit 1; \
	fi; \
	misses=$$(grep -c -E ' (under 101% of the period|negative slack)$$' $$log); \
	if grep '^MISS' $$log || ! grep -E '^RD .* under 101% of the period$$' $$log \
		|| ! grep "^FAIL: $$misses stages miss" $$log; then \
	  echo "FAIL: the stage check failed for another reason (see $$log)"; exit 1; \
	fi; \
	echo "PASS: the stage check fails a bound of 101% of the period, on $$misses stages"

# Scan shift simulation through every chain
# The database is not made a prerequisite, so these targets never start a flow stage.
SCAN_DB ?= $(RESULTS)/3_4_dplace.odb
SCAN_WORK ?= $(PROJECT_DIR)/build/scan
.PHONY: scan-shift test-scan-shift
scan-shift:
	FLOW_HOME=$(FLOW_HOME) SCAN_WORK=$(SCAN_WORK) scripts/scan_shift.sh $(SCAN_DB)

# The check must pass the real netlist and fail two broken copies
test-scan-shift:
	FLOW_HOME=$(FLOW_HOME) SCAN_WORK=$(SCAN_WORK) scripts/test_scan_shift.sh $(SCAN_DB)

# Four-state reset check of the final netlist
# The netlist is not made a prerequisite, so these targets never start a flow stage.
XCHECK_NETLIST ?= $(RESULTS)/6_final.v
.PHONY: netlist-xcheck test-netlist-xcheck
netlist-xcheck:
	FLOW_HOME=$(FLOW_HOME) tb/xcheck.sh $(XCHECK_NETLIST)

# The check must pass the real netlist and fail two broken copies
test-netlist-xcheck:
	FLOW_HOME=$(FLOW_HOME) scripts/test_netlist_xcheck.sh $(XCHECK_NETLIST)

# Release 1.5: release 1.4 rebuilt from its own commit, with the change of the RTL made in metal
# The base is built in a folder of its own at release 1.4's thread count, and its base layers must match
# the digest of run release-1.4e. The change file is then written again from this checkout's synthesized
# RTL and must equal eco/$(RELEASE_CHANGE).txt, which make meco builds, signs off and checks. The last
# step is the sign-off's release run of the change.
RELEASE_BASE_COMMIT := ca6181db87bb1af9a35a380176f6110d8945d580
RELEASE_BASE_THREADS := 8
RELEASE_BASE := $(abspath build/release-base)
RELEASE_BASE_RESULTS := $(RELEASE_BASE)/build/cabourg_cre/results
RELEASE_CHANGE := meco-3
RELEASE_TITLE := meco-3: BIN of lanes 6 and 7 stopped in pass 1, where they carry no candidate
RELEASE_MECO = MECO=$(RELEASE_CHANGE) MECO_BASE=$(RELEASE_BASE_RESULTS) \
	MECO_PLATFORM=$(RELEASE_BASE)/build/cabourg_cre/objects THREADS=$(RELEASE_BASE_THREADS)

.PHONY: release-base release
release-base:
	@if [ "$$(cat $(RELEASE_BASE)/commit.txt 2>/dev/null)" != "$(RELEASE_BASE_COMMIT)" ]; then \
		echo "== release-base: extracting commit $(RELEASE_BASE_COMMIT) into $(RELEASE_BASE)"; \
		rm -rf $(RELEASE_BASE) && mkdir -p $(RELEASE_BASE) && \
		git archive $(RELEASE_BASE_COMMIT) | tar -x -C $(RELEASE_BASE) && \
		echo $(RELEASE_BASE_COMMIT) > $(RELEASE_BASE)/commit.txt; \
	fi
	$(MAKE) -C $(RELEASE_BASE) final THREADS=$(RELEASE_BASE_THREADS)
	$(MAKE) base-layer-digest BASE_DIGEST_GDS=$(RELEASE_BASE_RESULTS)/6_final.gds

release: release-base
	$(MAKE) synth THREADS=$(RELEASE_BASE_THREADS)
	$(MAKE) meco-function-change $(RELEASE_MECO) MECO_FILE=$(abspath build/meco/$(RELEASE_CHANGE)/change.txt) \
		MECO_TITLE="$(RELEASE_TITLE)"
	@diff eco/$(RELEASE_CHANGE).txt build/meco/$(RELEASE_CHANGE)/change.txt \
		|| { echo "release: FAIL the change file written from this build differs from eco/$(RELEASE_CHANGE).txt"; exit 1; }
	$(MAKE) meco $(RELEASE_MECO) MECO_SYNTH=$(abspath build/cabourg_cre/results/1_2_yosys.v)
	signoff run signoff/cabourg_cre_meco.toml --release -D results=$(abspath build/meco/$(RELEASE_CHANGE)/results) \
		-D release=$(RELEASE_BASE_RESULTS) -j $(SIGNOFF_JOBS) --out build/signoff/release

# Rebuild to GDS, run the whole sign-off, then the project's own checks and the views of the final layout
# Every step runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves the figures.
.PHONY: signoff
signoff: final
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out build/signoff/full || status=1; \
	$(MAKE) --no-print-directory check-floorplan-final || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory clock-check || status=1; \
	$(MAKE) --no-print-directory vt-mix || status=1; \
	$(MAKE) --no-print-directory congestion-map || status=1; \
	$(MAKE) --no-print-directory clock-tree CLOCK_TREE_POWER=build/signoff/full/power/instances.tsv || status=1; \
	$(MAKE) --no-print-directory worst-paths || status=1; \
	$(MAKE) --no-print-directory routed-image || status=1; \
	$(MAKE) --no-print-directory floorplan-image || status=1; \
	$(MAKE) --no-print-directory stage-slack STAGE_DB=6_final STAGE_SPEF=$(RESULTS)/6_final.spef || status=1; \
	$(MAKE) --no-print-directory netlist-xcheck XCHECK_NETLIST=$(RESULTS)/6_final.v || status=1; \
	$(MAKE) --no-print-directory views VIEW_DB=$(RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory hold-causes || status=1; \
	$(MAKE) --no-print-directory power-causes || status=1; \
	$(MAKE) --no-print-directory formal || status=1; \
	exit $$status
