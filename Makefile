# Isfahan-NPU build

BUILD := build
THREADS := 4
PYTHON := python3
export THREADS

# Grade that the flow implements
# The constraints read GRADE: standard (1.125 GHz) or fast (1.25 GHz). The layout is built at the fast
# grade and signed off at both, and sign-off sets GRADE in each configuration's modes.
GRADE := fast
export GRADE

# Grade of synthesis
# Synthesis at the fast grade widened the lanes' carry networks for 6% more tile area, where the
# layout's SLVT cells on the late paths close the fast grade at no area (runs, Speed 2).
SYNTHESIS_GRADE := standard

include tools/tools.mk

.PHONY: all ci synth-tile floorplan-tile place-tile cts-tile route-tile final-tile views-tile ci-place equivalence-tile check-floorplan early bench FORCE
all: place-tile

# Checks of every landing
# The benches of both levels at both grades and the flow's checks run side by side. The error enable run
# then goes on copies of the RTL with release 1.2's rule and with its planted faults.
.PHONY: ci-flow
ci:
	$(MAKE) -j 4 bench-tile $(if $(wildcard signoff/cluster.toml),bench-cluster) bench-fast ci-flow
	$(MAKE) check-error-enable-release12 check-error-enable-faults

ci-flow:
	$(MAKE) ci-place equivalence-tile check-floorplan early
	$(MAKE) check-spares-tile check-ack-fault

# Content stamps
# A stage reruns when the content of its inputs or settings changes, not their dates: the stamp holds
# their sums and is rewritten only when these differ.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

design_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
flow_library := $(wildcard flow/lib/*.tcl)

# Tile settings
TILE := $(BUILD)/tile
TILE_LANES := 8
TILE_FLAVOURS := LVT SLVT
TILE_SYNTHESIS_FLAVOURS := LVT
TILE_RTL := $(call design_files,designs/tile.json)
TILE_SDC := constraints/tile_func.sdc
TILE_SETUP := flow/tile/setup.tcl $(flow_library) $(TILE_SDC)
tile_layout = BUILD_DIR=$(TILE) FLAVOURS='$(TILE_FLAVOURS)' $(LAYOUT)

# Tile synthesis
$(TILE)/1_synth.stamp: FORCE
	$(call stamp,$(TILE_RTL) $(TILE_SDC) $(SYNTHESIS_SCRIPT) flow/lib/kit.tcl,LANES=$(TILE_LANES) FLAVOURS=$(TILE_SYNTHESIS_FLAVOURS) GRADE=$(SYNTHESIS_GRADE))

$(TILE)/1_synth.v: $(TILE)/1_synth.stamp
	GRADE=$(SYNTHESIS_GRADE) $(call synthesize,top npu_tile files "$(TILE_RTL)" sdc $(TILE_SDC) netlist $@ reports $(TILE)/synthesis \
		parameters LANES=$(TILE_LANES) flavours "$(TILE_SYNTHESIS_FLAVOURS)" resets rst_n) > $(TILE)/1_synth.log 2>&1 \
		|| { tail -20 $(TILE)/1_synth.log; exit 1; }
	@grep -h "^cells\|^area\|^worst slack" $(TILE)/synthesis/synthesis.txt

synth-tile: $(TILE)/1_synth.v

# Tile floorplan, pins, power grid and scan swap
$(TILE)/2_floorplan.stamp: $(TILE)/1_synth.v FORCE
	$(call stamp,$(TILE)/1_synth.v flow/tile/floorplan.tcl $(TILE_SETUP),FLAVOURS=$(TILE_FLAVOURS) GRADE=$(GRADE))

$(TILE)/2_floorplan.odb: $(TILE)/2_floorplan.stamp
	$(tile_layout) -log $(TILE)/2_floorplan.log flow/tile/floorplan.tcl > /dev/null \
		|| { tail -20 $(TILE)/2_floorplan.log; exit 1; }

floorplan-tile: $(TILE)/2_floorplan.odb

# Tile placement and scan stitch
$(TILE)/3_place.stamp: $(TILE)/2_floorplan.odb FORCE
	$(call stamp,$(TILE)/2_floorplan.stamp flow/tile/place.tcl $(TILE_SETUP),FLAVOURS=$(TILE_FLAVOURS))

$(TILE)/3_place.odb: $(TILE)/3_place.stamp
	$(tile_layout) -log $(TILE)/3_place.log flow/tile/place.tcl > /dev/null \
		|| { tail -20 $(TILE)/3_place.log; exit 1; }
	@grep -h "^place:" $(TILE)/3_place.log

place-tile: $(TILE)/3_place.odb

# Tile clock tree, early SRAM clocks and repair at both corners
$(TILE)/4_cts.stamp: $(TILE)/3_place.odb FORCE
	$(call stamp,$(TILE)/3_place.stamp flow/tile/clock.tcl $(TILE_SETUP) constraints/tile_shift.sdc $(wildcard tools/hooks/clock*.tcl),FLAVOURS=$(TILE_FLAVOURS))

$(TILE)/4_cts.odb: $(TILE)/4_cts.stamp
	$(tile_layout) -log $(TILE)/4_cts.log flow/tile/clock.tcl > /dev/null \
		|| { tail -20 $(TILE)/4_cts.log; exit 1; }
	@grep -h "^clock:" $(TILE)/4_cts.log

cts-tile: $(TILE)/4_cts.odb

# Tile global and detailed routing
$(TILE)/5_route.stamp: $(TILE)/4_cts.odb FORCE
	$(call stamp,$(TILE)/4_cts.stamp flow/tile/route.tcl $(TILE_SETUP) constraints/tile_shift.sdc,FLAVOURS=$(TILE_FLAVOURS))

$(TILE)/5_route.odb: $(TILE)/5_route.stamp
	$(tile_layout) -log $(TILE)/5_route.log flow/tile/route.tcl > /dev/null \
		|| { tail -20 $(TILE)/5_route.log; exit 1; }
	@grep -h "^route:" $(TILE)/5_route.log

route-tile: $(TILE)/5_route.odb

# Tile fill, final database, GDS and abstract
$(TILE)/6_final.stamp: $(TILE)/5_route.odb FORCE
	$(call stamp,$(TILE)/5_route.stamp flow/tile/finish.tcl $(TILE_SETUP),FLAVOURS=$(TILE_FLAVOURS))

$(TILE)/6_final.odb: $(TILE)/6_final.stamp
	$(tile_layout) -log $(TILE)/6_final.log flow/tile/finish.tcl > /dev/null \
		|| { tail -20 $(TILE)/6_final.log; exit 1; }
	@grep -h "^finish:\|^gds:" $(TILE)/6_final.log

$(TILE)/6_final.def $(TILE)/6_final.gds $(TILE)/6_final.spef: $(TILE)/6_final.odb ;

final-tile: $(TILE)/6_final.odb

# Tile timing views, one session a corner
$(TILE)/views/npu_tile_%.lib: $(TILE)/6_final.odb $(TILE)/views/npu_tile.spef flow/tile/views.tcl $(wildcard tools/hooks/timing_views.tcl)
	CORNER=$* $(tile_layout) -log $(TILE)/views_$*.log flow/tile/views.tcl > /dev/null \
		|| { tail -20 $(TILE)/views_$*.log; exit 1; }

views-tile: $(TILE)/views/npu_tile_SS.lib $(TILE)/views/npu_tile_TT.lib $(TILE)/views/npu_tile_FF.lib

# Placed tile held to the flow's own checks
ci-place: $(TILE)/3_place.odb
	$(tile_layout) -log $(TILE)/3_checks.log flow/tile/checks.tcl > /dev/null \
		|| { grep -h "^check" $(TILE)/3_checks.log; exit 1; }
	@grep -h "^check" $(TILE)/3_checks.log

# Placed netlist against the RTL
equivalence-tile: $(TILE)/3_place.odb
	$(call equivalence_check,npu_tile,$(TILE)/equivalence,$(TILE)/3_place_functional.v,$(TILE)/synthesis/stages,$(TILE_RTL),LANES=$(TILE_LANES),clk,scan_out,$(TILE_FLAVOURS))

# Floorplan and scan targets of the placed tile
check-floorplan: $(TILE)/3_place.odb
	$(PYTHON) check/floorplan $(TILE)/3_place.def --floorplan-log $(TILE)/2_floorplan.log

# Early sign-off of the constraints and taps
# Early sign-off of the placed levels, at the fast grade that the flow implements
early: $(TILE)/3_place.odb $(if $(wildcard flow/cluster.mk),views-tile place-cluster)
	signoff run -j $(THREADS) signoff/tile_fast.toml --early $(TILE)/3_place.def
	$(if $(wildcard flow/cluster.mk),signoff run -j $(THREADS) signoff/cluster_fast.toml --early $(BUILD)/cluster/3_place.def)

# Testbench runs on the RTL
# The two levels run side by side, since their mutants take most of the time and neither fills the cores.
bench_checks := lock,design,bench,coverage,mutants
.PHONY: bench-tile bench-cluster
bench: bench-tile $(if $(wildcard signoff/cluster.toml),bench-cluster)

bench-tile bench-cluster: bench-%:
	@mkdir -p $(BUILD)
	signoff run -j $(THREADS) signoff/$*.toml --only $(bench_checks) > $(BUILD)/bench_$*.log 2>&1; \
		status=$$?; tail -n 40 $(BUILD)/bench_$*.log; exit $$status

# The fast grade's benches run at 800 ps, the coverage and mutants being those of the same RTL and bench.
.PHONY: bench-fast bench-tile_fast bench-cluster_fast
bench-fast: bench-tile_fast $(if $(wildcard signoff/cluster_fast.toml),bench-cluster_fast)

bench-tile_fast bench-cluster_fast: bench-%:
	@mkdir -p $(BUILD)
	signoff run -j $(THREADS) signoff/$*.toml --only design,bench > $(BUILD)/bench_$*.log 2>&1; \
		status=$$?; tail -n 20 $(BUILD)/bench_$*.log; exit $$status

FORCE:

-include flow/cluster.mk
-include check/checks.mk
-include check/power.mk
-include check/timing_units.mk
-include flow/pictures.mk
-include eco/eco.mk
-include flow/views.mk
-include tb/faults.mk
-include tests/error_enable.mk

# Sign-off of every level, ECO included, and the project's own checks on the final layouts
# Each level's run writes build/signoff/NAME, whose extracted parasitics the flat timing reads.
final_checks = CHECK_STAGE=6_final \
	TIMING_TILE_SPEF_SS=$(BUILD)/signoff/tile/parasitics/SS.spef TIMING_TILE_SPEF_FF=$(BUILD)/signoff/tile/parasitics/FF.spef \
	TIMING_CLUSTER_SPEF_SS=$(BUILD)/signoff/cluster/parasitics/SS.spef TIMING_CLUSTER_SPEF_FF=$(BUILD)/signoff/cluster/parasitics/FF.spef

SIGNOFF_FLAGS ?=
signoff_revisions := cluster cluster_fast $(if $(wildcard signoff/cluster_eco.toml),cluster_eco cluster_eco_fast)
.PHONY: signoff signoff-tile signoff-tile_fast $(addprefix signoff-,$(signoff_revisions))

# The tile's two grades run first, side by side, because each cluster configuration's levels check
# reads a tile run, and the four cluster configurations then run side by side. Every step runs, and
# the failed ones are listed at the end.
signoff: views-tile finish-cluster $(if $(wildcard eco/eco.mk),eco-cluster) views
	@mkdir -p $(BUILD) && rm -f $(BUILD)/signoff.failed
	$(MAKE) -j 2 signoff-tile signoff-tile_fast
	$(MAKE) -j 4 $(addprefix signoff-,$(signoff_revisions))
	$(MAKE) own-checks $(final_checks) || echo own-checks >> $(BUILD)/signoff.failed
	$(MAKE) check-views || echo check-views >> $(BUILD)/signoff.failed
	@if [ -s $(BUILD)/signoff.failed ]; then echo "signoff: FAIL:" $$(cat $(BUILD)/signoff.failed); exit 1; fi
	@echo "signoff: every level and own check passed"

signoff-tile signoff-tile_fast $(addprefix signoff-,$(signoff_revisions)): signoff-%:
	@echo "signoff: $*, log in $(BUILD)/signoff_$*.log"
	@signoff run -j $(THREADS) $(SIGNOFF_FLAGS) signoff/$*.toml > $(BUILD)/signoff_$*.log 2>&1 \
		|| echo $* >> $(BUILD)/signoff.failed; grep -h "^SIGNOFF\|^FAIL\|^ERROR" $(BUILD)/signoff_$*.log
