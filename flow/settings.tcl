# Flow settings by stage

# Design and kit
set design macroom_ecf
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set gain_ram_master RM_IHPSG13_1P_64x64_c2_bm_bist
set atten_ram_master RM_IHPSG13_1P_512x32_c2_bm_bist
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set fast_libs [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master [list $gain_ram_master $atten_ram_master] {
  lappend macro_lefs $sram_dir/lef/$master.lef
  lappend slow_libs $sram_dir/lib/${master}_slow_1p08V_125C.lib
  lappend fast_libs $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}
set extraction_rules $platform_dir/IHP_rcx_patterns.rules

# Cut resistances of the technology LEF in ohms. The platform's wire estimates
# overwrite them with 0.002, which extraction would take as they stand.
array set cut_resistance {
  Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
}

# The extraction rules hold one model. The views of each corner scale it to max
# RC at the slow corner and min RC at the fast one, as the chip's sign-off does.
array set view_capacitance_scale {slow 1.12 fast 0.88}

# Release 2.0's outline, held with its abstract. scripts/outline.py derived it
# from the 849,102.4 um2 of standard cells after scan replacement at the
# release 2.0 RTL freeze.
set outline_cell_area 849102.4
set die_area {0 0 2006 1253}
set core_area {20 20 1986 1233}
set site CoreSite
set site_width 0.48
set row_height 3.78
set utilization_max_pct 60

# Routing tracks: the kit's own miss the cells' pins, so Metal1 to Metal5 follow the cell grid
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42
set top_tracks {TopMetal1 {1.46 2.28} TopMetal2 {2.0 4.0}}
set signal_layers Metal2-Metal5
set signal_top_layer Metal5
set clock_layers Metal4-Metal5
set supply_top_layer TopMetal1

# Gain memories: a stack at the north edge, each above its logic channel
set views {u v w}
set gain_ram_pattern {*g_view*%s*.u_gain_ram*}
set gain_ram_orient R0
set gain_channel_height 180.0

# West strip between the core edge and the gain stack. In release 1.2's route
# guides, with the stack flush west, up to 85 nets crossed a gain memory's rows
# west of its east end, and 30 of them were shared BIST buses that now leave
# through the channels' east mouths. The crossing nets may take half of the
# strip's north-south tracks. The strip's rows run past a whole VDD strap, so
# that the rows beside the memories are fed.
set strip_band_nets 55
set strip_track_use 0.5
set strip_vertical_layers {Metal2 Metal4}
set strip_strap_margin 3.78

# Cells that the floorplan fixes: two columns of input registers in the strip,
# and buffers at the channels' east mouths for the buses that every gain memory shares
set strip_register_columns 2
set mouth_bus_pins {^A_(BIST_)?(DIN|BM)\[}
set mouth_buffer sg13g2_buf_4
set mouth_cone_depth 3

# Strip energy chains are straightened after each hold repair where the path
# through their cells is longer than 1.25 times the input buffer's distance to
# the register plus 10 um
set strip_chain_ratio 1.25
set strip_chain_allowance 10.0
set delay_master_pattern sg13g2_dlygate*

# Attenuation memories: a row along the south edge at the east end
set atten_ram_pattern {*g_atten*%s*.u_atten_ram*}
set atten_ram_orient MX
set atten_ram_gap 30.0

# Keep-out around macro sides that do not touch the core edge
set macro_halo 10.0
set row_min_width 15.0

# Pins, placed from release 2.1's table (pins_release_2_1.txt). The floorplan
# check still holds the north BIST span to these figures.
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set north_pin_pitch 5.5
set north_pin_margin 20.0

# Scan flops and their plain twins
array set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_out_buffer sg13g2_buf_1

# Power grid
set rail_width 0.44
set sram_strap_layer Metal5
set sram_strap_width 1.8
set sram_strap_pitch 15.12
set sram_strap_offset 6.0
set top_strap_layer TopMetal1
set top_strap_width 4.0
set top_strap_pitch 75.6
set top_strap_offset 15.0

# Buffers and inverters, looked through when tracing nets
set buffer_master_pattern sg13g2_buf_*
set inverter_master_pattern sg13g2_inv_*

# Global placement
set place_density 0.60

# Planned regions of the units, derived from the stack's east end, the channel
# bands and the attenuation row. The peak finders stand at their channel's east
# mouth, the BIST interface under its north pins and each attenuation unit north
# of its memory. Global placement keeps each fenced unit inside its region. The
# south-west rows are fenced for the register port and the configuration
# registers alone, since on the smaller die the placer had put a peak finder
# there, across the west strip from its channel. Each view's gain lanes are
# fenced into their channel, since unfenced the placer put one of view V's
# lanes in the U channel (release 2.1). The strip input is fenced too, since
# with the lanes fenced the placer put its two raw stages east of the stack.
set mouth_region_width 600.0
set bist_region_depth 45.0
set atten_region_depth 150.0
set fenced_regions {
  registers EXCLUSIVE
  bist INCLUSIVE
  atten_u INCLUSIVE atten_v INCLUSIVE atten_w INCLUSIVE
  channel_u INCLUSIVE channel_v INCLUSIVE channel_w INCLUSIVE
  strip INCLUSIVE
}
# Units of a fenced region that stay out of its fence. Fenced with their
# lanes, the gain memory wrappers' capture registers drew their read-back nets
# to the BIST band up past the U memory's east end (14 nets across its rows
# against 3 unfenced).
set unfenced_units {g_view\[*\].u_gain_ram}
# Fences sized for their cells from the region's south edge, the rest of the
# region kept empty during global placement
set sized_fences {registers}
set sized_fence_density 0.45

# Spare cells for metal-only changes: clusters on a grid over the rows, with
# the grid's points inside the gain stack replaced by a row along each
# channel's centre line. The inputs of a cluster are held by four ties of at
# most eight loads each, the kit's fanout limit, and the flop's reset is held
# active. A point on a macro, its halo, the strip's register band or a
# channel mouth moves to the nearest free rows. The flop's clock is tied low
# too: the timer lists it as unclocked, which the flow's constraint check
# allows for spare flops alone, and sign-off's constraint and slack checks
# pass it.
set spare_prefix spare
set spare_pitch 170.0
set spare_mouth_depth 100.0
set spare_move_report 20.0
set spare_cluster {
  nand2_0 sg13g2_nand2_1 nand2_1 sg13g2_nand2_1
  nor2_0 sg13g2_nor2_1 nor2_1 sg13g2_nor2_1
  inv_0 sg13g2_inv_2 inv_1 sg13g2_inv_2
  a21oi sg13g2_a21oi_1 o21ai sg13g2_o21ai_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1
  buf sg13g2_buf_4 flop sg13g2_sdfrbp_1 diode sg13g2_antennanp
  tie_0 sg13g2_tielo tie_1 sg13g2_tielo tie_2 sg13g2_tiehi tie_3 sg13g2_tielo
}
set spare_tie_outputs {sg13g2_tielo L_LO sg13g2_tiehi L_HI}
set spare_ties {
  tie_0 {flop D flop SCD flop SCE flop CLK flop RESET_B buf A xor2 A xor2 B}
  tie_1 {nor2_0 A nor2_0 B nor2_1 A nor2_1 B inv_0 A inv_1 A o21ai A1 o21ai A2}
  tie_2 {nand2_0 A nand2_0 B nand2_1 A nand2_1 B a21oi A1 a21oi A2 a21oi B1}
  tie_3 {o21ai B1 mux2 A0 mux2 A1 mux2 S}
}
set spare_stack {
  {tie_0 flop buf xor2}
  {tie_1 nor2_0 nor2_1 inv_0 inv_1 o21ai tie_3 mux2 tie_2 nand2_0 nand2_1 a21oi diode}
}

# Metal revision ties, four abutting pairs placed near the read data pins
set revision_pattern {u_cfg_regs.u_metal_revision_%d.u_%s}
set revision_read_pins {cfg_rdata[28] cfg_rdata[29] cfg_rdata[30] cfg_rdata[31]}
set revision_offset 40.0

# Register cloning. A register is cloned where its name matches a pattern, its Q
# reaches clone_min_fanout sinks or more through buffers and its placed slack is
# under clone_max_slack. Its copies stay only where the worst Q slack over the
# register and its copies gains clone_min_gain or more once they are buffered.
set clone_patterns {
  *u_triplet_array.peak_energy_q*
  *u_triplet_array.peak_centroid_q*
  *u_triplet_array.peak_valid_q*
  *u_cluster_select.*
}
set clone_min_fanout 8
set clone_target_fanout 5
set clone_max_slack 2.0
# A gain under 10 ps does not pay for a flop, a scan bit and a clock sink, and
# is close to the 7 ps that kept or undone neighbours moved a register's slack.
set clone_min_gain 0.010
set clone_suffix _clone
# The stage fails when it keeps no copy, unless this names the miss
set clone_miss ""

# Scan chains by clock, chains 0 to 6 on clk_trig and 7 on clk_cfg
set scan_chains {
  clk_trig {0 1 2 3 4 5 6}
  clk_cfg {7}
}
set sync_first_stage_patterns {*sync*stage1*}
set scan_band_height 15.12

# Balanced buffer trees for the scan enable and the resets
set fanout_tree_ports {scan_en}
set fanout_tree_pins {RESET_B}
set tie_master_pattern sg13g2_tie*
set fanout_tree_max_load 8

# Split groups at macros, and give the levels from the third up two loads
# each, to keep the trees' nets short
set fanout_tree_upper_level 3
set fanout_tree_upper_max_load 2
set fanout_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Halve any group of more than two loads whose box measures more than this
# across and up together (um). In release 2.1 the reset tree's second level
# drove eight buffers over 1,604 um by 480 um from one buffer, 2,449 um of wire
# (1,472 ohm), and the crosstalk bound came to 0.671 V against the 0.594 V
# margin at the fast corner; its nets within 952 um stayed under 0.34 V.
set fanout_tree_max_span 1000
set scan_enable_leaf_nets scan_en_tree_0_*_net
set clock_gate_pattern sg13g2_slgcp_*
set clock_gate_scan_pin SCE
set fanout_tree_min_sinks 64

# Reset pins, their port buffer, and the larger size of the reset bypass mux
set reset_ports {rst_trig_n rst_cfg_n}
set reset_port_buffer sg13g2_buf_8
set reset_bypass_masters {sg13g2_mux2_1 sg13g2_mux2_2}

# The feed buffer of every tree stands halfway between its source and the
# root buffer. Beside the port, the scan enable's feed net ran 1,229 um to the
# root, 659 um of it on Metal2 and Metal3 (2,468 ohm), and the crosstalk bound
# came to 0.730 V against the 0.554 V margin at the fast corner (release 2.0).
# With the reset synchronizer in the register port's band at the south edge,
# the reset tree's feed net came to 0.834 V against 0.594 V (release 2.1).
# The source drives the first half.
set fanout_tree_feed_share 0.5

# Gated registers against the registers that feed them and that they feed.
# Each gate's subtree is balanced with the ungated leaves, so a pair more than
# the tree builder's skew bound plus the gate's own delay apart means a
# gate that the tree builder did not treat as a node.
set register_master_pattern sg13g2_*df*
set clock_gate_skew_limit 0.5

# Clock trees. The Liberty fanout limit of 8 binds the clock tree too. A buffer
# distance for the root is left to the tree builder, because 160 um made clk_trig
# 31 levels deep with 2.5 ns of latency, against 9 levels and 1.5 ns without one.
set cts_corners {slow fast}
set cts_cluster_size 8
set cts_max_skew 0.15

# Build the clock trees of buffers alone, from one strong root buffer at each
# clock port, named here rather than left to the tree builder. With the reset
# tree rebuilt under its span limit, the builder took inverters too, and with
# the buffers alone named it drove clk_cfg from two buffers at the port: either
# way the stage found no root buffer to stand beside the pin. With the sizes 1
# and 2 among them, clk_trig got 1,350 leaf buffers, most of size 2, against
# 714 of size 4 in release 2.1; without them, 717.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set sram_clock_pins {A_CLK A_BIST_CLK}
set sram_clock_buffers {sg13g2_buf_4 sg13g2_buf_2}
set sram_clock_early_min 0.0
set sram_clock_early_max 0.3
set sram_clock_early_target 0.165
set sram_clock_route_margin 0.05
# The fast corner's margin above the window's early edge covers what routing
# then moved each kind of memory's clock: gain memories up to 0.07 ns later,
# and the U attenuation memory 0.056 ns later in a release 2.3 trial (0.038
# ns early at the stage, 0.018 ns late after routing), where 0.03 ns had
# served the attenuation memories until then.
set sram_clock_fast_margin [dict create $gain_ram_master 0.07 $atten_ram_master 0.07]
set sram_clock_tolerance 0.075
set sram_clock_tap_reach 100.0
set sram_clock_delay_guess 0.15
set sram_clock_wire_delay 0.0003
set sram_clock_attempts 48

# Delay buffers in front of an SRAM clock buffer, tried where no tap lands
# through a buffer alone, one to three of them
set sram_clock_delay_buffer sg13g2_buf_1
set sram_clock_delay_steps 3
set sram_clock_delay_step_guess 0.1

# A tap may move the arrival at its own driver, which its registers follow, by
# the shift at most: one on a net of a 1x buffer delayed 50 registers by 0.19 ns.
# Taps across a memory are left out, so gain U took 31 tries on release 1.2's placement.
set sram_clock_tap_shift 0.03

# Clock nets kept off the macros. A load across a macro moves to a net of its
# tree within the reach where its arrival moves by the tolerance at most. The
# loads left get a copy of their driver, tried on the feeds nearest in arrival,
# or a buffer of the named cell where the driver is not a buffer.
set clock_span_reach 200.0
set clock_span_tolerance 0.03
set clock_span_feed_tries 3
set clock_span_buffer sg13g2_buf_4

# Spans are judged on the macros widened by their halo, since the later
# repairs move flops a few microns and a sink 2 um inside the stack's end made
# a span that the clock tree stage had not seen
set span_margin 10.0

# Timing repair after the tree, with a hold margin wide enough for the SRAM inputs
# and a setup margin for the metal fill, which no extraction of the flow sees and
# which took up to 0.25 ns from the slow corner when timed as grounded metal
# (release 1.3) and 0.334 ns in release 2.1. The routed stages time the slow
# corner at max RC and the fast one at min RC. At 0.35 ns the repair stopped
# at its margin in trials of release 2.1's placement (0.386 to 0.428 ns slow),
# which would leave the filled layout under 0.1 ns; 0.5 ns gave 0.608 ns.
set setup_margin 0.5
set hold_margin 0.1
set max_repair_utilization 75

# ECO on the routed database: keep a margin under the Liberty limits, since
# sign-off extracts its own parasitics and takes 1.12 times the capacitance at max RC
set eco_cap_margin 15
set eco_slew_margin 15

# SRAM clocks that routing still made too early get a buffer at the ECO
set sram_clock_eco_margin 0.03
set sram_clock_eco_steps 3
set sram_clock_eco_buffer sg13g2_buf_1

# Global routing on the cell grid's tracks, with less capacity on the crowded lower layers
array set route_layer_adjustment {
  Metal2 0.65
  Metal3 0.5
  Metal4 0.15
  Metal5 0.15
}
set antenna_diode sg13g2_antennanp

# Non-default rules: clock trunks, and the upper levels of the reset and scan
# enable trees. Their first level stays on the default rule, since with the
# rule its nets took the tracks of the gain memory channels and a clock leaf
# there went 1.5 mm round, with 0.23 ns edges at its flops.
set clock_trunk_rule clock_trunk
set clock_trunk_nets {clk_trig clk_cfg clknet_[0-9]*}
set control_tree_rule control_tree
set control_tree_nets {scan_en *_tree_feed_net *_tree_root_net *_tree_[2-9]_*_net}
set antenna_ratio_margin 10

# Detailed routing
set detail_route_end_iteration 64

# Fill after routing with decap cells, and with filler cells in gaps under
# four sites and beside Via1 landings (rule M1.b in flow/decap_cells.tcl, run
# record *Decap cells in the filler stage*). The filler stage takes the widest cell first,
# so fill_8 and fill_4 stay out of the decap pass. The netlist leaves out
# every cell of filler_cells.
set decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set gap_filler_cells {sg13g2_fill_2 sg13g2_fill_1}
set plain_filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set filler_cells [concat $decap_cells $plain_filler_cells]
