# ECO 1: the packet header, on release 1.1's routed top

ECO1 = $(CURDIR)/build/eco1
ECO1_SRC = $(ECO1)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_TREES = rtl tb model tests designs

.PHONY: eco1-source

# Copy the frozen sources and apply the ECO's patches to the copy
# The copy is written beside the old one and only changed files are
# replaced, so the stages below see a file as new only when its content is.
eco1-source:
	@rm -rf $(ECO1)/src.new && mkdir -p $(ECO1)/src.new
	@cp -r $(ECO1_TREES) $(ECO1)/src.new/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch --quiet --batch --forward -p1 -d $(ECO1)/src.new < $$patch || { echo "eco1: FAIL $$patch does not apply"; exit 1; }; \
	done
	@find $(ECO1)/src.new -name '*.orig' -delete
	@mkdir -p $(ECO1_SRC)
	@rsync -rc --delete $(ECO1)/src.new/ $(ECO1_SRC)/
	@rm -rf $(ECO1)/src.new
	@echo "eco1: patched sources in $(ECO1_SRC)"
	@python3 -c 'import json, sys; \
	design = json.load(open(sys.argv[1])); prefix = sys.argv[2]; \
	design["files"] = [prefix + name for name in design["files"]]; \
	design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	design["bench"]["data"] = [prefix + name for name in design["bench"]["data"]]; \
	design["model"] = prefix + design["model"]; \
	json.dump(design, open(sys.argv[3] + ".new", "w"), indent=2)' \
	  $(ECO1_SRC)/designs/mtc_top.json build/eco1/src/ $(ECO1)/mtc_top-eco1.json
	@cmp -s $(ECO1)/mtc_top-eco1.json.new $(ECO1)/mtc_top-eco1.json && rm $(ECO1)/mtc_top-eco1.json.new || mv $(ECO1)/mtc_top-eco1.json.new $(ECO1)/mtc_top-eco1.json
	@echo "eco1: design description in $(ECO1)/mtc_top-eco1.json"

.PHONY: eco1-unit

# Run the unit testbenches on the patched copy, each also on its mutated copies
eco1-unit: eco1-source
	@for unit in history scatter_add collector; do \
	  OUT=$(ECO1)/unit $(ECO1_SRC)/tests/unit/run.sh $$unit || exit 1; \
	  OUT=$(ECO1)/unit $(ECO1_SRC)/tests/unit/run.sh $$unit --mutant || exit 1; \
	done
