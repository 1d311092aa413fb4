# Revision 3 is the design that is laid out. Its RTL, model and bench changes are patches under eco/rev3/, applied
# to a copy of rtl/ and tb/ in $(REV3_SRC), since tb/ is the specification's locked copy of revision 2's bench.
REV3_DIR := build/rev3
REV3_SRC := $(REV3_DIR)/src
REV3_PATCHES := eco/rev3/rtl.patch $(wildcard eco/rev3/model.patch eco/rev3/bench.patch)
REV3_PLUSARGS := $(wildcard eco/rev3/bench_runs.txt)
REV3_DESIGN := $(REV3_DIR)/design.json
REV3_CONFIG := signoff/xcm_rev3.toml

$(REV3_DIR)/%.stamp: FORCE
	@mkdir -p $(@D)
	@$(call stamp,$@,$(STAMP_INPUTS))

# the patched copy and its design description
.PHONY: rev3-src
rev3-src: $(REV3_DESIGN)
$(REV3_DIR)/src.stamp: STAMP_INPUTS = $(DESIGN_JSON) $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.v) $(REV3_PATCHES) \
  $(REV3_PLUSARGS) scripts/patched_design.py
$(REV3_DESIGN): $(REV3_DIR)/src.stamp
	rm -rf $(REV3_SRC) && mkdir -p $(REV3_SRC)
	cp -r rtl tb $(REV3_SRC)/
	for patch in $(REV3_PATCHES); do patch --quiet --forward --batch -p1 -d $(REV3_SRC) < $$patch || exit 1; done
	python3 scripts/patched_design.py --design $(DESIGN_JSON) --src $(REV3_SRC) $(REV3_PLUSARGS:%=--plusargs %) --out $@

# Any target of the flow or its checks, run on the patched copy in the release's own folder: make rev3-cts,
# rev3-check-floorplan and so on.
RELEASE_FLOW := build/release/flow
RELEASE_SIGNOFF_OUT := build/signoff/xcm_rev3
RELEASE_MAKE = $(MAKE) --no-print-directory DESIGN_JSON=$(REV3_DESIGN) FLOW_DIR=$(RELEASE_FLOW) \
  SIGNOFF_CONFIG=$(REV3_CONFIG) SIGNOFF_OUT=$(RELEASE_SIGNOFF_OUT) UPSET_RTL=$(REV3_SRC)/rtl \
  UNREAD_TOML=signoff/xcm_rev3.unread.toml
rev3-%: $(REV3_DESIGN) FORCE
	$(RELEASE_MAKE) $*

# sign-off's function checks of the release, as CI runs them
.PHONY: rev3-ci-function
rev3-ci-function: $(REV3_DESIGN)
	signoff run $(REV3_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff/rev3-ci-function
