read_db $::env(IN_DB)
set block [ord::get_db_block]

# One SRAM clock buffer taken from its tap to the root of the clk tree, about 100 ps earlier
set buffer [$block findInst u_stripe_table.u_ram0.u_macro_clock_buffer]
set root [[[$block findInst clkbuf_0_clk] findITerm Y] getNet]
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $root
write_db $::env(OUT_DB)
