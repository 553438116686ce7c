# Maloja-PCE synthesis hook

# Map every array to flops before the coarse passes
# Mapped later, the configuration buffer's words were merged into wide rows under other indices, and 1,216
# registers of the RTL found no partner in the netlist (run 9). Mapped here, each word keeps its RTL name
# and index (u_config.buffer[12][29] is word 12, bit 29).
memory_collect
memory_map
opt_clean
