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

.PHONY: ci synth outline floorplan place ci-flow check-floorplan check-floorplan-fails check-flow-fails

SIGNOFF = signoff run signoff/kathak_ipf.toml

# The continuous-integration run: function checks on the RTL, the reference
# model against the bench, the flow through global placement and the early
# constraint check on the placed database.
ci:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/ci_function
	python3 scripts/model_check.py
	$(MAKE) ci-flow
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb --out build/signoff/ci_early
	@echo "ci: 4 passed, 0 failed"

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
