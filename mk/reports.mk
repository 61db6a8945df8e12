# ==============================================================================
# reports.mk  Reports on a built stage
# ==============================================================================
.PHONY: hold-buffers cell-density

# Hold buffers of a stage database by path class. The database is never a
# prerequisite, so that the report reruns no stage.
HOLD_STAGE ?= 7_route
hold-buffers:
	@test -f $(BUILD_DIR)/$(HOLD_STAGE).odb || { echo "hold-buffers: FAIL: $(BUILD_DIR)/$(HOLD_STAGE).odb is not built"; exit 1; }
	HOLD_ODB=$(BUILD_DIR)/$(HOLD_STAGE).odb openroad -no_init -exit scripts/hold_buffers.tcl > $(BUILD_DIR)/$(HOLD_STAGE)_hold_buffers.log 2>&1
	@grep -E "^(hold buffers|Class|scan hops|register|logic|port|SRAM)" $(BUILD_DIR)/$(HOLD_STAGE)_hold_buffers.log

# Cell area share of the 20 um squares outside the macros (DENSITY_STAGE)
DENSITY_STAGE ?= 4_place
cell-density:
	@test -f $(BUILD_DIR)/$(DENSITY_STAGE).odb || { echo "cell-density: FAIL: $(BUILD_DIR)/$(DENSITY_STAGE).odb is not built"; exit 1; }
	DENSITY_ODB=$(BUILD_DIR)/$(DENSITY_STAGE).odb openroad -no_init -exit scripts/cell_density.tcl > $(BUILD_DIR)/$(DENSITY_STAGE)_density.log 2>&1
	@grep "^cell_density" $(BUILD_DIR)/$(DENSITY_STAGE)_density.log

# Cell families under the router's markers on M1 and M2 (MARKER_DEF, MARKER_REPORT)
MARKER_DEF    ?= $(BUILD_DIR)/8_final.def
MARKER_REPORT ?= $(BUILD_DIR)/7_route_drc.rpt
.PHONY: marker-cells
marker-cells:
	python3 scripts/marker_cells.py $(MARKER_DEF) $(MARKER_REPORT)
