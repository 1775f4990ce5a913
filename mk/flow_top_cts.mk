.PHONY: top-cts top-tap-report top-tap-report-final

# scripted H-tree to the partition taps, leaf trees, ring_clk, balanced to the partitions
top-cts: $(TOP)/4_cts.odb

$(TOP)/4_cts_balanced.key: $(TOP)/3_place.odb FORCE
	@$(TOP_STAGE_KEY) $@ -s "$(THREADS)" $< flow/hit_buffer/clock_tree.tcl flow/hit_buffer/clock_wire_rc.tcl flow/hit_buffer/trunk_wires.tcl flow/hit_buffer/clock_repair.tcl flow/hit_buffer/clock_slew.tcl flow/common/partition_insertion.tcl flow/common/constraints.tcl flow/common/stage_checks.tcl \
		flow/common/clock_insertion.tcl flow/common/cells.tcl flow/common/parasitics.tcl $(TOP_COMMON_TCL) $(TOP_VIEWS) $(TOP_SDC) $(TOP_SDC_SOURCED)

$(TOP)/4_cts_balanced.odb: $(TOP)/4_cts_balanced.key
	$(TOP_OPENROAD) -log $(TOP)/4_cts_balanced.log flow/hit_buffer/clock_tree.tcl

# clock slew repair, then setup and hold repair
$(TOP)/4_cts.key: $(TOP)/4_cts_balanced.odb FORCE
	@$(TOP_STAGE_KEY) $@ -s "$(THREADS)" $< flow/hit_buffer/cts_repair.tcl flow/hit_buffer/clock_wire_rc.tcl flow/hit_buffer/clock_slew.tcl flow/hit_buffer/clock_repair.tcl flow/common/constraints.tcl flow/common/stage_checks.tcl \
		flow/common/clock_insertion.tcl flow/common/cells.tcl flow/common/parasitics.tcl $(TOP_COMMON_TCL) $(TOP_VIEWS) $(TOP_SDC) $(TOP_SDC_SOURCED)

$(TOP)/4_cts.odb: $(TOP)/4_cts.key
	$(TOP_OPENROAD) -log $(TOP)/4_cts.log flow/hit_buffer/cts_repair.tcl

# Tap arrivals, insertion, skew and the edge at every clock pin at each corner, one session a
# corner. Every corner is reported before the target fails, and the report is kept only when all
# pass.
top-tap-report: $(TOP)/tap_report.txt

$(TOP)/tap_report.key: $(TOP)/4_cts.odb FORCE
	@$(TOP_STAGE_KEY) $@ -s "$(THREADS)" $< scripts/tap_report.tcl flow/hit_buffer/clock_wire_rc.tcl flow/common/partition_insertion.tcl flow/common/constraints.tcl flow/common/cells.tcl \
		flow/common/parasitics.tcl $(TOP_COMMON_TCL) $(TOP_VIEWS) $(QUADRANT_LIB_TYPICAL) $(QUADRANT_INSERTION_TYPICAL) $(TOP_SDC) $(TOP_SDC_SOURCED)

$(TOP)/tap_report.txt: $(TOP)/tap_report.key
	@rm -f $@ $@.tmp
	@status=0; \
	for corner in slow typical fast; do \
		CORNER=$$corner TAP_DATABASE=$(TOP)/4_cts.odb $(TOP_OPENROAD) -log $(TOP)/tap_report_$$corner.log scripts/tap_report.tcl > /dev/null || status=1; \
		sed -n '/^clock tap report/,$$p' $(TOP)/tap_report_$$corner.log >> $@.tmp; \
	done; \
	cat $@.tmp; \
	if [ $$status -ne 0 ]; then echo "top-tap-report: a target is missed or the report did not run"; exit 1; fi
	mv $@.tmp $@

# The same report on the finished top with its extracted parasitics. The inputs are read as
# they stand, so this target never starts the flow. TAP_FINAL_TOP names the folder of another
# finished top, such as the ECO's.
TAP_FINAL_TOP ?= $(TOP)
TAP_FINAL_OUT ?= build/checks/tap_report

top-tap-report-final:
	@rm -rf $(TAP_FINAL_OUT) && mkdir -p $(TAP_FINAL_OUT)
	@status=0; \
	for corner in slow typical fast; do \
		log=$(TAP_FINAL_OUT)/$$corner.log; \
		if [ ! -f $(TAP_FINAL_TOP)/final.odb ] || [ ! -f $(TAP_FINAL_TOP)/final_$$corner.spef ]; then \
			echo "$@: missing $(TAP_FINAL_TOP)/final.odb or $(TAP_FINAL_TOP)/final_$$corner.spef"; status=1; continue; \
		fi; \
		CORNER=$$corner TAP_DATABASE=$(TAP_FINAL_TOP)/final.odb TAP_SPEF=$(TAP_FINAL_TOP)/final_$$corner.spef \
			$(TOP_OPENROAD) -log $$log scripts/tap_report.tcl > /dev/null || status=1; \
		if grep -q '^clock tap report' $$log; then sed -n '/^clock tap report/,$$p' $$log >> $(TAP_FINAL_OUT)/summary.txt; \
		else echo "$@: no report at $$corner, see $$log"; status=1; fi; \
	done; \
	cat $(TAP_FINAL_OUT)/summary.txt 2>/dev/null; \
	if [ $$status -ne 0 ]; then echo "$@: a target is missed or the report did not run"; fi; \
	exit $$status
