rtl/common/pulse_sync.v
rtl/common/reset_sync.v
rtl/common/sync_bit.v
