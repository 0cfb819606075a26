.PHONY: netlist netlist-smoke fourstate

# NETLIST AS VERILOG
# A separate step, so that synthesis and packing are not slowed by it
$(BUILD)/synth/mbes_top_netlist.v: $(BUILD)/synth/mbes_top.json flow/netlist.tcl
	BUILD_DIR=$(BUILD)/synth yosys -q -c flow/netlist.tcl

netlist: $(BUILD)/synth/mbes_top_netlist.v

# SMOKE CASE ON THE NETLIST
netlist-smoke:
	BUILD=$(BUILD) tests/netlist/run.sh

# FOUR-STATE RUN
fourstate:
	$(PYTHON) tests/fourstate/run.py --build $(BUILD)/fourstate

