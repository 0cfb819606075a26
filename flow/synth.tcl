yosys -import

set build $::env(BUILD_DIR)
set sources [split [string trim [read [open flow/sources.f]]] "\n"]

foreach file $sources {
    read_verilog -DSYNTHESIS -Irtl/ddc -Irtl/link -Irtl/beam $file
}

synth_ecp5 -top mbes_top -nowidelut -json $build/mbes_top.json
tee -o $build/utilization.txt stat
