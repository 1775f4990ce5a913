# Release 1.2, the event number in the header, as a functional ECO on release 1.1's routed top.
# Release 1.1's rtl/, tb/ and model/ stay as they are, so that make still rebuilds its databases.
# The ECO's sources are a copy of them under build/eco/src with the patches of eco/ applied.

ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := designs/hit_buffer_eco.json

.PHONY: eco-source

# The copy is written afresh in a scratch folder and synchronised by content, so that only the
# files whose text changed get a new date. The design description of the ECO must list the same
# design as release 1.1's, with its files taken from the copy.
eco-source:
	@rm -rf $(ECO_SRC).tmp && mkdir -p $(ECO_SRC).tmp
	@cp -r rtl tb model $(ECO_SRC).tmp/
	@for patch in $(ECO_PATCHES); do \
		echo "eco-source: $$patch"; \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC).tmp < $$patch || { echo "eco-source: $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO_SRC).tmp -name '*.orig' -o -name '*.rej' | grep -q . && { echo "eco-source: a patch left .orig or .rej files"; exit 1; } || true
	@python3 -c 'import json, sys; \
		old = json.load(open("designs/hit_buffer.json")); new = json.load(open("$(ECO_DESIGN)")); p = "$(ECO_SRC)/"; \
		old["files"] = [p + f for f in old["files"]]; old["bench"]["files"] = [p + f for f in old["bench"]["files"]]; old["model"] = p + old["model"]; \
		new["bench"]["plusargs"] = [a for a in new["bench"]["plusargs"] if a in old["bench"]["plusargs"]]; new["bench"]["seconds"] = old["bench"]["seconds"]; \
		sys.exit(0 if old == new else "eco-source: $(ECO_DESIGN) differs from designs/hit_buffer.json in more than its paths and its bench runs")'
	@mkdir -p $(ECO_SRC)
	@rsync -rc --delete $(ECO_SRC).tmp/ $(ECO_SRC)/
	@rm -rf $(ECO_SRC).tmp
	@echo "eco-source: $(ECO_SRC) holds rtl, tb and model with $(words $(ECO_PATCHES)) patches"
