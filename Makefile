# ============================================================================
# Makefile                      io_home_agent build and checks
# ============================================================================

CONFIG  := signoff/io_home_agent.toml
CORES   ?= 8
SIGNOFF := signoff run $(CONFIG) -j $(CORES)
# extra options of the whole sign-off run of 'make signoff', e.g. --record
SIGNOFF_FLAGS ?=

.PHONY: all test ci bench model early signoff clean

all: test

# RTL checks and bench
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

test:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/test

# protocol models, outside CI
model:
	bash model/protocol/run.sh

include flow/flow.mk
include flow/views.mk

# constraints and taps on the placed database
early: place
	$(SIGNOFF) --early $(PLACED_ODB)

ci: test place place-check early

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

include scripts/checks.mk
include scripts/scan.mk
include scripts/reports.mk

.PHONY: four-state own-checks own-checks-bad picture

four-state:
	bash scripts/four_state_reset.sh

own-checks: rule-check skew-check vt-check util-check scan-flush four-state

own-checks-bad: check-bad-inputs scan-flush-bad

# layout picture of the routed block, committed as runs/route.png
PICTURE_GEOMETRY := $(FLOW_BUILD)/picture_geometry.txt

picture: final
	PICTURE_ODB=$(FLOW_BUILD)/6_final.odb PICTURE_GEOMETRY=$(PICTURE_GEOMETRY) \
	  $(OPENROAD_RUN) scripts/layout_picture.tcl
	klayout -zz -r scripts/layout_picture.py -rd geometry=$(PICTURE_GEOMETRY) -rd image=runs/route.png

# ----------------------------------------------------------------------------
# Whole sign-off from a clean checkout
# ----------------------------------------------------------------------------

# Every part runs, and the target fails if any part does.
signoff: gds
	status=0; \
	$(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k own-checks own-checks-bad || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

clean:
	rm -rf build/*
