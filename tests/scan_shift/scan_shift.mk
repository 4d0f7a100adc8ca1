# ============================================================================
# scan_shift.mk : scan shift simulation through every chain
# ============================================================================
# The checks read the final netlists in place: build/corvus_part/final.v,
# and for the top build/corvus_sf/final.v with the partition's. A missing
# netlist fails the check.

.PHONY: check-scan-shift-part check-scan-shift-top check-scan-shift-bad

SCAN_SHIFT := tests/scan_shift/run.sh

check-scan-shift-part:
	$(SCAN_SHIFT) part

check-scan-shift-top:
	$(SCAN_SHIFT) top

# Spoiled copies of the partition's netlist must each fail for their own
# reason, or the check has lost its teeth.
check-scan-shift-bad:
	$(SCAN_SHIFT) bad
