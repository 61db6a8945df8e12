# ==============================================================================
# gatesim.mk  Scan shift and four-state reset simulations of a netlist
# ==============================================================================
GATESIM_DIR  := build/gatesim
NETLIST      ?= $(BUILD_DIR)/8_final.v
NETLIST_NAME  = $(basename $(notdir $(NETLIST)))
CELL_MODELS  := $(GATESIM_DIR)/cells/asap7_cells.v
GATE_MODELS  := $(CELL_MODELS) sim/ICGx1_ASAP7_75t_L.v $(sort $(wildcard rtl/macros/*.sv))
BAD_DIR       = $(GATESIM_DIR)/bad/$(NETLIST_NAME)

.PHONY: cell-models scan-trace test-scan-trace scan-sim test-scan-sim xcheck xcheck-rtl test-xcheck

# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------
cell-models: $(CELL_MODELS)

$(CELL_MODELS): scripts/cell_models.py $(LIB_DIR)/dont_use.txt
	python3 scripts/cell_models.py generate $(LIB_DIR) $@

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------
scan-sim: $(CELL_MODELS)
	python3 scripts/scan_sim.py $(NETLIST) $(GATESIM_DIR)/scan_$(NETLIST_NAME) $(GATE_MODELS)

$(BAD_DIR)/scan_faults.v: $(NETLIST) tests/cases/scan_faults.py
	@mkdir -p $(@D)
	python3 tests/cases/scan_faults.py $< $@

$(BAD_DIR)/scan_se_low.v: $(NETLIST) tests/cases/scan_se_low.sed
	@mkdir -p $(@D)
	sed -f tests/cases/scan_se_low.sed $< > $@
	@! cmp -s $< $@ || { echo "$@: scan_se_low.sed changed nothing"; rm -f $@; exit 1; }

# The chain trace alone, on the stitched database, for continuous integration
scan-trace: $(CELL_MODELS) | $(BUILD_DIR)/5_scan.odb
	SCAN_TRACE_ONLY=1 python3 scripts/scan_sim.py $(BUILD_DIR)/5_scan.v $(GATESIM_DIR)/trace_5_scan $(GATE_MODELS)

$(GATESIM_DIR)/bad/5_scan/scan_faults.v: $(BUILD_DIR)/5_scan.v tests/cases/scan_faults.py
	@mkdir -p $(@D)
	python3 tests/cases/scan_faults.py $< $@

test-scan-trace: $(CELL_MODELS) $(GATESIM_DIR)/bad/5_scan/scan_faults.v
	@$(call expect_failure,SCAN_TRACE_ONLY=1 python3 scripts/scan_sim.py $(GATESIM_DIR)/bad/5_scan/scan_faults.v $(GATESIM_DIR)/trace_faults $(GATE_MODELS),has no SI connection;crosses clock domains;ends on synchronizer first stage;flops in no chain)

# The first case fails on the chain trace alone, the second only in simulation
test-scan-sim: $(CELL_MODELS) $(BAD_DIR)/scan_faults.v $(BAD_DIR)/scan_se_low.v
	@$(call expect_failure,python3 scripts/scan_sim.py $(BAD_DIR)/scan_faults.v $(GATESIM_DIR)/scan_faults $(GATE_MODELS),has no SI connection;crosses clock domains;ends on synchronizer first stage;flops in no chain)
	@$(call expect_failure,python3 scripts/scan_sim.py $(BAD_DIR)/scan_se_low.v $(GATESIM_DIR)/scan_se_low $(GATE_MODELS),bits wrong;depend on the initial state)

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------
xcheck: $(CELL_MODELS)
	python3 scripts/xcheck.py $(NETLIST) $(GATESIM_DIR)/xcheck_$(NETLIST_NAME) $(GATE_MODELS)

xcheck-rtl:
	python3 scripts/xcheck.py --rtl $(GATESIM_DIR)/xcheck_rtl $(RTL_FILES) $(sort $(wildcard rtl/macros/*.sv)) sim/ICGx1_ASAP7_75t_L.v

$(BAD_DIR)/xcheck_faults.v: $(NETLIST) tests/cases/xcheck_faults.sed
	@mkdir -p $(@D)
	sed -f tests/cases/xcheck_faults.sed $< > $@
	@! cmp -s $< $@ || { echo "$@: xcheck_faults.sed changed nothing"; rm -f $@; exit 1; }

test-xcheck: $(CELL_MODELS) $(BAD_DIR)/xcheck_faults.v
	@$(call expect_failure,python3 scripts/xcheck.py $(BAD_DIR)/xcheck_faults.v $(GATESIM_DIR)/xcheck_bad $(GATE_MODELS),cpl_valid is x at core_clk edge 3 of reset;xlat_rsp_ready is 1$(,) expected 0 at trans_clk edge 3 of reset;cmd_ready is 0$(,) expected 1 at core_clk edge 267 after reset;xcheck: FAIL)
