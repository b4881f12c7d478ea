# Hand-off views

.PHONY: views handoff-tile views-cluster views-cluster_eco check-views check-views-selftest

VIEW_CORNERS := SS TT FF
link_view = @mkdir -p $(@D) && ln -sfr $< $@

# Parasitics of a final layout, from its DEF
# OpenROAD's extraction stands in for the layout tool's, whose wires carried 9% more capacitance than
# sign-off's extraction and cost the tile 6 ps of setup slack. ASAP7 has one set of extraction rules, so
# the one file serves every corner, and each corner's name links to it.
# $(call extract_views,DEF,LOG[,BLOCK_LEFS])
extract_views = @mkdir -p $(@D) && DEF=$(1) SPEF=$@ BLOCK_LEFS='$(3)' FLAVOURS='$(sort $(TILE_FLAVOURS) $(CLUSTER_FLAVOURS))' \
	openroad -no_init -threads $(THREADS) -exit flow/parasitics.tcl > $(2) 2>&1 || { tail -20 $(2); exit 1; }; \
	grep -h "^parasitics: wrote" $(2)

# Tile set
TILE_VIEWS := $(TILE)/views

$(TILE_VIEWS)/npu_tile.spef: $(TILE)/6_final.def flow/parasitics.tcl
	$(call extract_views,$<,$(TILE)/views_parasitics.log)

$(TILE_VIEWS)/npu_tile_func_standard.sdc: $(TILE)/6_final.odb $(TILE_VIEWS)/npu_tile.spef flow/tile/handoff.tcl \
		constraints/tile_func.sdc constraints/tile_shift.sdc
	BUILD_DIR=$(TILE) FLAVOURS='$(TILE_FLAVOURS)' $(LAYOUT) -log $(TILE)/views_handoff.log flow/tile/handoff.tcl > /dev/null \
		|| { tail -20 $(TILE)/views_handoff.log; exit 1; }
	@grep -h "^views:" $(TILE)/views_handoff.log

$(addprefix $(TILE_VIEWS)/npu_tile_,func_fast.sdc shift_standard.sdc shift_fast.sdc): $(TILE_VIEWS)/npu_tile_func_standard.sdc ;

$(TILE_VIEWS)/npu_tile_%.spef: $(TILE_VIEWS)/npu_tile.spef
	$(link_view)

$(TILE_VIEWS)/npu_tile.gds: $(TILE)/6_final.gds
	$(link_view)

$(TILE_VIEWS)/npu_tile.lef: $(TILE)/tile.lef $(TILE)/6_final.odb
	$(link_view)

$(TILE_VIEWS)/npu_tile.v: $(TILE)/6_final.odb
	@mkdir -p $(@D) && ln -sfr $(TILE)/6_final.v $@

VIEW_SDCS := _func_standard.sdc _shift_standard.sdc _func_fast.sdc _shift_fast.sdc
handoff-tile: views-tile $(addprefix $(TILE_VIEWS)/npu_tile,.gds .lef .v $(VIEW_SDCS) $(VIEW_CORNERS:%=_%.spef))

# Cluster sets, one for each revision
# Each holds the tile's netlist, parasitics and timing views beside its own, since its netlist places the
# tile. The timing views are written one corner a session, after the netlist, abstract and constraints.
# $(call cluster_views,FOLDER,FUNCTIONAL_SDC,TARGET)
define cluster_views
$(1)/views/npu_cluster.spef: $(1)/6_final.gds $(TILE_LEF) flow/parasitics.tcl
	$$(call extract_views,$(1)/6_final.def,$(1)/views_parasitics.log,$(TILE_LEF))

$(1)/views/npu_cluster.lef: $(1)/views/npu_cluster.spef flow/cluster/handoff.tcl $(2) constraints/cluster_shift.sdc $(TILE_LIBERTY)
	BUILD_DIR=$(1) FUNC_SDC=$(2) FLAVOURS='$(CLUSTER_FLAVOURS)' TILE_LIBERTY=$(TILE_LIBERTY) \
		$$(LAYOUT) -log $(1)/views_handoff.log flow/cluster/handoff.tcl > /dev/null \
		|| { tail -20 $(1)/views_handoff.log; exit 1; }
	@grep -h "^views:" $(1)/views_handoff.log

$(1)/views/npu_cluster.v $(addprefix $(1)/views/npu_cluster,$(VIEW_SDCS)): $(1)/views/npu_cluster.lef ;

$(1)/views/npu_cluster_%.lib: $(1)/views/npu_cluster.lef flow/cluster/views.tcl $(wildcard tools/hooks/timing_views.tcl) $(TILE_VIEWS)/npu_tile_%.lib
	CORNER=$$* BUILD_DIR=$(1) FUNC_SDC=$(2) FLAVOURS='$(CLUSTER_FLAVOURS)' TILE_LIBERTY=$(TILE_LIBERTY) \
		$$(LAYOUT) -log $(1)/views_$$*.log flow/cluster/views.tcl > /dev/null \
		|| { tail -20 $(1)/views_$$*.log; exit 1; }
	@grep -h "^views:" $(1)/views_$$*.log

$(1)/views/npu_cluster_%.spef: $(1)/views/npu_cluster.spef
	$$(link_view)

$(1)/views/npu_cluster.gds: $(1)/6_final.gds
	$$(link_view)

$(1)/views/npu_tile%: $(TILE_VIEWS)/npu_tile%
	$$(link_view)

$(3): $(addprefix $(1)/views/npu_cluster,.gds .lef .v $(VIEW_SDCS) $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef)) \
	$(addprefix $(1)/views/npu_tile,.v $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_%.spef))
endef

$(eval $(call cluster_views,$(CLUSTER),$(CLUSTER_SDC),views-cluster))

ifneq ($(wildcard eco/eco.mk),)
$(eval $(call cluster_views,$(ECO),eco/cluster_eco_func.sdc,views-cluster_eco))
endif

views: handoff-tile views-cluster $(if $(wildcard eco/eco.mk),views-cluster_eco)

# Read-back of every set against its layout and its sign-off figures, at both grades
# Each level's figures come from its whole sign-off run at the grade, which make signoff writes to
# build/signoff/NAME.
VIEWS_CHECKS := $(BUILD)/checks/views

# The read-back times in OpenSTA, as sign-off does. The layout tool's timer gave the cluster's worst
# setup path 5.8 ps less slack than sign-off on the same netlist, parasitics and constraints, 4.7 ps of
# it on one OA331x1 arc.
VIEWS_TIMER := sta -no_init -no_splash -threads $(THREADS) -exit
views_check = $(PYTHON) check/views --timer '$(VIEWS_TIMER)' --flavours '$(sort LVT $(TILE_FLAVOURS) $(CLUSTER_FLAVOURS))'

check-views:
	@status=0; \
	for grade in standard fast; do \
		suffix=$$( [ $$grade = fast ] && echo _fast ); \
		$(views_check) --grade $$grade --top npu_tile --views $(TILE_VIEWS) --def $(TILE)/6_final.def \
			--signoff $(BUILD)/signoff/tile$$suffix/report.json --work $(VIEWS_CHECKS)/tile_$$grade || status=1; \
		$(views_check) --grade $$grade --top npu_cluster --block npu_tile --views $(CLUSTER)/views --def $(CLUSTER)/6_final.def \
			--signoff $(BUILD)/signoff/cluster$$suffix/report.json --work $(VIEWS_CHECKS)/cluster_$$grade || status=1; \
		$(if $(wildcard eco/eco.mk),$(views_check) --grade $$grade --top npu_cluster --block npu_tile --views $(ECO)/views --def $(ECO)/6_final.def \
			--signoff $(BUILD)/signoff/cluster_eco$$suffix/report.json --work $(VIEWS_CHECKS)/cluster_eco_$$grade || status=1;) \
	done; \
	if [ $$status = 0 ]; then echo "check-views: PASS"; else echo "check-views: FAIL"; fi; \
	exit $$status

# The read-back on its bad input
# The case is the tile's outline and a few of its pins, with link_data[3] moved by one track in the LEF.
check-views-selftest:
	@mkdir -p $(SELFTEST)
	@status=0; \
	$(call expect_failure,views_moved_pin,FAIL: layers and rectangles of 5 pins agree, \
		$(PYTHON) check/views --only abstract --top npu_tile --def tests/cases/views_tile_pins.def \
		--lef tests/cases/views_tile_moved_pin.lef --work $(SELFTEST)/views); \
	if [ $$status = 0 ]; then echo "selftest: PASS, the views check failed on its bad input"; else echo "selftest: FAIL"; fi; \
	exit $$status
