# A lane ring flop's scan input taken off its chain and tied to scan_en, so
# that the chain on clk_ring (chain 2) ends at the flop before it.
/\\u_ring_reset\/stage2\$_DFF_PN0_ /,/;/ s/\.SCD([^)]*)/.SCD(scan_en)/
