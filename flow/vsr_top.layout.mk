# Top layout settings

# Floorplan
# The outline is frozen (flow/floorplan_vsr_top.tcl); CORE_UTILIZATION is the specification's starting utilization,
# which the floorplan check holds the level to. The floorplan stops when the top's synthesized cells and SRAMs take
# more of the core outside the partitions than FLOORPLAN_MAX_UTILIZATION: scan, the tree and the repairs add about 10
# points before routing ends (43.7% at the floorplan, 53.4% routed, release-1), and 55% leaves the bands and the bank
# channel no fuller than the partition's routed core.
export CORE_UTILIZATION = 52
export FLOORPLAN_MAX_UTILIZATION = 55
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
# Rows of cells between the south core edge and the partitions, and the gap above them, in um: the decoder ports lie
# on the south die edge below their partition's pins, and without a row there their nets met the partitions' pins
# with no buffer between, which sign-off's port_buffers check rejects (264 ports in release-1). The partitions, the
# banks and the channel move up by the rows and the gap, which the core's height left spare (9.76 um in release-1).
# Below the partitions' grid halo there must be room for a pair of TopMetal2 straps (flow/pdn_vsr_top.tcl). Two rows
# and a gap of 2.1 um left too little room between the cells and the partitions' pins: the global route detoured
# decoder nets over the partitions, to 0.97 pF (top-route-8, second try).
export PORT_BUFFER_ROWS = 1
export PORT_BUFFER_GAP = 5.88
# Partition inputs whose top net spans less than this, in um, get no antenna diode beside their pin (flow/grt.tcl)
export DIODE_MIN_SPAN = 50

# Placement
export MAX_ROUTING_LAYER = TopMetal1
export PLACE_DENSITY = 0.65

# Partition clock latency at the slow corner, the registers' mean insertion from the partition's own tree report on
# its extracted parasitics read back at the slow corner's capacitance scale (despreader-route-9, final stage rerun on
# the routed database with flow/corner_rc.tcl), which the placement stages take off the partitions' clock pins and
# the tree stage counts for the top's decoder registers
export BLOCK_CLOCK_LATENCY = clk_core 2.11 clk_dec 2.30

# Reset synchronizers whose outputs get a placed tree
export RESET_TREE_SOURCES = u_clock_reset/u_core_reset u_clock_reset/u_smp_reset u_clock_reset/u_dec_reset

# Estimates at each corner's capacitance scale (flow/rc.tcl). With one nominal figure for every corner, the flow's
# final report read setup at -0.356 ns on top-route-3 where sign-off, which scales its slow corner's capacitance by
# 1.12, read -1.007 ns on the same wires (runs/top-route-4).
export RC_SCALE_ESTIMATES = 1

# Setup margin of the repair on global-route parasitics: on top-route-3 the routed and extracted worst path read 0.11 ns
# worse than the same path at global route (top-grt-8: -0.242 ns, top-route-3's final report: -0.356 ns).
export GRT_SETUP_MARGIN = 0.1

# Antenna rounds after detailed routing repair with margin: three rounds that repaired to the rule exactly left two
# nets over it on top-route-3, a clock net at a ratio of 578 and an input at 397.
export ANTENNA_ROUND_ARGS = -iterations 3 -ratio_margin 20
