# inputs, as the flow and sign-off leave them
TARGETS_QUADRANT_ODB ?= build/quadrant/final.odb
TARGETS_TOP_ODB ?= build/hit_buffer/final.odb
TARGETS_QUADRANT_REPORT ?= build/signoff/quadrant_full/report.json
TARGETS_TOP_REPORT ?= build/signoff/hit_buffer_full/report.json
TARGETS_OUT ?= build/checks/targets
TARGETS_OPENROAD := openroad -no_init -no_splash -exit -threads 1
TARGETS_TOP_LEFS := $(TOP_SRAM_LEF) $(QUADRANT_LEF)

.PHONY: targets

# A check passes only with exit status 0, a PASS line and no FAIL line. One that stops without
# a verdict gets a FAIL line here, and the next check runs regardless.
define target_check
$(2) > $(TARGETS_OUT)/$(1).log 2>&1; code=$$?; \
grep -E '^(PASS|FAIL) |^     ' $(TARGETS_OUT)/$(1).log >> $(TARGETS_OUT)/summary.tmp; \
if [ $$code -ne 0 ] || ! grep -q '^PASS ' $(TARGETS_OUT)/$(1).log || grep -q '^FAIL ' $(TARGETS_OUT)/$(1).log; then \
	status=1; \
	grep -q '^FAIL ' $(TARGETS_OUT)/$(1).log || echo "FAIL $(1) stopped with status $$code, see $(TARGETS_OUT)/$(1).log" >> $(TARGETS_OUT)/summary.tmp; \
fi
endef

# The databases and reports are read as they stand: this target never starts the flow.
targets:
	@rm -rf $(TARGETS_OUT) && mkdir -p $(TARGETS_OUT)
	@status=0; \
	$(call target_check,hold_quadrant,DATABASE=$(TARGETS_QUADRANT_ODB) FIGURES=$(TARGETS_OUT) $(TARGETS_OPENROAD) scripts/targets/hold_buffers.tcl); \
	$(call target_check,hold_top,DATABASE=$(TARGETS_TOP_ODB) MACRO_LEFS="$(TARGETS_TOP_LEFS)" FIGURES=$(TARGETS_OUT) ASSEMBLE=1 $(TARGETS_OPENROAD) scripts/targets/hold_buffers.tcl); \
	$(call target_check,utilization,DATABASE=$(TARGETS_QUADRANT_ODB) $(TARGETS_OPENROAD) scripts/targets/utilization.tcl); \
	$(call target_check,channels,DATABASE=$(TARGETS_TOP_ODB) MACRO_LEFS="$(TARGETS_TOP_LEFS)" $(TARGETS_OPENROAD) scripts/targets/channels.tcl); \
	$(call target_check,ir_drop,python3 scripts/targets/ir_drop_sum.py --partition $(TARGETS_QUADRANT_REPORT) --top $(TARGETS_TOP_REPORT)); \
	mv $(TARGETS_OUT)/summary.tmp $(TARGETS_OUT)/summary.txt; \
	cat $(TARGETS_OUT)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "targets: a target is missed or could not be measured"; fi; \
	exit $$status
