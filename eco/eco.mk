# Cluster ECO revision

.PHONY: eco-cluster eco-frozen-list eco-ports equivalence-cluster-eco

# ECO settings
# The ECO works on a copy of the routed base in its own folder, so that the base keeps its database
# and make rebuilds both from their own scripts.
ECO := $(BUILD)/cluster_eco
ECO_SETUP := eco/cluster_eco_func.sdc constraints/cluster_shift.sdc $(flow_library) $(TILE_LIBERTY) $(TILE_FAST_LIBERTY)
eco_layout = BUILD_DIR=$(ECO) FLAVOURS='$(CLUSTER_FLAVOURS)' TILE_LEF=$(TILE_LEF) TILE_LIBERTY=$(TILE_LIBERTY) \
	TILE_FAST_LIBERTY=$(TILE_FAST_LIBERTY) TILE_GDS=$(TILE_GDS) $(LAYOUT)

# Copy of the routed base
$(ECO)/0_base.odb: $(CLUSTER)/6_final.gds
	@mkdir -p $(@D)
	cp $(CLUSTER)/6_final.odb $@
	cp $(CLUSTER)/6_final.def $(ECO)/0_base.def
	cp $(CLUSTER)/1_synth.v $(ECO)/1_synth.v

$(ECO)/0_base.def $(ECO)/1_synth.v: $(ECO)/0_base.odb ;

# Pin move, buffer removal, repair and routing
$(ECO)/5_route.stamp: $(ECO)/0_base.odb FORCE
	$(call stamp,$(ECO)/0_base.odb eco/cluster_eco.tcl $(ECO_SETUP),FLAVOURS=$(CLUSTER_FLAVOURS))

$(ECO)/5_route.odb: $(ECO)/5_route.stamp
	$(eco_layout) -log $(ECO)/5_route.log eco/cluster_eco.tcl > /dev/null \
		|| { grep -h "^eco:\|^check failed" $(ECO)/5_route.log; tail -5 $(ECO)/5_route.log; exit 1; }
	@grep -h "^eco:" $(ECO)/5_route.log

$(ECO)/5_route_functional.v $(ECO)/cluster_eco_frozen.toml: $(ECO)/5_route.odb ;

# Committed frozen exceptions against the run's own list
# Sign-off reads the committed copy, so a copy that differs from the cells this run changed stops the build.
ECO_FROZEN := signoff/cluster_eco_frozen.toml

eco-frozen-list: $(ECO)/cluster_eco_frozen.toml
	@if cmp -s $< $(ECO_FROZEN); then \
		echo "eco: $(ECO_FROZEN) lists exactly the cells that the run changed"; \
	else \
		diff $(ECO_FROZEN) $< | head -20; \
		echo "eco: $(ECO_FROZEN) differs from $<; review the run's list and commit it"; \
		exit 1; \
	fi

# Fill, final database and GDS with the tiles merged
# The base revision's finish stage serves unchanged, reading the ECO's routed database.
$(ECO)/6_final.stamp: $(ECO)/5_route.odb $(TILE_GDS) FORCE
	$(call stamp,$(ECO)/5_route.stamp $(TILE_GDS) $(TILE_LEF) flow/cluster/finish.tcl $(flow_library),FLAVOURS=$(CLUSTER_FLAVOURS))

$(ECO)/6_final.gds: $(ECO)/6_final.stamp
	$(eco_layout) -log $(ECO)/6_final.log flow/cluster/finish.tcl > /dev/null \
		|| { tail -20 $(ECO)/6_final.log; exit 1; }
	@grep -h "^finish:" $(ECO)/6_final.log

$(ECO)/6_final.odb $(ECO)/6_final.def: $(ECO)/6_final.gds ;

eco-cluster: $(ECO)/6_final.gds views-cluster_eco eco-frozen-list

# Routed ECO netlist against the RTL
# The cluster synthesis keeps no stage record, so the proof runs without hints, and the tiles are
# compared at their pins.
$(ECO)/equivalence_hints:
	mkdir -p $@

equivalence-cluster-eco: $(ECO)/5_route_functional.v | $(ECO)/equivalence_hints
	$(call equivalence_check,npu_cluster,$(ECO)/equivalence,$(ECO)/5_route_functional.v,$(ECO)/equivalence_hints,--blackbox npu_tile $(CLUSTER_RTL),,clk_core clk_safety,scan_out,$(CLUSTER_FLAVOURS))

# Port slack of both revisions at both grades
# The final databases are read as they stand, so that the figures never start the flow. Each revision is
# timed on the parasitics of its own sign-off run where that run read this layout, else on an extraction
# of its own. Both grades' runs read the same layout, so the standard grade's parasitics serve both. The
# base is timed at the ECO's budgets too.
PORTS := $(BUILD)/ports
PORTS_BASE_PARASITICS ?= $(BUILD)/signoff/cluster/parasitics
PORTS_ECO_PARASITICS ?= $(BUILD)/signoff/cluster_eco/parasitics

# $(call port_slack,REVISION,CORNER,DATABASE,SDC,PARASITICS,GRADE)
port_slack = GRADE=$(6) REVISION=$(1)_$(6) CORNER=$(2) LAYOUT_DB=$(3) SDC=$(4) PARASITICS=$(5) \
	TILE_LIBERTY=$(TILE)/views/npu_tile_$(2).lib FLAVOURS='$(CLUSTER_FLAVOURS)' REPORT=$(PORTS)/$(1)_$(6)_$(2).tsv \
	$(LAYOUT) -log $(PORTS)/$(1)_$(6)_$(2).log eco/cluster_ports.tcl > /dev/null \
	|| { grep -h "^ports:" $(PORTS)/$(1)_$(6)_$(2).log; tail -3 $(PORTS)/$(1)_$(6)_$(2).log; exit 1; }; \
	grep -h "^ports:" $(PORTS)/$(1)_$(6)_$(2).log

# $(call eco_ports_grade,GRADE)
define eco_ports_grade
	@$(call port_slack,base,SS,$(CLUSTER)/6_final.odb,constraints/cluster_func.sdc,$(PORTS_BASE_PARASITICS),$(1))
	@$(call port_slack,base,FF,$(CLUSTER)/6_final.odb,constraints/cluster_func.sdc,$(PORTS_BASE_PARASITICS),$(1))
	@$(call port_slack,base_at_eco_budgets,SS,$(CLUSTER)/6_final.odb,eco/cluster_eco_func.sdc,$(PORTS_BASE_PARASITICS),$(1))
	@$(call port_slack,base_at_eco_budgets,FF,$(CLUSTER)/6_final.odb,eco/cluster_eco_func.sdc,$(PORTS_BASE_PARASITICS),$(1))
	@$(call port_slack,eco,SS,$(ECO)/6_final.odb,eco/cluster_eco_func.sdc,$(PORTS_ECO_PARASITICS),$(1))
	@$(call port_slack,eco,FF,$(ECO)/6_final.odb,eco/cluster_eco_func.sdc,$(PORTS_ECO_PARASITICS),$(1))
endef

eco-ports:
	@mkdir -p $(PORTS)
	@rm -f $(PORTS)/*.tsv
	$(call eco_ports_grade,standard)
	$(call eco_ports_grade,fast)
	@{ echo "revision grade slack_ps in_ in_ready out_ out_ready"; \
	for grade in standard fast; do \
		for revision in base base_at_eco_budgets eco; do \
			echo "$$revision $$grade setup_SS $$(cut -f5 $(PORTS)/$${revision}_$${grade}_SS.tsv | paste -sd ' ')"; \
			echo "$$revision $$grade hold_FF $$(cut -f5 $(PORTS)/$${revision}_$${grade}_FF.tsv | paste -sd ' ')"; \
		done; \
	done; } | column -t | tee $(PORTS)/ports.txt
