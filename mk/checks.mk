# ==============================================================================
# checks.mk  Cell checks on every netlist and the starting outline
# ==============================================================================
.PHONY: check-netlists test-check-netlists check-outline test-check-outline

# The checks only read the stage databases, so none of them is a prerequisite:
# a prerequisite would let make rerun the stage whenever its hash moves
CHECK_OPENROAD   := THREADS=4 openroad -no_init -threads 4 -exit
STAGE_NETLISTS   := $(addprefix $(BUILD_DIR)/,4_place.v 6_cts.v 7_route.v 7_eco.v)
CHECKED_NETLISTS := $(addprefix $(BUILD_DIR)/,1_synth.v 4_place.v 6_cts.v 7_route.v 7_eco.v 8_final.v)
OUTLINE_BAD_ODB  := build/handoff_dev/outline_reshaped.odb

# Runs a command and shows the lines that start with its tag, or its last
# lines when it has none
show_verdict = ( out=$$($(2) 2>&1); status=$$?; echo "$$out" | grep "^$(1)" || echo "$$out" | tail -5; exit $$status )

# ------------------------------------------------------------------------------
# Stage netlists
# ------------------------------------------------------------------------------
# Written again only when the database is newer than the netlist
$(STAGE_NETLISTS): $(BUILD_DIR)/%.v: FORCE
	@test -f $(BUILD_DIR)/$*.odb || { echo "$(@F): FAIL: $(BUILD_DIR)/$*.odb is not built"; exit 1; }
	@if [ $(BUILD_DIR)/$*.odb -nt $@ ]; then \
	  $(call show_verdict,write_netlist,NETLIST_ODB=$(BUILD_DIR)/$*.odb NETLIST_FILE=$@ $(CHECK_OPENROAD) scripts/write_netlist.tcl) || { rm -f $@; exit 1; }; \
	fi

# ------------------------------------------------------------------------------
# Removed cells and SLVT share
# ------------------------------------------------------------------------------
# The final netlist comes from the finish stage, so it is also compared with
# its database to be sure that it holds the tap and filler cells
check-netlists: $(STAGE_NETLISTS)
	@failed=0; \
	for netlist in $(CHECKED_NETLISTS); do \
	  if [ -f $$netlist ]; then \
	    $(TCLSH) scripts/check_cells.tcl $$netlist $(LIB_DIR)/removed_cells.txt $(SLVT_LIMIT) || failed=1; \
	  else \
	    echo "check_cells: FAIL: $$netlist is not built"; failed=1; \
	  fi; \
	done; \
	if [ -f $(BUILD_DIR)/8_final.v ]; then \
	  $(call show_verdict,write_netlist,NETLIST_ODB=$(BUILD_DIR)/8_final.odb NETLIST_FILE=$(BUILD_DIR)/8_final.v NETLIST_COMPARE_ONLY=1 $(CHECK_OPENROAD) scripts/write_netlist.tcl) || failed=1; \
	fi; \
	exit $$failed

test-check-netlists:
	@test -f $(BUILD_DIR)/4_place.odb || { echo "$@: FAIL: $(BUILD_DIR)/4_place.odb is not built"; exit 1; }
	@$(call expect_failure,NETLIST_ODB=$(BUILD_DIR)/4_place.odb NETLIST_FILE=tests/cases/slvt_heavy.v NETLIST_COMPARE_ONLY=1 $(CHECK_OPENROAD) scripts/write_netlist.tcl,slvt_heavy.v and 4_place.odb differ in instances;TAPCELL_ASAP7_75t_R 1 of)

# ------------------------------------------------------------------------------
# Outline and utilization at the start
# ------------------------------------------------------------------------------
check-outline:
	@test -f $(BUILD_DIR)/2_floorplan.odb || { echo "$@: FAIL: $(BUILD_DIR)/2_floorplan.odb is not built"; exit 1; }
	@$(call show_verdict,check_floorplan,CHECK_PART=outline CHECK_ODB=$(BUILD_DIR)/2_floorplan.odb $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

test-check-outline:
	@test -f $(BUILD_DIR)/2_floorplan.odb || { echo "$@: FAIL: $(BUILD_DIR)/2_floorplan.odb is not built"; exit 1; }
	@mkdir -p $(dir $(OUTLINE_BAD_ODB))
	@$(call show_verdict,outline_reshaped,CHECK_ODB=$(BUILD_DIR)/2_floorplan.odb BAD_ODB=$(OUTLINE_BAD_ODB) $(CHECK_OPENROAD) tests/cases/outline_reshaped.tcl)
	@$(call expect_failure,CHECK_PART=outline CHECK_ODB=$(OUTLINE_BAD_ODB) $(CHECK_OPENROAD) scripts/check_floorplan.tcl,aspect 1.315 is 1.2% off the planned 1.30;utilization at RTL freeze)
