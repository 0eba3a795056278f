# WIRE ESTIMATE FIT
# flow/layer_rc.tcl is generated: 'make rc-fit RUN=rNN RC_DEF=... RC_SPEF=...'
# fits the flow's layer values to the routed DEF and the nominal extraction
# (flow/extract.tcl) of the same database. Every stage from placement on
# estimates its wires with them, so a new fit reruns the flow from there.
.PHONY: rc-fit rc-fit-negative

rc-fit:
	@test -n "$(RUN)" -a -n "$(RC_DEF)" -a -n "$(RC_SPEF)" || \
		{ echo "FAIL name the run and its files: make rc-fit RUN=rNN RC_DEF=routed.def RC_SPEF=nominal.spef"; exit 1; }
	python3 scripts/rc_fit.py $(RC_DEF) $(RC_SPEF) $(RUN) flow/layer_rc.tcl

# A SPEF in femtofarads, and two nets where the fit needs a thousand, must
# both stop the fit without writing its output.
rc-fit-negative:
	@mkdir -p $(NEGATIVE)
	rm -f $(NEGATIVE)/layer_rc.tcl
	! python3 scripts/rc_fit.py tests/cases/rc_fit/two_nets.def tests/cases/rc_fit/two_nets_ff.spef negative \
		$(NEGATIVE)/layer_rc.tcl 2> $(NEGATIVE)/rc_fit_units.log
	grep -q "^FAIL .*expected \*C_UNIT 1 PF" $(NEGATIVE)/rc_fit_units.log
	! python3 scripts/rc_fit.py tests/cases/rc_fit/two_nets.def tests/cases/rc_fit/two_nets.spef negative \
		$(NEGATIVE)/layer_rc.tcl 2> $(NEGATIVE)/rc_fit_nets.log
	grep -q "^FAIL only 2 routed nets" $(NEGATIVE)/rc_fit_nets.log
	test ! -e $(NEGATIVE)/layer_rc.tcl
	@echo "rc-fit-negative: both bad inputs failed"
