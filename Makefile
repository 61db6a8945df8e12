# ==============================================================================
# Makefile  Restricted libraries and implementation flow of append_reorder
# ==============================================================================
DESIGN     := append_reorder
THREADS    ?= 8
BUILD_DIR  ?= build/$(DESIGN)
LIB_DIR    ?= build/lib
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))
SLVT_LIMIT ?= 35

export THREADS BUILD_DIR LIB_DIR RTL_FILES

# Yosys runs on one thread with one ABC child; OpenROAD takes the count
OPENROAD := openroad -no_init -threads $(THREADS) -exit
YOSYS    := yosys -q
TCLSH    := tclsh
TIMED     = /usr/bin/time -f "$(@F): %e s"

, := ,
KIT_LIBS  := $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib*)
COMMON    := flow/settings.tcl flow/settings/design.tcl
SDC_FILES := $(wildcard constraints/*.sdc)
ASAP7_LEF := $(FLOW_HOME)/platforms/asap7/lef

.DELETE_ON_ERROR:
.PHONY: all libs synth floorplan pdn place scan cts grt global_route route eco final gds check-flow check-cells check-floorplan test-checks test-check-floorplan test-check-flow ci-flow early FORCE

all: place

# ------------------------------------------------------------------------------
# Content hashes
# ------------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates. Each
# stage's .hash file is rewritten only when the hash of its inputs differs.
# Libraries and the netlist count by content; a database is not written
# byte for byte alike, so the stages after the floorplan count the hash of the
# stage before.
define update_hash
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(LIB_DIR)/libs.hash: FORCE
	$(call update_hash,scripts/restricted_libs.tcl $(KIT_LIBS))

$(BUILD_DIR)/1_synth.hash: $(LIB_DIR)/dont_use.txt FORCE
	$(call update_hash,$(LIB_DIR)/*.lib $(LIB_DIR)/*.list $(LIB_DIR)/*.txt $(RTL_FILES) flow/scripts/synth.tcl $(COMMON) flow/settings/synth.tcl scripts/check_cells.tcl)

$(BUILD_DIR)/2_floorplan.hash: $(BUILD_DIR)/1_synth.v FORCE
	$(call update_hash,$(BUILD_DIR)/1_synth.v flow/scripts/floorplan.tcl flow/scripts/load.tcl $(COMMON) flow/settings/floorplan.tcl $(SDC_FILES))

$(BUILD_DIR)/3_pdn.hash: $(BUILD_DIR)/2_floorplan.hash FORCE
	$(call update_hash,$(BUILD_DIR)/2_floorplan.hash flow/scripts/pdn.tcl flow/scripts/load.tcl $(COMMON) flow/settings/pdn.tcl $(SDC_FILES))

$(BUILD_DIR)/4_place.hash: $(BUILD_DIR)/3_pdn.hash FORCE
	$(call update_hash,$(BUILD_DIR)/3_pdn.hash flow/scripts/place.tcl flow/scripts/load.tcl $(COMMON) flow/settings/place.tcl $(SDC_FILES))

# Stages after placement read their own settings file
define stage_hash
	$(call update_hash,$(BUILD_DIR)/$(1).hash flow/scripts/$(2).tcl flow/scripts/load.tcl flow/scripts/tree_constraints.tcl $(COMMON) flow/settings/$(2).tcl $(SDC_FILES))
endef

$(BUILD_DIR)/5_scan.hash: $(BUILD_DIR)/4_place.hash FORCE
	$(call stage_hash,4_place,scan)

$(BUILD_DIR)/6_cts.hash: $(BUILD_DIR)/5_scan.hash FORCE
	$(call stage_hash,5_scan,cts)

$(BUILD_DIR)/7_grt.hash: $(BUILD_DIR)/6_cts.hash FORCE
	$(call stage_hash,6_cts,grt)

# The global route stage routes again with the grt stage's settings
$(BUILD_DIR)/7_global_route.hash: $(BUILD_DIR)/7_grt.hash FORCE
	$(call update_hash,$(BUILD_DIR)/7_grt.hash flow/scripts/global_route.tcl flow/scripts/load.tcl flow/scripts/tree_constraints.tcl $(COMMON) flow/settings/grt.tcl flow/settings/route.tcl $(SDC_FILES))

$(BUILD_DIR)/7_route.hash: $(BUILD_DIR)/7_global_route.hash FORCE
	$(call update_hash,$(BUILD_DIR)/7_global_route.hash flow/scripts/route.tcl flow/scripts/load.tcl $(COMMON) flow/settings/route.tcl $(SDC_FILES))

$(BUILD_DIR)/7_eco.hash: $(BUILD_DIR)/7_route.hash FORCE
	$(call stage_hash,7_route,eco)

$(BUILD_DIR)/8_final.hash: $(BUILD_DIR)/7_eco.hash FORCE
	$(call stage_hash,7_eco,finish)

FORCE:

# Checks, simulations and views of the built design
-include $(wildcard mk/*.mk)

# ------------------------------------------------------------------------------
# Restricted libraries
# ------------------------------------------------------------------------------
libs: $(LIB_DIR)/dont_use.txt

$(LIB_DIR)/dont_use.txt: $(LIB_DIR)/libs.hash
	$(TCLSH) scripts/restricted_libs.tcl $(LIB_DIR)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn: $(BUILD_DIR)/3_pdn.odb
place: $(BUILD_DIR)/4_place.odb
scan: $(BUILD_DIR)/5_scan.odb
cts: $(BUILD_DIR)/6_cts.odb
grt: $(BUILD_DIR)/7_grt.odb
global_route: $(BUILD_DIR)/7_global_route.odb
route: $(BUILD_DIR)/7_route.odb
eco: $(BUILD_DIR)/7_eco.odb
final: $(BUILD_DIR)/8_final.odb

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/1_synth.hash
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files"; exit 1; }
	$(TIMED) $(YOSYS) -l $(BUILD_DIR)/1_synth.log -c flow/scripts/synth.tcl
	@grep -A3 "Chip area" $(BUILD_DIR)/1_synth.stat
	$(TCLSH) scripts/check_cells.tcl $@ $(LIB_DIR)/removed_cells.txt $(SLVT_LIMIT)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.hash | $(BUILD_DIR)/1_synth.v
	$(TIMED) $(OPENROAD) -log $(BUILD_DIR)/2_floorplan.log flow/scripts/floorplan.tcl > /dev/null

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/3_pdn.hash | $(BUILD_DIR)/2_floorplan.odb
	$(TIMED) $(OPENROAD) -log $(BUILD_DIR)/3_pdn.log flow/scripts/pdn.tcl > /dev/null

$(BUILD_DIR)/4_place.odb: $(BUILD_DIR)/4_place.hash | $(BUILD_DIR)/3_pdn.odb
	$(TIMED) $(OPENROAD) -log $(BUILD_DIR)/4_place.log flow/scripts/place.tcl > /dev/null
	@grep -E "^=== |setup: worst|utilization" $(BUILD_DIR)/4_place.log

$(BUILD_DIR)/5_scan.odb: $(BUILD_DIR)/5_scan.hash | $(BUILD_DIR)/4_place.odb
	$(TIMED) $(OPENROAD) flow/scripts/scan.tcl > $(BUILD_DIR)/5_scan.log 2>&1
	@grep "^scan: chain" $(BUILD_DIR)/5_scan.log

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/6_cts.hash | $(BUILD_DIR)/5_scan.odb
	$(TIMED) $(OPENROAD) flow/scripts/cts.tcl > $(BUILD_DIR)/6_cts.log 2>&1
	@grep -E "^=== |setup: worst|hold: worst|utilization" $(BUILD_DIR)/6_cts.log

$(BUILD_DIR)/7_grt.odb: $(BUILD_DIR)/7_grt.hash | $(BUILD_DIR)/6_cts.odb
	$(TIMED) $(OPENROAD) flow/scripts/grt.tcl > $(BUILD_DIR)/7_grt.log 2>&1
	@grep -E "^=== |setup: worst|hold: worst|utilization" $(BUILD_DIR)/7_grt.log

# The detailed router runs with jemalloc. At 8 threads and 30% of its first
# pass it held 35.6 GB with the C library's allocator (route-06, peak
# 47.8 GB) and 11.0 GB with jemalloc (probe-dr, peak 33 GB), which also got
# there in 12 min 48 s instead of 16 min 34 s.
JEMALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2

$(BUILD_DIR)/7_global_route.odb: $(BUILD_DIR)/7_global_route.hash | $(BUILD_DIR)/7_grt.odb
	$(TIMED) $(OPENROAD) flow/scripts/global_route.tcl > $(BUILD_DIR)/7_global_route.log 2>&1
	@grep -E "^=== |setup: worst|hold: worst|utilization" $(BUILD_DIR)/7_global_route.log

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/7_route.hash | $(BUILD_DIR)/7_global_route.odb
	@test -f $(JEMALLOC) || { echo "route: $(JEMALLOC) is missing (Debian package libjemalloc2)"; exit 1; }
	LD_PRELOAD=$(JEMALLOC) $(TIMED) $(OPENROAD) flow/scripts/route.tcl > $(BUILD_DIR)/7_route.log 2>&1
	@grep -E "^=== |setup: worst|hold: worst|utilization|violations" $(BUILD_DIR)/7_route.log

$(BUILD_DIR)/7_eco.odb: $(BUILD_DIR)/7_eco.hash | $(BUILD_DIR)/7_route.odb
	$(TIMED) $(OPENROAD) flow/scripts/eco.tcl > $(BUILD_DIR)/7_eco.log 2>&1
	@grep -E "^=== |setup: worst|hold: worst|utilization|violations|^eco:" $(BUILD_DIR)/7_eco.log

$(BUILD_DIR)/8_final.odb: $(BUILD_DIR)/8_final.hash | $(BUILD_DIR)/7_eco.odb
	$(TIMED) $(OPENROAD) flow/scripts/finish.tcl > $(BUILD_DIR)/8_final.log 2>&1
	@grep -E "^=== |setup: worst|hold: worst|utilization" $(BUILD_DIR)/8_final.log

# The layout is streamed with the platform's KLayout technology, whose LEF
# paths count from the DEF's folder. The fakeram macros have no layout and
# stay empty cells.
gds: $(BUILD_DIR)/8_final.gds

$(BUILD_DIR)/8_final.gds: $(BUILD_DIR)/8_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(BUILD_DIR)/klayout.lyt \
	  --lef-files $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram_256x64.lef \
	  $(ASAP7_LEF)/fakeram7_64x256.lef $(ASAP7_LEF)/fakeram7_128x64.lef \
	  --reference-dir $(BUILD_DIR) > $(BUILD_DIR)/8_gds.log
	GDS_ALLOW_EMPTY='fakeram.*' $(TIMED) klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BUILD_DIR)/8_final.def \
	  -rd in_files="$(wildcard $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_[LRS]*_220121a.gds)" \
	  -rd seal_file="" -rd out_file=$(basename $@).new.gds -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(BUILD_DIR)/8_gds.log 2>&1
	@mv -f $(basename $@).new.gds $@
	@grep -E "ERROR|WARNING" $(BUILD_DIR)/8_gds.log | head -20 || true

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# check-flow holds the placed database to its constraints in each mode, and to
# its macros and grid
check-flow: $(BUILD_DIR)/4_place.odb
	CHECK_MODE=flow  $(OPENROAD) -log $(BUILD_DIR)/check_flow.log flow/scripts/check_flow.tcl > /dev/null
	CHECK_MODE=func  $(OPENROAD) -log $(BUILD_DIR)/check_func.log flow/scripts/check_flow.tcl > /dev/null
	CHECK_MODE=shift $(OPENROAD) -log $(BUILD_DIR)/check_shift.log flow/scripts/check_flow.tcl > /dev/null
	@grep -h "check_flow:" $(BUILD_DIR)/check_flow.log $(BUILD_DIR)/check_func.log $(BUILD_DIR)/check_shift.log

check-cells: $(BUILD_DIR)/1_synth.v
	$(TCLSH) scripts/check_cells.tcl $< $(LIB_DIR)/removed_cells.txt $(SLVT_LIMIT)

check-floorplan: $(BUILD_DIR)/4_place.odb
	CHECK_ODB=$< $(OPENROAD) -log $(BUILD_DIR)/check_floorplan.log scripts/check_floorplan.tcl > /dev/null
	@grep "check_floorplan:" $(BUILD_DIR)/check_floorplan.log

# Each check must fail on its bad case, with exit status 1 and the finding that
# the case plants; any other outcome fails the test
# (findings separated by ';')
expect_failure = out=$$($(1) 2>&1); status=$$?; echo "$$out" | grep "FAIL" | cut -c1-200; \
	[ $$status -eq 1 ] || { echo "$@: exit status $$status, expected 1"; exit 1; }; \
	findings='$(2)'; IFS=';'; for finding in $$findings; do echo "$$out" | grep -q "$$finding" || { echo "$@: no '$$finding'"; exit 1; }; done

test-checks: $(LIB_DIR)/dont_use.txt
	@$(call expect_failure,$(TCLSH) scripts/check_cells.tcl tests/cases/removed_cell.v $(LIB_DIR)/removed_cells.txt $(SLVT_LIMIT),removed cells in removed_cell.v)
	@$(call expect_failure,$(TCLSH) scripts/check_cells.tcl tests/cases/slvt_heavy.v $(LIB_DIR)/removed_cells.txt $(SLVT_LIMIT),SLVT share 50.0%)

$(BUILD_DIR)/bad_floorplan.odb: $(BUILD_DIR)/4_place.odb tests/cases/bad_floorplan.tcl
	CHECK_ODB=$< BAD_ODB=$@ $(OPENROAD) -log $(BUILD_DIR)/bad_floorplan.log tests/cases/bad_floorplan.tcl > /dev/null

test-check-floorplan: $(BUILD_DIR)/bad_floorplan.odb
	@$(call expect_failure,CHECK_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl,is R0$(,) planned MY;cmd_valid is on the north edge;lies outside the core)

test-check-flow: $(BUILD_DIR)/bad_floorplan.odb
	@$(call expect_failure,CHECK_MODE=func CHECK_SDC=tests/cases/bad_constraints.sdc $(OPENROAD) flow/scripts/check_flow.tcl,get_ports cmd_parity matches nothing;unconstrained endpoints)
	@$(call expect_failure,CHECK_MODE=flow CHECK_ODB=$< $(OPENROAD) flow/scripts/check_flow.tcl,is not inside the core;check_placement;supply pins are on no net)

# The flow's part of continuous integration
ci-flow: test-checks place check-cells check-floorplan check-flow test-check-floorplan test-check-flow scan scan-trace test-scan-trace

early: $(BUILD_DIR)/4_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD_DIR)/4_place.odb -j $(THREADS)

# ------------------------------------------------------------------------------
# Bench on the RTL
# ------------------------------------------------------------------------------
BENCH_DIR   := build/bench
BENCH_FILES := tb/append_reorder_model.sv tb/host_frontend.sv tb/xlat_service.sv tb/append_reorder_tb.sv
MODEL_FILES := $(sort $(wildcard rtl/macros/*.sv)) sim/ICGx1_ASAP7_75t_L.v
VERILATOR   := verilator --binary --timing -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-LATCH \
               -j $(THREADS) --build-jobs $(THREADS) --top-module append_reorder_tb

.PHONY: bench bench-walkers model image signoff-bench ci

# One bench build and the runs of tb/runs.txt; any run that does not end in
# BENCH PASS fails
define run_bench
	@test -s tb/runs.txt || { echo "$@: tb/runs.txt is missing or empty"; exit 1; }
	@mkdir -p $(1)
	$(VERILATOR) -Mdir $(1)/obj $(BENCH_FILES) $(2)/append_reorder_pkg.sv $$(ls $(2)/*.sv | grep -v _pkg.sv) $(MODEL_FILES) > $(1)/build.log
	@failed=0; while read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' '__'); \
	  timeout 300 $(1)/obj/Vappend_reorder_tb $$args $(3) +period_ns=1.176 > $(1)/$$name.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/$$name.log | tail -1); \
	  echo "$$args: $${verdict:-no verdict} $$(grep -h '^FIGURE' $(1)/$$name.log | grep -v 'FIGURE cycles' | tr '\n' ' ')"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < tb/runs.txt; exit $$failed
endef

bench:
	$(call run_bench,$(BENCH_DIR),rtl,)

# The same bench on copies of the RTL with another walker count
bench-walkers:
	@for count in 16 24; do \
	  rm -rf $(BENCH_DIR)_w$$count/rtl; mkdir -p $(BENCH_DIR)_w$$count/rtl; \
	  cp rtl/*.sv $(BENCH_DIR)_w$$count/rtl/; \
	  sed -i "s/parameter int WALKERS = [0-9]*/parameter int WALKERS = $$count/" $(BENCH_DIR)_w$$count/rtl/append_reorder.sv; \
	  grep -q "WALKERS = $$count" $(BENCH_DIR)_w$$count/rtl/append_reorder.sv || { echo "bench-walkers: no WALKERS default to change"; exit 1; }; \
	done
	$(call run_bench,$(BENCH_DIR)_w16,$(BENCH_DIR)_w16/rtl,+walkers=16)
	$(call run_bench,$(BENCH_DIR)_w24,$(BENCH_DIR)_w24/rtl,+walkers=24)

# ------------------------------------------------------------------------------
# Ordering models (outside CI)
# ------------------------------------------------------------------------------
model:
	@command -v rumur >/dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C model

# ------------------------------------------------------------------------------
# Layout picture of a stage (IMAGE_STAGE)
# ------------------------------------------------------------------------------
IMAGE_STAGE ?= 4_place
image: $(BUILD_DIR)/$(IMAGE_STAGE).odb
	echo "read_db $<; write_def $(BUILD_DIR)/$(IMAGE_STAGE)_image.def" > $(BUILD_DIR)/image.tcl
	openroad -no_init -exit $(BUILD_DIR)/image.tcl > $(BUILD_DIR)/image.log
	$(PYTHON_EXE) scripts/layout_image.py $(BUILD_DIR)/$(IMAGE_STAGE)_image.def $(BUILD_DIR)/layout_$(IMAGE_STAGE).png \
	  $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(ASAP7_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(ASAP7_LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(ASAP7_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram_256x64.lef \
	  $(ASAP7_LEF)/fakeram7_64x256.lef $(ASAP7_LEF)/fakeram7_128x64.lef

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------
# The library paths of the corners must exist before the configuration is read
signoff-bench: libs
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/$(DESIGN).bench

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------
# The bench runs beside the stages up to placement on a quarter of THREADS,
# and the flow takes the rest. The checks on the placed database then share
# all of THREADS, CI_JOBS at a time.
CI_JOBS := 5

# The scan stage writes its netlist beside its database and no rule names the
# netlist, so the chain trace's bad case reaches it through the stage
$(BUILD_DIR)/5_scan.v: | $(BUILD_DIR)/5_scan.odb

# The libraries are made first and the bench's make is told to leave them,
# because both makes would otherwise rewrite libs.hash at the same time
ci: libs
	@mkdir -p build/ci
	@bench_threads=$$(( ($(THREADS) + 3) / 4 )); \
	flow_threads=$$(( $(THREADS) - bench_threads )); \
	check_threads=$$(( $(THREADS) / $(CI_JOBS) )); \
	[ $$flow_threads -ge 1 ] || flow_threads=1; \
	[ $$check_threads -ge 1 ] || check_threads=1; \
	failed=""; \
	$(MAKE) -o $(LIB_DIR)/dont_use.txt signoff-bench THREADS=$$bench_threads > build/ci/bench.log 2>&1 & bench=$$!; \
	if $(MAKE) place THREADS=$$flow_threads; then \
	  placed=1; \
	else \
	  placed=0; failed="$$failed place"; \
	fi; \
	wait $$bench || failed="$$failed bench"; \
	cat build/ci/bench.log; \
	if [ $$placed = 1 ]; then \
	  $(MAKE) -j $(CI_JOBS) -O ci-flow early THREADS=$$check_threads || failed="$$failed checks"; \
	fi; \
	if [ -n "$$failed" ]; then echo "make ci: failed:$$failed"; exit 1; fi; \
	echo "make ci: every part passed"

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------
# Rebuilds every stage to GDS, then runs the sign-off command and, beside it,
# the project's own checks (their output goes to build/signoff_checks.log).
# Every part runs even when another fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record writes runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := check-netlists check-outline check-floorplan scan-sim xcheck \
                  test-check-netlists test-check-outline test-scan-sim test-xcheck

.PHONY: signoff signoff-checks
signoff: libs
	@failed=""; \
	$(MAKE) final gds || failed="$$failed flow"; \
	$(MAKE) signoff-checks > build/signoff_checks.log 2>&1 & checks=$$!; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_FLAGS) || failed="$$failed signoff"; \
	wait $$checks || failed="$$failed checks"; \
	grep -h "^make signoff-checks" build/signoff_checks.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every part passed"

signoff-checks:
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "make signoff-checks: failed:$$failed"; exit 1; fi; \
	echo "make signoff-checks: every check passed"
