# ============================================================================
# flops.mk : chained flop counts of the routed netlists
# ============================================================================

# Spare cells of both levels carry this prefix. Their flops are on no
# chain and behind no gate.
SPARE_PREFIX := spare_g

# Every flop of the netlist but the spares, scan or not, must be found on
# a chain: $(call scan_flops,netlist)
scan_flops = $$(grep -E '^\s*sg13g2_s?df' $(1) | grep -vc '\s$(SPARE_PREFIX)')

# The top's chains: chains 0 to 7 run through the four banks and 8 to 11
# through the top's own flops. The TAP's flops are on no chain, so they are
# left out of the count with the spares: $(call scan_top_flops,top,bank)
scan_top_flops = $$(( $$(grep -cE '^\s*dcache_bank\s' $(1)) * $(call scan_flops,$(2)) \
                    + $$(grep -E '^\s*sg13g2_s?df' $(1) | grep -v '\s$(SPARE_PREFIX)' | grep -vc 'u_tap\.') ))
