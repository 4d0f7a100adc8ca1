# ============================================================================
# flow.mk : partition flow targets, from kit copy to sign-off
# ============================================================================

FLOW_THREADS     ?= 8
FLOW_PYTHON      ?= $(or $(PYTHON_EXE),python3)
FLOW_KIT         ?= build/kit/asap7
FLOW_STAMP       := flow/lib/stamp.sh
FLOW_RUN         := flow/lib/run.sh
FLOW_FORCE       := flow-force

YOSYS_VERSION     = $(shell yosys -V)
OPENROAD_VERSION  = $(shell openroad -version)

.PHONY: kit check-kit-withdrawn part-synth part-floorplan part-pdn part-place part-scan
.PHONY: part-cts part-grt part-route part-eco part-final part-views part-early-views part-early part-signoff part-clean
.PHONY: $(FLOW_FORCE)

# ----------------------------------------------------------------------------
# Kit copy without the withdrawn 256x128
# ----------------------------------------------------------------------------
KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
KIT_DONE   := $(FLOW_KIT).done

kit: $(KIT_DONE)

$(FLOW_KIT).inputs: $(FLOW_FORCE)
	@mkdir -p $(dir $@)
	@find $(KIT_SOURCE) -type f -printf '%P %s\n' | LC_ALL=C sort >$@.listing
	@$(FLOW_STAMP) $@ flow/kit/setup.sh $@.listing

$(KIT_DONE): $(FLOW_KIT).inputs
	flow/kit/setup.sh $(FLOW_KIT)
	cp $< $@

# WITHDRAWN_KIT=$(FLOW_HOME)/platforms/asap7 shows the check failing.
WITHDRAWN_KIT ?= $(FLOW_KIT)

check-kit-withdrawn: $(KIT_DONE)
	flow/lib/check_withdrawn.sh $(WITHDRAWN_KIT) tests/cases/kit_withdrawn.sv \
	  fakeram_256x128 build/kit/check_withdrawn.log

# ----------------------------------------------------------------------------
# corvus_part
# ----------------------------------------------------------------------------
# The partition's RTL is every design file outside rtl/top.
PART      ?= build/corvus_part
PART_RTL  ?= $(shell $(FLOW_PYTHON) -c 'import json, fnmatch; \
  print(" ".join(f for f in json.load(open("design.json"))["files"] \
  if not fnmatch.fnmatch(f, "rtl/top/*")))')
PART_ENV   = BLOCK=corvus_part BUILD_DIR=$(PART) KIT_DIR=$(FLOW_KIT) \
             THREADS=$(FLOW_THREADS) YOSYS_MAX_THREADS=$(FLOW_THREADS)

PART_COMMON := flow/kit/asap7.tcl flow/corvus_part/setup.tcl $(KIT_DONE)
PART_STAGE  := flow/lib/stage.tcl flow/lib/common.tcl flow/lib/scan.tcl flow/lib/clock.tcl \
               flow/corvus_part/flow.sdc flow/corvus_part/constraints.sdc \
               /opt/signoff/sdc.tcl
PART_LEFS   := $(FLOW_KIT)/lef/asap7_tech_1x_201209.lef \
               $(foreach vt,L R SL,$(FLOW_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(FLOW_KIT)/lef/fakeram_256x64.lef
PART_GDS    := $(foreach vt,L R SL,$(FLOW_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PART_VIEWS  := $(PART)/corvus_part.lef \
               $(foreach corner,SS TT FF,$(PART)/corvus_part_$(corner).lib)
PART_IMAGE   = $(FLOW_PYTHON) flow/lib/image.py $(foreach lef,$(PART_LEFS),--lef $(lef))

part-synth:     $(PART)/synth.v
part-floorplan: $(PART)/floorplan.odb
part-pdn:       $(PART)/pdn.odb
part-place:     $(PART)/place.odb
part-scan:      $(PART)/scan.odb
part-cts:       $(PART)/cts.odb
part-grt:       $(PART)/grt.odb
part-route:     $(PART)/route.odb
part-eco:       $(PART)/eco.odb
part-final:     $(PART)/final.odb $(PART)/final.gds $(PART)/final.png
part-views:     $(PART_VIEWS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(PART)/synth.inputs: $(KIT_DONE) $(FLOW_FORCE)
	@mkdir -p $(PART)
	@$(FLOW_STAMP) $@ $(PART_RTL) flow/lib/synth.tcl $(PART_COMMON) -- "$(YOSYS_VERSION)"

$(PART)/synth.v: $(PART)/synth.inputs
	$(FLOW_RUN) $(PART)/logs/synth.log \
	  env $(PART_ENV) RTL_FILES="$(PART_RTL)" yosys -c flow/lib/synth.tcl
	@cat $(PART)/reports/synth_cells.txt

# ----------------------------------------------------------------------------
# OpenROAD stages
# ----------------------------------------------------------------------------
# Each starts from the database of the one before and runs again only when
# the content of that database or of its scripts changes.
PART_INPUT_floorplan := synth.v
PART_INPUT_pdn       := floorplan.odb
PART_INPUT_place     := pdn.odb
PART_INPUT_scan      := place.odb
PART_INPUT_cts       := scan.odb
PART_INPUT_grt       := cts.odb
PART_INPUT_route     := grt.odb
PART_INPUT_eco       := route.odb
PART_INPUT_final     := eco.odb
PART_STAGES          := floorplan pdn place scan cts grt route eco final
PART_EXTRA_place     := flow/lib/image.py

# The final stage's netlist, DEF and SPEF, which run.sh removes with a
# failed stage's database
PART_OUTPUTS_final = $(foreach file,v def spef,$(PART)/final.$(file))

$(foreach stage,$(PART_STAGES),$(eval \
  $(PART)/$(stage).inputs: $(PART)/$(PART_INPUT_$(stage)) $(FLOW_FORCE) ; \
	@$(FLOW_STAMP) $$@ $$< flow/corvus_part/$(stage).tcl $(PART_EXTRA_$(stage)) $(PART_STAGE) \
	  $(PART_COMMON) -- "$(OPENROAD_VERSION)"))

$(PART)/floorplan.odb $(PART)/pdn.odb $(PART)/scan.odb $(PART)/cts.odb \
$(PART)/route.odb $(PART)/eco.odb $(PART)/final.odb: $(PART)/%.odb: $(PART)/%.inputs
	FLOW_TARGET=$@ FLOW_OUTPUTS="$(PART_OUTPUTS_$*)" $(FLOW_RUN) $(PART)/logs/$*.log \
	  env $(PART_ENV) STAGE=$* openroad -no_splash -exit flow/lib/stage.tcl
	@cat $(PART)/reports/$*_*.txt 2>/dev/null | grep -E '^(cells|utilization|wns|tns|hold|setup|insertion|skew|drc)' || true

$(PART)/place.odb: $(PART)/place.inputs
	FLOW_TARGET=$@ $(FLOW_RUN) $(PART)/logs/place.log \
	  env $(PART_ENV) STAGE=place openroad -no_splash -exit flow/lib/stage.tcl
	$(FLOW_RUN) $(PART)/logs/place_image.log \
	  $(PART_IMAGE) $(PART)/place.def $(PART)/place.png
	@cat $(PART)/reports/place_cells.txt $(PART)/reports/place_timing.txt

# Global route runs in an off-screen GUI session, which draws the
# congestion map.
$(PART)/grt.odb: $(PART)/grt.inputs
	FLOW_TARGET=$@ $(FLOW_RUN) $(PART)/logs/grt.log \
	  env $(PART_ENV) STAGE=grt QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui flow/lib/stage.tcl
	@cat $(PART)/reports/grt_overflow.txt $(PART)/reports/grt_timing.txt

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------
# KLayout takes the LEF paths of its technology file from the DEF's
# folder, so the run-time copy is written relative to it. The SRAMs have no
# layout and stay empty cells.
$(PART)/final.gds: $(PART)/final.odb $(KIT_DONE)
	$(FLOW_PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_KIT)/KLayout/asap7.lyt --output $(PART)/klayout.lyt \
	  --lef-files $(PART_LEFS) --reference-dir $(PART)
	$(FLOW_RUN) $(PART)/logs/gds.log \
	  env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=corvus_part -rd in_def=$(PART)/final.def \
	  -rd in_files="$(PART_GDS)" -rd seal_file= -rd out_file=$(PART)/final.gds \
	  -rd tech_file=$(PART)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py

# Products other than the stages' databases redo, like the stages, when
# the content of their inputs changes: each has a stamp of its own.
$(PART)/image.inputs: $(PART)/final.odb $(FLOW_FORCE)
	@$(FLOW_STAMP) $@ $< flow/lib/image.py

$(PART)/final.png: $(PART)/image.inputs
	$(FLOW_RUN) $(PART)/logs/final_image.log \
	  $(PART_IMAGE) --routes $(PART)/final.def $(PART)/final.png

# Timing views, one corner a session, from an SDC without a driving cell;
# the abstract comes with the slow view.
PART_VIEW_INPUTS := $(PART)/final.odb flow/lib/views.tcl flow/lib/common.tcl \
                    flow/corvus_part/views.sdc flow/corvus_part/constraints.sdc \
                    $(PART_COMMON)

$(PART)/views.inputs: $(PART)/final.odb $(FLOW_FORCE)
	@$(FLOW_STAMP) $@ $(PART_VIEW_INPUTS) -- "$(OPENROAD_VERSION)"

$(PART)/corvus_part_%.lib: $(PART)/views.inputs
	$(FLOW_RUN) $(PART)/logs/views_$*.log \
	  env $(PART_ENV) CORNER=$* ABSTRACT=$(if $(filter SS,$*),1,0) \
	  openroad -no_splash -exit flow/lib/views.tcl

$(PART)/corvus_part.lef: $(PART)/corvus_part_SS.lib

# Early views, from the global-route database on placement parasitics: the
# top is laid out on them up to its detailed route while the partition is
# routed, and its ECO and final stages read the final views. The early
# abstract must equal the final one (top.mk checks it).
PART_EARLY_VIEWS := $(PART)/early/corvus_part.lef \
                    $(foreach corner,SS FF,$(PART)/early/corvus_part_$(corner).lib)
PART_EARLY_INPUTS := $(PART)/grt.odb flow/lib/views.tcl flow/lib/common.tcl \
                     flow/corvus_part/views.sdc flow/corvus_part/constraints.sdc \
                     $(PART_COMMON)

part-early-views: $(PART_EARLY_VIEWS)

$(PART)/early/views.inputs: $(PART)/grt.odb $(FLOW_FORCE)
	@mkdir -p $(PART)/early
	@$(FLOW_STAMP) $@ $(PART_EARLY_INPUTS) -- "$(OPENROAD_VERSION)"

$(PART)/early/corvus_part_%.lib: $(PART)/early/views.inputs
	$(FLOW_RUN) $(PART)/logs/early_views_$*.log \
	  env $(PART_ENV) CORNER=$* EARLY=1 ABSTRACT=$(if $(filter SS,$*),1,0) \
	  openroad -no_splash -exit flow/lib/views.tcl

$(PART)/early/corvus_part.lef: $(PART)/early/corvus_part_SS.lib

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Constraints and taps of the placed partition, judged by sign-off
part-early: $(PART)/place.odb
	signoff run signoff/corvus_part.toml --early $(PART)/place.odb

# Every check of the partition; drc comes last and takes longest
part-signoff: $(PART)/final.odb $(PART)/final.gds $(PART)/synth.v
	signoff run signoff/corvus_part.toml --out build/signoff/corvus_part -j $(FLOW_THREADS)

part-clean:
	rm -rf $(PART)
