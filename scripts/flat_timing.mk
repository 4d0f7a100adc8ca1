# ============================================================================
# flat_timing.mk : flat timing of both levels, and its spoiled-input check
# ============================================================================
# The check reads the finished netlists and SPEFs in place and builds
# nothing, so a missing file fails it instead of starting a flow.

FLAT_THREADS          ?= 4
FLAT_OUT              ?= build/flat
FLAT_KIT              ?= build/kit/asap7
FLAT_TOP_NETLIST      ?= build/corvus_sf/final.v
FLAT_TOP_SPEF         ?= build/corvus_sf/final.spef
FLAT_PART_NETLIST     ?= build/corvus_part/final.v
FLAT_PART_SPEF        ?= build/corvus_part/final.spef
FLAT_WITHOUT_TOP_SPEF ?= 0

FLAT_ENV = KIT_DIR=$(FLAT_KIT) FLAT_THREADS=$(FLAT_THREADS) \
           FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
           FLAT_PART_NETLIST=$(FLAT_PART_NETLIST) \
           FLAT_WITHOUT_TOP_SPEF=$(FLAT_WITHOUT_TOP_SPEF)
FLAT_STA = sta -no_splash -exit scripts/flat_timing.tcl

.PHONY: check-flat-timing check-flat-timing-bad

# One session for each corner and mode, so that no corner's Liberty mixes
# into another's clock arrivals. Every session runs, and the summary then
# judges them together.
check-flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    echo "flat timing $$corner $$mode"; \
	    $(FLAT_ENV) FLAT_OUT=$(FLAT_OUT) FLAT_PART_SPEF="$(FLAT_PART_SPEF)" \
	      FLAT_CORNER=$$corner FLAT_MODE=$$mode \
	      $(FLAT_STA) >$(FLAT_OUT)/$${corner}_$$mode.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|NOT SIGN-OFF|Error)' $(FLAT_OUT)/$${corner}_$$mode.log || true; \
	  done; \
	done; \
	FLAT_OUT=$(FLAT_OUT) FLAT_STEP=summary $(FLAT_STA) || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Spoiled input
# ----------------------------------------------------------------------------
# u_part2 is the copy nearest the clock's entry corner, so its flops can be
# the latest only through the fault. Its copy of the partition's SPEF has
# the ground capacitance of the clock root net multiplied, and the check
# must then fail on clock skew and insertion at a flop of u_part2.
FLAT_BAD_OUT    ?= $(FLAT_OUT)/spoiled
FLAT_BAD_NET    ?= clknet_0_clk
FLAT_BAD_FACTOR ?= 1000
FLAT_BAD_SPEF   := $(FLAT_BAD_OUT)/corvus_part_u_part2.spef
FLAT_BAD_SPEFS   = $(FLAT_PART_SPEF) $(FLAT_PART_SPEF) $(FLAT_BAD_SPEF) $(FLAT_PART_SPEF)

check-flat-timing-bad:
	@mkdir -p $(FLAT_BAD_OUT)
	awk -v net=$(FLAT_BAD_NET) -v factor=$(FLAT_BAD_FACTOR) ' \
	  /^\*[0-9]+ / && $$2 == net { mapped = $$1 } \
	  /^\*D_NET / { inside = ($$2 == net || (mapped != "" && $$2 == mapped)); \
	                if (inside) { $$3 = $$3 * factor; found = 1 } } \
	  /^\*(CONN|RES|END)/ { caps = 0 } \
	  /^\*CAP/ { caps = inside } \
	  caps && NF == 3 && $$1 ~ /^[0-9]+$$/ { $$3 = $$3 * factor } \
	  { print } \
	  END { if (!found) { print "no net " net " in the SPEF" > "/dev/stderr"; exit 1 } }' \
	  $(FLAT_PART_SPEF) >$(FLAT_BAD_SPEF).partial
	mv $(FLAT_BAD_SPEF).partial $(FLAT_BAD_SPEF)
	@if $(FLAT_ENV) FLAT_OUT=$(FLAT_BAD_OUT) FLAT_PART_SPEF="$(FLAT_BAD_SPEFS)" \
	    FLAT_CORNER=SS FLAT_MODE=func $(FLAT_STA) >$(FLAT_BAD_OUT)/SS_func.log 2>&1; then \
	  echo "flat timing passed a spoiled SPEF"; exit 1; \
	fi
	@grep -E '^FAIL +clk_skew_ps .* latest u_part2/' $(FLAT_BAD_OUT)/SS_func.txt || \
	  { echo "flat timing failed on the spoiled SPEF, but not for its reason"; \
	    grep -E '^(PASS|FAIL)|rror' $(FLAT_BAD_OUT)/SS_func.log; exit 1; }
	@grep -E '^FAIL +clk_insertion_max_ps .* at u_part2/' $(FLAT_BAD_OUT)/SS_func.txt || \
	  { echo "flat timing failed on the spoiled SPEF, but not for its reason"; exit 1; }
	@echo "flat timing fails on the spoiled SPEF of u_part2, as it should"
