# Spare cells of release 1.3: the report on the final database and a trial
# that serves release 1.1's added cells from the spares.
.PHONY: spare-checks spare-report spare-trial check-spare-pick-fails check-spare-floating-fails \
	check-spare-register-fails

spare-checks:
	status=0; \
	$(MAKE) spare-report || status=1; \
	$(MAKE) spare-trial || status=1; \
	test $$status -eq 0

# The spare list is written before the verdict, so the trial can run on a
# database whose report fails.
spare-report:
	mkdir -p $(SPARE_CHECKS)
	scripts/spare_report.tcl $(SPARE_RESULTS)/6_final.odb $(SPARE_CHECKS)/spare_report.rpt -limit 25 \
		-tsv $(SPARE_CHECKS)/spares.tsv > $(SPARE_CHECKS)/spare_report.log 2>&1; \
	status=$$?; \
	grep "^spare_report: " $(SPARE_CHECKS)/spare_report.log; \
	test $$status -eq 0

# release 1.1's 35 added cells, each at its place in fill_error
spare-trial:
	test -s $(SPARE_CHECKS)/spares.tsv
	openroad -python -exit -no_splash -threads 1 scripts/eco_added_cells.py \
		$(WORK)/results/asap7/kathak_ipf/base_eco/6_final.odb $(WORK)/results/asap7/kathak_ipf/fill_error/6_final.odb \
		$(SPARE_CHECKS)/trial_needs.tsv > $(SPARE_CHECKS)/trial_needs.log 2>&1 || \
		{ tail -5 $(SPARE_CHECKS)/trial_needs.log; exit 1; }
	grep "^eco_added_cells: " $(SPARE_CHECKS)/trial_needs.log
	scripts/spare_pick --spares $(SPARE_CHECKS)/spares.tsv --needs $(SPARE_CHECKS)/trial_needs.tsv --limit 25 \
		--out $(SPARE_CHECKS)/trial_pick.rpt

# the pick once on each bad input: a full adder, which no spare recipe
# builds, and a limit of 1 um
check-spare-pick-fails:
	test -s $(SPARE_CHECKS)/spares.tsv
	mkdir -p $(SPARE_CHECKS)_fails
	openroad -python -exit -no_splash -threads 1 scripts/eco_added_cells.py \
		$(WORK)/results/asap7/kathak_ipf/base_eco/6_final.odb $(WORK)/results/asap7/kathak_ipf/fill_error/6_final.odb \
		$(SPARE_CHECKS)_fails/trial_needs.tsv > $(SPARE_CHECKS)_fails/trial_needs.log 2>&1
	cp $(SPARE_CHECKS)_fails/trial_needs.tsv $(SPARE_CHECKS)_fails/adder_needs.tsv
	printf 'eco_adder\tFAx1_ASAP7_75t_R\t90.0\t60.0\n' >> $(SPARE_CHECKS)_fails/adder_needs.tsv
	! scripts/spare_pick --spares $(SPARE_CHECKS)/spares.tsv --needs $(SPARE_CHECKS)_fails/adder_needs.tsv \
		--limit 25 --out $(SPARE_CHECKS)_fails/adder_pick.rpt > $(SPARE_CHECKS)_fails/adder_pick.log
	grep "^spare_pick: eco_adder: no recipe for function FA (FAx1_ASAP7_75t_R)$$" $(SPARE_CHECKS)_fails/adder_pick.log
	! scripts/spare_pick --spares $(SPARE_CHECKS)/spares.tsv --needs $(SPARE_CHECKS)_fails/trial_needs.tsv \
		--limit 1 --out $(SPARE_CHECKS)_fails/tight_pick.rpt > $(SPARE_CHECKS)_fails/tight_pick.log
	grep "^spare_pick: [0-9]* of 35 needs within 1.0 um, " $(SPARE_CHECKS)_fails/tight_pick.log

# A copy of the database has the first input of one spare off its tie net.
check-spare-floating-fails:
	mkdir -p $(SPARE_CHECKS)_fails
	rm -f $(SPARE_CHECKS)_fails/floating.odb
	echo 'read_db $(SPARE_RESULTS)/6_final.odb; \
		foreach inst [[ord::get_db_block] getInsts] { \
			if {![regexp {^spare_c[0-9]+_(nand2|nor2|inv|ao21|oa21|ao22|xor2|buf|dff)_[0-9]+$$} [$$inst getName]]} continue; \
			foreach iterm [$$inst getITerms] { \
				if {[[$$iterm getMTerm] getIoType] eq "INPUT" && [$$iterm getNet] ne "NULL"} { \
					puts "floating: [$$inst getName]/[[$$iterm getMTerm] getName]"; $$iterm disconnect; break } }; \
			break }; \
		write_db $(SPARE_CHECKS)_fails/floating.odb' > $(SPARE_CHECKS)_fails/floating.tcl
	openroad -no_init -no_splash -threads 1 -exit $(SPARE_CHECKS)_fails/floating.tcl | grep "^floating: " \
		> $(SPARE_CHECKS)_fails/floating_pin.txt
	! scripts/spare_report.tcl $(SPARE_CHECKS)_fails/floating.odb $(SPARE_CHECKS)_fails/floating.rpt -limit 25 \
		> $(SPARE_CHECKS)_fails/floating.log 2>&1
	grep "^spare_report: floating inputs: 1 of [0-9]* spare inputs: FAIL$$" $(SPARE_CHECKS)_fails/floating.log
	grep -x "floating input $$(sed 's/^floating: //' $(SPARE_CHECKS)_fails/floating_pin.txt): no net" \
		$(SPARE_CHECKS)_fails/floating.rpt

# A copy of the database loses every spare flop within 25 um of the first
# register, which leaves that register beyond the limit.
check-spare-register-fails:
	mkdir -p $(SPARE_CHECKS)_fails
	rm -f $(SPARE_CHECKS)_fails/register.odb
	echo 'read_db $(SPARE_RESULTS)/6_final.odb; set block [ord::get_db_block]; set dbu [$$block getDbUnitsPerMicron]; \
		proc centre {inst} { set box [$$inst getBBox]; list [expr {([$$box xMin] + [$$box xMax]) / 2.0 / $$::dbu}] \
			[expr {([$$box yMin] + [$$box yMax]) / 2.0 / $$::dbu}] }; \
		foreach inst [$$block getInsts] { if {[string match SDFH* [[$$inst getMaster] getName]] && \
			![string match spare_* [$$inst getName]]} { set register $$inst; break } }; \
		lassign [centre $$register] x y; set removed {}; \
		foreach inst [$$block getInsts] { if {[string match spare_*_dff_* [$$inst getName]]} { \
			lassign [centre $$inst] sx sy; if {abs($$sx - $$x) + abs($$sy - $$y) <= 25} { lappend removed $$inst } } }; \
		puts "register: [$$register getName], [llength $$removed] spare flops removed"; \
		foreach inst $$removed { odb::dbInst_destroy $$inst }; \
		write_db $(SPARE_CHECKS)_fails/register.odb' > $(SPARE_CHECKS)_fails/register.tcl
	openroad -no_init -no_splash -threads 1 -exit $(SPARE_CHECKS)_fails/register.tcl | grep "^register: "
	! scripts/spare_report.tcl $(SPARE_CHECKS)_fails/register.odb $(SPARE_CHECKS)_fails/register.rpt -limit 25 \
		> $(SPARE_CHECKS)_fails/register.log 2>&1
	grep "^spare_report: registers: .* [1-9][0-9]* registers beyond 25.0 um: FAIL$$" $(SPARE_CHECKS)_fails/register.log
