`verilator_config
// The LO table module shares the sector's file, so that the file list stays as it is
lint_off -rule DECLFILENAME -file "*rtl/ddc/sector_ddc.v" -match "*ddc_lo_table*"
