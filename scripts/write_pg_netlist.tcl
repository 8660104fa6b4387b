# Every placed cell stays in, fill, decap and tap cells included, because
# LVS against the GDS expects them.
read_db $::env(ODB_FILE)
write_verilog -include_pwr_gnd $::env(NETLIST_FILE)
