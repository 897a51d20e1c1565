# Top layout settings

# Floorplan
export CORE_UTILIZATION = 52
export CORE_MARGIN_X = 10.08
export CORE_MARGIN_Y = 11.34
export PARTITION_GAP = 40
export BANK_GAP = 300
export BUS_BAND = 140
export BANK_CHANNEL = 200
export NORTH_BAND = 80
export TABLE_OFFSET = 100
export MACRO_HALO = 10
export PIN_KEEPOUT = 40
# Soft placement blockage in the partition band at each bank gap's mouth, reaching this far under the banks, in um
export MOUTH_BLOCKAGE = 60

# Placement
export MAX_ROUTING_LAYER = TopMetal1
export PLACE_DENSITY = 0.65

# Partition clock latency at the slow corner, the registers' mean insertion from the partition's own tree report on
# its extracted parasitics read back (despreader-route-8), which the placement stages take off the partitions' clock
# pins and the tree stage counts for the top's decoder registers
export BLOCK_CLOCK_LATENCY = clk_core 2.01 clk_dec 2.24

# Reset synchronizers whose outputs get a placed tree
export RESET_TREE_SOURCES = u_clock_reset/u_core_reset u_clock_reset/u_smp_reset u_clock_reset/u_dec_reset
