# Setup slack by unit on the final layouts

.PHONY: timing-units

# Each level is timed at the slow corner on the parasitics of its sign-off run at the grade asked for,
# and the tile at the fast corner as well, for the SRAMs' clock lead. TIMING_UNITS_PREFIX names runs
# that were given their own folder.
TIMING_UNITS := $(BUILD)/timing_units
TIMING_UNITS_CONFIG = $(if $(filter fast,$(GRADE)),_fast)
TIMING_UNITS_PREFIX ?=

# $(call timing_units,LEVEL,TOP,NETLIST,SDC,CORNER,BLOCK_LIBERTY)
timing_units = CORNER=$(5) TOP=$(2) NETLIST=$(3) SDC=$(4) BLOCK_LIBERTY='$(6)' UNITS=check/timing_units/$(if $(filter npu_tile,$(2)),tile,cluster).txt \
	SPEF=$(BUILD)/signoff/$(TIMING_UNITS_PREFIX)$(1)$(TIMING_UNITS_CONFIG)/parasitics/$(5).spef FLAVOURS='$(sort LVT $(TILE_FLAVOURS) $(CLUSTER_FLAVOURS))' \
	REPORT=$(TIMING_UNITS)/$(1)_$(GRADE)_$(5).txt sta -no_init -no_splash -threads $(THREADS) -exit check/timing_units.tcl \
	> $(TIMING_UNITS)/$(1)_$(GRADE)_$(5).log 2>&1 || { tail -5 $(TIMING_UNITS)/$(1)_$(GRADE)_$(5).log; exit 1; }; \
	grep -h "^timing units:" $(TIMING_UNITS)/$(1)_$(GRADE)_$(5).log

timing-units:
	@mkdir -p $(TIMING_UNITS)
	@$(call timing_units,tile,npu_tile,$(TILE)/6_final.v,constraints/tile_func.sdc,SS,)
	@$(call timing_units,tile,npu_tile,$(TILE)/6_final.v,constraints/tile_func.sdc,FF,)
	@$(call timing_units,cluster,npu_cluster,$(CLUSTER)/views/npu_cluster.v,constraints/cluster_func.sdc,SS,$(TILE)/views/npu_tile_SS.lib)
	@$(call timing_units,cluster_eco,npu_cluster,$(ECO)/views/npu_cluster.v,eco/cluster_eco_func.sdc,SS,$(TILE)/views/npu_tile_SS.lib)
