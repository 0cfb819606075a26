`verilator_config
lint_off -rule PINCONNECTEMPTY
lint_off -rule UNUSEDSIGNAL -file "rtl/top/mbes_top.v"
lint_off -rule PROCASSINIT -file "rtl/top/mbes_top.v"
// The restart request is a level in clk_dsp and also the asynchronous input of the link reset synchronizer
lint_off -rule SYNCASYNCNET -file "rtl/link/link_monitor.v"
