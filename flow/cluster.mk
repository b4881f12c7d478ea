# Cluster flow

.PHONY: synth-cluster floorplan-cluster place-cluster clock-cluster route-cluster finish-cluster

# Cluster settings
CLUSTER := $(BUILD)/cluster
CLUSTER_FLAVOURS ?= LVT
CLUSTER_RTL := $(call design_files,designs/cluster.json)
CLUSTER_SDC := constraints/cluster_func.sdc
CLUSTER_SETUP := flow/cluster/setup.tcl flow/cluster/eco_budgets.tcl $(flow_library) $(CLUSTER_SDC)
CLUSTER_FLOORPLAN := flow/cluster/floorplan.tcl flow/cluster/pins.tcl flow/cluster/power_grid.tcl flow/cluster/tracks.tcl

# Tile views
# The floorplan takes the tile's abstract and the placement its slow timing view.
TILE_LEF ?= $(BUILD)/tile/tile.lef
TILE_LIBERTY ?= $(BUILD)/tile/views/npu_tile_SS.lib
$(TILE_LEF): $(TILE)/2_floorplan.odb ;

cluster_layout = BUILD_DIR=$(CLUSTER) FLAVOURS='$(CLUSTER_FLAVOURS)' TILE_LEF=$(TILE_LEF) TILE_LIBERTY=$(TILE_LIBERTY) $(LAYOUT)

# Cluster synthesis, the tile as a black box
$(CLUSTER)/1_synth.stamp: FORCE
	$(call stamp,$(CLUSTER_RTL) $(CLUSTER_SDC) $(SYNTHESIS_SCRIPT) flow/lib/kit.tcl,FLAVOURS=$(CLUSTER_FLAVOURS) GRADE=$(SYNTHESIS_GRADE))

$(CLUSTER)/1_synth.v: $(CLUSTER)/1_synth.stamp
	GRADE=$(SYNTHESIS_GRADE) $(call synthesize,top npu_cluster files "$(CLUSTER_RTL)" sdc $(CLUSTER_SDC) netlist $@ reports $(CLUSTER)/synthesis \
		flavours "$(CLUSTER_FLAVOURS)" resets "rst_core_n rst_safety_n" blackboxes npu_tile) > $(CLUSTER)/1_synth.log 2>&1 \
		|| { tail -20 $(CLUSTER)/1_synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst slack" $(CLUSTER)/synthesis/synthesis.txt

synth-cluster: $(CLUSTER)/1_synth.v

# Cluster floorplan, pins, power grid, track reservation and scan swap
$(CLUSTER)/2_floorplan.stamp: $(CLUSTER)/1_synth.v $(TILE_LEF) $(TILE_LIBERTY) FORCE
	$(call stamp,$(CLUSTER)/1_synth.v $(TILE_LEF) $(CLUSTER_FLOORPLAN) $(CLUSTER_SETUP),FLAVOURS=$(CLUSTER_FLAVOURS) GRADE=$(GRADE))

$(CLUSTER)/2_floorplan.odb: $(CLUSTER)/2_floorplan.stamp
	$(cluster_layout) -log $(CLUSTER)/2_floorplan.log flow/cluster/floorplan.tcl > /dev/null \
		|| { tail -20 $(CLUSTER)/2_floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^pins:\|^power grid:\|^tracks:" $(CLUSTER)/2_floorplan.log

floorplan-cluster: $(CLUSTER)/2_floorplan.odb

# Cluster placement and scan stitch
# The placement reads the tile's chain length from the tile's placement log.
$(CLUSTER)/3_place.stamp: $(CLUSTER)/2_floorplan.odb FORCE
	$(call stamp,$(CLUSTER)/2_floorplan.stamp $(TILE_LIBERTY) $(TILE)/3_place.log flow/cluster/place.tcl $(CLUSTER_SETUP),FLAVOURS=$(CLUSTER_FLAVOURS))

$(CLUSTER)/3_place.odb: $(CLUSTER)/3_place.stamp
	$(cluster_layout) -log $(CLUSTER)/3_place.log flow/cluster/place.tcl > /dev/null \
		|| { tail -20 $(CLUSTER)/3_place.log; exit 1; }
	@grep -h "^place:" $(CLUSTER)/3_place.log

place-cluster: $(CLUSTER)/3_place.odb

# Tile views of the later stages
# The clock and routing stages repair hold at the fast corner too, and the finish merges the routed
# tile's layout into the cluster's.
TILE_FAST_LIBERTY ?= $(BUILD)/tile/views/npu_tile_FF.lib
TILE_GDS ?= $(BUILD)/tile/6_final.gds
CLUSTER_LATE_SETUP := flow/cluster/eco_budgets.tcl $(flow_library) $(CLUSTER_SDC) $(TILE_LIBERTY) $(TILE_FAST_LIBERTY)
cluster_late_layout = TILE_FAST_LIBERTY=$(TILE_FAST_LIBERTY) TILE_GDS=$(TILE_GDS) $(cluster_layout)

# Cluster clock tree and its repair
$(CLUSTER)/4_clock.stamp: $(CLUSTER)/3_place.odb $(TILE_FAST_LIBERTY) FORCE
	$(call stamp,$(CLUSTER)/3_place.stamp flow/cluster/clock.tcl $(wildcard tools/hooks/hold_repair.tcl tools/hooks/stream_repair.tcl) $(CLUSTER_LATE_SETUP),FLAVOURS=$(CLUSTER_FLAVOURS))

$(CLUSTER)/4_clock.odb: $(CLUSTER)/4_clock.stamp
	$(cluster_late_layout) -log $(CLUSTER)/4_clock.log flow/cluster/clock.tcl > /dev/null \
		|| { tail -20 $(CLUSTER)/4_clock.log; exit 1; }
	@grep -h "^clock:" $(CLUSTER)/4_clock.log

clock-cluster: $(CLUSTER)/4_clock.odb

# Cluster global and detailed routing
$(CLUSTER)/5_route.stamp: $(CLUSTER)/4_clock.odb $(TILE_FAST_LIBERTY) FORCE
	$(call stamp,$(CLUSTER)/4_clock.stamp flow/cluster/route.tcl $(wildcard tools/hooks/cluster_route.tcl tools/hooks/hold_repair.tcl tools/hooks/stream_repair.tcl) $(CLUSTER_LATE_SETUP),FLAVOURS=$(CLUSTER_FLAVOURS))

$(CLUSTER)/5_route.odb: $(CLUSTER)/5_route.stamp
	$(cluster_late_layout) -log $(CLUSTER)/5_route.log flow/cluster/route.tcl > /dev/null \
		|| { grep -h "^route:\|^check failed" $(CLUSTER)/5_route.log; tail -5 $(CLUSTER)/5_route.log; exit 1; }
	@grep -h "^route:" $(CLUSTER)/5_route.log

route-cluster: $(CLUSTER)/5_route.odb

# Cluster fill, final database and GDS with the tiles merged
$(CLUSTER)/6_final.stamp: $(CLUSTER)/5_route.odb $(TILE_GDS) FORCE
	$(call stamp,$(CLUSTER)/5_route.stamp $(TILE_GDS) $(TILE_LEF) flow/cluster/finish.tcl $(flow_library),FLAVOURS=$(CLUSTER_FLAVOURS))

$(CLUSTER)/6_final.gds: $(CLUSTER)/6_final.stamp
	$(cluster_late_layout) -log $(CLUSTER)/6_final.log flow/cluster/finish.tcl > /dev/null \
		|| { tail -20 $(CLUSTER)/6_final.log; exit 1; }
	@grep -h "^finish:" $(CLUSTER)/6_final.log

finish-cluster: $(CLUSTER)/6_final.gds
