`verilator_config
// The four sectors run in lockstep, so only sector 0's valid and index are used
lint_off -rule UNUSEDSIGNAL -file "*rtl/beam/beam_path.v" -match "*'sector_valid'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/beam/beam_path.v" -match "*'sector_index'*"
// The low bits of the phase product only carry into the bits kept
lint_off -rule UNUSEDSIGNAL -file "*rtl/beam/beam_lane.v" -match "*'phase_sum'*"
// The low bit of the rounded sum only carries the odd bit in
lint_off -rule UNUSEDSIGNAL -file "*rtl/beam/requantizer.v" -match "*'sum_carried'*"
