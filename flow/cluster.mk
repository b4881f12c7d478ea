# Cluster flow

.PHONY: synth-cluster floorplan-cluster place-cluster

# Cluster settings
CLUSTER := $(BUILD)/cluster
CLUSTER_FLAVOURS ?= LVT
CLUSTER_RTL := $(call design_files,designs/cluster.json)
CLUSTER_SDC := constraints/cluster_func.sdc
CLUSTER_SETUP := flow/cluster/setup.tcl $(flow_library) $(CLUSTER_SDC)
CLUSTER_FLOORPLAN := flow/cluster/floorplan.tcl flow/cluster/pins.tcl flow/cluster/power_grid.tcl flow/cluster/tracks.tcl

# Tile views
# The floorplan takes the tile's abstract and the placement its slow timing view.
TILE_LEF ?= $(BUILD)/tile/tile.lef
TILE_LIBERTY ?= $(BUILD)/tile/views/npu_tile_SS.lib
$(TILE_LEF): $(TILE)/2_floorplan.odb ;

cluster_layout = BUILD_DIR=$(CLUSTER) FLAVOURS='$(CLUSTER_FLAVOURS)' TILE_LEF=$(TILE_LEF) TILE_LIBERTY=$(TILE_LIBERTY) $(LAYOUT)

# Cluster synthesis, the tile as a black box
$(CLUSTER)/1_synth.stamp: FORCE
	$(call stamp,$(CLUSTER_RTL) $(CLUSTER_SDC) $(SYNTHESIS_SCRIPT) flow/lib/kit.tcl,FLAVOURS=$(CLUSTER_FLAVOURS))

$(CLUSTER)/1_synth.v: $(CLUSTER)/1_synth.stamp
	$(call synthesize,top npu_cluster files "$(CLUSTER_RTL)" sdc $(CLUSTER_SDC) netlist $@ reports $(CLUSTER)/synthesis \
		flavours "$(CLUSTER_FLAVOURS)" resets "rst_core_n rst_safety_n" blackboxes npu_tile) > $(CLUSTER)/1_synth.log 2>&1 \
		|| { tail -20 $(CLUSTER)/1_synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst slack" $(CLUSTER)/synthesis/synthesis.txt

synth-cluster: $(CLUSTER)/1_synth.v

# Cluster floorplan, pins, power grid, track reservation and scan swap
$(CLUSTER)/2_floorplan.stamp: $(CLUSTER)/1_synth.v $(TILE_LEF) $(TILE_LIBERTY) FORCE
	$(call stamp,$(CLUSTER)/1_synth.v $(TILE_LEF) $(CLUSTER_FLOORPLAN) $(CLUSTER_SETUP),FLAVOURS=$(CLUSTER_FLAVOURS))

$(CLUSTER)/2_floorplan.odb: $(CLUSTER)/2_floorplan.stamp
	$(cluster_layout) -log $(CLUSTER)/2_floorplan.log flow/cluster/floorplan.tcl > /dev/null \
		|| { tail -20 $(CLUSTER)/2_floorplan.log; exit 1; }
	@grep -h "^floorplan:\|^pins:\|^power grid:\|^tracks:" $(CLUSTER)/2_floorplan.log

floorplan-cluster: $(CLUSTER)/2_floorplan.odb

# Cluster placement and scan stitch
$(CLUSTER)/3_place.stamp: $(CLUSTER)/2_floorplan.odb FORCE
	$(call stamp,$(CLUSTER)/2_floorplan.stamp $(TILE_LIBERTY) flow/cluster/place.tcl $(CLUSTER_SETUP),FLAVOURS=$(CLUSTER_FLAVOURS))

$(CLUSTER)/3_place.odb: $(CLUSTER)/3_place.stamp
	$(cluster_layout) -log $(CLUSTER)/3_place.log flow/cluster/place.tcl > /dev/null \
		|| { tail -20 $(CLUSTER)/3_place.log; exit 1; }
	@grep -h "^place:" $(CLUSTER)/3_place.log

place-cluster: $(CLUSTER)/3_place.odb
