# ==============================================================================
# handoff.mk  Abstract, timing models and copies for integration
# ==============================================================================
.PHONY: handoff handoff-views handoff-inputs test-handoff-views

HANDOFF_DIR        ?= build/handoff
HANDOFF_SOURCE     ?= $(BUILD_DIR)/8_final
HANDOFF_PARASITICS ?= $(BUILD_DIR)/8_final.spef
HANDOFF_CORNERS    := SS TT FF
HANDOFF_WORK        = build/handoff_dev/sdc/$(notdir $(HANDOFF_DIR))
HANDOFF_OPENROAD   := THREADS=4 openroad -no_init -threads 4 -exit

HANDOFF_LEF  := $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)

# A view is written again when it is missing or older than one of its inputs.
# The stage databases are never prerequisites, so that no view reruns a stage.
is_stale = { [ ! -e $@ ] || [ -n "$$(find $(1) -newer $@)" ]; }

need_file = test -f $(1) || { echo "$(@F): FAIL: $(1) is not built"; exit 1; }

# One OpenROAD session for each view; the run-time constraints stay out of the
# hand-off folder
run_view = $(call show_verdict,handoff_views,HANDOFF_ODB=$(1) HANDOFF_VIEW=$(2) HANDOFF_SPEF=$(3) HANDOFF_FILE=$@ \
	HANDOFF_WORK=$(HANDOFF_WORK) $(HANDOFF_OPENROAD) scripts/handoff_views.tcl)

# ------------------------------------------------------------------------------
# Inputs from the finish stage
# ------------------------------------------------------------------------------
handoff-inputs:
	@missing=""; for file in $(HANDOFF_SOURCE).odb $(HANDOFF_SOURCE).v $(HANDOFF_SOURCE).gds; do \
	  [ -f $$file ] || missing="$$missing $$file"; \
	done; \
	[ -z "$$missing" ] || { echo "handoff: FAIL: not built:$$missing (make final writes them)"; exit 1; }

# ------------------------------------------------------------------------------
# Parasitics, abstract and timing models
# ------------------------------------------------------------------------------
# The finish stage writes the SPEF as well. It is extracted here only when it
# is missing or older than the final database.
$(BUILD_DIR)/8_final.spef: FORCE
	@$(call need_file,$(BUILD_DIR)/8_final.odb)
	@if $(call is_stale,$(BUILD_DIR)/8_final.odb); then \
	  $(call run_view,$(BUILD_DIR)/8_final.odb,spef,); \
	fi

$(HANDOFF_LEF): FORCE
	@$(call need_file,$(HANDOFF_SOURCE).odb)
	@if $(call is_stale,$(HANDOFF_SOURCE).odb scripts/handoff_views.tcl); then \
	  $(call run_view,$(HANDOFF_SOURCE).odb,lef,); \
	fi

# One session a corner, because with several corners loaded every model takes
# the slow clock-to-output. The extracted SPEF serves every corner.
$(HANDOFF_LIBS): $(HANDOFF_DIR)/$(DESIGN)_%.lib: $(HANDOFF_PARASITICS) FORCE
	@$(call need_file,$(HANDOFF_SOURCE).odb)
	@if $(call is_stale,$(HANDOFF_SOURCE).odb $(HANDOFF_PARASITICS) $(SDC_FILES) $(LIB_DIR)/$*.list scripts/handoff_views.tcl); then \
	  $(call run_view,$(HANDOFF_SOURCE).odb,$*,$(HANDOFF_PARASITICS)); \
	fi

handoff-views: $(HANDOFF_LEF) $(HANDOFF_LIBS)

# A mode file that sources the constraints by their own path keeps the driving
# cell, which the model must then refuse
test-handoff-views:
	@$(call need_file,$(BUILD_DIR)/4_place.odb)
	@mkdir -p build/handoff_dev/bad
	@echo "source constraints/func.sdc" > build/handoff_dev/bad/wrapped_func.sdc
	@$(call expect_failure,HANDOFF_ODB=$(BUILD_DIR)/4_place.odb HANDOFF_VIEW=TT HANDOFF_SDC=build/handoff_dev/bad/wrapped_func.sdc \
	  HANDOFF_FILE=build/handoff_dev/bad/model_TT.lib $(HANDOFF_OPENROAD) scripts/handoff_views.tcl,set_driving_cell commands remain after reading wrapped_func.sdc)

# ------------------------------------------------------------------------------
# Hand-off folder
# ------------------------------------------------------------------------------
# The netlist is compared with its database before it is copied, so that the
# taps and fillers are known to be in it. Without HANDOFF_PARASITICS the models
# take placement estimates and no SPEF is copied.
handoff: handoff-inputs $(HANDOFF_PARASITICS) handoff-views
	@$(call show_verdict,write_netlist,NETLIST_ODB=$(HANDOFF_SOURCE).odb NETLIST_FILE=$(HANDOFF_SOURCE).v NETLIST_COMPARE_ONLY=1 $(HANDOFF_OPENROAD) scripts/write_netlist.tcl)
	@mkdir -p $(HANDOFF_DIR)/constraints
	cp $(HANDOFF_SOURCE).v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(HANDOFF_SOURCE).gds $(HANDOFF_DIR)/$(DESIGN).gds
	$(if $(HANDOFF_PARASITICS),cp $(HANDOFF_PARASITICS) $(HANDOFF_DIR)/$(DESIGN).spef,rm -f $(HANDOFF_DIR)/$(DESIGN).spef)
	cp $(SDC_FILES) $(HANDOFF_DIR)/constraints/
	cp scripts/restricted_libs.tcl $(HANDOFF_DIR)/
	@source=$(notdir $(HANDOFF_SOURCE)); \
	wires="$(if $(HANDOFF_PARASITICS),$(notdir $(HANDOFF_PARASITICS)),wires estimated from placement)"; \
	revision=$$(git rev-parse --short HEAD 2>/dev/null || echo unknown); \
	git diff --quiet HEAD 2>/dev/null || revision="$$revision with local changes"; \
	row() { printf "%-24s %-47s %s\n" "$$1" "$$2" "$$3"; }; \
	{ \
	  echo "$(DESIGN) hand-off views from $(HANDOFF_SOURCE).odb, revision $$revision"; \
	  echo; \
	  row "File" "Content" "Made by"; \
	  row "$(DESIGN).lef" "abstract" "write_abstract_lef on $$source.odb"; \
	  for corner in $(HANDOFF_CORNERS); do \
	    row "$(DESIGN)_$$corner.lib" "timing model at $$corner, functional mode" \
	        "write_timing_model on $$source.odb, $$corner libraries alone, $$wires, func.sdc without set_driving_cell"; \
	  done; \
	  $(if $(HANDOFF_PARASITICS),row "$(DESIGN).spef" "extracted parasitics for every corner" "extract_parasitics on $$source.odb with the platform's rcx_patterns.rules";) \
	  row "$(DESIGN).v" "routed netlist with tap and filler cells" "finish stage ($$source.v)"; \
	  row "$(DESIGN).gds" "layout" "finish stage ($$source.gds)"; \
	  row "constraints/func.sdc" "functional mode constraints" "constraints/func.sdc, sources common.sdc"; \
	  row "constraints/shift.sdc" "scan shift mode constraints" "constraints/shift.sdc, sources common.sdc"; \
	  row "constraints/common.sdc" "environment and port budgets" "constraints/common.sdc, sources /opt/signoff/sdc.tcl"; \
	  row "restricted_libs.tcl" "makes the restricted Liberty and dont-use list" "scripts/restricted_libs.tcl (tclsh restricted_libs.tcl OUTPUT_DIR)"; \
	  echo; \
	  echo "The views were written by scripts/handoff_views.tcl, one OpenROAD session each."; \
	} > $(HANDOFF_DIR)/MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST
