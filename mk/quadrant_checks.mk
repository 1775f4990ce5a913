.PHONY: quadrant-tree-check quadrant-tree-check-bad

# Clock arrivals in the finished quadrant, on the extracted wires of its views, judged at ss
# against the partition's tree budget
TREE_LATEST_LIMIT := 2.5
TREE_SPREAD_LIMIT := 0.45
QUADRANT_TREE_OUT := build/checks/quadrant_tree
QUADRANT_TREE_BAD := tests/cases/tree_report/final_tree_slow_late.txt

# verdicts on the ss line of clk in the report $(1)
define tree_judge
awk -v latest_limit=$(TREE_LATEST_LIMIT) -v spread_limit=$(TREE_SPREAD_LIMIT) ' \
	$$1 == "clk" && $$2 == "ss_100C_1v60" && $$3 == "registers" && $$5 == "latest" && $$7 == "earliest" && $$9 == "spread" { \
		found++; \
		printf "%s tree/latest  %.3f ns (at most %.2f ns), %d registers\n", ($$6 <= latest_limit ? "PASS" : "FAIL"), $$6, latest_limit, $$4; \
		printf "%s tree/spread  %.3f ns late (at most %.2f ns), earliest %.3f ns\n", ($$10 <= spread_limit ? "PASS" : "FAIL"), $$10, spread_limit, $$8; \
		bad += ($$6 > latest_limit) + ($$10 > spread_limit) + ($$4 < 1) \
	} \
	END { if (found != 1) { print "FAIL tree: " found + 0 " lines of clk at ss in $(1)"; exit 1 } exit (bad ? 1 : 0) }' $(1)
endef

quadrant-tree-check:
	@rm -rf $(QUADRANT_TREE_OUT) && mkdir -p $(QUADRANT_TREE_OUT)
	@for file in $(QUADRANT)/final.odb $(QUADRANT)/abstract/quadrant_slow.spef $(QUADRANT)/abstract/quadrant_typical.spef; do \
		test -f $$file || { echo "$@: missing $$file"; exit 1; }; \
	done
	@for corner in slow typical; do \
		rm -f $(QUADRANT)/final_tree_$$corner.txt; \
		CORNER=$$corner STAGE=final BUILD_DIR=$(QUADRANT) /usr/bin/time -f "%e s, %M kB" openroad -no_init -no_splash -exit -threads $(THREADS) \
			-log $(QUADRANT_TREE_OUT)/$$corner.log flow/quadrant/tree_report.tcl > /dev/null 2>&1 \
			|| { echo "$@: the report stopped at $$corner, see $(QUADRANT_TREE_OUT)/$$corner.log"; exit 1; }; \
		cp $(QUADRANT)/final_tree_$$corner.txt $(QUADRANT_TREE_OUT)/; \
	done
	@grep -hv '^tree cells' $(QUADRANT_TREE_OUT)/final_tree_slow.txt $(QUADRANT_TREE_OUT)/final_tree_typical.txt
	@$(call tree_judge,$(QUADRANT_TREE_OUT)/final_tree_slow.txt)

# the judgement on a report with the latest register 2.612 ns behind the pin and 0.587 ns of spread
quadrant-tree-check-bad:
	@mkdir -p build/checks
	@$(call tree_judge,$(QUADRANT_TREE_BAD)) > build/checks/quadrant_tree_bad.txt; code=$$?; \
	cat build/checks/quadrant_tree_bad.txt; \
	if [ $$code -ne 0 ] && grep -q '^FAIL tree/latest ' build/checks/quadrant_tree_bad.txt && grep -q '^FAIL tree/spread ' build/checks/quadrant_tree_bad.txt; then \
		echo "$@: both figures over their limits fail, as expected"; \
	else echo "$@: the judgement did not fail on both figures"; exit 1; fi
