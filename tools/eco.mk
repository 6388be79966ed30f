# FUNCTIONAL ECO: EQUIVALENCE (eqcheck)
# The ECO's final netlist, without scan outputs, against gatesyn's reference of the patched RTL, in
# the ECO's flow folder. The base flow's rules do the rest, and -o keeps them from rebuilding the
# netlist from a placement stage that the ECO folder does not have.
.PHONY: eco-equivalence

ifneq ($(FLOW),$(ECO_FLOW))
eco-equivalence: $(ECO_RESULTS)/12_final.odb flow/eco_equivalence_netlist.tcl
	@mkdir -p $(ECO_FLOW)/eqcheck/in
	$(call run_layout_at,flow/eco_equivalence_netlist.tcl,$(ECO_LOGS)/eqcheck_netlist.log,FLOW_DIR=$(ECO_FLOW) \
	    NETLIST=$(ECO_FLOW)/eqcheck/in/net.v)
	@$(MAKE) --no-print-directory equivalence FLOW=$(ECO_FLOW) RTL="$(ECO_RTL)" -o $(ECO_FLOW)/eqcheck/in/net.v

endif
