.PHONY: clock-transition clock-transition-bad clock-transition-quadrant clock-transition-quadrant-bad

# The routed top and its parasitics are read as they stand, so these targets never start the flow.
CLOCK_TRANSITION_TOP ?= build/hit_buffer
CLOCK_TRANSITION_QUADRANT ?= build/quadrant/abstract
CLOCK_TRANSITION_SRAM_LIB ?= build/hit_buffer/views/sky130_sram_2kbyte_1rw1r_32x512_8.lib
CLOCK_TRANSITION_MODES ?= func shift
CLOCK_TRANSITION_CORNERS ?= slow typical fast
CLOCK_TRANSITION_OUT ?= build/checks/clock_transition
CLOCK_TRANSITION_BAD_SDC ?= tests/cases/clock_transition/hit_buffer_func_tight.sdc
CLOCK_TRANSITION_BAD_OUT ?= build/checks/clock_transition_bad
CLOCK_TRANSITION_PARTITION ?= build/quadrant
CLOCK_TRANSITION_PARTITION_OUT ?= build/checks/clock_transition_quadrant
CLOCK_TRANSITION_PARTITION_BAD_SDC ?= tests/cases/clock_transition/quadrant_func_tight.sdc
CLOCK_TRANSITION_PARTITION_BAD_OUT ?= build/checks/clock_transition_quadrant_bad

# layout, parasitics and views of each level, for a session's mode and corner
CLOCK_TRANSITION_TOP_FILES = DATABASE=$(CLOCK_TRANSITION_TOP)/final.odb SPEF=$(CLOCK_TRANSITION_TOP)/final_$$corner.spef \
	SRAM_LIB=$(CLOCK_TRANSITION_SRAM_LIB) QUADRANT_LIB=$(CLOCK_TRANSITION_QUADRANT)/quadrant_$$corner.lib
CLOCK_TRANSITION_PARTITION_FILES = DATABASE=$(CLOCK_TRANSITION_PARTITION)/final.odb \
	SPEF=$(CLOCK_TRANSITION_PARTITION)/abstract/quadrant_$$corner.spef

CLOCK_TRANSITION_INPUTS = $(CLOCK_TRANSITION_TOP)/final.odb $(CLOCK_TRANSITION_SRAM_LIB) \
	$(foreach corner,$(CLOCK_TRANSITION_CORNERS),$(CLOCK_TRANSITION_TOP)/final_$(corner).spef $(CLOCK_TRANSITION_QUADRANT)/quadrant_$(corner).lib) \
	$(foreach mode,$(CLOCK_TRANSITION_MODES),constraints/hit_buffer_$(mode).sdc)
CLOCK_TRANSITION_PARTITION_INPUTS = $(CLOCK_TRANSITION_PARTITION)/final.odb \
	$(foreach corner,$(CLOCK_TRANSITION_CORNERS),$(CLOCK_TRANSITION_PARTITION)/abstract/quadrant_$(corner).spef) \
	$(foreach mode,$(CLOCK_TRANSITION_MODES),constraints/checks/quadrant_$(mode).sdc)

define clock_transition_inputs
missing=0; \
for file in $(1); do \
	if [ ! -f $$file ]; then echo "$@: missing input $$file"; missing=1; fi; \
done; \
if [ $$missing -ne 0 ]; then exit 1; fi
endef

# One session of mode $$mode at corner $$corner with the SDC $(1) on the files $(3), report and log
# in $(2). Its verdict, or a FAIL line for a session that ended without one, goes to $(2)/summary.tmp.
define clock_transition_session
run=$(2)/$${mode}_$$corner; \
rm -f $$run.txt; \
echo "$@: $$mode at $$corner, log in $$run.log"; \
CLOCK_MODE=$$mode CORNER=$$corner CLOCK_SDC=$(1) REPORT=$$run.txt $(3) \
/usr/bin/time -f "%e s, %M kB" openroad -no_init -no_splash -exit -threads $(THREADS) scripts/clock_transition.tcl > $$run.log 2>&1; \
code=$$?; \
runtime=$$(tail -n 1 $$run.log); \
verdict=$$(tail -n 1 $$run.txt 2> /dev/null); \
case "$$code $$verdict" in \
	"0 PASS "*|[1-9]*" FAIL "*) echo "$$verdict ($$runtime)" >> $(2)/summary.tmp ;; \
	*) echo "FAIL $$mode $$corner: ended with status $$code and no verdict of its own, see $$run.log ($$runtime)" >> $(2)/summary.tmp ;; \
esac; \
if [ $$code -ne 0 ]; then status=1; fi
endef

# every mode at every corner, each reported before the target fails
clock-transition:
	@$(call clock_transition_inputs,$(CLOCK_TRANSITION_INPUTS))
	@rm -rf $(CLOCK_TRANSITION_OUT) && mkdir -p $(CLOCK_TRANSITION_OUT)
	@status=0; \
	for mode in $(CLOCK_TRANSITION_MODES); do \
		for corner in $(CLOCK_TRANSITION_CORNERS); do \
			$(call clock_transition_session,constraints/hit_buffer_$$mode.sdc,$(CLOCK_TRANSITION_OUT),$(CLOCK_TRANSITION_TOP_FILES)); \
		done; \
	done; \
	mv $(CLOCK_TRANSITION_OUT)/summary.tmp $(CLOCK_TRANSITION_OUT)/summary.txt; \
	cat $(CLOCK_TRANSITION_OUT)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "clock-transition: clock pins over the limit, or a run that could not be completed"; fi; \
	exit $$status

# The check on a limit that the tree cannot meet. It passes only when the session fails on pins over
# that limit, with every pin read and nothing else at fault.
clock-transition-bad:
	@$(call clock_transition_inputs,$(CLOCK_TRANSITION_TOP)/final.odb $(CLOCK_TRANSITION_TOP)/final_typical.spef \
		$(CLOCK_TRANSITION_SRAM_LIB) $(CLOCK_TRANSITION_QUADRANT)/quadrant_typical.lib $(CLOCK_TRANSITION_BAD_SDC))
	@rm -rf $(CLOCK_TRANSITION_BAD_OUT) && mkdir -p $(CLOCK_TRANSITION_BAD_OUT)
	@status=0; mode=func; corner=typical; \
	$(call clock_transition_session,$(CLOCK_TRANSITION_BAD_SDC),$(CLOCK_TRANSITION_BAD_OUT),$(CLOCK_TRANSITION_TOP_FILES)); \
	mv $(CLOCK_TRANSITION_BAD_OUT)/summary.tmp $(CLOCK_TRANSITION_BAD_OUT)/summary.txt; \
	cat $(CLOCK_TRANSITION_BAD_OUT)/summary.txt; \
	if [ $$status -ne 0 ] && grep -Eq '^FAIL func tt_025C_1v80: [0-9]+ pins read, [1-9][0-9]* over the 0\.100 ns limit, .*, 0 faults ' $(CLOCK_TRANSITION_BAD_OUT)/summary.txt; then \
		echo "clock-transition-bad: the check failed on pins over the 0.100 ns limit, as expected"; \
	else \
		echo "clock-transition-bad: the check did not fail on pins over the 0.100 ns limit"; exit 1; \
	fi

# The same check inside the partition, on its routed database and the SPEF of its abstract stage.
clock-transition-quadrant:
	@$(call clock_transition_inputs,$(CLOCK_TRANSITION_PARTITION_INPUTS))
	@rm -rf $(CLOCK_TRANSITION_PARTITION_OUT) && mkdir -p $(CLOCK_TRANSITION_PARTITION_OUT)
	@status=0; \
	for mode in $(CLOCK_TRANSITION_MODES); do \
		for corner in $(CLOCK_TRANSITION_CORNERS); do \
			$(call clock_transition_session,constraints/checks/quadrant_$$mode.sdc,$(CLOCK_TRANSITION_PARTITION_OUT),$(CLOCK_TRANSITION_PARTITION_FILES)); \
		done; \
	done; \
	mv $(CLOCK_TRANSITION_PARTITION_OUT)/summary.tmp $(CLOCK_TRANSITION_PARTITION_OUT)/summary.txt; \
	cat $(CLOCK_TRANSITION_PARTITION_OUT)/summary.txt; \
	if [ $$status -ne 0 ]; then echo "clock-transition-quadrant: clock pins over the limit, or a run that could not be completed"; fi; \
	exit $$status

clock-transition-quadrant-bad:
	@$(call clock_transition_inputs,$(CLOCK_TRANSITION_PARTITION)/final.odb $(CLOCK_TRANSITION_PARTITION)/abstract/quadrant_typical.spef \
		$(CLOCK_TRANSITION_PARTITION_BAD_SDC))
	@rm -rf $(CLOCK_TRANSITION_PARTITION_BAD_OUT) && mkdir -p $(CLOCK_TRANSITION_PARTITION_BAD_OUT)
	@status=0; mode=func; corner=typical; \
	$(call clock_transition_session,$(CLOCK_TRANSITION_PARTITION_BAD_SDC),$(CLOCK_TRANSITION_PARTITION_BAD_OUT),$(CLOCK_TRANSITION_PARTITION_FILES)); \
	mv $(CLOCK_TRANSITION_PARTITION_BAD_OUT)/summary.tmp $(CLOCK_TRANSITION_PARTITION_BAD_OUT)/summary.txt; \
	cat $(CLOCK_TRANSITION_PARTITION_BAD_OUT)/summary.txt; \
	if [ $$status -ne 0 ] && grep -Eq '^FAIL func tt_025C_1v80: [0-9]+ pins read, [1-9][0-9]* over the 0\.100 ns limit, .*, 0 faults ' $(CLOCK_TRANSITION_PARTITION_BAD_OUT)/summary.txt; then \
		echo "clock-transition-quadrant-bad: the check failed on pins over the 0.100 ns limit, as expected"; \
	else \
		echo "clock-transition-quadrant-bad: the check did not fail on pins over the 0.100 ns limit"; exit 1; \
	fi
