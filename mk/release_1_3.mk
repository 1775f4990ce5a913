# Release 1.3, the arbiter's oldest crossing after an overload, as a functional ECO on release 1.1's
# routed quadrant. Its sources are a copy of rtl/, tb/ and model/ with release 1.2's patches and then
# those of eco/release_1_3 applied, so that the bench keeps release 1.2's event number.

ECO2_SRC := build/eco2/src
ECO2_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/release_1_3/*.patch))
QUADRANT_ECO_DESIGN := designs/quadrant_eco.json
ECO2_DESIGN := designs/hit_buffer_eco2.json

.PHONY: eco2-source

# written afresh and synchronised by content, as eco-source does; both design descriptions must
# list release 1.1's designs with their files taken from the copy
eco2-source:
	@rm -rf $(ECO2_SRC).tmp && mkdir -p $(ECO2_SRC).tmp
	@cp -r rtl tb model $(ECO2_SRC).tmp/
	@for patch in $(ECO2_PATCHES); do \
		echo "eco2-source: $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO2_SRC).tmp < $$patch || { echo "eco2-source: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO2_SRC).tmp -name '*.orig' -o -name '*.rej' | grep -q . && { echo "eco2-source: a patch left .orig or .rej files"; exit 1; } || true
	@for pair in quadrant:$(QUADRANT_ECO_DESIGN) hit_buffer:$(ECO2_DESIGN); do \
		python3 -c 'import json, sys; \
			old = json.load(open("designs/" + sys.argv[1] + ".json")); new = json.load(open(sys.argv[2])); p = "$(ECO2_SRC)/"; \
			old["files"] = [p + f for f in old["files"]]; old["bench"]["files"] = [p + f for f in old["bench"]["files"]]; old["model"] = p + old["model"]; \
			new["bench"]["plusargs"] = [a for a in new["bench"]["plusargs"] if a in old["bench"]["plusargs"]]; new["bench"]["seconds"] = old["bench"]["seconds"]; \
			sys.exit(0 if old == new else sys.argv[2] + " differs from release 1.1 in more than its paths and its bench runs")' $${pair%%:*} $${pair#*:} || exit 1; \
	done
	@mkdir -p $(ECO2_SRC)
	@rsync -rc --delete $(ECO2_SRC).tmp/ $(ECO2_SRC)/
	@rm -rf $(ECO2_SRC).tmp
	@echo "eco2-source: $(ECO2_SRC) holds rtl, tb and model with $(words $(ECO2_PATCHES)) patches"
