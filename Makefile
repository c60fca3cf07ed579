# Colorado-TXG build and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
JOBS ?= 4
SIGNOFF_OUT := build/signoff

include mk/sums.mk
include mk/model.mk
include mk/part.mk
include mk/top.mk
include mk/tests.mk
include mk/read_path.mk
include mk/scan_shift.mk
include mk/flat.mk

.PHONY: help bench mutants early ci signoff

help:
	@echo "make ci        what CI runs: lock, design, bench and mutants, the partition through global placement, early checks, floorplan check"
	@echo "make bench     lock, design and bench at both levels"
	@echo "make model     the Murphi models (outside CI)"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"

# function checks
bench:
	signoff run signoff/txg_top.toml -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/txg_top.bench
	signoff run signoff/txg_part.toml -j $(JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/txg_part.bench

mutants:
	signoff run signoff/txg_top.toml -j $(JOBS) --only mutants --out $(SIGNOFF_OUT)/txg_top.mutants

# constraints and taps before routing
early: part-place top-synth
	signoff run signoff/txg_part.toml -j $(JOBS) --early build/part/place.odb
	signoff run signoff/txg_top.toml -j $(JOBS) --early build/top/synth/txg_top.v

ci:
	bash .ci/steps.sh

# Every level to GDS, the whole sign-off of each, then the project's own
# checks on the final netlists. Each step runs even when an earlier one
# fails, and the target fails if any did.
SIGNOFF_STEPS := \
  "signoff run signoff/txg_part.toml -j $(JOBS) --out $(SIGNOFF_OUT)/txg_part" \
  "signoff run signoff/txg_top.toml -j $(JOBS) --out $(SIGNOFF_OUT)/txg_top" \
  "$(MAKE) flat-timing" \
  "$(MAKE) clock-report" \
  "$(MAKE) scan-shift-part" \
  "$(MAKE) scan-shift-top"

# The sign-off reads each level's synthesis netlist, which a build from a
# checkpoint has not made. The top is built in a make of its own after the
# partition's, since its view copies fall back to provisional views, drawn
# from the partition's floorplan, when the partition's own are missing, and
# make -j would otherwise start both levels at once.
signoff:
	$(MAKE) part-synth part-final part-views
	$(MAKE) top-synth top-final top-gds
	@failed=0; for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; $$step || { echo "FAILED: $$step"; failed=1; }; \
	done; exit $$failed
