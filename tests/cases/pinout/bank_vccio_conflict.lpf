IOBUF PORT "pps_in" IO_TYPE=LVCMOS25;
