# BROADCAST REGISTERS
# Cloned by location before the chains are stitched, so the clones join the chains.
source flow/clone_registers.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl
