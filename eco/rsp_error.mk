# Release 1.4: FETCH response error cleared by the core reset, as an ECO on
# the signed-off database of release 1.2. The sources are release 1.1's
# patched copy with this release's patches on top.
RSP_NAME = rsp_error
RSP_DIR = build/eco/$(RSP_NAME)
RSP_SRC = $(RSP_DIR)/src
RSP_PATCHES = $(ECO_PATCHES) $(sort $(wildcard eco/$(RSP_NAME)/*.patch))
RSP_SIGNOFF = signoff run signoff/kathak_ipf_$(RSP_NAME).toml
RSP_WORK = $(CURDIR)/$(RSP_DIR)/flow
RSP_SYNTH = $(RSP_WORK)/results/asap7/kathak_ipf/synth/1_2_yosys.v

.PHONY: eco-rsp-error-src eco-rsp-error-bench eco-rsp-error-synth eco-rsp-error-netlists eco-rsp-error \
	eco-rsp-error-patch eco-rsp-error-route eco-rsp-error-final eco-rsp-error-signoff eco-rsp-error-checks \
	eco-rsp-error-compare eco-rsp-error-views eco-rsp-error-picture eco-rsp-error-release eco-rsp-error-unfixed check-rsp-error-test-fails

# patched copy, as for release 1.1
define rsp_source
	rm -rf $(1)
	mkdir -p $(1)/scripts
	cp -r rtl tb model models constraints tests design.json $(1)/
	cp scripts/* $(1)/scripts/
	for patch in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -E 's#"(rtl|tb|model)/#"$(1)/\1/#g; s#"inc": \["tb"\]#"inc": ["$(1)/tb"]#' $(1)/design.json > $(3)
	! grep -n '"\(rtl\|tb\|model\)/' $(3)
endef

# The copy with release 1.1's patches alone tells which modules this
# release changes.
RSP_BEFORE = $(RSP_DIR)/before

eco-rsp-error-src:
	mkdir -p $(RSP_DIR)
	$(call rsp_source,$(RSP_SRC),$(RSP_PATCHES),$(RSP_DIR)/design.json)
	$(call rsp_source,$(RSP_BEFORE),$(ECO_PATCHES),$(RSP_DIR)/design_before.json)

eco-rsp-error-bench: eco-rsp-error-src
	$(RSP_SIGNOFF) --only lock,design,bench -j $(CI_JOBS) --out build/signoff/$(RSP_NAME)_bench
	cd $(RSP_SRC) && python3 scripts/model_check.py

# The bench of this release on release 1.1's RTL, without this release's RTL
# patch, must fail.
RSP_UNFIXED = build/eco/$(RSP_NAME)_unfixed
eco-rsp-error-unfixed:
	mkdir -p $(RSP_UNFIXED)
	$(call rsp_source,$(RSP_UNFIXED)/src,$(filter-out eco/$(RSP_NAME)/rtl.patch,$(RSP_PATCHES)),$(RSP_UNFIXED)/design.json)

check-rsp-error-test-fails: eco-rsp-error-unfixed
	sed 's#build/eco/$(RSP_NAME)/design.json#$(RSP_UNFIXED)/design.json#' signoff/kathak_ipf_$(RSP_NAME).toml \
		> $(RSP_UNFIXED)/unfixed.toml
	! signoff run $(RSP_UNFIXED)/unfixed.toml --only bench -j $(CI_JOBS) --out build/signoff/$(RSP_NAME)_unfixed \
		> $(RSP_UNFIXED)/bench.log 2>&1
	grep "SIGNOFF FAIL" $(RSP_UNFIXED)/bench.log
	test "$$(grep -L "BENCH PASS" build/signoff/$(RSP_NAME)_unfixed/bench/run.*.log)" = build/signoff/$(RSP_NAME)_unfixed/bench/run.test=reset_core.log
	grep "while fetch_rsp_valid is low" build/signoff/$(RSP_NAME)_unfixed/bench/run.test=reset_core.log
	! grep "^ERROR" build/signoff/$(RSP_NAME)_unfixed/bench/run.test=reset_core.log | grep -v "while fetch_rsp_valid is low" \
		| grep -v "fetch_rsp_valid low with hit 0 error 1 "

eco-rsp-error-synth: eco-rsp-error-src
	rm -rf $(RSP_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(RSP_WORK) FLOW_VARIANT=synth \
		DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$$(ls $(CURDIR)/$(RSP_SRC)/rtl/*.sv | sort | tr '\n' ' ')" synth

# The modules that this release changes come from its own synthesis and
# the rest from release 1.1's netlist, whose cells the start database holds.
RSP_BASE_SYNTH = $(CURDIR)/$(ECO_DIR)/synth.v
RSP_START_RUN = $(LEAKAGE_RUN)
RSP_START = $(LEAKAGE_RESULTS)
eco-rsp-error-netlists:
	changed=$$(for file in $(RSP_SRC)/rtl/*.sv; do cmp -s $$file $(RSP_BEFORE)/rtl/$$(basename $$file) || basename $$file .sv; done); \
	test -n "$$changed" && python3 flow/eco_netlist_merge.py $(RSP_BASE_SYNTH) $(RSP_SYNTH) $(RSP_DIR)/synth.v --changed $$changed
	for side in base:$(RSP_BASE_SYNTH) patched:$(CURDIR)/$(RSP_DIR)/synth.v start:$(RSP_START)/6_final.odb; do \
		$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(RSP_WORK) FLOW_VARIANT=synth \
			run RUN_SCRIPT=$(CURDIR)/flow/eco_netlist.tcl RUN_LOG_NAME_STEM=netlist_$${side%%:*} \
			ECO_NETLIST=$${side#*:} ECO_NETLIST_JSON=$(CURDIR)/$(RSP_DIR)/netlist_$${side%%:*}.json || exit 1; \
	done

RSP_RUN = $(RSP_NAME)
RSP_RESULTS = $(WORK)/results/asap7/kathak_ipf/$(RSP_RUN)
RSP_LOGS = $(WORK)/logs/asap7/kathak_ipf/$(RSP_RUN)
RSP_REPORTS = $(WORK)/reports/asap7/kathak_ipf/$(RSP_RUN)
RSP_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(RSP_RUN) \
	DONT_USE_CELLS="$(DONT_USE)"

eco-rsp-error: eco-rsp-error-synth eco-rsp-error-netlists
	$(MAKE) eco-rsp-error-patch eco-rsp-error-route eco-rsp-error-final

# The clock tree stays as release 1.2 has it, so the APB padding is not
# trimmed again.
eco-rsp-error-patch:
	test -s $(RSP_START)/6_final.odb
	rm -rf $(RSP_RESULTS) $(RSP_LOGS) $(RSP_REPORTS)
	mkdir -p $(RSP_RESULTS)
	python3 flow/eco_patch.py $(RSP_DIR)/netlist_base.json $(RSP_DIR)/netlist_patched.json $(RSP_DIR)/netlist_start.json \
		$(RSP_RESULTS)/6_eco_patch.tcl --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --simulate --skip-buffers --prefix eco_rsp_
	cp $(RSP_START)/6_final.odb $(RSP_RESULTS)/6_eco_input.odb
	cp $(RSP_START)/6_final.sdc $(RSP_RESULTS)/6_eco_input.sdc
	cp $(RSP_START)/6_final.spef $(RSP_RESULTS)/6_eco_input.spef
	cp constraints/shift.sdc $(RSP_RESULTS)/6_eco_shift.sdc
	cp $(RSP_DIR)/synth.v $(RSP_RESULTS)/1_2_yosys.v
	$(RSP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=6_eco_patch $(ECO_SETTINGS) \
		ECO_PATCH=$(RSP_RESULTS)/6_eco_patch.tcl
	$(RSP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch_shift.tcl RUN_LOG_NAME_STEM=6_eco_shift $(ECO_SETTINGS) \
		ECO_FILL_PREFIX=ECO_RSP_FILL_

eco-rsp-error-route:
	$(call eco_route_rounds,$(RSP_ORFS),$(RSP_RESULTS),$(RSP_LOGS))

eco-rsp-error-final:
	cp $(RSP_RESULTS)/6_1_fill.sdc $(RSP_RESULTS)/6_final.sdc
	$(RSP_ORFS) do-6_report do-gds

# Sign-off, then the checks and views of release 1.1 on this database, run
# from this release's copy where they need the RTL or the bench.
RSP_CHECKS = build/checks/$(RSP_RUN)

eco-rsp-error-signoff: eco-rsp-error-src
	$(RSP_SIGNOFF) -j 8 --out build/signoff/$(RSP_NAME); \
	status=$$?; \
	$(MAKE) eco-rsp-error-checks; \
	checks=$$?; \
	$(MAKE) eco-rsp-error-views; \
	test $$status -eq 0 -a $$checks -eq 0 -a $$? -eq 0

eco-rsp-error-checks:
	status=0; \
	$(MAKE) eco-fill-error-checks ECO_RUN=$(RSP_RUN) ECO_SRC=$(RSP_SRC) || status=1; \
	$(MAKE) eco-rsp-error-compare || status=1; \
	test $$status -eq 0

eco-rsp-error-views:
	$(MAKE) eco-fill-error-views ECO_RUN=$(RSP_RUN)

# Before and after: timing in both modes at every corner, and the clock
# reports of both databases.
RSP_COMPARE = $(RSP_CHECKS)/compare

eco-rsp-error-compare:
	mkdir -p $(RSP_COMPARE)
	status=0; \
	for side in $(RSP_START_RUN) $(RSP_RUN); do \
		results=$(WORK)/results/asap7/kathak_ipf/$$side; \
		for mode in func shift; do \
			for corner in slow typical fast; do \
				scripts/timing_summary.tcl $$results/6_final.odb $$mode $$corner $$results/6_final.spef \
					$(RSP_COMPARE)/timing_$${side}_$${mode}_$$corner.rpt -margin 50 > /dev/null 2>&1 || status=1; \
			done; \
		done; \
		scripts/clock_report.tcl $$results/6_final.odb slow $(RSP_COMPARE)/clock_$$side.rpt \
			-spef $$results/6_final.spef > /dev/null 2>&1 || status=1; \
	done; \
	test $$status -eq 0

eco-rsp-error-picture:
	klayout -zz -rd gds=$(RSP_RESULTS)/6_final.gds -rd lef=$(FLOW_HOME)/platforms/asap7/lef \
		-rd png=runs/layout.png -r flow/layout_picture.py

# From a clean clone: make signoff-base, eco-release and eco-leakage-release,
# then this.
eco-rsp-error-release: eco-rsp-error
	$(MAKE) eco-rsp-error-signoff
