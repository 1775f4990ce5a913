# Release 1.2: the project's own checks of release 1.1, run on the ECO's finished top. Its layout
# and parasitics are read as they stand in build/hit_buffer_eco, so these targets never start the
# ECO stage. The quadrant is release 1.1's, and its checks are not repeated.
ECO_CHECKS_TOP := build/hit_buffer_eco
ECO_CHECKS_OUT := build/checks/eco
ECO_CHECKS_REPORT := build/signoff/hit_buffer_eco_full/report.json

.PHONY: eco-tap-report-final eco-clock-transition eco-clock-transition-bad eco-flat-timing eco-flat-timing-bad \
	eco-scan-flush eco-xcheck eco-targets

# tap arrivals, insertion, skew and edges at ss, tt and ff on the ECO's SPEF
eco-tap-report-final:
	@$(MAKE) --no-print-directory top-tap-report-final TAP_FINAL_TOP=$(ECO_CHECKS_TOP) TAP_FINAL_OUT=$(ECO_CHECKS_OUT)/tap_report

# clock-path transition at every tree pin, both modes at ss, tt and ff
eco-clock-transition:
	@$(MAKE) --no-print-directory clock-transition CLOCK_TRANSITION_TOP=$(ECO_CHECKS_TOP) \
		CLOCK_TRANSITION_OUT=$(ECO_CHECKS_OUT)/clock_transition

eco-clock-transition-bad:
	@$(MAKE) --no-print-directory clock-transition-bad CLOCK_TRANSITION_TOP=$(ECO_CHECKS_TOP) \
		CLOCK_TRANSITION_BAD_OUT=$(ECO_CHECKS_OUT)/clock_transition_bad

# flat timing of both levels from release 1.2's views, which make views-release-1-2 writes from the
# ECO's top and release 1.1's quadrant
eco-flat-timing:
	@$(MAKE) --no-print-directory flat-timing FLAT_VIEWS=$(VIEWS_RELEASE_1_2) FLAT_TIMING_OUT=$(ECO_CHECKS_OUT)/flat_timing

eco-flat-timing-bad:
	@$(MAKE) --no-print-directory flat-timing-bad FLAT_VIEWS=$(VIEWS_RELEASE_1_2) FLAT_TIMING_BAD_OUT=$(ECO_CHECKS_OUT)/flat_timing_bad

# Shift through every chain of the routed ECO top, with the routed quadrant's chains. The counter's
# flip-flops lengthen one chain of the top, and the chain table is traced from this database.
eco-scan-flush:
	SCAN_TOP_DB=$(ECO_CHECKS_TOP)/final.odb SCAN_QUADRANT_DB=$(QUADRANT)/final.odb \
		scripts/scan_flush/run.sh hit_buffer --out $(ECO_CHECKS_OUT)/scan_flush

# four-state check of the patched top
eco-xcheck: eco-source
	scripts/xcheck/run.sh --level hit_buffer --design $(ECO_DESIGN) --out $(ECO_CHECKS_OUT)/xcheck

# hold buffers of the assembled ECO top, channels, and IR drop from the ECO's sign-off report with
# the quadrant's
eco-targets:
	@$(MAKE) --no-print-directory targets TARGETS_TOP_ODB=$(ECO_CHECKS_TOP)/final.odb \
		TARGETS_TOP_REPORT=$(ECO_CHECKS_REPORT) TARGETS_OUT=$(ECO_CHECKS_OUT)/targets
