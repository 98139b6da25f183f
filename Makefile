# ============================================================================
# Makefile                      io_home_agent build and checks
# ============================================================================

CONFIG  := signoff/io_home_agent.toml
CORES   ?= 8
SIGNOFF := signoff run $(CONFIG) -j $(CORES)

.PHONY: all test ci bench model early signoff clean

all: test

# RTL checks and bench
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

test:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/test

# protocol models, outside CI
model:
	bash model/protocol/run.sh

include flow/flow.mk

# constraints and taps on the placed database
early: place
	$(SIGNOFF) --early $(PLACED_ODB)

ci: test place place-check early

# whole sign-off from a clean checkout
signoff: place
	$(SIGNOFF)

clean:
	rm -rf build/*
