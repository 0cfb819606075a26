`verilator_config

// Synchronized domain resets, read by the testbench to time the first-cycle accesses
public_flat_rd -module "mbes_top" -var "rst_dsp"
public_flat_rd -module "mbes_top" -var "rst_eth_rx"
public_flat_rd -module "mbes_top" -var "rst_eth_tx"
public_flat_rd -module "mbes_top" -var "link_rst"
