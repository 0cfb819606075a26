`verilator_config

// Queue outputs that an instance does not need are left open on purpose
lint_off -rule PINCONNECTEMPTY -file "*rtl/eth/*.v"

// Records are at most 1,486 bytes, so the top length bit of the 4,096-entry beam queue is always zero
lint_off -rule UNUSEDSIGNAL -file "*rtl/eth/eth_tx_queue.v" -match "*fifo_length*"
