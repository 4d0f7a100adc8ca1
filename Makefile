# ============================================================================
# Makefile : Corvus-SF build, test and sign-off entry points
# ============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eu -o pipefail -c
SIGNOFF_CORES ?= 8
# Extra flags of the whole sign-off runs, such as --record
SIGNOFF_FLAGS ?=

.PHONY: help test ci ci-signoff ci-flow bench bench-part bench-top signoff

help:
	@echo "make test        CI: bench, coverage and mutants at both levels, flow through placement, own checks"
	@echo "make model       protocol models (rumur)"
	@echo "make part-place  partition through placement; see flow/flow.mk for every stage"
	@echo "make top-place   top through placement; see flow/top.mk"
	@echo "make signoff     both levels to GDS and views, signoff at each, own checks"

# ----------------------------------------------------------------------------
# Bench at both levels
# ----------------------------------------------------------------------------
bench-part:
	signoff run signoff/corvus_part.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_part

bench-top:
	signoff run signoff/corvus_sf.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/bench_top

bench: bench-part bench-top

test: ci

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Two lanes side by side: sign-off of the RTL and bench with mutants (6
# cores), and the flow through placement of the partition (8 threads).
CI_CORES ?= 6
CHECK    := scripts/own_check.sh

ci:
	@rm -f build/checks/summary
	@status=0; $(MAKE) -k -j2 ci-signoff ci-flow || status=$$?; scripts/summary.sh || status=1; exit $$status

ci-signoff:
	@failed=0; \
	$(CHECK) signoff_part signoff run signoff/corvus_part.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_CORES) --out build/signoff/ci_part || failed=1; \
	$(CHECK) signoff_top signoff run signoff/corvus_sf.toml --only lock,design,bench,coverage,mutants \
	  -j $(CI_CORES) --out build/signoff/ci_top || failed=1; \
	$(CHECK) reset_x tests/reset_x/run.sh || failed=1; \
	exit $$failed

# Each step needs the one before, so the lane stops at the first failure.
ci-flow:
	$(CHECK) kit_withdrawn $(MAKE) check-kit-withdrawn
	$(CHECK) part_place $(MAKE) part-place
	@failed=0; \
	$(CHECK) floorplan $(MAKE) check-floorplan || failed=1; \
	$(CHECK) floorplan_bad $(MAKE) check-floorplan-bad || failed=1; \
	$(CHECK) part_early signoff run signoff/corvus_part.toml --early build/corvus_part/place.odb \
	  -j 4 --out build/signoff/ci_part_early || failed=1; \
	$(CHECK) top_synth $(MAKE) top-synth || failed=1; \
	$(CHECK) top_early signoff run signoff/corvus_sf.toml --early build/corvus_sf/synth.v \
	  -j 4 --out build/signoff/ci_top_early || failed=1; \
	exit $$failed

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
# The partition is built to GDS and views. The top's layout up to its
# detailed route follows on those views while the partition is signed off
# beside it on SIGNOFF_SIDE_CORES, since the top's levels check reads that
# run. The top's sign-off runs beside the own checks that don't read it.
# Every step runs, and a miss listed in signoff/pending counts as open.
SIGNOFF_SIDE_CORES ?= 6

signoff:
	@rm -f build/checks/summary
	@status=0; \
	$(CHECK) part_build $(MAKE) -j2 part-final part-views || status=1; \
	$(CHECK) top_route $(MAKE) top-route & route=$$!; \
	$(CHECK) signoff_corvus_part signoff run signoff/corvus_part.toml \
	  --out build/signoff/corvus_part -j $(SIGNOFF_SIDE_CORES) $(SIGNOFF_FLAGS) || status=1; \
	wait $$route || status=1; \
	$(CHECK) top_build $(MAKE) top-final || status=1; \
	$(CHECK) signoff_corvus_sf signoff run signoff/corvus_sf.toml \
	  --out build/signoff/corvus_sf -j $(SIGNOFF_SIDE_CORES) $(SIGNOFF_FLAGS) & top=$$!; \
	$(CHECK) reset_x tests/reset_x/run.sh || status=1; \
	$(CHECK) targets_part $(MAKE) check-targets-part || status=1; \
	$(CHECK) flat_timing $(MAKE) check-flat-timing || status=1; \
	$(CHECK) flat_timing_bad $(MAKE) check-flat-timing-bad || status=1; \
	$(CHECK) scan_shift_part $(MAKE) check-scan-shift-part || status=1; \
	$(CHECK) scan_shift_top $(MAKE) check-scan-shift-top || status=1; \
	$(CHECK) scan_shift_bad $(MAKE) check-scan-shift-bad || status=1; \
	wait $$top || status=1; \
	$(CHECK) targets_top $(MAKE) check-targets-top || status=1; \
	$(CHECK) targets_bad $(MAKE) check-targets-bad || status=1; \
	scripts/summary.sh || status=1; \
	exit $$status

-include model/model.mk
-include flow/flow.mk
-include flow/top.mk
-include scripts/targets.mk
-include scripts/flat_timing.mk
-include tests/scan_shift/scan_shift.mk

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------
FLOORPLAN_CHECK = KIT_DIR=build/kit/asap7 openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-bad check-reset-x

check-floorplan: build/corvus_part/place.odb
	BLOCK=corvus_part DB=$< $(FLOORPLAN_CHECK)

# The spoiled copy must fail, or the check has lost its teeth.
check-floorplan-bad: build/corvus_part/place.odb
	@if BLOCK=corvus_part DB=$< MUTATE=tests/cases/floorplan_bad.tcl $(FLOORPLAN_CHECK) \
	    >build/corvus_part/check_floorplan_bad.log 2>&1; then \
	  echo "floorplan check passed a spoiled floorplan"; exit 1; \
	fi
	@grep -q "FAIL  orientation" build/corvus_part/check_floorplan_bad.log
	@grep -q "FAIL  pin_sides" build/corvus_part/check_floorplan_bad.log
	@echo "floorplan check fails on the spoiled floorplan, as it should"

check-reset-x:
	tests/reset_x/run.sh
