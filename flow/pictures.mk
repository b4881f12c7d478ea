# Layout pictures for runs/

KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_KIT_LEFS := $(KIT_LEF)/asap7_tech_1x_201209.lef $(wildcard $(KIT_LEF)/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(KIT_LEF)/fakeram_256x128.lef $(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeregfile_128x64.lef
picture = PICTURE_LEFS='$(PICTURE_KIT_LEFS) $(2)' PICTURE_DEF=$(1) PICTURE_OUTPUT=$@ PICTURE_RESOLUTION=$(3) \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/lib/picture.tcl > $(@D)/$(basename $(@F)).log 2>&1 \
	|| { tail -5 $(@D)/$(basename $(@F)).log; exit 1; }

.PHONY: pictures
pictures: runs/tile_place.png runs/cluster_place.png

runs/tile_place.png: flow/lib/picture.tcl | $(BUILD)/tile/3_place.def
	$(call picture,$(BUILD)/tile/3_place.def,,0.2)
	@rm -f runs/tile_place.log

runs/cluster_place.png: flow/lib/picture.tcl | $(BUILD)/cluster/3_place.def
	$(call picture,$(BUILD)/cluster/3_place.def,$(BUILD)/tile/tile.lef,0.7)
	@rm -f runs/cluster_place.log

pictures: runs/tile_final.png runs/cluster_final.png

runs/tile_final.png: flow/lib/picture.tcl | $(BUILD)/tile/6_final.def
	$(call picture,$(BUILD)/tile/6_final.def,,0.2)
	@rm -f runs/tile_final.log

runs/cluster_final.png: flow/lib/picture.tcl | $(BUILD)/cluster/6_final.def
	$(call picture,$(BUILD)/cluster/6_final.def,$(BUILD)/tile/tile.lef,0.7)
	@rm -f runs/cluster_final.log

pictures: runs/cluster_eco_final.png

runs/cluster_eco_final.png: flow/lib/picture.tcl | $(BUILD)/cluster_eco/6_final.def
	$(call picture,$(BUILD)/cluster_eco/6_final.def,$(BUILD)/tile/tile.lef,0.7)
	@rm -f runs/cluster_eco_final.log

# Spare groups over the die and the blocks
spares_picture = PICTURE_LEFS='$(PICTURE_KIT_LEFS) $(2)' PICTURE_DEF=$(1) PICTURE_OUTPUT=$@ PICTURE_RESOLUTION=$(3) \
	klayout -b -r flow/lib/spares_picture.py > $(@D)/$(basename $(@F)).log 2>&1 \
	|| { tail -5 $(@D)/$(basename $(@F)).log; exit 1; }

pictures: runs/tile_spares.png runs/cluster_spares.png

runs/tile_spares.png: flow/lib/spares_picture.py check/spares | $(BUILD)/tile/6_final.def
	$(call spares_picture,$(BUILD)/tile/6_final.def,,0.2)
	@rm -f runs/tile_spares.log

runs/cluster_spares.png: flow/lib/spares_picture.py check/spares | $(BUILD)/cluster/6_final.def
	$(call spares_picture,$(BUILD)/cluster/6_final.def,$(BUILD)/tile/tile.lef,0.7)
	@rm -f runs/cluster_spares.log
