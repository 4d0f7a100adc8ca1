# ============================================================================
# targets.mk : own checks of SLVT share, utilization, channels and IR
# ============================================================================
# The checks read the databases and reports in place and build nothing, so
# a missing one fails its check instead of starting the flow.

TARGETS_PART_DB     ?= build/corvus_part/final.odb
TARGETS_TOP_DB      ?= build/corvus_sf/final.odb
TARGETS_PART_REPORT ?= build/signoff/corvus_part/report.json
TARGETS_TOP_REPORT  ?= build/signoff/corvus_sf/report.json
TARGETS_KIT         ?= build/kit/asap7
TARGETS_LOGS        ?= build/checks/targets

TARGETS_CHECK = KIT_DIR=$(TARGETS_KIT) openroad -exit -no_init -no_splash -threads 2 \
                scripts/check_targets.tcl
TARGETS_IR    = python3 scripts/check_targets.py

.PHONY: check-targets-part check-targets-top check-targets-bad

check-targets-part:
	LEVEL=corvus_part DB=$(TARGETS_PART_DB) $(TARGETS_CHECK)

check-targets-top:
	@status=0; \
	LEVEL=corvus_sf DB=$(TARGETS_TOP_DB) $(TARGETS_CHECK) || status=1; \
	$(TARGETS_IR) --part-report $(TARGETS_PART_REPORT) --top-report $(TARGETS_TOP_REPORT) \
	  || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Spoiled inputs
# ----------------------------------------------------------------------------
# Each spoiled input must fail its own check, or the check has lost its
# teeth. The top's cells and channels are fixed at its floorplan, which is
# spoiled here, so this runs before the top is routed. The top's IR report
# is stood in for by the partition's, renamed and raised to 2.9% per rail.
TARGETS_BAD_PART_DB ?= $(TARGETS_PART_DB)
TARGETS_BAD_TOP_DB  ?= build/corvus_sf/floorplan.odb
TARGETS_BAD_REPORT  := $(TARGETS_LOGS)/corvus_sf_report_spoiled.json

# $(1) names the case, $(2) is the line that its failure must print and
# $(3) the command.
targets_spoiled = if $(strip $(3)) >$(TARGETS_LOGS)/$(1).log 2>&1; then \
    echo "targets check passed a spoiled input: $(1)"; exit 1; \
  fi; \
  grep -E '$(strip $(2))' $(TARGETS_LOGS)/$(1).log || \
    { echo "targets check failed on $(1), but not for its reason"; \
      grep -E '^(PASS|FAIL)|rror' $(TARGETS_LOGS)/$(1).log; exit 1; }

check-targets-bad:
	@mkdir -p $(TARGETS_LOGS)
	@$(call targets_spoiled,part_slvt, \
	  ^FAIL +slvt_share/corvus_part +[0-9.]+% SLVT, \
	  LEVEL=corvus_part DB=$(TARGETS_BAD_PART_DB) SPOIL=slvt $(TARGETS_CHECK))
	@$(call targets_spoiled,part_utilization, \
	  ^FAIL +utilization/corvus_part +[0-9.]+% of the, \
	  LEVEL=corvus_part DB=$(TARGETS_BAD_PART_DB) SPOIL=utilization $(TARGETS_CHECK))
	@$(call targets_spoiled,top_slvt, \
	  ^FAIL +slvt_share/corvus_sf +[0-9.]+% SLVT, \
	  LEVEL=corvus_sf DB=$(TARGETS_BAD_TOP_DB) SPOIL=slvt $(TARGETS_CHECK))
	@$(call targets_spoiled,top_channel, \
	  ^FAIL +channels/corvus_sf +u_part[0-9] to .*limit 12\.000, \
	  LEVEL=corvus_sf DB=$(TARGETS_BAD_TOP_DB) SPOIL=channel $(TARGETS_CHECK))
	@sed -e 's/"name": "corvus_part"/"name": "corvus_sf"/' \
	  -e 's/"text": "[0-9.]* % (at most 1)/"text": "2.90000 % (at most 2)/' \
	  $(TARGETS_PART_REPORT) >$(TARGETS_BAD_REPORT)
	@$(call targets_spoiled,ir_raised, \
	  ^FAIL +ir_drop/VDD +[0-9.]+% .*partition, \
	  $(TARGETS_IR) --part-report $(TARGETS_PART_REPORT) --top-report $(TARGETS_BAD_REPORT))
	@grep -E '^FAIL +ir_drop/VSS +[0-9.]+% .*partition' $(TARGETS_LOGS)/ir_raised.log
	@$(call targets_spoiled,ir_missing, \
	  ^FAIL +ir_result/corvus_sf .* is missing, \
	  $(TARGETS_IR) --part-report $(TARGETS_PART_REPORT) --top-report $(TARGETS_LOGS)/absent/report.json)
	@echo "targets checks fail on every spoiled input, each for its reason"
