# Error enable rule against its faults

.PHONY: check-error-enable-release12 check-error-enable-faults

# The error enable run on copies of the RTL
# Each copy takes one patch from tests/cases, and +test=error_enable must fail on it at a named rule,
# while the same run passes on the RTL itself.
ENABLE_RUN := +test=error_enable
ENABLE_FOLDER := $(BUILD)/faults/error_enable
ENABLE_RELEASE12 := tests/cases/error_enable_release12.patch
ENABLE_FAULTS := $(sort $(wildcard tests/cases/error_enable_faults/*.patch))
enable_bench_files = $(CELL_MODELS) $(sort $(wildcard tb/macros/*.sv)) $(1) model/npu_tile_model_pkg.sv \
	model/npu_cluster_model_pkg.sv tb/cluster/npu_cluster_tb_pkg.sv tb/cluster/npu_cluster_tb.sv

# $(call enable_bench,FOLDER,RTL FILES,WHAT)
define enable_bench
	@mkdir -p $(1)
	@printf '%s\n' $(call enable_bench_files,$(2)) > $(1)/bench.f
	@echo "error enable: $(3), $(ENABLE_RUN), log in $(1)/bench.log"
	@timeout $(FAULT_TIMEOUT) $(subst {top},npu_cluster_tb,$(subst {files},$(1)/bench.f,$(SIMULATE))) $(ENABLE_RUN) \
		> $(1)/bench.log 2>&1; echo $$? > $(1)/bench.status
endef

# $(call enable_copy,PATCH,FOLDER)
define enable_copy
	@rm -rf $(2) && mkdir -p $(2) && cp -r rtl $(2)/rtl
	@patch -s -p1 -d $(2) < $(1) || { echo "error enable: $(1) does not apply"; exit 1; }
endef

# Rule broken in a log: the run failed, and at least one rule of the error enable run broke
enable_caught = grep -qx "BENCH FAIL" $(1) && grep -q "ERROR error_enable: RULE" $(1)

# Release 1.2's error enable, and the RTL as it stands
check-error-enable-release12: $(CELL_MODELS)
	$(call enable_copy,$(ENABLE_RELEASE12),$(ENABLE_FOLDER)/release12)
	$(call enable_bench,$(ENABLE_FOLDER)/release12,$(addprefix $(ENABLE_FOLDER)/release12/,$(CLUSTER_RTL)),RTL with release 1.2's error enable)
	$(call enable_bench,$(ENABLE_FOLDER)/rtl,$(CLUSTER_RTL),RTL)
	@status=0; log=$(ENABLE_FOLDER)/release12/bench.log; \
	grep "ERROR error_enable: RULE" $$log | head -n 3 | cut -c1-200 | sed 's/^/  /'; \
	if $(call enable_caught,$$log); then \
		echo "error enable: release 1.2's error enable failed, $$(grep -c "ERROR error_enable: RULE" $$log) broken rules"; \
	else \
		echo "error enable: release 1.2's error enable was not caught"; status=1; \
	fi; \
	log=$(ENABLE_FOLDER)/rtl/bench.log; \
	if [ "$$(cat $(ENABLE_FOLDER)/rtl/bench.status)" = 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "ERROR" $$log; then \
		echo "error enable: RTL passed"; \
	else \
		grep "ERROR\|BENCH" $$log | head -n 3 | sed 's/^/  /'; echo "error enable: RTL did not pass"; status=1; \
	fi; \
	if [ $$status = 0 ]; then echo "error enable: check-error-enable-release12 PASS"; \
	else echo "error enable: check-error-enable-release12 FAIL"; fi; exit $$status

# Planted faults of the rule
define enable_fault
	$(call enable_copy,$(1),$(ENABLE_FOLDER)/planted/$(basename $(notdir $(1))))
	$(call enable_bench,$(ENABLE_FOLDER)/planted/$(basename $(notdir $(1))),$(addprefix $(ENABLE_FOLDER)/planted/$(basename $(notdir $(1)))/,$(CLUSTER_RTL)),planted $(basename $(notdir $(1))))

endef

check-error-enable-faults: $(CELL_MODELS)
	@test -n "$(ENABLE_FAULTS)" || { echo "error enable: FAIL, no planted faults in tests/cases/error_enable_faults"; exit 1; }
	$(foreach patch,$(ENABLE_FAULTS),$(call enable_fault,$(patch)))
	@missed=; \
	for patch in $(ENABLE_FAULTS); do \
		name=$$(basename $$patch .patch); log=$(ENABLE_FOLDER)/planted/$$name/bench.log; \
		if $(call enable_caught,$$log); then \
			echo "error enable: $$name caught, $$(grep -c "ERROR error_enable: RULE" $$log) broken rules, first: $$(grep -m1 -o "RULE [^:]*" $$log)"; \
		else \
			echo "error enable: $$name not caught"; missed="$$missed $$name"; \
		fi; \
	done; \
	if [ -n "$$missed" ]; then echo "error enable: check-error-enable-faults FAIL:$$missed"; exit 1; fi; \
	echo "error enable: check-error-enable-faults PASS, $(words $(ENABLE_FAULTS)) planted faults caught"
