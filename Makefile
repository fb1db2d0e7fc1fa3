FLOW_HOME ?= /opt/orfs/flow
RUN ?= base
WORK = $(CURDIR)/build/flow
RESULTS = $(WORK)/results/asap7/kathak_ipf/$(RUN)
REPORTS = $(WORK)/reports/asap7/kathak_ipf/$(RUN)

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and barring it leaves DFFHQN flops for the scan swap.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK) FLOW_VARIANT=$(RUN) DONT_USE_CELLS="$(DONT_USE)" \
	$(if $(FILTER_DEPTH),FILTER_DEPTH=$(FILTER_DEPTH))

.PHONY: ci ci-function synth outline floorplan place cts route final signoff ci-flow check-floorplan check-floorplan-fails \
	check-flow-fails check-chains-fails scan-shift scan-shift-fails layout-picture eco eco-only eco-steps signoff-only \
	signoff-base

SIGNOFF = signoff run signoff/kathak_ipf.toml -D run=$(RUN)

# The continuous-integration run: function checks on the RTL and the
# reference model against the bench, side by side with the flow through
# global placement and the early constraint check on the placed database.
# The flow writes to build/ci/flow.log, which is printed after both have
# ended, and a failure of either fails the run.

# cores of each signoff run
CI_JOBS ?= 8

ci:
	mkdir -p build/ci
	$(MAKE) ci-flow > build/ci/flow.log 2>&1 & flow_pid=$$!; \
	$(MAKE) ci-function; function_status=$$?; \
	wait $$flow_pid; flow_status=$$?; \
	cat build/ci/flow.log; \
	echo "ci: function checks exit $$function_status, flow exit $$flow_status"; \
	test $$function_status -eq 0 -a $$flow_status -eq 0
	@echo "ci: 4 passed, 0 failed"

ci-function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci_function
	python3 scripts/model_check.py
	$(MAKE) eco-fill-error-bench
	signoff validate signoff/kathak_ipf_leakage.toml
	$(MAKE) eco-rsp-error-bench
	signoff validate signoff/kathak_ipf_rsp_error.toml

synth:
	$(ORFS) synth
	python3 flow/synth_cells.py $(REPORTS)/synth_stat.txt

outline: synth
	$(ORFS) $(RESULTS)/2_1_floorplan.odb
	grep "^outline:" $(WORK)/logs/asap7/kathak_ipf/$(RUN)/2_1_floorplan.log

floorplan: synth
	$(ORFS) floorplan
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_drop.tcl RUN_LOG_NAME_STEM=2_ir
	grep -qx PASS $(REPORTS)/2_floorplan_ir.rpt

place: floorplan
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/placed_timing.tcl RUN_LOG_NAME_STEM=3_timing
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_drop.tcl RUN_LOG_NAME_STEM=3_ir IR_STAGE=3_place
	head -3 $(REPORTS)/3_place_timing.rpt
	grep -qx PASS $(REPORTS)/3_place_ir.rpt

ci-flow: floorplan
	$(ORFS) $(RESULTS)/3_3_place_gp.odb
	$(MAKE) check-floorplan
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb -j $(CI_JOBS) --out build/signoff/ci_early

check-floorplan:
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb flow/config.mk

check-floorplan-fails:
	mkdir -p build/check_floorplan
	sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M8/' flow/config.mk > build/check_floorplan/wrong_layer.mk
	! openroad -python -exit scripts/check_floorplan.py $(RESULTS)/3_3_place_gp.odb \
		build/check_floorplan/wrong_layer.mk > build/check_floorplan/wrong_layer.log
	grep "FAIL MAX_ROUTING_LAYER is M8" build/check_floorplan/wrong_layer.log

check-flow-fails:
	mkdir -p build/check_flow
	sed 's/\[get_ports enq_ready\]$$/[get_ports {enq_ready enq_retry}]/' constraints/func.sdc > build/check_flow/unmatched.sdc
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/flow_checks.tcl RUN_LOG_NAME_STEM=check_flow_fails \
		FLOW_SDC_FILE=$(CURDIR)/build/check_flow/unmatched.sdc > build/check_flow/unmatched.log 2>&1
	grep "flow check: constraints: .*enq_retry" build/check_flow/unmatched.log

check-chains-fails:
	mkdir -p build/check_floorplan
	BROKEN_INPUT=$(RESULTS)/3_3_place_gp.odb BROKEN_OUTPUT=build/check_floorplan/broken_chain.odb \
		openroad -exit -no_init flow/break_chain.tcl
	! openroad -python -exit scripts/check_floorplan.py build/check_floorplan/broken_chain.odb flow/config.mk \
		> build/check_floorplan/broken_chain.log
	grep "FAIL chain 3 forks or breaks" build/check_floorplan/broken_chain.log

cts: place
	$(ORFS) cts

# Detailed routing starts only from a global route without overflow.
route: cts
	$(ORFS) grt
	grep -E "^Total .* 0 / +0 / +0$$" $(WORK)/logs/asap7/kathak_ipf/$(RUN)/5_1_grt.log
	$(ORFS) route

final: route
	$(ORFS) finish

# Post-route repair of the last setup, hold and clock-slew misses, on the
# routed database and its extracted parasitics. It writes the fill stage of
# the run RUN_eco, from which the flow makes the final report and the GDS.
# The signed-off layout is that of RUN_eco.
SIGNED = $(RUN)_eco
SIGNED_RESULTS = $(WORK)/results/asap7/kathak_ipf/$(SIGNED)

eco: final
	$(MAKE) eco-only

eco-only:
	rm -rf $(SIGNED_RESULTS) $(WORK)/logs/asap7/kathak_ipf/$(SIGNED) $(WORK)/reports/asap7/kathak_ipf/$(SIGNED)
	mkdir -p $(SIGNED_RESULTS)
	cp $(RESULTS)/6_final.odb $(SIGNED_RESULTS)/6_eco_input.odb
	cp $(RESULTS)/6_final.sdc $(SIGNED_RESULTS)/6_eco_input.sdc
	cp $(RESULTS)/6_final.spef $(SIGNED_RESULTS)/6_eco_input.spef
	cp $(RESULTS)/1_2_yosys.v $(SIGNED_RESULTS)/1_2_yosys.v
	$(MAKE) RUN=$(SIGNED) eco-steps

eco-steps:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10 \
		ECO_CLOCK_GATE=ICGx8DC_ASAP7_75t_SL ECO_CLOCK_SLEW_PS=70 ECO_HOLD_CELL=HB4xp67_ASAP7_75t_R ECO_MEND_SETUP=100 \
		SHIFT_SDC=$(CURDIR)/constraints/shift.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route ECO_ROUTE=incremental || \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route_full ECO_ROUTE=full
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds

scan-shift:
	scripts/scan_shift_sim $(SIGNED_RESULTS)/6_final.v build/scan_shift

# The first SI in a copy of the netlist reads the scan enable, which breaks
# its chain.
scan-shift-fails:
	mkdir -p build/scan_shift_fails
	sed '0,/\.SI([^)]*)/s//.SI(scan_enable)/' $(SIGNED_RESULTS)/6_final.v > build/scan_shift_fails/broken.v
	! scripts/scan_shift_sim build/scan_shift_fails/broken.v build/scan_shift_fails > build/scan_shift_fails/run.log
	grep "FAIL chain" build/scan_shift_fails/run.log

layout-picture:
	klayout -zz -rd gds=$(SIGNED_RESULTS)/6_final.gds -rd lef=$(FLOW_HOME)/platforms/asap7/lef \
		-rd png=runs/layout.png -r flow/layout_picture.py

# The whole sign-off of the repaired run, then the project's own checks of
# the targets that it does not measure; the target fails if either does.
# signoff-base builds release 1.0 alone, and signoff the whole chain of
# releases 1.0, 1.1, 1.2 and 1.4, each ECO on the routed database of the one
# before.
signoff-base: eco
	$(MAKE) signoff-only

signoff: signoff-base
	$(MAKE) eco-release
	$(MAKE) eco-leakage-release
	$(MAKE) eco-rsp-error-release

signoff-only: scan-shift layout-picture
	signoff run signoff/kathak_ipf.toml -D run=$(SIGNED) -j 8 --out build/signoff/full; \
	status=$$?; \
	$(MAKE) -k RUN=$(SIGNED) check-clock check-vt check-hold-buffers check-idle-power check-reset-x; \
	checks=$$?; \
	$(MAKE) views pin-order; \
	test $$status -eq 0 -a $$checks -eq 0 -a $$? -eq 0

include scripts/checks.mk
include scripts/views.mk
include eco/fill_error.mk
include eco/leakage.mk
include eco/rsp_error.mk
