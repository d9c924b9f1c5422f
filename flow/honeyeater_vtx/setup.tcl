# Top level settings

set top honeyeater_vtx
set macros {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
set hard_blocks {vtx_engine}
set black_boxes {vtx_engine}

# The top is laid out on the routed engine's views. Views from the
# engine's tree stage gave it 90 ps more clock latency at SS than the
# routed engine has, and the top's relays then missed hold by 196 ps.
set hard_block_views {}

# Synthesis: ABC's delay target for the 1,039.6 ps clock
set abc_target_ps 750

# Scan chains of the top's own flops: clock port and scan bit
set scan_chains {{clk 16} {clk 17} {clk 18} {pclk 19}}

# Placement target density
set place_density 0.55

# Routing
set top_layer M7

# Clock tree leaf clusters. The branches are not levelled here, since
# the port registers already lie within the port-skew limit.
set cts_cluster_size 16
set cts_cluster_diameter 40
set balance_rounds 0

# Let the tree builder cluster unevenly. On the placed top of the sixth
# pass's clean clone, with the relays on the engines' feed, this narrowed
# the register tree's spread at the tree stage from 236.2 ps to 129.5 ps
# at SS and from 192.1 ps to 101.3 ps at FF, on placement estimates.
set cts_unbalance_ratio 0.9

# Registers further than this many microns from their legal leaf buffer
# move to a nearer leaf of their branch or to a copy of their leaf
set leaf_reach 25.0

# Engine clock feed. The engines' clock pins come off the tree builder's
# tree and are fed by an H-tree of repeated wire along the spine, with a
# BUFx16f every 120 um, which reaches them about 450 ps after the clock
# port at SS. The register tree or the feed is then delayed by BUFx4
# steps until the registers' mean arrival meets the engines' clock pins
# plus their own latency.
set block_clock_feed 1
set block_clock_pins {clk}
set feed_buffer_cell BUFx16f_ASAP7_75t_$primary_suffix
set feed_spacing 120.0
set feed_clearance 4.0
set feed_pad_cell $balance_buffer
set feed_pad_step $balance_step

# Relay clocks. The registers whose data meets an engine pin come off
# the register tree and hang on the feed of the nearest engine, so that
# the check across the engine pins gets the feed as common path. Each
# engine's relay branch is delayed until the relays arrive as late as
# the engine's port registers, 336.8 ps after its clock pin at SS in
# flat timing of the sixth pass's routed clean clone, against 356.9 ps
# for the view's mean register.
set relay_latency 336.8
set relay_branch_cell BUFx12_ASAP7_75t_$primary_suffix
set relay_leaf_cell BUFx8_ASAP7_75t_$primary_suffix
set relay_branch_span 42.0
set relay_leaf_reach 15.0
set relay_leaf_size 16

# Hang the register tree on the feed where the feed passes its root,
# instead of on a wire of its own from the clock port, so that the
# register tree, the relays and the engines share the feed's first
# buffers
set feed_tap_registers 1

# Hold margin of repair, in ps
set hold_margin 10

# Global route capacity kept back on each layer
set layer_adjustment 0.25
