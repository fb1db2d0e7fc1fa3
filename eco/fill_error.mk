# Release 1.1: STATUS.FILL_ERROR as an ECO on the signed-off run base_eco.
# The patched sources are built in a copy, so that rtl/, tb/ and model/ stay
# those of release 1.0 and make signoff still rebuilds base_eco.
ECO_NAME = fill_error
ECO_DIR = build/eco/$(ECO_NAME)
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SIGNOFF = signoff run signoff/kathak_ipf_$(ECO_NAME).toml

.PHONY: eco-fill-error-src eco-fill-error-bench eco-fill-error-synth

# The copy keeps its own design.json for the model check, which runs inside
# it. Sign-off runs from the project's root, so its design.json names the
# copy's files from there.
eco-fill-error-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/scripts
	cp -r rtl tb model models constraints tests design.json $(ECO_SRC)/
	cp scripts/* $(ECO_SRC)/scripts/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -E 's#"(rtl|tb|model)/#"$(ECO_SRC)/\1/#g; s#"inc": \["tb"\]#"inc": ["$(ECO_SRC)/tb"]#' \
		$(ECO_SRC)/design.json > $(ECO_DIR)/design.json
	! grep -n '"\(rtl\|tb\|model\)/' $(ECO_DIR)/design.json

eco-fill-error-bench: eco-fill-error-src
	$(ECO_SIGNOFF) --only lock,design,bench -j $(CI_JOBS) --out build/signoff/$(ECO_NAME)_bench
	cd $(ECO_SRC) && python3 scripts/model_check.py

# The patched RTL through the flow's own synthesis settings.
ECO_WORK = $(CURDIR)/$(ECO_DIR)/flow
ECO_SYNTH = $(ECO_WORK)/results/asap7/kathak_ipf/synth/1_2_yosys.v

eco-fill-error-synth: eco-fill-error-src
	rm -rf $(ECO_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK) FLOW_VARIANT=synth \
		DONT_USE_CELLS="$(DONT_USE)" VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" synth

# The ECO's netlist takes the changed modules from the patched run and the
# rest from the base run. Then the base netlist, the ECO's and the start
# database, flat, for flow/eco_patch.py.
ECO_BASE_SYNTH = $(WORK)/results/asap7/kathak_ipf/base/1_2_yosys.v
ECO_START = $(WORK)/results/asap7/kathak_ipf/base_eco/6_final.odb
eco-fill-error-netlists:
	changed=$$(for file in $(ECO_SRC)/rtl/*.sv; do cmp -s $$file rtl/$$(basename $$file) || basename $$file .sv; done); \
	test -n "$$changed" && python3 flow/eco_netlist_merge.py $(ECO_BASE_SYNTH) $(ECO_SYNTH) $(ECO_DIR)/synth.v --changed $$changed
	for side in base:$(ECO_BASE_SYNTH) patched:$(CURDIR)/$(ECO_DIR)/synth.v start:$(ECO_START); do \
		$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ECO_WORK) FLOW_VARIANT=synth \
			run RUN_SCRIPT=$(CURDIR)/flow/eco_netlist.tcl RUN_LOG_NAME_STEM=netlist_$${side%%:*} \
			ECO_NETLIST=$${side#*:} ECO_NETLIST_JSON=$(CURDIR)/$(ECO_DIR)/netlist_$${side%%:*}.json || exit 1; \
	done

# the ECO on the signed-off database of base_eco, as run fill_error
ECO_RUN = fill_error
ECO_RESULTS = $(WORK)/results/asap7/kathak_ipf/$(ECO_RUN)
ECO_LOGS = $(WORK)/logs/asap7/kathak_ipf/$(ECO_RUN)
ECO_REPORTS = $(WORK)/reports/asap7/kathak_ipf/$(ECO_RUN)
ECO_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(ECO_RUN) \
	DONT_USE_CELLS="$(DONT_USE)"
ECO_SETTINGS = ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10 ECO_PORT_BUFFER=BUFx2_ASAP7_75t_L
# DRT-1231 rounds before the stage fails
ECO_ROUTE_ROUNDS = 4

.PHONY: eco-fill-error eco-fill-error-patch eco-fill-error-route eco-fill-error-signoff eco-release

eco-fill-error: eco-fill-error-synth eco-fill-error-netlists
	$(MAKE) eco-fill-error-patch eco-fill-error-route eco-fill-error-final

eco-fill-error-final:
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds

eco-fill-error-patch:
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	mkdir -p $(ECO_RESULTS)
	python3 flow/eco_patch.py $(ECO_DIR)/netlist_base.json $(ECO_DIR)/netlist_patched.json $(ECO_DIR)/netlist_start.json \
		$(ECO_RESULTS)/6_eco_patch.tcl --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM
	cp $(WORK)/results/asap7/kathak_ipf/base_eco/6_final.odb $(ECO_RESULTS)/6_eco_input.odb
	cp $(WORK)/results/asap7/kathak_ipf/base_eco/6_final.sdc $(ECO_RESULTS)/6_eco_input.sdc
	cp $(WORK)/results/asap7/kathak_ipf/base_eco/6_final.spef $(ECO_RESULTS)/6_eco_input.spef
	cp constraints/shift.sdc $(ECO_RESULTS)/6_eco_shift.sdc
	cp $(ECO_DIR)/synth.v $(ECO_RESULTS)/1_2_yosys.v
	scripts/clock_report.tcl $(ECO_RESULTS)/6_eco_input.odb slow $(ECO_RESULTS)/6_eco_start_clock.rpt \
		-spef $(ECO_RESULTS)/6_eco_input.spef
	offset=$$(sed -n 's/^against the core clock *\(-\?[0-9.]*\) ps, midway$$/\1/p' $(ECO_RESULTS)/6_eco_start_clock.rpt); \
	test -n "$$offset" && $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch.tcl RUN_LOG_NAME_STEM=6_eco_patch $(ECO_SETTINGS) \
		ECO_PATCH=$(ECO_RESULTS)/6_eco_patch.tcl ECO_APB_OFFSET_PS=$$offset
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch_shift.tcl RUN_LOG_NAME_STEM=6_eco_shift $(ECO_SETTINGS)

# Each round that stops with DRT-1231 names its cell for the next round.
# Arguments: the flow's make command, and the run's results and logs.
define eco_route_rounds
	rm -f $(2)/6_eco_clear_cells.txt
	for round in $$(seq 1 $(ECO_ROUTE_ROUNDS)); do \
		$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco_patch_route.tcl RUN_LOG_NAME_STEM=6_eco_route_$$round \
			ECO_ROUTE_ROUND=$$round ECO_CLEAR_CELLS=$(2)/6_eco_clear_cells.txt ECO_CLEAR_MARGIN_UM=1 && exit 0; \
		cell=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\)\/[^/]* does not have access point.*/\1/p' \
			$(3)/6_eco_route_$$round.log | head -1); \
		test -n "$$cell" || exit 1; \
		echo "$$cell" >> $(2)/6_eco_clear_cells.txt; \
	done; \
	echo "eco route: DRT-1231 after $(ECO_ROUTE_ROUNDS) rounds"; exit 1
endef

eco-fill-error-route:
	$(call eco_route_rounds,$(ECO_ORFS),$(ECO_RESULTS),$(ECO_LOGS))

# Sign-off of the ECO, then the project's own checks on its database, run
# from the patched copy where they need the RTL or the bench, and its views.
ECO_CHECKS = build/checks/$(ECO_RUN)
ECO_VIEWS = build/views_$(ECO_RUN)

eco-fill-error-signoff: eco-fill-error-src
	$(ECO_SIGNOFF) -j 8 --out build/signoff/$(ECO_NAME); \
	status=$$?; \
	$(MAKE) eco-fill-error-checks; \
	checks=$$?; \
	$(MAKE) eco-fill-error-views; \
	test $$status -eq 0 -a $$checks -eq 0 -a $$? -eq 0

eco-fill-error-checks:
	mkdir -p $(ECO_CHECKS)
	status=0; \
	$(MAKE) RUN=$(ECO_RUN) check-clock check-vt check-hold-buffers || status=1; \
	$(ECO_SRC)/scripts/idle_power $(ECO_RESULTS)/6_final.odb --spef $(ECO_RESULTS)/6_final.spef \
		--work $(CURDIR)/$(ECO_CHECKS)/idle_power || status=1; \
	$(ECO_SRC)/scripts/reset_x_sim --work $(CURDIR)/$(ECO_CHECKS)/reset_x || status=1; \
	$(ECO_SRC)/scripts/reset_x_sim --work $(CURDIR)/$(ECO_CHECKS)/reset_x $(ECO_RESULTS)/6_final.odb || status=1; \
	$(ECO_SRC)/scripts/scan_shift_sim $(ECO_RESULTS)/6_final.v $(CURDIR)/$(ECO_CHECKS)/scan_shift || status=1; \
	for corner in slow typical fast; do \
		scripts/crossing_hold.tcl $(ECO_RESULTS)/6_final.odb $$corner $(ECO_RESULTS)/6_final.spef \
			$(ECO_CHECKS)/crossing_hold_$$corner.rpt || status=1; \
	done; \
	test $$status -eq 0

# the crossing check once on a bad input: a margin of 1 ns
check-crossing-hold-fails:
	mkdir -p $(ECO_CHECKS)/fails
	! scripts/crossing_hold.tcl $(ECO_RESULTS)/6_final.odb fast $(ECO_RESULTS)/6_final.spef \
		$(ECO_CHECKS)/fails/crossing_tight.rpt -margin 1000 > $(ECO_CHECKS)/fails/crossing_tight.log
	grep "^crossing_hold: fast: margin 1000 ps, .*: FAIL$$" $(ECO_CHECKS)/fails/crossing_tight.log

# The chip top needs no new floorplan: the abstract and the pin order must
# equal release 1.0's, written by the same scripts from base_eco.
eco-fill-error-views:
	$(MAKE) views VIEWS_RESULTS=$(ECO_RESULTS) VIEWS_OUT=$(ECO_VIEWS)
	scripts/pin_order.tcl $(ECO_RESULTS)/6_final.odb compared $(ECO_VIEWS)/pin_order.rst
	mkdir -p build/views_base_eco
	scripts/abstract_lef.tcl $(WORK)/results/asap7/kathak_ipf/base_eco/6_final.odb build/views_base_eco/kathak_ipf.lef \
		> build/views_base_eco/abstract_lef.log
	scripts/pin_order.tcl $(WORK)/results/asap7/kathak_ipf/base_eco/6_final.odb compared build/views_base_eco/pin_order.rst
	cmp build/views_base_eco/kathak_ipf.lef $(ECO_VIEWS)/kathak_ipf.lef
	cmp build/views_base_eco/pin_order.rst $(ECO_VIEWS)/pin_order.rst
	@echo "views: abstract and pin order of $(ECO_RUN) equal those of base_eco"

# From a clean clone: make signoff, then this.
eco-release: eco-fill-error
	$(MAKE) eco-fill-error-signoff
