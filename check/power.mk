# Power split of the routed levels

.PHONY: power-split-tile power-split-cluster

POWER_SPLIT ?= $(BUILD)/power
POWER_KIT ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
POWER_TILE_FLAVOURS ?= RVT LVT SLVT
POWER_CLUSTER_FLAVOURS ?= RVT LVT
POWER_MACROS ?= fakeram_256x128 fakeram_256x64 fakeregfile_128x64
POWER_TIMER ?= openroad -no_splash -no_init -threads $(THREADS) -exit

# Cell Liberty of one corner, in sign-off's order: $(call power_cells,CORNER,FOLDER OF THE SEQ FILES,FLAVOURS)
power_cells = $(foreach flavour,$(3),\
	$(POWER_KIT)/lib/NLDM/asap7sc7p5t_AO_$(flavour)_$(1)_nldm_211120.lib.gz \
	$(POWER_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)_$(1)_nldm_220122.lib.gz \
	$(POWER_KIT)/lib/NLDM/asap7sc7p5t_OA_$(flavour)_$(1)_nldm_211120.lib.gz \
	$(2)/asap7sc7p5t_SEQ_$(flavour)_$(1)_nldm_220123.lib \
	$(POWER_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)_$(1)_nldm_211120.lib.gz)
power_macro_libs = $(foreach macro,$(POWER_MACROS),$(POWER_KIT)/lib/NLDM/$(macro).lib)
power_lefs = $(POWER_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL SRAM,$(POWER_KIT)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
power_macro_lefs = $(foreach macro,$(POWER_MACROS),$(POWER_KIT)/lef/$(macro).lef)

# Tile inputs
# Power reads the kit's libraries and the macro copies that sign-off's power check wrote. Timing
# reads the sequential cells that sign-off rewrote for its timing.
POWER_TILE_SIGNOFF ?= $(BUILD)/signoff/tile
POWER_TILE_DB ?= $(BUILD)/tile/6_final.odb
POWER_TILE_DEF ?= $(BUILD)/tile/6_final.def
POWER_TILE_SYNTH ?= $(BUILD)/tile/1_synth.v
POWER_TILE_LEF ?= $(power_lefs) $(power_macro_lefs)
POWER_TILE_SPEF_TT ?= $(POWER_TILE_SIGNOFF)/parasitics/TT.spef
POWER_TILE_SPEF_SS ?= $(POWER_TILE_SIGNOFF)/parasitics/SS.spef
POWER_TILE_SPEF_FF ?= $(POWER_TILE_SIGNOFF)/parasitics/FF.spef
POWER_TILE_ACTIVITY ?= $(POWER_TILE_SIGNOFF)/activity/activity.tcl
POWER_TILE_PORTS ?= $(POWER_TILE_SIGNOFF)/power/ports.sdc
POWER_TILE_SDC_FUNC ?= constraints/tile_func.sdc
POWER_TILE_SDC_SHIFT ?= constraints/tile_shift.sdc
POWER_TILE_LIBERTY_TT ?= $(call power_cells,TT,$(POWER_KIT)/lib/NLDM,$(POWER_TILE_FLAVOURS)) $(sort $(wildcard $(POWER_TILE_SIGNOFF)/power/macro*.lib))
POWER_TILE_LIBERTY_SS ?= $(call power_cells,SS,$(POWER_TILE_SIGNOFF)/liberty$(POWER_KIT)/lib/NLDM,$(POWER_TILE_FLAVOURS)) $(power_macro_libs)
POWER_TILE_LIBERTY_FF ?= $(call power_cells,FF,$(POWER_TILE_SIGNOFF)/liberty$(POWER_KIT)/lib/NLDM,$(POWER_TILE_FLAVOURS)) $(power_macro_libs)
POWER_TILE_REPORT ?= $(POWER_TILE_SIGNOFF)/report.json
POWER_TILE_TABLES ?= --limits signoff/tile.limits.toml

# Cluster inputs
# The tiles are blocks, timed by their views and counted with the tile's own total.
POWER_CLUSTER_SIGNOFF ?= $(BUILD)/signoff/cluster
POWER_CLUSTER_DB ?= $(BUILD)/cluster/6_final.odb
POWER_CLUSTER_DEF ?= $(BUILD)/cluster/6_final.def
POWER_CLUSTER_SYNTH ?= $(BUILD)/cluster/1_synth.v
POWER_CLUSTER_LEF ?= $(power_lefs) $(BUILD)/tile/tile.lef $(power_macro_lefs)
POWER_CLUSTER_SPEF_TT ?= $(POWER_CLUSTER_SIGNOFF)/parasitics/TT.spef
POWER_CLUSTER_SPEF_SS ?= $(POWER_CLUSTER_SIGNOFF)/parasitics/SS.spef
POWER_CLUSTER_SPEF_FF ?= $(POWER_CLUSTER_SIGNOFF)/parasitics/FF.spef
POWER_CLUSTER_ACTIVITY ?= $(POWER_CLUSTER_SIGNOFF)/activity/activity.tcl
POWER_CLUSTER_PORTS ?= $(POWER_CLUSTER_SIGNOFF)/power/ports.sdc
POWER_CLUSTER_SDC_FUNC ?= constraints/cluster_func.sdc
POWER_CLUSTER_SDC_SHIFT ?= constraints/cluster_shift.sdc
POWER_CLUSTER_LIBERTY_TT ?= $(call power_cells,TT,$(POWER_KIT)/lib/NLDM,$(POWER_CLUSTER_FLAVOURS)) $(sort $(wildcard $(POWER_CLUSTER_SIGNOFF)/power/macro*.lib))
POWER_CLUSTER_LIBERTY_SS ?= $(call power_cells,SS,$(POWER_CLUSTER_SIGNOFF)/liberty$(POWER_KIT)/lib/NLDM,$(POWER_CLUSTER_FLAVOURS)) \
	$(BUILD)/tile/views/npu_tile_SS.lib $(power_macro_libs)
POWER_CLUSTER_LIBERTY_FF ?= $(call power_cells,FF,$(POWER_CLUSTER_SIGNOFF)/liberty$(POWER_KIT)/lib/NLDM,$(POWER_CLUSTER_FLAVOURS)) \
	$(BUILD)/tile/views/npu_tile_FF.lib $(power_macro_libs)
POWER_CLUSTER_REPORT ?= $(POWER_CLUSTER_SIGNOFF)/report.json
POWER_CLUSTER_TABLES ?= --block npu_tile=$(POWER_SPLIT)/tile/summary.json

# Power, hold and tables of one level: $(call power_split,LEVEL,PREFIX,TOP)
# The hold sessions run in the timer that sign-off uses, because the layout tool's delays of some
# multi-input cells and its port budgets came out up to 28 ps away from sign-off's at 900 endpoints.
define power_split
	@mkdir -p $(POWER_SPLIT)/$(1)
	@start=$$(date +%s); \
	LAYOUT_DB=$(POWER_$(2)_DB) SPEF=$(POWER_$(2)_SPEF_TT) PORTS_SDC=$(POWER_$(2)_PORTS) ACTIVITY=$(POWER_$(2)_ACTIVITY) \
		LIBERTY='$(POWER_$(2)_LIBERTY_TT)' OUT=$(POWER_SPLIT)/$(1) \
		$(LAYOUT) -log $(POWER_SPLIT)/$(1)/power.log check/power/power.tcl > /dev/null \
		|| { tail -5 $(POWER_SPLIT)/$(1)/power.log; exit 1; }; \
	grep -h "^power split:" $(POWER_SPLIT)/$(1)/power.log; \
	echo "power split: $(1) power took $$(( $$(date +%s) - start )) s"
	@for mode in func shift; do \
		for corner in SS FF; do \
			start=$$(date +%s); \
			if [ $$mode = func ]; then sdc='$(POWER_$(2)_SDC_FUNC)'; else sdc='$(POWER_$(2)_SDC_SHIFT)'; fi; \
			if [ $$corner = SS ]; then spef=$(POWER_$(2)_SPEF_SS); liberty='$(POWER_$(2)_LIBERTY_SS)'; \
			else spef=$(POWER_$(2)_SPEF_FF); liberty='$(POWER_$(2)_LIBERTY_FF)'; fi; \
			log=$(POWER_SPLIT)/$(1)/hold_$${mode}_$$corner.log; \
			LAYOUT=$(POWER_$(2)_DEF) LEF='$(POWER_$(2)_LEF)' SPEF=$$spef SDC="$$sdc" LIBERTY="$$liberty" MODE=$$mode CORNER=$$corner \
				OUT=$(POWER_SPLIT)/$(1)/hold_$${mode}_$$corner.tsv $(POWER_TIMER) check/power/hold.tcl > $$log 2>&1 \
				|| { tail -5 $$log; exit 1; }; \
			grep -h "^hold:" $$log; \
			echo "power split: $(1) hold $$mode $$corner took $$(( $$(date +%s) - start )) s"; \
		done; \
	done
	$(PYTHON) check/power/power_tables --level $(1) --top $(3) --work $(POWER_SPLIT)/$(1) --synthesized $(POWER_$(2)_SYNTH) \
		--report $(POWER_$(2)_REPORT) $(POWER_$(2)_TABLES)
endef

power-split-tile:
	$(call power_split,tile,TILE,npu_tile)

# The cluster counts each tile with the tile's own split, which is made first where it is missing.
$(POWER_SPLIT)/tile/summary.json:
	$(MAKE) --no-print-directory power-split-tile

power-split-cluster: $(POWER_SPLIT)/tile/summary.json
	$(call power_split,cluster,CLUSTER,npu_cluster)
