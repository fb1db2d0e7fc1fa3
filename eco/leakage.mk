# Release 1.2: leakage recovery by threshold-voltage swaps on the routed
# database of release 1.1. A swap keeps the footprint and pins, so the run
# only writes the database, the final report and the GDS again.
LEAKAGE_RUN = leakage
LEAKAGE_DIR = build/eco/$(LEAKAGE_RUN)
LEAKAGE_START = $(ECO_RESULTS)
LEAKAGE_RESULTS = $(WORK)/results/asap7/kathak_ipf/$(LEAKAGE_RUN)
LEAKAGE_LOGS = $(WORK)/logs/asap7/kathak_ipf/$(LEAKAGE_RUN)
LEAKAGE_REPORTS = $(WORK)/reports/asap7/kathak_ipf/$(LEAKAGE_RUN)
LEAKAGE_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) \
	FLOW_VARIANT=$(LEAKAGE_RUN) DONT_USE_CELLS="$(DONT_USE)"
# The swap reads timing alone, so four threads serve it.
LEAKAGE_THREADS = 4
LEAKAGE_SIGNOFF = signoff run signoff/kathak_ipf_$(LEAKAGE_RUN).toml

.PHONY: eco-leakage eco-leakage-swap eco-leakage-final eco-leakage-signoff eco-leakage-checks \
	eco-leakage-compare eco-leakage-views eco-leakage-picture eco-leakage-release \
	check-leakage-compare-fails check-timing-summary-fails

eco-leakage: eco-leakage-swap eco-leakage-final

eco-leakage-swap:
	test -s $(LEAKAGE_START)/6_final.odb
	rm -rf $(LEAKAGE_RESULTS) $(LEAKAGE_LOGS) $(LEAKAGE_REPORTS) $(LEAKAGE_DIR)
	mkdir -p $(LEAKAGE_RESULTS) $(LEAKAGE_LOGS) $(LEAKAGE_DIR)
	python3 flow/vt_table.py $(FLOW_HOME)/platforms/asap7/lib/NLDM $(LEAKAGE_DIR)/vt_table.tsv
	cp $(LEAKAGE_START)/1_2_yosys.v $(LEAKAGE_RESULTS)/1_2_yosys.v
	cp $(LEAKAGE_START)/6_final.sdc $(LEAKAGE_RESULTS)/6_1_fill.sdc
	LEAKAGE_INPUT=$(LEAKAGE_START)/6_final.odb LEAKAGE_SPEF=$(LEAKAGE_START)/6_final.spef \
		LEAKAGE_TABLE=$(LEAKAGE_DIR)/vt_table.tsv LEAKAGE_OUTPUT=$(LEAKAGE_RESULTS)/6_1_fill.odb \
		LEAKAGE_SWAPS=$(LEAKAGE_RESULTS)/6_leakage_swaps.tsv \
		openroad -no_init -no_splash -threads $(LEAKAGE_THREADS) -exit flow/eco_leakage.tcl \
		> $(LEAKAGE_LOGS)/6_leakage_swap.log 2>&1 || { tail -20 $(LEAKAGE_LOGS)/6_leakage_swap.log; exit 1; }
	grep '^leakage: ' $(LEAKAGE_LOGS)/6_leakage_swap.log | grep -v 'batch at\|undone'

eco-leakage-final:
	cp $(LEAKAGE_RESULTS)/6_1_fill.sdc $(LEAKAGE_RESULTS)/6_final.sdc
	$(LEAKAGE_ORFS) do-6_report do-gds

# Sign-off of release 1.2, then the project's own checks on its database
# and its views. The design is release 1.1's patched copy.
LEAKAGE_CHECKS = build/checks/$(LEAKAGE_RUN)

eco-leakage-signoff: eco-fill-error-src
	$(LEAKAGE_SIGNOFF) -j 8 --out build/signoff/$(LEAKAGE_RUN); \
	status=$$?; \
	$(MAKE) eco-leakage-checks; \
	checks=$$?; \
	$(MAKE) eco-leakage-views; \
	test $$status -eq 0 -a $$checks -eq 0 -a $$? -eq 0

# The checks and views of release 1.1, run on this database: clock report,
# SLVT share, hold buffers, idle power, reset X and scan shift on the final
# netlist, crossing hold in shift, and the abstract and pin order against
# release 1.0's.
eco-leakage-checks:
	status=0; \
	$(MAKE) eco-fill-error-checks ECO_RUN=$(LEAKAGE_RUN) || status=1; \
	$(MAKE) eco-leakage-compare || status=1; \
	test $$status -eq 0

eco-leakage-views:
	$(MAKE) eco-fill-error-views ECO_RUN=$(LEAKAGE_RUN)

# Before and after: leakage at TT and SS, timing in both modes at every
# corner, and the clock reports of both databases side by side.
LEAKAGE_COMPARE = $(LEAKAGE_CHECKS)/compare

eco-leakage-compare:
	mkdir -p $(LEAKAGE_COMPARE)
	status=0; \
	for side in $(ECO_RUN) $(LEAKAGE_RUN); do \
		results=$(WORK)/results/asap7/kathak_ipf/$$side; \
		for corner in typical slow; do \
			scripts/leakage_report.tcl $$results/6_final.odb $$corner \
				$(LEAKAGE_COMPARE)/leakage_$${side}_$$corner.rpt > /dev/null 2>&1 || status=1; \
		done; \
		for mode in func shift; do \
			for corner in slow typical fast; do \
				scripts/timing_summary.tcl $$results/6_final.odb $$mode $$corner $$results/6_final.spef \
					$(LEAKAGE_COMPARE)/timing_$${side}_$${mode}_$$corner.rpt > /dev/null 2>&1 || status=1; \
			done; \
		done; \
		scripts/clock_report.tcl $$results/6_final.odb slow $(LEAKAGE_COMPARE)/clock_$$side.rpt \
			-spef $$results/6_final.spef > /dev/null 2>&1 || status=1; \
	done; \
	test $$status -eq 0
	python3 flow/leakage_compare.py $(LEAKAGE_COMPARE) $(ECO_RUN) $(LEAKAGE_RUN) \
		$(LEAKAGE_RESULTS)/6_leakage_swaps.tsv $(LEAKAGE_COMPARE)/summary.rst

eco-leakage-picture:
	klayout -zz -rd gds=$(LEAKAGE_RESULTS)/6_final.gds -rd lef=$(FLOW_HOME)/platforms/asap7/lef \
		-rd png=runs/layout_flavours.png -r flow/vt_picture.py

# From a clean clone: make signoff, make eco-release, then this.
eco-leakage-release: eco-leakage
	$(MAKE) eco-leakage-signoff

# the comparison once on a bad input: a 90% target
check-leakage-compare-fails:
	mkdir -p $(LEAKAGE_CHECKS)/fails
	! python3 flow/leakage_compare.py $(LEAKAGE_COMPARE) $(ECO_RUN) $(LEAKAGE_RUN) \
		$(LEAKAGE_RESULTS)/6_leakage_swaps.tsv $(LEAKAGE_CHECKS)/fails/summary.rst --target 90 \
		> $(LEAKAGE_CHECKS)/fails/compare_tight.log
	grep "^leakage_compare: TT leakage fell .*target 90.0%: FAIL$$" $(LEAKAGE_CHECKS)/fails/compare_tight.log

# the violation count once on a bad input: a 100 ps slew limit
check-timing-summary-fails:
	mkdir -p $(LEAKAGE_CHECKS)/fails
	scripts/timing_summary.tcl $(LEAKAGE_RESULTS)/6_final.odb func slow $(LEAKAGE_RESULTS)/6_final.spef \
		$(LEAKAGE_CHECKS)/fails/timing_tight.rpt -max_transition 100 > $(LEAKAGE_CHECKS)/fails/timing_tight.log
	grep -E "^slew, capacitance and fanout violations: [1-9][0-9]*$$" $(LEAKAGE_CHECKS)/fails/timing_tight.rpt
