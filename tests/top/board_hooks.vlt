`verilator_config

// Flash model counters, and the permission for a reset to cut a command
public_flat_rd -module "spi_flash_model" -var "select_count"
public_flat_rd -module "spi_flash_model" -var "program_count"
public_flat_rd -module "spi_flash_model" -var "erase_count"
public_flat_rd -module "spi_flash_model" -var "cut_count"
public_flat_rd -module "spi_flash_model" -var "busy"
public_flat_rd -module "spi_flash_model" -var "command"
public_flat_rd -module "spi_flash_model" -var "bit_count"
public_flat_rw -module "spi_flash_model" -var "cut_allowed"
