# own checks on the routed block
.PHONY: views-check scan-shift stage-gates final-checks correlation check-cases signoff

# Each view is read back by a second tool: the LEF and GDS by KLayout, the
# models, netlists, SPEF and SDC by OpenSTA.
views-check:
	@mkdir -p $(LOG_DIR)
	$(PYTHON_EXE) tests/views_layout.py $(DESIGN) $(BUILD_DIR)/6_final.def $(VIEW_DIR)/$(DESIGN).lef $(VIEW_DIR)/$(DESIGN).gds 2>&1 | tee $(LOG_DIR)/views_layout.log
	VIEW_CORNER=$(firstword $(VIEW_CORNERS)) VIEW_NETLIST=$(DESIGN).physical.v VIEW_DEF=$(BUILD_DIR)/6_final.def \
	  sta -no_init -no_splash -exit -threads 1 tests/views_netlist.tcl 2>&1 | tee $(LOG_DIR)/views_netlist_physical.log
	@for mode in $(VIEW_MODES); do \
	  VIEW_CORNER=$(firstword $(VIEW_CORNERS)) VIEW_NETLIST=$(DESIGN).v VIEW_DEF=$(BUILD_DIR)/6_final.def VIEW_MODE=$$mode \
	    $(call timed,views_netlist_$$mode) sta -no_init -no_splash -exit -threads 1 tests/views_netlist.tcl 2>&1 | tee $(LOG_DIR)/views_netlist_$$mode.log || exit 1; \
	done
	@for model in $(VIEW_MODELS); do \
	  VIEW_MODEL=$$model sta -no_init -no_splash -exit -threads 1 tests/views_model.tcl 2>&1 | tee $(LOG_DIR)/views_model_$$model.log || exit 1; \
	done
	@echo "views check: every view read back"


SCAN_NETLIST ?= $(BUILD_DIR)/6_final.v
SCAN_ORDER ?= $(BUILD_DIR)/reports/4_cts.scan_chains.txt
scan-shift:
	tests/scan_shift/run.sh $(SCAN_NETLIST) $(SCAN_ORDER) $(BUILD_DIR)/scan_shift

stage-gates:
	@mkdir -p $(LOG_DIR)
	tclsh tests/stage_gates.tcl $(BUILD_DIR)/reports 2>&1 | tee $(LOG_DIR)/stage_gates.log

FINAL_DB ?= $(BUILD_DIR)/6_final.odb
final-checks:
	@mkdir -p $(LOG_DIR)
	CHECK_DB=$(FINAL_DB) $(OPENROAD) tests/final_checks.tcl 2>&1 | tee $(LOG_DIR)/final_checks.log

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
	! $(PYTHON_EXE) tests/views_layout.py $(DESIGN) tests/cases/views_lef_truncated/$(DESIGN).def tests/cases/views_lef_truncated/$(DESIGN).lef > $(CASE_LOG)/views_lef_truncated.log
	grep -q '^LEF read .*Unexpected end of file.*FAIL$$' $(CASE_LOG)/views_lef_truncated.log
	@echo "check cases: every check failed on its bad input"

# The whole sign-off: the flow to GDS, then the sign-off command (eight
# jobs, its output in logs/signoff_run.log) beside the project's own checks,
# which read the same final database and write only under the build folder.
# Every check runs even after an earlier one fails, and the target fails if
# any did.
SIGNOFF_OUT ?= build/signoff/$(DESIGN)
signoff:
	@start=$$(date +%s); failed=""; \
	$(MAKE) --no-print-directory gds || exit 1; \
	mkdir -p $(LOG_DIR); \
	signoff run signoff/$(DESIGN).toml -j 8 --record --out $(SIGNOFF_OUT) > $(LOG_DIR)/signoff_run.log 2>&1 & signoff_pid=$$!; \
	$(MAKE) --no-print-directory views || failed="$$failed views"; \
	$(MAKE) --no-print-directory scan-shift || failed="$$failed scan-shift"; \
	tests/four_state/run.sh $(BUILD_DIR)/1_synth.v build/four_state || failed="$$failed four-state"; \
	$(MAKE) --no-print-directory check-floorplan CHECK_DB=$(BUILD_DIR)/6_final.odb || failed="$$failed check-floorplan"; \
	$(MAKE) --no-print-directory final-checks || failed="$$failed final-checks"; \
	$(MAKE) --no-print-directory stage-gates || failed="$$failed stage-gates"; \
	$(MAKE) --no-print-directory correlation || failed="$$failed correlation"; \
	$(MAKE) --no-print-directory check-cases || failed="$$failed check-cases"; \
	wait $$signoff_pid || failed="$$failed signoff"; \
	cat $(LOG_DIR)/signoff_run.log; \
	echo "make signoff: $$(( $$(date +%s) - start )) s"; \
	if [ -n "$$failed" ]; then echo "make signoff failed:$$failed"; exit 1; fi
