# ==============================================================================
# handoff.mk  Abstract, timing models and copies for integration
# ==============================================================================
.PHONY: handoff handoff-views handoff-inputs test-handoff-views
.PHONY: handoff-check handoff-check-lef handoff-check-liberty handoff-check-timing handoff-check-sdc handoff-check-model test-handoff-check

HANDOFF_DIR        ?= build/handoff
HANDOFF_SOURCE     ?= $(BUILD_DIR)/8_final
HANDOFF_PARASITICS ?= $(BUILD_DIR)/8_final.spef
HANDOFF_CORNERS    := SS TT FF
HANDOFF_MODES      := func shift
HANDOFF_WORK        = $(HANDOFF_DIR)_work
HANDOFF_OPENROAD   := THREADS=4 openroad -no_init -threads 4 -exit

HANDOFF_LEF     := $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_LIBS    := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib)
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/constraints/$(mode).sdc)
HANDOFF_LOGICAL := $(HANDOFF_DIR)/$(DESIGN)_logical.v

# A view is written again when it is missing or older than one of its inputs.
# The stage databases are never prerequisites, so that no view reruns a stage.
is_stale = { [ ! -e $@ ] || [ -n "$$(find $(1) -newer $@)" ]; }

need_file = test -f $(1) || { echo "$(@F): FAIL: $(1) is not built"; exit 1; }

# One OpenROAD session for each view; the run-time constraints stay out of the
# hand-off folder
run_view = $(call show_verdict,handoff_views,$(4) HANDOFF_ODB=$(1) HANDOFF_VIEW=$(2) HANDOFF_SPEF=$(3) HANDOFF_FILE=$@ \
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

# Each mode is read on the final database and written out, so that it reads
# without the file that the constraints source
$(HANDOFF_SDCS): $(HANDOFF_DIR)/constraints/%.sdc: $(HANDOFF_PARASITICS) FORCE
	@$(call need_file,$(HANDOFF_SOURCE).odb)
	@if $(call is_stale,$(HANDOFF_SOURCE).odb $(HANDOFF_PARASITICS) $(SDC_FILES) scripts/handoff_views.tcl); then \
	  $(call run_view,$(HANDOFF_SOURCE).odb,sdc,$(HANDOFF_PARASITICS),HANDOFF_SDC=constraints/$*.sdc) || { rm -f $@; exit 1; }; \
	fi

$(HANDOFF_LOGICAL): FORCE
	@$(call need_file,$(HANDOFF_SOURCE).odb)
	@if $(call is_stale,$(HANDOFF_SOURCE).odb scripts/write_netlist.tcl); then \
	  $(call show_verdict,write_netlist,NETLIST_ODB=$(HANDOFF_SOURCE).odb NETLIST_FILE=$@ NETLIST_PHYSICAL=0 \
	    $(HANDOFF_OPENROAD) scripts/write_netlist.tcl) || { rm -f $@; exit 1; }; \
	fi

handoff-views: $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_LOGICAL)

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
	cp $(HANDOFF_SOURCE).v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(HANDOFF_SOURCE).gds $(HANDOFF_DIR)/$(DESIGN).gds
	$(if $(HANDOFF_PARASITICS),cp $(HANDOFF_PARASITICS) $(HANDOFF_DIR)/$(DESIGN).spef,rm -f $(HANDOFF_DIR)/$(DESIGN).spef)
	rm -f $(HANDOFF_DIR)/constraints/common.sdc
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
	  $(if $(HANDOFF_PARASITICS),row "$(DESIGN).spef" "extracted parasitics$(,) one RC corner for all" "extract_parasitics on $$source.odb with the platform's rcx_patterns.rules";) \
	  row "$(DESIGN).v" "routed netlist with tap and filler cells" "finish stage ($$source.v)"; \
	  row "$(DESIGN)_logical.v" "routed netlist without physical-only cells" "write_verilog -remove_cells on $$source.odb"; \
	  row "$(DESIGN).gds" "layout, SRAM macros as empty cells" "finish stage ($$source.gds)"; \
	  for mode in $(HANDOFF_MODES); do \
	    row "constraints/$$mode.sdc" "$$mode mode constraints, self-contained" "constraints/$$mode.sdc read on $$source.odb with $$wires, then write_sdc"; \
	  done; \
	  row "restricted_libs.tcl" "makes the restricted Liberty and dont-use list" "scripts/restricted_libs.tcl (tclsh restricted_libs.tcl OUTPUT_DIR)"; \
	  echo; \
	  echo "The views were written by scripts/handoff_views.tcl and scripts/write_netlist.tcl, one OpenROAD session each."; \
	  echo; \
	  $(if $(HANDOFF_PARASITICS),echo "The platform's rcx_patterns.rules holds a single extraction model (DensityModel 0)$(,) so the SPEF"; \
	  echo "carries one nominal RC corner. It serves SS$(,) TT and FF alike$(,) and no minimum or maximum RC corner"; \
	  echo "exists for this kit."; \
	  echo;) \
	  echo "The fakeram SRAM macros have no layout in the kit. The GDS holds each of them as an empty cell"; \
	  echo "of its name$(,) which the parent level must replace with the SRAM layout."; \
	  echo; \
	  echo "The constraint files hold the clocks$(,) case analysis$(,) derates$(,) driving cells$(,) loads$(,) port budgets and"; \
	  echo "exceptions of each mode as read in OpenROAD. Each port budget counts from the clock pin of the"; \
	  echo "register nearest the mean clock arrival$(,) named by -reference_pin$(,) so the files hold for this"; \
	  echo "netlist only. The timing models were written without the driving cell$(,) which the parent level"; \
	  echo "sets in its own constraints."; \
	} > $(HANDOFF_DIR)/MANIFEST
	@cat $(HANDOFF_DIR)/MANIFEST

# ------------------------------------------------------------------------------
# Read-back of the hand-off folder
# ------------------------------------------------------------------------------
# Every check is a fresh session of its own on one thread, so that make -j3
# runs three side by side. The timing check compares the folder's netlist,
# SPEF and functional constraints in OpenSTA with the final database timed in
# OpenROAD with the project's constraints. The other modes are only read. The
# model check compares the model of HANDOFF_MODEL_CORNER with the flat netlist
# at the ports.
HANDOFF_CHECK_THREADS  ?= 1
HANDOFF_MODEL_CORNER   ?= SS
HANDOFF_STA            := sta -no_init -threads $(HANDOFF_CHECK_THREADS) -exit
HANDOFF_CHECK_OPENROAD := THREADS=$(HANDOFF_CHECK_THREADS) openroad -no_init -threads $(HANDOFF_CHECK_THREADS) -exit
HANDOFF_REFERENCE      := $(HANDOFF_WORK)/func_reference.txt
HANDOFF_PORTS          := $(HANDOFF_WORK)/ports_$(HANDOFF_MODEL_CORNER).txt

check_view = $(call show_verdict,handoff_check,$(3) HANDOFF_CHECK=$(1) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	$(2) scripts/handoff_check.tcl)

handoff-check: handoff-check-lef handoff-check-liberty handoff-check-timing handoff-check-sdc handoff-check-model

handoff-check-lef:
	@$(call check_view,lef,$(HANDOFF_CHECK_OPENROAD))

handoff-check-liberty:
	@failed=0; for corner in $(HANDOFF_CORNERS); do \
	  $(call check_view,liberty,$(HANDOFF_STA),HANDOFF_CORNER=$$corner) || failed=1; \
	done; exit $$failed

$(HANDOFF_REFERENCE): FORCE
	@$(call need_file,$(HANDOFF_SOURCE).odb)
	@if $(call is_stale,$(HANDOFF_SOURCE).odb $(HANDOFF_PARASITICS) $(SDC_FILES) scripts/handoff_check.tcl); then \
	  $(call check_view,reference,$(HANDOFF_CHECK_OPENROAD),HANDOFF_ODB=$(HANDOFF_SOURCE).odb HANDOFF_SPEF=$(HANDOFF_PARASITICS)); \
	fi

handoff-check-timing: $(HANDOFF_REFERENCE)
	@$(call check_view,timing,$(HANDOFF_STA))

handoff-check-sdc:
	@failed=0; for mode in $(filter-out func,$(HANDOFF_MODES)); do \
	  $(call check_view,sdc,$(HANDOFF_STA),HANDOFF_MODE=$$mode) || failed=1; \
	done; exit $$failed

$(HANDOFF_PORTS): FORCE
	@if $(call is_stale,$(HANDOFF_LOGICAL) $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_DIR)/constraints/func.sdc scripts/handoff_check.tcl); then \
	  $(call check_view,ports,$(HANDOFF_STA),HANDOFF_CORNER=$(HANDOFF_MODEL_CORNER)); \
	fi

handoff-check-model: $(HANDOFF_PORTS)
	@$(call check_view,model,$(HANDOFF_STA),HANDOFF_CORNER=$(HANDOFF_MODEL_CORNER))

# ------------------------------------------------------------------------------
# Read-back on damaged views
# ------------------------------------------------------------------------------
# Each recipe damages a copy of one view, which its check must refuse
HANDOFF_BAD := $(HANDOFF_WORK)/bad

define damage_view
	@mkdir -p $(HANDOFF_BAD)
	@sed -f tests/cases/$(1) $(2) > $(3)
	@! cmp -s $(2) $(3) || { echo "$@: $(1) changed nothing"; exit 1; }
endef

# One check in its own session on the views that VARIABLE=FILE settings name
bad_check = $(2) HANDOFF_CHECK=$(1) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) $(3) scripts/handoff_check.tcl

test-handoff-check: $(HANDOFF_REFERENCE) $(HANDOFF_PORTS)
	$(call damage_view,handoff_lef_pin.sed,$(HANDOFF_LEF),$(HANDOFF_BAD)/$(DESIGN).lef)
	@$(call expect_failure,$(call bad_check,lef,HANDOFF_LEF=$(HANDOFF_BAD)/$(DESIGN).lef,$(HANDOFF_CHECK_OPENROAD)),port dout_valid has no pin in $(DESIGN).lef;LEF pin dout_vaild is no port)
	$(call damage_view,handoff_netlist_cut.sed,$(HANDOFF_DIR)/$(DESIGN).v,$(HANDOFF_BAD)/$(DESIGN).v)
	@$(call expect_failure,$(call bad_check,lef,HANDOFF_NETLIST=$(HANDOFF_BAD)/$(DESIGN).v,$(HANDOFF_CHECK_OPENROAD)),handoff_check: FAIL: $(DESIGN).v:)
	$(call damage_view,handoff_liberty_pin.sed,$(HANDOFF_DIR)/$(DESIGN)_TT.lib,$(HANDOFF_BAD)/$(DESIGN)_TT.lib)
	@$(call expect_failure,$(call bad_check,liberty,HANDOFF_CORNER=TT HANDOFF_LIB=$(HANDOFF_BAD)/$(DESIGN)_TT.lib,$(HANDOFF_STA)),port cpl_valid has no pin in the model)
	$(call damage_view,handoff_sdc_reference.sed,$(HANDOFF_DIR)/constraints/shift.sdc,$(HANDOFF_BAD)/shift.sdc)
	@$(call expect_failure,$(call bad_check,sdc,HANDOFF_SDC=$(HANDOFF_BAD)/shift.sdc,$(HANDOFF_STA)),read_sdc shift.sdc;not found)
	$(call damage_view,handoff_model_arc.sed,$(HANDOFF_DIR)/$(DESIGN)_$(HANDOFF_MODEL_CORNER).lib,$(HANDOFF_BAD)/$(DESIGN)_$(HANDOFF_MODEL_CORNER).lib)
	@$(call expect_failure,$(call bad_check,model,HANDOFF_CORNER=$(HANDOFF_MODEL_CORNER) HANDOFF_LIB=$(HANDOFF_BAD)/$(DESIGN)_$(HANDOFF_MODEL_CORNER).lib,$(HANDOFF_STA)),output setup of dout_valid differs)
	$(call damage_view,handoff_sdc_period.sed,$(HANDOFF_DIR)/constraints/func.sdc,$(HANDOFF_BAD)/func.sdc)
	@$(call expect_failure,$(call bad_check,timing,HANDOFF_SDC=$(HANDOFF_BAD)/func.sdc,$(HANDOFF_STA)),differ from the database;SS setup worst)
