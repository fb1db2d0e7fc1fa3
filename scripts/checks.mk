# database of one stage of the run
RUN ?= base
RESULTS ?= $(CURDIR)/build/flow/results/asap7/kathak_ipf/$(RUN)
CHECK_STAGE ?= 6_final
CHECK_DB ?= $(RESULTS)/$(CHECK_STAGE).odb
CHECK_SPEF ?= $(wildcard $(RESULTS)/$(CHECK_STAGE).spef)
CHECKS = build/checks/$(RUN)

.PHONY: check-clock check-vt check-hold-buffers check-idle-power check-reset-x clock-branches \
	check-clock-fails check-vt-fails check-hold-buffers-fails check-idle-power-fails check-reset-x-fails

# Both corners are reported before the verdict, as are the RTL and the netlist.
check-clock:
	mkdir -p $(CHECKS)
	scripts/clock_report.tcl $(CHECK_DB) slow $(CHECKS)/clock_report_slow.rpt $(if $(CHECK_SPEF),-spef $(CHECK_SPEF)); \
	slow=$$?; \
	scripts/clock_report.tcl $(CHECK_DB) fast $(CHECKS)/clock_report_fast.rpt $(if $(CHECK_SPEF),-spef $(CHECK_SPEF)); \
	test $$slow -eq 0 -a $$? -eq 0

# gating branches from the clock report of one corner, slowest clock-pin slew first
BRANCH_CORNER ?= slow
BRANCH_ROWS ?= 20
clock-branches:
	awk '/^Gating branches/ { table = 1; next } /^Core clock domain/ { table = 0 } \
		table && NF == 8 && $$3 ~ /^[0-9]+$$/ && $$8 != "-" { print; rows++ } END { exit rows == 0 }' \
		$(CHECKS)/clock_report_$(BRANCH_CORNER).rpt > $(CHECKS)/clock_branches_$(BRANCH_CORNER).txt
	grep -m 1 "^gate  " $(CHECKS)/clock_report_$(BRANCH_CORNER).rpt
	sort -k 8,8gr $(CHECKS)/clock_branches_$(BRANCH_CORNER).txt | head -n $(BRANCH_ROWS)

check-vt:
	scripts/vt_share.tcl $(CHECK_DB)

check-hold-buffers:
	scripts/hold_buffers.tcl $(CHECK_DB)

check-idle-power:
	scripts/idle_power $(CHECK_DB) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --work $(CHECKS)/idle_power

check-reset-x:
	scripts/reset_x_sim --work $(CHECKS)/reset_x; \
	rtl=$$?; \
	scripts/reset_x_sim --work $(CHECKS)/reset_x $(CHECK_DB); \
	test $$rtl -eq 0 -a $$? -eq 0

# each check once on a bad input

check-clock-fails:
	mkdir -p $(CHECKS)/fails
	! scripts/clock_report.tcl $(CHECK_DB) slow $(CHECKS)/fails/clock_tight.rpt -skew_limit 5 -insertion_limit 50 \
		$(if $(CHECK_SPEF),-spef $(CHECK_SPEF)) > $(CHECKS)/fails/clock_tight.log
	grep "^clock_report: slow: .*limit 5.0.*limit 50.0.*: FAIL$$" $(CHECKS)/fails/clock_tight.log

check-vt-fails:
	mkdir -p $(CHECKS)/fails
	! scripts/vt_share.tcl $(CHECK_DB) 1 > $(CHECKS)/fails/vt_tight.log
	grep "^vt_share: .*limit 1.0%.*: FAIL$$" $(CHECKS)/fails/vt_tight.log

# Every buffer of a copy of the database is renamed as a hold buffer, which
# takes them past a limit of 2%.
check-hold-buffers-fails:
	mkdir -p $(CHECKS)/fails
	echo 'read_db $(CHECK_DB); set n 0; foreach inst [[ord::get_db_block] getInsts] { \
		if {[string match BUF* [[$$inst getMaster] getName]]} { $$inst rename hold[incr n] } }; \
		write_db $(CHECKS)/fails/forced_hold.odb' > $(CHECKS)/fails/forced_hold.tcl
	openroad -no_init -no_splash -exit $(CHECKS)/fails/forced_hold.tcl
	! scripts/hold_buffers.tcl $(CHECKS)/fails/forced_hold.odb 2 > $(CHECKS)/fails/forced_hold.log
	grep "^hold_buffers: .*limit 2.0%: FAIL$$" $(CHECKS)/fails/forced_hold.log

check-idle-power-fails:
	mkdir -p $(CHECKS)/fails
	! scripts/idle_power $(CHECK_DB) $(if $(CHECK_SPEF),--spef $(CHECK_SPEF)) --limit 1 \
		--work $(CHECKS)/idle_power > $(CHECKS)/fails/idle_tight.log
	grep "^idle_power: .*limit 1.0%: FAIL$$" $(CHECKS)/fails/idle_tight.log

# A copy of the RTL leaves fetch_rsp_valid out of the core reset.
check-reset-x-fails:
	mkdir -p $(CHECKS)/fails/rtl
	cp rtl/*.sv $(CHECKS)/fails/rtl/
	sed -i '/^      fetch_rsp_valid <= 1.b0;$$/d' $(CHECKS)/fails/rtl/ipf_prefetch_buffer.sv
	! grep -q "fetch_rsp_valid <= 1'b0" $(CHECKS)/fails/rtl/ipf_prefetch_buffer.sv
	! scripts/reset_x_sim --rtl $(CHECKS)/fails/rtl --work $(CHECKS)/fails/reset_x > $(CHECKS)/fails/reset_x.log
	grep "^reset_x_sim: rtl: .*: FAIL$$" $(CHECKS)/fails/reset_x.log

# A copy of the SPEF whose name map calls the request synchroniser's first
# flop by another name must stop the SPEF reading of the own scripts.
SPEF_FAILS = build/checks/spef_fails

.PHONY: check-spef-read-fails
check-spef-read-fails:
	test -n "$(CHECK_SPEF)"
	mkdir -p $(SPEF_FAILS)
	sed 's#^\(\*[0-9]* u_apb/u_config_sync/u_request_sync/sync_first_stage\\\$$_DFF_P_\)$$#\1_renamed#' \
		$(CHECK_SPEF) > $(SPEF_FAILS)/renamed.spef
	test "$$(grep -c '^\*[0-9]* .*_renamed$$' $(SPEF_FAILS)/renamed.spef)" -eq 1
	! scripts/crossing_hold.tcl $(CHECK_DB) fast $(SPEF_FAILS)/renamed.spef $(SPEF_FAILS)/crossing_hold.rpt \
		> $(SPEF_FAILS)/crossing_hold.log
	grep '^crossing_hold: [0-9]* warnings reading .*/renamed.spef, not matched: .*instance u_apb/u_config_sync/u_request_sync/sync_first_stage\$$_DFF_P__renamed:' \
		$(SPEF_FAILS)/crossing_hold.log
