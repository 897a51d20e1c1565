# Despreader scan chains

# Chain 0 holds the core flops and chain 1 the decoder flops, so no chain changes clock and none needs a lockup latch.
stitch_chain 0 [flops_of_clock clk_core] 40.0
stitch_chain 1 [flops_of_clock clk_dec] 40.0
