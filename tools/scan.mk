SCAN_NETLIST ?= build/scan/place/$(DESIGN).v

# NETLIST OF THE PLACED DESIGN
# Read together with tools/flow.mk, whose settings and exports this uses.
# Taps are left out, as in the netlist that is proved.
.PHONY: scan-netlist
scan-netlist: $(SCAN_NETLIST)

$(SCAN_NETLIST): $(FLOW_DIR)/place/$(DESIGN).odb
	@mkdir -p $(dir $@)
	@STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp LOAD_SDC=0 $(LAYPNR) -exit flow/write_netlist.tcl > $(@:.v=.log) 2>&1 || \
		{ echo "no netlist written from $<, see $(@:.v=.log)"; exit 1; }
	@mv $@.tmp $@
