yosys -import

set build $::env(BUILD_DIR)

read_json $build/mbes_top.json
write_verilog -noattr $build/mbes_top_netlist.v
