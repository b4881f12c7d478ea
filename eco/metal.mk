# Metal-only revisions

.PHONY: bench-metal metal-layers metal-paths metal-source synth-metal metal-cluster metal-cluster-eco views-cluster_metal views-cluster_eco_metal \
	equivalence-cluster-metal equivalence-cluster-eco-metal check-views-metal own-checks-metal check-metal-bench-fails \
	check-error-enable-faults

# Patched copy of the RTL, model and bench
# The frozen sources stay as they are, so that make rebuilds the base revisions from them, and the
# metal revisions read this copy alone.
METAL := $(BUILD)/metal
METAL_SOURCE := $(METAL)/source
METAL_PATCHES := eco/error_enable_rtl.patch eco/error_enable_model.patch eco/error_enable_bench.patch
METAL_RTL := $(addprefix $(METAL_SOURCE)/,$(CLUSTER_RTL))
metal_originals := $(CLUSTER_RTL) $(sort $(wildcard model/*.sv tb/cluster/*.sv tb/common/*.sv tb/macros/*.sv))

$(METAL)/source.stamp: FORCE
	$(call stamp,$(metal_originals) $(METAL_PATCHES),)

$(METAL)/source.done: $(METAL)/source.stamp
	@rm -rf $(METAL_SOURCE) && mkdir -p $(METAL_SOURCE)
	@cp -r rtl model tb $(METAL_SOURCE)/
	@for patch in $(METAL_PATCHES); do \
		patch -s -p1 -d $(METAL_SOURCE) < $$patch || { echo "metal: $$patch does not apply"; exit 1; }; \
		echo "metal: applied $$patch to $(METAL_SOURCE)"; \
	done
	@touch $@

metal-source: $(METAL)/source.done

# Synthesis of the patched RTL, the reference of the equivalence checks
$(METAL)/1_synth.stamp: $(METAL)/source.done FORCE
	$(call stamp,$(METAL_RTL) $(CLUSTER_SDC) $(SYNTHESIS_SCRIPT) flow/lib/kit.tcl,FLAVOURS=$(CLUSTER_FLAVOURS))

$(METAL)/1_synth.v: $(METAL)/1_synth.stamp
	$(call synthesize,top npu_cluster files "$(METAL_RTL)" sdc $(CLUSTER_SDC) netlist $@ reports $(METAL)/synthesis \
		flavours "$(CLUSTER_FLAVOURS)" resets "rst_core_n rst_safety_n" blackboxes npu_tile) > $(METAL)/1_synth.log 2>&1 \
		|| { tail -20 $(METAL)/1_synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst slack" $(METAL)/synthesis/synthesis.txt

synth-metal: $(METAL)/1_synth.v

# One metal revision on the routed database of its start
# $(call metal_revision,NAME,START_FOLDER,FUNCTIONAL_SDC,TARGET)
metal_layout = FLAVOURS='$(CLUSTER_FLAVOURS)' TILE_LEF=$(TILE_LEF) TILE_GDS=$(TILE_GDS) $(LAYOUT)

define metal_revision
$(BUILD)/$(1)/0_start.def: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $(2)/6_final.def $$@

$(BUILD)/$(1)/3_spliced.stamp: $(BUILD)/$(1)/0_start.def FORCE
	$$(call stamp,$(BUILD)/$(1)/0_start.def $(TILE_LEF) eco/cluster_metal.tcl $(flow_library),FLAVOURS=$(CLUSTER_FLAVOURS))

$(BUILD)/$(1)/3_spliced.def: $(BUILD)/$(1)/3_spliced.stamp
	BUILD_DIR=$(BUILD)/$(1) $$(metal_layout) -log $(BUILD)/$(1)/3_spliced.log eco/cluster_metal.tcl > /dev/null \
		|| { grep -h "^metal:\|^check failed" $(BUILD)/$(1)/3_spliced.log; tail -5 $(BUILD)/$(1)/3_spliced.log; exit 1; }
	@grep -h "^metal:" $(BUILD)/$(1)/3_spliced.log

$(BUILD)/$(1)/spares_used.txt: $(BUILD)/$(1)/3_spliced.def ;

$(BUILD)/$(1)/6_final.stamp: $(BUILD)/$(1)/3_spliced.def $(TILE_GDS) FORCE
	$$(call stamp,$(BUILD)/$(1)/3_spliced.stamp $(TILE_GDS) $(TILE_LEF) eco/cluster_metal_finish.tcl $(flow_library),FLAVOURS=$(CLUSTER_FLAVOURS))

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/6_final.stamp
	BUILD_DIR=$(BUILD)/$(1) $$(metal_layout) -log $(BUILD)/$(1)/6_final.log eco/cluster_metal_finish.tcl > /dev/null \
		|| { tail -20 $(BUILD)/$(1)/6_final.log; exit 1; }
	@grep -h "^finish:" $(BUILD)/$(1)/6_final.log

$(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/6_final_functional.v: $(BUILD)/$(1)/6_final.gds ;

$$(eval $$(call cluster_views,$(BUILD)/$(1),$(3),views-$(1)))

$(4): $(BUILD)/$(1)/6_final.gds views-$(1)
endef

$(eval $(call metal_revision,cluster_metal,$(CLUSTER),$(CLUSTER_SDC),metal-cluster))
$(eval $(call metal_revision,cluster_eco_metal,$(ECO),eco/cluster_eco_func.sdc,metal-cluster-eco))

# Routed metal netlists against the patched RTL
# As for the integration ECO, the proof runs without hints, and the tiles are compared at their pins.
$(METAL)/equivalence_hints:
	mkdir -p $@

equivalence-cluster-metal equivalence-cluster-eco-metal: equivalence-%: $(METAL)/source.done | $(METAL)/equivalence_hints
	$(call equivalence_check,npu_cluster,$(BUILD)/$(subst -,_,$*)/equivalence,$(BUILD)/$(subst -,_,$*)/6_final_functional.v,$(METAL)/equivalence_hints,--blackbox npu_tile $(METAL_RTL),,clk_core clk_safety,scan_out,$(CLUSTER_FLAVOURS))

# Own checks on the metal layouts
# Each revision's checks run in a folder of their own, on its final netlist, its sign-off parasitics
# and its own constraints. The chains are those of the base placement, which the fix leaves alone.
# $(call metal_checks,NAME,FUNCTIONAL_SDC)
metal_checks = $(MAKE) --no-print-directory own-checks CHECKS=$(BUILD)/checks/$(1) CHECK_STAGE=6_final \
	own_checks='check-scan-cluster check-reset-cluster check-reset-cluster-netlist check-flat-timing' \
	CHECK_CLUSTER_NETLIST=$(BUILD)/checks/$(1)/$(1)/6_final.v RESET_CLUSTER_DESIGN=designs/$(1).json \
	TIMING_CLUSTER_SDC=$(2) \
	TIMING_TILE_SPEF_SS=$(BUILD)/signoff/tile/parasitics/SS.spef TIMING_TILE_SPEF_FF=$(BUILD)/signoff/tile/parasitics/FF.spef \
	TIMING_CLUSTER_SPEF_SS=$(BUILD)/signoff/$(1)/parasitics/SS.spef TIMING_CLUSTER_SPEF_FF=$(BUILD)/signoff/$(1)/parasitics/FF.spef

own-checks-metal: $(METAL)/source.done
	@failed=; \
	$(call metal_checks,cluster_metal,$(CLUSTER_SDC)) || failed="$$failed cluster_metal"; \
	$(call metal_checks,cluster_eco_metal,eco/cluster_eco_func.sdc) || failed="$$failed cluster_eco_metal"; \
	$(MAKE) --no-print-directory check-spares-metal || failed="$$failed check-spares-metal"; \
	$(MAKE) --no-print-directory check-spares-eco-metal || failed="$$failed check-spares-eco-metal"; \
	if [ -n "$$failed" ]; then echo "own checks metal: FAIL:$$failed"; exit 1; fi; \
	echo "own checks metal: PASS"

# Hand-off views of the metal revisions read back against their sign-off runs
check-views-metal:
	@status=0; \
	for revision in cluster_metal cluster_eco_metal; do \
		$(views_check) --top npu_cluster --block npu_tile --views $(BUILD)/$$revision/views --def $(BUILD)/$$revision/6_final.def \
			--signoff $(BUILD)/signoff/$$revision/report.json --work $(VIEWS_CHECKS)/$$revision || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "check-views-metal: PASS"; else echo "check-views-metal: FAIL"; fi; \
	exit $$status

# Layers that each metal revision changed against its start, from an XOR of the two streams
# The figure goes into the integration notes; sign-off's frozen check is what holds the layers.
# The script imports KLayout's Python module, which the interpreter in PYTHON_EXE holds where it is set.
METAL_TECHNOLOGY = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/KLayout/asap7.lyt
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

metal-layers: $(BUILD)/cluster_metal/6_final.gds $(BUILD)/cluster_eco_metal/6_final.gds
	$(KLAYOUT_PYTHON) eco/layer_changes.py --technology $(METAL_TECHNOLOGY) --threads $(THREADS) \
		$(CLUSTER)/6_final.gds $(BUILD)/cluster_metal/6_final.gds | tee $(BUILD)/cluster_metal/layer_changes.txt | tail -1
	$(KLAYOUT_PYTHON) eco/layer_changes.py --technology $(METAL_TECHNOLOGY) --threads $(THREADS) \
		$(ECO)/6_final.gds $(BUILD)/cluster_eco_metal/6_final.gds | tee $(BUILD)/cluster_eco_metal/layer_changes.txt | tail -1

# Bench of the metal revisions in CI
# The patched bench runs on the patched RTL, as sign-off's bench check runs it.
bench-metal: $(METAL)/source.done
	@mkdir -p $(BUILD)
	signoff run -j $(THREADS) signoff/cluster_metal.toml --only lock,design,bench > $(BUILD)/bench_cluster_metal.log 2>&1; \
		status=$$?; tail -n 40 $(BUILD)/bench_cluster_metal.log; exit $$status

# The new bench case on the RTL of release 1.2
# The patched bench must fail on the frozen RTL, at a named rule, and pass on the patched copy.
METAL_RULE_RUN := +test=error_enable
METAL_RULE_FOLDER := $(BUILD)/faults/error_enable
metal_bench_files = $(CELL_MODELS) $(sort $(wildcard tb/macros/*.sv)) $(1) $(addprefix $(METAL_SOURCE)/,model/npu_tile_model_pkg.sv \
	model/npu_cluster_model_pkg.sv tb/cluster/npu_cluster_tb_pkg.sv tb/cluster/npu_cluster_tb.sv)

# $(call metal_rule_bench,FOLDER,RTL FILES,WHAT)
define metal_rule_bench
	@mkdir -p $(1)
	@printf '%s\n' $(call metal_bench_files,$(2)) > $(1)/bench.f
	@echo "metal: $(3), $(METAL_RULE_RUN), log in $(1)/bench.log"
	@timeout $(FAULT_TIMEOUT) $(subst {top},npu_cluster_tb,$(subst {files},$(1)/bench.f,$(SIMULATE))) $(METAL_RULE_RUN) \
		> $(1)/bench.log 2>&1; echo $$? > $(1)/bench.status
endef

check-metal-bench-fails: $(CELL_MODELS) $(METAL)/source.done
	@rm -rf $(METAL_RULE_FOLDER)
	$(call metal_rule_bench,$(METAL_RULE_FOLDER)/release,$(CLUSTER_RTL),RTL of release 1.2)
	$(call metal_rule_bench,$(METAL_RULE_FOLDER)/patched,$(METAL_RTL),patched RTL)
	@log=$(METAL_RULE_FOLDER)/release/bench.log; \
	grep "ERROR error_enable: RULE" $$log | head -n 3 | cut -c1-200 | sed 's/^/  /'; \
	if grep -qx "BENCH FAIL" $$log && grep -q "ERROR error_enable: RULE" $$log; then \
		echo "metal: RTL of release 1.2 failed, $$(grep -c "ERROR error_enable: RULE" $$log) broken rules"; \
	else \
		echo "metal: RTL of release 1.2 was not caught"; touch $(METAL_RULE_FOLDER)/failed; \
	fi; \
	log=$(METAL_RULE_FOLDER)/patched/bench.log; \
	if [ "$$(cat $(METAL_RULE_FOLDER)/patched/bench.status)" = 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "ERROR" $$log; then \
		echo "metal: patched RTL passed"; \
	else \
		grep "ERROR\|BENCH" $$log | head -n 3 | sed 's/^/  /'; echo "metal: patched RTL did not pass"; touch $(METAL_RULE_FOLDER)/failed; \
	fi
	@if [ -e $(METAL_RULE_FOLDER)/failed ]; then echo "metal: check-metal-bench-fails FAIL"; exit 1; fi
	@echo "metal: check-metal-bench-fails PASS"

# Slack of the paths through each metal fix at every corner, on its sign-off run's parasitics
metal-paths:
	@for revision in cluster_metal cluster_eco_metal; do \
		sdc=$(CLUSTER_SDC); [ $$revision = cluster_eco_metal ] && sdc=eco/cluster_eco_func.sdc; \
		for corner in SS TT FF; do \
			BUILD_DIR=$(BUILD)/$$revision CORNER=$$corner SDC=$$sdc SPEF=$(BUILD)/signoff/$$revision/parasitics/$$corner.spef \
			TILE_LIBERTY=$(TILE)/views/npu_tile_$$corner.lib FLAVOURS='$(CLUSTER_FLAVOURS)' \
			$(LAYOUT) -log $(BUILD)/$$revision/paths_$$corner.log eco/metal_paths.tcl > /dev/null \
			|| { grep -h "^fix paths:" $(BUILD)/$$revision/paths_$$corner.log; exit 1; }; \
			grep -h "^fix paths:" $(BUILD)/$$revision/paths_$$corner.log | sed "s/^fix paths:/fix paths: $$revision/"; \
		done; \
	done

# Picture of the fix's wires in cluster_metal, over the held wires of M2 to M4
runs/cluster_metal_fix.png: eco/metal_picture.py | $(BUILD)/cluster_metal/6_final.gds
	PICTURE_BEFORE=$(CLUSTER)/6_final.gds PICTURE_AFTER=$(BUILD)/cluster_metal/6_final.gds PICTURE_TECHNOLOGY=$(METAL_TECHNOLOGY) \
		PICTURE_RESOLUTION=0.15 PICTURE_OUTPUT=$@ klayout -b -r eco/metal_picture.py > $(BUILD)/cluster_metal/picture.log 2>&1 \
		|| { tail -5 $(BUILD)/cluster_metal/picture.log; exit 1; }
	@grep -h "^picture:" $(BUILD)/cluster_metal/picture.log

pictures: runs/cluster_metal_fix.png

# Planted faults of the patched RTL
# Each patch in tests/cases/error_enable_faults breaks one part of the rule on a copy of the patched RTL,
# and the new bench run must fail on every one of them at a named rule.
ENABLE_FAULTS := $(sort $(wildcard tests/cases/error_enable_faults/*.patch))
ENABLE_FAULT_FOLDER := $(BUILD)/faults/error_enable_planted
enable_fault_folder = $(ENABLE_FAULT_FOLDER)/$(basename $(notdir $(1)))

define enable_fault
	@mkdir -p $(call enable_fault_folder,$(1)) && cp -r $(METAL_SOURCE)/rtl $(call enable_fault_folder,$(1))/rtl
	@patch -s -p1 -d $(call enable_fault_folder,$(1)) < $(1)
	$(call metal_rule_bench,$(call enable_fault_folder,$(1)),$(addprefix $(call enable_fault_folder,$(1))/,$(CLUSTER_RTL)),planted $(basename $(notdir $(1))))

endef

check-error-enable-faults: $(CELL_MODELS) $(METAL)/source.done
	@test -n "$(ENABLE_FAULTS)" || { echo "metal: FAIL, no planted faults in tests/cases/error_enable_faults"; exit 1; }
	@rm -rf $(ENABLE_FAULT_FOLDER)
	$(foreach patch,$(ENABLE_FAULTS),$(call enable_fault,$(patch)))
	@missed=; \
	for patch in $(ENABLE_FAULTS); do \
		name=$$(basename $$patch .patch); log=$(ENABLE_FAULT_FOLDER)/$$name/bench.log; \
		if grep -qx "BENCH FAIL" $$log && grep -q "ERROR error_enable: RULE" $$log; then \
			echo "metal: $$name caught, $$(grep -c "ERROR error_enable: RULE" $$log) broken rules, first: $$(grep -m1 -o "RULE [^:]*" $$log)"; \
		else \
			echo "metal: $$name not caught"; missed="$$missed $$name"; \
		fi; \
	done; \
	if [ -n "$$missed" ]; then echo "metal: check-error-enable-faults FAIL:$$missed"; exit 1; fi; \
	echo "metal: check-error-enable-faults PASS, $(words $(ENABLE_FAULTS)) planted faults caught"
