read_db $::env(ECO_FROM)
write_verilog $::env(BUILD)/frozen.v
