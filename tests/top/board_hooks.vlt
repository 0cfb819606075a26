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

// SDRAM model counters, read by the rate report of long runs
public_flat_rd -module "sdram_model" -var "words_written"
public_flat_rd -module "sdram_model" -var "words_read"
public_flat_rd -module "sdram_model" -var "refresh_interval_max"
public_flat_rd -module "sdram_model" -var "refresh_gap_max"
public_flat_rd -module "sdram_model" -var "rows_refreshed_twice"
