# ==============================================================================
# reports.mk  Reports on a built stage
# ==============================================================================
.PHONY: hold-buffers

# Hold buffers of a stage database by path class (HOLD_STAGE)
HOLD_STAGE ?= 7_route
hold-buffers: $(BUILD_DIR)/$(HOLD_STAGE).odb
	HOLD_ODB=$< openroad -no_init -exit scripts/hold_buffers.tcl 2>&1 | grep -E "^(hold buffers|Class|scan hops|register|logic|port|SRAM)" | tee $(BUILD_DIR)/$(HOLD_STAGE)_hold_buffers.txt
