# braeburn_pi build
#
# Each stage depends on a stamp that holds a checksum of its inputs, so a stage
# is redone when the content of its inputs changes, not their dates. A stamp
# also holds the stamps of the stages before it.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := braeburn_pi
BUILD := build
STAMPS := $(BUILD)/stamps
THREADS ?= 8
LANES ?= 1

RTL_FILES := $(shell cat rtl/files.f 2>/dev/null)

# stamp NAME, FILES: rewritten only when the checksum of FILES changes
# a missing input counts by its name, so the stamp changes when it appears
stamp = $(shell mkdir -p $(STAMPS); \
  sum=$$( (for f in $(2); do echo "$$f"; cat "$$f" 2>/dev/null || true; done) | sha256sum | cut -c1-64); \
  [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$sum" ] || echo "$$sum" > $(STAMPS)/$(1); \
  echo $(STAMPS)/$(1))

.PHONY: all help
all: place

help:
	@echo "targets: synth place layout handoff bench equivalence model check-floorplan spare-table datapath-compare signoff-function signoff-early signoff ci clean"

include tools/tools.mk
include tools/verify.mk
include flow/flow.mk
include flow/escape_off.mk
-include protocol/model.mk

# sign-off: every run gets its own folder, since a run empties it
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: signoff-function signoff-function-eco signoff-early signoff signoff-release signoff-escape-off check-slack check-route ci
signoff-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# the patched copy of release 2.1 with its own bench runs
signoff-function-eco: eco-src
	$(SIGNOFF) run signoff/$(DESIGN)_escape_off.toml --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/function_escape_off

signoff-early: $(LAYOUT)/3_place.odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(LAYOUT)/3_place.def --out $(SIGNOFF_OUT)/early

check-slack: $(LAYOUT)/6_final.odb
	scripts/check_slack.sh place $(LAYOUT)/3_place.log
	scripts/check_slack.sh final $(LAYOUT)/6_final.log hold

# the router's own check on the routed database; a count above zero needs a pending row
# route_check LOGS
define route_check
@for log in $(1); do \
  [ -f $$log ] || continue; \
  count=$$(sed -n 's/^[a-z]*: \([0-9][0-9]*\) \(routing \)\{0,1\}violations.*/\1/p' $$log | tail -n 1); \
  [ -n "$$count" ] || { echo "FAIL  no violation count in $$log"; exit 1; }; \
  if [ "$$count" -gt 0 ] && ! grep -q '^route_violations[[:space:]]' signoff/pending; then \
    echo "FAIL  $$count router violations in $$log, not listed in signoff/pending"; exit 1; \
  fi; \
  echo "pass  $$log: $$count router violations"; \
done
endef

check-route: $(LAYOUT)/6_final.odb
	$(call route_check,$(LAYOUT)/5_route.log $(LAYOUT)/5_eco.log)

# the whole level from a clean checkout to GDS, then the release run of sign-off, the project's own
# checks and the hand-off set; a release run compares its figures with runs/signoff.csv, which a
# run of its own renews (signoff run signoff/braeburn_pi.toml --record)
SIGNOFF_FLAGS ?= --release
SIGNOFF_JOBS ?= 4

# sign_off CONFIG, RUN NAME
define sign_off
start=$$(date +%s); \
$(SIGNOFF) run $(1) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(2) > $(BUILD)/signoff_$(2).log 2>&1 || true; \
echo "sign-off run $(2) took $$(( ($$(date +%s) - start) / 60 )) minutes" | tee $(BUILD)/signoff_$(2)_time.txt
tail -n 40 $(BUILD)/signoff_$(2).log
endef

signoff: signoff-release signoff-escape-off
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff_full.log
	grep -q '^SIGNOFF PASS' $(BUILD)/signoff_escape_off.log

# release 2.0, level braeburn_pi
signoff-release: gds
	$(call sign_off,$(SIGNOFF_CONFIG),full)
	$(MAKE) check-slack check-route slvt-share
	scripts/with_pending.sh rules $(MAKE) --no-print-directory check-rules
	scripts/with_pending.sh floorplan $(MAKE) --no-print-directory check-floorplan
	$(MAKE) check-spares SPARE_DEF=$(LAYOUT)/6_final.def
	$(MAKE) clock-report CLOCK_DEF=$(LAYOUT)/6_final.def
	$(MAKE) scan-sim SCAN_LAYOUT=$(LAYOUT)/6_final.odb
	$(MAKE) x-check
	$(MAKE) equivalence
	$(MAKE) handoff-release

# release 2.1, level braeburn_pi_escape_off: the ECO on release 2.0's routed database
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_escape_off.toml

signoff-escape-off: gds eco-gds eco-synth
	$(call sign_off,$(ECO_SIGNOFF_CONFIG),escape_off)
	$(MAKE) check-route-eco
	scripts/check_slack.sh final $(ECO_LAYOUT)/6_final.log hold
	$(MAKE) slvt-share SLVT_DEF=$(ECO_LAYOUT)/6_final.def
	scripts/with_pending.sh rules $(MAKE) --no-print-directory check-rules RULES_DEF=$(ECO_LAYOUT)/6_final.def
	scripts/with_pending.sh floorplan $(MAKE) --no-print-directory check-floorplan CHECK_DEF=$(ECO_LAYOUT)/6_final.def
	$(MAKE) check-spares-eco
	$(MAKE) clock-report CLOCK_DEF=$(ECO_LAYOUT)/6_final.def
	$(MAKE) scan-sim SCAN_NETLIST=$(ECO_LAYOUT)/6_final.v SCAN_DIR=$(BUILD)/verify/eco_scan
	$(MAKE) x-check-eco
	$(MAKE) equivalence-eco
	$(MAKE) handoff-escape-off

# continuous integration, the README's test command
ci:
	$(MAKE) signoff-function
	$(MAKE) place
	scripts/with_pending.sh floorplan $(MAKE) --no-print-directory check-floorplan
	$(MAKE) check-spares
	$(MAKE) signoff-early
	$(MAKE) final
	$(MAKE) check-route
	$(MAKE) check-slack
	scripts/with_pending.sh rules $(MAKE) --no-print-directory check-rules
	$(MAKE) equivalence
	$(MAKE) signoff-function-eco
	$(MAKE) eco-layout
	$(MAKE) check-route-eco
	scripts/check_slack.sh final $(ECO_LAYOUT)/6_final.log hold
	$(MAKE) equivalence-eco

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
