# Own checks

.PHONY: own-checks check-selftest check-scan-tile check-scan-cluster check-reset-tile check-reset-cluster \
	check-reset-tile-netlist check-reset-cluster-netlist check-flat-timing check-targets-tile check-targets-cluster check-targets-eco \
	check-sram-ports check-spares-tile check-spares-cluster check-spares-eco

CHECKS := $(BUILD)/checks
CELL_MODELS := $(CHECKS)/cells.v
CHECK_TIMEOUT := 1800
comma := ,

# Layouts under check
# The placed layouts stand in until the final ones exist. Set CHECK_STAGE=6_final then, and point the
# timing inputs at sign-off's extracted parasitics. The chains are stitched at placement, whose log
# reports them.
CHECK_STAGE ?= 3_place
CHECK_TILE_NETLIST ?= $(CHECKS)/tile/$(CHECK_STAGE).v
CHECK_TILE_DEF ?= $(BUILD)/tile/$(CHECK_STAGE).def
CHECK_TILE_CHAINS ?= $(BUILD)/tile/3_place.log
CHECK_TILE_FLOORPLAN_LOG ?= $(BUILD)/tile/2_floorplan.log
CHECK_TILE_LEF ?= $(BUILD)/tile/tile.lef
CHECK_CLUSTER_NETLIST ?= $(CHECKS)/cluster/$(CHECK_STAGE).v
CHECK_CLUSTER_DEF ?= $(BUILD)/cluster/$(CHECK_STAGE).def
CHECK_CLUSTER_CHAINS ?= $(BUILD)/cluster/3_place.log

# Flat timing inputs
# Until extracted parasitics exist, estimates from the placement stand in at both corners.
TIMING_TILE_NETLIST ?= $(CHECK_TILE_NETLIST)
TIMING_TILE_SPEF_SS ?= $(CHECKS)/tile/$(CHECK_STAGE).spef
TIMING_TILE_SPEF_FF ?= $(CHECKS)/tile/$(CHECK_STAGE).spef
TIMING_CLUSTER_NETLIST ?= $(CHECK_CLUSTER_NETLIST)
TIMING_CLUSTER_SPEF_SS ?= $(CHECKS)/cluster/$(CHECK_STAGE).spef
TIMING_CLUSTER_SPEF_FF ?= $(CHECKS)/cluster/$(CHECK_STAGE).spef
TIMING_CLOCKS ?= $(if $(filter 3_place,$(CHECK_STAGE)),ideal,propagated)
TIMING_CLUSTER_SDC ?= constraints/cluster_func.sdc
TIMING_FLAVOURS ?= $(sort LVT $(TILE_FLAVOURS) $(CLUSTER_FLAVOURS))

own_checks := check-scan-tile check-scan-cluster check-reset-tile check-reset-cluster check-reset-tile-netlist \
	check-reset-cluster-netlist check-flat-timing check-targets-tile check-targets-cluster check-targets-eco check-sram-ports \
	check-spares-tile check-spares-cluster check-spares-eco

# Every own check on the current layouts, each run whatever the others gave
own-checks:
	@failed=; \
	for check in $(own_checks); do \
		echo "own checks: $$check"; \
		start=$$(date +%s); \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
		echo "own checks: $$check took $$(( $$(date +%s) - start )) s"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks: FAIL:$$failed"; exit 1; fi; \
	echo "own checks: PASS"

# Cell models for the simulator
$(CELL_MODELS): check/cell_models
	$(PYTHON) check/cell_models $@

# Netlist and estimated parasitics of a level
# The database is read as it stands, so that a check never starts the flow.
$(CHECKS)/%/$(CHECK_STAGE).v $(CHECKS)/%/$(CHECK_STAGE).spef: FORCE
	@mkdir -p $(@D)
	LAYOUT_DB=$(BUILD)/$*/$(CHECK_STAGE).odb NETLIST=$(CHECKS)/$*/$(CHECK_STAGE).v SPEF=$(CHECKS)/$*/$(CHECK_STAGE).spef \
		FLAVOURS='$(TIMING_FLAVOURS)' $(LAYOUT) -log $(CHECKS)/$*/export.log check/layout_export.tcl > /dev/null \
		|| { tail -5 $(CHECKS)/$*/export.log; exit 1; }

exported = $(filter $(CHECKS)/%,$(1))

# Scan shift through every chain
scan_shift = $(PYTHON) check/scan_shift --models $(CELL_MODELS) --simulator '$(SIMULATE)' --timeout $(CHECK_TIMEOUT)

check-scan-tile: $(CELL_MODELS) $(call exported,$(CHECK_TILE_NETLIST))
	$(scan_shift) --netlist $(CHECK_TILE_NETLIST) --report $(CHECK_TILE_CHAINS) \
		--bench tests/scan/tile_scan_tb.sv --work $(CHECKS)/tile

check-scan-cluster: $(CELL_MODELS) $(call exported,$(CHECK_TILE_NETLIST) $(CHECK_CLUSTER_NETLIST))
	$(scan_shift) --netlist $(CHECK_CLUSTER_NETLIST) --report $(CHECK_CLUSTER_CHAINS) \
		--block-netlist $(CHECK_TILE_NETLIST) --block-report $(CHECK_TILE_CHAINS) \
		--bench tests/scan/cluster_scan_tb.sv --work $(CHECKS)/cluster

# Four-state reset of the RTL and the netlists
reset_x = $(PYTHON) check/reset_x --models $(CELL_MODELS) --simulator '$(SIMULATE)' --timeout $(CHECK_TIMEOUT)

check-reset-tile: $(CELL_MODELS)
	$(reset_x) --design designs/tile.json --bench tests/reset/tile_reset_tb.sv --work $(CHECKS)/tile_rtl

RESET_CLUSTER_DESIGN ?= designs/cluster.json

check-reset-cluster: $(CELL_MODELS)
	$(reset_x) --design $(RESET_CLUSTER_DESIGN) --bench tests/reset/cluster_reset_tb.sv --work $(CHECKS)/cluster_rtl

check-reset-tile-netlist: $(CELL_MODELS) $(call exported,$(CHECK_TILE_NETLIST))
	$(reset_x) --netlist $(CHECK_TILE_NETLIST) --bench tests/reset/tile_reset_tb.sv --work $(CHECKS)/tile

check-reset-cluster-netlist: $(CELL_MODELS) $(call exported,$(CHECK_TILE_NETLIST) $(CHECK_CLUSTER_NETLIST))
	$(reset_x) --netlist $(CHECK_CLUSTER_NETLIST) --block-netlist $(CHECK_TILE_NETLIST) \
		--bench tests/reset/cluster_reset_tb.sv --work $(CHECKS)/cluster

# SRAM port checker on legal and conflicting accesses
# SRAM_PORT_CASE runs one case alone, which exits non-zero where it drives a conflict.
SRAM_PORT_CASE ?=

check-sram-ports: $(CELL_MODELS)
	$(PYTHON) check/sram_ports --models $(CELL_MODELS) --simulator '$(SIMULATE)' --timeout $(CHECK_TIMEOUT) \
		--work $(CHECKS)/sram_ports $(if $(SRAM_PORT_CASE),--case $(SRAM_PORT_CASE))

# Flat timing of both levels at the slow and fast corners, at both grades
TIMING_GRADES ?= standard fast
flat_timing = TILE_NETLIST=$(TIMING_TILE_NETLIST) CLUSTER_NETLIST=$(TIMING_CLUSTER_NETLIST) CLOCKS=$(TIMING_CLOCKS) CLUSTER_SDC=$(TIMING_CLUSTER_SDC) \
	FLAVOURS='$(TIMING_FLAVOURS)' timeout $(CHECK_TIMEOUT) $(LAYOUT)
timing_inputs = $(TIMING_TILE_NETLIST) $(TIMING_TILE_SPEF_SS) $(TIMING_TILE_SPEF_FF) \
	$(TIMING_CLUSTER_NETLIST) $(TIMING_CLUSTER_SPEF_SS) $(TIMING_CLUSTER_SPEF_FF)

check-flat-timing: $(sort $(call exported,$(timing_inputs)))
	@mkdir -p $(CHECKS)/timing
	@status=0; \
	for grade in $(TIMING_GRADES); do \
		for corner in SS FF; do \
			if [ $$corner = SS ]; then tile=$(TIMING_TILE_SPEF_SS); cluster=$(TIMING_CLUSTER_SPEF_SS); \
			else tile=$(TIMING_TILE_SPEF_FF); cluster=$(TIMING_CLUSTER_SPEF_FF); fi; \
			GRADE=$$grade CORNER=$$corner TILE_SPEF=$$tile CLUSTER_SPEF=$$cluster REPORT=$(CHECKS)/timing/paths_$${grade}_$$corner.txt \
				$(flat_timing) -log $(CHECKS)/timing/flat_$${grade}_$$corner.log check/flat_timing.tcl > /dev/null || status=1; \
			grep -h "^flat timing:" $(CHECKS)/timing/flat_$${grade}_$$corner.log; \
		done; \
	done; \
	exit $$status

# Targets that sign-off does not measure
check-targets-tile:
	$(PYTHON) check/targets tile $(CHECK_TILE_DEF) --floorplan-log $(CHECK_TILE_FLOORPLAN_LOG)

check-targets-cluster:
	$(PYTHON) check/targets cluster $(CHECK_CLUSTER_DEF) --tile-lef $(CHECK_TILE_LEF)

check-targets-eco:
	$(PYTHON) check/targets cluster_eco $(ECO)/6_final.def --tile-lef $(CHECK_TILE_LEF)

# Spare cell groups of each level
# The plan places a group within 25 um of every cell. The reach is measured to each kind's own cell,
# and a group spreads over 5.5 um of a row, so the bar adds half that width. The tile's groups keep off
# its centre column, which lies beyond the reach of every group, so its reach is held outside the
# column alone.
SPARES_TILE_GROUPS ?= 18
SPARES_CLUSTER_GROUPS ?= 27
SPARES_REACH ?= 27.75
spares_summary = ^FAIL\|^reach\|^used \|^spares: [0-9]* groups\|^spares: [0-9]* used\|^spares: PASS\|^spares: FAIL
spares = mkdir -p $(CHECKS)/$(1); $(PYTHON) check/spares $(2) --json $(CHECKS)/$(1)/spares.json > $(CHECKS)/$(1)/spares.log 2>&1; \
	status=$$?; grep -h "$(spares_summary)" $(CHECKS)/$(1)/spares.log; exit $$status

check-spares-tile:
	$(call spares,tile,$(CHECK_TILE_DEF) --groups $(SPARES_TILE_GROUPS) --centre-column --reach $(SPARES_REACH))

check-spares-cluster:
	$(call spares,cluster,$(CHECK_CLUSTER_DEF) --lef $(CHECK_TILE_LEF) --groups $(SPARES_CLUSTER_GROUPS) \
		--reach $(SPARES_REACH))

check-spares-eco:
	$(call spares,cluster_eco,$(BUILD)/cluster_eco/6_final.def --lef $(CHECK_TILE_LEF) \
		--same-as $(BUILD)/cluster/6_final.def --groups $(SPARES_CLUSTER_GROUPS) --reach $(SPARES_REACH))

# Each check on its bad input
# A self-test passes only when the check fails with the message that its planted fault should give.
SELFTEST := $(CHECKS)/selftest
expect_failure = if $(3) > $(SELFTEST)/$(1).log 2>&1; then \
		echo "selftest: FAIL, $(1) passed its bad input"; status=1; \
	elif grep -q "$(2)" $(SELFTEST)/$(1).log; then \
		echo "selftest: $(1) failed as expected: $$(grep -m1 "$(2)" $(SELFTEST)/$(1).log)"; \
	else \
		echo "selftest: FAIL, $(1) failed without \"$(2)\""; tail -5 $(SELFTEST)/$(1).log; status=1; \
	fi

selftest_timing = TILE_NETLIST=$(CHECKS)/tile/$(CHECK_STAGE).v CLUSTER_NETLIST=$(CHECKS)/cluster/$(CHECK_STAGE).v \
	CLUSTER_SPEF=$(CHECKS)/cluster/$(CHECK_STAGE).spef REPORT=$(SELFTEST)/paths.txt CLOCKS=ideal FLAVOURS='$(TIMING_FLAVOURS)' \
	timeout $(CHECK_TIMEOUT) $(LAYOUT) check/flat_timing.tcl
spares_case = $(PYTHON) check/spares --groups 2 --keep-out 9,3,12.5,5.5 --reach 10

# The cases with used spares have no reach bar, since a metal fix can take the only spare of a kind near a cell.
spares_used_case = $(PYTHON) check/spares --groups 2 --keep-out 9,3,12.5,5.5 --same-as tests/cases/spares_good.def

# Every "# planted: " line of a case must come back as a fault in its log
planted_faults = planted=$$(grep -c "^\# planted: " $(2)); \
	missed=$$(grep "^\# planted: " $(2) | cut -c12- | while IFS= read -r fault; do \
		grep -qxF "FAIL: $$fault" $(SELFTEST)/$(1).log || echo "$$fault;"; done); \
	if [ "$$planted" -gt 0 ] && [ -z "$$missed" ]; then echo "selftest: $(1) reported its $$planted planted faults"; \
	else echo "selftest: FAIL, $(1) missed planted faults: $$missed"; status=1; fi

check-selftest: $(CELL_MODELS) $(CHECKS)/tile/$(CHECK_STAGE).v $(CHECKS)/cluster/$(CHECK_STAGE).v \
		$(CHECKS)/cluster/$(CHECK_STAGE).spef
	@mkdir -p $(SELFTEST)
	@status=0; \
	$(call expect_failure,scan_shift,FAIL: chain 1$(comma) expected 4 shifts, \
		$(scan_shift) --netlist tests/cases/scan_skipped_flop.v --report tests/cases/scan_skipped_flop.log \
		--bench tests/scan/tile_scan_tb.sv --work $(SELFTEST)/scan); \
	$(call expect_failure,reset_x,link_ready unknown in, \
		$(reset_x) --rtl tests/cases/reset_unreset_ready.sv --bench tests/reset/tile_reset_tb.sv --work $(SELFTEST)/reset); \
	$(call expect_failure,flat_timing_foreign,FAIL$(comma) nets without parasitics, \
		CORNER=SS TILE_SPEF=tests/cases/flat_timing_foreign.spef $(selftest_timing)); \
	$(call expect_failure,flat_timing_missing,FAIL$(comma) missing, \
		CORNER=FF TILE_SPEF=$(SELFTEST)/absent.spef $(selftest_timing)); \
	$(call expect_failure,targets_tile,targets check: FAIL$(comma) 3 failed, \
		$(PYTHON) check/targets tile tests/cases/targets_tile.def --floorplan-log tests/cases/targets_tile_floorplan.log); \
	$(call expect_failure,targets_cluster,targets check: FAIL$(comma) 9 failed, \
		$(PYTHON) check/targets cluster tests/cases/targets_cluster.def --tile-lef tests/cases/targets_cluster_tile.lef); \
	if $(spares_case) tests/cases/spares_good.def > $(SELFTEST)/spares_good.log 2>&1; then \
		echo "selftest: spares passed its good input"; \
	else \
		echo "selftest: FAIL, spares failed its good input"; tail -5 $(SELFTEST)/spares_good.log; status=1; \
	fi; \
	$(call expect_failure,spares,spares: FAIL (9 faults), \
		$(spares_case) tests/cases/spares_bad.def); \
	$(call planted_faults,spares,tests/cases/spares_bad.def); \
	if $(spares_used_case) tests/cases/spares_used_good.def --used tests/cases/spares_used_good.txt \
			> $(SELFTEST)/spares_used_good.log 2>&1; then \
		echo "selftest: spares passed its good input with used spares"; \
	else \
		echo "selftest: FAIL, spares failed its good input with used spares"; tail -5 $(SELFTEST)/spares_used_good.log; \
		status=1; \
	fi; \
	expected=$$(grep -c "^# reported: " tests/cases/spares_used_good.def); \
	missed=$$(grep "^# reported: " tests/cases/spares_used_good.def | cut -c13- | while IFS= read -r line; do \
		grep -qxF "$$line" $(SELFTEST)/spares_used_good.log || echo "$$line;"; done); \
	if [ "$$expected" -gt 0 ] && [ -z "$$missed" ]; then echo "selftest: spares reported its $$expected used-spare lines"; \
	else echo "selftest: FAIL, spares missed used-spare lines: $$missed"; status=1; fi; \
	$(call expect_failure,spares_used,spares: FAIL (2 faults), \
		$(spares_used_case) tests/cases/spares_used_bad.def --used tests/cases/spares_used_bad.txt); \
	$(call planted_faults,spares_used,tests/cases/spares_used_bad.def); \
	if [ $$status = 0 ]; then echo "selftest: PASS, every check failed on its bad input"; else echo "selftest: FAIL"; fi; \
	exit $$status
