source $::env(TX_HOOKS)/partition_clock.tcl

# Until the tree is built, each partition's clock pin runs ahead of the spine's
# registers by the middle of the partition's own tree. Its view counts every
# arc from that pin, and the spine's tree will be built that much slower.
set_clock_latency [expr {-[partition_insertion]}] [get_pins u_link*/clk_core]
