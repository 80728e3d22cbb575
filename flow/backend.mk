# Global routing and the ECO use eight threads, detailed routing twelve and
# the other stages four.
OPENROAD_ROUTE := openroad -exit -no_init -threads 8
OPENROAD_DETAIL_ROUTE := openroad -exit -no_init -threads 12
BACKEND_COMMON := $(STAGE_COMMON) flow/scripts/backend.tcl

.PHONY: stitch cts grt route eco final gds scan-shift

stitch: place
	$(call stage,$(BUILD_DIR)/4_1_stitch.odb,$(BACKEND_COMMON) flow/scripts/stitch.tcl $(DESIGN_DIR)/stitch.tcl $(BUILD_DIR)/3_place.odb,$(call timed,4_1_stitch) $(OPENROAD) flow/scripts/stitch.tcl 2>&1 | tee $(LOG_DIR)/4_1_stitch.log)

cts: stitch
	$(call stage,$(BUILD_DIR)/4_cts.odb,$(BACKEND_COMMON) flow/scripts/cts.tcl flow/scripts/clock_gates.tcl flow/scripts/scan_order.tcl $(DESIGN_DIR)/cts.tcl $(BUILD_DIR)/4_1_stitch.odb,$(call timed,4_2_cts) $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(LOG_DIR)/4_2_cts.log)

grt: cts
	$(call stage,$(BUILD_DIR)/5_1_grt.odb,$(BACKEND_COMMON) flow/scripts/global_route.tcl $(DESIGN_DIR)/route.tcl $(BUILD_DIR)/4_cts.odb,$(call timed,5_1_grt) xvfb-run -a $(OPENROAD_ROUTE) flow/scripts/global_route.tcl 2>&1 | tee $(LOG_DIR)/5_1_grt.log)

route: grt
	$(call stage,$(BUILD_DIR)/5_route.odb,$(BACKEND_COMMON) flow/scripts/detail_route.tcl $(DESIGN_DIR)/route.tcl $(BUILD_DIR)/5_1_grt.odb,$(call timed,5_2_route) $(OPENROAD_DETAIL_ROUTE) flow/scripts/detail_route.tcl 2>&1 | tee $(LOG_DIR)/5_2_route.log)

# Timing ECO on the routed database. FINAL_SOURCE=5_3_eco takes it to the
# final stage; by default the final stage reads the detailed route.
eco: route
	$(call stage,$(BUILD_DIR)/5_3_eco.odb,$(BACKEND_COMMON) flow/scripts/eco.tcl $(DESIGN_DIR)/route.tcl $(DESIGN_DIR)/eco.tcl $(BUILD_DIR)/5_route.odb,$(call timed,5_3_eco) $(OPENROAD_ROUTE) flow/scripts/eco.tcl 2>&1 | tee $(LOG_DIR)/5_3_eco.log)

FINAL_SOURCE ?= 5_route
export FINAL_SOURCE
final: $(if $(filter 5_3_eco,$(FINAL_SOURCE)),eco,route)
	$(call stage,$(BUILD_DIR)/6_final.odb,$(BACKEND_COMMON) flow/scripts/final.tcl $(DESIGN_DIR)/route.tcl $(BUILD_DIR)/$(FINAL_SOURCE).odb,$(call timed,6_1_final) $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(LOG_DIR)/6_1_final.log)

# The layer map comes from the platform's KLayout technology. Its LEF paths
# are written relative to the DEF's folder, where KLayout looks for them.
# The macros stay empty cells, since the platform has no layout for them.
GDS_CELLS := $(foreach tag,$(shell sed -n 's/^set vt_flavours {\(.*\)}/\1/p' build/tech/vt.tcl 2>/dev/null | sed 's/SLVT/SL/; s/LVT/L/; s/RVT/R/'),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach gds,$(GDS_CELLS),$(subst _220121a.gds,_1x_220121a.lef,$(subst /gds/,/lef/,$(gds))))

gds: final
	$(call stage,$(BUILD_DIR)/6_final.gds,$(BUILD_DIR)/6_final.def $(GDS_CELLS),\
	  python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --output $(BUILD_DIR)/6_final.lyt --lef-files $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(BUILD_DIR) && \
	  GDS_ALLOW_EMPTY='$(shell echo $(MACROS) | tr ' ' '|')' $(call timed,6_2_gds) klayout -zz -rd design_name=$(DESIGN) \
	    -rd in_def=$$(realpath $(BUILD_DIR))/6_final.def -rd in_files="$(GDS_CELLS)" -rd seal_file= \
	    -rd out_file=$(BUILD_DIR)/6_final.gds -rd tech_file=$$(realpath $(BUILD_DIR))/6_final.lyt -rd layer_map= \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG_DIR)/6_2_gds.log)

SCAN_NETLIST ?= $(BUILD_DIR)/6_final.v
SCAN_ORDER ?= $(BUILD_DIR)/reports/4_cts.scan_chains.txt
scan-shift:
	tests/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_ORDER) $(BUILD_DIR)/scan_shift

# own checks on the routed block
.PHONY: stage-gates final-checks fit-rc correlation check-cases signoff

stage-gates:
	@mkdir -p $(LOG_DIR)
	tclsh tests/stage_gates.tcl $(BUILD_DIR)/reports 2>&1 | tee $(LOG_DIR)/stage_gates.log

FINAL_DB ?= $(BUILD_DIR)/6_final.odb
final-checks:
	@mkdir -p $(LOG_DIR)
	CHECK_DB=$(FINAL_DB) $(OPENROAD) tests/final_checks.tcl 2>&1 | tee $(LOG_DIR)/final_checks.log

# Writes flow/tech/layer_rc_fit.csv, which is committed. The technology
# set-up and every stage after it then run again.
fit-rc:
	@mkdir -p $(LOG_DIR)
	FIT_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) flow/tech/fit_rc.tcl 2>&1 | tee $(LOG_DIR)/fit_rc.log

correlation:
	@mkdir -p $(LOG_DIR)
	tclsh tests/correlation.tcl 2>&1 | tee $(LOG_DIR)/correlation.log

# each check must fail on its bad input, and for the planted reason
CASE_LOG := $(LOG_DIR)/cases
check-cases:
	@mkdir -p $(CASE_LOG)
	! tclsh tests/stage_gates.tcl tests/cases/stage_gates_truncated > $(CASE_LOG)/stage_gates_truncated.log
	grep -q '^global_route 5_1_grt.timing.txt .*FAIL$$' $(CASE_LOG)/stage_gates_truncated.log
	! tclsh tests/stage_gates.tcl tests/cases/stage_gates_under_band > $(CASE_LOG)/stage_gates_under_band.log
	grep -q '^signoff core_clk setup slack .*FAIL$$' $(CASE_LOG)/stage_gates_under_band.log
	! tclsh tests/correlation.tcl tests/cases/correlation_misses > $(CASE_LOG)/correlation_misses.log
	grep -q '^endpoints beyond 50.0 ps  *3 .*FAIL$$' $(CASE_LOG)/correlation_misses.log
	grep -q '^M4 wire capacitance.*FAIL$$' $(CASE_LOG)/correlation_misses.log
	! tclsh tests/check_setup_filter.tcl tests/cases/check_setup_unconstrained/check_setup.rpt > $(CASE_LOG)/check_setup_unconstrained.log
	grep -q '^u_control.u_rewind.remaining_q\[7\]\$$_SDFFE_PN0P_/D$$' $(CASE_LOG)/check_setup_unconstrained.log
	! grep -q '/SE$$' $(CASE_LOG)/check_setup_unconstrained.log
	@echo "check cases: every check failed on its bad input"

# The whole sign-off: the flow to GDS, the sign-off command, then the
# project's own checks. Every check runs even after an earlier one fails,
# and the target fails if any did.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
signoff:
	@start=$$(date +%s); failed=""; \
	$(MAKE) --no-print-directory gds || exit 1; \
	signoff run signoff/$(DESIGN).toml -j 8 --out $(SIGNOFF_OUT) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	tests/four_state/run.sh $(BUILD_DIR)/1_synth.v build/four_state || failed="$$failed four-state"; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD_DIR)/6_final.odb || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory final-checks || failed="$$failed final-checks"; \
	$(MAKE) --no-print-directory stage-gates || failed="$$failed stage-gates"; \
	$(MAKE) --no-print-directory correlation || failed="$$failed correlation"; \
	$(MAKE) --no-print-directory check-cases || failed="$$failed check-cases"; \
	echo "make signoff: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi
