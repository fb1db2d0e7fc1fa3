# Release 1.3: spare cells for metal-only changes, in the free sites of the
# routed database of release 1.2. Only the tie nets of the spares are routed.
SPARE_RUN = spare
SPARE_START = $(LEAKAGE_RESULTS)
SPARE_RESULTS = $(WORK)/results/asap7/kathak_ipf/$(SPARE_RUN)
SPARE_LOGS = $(WORK)/logs/asap7/kathak_ipf/$(SPARE_RUN)
SPARE_REPORTS = $(WORK)/reports/asap7/kathak_ipf/$(SPARE_RUN)
SPARE_CHECKS = build/checks/$(SPARE_RUN)
SPARE_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	FLOW_VARIANT=$(SPARE_RUN) DONT_USE_CELLS="$(DONT_USE)"
SPARE_SIGNOFF = signoff run signoff/kathak_ipf_$(SPARE_RUN).toml

.PHONY: eco-spare eco-spare-plan eco-spare-route eco-spare-final eco-spare-signoff eco-spare-checks \
	eco-spare-compare eco-spare-views eco-spare-picture eco-spare-release check-spare-compare-fails

eco-spare: eco-spare-plan eco-spare-route eco-spare-final

eco-spare-plan:
	test -s $(SPARE_START)/6_final.odb
	rm -rf $(SPARE_RESULTS) $(SPARE_LOGS) $(SPARE_REPORTS)
	mkdir -p $(SPARE_RESULTS) $(SPARE_LOGS)
	openroad -python -exit flow/spare_plan.py $(SPARE_START)/6_final.odb $(FLOW_HOME)/platforms/asap7/lib/NLDM \
		$(SPARE_RESULTS)/6_spare_plan.tsv > $(SPARE_LOGS)/6_spare_plan.log 2>&1 || { tail -20 $(SPARE_LOGS)/6_spare_plan.log; exit 1; }
	grep '^spare_plan: ' $(SPARE_LOGS)/6_spare_plan.log | grep -v 'cluster [0-9]* at'

eco-spare-route:
	cp $(SPARE_START)/6_final.odb $(SPARE_RESULTS)/6_spare_input.odb
	cp $(SPARE_START)/6_final.sdc $(SPARE_RESULTS)/6_spare_input.sdc
	cp $(SPARE_START)/1_2_yosys.v $(SPARE_RESULTS)/1_2_yosys.v
	rm -f $(SPARE_RESULTS)/6_spare_clear_cells.txt
	for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
		$(SPARE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_spare.tcl RUN_LOG_NAME_STEM=6_spare_$$round \
			SPARE_PLAN=$(SPARE_RESULTS)/6_spare_plan.tsv SPARE_ROUTE_ROUND=$$round \
			SPARE_CLEAR_CELLS=$(SPARE_RESULTS)/6_spare_clear_cells.txt SPARE_CLEAR_MARGIN_UM=1 && \
			{ grep '^eco spare: ' $(SPARE_LOGS)/6_spare_$$round.log; exit 0; }; \
		cell=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\)\/[^/]* does not have access point.*/\1/p' \
			$(SPARE_LOGS)/6_spare_$$round.log | head -1); \
		test -n "$$cell" || exit 1; \
		echo "$$cell" >> $(SPARE_RESULTS)/6_spare_clear_cells.txt; \
	done; \
	echo "eco spare: DRT-1231 after $(ECO_ROUTE_ROUNDS) rounds"; exit 1

eco-spare-final:
	cp $(SPARE_RESULTS)/6_1_fill.sdc $(SPARE_RESULTS)/6_final.sdc
	$(SPARE_ORFS) do-6_report do-gds

# Sign-off of release 1.3, then the project's own checks on its database and
# its views. The design is release 1.1's patched copy.
eco-spare-signoff: eco-fill-error-src
	$(SPARE_SIGNOFF) -j 8 --out build/signoff/$(SPARE_RUN); \
	status=$$?; \
	$(MAKE) eco-spare-checks; \
	checks=$$?; \
	$(MAKE) eco-spare-views; \
	test $$status -eq 0 -a $$checks -eq 0 -a $$? -eq 0

# release 1.1's checks on this database, the comparison with release 1.2,
# the spare report and the trial of release 1.1's change
eco-spare-checks:
	status=0; \
	$(MAKE) eco-fill-error-checks ECO_RUN=$(SPARE_RUN) || status=1; \
	$(MAKE) eco-spare-compare || status=1; \
	$(MAKE) spare-report || status=1; \
	$(MAKE) spare-trial || status=1; \
	test $$status -eq 0

eco-spare-views:
	$(MAKE) eco-fill-error-views ECO_RUN=$(SPARE_RUN)

# Before and after: leakage at TT and SS, timing in both modes at every
# corner with the endpoints under +50 ps by unit, and the clock reports.
SPARE_COMPARE = $(SPARE_CHECKS)/compare

eco-spare-compare:
	mkdir -p $(SPARE_COMPARE)
	status=0; \
	for side in $(LEAKAGE_RUN) $(SPARE_RUN); do \
		results=$(WORK)/results/asap7/kathak_ipf/$$side; \
		for corner in typical slow; do \
			scripts/leakage_report.tcl $$results/6_final.odb $$corner \
				$(SPARE_COMPARE)/leakage_$${side}_$$corner.rpt > /dev/null 2>&1 || status=1; \
		done; \
		for mode in func shift; do \
			for corner in slow typical fast; do \
				scripts/timing_summary.tcl $$results/6_final.odb $$mode $$corner $$results/6_final.spef \
					$(SPARE_COMPARE)/timing_$${side}_$${mode}_$$corner.rpt -margin 50 > /dev/null 2>&1 || status=1; \
			done; \
		done; \
		scripts/clock_report.tcl $$results/6_final.odb slow $(SPARE_COMPARE)/clock_$$side.rpt \
			-spef $$results/6_final.spef > /dev/null 2>&1 || status=1; \
	done; \
	test $$status -eq 0
	python3 flow/spare_compare.py $(SPARE_COMPARE) $(LEAKAGE_RUN) $(SPARE_RUN) $(SPARE_RESULTS)/6_spare_plan.tsv \
		$(SPARE_COMPARE)/summary.rst

eco-spare-picture:
	klayout -zz -rd gds=$(SPARE_RESULTS)/6_final.gds -rd lef=$(FLOW_HOME)/platforms/asap7/lef \
		-rd plan=$(SPARE_RESULTS)/6_spare_plan.tsv -rd png=runs/layout_spares.png -r flow/spare_picture.py

# From a clean clone: make eco-leakage-release, then this.
eco-spare-release: eco-spare
	$(MAKE) eco-spare-signoff

# the comparison once on a bad input: a +40 ps setup floor
check-spare-compare-fails:
	mkdir -p $(SPARE_CHECKS)/fails
	! python3 flow/spare_compare.py $(SPARE_COMPARE) $(LEAKAGE_RUN) $(SPARE_RUN) $(SPARE_RESULTS)/6_spare_plan.tsv \
		$(SPARE_CHECKS)/fails/summary.rst --setup-floor 40 > $(SPARE_CHECKS)/fails/compare_tight.log
	grep "^spare_compare: setup .* under the 40.0 ps floor" $(SPARE_CHECKS)/fails/compare_tight.log

include eco/spare_checks.mk
